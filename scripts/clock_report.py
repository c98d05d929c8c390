#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# clock_report.py: insertion delay and skew against the clock caps
# ----------------------------------------------------------------------------
import argparse
import os
import re
import sys

import layout_reader

CORE_CAP_PS = 595.0
LINK_CAP_PS = 350.0
PARTITION_SKEW_PS = 80.0
HIERARCHY_SKEW_PS = 100.0
PIN_BALANCE_PS = 100.0

TREES = (("core", r"^core_clk$"), ("tx", r"^tx_clk$"), ("rx", r"^(p\d+_)?rx_clk$"), ("cfg", r"^cfg_clk$"))
PARTITION_PIN = re.compile(r"^(u_port\d+)/(core_clk|tx_clk|rx_clk|scan_clk)$")
PARTITION_SINK = re.compile(r"^(u_port\d+)/")
PIN_OF_TREE = {"core": "core_clk", "tx": "tx_clk", "rx": "rx_clk"}
SHIFT_PIN_OF_TREE = {"core": "core_clk", "tx": "tx_clk", "rx": "scan_clk"}


def tree_of(clock):
    for tree, pattern in TREES:
        if re.match(pattern, clock):
            return tree
    return None


def read_dump(path):
    """Gives {pin: (clock, late, early)} for sinks, {(net, clock): late} for pins, and the SRAM pins."""
    text = layout_reader.read_text(path, "clock arrivals")
    sinks = {}
    pins = {}
    memories = set()
    for line in text.splitlines():
        words = line.split()
        if len(words) == 5 and words[0] in ("sink", "memory"):
            sinks[words[1]] = (words[2], float(words[3]), float(words[4]))
            if words[0] == "memory":
                memories.add(words[1])
        elif len(words) == 6 and words[0] == "pin":
            key = (words[1], words[3])
            pins[key] = min(pins.get(key, float(words[4])), float(words[4]))
        else:
            raise layout_reader.CheckError("unparsed line in %s: %s" % (path, line[:80]))
    if not sinks:
        raise layout_reader.CheckError("%s holds no clock sinks" % path)
    return sinks, pins, memories


class Report:
    def __init__(self):
        self.rows = []
        self.ends = []
        self.failures = []
        self.worst = {}

    def limit(self, where, kind, figure, limit):
        if limit is None:
            return "%7.1f      " % figure
        previous = self.worst.get(kind)
        if previous is None or figure - limit > previous[0] - previous[1]:
            self.worst[kind] = (figure, limit)
        if figure > limit:
            self.failures.append("%s: %s %.1f ps over %.0f ps" % (where, kind, figure, limit))
            return "%7.1f>%-4.0f " % (figure, limit)
        return "%7.1f<%-4.0f " % (figure, limit)

    def add(self, mode, corner, clock, scope, groups, insertion=None, skew=None, offset=None):
        """One row of arrivals, each (ps, sink), with the limits that apply to it.
        Skew is taken within each group (a partition), insertion over all of them."""
        where = "%s %s %s %s" % (mode, corner, clock, scope)
        values = [value for group in groups for value in group]
        if not values or not all(groups):
            self.failures.append("%s has no sinks" % where)
            return
        low, high = min(values), max(values)
        if offset is not None:
            largest = max(values, key=lambda value: abs(value[0]))
            figures = self.limit(where, "pin offset", abs(largest[0]), offset) + " " * 13
            self.ends.append((where, "largest offset %s" % largest[1], ""))
        else:
            widest = max(groups, key=lambda group: max(group)[0] - min(group)[0])
            figures = self.limit(where, "insertion", high[0], insertion) + \
                self.limit(where, "skew", max(widest)[0] - min(widest)[0], skew)
            self.ends.append((where, "latest %s" % high[1], "skew %s to %s" % (min(widest)[1], max(widest)[1])))
        self.rows.append("%-5s %-3s %-9s %-26s %5d %7.1f %7.1f  %s" % (
            mode, corner, clock, scope, len(values), low[0], high[0], figures))

    def print(self):
        print("Clock arrivals in ps against the caps (limit after < or >)")
        print("%-5s %-3s %-9s %-26s %5s %7s %7s  %-12s %-12s" % (
            "mode", "cor", "clock", "scope", "sinks", "min", "max", "insertion", "skew"))
        for row in self.rows:
            print(row)
        print("Sinks that set each figure:")
        for where, latest, skew in self.ends:
            print("  %s: %s%s" % (where, latest, ", " + skew if skew else ""))


def partition_of(pin, level):
    if level == "nr_port":
        return "nr_port"
    match = PARTITION_SINK.match(pin)
    return match.group(1) if match and not PARTITION_PIN.match(pin) else None


