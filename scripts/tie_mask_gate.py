#!/usr/bin/env python3
"""Deliberate test bug: tie off the mask input of one gate in a routed DEF.

Finds the gate that drives the input of the combiner's landing register of
station 0, moves its input from the net that the station mask drives to the
net of a tie cell, and writes the DEF back in place.
"""

import re
import sys

REGISTER = r"u_combiner.landed_valid\[0\]"


def fail(message):
    print(f"tie_mask_gate: {message}", file=sys.stderr)
    sys.exit(1)


def main():
    path = sys.argv[1]
    text = open(path).read()
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    body = text[start:end]
    nets = re.findall(r"\n\s*- (\S+)(.*?);", body, re.S)
    components = dict(re.findall(r"\n\s*- (\S+) (\w+)", text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]))

    # The register behind a net, through the buffers and inverters that
    # repair put on it
    def mask_source(net, reader):
        for _ in range(16):
            sources = [i for i, p in net_pins[net] if p in ("Q", "X", "Y") and i.replace("\\", "") != reader]
            if len(sources) != 1:
                return ""
            source = sources[0]
            if not re.match(r"sg13g2_(buf|inv)_\d+$", components.get(source, "")):
                return source
            inputs = [name for (instance, pin), name in by_pin.items() if instance == source.replace("\\", "") and pin == "A"]
            if len(inputs) != 1:
                return ""
            net, reader = inputs[0], source.replace("\\", "")
        return ""

    def pins(net_text):
        return re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", net_text.split("+")[0])

    by_pin = {}
    for name, net_text in nets:
        for instance, pin in pins(net_text):
            by_pin[(instance.replace("\\", ""), pin)] = name
    register = next((i for i in components if i.replace("\\", "").startswith(REGISTER.replace("\\", ""))), None)
    if register is None:
        fail("no landing register of station 0")
    d_net = by_pin.get((register.replace("\\", ""), "D"))
    net_pins = {name: pins(net_text) for name, net_text in nets}
    driver = next(((i, p) for i, p in net_pins[d_net] if p in ("X", "Y")), None)
    if driver is None:
        fail(f"the input net {d_net} of {register} has no gate driver")
    gate = driver[0]
    target = None
    for (instance, pin), name in by_pin.items():
        if instance != gate.replace("\\", "") or pin in ("X", "Y", "VDD", "VSS"):
            continue
        if "window_mask" in mask_source(name, instance):
            target = (pin, name)
    if target is None:
        fail(f"no input of {gate} comes from the mask")
    tie_net = next((name for name, items in net_pins.items()
                    if any(components.get(i) in ("sg13g2_tiehi", "sg13g2_tielo") for i, p in items)), None)
    if tie_net is None:
        fail("no tie cell net")

    pin, mask_net = target
    entry = re.compile(r"\(\s*%s\s+%s\s*\)" % (re.escape(gate), re.escape(pin)))
    new_body = body
    block = re.search(r"\n\s*- %s(?=\s).*?;" % re.escape(mask_net), new_body, re.S)
    replaced, count = entry.subn("", block.group(0), count=1)
    if count != 1:
        fail(f"{gate}/{pin} not found on {mask_net}")
    new_body = new_body[:block.start()] + replaced + new_body[block.end():]
    block = re.search(r"\n\s*- %s(?=\s)" % re.escape(tie_net), new_body)
    new_body = new_body[:block.end()] + f" ( {gate} {pin} )" + new_body[block.end():]
    open(path, "w").write(text[:start] + new_body + text[end:])
    print(f"tie_mask_gate: {gate}/{pin} moved from {mask_net} to {tie_net}")


if __name__ == "__main__":
    main()
