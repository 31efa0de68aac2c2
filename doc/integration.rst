Integration notes
=================

Hallingdal-JENC is handed to chip integration as one hard block, ``jenc``, with its four lanes already placed
inside it. These notes give what the chip needs around it. The ports, registers and their timing are in the
interface specification, and the design itself in the specification.

Views
-----

``make handoff`` rebuilds every view from the committed files and collects them in ``build/handoff/``. In
release 3.0 the files of both levels are new, built at 1.1 GHz, and only the two LEFs, the UPF and the bump
file are the same as in release 2.2 (section Release 3.0 change).

==================================== =======================================================================
File                                 Contents
==================================== =======================================================================
``jenc.gds``                         the top with the lanes, the kit's cells and the SRAM abstracts merged
``jenc.v``                           the top's final netlist, lanes as instances of ``jenc_lane``
``jenc.lef``                         the top's abstract: ``s_axis_*`` pins on M4 at the west edge,
                                     ``m_axis_*`` on M4 at the east edge, every other signal pin on M5 at
                                     the south edge, VDD_ENC, VDD_AON and VSS as their M9 straps, and M1 to
                                     M8 closed over the whole die
``jenc_{ss,tt,ff}.lib``              the top's timing models of ``func``, one for each corner (below)
``jenc_lane.gds``, ``jenc_lane.v``   the lane's layout and final netlist
``jenc_lane.lef``                    the lane's abstract, pins on M5 at the south edge, supplies on M6
``jenc_lane_{ss,tt,ff}.lib``         the lane's timing models, each written with only its own corner loaded
                                     and from constraints without a driving cell
``jenc.spef``, ``jenc_lane.spef``    parasitics of the routed layouts, extracted as sign-off extracts them
``jenc_{func,lanes_off,shift}.sdc``  the top's constraints by mode, written out flat with no file sourced;
                                     each port budget counts from a register's clock pin
                                     (``-reference_pin``)
``jenc.upf``                         power intent: PD_TOP on VDD_AON, PD_LANE (the four lanes) on VDD_ENC
``jenc.bumps.toml``                  the supplies' feed points on M9, as sign-off's IR analysis takes them
``jenc_spares.txt``,                 every spare cell of each level: name, type, master, place (um),
``jenc_lane_spares.txt``             orientation, used or free, and the net of each pin (section Spare cells
                                     and decaps)
``jenc_lef_compare.txt``,            the comparison of each level's LEF with release 3.0's: a FAIL line for
``jenc_lane_lef_compare.txt``        a change of outline or pins, which stops the hand-off, and a note for
                                     any other difference
``ir/jenc_*.voltage.csv``            static drop at full load as the voltage at every cell pin, from the own
                                     checks' run on these same layouts: VDD_ENC, VDD_AON and VSS of the top
                                     (``jenc_NET``), and VDD (VDD_ENC) and VSS of the busiest lane
                                     (``jenc_lane_NET``)
``manifest.txt``                     size and SHA-256 of every other file
==================================== =======================================================================

The SRAM macros (``fakeram_256x64``, ``fakeram_256x128``, ``fakeregfile_128x64``) are the kit's abstract
stand-ins. They have typical-only timing and no layout, so every figure that rests on them is an estimate.

Outline and pins
----------------

The block is a rectangle of 396.306 x 225.72 um (89,454 um2) with the lanes along its north edge. Its core runs
from (1.296, 1.08) to (395.01, 224.64) um, 393.714 x 223.56 um. The four lanes (80.73 x 161.46 um each, R0)
stand at x = 1.296, 86.4, 171.504 and 256.608 um, y = 63.18 um, 4.37 um apart. The FIFO banks (16.72 x 42.0 um)
stand back to back in the north-east corner at (347.274, 182.64) um in R0 and (368.314, 182.64) um in MY, each
facing a channel of under 10 um. The logic strip runs along the south edge under the lanes and up the corner
below the banks. Release 1.0 (756.216 x 122.58 um, commit ``8b393ec``) had the same pins on the same edges.

