#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# ir_split.py: where the worst static drop of a supply is lost
# ----------------------------------------------------------------------------
"""Splits the worst static drop of one supply net by layer and by class.

The grid netlist (write_pg_spice of the layout, with the sign-off run's layer
resistances, feed points and instance powers) is solved for every node. The
solution is compared with the sign-off run's own voltage and current files,
and the drop from the feed point to the worst instance is then followed
upstream along the branch that carries the most current. Along that path the
drops add up exactly to the instance's drop, so each resistor's share can be
given to its class: the M1 and M2 rails, the via stack, the M3 to M7 straps
and the M8 and M9 spread between bumps.

A second table sums the instance power within a radius of the worst
instance, by group of instances, from the sign-off run's instance power.
"""
import argparse
import csv
import math
import re
import sys
from collections import defaultdict

import numpy as np
from scipy.sparse import coo_matrix
from scipy.sparse.linalg import spsolve

NODE = re.compile(r"(?:ITerm)?Node_([A-Za-z0-9]+)_(-?\d+)_(-?\d+)$")


def layer_index(layer):
    return int(layer[1:]) if layer[0] == "M" and layer[1:].isdigit() else 0


def resistor_class(layer0, layer1):
    """Class of one resistor of the grid by its two layers."""
    if layer0 != layer1:
        low, high = sorted((layer_index(layer0), layer_index(layer1)))
        if high <= 2:
            return "M1 and M2 rails"
        return "via stack V%d to V%d" % (2, 8) if high <= 9 else "via stack"
    index = layer_index(layer0)
    if index <= 2:
        return "M1 and M2 rails"
    if index <= 7:
        return "M3 to M7 straps"
    return "M8 and M9 spread"


def via_name(layer0, layer1):
    low = min(layer_index(layer0), layer_index(layer1))
    return "V%d" % low


def read_netlist(path):
    names = {}
    owners = defaultdict(list)
    owner = None
    resistors = []
    sinks = []
    sources = []

    def node(name):
        if name not in names:
            names[name] = len(names)
        return names[name]

    with open(path) as netlist:
        for line in netlist:
            fields = line.split()
            if line.startswith("* Sink for "):
                owner = fields[3].split("/")[0].replace("\\", "")
                continue
            if not fields or fields[0][0] in "*.":
                continue
            kind = fields[0][0]
            if kind == "R":
                resistors.append((node(fields[1]), node(fields[2]), float(fields[3].split("=")[1])))
            elif kind == "I":
                # A ground net's sinks push their current into the grid
                pin, amps = (fields[2], -float(fields[4])) if fields[1] == "0" else (fields[1], float(fields[4]))
                sinks.append((node(pin), amps))
                if owner is not None:
                    owners[owner].append(names[pin])
                    owner = None
            elif kind == "V":
                sources.append((node(fields[1]), float(fields[4])))
    if not resistors or not sinks or not sources:
        sys.exit("ir_split: FAIL: the netlist %s has no resistors, sinks or sources" % path)
    return names, owners, resistors, sinks, sources


def reached(count, a, b, sources):
    """Nodes joined to a feed point by resistors."""
    neighbours = [[] for _ in range(count)]
    for x, y in zip(a.tolist(), b.tolist()):
        neighbours[x].append(y)
        neighbours[y].append(x)
    seen = np.zeros(count, dtype=bool)
    stack = [index for index, _ in sources]
    for index in stack:
        seen[index] = True
    while stack:
        node = stack.pop()
        for other in neighbours[node]:
            if not seen[other]:
                seen[other] = True
                stack.append(other)
    return seen


def solve(count, resistors, sinks, sources):
    """Node voltages with the feed points held at their voltage.

    Nodes that no resistor joins to a feed point (a cell's pin that the grid
    misses) are left out, and reported by the caller as floating.
    """
    fixed = np.zeros(count, dtype=bool)
    voltage = np.full(count, np.nan)
    for index, value in sources:
        fixed[index] = True
        voltage[index] = value
    a = np.array([r[0] for r in resistors])
    b = np.array([r[1] for r in resistors])
    g = 1.0 / np.array([r[2] for r in resistors])
    joined = reached(count, a, b, sources)
    keep = joined[a] & joined[b]
    a, b, g = a[keep], b[keep], g[keep]
    resistors[:] = [r for r, k in zip(resistors, keep.tolist()) if k]
    sinks = [(index, amps) for index, amps in sinks if joined[index]]
    free = np.flatnonzero(~fixed & joined)
    position = -np.ones(count, dtype=np.int64)
    position[free] = np.arange(len(free))

    rhs = np.zeros(len(free))
    for index, amps in sinks:
        if not fixed[index]:
            rhs[position[index]] -= amps
    rows, cols, values = [], [], []
    for x, y in ((a, b), (b, a)):
        keep = ~fixed[x]
        px = position[x[keep]]
        rows.append(px)
        cols.append(px)
        values.append(g[keep])
        both = keep & ~fixed[y]
        rows.append(position[x[both]])
        cols.append(position[y[both]])
        values.append(-g[both])
        edge = keep & fixed[y]
        np.add.at(rhs, position[x[edge]], g[edge] * voltage[y[edge]])
    matrix = coo_matrix((np.concatenate(values), (np.concatenate(rows), np.concatenate(cols))),
                        shape=(len(free), len(free))).tocsc()
    voltage[free] = spsolve(matrix, rhs)
    return voltage, a, b, g


