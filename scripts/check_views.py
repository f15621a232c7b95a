#!/usr/bin/env python3
# ===========================================================================
# check_views.py : pass or fail of the hand-off views
# ===========================================================================

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import PIN_SIDES, TOP_ROUTING_LAYER  # noqa: E402

# ---------------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------------

# The platform places pins on the horizontal layer M4 on the west and east edges, on M5 on the others.
PIN_LAYERS = {"west": "M4", "east": "M4", "north": "M5", "south": "M5"}
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
SUPPLY_LAYER = "M9"
MODES = ["func", "shift"]
MEMORY_CELLS = re.compile(r"^fake(ram|regfile)_")

# An input delay written as a number must time exactly as the block's own. An output loses the timer's
# credit for the clock path that its register shares with the reference register, which is at most the
# derate spread (5% early and 5% late) of the longest clock path in that mode and corner, as the block's
# read-back reports it. In functional mode that is under 45 ps; in shift mode, where the delay chains
# lengthen the trees, it reached 63.4 ps at SS (run 49).
INPUT_TOLERANCE_PS = 0.05
OUTPUT_CREDIT_SHARE = 0.10

# The model, derated at the top as every cell is, against the block's own timing at its ports; what is left
# comes from reading the model's tables between their points.
MODEL_TOLERANCE_PS = 2.0

INTERFACES = ["rx_", "ho_", "axi_", "cfg_"]
PORT_CORNERS = ["ss", "ff"]
PORT_FIGURES = ["setup", "hold", "clock_to_output", "min_clock_to_output"]


class Result:
    def __init__(self):
        self.failures = []
        self.lines = []

    def fail(self, text):
        if text not in self.failures:
            self.failures.append(text)

    def note(self, text):
        self.lines.append(text)


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    return int(match.group(1)) if match else 99


def planned_side(name):
    return next((side for pattern, side in PIN_SIDES if re.match(pattern, name)), None)


# ---------------------------------------------------------------------------
# Readers
# ---------------------------------------------------------------------------

