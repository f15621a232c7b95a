#!/usr/bin/env python3
# ===========================================================================
# floorplan.py : outline, macro slots and pin sides of pwe
# ===========================================================================

import argparse
import json
import math
import re
import sys
from pathlib import Path

# ---------------------------------------------------------------------------
# Grids and margins (um)
# ---------------------------------------------------------------------------

MANUFACTURING_GRID = 0.001
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
DIE_MARGIN = 2.16
CHANNEL = 8.0
HALO = 1.08
HANDOFF_COLUMN = 10.8
TRACK_PITCH = 0.048
ABUTMENT_GAP = 0.216
LEGAL_ORIENTATIONS = ("R0", "MX", "MY", "R180")

# Orientations that put the pin edge (west in the LEF) on either side.
PINS_WEST = {"south": "R0", "north": "MX"}
PINS_EAST = {"south": "MY", "north": "R180"}


def snap(value, grid):
    return round(math.floor(value / grid + 1e-9) * grid, 3)


def snap_up(value, grid):
    return round(math.ceil(value / grid - 1e-9) * grid, 3)


# The macro placer moves a macro onto the site grid in x and its pins onto the M4 tracks in y, by up to half a
# track. Slots are put on those grids beforehand, and macros that stand back to back or stacked keep a gap of
# four sites, so that the move can never make two of them overlap or push one out of the core.
def slot_x(value):
    return snap_up(value, SITE_WIDTH)


def slot_y(value, from_top=False):
    if from_top:
        return snap(value - TRACK_PITCH / 2, TRACK_PITCH)
    return snap_up(value, TRACK_PITCH)


def on_grid(value, grid=MANUFACTURING_GRID):
    return abs(value / grid - round(value / grid)) < 1e-6


# ---------------------------------------------------------------------------
# Inputs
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


