#!/usr/bin/env python3
# ===========================================================================
# shift_proofs.py : proofs behind the shift-mode false paths
# ===========================================================================

import argparse
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

# ---------------------------------------------------------------------------
# Design facts
# ---------------------------------------------------------------------------

# Synchronizers whose first stages the shift constraints cut. u_clkctl.u_rst_core_request is not among them,
# because rst_core_n is timed into it on clk_scan.
SYNCHRONIZERS = [
    "u_capture.u_toggle_sync",
    "u_capture.u_arm_sync",
    "u_capture.u_rx_reset_sync",
    "u_clkctl.u_rst_cfg_request",
    "u_handoff.u_taken_sync",
    "u_handoff.u_status_sync",
    "u_handoff.u_write_sync",
    "u_handoff.u_core_ready_sync",
]
STAGE_NAME = re.compile(r"\.sync_stage([12])(\[\d+\])?\$")

MEMORY_ENABLES = {"fakeram": ["ce_in", "we_in"], "fakeregfile": ["wen_in", "ren_in"]}
MEMORY_CLOCKS = ["clk", "rclk", "wclk"]

# Every scan mux is traced to its flip-flop through the buffers that hold repair adds.
BUFFER_TYPE = re.compile(r"^(BUF|HB)")
SCAN_MUX_SUFFIX = "_scan_mux"

COMBINATIONAL_GATES = ["$_BUF_", "$_NOT_", "$_AND_", "$_NAND_", "$_OR_", "$_NOR_", "$_XOR_", "$_XNOR_",
                       "$_ANDNOT_", "$_ORNOT_", "$_MUX_", "$_NMUX_", "$_AOI3_", "$_OAI3_", "$_AOI4_",
                       "$_OAI4_"]
STATE_GATES = ["$_DFF*", "$_DLATCH*", "$_SR_*", "$_ALDFF*", "$_SDFF*"]


class ProofError(Exception):
    pass


def verilog_name(name):
    return "\\" + name + " "


def rtlil_name(name):
    return "\\" + name


def select_union(patterns):
    words = [patterns[0]]
    for pattern in patterns[1:]:
        words += [pattern, "%u"]
    return " ".join(words)


def read_list(path):
    return [line.strip() for line in Path(path).read_text().splitlines() if line.strip()]


def run_yosys(script, work, name, timeout):
    script_path = work / f"{name}.ys"
    script_path.write_text(script)
    log_path = work / f"{name}.log"
    start = time.time()
    try:
        result = subprocess.run(["yosys", "-q", "-l", str(log_path), "-s", str(script_path)],
                                stdout=subprocess.DEVNULL, stderr=subprocess.PIPE, text=True,
                                timeout=timeout, env=dict(os.environ, TMPDIR="/tmp"))
    except subprocess.TimeoutExpired:
        raise ProofError(f"{name}: no answer within {timeout} s")
    elapsed = time.time() - start
    log = log_path.read_text(errors="replace") if log_path.exists() else ""
    return result.returncode, log, elapsed, result.stderr


# ---------------------------------------------------------------------------
# Cut netlist
# ---------------------------------------------------------------------------

