#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_floorplan.py: placed design against the floorplan and scan plan
# ----------------------------------------------------------------------------
import argparse
import fnmatch
import json
import os
import re
import sys

LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
SKIPPED_CELLS = ("FILLER", "DECAP")


# ============================================================================
# LEF and DEF reading
# ============================================================================
def read_lef(paths):
    sites = {}
    macros = {}
    for path in paths:
        name = None
        with open(os.path.expandvars(path)) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "SITE" and len(words) == 2:
                    name = ("site", words[1])
                elif words[0] == "MACRO":
                    name = ("macro", words[1])
                    macros[words[1]] = {"class": "CORE", "size": (0.0, 0.0)}
                elif words[0] == "CLASS" and name and name[0] == "macro":
                    macros[name[1]]["class"] = words[1]
                elif words[0] == "SIZE" and name:
                    size = (float(words[1]), float(words[3]))
                    if name[0] == "site":
                        sites[name[1]] = size
                    else:
                        macros[name[1]]["size"] = size
                elif words[0] == "END" and name and len(words) == 2 and words[1] == name[1]:
                    name = None
    return sites, macros


def def_statements(text, section):
    match = re.search(r"^%s\b.*?;\s*$(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not match:
        return []
    return [" ".join(item.split()) for item in match.group(1).split(";") if item.strip()]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {"rows": [], "components": [], "pins": [], "blockages": [], "wires": [], "chains": 0}
    design["units"] = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = re.search(r"^DIEAREA ((?:\( -?\d+ -?\d+ \) ?)+);", text, re.M).group(1)
    points = [tuple(map(int, pair)) for pair in re.findall(r"\( (-?\d+) (-?\d+) \)", die)]
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    design["die"] = (min(xs), min(ys), max(xs), max(ys))

    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        site, x, y, columns, lines, step_x, step_y = match.groups()
        design["rows"].append((site, int(x), int(y), int(columns), int(lines)))

    for item in def_statements(text, "COMPONENTS"):
        match = re.match(r"- (\S+) (\S+)(.*)", item)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        design["components"].append({
            "name": name, "master": master,
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) if place else 0,
            "y": int(place.group(3)) if place else 0,
            "orient": place.group(4) if place else None})

    for item in def_statements(text, "PINS"):
        match = re.match(r"- (\S+)", item)
        layer = re.search(r"\+ LAYER (\S+)", item)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", item)
        if match:
            design["pins"].append({
                "name": match.group(1),
                "layer": layer.group(1) if layer else None,
                "x": int(place.group(1)) if place else None,
                "y": int(place.group(2)) if place else None})

    for item in def_statements(text, "BLOCKAGES"):
        if "PLACEMENT" in item and "+ SOFT" not in item and "+ PARTIAL" not in item:
            box = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item)
            if box:
                design["blockages"].append(tuple(map(int, box.groups())))

    for item in def_statements(text, "NETS"):
        design["wires"].extend(re.findall(r"(?:ROUTED|NEW|FIXED) (M\d+|Pad)", item))

    design["chains"] = len(def_statements(text, "SCANCHAINS"))
    return design


# ============================================================================
# Checks
# ============================================================================
def matches(name, pattern):
    # Brackets in the plan are bus indexes, not character classes
    return fnmatch.fnmatchcase(name, pattern.replace("[", "[[]"))


def layer_index(name):
    return LAYER_ORDER.index(name) if name in LAYER_ORDER else -1


