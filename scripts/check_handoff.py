#!/usr/bin/env python3

import argparse
import os
import re
import sys

import klayout.db as kdb

TOP = "mcf_top"
STATION = "mcf_station"
CORNERS = ["slow", "typ", "fast"]
MODES = ["func", "shift"]
CHIP_LAYERS = ["TopMetal2", "TopVia2"]

# The hit bits are placed bit by bit across the streams, as the interface
# note states, so bit b of every stream lies together.
INTERLEAVED = {"hit_data": "hit_valid"}

# VIEWS AND THEIR FIRST SIGN OF CONTENT
# A file that holds only a header, or was cut off before its body, fails
# as an empty one does.
def expected_views():
    views = {
        f"{TOP}.gds": None,
        f"{TOP}.lef": rb"MACRO mcf_top\b",
        f"{TOP}.v": rb"\bmodule mcf_top\b",
        f"{STATION}.v": rb"\bmodule mcf_station\b",
    }
    for corner in CORNERS:
        views[f"{TOP}_{corner}.lib"] = rb"\bcell\s*\(\s*\"?mcf_top\"?\s*\)"
        views[f"{TOP}_shift_{corner}.lib"] = rb"\bcell\s*\(\s*\"?mcf_top\"?\s*\)"
        views[f"{STATION}_{corner}.lib"] = rb"\bcell\s*\(\s*\"?mcf_station\"?\s*\)"
        views[f"{TOP}_{corner}.spef"] = rb"\*D_NET"
        views[f"{STATION}_{corner}.spef"] = rb"\*D_NET"
        for mode in MODES:
            views[f"{TOP}_{mode}_{corner}.sdc"] = rb"\bcreate_clock\b"
    return views


def check_views(folder, misses):
    for name, sign in expected_views().items():
        path = os.path.join(folder, name)
        if not os.path.isfile(path):
            misses.append(f"{name}: missing")
            continue
        if os.path.getsize(path) == 0:
            misses.append(f"{name}: empty")
            continue
        with open(path, "rb") as view:
            if sign is None:
                if not view.read(4).startswith(b"\x00\x06\x00\x02"):
                    misses.append(f"{name}: not a GDS stream")
                continue
            found = False
            tail = b""
            while not found:
                chunk = view.read(1 << 22)
                if not chunk:
                    break
                found = re.search(sign, tail + chunk) is not None
                tail = chunk[-256:]
        if not found:
            misses.append(f"{name}: holds no {sign.decode()}")


# STAND-ALONE CONSTRAINTS
def check_constraints(folder, misses):
    for corner in CORNERS:
        for mode in MODES:
            path = os.path.join(folder, f"{TOP}_{mode}_{corner}.sdc")
            if not os.path.isfile(path):
                continue
            with open(path) as sdc:
                for number, line in enumerate(sdc, start=1):
                    command = line.split("#", 1)[0]
                    if re.search(r"\bsource\b|\bproc\b|at_mean_arrival|-reference_pin|\$", command):
                        misses.append(f"{os.path.basename(path)}:{number}: not plain SDC: {line.strip()}")