========== ======= ============================================================================
Edge       Layer   Pins
========== ======= ============================================================================
west       M4      ``s_axis_*`` (70)
east       M4      ``m_axis_*`` (75)
south      M5      ``cfg_*``, ``clk_cfg``, ``cfg_rst_n``, ``clk_enc``, ``enc_rst_n``,
                   ``enc_pwr_good``, ``scan_*``, ``test_mode`` (132)
north      none
========== ======= ============================================================================

Signals are routed on M2 to M7 inside the block (clocks on M4 to M7), the lanes use M1 to M6, and M8 and M9
carry only power. The LEF closes M1 to M8 over the whole die, so the chip may route over the block on M9
only, between the supply straps.

Lane pins
~~~~~~~~~

The lane is placed only inside ``jenc``, but its own abstract (``jenc_lane.lef``) is part of the hand-off.
Its 249 pins are 0.024 x 0.084 um on M5 at the south edge, 0.288 um apart, with centres in these ranges (x in
um from the lane's lower left corner):

================================================================ ===================
Pins                                                             Centres, x (um)
================================================================ ===================
``coef_valid``, ``coef_last``, ``coef_user``, ``coef_data``,     3.132 to 23.004
``coef_ready``
``rst_n``, ``scan_en``, ``test_mode``, ``scan_in``, ``clk_enc``, 24.012 to 27.756
``scan_out`` (``clk_enc`` at 26.316)
``tbl_we``, ``tbl_addr``, ``tbl_wdata``                          28.764 to 49.788
``rd_req``, ``rd_addr``, ``ivl_release``, ``rd_data``,           50.796 to 76.716
``ivl_done``, ``ivl_bytes``, ``ivl_last``, ``lane_idle``,
``lane_error``
================================================================ ===================

Power
-----

The block has three supplies, all on M9 bumps at a 50 um pitch with 16 um pads: VDD_AON over the south strip
and the north-east corner, VDD_ENC only over the lanes, and VSS over both and across the lanes' edges. The IR
figures assume exactly these bumps, with their centres (x, y in um from the die's lower left corner) on the grid
x = 20 + 50k and y = 12 + 50k. ``signoff/jenc.bumps.toml`` (generated by ``flow/jenc/bumps.tcl``) gives each bump
as the points of the M9 straps under its pad, as sign-off's IR analysis takes them, and the chip's bump map must
put its bumps there. Release 1.0's map (columns from 25 um, three rows) does not fit this die.

======== ====== ========================================================================
Supply   Bumps  Centres, x at each row (um)
======== ====== ========================================================================
VDD_AON  6      y = 12: 20, 120, 220, 320; y = 62: 370; y = 212: 370
VDD_ENC  12     y = 112: 20, 120, 220, 320; y = 162: 70, 120, 220, 270;
                y = 212: 20, 120, 220, 320
VSS      22     y = 12: 70, 170, 270, 370; y = 62: 20, 70, 120, 170, 220, 270, 320;
                y = 112: 70, 170, 270, 370; y = 162: 20, 170, 320, 370; y = 212: 70, 170, 270
======== ====== ========================================================================

Each lane has three VDD_ENC bumps wholly over it (specification, section Top outline and bumps, for the counts
by lane).

VDD_ENC feeds only the lanes, and the board may switch it off. There is no power switch on the chip.

Power at full load comes from the workload run of the testbench at the typical corner (TT) in ``func``, with
``clk_enc`` at 1.1 GHz, in the record runs of the run records "Release 3.2: function repairs" and "Release 3.1:
power recovery at 1.1 GHz". Sign-off's figure adds the limits' SRAM estimates to every SRAM, each SRAM counted at
one access a cycle (3.3 mW for a 256x128, 2.2 mW for a 256x64 and 1.65 mW for the 128x64), whether the workload
uses it or not. That is 46.2 mW of the block, which no change of the layout moves:

================================== ============ ============ ============ =====================================
Figure                             Release 3.2  Release 3.1  Release 3.0  Run
================================== ============ ============ ============ =====================================
block at full load                 94.31 mW     94.26 mW     142.66 mW    sign-off's power check of the top,
                                                                          each lane at its own run's figure
one lane at full load              19.96 mW     19.96 mW     31.13 mW     sign-off's power check of the lane
================================== ============ ============ ============ =====================================

Where the block's power goes, from ``signoff/power_breakdown.py`` on the same runs (run record "Release 3.1 power
breakdown"):

================================== ========== ==========
Group                              3.1 (mW)   3.0 (mW)
================================== ========== ==========
SRAM estimates of the limits       46.20      46.20
SRAM clock pins                    23.60      64.28
SRAM leakage and other pins        2.41       2.41
standard cells                     22.05      29.78
total                              94.26      142.66
================================== ========== ==========

Each SRAM clock pin draws 1.345 pJ on every edge. In release 3.1 the coded banks, the input buffer's write and
read clocks and the output FIFO's banks are clocked only in the cycles that access them (duty 11%, 25%, 25% and
58% on the workload), and the AC tables, read in 97% of cycles, every cycle. Standard-cell leakage is 6 uW in a
lane and 9 uW in the top outside its lanes.

The static drop is shared between the levels, 0.8% to the lane and 1.6% to the top. Their sum, 2.4% at the
workload's power, is the specification's 3% at 1.25 times that power (specification, section IR drop). The SRAMs
are counted at 3.3 mW (256x128), 2.2 mW (256x64) and 1.65 mW (128x64) each, accessed every cycle at 1.1 GHz.
Sign-off's ir checks in the same runs read:

======== ========= ============ ============ ============ ==========
Level    Net       Release 3.2  Release 3.1  Release 3.0  Share
======== ========= ============ ============ ============ ==========
lane     VDD       0.260%       0.260%       0.614%       0.8%
lane     VSS       0.460%       0.460%       0.645%       0.8%
top      VDD_AON   0.504%       0.426%       0.536%       1.6%
top      VDD_ENC   0.497%       0.497%       0.775%       1.6%
top      VSS       0.738%       0.737%       0.948%       1.6%
======== ========= ============ ============ ============ ==========

The lane's VDD is VDD_ENC. The IR figures use the full-load power. Activity comes from a simulation without cell
delays, so glitch power is left out, and the SRAMs' power is only what their typical views and the estimates
above state, so every figure that includes them is an estimate.

The PMIC may remove VDD_ENC only while STATUS.LANES_OFF is 1, and must report the rail with ``enc_pwr_good``
(asynchronous, synchronized inside). ``enc_pwr_good`` must fall at least 20 ns before VDD_ENC drops below 0.63 V.
Software powers the lanes down by clearing ENABLE, waiting for STATUS.IDLE, and clearing CTRL.LANE_POWER. The
block then sets the clamps, resets the lanes, stops their clocks and sets LANES_OFF. Power-up starts once
CTRL.LANE_POWER is 1 and ``enc_pwr_good`` is 1, and ends with LANES_ON. The tables are lost with the rail, so
TABLES_VALID falls and software must load them again before the next frame.

Every lane output is clamped to 0 by an ordinary AND gate in the top (``u_boundaryK/u_clamp``), because the
library has no isolation cell. The UPF's isolation strategy names those instances.

Spare cells and decaps
----------------------

Both levels carry spare cells, so that a later logic change can be made in the metal layers alone. They stand
in clusters, each with its own TIEHI and TIELO, and every input (clock, reset and set pins included) is tied
through those cells, never to a rail, so a change cuts a wire rather than removes a cell. Every output is open.
The cells are at the regular threshold and the smallest drive, and are named
``spare_<level>_c<NN>_<type>_<k>``, with the tie nets ``spare_<level>_c<NN>_hi`` and ``_lo``.

========== ======== ================================================================ ========== ========
Level      Clusters Mix of a cluster                                                 Spare area Reach
========== ======== ================================================================ ========== ========
jenc_lane  29       2 NAND2, 2 NOR2, 2 INV, AND2, OR2, XOR2, AOI22, OAI22, BUF,      47.4 um2,  16.6 um
                    DFFHQN, DFFASRHQN, TIEHI, TIELO                                  1.61%
jenc       94       7 clusters with that mix (each lane's boundary row, the          93.9 um2,  18.2 um
                    distributor, the merger, the FIFO corner), 87 lighter ones       3.70%
                    without AND2, OR2, XOR2 and DFFASRHQN
========== ======== ================================================================ ========== ========

The reach is the largest distance (Manhattan, centre to centre) from a logic cell to the nearest spare, and the
share is of the level's standard-cell area, spares included. The table's figures are release 2.1's (run record
"Release 2.1: spare cells and decaps"). Each lane's spares are on VDD_ENC and the top's on VDD_AON, outside the
lanes. The hand-off's spare lists give every spare with its place and ties. A free spare flop is no clock sink, has
no scan connection and joins no chain, so its clock pin is unclocked to a timer, and a chip-level check of
unclocked registers must leave the free ``spare_*_dff*`` pins out. Release 2.2 used twelve of the top's spares for
its power-loss flag. Release 3.0 has the flag in its RTL, so every spare of both levels is free again. A change is
routed with the cells, fill and decaps left in place. The method was tried on a copy of the routed lane (``make
lane-metal-eco``), and sign-off's frozen check, with the base layers, pins and outline kept, passed on it and
failed when one cell was moved.

