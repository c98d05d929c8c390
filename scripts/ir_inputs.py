#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# ir_inputs.py: a sign-off run's drop inputs as plain lists
# ----------------------------------------------------------------------------
"""Writes the instance powers, layer resistances and feed points that a
sign-off run's static drop analysis of one net used, read from the script
that the run left in its ir folder and from the configuration, as inputs of
the flow's drop estimate (flow/common/ir_estimate.tcl)."""
import argparse
import re
import sys
import tomllib


def tcl_list(text, name):
    match = re.search(r"set ::so::%s \[list (.*?)\]\n" % name, text)
    if not match:
        sys.exit("ir_inputs: FAIL: no %s list in the run's script" % name)
    return re.findall(r'"((?:[^"\\]|\\.)*)"', match.group(1))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--script", required=True, help="the run's ir/NET.tcl")
    parser.add_argument("--config", required=True, help="the design's sign-off configuration")
    parser.add_argument("--net", required=True)
    parser.add_argument("--out", required=True, help="folder for power.tsv, ohms.txt and sources.txt")
    args = parser.parse_args()

    with open(args.script) as handle:
        text = handle.read()
    watts = tcl_list(text, "watts")
    ohms = tcl_list(text, "ohms")
    if len(watts) % 2 or len(ohms) % 2 or not watts or not ohms:
        sys.exit("ir_inputs: FAIL: unpaired lists in %s" % args.script)
    with open("%s/power.tsv" % args.out, "w") as out:
        for name, value in zip(watts[0::2], watts[1::2]):
            out.write("%s\t%s\n" % (name.replace("\\", ""), value))
    with open("%s/ohms.txt" % args.out, "w") as out:
        out.write(" ".join(ohms) + "\n")

    with open(args.config, "rb") as handle:
        config = tomllib.load(handle)
    sources = config.get("power", {}).get("sources", {}).get(args.net)
    if not sources:
        sys.exit("ir_inputs: FAIL: no power.sources.%s in %s" % (args.net, args.config))
    with open("%s/sources.txt" % args.out, "w") as out:
        for layer, x, y in sources:
            out.write("%s %s %s\n" % (layer, x, y))
    total = sum(float(value) for value in watts[1::2])
    print("ir_inputs: %s: %d instances, %.2f mW, %d feed points" % (args.net, len(watts) // 2, total * 1e3,
                                                                    len(sources)))


if __name__ == "__main__":
    main()
