#!/usr/bin/env python3
import os
import re
import sys
import tomllib
from pathlib import Path

# Flow settings added to the kit on purpose
STATED_DONT_USE = {"sg13g2_sdf*", "sg13g2_dlygate*", "sg13g2_IOPad*", "sg13g2_Filler*", "bondpad*"}
STATED_ADJUSTMENT = 0.3
REMOVED_LAYER = "TopMetal2"

findings = []


def note(status, item, detail=""):
    findings.append((status, item, detail))


def stop(message):
    print(f"KIT CHECK FAIL: {message}")
    sys.exit(2)


def read(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        stop(f"cannot read {path} ({error})")


def same_file(first, second):
    return os.path.realpath(first) == os.path.realpath(second)


def number(text, where):
    try:
        return float(text)
    except ValueError:
        stop(f"{where}: '{text}' is not a number")


def options(words, where):
    values = {}
    index = 0
    while index < len(words):
        word = words[index]
        if not word.startswith("-"):
            stop(f"{where}: unexpected word '{word}'")
        if index + 1 < len(words) and re.fullmatch(r"[^-].*|-[0-9.].*", words[index + 1]):
            values[word] = words[index + 1]
            index += 2
        else:
            values[word] = ""
            index += 1
    return values


def rc_key(words):
    return words[:3] if words[0] == "set_layer_rc" else words[:2]


def lines(path):
    for count, line in enumerate(read(path).splitlines(), 1):
        line = line.strip()
        if line and not line.startswith("#"):
            yield f"{path}:{count}", line.split()


# KIT

if len(sys.argv) < 2:
    print("usage: check_kit.py SETUP_DIR [SIGNOFF_CONFIG ...]")
    sys.exit(2)
setup = Path(sys.argv[1])
signoff_configs = [Path(name) for name in sys.argv[2:]]
for name in ("FLOW_HOME", "PDK_ROOT"):
    if not os.environ.get(name):
        stop(f"{name} is not set")
kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2"
flow_setup = kit / "libs.tech" / "librelane" / "sg13g2_stdcell"
sram_root = kit / "libs.ref" / "sg13g2_sram"
cell_root = kit / "libs.ref" / "sg13g2_stdcell"
# The kit gives no wire estimate for signal and clock nets, nor a layer
# adjustment for the router, so those are compared with the flow platform's.
platform = Path(os.environ["FLOW_HOME"]) / "platforms" / "ihp-sg13g2"
CORNER_VIEWS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
kit_views = {
    "tech_lef": cell_root / "lef" / "sg13g2_tech.lef",
    "cell_lef": cell_root / "lef" / "sg13g2_stdcell.lef",
    "cell_gds": cell_root / "gds" / "sg13g2_stdcell.gds",
    "cell_netlist": cell_root / "cdl" / "sg13g2_stdcell.cdl",
}
for corner, view in CORNER_VIEWS.items():
    kit_views[f"lib_{corner}"] = cell_root / "lib" / f"sg13g2_stdcell_{view}.lib"
for name, path in kit_views.items():
    if not path.is_file():
        stop(f"the kit has no {path}")

# Routing layers and cut resistances of the technology LEF
tech_lef = kit_views["tech_lef"]
routing = []
cut_ohms = {}
layer = None
for line in read(tech_lef).splitlines():
    line = line.split("#")[0].strip()
    match = re.fullmatch(r"LAYER\s+(\S+)", line)
    if match:
        layer = match.group(1)
    elif layer and re.fullmatch(r"TYPE\s+ROUTING\s*;", line):
        routing.append(layer)
    elif layer and re.fullmatch(r"RESISTANCE\s+\S+\s*;", line) and layer not in cut_ohms:
        cut_ohms[layer] = number(line.split()[1], tech_lef)
    elif layer and re.fullmatch(rf"END\s+{re.escape(layer)}", line):
        layer = None
if REMOVED_LAYER not in routing:
    stop(f"{tech_lef} has no routing layer {REMOVED_LAYER}")

# The kit's track grid, one line per layer and axis
kit_tracks = {}
axes = {}
for where, words in lines(flow_setup / "tracks.info"):
    if len(words) != 4 or words[1] not in ("X", "Y"):
        stop(f"{where}: not a track line")
    axes.setdefault(words[0], {})[words[1]] = (number(words[2], where), number(words[3], where))
for name, grid in axes.items():
    if set(grid) != {"X", "Y"}:
        stop(f"{flow_setup / 'tracks.info'}: {name} lacks an axis")
    kit_tracks[name] = grid["X"] + grid["Y"]
if set(kit_tracks) != set(routing):
    stop(f"tracks.info covers {sorted(kit_tracks)}, the technology LEF routes {routing}")

kit_dont_use = set()
for where, words in lines(flow_setup / "pnr_exclude.cells"):
    kit_dont_use.update(words)
if not kit_dont_use:
    stop(f"{flow_setup / 'pnr_exclude.cells'} names no cell")

kit_rc = {}
flow_config = kit / "libs.tech" / "librelane" / "config.tcl"
layer_values = {}
for where, words in lines(flow_config):
    if words[:3] == ["dict", "set", "::env(LAYERS_RC)"] and len(words) == 7 and words[3] == '"*"':
        layer_values.setdefault(words[4], {})[words[5]] = words[6]
for name in routing[:5]:
    values = layer_values.get(name, {})
    if set(values) != {"res", "cap"}:
        stop(f"{flow_config} gives no resistance and capacitance for {name}")
    kit_rc[f"set_layer_rc -layer {name}"] = ["set_layer_rc", "-layer", name,
                                             "-resistance", values["res"], "-capacitance", values["cap"]]
for where, words in lines(platform / "setRC.tcl"):
    if words[0] not in ("set_layer_rc", "set_wire_rc"):
        stop(f"{where}: not an RC line")
    if words[0] == "set_wire_rc" or words[1] == "-via":
        kit_rc[" ".join(rc_key(words))] = words

kit_adjustment = None
for where, words in lines(platform / "fastroute.tcl"):
    if words[0] == "set_global_routing_layer_adjustment":
        kit_adjustment = number(words[2], where)
if kit_adjustment is None:
    stop(f"{platform}/fastroute.tcl sets no layer adjustment")

# Signal routing starts above the cells' pin layer, and the station ends below TopMetal1.
BOTTOM_LAYER = routing[1]
STATION_TOP_LAYER = routing[4]

# SETUP

kit_mk = {}
for where, words in lines(setup / "kit.mk"):
    if len(words) < 2 or words[1] != "=":
        stop(f"{where}: not a variable line")
    kit_mk[words[0]] = " ".join(words[2:])

lefs = []
corners = []
libraries = {}
for where, words in lines(setup / "setup.tcl"):
    if words[0] == "read_lef" and len(words) == 2:
        lefs.append(words[1])
    elif words[0] == "define_corners":
        corners = words[1:]
    elif words[0] == "read_liberty" and len(words) == 4 and words[1] == "-corner":
        libraries.setdefault(words[2], []).append(words[3])
    else:
        stop(f"{where}: unexpected line")

tracks = {}
for where, words in lines(setup / "tracks.tcl"):
    if words[0] != "make_tracks" or len(words) < 2:
        stop(f"{where}: unexpected line")
    values = options(words[2:], where)
    tracks[words[1]] = tuple(number(values.get(key, ""), where)
                             for key in ("-x_offset", "-x_pitch", "-y_offset", "-y_pitch"))

rc = {}
for where, words in lines(setup / "rc.tcl"):
    if words[0] not in ("set_layer_rc", "set_wire_rc"):
        stop(f"{where}: unexpected line")
    rc[" ".join(rc_key(words))] = words

ranges = {}
adjustments = {}
for level in ("station", "top"):
    for where, words in lines(setup / f"route_{level}.tcl"):
        if words[0] == "set_routing_layers":
            for kind, span in options(words[1:], where).items():
                ranges[(level, kind)] = span.split("-")
        elif words[0] == "set_global_routing_layer_adjustment" and len(words) == 3:
            adjustments[level] = (words[1], number(words[2], where))
        else:
            stop(f"{where}: unexpected line")

# LEF

sram = kit_mk.get("KIT_SRAM", "")
sram_lef = sram_root / "lef" / f"{sram}.lef"
expected_lefs = [kit_views["tech_lef"], kit_views["cell_lef"], sram_lef]
if len(lefs) == 3 and all(same_file(a, b) for a, b in zip(lefs, expected_lefs)) and sram_lef.is_file():
    note("same", "LEF", "technology, cell and SRAM LEF of the kit")
else:
    note("DIFF", "LEF", f"kit {[str(path) for path in expected_lefs]}, setup {lefs}")
for name, path in (("KIT_TECH_LEF", lefs[0:1]), ("KIT_CELL_LEF", lefs[1:2]), ("KIT_SRAM_LEF", lefs[2:3])):
    if path != [kit_mk.get(name)]:
        note("DIFF", name, f"kit.mk {kit_mk.get(name)}, setup.tcl {path}")
for name, key in (("KIT_CELL_GDS", "cell_gds"), ("KIT_CELL_NETLIST", "cell_netlist")):
    if kit_mk.get(name) and same_file(kit_mk[name], kit_views[key]):
        note("same", name, kit_views[key].name)
    else:
        note("DIFF", name, f"kit {kit_views[key]}, kit.mk {kit_mk.get(name)}")

# LIBERTY

if corners != ["slow", "typ", "fast"]:
    note("DIFF", "corners", f"setup {corners}")
for corner in ("slow", "typ", "fast"):
    cell_lib = kit_views[f"lib_{corner}"]
    view = CORNER_VIEWS[corner]
    paths = libraries.get(corner, [])
    if len(paths) != 2:
        note("DIFF", f"Liberty {corner}", f"setup reads {paths}")
        continue
    if same_file(paths[0], cell_lib):
        note("same", f"Liberty {corner} cells", view)
    else:
        note("DIFF", f"Liberty {corner} cells", f"kit {cell_lib}, setup {paths[0]}")
    exact = sram_root / "lib" / f"{sram}_{view}.lib"
    voltage = view.rsplit("_", 1)[0]
    near = sorted((sram_root / "lib").glob(f"{sram}_{voltage}_*.lib"))
    if same_file(paths[1], exact) and exact.is_file():
        note("same", f"Liberty {corner} SRAM", view)
    elif not exact.is_file() and len(near) == 1 and same_file(paths[1], near[0]):
        note("stated", f"Liberty {corner} SRAM", f"the kit has no {view} view, so {near[0].stem[len(sram) + 1:]} stands in")
    else:
        note("DIFF", f"Liberty {corner} SRAM", f"setup {paths[1]}")
    for kind, path in (("CELL", paths[0]), ("SRAM", paths[1])):
        if kit_mk.get(f"KIT_{kind}_LIB_{corner.upper()}") != path:
            note("DIFF", f"KIT_{kind}_LIB_{corner.upper()}", "kit.mk and setup.tcl differ")

# TRACKS

for name, grid in kit_tracks.items():
    if name == REMOVED_LAYER:
        note("stated" if name not in tracks else "DIFF", f"tracks {name}",
             "no tracks" if name not in tracks else "still has tracks")
    elif name not in tracks:
        note("DIFF", f"tracks {name}", "no tracks in the setup")
    elif tracks[name] != grid:
        note("DIFF", f"tracks {name}", "x offset/pitch, y offset/pitch: kit {} {}, setup {} {}".format(
            *[f"{a:g}/{b:g}" for a, b in ((grid[0], grid[1]), (grid[2], grid[3]),
                                         (tracks[name][0], tracks[name][1]), (tracks[name][2], tracks[name][3]))]))
    else:
        note("same", f"tracks {name}")
for name in tracks:
    if name not in kit_tracks:
        note("DIFF", f"tracks {name}", "not in the kit's track script")

# ROUTING LAYERS

bottom = BOTTOM_LAYER
highest = [name for name in routing if name != REMOVED_LAYER][-1]
for level, top_layer in (("station", STATION_TOP_LAYER), ("top", highest)):
    signal = ranges.get((level, "-signal"))
    clock = ranges.get((level, "-clock"), signal)
    if signal != [bottom, top_layer] or clock != signal:
        note("DIFF", f"routing {level}", f"expected {bottom}-{top_layer} for signals and clocks, setup {signal} and {clock}")
    elif level == "top":
        note("stated", f"routing {level}", f"{bottom}-{top_layer}, every routing layer above {bottom} but {REMOVED_LAYER}")
    else:
        note("same", f"routing {level}", f"{bottom}-{top_layer}, the partitions' range in the specification")
    if level == "station" and signal == [bottom, top_layer] and kit_mk.get("KIT_STATION_TOP_LAYER") != top_layer:
        note("DIFF", "KIT_STATION_TOP_LAYER", "kit.mk and route_station.tcl differ")
    if level == "top" and signal == [bottom, top_layer] and kit_mk.get("KIT_TOP_TOP_LAYER") != top_layer:
        note("DIFF", "KIT_TOP_TOP_LAYER", "kit.mk and route_top.tcl differ")
if kit_mk.get("KIT_BOTTOM_LAYER") != bottom:
    note("DIFF", "KIT_BOTTOM_LAYER", f"kit {bottom}, kit.mk {kit_mk.get('KIT_BOTTOM_LAYER')}")
for level in ("station", "top"):
    span, value = adjustments.get(level, ("", None))
    if span != f"{bottom}-{STATION_TOP_LAYER}" or value not in (kit_adjustment, STATED_ADJUSTMENT):
        note("DIFF", f"router adjustment {level}", f"platform {kit_adjustment:g} on {bottom}-{STATION_TOP_LAYER}, setup {value} on {span}")
    elif value == kit_adjustment:
        note("same", f"router adjustment {level}", f"{value:g}")
    else:
        note("stated", f"router adjustment {level}", f"{value:g} where the platform has {kit_adjustment:g}")

# RC

for key, words in kit_rc.items():
    mine = rc.get(key)
    name = rc_key(words)[-1]
    size = len(rc_key(words))
    if mine is None:
        note("DIFF", f"RC {key}", "missing in the setup")
        continue
    kit_values = options(words[size:], key)
    my_values = options(mine[size:], key)
    if key.startswith("set_layer_rc -via"):
        value = number(my_values.get("-resistance", ""), key)
        lef_value = cut_ohms.get(name)
        if set(my_values) != set(kit_values):
            note("DIFF", f"RC via {name}", f"options {sorted(my_values)}")
        elif lef_value is not None and abs(value - lef_value / 1000.0) < 1e-12:
            note("same", f"RC via {name}", f"{value:g} kOhm, the technology LEF's value (the platform's RC script gives "
                 f"{number(kit_values['-resistance'], key):g})")
        else:
            note("DIFF", f"RC via {name}", f"setup {value:g} kOhm")
    elif {k: number(v, key) for k, v in my_values.items()} == {k: number(v, key) for k, v in kit_values.items()}:
        if words[0] == "set_wire_rc":
            note("stated", f"RC {name}", "the platform's estimate, since the kit gives none")
        else:
            note("same", f"RC {name}", "the kit's flow set-up")
    else:
        note("DIFF", f"RC {name}", f"platform {' '.join(words[size:])}, setup {' '.join(mine[size:])}")
for key in rc:
    if key not in kit_rc:
        note("DIFF", f"RC {key}", "not in the platform")

# DONT USE

dont_use = set(kit_mk.get("KIT_DONT_USE", "").split())
for cell in sorted(kit_dont_use - dont_use):
    note("DIFF", f"dont use {cell}", "the kit excludes it, the setup does not")
for cell in sorted(dont_use - kit_dont_use):
    note("stated" if cell in STATED_DONT_USE else "DIFF", f"dont use {cell}", "added")
if kit_dont_use <= dont_use:
    note("same", "dont use", "every cell that the kit excludes")

# SIGN-OFF CONFIGURATIONS
# Sign-off must read the same views as the flow.

def expand(path):
    return Path(str(path).replace("$PDK_ROOT", os.environ["PDK_ROOT"]).replace("$FLOW_HOME", os.environ["FLOW_HOME"]))

for config_path in signoff_configs:
    try:
        with open(config_path, "rb") as handle:
            signoff = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        stop(f"cannot read {config_path} ({error})")
    table = signoff.get("platform", {})
    wanted = {"lef": [kit_views["tech_lef"], kit_views["cell_lef"]], "gds": [kit_views["cell_gds"]],
              "netlist": [kit_views["cell_netlist"]]}
    for key, paths in wanted.items():
        given = [expand(path) for path in table.get(key, [])]
        if len(given) == len(paths) and all(same_file(a, b) for a, b in zip(given, paths)):
            note("same", f"{config_path.name} platform.{key}")
        else:
            note("DIFF", f"{config_path.name} platform.{key}", f"kit {[str(path) for path in paths]}, sign-off {table.get(key)}")
    libs = {entry.get("name"): entry.get("lib") for entry in signoff.get("corner", []) if "lib" in entry}
    for corner, view in CORNER_VIEWS.items():
        given = libs.get(view)
        if given and same_file(expand(given), kit_views[f"lib_{corner}"]):
            note("same", f"{config_path.name} corner {view} lib")
        else:
            note("DIFF", f"{config_path.name} corner {view} lib", f"kit {kit_views[f'lib_{corner}']}, sign-off {given}")

# REPORT

for status, item, detail in findings:
    print(f"{status:7} {item}" + (f": {detail}" if detail else ""))
differences = sum(status == "DIFF" for status, _, _ in findings)
if differences:
    print(f"KIT CHECK FAIL: {differences} difference{'s' if differences > 1 else ''} from the kit")
    sys.exit(1)
print("KIT CHECK PASS")
