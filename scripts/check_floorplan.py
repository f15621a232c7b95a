#!/usr/bin/env python3
# ===========================================================================
# check_floorplan.py : placed layout against the floorplan and scan targets
# ===========================================================================

import argparse
import json
import re
import sys
from pathlib import Path

# ---------------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------------

UTILIZATION = 0.63
UTILIZATION_TOLERANCE = 0.01
ASPECT = 1.5
ASPECT_TOLERANCE = 0.01
TOP_ROUTING_LAYER = "M7"
LEGAL_ORIENTATIONS = {"N", "S", "FN", "FS"}
DEF_ORIENTATION = {"R0": "N", "R180": "S", "MY": "FN", "MX": "FS"}

PIN_SIDES = [
    (r"^(rx_|clk_rx$|rst_rx_n$)", "west"),
    (r"^(ho_|clk_dmd$|rst_dmd_n$)", "east"),
    (r"^(axi_|cfg_|clk_core$|rst_core_n$|rst_cfg_n$)", "north"),
    (r"^(scan_|clk_scan$)", "south"),
]

PLAIN_FLOP = re.compile(r"^DFF(H|L)QNx\d_")
RESET_FLOP = re.compile(r"^DFFASRHQNx\d_")
SYNCHRONIZER = re.compile(r"sync_stage[12]|release_stage[12]")
SPARE = re.compile(r"^spare_")
CHAINS = 12
CHAIN_SPREAD = 0.10


# ---------------------------------------------------------------------------
# Readers
# ---------------------------------------------------------------------------

def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    components = []
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          entry, re.S)
        if match:
            name, master, status, x, y, orientation = match.groups()
            components.append({"name": name, "master": master, "status": status,
                               "x": float(x) / units, "y": float(y) / units, "orientation": orientation})
        elif re.search(r"-\s+\S+\s+\S+", entry):
            components.append({"name": entry.split()[1], "master": entry.split()[2], "status": "UNPLACED"})

    pins = []
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    for entry in (section.group(1).split(";") if section else []):
        name = re.search(r"-\s+(\S+)", entry)
        if not name or "USE POWER" in entry or "USE GROUND" in entry:
            continue
        layer = re.search(r"LAYER\s+(\S+)", entry)
        place = re.search(r"(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        pins.append({"name": name.group(1).replace("\\", ""),
                     "layer": layer.group(1) if layer else None,
                     "x": float(place.group(2)) / units if place else None,
                     "y": float(place.group(3)) / units if place else None})
    return die, components, pins


def read_chain_lengths(path):
    lengths = []
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^(\d+)\s+(\d+)\s+(\d+)\s+(\d+)\s+(yes|no)\s", line)
        if match:
            lengths.append(int(match.group(2)))
    return lengths


def read_make_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

def layer_number(name):
    match = re.match(r"^M(\d+)$", name or "")
    return int(match.group(1)) if match else 0


