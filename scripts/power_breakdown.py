#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
CELL_LEF = f"{PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"
SRAM_DIR = f"{PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram"
SRAM_MASTER = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

LEVELS = {
    "mcf_station": {
        "units": ["u_sweep", "u_records", "u_totals", "u_replay", "u_occupancy", "u_label_map",
                  "u_pair_links", "u_frame", "g_lane[0].u_hitlist", "g_lane[1].u_hitlist", "u_reset"],
        "lefs": [CELL_LEF, f"{SRAM_DIR}/lef/{SRAM_MASTER}.lef"],
    },
    "mcf_top": {
        "units": ["u_router", "u_input", "u_readout", "u_combiner", "u_accept", "u_regfile", "u_bridge",
                  "u_timer", "u_east_timer", "u_core_reset", "u_apb_reset"],
        "lefs": [CELL_LEF, "build/pnr/mcf_station/mcf_station.lef"],
    },
}
CLOCK_PORTS = ["clk_core", "pclk"]

CLASSES = ["clock tree", "clock gates", "registers", "SRAM", "logic", "repair buffers",
           "hold cells", "port buffers", "fill, tap, antenna, tie"]

# MASTERS
BUFFER = re.compile(r"sg13g2_(buf|inv)_\d+$")
DELAY = re.compile(r"sg13g2_dlygate")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp_\d+$")
REGISTER = re.compile(r"sg13g2_(s?dfr|sdfbb|dl[lh])")
SRAM = re.compile(r"RM_IHPSG13_")
FILL = re.compile(r"sg13g2_(fill|decap|antenna|tie)")

# INSTANCE NAMES OF THE FLOW
# Synthesis cells keep numbers only, and timing repair names the logic it
# rebuilds remap* or clone*. Every other name must match a rule here, so that
# no cell is counted silently in the wrong class.
SYNTHESIS = re.compile(r"_\d+_$")
REPAIR_LOGIC = re.compile(r"(remap|clone)\d+$")
HOLD = re.compile(r"hold\d+$")
PORT_BUFFER = re.compile(r"(input|output)\d+$")
REPAIR_BUFFER = re.compile(r"(rebuffer|load_slew|max_cap|fanout|split|wire)\d+$|scan_link_\d+$|reset_(leaf|trunk)_\d+$")
UNIT_NAME = re.compile(r"((?:g_[a-z_]+\[\d+\]\.)?u_[a-z_]+\d*)\.")

REGISTER_CLOCK_PINS = {"CLK", "GATE_N", "GATE"}
SCAN_PINS = {"SCD", "SCE"}
SEVERAL = "unattributed (several units)"
PORTS = "unattributed (ports only)"
OWN = "own registers and cells"


def fail(message):
    sys.exit(f"power_breakdown: {message}")


def need(path):
    if not os.path.isfile(path):
        fail(f"missing input {path}")
    return path


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# READERS
def read_instances(path):
    instances = {}
    with open(need(path)) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path} has an unknown header {header}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path} line {number} has {len(fields)} fields")
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                fail(f"{path} line {number} has a field that is not a number")
            instances[fields[0]] = {"master": fields[1], "internal": values[0], "switching": values[1],
                                    "leakage": values[2], "total": values[3]}
    if not instances:
        fail(f"{path} lists no instances")
    return instances