Every gap in the rows that takes one holds a decap cell (the kit's DECAPx1 to DECAPx10), placed before detailed
routing: first beside each clock buffer and clock gate, which keep four free sites on their right for it, then
within 3 um of the SRAMs, then everywhere else, with plain fillers only in gaps of one to three sites. In release
2.1 the lane held 20,458 decaps and the top 92,772, and 96.9% and 99.5% of the clock cells had one in their row
within 1 um. The kit gives the decap cells no Liberty view and no capacitance figure, so the power and IR figures
do not count them, and the dynamic drop was not analysed.

Release 3.2 change
------------------

Release 3.2 mends four function faults of the top, in release 3.1's outline, pins and bumps (release notes,
release 3.2). For the chip this means:

* ``jenc.lef`` and ``jenc_lane.lef`` are byte-identical to release 3.0's, and so are the UPF and the bump file.
* The top's GDS, netlist, SPEF, Liberty models and SDC are new. The lane's GDS and netlist are release 3.1's,
  and its Liberty models and SPEF are written anew from the extraction that sign-off runs, as the top's are.
* The board must drop ``enc_pwr_good`` at least 20 ns before VDD_ENC falls below 0.63 V (section Power).
* The block takes 94.31 mW on the workload at TT, and a lane 19.96 mW.
* Software needs no change.

