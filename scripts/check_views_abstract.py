#!/usr/bin/env python3
import argparse
import json
import re
import sys
import tomllib
import traceback
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))
import check_floorplan  # noqa: E402  the pin side rules are the floorplan's own

DESIGN = "mcp"
EPSILON = 0.001               # um, one database unit


class CannotRun(Exception):
    pass


def read_lef(path):
    macro = None
    pins = {}
    obstructions = {}
    pin = None
    section = None
    layer = None
    for number, raw in enumerate(path.read_text().splitlines(), 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.rstrip(";").split()
        keyword = words[0]
        if keyword == "MACRO":
            if macro is not None:
                raise CannotRun(f"{path}: more than one MACRO")
            macro = {"name": words[1]}
        elif macro is None:
            continue
        elif keyword == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif keyword == "PIN" and pin is None and section is None:
            pin = {"name": words[1], "direction": None, "use": "SIGNAL", "shapes": []}
        elif keyword == "END" and pin is not None and len(words) == 2 and words[1] == pin["name"]:
            pins[pin["name"]] = pin
            pin = None
            section = None
        elif keyword == "DIRECTION" and pin is not None:
            pin["direction"] = words[1]
        elif keyword == "USE" and pin is not None:
            pin["use"] = words[1]
        elif keyword in ("PORT", "OBS"):
            section = keyword
            layer = None
        elif keyword == "END" and len(words) == 1 and section is not None:
            section = None
        elif keyword == "LAYER" and section is not None:
            layer = words[1]
        elif keyword == "RECT" and section is not None and layer is not None:
            box = [float(value) for value in words[-4:]]
            if section == "PORT":
                pin["shapes"].append({"layer": layer, "box": box})
            else:
                obstructions.setdefault(layer, []).append(box)
        elif keyword in ("CLASS", "FOREIGN", "ORIGIN", "SYMMETRY", "SITE", "SHAPE", "END"):
            continue
        else:
            raise CannotRun(f"{path} line {number}: unparsed line: {raw.strip()}")
    if macro is None or "size" not in macro:
        raise CannotRun(f"{path} has no MACRO with a SIZE")
    return macro, pins, obstructions


def shifted(box, origin):
    return [box[0] + origin[0], box[1] + origin[1], box[2] + origin[0], box[3] + origin[1]]


def same_box(first, second):
    return all(abs(a - b) < EPSILON for a, b in zip(first, second))


def main():
    parser = argparse.ArgumentParser(description="the abstract's pins against the placed database and the pin sides")
    parser.add_argument("lef", type=Path)
    parser.add_argument("report", type=Path, help="scripts/floorplan_report.tcl's report of the final database")
    arguments = parser.parse_args()
    results = []
    try:
        macro, pins, obstructions = read_lef(arguments.lef)
        report = json.loads(arguments.report.read_text())
        limits = tomllib.loads(check_floorplan.LIMITS.read_text())
        die = report["die"]
        origin = (die[0], die[1])

        # OUTLINE
        failures = []
        if macro["name"] != DESIGN:
            failures.append(f"macro {macro['name']}, expected {DESIGN}")
        width, height = die[2] - die[0], die[3] - die[1]
        if abs(macro["size"][0] - width) > EPSILON or abs(macro["size"][1] - height) > EPSILON:
            failures.append(f"size {macro['size'][0]} x {macro['size'][1]} um, die {width:.3f} x {height:.3f} um")
        results.append(("size", failures, f"{macro['size'][0]} x {macro['size'][1]} um"))

        # PINS AGAINST THE DATABASE
        failures = []
        placed = {port["name"]: port for port in report["ports"]}
        for name in sorted(set(placed) - set(pins)):
            failures.append(f"{name} is placed but missing from the abstract")
        for name in sorted(set(pins) - set(placed)):
            failures.append(f"{name} is in the abstract but not in the database")
        for name in sorted(set(pins) & set(placed)):
            pin, port = pins[name], placed[name]
            if pin["direction"] != port["direction"]:
                failures.append(f"{name}: direction {pin['direction']}, database {port['direction']}")
            if pin["use"] != port["use"]:
                failures.append(f"{name}: use {pin['use']}, database {port['use']}")
            if port["use"] != "SIGNAL":
                layers = {shape["layer"] for shape in pin["shapes"]}
                if layers != {shape["layer"] for shape in port["shapes"]}:
                    failures.append(f"{name}: layers {sorted(layers)}, database "
                                    f"{sorted({shape['layer'] for shape in port['shapes']})}")
                continue
            lef_shapes = sorted((shape["layer"], shifted(shape["box"], origin)) for shape in pin["shapes"])
            db_shapes = sorted((shape["layer"], shape["box"]) for shape in port["shapes"])
            if len(lef_shapes) != len(db_shapes) or not all(
                    a[0] == b[0] and same_box(a[1], b[1]) for a, b in zip(lef_shapes, db_shapes)):
                failures.append(f"{name}: {lef_shapes} in the abstract, {db_shapes} in the database")
                continue
            sides = {check_floorplan.port_side(box, die) for _, box in lef_shapes}
            db_sides = {check_floorplan.port_side(box, die) for _, box in db_shapes}
            if sides != db_sides:
                failures.append(f"{name}: on the {sorted(sides)} edge, database {sorted(db_sides)}")
        signal = sum(1 for pin in pins.values() if pin["use"] == "SIGNAL")
        results.append(("pins", failures, f"{len(pins)} pins ({signal} signal), names, layers, shapes and sides"))

        # OBSTRUCTIONS
        # Every layer that the block routes on is blocked over the core, so the chip's router
        # can't cross the block's own wires.
        failures = []
        routing = report["routing"]
        top = check_floorplan.layer_level(limits["routing"]["top_layer"])
        low = check_floorplan.layer_level(routing["min_routing_layer"]) or 1
        core = report["core"]
        for level in range(low, top + 1):
            layer = f"M{level}"
            boxes = [shifted(box, origin) for box in obstructions.get(layer, [])]
            covers = any(box[0] <= core[0] + EPSILON and box[1] <= core[1] + EPSILON and
                         box[2] >= core[2] - EPSILON and box[3] >= core[3] - EPSILON for box in boxes)
            if not covers:
                failures.append(f"{layer}: no obstruction over the core ({len(boxes)} shapes)")
        results.append(("obstructions", failures, f"M{low} to M{top} blocked over the core"))

        # PIN SIDES, TAP ORDER AND SUPPLY PINS
        # The floorplan's own rules, judged on the abstract's pins
        abstract_ports = [{"name": name, "direction": pin["direction"], "use": pin["use"],
                           "shapes": [{"layer": shape["layer"], "box": shifted(shape["box"], origin)}
                                      for shape in pin["shapes"]]} for name, pin in pins.items()]
        check = check_floorplan.Check()
        check_floorplan.check_ports(check, dict(report, ports=abstract_ports), limits)
        results.extend((f"abstract {name}", failures, detail) for name, failures, detail in check.results)
    except (CannotRun, OSError, ValueError, KeyError, TypeError, IndexError) as error:
        print(f"views abstract cannot run: {type(error).__name__} {error}")
        print("VIEWS ABSTRACT ERROR")
        return 2

    missed = 0
    for name, failures, detail in results:
        if failures:
            missed += 1
            print(f"FAIL  {name}: {detail}")
            for failure in failures[:20]:
                print(f"        {failure}")
            if len(failures) > 20:
                print(f"        ... {len(failures) - 20} more")
        else:
            print(f"ok    {name}: {detail}")
    print(f"abstract rules: {len(results) - missed} met, {missed} missed")
    print("VIEWS ABSTRACT FAIL" if missed else "VIEWS ABSTRACT PASS")
    return 1 if missed else 0


if __name__ == "__main__":
    # A crash is a check that could not run, never a failure of the design or a pass
    try:
        sys.exit(main())
    except Exception:
        traceback.print_exc()
        sys.exit(2)
