#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# hold_table.py: hold-buffer area of a level by path class
# ----------------------------------------------------------------------------
import argparse
import re
import sys

import layout_reader

# The router names each buffer that hold repair inserts holdN
HOLD_NAME = re.compile(r"^hold\d+$")
SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7")
REPEATER = re.compile(r"^(BUF|INV|HB)\w*_ASAP7")
CLASSES = ("scan", "macro", "boundary", "other")


def is_repeater(instance):
    return HOLD_NAME.match(instance["name"]) or REPEATER.match(instance["master"])


def classify(name, instances, drivers, loads, partition):
    """Class of the path that a hold buffer sits on, from its ends."""
    ends = set()

    # Forward through repeaters to the endpoints
    stack = [name]
    seen = set()
    while stack:
        current = instances[stack.pop()]
        if current["name"] in seen:
            continue
        seen.add(current["name"])
        for pin, bit in output_bits(current):
            for load, load_pin in loads.get(bit, []):
                if load_pin.startswith(("scan_in[", "scan_out[")):
                    ends.add("scan")
                elif load == "":
                    ends.add("boundary")
                elif is_repeater(instances[load]):
                    stack.append(load)
                elif layout_reader.is_memory(instances[load]["master"]):
                    ends.add("macro")
                elif instances[load]["master"] == partition:
                    ends.add("boundary")
                elif SCAN_FLOP.match(instances[load]["master"]) and load_pin == "SI":
                    # An unstitched flop has SI on its D net, which is a functional path
                    if instances[load]["bits"].get("D") != bit:
                        ends.add("scan")

    # Backward through repeaters to the start
    current = instances[name]
    for _ in range(len(instances)):
        bit = input_bit(current)
        sources = drivers.get(bit, [])
        if len(sources) != 1:
            break
        source, source_pin = sources[0]
        if source_pin.startswith(("scan_in[", "scan_out[")):
            ends.add("scan")
            break
        if source == "" or instances[source]["master"] == partition:
            ends.add("boundary")
            break
        if not is_repeater(instances[source]):
            break
        current = instances[source]

    for label in CLASSES:
        if label in ends:
            return label
    return "other"


def output_bits(instance):
    return [(pin, instance["bits"][pin]) for pin in ("Y", "Z") if pin in instance["bits"]]


def input_bit(instance):
    return instance["bits"].get("A")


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

    counts = dict.fromkeys(CLASSES, 0)
    areas = dict.fromkeys(CLASSES, 0.0)
    for name, instance in instances.items():
        if not HOLD_NAME.match(name):
            continue
        label = classify(name, instances, drivers, loads, arguments.partition)
        counts[label] += 1
        areas[label] += layout_reader.cell_area(macros, instance["master"])

    total = sum(areas.values())
    print("%s: %.1f um2 of standard cells" % (arguments.top, cell_area))
    print("%-9s %7s %10s %7s" % ("paths", "buffers", "area", "share"))
    for label in CLASSES:
        print("%-9s %7d %7.1f um2 %6.2f%%" % (label, counts[label], areas[label], 100.0 * areas[label] / cell_area))
    share = 100.0 * total / cell_area
    print("%-9s %7d %7.1f um2 %6.2f%%   limit %.0f%%" % ("all", sum(counts.values()), total, share, arguments.limit))

    failures = []
    if share > arguments.limit:
        failures.append("hold buffers take %.2f%% of the standard-cell area, over %.0f%%" % (share, arguments.limit))
    return layout_reader.finish(arguments.name, failures, "%.2f%%" % share)


def main():
    parser = argparse.ArgumentParser(description="Hold-buffer area of a level, split by path class")
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", nargs="*", default=[], help="LEF of the partition and any other block")
    parser.add_argument("--partition", default="nr_port")
    parser.add_argument("--limit", type=float, required=True, help="largest share in percent")
    parser.add_argument("--name", default="hold-table")
    arguments = parser.parse_args()
    return layout_reader.run(arguments.name, lambda: check(arguments))


if __name__ == "__main__":
    sys.exit(main())
