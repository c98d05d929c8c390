#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# flat_timing.py: slack per path class of the flat top
# ----------------------------------------------------------------------------
import argparse
import os
import sys

import compare_layouts
import layout_reader

# Setup is signed off at the slow corner, hold at every corner
CHECKS = {"SS": ("setup", "hold"), "TT": ("hold",), "FF": ("hold",)}

CLASSES = (
    ("partition", "inside a partition"),
    ("top", "inside the top"),
    ("partition_top", "partition to top"),
    ("top_partition", "top to partition"),
    ("partition_partition", "partition to partition"),
    ("rx_lanes", "rx lane inputs"),
    ("tx_lanes", "tx lane outputs"),
    ("cfg_inputs", "cfg inputs"),
    ("cfg_outputs", "cfg outputs"),
    ("scan_in", "scan_in"),
    ("scan_en", "scan_en"),
    ("scan_out", "scan_out"),
    ("resets", "resets"),
)

# Classes that must hold timed paths in each mode. The functional mode holds
# scan_in and scan_en by case analysis, and scan_out low through the gates on
# scan_mode, and joins partitions only through the chains' SI pins. The
# resets have no hold check in either mode.
TIMED = {
    "func": ("partition", "top", "partition_top", "top_partition", "rx_lanes", "tx_lanes",
             "cfg_inputs", "cfg_outputs", "resets"),
    "shift": ("partition", "top", "partition_top", "top_partition", "partition_partition", "rx_lanes",
              "tx_lanes", "cfg_inputs", "cfg_outputs", "scan_in", "scan_en", "scan_out", "resets"),
}
NO_HOLD = ("resets",)

# Clocks whose port budgets must count from a register near the mean arrival.
# core_clk has no port budget at the top, whose scan outputs are held low in
# the functional mode.
REFERENCED = {
    "func": ["p%d_rx_clk" % port for port in range(8)] + ["tx_clk", "cfg_clk"],
    "shift": ["scan_clk"],
}


def read_report(path):
    """Gives {(class, check): (slack, failing, timed, start, end) or None} and the reference pins."""
    text = layout_reader.read_text(path, "flat timing report")
    paths = {}
    references = {}
    misses = {}
    for line in text.splitlines():
        words = line.split()
        if len(words) == 3 and words[0] == "reference":
            references.setdefault(words[1], []).append(words[2])
        elif len(words) == 2 and words[0] == "ideal":
            references.setdefault(words[1], []).append(None)
        elif len(words) == 4 and words[0] == "class" and words[3] == "none":
            paths[(words[1], words[2])] = None
        elif len(words) == 8 and words[0] == "class":
            paths[(words[1], words[2])] = (float(words[3]), int(words[4]), int(words[5]), words[6], words[7])
        elif len(words) == 6 and words[0] == "failing":
            misses.setdefault((words[1], words[2]), []).append(words[5])
        else:
            raise layout_reader.CheckError("unparsed line in %s: %s" % (path, line[:80]))
    known = {name for name, _ in CLASSES}
    for name, check in paths:
        if name not in known:
            raise layout_reader.CheckError("unknown path class %s in %s" % (name, path))
    for (name, check), ends in misses.items():
        result = paths.get((name, check))
        if result is None or result[1] != len(ends):
            raise layout_reader.CheckError("%s lists %d failing endpoints of %s %s, and its count differs"
                                           % (path, len(ends), name, check))
    return paths, references, misses


def owners(ends):
    """Failing endpoints counted by the partition, or the top, that holds them."""
    counts = {}
    for end in ends:
        owner = end.split("/")[0] if end.startswith("u_port") else "top"
        counts[owner] = counts.get(owner, 0) + 1
    return ", ".join("%s %d" % (owner, count) for owner, count in sorted(counts.items()))


