#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# compare_layouts.py: two DEF files compared as layouts
# ----------------------------------------------------------------------------
import argparse
import hashlib
import multiprocessing
import re
import sys
import zlib

import layout_reader

# Items are compared by name within their section, and a list inside an item
# (a net's pins, its wire segments, a group's members) as a sorted list. Rows,
# tracks, vias, rules and blockages are not compared.
SECTIONS = {
    "COMPONENTS": "component",
    "PINS": "pin",
    "NETS": "net",
    "SPECIALNETS": "special net",
    "REGIONS": "region",
    "GROUPS": "group",
}
SKIPPED = ("PROPERTYDEFINITIONS", "VIAS", "STYLES", "NONDEFAULTRULES", "PINPROPERTIES", "BLOCKAGES",
           "SLOTS", "FILLS", "SCANCHAINS", "BEGINEXT")
HEADER = {"DESIGN": "design", "UNITS": "units", "DIEAREA": "die area"}

# Fields of each kind of item, and the word for one entry of a list field
FIELDS = {
    "header": (("value", None),),
    "component": (("master", None), ("place", None)),
    "pin": (("net", None), ("direction", None), ("use", None), ("ports", "port")),
    "net": (("pins", "pin"), ("use", None), ("rule", None), ("wiring", "wire segment")),
    "special net": (("pins", "pin"), ("use", None), ("rule", None), ("wiring", "wire segment")),
    "region": (("boxes", "box"), ("type", None)),
    "group": (("members", "member"), ("region", None)),
}
ORDER = ("header", "component", "pin", "net", "special net", "region", "group")

WIRING = ("ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD")
WIRE_OPTIONS = ("SHAPE", "MASK", "STYLE")
PORT_ITEMS = ("LAYER", "POLYGON", "VIA", "PLACED", "FIXED", "COVER")

CONNECTIONS = re.compile(r"(?:\( [^()]* \) ?)*")
CONNECTION = re.compile(r"\( (\S+) (\S+)")
PLACEMENT = re.compile(r"\+ (?:(PLACED|FIXED|COVER) (\( \S+ \S+ \) \S+)|(UNPLACED))")
BOX = re.compile(r"\( \S+ \S+ \) \( \S+ \S+ \)")
FOLLOW_X = re.compile(r"\( (-?\d+) (-?\d+)((?: -?\d+)?) \) \( \* ")
FOLLOW_Y = re.compile(r"\( (-?\d+) (-?\d+)((?: -?\d+)?) \) \( (-?\d+) \*")

# Items are spread over buckets by name, and each bucket keeps a sum of its
# items' hashes. Only the buckets that differ are read a second time.
BUCKETS = 4096
MASK = (1 << 128) - 1
KEPT_BUCKETS = 64


# ============================================================================
# Reading
# ============================================================================
def statements(path):
    """Gives (kind, text) for every compared item, its words joined by single spaces."""
    path = layout_reader.expand(path)
    try:
        handle = open(path, errors="replace")
    except OSError:
        raise layout_reader.CheckError("DEF %s is missing" % path)
    section = None
    kind = None
    declared = held = 0
    pending = []
    ended = False
    with handle:
        for line in handle:
            if pending:
                pending.append(line)
                if line.rstrip().endswith(";"):
                    yield kind, " ".join("".join(pending).split())
                    held += 1
                    pending = []
                continue
            stripped = line.strip()
            if not stripped or stripped[0] == "#":
                continue
            words = stripped.split(None, 2)

            # Header and section openings
            if section is None:
                if words[0] in HEADER:
                    kind = "header"
                    if stripped.endswith(";"):
                        yield kind, " ".join(stripped.split())
                    else:
                        pending = [line]
                elif words[0] in SECTIONS or words[0] in SKIPPED:
                    section = words[0]
                    kind = SECTIONS.get(section)
                    declared = int(words[1]) if len(words) > 1 and words[1].isdigit() else None
                    held = 0
                elif stripped == "END DESIGN":
                    ended = True
                    break
                continue

            # Items of an open section
            if words[0] == "END" or words[0] == "ENDEXT":
                if words[0] == "ENDEXT" or words[1:2] == [section]:
                    if kind and declared is not None and held != declared:
                        raise layout_reader.CheckError("DEF %s declares %d %s items and holds %d"
                                                       % (path, declared, section, held))
                    section = kind = None
                continue
            if kind is None or words[0] != "-":
                continue
            if stripped.endswith(";"):
                yield kind, " ".join(stripped.split())
                held += 1
            else:
                pending = [line]
    if not ended:
        raise layout_reader.CheckError("DEF %s ends before END DESIGN" % path)


