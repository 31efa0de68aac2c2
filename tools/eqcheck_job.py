"""Write the eqcheck job that proves a layout netlist against the RTL reference (run from the project's root)."""
import os
import subprocess

folder = os.environ["EQ_DIR"]
top = os.environ["EQ_TOP"]
libraries = subprocess.run(
    ["tclsh"], input="source flow/common/libraries.tcl; puts [join [concat $asap7_ss_libs $asap7_macro_libs] \\n]",
    capture_output=True, text=True, check=True).stdout.split()
clocks = os.environ.get("EQ_CLOCKS", "clk_enc").split()
held = os.environ.get("EQ_CONSTANTS", "scan_en test_mode").split()

# Where the reference leaves values open (x, undriven nets, full or parallel cases), synthesis may pick any of
# them, so an x of the golden has to let any value pass.
with open(os.path.join(folder, "inputs", "findings.txt")) as findings:
    kinds = {line.split()[0] for line in findings if line.strip()}
open_values = kinds & {"x", "undriven", "full_case", "parallel_case"}

print("input_paths:")
print("  - ['inputs/reference.v', 'inputs/reference.v.boxes']")
print("  - ['inputs/netlist.v', 'inputs/reference.v.boxes']")
print(f"verilog_design1_top: '{top}'")
print(f"verilog_design2_top: '{top}'")
print("liberty_files: [" + ", ".join(f"'{lib}'" for lib in libraries) + "]")
print("mode: replace")
print("golden_x: " + ("dont_care" if open_values else "free"))
print("coarse_cells: true")
print("clock_gates: as_enables")
print("clock: [" + ", ".join(f"'{clock}'" for clock in clocks) + "]")
print("constants: {" + ", ".join(f"{name}: 0" for name in held) + "}")
print("hints: ['inputs/hints']")
print("report_json: 'report.json'")
print("budget_wall_s: 1800")
print(f"threads: {os.environ.get('EQ_THREADS', '8')}")