Release 3.1 stays buildable from its own commit, ``8389a32``, as the README says.

Release 3.1 change
------------------

Release 3.1 recovers power at 1.1 GHz in release 3.0's outline, pins and bumps (specification, section Release
3.1: power recovery at 1.1 GHz). For the chip this means:

* The block takes 94.26 mW on the workload at TT and a lane 19.96 mW, against 142.66 and 31.13 mW (section
  Power). Both figures hold the SRAM estimates at one access a cycle.
* ``jenc.lef`` and ``jenc_lane.lef`` are byte-identical to release 3.0's, and so are the UPF and the bump file.
  ``make handoff`` compares both LEFs with release 3.0's and stops on any change of outline or pins.
* Every other view of both levels is new: GDS, netlists, SPEF, Liberty models at SS, TT and FF, and the SDC of
  every mode. The ports' budgets and the clocks are unchanged.
* The static drop falls with the power (section Power).
* Software needs no change.

Release 3.0 stays buildable from its own commit, ``2defd8f``, as the README says.

Release 3.0 change
------------------

Release 3.0 is the 1.1 GHz grade, in release 2.2's outline, pins and bump map (specification, section Release
3.0: the 1.1 GHz grade). For the chip this means:

* ``jenc.lef`` and ``jenc_lane.lef`` are byte-identical to release 2.2's, and so are the UPF and the bump file.
  ``make handoff`` compares both LEFs with release 2.2's and stops on any change of outline or pins.