def netlist_ports(path):
    """Bit-level ports of the netlist's module header, with their direction."""
    ports = {}
    with open(path) as stream:
        for line in stream:
            match = re.match(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", line)
            if match:
                direction, high, low, name = match.groups()
                if high is None:
                    ports[name] = direction
                else:
                    for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        ports[f"{name}[{bit}]"] = direction
            elif ports:
                break
    return ports


def read_views_report(path):
    report = {"lef_cell": None, "lef_pins": {}, "lib_cell": None, "lib_pins": {}, "stub": None}
    for line in path.read_text().splitlines():
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "lef_cell":
            report["lef_cell"] = (fields[2], float(fields[3]), float(fields[4]))
        elif fields[0] == "lef_pin":
            name, use, direction, layer, side = fields[1:6]
            pin = report["lef_pins"].setdefault(name, {"use": use, "direction": direction, "shapes": []})
            pin["shapes"].append((layer, side, [float(value) for value in fields[6:10]]))
        elif fields[0] == "lib_cell":
            report["lib_cell"] = (fields[1], fields[2])
        elif fields[0] == "lib_pin":
            report["lib_pins"][fields[1]] = fields[2]
        elif fields[0] == "stub_instance":
            report["stub"] = (fields[2], int(fields[3]))
    return report


def read_constraints_report(path):
    values = {"slack": {}}
    for line in path.read_text().splitlines():
        fields = line.split()
        if not fields or fields[0] == "unmatched":
            continue
        if fields[0] == "slack":
            prefix, direction, delay, value = fields[1:5]
            values["slack"][(prefix, direction, delay)] = None if value == "none" else float(value)
        elif fields[0] != "read_error":
            values[fields[0]] = float(fields[1])
    return values


def read_port_timing(path):
    figures = {}
    for line in path.read_text().splitlines():
        fields = line.split()
        if len(fields) == 3:
            figures[(fields[0], fields[1])] = None if fields[2] == "none" else float(fields[2])
    return figures


# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

def check_abstract(report, ports, result):
    kind, width, height = report["lef_cell"] or (None, 0.0, 0.0)
    if kind != "BLOCK":
        result.fail(f"abstract: cell class {kind}, wanted BLOCK")

    signal_pins = {name: pin for name, pin in report["lef_pins"].items() if name not in SUPPLIES}
    for name in sorted(set(ports) - set(signal_pins)):
        result.fail(f"abstract: no pin {name}")
    for name in sorted(set(signal_pins) - set(ports)):
        result.fail(f"abstract: pin {name} is no port of the netlist")

    for name, pin in sorted(signal_pins.items()):
        if name in ports and pin["direction"].lower() != ports[name]:
            result.fail(f"abstract: {name} is {pin['direction']}, the netlist says {ports[name]}")
        wanted = planned_side(name)
        for layer, side, _ in pin["shapes"]:
            if side != wanted:
                result.fail(f"abstract: {name} on the {side} side, planned {wanted}")
            if wanted in PIN_LAYERS and layer != PIN_LAYERS[wanted]:
                result.fail(f"abstract: {name} on {layer}, planned {PIN_LAYERS[wanted]}")
            if layer_number(layer) > layer_number(TOP_ROUTING_LAYER):
                result.fail(f"abstract: {name} on {layer}, above {TOP_ROUTING_LAYER}")

    for name, use in SUPPLIES.items():
        pin = report["lef_pins"].get(name)
        if pin is None:
            result.fail(f"abstract: no supply pin {name}")
            continue
        if pin["use"] != use:
            result.fail(f"abstract: {name} has use {pin['use']}, wanted {use}")
        layers = sorted({layer for layer, _, _ in pin["shapes"]})
        if layers != [SUPPLY_LAYER]:
            result.fail(f"abstract: {name} on {', '.join(layers)}, wanted {SUPPLY_LAYER} only")
    return width, height


def check_timing_view(report, ports, corner, design, result):
    library, cell = report["lib_cell"] or (None, None)
    if library != f"{design}_{corner}" or cell != design:
        result.fail(f"timing view {corner}: library {library} cell {cell}, wanted {design}_{corner} {design}")
    pins = report["lib_pins"]
    for name in sorted(set(ports) - set(pins)):
        result.fail(f"timing view {corner}: no pin {name}")
    for name in sorted(set(pins) - set(ports)):
        result.fail(f"timing view {corner}: pin {name} is no port of the netlist")
    for name in sorted(set(pins) & set(ports)):
        if pins[name] != ports[name]:
            result.fail(f"timing view {corner}: {name} is {pins[name]}, the netlist says {ports[name]}")
    if report["stub"] != (design, len(ports)):
        result.fail(f"timing view {corner}: stub instance {report['stub']}, wanted {design} with {len(ports)} pins")


def check_sdc_text(path, result):
    for number, line in enumerate(path.read_text().splitlines(), 1):
        code = line.split("#", 1)[0]
        if re.match(r"^\s*source\b", code) or "/opt/" in code:
            result.fail(f"{path.name}:{number}: reads a file of this machine")
        if "-reference_pin" in code or "mean_arrival" in code:
            result.fail(f"{path.name}:{number}: port delay not resolved to a number")


def check_readback(written, block, name, result):
    for key in ("unmatched_count", "read_errors", "unannotated_loaded_drivers", "partially_annotated_drivers"):
        for label, values in (("written", written), ("block", block)):
            if key not in values:
                result.fail(f"{name}: {label} report has no {key}")
            elif values[key] != 0:
                result.fail(f"{name}: {label} constraints give {key} {values[key]:g}")
    if written.get("unconstrained_endpoints") != block.get("unconstrained_endpoints"):
        result.fail(f"{name}: {written.get('unconstrained_endpoints')} unconstrained endpoints, "
                    f"the block's own constraints leave {block.get('unconstrained_endpoints')}")

    if "longest_clock_arrival" not in block:
        result.fail(f"{name}: block report has no longest_clock_arrival")
        credit = 0.0
    else:
        credit = OUTPUT_CREDIT_SHARE * block["longest_clock_arrival"]
    rows = []
    for key in sorted(set(written["slack"]) | set(block["slack"])):
        prefix, direction, delay = key
        mine = written["slack"].get(key, "missing")
        theirs = block["slack"].get(key, "missing")
        if mine is None and theirs is None:
            continue
        if not isinstance(mine, float) or not isinstance(theirs, float):
            result.fail(f"{name}: {prefix} {direction} {delay}: written {mine}, block {theirs}")
            continue
        difference = mine - theirs
        rows.append((prefix, direction, delay, theirs, mine, difference))
        if direction == "input" and abs(difference) > INPUT_TOLERANCE_PS:
            result.fail(f"{name}: {prefix} input {delay} slack {mine:.2f}, the block's own {theirs:.2f}")
        if direction == "output" and not -credit <= difference <= INPUT_TOLERANCE_PS:
            result.fail(f"{name}: {prefix} output {delay} slack {mine:.2f}, the block's own {theirs:.2f}, "
                        f"beyond the credit of {credit:.1f} ps")
    return rows


def check_gds(path, design, width, height, result):
    try:
        import klayout.db as kdb
    except ImportError as error:
        result.fail(f"layout: KLayout's Python module cannot be loaded ({error})")
        return
    layout = kdb.Layout()
    layout.read(str(path))
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [design]:
        result.fail(f"layout: top cells {tops}, wanted [{design}]")
        return
    top = layout.top_cells()[0]
    box = top.bbox().to_dtype(layout.dbu)
    if abs(box.width() - width) > 0.001 or abs(box.height() - height) > 0.001:
        result.fail(f"layout: {box.width():.3f} x {box.height():.3f} um, the abstract {width:.3f} x {height:.3f}")
    empty = {}
    for instance in top.each_inst():
        if instance.cell.is_empty():
            empty[instance.cell.name] = empty.get(instance.cell.name, 0) + 1
    for name in sorted(empty):
        if not MEMORY_CELLS.match(name):
            result.fail(f"layout: cell {name} is empty")
    listing = ", ".join(f"{count} {name}" for name, count in sorted(empty.items()))
    result.note(f"layout: top cell {design}, {box.width():.3f} x {box.height():.3f} um; empty cells: {listing}")


def spef_nets(path, design, result):
    nets = 0
    named = False
    with open(path) as stream:
        for line in stream:
            if line.startswith("*D_NET"):
                nets += 1
            elif line.startswith("*DESIGN "):
                named = f'"{design}"' in line
    if not named:
        result.fail(f"{path.name}: design is not {design}")
    return nets


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Judge the hand-off views and their read-back reports.")
    parser.add_argument("--views", required=True, type=Path)
    parser.add_argument("--check", required=True, type=Path)
    parser.add_argument("--design", default="pwe")
    parser.add_argument("--corners", nargs="+", default=["ss", "tt", "ff"])
    parser.add_argument("--report", type=Path)
    args = parser.parse_args()

    result = Result()
    design = args.design
    views = args.views
    wanted = [f"{design}.lef", f"{design}.gds", f"{design}.v"]
    for corner in args.corners:
        wanted += [f"{design}_{corner}.lib", f"{design}_{corner}.spef"]
        wanted += [f"{design}_{mode}_{corner}.sdc" for mode in MODES]
    result.note("views:")
    for name in wanted:
        path = views / name
        if not path.is_file() or path.stat().st_size == 0:
            result.fail(f"view {name} is missing or empty")
        else:
            result.note(f"  {name:<24} {path.stat().st_size / 1e6:10.2f} MB")
    if result.failures:
        finish(result, args.report)

    ports = netlist_ports(views / f"{design}.v")
    result.note(f"netlist: {len(ports)} port bits")

    width = height = 0.0
    for index, corner in enumerate(args.corners):
        path = args.check / f"views_{corner}.txt"
        if not path.is_file():
            result.fail(f"no read-back report {path.name}")
            continue
        report = read_views_report(path)
        width, height = check_abstract(report, ports, result)
        check_timing_view(report, ports, corner, design, result)
        if index == 0:
            sides = {}
            for name, pin in report["lef_pins"].items():
                for layer, side, box in pin["shapes"]:
                    sides.setdefault((side, layer), []).append(name)
            result.note(f"abstract: {width:.3f} x {height:.3f} um; pins by side and layer:")
            for (side, layer), names in sorted(sides.items()):
                result.note(f"  {side:<7} {layer:<3} {len(names):4d}")

    check_gds(views / f"{design}.gds", design, width, height, result)

    counts = {corner: spef_nets(views / f"{design}_{corner}.spef", design, result) for corner in args.corners}
    if len(set(counts.values())) != 1:
        result.fail(f"parasitics: net counts differ by corner: {counts}")
    result.note("parasitics: " + ", ".join(f"{corner} {count} nets" for corner, count in counts.items()))

    for mode in MODES:
        for corner in args.corners:
            name = f"{mode}/{corner}"
            check_sdc_text(views / f"{design}_{mode}_{corner}.sdc", result)
            written_path = args.check / f"written_{mode}_{corner}.txt"
            block_path = args.check / f"block_{mode}_{corner}.txt"
            if not written_path.is_file() or not block_path.is_file():
                result.fail(f"{name}: a read-back report is missing")
                continue
            written = read_constraints_report(written_path)
            block = read_constraints_report(block_path)
            rows = check_readback(written, block, name, result)
            result.note(f"constraints {name}: unmatched {written.get('unmatched_count', 0):g}, "
                        f"unconstrained {written.get('unconstrained_endpoints', 0):g}; worst setup and hold "
                        f"{block.get('worst_setup')} {block.get('worst_hold')} with the block's own, "
                        f"{written.get('worst_setup')} {written.get('worst_hold')} written; "
                        f"slack of the block's own and the written file, ps:")
            for prefix, direction, delay, theirs, mine, difference in rows:
                result.note(f"  {prefix:<9} {direction:<6} {delay:<3} {theirs:10.2f} {mine:10.2f} {difference:8.2f}")

    result.note("port timing, ps: corner, interface, figure, block, model, model derated, "
                "model less block, derated model less block")
    for corner in PORT_CORNERS:
        paths = [args.check / f"port_timing_{kind}.txt" for kind in
                 (f"block_{corner}", f"model_{corner}", f"model_{corner}_derated")]
        missing = [path.name for path in paths if not path.is_file()]
        if missing:
            result.fail(f"port timing: no {', '.join(missing)}")
            continue
        block, model, derated = (read_port_timing(path) for path in paths)
        for prefix in INTERFACES:
            for figure in PORT_FIGURES:
                key = (figure, prefix)
                if key not in block and key not in model:
                    continue
                values = [table.get(key) for table in (block, model, derated)]
                if not all(isinstance(value, float) for value in values):
                    result.fail(f"port timing {corner}: {prefix} {figure}: block, model, derated {values}")
                    continue
                mine, theirs, derated_value = values[1], values[0], values[2]
                if abs(derated_value - theirs) > MODEL_TOLERANCE_PS:
                    result.fail(f"port timing {corner}: {prefix} {figure}: derated model {derated_value:.1f}, "
                                f"block {theirs:.1f}")
                result.note(f"  {corner} {prefix:<5} {figure:<20} {theirs:8.1f} {mine:8.1f} {derated_value:8.1f} "
                            f"{mine - theirs:8.1f} {derated_value - theirs:8.1f}")

    finish(result, args.report)


def finish(result, report_path):
    lines = list(result.lines)
    lines += [f"FAIL: {text}" for text in result.failures]
    lines.append(f"views_check: {'FAIL' if result.failures else 'PASS'} ({len(result.failures)} failures)")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if report_path:
        report_path.write_text(text)
    sys.exit(1 if result.failures else 0)


if __name__ == "__main__":
    main()