def check(design, plan, sites, macros):
    failures = []
    notes = []
    units = design["units"]

    # Utilization: standard-cell area (taps included) over core area
    core_area = 0.0
    for site, _, _, columns, lines in design["rows"]:
        width, height = sites[site]
        core_area += columns * lines * width * height
    cell_area = 0.0
    macro_area = 0.0
    for component in design["components"]:
        master = macros.get(component["master"])
        if master is None:
            failures.append("cell %s has master %s, which no LEF names" % (component["name"], component["master"]))
            continue
        area = master["size"][0] * master["size"][1]
        if master["class"] == "BLOCK":
            macro_area += area
        elif not component["master"].startswith(SKIPPED_CELLS):
            cell_area += area
    if core_area <= 0:
        failures.append("the design has no rows, so utilization is undefined")
    else:
        utilization = cell_area / core_area
        low, high = plan["utilization"]["band"]
        text = "utilization %.1f%% (%.1f um2 of cells over %.1f um2 of core), target %.0f%%, band %.0f%% to %.0f%%" % (
            100 * utilization, cell_area, core_area, 100 * plan["utilization"]["target"], 100 * low, 100 * high)
        if low <= utilization <= high:
            notes.append(text)
        else:
            failures.append(text)

    # Keep-outs: no cell inside a hard blockage or a planned keep-out box
    boxes = list(design["blockages"])
    boxes += [tuple(int(round(value * units)) for value in box) for box in plan.get("keepouts", [])]
    for component in design["components"]:
        master = macros.get(component["master"])
        if master is None or component["status"] == "UNPLACED":
            continue
        width = master["size"][0] * units
        height = master["size"][1] * units
        for x0, y0, x1, y1 in boxes:
            if component["x"] < x1 and component["x"] + width > x0 and component["y"] < y1 and component["y"] + height > y0:
                failures.append("cell %s lies in the keep-out (%d %d %d %d)" % (component["name"], x0, y0, x1, y1))
    notes.append("%d keep-outs" % len(boxes))

    # Pin sides
    x0, y0, x1, y1 = design["die"]
    side_count = 0
    for pin in design["pins"]:
        wanted = [side for pattern, side in plan["pin_sides"].items() if matches(pin["name"], pattern)]
        if not wanted:
            continue
        if pin["x"] is None:
            failures.append("pin %s is not placed" % pin["name"])
            continue
        gaps = {"west": pin["x"] - x0, "east": x1 - pin["x"], "south": pin["y"] - y0, "north": y1 - pin["y"]}
        side = min(gaps, key=gaps.get)
        if side != wanted[0]:
            failures.append("pin %s is on the %s edge, the plan puts it on the %s edge" % (pin["name"], side, wanted[0]))
        else:
            side_count += 1
    notes.append("%d pins on their planned edges" % side_count)

    # Macro orientation
    for component in design["components"]:
        master = macros.get(component["master"])
        if master is None or master["class"] != "BLOCK":
            continue
        allowed = [orients for pattern, orients in plan.get("macro_orientations", {}).items()
                   if matches(component["master"], pattern)]
        if component["status"] not in ("PLACED", "FIXED"):
            failures.append("macro %s is not placed" % component["name"])
        elif not allowed or component["orient"] not in allowed[0]:
            failures.append("macro %s stands in %s, the plan allows %s" % (
                component["name"], component["orient"], allowed[0] if allowed else "no orientation"))

    # Scan flops and chains
    scan = plan["scan"]
    plain = [c["name"] for c in design["components"]
             if any(matches(c["master"], pattern) for pattern in scan["plain_flops"])]
    swapped = sum(1 for c in design["components"]
                  if any(matches(c["master"], pattern) for pattern in scan["scan_flops"]))
    if plain:
        failures.append("%d flops have no scan twin, such as %s" % (len(plain), plain[0]))
    notes.append("%d scan flops" % swapped)
    if design["chains"]:
        if design["chains"] != scan["chains"]:
            failures.append("%d scan chains, the plan has %d (one per clock tree)" % (design["chains"], scan["chains"]))
        else:
            notes.append("%d scan chains" % design["chains"])
    else:
        notes.append("chains not stitched yet")

    # Routing layers
    top = layer_index(plan["routing"]["top_signal_layer"])
    for pin in design["pins"]:
        if pin["layer"] and layer_index(pin["layer"]) > top:
            failures.append("pin %s is on %s, above %s" % (pin["name"], pin["layer"], plan["routing"]["top_signal_layer"]))
    high = sorted({layer for layer in design["wires"] if layer_index(layer) > top})
    if high:
        failures.append("signal wires on %s, above %s" % (", ".join(high), plan["routing"]["top_signal_layer"]))
    notes.append("signal layers up to %s" % plan["routing"]["top_signal_layer"])

    return failures, notes


def main():
    parser = argparse.ArgumentParser(description="Holds a placed DEF to the floorplan plan.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--plan", required=True)
    arguments = parser.parse_args()

    with open(arguments.plan) as handle:
        plan = json.load(handle)
    sites, macros = read_lef(plan["lef"])
    design = read_def(arguments.def_file)
    failures, notes = check(design, plan, sites, macros)

    for note in notes:
        print("floorplan: %s" % note)
    for failure in failures:
        print("floorplan: FAIL %s" % failure)
    print("floorplan: %s, %d failures" % (plan["design"], len(failures)))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