def resolve_stars(segment):
    """Writes out the '*' shorthand of a wire path, which repeats a coordinate of the point before."""
    if "*" not in segment:
        return segment

    # Most wires are one straight step between two points
    head, middle, tail = segment.partition(" ) ( ")
    if middle and head.count("(") == 1 and "(" not in tail:
        point = head[head.index("(") + 2:].split(" ")
        end = tail.index(" )")
        step = tail[:end].split(" ")
        if len(point) >= 2 and len(step) >= 2:
            step[0] = point[0] if step[0] == "*" else step[0]
            step[1] = point[1] if step[1] == "*" else step[1]
            return "%s ) ( %s%s" % (head, " ".join(step), tail[end:])

    while "*" in segment:
        resolved = FOLLOW_Y.sub(r"( \1 \2\3 ) ( \4 \2", FOLLOW_X.sub(r"( \1 \2\3 ) ( \1 ", segment))
        if resolved == segment:
            break
        segment = resolved
    return segment


def attributes(text):
    """Splits '+ KEY body' groups into (key, body) pairs."""
    pairs = []
    for piece in (" " + text).split(" + ")[1:]:
        key, _, body = piece.partition(" ")
        pairs.append((key, body.strip()))
    return pairs


def parse_net(text):
    name_end = text.find(" ", 2)
    name = text[2:name_end]
    start = name_end + 1
    span = CONNECTIONS.match(text, start)
    pins = tuple(sorted(("port " + pin if instance == "PIN" else instance + "/" + pin)
                        for instance, pin in CONNECTION.findall(span.group(0))))
    use = rule = ""
    wiring = []
    status = None
    body = ""
    for key, value in attributes(text[span.end():-1]):
        if status is not None and key in WIRE_OPTIONS:
            body += " + %s %s" % (key, value)
            continue
        if status is not None:
            wiring.extend(status + " " + resolve_stars(segment) for segment in body.split(" NEW "))
            status = None
        if key in WIRING:
            status = key
            body = value
            if key == "SHIELD":
                shield, _, body = value.partition(" ")
                status = "SHIELD " + shield
        elif key == "USE":
            use = value
        elif key == "NONDEFAULTRULE":
            rule = value
    if status is not None:
        wiring.extend(status + " " + resolve_stars(segment) for segment in body.split(" NEW "))
    return name, (pins, use, rule, tuple(sorted(wiring)))


def parse_component(text):
    words = text.split(" ", 3)
    place = PLACEMENT.search(text)
    where = "UNPLACED" if place is None or place.group(3) else place.group(1) + " " + place.group(2)
    return words[1], (words[2], where)


def parse_pin(text):
    name = text.split(" ", 2)[1]
    net = direction = use = ""
    ports = []
    for key, value in attributes(text[:-1]):
        if key == "NET":
            net = value
        elif key == "DIRECTION":
            direction = value
        elif key == "USE":
            use = value
        elif key == "PORT":
            ports.append([])
        elif key in PORT_ITEMS:
            if not ports:
                ports.append([])
            ports[-1].append(key + " " + value)
    return name, (net, direction, use, tuple(sorted(" + ".join(sorted(port)) for port in ports)))


def parse_region(text):
    name = text.split(" ", 2)[1]
    head, _, rest = text[:-1].partition(" + ")
    kind = dict(attributes("+ " + rest)).get("TYPE", "") if rest else ""
    return name, (tuple(sorted(BOX.findall(head))), kind)


def parse_group(text):
    words = text[:-1].split(" + ")[0].split()
    region = dict(attributes(text[:-1])).get("REGION", "")
    return words[1], (tuple(sorted(words[2:])), region)


def parse_header(text):
    words = text[:-1].split()
    return HEADER[words[0]], (" ".join(words[1:]),)


PARSERS = {
    "header": parse_header,
    "component": parse_component,
    "pin": parse_pin,
    "net": parse_net,
    "special net": parse_net,
    "region": parse_region,
    "group": parse_group,
}


def parse(path, kind, text):
    try:
        return PARSERS[kind](text)
    except (IndexError, ValueError, KeyError):
        raise layout_reader.CheckError("unparsed %s in %s: %s" % (kind, path, text[:80]))


def item_name(kind, text):
    """Gives the name of an item without parsing the rest."""
    if kind == "header":
        return HEADER[text.split(" ", 1)[0]]
    return text.split(" ", 2)[1]


def bucket(kind, name):
    return zlib.crc32(("%s %s" % (kind, name)).encode()) % BUCKETS


def fingerprint(kind, name, fields):
    parts = [kind, name]
    for field in fields:
        parts.append(field if isinstance(field, str) else "\x01".join(field))
    return int.from_bytes(hashlib.blake2b("\x00".join(parts).encode(), digest_size=16).digest(), "big")


def digests(path):
    """Gives the hash sum of every bucket and the item count of every kind."""
    sums = [0] * BUCKETS
    counts = dict.fromkeys(ORDER, 0)
    for kind, text in statements(path):
        name, fields = parse(path, kind, text)
        index = bucket(kind, name)
        sums[index] = (sums[index] + fingerprint(kind, name, fields)) & MASK
        counts[kind] += 1
    if counts["component"] == 0:
        raise layout_reader.CheckError("DEF %s holds no components" % path)
    return sums, counts


def kept_items(path, buckets):
    """Gives {(kind, name): [(position, fields)]} for the items of the given buckets."""
    kept = {}
    for position, (kind, text) in enumerate(statements(path)):
        if bucket(kind, item_name(kind, text)) in buckets:
            name, fields = parse(path, kind, text)
            kept.setdefault((kind, name), []).append((position, fields))
    return kept


