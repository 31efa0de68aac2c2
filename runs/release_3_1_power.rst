Release 3.1 power breakdown
===========================

Release 3.1 must bring sign-off's ``power_mw`` (TT, the dense workload, ``clk_enc`` at 0.908 ns) from 31.13 to
at most 28.0 mW in the lane and from 142.66 to at most 128.4 mW at the top. Before any change we split both
figures into groups that add up to sign-off's own number, so that each planned step can be weighed against
what it can reach.

The breakdown reads release 3.0's sign-off runs on the final layouts (lane ``final.def`` md5 ``402ff1d3``)
with ``signoff/power_breakdown.py``. It takes each instance's power from the run's ``power/instances.tsv``,
adds the limits' SRAM estimates (``[power] macro_mw``, 10.45 mW in a lane and 4.4 mW at the top) and, at the top,
counts each lane at the lane run's 31.13 mW, as sign-off does. A power session of our own in the router's
timer reads the same Liberty files, layout, TT parasitics and activity as sign-off's and gives two readings.
The first repeats sign-off's. The second silences every non-clock pin of each register and SRAM (no toggles,
the same static probability), which leaves their clock-pin part. The clock network is traced from the clock
ports through buffers, inverters and the clock pins of clock gates to the register, SRAM and lane clock pins.

We ran it with ``PNR`` set to the layout command of ``tools/tools.mk`` at 4 threads on cores 0 to 3. Here
``RUN`` holds copies of the two sign-off runs, kept outside ``build/`` because a new run empties its folder,
and ``R30`` a copy of release 3.0's build:

.. code-block:: text

   python3 signoff/power_breakdown.py RUN/jenc_lane signoff/jenc_lane.limits.toml breakdown_lane.txt \
     --idle R30/checks/idle_power/power.json
   python3 signoff/power_breakdown.py RUN/jenc signoff/jenc.limits.toml breakdown_top.txt \
     --lane RUN/jenc_lane --lef R30/jenc_lane/jenc_lane.lef --idle R30/checks/idle_power/power.json

Every figure below comes from these two runs, which took 5 s and 8 s and passed all ten of their checks.

Checks of the reading
---------------------

Each level passes these checks within 0.01 mW:

* the groups and the units each add up to ``power_mw``
* the SRAM Liberty power, the estimates and the lanes add up to ``macro_power_mw``
* the internal, switching and leakage sums, and sign-off's own clock, sequential and combinational groups
  rebuilt from its ``clocks.log``, equal the report's figures
* the session's register totals equal sign-off's

The traced clock network is exactly sign-off's clock group, 1,375 cells in the lane (641 of them clock gates)
and 1,017 at the top (488). With sign-off's activity unchanged, the session reads the registers 0.00004 mW
(lane) and 0.0001 mW (top) below sign-off, and no register differs by more than 0.4 nW.

Lane
----

===========================  ======  ======  =====
Group                         Cells      mW      %
===========================  ======  ======  =====
SRAM estimates (limits)           4  10.450   33.6
SRAM clock pins                   4  14.642   47.0
SRAM other pins and outputs       4   0.012    0.0
SRAM leakage                      4   0.516    1.7
clock buffers and inverters     734   2.308    7.4
clock gates                     641   0.367    1.2
register clock pins           4,707   1.610    5.2
register data                 4,707   0.449    1.4
combinational logic           9,495   0.769    2.5
standard-cell leakage        15,577   0.009    0.0
total                                31.130  100.0
===========================  ======  ======  =====

Four fifths of the lane is SRAM, and the SRAMs' Liberty share (15.17 mW) is almost all clock pin. The kit's
views give each clock pin 1.345 pJ a transition and any other pin at most 0.013 pJ, so the clock pins carry
99.89 to 99.95% of each macro's dynamic power. Such a macro draws its full power on every clock edge, whether
it is accessed or not. The standard cells come to 5.51 mW, and 2.68 mW of it is the clock tree and gates.

=========================  ===============  =====  =====  ======
Unit                       SRAM (estimate)  Clock  Logic   Total
=========================  ===============  =====  =====  ======
input buffer                 7.639 (1.650)  0.144  0.085   7.868
stager                                   -  0.249  0.214   0.463
scanner                                  -  0.294  0.156   0.450
Huffman lookup and tables    5.260 (2.200)  0.292  0.157   5.708
packer                                   -  0.508  0.241   0.749
coded banks                 12.721 (6.600)  0.388  0.046  13.155
table port                               -  0.097  0.000   0.097
logic between units                      -      -  0.003   0.003
outside any unit                         -  2.312  0.324   2.636
=========================  ===============  =====  =====  ======