* Every other view of both levels is new: GDS, netlists, SPEF, Liberty models at SS, TT and FF, and the SDC of
  every mode.
* ``clk_enc`` runs at 1.1 GHz. The SDCs and the testbench use 0.908 ns, within the 0.909 ns limit (section
  Clocks, resets and test).
* ERROR[6] (PWR_LOST) is native RTL and behaves as in release 2.2, so software needs no change.
* The flag's flop is on a scan chain, so the 56 stuck-at faults of its logic, which release 2.2 left outside
  single-capture scan, are no longer left out.
* Every spare of both levels is free, as the hand-off's spare lists show.
* The SRAM power estimates and the split of the IR budget between the levels are new (section Power).

Release 2.2 stays buildable from its own commit, ``5f7766e``, as the README says.

Clocks, resets and test
-----------------------

``clk_enc`` runs at 1.1 GHz (0.908 ns in the SDC, against a limit of 0.909 ns) and ``clk_cfg`` at 200 MHz,
asynchronous to each other. Each clock pin needs a driver no weaker than a BUFx2. The resets ``enc_rst_n`` and
``cfg_rst_n`` are asynchronous, active low and must be held for at least 50 ns. In scan shift both clock pins carry
the 100 MHz test clock, with ``scan_en`` and ``test_mode`` at 1. There are 24 chains: 20 pass through the lanes
(five a lane, ``scan_in[0]`` to ``scan_in[19]``, 929 flops each) and four hold the top's own flops (``scan_in[20]``
to ``scan_in[23]``, 924, 924, 924 and 922 flops in release 3.1). ``test_mode`` opens every clamp and clock gate, so
scan test needs VDD_ENC up. Where a top chain passes from one clock's flops to the other's, a lockup latch
(``scan_lockup_*``, 4 in all in release 3.1 and 8 in release 3.0, one at each clock change) holds the step, so the two clock
pins may be driven from one test clock with their trees' skew. Each chain is as many shift cycles long as it has
flops; chains pass through the clamps, and lane chains come out inverted. The lengths and latches are those that the
floorplan check traces on the routed layouts (``signoff/check_floorplan.py --stage routed``).

The block is timed in three modes, each with its own SDC in ``constraints/jenc/``: ``func``, ``lanes_off``
(the clamps set by case analysis, so no path starts in a lane) and ``shift``. The port budgets outside the block
are counted from the mean clock arrival at the block's registers, with a 10 fF load and a BUFx2 driver on every
port. They stay absolute at 1.1 GHz, because the quantizer's and the DMA's delays do not follow our clock. With
30 ps of setup uncertainty, the block keeps the rest of the period inside:

===================================  ======================  ==============================
Ports                                Outside                 Inside
===================================  ======================  ==============================
``s_axis_*``                         400 ps                  908 - 400 - 30 = 478 ps
``m_axis_*``                         500 ps                  908 - 500 - 30 = 378 ps
``cfg_*`` (on ``clk_cfg``, 5.0 ns)   2.25 ns                 5000 - 2250 - 30 = 2,720 ps
``scan_en``, ``scan_in``,            454 ps, half the cycle  908 - 454 - 30 = 424 ps
``scan_out``
===================================  ======================  ==============================

Timing model of the block
-------------------------