ACTIVITY_LINE = re.compile(r'set "::so::activity\(((?:[^\\)]|\\.)+)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    # The table is followed by the loop that applies it, which is not read.
    activity = {}
    with open(need(path)) as table:
        for number, line in enumerate(table, 1):
            line = line.rstrip("\n")
            if line.startswith("foreach "):
                break
            match = ACTIVITY_LINE.match(line)
            if not match:
                fail(f"cannot read line {number} of {path}: {line[:80]}")
            try:
                toggles, duty = float(match.group(2)), float(match.group(3))
            except ValueError:
                fail(f"cannot read line {number} of {path}: {line[:80]}")
            if toggles < 0 or not 0 <= duty <= 1:
                fail(f"line {number} of {path} has toggles {toggles} and duty {duty}")
            activity[unescape(match.group(1))] = (toggles, duty)
    if not activity:
        fail(f"{path} holds no activity")
    return activity


def read_lefs(paths):
    macros = {}
    for path in paths:
        name = pin = None
        with open(need(path)) as lef:
            for line in lef:
                fields = line.split()
                if not fields:
                    continue
                if fields[0] == "MACRO":
                    name = fields[1]
                    macros[name] = {}
                elif name and fields[0] == "PIN":
                    pin = fields[1]
                elif name and pin and fields[0] == "DIRECTION":
                    macros[name][pin] = fields[1]
                elif name and fields[0] == "END" and fields[1:] == [pin]:
                    pin = None
                elif name and fields[0] == "END" and fields[1:] == [name]:
                    name = None
    return macros


def route_length(tokens):
    # Wire from point to point within each ROUTED or NEW segment. Patches
    # (RECT) and virtual joins carry no wire.
    length = 0
    position = None
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token in ("ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD"):
            position = None
            index += 2
            continue
        if token == "RECT":
            index += 6
            continue
        if token == "VIRTUAL":
            position = None
            index += 1
            continue
        if token == "(":
            x, y = tokens[index + 1], tokens[index + 2]
            close = tokens.index(")", index)
            if position is None:
                position = (int(x), int(y))
            else:
                point = (position[0] if x == "*" else int(x), position[1] if y == "*" else int(y))
                length += abs(point[0] - position[0]) + abs(point[1] - position[1])
                position = point
            index = close + 1
            continue
        index += 1
    return length


def read_def(path):
    components = {}
    nets = {}
    ports = {}
    units = 1000
    section = None
    statement = []
    with open(need(path)) as layout:
        for line in layout:
            fields = line.split()
            if not fields:
                continue
            if section is None:
                if fields[0] == "UNITS":
                    units = int(fields[3])
                elif fields[0] in ("COMPONENTS", "PINS", "NETS"):
                    section = fields[0]
                continue
            if fields[0] == "END" and fields[1:] == [section]:
                section = None
                continue
            statement.extend(fields)
            if fields[-1] != ";":
                continue
            words, statement = statement, []
            if words[0] != "-":
                fail(f"cannot read the {section} statement '{' '.join(words[:6])}' in {path}")
            name = unescape(words[1])
            if section == "COMPONENTS":
                components[name] = words[2]
            elif section == "PINS":
                if "DIRECTION" in words:
                    ports[name] = words[words.index("DIRECTION") + 1]
            else:
                pins = []
                index = 2
                while index < len(words) and words[index] == "(":
                    pins.append((unescape(words[index + 1]), words[index + 2]))
                    index += 4
                nets[name] = {"pins": pins, "length": route_length(words[index:]) / units}
    if not components or not nets:
        fail(f"{path} has no COMPONENTS or NETS section")
    return components, nets, ports


def parse_liberty_energies(path):
    # Scalar internal energies of each pin of the macro, by its when condition.
    energies = {}
    stack = []
    text = open(need(path)).read()
    for match in re.finditer(r'(\w+)\s*\(\s*"?([^)"]*)"?\s*\)\s*\{|\}|when\s*:\s*"([^"]*)"|values\s*\(\s*"?([-\d.eE+]+)"?\s*\)', text):
        if match.group(1):
            stack.append([match.group(1), match.group(2).strip(), None, {}])
        elif match.group(0) == "}":
            if not stack:
                fail(f"{path} closes more groups than it opens")
            group = stack.pop()
            if group[0] == "internal_power" and stack:
                pin = next((item[1] for item in reversed(stack) if item[0] in ("pin", "bus")), None)
                if pin is not None:
                    base = re.sub(r"\[.*\]$", "", pin)
                    energies.setdefault(base, []).append(
                        (group[2], group[3].get("rise_power", 0.0), group[3].get("fall_power", 0.0)))
        elif match.group(3) is not None and stack:
            stack[-1][2] = match.group(3).strip()
        elif match.group(4) is not None and stack:
            if len(stack) >= 2 and stack[-2][0] == "internal_power":
                stack[-2][3][stack[-1][0]] = float(match.group(4))
    if not energies:
        fail(f"{path} holds no internal power of the macro")
    return energies


def probability(expression, signals):
    # Each pin of the condition stands for the signal behind its buffers and
    # inverters, so that pins on one signal move together. Distinct signals
    # are taken as independent.
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))
    for name in names:
        if name not in signals:
            fail(f"no activity for the condition pin {name}")
    roots = sorted({signals[name][0] for name in names})
    duty = {}
    for name in names:
        root, inverted, value = signals[name]
        duty[root] = 1 - value if inverted else value
    python = expression.replace("!", " not ").replace("&", " and ").replace("|", " or ")
    total = 0.0
    for mask in range(1 << len(roots)):
        values = {root: bool(mask >> bit & 1) for bit, root in enumerate(roots)}
        weight = 1.0
        for root in roots:
            weight *= duty[root] if values[root] else 1 - duty[root]
        if weight == 0:
            continue
        case = re.sub(r"[A-Za-z_]\w*", lambda item: item.group(0) if item.group(0) in ("not", "and", "or")
                      else str(values[signals[item.group(0)][0]] != signals[item.group(0)][1]), python)
        if eval(case):
            total += weight
    return total


