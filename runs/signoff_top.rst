Sign-off of the routed top
==========================

One whole ``signoff run signoff/jenc.toml -j 4`` ran on the final layout of the top (``make top-final top-gds``,
the layout of ``top_layout.rst``) with the lane's routed views. It ended ``SIGNOFF FAIL``. Every timing, layout,
DRC and LVS check passed, and the remaining misses are the static IR drop, the netlist simulations, which stop
at an assertion inside the lane (the bench's, mended since), and the lane's own verdict. Two configuration faults were then mended and
checked again with ``--only structure,crossings``, which both passed.

Results
-------

===========  ========  =================================================================================
Check        Result    Figures and lines from the report
===========  ========  =================================================================================
slack        pass      setup +15.6 ps (func and lanes_off, SS), hold +11.0 ps (FF); shift setup +4.43 ns
clocks       pass      clock slew 37.2 ps at TT, skew 53 ps, port skew 22.5 ps, latency 448 ps at SS
electrical   pass
corners,     pass
parasitics
sdc,         pass      16 exceptions covering 435 endpoints
exceptions,
constrained
placement    pass      74.0% of the core, cells 2,934 um2 in 19,065 instances
macros,      pass
grid
routing      pass      0 router violations, 336 mm of signal wire, none on M1 or above M7
drc          pass      0 markers beyond the stock rules (110,674 stock markers) on 183 of 912 windows
lvs          pass      the lanes traced to their pins, the FIFO banks as LEF black boxes
equiv, rtl   pass      compared with scan_en = 0 and test_mode = 0
power        pass      130.7 mW, of which the four lanes 113.2 mW by their own run
bench,       pass      bench figure 4,000 coefficients per 1,000 cycles against 3,960
goals
mutants      pass      90% (control 85%)
ir           fail      VDD_AON 5.93%, VDD_ENC 4.70%, VSS 4.67% against 1.8%
gatesim      fail      lane assertion ``read_no_extra`` (``jenc_lane.sv`` line 188) in every test; passes
                       in a later ``--only gatesim`` run once the bench held its assertions until reset
structure    fail      16 ``[[allow]]`` names that match no finding (mended, then pass)
crossings    fail      the shift mode's static entry matched nothing (mended, then pass)
levels       open      the lane's own run says FAIL
record       open      no ``--record`` run of the top yet
===========  ========  =================================================================================

The DRC report's last lines::

    FAIL  drc          3 of 4 items passed, 2635 s
            fail pending/*: nothing fails under the pending row jenc:drc: remove the row
            note: the deck ran on 183 of the die's 912 windows; --seed draws others
            note: 110674 markers lie in 13 rules that stock blocks break too, and are not judged

The IR report::

    OPEN  ir           0 of 3 items passed, 896 s
            fail drop/VDD_AON: 5.9314 % (at most 1.8), 41.5 mV at u_merger.u_out_fifo.u_fifo_bank1/u_macro
            fail drop/VDD_ENC: 4.6986 % (at most 1.8), 32.9 mV at u_lane3 (611.928, 70.017)
            fail drop/VSS: 4.6734 % (at most 1.8), 32.7 mV at u_lane0 (86.616, 69.633)

Configuration faults
--------------------

The top registers all 64 bits of ``s_axis_tdata`` and hands them to the lanes, which ignore the top nibble of
each slot, so no top input is unread and the ``[[allow]]`` entry for those bits matched nothing. It was taken
out. Sign-off does not search the shift mode for crossings, so the static entry for the resets in shift matched
nothing either, and it went too. The register port's own crossings are now listed and verified.

Static IR drop
--------------

The die is 114.48 um tall, so the 50 um bump array holds one row over the strip and one over the lanes, 30
bumps in all (8 VDD_AON, 6 VDD_ENC, 16 VSS), and no VDD_AON bump over the FIFO banks. Two trials ran in scratch
folders with ``--only power,ir``; neither was taken into the flow, since neither passes and each moves the
floorplan.

=============================================  ========  ========  ========  =============
Layout                                         VDD_AON   VDD_ENC   VSS       routed setup
=============================================  ========  ========  ========  =============
committed, 114.48 um die                       5.93%     4.70%     4.67%     +12.6 ps
same layout, corner bump on VDD_AON, eight     1.90%     4.58%     6.17%
feed points a strap
strip 37.8 um, die 125.28 um, third bump row,  1.13%     3.21%     3.54%     +18.6 ps
corner bump on VDD_AON, eight feed points
as above with a 35.1 um strip (die 122.58 um)  0.52%     1.32%     1.77%     -38.7 ps
and M7 to M9 straps every 5.4 um
=============================================  ========  ========  ========  =============

With the third row alone, VDD_ENC and VSS still drop about twice the top's share: the straps above the lanes
(M7 at 0.544 um, M8 and M9 at 1.6 um, each net every 10.8 um) carry the lanes' 113 mW from twelve bumps. With
those straps every 5.4 um all three rails pass, VSS by 0.03 points, but the denser M7 over the strip cost the
routed setup 57 ps (-38.7 ps, and the ECO did not close it), so it needs its own timing work before it can
replace the committed floorplan. Its DRC was not run.

Not run
-------

The run was not repeated with ``--record``, so ``runs/signoff.csv`` has no row for the top. Flat timing of the
top with its lanes, the scan shift simulation and the four-state simulations were not run here.

Whole run on the 122.58 um die
------------------------------

After the grid and die change of the record "Static IR drop of the top", a whole
``signoff run signoff/jenc.toml -j 8 --record`` on the committed layout ended
``SIGNOFF FAIL jenc (not signed off): 27 passed; failed: ir, clocks, record``. The ir and record items failed
only on the pending rows that the run made stale (both rows are gone since), and the drop itself passed on all
three nets. The one real miss is the port skew of the clamp enable register, which stays listed::

    FAIL  clocks       22 of 24 items passed, 380 s
            fail port_skew/func/SS/clk_enc: 0.068289 ns (at most 0.05), u_power_ctrl.clamp_en$_SDFF_PP1_/CLK
            fail port_skew/func/TT/clk_enc: 0.05016 ns (at most 0.05)
    PASS  slack        54 of 54 items passed
    PASS  drc          3 of 3 items passed, 1876 s  (198 of 988 windows)
    PASS  gatesim      22 of 22 items passed
    PASS  levels       1 of 1 items passed

==================  ===================  ===================
Figure              114.48 um die        122.58 um die
==================  ===================  ===================
setup slack         +15.6 ps             +1.4 ps
hold slack          +11.0 ps             +16.1 ps
drop VDD_AON        5.93%                0.73%
drop VDD_ENC        4.70%                1.32%
drop VSS            4.67%                1.59%
port skew           22.5 ps              68.3 ps (SS)
die area            86,572 um2           92,697 um2
power               130.7 mW             131.3 mW
==================  ===================  ===================

Its figures are in ``runs/signoff.csv``.
