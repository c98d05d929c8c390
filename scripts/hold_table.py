#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# hold_table.py: hold-buffer area of a level by path class
# ----------------------------------------------------------------------------
import argparse
import os
import re
import sys

import compare_layouts
import layout_reader

# Hold repair names every buffer that it inserts holdN, and only those
HOLD_NAME = re.compile(r"^hold\d+$")
HOLD_CELL = re.compile(r"^HB\dxp67_ASAP7")
SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7")
REPEATER = re.compile(r"^(BUF|INV|HB)\w*_ASAP7")
SCAN_PORT = re.compile(r"^scan_(in|out)\[")
LANE_PORT = re.compile(r"^p\d+_(rx|tx)_lane[01]\[")

CLASSES = (
    ("scan", "scan (shift paths)"),
    ("macro", "macro (into or out of an SRAM)"),
    ("boundary", "cross-boundary"),
    ("internal", "register to register"),
)
RULE = ("A hold buffer is classed by the ends of the repeater chain that holds it: the pins that the chain feeds "
        "and the pin that drives it. A chain that ends on a stitched SI pin or a scan port is scan, one that ends "
        "on an SRAM pin is macro, one that ends on a port of the level or a partition pin is cross-boundary, in "
        "that order, and any other is register to register.")
# The sign-off run's corners of each mode, as its timing folder names them
MODE_CORNERS = {"func": ("SS", "TT", "FF"), "shift": ("SS", "TT", "FF")}


def is_repeater(instance):
    return HOLD_NAME.match(instance["name"]) or REPEATER.match(instance["master"])


def chain_ends(name, instances, drivers, loads, partition):
    """Gives the end kinds of the repeater chain through a buffer, and whether both sides were found."""
    ends = set()
    reached = False

    # Forward through repeaters to the pins fed
    stack = [name]
    seen = set()
    while stack:
        current = instances[stack.pop()]
        if current["name"] in seen:
            continue
        seen.add(current["name"])
        for bit in output_bits(current):
            for load, load_pin in loads.get(bit, []):
                reached = True
                if load == "":
                    ends.add("scan" if SCAN_PORT.match(load_pin) else "boundary")
                elif is_repeater(instances[load]):
                    stack.append(load)
                elif layout_reader.is_memory(instances[load]["master"]):
                    ends.add("macro")
                elif instances[load]["master"] == partition:
                    ends.add("scan" if load_pin.startswith("scan_in") else "boundary")
                elif SCAN_FLOP.match(instances[load]["master"]) and load_pin == "SI":
                    # An unstitched flop has SI on its D net, which is a functional path
                    if instances[load]["bits"].get("D") != bit:
                        ends.add("scan")

    # Backward through repeaters to the driving pin
    started = False
    current = instances[name]
    for _ in range(len(instances)):
        sources = drivers.get(current["bits"].get("A"), [])
        if len(sources) != 1:
            break
        source, source_pin = sources[0]
        if source == "":
            ends.add("scan" if SCAN_PORT.match(source_pin) else "boundary")
            started = True
            break
        if instances[source]["master"] == partition:
            ends.add("scan" if source_pin.startswith("scan_out") else "boundary")
            started = True
            break
        if layout_reader.is_memory(instances[source]["master"]):
            ends.add("macro")
            started = True
            break
        if not is_repeater(instances[source]):
            started = True
            break
        current = instances[source]
    return ends, reached and started


def output_bits(instance):
    return [instance["bits"][pin] for pin in ("Y", "Z") if pin in instance["bits"]]


# ============================================================================
# Hold at every corner, from the sign-off run of the same layout
# ============================================================================
def read_hold(path):
    """Gives the paths of a hold report as (slack in ps, start, end)."""
    text = layout_reader.read_text(path, "hold report")
    paths = []
    start = end = None
    for line in text.splitlines():
        match = re.match(r"^(Startpoint|Endpoint): (\S+)", line)
        if match:
            if match.group(1) == "Startpoint":
                start, end = match.group(2), None
            else:
                end = match.group(2)
            continue
        match = re.match(r"^\s+(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", line)
        if match:
            if start is None or end is None:
                raise layout_reader.CheckError("slack without its path in %s" % path)
            paths.append((float(match.group(1)) * 1000.0, start, end))
            start = end = None
    if not paths:
        raise layout_reader.CheckError("%s holds no hold path" % path)
    return paths


