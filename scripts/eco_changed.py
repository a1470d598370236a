#!/usr/bin/env python3
"""Registers whose next state differs between the frozen and the changed synthesis.

Both netlists are cut at their registers, ports and partition pins, which
pair up by name, and every register input is simulated in both on the same
vectors: random ones, and ones with each input biased towards 0 or 1, so that
wide decodes and rare enables are reached too. A register whose input differs
on any vector has a new next-state function. The simulation finds changes and
proves nothing: sign-off's equivalence check proves the edited netlist equal
to the changed synthesis.
"""

import argparse
import re
import sys

import numpy

sys.path.insert(0, __import__("os").path.dirname(__file__))
import eco_cones  # noqa: E402

WORDS = 4096                     # 64 vectors a word
BIASES = (0.5, 0.5, 0.2, 0.8, 0.05, 0.95)


def fail(message):
    print(f"eco_changed: {message}", file=sys.stderr)
    sys.exit(1)


def read_functions(liberty):
    """Output pin functions of every cell, as Python expressions."""
    text = open(liberty).read()
    functions = {}
    for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
        cell = match.group(1)
        start = match.end()
        depth = 1
        position = start
        while depth and position < len(text):
            if text[position] == "{":
                depth += 1
            elif text[position] == "}":
                depth -= 1
            position += 1
        body = text[start:position]
        pins = {}
        for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
            pin_start = pin.end()
            pin_depth = 1
            pin_end = pin_start
            while pin_depth and pin_end < len(body):
                if body[pin_end] == "{":
                    pin_depth += 1
                elif body[pin_end] == "}":
                    pin_depth -= 1
                pin_end += 1
            pin_body = body[pin_start:pin_end]
            direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
            function = re.search(r"function\s*:\s*\"([^\"]*)\"", pin_body)
            if direction and direction.group(1) == "output" and function:
                expression = function.group(1)
                expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
                expression = re.sub(r"\b0\b", "ZERO", expression)
                expression = re.sub(r"\b1\b", "ONE", expression)
                pins[pin.group(1)] = expression
        functions[cell] = pins
    return functions


def evaluate(instances, drivers, ports, functions, values, cut_value, targets):
    """Values of the target nets, with cut points taken from cut_value."""
    ones = numpy.full(WORDS, numpy.uint64(0xFFFFFFFFFFFFFFFF))
    zeros = numpy.zeros(WORDS, dtype=numpy.uint64)
    memo = {}

    def value(net):
        if net in memo:
            return memo[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            cut = cut_value(current)
            if cut is not None:
                memo[current] = cut
                stack.pop()
                continue
            if current not in drivers:
                fail(f"net {current} has no driver")
            instance, pin = drivers[current]
            master, connections = instances[instance]
            expression = functions.get(master, {}).get(pin)
            if expression is None:
                fail(f"no function for {master}/{pin}")
            inputs = [n for p, (n, d) in connections.items() if d == "input" and re.search(r"\b%s\b" % p, expression)]
            missing = [n for n in inputs if n not in memo]
            if missing:
                stack.extend(missing)
                continue
            scope = {p: memo[n] for p, (n, d) in connections.items() if d == "input" and n in memo}
            scope["ZERO"] = zeros
            scope["ONE"] = ones
            memo[current] = eval(expression, {}, scope)
            stack.pop()
        return memo[net]

    return {net: value(net) for net in targets}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start", help="netlist of the frozen synthesis")
    parser.add_argument("start_registers", help="its register record")
    parser.add_argument("changed", help="netlist of the changed RTL")
    parser.add_argument("registers", help="its register record")
    parser.add_argument("out", help="list of the changed registers' output nets")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--macro", action="append", default=[], metavar="MODULE=NETLIST")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    macro_ports = {}
    for item in args.macro:
        module, path = item.split("=", 1)
        macro_ports[module] = eco_cones.read_module_ports(path, module)
    functions = read_functions(args.liberty)

    designs = []
    for netlist, record in ((args.start, args.start_registers), (args.changed, args.registers)):
        ports, instances = eco_cones.read_netlist(netlist, macro_ports)
        registers = eco_cones.read_registers(record)
        drivers = {}
        for name, (master, connections) in instances.items():
            for pin, (net, direction) in connections.items():
                if direction == "output":
                    drivers[net] = (name, pin)
        # Each cut net is named by the register, port or partition pin behind it
        source_of = {}
        for source, (instance, pin) in registers.items():
            source_of[instance] = source
        cut_name = {}
        for net, (instance, pin) in drivers.items():
            master = instances[instance][0]
            if eco_cones.is_register(master):
                if instance not in source_of:
                    fail(f"register {instance} of {netlist} is not in its record")
                cut_name[net] = f"register {source_of[instance]} {pin}"
            elif master in macro_ports or master == eco_cones.CLOCK_GATE:
                cut_name[net] = f"pin {instance} {pin}"
        for port, direction in ports.items():
            if direction == "input":
                cut_name[port] = f"port {port}"
        designs.append((ports, instances, registers, drivers, cut_name))

    generator = numpy.random.default_rng(args.seed)
    stimulus = {}

    def cut_value_for(cut_name):
        def cut_value(net):
            name = cut_name.get(net)
            if name is None:
                return None
            if name not in stimulus:
                bias = generator.choice(BIASES, size=WORDS)
                bits = generator.random((WORDS, 64)) < bias[:, None]
                stimulus[name] = numpy.packbits(bits, axis=1, bitorder="little").view(numpy.uint64).reshape(WORDS)
            return stimulus[name]
        return cut_value

    (_, _, start_registers, _, _), (_, instances, registers, _, _) = designs
    common = sorted(set(start_registers) & set(registers))
    results = []
    for ports, instances_, registers_, drivers, cut_name in designs:
        targets = {}
        for source in common:
            instance, pin = registers_[source]
            connections = instances_[instance][1]
            for input_pin in ("D", "RESET_B", "CLK"):
                if input_pin in connections:
                    targets[(source, input_pin)] = connections[input_pin][0]
        values = evaluate(instances_, drivers, ports, functions, None, cut_value_for(cut_name),
                          [net for net in targets.values() if net not in cut_name])
        resolved = {}
        for key, net in targets.items():
            resolved[key] = values[net] if net in values else cut_value_for(cut_name)(net)
        results.append(resolved)

    changed = []
    side_changes = []
    for key in sorted(results[0]):
        if key not in results[1]:
            continue
        if not numpy.array_equal(results[0][key], results[1][key]):
            source, pin = key
            if pin == "D":
                changed.append(source)
            else:
                side_changes.append(f"{source} {pin}")
    if side_changes:
        fail("clock or reset of start registers changed: " + ", ".join(side_changes))

    q_nets = []
    for source in changed:
        instance, pin = registers[source]
        q_nets.append(instances[instance][1][pin][0])
    with open(args.out, "w") as channel:
        for net in q_nets:
            channel.write(net + "\n")
    print(f"eco_changed: {len(common)} registers in both netlists, {len(changed)} with a new input function, "
          f"{len(set(registers) - set(start_registers))} new, {WORDS * 64} vectors")
    for source in changed:
        print(f"eco_changed: changed {source}")


if __name__ == "__main__":
    main()