Logic is the register data part, combinational logic and leakage. Outside any unit, the clock tree takes
2.24 mW, the repair and hold buffers 0.28 mW and the port registers 0.10 mW. The lane has no DC coder of its
own. The scanner forms the DC difference, and the Huffman lookup holds the DC code tables in flops beside the AC
table SRAM. A clock gate belongs to the unit of the registers behind it, and a logic cell named by number
alone to the unit that its output reaches.

Top
---

===========================  ======  =======  =====
Group                         Cells       mW      %
===========================  ======  =======  =====
SRAM estimates (limits)           2    4.400    3.1
SRAM clock pins                   2    5.707    4.0
SRAM other pins and outputs       2    0.039    0.0
SRAM leakage                      2    0.258    0.2
clock buffers and inverters     529    2.677    1.9
clock gates                     488    0.448    0.3
register clock pins           3,802    1.921    1.3
register data                 3,802    0.907    0.6
combinational logic          11,798    1.773    1.2
standard-cell leakage        16,617    0.009    0.0
lanes at 31.13 mW each            4  124.520   87.3
total                                142.659  100.0
===========================  ======  =======  =====

=============================  ===============  =====  =====  =======
Unit                           SRAM (estimate)  Clock  Logic    Total
=============================  ===============  =====  =====  =======
distributor                                  -  0.135  0.129    0.264
lane boundaries and read hops                -  0.785  0.448    1.232
stuffer                                      -  0.362  0.239    0.602
output FIFO                     10.404 (4.400)  0.553  0.367   11.324
merger                                       -  0.442  0.424    0.867
register port                                -  0.041  0.000    0.041
power control                                -  0.046  0.002    0.047
lanes                                        -      -  0.015  124.535
logic between units                          -      -  0.009    0.009
outside any unit                             -  2.682  1.057    3.740
=============================  ===============  =====  =====  =======

The lanes row holds their 124.52 mW and the top's logic that feeds only them. Outside any unit, the clock tree
takes 2.68 mW and the repair and hold buffers 1.05 mW. The lane clock gates count under power control.

SRAM access duty
----------------

The enable's static probability is the share of cycles in which each SRAM is used. A clock gate on its enable
would let the clock pin toggle only in those cycles and save (1 - duty) x clock-pin power:

=====  ====================================  ======  =====  ==============  ===========
Level  SRAM                                  Enable   Duty  Clock pin (mW)  Saving (mW)
=====  ====================================  ======  =====  ==============  ===========
lane   ``u_banks.u_bank0``                   ce_in   0.110           2.928        2.606
lane   ``u_banks.u_bank1``                   ce_in   0.110           2.928        2.606
lane   ``u_coder.u_huffman.u_ac_table``      ce_in   0.966           2.928        0.099
lane   ``u_inbuf.u_regfile``                 wen_in  0.245    2.928 (wclk)        2.210
lane   ``u_inbuf.u_regfile``                 ren_in  0.245    2.928 (rclk)        2.210
top    ``u_merger.u_out_fifo.u_fifo_bank0``  ce_in   0.584           2.854        1.186
top    ``u_merger.u_out_fifo.u_fifo_bank1``  ce_in   0.584           2.854        1.186
=====  ====================================  ======  =====  ==============  ===========

That is 9.731 mW in a lane and 2.373 mW at the top outside the lanes. The write enables are low more often
(0.037 on the banks, 0 on the AC table, 0.292 on the FIFO banks), but they gate no clock of their own, since
every access needs ``ce_in``.

Clock gates
-----------

=============  ==========  ==============  =======  =========  =============  ======
ENA duty       Lane gates  Lane registers  Lane mW  Top gates  Top registers  Top mW
=============  ==========  ==============  =======  =========  =============  ======
below 0.05            560           3,220    0.018        301          1,696   0.052
0.05 to 0.25           30             171    0.023         57            311   0.089
0.25 to 0.75            3              15    0.011        111            626   0.459
0.75 and over          48             276    0.345         19            592   0.713
ungated                 -             963    1.213          -            477   0.609
=============  ==========  ==============  =======  =========  =============  ======

The mW columns hold the clock-pin part of the registers behind the gates, each register counted behind its
nearest gate. The lane's 560 gates below 5% duty draw 0.248 mW themselves, fourteen times what their 3,220
registers draw. At the top the merger's branch gate (``u_merger_gate``) is open 96% of the time and holds 506
registers and 1.54 mW of tree behind it. The spare flops (62 in a lane, 100 at the top) sit on no clock net and
are left out. Every gate is listed beside each output, in ``breakdown_lane.gates.tsv`` and
``breakdown_top.gates.tsv``.