# ============================================================================
# Differences
# ============================================================================
def shorten(text, width=90):
    return text if len(text) <= width else text[:width - 3] + "..."


def field_difference(label, entry, first, second, names):
    if entry is None:
        return "%s %s in the %s, %s in the %s" % (label, first or "none", names[0], second or "none", names[1])
    only_first = sorted(set(first) - set(second))
    only_second = sorted(set(second) - set(first))
    parts = []
    for only, name in ((only_first, names[0]), (only_second, names[1])):
        if only:
            parts.append("%d %s%s only in the %s (%s%s)" % (len(only), entry, "" if len(only) == 1 else "s", name,
                                                           shorten(only[0]), ", ..." if len(only) > 1 else ""))
    if not parts:
        parts.append("%ss repeated %d times in the %s and %d in the %s" % (entry, len(first), names[0], len(second), names[1]))
    return "; ".join(parts)


def item_differences(kind, name, first, second, names):
    """Gives one line per field of an item that differs."""
    label = "%s %s" % (kind, name) if kind != "header" else name
    if not first:
        return ["%s is only in the %s" % (label, names[1])]
    if not second:
        return ["%s is only in the %s" % (label, names[0])]
    if len(first) != len(second):
        return ["%s is listed %d times in the %s and %d in the %s" % (label, len(first), names[0], len(second), names[1])]
    lines = []
    for (_, one), (_, other) in zip(first, second):
        for (field, entry), left, right in zip(FIELDS[kind], one, other):
            if left != right:
                lines.append("%s: %s" % (label, field_difference(field, entry, left, right, names)))
    return lines


def plural(count, kind):
    if count == 1:
        return "1 %s" % kind
    return "{:,} {}".format(count, {"header": "header fields"}.get(kind, kind + "s"))


def summary(counts):
    return ", ".join(plural(counts[kind], kind) for kind in ORDER if kind != "header" and counts[kind])


def compare(first, second, names=("first DEF", "second DEF"), shown=8):
    """Gives the item counts of the first DEF and its differences from the second, the first few spelled out."""
    # Fresh worker processes, as a forked copy of a caller that holds a large
    # netlist would grow with it
    processes = multiprocessing.get_context("spawn")
    with processes.Pool(2) as pool:
        (first_sums, counts), (second_sums, second_counts) = pool.map(digests, (first, second))
    differing = [index for index in range(BUCKETS) if first_sums[index] != second_sums[index]]
    if not differing:
        return counts, []

    # Second reading, of the differing buckets only, to name the items
    kept = set(differing[:KEPT_BUCKETS])
    with processes.Pool(2) as pool:
        first_items, second_items = pool.starmap(kept_items, ((first, kept), (second, kept)))
    found = []
    for key in set(first_items) | set(second_items):
        one = first_items.get(key, [])
        other = second_items.get(key, [])
        if [fields for _, fields in one] == [fields for _, fields in other]:
            continue
        position = one[0][0] if one else other[0][0]
        found.append((ORDER.index(key[0]), position, key, one, other))
    found.sort()

    tally = dict.fromkeys(ORDER, 0)
    for _, _, (kind, _), _, _ in found:
        tally[kind] += 1
    bound = "at least " if len(differing) > KEPT_BUCKETS else ""
    kinds = ", ".join(plural(tally[kind], kind) for kind in ORDER if tally[kind])
    if len(found) == 1 and not bound:
        lines = ["one item differs (%s)" % kinds]
    else:
        lines = ["%s%d items differ (%s)" % (bound, len(found), kinds)]
    for kind in ORDER:
        if counts[kind] != second_counts[kind]:
            lines.append("%s count %d in the %s, %d in the %s" % (kind, counts[kind], names[0], second_counts[kind], names[1]))
    details = []
    for _, _, (kind, name), one, other in found:
        details.extend(item_differences(kind, name, one, other, names))
    lines.extend(details[:shown])
    if len(details) > shown:
        lines.append("and %d more" % (len(details) - shown))
    return counts, lines


def check(arguments):
    names = (arguments.first_name, arguments.second_name)
    counts, differences = compare(arguments.first, arguments.second, names, arguments.shown)
    print("Layouts compared: %s %s and %s %s" % (names[0], arguments.first, names[1], arguments.second))
    print("Items of the %s: %s" % (names[0], summary(counts)))
    failures = []
    if differences:
        failures.append("the layouts differ: %s" % differences[0])
        failures.extend(differences[1:])
    return layout_reader.finish(arguments.name, failures, differences[0] if differences else "")


def main():
    parser = argparse.ArgumentParser(description="Two DEF files compared as layouts, regardless of order and format")
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--first-name", default="first DEF")
    parser.add_argument("--second-name", default="second DEF")
    parser.add_argument("--shown", type=int, default=8, help="differences spelled out")
    parser.add_argument("--name", default="compare-layouts")
    arguments = parser.parse_args()
    return layout_reader.run(arguments.name, lambda: check(arguments))


if __name__ == "__main__":
    sys.exit(main())
