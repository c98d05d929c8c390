# ----------------------------------------------------------------------------
# layout_reader.py: LEF, DEF and netlist reading for the own checks
# ----------------------------------------------------------------------------
import os
import re
import sys

KIT_LEF = [
    "$FLOW_HOME/platforms/asap7/lef/asap7_tech_1x_201209.lef",
    "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef",
    "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
    "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef",
    "$FLOW_HOME/platforms/asap7/lef/fakeram7_256x32.lef",
]

# Cells with no logic function
PHYSICAL_CELLS = ("TAPCELL", "FILLER", "DECAP")
MEMORIES = ("fakeregfile_", "fakeram7_")


class CheckError(Exception):
    """An input that is missing, empty or not understood."""


def expand(path):
    if "FLOW_HOME" not in os.environ:
        os.environ["FLOW_HOME"] = "/opt/orfs/flow"
    return os.path.expandvars(path)


def read_text(path, what):
    path = expand(path)
    if not os.path.isfile(path):
        raise CheckError("%s %s is missing" % (what, path))
    with open(path) as handle:
        text = handle.read()
    if not text.strip():
        raise CheckError("%s %s is empty" % (what, path))
    return text


def finish(name, failures, figure):
    """Prints the verdict line and gives the exit status."""
    if failures:
        for failure in failures:
            print("  fail: %s" % failure)
        print("%s: FAIL %s" % (name, figure))
        return 1
    print("%s: PASS" % name)
    return 0


def run(name, body):
    """Runs a check, and turns an unreadable input into a fail."""
    try:
        return body()
    except CheckError as error:
        print("  fail: %s" % error)
        print("%s: FAIL %s" % (name, "input"))
        return 1