def judge(report, level, mode, corner, sinks, pins, memory_pins, trees):
    """Rows of one mode and corner; trees maps a sink to its functional tree."""
    registers = {pin: value for pin, value in sinks.items() if not PARTITION_PIN.match(pin)}
    partition_pins = {pin: value for pin, value in sinks.items() if PARTITION_PIN.match(pin)}
    label = {tree: ("scan_clk" if mode == "shift" else name) for tree, name in
             (("core", "core_clk"), ("tx", "tx_clk"), ("rx", "rx_clk"), ("cfg", "cfg_clk"))}

    # Partition trees, each from its own pin, all partitions in one row
    partitions = sorted({partition_of(pin, level) for pin in registers} - {None})
    for tree in ("core", "tx", "rx"):
        groups = []
        for partition in partitions:
            members = [pin for pin in registers if partition_of(pin, level) == partition and trees.get(pin) == tree]
            start = 0.0
            if level != "nr_port" and members:
                pin_name = (SHIFT_PIN_OF_TREE if mode == "shift" else PIN_OF_TREE)[tree]
                start = pin_arrival(pins, partition, pin_name, registers[members[0]][0])
                if start is None:
                    report.failures.append("%s %s: no arrival at %s/%s" % (mode, corner, partition, pin_name))
                    continue
            groups.append([(registers[pin][1] - start, pin) for pin in members])
        if partitions:
            scope = "%s %s tree" % (partitions[0] if len(partitions) == 1 else "partition", tree)
            report.add(mode, corner, label[tree], scope, groups, None if tree == "core" else LINK_CAP_PS,
                       PARTITION_SKEW_PS)

    # Core tree across the hierarchy, from the top pin. SRAM clock pins are
    # tapped early on purpose, so they show in a row of their own and count
    # in the total, which the cap and the skew limit judge.
    if level != "nr_port":
        core = [(value[1], pin) for pin, value in registers.items() if trees.get(pin) == "core"]
        memories = [value for value in core if value[1] in memory_pins]
        flops = [value for value in core if value[1] not in memory_pins]
        prefix = "all" if level == "flat" else "top"
        report.add(mode, corner, label["core"], "%s core registers" % prefix, [flops])
        report.add(mode, corner, label["core"], "SRAM clock pins", [memories])
        report.add(mode, corner, label["core"], "%s core sinks, total" % prefix, [core], CORE_CAP_PS, HIERARCHY_SKEW_PS)
        cfg = [(value[1], pin) for pin, value in registers.items() if trees.get(pin) == "cfg"]
        if cfg:
            report.add(mode, corner, label["cfg"], "top cfg sinks", [cfg])

    # Arrival at the partition pins, and scan_clk against core_clk there
    if level != "nr_port":
        for pin_name, tree in (("core_clk", "core"), ("tx_clk", "tx")):
            arrivals = [(pin_arrival(pins, partition, pin_name, None, partition_pins), "%s/%s" % (partition, pin_name))
                        for partition in partition_names(level, registers, partition_pins)]
            report.add(mode, corner, label[tree], "partition %s pins" % pin_name,
                       [[value for value in arrivals if value[0] is not None]])
        if mode == "shift":
            offsets = []
            for partition in partition_names(level, registers, partition_pins):
                scan = pin_arrival(pins, partition, "scan_clk", None, partition_pins)
                core = pin_arrival(pins, partition, "core_clk", None, partition_pins)
                if scan is None or core is None:
                    report.failures.append("%s %s: no arrival at %s pins" % (mode, corner, partition))
                    continue
                offsets.append((scan - core, partition))
            report.add(mode, corner, "scan_clk", "scan_clk - core_clk pins", [offsets], offset=PIN_BALANCE_PS)


def partition_names(level, registers, partition_pins):
    names = {match.group(1) for match in (PARTITION_PIN.match(pin) for pin in partition_pins) if match}
    names |= {partition_of(pin, level) for pin in registers} - {None, "nr_port"}
    return sorted(names)


def pin_arrival(pins, partition, pin_name, clock, partition_pins=None):
    """Late arrival at a partition pin: the pin itself, or its first cell inside."""
    name = "%s/%s" % (partition, pin_name)
    if partition_pins and name in partition_pins:
        return partition_pins[name][1]
    values = [late for (net, net_clock), late in pins.items() if net == name and (clock is None or net_clock == clock)]
    return min(values) if values else None


def check(arguments):
    report = Report()
    dumps = {}
    for mode in arguments.modes:
        for corner in arguments.corners:
            dumps[(mode, corner)] = read_dump(os.path.join(arguments.dir, "clock_%s_%s.txt" % (mode, corner)))

    for corner in arguments.corners:
        functional = dumps[("func", corner)][0]
        trees = {pin: tree_of(value[0]) for pin, value in functional.items()}
        for mode in arguments.modes:
            sinks, pins, memories = dumps[(mode, corner)]
            judge(report, arguments.level, mode, corner, sinks, pins, memories, trees)

    report.print()
    figure = ", ".join("%s %.0f/%.0f ps" % (key, value, limit) for key, (value, limit) in sorted(report.worst.items()))
    print("worst: %s" % figure)
    return layout_reader.finish(arguments.name, report.failures, figure)


def main():
    parser = argparse.ArgumentParser(description="Clock insertion delay and skew against the caps")
    parser.add_argument("--dir", required=True, help="folder of clock_MODE_CORNER.txt arrivals")
    parser.add_argument("--level", choices=["nr_port", "elazig_nr", "flat"], required=True)
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--name", default="clock-report")
    arguments = parser.parse_args()
    if "func" not in arguments.modes:
        parser.error("the functional mode names the trees, so it is needed")
    return layout_reader.run(arguments.name, lambda: check(arguments))


if __name__ == "__main__":
    sys.exit(main())