The chip times the block through one Liberty cell, ``jenc``, at each corner (``jenc_ss.lib``, ``jenc_tt.lib``,
``jenc_ff.lib``). ``flow/jenc/views.tcl`` writes each model from the routed top with its wires extracted as
sign-off extracts them (``flow/common/extract.tcl``), the lanes standing in as their own models of the same
corner, written the same way, in a session that loads that corner alone. With several corners loaded, every model
would take the slow corner's clock to output. The session times the inputs of each gate one by one, as sign-off's
timer does (below). The models are of ``func``. Their constraints (``constraints/jenc/views.sdc``) hold its
clocks, case analysis, loads and derates, and leave out the driving cell and the clock uncertainty, which the chip
gives. A driving cell can be counted into every arc of a model, and an uncertainty goes into the clock pins'
minimum period.

The delay arcs of the models (clock to output) hold nominal delays, so the chip's own 5% derate applies to them
as to any cell. The setup and hold arcs of the inputs already hold the block's derated paths and clock tree. The
models carry no supply pins, which the LEF and the UPF give. The exceptions between ``clk_cfg`` and ``clk_enc``
are left out of them, which changes no port time in the check below.

The resets and ``enc_pwr_good`` are bounded by one ``clk_enc`` period from the pin to the synchronizer, with
the clock tree left out (``set_max_delay -ignore_clock_latency``). An arc against the clock pin holds the
tree's insertion delay (some 410 ps of ``clk_enc`` at SS on the early layout of the run record "Top hand-off
views and their check against flat timing"), which the chip would then take as slack. So the arcs of these
three pins come from a second model written with ideal clocks, whose clocks keep the routed tree's
slew at the synchronizers, and they hold only the path to the synchronizer and its setup time. The chip should
bound the three pins the same way. Timed as ordinary clocked inputs, they read pessimistic by the insertion
delay.

``make handoff`` checks every model against the flat timing of the routed top with its four lanes, at the same
corner and on the same parasitics, sign-off's extraction of both levels, before it collects the views
(``signoff/model_check.py``). Both read the hand-off constraints of ``func``, and every port's arrival and
required times are compared, early and late, rise and fall. The constraints count each port budget from a
register's clock pin inside the block, which the model does not have, so each ``-reference_pin`` is first replaced
by that pin's clock arrival in the flat timing of the corner. Flat and model then time the same constraints, and
no flat path gains the shared part of two clock paths inside the block, which no model can give. The required
times of the two clock ports are not compared, since no path starts there.

The check allows 5 ps between model and flat on every time. A sound model differs from flat where its tables
are read between their index points at a port's own slew and load, and where the three asynchronous pins take one
mean clock slew for each clock. In release 1.0 that came to at most 2.4 ps. Each fault met while the views were
set up came out far larger, the smallest at 15.8 ps, so 5 ps separated the two with room for a changed layout.
It is also under the 8 ps of hold uncertainty in the constraints.

Release 2.0 missed it at one port. Its models gave ``m_axis_tready`` a hold requirement up to 11.2 ps later
than flat timing, on the safe side. The router's timer by default takes the inputs of a gate that carry one
signal (fan-out of one source that meets again) as switching together, which can shorten an early arc. The
model writer did so on an AO32 gate on the port's fastest path, into the output FIFO's queue (23.2 ps from B2
to Y against 28.9 ps), also when the model was written from the flat top, and flat timing of the top with its
lanes' netlists did not. Sign-off's timer, OpenSTA in OpenROAD, takes every input on its own. Since release
2.0.1 the models are written, and the check times both sides, with the inputs taken one by one
(``tools/timer_reading.tcl``). On the three hold paths probed, two from ``m_axis_tready`` (one through that
gate) and one from ``s_axis_tuser[0]`` through an AO33 gate, that reading of the flat top equals OpenSTA's (sta
3.1.0) within 0.1 ps. In release 2.0.1 the lane's models came out byte-identical either way, and the top's three
models were the only hand-off files that changed. Release 2.0.1's check read:

