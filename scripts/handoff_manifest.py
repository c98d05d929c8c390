#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# handoff_manifest.py: hand-off folder, its checks and manifest
# ----------------------------------------------------------------------------
import argparse
import hashlib
import os
import re
import shutil
import subprocess
import sys

CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")
PARTITION = "nr_port"
TOP = "elazig_nr"

# View session logs and the stamps of the views' inputs
VIEW_LOGS = {PARTITION: "final_{corner}.log", TOP: "{corner}.log"}
VIEW_STAMPS = {PARTITION: "build/nr_port/stamps/views_final.sha", TOP: "build/elazig_nr/views/inputs.sha"}

CORNER_TOKEN = re.compile(r"(?:^|[_.])(SS|TT|FF)(?=[_.])")
RUN_NAME = re.compile(r"^[A-Z]{1,2}\d+$")
NUMBER = re.compile(r"[+-]?\d[\d,]*(?:\.\d+)?")
BORDER = re.compile(r"^=+( +=+)+\s*$")


class Failures(list):
    def add(self, level, text):
        self.append(f"{level}: {text}")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def stamp_sums(path):
    """Reads a stage stamp, one 'sum  file' line per input."""
    sums = {}
    if os.path.isfile(path):
        with open(path) as handle:
            for line in handle:
                parts = line.split()
                if len(parts) == 2:
                    sums[parts[1]] = parts[0]
    return sums


# ============================================================================
# Files of one level
# ============================================================================
def plan(level):
    """Gives (hand-off name, source, kind) for every file of a level."""
    final = f"build/{level}/final"
    views = f"build/{level}/views"
    files = [(f"{level}.gds", f"{final}/{level}.gds", "layout"),
             (f"{level}.lef", f"{views}/{level}.lef", "view")]
    files += [(f"{level}_{corner}.lib", f"{views}/{level}_{corner}.lib", "view") for corner in CORNERS]
    # The partition has shift-mode views too, which the top's shift mode reads
    if level == PARTITION:
        files += [(f"{level}_{corner}_shift.lib", f"{views}/{level}_{corner}_shift.lib", "view") for corner in CORNERS]
    files.append((f"{level}.v", f"{final}/{level}.v", "layout"))
    # One set of RC rules serves every corner, so each corner's name carries
    # the same extraction
    files += [(f"{level}_{corner}.spef", f"{final}/{level}.spef", "layout") for corner in CORNERS]
    files += [(f"{level}.{mode}.sdc", f"constraints/{level}.{mode}.sdc", "constraints") for mode in MODES]
    return files


# ============================================================================
# Run names from the records
# ============================================================================
def final_figures(level):
    """Setup slack at func SS, worst hold and cell area from the final stage's reports."""
    reports = f"build/{level}/reports"
    setup = None
    holds = []
    area = None
    try:
        with open(f"{reports}/final_slack.rpt") as handle:
            for line in handle:
                one = re.match(r"^(func|shift)_(SS|FF)\s+(setup|hold)\s+(-?[\d.]+)", line)
                both = re.match(r"^(func|shift)_(SS|FF)\s+(-?[\d.]+)\s+(-?[\d.]+)", line)
                if one:
                    value = float(one.group(4))
                    if one.group(3) == "hold":
                        holds.append(value)
                    elif one.group(1) == "func" and one.group(2) == "SS":
                        setup = value
                elif both:
                    holds.append(float(both.group(4)))
                    if both.group(1) == "func" and both.group(2) == "SS":
                        setup = float(both.group(3))
        with open(f"{reports}/final_cells.rpt") as handle:
            for line in handle:
                match = re.match(r"^cell area\s+([\d.]+)", line)
                if match:
                    area = float(match.group(1))
    except OSError:
        return None
    if setup is None or not holds or area is None:
        return None
    return (setup, min(holds), area)