Against the idle check
----------------------

The standard cells in sign-off's figure come out above the idle check's full-load figures, which are from a
simulation of their own:

==============  =============  ===============  ================
Standard cells  Sign-off (mW)  Idle check (mW)   Difference (mW)
==============  =============  ===============  ================
top                     7.735            7.658            +0.077
each lane               5.511   5.418 to 5.423  +0.088 to +0.093
all                    29.778           29.340            +0.439
==============  =============  ===============  ================

Expected savings
----------------

These savings are expected, not measured. Each is read from the breakdown above and counts in the model that
sign-off uses, where the limits' estimates stay as they are. The top's column counts its own logic and its four
lanes.

=====================  ============  ============  ===================================================
Step                      Lane (mW)      Top (mW)  Basis
=====================  ============  ============  ===================================================
SRAM clock gates               9.73         41.30  the duty table, less about 0.002 mW a new gate
register clock gating    up to 0.84    up to 3.57  ungated registers that change in under 5% of cycles
low-duty gates         part of 0.25  part of 1.14  the own power of gates below 5% duty
clock tree             0.23 a tenth  1.19 a tenth  each 10% of the tree's buffers
data toggles           0.12 a tenth  0.76 a tenth  each 10% of register data and logic
sizing                   up to 0.28    up to 2.17  the repair and hold buffers
=====================  ============  ============  ===================================================

The register clock gating counts the 659 ungated registers of a lane and the 157 of the top's own logic whose
output changes in fewer than 5% of cycles. An enable that is high exactly when a register changes would save at
most 1.10 mW of a lane's ungated registers and 0.56 mW of the top's. The low-duty gates give part of their own
power back where gates that share an enable are merged. The tree's buffers hold 2.31 mW in a lane and 2.68 mW
in the top's own logic, register data and logic 1.22 and 2.68 mW, and the repair and hold buffers 0.28 and 1.05
mW.

The SRAM clock gates alone are expected to bring the lane to 21.40 mW and the top to 101.36 mW, well inside both
limits. Each new gate puts a cell into an SRAM clock path, so the clock latency and hold into each macro will
need to be checked again.

Not checked
-----------

The router's timer cannot read sign-off's ``final.odb``, which is of an older database schema, so the session
reads the ``final.def`` that sign-off wrote from the same block, with the LEFs of sign-off's export. The top's
export names the lane's LEF in the working build, and release 3.0's build copy (the same md5) was used in its
place.
The timer lacks the two activity setters of sign-off's file, so the session defines them on
``set_power_activity``, and the agreement above shows they give the same activity. At the top the session gives
the four lanes 0.014 mW of switching on the top's nets that they drive, which sign-off's session counts as zero.
The breakdown takes sign-off's figures, so this does not enter it.

The test ``tests/power_breakdown_test.py`` runs the script on a small made-up run with ready readings, so it
covers the Python but not the power session. The session script was run only in the router's timer, on these
two runs. Placing a numbered logic cell by where its output goes is a rule of ours, and the cells that reach more
than one unit (0.003 mW in a lane, 0.009 mW at the top) are listed apart. The expected savings take no account
of the gates' effect on timing, and the gap to the idle check was not looked into.

Recovery steps
--------------

