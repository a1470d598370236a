#!/usr/bin/env python3
"""Input logic of the changed and new registers, taken from a resynthesized netlist.

Reads the netlist of the changed RTL, its register record, the register record
of the frozen synthesis and the list of registers whose next state differs,
and writes the patch that the layout's netlist edit applies: the gates to add,
the new registers, the pins to connect again, and the cut points, which the
edit finds in the routed database by name.
"""

import argparse
import re
import sys

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
TIE_MASTERS = {"sg13g2_tiehi", "sg13g2_tielo"}
REGISTER_PREFIXES = ("sg13g2_dfrbp", "sg13g2_sdfrbp", "sg13g2_dllr", "sg13g2_dlhq", "sg13g2_dlhr")
CLOCK_GATE = "sg13g2_slgcp_1"
REGISTER_SIDE_PINS = ("CLK", "RESET_B")


def fail(message):
    print(f"eco_cones: {message}", file=sys.stderr)
    sys.exit(1)


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.strip()


def split_concat(text):
    text = text.strip()
    if text.startswith("{") and text.endswith("}"):
        parts = [clean(p) for p in text[1:-1].split(",")]
        return parts
    return [clean(text)]


def read_module_ports(path, module):
    """Directions and widths of a module's ports, from its netlist."""
    text = open(path).read()
    match = re.search(r"\bmodule\s+%s\b(.*?)endmodule" % re.escape(module), text, re.S)
    if not match:
        fail(f"no module {module} in {path}")
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", match.group(1), re.M):
        for name in names.split(","):
            ports[clean(name)] = (direction, width)
    return ports


def read_netlist(path, macro_ports):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    body = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*)endmodule", text, re.S)
    if not body:
        fail(f"no module in {path}")
    declarations = body.group(3)
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", declarations, re.M):
        for name in names.split(","):
            name = clean(name)
            if width:
                high, low = [int(v) for v in width[1:-1].split(":")]
                for bit in range(low, high + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    if re.search(r"^\s*assign\b", declarations, re.M):
        fail(f"{path} holds assign statements, which this script does not follow")
    instances = {}
    pattern = re.compile(r"^\s*([\w$]+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", re.M | re.S)
    for master, name, pins in pattern.findall(declarations):
        if master in ("input", "output", "wire", "module"):
            continue
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", pins, re.S):
            nets = split_concat(net) if net else []
            if master in macro_ports:
                direction, width = macro_ports[master].get(pin, ("input", None))
                if width:
                    high, low = [int(v) for v in width[1:-1].split(":")]
                    if len(nets) != high - low + 1:
                        fail(f"{name}/{pin}: {len(nets)} nets for a width of {high - low + 1}")
                    for position, bit_net in enumerate(nets):
                        connections[f"{pin}[{high - position}]"] = (bit_net, direction)
                elif nets:
                    connections[pin] = (nets[0], direction)
            elif nets:
                direction = "output" if pin in OUTPUT_PINS else "input"
                connections[pin] = (nets[0], direction)
        instances[clean(name)] = (master, connections)
    return ports, instances


def read_registers(path):
    """RTL register name to synthesized instance and pin."""
    registers = {}
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) < 4 or fields[1] != "kept":
            continue
        registers[fields[0]] = (fields[2], fields[3])
    return registers


def tcl_value(item):
    if isinstance(item, dict):
        return "{" + " ".join(tcl_value(key) + " " + tcl_value(value) for key, value in sorted(item.items())) + "}"
    if isinstance(item, list):
        return "{\n" + "\n".join(tcl_value(value) for value in item) + "\n}"
    text = str(item)
    if any(character in text for character in "{}\\"):
        fail(f"name {text} cannot be written in braces")
    return "{" + text + "}"