# PORTS OF THE NETLIST
def netlist_ports(path):
    with open(path) as netlist:
        text = netlist.read()
    module = re.search(r"\bmodule\s+mcf_top\b(.*?)\bendmodule\b", text, re.S)
    if not module:
        raise SystemExit(f"{path}: no module mcf_top")
    ports = {}
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s+)?([^;]+);", module.group(1), re.M):
        for name in names.split(","):
            name = name.strip()
            if msb:
                low, high = sorted((int(msb), int(lsb)))
                for bit in range(low, high + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    return ports


# PINS AND SHAPES OF THE ABSTRACT
def lef_macro(path):
    with open(path) as lef:
        lines = lef.read().splitlines()
    size = None
    pins = {}
    layers = set()
    pin = None
    layer = None
    for line in lines:
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = {"name": words[1], "direction": None, "use": "SIGNAL", "shapes": []}
            pins[words[1]] = pin
        elif words[0] == "END" and pin and len(words) > 1 and words[1] == pin["name"]:
            pin = None
        elif words[0] == "DIRECTION" and pin:
            pin["direction"] = words[1].lower()
        elif words[0] == "USE" and pin:
            pin["use"] = words[1]
        elif words[0] == "LAYER":
            layers.add(words[1])
            layer = words[1]
        elif words[0] == "RECT" and pin:
            pin["shapes"].append((layer, tuple(float(word) for word in words[1:5])))
    return size, pins, layers


def edge_of(shape, size):
    x0, y0, x1, y1 = shape
    width, height = size
    if x0 <= 0.001:
        return "west", -(y0 + y1) / 2
    if x1 >= width - 0.001:
        return "east", -(y0 + y1) / 2
    if y0 <= 0.001:
        return "south", (x0 + x1) / 2
    if y1 >= height - 0.001:
        return "north", (x0 + x1) / 2
    return None, None


# ORDER IN THE INTERFACE NOTE
def documented_order(path):
    with open(path) as note:
        lines = note.read().splitlines()
    order = {}
    directions = {}
    widths = {}
    edge = None
    rules = 0
    for index, line in enumerate(lines):
        heading = re.fullmatch(r"(West|East|South|North) edge", line.strip())
        if heading and index + 1 < len(lines) and set(lines[index + 1].strip()) == {"~"}:
            edge = heading.group(1).lower()
            order[edge] = []
            rules = 0
            continue
        if edge is None:
            continue
        if line.startswith("====="):
            rules += 1
            if rules == 3:
                edge = None
            continue
        if rules == 2 and line.strip():
            fields = line.split()
            if len(fields) < 3 or not fields[1].isdigit():
                raise SystemExit(f"{path}:{index + 1}: cannot read the port row '{line.strip()}'")
            name, width, direction = fields[0], int(fields[1]), fields[2]
            order[edge].append(name)
            widths[name] = width
            directions[name] = {"in": "input", "out": "output"}.get(direction, direction)
    if not order:
        raise SystemExit(f"{path}: no edge tables found under Ports")
    bits = {}
    for edge, names in order.items():
        bits[edge] = []
        for name in names:
            width = widths[name]
            if width == 1:
                bits[edge].append(name)
            elif name in INTERLEAVED:
                streams = widths[INTERLEAVED[name]]
                stride = width // streams
                bits[edge] += [f"{name}[{stream * stride + bit}]" for bit in range(stride) for stream in range(streams)]
            else:
                bits[edge] += [f"{name}[{bit}]" for bit in range(width)]
    port_directions = {}
    for edge, names in bits.items():
        for bit in names:
            port_directions[bit] = directions[bit.split("[")[0]]
    return bits, port_directions


def check_pins(folder, interface, misses):
    lef = os.path.join(folder, f"{TOP}.lef")
    netlist = os.path.join(folder, f"{TOP}.v")
    if not (os.path.getsize(lef) if os.path.isfile(lef) else 0) or not (
            os.path.getsize(netlist) if os.path.isfile(netlist) else 0):
        misses.append("pins: the LEF or the netlist is missing, so the pins are unchecked")
        return
    size, pins, _ = lef_macro(lef)
    ports = netlist_ports(netlist)
    documented, documented_directions = documented_order(interface)

    supplies = {name for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND")}
    for supply, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        if supply not in pins or pins[supply]["use"] != use:
            misses.append(f"LEF: no {use.lower()} pin {supply}")
    signals = {name: pin for name, pin in pins.items() if name not in supplies}

    for name in sorted(set(ports) - set(signals)):
        misses.append(f"{name}: a netlist port without a LEF pin")
    for name in sorted(set(signals) - set(ports)):
        misses.append(f"{name}: a LEF pin without a netlist port")
    for name in sorted(set(signals) & set(ports)):
        if signals[name]["direction"] != ports[name]:
            misses.append(f"{name}: {signals[name]['direction']} in the LEF, {ports[name]} in the netlist")
    for name in sorted(set(ports) - set(documented_directions)):
        misses.append(f"{name}: a netlist port that the interface note does not list")
    for name in sorted(set(documented_directions) - set(ports)):
        misses.append(f"{name}: listed in the interface note but not a netlist port")
    for name in sorted(set(documented_directions) & set(ports)):
        if documented_directions[name] != ports[name]:
            misses.append(f"{name}: {documented_directions[name]} in the interface note, {ports[name]} in the netlist")

    placed = {}
    for name, pin in signals.items():
        if len(pin["shapes"]) != 1:
            misses.append(f"{name}: {len(pin['shapes'])} shapes, one expected")
            continue
        layer, shape = pin["shapes"][0]
        edge, position = edge_of(shape, size)
        if edge is None:
            misses.append(f"{name}: the pin is not on the die edge")
            continue
        placed.setdefault(edge, []).append((position, name))
    for edge in sorted(set(placed) | set(documented)):
        found = [name for _, name in sorted(placed.get(edge, []))]
        wanted = documented.get(edge, [])
        if found == wanted:
            continue
        if sorted(found) != sorted(wanted):
            misses.append(f"{edge} edge: {len(found)} pins, the interface note lists {len(wanted)} "
                          f"(first difference {sorted(set(found) ^ set(wanted))[:4]})")
        else:
            at = next(index for index, (one, other) in enumerate(zip(found, wanted)) if one != other)
            misses.append(f"{edge} edge: pin {at} is {found[at]}, the interface note puts {wanted[at]} there")
    counts = ", ".join(f"{edge} {len(names)}" for edge, names in sorted(placed.items()))
    print(f"pins: {len(signals)} signal pins ({counts}), {len(ports)} netlist ports, supplies {sorted(supplies)}")


# LAYERS THAT BELONG TO THE CHIP
def chip_layer_numbers(layer_map):
    numbers = {}
    with open(layer_map) as table:
        for line in table:
            fields = line.split()
            if len(fields) >= 4 and fields[0] in CHIP_LAYERS and fields[2].isdigit():
                numbers.setdefault(fields[0], set()).add(int(fields[2]))
    for name in CHIP_LAYERS:
        if name not in numbers:
            raise SystemExit(f"{layer_map}: no GDS layer for {name}")
    return numbers


def check_layers(folder, layer_map, misses):
    numbers = chip_layer_numbers(layer_map)
    lef = os.path.join(folder, f"{TOP}.lef")
    if os.path.isfile(lef) and os.path.getsize(lef):
        _, _, layers = lef_macro(lef)
        for name in CHIP_LAYERS:
            if name in layers:
                misses.append(f"LEF: shapes on {name}")
    gds = os.path.join(folder, f"{TOP}.gds")
    if not (os.path.isfile(gds) and os.path.getsize(gds)):
        misses.append("GDS: missing, so its layers are unchecked")
        return
    layout = kdb.Layout()
    layout.read(gds)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [TOP]:
        misses.append(f"GDS: top cells {tops}, {TOP} alone expected")
    shapes = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for name, layer_numbers in numbers.items():
            if info.layer in layer_numbers:
                count = sum(cell.shapes(index).size() for cell in layout.each_cell())
                if count:
                    misses.append(f"GDS: {count} shapes on {name} ({info.layer}/{info.datatype})")
                    shapes += count
    used = sorted({layout.get_info(index).layer for index in layout.layer_indexes()})
    print(f"layers: {', '.join(f'{name} {sorted(found)}' for name, found in numbers.items())} "
          f"from the kit's map, GDS layers {used[0]} to {used[-1]}, {shapes} shapes on them")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--interface", required=True)
    parser.add_argument("--layer-map", required=True)
    arguments = parser.parse_args()

    misses = []
    check_views(arguments.folder, misses)
    print(f"views: {len(expected_views())} expected in {arguments.folder}")
    check_constraints(arguments.folder, misses)
    check_pins(arguments.folder, arguments.interface, misses)
    check_layers(arguments.folder, arguments.layer_map, misses)
    for miss in misses:
        print(f"MISS {miss}")
    print("HANDOFF CHECK FAIL" if misses else "HANDOFF CHECK PASS")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
