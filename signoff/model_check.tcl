# Port times of the top at one corner, flat or through its Liberty model, for model_check.py

set role $::env(MODEL_ROLE)
set out $::env(MODEL_OUT)
set platform $::env(FLOW_HOME)/platforms/asap7

# Netlist of a saved layout without fill and decap cells
if {$role eq "netlist"} {
  read_db $::env(MODEL_DB)
  set physical {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $out
  puts "MODEL netlist $out"
  exit
}

# Cell views of the corner, every threshold
set corner $::env(MODEL_CORNER)
foreach vt {L R SL} {
  foreach group {AO_211120 INVBUF_220122 OA_211120 SEQ_220123 SIMPLE_211120} {
    lassign [split $group _] kind date
    read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${kind}_${vt}VT_${corner}_nldm_${date}.lib*] 0]
  }
}
foreach sram {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
  read_liberty $platform/lib/NLDM/$sram.lib
}

if {$role eq "flat"} {
  read_verilog $::env(MODEL_TOP_NETLIST)
  read_verilog $::env(MODEL_LANE_NETLIST)
  link_design jenc

  # Parasitics
  # A load that the constraints set is timed wrongly until the parasitics are read again, so they are read on
  # both sides of the constraints.
  proc read_parasitics {} {
    foreach lane {u_lane0 u_lane1 u_lane2 u_lane3} {
      read_spef -path $lane $::env(MODEL_LANE_SPEF)
    }
    read_spef $::env(MODEL_TOP_SPEF)
  }
  read_parasitics
  read_sdc $::env(MODEL_SDC)
  read_parasitics

  # Lane SRAMs
  # The top's constraints derate only the FIFO's macro. Flat, the lanes' SRAMs get the derate of the lane's
  # own constraints, with which the lane's models were written.
  set lane_srams [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
  set_timing_derate -early 0.90 -cell_delay $lane_srams
  set_timing_derate -late 1.10 -cell_delay $lane_srams
} else {
  read_liberty $::env(MODEL_LIB)
  read_verilog $::env(MODEL_WRAPPER)
  link_design jenc_model_check
  read_sdc $::env(MODEL_SDC)
}

# Gates' inputs are timed one by one on both sides, as sign-off's timer does and as the models are written
# (tools/timer_reading.tcl)
source tools/timer_reading.tcl

# Port times
# One line for each port, clock edge and transition: arrival and required time, early and late.
set handle [open $out w]
proc port_times {handle kind name text} {
  foreach line [split $text "\n"] {
    if {[regexp {^(\((\S+) (\S)\))? r (\S+):(\S+) f (\S+):(\S+)} $line -> tag clock edge rise_early rise_late \
           fall_early fall_late]} {
      set launch [expr {$tag eq "" ? "unclocked" : "$clock$edge"}]
      puts $handle "$kind $name $launch rise $rise_early $rise_late"
      puts $handle "$kind $name $launch fall $fall_early $fall_late"
    }
  }
}
set ports [concat [all_inputs] [all_outputs]]
foreach port $ports {
  set name [get_full_name $port]
  puts $handle "port $name [get_property $port direction]"
  with_output_to_variable text { report_arrival -digits 3 $port }
  port_times $handle arrival $name $text
  with_output_to_variable text { report_required -digits 3 $port }
  port_times $handle required $name $text
}

# Clock arrival at every register pin that a port budget counts from
if {$role eq "flat"} {
  set sdc_handle [open $::env(MODEL_SDC)]
  set constraints [read $sdc_handle]
  close $sdc_handle
  set reference_pins {}
  foreach {match pin_name} [regexp -all -inline {reference_pin \[get_pins \{([^\}]+)\}\]} $constraints] {
    lappend reference_pins $pin_name
  }
  foreach pin_name [lsort -unique $reference_pins] {
    with_output_to_variable text { report_arrival -digits 3 [get_pins $pin_name] }
    port_times $handle reference $pin_name $text
  }
}
close $handle
puts "MODEL [llength $ports] ports written to $out"