def check(args):
    errors = []
    figures = {}
    floorplan = json.loads(Path(args.floorplan).read_text())
    sizes = read_lef_sizes(args.lef)
    die, components, pins = read_def(args.def_file)
    settings = read_make_settings(args.config)

    margin = floorplan["die_margin"]
    core_width = floorplan["core_width"]
    core_height = floorplan["core_height"]
    core = (die[0] + margin, die[1] + margin, die[0] + margin + core_width, die[1] + margin + core_height)
    if abs((die[2] - die[0]) - (core_width + 2 * margin)) > 1e-3 or abs((die[3] - die[1]) - (core_height + 2 * margin)) > 1e-3:
        errors.append(f"die {die} does not match the floorplan's core {core_width} x {core_height} and margin {margin}")

    # Outline and starting utilization
    aspect = core_width / core_height
    figures["aspect"] = round(aspect, 4)
    if abs(aspect - ASPECT) > ASPECT_TOLERANCE * ASPECT:
        errors.append(f"core aspect {aspect:.3f}, target {ASPECT}")
    start = (floorplan["cell_area"] + floorplan["macro_area"]) / (core_width * core_height)
    figures["starting_utilization"] = round(start, 4)
    if abs(start - UTILIZATION) > UTILIZATION_TOLERANCE:
        errors.append(f"starting utilization {start:.3f}, target {UTILIZATION}")

    # Placed utilization, every instance placed
    macros = [c for c in components if c["master"] in floorplan["sizes"]]
    cells = [c for c in components if c["master"] not in floorplan["sizes"]]
    unplaced = [c["name"] for c in components if c["status"] == "UNPLACED"]
    if unplaced:
        errors.append(f"{len(unplaced)} instances unplaced, such as {unplaced[0]}")
    unknown = sorted({c["master"] for c in components if c["master"] not in sizes})
    if unknown:
        errors.append(f"no LEF size for {', '.join(unknown[:5])}")
    cell_area = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in cells if c["master"] in sizes)
    macro_area = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in macros)
    figures["placed_utilization"] = round((cell_area + macro_area) / (core_width * core_height), 4)
    figures["placed_cells"] = len(cells)

    # Macros: each in one slot of its master, in that slot's orientation
    slots = [dict(slot, group=group) for group, group_slots in floorplan["slots"].items() for slot in group_slots]
    taken = set()
    for macro in macros:
        if macro["status"] == "UNPLACED":
            continue
        if macro["orientation"] not in LEGAL_ORIENTATIONS:
            errors.append(f"{macro['name']}: orientation {macro['orientation']} turns its M4 pins")
        match = None
        for index, slot in enumerate(slots):
            if (slot["master"] == macro["master"] and index not in taken
                    and abs(core[0] + slot["x"] - macro["x"]) < 0.06 and abs(core[1] + slot["y"] - macro["y"]) < 0.06):
                match = index
                break
        if match is None:
            errors.append(f"{macro['name']}: at ({macro['x']}, {macro['y']}), in no slot of {macro['master']}")
            continue
        taken.add(match)
        wanted = DEF_ORIENTATION[slots[match]["orientation"]]
        if macro["orientation"] != wanted:
            errors.append(f"{macro['name']}: orientation {macro['orientation']}, its slot wants {wanted}")
        if macro["status"] not in ("FIXED", "FIRM"):
            errors.append(f"{macro['name']}: status {macro['status']}, not fixed")
    if len(taken) != len(slots):
        errors.append(f"{len(slots) - len(taken)} macro slots left empty")
    figures["macros"] = len(macros)

    # Keep-outs: no standard cell inside a macro's halo
    halo = floorplan["halo"]
    boxes = []
    for macro in macros:
        if macro["status"] == "UNPLACED":
            continue
        width, height = sizes[macro["master"]]
        boxes.append((macro["name"], macro["x"] - halo, macro["y"] - halo,
                      macro["x"] + width + halo, macro["y"] + height + halo))
    intrusions = 0
    for cell in cells:
        if cell["status"] == "UNPLACED" or cell["master"] not in sizes:
            continue
        width, height = sizes[cell["master"]]
        x0, y0 = cell["x"], cell["y"]
        for name, bx0, by0, bx1, by1 in boxes:
            if x0 < bx1 - 1e-3 and x0 + width > bx0 + 1e-3 and y0 < by1 - 1e-3 and y0 + height > by0 + 1e-3:
                intrusions += 1
                if intrusions <= 5:
                    errors.append(f"{cell['name']} lies inside the keep-out of {name}")
                break
    if intrusions > 5:
        errors.append(f"{intrusions} cells in all lie inside macro keep-outs")

    # Pin sides and layers
    for pin in pins:
        side_wanted = next((side for pattern, side in PIN_SIDES if re.match(pattern, pin["name"])), None)
        if side_wanted is None:
            errors.append(f"pin {pin['name']} has no side in the floorplan")
            continue
        if pin["x"] is None:
            errors.append(f"pin {pin['name']} is not placed")
            continue
        distances = {"west": pin["x"] - die[0], "east": die[2] - pin["x"],
                     "south": pin["y"] - die[1], "north": die[3] - pin["y"]}
        side = min(distances, key=distances.get)
        if side != side_wanted:
            errors.append(f"pin {pin['name']} is on the {side} side, wanted {side_wanted}")
        if layer_number(pin["layer"]) > layer_number(TOP_ROUTING_LAYER):
            errors.append(f"pin {pin['name']} on {pin['layer']}, above {TOP_ROUTING_LAYER}")
    figures["pins"] = len(pins)

    # Routing layers of the flow
    top = settings.get("MAX_ROUTING_LAYER")
    if top != TOP_ROUTING_LAYER:
        errors.append(f"MAX_ROUTING_LAYER is {top}, the signal routing ends at {TOP_ROUTING_LAYER}")

    # Scan: every flop but the synchronizer stages and the spares is a scan flop or stands behind a scan mux
    names = {c["name"] for c in cells}
    spares = [c for c in cells if SPARE.match(c["name"])]
    figures["spare_cells"] = len(spares)
    figures["spare_flops"] = sum(1 for c in spares if PLAIN_FLOP.match(c["master"]) or RESET_FLOP.match(c["master"]))
    functional = [c for c in cells if not SPARE.match(c["name"]) and not SYNCHRONIZER.search(c["name"])]
    plain = [c["name"] for c in functional if PLAIN_FLOP.match(c["master"])]
    plain += [c["name"] for c in functional if RESET_FLOP.match(c["master"]) and c["name"] + "_scan_mux" not in names]
    if plain:
        errors.append(f"{len(plain)} flops without scan, such as {plain[0]}")
    scanned = sum(1 for c in cells if c["master"].startswith("SDF"))
    scanned += sum(1 for c in cells if RESET_FLOP.match(c["master"]) and c["name"] + "_scan_mux" in names)
    figures["scan_flops"] = scanned
    figures["scan_muxed_flops"] = sum(1 for c in cells if c["name"].endswith("_scan_mux"))

    # Chains: twelve, within the spread, holding every scan flop
    lengths = read_chain_lengths(args.chains)
    if len(lengths) != CHAINS:
        errors.append(f"{len(lengths)} scan chains in {args.chains}, wanted {CHAINS}")
    if lengths:
        spread = (max(lengths) - min(lengths)) / (sum(lengths) / len(lengths))
        figures["chain_spread"] = round(spread, 4)
        if spread > CHAIN_SPREAD:
            errors.append(f"scan chains {min(lengths)} to {max(lengths)} flops, over {CHAIN_SPREAD:.0%} apart")
        if sum(lengths) != scanned:
            errors.append(f"scan chains hold {sum(lengths)} flops, the layout has {scanned} scan flops")
    return errors, figures


def main():
    parser = argparse.ArgumentParser(description="placed layout against the floorplan and scan targets")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    errors, figures = check(args)
    for name, value in figures.items():
        print(f"{name:24s} {value}")
    for error in errors:
        print(f"FAIL {error}")
    print("check_floorplan: " + ("FAIL" if errors else "PASS"))
    sys.exit(1 if errors else 0)


if __name__ == "__main__":
    main()