def table_texts(text):
    """Gives (run name, text of its row or column) for each run in the simple tables of a record."""
    lines = text.splitlines()
    found = []
    index = 0
    while index < len(lines):
        if not BORDER.match(lines[index]):
            index += 1
            continue
        spans = [match.span() for match in re.finditer(r"=+", lines[index])]
        borders = [index]
        cursor = index + 1
        while cursor < len(lines) and lines[cursor].strip() and len(borders) < 3:
            if BORDER.match(lines[cursor]):
                borders.append(cursor)
            cursor += 1
        if len(borders) < 3:
            index = cursor
            continue

        def cells(line):
            return [line[start:end if position < len(spans) - 1 else None].strip()
                    for position, (start, end) in enumerate(spans)]

        header = [cells(line) for line in lines[borders[0] + 1:borders[1]]]
        body = [cells(line) for line in lines[borders[1] + 1:borders[2]]]
        heads = [" ".join(row[column] for row in header).strip() for column in range(len(spans))]
        by_column = [column for column in range(1, len(spans)) if RUN_NAME.match(heads[column].split(" ")[0])]
        if by_column:
            for column in by_column:
                found.append((heads[column], " ".join(row[column] for row in body)))
        elif heads[0] == "Run":
            rows = []
            for row in body:
                if row[0]:
                    rows.append(list(row))
                elif rows:
                    rows[-1] = [f"{old} {new}" for old, new in zip(rows[-1], row)]
            for row in rows:
                if RUN_NAME.match(row[0]):
                    found.append((row[0], " ".join(row[1:])))
        index = borders[2] + 1
    return found


def agrees(figure, recorded):
    """A recorded figure agrees when the measured one, rounded as recorded, gives it."""
    places = len(recorded.split(".")[1]) if "." in recorded else 0
    return f"{figure:.{places}f}" == f"{float(recorded.replace(',', '')):.{places}f}"


def recorded_runs(level, records):
    """Names every recorded run whose setup, hold and cell area equal the final stage's."""
    figures = final_figures(level)
    if figures is None:
        return "unrecorded"
    names = []
    for path in records:
        with open(path) as handle:
            text = handle.read()
        for name, cell_text in table_texts(text):
            numbers = NUMBER.findall(cell_text)
            if all(any(agrees(figure, number) for number in numbers) for figure in figures):
                names.append(name)
    return ", ".join(dict.fromkeys(names)) if names else "unrecorded"


# ============================================================================
# Checks on the view sessions
# ============================================================================
def check_view_session(level, corner, handed_spef, failures, suffix=""):
    """One corner's Liberty comes from a session that read that corner alone, an SDC
    without port drivers and the SPEF handed over. A suffix of _shift names the
    partition's shift-mode view."""
    log = f"build/{level}/views/" + VIEW_LOGS[level].format(corner=corner).replace(".log", f"{suffix}.log")
    corner_name = corner
    corner = f"{corner}{suffix}"
    if not os.path.isfile(log):
        failures.add(level, f"{corner} view: no session log {log}")
        return
    reads = []
    with open(log) as handle:
        for line in handle:
            match = re.match(r"^read (\S+)", line)
            if match:
                reads.append(match.group(1))
    libraries = [path for path in reads if re.search(r"\.lib(\.gz)?$", path)]
    corners = {match.group(1) for path in libraries for match in CORNER_TOKEN.finditer(os.path.basename(path))}
    if corners != {corner_name}:
        failures.add(level, f"{corner} view: the session loaded Liberty of {', '.join(sorted(corners)) or 'no corner'}")
    constraints = [path for path in reads if path.endswith(".sdc")]
    if not constraints:
        failures.add(level, f"{corner} view: the session read no SDC")
    for path in constraints:
        if not os.path.isfile(path):
            failures.add(level, f"{corner} view: its SDC {path} is gone")
            continue
        with open(path) as handle:
            drivers = [number for number, line in enumerate(handle, 1)
                       if re.search(r"\bset_driving_cell\b", line.split("#")[0])]
        if drivers:
            failures.add(level, f"{corner} view: {path} sets a driving cell (line {drivers[0]})")
    parasitics = [path for path in reads if path.endswith(".spef")]
    if not parasitics:
        failures.add(level, f"{corner} view: the session read no SPEF")
    elif any(not os.path.isfile(path) or sha256(path) != handed_spef for path in parasitics):
        failures.add(level, f"{corner} view: timed on a SPEF other than the one handed over")
    library = f"build/{level}/views/{level}_{corner}.lib"
    if os.path.isfile(library):
        with open(library) as handle:
            head = handle.read(4096)
        if not re.search(rf"library\s*\(\s*\"?{level}_{corner}\"?\s*\)", head):
            failures.add(level, f"{corner} view: {library} does not name library {level}_{corner}")


