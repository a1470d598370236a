#!/usr/bin/env python3
"""Net wiring of the station mask ECO, held to the start's outside the touched nets.

The router of the ECO stage moves wires of nets that the edit left alone.
This script works on the DEF text of the NETS section, a net at a time, so
that every held net keeps the start's own statement byte for byte:

  prepare BASE_DEF ECO_DEF TOUCHED OUT_DEF
      OUT_DEF is ECO_DEF (its cells, placement and the touched nets' wiring)
      with every net that is not named in TOUCHED written as BASE_DEF wrote
      it, wiring included. BASE_DEF is the start's DEF on the first pass and
      the pass before's on a later one. A held net whose pins differ from
      the base's is an error, since it would be a touched net.

  splice BASE_DEF ROUTED_DEF RELEASED OUT_DEF CELLS_IN CELLS_OUT
      OUT_DEF is BASE_DEF with every net named in RELEASED (one name a line,
      as the database and the DEF write it) taken from ROUTED_DEF's NETS section, where
      the routing session left them. Every released net must be routed
      there. The routing session may add cells (the router's antenna
      diodes): OUT_DEF takes ROUTED_DEF's cells, which must hold every cell
      of BASE_DEF unchanged, and a released net may gain pins only on such
      new cells. CELLS_OUT lists the cells of CELLS_IN and those the router
      added.
"""
import re
import sys


def read_def(path):
    """Return (lines before NETS, {name: block lines}, net order, lines from END NETS)."""
    with open(path) as handle:
        lines = handle.read().split("\n")
    start = next(i for i, line in enumerate(lines) if line.startswith("NETS "))
    end = next(i for i, line in enumerate(lines) if line.startswith("END NETS"))
    blocks = {}
    order = []
    current = None
    for line in lines[start + 1:end]:
        match = re.match(r"^\s*- (\S+)", line)
        if match and current is None:
            current = match.group(1)
            order.append(current)
            blocks[current] = []
        if current is None:
            raise SystemExit(f"{path}: line outside a net in NETS: {line!r}")
        blocks[current].append(line)
        if line.rstrip().endswith(";"):
            current = None
    if current is not None:
        raise SystemExit(f"{path}: net {current} has no end")
    declared = int(lines[start].split()[1])
    if declared != len(order):
        raise SystemExit(f"{path}: NETS declares {declared} nets and holds {len(order)}")
    return lines[:start + 1], blocks, order, lines[end:]


def section(lines, name):
    """Lines of a section (e.g. COMPONENTS) of a DEF's head."""
    start = next(i for i, line in enumerate(lines) if line.startswith(name + " "))
    end = next(i for i, line in enumerate(lines) if line.startswith("END " + name))
    return lines[start:end + 1]


def header(block):
    """A net's lines before its wiring."""
    for index, line in enumerate(block):
        if line.strip().startswith("+ ROUTED"):
            return block[:index]
    return block


def pins(block):
    text = " ".join(line.strip() for line in header(block))
    return sorted(re.findall(r"\( (\S+) (\S+) \)", text))


def write(path, head, blocks, order, tail):
    with open(path, "w") as handle:
        handle.write("\n".join(head[:-1]) + "\n")
        handle.write(f"NETS {len(order)} ;\n")
        for name in order:
            handle.write("\n".join(blocks[name]) + "\n")
        handle.write("\n".join(tail))


def names(path):
    with open(path) as handle:
        return {line.strip() for line in handle if line.strip()}


def prepare(base_def, eco_def, touched_path, out_def):
    _, start_blocks, _, _ = read_def(base_def)
    head, eco_blocks, order, tail = read_def(eco_def)
    touched = names(touched_path)
    missing = touched - set(order)
    if missing:
        raise SystemExit(f"touched nets not in {eco_def}: {sorted(missing)[:5]}")
    out = {}
    held = 0
    for name in order:
        if name in touched:
            out[name] = eco_blocks[name]
            continue
        if name not in start_blocks:
            raise SystemExit(f"net {name} is neither touched nor in {base_def}")
        if pins(start_blocks[name]) != pins(eco_blocks[name]):
            raise SystemExit(f"net {name} is not touched but its pins differ from {base_def}'s")
        out[name] = start_blocks[name]
        held += 1
    write(out_def, head, out, order, tail)
    print(f"eco_wires: {held} nets hold the wiring of {base_def}, {len(touched)} touched nets that of {eco_def}")


def components(lines):
    """{name: line} of a COMPONENTS section."""
    found = {}
    for line in lines[1:-1]:
        match = re.match(r"^\s*- (\S+) ", line)
        if not match:
            raise SystemExit(f"unparsed line in COMPONENTS: {line!r}")
        found[match.group(1)] = line
    return found


def splice(base_def, routed_def, released_path, out_def, cells_in, cells_out):
    head, blocks, order, tail = read_def(base_def)
    routed_head, routed_blocks, _, _ = read_def(routed_def)
    base_cells = components(section(head, "COMPONENTS"))
    routed_section = section(routed_head, "COMPONENTS")
    routed_cells = components(routed_section)
    for name, line in base_cells.items():
        if routed_cells.get(name) != line:
            raise SystemExit(f"cell {name} differs between {base_def} and {routed_def}")
    added = sorted(set(routed_cells) - set(base_cells))
    released = names(released_path)
    for name in sorted(released):
        if name not in blocks:
            raise SystemExit(f"released net {name} is not in {base_def}")
        if name not in routed_blocks:
            raise SystemExit(f"released net {name} is not a net of {routed_def}")
        if len(header(routed_blocks[name])) == len(routed_blocks[name]) and len(pins(routed_blocks[name])) > 1:
            raise SystemExit(f"released net {name} has no wiring in {routed_def}")
        base_pins = pins(blocks[name])
        routed_pins = pins(routed_blocks[name])
        extra = [pin for pin in routed_pins if pin not in base_pins]
        if any(pin not in routed_pins for pin in base_pins) or any(cell not in added for cell, _ in extra):
            raise SystemExit(f"released net {name} has other pins in {routed_def}")
        blocks[name] = routed_blocks[name]
    start = next(i for i, line in enumerate(head) if line.startswith("COMPONENTS "))
    end = next(i for i, line in enumerate(head) if line.startswith("END COMPONENTS"))
    head = head[:start] + routed_section + head[end + 1:]
    write(out_def, head, blocks, order, tail)
    with open(cells_out, "w") as handle:
        handle.write("\n".join(sorted(names(cells_in) | set(added))) + "\n")
    print(f"eco_wires: {len(released)} nets routed by this pass, {len(order) - len(released)} with the base's wiring, "
          f"{len(added)} cells added by the router: {' '.join(added)}")


if __name__ == "__main__":
    if len(sys.argv) == 6 and sys.argv[1] == "prepare":
        prepare(*sys.argv[2:])
    elif len(sys.argv) == 8 and sys.argv[1] == "splice":
        splice(*sys.argv[2:])
    else:
        raise SystemExit(__doc__)