def hold_rows(arguments, failures):
    """Worst hold per mode and corner, or None for a run of another layout. Lane ports at the top go to the flat timing."""
    export = os.path.join(arguments.signoff, "layout", "final.def")
    _, differences = compare_layouts.compare(export, arguments.def_file, ("sign-off export", "final DEF"))
    if differences:
        failures.append("the sign-off run in %s is of another layout than %s, %s"
                        % (arguments.signoff, arguments.def_file, differences[0]))
        failures.extend(differences[1:])
        return None
    rows = []
    for mode, corners in arguments.corners.items():
        for corner in corners:
            paths = read_hold(os.path.join(arguments.signoff, "timing", mode, corner, "hold.rpt"))
            lanes = [path for path in paths if arguments.flat_lanes and (LANE_PORT.match(path[1]) or LANE_PORT.match(path[2]))]
            others = [path for path in paths if path not in lanes]
            worst = min(others) if others else None
            bound = None
            if worst is None and lanes and [path[0] for path in paths] == sorted(path[0] for path in paths):
                # The report lists its worst paths in order of slack, so every
                # path that it leaves out has at least the last listed slack
                bound = max(path[0] for path in paths)
                worst = (bound, "every path not listed", "(at least)")
            rows.append((mode, corner, len(paths), worst, min(lanes) if lanes else None))
            if worst is None:
                failures.append("%s %s: no hold path outside the lane ports" % (mode, corner))
            elif bound is not None and bound < 0:
                failures.append("%s %s: every listed hold path is a lane port, the others at least %.1f ps"
                                % (mode, corner, bound))
            elif worst[0] < 0:
                failures.append("%s %s hold %.1f ps, %s to %s" % (mode, corner, worst[0], worst[1], worst[2]))
    return rows