def check_stamp(level, stamp, path, failures, what):
    """The stamp of a stage that read a file lists the file's present sum."""
    sums = stamp_sums(stamp)
    if path not in sums:
        failures.add(level, f"{what}: {stamp} does not list {path}")
    elif not os.path.isfile(path) or sums[path] != sha256(path):
        failures.add(level, f"{what}: {path} has changed since {stamp} was written")


def check_final_log(level, handed_netlist, failures):
    """The netlist handed over is the one the final stage wrote."""
    log = f"build/{level}/finish.log"
    written = {}
    if os.path.isfile(log):
        with open(log) as handle:
            for line in handle:
                match = re.match(r"^wrote (\S+) sha256=([0-9a-f]{64})", line)
                if match:
                    written[match.group(1)] = match.group(2)
    netlist = f"build/{level}/final/{level}.v"
    if netlist not in written:
        failures.add(level, f"netlist: {log} records no write of {netlist}")
    elif written[netlist] != handed_netlist:
        failures.add(level, f"netlist: {netlist} is not the one that the final stage wrote")


# ============================================================================
# Hand-off folder
# ============================================================================
def git_state(paths):
    def git(*arguments):
        result = subprocess.run(["git", *arguments], capture_output=True, text=True)
        return result.stdout.rstrip("\n") if result.returncode == 0 else ""
    commit = git("rev-parse", "HEAD").strip() or "unknown"
    changed = set(git("status", "--porcelain", "--", *paths).splitlines()) if paths else set()
    changed = {line[3:] for line in changed}
    dirty = bool(git("status", "--porcelain", "--untracked-files=no"))
    return commit, changed, dirty


def hand_off(level, out_dir, records, failures):
    """Copies one level's files and checks them, giving the manifest rows."""
    level_dir = os.path.join(out_dir, level)
    shutil.rmtree(level_dir, ignore_errors=True)
    os.makedirs(level_dir)
    run = recorded_runs(level, records)
    rows = []
    for name, source, kind in plan(level):
        target = os.path.join(level_dir, name)
        if not os.path.isfile(source):
            failures.add(level, f"{name}: {source} is missing")
            continue
        if os.path.getsize(source) == 0:
            failures.add(level, f"{name}: {source} is empty")
            continue
        shutil.copyfile(source, target)
        digest = sha256(target)
        if digest != sha256(source):
            failures.add(level, f"{name}: the copy differs from {source}")
        rows.append([level, name, os.path.getsize(target), digest, source, kind, run])

    digests = {row[1]: row[3] for row in rows}
    spef = digests.get(f"{level}_SS.spef")
    if spef:
        for corner in CORNERS:
            check_view_session(level, corner, spef, failures)
            if level == PARTITION:
                check_view_session(level, corner, spef, failures, "_shift")
    netlist = digests.get(f"{level}.v")
    if netlist:
        check_final_log(level, netlist, failures)

    # Views and GDS are of the present final database
    final_def = f"build/{level}/final/{level}.def"
    check_stamp(level, VIEW_STAMPS[level], final_def, failures, "views")
    check_stamp(level, f"build/{level}/stamps/gds.sha", final_def, failures, "GDS")

    # A stamp is rewritten before its sessions run, so a view older than it
    # comes from a session that failed or never ran
    if os.path.isfile(VIEW_STAMPS[level]):
        for name, source, kind in plan(level):
            if kind == "view" and os.path.isfile(source) \
                    and os.path.getmtime(source) < os.path.getmtime(VIEW_STAMPS[level]):
                failures.add(level, f"{name}: {source} is older than {VIEW_STAMPS[level]}")
    return rows


