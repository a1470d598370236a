#!/usr/bin/env python3
import argparse
import re
import sys

CLASSES = [
    "logic from synthesis",
    "logic rebuilt by repair",
    "scan flops",
    "scan lockup latches",
    "clock gates",
    "clock tree buffers and inverters",
    "reset tree buffers",
    "hold delay cells and buffers",
    "repair buffers",
    "port buffers",
    "antenna diodes",
    "tie cells",
    "tap, fill and decap cells",
    "SRAMs and partitions",
    "unclassified",
]

# MASTERS
FLOP = re.compile(r"sg13g2_s?dfrbpq?_\d+$")
SCAN_FLOP = re.compile(r"sg13g2_sdfrbpq?_\d+$")
SEQUENTIAL = re.compile(r"sg13g2_(s?df|dl[lh]|s?lgcp)")
LATCH = re.compile(r"sg13g2_dl[lh]")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp_\d+$")
DELAY = re.compile(r"sg13g2_dlygate")
TIE = re.compile(r"sg13g2_tie(hi|lo)$")
FILL = re.compile(r"sg13g2_(fill|decap|tap)")

# INSTANCE NAMES OF THE FLOW
# The tree builder names every cell it adds clkbuf_*, whether buffer or
# inverter, the top's partition balance names its buffers balance_* and
# its clock roots and leaf buffers clock_root_* and clock_leaf_*.
# Hold repair also swaps buffers that other steps added for delay cells, so
# a delay cell counts as hold repair whatever its name.
CLOCK_TREE = re.compile(r"(clkbuf|clkinv|clkload|balance|clock_root|clock_leaf)_")
RESET_TREE = re.compile(r"reset_(leaf|trunk)_\d+$")
HOLD = re.compile(r"hold\d+$")
PORT_BUFFER = re.compile(r"(input|output)\d+$")
REPAIR_BUFFER = re.compile(r"(rebuffer|load_slew|max_cap|fanout|split|wire)\d+$|scan_link_\d+$")
REPAIR_LOGIC = re.compile(r"(remap|clone)\d+$")
LOCKUP = re.compile(r"scan_lockup_")


def read_lefs(paths):
    macros = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                fields = line.split()
                if not fields:
                    continue
                if fields[0] == "MACRO":
                    name = fields[1]
                    macros[name] = {"class": "", "area": None}
                elif name and fields[0] == "CLASS":
                    macros[name]["class"] = " ".join(fields[1:]).rstrip(" ;")
                elif name and fields[0] == "SIZE":
                    macros[name]["area"] = float(fields[1]) * float(fields[3])
                elif name and fields[0] == "END" and fields[1:] == [name]:
                    name = None
    for name, macro in macros.items():
        if macro["area"] is None:
            sys.exit(f"cell_breakdown: LEF macro {name} has no SIZE")
    return macros


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_def(path):
    with open(path) as def_file:
        text = def_file.read()
    match = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not match:
        sys.exit(f"cell_breakdown: no COMPONENTS section in {path}")
    declared = int(match.group(1))
    cells = []
    unplaced = []
    for statement in match.group(2).split(";"):
        fields = statement.split()
        if not fields:
            continue
        if fields[0] != "-" or len(fields) < 3:
            sys.exit(f"cell_breakdown: cannot read component '{statement.strip()}' in {path}")
        name = unescape(fields[1])
        # A cell that the timing repairs inserted is never taken for a
        # synthesis cell, even where it reuses a name of the netlist.
        inserted = "SOURCE" in fields[:-1] and fields[fields.index("SOURCE") + 1] == "TIMING"
        cells.append((name, fields[2], inserted))
        if not any(status in fields for status in ("PLACED", "FIXED", "COVER")):
            unplaced.append(name)
    if len(cells) != declared:
        sys.exit(f"cell_breakdown: {path} declares {declared} components and holds {len(cells)}")
    if unplaced:
        sys.exit(f"cell_breakdown: {len(unplaced)} components of {path} are not placed, such as {unplaced[0]}")
    return cells