# Registers, clock gates and memories become black boxes, so that every state is free in the proofs.
def cut_netlist(args, work):
    lines = []
    for lib in args.liberty:
        lines.append(f"read_liberty -ignore_miss_func -ignore_buses {lib}")
    state = select_union([f"=*/t:{gate}" for gate in STATE_GATES])
    lines.append(f"select -write {work}/state_modules.txt {state} %m")
    lines.append(f"select -write {work}/latch_modules.txt =*/t:$_DLATCH* %m")
    lines.append(f"blackbox {state} %m")
    gates = select_union([f"=*/t:{gate}" for gate in COMBINATIONAL_GATES])
    lines.append(f"select -assert-none =*/t:* {gates} %d")
    for lib in args.liberty:
        lines.append(f"read_liberty -lib -nooverwrite {lib}")
    lines.append(f"select -write {work}/blackbox_modules.txt =A:blackbox")
    lines.append(f"read_verilog -noautowire {args.netlist}")
    lines.append(f"hierarchy -check -top {args.top}")
    lines.append(f"select {args.top}")
    lines.append(f"write_json -selected {work}/netlist.json")
    lines.append("select -clear")
    lines.append("flatten -noscopeinfo")
    lines.append(f"expose -evert {args.top}/t:* {args.top}/t:$_* %d")
    lines.append(f"select -assert-none {args.top}/t:* {args.top}/t:$_* %d")
    lines.append(f"write_rtlil {work}/cut.il")
    code, log, elapsed, stderr = run_yosys("\n".join(lines) + "\n", work, "cut", args.timeout)
    if code != 0:
        raise ProofError("reading the netlist failed: " + (stderr.strip().splitlines() or ["no message"])[-1])
    state_modules = {line.split("/")[0] for line in read_list(work / "state_modules.txt")}
    latch_modules = {line.split("/")[0] for line in read_list(work / "latch_modules.txt")}
    blackboxes = {line.split("/")[0] for line in read_list(work / "blackbox_modules.txt")}
    skipped = re.findall(r"Ignoring cell (\S+) with (.*)\.", log)
    return state_modules, latch_modules, blackboxes, skipped, elapsed


def read_cut_ports(work, top):
    ports = {}
    inside = False
    with open(work / "cut.il") as handle:
        for line in handle:
            if line.startswith("module "):
                inside = line.split()[1] == rtlil_name(top)
            elif inside and line.startswith("  wire "):
                words = line.split()
                width = 1
                direction = None
                index = 1
                while index < len(words) - 1:
                    if words[index] == "width":
                        width = int(words[index + 1])
                        index += 2
                    elif words[index] in ("input", "output", "inout"):
                        direction = words[index]
                        index += 2
                    else:
                        index += 1
                if direction:
                    ports[words[-1][1:]] = (direction, width)
            elif inside and line.startswith("end"):
                break
    if not ports:
        raise ProofError(f"no ports of {top} in the cut netlist")
    return ports


# ---------------------------------------------------------------------------
# Pins under proof
# ---------------------------------------------------------------------------

def classify(args, work, state_modules, latch_modules, blackboxes, skipped):
    netlist = json.loads((work / "netlist.json").read_text())
    module = netlist["modules"][args.top]
    cells = module["cells"]

    skipped_names = {name for name, _ in skipped}
    for name, reason in skipped:
        if not (name.startswith("ICG") or name.startswith("fake")):
            if any(cell["type"] == name for cell in cells.values()):
                raise ProofError(f"cell {name} has no function ({reason}) and is neither a clock gate nor a memory")

    driver = {}
    for name, cell in cells.items():
        for pin, direction in cell.get("port_directions", {}).items():
            if direction == "output":
                for bit in cell["connections"][pin]:
                    driver[bit] = (name, pin)
    for name, port in module["ports"].items():
        if port["direction"] == "input":
            for bit in port["bits"]:
                driver[bit] = (None, name)

    kinds = {}
    for name, cell in cells.items():
        kind_of = cell["type"]
        if kind_of not in blackboxes:
            continue
        pins = set(cell.get("port_directions", {}))
        if not pins:
            raise ProofError(f"black box {name} ({kind_of}) has no pin directions")
        if kind_of.startswith("fakeram") or kind_of.startswith("fakeregfile"):
            kinds[name] = "memory"
        elif kind_of in skipped_names and {"CLK", "ENA", "SE", "GCLK"} <= pins:
            kinds[name] = "clock gate"
        elif kind_of in latch_modules:
            kinds[name] = "latch"
        elif kind_of in state_modules and {"SI", "SE", "D", "CLK"} <= pins:
            kinds[name] = "scan flip-flop"
        elif kind_of in state_modules and {"D", "CLK"} <= pins:
            kinds[name] = "flip-flop"
        else:
            raise ProofError(f"black box {name} of type {kind_of} is of no known kind")

    # scan muxes to their flip-flops
    muxed = {}
    for name, cell in cells.items():
        if kinds.get(name) != "flip-flop":
            continue
        bits = cell["connections"]["D"]
        source = driver.get(bits[0]) if len(bits) == 1 and isinstance(bits[0], int) else None
        while source and source[0] and BUFFER_TYPE.match(cells[source[0]]["type"]):
            inputs = [pin for pin, direction in cells[source[0]]["port_directions"].items() if direction == "input"]
            source = driver.get(cells[source[0]]["connections"][inputs[0]][0]) if len(inputs) == 1 else None
        if source and source[0] and source[0].endswith(SCAN_MUX_SUFFIX):
            if source[0] in muxed.values():
                raise ProofError(f"scan mux {source[0]} reaches more than one flip-flop")
            muxed[name] = source[0]
    scan_muxes = [name for name in cells if name.endswith(SCAN_MUX_SUFFIX)]
    untraced = sorted(set(scan_muxes) - set(muxed.values()))
    if untraced:
        raise ProofError(f"{len(untraced)} scan muxes reach no flip-flop through buffers, first {untraced[0]}")

    sync_stages = {}
    for name in cells:
        for sync in SYNCHRONIZERS:
            match = STAGE_NAME.search(name)
            if name.startswith(sync + ".") and match and kinds.get(name) in ("flip-flop", "scan flip-flop"):
                sync_stages[name] = (sync, int(match.group(1)))
    for sync in SYNCHRONIZERS:
        for stage in (1, 2):
            if not any(value == (sync, stage) for value in sync_stages.values()):
                raise ProofError(f"no stage {stage} flip-flop of {sync} in the netlist")
    return cells, module, kinds, muxed, scan_muxes, sync_stages