def read_instances(netlist, masters):
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(")
    instances = []
    for line in Path(netlist).read_text().splitlines():
        match = pattern.match(line)
        if match and match.group(1) in masters:
            name = match.group(2)
            instances.append((match.group(1), name[1:] if name.startswith("\\") else name))
    return instances


# ---------------------------------------------------------------------------
# Macro groups
# ---------------------------------------------------------------------------

# Each group is found by master and instance name, as in the flow. The database escapes brackets in
# flattened names, the netlist does not.
GROUPS = [
    ("ring", ["fakeram_256x128"], r"^u_ring[./]"),
    ("lane0", ["fakeregfile_128x64", "fakeregfile_64x64"], r"^g_lane\\?\[0\\?\][./]"),
    ("lane1", ["fakeregfile_128x64", "fakeregfile_64x64"], r"^g_lane\\?\[1\\?\][./]"),
    ("cestore", ["fakeram_256x64"], r"^u_cestore[./]"),
]


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def paired_columns(x0, width, count, first_pins):
    """Columns of back-to-back pairs whose pin edges face shared channels."""
    columns = []
    x = x0
    pins = first_pins
    for index in range(count):
        x = slot_x(x)
        columns.append((x, pins))
        x += width
        x += CHANNEL if pins == "east" else ABUTMENT_GAP
        pins = "west" if pins == "east" else "east"
    return columns, x


def plan(args):
    sizes = read_lef_sizes(args.lef)
    macro_masters = sorted({master for _, masters, _ in GROUPS for master in masters})
    for master in macro_masters:
        if master not in sizes:
            sys.exit(f"floorplan: no LEF size for {master}")

    instances = read_instances(args.netlist, set(sizes))
    macro_area = 0.0
    cell_area = 0.0
    for master, _ in instances:
        width, height = sizes[master]
        if master in macro_masters:
            macro_area += width * height
        else:
            cell_area += width * height
    if args.cell_area:
        cell_area = args.cell_area

    # Outline from the utilization, 3:2, rounded down to whole sites and rows.
    core_area = (macro_area + cell_area) / args.utilization
    core_width = snap(math.sqrt(core_area * args.aspect), SITE_WIDTH)
    core_height = snap(core_width / args.aspect, ROW_HEIGHT)
    ring_w, ring_h = sizes["fakeram_256x128"]
    rf_w, rf_h = sizes["fakeregfile_128x64"]
    short_w, short_h = sizes["fakeregfile_64x64"]
    ce_w, ce_h = sizes["fakeram_256x64"]

    slots = {name: [] for name, _, _ in GROUPS}

    def add(group, master, x, y, orientation):
        slots[group].append({"master": master, "x": round(x, 3), "y": round(y, 3), "orientation": orientation})

    # Ring: two rows of nine, flush with the south and north edges. The single macro at the west edge faces
    # east; the rest stand in back-to-back pairs.
    columns, ring_east = paired_columns(0.0, ring_w, 9, "east")
    for row, y in (("south", 0.0), ("north", slot_y(core_height - ring_h, True))):
        for x, pins in columns:
            add("ring", "fakeram_256x128", x, y, (PINS_EAST if pins == "east" else PINS_WEST)[row])

    # Channel store: three stacks of four next to the hand-off column at the east edge, centred on the band.
    ce_pitch = slot_y(ce_h + ABUTMENT_GAP)
    ce_width = 3 * ce_w + ABUTMENT_GAP + CHANNEL
    ce_x = snap(core_width - HANDOFF_COLUMN - ce_width, SITE_WIDTH)
    ce_y = slot_y((core_height - 3 * ce_pitch - ce_h) / 2)
    stacks = ((0.0, "west"), (ce_w + ABUTMENT_GAP, "east"), (2 * ce_w + ABUTMENT_GAP + CHANNEL, "west"))
    for stack, (dx, pins) in enumerate(stacks):
        for level in range(4):
            row = "south" if level < 2 else "north"
            add("cestore", "fakeram_256x64", slot_x(ce_x + dx), ce_y + level * ce_pitch,
                (PINS_EAST if pins == "east" else PINS_WEST)[row])

    # Register files: each lane in two rows of four, lane 0 at the north-east and lane 1 at the south-east,
    # west of the channel store. The short 64x64 file sits in the inner row.
    rf_width = 4 * rf_w + 2 * ABUTMENT_GAP + CHANNEL
    rf_x = snap(ce_x - CHANNEL - rf_width, SITE_WIDTH)
    rf_columns, _ = paired_columns(rf_x, rf_w, 4, "west")
    # The router reaches a register file's pin column only from some sites: an east-facing file on a multiple
    # of four sites, a west-facing one on seven past a multiple of eight. East-facing files move east and
    # west-facing ones west, so back-to-back pairs never close up.
    def pin_site(x, pins):
        site = round(x / SITE_WIDTH)
        if pins == "west":
            site -= (site - 7) % 8
        else:
            site = math.ceil(site / 4) * 4
        return round(site * SITE_WIDTH, 3)

    rf_columns = [(pin_site(x, pins), pins) for x, pins in rf_columns]
    north_outer = slot_y(core_height - rf_h, True)
    for group, outer_y, inner_y, row in (
        ("lane0", north_outer, slot_y(north_outer - ABUTMENT_GAP - rf_h, True), "north"),
        ("lane1", 0.0, slot_y(rf_h + ABUTMENT_GAP), "south"),
    ):
        for level, y in enumerate((outer_y, inner_y)):
            for index, (x, pins) in enumerate(rf_columns):
                short = level == 1 and index == 3
                master = "fakeregfile_64x64" if short else "fakeregfile_128x64"
                if short and row == "north":
                    y = slot_y(north_outer - ABUTMENT_GAP - short_h, True)
                orientation = (PINS_EAST if pins == "east" else PINS_WEST)[row]
                add(group, master, x, y, orientation)

    present = {group for group, masters, pattern in GROUPS
               if any(master in masters and re.search(pattern, name) for master, name in instances)}
    for group in list(slots):
        if group not in present:
            slots[group] = []

    return {
        "core_width": core_width,
        "core_height": core_height,
        "die_margin": DIE_MARGIN,
        "utilization": args.utilization,
        "cell_area": round(cell_area, 1),
        "macro_area": round(macro_area, 1),
        "halo": HALO,
        "channel": CHANNEL,
        "ring_east": round(ring_east, 3),
        "slots": slots,
        "sizes": {master: sizes[master] for master in macro_masters},
        "instances": instances,
    }


# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

def check(floorplan):
    errors = []
    width = floorplan["core_width"]
    height = floorplan["core_height"]
    halo = floorplan["halo"]
    boxes = []
    for group, slots in floorplan["slots"].items():
        for index, slot in enumerate(slots):
            w, h = floorplan["sizes"][slot["master"]]
            box = (slot["x"], slot["y"], slot["x"] + w, slot["y"] + h)
            label = f"{group}[{index}] {slot['master']}"
            if slot["orientation"] not in LEGAL_ORIENTATIONS:
                errors.append(f"{label}: orientation {slot['orientation']} turns the pin layer")
            if not (on_grid(box[0]) and on_grid(box[1])):
                errors.append(f"{label}: origin {box[0]} {box[1]} is off the manufacturing grid")
            if box[0] < -1e-6 or box[1] < -1e-6 or box[2] > width + 1e-6 or box[3] > height + 1e-6:
                errors.append(f"{label}: {box} lies outside the core {width} x {height}")
            boxes.append((label, box))

    # Halos may touch where two macros stand back to back, never where a pin edge is.
    for first in range(len(boxes)):
        for second in range(first + 1, len(boxes)):
            (name_a, a), (name_b, b) = boxes[first], boxes[second]
            gap_x = max(b[0] - a[2], a[0] - b[2])
            gap_y = max(b[1] - a[3], a[1] - b[3])
            if gap_x < -1e-6 and gap_y < -1e-6:
                errors.append(f"{name_a} overlaps {name_b}")
            elif gap_y < -1e-6 and 1.0 < gap_x < 2 * halo:
                errors.append(f"{name_a} and {name_b} leave a channel of {gap_x:.2f} um, under two halos")

    # Every macro of the netlist has exactly one slot.
    for group, masters, pattern in GROUPS:
        found = sorted((name for master, name in floorplan["instances"]
                        if master in masters and re.search(pattern, name)), key=natural_key)
        if len(found) != len(floorplan["slots"][group]):
            errors.append(f"{group}: {len(found)} instances for {len(floorplan['slots'][group])} slots")
    placed = sum(len(slots) for slots in floorplan["slots"].values())
    macros = sum(1 for master, _ in floorplan["instances"] if master in floorplan["sizes"])
    if placed != macros:
        errors.append(f"{macros} macros in the netlist, {placed} slots")
    return errors


# ---------------------------------------------------------------------------
# Outputs
# ---------------------------------------------------------------------------

BANNER = "# " + "=" * 75


def write_outline(floorplan, path):
    margin = floorplan["die_margin"]
    width = floorplan["core_width"]
    height = floorplan["core_height"]
    lines = [
        BANNER, "# outline.mk : die and core written by floorplan.py", BANNER, "",
        f"export DIE_AREA  = 0 0 {width + 2 * margin:.3f} {height + 2 * margin:.3f}",
        f"export CORE_AREA = {margin:.3f} {margin:.3f} {width + margin:.3f} {height + margin:.3f}",
        f"export MACRO_ROWS_HALO_X = {floorplan['halo']}",
        f"export MACRO_ROWS_HALO_Y = {floorplan['halo']}",
        "",
    ]
    Path(path).write_text("\n".join(lines))


def write_macros(floorplan, path):
    margin = floorplan["die_margin"]
    lines = [BANNER, "# macros.tcl : macro slots written by floorplan.py", BANNER, ""]
    lines += ["set block [ord::get_db_block]", ""]
    for group, masters, pattern in GROUPS:
        slots = floorplan["slots"][group]
        lines.append(f"# {group}")
        # Names are taken master by master, in the order of the slots, each in dictionary order.
        lines.append("set names {}")
        lines.append(f"foreach master {{{' '.join(masters)}}} {{")
        lines.append("  set matched {}")
        lines.append("  foreach inst [$block getInsts] {")
        lines.append(f"    if {{[[$inst getMaster] getName] eq $master && [regexp {{{pattern}}} [$inst getName]]}} {{")
        lines.append("      lappend matched [$inst getName]")
        lines.append("    }")
        lines.append("  }")
        lines.append("  lappend names {*}[lsort -dictionary $matched]")
        lines.append("}")
        lines.append(f"if {{[llength $names] != {len(slots)}}} {{")
        lines.append(f"  error \"macros.tcl: {group} has [llength $names] macros for {len(slots)} slots\"")
        lines.append("}")
        lines.append("foreach name $names slot {")
        for slot in slots:
            lines.append(f"  {{{slot['x'] + margin:.3f} {slot['y'] + margin:.3f} {slot['orientation']} {slot['master']}}}")
        lines.append("} {")
        lines.append("  lassign $slot x y orientation master")
        lines.append("  if {[[[$block findInst $name] getMaster] getName] ne $master} {")
        lines.append("    error \"macros.tcl: $name is no $master\"")
        lines.append("  }")
        lines.append("  place_macro -macro_name $name -location [list $x $y] -orientation $orientation")
        lines.append("  [$block findInst $name] setPlacementStatus LOCKED")
        lines.append("}")
        lines.append("")
    Path(path).write_text("\n".join(lines))


PIN_SIDES = [
    ("left", ["rx_*", "clk_rx", "rst_rx_n"], "band"),
    ("right", ["ho_*", "clk_dmd", "rst_dmd_n"], "*"),
    ("top", ["axi_*", "cfg_*", "clk_core", "rst_core_n", "rst_cfg_n"], "*"),
    ("bottom", ["scan_*", "clk_scan"], "*"),
]


def write_pins(floorplan, path):
    margin = floorplan["die_margin"]
    ring_h = floorplan["sizes"]["fakeram_256x128"][1]
    band = f"{margin + ring_h:.3f}-{margin + floorplan['core_height'] - ring_h:.3f}"
    lines = [BANNER, "# pins.tcl : pin sides written by floorplan.py", BANNER, ""]
    for side, patterns, span in PIN_SIDES:
        region = f"{side}:{band if span == 'band' else '*'}"
        lines.append(f"set names [lmap port [get_ports {{{' '.join(patterns)}}}] {{get_name $port}}]")
        lines.append(f"set_io_pin_constraint -region {region} -pin_names $names")
    lines.append("")
    Path(path).write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--utilization", type=float, default=0.63)
    parser.add_argument("--aspect", type=float, default=1.5)
    parser.add_argument("--cell-area", type=float, default=0.0)
    args = parser.parse_args()

    floorplan = plan(args)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    errors = check(floorplan)
    summary = (f"core {floorplan['core_width']} x {floorplan['core_height']} um, cells {floorplan['cell_area']} um2, "
               f"macros {floorplan['macro_area']} um2, utilization {args.utilization:.2f}")
    print(f"floorplan: {summary}")
    if errors:
        for error in errors:
            print(f"floorplan: {error}", file=sys.stderr)
        sys.exit(1)

    record = {key: value for key, value in floorplan.items() if key != "instances"}
    (out / "floorplan.json").write_text(json.dumps(record, indent=1) + "\n")
    write_outline(floorplan, out / "outline.mk")
    write_macros(floorplan, out / "macros.tcl")
    write_pins(floorplan, out / "pins.tcl")


if __name__ == "__main__":
    main()