# DESIGN
class Design:
    def __init__(self, instances, activity, components, nets, ports, lefs):
        self.instances = instances
        self.activity = activity
        self.components = components
        self.nets = nets
        self.ports = ports
        self.lefs = lefs
        missing = [name for name in instances if name not in components]
        if missing:
            fail(f"{len(missing)} instances of the power table are not in the layout, such as {missing[0]}")
        self.driver = {}
        self.loads = {}
        self.outputs = {}
        self.inputs = {}
        for net, record in nets.items():
            for inst, pin in record["pins"]:
                if inst == "PIN":
                    if ports.get(pin) == "INPUT":
                        self.driver[net] = ("PIN", pin)
                    else:
                        self.loads.setdefault(net, []).append(("PIN", pin))
                    continue
                master = components.get(inst)
                if master is None:
                    fail(f"net {net} joins {inst}, which is not a component")
                direction = lefs.get(master, {}).get(pin)
                if direction is None:
                    fail(f"no LEF direction for {master} pin {pin}")
                if direction == "OUTPUT":
                    self.driver[net] = (inst, pin)
                    self.outputs.setdefault(inst, []).append(net)
                else:
                    self.loads.setdefault(net, []).append((inst, pin))
                    self.inputs.setdefault(inst, []).append((pin, net))

    def signal(self, net):
        # The net behind buffers and delay cells, and whether inverters
        # between them turn it over.
        inverted = False
        for _ in range(256):
            driver = self.driver.get(net)
            if driver is None or driver[0] == "PIN":
                break
            master = self.components[driver[0]]
            if not (BUFFER.match(master) or DELAY.match(master)):
                break
            inverted ^= master.startswith("sg13g2_inv")
            net = next(item for pin, item in self.inputs[driver[0]] if pin == "A")
        return net, inverted

    def pin_activity(self, inst, pin):
        name = f"{inst}.{pin}" if inst != "PIN" else pin
        if name not in self.activity:
            fail(f"no activity for {name}")
        return self.activity[name]


def walk_clocks(design):
    # From each clock port through buffers, inverters and clock gates, one
    # level of cells at a time.
    trees = {}
    clock_cell = {}
    register_root = {}
    for root in CLOCK_PORTS:
        if design.ports.get(root) != "INPUT":
            continue
        port_nets = [net for net, record in design.nets.items() if ("PIN", root) in record["pins"]]
        if len(port_nets) != 1:
            fail(f"clock port {root} is on {len(port_nets)} nets")
        levels = []
        frontier = [(port_nets[0], False)]
        depth = 0
        while frontier:
            level = {"nets": [net for net, _ in frontier], "buffers": 0, "gates": 0, "full_rate": 0,
                     "power": 0.0, "wire": 0.0, "sinks": {}}
            if depth:
                for net, gated in frontier:
                    inst = design.driver[net][0]
                    level["power"] += design.instances[inst]["total"]
                    if CLOCK_GATE.match(design.components[inst]):
                        level["gates"] += 1
                    else:
                        level["buffers"] += 1
                        level["full_rate"] += not gated
            following = []
            for net, gated in frontier:
                level["wire"] += design.nets[net]["length"]
                for inst, pin in design.loads.get(net, []):
                    master = design.components.get(inst, "")
                    if inst == "PIN":
                        kind = "ports"
                    elif CLOCK_GATE.match(master) and pin == "CLK":
                        kind = "clock gates"
                        clock_cell[inst] = (root, depth + 1, gated)
                        following.extend((out, True) for out in design.outputs.get(inst, []))
                    elif (BUFFER.match(master) or DELAY.match(master)) and pin == "A":
                        kind = None
                        clock_cell[inst] = (root, depth + 1, gated)
                        following.extend((out, gated) for out in design.outputs.get(inst, []))
                    elif REGISTER.match(master) and pin in REGISTER_CLOCK_PINS:
                        kind = "registers"
                        register_root[inst] = root
                    elif SRAM.match(master):
                        kind = "SRAM clock pins"
                    elif FILL.match(master):
                        kind = "antenna diodes"
                    elif master.startswith("sg13g2_"):
                        kind = "other"
                    else:
                        kind = "partition clock pins"
                    if kind:
                        level["sinks"][kind] = level["sinks"].get(kind, 0) + 1
            levels.append(level)
            frontier = following
            depth += 1
            if depth > 64:
                fail(f"clock tree of {root} is deeper than 64 levels")
        trees[root] = levels
    if not trees:
        fail("no clock port found in the layout")
    return trees, clock_cell, register_root