def output_pins(cell):
    return [pin for pin, direction in cell["port_directions"].items() if direction == "output"]


def input_pins(cell):
    return [pin for pin, direction in cell["port_directions"].items() if direction == "input"]


# Values read in shift mode, as label, kind, pins and how the pins combine
def shift_targets(cells, module, kinds, muxed):
    targets = []
    for name in sorted(kinds):
        kind = kinds[name]
        pins = input_pins(cells[name])
        if kind == "scan flip-flop":
            for pin in pins:
                if pin not in ("D",):
                    targets.append((f"{name} {pin}", f"scan flip-flop {pin}", [f"{name}.{pin}"], None))
            targets.append((f"{name} captured (SE ? SI : D)", "scan flip-flop captured value",
                            [f"{name}.SE", f"{name}.SI", f"{name}.D"], "mux"))
            targets.append((f"{name} SE low", "scan flip-flop SE low", [f"{name}.SE"], "low"))
        elif kind == "flip-flop":
            for pin in pins:
                if pin == "D" and name not in muxed:
                    continue
                label = "D behind scan mux" if pin == "D" else pin
                targets.append((f"{name} {pin}", f"flip-flop {label}", [f"{name}.{pin}"], None))
        elif kind == "latch":
            for pin in pins:
                targets.append((f"{name} {pin}", f"latch {pin}", [f"{name}.{pin}"], None))
        elif kind == "clock gate":
            for pin in ("CLK", "SE"):
                targets.append((f"{name} {pin}", f"clock gate {pin}", [f"{name}.{pin}"], None))
            targets.append((f"{name} enable (ENA | SE)", "clock gate enable", [f"{name}.ENA", f"{name}.SE"], "or"))
            targets.append((f"{name} SE low", "clock gate SE low", [f"{name}.SE"], "low"))
        elif kind == "memory":
            for pin in pins:
                if pin in MEMORY_CLOCKS:
                    targets.append((f"{name} {pin}", "memory clock", [f"{name}.{pin}"], None))
    for name, port in sorted(module["ports"].items()):
        if port["direction"] == "output":
            targets.append((f"port {name}", "output port", [name], None))
    return targets


def memory_enables(cells, kinds):
    enables = []
    for name in sorted(kinds):
        if kinds[name] != "memory":
            continue
        family = "fakeram" if cells[name]["type"].startswith("fakeram") else "fakeregfile"
        for pin in MEMORY_ENABLES[family]:
            if pin not in cells[name]["port_directions"]:
                raise ProofError(f"memory {name} has no pin {pin}")
            enables.append((name, pin))
    return enables


# ---------------------------------------------------------------------------
# Proof runs
# ---------------------------------------------------------------------------

