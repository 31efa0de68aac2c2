#!/usr/bin/env python3
"""Build and run one of the four-state benches on the RTL: power_sequence or reset_x."""

import argparse
import glob
import json
import os
import re
import subprocess
import sys

BENCHES = {
    "power_sequence": {"top": "power_sequence_tb", "file": "signoff/power_sequence_tb.sv",
                       "pass": "POWER SEQUENCE PASS", "timeout": 1500},
    "reset_x": {"top": "reset_x_tb", "file": "signoff/reset_x_tb.sv", "pass": "RESET X PASS", "timeout": 300},
}
LANES = ["u_lane0", "u_lane1", "u_lane2", "u_lane3"]
SRAM_MODELS = {"fakeram_256x128", "fakeram_256x64", "fakeregfile_128x64"}


class RunError(Exception):
    pass


def rtl_files(design=None):
    if design:
        if not design.get("files"):
            raise RunError("the design file lists no RTL files")
        files = list(design["files"])
    else:
        package = "rtl/jenc_pkg.sv"
        files = [package] + sorted(path for path in glob.glob("rtl/*.sv") if path != package)
    files += sorted(glob.glob("rtl/macros/*.sv"))
    icg_model = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                             "platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v")
    files.append(icg_model)
    for path in files:
        if not os.path.isfile(path):
            raise RunError(f"missing source {path}")
    return files


# Design tree
def find(node, kind, found):
    if isinstance(node, dict):
        if node.get("type") == kind:
            found.append(node)
        for value in node.values():
            if isinstance(value, (list, dict)):
                find(value, kind, found)
    elif isinstance(node, list):
        for child in node:
            find(child, kind, found)
    return found


def base_variable(node):
    while node.get("type") != "VARREF":
        children = node.get("fromp") or node.get("lhsp") or []
        if not children:
            raise RunError(f"register target not understood: {node.get('type')} at {node.get('loc')}")
        node = children[0]
    return node["name"]


def read_tree(files, build, include_dirs):
    tree_path = os.path.join(build, "jenc.tree.json")
    command = ["verilator", "--json-only", "--json-only-output", tree_path, "-Wno-fatal", "--top-module", "jenc",
               "--Mdir", os.path.join(build, "tree")] + [f"-I{path}" for path in include_dirs] + files
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0 or not os.path.isfile(tree_path):
        raise RunError("the RTL did not elaborate for the state list:\n" + result.stderr[-3000:])
    tree = json.load(open(tree_path))
    modules = {module["addr"]: module for module in tree["modulesp"] if module["type"] == "MODULE"}
    arrays = {node["addr"]: (node["declRange"], node.get("refDTypep")) for node in find(tree, "UNPACKARRAYDTYPE", [])}
    return modules, arrays


def module_summary(module, arrays):
    variables = {var["name"]: var for var in find(module.get("stmtsp", []), "VAR", [])}
    registers = set()
    for assignment in find(module.get("stmtsp", []), "ASSIGNDLY", []):
        registers.add(base_variable(assignment["lhsp"][0]))
    summary = {"name": module.get("origName", module["name"]), "registers": [], "outputs": [], "cells": []}
    # Verilator's own temporaries, such as those of $past, are left out
    for name in sorted(name for name in registers if not re.match(r"^_V|.*__V", name)):
        var = variables.get(name)
        if var is None:
            raise RunError(f"register {name} of {summary['name']} has no declaration")
        dimensions = []
        dtype = var["dtypep"]
        while dtype in arrays:
            dimensions.append(arrays[dtype][0])
            dtype = arrays[dtype][1]
        summary["registers"].append((name, dimensions or None))
    for name, var in variables.items():
        if var.get("direction") == "OUTPUT":
            summary["outputs"].append(name)
    for cell in find(module.get("stmtsp", []), "CELL", []):
        summary["cells"].append((cell["name"], cell["modp"]))
    return summary


def hierarchy(modules, arrays):
    """Every register under jenc, with its instance path and whether it sits in a lane."""
    summaries = {addr: module_summary(module, arrays) for addr, module in modules.items()}
    top = next(addr for addr, summary in summaries.items() if summary["name"] == "jenc")
    registers = []
    clock_gates = []
    pending = [(top, "dut")]
    while pending:
        addr, path = pending.pop()
        summary = summaries[addr]
        in_lane = any(f"dut.{lane}" == path or path.startswith(f"dut.{lane}.") for lane in LANES)
        for name, array in summary["registers"]:
            registers.append({"path": f"{path}.{name}", "array": array, "lane": in_lane,
                              "memory": summary["name"] in SRAM_MODELS and array is not None})
        if summary["name"] == "jenc_clock_gate":
            clock_gates.append(f"{path}.gated_clk")
        for cell, child in summary["cells"]:
            if child in summaries and not summaries[child]["name"].endswith("_ASAP7_75t_R"):
                pending.append((child, f"{path}.{cell}"))
    lane = next(summary for summary in summaries.values() if summary["name"] == "jenc_lane")
    return registers, clock_gates, sorted(lane["outputs"]), sorted(summaries[top]["outputs"])


def elements(register):
    names = [register["path"]]
    for dimension in register["array"] or []:
        match = re.fullmatch(r"\[(\d+):(\d+)\]", dimension)
        if not match:
            raise RunError(f"array range of {register['path']} not understood: {dimension}")
        low, high = sorted(int(value) for value in match.groups())
        names = [f"{name}[{index}]" for name in names for index in range(low, high + 1)]
    return names