The steps went in largest group first. Each was judged on the lane's routed layout with sign-off's power check
(``signoff run signoff/jenc_lane.toml --only power`` on the step's ``final.def``), and the whole sign-off runs of
both levels closed the first and the last step. The flow takes a lane from synthesis to its views in about three
minutes, so the routed figure came as soon as a placement one would have. The idle check's full-load run on the
saved tree stage gives the placement-stage estimate beside the sign-off figures below.

==============================  ==========  =========  ==========  =====================================
Step                            Expected    Lane (mW)  Block (mW)  Run
==============================  ==========  =========  ==========  =====================================
release 3.0                                 31.130     142.659     release 3.0's record runs
SRAM clock gates                9.63, 40.9  21.488     101.851     whole sign-off runs of ``9aea0fb``
coded bank read capture gated   about 0.3   21.175                 ``--only power`` of ``c5cc813``
one ICGx4 for an enable's bits              19.963     94.476      whole sign-off runs of ``4e235dc``
top spares at 19 um (final)                 19.963     94.258      record runs of ``8389a32``
==============================  ==========  =========  ==========  =====================================

The expected savings are the breakdown's, for the SRAMs without the AC table (9.63 mW a lane, and 40.9 mW of
the block with the FIFO banks' 2.37 mW). The block's column counts each lane at the lane run's figure, as
sign-off does, so the capture step shows only at the lane. The last row is no power step: the wider gates shrank
the top's logic, its spare cover at 18.5 um came to 100 clusters and 4.10% of that logic against the 4% rule,
and at 19 um it takes 85 clusters and 3.58%, which moved the top's placement.

SRAM clock gates. The coded banks, the input buffer's read and write clocks and the output FIFO's banks each
take their clock through an ICGx8DC in the SRAM's wrapper, opened by that cycle's access. The FIFO's banks open on
their own ``ce``, which comes from registered state only, so ``m_axis_tready`` never reaches a gate. The tree
takes each gate's clock pin off the net while it is built and then hangs the gate beside its SRAM clock pin on
the feed of the nearest register leaf, where release 3.0 had a buffer of its own. The lane saved 9.64 mW against
the 9.63 expected, and the block 40.81 mW. The AC table keeps its ungated clock. Its gate was built and saves
0.10 mW (duty 0.966), but sign-off's mutant draw then took the gate's enable stuck at 1, a mutant that changes
no output and that sign-off's own analysis did not decide within its limit ("Networks are not equivalent" with
the SRAM cut out, and the idle-pin analysis stopped by its CPU limit). The lane then caught 25 of 30, under its
85% bar, and by the release's rule the change was not kept.

Bank read capture. The 256 capture flops were the largest group of ungated registers, clocked every cycle while
the gated banks hold their outputs between reads. They now load in the cycle after their bank's read, still with
nothing in front of their D pins, and synthesis gates them. The lane keeps 26 of 30 and 20 of 20 mutants.

Gate width. Synthesis had put 641 ICGx1 into the lane, 4 to 7 bits each, since an ICGx1 drives 46 fF. A gate's
clock pin is 2.19 fF, as much as four or five register clock pins (0.48 fF), so at low enable duty such a gate
saved almost nothing on the always-running tree. With ICGx4 (92 fF) synthesis gives an enable's bits one gate,
and the lane has 295 gates of 8 to 63 bits and 109 tree buffers in place of 765. The tree and gates fell from
2.64 to 1.44 mW in the lane. An 8-bit floor left 60 more registers ungated and cost 0.12 mW, so the floor is 4
bits.

=============================  ========  ==========  ========  =====
Lane group (mW)                3.0       SRAM gates  capture   ICGx4
=============================  ========  ==========  ========  =====
SRAM clock pins                14.642    5.034       5.034     5.034
clock buffers and inverters    2.308     2.233       2.215     1.115
clock gates                    0.367     0.419       0.425     0.323
register clock pins            1.610     1.605       1.314     1.309
register data                  0.449     0.449       0.456     0.454
combinational logic            0.769     0.759       0.743     0.745
total (with 10.45 estimates)   31.130    21.488      21.175    19.963
=============================  ========  ==========  ========  =====

=============================  ========  ==========  ======  ======
Top group, outside lanes (mW)  3.0       SRAM gates  ICGx4   final
=============================  ========  ==========  ======  ======
SRAM clock pins (FIFO banks)   5.707     3.462       3.462   3.462
clock buffers and inverters    2.677     2.688       1.545   1.377
clock gates                    0.448     0.470       0.362   0.375
register clock pins            1.921     1.940       1.941   1.940
register data                  0.907     0.884       0.915   0.915
combinational logic            1.773     1.750       1.699   1.632
four lanes                     124.520   85.953      79.850  79.850
total (with 4.4 estimates)     142.659   101.851     94.476  94.258
=============================  ========  ==========  ======  ======

The group tables come from ``signoff/power_breakdown.py`` on each step's sign-off run, and every one adds up to
its run's ``power_mw`` within 0.01 mW. The FIFO banks saved 2.25 mW against the 2.37 expected.

Steps that did not pay. The wider gates halved the clock tree. A tree step of its own, the lane's slew aim at 55
ps in place of 40, read 19.891 mW, 0.07 mW less, but took the register clock slew from 27.6 to 36.0 ps at TT and
from 39.4 to 52.6 ps at SS and 4.8 ps of setup from the scanner's loop (design review, finding W4), so it was not
kept. Sizing was tried twice as a recovery stage after the tree, ``repair_timing -recover_power 100`` with setup
floors of 60 and 30 ps. The timer resized no cell in either run, and the lane's combinational logic and register
data come to 1.2 mW in all, so a third attempt was not made. Data toggles were not held anywhere: no unit's logic
draws more than 0.3 mW, and the combinational logic is 0.745 mW of the lane.