def port_declarations(ports, names, suffix=""):
    lines = []
    for name in names:
        direction, width = ports[name]
        vector = f"[{width - 1}:0] " if width > 1 else ""
        lines.append(f"  input {vector}{verilog_name(name + suffix)};")
    return lines


def instance(top, label, ports, connect):
    lines = [f"  {top} {label} ("]
    joined = [f"    .{verilog_name(name)}({connect[name]})" for name in sorted(connect)]
    lines.append(",\n".join(joined))
    lines.append("  );")
    return lines


def parse_model(log, names):
    values = {}
    table = re.compile(r"^\s+\\?(\S+)\s+(\S+)\s+(\S+)\s+([01xX]+)\s*$")
    for line in log.splitlines():
        match = table.match(line)
        if match and match.group(1) in names:
            values[match.group(1)] = match.group(4)
    return values


def sat_verdict(log, code):
    if "TIMEOUT" in log:
        return "undecided (time-out)"
    if "SAT proof finished - no model found: SUCCESS!" in log and code == 0:
        return "proved"
    if "SAT proof finished - model found: FAIL!" in log:
        return "counterexample"
    return "undecided (no verdict)"


def prove_enables(args, work, ports, enables):
    inputs = [name for name, (direction, _) in ports.items() if direction == "input" and name != "scan_mode"]
    if ports.get("scan_mode", ("", 0))[0] != "input":
        raise ProofError("the netlist has no scan_mode input")
    connect = {name: verilog_name(name) for name in inputs}
    connect["scan_mode"] = "1'b1"
    wires = []
    for index, (cell, pin) in enumerate(enables):
        port = f"{cell}.{pin}"
        if port not in ports:
            raise ProofError(f"pin {port} is missing in the cut netlist")
        wires.append(f"enable_{index}")
        connect[port] = f"enable_{index}"
    lines = ["module p1_top ("]
    lines.append(",\n".join(f"  {verilog_name(name)}" for name in inputs) + ",\n  violation\n);")
    lines += port_declarations(ports, inputs)
    lines.append("  output violation;")
    lines += [f"  (* keep *) wire enable_{index};" for index in range(len(enables))]
    lines += instance(args.top, "netlist", ports, connect)
    lines.append(f"  assign violation = |{{{', '.join(wires)}}};")
    lines.append("endmodule")
    (work / "p1_top.v").write_text("\n".join(lines) + "\n")

    script = [f"read_rtlil {work}/cut.il", f"read_verilog {work}/p1_top.v", "hierarchy -top p1_top",
              "flatten -noscopeinfo", "simplemap", "opt -fast", "opt -fast",
              "tee -o " + str(work / "p1_stat.txt") + " stat"]
    script.append(f"select -write {work}/p1_live.txt w:enable_* %ci1 w:enable_* %d %co1 w:enable_* %i")
    for index in range(len(enables)):
        script.append(f"select -write {work}/p1_cone_{index}.txt w:enable_{index} %ci* i:* %i")
    shown = " ".join(f"-show enable_{index}" for index in range(len(enables)))
    script.append(f"sat -prove violation 0 -show-inputs {shown} -timeout {args.sat_timeout}")
    code, log, elapsed, stderr = run_yosys("\n".join(script) + "\n", work, "p1", args.timeout)
    if "SAT proof finished" not in log and "TIMEOUT" not in log:
        raise ProofError("P1 run ended without a verdict: " + (stderr.strip().splitlines() or ["no message"])[-1])
    verdict = sat_verdict(log, code)
    live = [int(line.split("enable_")[1]) for line in read_list(work / "p1_live.txt") if "enable_" in line]
    result = {"verdict": verdict, "pins": len(enables), "memories": len({cell for cell, _ in enables}),
              "constant": len(enables) - len(live), "seconds": elapsed, "counterexample": []}
    if verdict == "counterexample":
        values = parse_model(log, set(inputs) | {f"enable_{index}" for index in range(len(enables))})
        for index, (cell, pin) in enumerate(enables):
            if values.get(f"enable_{index}") == "1":
                cone = [line.split("/", 1)[1].lstrip("\\") for line in read_list(work / f"p1_cone_{index}.txt")]
                result["counterexample"].append((f"{cell}.{pin}", [(name, values.get(name, "?"))
                                                                    for name in sorted(cone)]))
    return result