======  ==============  ======================================  =======================================
Corner  Times compared  Worst (ps)                              ``m_axis_tready``, worst (ps)
======  ==============  ======================================  =======================================
SS      2,180           +3.1, ``scan_out[4]``, late arrival     +1.0 (release 2.0: +11.2)
TT      2,180           +2.5, ``scan_out[9]``, late arrival     +0.9 (release 2.0: +7.3)
FF      2,180           +2.9, ``scan_out[13]``, late arrival    +1.1 (release 2.0: +5.8)
======  ==============  ======================================  =======================================

In release 2.0.1, 1,086 of each corner's 2,180 times were the model's own (required times at inputs and arrivals at
outputs), and the rest were set by the constraints on both sides. The faults, each seen to fail the check, are in
this table.

========================================================================  ==========  ==================
Model or reading                                                          Worst (ps)  Port
========================================================================  ==========  ==================
SS model timed at the FF corner                                           387.5       ``scan_out[6]``
asynchronous pins' arcs holding the clock tree (SS)                       414.1       ``enc_rst_n``
chip derate left off the model's delay arcs (SS)                          40.6        ``m_axis_tdata[22]``
asynchronous pins' arcs at ideal clocks without the tree's slew (SS)      15.8        ``enc_pwr_good``
release 2.0's models, inputs of a gate taken as switching together (SS)   11.7        ``m_axis_tready``
========================================================================  ==========  ==================

The first table's figures come from ``make handoff`` in a fresh clone of release 2.0.1, run record "Release
2.0.1: the top's models on sign-off's timer reading", and release 2.0's from the run record "Release 2.0:
clean-checkout sign-off, release runs and hand-off". The faults' figures come from the run record
"Top hand-off views and their check against flat timing", on an earlier layout, but for the last, which comes
from release 2.0.1's record.

Open items
----------

Release 3.2 is release 3.1 with four function repairs of the top, laid out anew in the same outline, pins and bump
map; the release notes give its runs. A whole sign-off run of the lane and of the top ends in SIGNOFF PASS at
0.908 ns, in every mode at the slow and fast corners, with both power goals met (19.96 mW against 28.0, 94.31 mW
against 128.4), and the lane's routed utilization (51.41%) is within its band. The top's models lie within 1.2 ps
(SS), 0.9 ps (TT) and 0.9 ps (FF) of flat timing at every port, both on sign-off's extraction (section Timing
model of the block), and ``signoff/pending`` is empty. The top's netlist holds 20 SLVT cells (0.03% counted flat)
and 22 lockup latches (``scan_lockup_*``) on its scan chains, which the ECO stages put in on the routed layout.
The thinnest margin is the top's hold, +3.9 ps at FF on a scan stitch from the clamp enable register into
``u_boundary1``. Flat timing reads -3.6 ps of hold at FF on the port path from ``scan_in[23]`` into the first flop
of top chain 23, which the top's sign-off reads at +14.7 ps in ``shift``.

Estimates, and what was not checked:

* Every figure that touches an SRAM (its paths, power and drop) rests on the kit's typical-only abstract views,
  and the lane's timing inside the top on its own Liberty models. DRC and LVS see the SRAMs as their LEF pins.
* The kit has no LVS deck: sign-off traced the GDS's metal and vias to the cells' pins and extracted no device.
  The kit has no antenna rules, so no antenna check ran.
* Power comes from a simulation without cell delays, so glitch power is left out. The AC tables' clocks are not
  gated (section Power). The decap cells have no Liberty view and no capacitance figure, so no power or drop
  figure counts them, and the dynamic drop was not analysed.
* The top's timing models carry only ``func``; ``lanes_off`` and ``shift`` are given as SDC for the chip's own
  flat timing.
* Scan chains were shifted in simulation, and the stuck-at fault coverage of a test pattern set was not
  measured.