Power at the tree stage and idle power
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The idle check (``make check-idle-power``) simulates the workload on both levels' netlists and reads full-load and
idle power at TT. Pointed at the databases saved after the tree (``JENC_LANE_STAGE`` and ``JENC_TOP_STAGE``, with
wires estimated from placement), its full-load run gives each step's power at the tree stage. With the limits'
46.2 mW of SRAM estimates added, that estimate lies within 1 mW of sign-off's figure on the routed layout.

===========  ======  ===============  ===========  ===========  ===========  ===========  ===========
Layouts      Stage   Std cells (mW)   SRAMs (mW)   Block (mW)   Sign-off     Idle (mW)    Idle share
===========  ======  ===============  ===========  ===========  ===========  ===========  ===========
3.0          tree    29.761           65.730       141.69       142.659      1.909        6.41%
3.0          routed  29.340           65.730       141.27       142.659      1.884        6.42%
SRAM gates   tree    29.687           25.785       101.67       101.851      1.908        6.43%
SRAM gates   routed  29.490           25.785       101.48       101.851      1.885        6.39%
ICGx4        tree    22.368           25.785       94.35        94.476       1.483        6.63%
final        tree    22.210           25.785       94.20        94.258       1.400        6.30%
final        routed  21.718           25.785       93.70        94.258       1.381        6.36%
===========  ======  ===============  ===========  ===========  ===========  ===========  ===========

Release 3.0's routed row is its clean-checkout run, and the final routed row the clean-checkout run of
``8389a32``. The idle share stays near 6.4% while full load falls,
because the top's ungated trunk fell with the wider gates too, and it stays far under the 15% limit (design
review, finding W5).

SRAM clocks, hold and the clock tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each SRAM clock pin against its registers, from ``make path-classes`` on the final layouts at SS (arrival and
setup) and FF (hold). Launch and capture are the mean clock arrivals of the registers that drive the SRAM's
inputs and take its read data, and the last column counts the hold buffers on its inputs.

=====================  =============  ============  ============  ==========  ==========  ================
SRAM clock pin         Arrival (ps)   Launch (ps)   Capture (ps)  Setup in    Hold in     Hold buffers
=====================  =============  ============  ============  ==========  ==========  ================
lane bank 0, 3.0       279.6          255.9         249.2         202.0       31.4        0
lane bank 0, 3.1       257.3          226.3         221.0         157.4       23.1        1
lane bank 1, 3.1       253.9          226.3         222.1         179.0       25.1        0
AC table, 3.1          266.2          219.7         221.3         333.4       28.1        1
input buffer, 3.0      314.1          250.3         246.0         361.4       37.3        0
input buffer, 3.1      234.7          224.5         224.1         379.7       17.1        0
FIFO bank 0, 3.0       495.3          476.2         475.3         117.6       38.8        18
FIFO bank 0, 3.1       398.0          371.2         382.5         260.5       29.6        27
FIFO bank 1, 3.1       402.7          371.2         383.5         243.4       26.3        31
=====================  =============  ============  ============  ==========  ==========  ================

Each gated SRAM is clocked 10 to 32 ps after the registers that launch its inputs, as release 3.0's SRAMs were
with a buffer of their own (19 to 64 ps), and hold into the SRAMs keeps 17 ps or more. That took 2 hold buffers
on SRAM inputs in a lane (0 in release 3.0) and 58 at the top (35), where the FIFO banks' gates stand some 8 ps
later than release 3.0's buffers did against their registers. The slews at the SRAM clock pins, read from sign-off's timing tables, are 26
to 44 ps at TT (limit 60 ps) and 41 to 67 ps at SS (the SRAM views allow 227 ps); release 3.0's input buffer read
clock had 85 ps at TT and 127 ps at SS behind its one buffer for two pins. The register clock pins' worst slew is
27.6 ps at TT and 39.4 ps at SS in the lane (28.2 and 39.0 in release 3.0) and 35.9 and 52.6 ps at the top (36.1
and 53.2).

The three one-cycle loops, from ``make path-classes`` at SS on the final layouts (release 3.0's in brackets): the
scanner's search +52.6 ps (+26.7), the packer's bit pointer +137.6 ps (+150.1) and the merger's fill pointer
+144.8 ps (+151.1). Port register skew at SS is 17.3 ps in the lane (25.3) and 42.3 ps at the top (35.7), where
the clamp enable register sets it as before; the bar is 45.4 ps.
