# gatesyn script: one level of Hallingdal-JENC at the slow corner
# Settings come from the environment that tools.mk sets up.

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out

set_thread_count $::env(SYNTH_THREADS)

# Libraries
source flow/common/libraries.tcl
foreach lib [concat $asap7_ss_libs $asap7_macro_libs] {
  read_liberty $lib
}
foreach lef [concat [list $asap7_tech_lef] $asap7_cell_lefs] {
  read_lef $lef
}
set_dont_use $asap7_dont_use

# Design rules
# Registers keep their names and polarity so that sign-off's register-by-register checks can follow them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
if {$::env(SYNTH_KEEP) ne ""} {
  set_keep_hierarchy {*}$::env(SYNTH_KEEP)
}
set_clock_gating -cells $::env(SYNTH_CLOCK_GATE) -min_bits $::env(SYNTH_CLOCK_GATE_MIN_BITS)

# Sources
set parameters {}
foreach setting $::env(SYNTH_PARAMETERS) {
  lappend parameters -parameter $setting
}
foreach box $::env(SYNTH_BLACKBOXES) {
  lappend parameters -blackbox $box
}
read_rtl -top $top {*}$parameters {*}$::env(SYNTH_RTL)
read_sdc -read_dir /opt/signoff -read_dir constraints $::env(SYNTH_SDC)

synthesize -stages $out/stages
write_hints $out/hints

# Results
write_netlist $out/synth.v
report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_cell_usage -flat > $out/cells.txt
report_checks -path_count 10 > $out/paths.txt
report_self_check > $out/self_check.txt
