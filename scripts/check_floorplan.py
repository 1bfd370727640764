#!/usr/bin/env python3
import argparse
import json
import re
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LIMITS = ROOT / "signoff" / "mcp.limits.toml"

# TARGETS
UTILIZATION = 0.53            # starting utilization, macros included
UTILIZATION_TOLERANCE = 0.01
ASPECT = 1.5                  # core height over width, long edges west and east
ASPECT_TOLERANCE = 0.01
CHAINS = 16
ORIENTATIONS = {"R0", "MY", "MX", "R180"}
# Placed utilization above this has not routed in this kit, so the check holds the flow to it.
PLACED_UTILIZATION_MAX = 0.70
# A gap between a macro and the core edge narrower than this only makes short rows.
EDGE_GAP_MIN = 10.0
STRIP_TOLERANCE = 0.2         # west strip width, fraction of the setting
MACROS = {
    "fakeregfile_128x64": "deskew",
    "fakeram_256x64": "frame",
    "fakeram7_64x256": "context",
    "fakeram7_256x32": "descriptor",
}
SOUTH_PORTS = {"clk_1g", "scan_clk", "div_sync", "rst_n", "scan_mode", "scan_en"}
EPSILON = 0.01


class Check:
    def __init__(self):
        self.results = []

    def rule(self, name, failures, detail=""):
        self.results.append((name, list(failures), detail))


def layer_level(name):
    match = re.fullmatch(r"M(\d+)", name or "")
    return int(match.group(1)) if match else None


