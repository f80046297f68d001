#!/usr/bin/env python3
"""Hand-off views held to the floorplan and to the ports' clocks

Usage: check_handoff.py HANDOFF_DIR SIGNOFF_CONFIG
"""

import re
import sys
import tomllib
from pathlib import Path

CORNERS = ("SS", "TT", "FF")
FILES = ["reorder_engine.gds", "reorder_engine.lef", "reorder_engine.v", "reorder_engine_func.sdc",
         "reorder_engine_shift.sdc", "pins.rst", "srams.rst"]
FILES += [f"reorder_engine_{corner}.{kind}" for corner in CORNERS for kind in ("lib", "spef", "arrival")]
BLOCKED = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
FABRIC_PORTS = re.compile(r"^(ahb_.*|irq|fabric_rst_n|scan_in\[7\]|scan_out\[7\])$")
# held by case analysis in the functional mode that the models are written in
HELD = {"scan_enable", "test_mode"}


def edge_of(port):
    if port.startswith("link"):
        return "west"
    if port.startswith(("rel_", "axi_")):
        return "east"
    return "north"


def check_lef(path, width, height, failures):
    text = path.read_text()
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    if not size or (float(size[1]), float(size[2])) != (width, height):
        failures.append(f"lef: SIZE is {size[0].strip() if size else 'missing'}, the die is {width} by {height}")

    pins = {}
    for name, body in re.findall(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        use = re.search(r"USE\s+(\w+)", body)
        shapes = []
        layer = None
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, *map(float, words[1:5])))
        pins[name] = (use[1] if use else "SIGNAL", shapes)

    for name, (use, shapes) in sorted(pins.items()):
        if use in ("POWER", "GROUND"):
            layers = {shape[0] for shape in shapes}
            if layers != {"M9"}:
                failures.append(f"lef: supply pin {name} has shapes on {sorted(layers)}, not on M9 alone")
            continue
        if len(shapes) != 1:
            failures.append(f"lef: pin {name} has {len(shapes)} shapes")
            continue
        layer, x1, y1, x2, y2 = shapes[0]
        edge = edge_of(name)
        touches = {"west": x1 == 0, "east": x2 == width, "north": y2 == height}[edge]
        expected = "M4" if edge in ("west", "east") else "M5"
        if not touches or layer != expected:
            failures.append(f"lef: pin {name} is on {layer} at ({x1}, {y1}), not on the {edge} edge on {expected}")
    for supply, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        if pins.get(supply, ("", []))[0] != use:
            failures.append(f"lef: no {use} pin {supply}")

    section = re.search(r"^\s*OBS\s*\n(.*?)^\s*END\s*$", text, re.M | re.S)
    obstructions = {}
    layer = None
    for line in (section[1] if section else "").splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
            obstructions.setdefault(layer, [])
        elif words[:1] == ["RECT"]:
            obstructions[layer].append(tuple(map(float, words[1:5])))
    for layer in BLOCKED:
        if (0, 0, width, height) not in obstructions.get(layer, []):
            failures.append(f"lef: {layer} is not blocked over the whole die")
    if not obstructions.get("M8"):
        failures.append("lef: the M8 straps are not blocked")
    if "M9" in obstructions:
        failures.append("lef: M9 carries an obstruction over the supply pins")
    return {name for name, (use, shapes) in pins.items() if use not in ("POWER", "GROUND")}


def check_model(path, corner, ports, quiet, failures):
    text = path.read_text()
    if not re.search(rf'^library \(reorder_engine_{corner}\)', text, re.M):
        failures.append(f"{corner}: the library is not named reorder_engine_{corner}")
    pins = dict(re.findall(r'^    pin\("?([^")]+)"?\) \{\n(.*?)^    \}', text, re.M | re.S))
    if set(pins) - {"VDD", "VSS"} != ports:
        failures.append(f"{corner}: the model's ports differ from the LEF's: {sorted(set(pins) ^ ports)[:8]}")
    for name, body in sorted(pins.items()):
        if name in ("VDD", "VSS") or name in quiet:
            continue
        direction = re.search(r"direction : (\w+)", body)[1]
        arcs = set(re.findall(r'related_pin : "([^"]+)";\s*timing_type : (\w+);', body))
        if "clock : true" in body:
            kinds = set(re.findall(r"timing_type : (\w+)", body))
            if not {"min_clock_tree_path", "max_clock_tree_path"} <= kinds:
                failures.append(f"{corner}: clock {name} has no clock tree path")
            continue
        clock = "fabric_clk" if FABRIC_PORTS.match(name) else "core_clk"
        needed = {"setup_rising", "hold_rising"} if direction == "input" else {"rising_edge"}
        missing = {(clock, kind) for kind in needed} - arcs
        if missing:
            failures.append(f"{corner}: {direction} {name} lacks {sorted(kind for _, kind in missing)} to {clock}")


def main():
    handoff = Path(sys.argv[1])
    config = tomllib.loads(Path(sys.argv[2]).read_text())
    flow_config = Path(sys.argv[2]).parent.parent / "flow" / "config.mk"
    die = re.search(r"^export DIE_AREA = 0 0 (\S+) (\S+)", flow_config.read_text(), re.M)
    width, height = float(die[1]), float(die[2])

    # ports that the interface leaves constant or unread have no arcs
    quiet = set(HELD)
    for allowed in config.get("allow", []):
        if allowed["what"] in ("constant_output", "unread_input"):
            quiet.update(allowed["names"])

    failures = [f"missing: {name}" for name in FILES if not (handoff / name).is_file()]
    if not failures:
        ports = check_lef(handoff / "reorder_engine.lef", width, height, failures)
        for corner in CORNERS:
            check_model(handoff / f"reorder_engine_{corner}.lib", corner, ports, quiet, failures)
    for failure in failures:
        print("FAIL", failure)
    if failures:
        print(f"check_handoff: {len(failures)} faults in {handoff}")
        sys.exit(1)
    print(f"check_handoff: PASS, {len(FILES)} views; LEF {width} by {height} um with {len(ports)} signal pins on "
          f"their edges, supply pins on M9, M1 to M7 blocked; every port of the {', '.join(CORNERS)} models "
          f"has its arcs but {len(quiet)} constant, unread or held ones")


if __name__ == "__main__":
    main()