def classify(name, master, clock_cell):
    if SRAM.match(master):
        return "SRAM"
    if FILL.match(master):
        return "fill, tap, antenna, tie"
    if name in clock_cell and not CLOCK_GATE.match(master):
        return "clock tree"
    if CLOCK_GATE.match(master):
        return "clock gates"
    if REGISTER.match(master):
        return "registers"
    if HOLD.match(name) or DELAY.match(master):
        return "hold cells"
    if PORT_BUFFER.match(name):
        return "port buffers"
    if REPAIR_BUFFER.match(name):
        return "repair buffers"
    if SYNTHESIS.match(name) or REPAIR_LOGIC.match(name) or UNIT_NAME.match(name):
        return "logic"
    return None


def named_unit(name):
    match = UNIT_NAME.match(name)
    return match.group(1) if match else None


class Units:
    # A cell without a unit in its name belongs to the unit whose cells its
    # output reaches. Where that is several units or none, it goes to the
    # unit whose registers drive it, or is left unattributed.
    def __init__(self, design, partitions):
        self.design = design
        self.partitions = partitions
        self.forward_memo = {}
        self.backward_memo = {}

    def own(self, inst):
        master = self.design.components[inst]
        if inst in self.partitions:
            return None
        unit = named_unit(inst)
        if unit:
            return unit
        if REGISTER.match(master) or SRAM.match(master) or CLOCK_GATE.match(master) or FILL.match(master):
            return OWN
        return None

    def forward(self, inst):
        if inst in self.forward_memo:
            return self.forward_memo[inst]
        self.forward_memo[inst] = (frozenset(), frozenset())
        functional, scan = set(), set()
        for net in self.design.outputs.get(inst, []):
            for load, pin in self.design.loads.get(net, []):
                if load == "PIN" or load in self.partitions:
                    continue
                unit = self.own(load)
                target = scan if pin in SCAN_PINS else functional
                if unit:
                    target.add(unit)
                else:
                    more_functional, more_scan = self.forward(load)
                    target.update(more_functional)
                    scan.update(more_scan)
        result = (frozenset(functional), frozenset(scan))
        self.forward_memo[inst] = result
        return result

    def backward(self, inst):
        if inst in self.backward_memo:
            return self.backward_memo[inst]
        self.backward_memo[inst] = frozenset()
        units = set()
        for pin, net in self.design.inputs.get(inst, []):
            driver = self.design.driver.get(net)
            if driver is None:
                continue
            source = driver[0]
            if source == "PIN" or source in self.partitions:
                units.add(PORTS)
                continue
            unit = self.own(source)
            units.update([unit] if unit else self.backward(source))
        result = frozenset(units)
        self.backward_memo[inst] = result
        return result

    def unit(self, inst, cell_class):
        unit = self.own(inst)
        if unit:
            return unit
        functional, scan = self.forward(inst)
        reached = functional or scan
        if len(reached) == 1:
            return next(iter(reached))
        if cell_class == "clock tree":
            return SEVERAL
        sources = self.backward(inst)
        if len(sources) == 1:
            return next(iter(sources))
        if sources and sources <= {PORTS, SEVERAL}:
            return PORTS
        return SEVERAL


def register_group(name):
    base = re.sub(r"\$.*$", "", name)
    base = re.sub(r"\[\d+\]$", "", base)
    unit = named_unit(base)
    rest = base[len(unit) + 1:] if unit else base
    rest = re.sub(r"(g_[a-z_]+)\[\d+\]", r"\1[*]", rest)
    return f"{unit}.{rest}" if unit else rest