def check(arguments):
    macros = layout_reader.read_lef(layout_reader.KIT_LEF + arguments.lef)
    netlist = layout_reader.read_netlist(arguments.netlist)
    module = netlist.module(arguments.top)
    drivers, loads, resolve = layout_reader.connectivity(module, macros)

    instances = {}
    cell_area = 0.0
    for instance in module["instances"]:
        master = instance["master"]
        instance["bits"] = {pin: resolve(bits[0]) for pin, bits in
                            ((pin, layout_reader.split_bits(net, module["widths"])) for pin, net in instance["pins"].items())
                            if len(bits) == 1}
        instances[instance["name"]] = instance
        if layout_reader.is_physical(master) or layout_reader.is_memory(master) or master == arguments.partition:
            continue
        cell_area += layout_reader.cell_area(macros, master)
    if cell_area <= 0:
        raise layout_reader.CheckError("module %s holds no standard cells" % arguments.top)

    failures = []
    counts = dict.fromkeys([name for name, _ in CLASSES], 0)
    areas = dict.fromkeys(counts, 0.0)
    unclassed = []
    stray = []
    for name, instance in sorted(instances.items()):
        if not HOLD_NAME.match(name):
            if HOLD_CELL.match(instance["master"]):
                stray.append(name)
            continue
        if not REPEATER.match(instance["master"]):
            raise layout_reader.CheckError("hold buffer %s is a %s, not a buffer" % (name, instance["master"]))
        ends, traced = chain_ends(name, instances, drivers, loads, arguments.partition)
        if not traced:
            unclassed.append(name)
            continue
        label = next((key for key, _ in CLASSES if key in ends), "internal")
        counts[label] += 1
        areas[label] += layout_reader.cell_area(macros, instance["master"])
    unclassed_area = sum(layout_reader.cell_area(macros, instances[name]["master"]) for name in unclassed)

    total = sum(areas.values()) + unclassed_area
    share = 100.0 * total / cell_area
    print("Hold buffers of %s, %.1f um2 of standard cells (limit %.0f%% of that area)" % (arguments.top, cell_area, arguments.limit))
    print("Rule: %s" % RULE)
    print("%-32s %7s %10s %7s" % ("paths fixed", "buffers", "area um2", "share"))
    for key, label in CLASSES:
        print("%-32s %7d %10.1f %6.2f%%" % (label, counts[key], areas[key], 100.0 * areas[key] / cell_area))
    print("%-32s %7d %10.1f %6.2f%%" % ("not classed", len(unclassed), unclassed_area, 100.0 * unclassed_area / cell_area))
    print("%-32s %7d %10.1f %6.2f%%" % ("all hold buffers", sum(counts.values()) + len(unclassed), total, share))
    for name in unclassed:
        print("  not classed: %s (%s), its chain has no driver or no load" % (name, instances[name]["master"]))
    for name in stray:
        print("  hold cell %s (%s) was not placed by hold repair and is not counted" % (name, instances[name]["master"]))
    if share >= arguments.limit:
        failures.append("hold buffers take %.2f%% of the standard-cell area, over %.0f%%" % (share, arguments.limit))
    if sum(counts.values()) + len(unclassed) == 0:
        failures.append("no hold buffer found in %s" % arguments.top)

    if not arguments.signoff:
        failures.append("no sign-off timing given, so hold at SS, TT and FF is not shown")
        return layout_reader.finish(arguments.name, failures, "%.2f%%" % share)
    rows = hold_rows(arguments, failures)
    if rows is None:
        print("Hold of the sign-off run in %s is not shown, as the run is of another layout" % arguments.signoff)
        return layout_reader.finish(arguments.name, failures, "%.2f%%, sign-off run of another layout" % share)
    print("Hold with these buffers, worst path of the sign-off run in %s (ps)" % arguments.signoff)
    print("%-5s %-8s %6s %8s  %s" % ("mode", "corner", "paths", "slack", "path"))
    for mode, corner, count, worst, lanes in rows:
        text = "%8.1f  %s -> %s" % worst if worst else "%8s" % "-"
        print("%-5s %-8s %6d %s" % (mode, corner, count, text))
        if lanes:
            print("%-5s %-8s %6s %8.1f  %s -> %s (lane port, judged by the flat timing)" % (("", "", "") + lanes))
    return layout_reader.finish(arguments.name, failures, "%.2f%%" % share)


def main():
    parser = argparse.ArgumentParser(description="Hold-buffer area of a level, split by path class")
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", nargs="*", default=[], help="LEF of the partition and any other block")
    parser.add_argument("--partition", default="nr_port")
    parser.add_argument("--limit", type=float, required=True, help="share in percent that must not be reached")
    parser.add_argument("--signoff", help="sign-off folder of the level, with layout/ and timing/")
    parser.add_argument("--def", dest="def_file", help="DEF of the layout, matched against the sign-off run's")
    parser.add_argument("--flat-lanes", action="store_true",
                        help="lane-port paths are judged by the flat timing, as at the top")
    parser.add_argument("--corners", action="append", default=[], metavar="MODE=C1,C2,...",
                        help="the sign-off run's corners of a mode (default SS, TT and FF in func and shift)")
    parser.add_argument("--name", default="hold-table")
    arguments = parser.parse_args()
    corners = dict(MODE_CORNERS)
    for item in arguments.corners:
        mode, _, names = item.partition("=")
        if mode not in corners or not names or "" in names.split(","):
            parser.error("--corners %s: give func= or shift= and a list of corners" % item)
        corners[mode] = tuple(names.split(","))
    arguments.corners = corners
    if arguments.signoff and not arguments.def_file:
        parser.error("--signoff needs --def")
    return layout_reader.run(arguments.name, lambda: check(arguments))


if __name__ == "__main__":
    sys.exit(main())
