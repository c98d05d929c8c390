#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# slvt_share.py: SLVT cells as a share of all cells
# ----------------------------------------------------------------------------
import argparse
import collections
import re
import sys

import layout_reader

LIMIT_PCT = 32.0


def check(arguments):
    _, _, components = layout_reader.read_def_components(arguments.def_file)
    flavours = collections.Counter()
    for component in components:
        master = component["master"]
        if layout_reader.is_physical(master):
            continue
        flavour = re.search(r"_ASAP7_75t_(R|L|SL)$", master)
        if flavour:
            flavours[flavour.group(1)] += 1
        else:
            flavours["other"] += 1
    cells = sum(flavours.values())
    if cells == 0:
        raise layout_reader.CheckError("DEF %s holds no standard cells" % arguments.def_file)
    foreign = flavours["other"]

    print("%-8s %8s %7s" % ("flavour", "cells", "share"))
    for flavour, label in (("R", "RVT"), ("L", "LVT"), ("SL", "SLVT"), ("other", "macros")):
        print("%-8s %8d %6.1f%%" % (label, flavours[flavour], 100.0 * flavours[flavour] / cells))
    share = 100.0 * flavours["SL"] / (cells - foreign)
    print("SLVT share %.1f%% of %d standard cells, limit %.0f%%" % (share, cells - foreign, LIMIT_PCT))

    failures = []
    if share > LIMIT_PCT:
        failures.append("SLVT share %.1f%% is over %.0f%%" % (share, LIMIT_PCT))
    return layout_reader.finish(arguments.name, failures, "%.1f%%" % share)


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the standard cells of a level")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--name", default="slvt")
    arguments = parser.parse_args()
    return layout_reader.run(arguments.name, lambda: check(arguments))


if __name__ == "__main__":
    sys.exit(main())
