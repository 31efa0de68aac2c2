# Top level placement

source flow/jenc/setup.tcl
load_stage pdn
read_sdc constraints/jenc/func.sdc
source $asap7/setRC.tcl
set_routing_layers -signal $signal_layers

# Global placement
# The top's cells fill only about a tenth of its own area, so a target density of 0.5 keeps each unit close to
# its pins and region without packing the strip under the buses.
global_placement -timing_driven -density 0.5

# Legal placement
detailed_placement
check_placement -verbose
report_design_area

save_stage placed
