#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# channels.py: partition channels and spine utilization of the top
# ----------------------------------------------------------------------------
import argparse
import sys

import layout_reader

CHANNEL_LIMIT_UM = 12.0
UTILIZATION_TARGET_PCT = 52.0
UTILIZATION_BAND_PCT = 4.0


def check(arguments):
    macros = layout_reader.read_lef(layout_reader.KIT_LEF + [arguments.partition_lef])
    units, die, components = layout_reader.read_def_components(arguments.def_file)
    failures = []

    # Partitions in two rows, on either side of the die's middle
    partitions = []
    for component in components:
        if component["master"] != arguments.partition:
            continue
        if component["x"] is None:
            failures.append("partition %s is not placed" % component["name"])
            continue
        width, height = macros[arguments.partition]["size"]
        if component["orient"] in ("R90", "R270", "MXR90", "MYR90"):
            width, height = height, width
        x0 = component["x"] / units
        y0 = component["y"] / units
        partitions.append({"name": component["name"], "box": (x0, y0, x0 + width, y0 + height)})
    if len(partitions) != arguments.count:
        raise layout_reader.CheckError("DEF %s holds %d partitions, the plan has %d"
                                       % (arguments.def_file, len(partitions), arguments.count))
    middle = (die[1] + die[3]) / 2.0 / units
    rows = {"north": [], "south": []}
    for partition in partitions:
        rows["north" if partition["box"][1] > middle else "south"].append(partition)

    # Channels between neighbours in each row
    print("%-6s %-9s %-9s %9s" % ("row", "west", "east", "channel"))
    widest = 0.0
    for row, members in rows.items():
        members.sort(key=lambda partition: partition["box"][0])
        for west, east in zip(members, members[1:]):
            channel = east["box"][0] - west["box"][2]
            widest = max(widest, channel)
            print("%-6s %-9s %-9s %6.2f um" % (row, west["name"], east["name"], channel))
            if channel < 0:
                failures.append("%s and %s overlap by %.2f um" % (west["name"], east["name"], -channel))
            elif channel > CHANNEL_LIMIT_UM:
                failures.append("channel %s to %s is %.2f um, over %.0f um"
                                % (west["name"], east["name"], channel, CHANNEL_LIMIT_UM))
    if not rows["north"] or not rows["south"]:
        raise layout_reader.CheckError("DEF %s does not hold two rows of partitions" % arguments.def_file)

    # Spine: the rectangle between the two rows, as wide as the rows
    spine_x0 = min(partition["box"][0] for partition in partitions)
    spine_x1 = max(partition["box"][2] for partition in partitions)
    spine_y0 = max(partition["box"][3] for partition in rows["south"])
    spine_y1 = min(partition["box"][1] for partition in rows["north"])
    spine_area = (spine_x1 - spine_x0) * (spine_y1 - spine_y0)
    if spine_area <= 0:
        raise layout_reader.CheckError("the partition rows leave no spine")

    cells = 0.0
    memories = 0.0
    for component in components:
        master = component["master"]
        # Taps count as standard cells here, as in the floorplan's own figure
        if master == arguments.partition or master.startswith(("FILLER", "DECAP")):
            continue
        area = layout_reader.cell_area(macros, master)
        if layout_reader.is_memory(master):
            memories += area
        else:
            cells += area
    utilization = 100.0 * (cells + memories) / spine_area
    print("spine %.2f x %.2f um, standard cells %.1f um2, SRAMs %.1f um2"
          % (spine_x1 - spine_x0, spine_y1 - spine_y0, cells, memories))
    print("utilization %.1f%%, target %.0f%% +- %.0f" % (utilization, UTILIZATION_TARGET_PCT, UTILIZATION_BAND_PCT))
    if abs(utilization - UTILIZATION_TARGET_PCT) > UTILIZATION_BAND_PCT:
        failures.append("utilization %.1f%% is outside %.0f%% +- %.0f"
                        % (utilization, UTILIZATION_TARGET_PCT, UTILIZATION_BAND_PCT))

    return layout_reader.finish(arguments.name, failures, "channel %.2f um, utilization %.1f%%" % (widest, utilization))


def main():
    parser = argparse.ArgumentParser(description="Channels between partitions and spine utilization")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--partition-lef", required=True)
    parser.add_argument("--partition", default="nr_port")
    parser.add_argument("--count", type=int, default=8)
    parser.add_argument("--name", default="channels")
    arguments = parser.parse_args()
    return layout_reader.run(arguments.name, lambda: check(arguments))


if __name__ == "__main__":
    sys.exit(main())