def read_netlist(path):
    with open(path) as netlist:
        text = netlist.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    modules = re.findall(r"^\s*module\s+(\S+?)\s*\(", text, re.M)
    if len(modules) != 1:
        sys.exit(f"cell_breakdown: {path} holds {len(modules)} modules, a flat netlist of one is needed")
    keywords = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}
    cells = []
    for master, name in re.findall(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", text, re.M):
        if master in keywords:
            continue
        cells.append((name.lstrip("\\"), master, False))
    if not cells:
        sys.exit(f"cell_breakdown: no instances in {path}")
    return cells


def classify(name, master, macro, synthesized):
    if macro["class"].startswith("BLOCK"):
        return "SRAMs and partitions"
    if macro["class"] in ("CORE SPACER", "CORE WELLTAP") or macro["class"].startswith("ENDCAP") or FILL.match(master):
        return "tap, fill and decap cells"
    if macro["class"] == "CORE ANTENNACELL":
        return "antenna diodes"
    if TIE.match(master):
        return "tie cells"
    if LOCKUP.match(name) and LATCH.match(master):
        return "scan lockup latches"
    if CLOCK_GATE.match(master):
        return "clock gates"
    if CLOCK_TREE.match(name):
        return "clock tree buffers and inverters"
    if RESET_TREE.match(name):
        return "reset tree buffers"
    if HOLD.match(name) or DELAY.match(master):
        return "hold delay cells and buffers"
    if PORT_BUFFER.match(name):
        return "port buffers"
    if REPAIR_BUFFER.match(name):
        return "repair buffers"
    if REPAIR_LOGIC.match(name):
        return "logic rebuilt by repair"
    if synthesized:
        # Synthesis gives plain flops, and the layout must hold their scan
        # twins. A flop that kept its plain master was missed by the swap.
        if FLOP.match(master) and (synthesized == "netlist" or SCAN_FLOP.match(master)):
            return "scan flops"
        if not SEQUENTIAL.match(master):
            return "logic from synthesis"
    return "unclassified"


def breakdown(cells, macros, synthesized_names, source):
    table = {name: [0, 0.0] for name in CLASSES}
    odd = []
    for name, master, inserted in cells:
        if master not in macros:
            sys.exit(f"cell_breakdown: no LEF macro {master} for {name} in {source}")
        if synthesized_names is None:
            synthesized = "netlist"
        else:
            synthesized = "layout" if name in synthesized_names and not inserted else ""
        group = classify(name, master, macros[master], synthesized)
        table[group][0] += 1
        table[group][1] += macros[master]["area"]
        if group == "unclassified":
            odd.append((name, master))
    return table, odd


def main():
    parser = argparse.ArgumentParser(
        description="Count and area of the cells of one level by class, in its synthesized netlist and in a placed DEF.")
    parser.add_argument("--lef", action="append", required=True, help="technology, cell, SRAM and partition LEF files")
    parser.add_argument("--synth", required=True, help="synthesized netlist of the level (flat Verilog)")
    parser.add_argument("--def", dest="layout", help="placed or routed DEF of the level")
    args = parser.parse_args()

    macros = read_lefs(args.lef)
    synth_cells = read_netlist(args.synth)
    columns = [("synthesis", breakdown(synth_cells, macros, None, args.synth))]
    if args.layout:
        names = {name for name, _, _ in synth_cells}
        layout_cells = read_def(args.layout)
        columns.append(("layout", breakdown(layout_cells, macros, names, args.layout)))

    # TABLE
    header = f"{'class':34}" + "".join(f"{label + ' cells':>18}{label + ' um2':>18}" for label, _ in columns)
    print(header)
    print("-" * len(header))
    for group in CLASSES:
        print(f"{group:34}" + "".join(f"{table[group][0]:18,d}{table[group][1]:18,.1f}" for _, (table, _) in columns))
    print("-" * len(header))
    subtotals = [
        ("total", lambda group: True),
        ("placed cells (no fill, no blocks)",
         lambda group: group not in ("tap, fill and decap cells", "SRAMs and partitions")),
    ]
    for label, keep in subtotals:
        row = f"{label:34}"
        for _, (table, _) in columns:
            count = sum(table[group][0] for group in CLASSES if keep(group))
            area = sum(table[group][1] for group in CLASSES if keep(group))
            row += f"{count:18,d}{area:18,.1f}"
        print(row)

    # SYNTHESIS CELLS IN THE LAYOUT
    if args.layout:
        placed = {name: master for name, master, _ in layout_cells}
        gone = [master for name, master, _ in synth_cells if name not in placed]
        resized = [name for name, master, _ in synth_cells
                   if name in placed and placed[name] != master and not FLOP.match(master)]
        buffers = [master for master in gone if re.match(r"sg13g2_(buf|inv)_", master)]
        print(f"synthesis cells not in the layout: {len(gone):,d}, of which buffers and inverters {len(buffers):,d}")
        print(f"synthesis cells other than flops with another master in the layout: {len(resized):,d}")

    # UNCLASSIFIED CELLS
    failed = False
    for label, (_, odd) in columns:
        if odd:
            failed = True
            print(f"cell_breakdown: {len(odd)} cells of the {label} fit no class:", file=sys.stderr)
            for name, master in odd[:20]:
                print(f"  {name} {master}", file=sys.stderr)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