# ============================================================================
# LEF
# ============================================================================
def read_lef(paths):
    """Gives {macro: {"class", "size", "pins": {pin: direction}}}."""
    macros = {}
    for path in paths:
        text = read_text(path, "LEF")
        macro = None
        pin = None
        for line in text.splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                macros[macro] = {"class": "CORE", "size": (0.0, 0.0), "pins": {}}
            elif macro is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                macros[macro]["class"] = words[1]
            elif words[0] == "SIZE":
                macros[macro]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                macros[macro]["pins"][pin] = "INPUT"
            elif words[0] == "DIRECTION" and pin:
                macros[macro]["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) == 2:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None
    return macros


def cell_area(macros, master):
    if master not in macros:
        raise CheckError("cell %s is in no LEF" % master)
    width, height = macros[master]["size"]
    return width * height


def is_physical(master):
    return master.startswith(PHYSICAL_CELLS)


def is_memory(master):
    return master.startswith(MEMORIES)


# ============================================================================
# DEF
# ============================================================================
def read_def_components(path):
    """Gives the units, the die box and a list of placed components."""
    text = read_text(path, "DEF")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA ((?:\( -?\d+ -?\d+ \) ?)+);", text, re.M)
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not units or not die or not section:
        raise CheckError("DEF %s has no units, die area or components" % path)
    points = [tuple(map(int, pair)) for pair in re.findall(r"\( (-?\d+) (-?\d+) \)", die.group(1))]
    components = []
    for item in section.group(2).split(";"):
        item = " ".join(item.split())
        if not item:
            continue
        match = re.match(r"- (\S+) (\S+)(.*)", item)
        if not match:
            raise CheckError("unparsed component in %s: %s" % (path, item[:80]))
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        components.append({
            "name": name, "master": master,
            "x": int(place.group(2)) if place else None,
            "y": int(place.group(3)) if place else None,
            "orient": place.group(4) if place else None})
    if len(components) != int(section.group(1)):
        raise CheckError("DEF %s lists %s components and holds %d" % (path, section.group(1), len(components)))
    box = (min(x for x, _ in points), min(y for _, y in points), max(x for x, _ in points), max(y for _, y in points))
    return int(units.group(1)), box, components


# ============================================================================
# Gate-level netlist
# ============================================================================
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name


class Netlist:
    """Modules of a flat gate-level netlist, as write_verilog gives them."""

    def __init__(self):
        self.modules = {}

    def module(self, name):
        if name not in self.modules:
            raise CheckError("netlist has no module %s" % name)
        return self.modules[name]


def split_bits(expression, widths):
    """Bits of a connection: a net, a bus, a bit select or a concatenation."""
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        bits = []
        for part in re.findall(r"\\\S+\s|[^,{}\s][^,{}]*", expression[1:-1]):
            bits.extend(split_bits(part, widths))
        return bits
    constant = re.match(r"(\d+)'([bh])([0-9a-fA-FxzXZ_]+)$", expression)
    if constant:
        size = int(constant.group(1))
        digits = constant.group(3).replace("_", "")
        value = int(digits, 2 if constant.group(2) == "b" else 16) if re.match(r"^[0-9a-fA-F]+$", digits) else 0
        return ["1'b%d" % ((value >> bit) & 1) for bit in reversed(range(size))]
    name = clean(expression)
    select = re.match(r"(\S+?)\s*\[(\d+)\]$", name)
    if select and name not in widths:
        return ["%s[%s]" % (select.group(1), select.group(2))]
    select = re.match(r"(\S+?)\s*\[(\d+):(\d+)\]$", name)
    if select:
        high, low = int(select.group(2)), int(select.group(3))
        step = -1 if high >= low else 1
        return ["%s[%d]" % (select.group(1), bit) for bit in range(high, low + step, step)]
    if name in widths and widths[name] is not None:
        high, low = widths[name]
        step = -1 if high >= low else 1
        return ["%s[%d]" % (name, bit) for bit in range(high, low + step, step)]
    return [name]


def read_netlist(paths):
    netlist = Netlist()
    for path in paths:
        text = read_text(path, "netlist")
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        for match in re.finditer(r"\bmodule\s+(%s)\s*\((.*?)\)\s*;(.*?)\bendmodule" % IDENTIFIER, text, re.S):
            netlist.modules[clean(match.group(1))] = parse_module(clean(match.group(1)), match.group(3))
    if not netlist.modules:
        raise CheckError("no module in %s" % ", ".join(paths))
    return netlist


def parse_module(name, body):
    module = {"name": name, "ports": {}, "widths": {}, "instances": [], "assigns": []}
    statements = re.findall(r"(?:\\\S+\s|[^;\\])+;", body)
    for statement in statements:
        statement = " ".join(statement[:-1].split())
        if not statement:
            continue
        declaration = re.match(r"(input|output|inout|wire)\s*(?:\[(\d+):(\d+)\])?\s*(.*)$", statement)
        if declaration:
            kind, high, low, names = declaration.groups()
            for item in re.findall(r"\\\S+|[^,\s]+", names):
                item = clean(item)
                module["widths"][item] = (int(high), int(low)) if high is not None else None
                if kind != "wire":
                    module["ports"][item] = kind
            continue
        assign = re.match(r"assign\s+(.*?)\s*=\s*(.*)$", statement)
        if assign:
            module["assigns"].append(assign.groups())
            continue
        instance = re.match(r"(%s)\s+(%s)\s*\((.*)\)$" % (IDENTIFIER, IDENTIFIER), statement)
        if not instance:
            raise CheckError("unparsed netlist statement in %s: %s" % (name, statement[:80]))
        master, inst_name, connections = instance.groups()
        pins = {}
        for pin, net in re.findall(r"\.(%s)\s*\(((?:\\\S+\s|[^()])*)\)" % IDENTIFIER, connections):
            pins[clean(pin)] = net.strip()
        module["instances"].append({"name": clean(inst_name), "master": clean(master), "pins": pins})
    return module


def port_bits(module, port):
    return split_bits(port, module["widths"])


def connectivity(module, macros):
    """Gives, per net bit, its drivers and loads as (instance, pin) or ("", port)."""
    widths = module["widths"]
    alias = {}
    for left, right in module["assigns"]:
        for target, source in zip(split_bits(left, widths), split_bits(right, widths)):
            alias[target] = source

    def resolve(bit):
        seen = set()
        while bit in alias and bit not in seen:
            seen.add(bit)
            bit = alias[bit]
        return bit

    drivers = {}
    loads = {}
    for port, kind in module["ports"].items():
        for bit in port_bits(module, port):
            if kind == "input":
                drivers.setdefault(resolve(bit), []).append(("", bit))
            else:
                loads.setdefault(resolve(bit), []).append(("", bit))
    for instance in module["instances"]:
        master = macros.get(instance["master"])
        for pin, expression in instance["pins"].items():
            bits = split_bits(expression, widths)
            if master is None:
                raise CheckError("cell %s of %s is in no LEF" % (instance["master"], instance["name"]))
            pin_bits = expand_pin(master, pin, len(bits))
            for pin_bit, bit in zip(pin_bits, bits):
                direction = master["pins"].get(pin_bit, master["pins"].get(pin, "INPUT"))
                target = drivers if direction == "OUTPUT" else loads
                target.setdefault(resolve(bit), []).append((instance["name"], pin_bit))
    return drivers, loads, resolve


def expand_pin(master, pin, count):
    if count == 1:
        return [pin]
    indexes = sorted((int(re.search(r"\[(\d+)\]$", name).group(1)) for name in master["pins"]
                      if re.match(re.escape(pin) + r"\[\d+\]$", name)), reverse=True)
    if len(indexes) != count:
        raise CheckError("pin %s has %d bits in the netlist" % (pin, count))
    return ["%s[%d]" % (pin, index) for index in indexes]


if __name__ == "__main__":
    sys.exit("layout_reader.py is imported by the checks")
