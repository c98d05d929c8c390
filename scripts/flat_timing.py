#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# flat_timing.py: setup and hold of the flat top with its partitions
# ----------------------------------------------------------------------------
import argparse
import os
import sys

import layout_reader

# Setup is signed off at the slow corner, hold at both
JUDGED = {("setup", "SS"), ("hold", "SS"), ("hold", "FF")}
BOUNDARY_PATHS = 3


def read_paths(path):
    text = layout_reader.read_text(path, "flat timing report")
    clocks = {}
    boundary = {"setup": [], "hold": []}
    for line in text.splitlines():
        words = line.split()
        if len(words) == 4 and words[0] == "clock" and words[3] == "none":
            clocks.setdefault(words[1], {})[words[2]] = None
        elif len(words) == 6 and words[0] == "clock" and words[2] in boundary:
            clocks.setdefault(words[1], {})[words[2]] = (float(words[3]), words[4], words[5])
        elif len(words) == 5 and words[0] == "boundary" and words[1] in boundary:
            boundary[words[1]].append((float(words[2]), words[3], words[4]))
        else:
            raise layout_reader.CheckError("unparsed line in %s: %s" % (path, line[:80]))
    if not any(value for checks in clocks.values() for value in checks.values()):
        raise layout_reader.CheckError("%s holds no timed path" % path)
    return clocks, boundary


def check(arguments):
    failures = []
    worst = {}
    rows = []
    ends = []
    for mode in arguments.modes:
        for corner in arguments.corners:
            clocks, boundary = read_paths(os.path.join(arguments.dir, "timing_%s_%s.txt" % (mode, corner)))
            for clock in sorted(clocks):
                cells = []
                for kind in ("setup", "hold"):
                    path = clocks[clock].get(kind)
                    if path is None:
                        cells.append("%9s" % "-")
                        continue
                    cells.append("%9.1f" % path[0])
                    if (kind, corner) in JUDGED:
                        worst[kind] = min(worst.get(kind, path[0]), path[0])
                        if path[0] < 0:
                            failures.append("%s %s %s %s slack %.1f ps, %s to %s"
                                            % (mode, corner, clock, kind, path[0], path[1], path[2]))
                rows.append("%-5s %-3s %-10s %s" % (mode, corner, clock, " ".join(cells)))
            for kind in ("setup", "hold"):
                for slack, start, end in sorted(boundary[kind])[:BOUNDARY_PATHS]:
                    ends.append("%-5s %-3s %-5s %8.1f  %s -> %s" % (mode, corner, kind, slack, start, end))
                    if (kind, corner) in JUDGED:
                        worst["boundary " + kind] = min(worst.get("boundary " + kind, slack), slack)

    print("%-5s %-3s %-10s %9s %9s" % ("mode", "cor", "clock", "setup ps", "hold ps"))
    for row in rows:
        print(row)
    print("worst paths through the partition pins:")
    for row in ends:
        print("  " + row)
    figure = ", ".join("%s %.1f ps" % (kind, value) for kind, value in sorted(worst.items()))
    return layout_reader.finish(arguments.name, failures, figure)


def main():
    parser = argparse.ArgumentParser(description="Worst slack of the flat top and its partitions")
    parser.add_argument("--dir", required=True, help="folder of timing_MODE_CORNER.txt reports")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--name", default="flat-timing")
    arguments = parser.parse_args()
    return layout_reader.run(arguments.name, lambda: check(arguments))


if __name__ == "__main__":
    sys.exit(main())