def read_voltages(path):
    with open(path) as handle:
        rows = list(csv.DictReader(handle))
    if not rows:
        sys.exit("ir_split: FAIL: no instance voltage in %s" % path)
    return rows


def read_currents(path):
    currents = {}
    with open(path) as handle:
        reader = csv.reader(handle)
        next(reader)
        for row in reader:
            key = (row[0], round(float(row[1]) * 1000), round(float(row[2]) * 1000),
                   row[3], round(float(row[4]) * 1000), round(float(row[5]) * 1000))
            currents[key] = float(row[6])
    return currents


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True, help="grid netlist of the layout")
    parser.add_argument("--voltages", required=True, help="the sign-off run's NET.voltage.csv")
    parser.add_argument("--currents", required=True, help="the sign-off run's NET.current.csv")
    parser.add_argument("--power", required=True, help="the sign-off run's power/instances.tsv")
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--ground", action="store_true", help="the net is a ground")
    parser.add_argument("--radius", type=float, default=40.0, help="um around the worst instance")
    args = parser.parse_args()

    names, owners, resistors, sinks, sources = read_netlist(args.netlist)
    voltage, a, b, g = solve(len(names), resistors, sinks, sources)
    floating = int(np.count_nonzero(np.isnan(voltage)))
    by_index = {index: name for name, index in names.items()}
    source_value = sources[0][1]

    # Worst instance, as the sign-off run gives it. Fillers and taps draw no
    # current and have no sink in the netlist, so the worst instance that
    # draws is followed, and a worse one without a sink is named
    rows = read_voltages(args.voltages)
    drop = [abs(source_value - float(row["Voltage"])) for row in rows]
    order = sorted(range(len(rows)), key=lambda index: -drop[index])
    drawing = [index for index in order if owners.get(rows[index]["Instance"].replace("\\", ""))]
    if not drawing:
        sys.exit("ir_split: FAIL: no instance of the voltage file has a sink in the netlist")
    if drawing[0] != order[0]:
        print("Worst of all        %s at %.2f mV draws no current (no sink); the worst that draws is followed" % (
            rows[order[0]]["Instance"], drop[order[0]] * 1000))
    worst = rows[drawing[0]]
    worst_drop = drop[drawing[0]]
    wx = round(float(worst["X location"]) * 1000)
    wy = round(float(worst["Y location"]) * 1000)
    # A macro's current is drawn at many pin nodes: the lowest one is taken
    nodes = owners.get(worst["Instance"].replace("\\", ""))
    if not nodes:
        sys.exit("ir_split: FAIL: the worst instance %s has no sink in the netlist" % worst["Instance"])
    nodes = [index for index in nodes if not np.isnan(voltage[index])]
    if not nodes:
        sys.exit("ir_split: FAIL: the worst instance %s is not joined to a feed point" % worst["Instance"])
    if args.ground:
        start = max(nodes, key=lambda index: voltage[index])
    else:
        start = min(nodes, key=lambda index: voltage[index])
    start_place = NODE.match(by_index[start])
    solved_drop = abs(source_value - voltage[start])
    worst_solved = float(np.nanmax(np.abs(source_value - voltage)))

    # Branch currents against the sign-off run's
    currents = read_currents(args.currents)
    amps = np.abs(voltage[a] - voltage[b]) * g
    matched = 0
    compared = []
    for index, (x, y, _) in enumerate(resistors):
        fx = NODE.match(by_index[x])
        fy = NODE.match(by_index[y])
        if not fx or not fy or by_index[x].startswith("ITerm") or by_index[y].startswith("ITerm"):
            continue
        key = (fx.group(1), int(fx.group(2)), int(fx.group(3)), fy.group(1), int(fy.group(2)), int(fy.group(3)))
        other = (key[3], key[4], key[5], key[0], key[1], key[2])
        value = currents.get(key, currents.get(other))
        if value is None:
            continue
        matched += 1
        if value > 1e-4:
            compared.append(abs(amps[index] - value) / value)

    # Upstream path along the largest current
    neighbours = defaultdict(list)
    for index, (x, y, _) in enumerate(resistors):
        neighbours[x].append((y, index))
        neighbours[y].append((x, index))
    fixed = {index for index, _ in sources}
    shares = defaultdict(float)
    layers = defaultdict(float)
    node = start
    steps = 0
    lower_is_upstream = args.ground
    while node not in fixed and steps < 100000:
        best = None
        for other, index in neighbours[node]:
            flow = (voltage[node] - voltage[other]) if lower_is_upstream else (voltage[other] - voltage[node])
            if flow > 0 and (best is None or flow * g[index] > best[0]):
                best = (flow * g[index], other, index, flow)
        if best is None:
            sys.exit("ir_split: FAIL: no upstream branch at %s" % by_index[node])
        _, other, index, step = best
        fx = NODE.match(by_index[resistors[index][0]])
        fy = NODE.match(by_index[resistors[index][1]])
        shares[resistor_class(fx.group(1), fy.group(1))] += step
        if fx.group(1) == fy.group(1):
            layers[fx.group(1)] += step
        else:
            layers[via_name(fx.group(1), fy.group(1))] += step
        node = other
        steps += 1
    if node not in fixed:
        sys.exit("ir_split: FAIL: the path did not reach a feed point")
    feed = NODE.match(by_index[node])

    # Report
    print("Worst instance      %s (%s) at %.3f, %.3f um, worst node %s %.3f, %.3f um" % (
        worst["Instance"], worst["Terminal"], wx / 1000, wy / 1000, start_place.group(1),
        int(start_place.group(2)) / 1000, int(start_place.group(3)) / 1000))
    print("Sign-off drop       %.2f mV (%.2f%%)" % (worst_drop * 1000, 100 * worst_drop / args.supply))
    print("Solved drop         %.2f mV at that terminal, %.2f mV worst over the grid" %
          (solved_drop * 1000, worst_solved * 1000))
    print("Floating nodes      %d, left out of the solution" % floating)
    if compared:
        print("Branch currents     %d of %d matched by place, %d over 0.1 mA: median %.1f%%, "
              "90th percentile %.1f%% off the sign-off run's" %
              (matched, len(resistors), len(compared), 100 * float(np.median(compared)),
               100 * float(np.percentile(compared, 90))))
    else:
        print("Branch currents     %d of %d matched by place, none over 0.1 mA" % (matched, len(resistors)))
    print("Feed point reached  %s %.3f, %.3f um after %d resistors" %
          (feed.group(1), int(feed.group(2)) / 1000, int(feed.group(3)) / 1000, steps))
    print()
    print("%-22s %9s %7s" % ("Class", "mV", "share"))
    for name in ("M1 and M2 rails", "via stack V2 to V8", "M3 to M7 straps", "M8 and M9 spread"):
        print("%-22s %9.2f %6.1f%%" % (name, shares[name] * 1000, 100 * shares[name] / solved_drop))
    print()
    print("%-22s %9s" % ("Layer or cut", "mV"))
    for name in sorted(layers, key=lambda n: (n[0], int(n[1:]) if n[1:].isdigit() else 0)):
        print("%-22s %9.2f" % (name, layers[name] * 1000))

    # Power around the worst instance
    places = {}
    for row in rows:
        places.setdefault(row["Instance"], (float(row["X location"]), float(row["Y location"])))
    groups = defaultdict(lambda: [0.0, 0])
    total = 0.0
    with open(args.power) as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        for row in reader:
            name = row["instance"].replace("\\", "")
            place = places.get(name)
            if place is None:
                continue
            if math.hypot(place[0] - int(start_place.group(2)) / 1000,
                          place[1] - int(start_place.group(3)) / 1000) > args.radius:
                continue
            watts = float(row["total_w"])
            total += watts
            group = instance_group(name, row["cell"])
            groups[group][0] += watts
            groups[group][1] += 1
    print()
    print("Power within %.0f um of the worst instance: %.2f mW" % (args.radius, total * 1000))
    print("%-48s %9s %7s" % ("Group", "mW", "cells"))
    for name, (watts, count) in sorted(groups.items(), key=lambda item: -item[1][0])[:12]:
        print("%-48s %9.3f %7d" % (name, watts * 1000, count))


def instance_group(name, cell):
    """Instances grouped by what they are, for the power table."""
    if cell.startswith(("fakeram", "fakeregfile")):
        return "SRAM %s" % name
    if "next_entry_q" in name:
        return "next-entry table flops"
    if cell.startswith(("DFF", "SDF", "ASYNC_DFF", "DHL", "DLL")):
        return "other flops"
    if name.startswith(("clkbuf", "clkload", "cts_", "clk_")) or "_clock_buffer" in name or \
            cell.startswith("ICG"):
        return "clock tree buffers and gates"
    if cell.startswith(("TAP", "FILLER", "DECAP")):
        return "tap, fill and decap"
    return "logic %s" % (name.split(".")[0] if "." in name else "top")


if __name__ == "__main__":
    main()
