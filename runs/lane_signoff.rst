Sign-off of the routed lane
===========================

A whole ``signoff run signoff/jenc_lane.toml -j 4 --record`` on the second routed lane (see the record "Lane from
placement to a routed GDS"). The verdict is FAIL on two checks, mutants and gatesim, neither of which judges the
layout. Every layout, timing and clock check passes; their failures in the run were only the pending rows that
they made stale, and those rows are gone. ``runs/signoff.csv`` holds the run's main figures.

=============  ======  ======================================================================================
Check          Result  Lines from the report
=============  ======  ======================================================================================
design         pass    0 keys missing from the design's JSON
bench          pass    11 runs, BENCH PASS
coverage       pass    lines 100 % (419 of 419), branches 100 % (177 of 177)
mutants        FAIL    all: 76.667 % (at least 85), 23 of 30 caught; control: 90 % (at least 70), 18 of 20 caught
gatesim        FAIL    synth/test=workload fails from seed1, seed2, seed3, ones: jenc_lane_boundary.sv:178:
                       Assertion failed in jenc_tb.dut.u_boundary0.a_beats_within_credit (22 of 22 runs, at 1000 ps)
size           pass    10579 cells (at most 72000), buffers and ties aside
equiv          pass    81 of 81 outputs, 4645 of 4645 registers' next states equal to the synthesized netlist
rtl            pass    81 of 81 outputs, 4645 of 4645 registers' next states equal to the RTL
structure      pass    0 unlisted latches, 0 unlisted combinational loops
crossings      pass    0 crossings with no [[crossing]] entry
placement      pass    check_placement clean; taps 12.42 um (at most 30); utilisation 47.3%
macros         pass    0 macros off the grid, 0 overlaps
grid           pass    0 supply pins on no net of their kind
routing        pass    0 of 15556 signal nets open, 0 violations, 0 shorts, 0 nets above M6
antenna        pass    the kit has no antenna rules
power          pass    28.3 mW on the run test=workload, mode func, corner TT; 100 % of 60091 pins annotated
ir             pass    drop/VDD 0.55071 % (at most 0.6), 3.85 mV at u_inbuf.u_regfile/u_macro (4.72, 68.112)
drc            pass    ran 258 rules, 0 violations (13,849 markers of rules that stock blocks break)
lvs            pass    0 of 14921 nets open, 0 shorts, 0 n-wells without a tap, 0 ports without a label
corners        pass    0 corners are in no mode
parasitics     pass    0 of 15504 loaded nets without parasitics at SS, TT and FF
slack          pass    setup/func/SS 0.067284 ns, test_mode to clockgate$_560/SE;
                       hold/func/FF 0.015012 ns, coef_data[38] to coef_data_q[38]$_DFF_P_/D;
                       output_setup/func/SS 0.098839 ns, u_banks.return_select[3]$_SDFF_PP0_/QN to rd_data[62]
clocks         pass    slew/func/TT 28.442 ps (at most 60); port_skew/func/SS 0.021762 ns (at most 0.05)
electrical     pass    slew/func/SS 0 pins over, worst 0.2184 ns (at most 0.32)
sdc            pass    holds at 3 corners
constrained    pass    0 inputs without set_input_delay, 0 outputs without set_output_delay
exceptions     pass    0 of 2 exceptions without a reason
=============  ======  ======================================================================================

Before and after
----------------

The first routed lane failed the clock slew (102.86 ps at the typical corner on a leaf loaded by the input
buffer's clock pins) and passed hold at the fast corner by 0.3 ps.

=====================  ===================  ===================
Figure                 First routed lane    Second routed lane
=====================  ===================  ===================
Setup, SS              +73.1 ps             +67.3 ps
Hold, FF               +0.3 ps              +15.0 ps
Clock slew, TT         102.86 ps            28.44 ps
Port skew, SS          42.8 ps              21.8 ps
IR drop, VDD           0.551%               0.551%
Power, TT              28.1 mW              28.3 mW
Cell area              2,790 um2            2,895 um2
=====================  ===================  ===================

Open
----

The mutant score and the netlist simulations are the testbench's. Every netlist run stops at the first clock
edge, before any beat, on an assertion of the top's lane boundary that is live as soon as the boundary's reset
reads 1, so it does not yet judge the lane's netlists. The IR drop leaves 0.05% of its limit, at the input
buffer's supply bars. Flat timing with the top was not run here.

Passing run
-----------

After the bench caught 26 of the 30 drawn mutants and held the design's assertions until the first reset, a
second whole ``signoff run signoff/jenc_lane.toml -j 4 --record`` on the same routed lane ended
``SIGNOFF PASS jenc_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record``.
Its figures equal the first run's in ``runs/signoff.csv``. The lines that changed::

    PASS  gatesim      22 of 22 items passed, 863 s
    PASS  mutants      2 of 2 items passed, 882 s
            all: 86.667 % (at least 85), 26 of 30 caught
            control: 100 % (at least 70), 20 of 20 caught

=========  ===================  ===================
Check      First run            Passing run
=========  ===================  ===================
mutants    23 of 30, 18 of 20   26 of 30, 20 of 20
gatesim    0 of 22 runs         22 of 22 runs
verdict    FAIL                 PASS
=========  ===================  ===================