def write_state_include(path, registers, clock_gates, lane_outputs, top_outputs):
    lane_state = [element for register in registers if register["lane"] for element in elements(register)]
    lane_pins = [f"dut.{lane}.{port}" for lane in LANES for port in lane_outputs]
    top_state = [element for register in registers if not register["lane"] and not register["memory"]
                 for element in elements(register)] + clock_gates
    lines = ["// Generated by signoff/run_four_state.py from the RTL; rebuilt on every run", ""]
    lines.append("task automatic lanes_lose_power();")
    lines += [f"  force {name} = 'x;" for name in lane_pins + lane_state]
    lines.append("endtask")
    lines.append("")
    lines.append("task automatic lanes_regain_power();")
    lines += [f"  release {name};" for name in lane_pins + lane_state]
    lines.append("endtask")
    lines.append("")
    lines.append("function automatic int lane_outputs_not_unknown();")
    lines.append("  int count = 0;")
    for name in lane_pins:
        lines.append(f"  if ({name} !== 'x) begin count++; $display(\"lane output known while off: {name}\"); end")
    lines.append("  return count;")
    lines.append("endfunction")
    lines.append("")
    items = [(name, name) for name in top_state] + [(f"dut.{port}", f"output {port}") for port in top_outputs]
    lines.append(f"localparam int TOP_ITEMS = {len(items)};")
    lines.append("")
    lines.append("// Calls check_item(index, unknown, name) of the bench for every top register, gated clock and output")
    lines.append("task automatic scan_top();")
    for index, (expression, name) in enumerate(items):
        lines.append(f"  check_item({index}, $isunknown({expression}), \"{name}\");")
    lines.append("endtask")
    lines.append("")
    lines.append(f"localparam int LANE_STATE_ITEMS = {len(lane_state)};")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    if not top_state or not lane_state or not lane_pins or not top_outputs:
        raise RunError("the state list is empty: the RTL was not read as expected")
    return len(top_state), len(lane_state), len(lane_pins)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("bench", choices=sorted(BENCHES))
    parser.add_argument("--build", default=None, help="scratch folder (default build/checks/BENCH)")
    parser.add_argument("--design", default=None,
                        help="design file whose RTL list is built, such as a patched copy of designs/jenc.json (default rtl/*.sv)")
    parser.add_argument("--bench", dest="bench_file", default=None, metavar="PATH",
                        help="bench source to run instead of the checked-in one, such as a patched copy")
    parser.add_argument("plusargs", nargs="*", help="plusargs for the bench, such as +seed=3")
    args = parser.parse_args()
    bench = BENCHES[args.bench]
    build = os.path.abspath(args.build or os.path.join("build", "checks", args.bench))
    simulator = os.environ.get("SIMULATOR", "tools/simulate.sh")
    os.makedirs(build, exist_ok=True)
    log_path = os.path.join(build, f"{args.bench}.log")
    try:
        design = None
        if args.design:
            try:
                design = json.load(open(args.design))
            except (OSError, ValueError) as error:
                raise RunError(f"design file {args.design} not read: {error}")
        include_dirs = (design.get("inc") or []) if design else []
        files = rtl_files(design)
        bench_file = args.bench_file or bench["file"]
        if not os.path.isfile(bench_file):
            raise RunError(f"missing bench {bench_file}")
        if design or args.bench_file:
            print(f"{args.bench}: RTL from {args.design or 'rtl/'}, bench {bench_file}")
        modules, arrays = read_tree(files, build, include_dirs)
        registers, clock_gates, lane_outputs, top_outputs = hierarchy(modules, arrays)
        top_items, lane_items, lane_pins = write_state_include(os.path.join(build, "four_state_state.svh"),
                                                               registers, clock_gates, lane_outputs, top_outputs)
        print(f"{args.bench}: {top_items} top state items, {lane_items} lane state items, {lane_pins} lane outputs")
        filelist = os.path.join(build, "files.f")
        with open(filelist, "w") as handle:
            handle.write(f"+incdir+{build}\n+incdir+{os.path.abspath('signoff')}\n")
            handle.write("".join(f"+incdir+{os.path.abspath(path)}\n" for path in include_dirs))
            handle.write("\n".join(os.path.abspath(path) for path in files + [bench_file]) + "\n")
        try:
            result = subprocess.run([simulator, filelist, bench["top"]] + args.plusargs, capture_output=True,
                                    text=True, timeout=bench["timeout"])
        except subprocess.TimeoutExpired:
            raise RunError(f"the simulation did not end within {bench['timeout']} s")
        with open(log_path, "w") as handle:
            handle.write(result.stdout + result.stderr)
    except RunError as error:
        print(f"FAIL  {args.bench} could not run: {error}")
        return 2
    lines = (result.stdout + result.stderr).splitlines()
    for line in lines[-25:]:
        print(line)
    passed = result.returncode == 0 and any(line.strip() == bench["pass"] for line in lines)
    errors = [line for line in lines if re.search(r"\berror\b|\bfail", line, re.IGNORECASE)]
    if not passed or errors:
        print(f"FAIL  {args.bench}: exit {result.returncode}, {len(errors)} error lines, log {log_path}")
        return 1
    print(f"pass  {args.bench}, log {log_path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