# TABLES
def rst_table(header, rows, align=None):
    columns = len(header)
    cells = [[str(item) for item in row] for row in [header] + rows]
    widths = [max(len(row[column]) for row in cells) for column in range(columns)]
    align = align or ["<"] + [">"] * (columns - 1)
    rule = " ".join("=" * width for width in widths)
    lines = [rule]
    for number, row in enumerate(cells):
        lines.append(" ".join(f"{row[column]:{align[column]}{widths[column]}}" for column in range(columns)).rstrip())
        if number == 0:
            lines.append(rule)
    lines.append(rule)
    return "\n".join(lines)


def mw(watts):
    return f"{watts * 1e3:.3f}"


def share(value, total):
    return f"{100 * value / total:.1f}" if total else "n/a"


def main():
    parser = argparse.ArgumentParser(
        description="Power of one level by unit, class, register group, SRAM port and clock tree level, "
                    "from sign-off's per-instance power and activity and the routed DEF.")
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    parser.add_argument("--instances", help="sign-off's per-instance power table")
    parser.add_argument("--activity", help="sign-off's activity file")
    parser.add_argument("--report", help="sign-off's report.json of the level")
    parser.add_argument("--def", dest="layout", help="routed DEF of the level")
    parser.add_argument("--lef", action="append", help="cell, SRAM and partition LEF files (replace the defaults)")
    parser.add_argument("--liberty", default=f"{SRAM_DIR}/lib/{SRAM_MASTER}_typ_1p20V_25C.lib",
                        help="typical Liberty view of the SRAM")
    parser.add_argument("--groups", type=int, default=30, help="register groups listed (0 lists all)")
    parser.add_argument("--out", help="write the tables to this file as well")
    args = parser.parse_args()

    level = LEVELS[args.level]
    signoff = f"build/signoff/{args.level}"
    instances = read_instances(args.instances or f"{signoff}/power/instances.tsv")
    activity = read_activity(args.activity or f"{signoff}/activity/activity.tcl")
    report_path = need(args.report or f"{signoff}/report.json")
    try:
        figures = json.load(open(report_path))["figures"]
    except (ValueError, KeyError):
        fail(f"cannot read the figures of {report_path}")
    components, nets, ports = read_def(args.layout or f"build/pnr/{args.level}/final.def")
    lefs = read_lefs(args.lef or level["lefs"])
    design = Design(instances, activity, components, nets, ports, lefs)
    out = []

    def emit(text=""):
        out.append(text)

    total_power = sum(record["total"] for record in instances.values())
    emit(f"{args.level}: {len(instances):,d} instances, {mw(total_power)} mW in the power table, "
         f"sign-off power_mw {figures.get('power_mw', 0):.3f}, macro_power_mw {figures.get('macro_power_mw', 0):.3f}")
    emit(f"routed wire {sum(net['length'] for net in nets.values()):,.0f} um, "
         f"sign-off wire_length_um {figures.get('wire_length_um', 0):,.0f}")

    # CLASSES AND UNITS
    trees, clock_cell, register_root = walk_clocks(design)
    partitions = {name for name, record in instances.items() if record["master"] not in lefs
                  or record["master"] == "mcf_station"}
    units = Units(design, partitions)
    cell_class = {}
    cell_unit = {}
    odd = []
    for name, record in instances.items():
        if name in partitions:
            continue
        group = classify(name, record["master"], clock_cell)
        if group is None:
            odd.append(f"{name} {record['master']}")
            continue
        cell_class[name] = group
        cell_unit[name] = units.unit(name, group)
    if odd:
        print(f"power_breakdown: {len(odd)} cells fit no class:", file=sys.stderr)
        for line in odd[:20]:
            print(f"  {line}", file=sys.stderr)
        sys.exit(1)

    order = [unit for unit in level["units"] if unit in cell_unit.values()]
    order += sorted({unit for unit in cell_unit.values()} - set(order) - {OWN, SEVERAL, PORTS})
    order += [unit for unit in (OWN, PORTS, SEVERAL) if unit in cell_unit.values()]
    power = {(unit, group): 0.0 for unit in order for group in CLASSES}
    count = {(unit, group): 0 for unit in order for group in CLASSES}
    for name, group in cell_class.items():
        power[(cell_unit[name], group)] += instances[name]["total"]
        count[(cell_unit[name], group)] += 1
    placed_power = sum(power.values())

    emit()
    emit(f"Power by unit and class (mW), {args.level}")
    emit()
    rows = []
    for unit in order:
        row_power = sum(power[(unit, group)] for group in CLASSES)
        rows.append([unit] + [mw(power[(unit, group)]) for group in CLASSES] + [mw(row_power), share(row_power, placed_power)])
    rows.append(["total"] + [mw(sum(power[(unit, group)] for unit in order)) for group in CLASSES]
                + [mw(placed_power), "100.0"])
    emit(rst_table(["unit"] + CLASSES + ["total", "%"], rows))
    emit()
    emit(f"Cells by unit and class, {args.level}")
    emit()
    rows = [[unit] + [f"{count[(unit, group)]:,d}" for group in CLASSES]
            + [f"{sum(count[(unit, group)] for group in CLASSES):,d}"] for unit in order]
    rows.append(["total"] + [f"{sum(count[(unit, group)] for unit in order):,d}" for group in CLASSES]
                + [f"{len(cell_class):,d}"])
    emit(rst_table(["unit"] + CLASSES + ["total"], rows))
    if partitions:
        emit()
        emit(f"partitions: {len(partitions)} instances at 0 W in the power table; sign-off adds "
             f"{figures.get('power_mw', 0) - placed_power * 1e3:.3f} mW for them")
    strange = [name for name, group in cell_class.items() if group == "clock tree"
               and not re.match(r"(clkbuf|clkinv|clkload|balance|clock_root|clock_leaf)_", name)]
    emit(f"clock tree cells without a clock tree name: {len(strange)}"
         + (f" ({', '.join(sorted(strange)[:5])})" if strange else ""))

    # REGISTERS
    root_toggles = {root: design.pin_activity("PIN", root)[0] for root in trees}
    registers = [name for name, group in cell_class.items() if group == "registers"]
    facts = {}
    structural_mismatch = 0
    for name in registers:
        root = register_root.get(name)
        if root is None:
            fail(f"register {name} has no clock from a clock port")
        pin, net = next(item for item in design.inputs[name] if item[0] in REGISTER_CLOCK_PINS)
        clock = design.pin_activity(name, pin)[0]
        gated = clock < root_toggles[root] * 0.999
        driver = design.driver[net][0]
        gate_ahead = bool(CLOCK_GATE.match(design.components.get(driver, "")) or clock_cell.get(driver, ("", 0, False))[2])
        structural_mismatch += gated != gate_ahead
        facts[name] = {"root": root, "clock": clock, "gated": gated, "data": design.pin_activity(name, "Q")[0]}

    # Registers at the full clock rate whose data and output never toggle
    # spend their internal power on the clock pin alone. Their energy a clock
    # toggle, times each register's clock toggles, estimates the clock pins.
    quiet = [name for name in registers
             if facts[name]["data"] == 0 and design.pin_activity(name, "D")[0] == 0 and not facts[name]["gated"]
             and facts[name]["root"] == "clk_core" and instances[name]["master"] == "sg13g2_sdfrbpq_1"]
    energy = sum(instances[name]["internal"] / facts[name]["clock"] for name in quiet) / len(quiet) if quiet else 0.0
    for name in registers:
        facts[name]["clock_pin"] = energy * facts[name]["clock"]

    groups = {}
    for name in registers:
        fact = facts[name]
        entry = groups.setdefault(register_group(name), {"cells": 0, "gated": 0, "clock": 0.0, "data": 0.0,
                                                        "power": 0.0, "clock_pin": 0.0, "root": fact["root"]})
        entry["cells"] += 1
        entry["gated"] += fact["gated"]
        entry["clock"] += fact["clock"] / root_toggles[fact["root"]]
        entry["data"] += fact["data"] / (root_toggles[fact["root"]] / 2)
        entry["power"] += instances[name]["total"]
        entry["clock_pin"] += fact["clock_pin"]

    emit()
    emit(f"Register groups by power, {args.level}")
    emit()
    ranked = sorted(groups.items(), key=lambda item: -item[1]["power"])
    listed = ranked if args.groups == 0 else ranked[:args.groups]
    rows = []
    for key, entry in listed:
        gate = "yes" if entry["gated"] == entry["cells"] else ("no" if entry["gated"] == 0 else "mixed")
        rows.append([key, entry["root"], f"{entry['cells']:,d}", gate, f"{entry['clock'] / entry['cells']:.3f}",
                     f"{entry['data'] / entry['cells']:.4f}", mw(entry["power"]), mw(entry["clock_pin"])])
    rest = ranked[len(listed):]
    if rest:
        rows.append([f"{len(rest)} other groups", "", f"{sum(entry['cells'] for _, entry in rest):,d}", "", "", "",
                     mw(sum(entry["power"] for _, entry in rest)), mw(sum(entry["clock_pin"] for _, entry in rest))])
    totals = []
    for root in trees:
        for label, state in (("ungated registers", False), ("gated registers", True)):
            names = [name for name in registers if facts[name]["root"] == root and facts[name]["gated"] == state]
            if names:
                totals.append((label, root, names))
    totals.append(("all registers", "", registers))
    for label, root, names in totals:
        rows.append([label, root, f"{len(names):,d}", "", "", "", mw(sum(instances[name]["total"] for name in names)),
                     mw(sum(facts[name]["clock_pin"] for name in names))])
    emit(rst_table(["group", "clock", "cells", "gated", "clock share", "change share", "mW", "clock pin mW"], rows))
    register_power = sum(instances[name]["total"] for name in registers)
    clock_pin_total = sum(facts[name]["clock_pin"] for name in registers)
    emit()
    emit("clock share: clock pin toggles over the root clock's; change share: output toggles per bit per cycle")
    if quiet:
        spread = [instances[name]["internal"] for name in quiet]
        emit(f"clock pin estimate: {len(quiet)} ungated sg13g2_sdfrbpq_1 registers on clk_core whose D and Q never "
             f"toggle spend {sum(spread) / len(spread) * 1e6:.2f} uW each ({min(spread) * 1e6:.2f} to "
             f"{max(spread) * 1e6:.2f}), {energy * 1e15:.1f} fJ a clock toggle; scaled by each register's clock "
             f"toggles: {mw(clock_pin_total)} of {mw(register_power)} mW of register power "
             f"({share(clock_pin_total, register_power)}%), an estimate")
    else:
        emit("clock pin estimate: no ungated register with quiet data, no estimate")
    emit(f"registers whose clock activity and clock gate disagree: {structural_mismatch}")

    # SRAM PORTS
    macros = sorted(name for name, group in cell_class.items() if group == "SRAM")
    if macros:
        energies = parse_liberty_energies(args.liberty)
        emit()
        emit(f"SRAM ports, {args.level} (estimate from the typical Liberty's per-access energies)")
        emit()
        rows = []
        for macro in macros:
            unit = re.sub(r"\.u_ram\.u_macro$", "", macro)
            signals = {}
            for pin, net in design.inputs[macro]:
                signals[pin] = design.signal(net) + (design.pin_activity(macro, pin)[1],)
            for net in design.outputs.get(macro, []):
                pin = design.driver[net][1]
                signals[pin] = (net, False, design.pin_activity(macro, pin)[1])
            apart = {pin: (pin, False, value[2]) for pin, value in signals.items()}
            estimate = {}
            independent = {}
            for base, groups_of_pin in energies.items():
                port = base[0]
                for pin in signals:
                    if re.sub(r"\[\d+\]$", "", pin) != base:
                        continue
                    toggles = design.pin_activity(macro, pin)[0]
                    for when, rise, fall in groups_of_pin:
                        # Energies are pJ a transition, half the toggles rise.
                        odds = probability(when, signals) if when else 1.0
                        free = probability(when, apart) if when else 1.0
                        energy = (rise + fall) * 1e-12 * toggles / 2
                        estimate[port] = estimate.get(port, 0.0) + energy * odds
                        independent[port] = independent.get(port, 0.0) + energy * free
            needed = {}
            for label, register in (("write", "write_enable"), ("reread", "reread_stage[0]"), ("replay", "replay_stage[0]")):
                match = [name for name in registers if re.sub(r"\$.*$", "", name) == f"{unit}.{register}"]
                needed[label] = design.pin_activity(match[0], "Q")[1] if match else None
            total = instances[macro]["total"]
            both = sum(estimate.values())
            for port, role in (("A", "write"), ("B", "read")):
                enabled = signals.get(f"{port}_MEN", (None, False, 0.0))[2]
                if role == "write":
                    want = needed["write"]
                else:
                    want = None if needed["reread"] is None or needed["replay"] is None else needed["reread"] + needed["replay"]
                rows.append([unit, f"{port} ({role})", f"{enabled:.3f}", "n/a" if want is None else f"{want:.3f}",
                             mw(estimate.get(port, 0.0)), share(estimate.get(port, 0.0), both),
                             mw(independent.get(port, 0.0)), mw(total) if port == "A" else ""])
        emit(rst_table(["hit list", "port", "enabled share", "needed share", "estimate mW", "% of estimate",
                        "independent pins mW", "sign-off mW"], rows))
        emit()
        emit("needed share: write_enable duty for writes, reread_stage[0] plus replay_stage[0] duty for reads")
        emit("estimate: pins on one signal (behind buffers, delay cells and inverters) move together; "
             "independent pins: every pin taken apart")
        sweep = [name for name in registers if re.sub(r"\$.*$", "", name) == "u_sweep.res_valid[0]"]
        if sweep:
            duty = design.pin_activity(sweep[0], "Q")[1]
            emit(f"windows with no cluster (proxy: 1 - u_sweep.res_valid[0] duty): {1 - duty:.3f}")

    # CLOCK TREE LEVELS
    for root, levels in trees.items():
        emit()
        emit(f"Clock tree of {root} by level, {args.level}")
        emit()
        kinds = ["registers", "clock gates", "SRAM clock pins", "partition clock pins", "antenna diodes", "ports", "other"]
        present = [kind for kind in kinds if any(level["sinks"].get(kind) for level in levels)]
        rows = []
        for depth, level in enumerate(levels):
            rows.append([str(depth) if depth else "port", f"{level['buffers']:,d}", f"{level['full_rate']:,d}",
                         f"{level['gates']:,d}", mw(level["power"]), f"{level['wire']:,.0f}"]
                        + [f"{level['sinks'].get(kind, 0):,d}" for kind in present])
        rows.append(["total", f"{sum(level['buffers'] for level in levels):,d}",
                     f"{sum(level['full_rate'] for level in levels):,d}",
                     f"{sum(level['gates'] for level in levels):,d}",
                     mw(sum(level["power"] for level in levels)), f"{sum(level['wire'] for level in levels):,.0f}"]
                    + [f"{sum(level['sinks'].get(kind, 0) for level in levels):,d}" for kind in present])
        emit(rst_table(["level", "buffers", "full rate", "gates", "mW", "wire um"] + present, rows))
    emit()
    emit("level: cells driven from the port net (level 1) onward; wire: routed length of the nets that the level drives")
    reach = {}

    def reaches_inside(cell):
        # Whether a clock cell reaches a sink of this level, not only
        # partition clock pins and their diodes.
        if cell not in reach:
            reach[cell] = False
            for net in design.outputs.get(cell, []):
                for load, _ in design.loads.get(net, []):
                    if load in clock_cell and not CLOCK_GATE.match(design.components[load]):
                        reach[cell] |= reaches_inside(load)
                    elif load != "PIN" and load not in partitions and not FILL.match(design.components[load]):
                        reach[cell] = True
        return reach[cell]

    for root in trees:
        cells = [name for name, (start, depth, gated) in clock_cell.items() if start == root and not gated
                 and not CLOCK_GATE.match(design.components[name])]
        buffers = [name for name in cells if design.components[name].startswith("sg13g2_buf")]
        others = [name for name in cells if name not in buffers]
        outside = [name for name in cells if not reaches_inside(name)]
        emit(f"full-rate clock cells of {root}: {len(cells):,d} at {mw(sum(instances[name]['total'] for name in cells))} mW, "
             f"buffers {len(buffers):,d} at {mw(sum(instances[name]['total'] for name in buffers))} mW, "
             f"inverters and delay cells {len(others):,d} at {mw(sum(instances[name]['total'] for name in others))} mW; "
             f"{len(outside):,d} of them ({mw(sum(instances[name]['total'] for name in outside))} mW) "
             f"feed partition clock pins only")
    emit(f"sign-off clock_power_mw {figures.get('clock_power_mw', 0):.3f}, clock tree and gates here "
         f"{mw(sum(instances[name]['total'] for name, group in cell_class.items() if group in ('clock tree', 'clock gates')))}")

    text = "\n".join(out) + "\n"
    print(text, end="")
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)


if __name__ == "__main__":
    sys.setrecursionlimit(100000)
    main()