def compare_layouts_of_runs(arguments, failures):
    """Gives the levels whose sign-off run, which gives the netlist and parasitics, is of another layout."""
    differing = []
    if not arguments.layout:
        return differing
    print("Layouts of the sign-off runs against the final DEFs")
    for level, export, final in arguments.layout:
        counts, differences = compare_layouts.compare(export, final, ("sign-off export", "final DEF"))
        if not differences:
            print("  %-10s same layout, %s" % (level, compare_layouts.summary(counts)))
            continue
        print("  %-10s %s" % (level, differences[0]))
        for line in differences[1:]:
            print("  %-10s %s" % ("", line))
        failures.append("%s: the sign-off export %s is of another layout than %s, %s"
                        % (level, export, final, differences[0]))
        failures.extend("%s: %s" % (level, line) for line in differences[1:])
        differing.append(level)
    return differing


def check(arguments):
    failures = []
    columns = []
    results = {}
    differing = compare_layouts_of_runs(arguments, failures)
    for mode in arguments.modes:
        for corner in arguments.corners:
            path = os.path.join(arguments.dir, "timing_%s_%s.txt" % (mode, corner))
            paths, references, misses = read_report(path)
            for clock in sorted(set(REFERENCED[mode]) | set(references)):
                if None in references.get(clock, [None]):
                    failures.append("%s %s: port budgets of %s count from the ideal edge, not from the mean arrival"
                                    % (mode, corner, clock))
            for kind in CHECKS[corner]:
                columns.append((mode, corner, kind))
                for name, label in CLASSES:
                    if (name, kind) not in paths:
                        raise layout_reader.CheckError("%s has no line for %s %s" % (path, name, kind))
                    result = paths[(name, kind)]
                    results[(mode, corner, kind, name)] = result
                    expected = name in TIMED[mode] and not (kind == "hold" and name in NO_HOLD)
                    if result is None:
                        if expected:
                            failures.append("%s %s %s: %s has no timed path" % (mode, corner, kind, label))
                        continue
                    slack, failing, timed, start, end = result
                    if slack < 0:
                        failures.append("%s %s %s: %s %s %.1f ps, %d of %d endpoints failing (%s), worst %s to %s"
                                        % (mode, corner, kind, label, kind, slack, failing, timed,
                                           owners(misses.get((name, kind), [])), start, end))

    # Slack table
    print("Worst slack in ps per path class, flat top with its partitions")
    print("%-23s" % "class" + "".join(" %12s" % ("%s %s" % (mode, corner)) for mode, corner, _ in columns))
    print("%-23s" % "" + "".join(" %12s" % kind for _, _, kind in columns))
    for name, label in CLASSES:
        cells = []
        for mode, corner, kind in columns:
            result = results[(mode, corner, kind, name)]
            cells.append(" %12s" % ("-" if result is None else "%.1f" % result[0]))
        print("%-23s%s" % (label, "".join(cells)))

    # Endpoints that set each figure
    print("Paths that set each figure:")
    for name, label in CLASSES:
        for mode, corner, kind in columns:
            result = results[(mode, corner, kind, name)]
            if result is not None:
                slack, failing, timed, start, end = result
                print("  %-23s %-5s %-2s %-5s %8.1f  %5d/%-5d %s -> %s"
                      % (label, mode, corner, kind, slack, failing, timed, start, end))

    worst = {}
    for (mode, corner, kind, name), result in results.items():
        if result is not None and (kind not in worst or result[0] < worst[kind]):
            worst[kind] = result[0]
    figure = ", ".join(["layout of %s differs" % level for level in differing]
                       + ["%s %.1f ps" % (kind, value) for kind, value in sorted(worst.items())])
    return layout_reader.finish(arguments.name, failures, figure)


def main():
    parser = argparse.ArgumentParser(description="Worst slack per path class of the flat top and its partitions")
    parser.add_argument("--dir", required=True, help="folder of timing_MODE_CORNER.txt reports")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"], choices=sorted(TIMED))
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"], choices=sorted(CHECKS))
    parser.add_argument("--layout", nargs=3, action="append", default=[], metavar=("LEVEL", "EXPORT", "DEF"),
                        help="sign-off export of a level and the final DEF that it must match")
    parser.add_argument("--name", default="flat-timing")
    arguments = parser.parse_args()
    return layout_reader.run(arguments.name, lambda: check(arguments))


if __name__ == "__main__":
    sys.exit(main())