def check_partition_in_top(rows, failures):
    """The partition's views and GDS handed over are those that the top's final stages read."""
    handed = {row[4]: row[3] for row in rows if row[0] == PARTITION}
    names = {row[4]: row[1] for row in rows if row[0] == PARTITION}
    checked = []
    for stamp in ("build/elazig_nr/stamps/finish.sha", "build/elazig_nr/stamps/gds.sha"):
        sums = {path: digest for path, digest in stamp_sums(stamp).items() if path.startswith(f"build/{PARTITION}/")}
        if not sums:
            failures.add(TOP, f"{stamp} lists none of the partition's files")
        for path, digest in sums.items():
            if path not in handed:
                failures.add(TOP, f"the top read {path}, which is not handed over")
            elif handed[path] != digest:
                failures.add(TOP, f"the top read {path} with sha256 {digest[:12]}, "
                                  f"the hand-off has {handed[path][:12]}")
            else:
                checked.append(names[path])
    view_logs = [f"build/{TOP}/views/" + VIEW_LOGS[TOP].format(corner=corner) for corner in CORNERS]
    for log in view_logs:
        if not os.path.isfile(log):
            continue
        with open(log) as handle:
            for line in handle:
                match = re.match(rf"^read (build/{PARTITION}/\S+)", line)
                if match and match.group(1) not in handed:
                    failures.add(TOP, f"{log} read {match.group(1)}, which is not handed over")
    return list(dict.fromkeys(checked))


def write_manifest(path, rows, levels, checked, commit, changed, dirty):
    title = "Elazig-NR hand-off manifest"
    lines = ["=" * len(title), title, "=" * len(title), ""]
    lines.append(f"Levels: {', '.join(levels)}. Commit ``{commit}``"
                 + (", with uncommitted changes in the work tree." if dirty else ", work tree clean."))
    lines.append("")
    lines.append("The three SPEF files of a level hold one extraction, since ASAP7 has one set of RC rules for "
                 "every corner. A constraint file whose source is marked as changed differs from the commit.")
    lines.append("")
    listed = ", ".join(checked[:-1]) + " and " + checked[-1] if len(checked) > 1 else "".join(checked)
    lines.append(f"The partition files {listed} have the sha256 that the top's final stages recorded for the files "
                 "they read.")
    lines.append("")
    table = [("Level", "File", "Bytes", "sha256", "Source", "Run")]
    for level, name, size, digest, source, kind, run in rows:
        if kind == "constraints":
            origin = "changed in the work tree" if source in changed else "as committed"
            table.append((level, name, f"{size:,}", digest, f"{source} ({origin})", "-"))
        elif kind == "view":
            table.append((level, name, f"{size:,}", digest, source, f"views of {run}" if run != "unrecorded" else run))
        else:
            table.append((level, name, f"{size:,}", digest, source, run))
    widths = [max(len(row[column]) for row in table) for column in range(len(table[0]))]
    border = "  ".join("=" * width for width in widths)
    lines.append(border)
    lines.append("  ".join(cell.ljust(width) for cell, width in zip(table[0], widths)).rstrip())
    lines.append(border)
    for row in table[1:]:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(border)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Copies and checks the hand-off files and writes their manifest.")
    parser.add_argument("--level", action="append", choices=(PARTITION, TOP), required=True)
    parser.add_argument("--out", default="build/handoff")
    parser.add_argument("--root", default=".", help="folder that holds build/, constraints/ and runs/")
    arguments = parser.parse_args()

    out_dir = os.path.abspath(arguments.out)
    os.chdir(arguments.root)
    records = sorted(os.path.join("runs", name) for name in os.listdir("runs") if name.endswith(".rst"))
    failures = Failures()
    manifest = os.path.join(out_dir, "MANIFEST.rst")
    if os.path.exists(manifest):
        os.remove(manifest)
    os.makedirs(out_dir, exist_ok=True)

    rows = []
    for level in arguments.level:
        rows += hand_off(level, out_dir, records, failures)
    checked = check_partition_in_top(rows, failures)

    for failure in failures:
        print(f"handoff: {failure}")
    if failures:
        print(f"handoff: FAIL {len(failures)} fault(s), no manifest written")
        return 1
    commit, changed, dirty = git_state([row[4] for row in rows if row[5] == "constraints"])
    write_manifest(manifest, rows, arguments.level, checked, commit, changed, dirty)
    for level in arguments.level:
        runs = sorted({row[6] for row in rows if row[0] == level})
        print(f"handoff: {level} run {', '.join(runs)}")
    print(f"handoff: PASS {len(rows)} files in {arguments.out}, manifest {os.path.relpath(manifest)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