def is_register(master):
    return master.startswith(REGISTER_PREFIXES)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="netlist of the changed RTL")
    parser.add_argument("registers", help="its register record")
    parser.add_argument("start_registers", help="register record of the frozen synthesis")
    parser.add_argument("changed", help="registers whose next state differs, one Q net a line")
    parser.add_argument("patch", help="patch to write, as a Tcl dictionary")
    parser.add_argument("--macro", action="append", default=[], metavar="MODULE=NETLIST",
                        help="a hardened block and a netlist that declares its ports")
    args = parser.parse_args()

    macro_ports = {}
    for item in args.macro:
        module, path = item.split("=", 1)
        macro_ports[module] = read_module_ports(path, module)

    ports, instances = read_netlist(args.netlist, macro_ports)
    registers = read_registers(args.registers)
    start_registers = read_registers(args.start_registers)

    drivers = {}
    loads = {}
    for name, (master, connections) in instances.items():
        for pin, (net, direction) in connections.items():
            if direction == "output":
                if net in drivers:
                    fail(f"net {net} has two drivers")
                drivers[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))

    # Registers by their Q net, as the equivalence run names them
    by_q_net = {}
    for source, (instance, pin) in registers.items():
        if instance not in instances:
            fail(f"register {instance} of the record is not in the netlist")
        net = instances[instance][1].get(pin, (None,))[0]
        by_q_net[net] = source

    changed = [clean(line) for line in open(args.changed) if line.strip() and not line.startswith("#")]
    targets = []
    for net in changed:
        if net not in by_q_net:
            fail(f"changed net {net} is not the output of a kept register")
        targets.append(by_q_net[net])
    new_registers = sorted(set(registers) - set(start_registers))
    for source in new_registers:
        if source not in targets:
            targets.append(source)
    for source in sorted(set(start_registers) - set(registers)):
        fail(f"register {source} of the frozen design is gone; the netlist edit removes nothing")

    # INPUT LOGIC
    gates = {}
    ties = {}
    cuts = {}

    def cut_for(net):
        if net in drivers:
            instance, pin = drivers[net]
            master = instances[instance][0]
            if is_register(master):
                source = next((s for s, (i, p) in registers.items() if i == instance and p == pin), None)
                if source is None:
                    fail(f"register output {instance}/{pin} is not in the register record")
                if source in start_registers:
                    return {"kind": "register", "instance": start_registers[source][0], "pin": pin}
                return {"kind": "new_register", "instance": instance, "pin": pin}
            if master in macro_ports:
                return {"kind": "macro", "instance": instance, "pin": pin}
            if master == CLOCK_GATE:
                fail(f"a clock gate output {net} feeds the input logic of a changed register")
            return None
        if net in ports and ports[net] == "input":
            return {"kind": "port", "port": net}
        fail(f"net {net} has no driver")

    def collect(net, stack=0):
        if stack > 200:
            fail(f"input logic deeper than 200 gates at {net}")
        if net in cuts or net in gates or net in ties:
            return
        cut = cut_for(net)
        if cut is not None:
            cuts[net] = cut
            return
        instance, pin = drivers[net]
        master, connections = instances[instance]
        if master in TIE_MASTERS:
            ties[net] = {"name": f"eco_{instance}", "master": master, "pin": pin}
            return
        gates[net] = instance
        for input_pin, (input_net, direction) in connections.items():
            if direction == "input":
                collect(input_net, stack + 1)

    rewire = []
    created = []
    for source in targets:
        instance, q_pin = registers[source]
        master, connections = instances[instance]
        if "D" not in connections:
            fail(f"{instance} has no D pin")
        d_net = connections["D"][0]
        collect(d_net)
        if source in start_registers:
            rewire.append({"instance": start_registers[source][0], "pin": "D", "net": d_net})
            continue
        side = {}
        for pin in REGISTER_SIDE_PINS:
            if pin not in connections:
                continue
            net = connections[pin][0]
            if net in ties or (net in drivers and instances[drivers[net][0]][0] in TIE_MASTERS):
                collect(net)
                side[pin] = {"net": net}
                continue
            like = sorted(start_registers[s][0] for s, (i, p) in registers.items()
                          if s in start_registers and instances[i][1].get(pin, (None,))[0] == net)
            if not like:
                fail(f"no register of the frozen design shares {pin} of {instance}")
            side[pin] = {"like": like}
        created.append({"name": instance, "source": source, "master": master,
                        "d_net": d_net, "q_pin": q_pin, "q_net": connections[q_pin][0], "side": side})

    cells = []
    for net, instance in sorted(gates.items(), key=lambda item: item[1]):
        master, connections = instances[instance]
        cells.append({"name": f"eco_{instance}", "master": master,
                      "pins": {pin: net for pin, (net, direction) in connections.items()}})
    for net, tie in sorted(ties.items()):
        cells.append({"name": tie["name"], "master": tie["master"], "pins": {tie["pin"]: net}})

    patch = {"netlist": args.netlist, "cells": cells, "registers": created, "rewire": rewire,
             "cuts": [dict(net=net, **cut) for net, cut in sorted(cuts.items())]}
    # The layout tools read the patch as a Tcl dictionary.
    with open(args.patch, "w") as channel:
        channel.write("set patch " + tcl_value(patch) + "\n")
    print(f"eco_cones: {len(changed)} changed registers, {len(created)} new registers, "
          f"{len(cells)} gates and ties, {len(cuts)} cut points")
    for source in targets:
        print(f"eco_cones: {source}")


if __name__ == "__main__":
    main()