# Both copies see the same register states and inputs, and differ only in the synchronizer outputs, so a
# compared value that can differ between them depends on a synchronizer stage.
def prove_independence(args, work, ports, targets, sync_stages):
    for name in ("scan_mode", "scan_en"):
        if ports.get(name, ("", 0))[0] != "input":
            raise ProofError(f"the netlist has no {name} input")
    sync_outputs = []
    for stage in sorted(sync_stages):
        for port in ports:
            if port.startswith(stage + ".") and ports[port][0] == "input":
                sync_outputs.append(port)
    if len(sync_outputs) < len(sync_stages):
        raise ProofError("a synchronizer stage has no output in the cut netlist")
    free = [name for name, (direction, _) in ports.items()
            if direction == "input" and name not in ("scan_mode", "scan_en") and name not in sync_outputs]
    connect = {}
    for copy in ("a", "b"):
        connect[copy] = {name: verilog_name(name) for name in free}
        connect[copy]["scan_mode"] = "1'b1"
        connect[copy]["scan_en"] = "1'b1"
        for name in sync_outputs:
            connect[copy][name] = verilog_name(f"{name}#{copy}")
    aliases = []
    for index, name in enumerate(sync_outputs):
        for copy in ("a", "b"):
            aliases.append(f"  (* keep *) wire sync_{copy}_{index};")
            aliases.append(f"  assign sync_{copy}_{index} = {verilog_name(name + '#' + copy)};")
    lines = ["module p2_top ("]
    port_list = free + [f"{name}#{copy}" for name in sync_outputs for copy in ("a", "b")]
    lines.append(",\n".join(f"  {verilog_name(name)}" for name in port_list) + ",\n  violation,\n  enable_low\n);")
    lines += port_declarations(ports, free)
    for copy in ("a", "b"):
        lines += port_declarations(ports, sync_outputs, f"#{copy}")
    lines.append("  output violation;")
    lines.append("  output enable_low;")
    used = set()
    for target in targets:
        for pin in target[2]:
            if pin not in ports or ports[pin][0] != "output":
                raise ProofError(f"pin {pin} is missing in the cut netlist")
            used.add(pin)
    for pin in sorted(used):
        width = ports[pin][1]
        vector = f"[{width - 1}:0] " if width > 1 else ""
        for copy in ("a", "b"):
            lines.append(f"  wire {vector}{verilog_name(pin + '#' + copy)};")
            connect[copy][pin] = verilog_name(pin + "#" + copy)
    differences = []
    lows = []
    for index, (label, kind, pins, combine) in enumerate(targets):
        value = {}
        for copy in ("a", "b"):
            names = [verilog_name(pin + "#" + copy) for pin in pins]
            if combine == "mux":
                value[copy] = f"({names[0]} ? {names[1]} : {names[2]})"
            elif combine == "or":
                value[copy] = f"({names[0]} | {names[1]})"
            else:
                value[copy] = names[0]
        lines.append(f"  (* keep *) wire difference_{index};")
        if combine == "low":
            lines.append(f"  assign difference_{index} = ~{value['a']};")
        else:
            lines.append(f"  assign difference_{index} = |({value['a']} ^ {value['b']});")
        if combine == "low":
            lows.append(f"difference_{index}")
        else:
            differences.append(f"difference_{index}")
    lines += aliases
    for copy in ("a", "b"):
        lines += instance(args.top, f"copy_{copy}", ports, connect[copy])
    lines.append("  assign violation = |{" + ", ".join(differences) + "};")
    lines.append("  assign enable_low = |{" + ", ".join(lows or ["1'b0"]) + "};")
    lines.append("endmodule")
    (work / "p2_top.v").write_text("\n".join(lines) + "\n")

    # Folding and merging leave only the logic that a synchronizer output reaches; SAT decides the rest.
    script = [f"read_rtlil {work}/cut.il", f"read_verilog {work}/p2_top.v", "hierarchy -top p2_top",
              "flatten -noscopeinfo", "simplemap", "opt -fast", "opt -fast",
              "tee -o " + str(work / "p2_stat.txt") + " stat"]
    script.append(f"select -write {work}/p2_live.txt w:difference_* %ci1 w:difference_* %d %co1 "
                  f"w:difference_* %i")
    shown = " ".join(f"-show sync_{copy}_{index}" for index in range(len(sync_outputs)) for copy in ("a", "b"))
    shown_differences = " ".join(f"-show {name}" for name in differences)
    shown_lows = " ".join(f"-show {name}" for name in lows)
    script.append(f"sat -prove violation 0 {shown} {shown_differences} -timeout {args.sat_timeout}")
    script.append(f"sat -prove enable_low 0 {shown_lows} -timeout {args.sat_timeout}")
    code, log, elapsed, stderr = run_yosys("\n".join(script) + "\n", work, "p2", args.timeout)
    sections = log.split("Executing SAT pass")[1:]
    if len(sections) != 2 or not all("SAT proof finished" in part or "TIMEOUT" in part for part in sections):
        raise ProofError("P2 run ended without two verdicts: " + (stderr.strip().splitlines() or ["no message"])[-1])
    verdicts = [sat_verdict(part, 0) for part in sections]
    live = [int(line.split("difference_")[1]) for line in read_list(work / "p2_live.txt")
            if "difference_" in line]
    kinds = {}
    for target in targets:
        kinds[target[1]] = kinds.get(target[1], 0) + 1
    result = {"verdict": verdicts[0], "enable_verdict": verdicts[1], "targets": len(differences),
              "enables": len(lows), "kinds": kinds, "sync_outputs": sync_outputs,
              "constant": len(differences) - len([index for index in live if targets[index][3] != "low"]),
              "live": [targets[index][0] for index in live if targets[index][3] != "low"],
              "seconds": elapsed, "counterexample": [], "enable_counterexample": []}
    if verdicts[0] == "counterexample":
        names = set(differences)
        names |= {f"sync_{copy}_{index}" for index in range(len(sync_outputs)) for copy in ("a", "b")}
        values = parse_model(sections[0], names)
        result["counterexample"] = [targets[index][0] for index in range(len(targets))
                                    if values.get(f"difference_{index}") == "1"]
        for index, name in enumerate(sync_outputs):
            first, second = values.get(f"sync_a_{index}", "?"), values.get(f"sync_b_{index}", "?")
            if first != second:
                result["counterexample"].append(f"{name} is {first} in copy a and {second} in copy b")
    if verdicts[1] == "counterexample":
        values = parse_model(sections[1], set(lows))
        result["enable_counterexample"] = [targets[index][0] for index in range(len(targets))
                                           if values.get(f"difference_{index}") == "1"
                                           and targets[index][3] == "low"]
    return result


# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="shift-mode proofs on a netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--work", help="folder of the intermediate files (default beside the report)")
    parser.add_argument("--top", default="pwe")
    parser.add_argument("--proofs", default="p1,p2")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each tool run")
    parser.add_argument("--sat-timeout", type=int, default=1800, help="seconds for each SAT instance")
    args = parser.parse_args()
    proofs = [name.strip().lower() for name in args.proofs.split(",") if name.strip()]
    if not proofs or set(proofs) - {"p1", "p2"}:
        parser.error("--proofs takes p1, p2 or both")

    report_path = Path(args.report)
    work = Path(args.work) if args.work else report_path.parent / (report_path.stem + "_work")
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    for path in [args.netlist] + args.liberty:
        if not Path(path).is_file():
            print(f"shift_proofs: {path} is missing", file=sys.stderr)
            return 1

    digest = hashlib.sha256(Path(args.netlist).read_bytes()).hexdigest()[:16]
    report = [f"Shift-mode proofs of {args.netlist} (sha256 {digest})", ""]
    failed = False
    try:
        state_modules, latch_modules, blackboxes, skipped, seconds = cut_netlist(args, work)
        ports = read_cut_ports(work, args.top)
        cells, module, kinds, muxed, scan_muxes, sync_stages = classify(args, work, state_modules, latch_modules,
                                                                        blackboxes, skipped)
        counts = {}
        for kind in kinds.values():
            counts[kind] = counts.get(kind, 0) + 1
        report.append("1. Netlist read")
        report.append("")
        gates = sum(1 for name, _ in skipped if name.startswith("ICG"))
        report.append(f"Cells are read with their Liberty functions from {len(args.liberty)} files. "
                      f"{len(state_modules)} register types ({len(latch_modules)} latches) are read as "
                      f"flip-flops or latches and made black boxes. {gates} clock gate types (a state table, "
                      f"no output function) and {len(skipped) - gates} memories (bus pins) are read as black "
                      f"boxes.")
        report.append("Every black box is cut: its outputs are free inputs and its inputs are outputs of the "
                      "proof.")
        report.append(f"Read and cut in {seconds:.0f} s.")
        for kind in sorted(counts):
            report.append(f"  {kind:<16} {counts[kind]:>7}")
        report.append(f"  {'scan muxes':<16} {len(scan_muxes):>7} (each traced to its flip-flop)")
        non_scan = sorted(name for name, kind in kinds.items() if kind == "flip-flop" and name not in muxed)
        report.append(f"  {'flip-flops off the chains, not compared at D':<16} {len(non_scan):>7}")
        for name in non_scan:
            report.append(f"    {name}")
        report.append("")

        section = 2
        if "p1" in proofs:
            enables = memory_enables(cells, kinds)
            result = prove_enables(args, work, ports, enables)
            passed = result["verdict"] == "proved"
            failed |= not passed
            report.append(f"{section}. P1 memory enables low while scan_mode is high: {'PASS' if passed else 'FAIL'}")
            report.append("")
            report.append(f"Pins {result['pins']} on {result['memories']} memories, with scan_mode = 1 and "
                          f"every other input and register output free.")
            report.append(f"Constant after folding {result['constant']} of {result['pins']}; "
                          f"SAT {result['verdict']} in {result['seconds']:.0f} s.")
            # one model of the free inputs; the first pins are shown with their cones
            for count, (pin, cone) in enumerate(result["counterexample"]):
                if count < 3:
                    report.append(f"  counterexample: {pin} = 1 with")
                    for name, value in cone:
                        report.append(f"    {name} = {value}")
                else:
                    report.append(f"  counterexample: {pin} = 1 as well")
            report.append("")
            section += 1

        if "p2" in proofs:
            targets = shift_targets(cells, module, kinds, muxed)
            result = prove_independence(args, work, ports, targets, sync_stages)
            independent = result["verdict"] == "proved"
            enabled = result["enable_verdict"] == "proved"
            failed |= not (independent and enabled)
            report.append(f"{section}. P2 shift-mode reads independent of the synchronizer stages: "
                          f"{'PASS' if independent and enabled else 'FAIL'}")
            report.append("")
            report.append(f"Two copies of the cut netlist share every free input except the "
                          f"{len(result['sync_outputs'])} outputs of the synchronizer stages, with scan_mode = 1 "
                          f"and scan_en = 1 in both.")
            report.append(f"Independence of {result['targets']} pins and values: equal after folding and merging "
                          f"{result['constant']}, SAT {result['verdict']}.")
            report.append(f"Scan enables high on {result['enables']} SE pins of scan flip-flops and clock gates: "
                          f"SAT {result['enable_verdict']}.")
            report.append(f"Both decided in {result['seconds']:.0f} s.")
            for kind in sorted(result["kinds"]):
                report.append(f"  {kind:<32} {result['kinds'][kind]:>7}")
            report.append("  synchronizer outputs")
            for name in result["sync_outputs"]:
                report.append(f"    {name}")
            if result["live"]:
                report.append("  compared values left to SAT after folding")
                for label in result["live"][:50]:
                    report.append(f"    {label}")
            for line in result["counterexample"]:
                report.append(f"  counterexample: {line}")
            for line in result["enable_counterexample"]:
                report.append(f"  counterexample: {line}")
            report.append("")
    except ProofError as error:
        failed = True
        report.append(f"FAIL: {error}")
    except (OSError, ValueError, KeyError, json.JSONDecodeError) as error:
        failed = True
        report.append(f"FAIL: {type(error).__name__} {error}")

    report.append("RESULT " + ("FAIL" if failed else "PASS"))
    report_path.parent.mkdir(parents=True, exist_ok=True)
    report_path.write_text("\n".join(report) + "\n")
    print("\n".join(report))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
