# Per-layer lengths of the global-route estimate, net by net, for flow/jenc/fit_wire_rc.py
# Each probe prices one layer at 1 kohm and 1 fF a um and every other layer and via at nothing, so the
# estimated SPEF of a net holds its length on that layer. A last probe keeps the kit's via values alone.

set ::clock_tree_built 1
source flow/jenc/setup.tcl
open_stage 5_1_grt
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock M4-M7
global_route

set probes $build/wire_rc
file mkdir $probes
set layers {M1 M2 M3 M4 M5 M6 M7}

# Layers one at a time
foreach layer [lrange $layers 1 end] {
  foreach other $layers {
    set_layer_rc -layer $other -resistance 0 -capacitance 0
  }
  foreach via {V1 V2 V3 V4 V5 V6 V7 V8} {
    set_layer_rc -via $via -resistance 0
  }
  set_layer_rc -layer $layer -resistance 1.0 -capacitance 1.0
  set_wire_rc -clock -layer M5
  estimate_parasitics -global_routing -spef_file $probes/$layer.spef
}

# Vias alone
# A little capacitance stays on M2, because an estimate without any refuses to run.
source $asap7/setRC.tcl
foreach layer $layers {
  set_layer_rc -layer $layer -resistance 0 -capacitance 0
}
set_layer_rc -layer M2 -capacitance 1e-9
set_wire_rc -clock -layer M5
estimate_parasitics -global_routing -spef_file $probes/vias.spef