def bit_index(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else None


def bus_name(name):
    return re.sub(r"\[\d+\]$", "", name)


def instance_index(name):
    match = re.findall(r"\[(\d+)\\?\]", name) or re.findall(r"(\d+)", name)
    return int(match[-1]) if match else 0


def centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def touches(box, core):
    return {
        "west": abs(box[0] - core[0]) < EPSILON,
        "south": abs(box[1] - core[1]) < EPSILON,
        "east": abs(core[2] - box[2]) < EPSILON,
        "north": abs(core[3] - box[3]) < EPSILON,
    }


def pin_side(macro):
    sides = {side: count for side, count in macro["pin_sides"].items() if count > 0}
    return next(iter(sides)) if len(sides) == 1 else None


def port_side(box, die):
    x, y = centre(box)
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def check_settings(check, report, limits):
    settings = report["settings"]
    top = limits["routing"]["top_layer"]
    top_supply = limits["routing"]["top_supply_layer"]
    failures = []
    if settings["core_utilization"] != UTILIZATION:
        failures.append(f"core_utilization {settings['core_utilization']}, target {UTILIZATION}")
    if settings["core_aspect"] != ASPECT:
        failures.append(f"core_aspect {settings['core_aspect']}, target {ASPECT}")
    if settings["scan_chain_count"] != CHAINS:
        failures.append(f"scan_chain_count {settings['scan_chain_count']}, target {CHAINS}")
    for key in ("signal_layers", "clock_layers"):
        low, high = (layer_level(layer) for layer in settings[key])
        if low is None or high is None or low < 1 or high != layer_level(top):
            failures.append(f"{key} {settings[key]}, must end on {top}")
    if settings["supply_top_layer"] != top_supply or settings["supply_pin_layer"] != top_supply:
        failures.append(f"supply layers {settings['supply_top_layer']}/{settings['supply_pin_layer']}, "
                        f"target {top_supply}")
    check.rule("settings", failures, f"utilization {UTILIZATION}, aspect {ASPECT}, {CHAINS} chains, top {top}")


def check_outline(check, report):
    core = report["core"]
    width, height = core[2] - core[0], core[3] - core[1]
    aspect = height / width
    failures = []
    if abs(aspect - ASPECT) > ASPECT_TOLERANCE * ASPECT:
        failures.append(f"core {width:.2f} x {height:.2f} um has aspect {aspect:.3f}")
    check.rule("outline", failures, f"core {width:.2f} x {height:.2f} um, height/width {aspect:.3f}")


def check_utilization(check, report):
    core = report["core"]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    areas = report["areas"]
    failures = []
    if areas["start_cells"] is None:
        failures.append("no starting cell area in the database")
        start = None
    else:
        start = (areas["start_cells"] + areas["macros"]) / core_area
        if abs(start - UTILIZATION) > UTILIZATION_TOLERANCE:
            failures.append(f"starting utilization {start:.3f}")
    placed = (areas["cells"] + areas["taps"] + areas["macros"]) / core_area
    if placed > PLACED_UTILIZATION_MAX:
        failures.append(f"placed utilization {placed:.3f} over {PLACED_UTILIZATION_MAX}")
    start_text = "unknown" if start is None else f"{start:.3f}"
    check.rule("utilization", failures, f"starting {start_text}, placed {placed:.3f}")


def check_macros(check, report, legalized):
    core = report["core"]
    settings = report["settings"]
    macros = report["macros"]
    engines = settings["engines"]
    expected = {"deskew": 8, "frame": 2, "context": engines, "descriptor": 1}
    kinds = {kind: [] for kind in expected}
    failures = []
    for macro in macros:
        kind = MACROS.get(macro["master"])
        if kind is None:
            failures.append(f"{macro['name']}: unknown macro {macro['master']}")
            continue
        kinds[kind].append(macro)
    for kind, count in expected.items():
        if len(kinds[kind]) != count:
            failures.append(f"{len(kinds[kind])} {kind} macros, expected {count}")
    if not 1 <= engines <= 3:
        failures.append(f"ENGINES {engines} outside 1 to 3")
    check.rule("macro count", failures, ", ".join(f"{len(kinds[kind])} {kind}" for kind in expected))

    failures = []
    for macro in macros:
        box = macro["box"]
        if macro["orient"] not in ORIENTATIONS:
            failures.append(f"{macro['name']} in {macro['orient']}")
        if macro["status"] not in ("FIRM", "LOCKED", "COVER"):
            failures.append(f"{macro['name']} is {macro['status']}, not fixed")
        if box[0] < core[0] - EPSILON or box[1] < core[1] - EPSILON or box[2] > core[2] + EPSILON \
                or box[3] > core[3] + EPSILON:
            failures.append(f"{macro['name']} leaves the core")
    for first in range(len(macros)):
        for second in range(first + 1, len(macros)):
            a, b = macros[first]["box"], macros[second]["box"]
            if a[0] < b[2] - EPSILON and b[0] < a[2] - EPSILON and a[1] < b[3] - EPSILON and b[1] < a[3] - EPSILON:
                failures.append(f"{macros[first]['name']} overlaps {macros[second]['name']}")
    check.rule("macro placement", failures, f"orientations {sorted(ORIENTATIONS)}, inside the core, no overlap")

    failures = []
    for macro in macros:
        halo = macro["halo"]
        if halo is None or min(halo) < settings["macro_halo"] - EPSILON:
            failures.append(f"{macro['name']} halo {halo}, expected {settings['macro_halo']} um")
    # Global placement leaves cells overlapping the halos until legalization moves them out.
    if legalized and report["halo_intrusions"] != 0:
        failures.append(f"{report['halo_intrusions']} standard cells inside macro halos")
    cells = f"cells inside halos {report['halo_intrusions']}" + ("" if legalized else ", judged after legalization")
    check.rule("keep-outs", failures, f"halo {settings['macro_halo']} um, {cells}")

    failures = []
    for macro in macros:
        box = macro["box"]
        gaps = {"west": box[0] - core[0], "south": box[1] - core[1],
                "east": core[2] - box[2], "north": core[3] - box[3]}
        for edge, gap in gaps.items():
            if EPSILON < gap < EDGE_GAP_MIN:
                failures.append(f"{macro['name']} stands {gap:.3f} um off the {edge} edge")
    check.rule("flush macros", failures, f"macros flush with the core edge or at least {EDGE_GAP_MIN} um off it")

    failures = []
    for macro in macros:
        side = pin_side(macro)
        if side is None:
            failures.append(f"{macro['name']} has pins on more than one side: {macro['pin_sides']}")
            continue
        if touches(macro["box"], core)[side]:
            failures.append(f"{macro['name']} faces its pins to the {side} core edge")
    deskew = sorted(kinds["deskew"], key=lambda macro: instance_index(macro["name"]))
    for macro in deskew:
        lane = instance_index(macro["name"])
        wanted = "west" if lane % 2 == 0 else "east"
        if pin_side(macro) != wanted:
            failures.append(f"deskew lane {lane} faces {pin_side(macro)}, expected {wanted}")
    for kind, edges in (("context", {"north", "south"}), ("frame", {"east"}), ("descriptor", {"east"})):
        for macro in kinds[kind]:
            edge = touches(macro["box"], core)
            if not any(edge[name] for name in edges):
                failures.append(f"{kind} macro {macro['name']} is not on the {' or '.join(sorted(edges))} edge")
    for macro in kinds["frame"]:
        edge = touches(macro["box"], core)
        if not (edge["north"] or edge["south"]):
            failures.append(f"frame macro {macro['name']} is not at an end of the east edge")
    check.rule("macro sides", failures, "pins face the logic, deskew west column west and east column east")

    failures = []
    band = (core[3] - core[1]) / 8
    strip = settings["west_strip_width"]
    columns = sorted({round(macro["box"][0], 3) for macro in deskew})
    if len(deskew) == 8:
        for pair in range(4):
            west, east = deskew[2 * pair], deskew[2 * pair + 1]
            low = core[1] + 2 * pair * band - EPSILON
            high = core[1] + (2 * pair + 2) * band + EPSILON
            for macro in (west, east):
                if macro["box"][1] < low or macro["box"][3] > high:
                    failures.append(f"deskew {macro['name']} leaves slice bands {2 * pair} and {2 * pair + 1}")
            if not west["box"][2] <= east["box"][0] + EPSILON:
                failures.append(f"deskew lane {2 * pair} is not west of lane {2 * pair + 1}")
        if len(columns) != 2:
            failures.append(f"deskew macros stand in {len(columns)} columns")
        offset = min(columns) - core[0]
        if abs(offset - strip) > STRIP_TOLERANCE * strip:
            failures.append(f"west strip is {offset:.2f} um wide, setting {strip} um")
    blockages = [blockage["box"] for blockage in report["blockages"] if blockage["soft"]]
    pairs = sorted({(macro["box"][1], macro["box"][3]) for macro in deskew})
    for (_, top), (bottom, _) in zip(pairs, pairs[1:]):
        if not any(box[1] < bottom and box[3] > top for box in blockages):
            failures.append(f"no soft blockage in the channel from {top:.2f} to {bottom:.2f} um")
    check.rule("deskew columns", failures, "one pair per two slice bands beside the west strip, channels blocked softly")


def check_ports(check, report, limits):
    die, core = report["die"], report["core"]
    top = layer_level(limits["routing"]["top_layer"])
    top_supply = limits["routing"]["top_supply_layer"]
    halo = report["settings"]["macro_halo"]
    signal = [port for port in report["ports"] if port["use"] == "SIGNAL"]
    supply = [port for port in report["ports"] if port["use"] in ("POWER", "GROUND")]

    failures = []
    sides = {}
    for port in signal:
        name = port["name"]
        if not port["shapes"]:
            failures.append(f"{name} is not placed")
            continue
        box = port["shapes"][0]["box"]
        side = port_side(box, die)
        sides[name] = (side, centre(box))
        if name.startswith(("otu_tap_", "flexo_tap_")):
            wanted = "west"
        elif name.startswith("mgmt_"):
            wanted = "east"
        elif bus_name(name) in SOUTH_PORTS or name.startswith("scan_"):
            wanted = "south"
        else:
            failures.append(f"{name} has no edge assigned")
            continue
        if side != wanted:
            failures.append(f"{name} on the {side} edge, expected {wanted}")
        for shape in port["shapes"]:
            level = layer_level(shape["layer"])
            if level is None or level > top:
                failures.append(f"{name} on {shape['layer']}")
        for macro in report["macros"]:
            flush = touches(macro["box"], core)
            x, y = centre(box)
            low, high = (macro["box"][1], macro["box"][3]) if side in ("west", "east") else (macro["box"][0], macro["box"][2])
            position = y if side in ("west", "east") else x
            if flush[side] and low - halo < position < high + halo:
                failures.append(f"{name} stands in front of {macro['name']}")
    check.rule("port sides", failures, "taps west, management port east, clocks, controls and scan south")

    failures = []
    band = (core[3] - core[1]) / 8
    buses = {}
    for port in signal:
        if port["name"].startswith(("otu_tap_", "flexo_tap_")) and port["name"] in sides:
            buses.setdefault(bus_name(port["name"]), []).append(port["name"])
    for bus, names in buses.items():
        if len(names) % 8:
            failures.append(f"{bus} has {len(names)} bits, not 8 slices")
            continue
        per_slice = len(names) // 8
        for name in names:
            index = bit_index(name) or 0
            slice_number = index // per_slice
            y = sides[name][1][1]
            low = core[1] + slice_number * band - EPSILON
            if not low <= y <= low + band + 2 * EPSILON:
                failures.append(f"{name} (slice {slice_number}) at y {y:.2f} um, outside its band")
    check.rule("tap order", failures, f"{len(buses)} tap buses in eight bands of {band:.2f} um, slice 0 south")

    failures = []
    south = [position[0] for side, position in sides.values() if side == "south"]
    if south:
        low, high = min(south), max(south)
        for clock in ("clk_1g", "scan_clk"):
            if clock not in sides:
                failures.append(f"{clock} missing")
                continue
            x = sides[clock][1][0]
            if not low + (high - low) / 3 <= x <= high - (high - low) / 3:
                failures.append(f"{clock} at x {x:.2f} um, outside the middle of the south pins")
    else:
        failures.append("no pins on the south edge")
    check.rule("clock pins", failures, "clock pins in the middle third of the south group")

    failures = []
    if not supply:
        failures.append("no supply ports")
    for port in supply:
        layers = {shape["layer"] for shape in port["shapes"]}
        if layers != {top_supply}:
            failures.append(f"{port['name']} pins on {sorted(layers) or 'nothing'}, expected {top_supply}")
    check.rule("supply pins", failures, f"supply pins on {top_supply} only")


def check_chains(check, report):
    chains = report["chains"]
    failures = []
    if len(chains) != CHAINS:
        failures.append(f"{len(chains)} chains, target {CHAINS}")
    lengths = []
    for number, chain in enumerate(chains):
        label = chain["scan_in"]
        if chain["fanout"] != 1 or chain["scan_out"] != f"scan_out[{bit_index(label)}]":
            failures.append(f"{label} does not reach its scan output (ends at '{chain['scan_out']}')")
        runs = chain["runs"]
        flops = sum(run["count"] for run in runs if run["kind"] == "flop")
        lengths.append(flops)
        previous = None
        for position, run in enumerate(runs):
            if run["kind"] == "lockup":
                if previous is None or previous["kind"] != "flop" or previous["root"] != run["root"]:
                    failures.append(f"{label}: lockup latch not on the launching clock ({run['root']})")
            elif (previous is not None and previous["kind"] == "flop" and previous["root"] != run["root"]
                  and run["root"] not in report["divider_roots"]):
                # The counter is clocked at the root, ahead of every tree, so a step into it is hold-safe.
                failures.append(f"{label}: clock changes from {previous['root']} to {run['root']} without a lockup latch")
            if run["kind"] == "flop" and run["root"] in report["divider_roots"]:
                following = runs[position + 1] if position + 1 < len(runs) else None
                if following is None or following["kind"] != "lockup":
                    failures.append(f"{label}: divider counter flops not followed by a lockup latch")
            previous = run
        if runs and (runs[0]["root"] in report["divider_roots"] or runs[-1]["root"] in report["divider_roots"]):
            failures.append(f"{label}: divider counter flop next to a scan port")
        if chain["last_is_capture"]:
            failures.append(f"{label} ends on {chain['last_flop']}, which captures a port or another clock")
    if lengths and max(lengths) - min(lengths) > 1:
        failures.append(f"chain lengths from {min(lengths)} to {max(lengths)}")
    if sum(lengths) != report["scan_flops"]:
        failures.append(f"chains hold {sum(lengths)} of {report['scan_flops']} scan flops")
    if report["plain_flops"]:
        failures.append(f"{report['plain_flops']} flops without scan")
    spread = f"{min(lengths)} to {max(lengths)} flops" if lengths else "no flops"
    check.rule("scan chains", failures, f"{len(chains)} chains of {spread}")


def check_routing(check, report, limits):
    routing = report["routing"]
    top = layer_level(limits["routing"]["top_layer"])
    top_supply = layer_level(limits["routing"]["top_supply_layer"])
    failures = []
    for key in ("max_routing_layer", "top_signal_wire_layer"):
        level = layer_level(routing[key])
        if routing[key] and (level is None or level > top):
            failures.append(f"{key} {routing[key]}")
    if not routing["max_routing_layer"]:
        failures.append("the database holds no routing layer range")
    if layer_level(routing["min_routing_layer"]) is None:
        failures.append(f"min_routing_layer '{routing['min_routing_layer']}'")
    for layer in routing["supply_wire_layers"]:
        level = layer_level(layer)
        if level is None or level > top_supply:
            failures.append(f"supply wires on {layer}")
    if limits["routing"]["top_supply_layer"] not in routing["supply_wire_layers"]:
        failures.append(f"no supply straps on {limits['routing']['top_supply_layer']}")
    check.rule("routing layers", failures,
               f"signals {routing['min_routing_layer']} to {routing['max_routing_layer']}, "
               f"supply up to {max(routing['supply_wire_layers'], key=lambda l: layer_level(l) or 0, default='none')}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", type=Path)
    parser.add_argument("--global-placement", action="store_true",
                        help="the database is not legalized yet: cells inside macro halos are not counted")
    arguments = parser.parse_args()
    check = Check()
    try:
        report = json.loads(arguments.report.read_text())
        limits = tomllib.loads(LIMITS.read_text())
        for step in (lambda: check_settings(check, report, limits),
                     lambda: check_outline(check, report),
                     lambda: check_utilization(check, report),
                     lambda: check_macros(check, report, not arguments.global_placement),
                     lambda: check_ports(check, report, limits),
                     lambda: check_chains(check, report),
                     lambda: check_routing(check, report, limits)):
            step()
    except (OSError, ValueError, KeyError, TypeError, IndexError) as error:
        check.rule("report", [f"cannot be read: {type(error).__name__} {error}"])

    missed = 0
    for name, failures, detail in check.results:
        if failures:
            missed += 1
            print(f"FAIL  {name}: {detail}")
            for failure in failures[:20]:
                print(f"        {failure}")
            if len(failures) > 20:
                print(f"        ... {len(failures) - 20} more")
        else:
            print(f"ok    {name}: {detail}")
    print(f"floorplan rules: {len(check.results) - missed} met, {missed} missed")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
