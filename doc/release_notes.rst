Release notes
=============

Release 3.2
-----------

Release 3.2 of Hallingdal-JENC mends four faults of release 3.1's top in cases that the interface
specification allows, writes the hand-off views from the extraction that sign-off runs, and holds the placed
lane to a utilization band in the landing checks. The lane's RTL and layout are release 3.1's. The top was
synthesized, placed and routed again in the same outline, pins and bump map. The run record "Release 3.2:
function repairs" gives the faults, the repairs and the runs.

What integration and software must take
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Function. A frame whose first beat is taken as LANE_POWER is cleared now finishes before the lanes go down. A
  loss of ``enc_pwr_good`` during a frame no longer leaves the encoder stuck: once the lanes are on again the
  rest of that frame is taken and dropped, STATUS.IDLE returns to 1 once its output has gone, and the tables can
  be reloaded (interface specification, Power control). A frame that ends in an interval of no bytes on a word
  boundary keeps its ``m_axis_tlast``. An access whose ``cfg_ack`` has risen is not served again after a
  ``clk_enc`` reset (interface specification, Resets).
* The board. ``enc_pwr_good`` must fall at least 20 ns before VDD_ENC drops below 0.63 V, since the clamps close
  on the third ``clk_enc`` edge after it falls (integration notes, section Power).
* New views of the top: GDS, netlist, SPEF, Liberty models and the SDC of every mode. The lane's GDS, netlist
  and LEF are release 3.1's, and its Liberty models and SPEF are new, since both levels' models and SPEF now come
  from the extraction that sign-off runs. ``jenc.lef`` and ``jenc_lane.lef`` are byte-identical to release 3.0's,
  and ``jenc.bumps.toml`` and ``jenc.upf`` are unchanged.
* Software needs no change. After a power-good loss during a frame it need not reset the encoder, and it waits
  for STATUS.IDLE and reloads the tables as after any power-up.

Status and runs
~~~~~~~~~~~~~~~

Release 3.2 is commit ``0b4e26b``; later commits change documents and run records only. The record runs are whole
sign-off runs with ``--record`` on the final layouts: the lane's ended in SIGNOFF PASS with 28 checks after 848 s,
and the top's in SIGNOFF PASS with 29 checks after 2,655 s, most of it in the mutant check, which now runs twelve
bench entries on each mutant. One ``make signoff`` in a fresh clone of ``0b4e26b`` with an empty ``build/`` ended
with exit 0 after 4,625 s (77 minutes): SIGNOFF PASS for ``jenc_lane`` (29 checks) and ``jenc`` (30), the lock and
record checks among them, on layouts byte-identical to those of the record runs (lane ``final.def`` md5
``d47c2b13``, as in release 3.1, top ``6_final.def`` ``a8ab7f1b``), and every own, floorplan and four-state check.
``make handoff`` in a second fresh clone ended with exit 0 after 913 s, with the models within 1.2 ps of flat
timing and both LEFs byte-identical to release 3.0's. ``.ci/run`` on a third fresh clone with an empty HOME passed
16 of 16 in 1,329 s, while the clean-checkout run used the other cores. ``signoff run --release`` passed on the
lane (29 checks, 937 s) and on the top (30 checks, 3,232 s), in the working build on the same layouts.

Figures beside release 3.1's
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The lane's figures are release 3.1's, since its layout is. The top's come from the record run and the own checks
of the clean-checkout run.

=======================================  ==============================  ==============================
Figure                                   Release 3.2                     Release 3.1
=======================================  ==============================  ==============================
block power, workload at TT              94.31 mW (limit 128.4)          94.26 mW
top setup, SS                            +29.9 ps                        +35.1 ps
top hold, FF                             +3.9 ps                         +7.6 ps
top port register skew, SS, TT, FF       29.2, 21.3, 17.1 ps             42.3, 35.7, 31.9 ps
top clock slew, TT                       38.9 ps                         35.9 ps
top drop, VDD_AON, VDD_ENC, VSS (share)  0.504%, 0.497%, 0.738% (1.6%)   0.426%, 0.497%, 0.737% (1.6%)
top cells synthesized, routed            9,977; 14,779                   9,870; 14,836
top coverage, lines and branches         99.7%, 99.8%                    99.7%, 99.6%
top mutants, all and control             26 of 30, 18 of 20              27 of 30, 17 of 20
top equivalence, registers and outputs   3,725 of 3,725; 108 of 108      3,719 of 3,719; 108 of 108
flat timing, register to register        setup +52.1 ps, hold +3.9 ps    setup +43.0 ps, hold +12.4 ps
flat timing, every path                  setup +8.8 ps, hold -3.6 ps     setup +15.7 ps, hold +7.5 ps
SLVT share, counted flat                 0.03% of 72,287 instances       0.33% of 72,344
idle standard-cell power                 6.43% (1.40 of 21.77 mW)        6.36% (1.38 of 21.72 mW)
top chains, lockup latches               4 chains of 922 to 925 flops,   4 chains of 922 to 924 flops,
                                         22 latches                      4 latches
spares, reach and area share (top)       18.7 um, 3.62%                  18.8 um, 3.58%
clock cells with a decap (top)           100%                            99.8%
top models against flat timing           1.2, 0.9, 0.9 ps (SS, TT, FF)   1.8, 1.5, 1.5 ps on the router's
                                                                         extraction
=======================================  ==============================  ==============================

The top's worst setup path runs from ``m_axis_tready`` into the output FIFO's clock gate. Its worst hold path is a
scan stitch from the clamp enable register into ``u_boundary1.rd_data[60]``, at FF in ``func`` and ``shift``. In
flat timing the worst port path is ``scan_in[23]`` into the first flop of top chain 23, at -3.6 ps of hold at FF,
which the flat check leaves to the top's sign-off, where it reads +14.7 ps in ``shift``. The routed ECO swapped 20
cells to SLVT (238 in release 3.1). The chains were stitched anew by location and change clock 22 times, each with
a lockup latch.

Release 3.1
-----------

Release 3.1 of Hallingdal-JENC takes the 1.1 GHz grade from 142.66 mW to 94.26 mW on the workload at TT, and a
lane from 31.13 to 19.96 mW, against the release's limits of 128.4 and 28.0 mW. The function, the clock, the three
modes, the outline, pins and bump map are release 3.0's. The SRAMs' clock pins, which drew the same charge on
every edge whether the SRAM was used or not, now take their clock through a gate of their own that opens on the
SRAM's access, except the AC table's, which is used in 97% of cycles. Synthesis gives each register enable one
larger clock gate in place of several small ones, which halved the clock trees, and the coded banks' read
capture is gated. Both levels were synthesized, placed and routed again. The specification's section "Release
3.1: power recovery at 1.1 GHz" gives the design, the run record "Release 3.1 power breakdown" where the power
went and what each step gave, and the run record "Release 3.1: power recovery at 1.1 GHz" the sign-off runs.

What integration and software must take
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Power. The block takes 94.26 mW on the workload at TT and a lane 19.96 mW (integration notes, section
  Power). Both include the limits' SRAM estimates, every SRAM counted at one access a cycle (46.2 mW of the
  block), which the gates do not reduce.
* New timing models and views. Every view of both levels is new: GDS, netlists, SPEF, the Liberty models of
  both levels at SS, TT and FF, and the SDC of every mode. The clock inputs of the SRAM gates are internal, so
  the ports' timing arcs change only by the new layouts.
* The same footprint. ``jenc.lef`` and ``jenc_lane.lef`` are byte-identical to release 3.0's (and 2.2's), and
  ``jenc.bumps.toml`` and ``jenc.upf`` are unchanged. ``make handoff`` compares both LEFs with release 3.0's.
* Software needs no change: registers, timing of the streams and the 7-cycle lane read are as before.
* Test. The SRAM gates pass the clock while ``test_mode`` is 1, as every other clock gate does.

Status and runs
~~~~~~~~~~~~~~~

The record runs of the run record "Release 3.1: power recovery at 1.1 GHz" are whole sign-off runs with
``--record`` on the final layouts, whose figures are in ``runs/signoff.csv`` (commit ``8389a32``). The lane's ended
in SIGNOFF PASS with 28 checks after 319 s, and the top's in SIGNOFF PASS with 29 checks after 927 s.

Release 3.1 is commit ``8389a32``; later commits change documents, run records, lane mutant 5's patch and the
landing checks' equivalence reference only. One ``make signoff`` in a fresh clone of it with an empty ``build/``
ended with exit 0 after 3,840 s (64 minutes): SIGNOFF PASS for ``jenc_lane`` (29 checks) and ``jenc`` (30), the lock
and record checks among them, on layouts byte-identical to those of the record runs (lane ``final.def`` md5
``d47c2b13``, top ``6_final.def`` ``7f49011f``), and every own, floorplan and four-state check. ``make handoff`` in
a second fresh clone ended with exit 0 after 864 s, with the models within 1.8 ps of flat timing and both LEFs
byte-identical to release 3.0's. ``.ci/run`` on a fresh clone of ``1ed86e3`` with an empty HOME passed 16 of 16 in
889 s. ``signoff run --release`` passed on the lane (29 checks, 259 s) and on the top (30 checks, 727 s), in the working
build on the same layouts.

Figures beside release 3.0's
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The release 3.1 figures come from the record runs and release 3.0's from its own. The SDC period is 0.908 ns
in both, and the bar for port register skew 45.4 ps.

=======================================  ==============================  ==============================
Figure                                   Release 3.1                     Release 3.0
=======================================  ==============================  ==============================
lane power, workload at TT               19.96 mW (limit 28.0)           31.13 mW
block power, workload at TT              94.26 mW (limit 128.4)          142.66 mW
SRAM clock pins, block                   23.60 mW                        64.28 mW
standard cells, block                    22.05 mW                        29.78 mW
lane setup, SS                           +58.4 ps                        +35.2 ps
lane hold, FF                            +14.1 ps                        +14.1 ps
lane port register skew, SS              17.3 ps                         25.3 ps
lane clock slew, TT                      27.6 ps                         28.2 ps
lane drop (share)                        VDD 0.260%, VSS 0.460% (0.8%)   VDD 0.614%, VSS 0.645% (0.8%)
lane cells synthesized, placed           10,477; 14,377                  10,768; 15,577
lane coverage, lines and branches        100%, 100%                      100%, 100%
lane mutants, all and control            26 of 30, 20 of 20              26 of 30, 20 of 20
top setup, SS                            +35.1 ps                        +37.0 ps
top hold, FF                             +7.6 ps                         +3.8 ps
top port register skew, SS, TT, FF       42.3, 35.7, 31.9 ps             35.7, 25.9, 20.9 ps
top clock slew, TT                       35.9 ps                         36.1 ps
top drop, VDD_AON, VDD_ENC, VSS (share)  0.426%, 0.497%, 0.737% (1.6%)   0.536%, 0.775%, 0.948% (1.6%)
top cells synthesized                    9,870                           10,243
top coverage, lines and branches         99.7%, 99.6%                    99.7%, 99.6%
top mutants, all and control             27 of 30, 17 of 20              27 of 30, 17 of 20
top equivalence, registers and outputs   3,719 of 3,719; 108 of 108      3,721 of 3,721; 108 of 108
top DRC, LVS                             0 violations beyond the stock   0 violations beyond the stock
                                         rules, 0 opens or shorts        rules, 0 opens or shorts
lane utilization, routed                 51.41%                          53.39%
flat timing, register to register        setup +43.0 ps, hold +12.4 ps;  setup +35.1 ps, hold +3.8 ps;
                                         ports too: +15.7, +7.5 ps       ports down to -40.2 ps
SLVT share, counted flat                 0.33% of 72,344 instances       0.08% of 78,943
idle standard-cell power                 6.36% (1.38 of 21.72 mW)        6.42% (1.88 of 29.34 mW)
lane read latency                        7 cycles                        7 cycles
top chains, lockup latches               4 chains of 922 to 924 flops,   4 chains of 922 to 924 flops,
                                         4 latches; only the 92 free     8 latches; only the 100 free
                                         spare flops off the chains      spare flops off the chains
spares, reach over free spares           16.4 um (lane), 18.8 um (top),  16.9 um (lane), 18.3 um (top),
                                         all free                        all free
spare area share                         1.75% (lane), 3.58% (top)       1.71%, 3.53%
clock cells with a decap                 94.6% (lane), 99.8% (top)       97.3%, 92.5%
top models against flat timing           1.8, 1.5, 1.5 ps (SS, TT, FF)   2.3, 2.5, 1.6 ps
LEF comparison                           both byte-identical to          both byte-identical to
                                         release 3.0's                   release 2.2's
=======================================  ==============================  ==============================

The rows from the lane's utilization down come from the own checks and the floorplan check of the clean-checkout
``make signoff`` and from the model check of the fresh-clone ``make handoff``, both of commit ``8389a32``.

The lane's worst setup path is the scanner's one-cycle search loop, ``fetch_comp_q[0]`` to ``sym_value[11]``.
The top's worst setup path runs from ``s_axis_tlast`` into the distributor's clock gate enable, and
``m_axis_tready`` keeps +147 ps at TT. The top's worst hold path is the register port's input ``cfg_addr[2]``
into ``u_cfg_port.hold_addr[2]``, which the flow now reads at +8.7 ps. The clamp enable register sets the top's
port register skew at every corner, 42.3 ps at SS against 45.4 ps. The routed ECO swapped 238 of the top's cells
to SLVT on paths under 20 ps of setup slack (67 in release 3.0) and none in the lane.

Release 3.0
-----------

Release 3.0 of Hallingdal-JENC is the 1.1 GHz grade of the block. ``clk_enc`` has a limit of 0.909 ns, and the
SDC and the testbench run it at 0.908 ns, because the testbench draws whole-picosecond half periods (design
review, finding V1). The outline, pins and bump map are release 2.2's. Release 2.2's power-loss flag (ERROR[6],
PWR_LOST) is now ordinary RTL, so the spare cells are all free again and the flag's flop is on a scan chain.
Both levels were synthesized, placed and routed again at the new clock. The specification's section "Release
3.0: the 1.1 GHz grade" gives the plan, the run record "Release 3.0 trial" the first build at 0.908 ns and its
paths by class, and the run record "Release 3.0: the 1.1 GHz grade" the closure and the sign-off runs.

What integration and software must take
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The clock. ``clk_enc`` runs at 1.1 GHz, and the block is timed at 0.908 ns against the 0.909 ns limit.
  ``clk_cfg``, scan shift and the three modes are as before. The outside port budgets stay absolute, so the
  block keeps 478 ps inside on ``s_axis`` and 378 ps on ``m_axis``, 92 ps less than at 1.0 GHz (integration
  notes, section Clocks, resets and test).
* New timing models and views. Every view of both levels is new: ``jenc.gds``, ``jenc_lane.gds``, ``jenc.v``,
  ``jenc_lane.v``, ``jenc.spef``, ``jenc_lane.spef``, the Liberty models of both levels at SS, TT and FF, and
  ``jenc_{func,lanes_off,shift}.sdc``.
* The same footprint. ``jenc.lef`` and ``jenc_lane.lef`` are byte-identical to release 2.2's (SHA-256
  ``76c5d5de...`` and ``a5141a76...``), and ``jenc.bumps.toml`` and ``jenc.upf`` are unchanged. ``make
  handoff`` compares both LEFs with summaries of release 2.2's and stops if an outline or a pin differs
  (``jenc_lef_compare.txt``, ``jenc_lane_lef_compare.txt``).
* The IR budget. The static drop is split anew, 0.8% to the lane and 1.6% to the top (0.6% and 1.8% before). The
  sum is still 2.4% at the workload's power, which is 3% at 1.25 times that power. The SRAM estimates for IR
  follow the clock, to 3.3 mW (256x128), 2.2 mW (256x64) and 1.65 mW (128x64) for a macro accessed every
  cycle.
* Power. The block takes 142.66 mW on the workload at TT and a lane 31.13 mW, against release 2.2's 129.52 mW
  and 28.32 mW at 1.0 GHz (integration notes, section Power).
* ERROR[6]. PWR_LOST is now native RTL and behaves as release 2.2's flag did (interface specification, Error
  flags), so software written for release 2.2 needs no change.
* Spares. No spare is used, and the hand-off's spare lists mark every spare of both levels free. Release 2.2's
  ``jenc_spares_used.txt`` and ``jenc_mask_layers.txt`` are no longer part of the hand-off.

Status and runs
~~~~~~~~~~~~~~~

The record runs of the run record "Release 3.0: the 1.1 GHz grade" are whole sign-off runs with ``--record`` on
the final layouts, whose figures are in ``runs/signoff.csv``. The lane's ran on commit ``03b897e`` and ended in
SIGNOFF PASS with 28 checks after 446 s. The top's ran at ``9ba6294`` on the layouts of commit ``bc93183`` and
ended in SIGNOFF PASS with 29 checks after 1,031 s.

Release 3.0 is commit ``2defd8f``; later commits change documents and run records only. One ``make signoff`` in
a fresh clone of it with an empty ``build/`` ended with exit 0 after 4,195 s (70 minutes): SIGNOFF PASS for
``jenc_lane`` (29 checks) and ``jenc`` (30), the lock and record checks among them, on layouts byte-identical to
those of the record runs (lane ``final.def`` md5 ``402ff1d3``, top ``6_final.def`` ``9c825264``), and every own,
floorplan and four-state check. ``make handoff`` in a second fresh clone ended with exit 0 after 730 s, with the
models within 2.5 ps of flat timing and both LEFs byte-identical to release 2.2's. ``.ci/run`` on a fresh clone of
``e947ee6`` with an empty HOME passed 15 of 15 in 1,136 s, within its 20-minute aim while the clean run shared the
machine. ``signoff run --release`` passed on the lane (29 checks, 296 s) and on the top (30 checks, 903 s), in the
working build on the same layouts.

Figures beside release 2.2's
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The release 3.0 figures come from the record runs, and release 2.2's from its own sign-off runs, in which the
lane is release 2.1's. The SDC period is 0.908 ns in release 3.0 and 1.0 ns in release 2.2. The bar for port
register skew is 5% of the period, 45.4 ps, in release 3.0 and 50 ps in release 2.2.

=======================================  ==============================  ==============================
Figure                                   Release 3.0                     Release 2.2
=======================================  ==============================  ==============================
lane setup, SS                           +35.2 ps                        +51.6 ps
lane hold, FF                            +14.1 ps                        +10.3 ps
lane port register skew, SS              25.3 ps                         25.3 ps
lane clock slew, TT                      28.2 ps                         27.0 ps
lane drop (share)                        VDD 0.614%, VSS 0.645% (0.8%)   VSS 0.577% (0.6%)
lane power, workload at TT               31.13 mW                        28.32 mW
lane cells synthesized, placed           10,768; 15,577                  10,586; 15,340
lane coverage, lines and branches        100%, 100%                      100%, 100%
lane mutants, all and control            26 of 30, 20 of 20              26 of 30, 20 of 20
top setup, SS                            +37.0 ps                        +52.1 ps
top hold, FF                             +3.8 ps                         +10.0 ps
top port register skew, SS, TT, FF       35.7, 25.9, 20.9 ps             33.3, 25.2, 21.0 ps
top clock slew, TT                       36.1 ps                         41.2 ps
top drop, VDD_AON, VDD_ENC, VSS (share)  0.536%, 0.775%, 0.948% (1.6%)   0.49%, 0.71%, 0.86% (1.8%)
block power, workload at TT              142.66 mW                       129.52 mW
top cells synthesized, placed            10,243; 16,617                  10,192; 15,589
SLVT cells from the routed ECO           67 in the top, none in the      9 in the top
                                         lane
top coverage, lines and branches         99.7%, 99.6%                    99.7%, 99.6%
top mutants, all and control             27 of 30, 17 of 20              27 of 30, 17 of 20
top equivalence, registers and outputs   3,721 of 3,721; 108 of 108      3,946 of 3,946; 108 of 108
top DRC, LVS                             0 violations beyond the stock   0 violations beyond the stock
                                         rules, 0 opens or shorts        rules, 0 opens or shorts
lane utilization, routed                 53.39%                          53.29%
flat timing, register to register        setup +35.1 ps, hold +3.8 ps    setup +42.3 ps, hold +13.0 ps
SLVT share, counted flat                 0.08% of 78,943 instances       0.01% of 76,967
idle standard-cell power                 6.42% of full load              5.97%
lane read latency                        7 cycles                        7 cycles
top chains, lockup latches               4 chains of 922 to 924 flops,   4 chains, 14 latches; the flag
                                         8 latches; only the 100 free    and 101 free spare flops off
                                         spare flops off the chains      the chains
spares, reach over free spares           16.9 um (lane), 18.3 um (top),  16.6 um, 18.2 um; 12 of the
                                         all free                        top's used
clock cells with a decap                 97.3% (lane), 92.5% (top)       96.9%, 99.5%
top models against flat timing           2.3, 2.5, 1.6 ps (SS, TT, FF)   4.6, 3.9, 2.4 ps
=======================================  ==============================  ==============================

The rows from the lane's utilization down come from the own checks and the floorplan check of the clean-checkout
``make signoff`` and from the model check of the fresh-clone ``make handoff``, both of commit ``2defd8f``.

Leakage is 0.525 mW in a lane and 0.267 mW in the top outside its lanes, and the top's run counts 53,266 cells
in all levels. The lane's worst setup path is the scanner's one-cycle search loop, ``pending_q[0]`` to
``issue_pos_q[1]``. The top's worst setup path runs from ``m_axis_tready`` into the output FIFO's queue
(``u_merger.u_out_fifo.queue_keep[0]``). The top's worst hold path is the clamp enable register's scan step,
``u_power_ctrl.clamp_en`` to ``u_boundary1.rd_data[56]/SI``, and the clamp enable register also sets the top's
port register skew at every corner, 35.7 ps at SS against the bar of 45.4 ps. The routed ECO swaps the
combinational cells of paths under 20 ps of setup slack to SLVT, which took 67 cells at the top and none in the
lane.

Release 2.2
-----------

Release 2.2 of Hallingdal-JENC is commit ``5f7766e``. It adds ERROR.PWR_LOST, which records that the lanes went
down because VDD_ENC fell while they were coming up or on, as a metal-only change of release 2.1's routed top.
Twelve of the top's spare cells (one DFFHQN, three NAND2, three NOR2, three INV, an AOI22 and an OAI22) are wired
in by new routes on M2 to M7; no cell is added, removed, resized or moved, and the lane, the outline, the pins,
the bump map and every target are release 2.1's. The RTL, bench and flow of release 2.1 stay frozen; the RTL,
bench and four-state changes are patches in ``eco/``. The specification's section "Release 2.2: the power-loss
flag" gives the logic and its test cost, and the run record "Release 2.2: the power-loss flag as a metal-only
change" the method and the runs.

What integration and software must take
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The top's new views. Take the new ``jenc.gds``, ``jenc.v``, ``jenc.spef``, ``jenc_{ss,tt,ff}.lib`` and
  ``jenc_{func,lanes_off,shift}.sdc``. The flag adds no port and no arc; the rerouted nets move some existing
  arcs by up to 0.9 ps, and the models lie within 4.6 ps (SS), 3.9 ps (TT) and 2.4 ps (FF) of flat timing.
* The unchanged views. ``jenc.lef`` is byte-identical to release 2.1's, and the lane's GDS, netlist, SPEF, LEF
  and Liberty are release 2.1's files; the hand-off compares them with release 2.1's manifest.
* The changed masks. Only M2 to M7 and V1 to V6 differ from release 2.1's GDS (``jenc_mask_layers.txt``, from a
  layer-by-layer comparison); every front-end layer, M1, V0, M8 and M9 are unchanged.
* The new ERROR bit. Software can read ERROR[6], PWR_LOST, and clear it by writing 1 (interface specification,
  Error flags). Releases up to 2.1 read it as 0.
* Spares. ``jenc_spares.txt`` marks the twelve used spares and ``jenc_spares_used.txt`` gives their nets; a
  later metal-only change takes free ones. The used flop ``spare_jenc_c68_dff_1`` is now a clocked register off
  the scan chains.

Status and runs
~~~~~~~~~~~~~~~

The lane and the changed top end their whole sign-off runs in SIGNOFF PASS, with the frozen check passing with
the base layers, pins and outline kept and equivalence proved against the netlist synthesized from the patched
RTL; every floorplan, four-state and own check passes, and ``signoff/pending`` is empty. A whole run with
``--record`` of the changed top passed on the final layout, and its figures are in ``runs/signoff.csv``. One
``make signoff`` in a fresh clone of ``5f7766e`` with an empty ``build/`` ended with exit 0 after 10,366 s (173
minutes, while other runs shared the machine): SIGNOFF PASS for ``jenc_lane`` (29 checks), release 2.1's
``jenc`` (30) and the changed top, ``jenc-eco`` (31), the lock check among them, on layouts byte-identical to
those of the record run, and every own check of both tops. ``make handoff`` in a second fresh clone ended with
exit 0 after 1,309 s. ``signoff run --release`` passed on the lane (29 checks, 1,604 s) and on the changed top
(31 checks, 1,490 s). ``.ci/run`` on a fresh clone of ``d53ca4f`` with an empty HOME passed 17 of 17 in 1,298 s, over
its 20-minute aim while a sign-off run shared the machine. The run record "Release 2.2: the power-loss flag as
a metal-only change" gives their output.

Figures beside release 2.1's
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The lane is release 2.1's, so its figures are unchanged (release 2.1 below).

=======================================  =====================  =====================
Figure                                   Release 2.2            Release 2.1
=======================================  =====================  =====================
top setup, SS                            +52.1 ps               +52.1 ps
top hold, FF                             +10.0 ps               +10.0 ps
top port register skew, SS               33.3 ps                33.3 ps
top clock slew, TT                       41.2 ps                41.2 ps
top drop, VDD_AON, VDD_ENC, VSS          0.49%, 0.71%, 0.86%    0.49%, 0.71%, 0.86%
flat timing, register to register        +42.3 ps, +13.0 ps     +42.3 ps, +13.0 ps
SLVT share, counted flat                 0.01%                  0.01%
idle standard-cell power                 5.97%                  5.97%
lane read latency                        7 cycles               7 cycles
top models against flat timing           4.6 ps                 4.6 ps
scan chains, lockup latches              24, 14                 24, 14
spares used, free (top)                  12, 1,144              0, 1,156
spare reach over free spares (top)       18.2 um                18.2 um
decaps in the final top                  92,772                 92,772
cells added, removed, resized, moved     0, 0, 0, 0             not applicable
GDS layers that differ from release 2.1  12 of 42               not applicable
=======================================  =====================  =====================

The worst paths were read again on the changed top. The worst setup path is release 2.1's, from
``u_enc_rst_sync`` across the strip to a boundary register of lane 3. It runs through the reset tree's trunk
beside the change, within about 15 um of the clusters it used, but the change loads none of its nets. A first
trial took its reset from a net on that path and cost it 2.5 ps, so the script now takes its reset from a branch
with 100 ps of slack. The worst hold path is release 2.1's, the register port's ``cfg_wdata[10]`` input on
``clk_cfg``, which the change does not touch.

Open
~~~~

``signoff/pending`` is empty. Not targets: sign-off's mutant draw put no mutant in the new logic, and six
hand-made mutants, each caught by the patched bench, stand in for it; the flag's next-state logic and register
are not reached by single-capture scan patterns (56 stuck-at faults, about 0.05% of the top's), until a
base-layer release folds the patch into the RTL. Release 2.1's open items stand.

Release 2.1
-----------

Release 2.1 of Hallingdal-JENC is commit ``8b04c82``. It adds spare cells and decap cells to both levels, so that
a later logic change can be made in the metal layers alone, in release 2.0's outline, pins and bump map. The RTL
(frozen at ``09e3449``), the bench, the modes and every target are as in release 2.0.1; only placement, routing
and fill change. The run record "Release 2.1: spare cells and decaps" gives the method, what failed on the way
and the runs.

What integration must redo
~~~~~~~~~~~~~~~~~~~~~~~~~~

* Layouts, netlists and parasitics. Take the new ``jenc.gds``, ``jenc_lane.gds``, ``jenc.v``, ``jenc_lane.v``,
  ``jenc.spef`` and ``jenc_lane.spef``: both levels are placed and routed anew.
* Liberty views. Every model of both levels is new, since the layouts' timing moved. The top's models lie
  within 4.6 ps (SS), 3.9 ps (TT) and 2.4 ps (FF) of flat timing, against 5 ps.
* LEF views. ``jenc.lef`` and ``jenc_lane.lef`` are byte-identical to release 2.0.1's.
* SDC. The budgets are unchanged, but each port's ``-reference_pin`` names the port register nearest the
  clock tree's mean arrival, and the new trees chose other registers, so the three SDC files differ in those
  names.
* Spare lists. ``jenc_spares.txt`` and ``jenc_lane_spares.txt`` are new: every spare with its place and ties
  (integration notes, section Spare cells and decaps).
* Nothing else. The outline, pins, bump map and UPF are those of release 2.0.1 (``jenc.bumps.toml`` and
  ``jenc.upf`` are byte-identical).

Status and runs
~~~~~~~~~~~~~~~

Both levels end their whole sign-off runs in SIGNOFF PASS, every floorplan, four-state and own check passes (the
spare and decap check among them), and ``signoff/pending`` is empty. Whole runs with ``--record`` of both levels
passed on the final layouts, and their figures are committed in ``8b04c82``. One ``make signoff`` in a fresh
clone of ``8b04c82`` with an empty ``build/`` ended with exit 0 after 4,111 s (69 minutes): SIGNOFF PASS for
``jenc_lane`` and ``jenc``, on layouts byte-identical to those of the record runs. The clone lay outside the
folder that holds the locked limits, so sign-off's lock check had nothing to compare there (28 and 29 checks);
the release runs below judged it. ``make handoff`` in a second fresh clone ended with exit 0 after 872 s, its
model check passing at SS, TT and FF. ``signoff run --release`` passed on both levels, in 431 s (``jenc_lane``,
29 checks) and 1,241 s (``jenc``, 30 checks), in the working build of ``224c92b``, whose layouts are
those of the clean run. ``.ci/run`` on a fresh clone of ``224c92b`` with an empty HOME passed 14 of 14 in 933 s.
``make lane-metal-eco`` passed the frozen check with the base layers kept, and ``make lane-metal-eco-fault``
failed it on the moved cell. The run record "Release 2.1: spare cells and decaps" gives their output.

Figures beside release 2.0.1's
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=======================================  =====================  =====================
Figure                                   Release 2.1            Release 2.0.1
=======================================  =====================  =====================
lane setup, SS                           +51.6 ps               +72.5 ps
lane hold, FF                            +10.3 ps               +15.8 ps
lane port register skew, SS              25.3 ps                20.0 ps
lane clock slew, TT                      27.0 ps                27.0 ps
lane VSS drop                            0.577%                 0.573%
lane routed utilization                  53.29%                 53.03%
top setup, SS                            +52.1 ps               +51.1 ps
top hold, FF                             +10.0 ps               +11.5 ps
top port register skew, SS               33.3 ps                31.3 ps
top clock slew, TT                       41.2 ps                34.2 ps
top drop, VDD_AON, VDD_ENC, VSS          0.49%, 0.71%, 0.86%    0.49%, 0.71%, 0.86%
flat timing, register to register        +42.3 ps, +13.0 ps     +63.7 ps, +14.9 ps
SLVT share, counted flat                 0.01%                  0.00%
idle standard-cell power                 5.97%                  6.13%
lane read latency                        7 cycles               7 cycles
top models against flat timing           4.6 ps                 3.1 ps
spares: reach (lane, top)                16.6 um, 18.2 um       none
spares: area share (lane, top)           1.61%, 3.70%           none
clock cells with a decap                 96.9%, 99.5%           none
=======================================  =====================  =====================

The worst paths were read again. The lane's worst setup path is release 2.0.1's, from the input buffer's
``stored[5]`` to ``coef_ready``. It lost 20.9 ps: its data path took 25.7 ps longer, where two of its gates
stayed at the regular threshold that release 2.0.1's placement repair had set low, while its launch and capture
clocks came 21.5 and 25.6 ps later and nearly cancel. A spare cluster (``c18``) stands 1.7 to 4.9 um from its
gates, and no spare or decap lies on it. The lane's worst hold path is an input port path, ``rd_addr[3]`` into
its register, with no spare within 3 um. The top's worst setup path runs from ``u_enc_rst_sync`` across the
strip to a boundary register of lane 3, with spare cluster ``c04`` 1.5 to 4.3 um from its first three cells;
its worst hold path is ``cfg_wdata[10]`` into the register port, with no spare within 3 um. Decaps stand beside
nearly every cell of these paths, and cost them nothing that the timer can see, since the kit's decaps have no
timing view. The spares took room that logic would otherwise have used, which moved placement and the clock
trees, and that, not a spare on a path, is where the lane's setup and hold margins went.

Open
~~~~

``signoff/pending`` is empty. Not targets: the dynamic drop is not analysed, since the kit gives the decaps no
capacitance figure and sign-off's power and ir checks do not see them; the spare flops' clock pins are unclocked
to a chip-level timer and must be left out of its check; the top's repair rounds legalize inside one command, so
they free no decap and place their cells where fill and trimmed hold buffers stood. As in release 2.0.1: lane
mutant 4 is undecided, sign-off's own mutant figures stay at 26 of 30 (lane) and 27 of 30 (top), the quick drop
analysis of the grid reads VSS 0.500% against release 1.0's 0.454%, and global route reads the top's clock
trunks 40 to 60 ps late.


Release 2.0.1
-------------

Release 2.0.1 of Hallingdal-JENC is commit ``6638d6f``. It is release 2.0 with the Liberty views written, and the
hand-off's check of the top's models timed, with the inputs of a gate taken one by one, as sign-off's timer
takes them (``tools/timer_reading.tcl``). Release 2.0's models read ``m_axis_tready``'s hold requirement up to
11.2 ps later than flat timing, against 5 ps; release 2.0.1's lie within 3.1 ps at every port and corner, and
``signoff/pending`` is empty. The cause and the probes behind it are in the run record "Release 2.0.1: the top's
models on sign-off's timer reading".

What integration must redo
~~~~~~~~~~~~~~~~~~~~~~~~~~

* Top models. Take the new ``jenc_ss.lib``, ``jenc_tt.lib`` and ``jenc_ff.lib``. ``m_axis_tready``'s hold
  requirement comes up to 10.8 ps (SS), 6.8 ps (TT) and 4.7 ps (FF) earlier than in release 2.0's, as flat
  timing has it.
* Nothing else. Every other hand-off file of a fresh-clone ``make handoff`` is byte-identical to release 2.0's:
  both GDS, LEFs, netlists and SPEF, the lane's models, the SDC of every mode, the UPF, the bumps and the IR maps.

Status and runs
~~~~~~~~~~~~~~~

Both levels end their whole sign-off runs in SIGNOFF PASS, every floorplan, four-state and own check passes, and
``signoff/pending`` is empty. One ``make signoff`` in a fresh clone of ``6638d6f`` with an empty ``build/`` ended
with exit 0 after 5,456 s (91 minutes): SIGNOFF PASS for ``jenc_lane`` (29 checks) and ``jenc`` (30 checks), on
layouts byte-identical to release 2.0's, with every sign-off and own-check figure equal to release 2.0's (below).
``make handoff`` in a second fresh clone ended with exit 0 after 436 s, its model check passing at SS, TT and FF
(worst 3.1, 2.5 and 2.9 ps). ``signoff run --release`` of ``6638d6f`` passed on both levels, in 598 s
(``jenc_lane``) and 2,157 s (``jenc``), in the ``make signoff``'s build. ``.ci/run`` on a fresh clone of
``0d36405`` passed 12 of 12. The run record "Release 2.0.1: the top's models on sign-off's timer reading" gives
their output.

Mutants
~~~~~~~

Lane mutant 2, open since release 1.0, is proved to change no lane output, from any common start of the frozen
and the mutant's lane (``make -f proofs/proofs.mk lane02-proof``, run record "Surviving mutants of both levels",
section Lane 2). Commit ``2b32569``, after the release commit, adds the proof and changes no input of the build.
The proof is in three parts, the scanner, the rest of the lane and the stager, each decided by ABC's pdr, and
each was seen to find a fault. Sign-off's own mutant figures stay as they were (26 of 30 in the lane), since the
mutant still passes every bench run. Lane mutant 4 is still stopped only by a rule checker, with no decision
whether it reaches a lane output.


Open
~~~~

``signoff/pending`` is empty. Not targets, and listed as in release 2.0: the quick drop analysis of the adopted
grid reads VSS 0.500% against release 1.0's 0.454%, at lanes 1 and 2, while sign-off's drop is lower on every
net; the own IR maps read the lane's VSS at 0.74% at full load against its 0.6% share, where sign-off's ir check
of the lane reads 0.573%; global route reads the top's clock trunks 40 to 60 ps later than the routed layout.
Lane mutant 4 is undecided (above), and sign-off's own mutant figures stay at 26 of 30 (lane) and 27 of 30
(top), since its design check refuses a bench that binds checkers into the design. Estimates and checks not
made are as in release 1.0 (below).


Release 2.0
-----------

Release 2.0 of Hallingdal-JENC is commit ``511cb62``. It keeps the RTL, bench, clocks, modes and names of release
1.0 and changes the outline: the lane stands upright at 53% and the top is rebuilt around it. Every built file of
the release comes from that commit. The clean-checkout ``make signoff`` ran at ``6345f5b``, and ``make handoff``
and the release runs at ``4720505``. The commits between them and ``511cb62`` change no input of the build: the
hand-off's model check (``signoff/model_check.py``) and its row in ``signoff/pending``, the macro check of CI
(``flow/common/check_macros.tcl``), the docs and the run records.

What integration must redo
~~~~~~~~~~~~~~~~~~~~~~~~~~

* Outline. The block is 396.306 x 225.72 um (89,454 um2), against 756.216 x 122.58 um. The pins stay on the same
  edges and layers (integration notes, section Outline and pins).
* Lane. The lane is 80.73 x 161.46 um, upright, with its 249 pins on M5 at 0.288 um along the south edge. Only
  ``jenc`` places it, but its views change with it (integration notes, section Lane pins).
* Bumps. The 50 um array now has columns from 20 um and five rows from 12 um, drawn per net: 6 VDD_AON, 12
  VDD_ENC (three over each lane) and 22 VSS. Release 1.0's map does not fit this die (integration notes,
  section Power).
* Views. Every hand-off file is new: both GDS, LEFs, Liberty models, netlists, SPEF, the SDC of every mode, the
  bump file and the IR maps.

Status
~~~~~~

Both levels end their whole sign-off runs in SIGNOFF PASS, and ``signoff run --release`` passes on both. Every
floorplan, four-state and own check of ``make signoff`` passes, the lane's routed utilization (53.03%) among them,
which release 1.0 missed. One row of ``signoff/pending`` stands, so the design is not signed off in full: the
hand-off's check of the top's timing models against flat timing misses its 5 ps at one port (below).

Release run
~~~~~~~~~~~

One ``make signoff`` ran in a fresh clone of ``6345f5b`` with an empty ``build/``: both levels from the committed
files to GDS, the sign-off command on each, every own check, the routed floorplan checks and the four-state
simulations. It took 6,494 s (108 minutes) of wall time and ended with exit 0. ``make handoff`` ran in a fresh
clone of ``4720505`` and took 646 s, and ``signoff run --release`` ran on each level after the ``make signoff``
in its build. The run record "Release 2.0: clean-checkout sign-off, release runs and hand-off" gives their
output. Release 1.0's figure stands beside each.

================================== ==================================== ====================================
Item                               ``jenc_lane``, 2.0 (1.0)             ``jenc``, 2.0 (1.0)
================================== ==================================== ====================================
die                                80.73 x 161.46 um, 13,035 um2        396.306 x 225.72 um, 89,454 um2
                                   (170.64 x 85.32 um, 14,559 um2)      (756.216 x 122.58 um, 92,697 um2)
sign-off verdict                   SIGNOFF PASS, 29 checks (29)         SIGNOFF PASS, 30 checks (30)
``signoff run --release``          SIGNOFF PASS, 717 s (476 s)          SIGNOFF PASS, 3,062 s (1,615 s)
setup slack, SS, every mode        +72.5 ps (+67.3)                     +51.1 ps (+21.7)
hold slack, FF, every mode         +15.8 ps (+15.0)                     +11.5 ps (+14.4)
clock slew at TT                   27.0 ps (28.4), at most 60           34.2 ps (37.8), at most 60
port register skew at SS           20.0 ps (21.8), at most 50           31.3 ps (49.0), at most 50, clamp
                                                                        enable register
static IR drop                     VDD 0.559%, VSS 0.573% (0.551%,      VDD_AON 0.49%, VDD_ENC 0.71%, VSS
                                   0.544%), at most 0.6%                0.86% (0.59%, 1.32%, 1.59%), at
                                                                        most 1.8%
power, workload at TT              28.4 mW (28.3)                       129.9 mW (131.0)
routing, DRC, LVS                  0 opens, 0 violations, 0 shorts      0 opens, 0 violations, 0 shorts
coverage, lines and branches       100%, 100%                           99.1%, 99.1%
mutants, all and control           86.7%, 100%                          90%, 85%
cells synthesized, routed          10,586; 15,059 (14,983)              10,162; 14,697 (20,068)
================================== ==================================== ====================================

Own checks in the same run:

==================================== ============================================ ==================
Check                                Result (release 1.0)                         Target
==================================== ============================================ ==================
flat timing across the hierarchy     pass: register to register setup +63.7 ps    slack at least 0
                                     (SS), hold +14.9 ps (FF) (+34.0, +14.4)
SLVT share, counted flat             0.00%, 0 of 74,933 instances (0.51%)         at most 25%
idle standard-cell power             6.13% of full load (6.05%)                   at most 15%
lane read latency                    7 cycles (7)                                 at most 7
scan chains                          24, of at most 929 flops; 14 lockup latches  about 1,000 flops
                                     at 14 clock changes (26)
lane utilization, routed             53.03% (47.25%)                              53% within 2 points
channels between macros              lane 4 of 4, widest 1.92 um; top 13 of 13,   at most 10 um
                                     widest 9.98 um
power sequence and reset, four-state pass, pass                                   no unknown state
top models against flat timing       11.2 ps (SS), 7.3 (TT), 5.8 (FF) at          within 5 ps
                                     ``m_axis_tready``; every other time within
                                     3.1 ps (2.4, 2.2, 1.5), listed
==================================== ============================================ ==================

Hand-off
~~~~~~~~

``make handoff`` writes ``build/handoff/`` with a manifest of sizes and SHA-256 sums: the merged top GDS and the
lane GDS, the LEF of both levels, their Liberty models at SS, TT and FF, both final netlists, both SPEF, the
top's SDC of ``func``, ``lanes_off`` and ``shift`` written out flat, the UPF, the bump file and the full-load IR
maps. Its model check ends open on the listed row, and the hand-off goes on with it.

Open
~~~~

``signoff/pending`` holds one row:

* ``model_check``: the top's models give ``m_axis_tready`` a hold requirement 11.2 ps (SS), 7.3 ps (TT) and
  5.8 ps (FF) later than flat timing, against 5 ps. The router's timer shortens an AO32 gate on that port's
  fastest path by 6.1 ps for inputs that switch together wherever the lanes stand in as their models, which
  flat timing rules out, and the model writer's hold table lies 4.1 to 4.7 ps above the timer. The miss is on
  the safe side.

Also open, as in release 1.0: lane mutant 2 has no test or proof, lane mutant 4 is stopped by a rule checker in
2 of 11 bench runs without a decision whether it reaches a lane output, and sign-off's mutant figures stay at
26 of 30 (lane) and 27 of 30 (top), since its design check refuses a bench that binds checkers into the design.
The quick drop analysis of the adopted grid reads VSS 0.05 points above release 1.0's, at lanes 1 and 2, while
sign-off's drop is lower on every net. The own IR maps read the lane's VSS at 0.74% at full load against its
0.6% share, where sign-off's ir check of the lane reads 0.573%. Estimates and checks not made are as in
release 1.0 (below).


Release 1.0
-----------

Release 1.0 of Hallingdal-JENC is commit ``8b393ec``. Every built file of the release comes from that commit:
both layouts, their views and the hand-off folder. The commits after it add the run records, these notes and
the README's figures, and change no file that the build reads.

Status
~~~~~~

Both levels end their whole sign-off runs in SIGNOFF PASS. The design is not signed off in full while one row of
``signoff/pending`` stands: the lane's routed utilization (below). ``signoff run --release``, whose release bars
allow nothing open, passes on both levels. The sign-off command does not judge the utilization row, so that
verdict does not cover it.

Release run
~~~~~~~~~~~

One ``make signoff`` ran in a fresh clone of ``8b393ec`` with an empty ``build/``: both levels from the committed
files to GDS, the sign-off command on each, every own check, the routed floorplan checks and the four-state
simulations. It took 4,387 s (73 minutes) of wall time and ended with exit 0. ``make handoff`` then ran in a
second fresh clone of the same commit and took 333 s. After the ``make signoff``, ``signoff run --release`` ran
on each level in the same build. The run record "Release 1.0: clean-checkout sign-off, release runs and hand-off"
gives their output.

================================== ======================================== ========================================
Item                               ``jenc_lane``                            ``jenc``
================================== ======================================== ========================================
sign-off verdict                   SIGNOFF PASS, 29 checks                  SIGNOFF PASS, 30 checks
``signoff run --release``          SIGNOFF PASS, 29 checks, 476 s           SIGNOFF PASS, 30 checks, 1,615 s
setup slack, SS, every mode        +67.3 ps                                 +21.7 ps
hold slack, FF, every mode         +15.0 ps                                 +14.4 ps
clock slew at TT                   28.4 ps (at most 60)                     37.8 ps (at most 60)
port register skew at SS           21.8 ps (at most 50)                     49.0 ps (at most 50), clamp enable
                                                                            register
static IR drop                     VDD 0.551%, VSS 0.544% (at most 0.6%)    VDD_AON 0.59%, VDD_ENC 1.32%, VSS 1.59%
                                                                            (at most 1.8%)
power, workload at TT              28.3 mW                                  131.0 mW
routing, DRC, LVS                  0 opens, 0 violations, 0 shorts          0 opens, 0 violations, 0 shorts
coverage, lines and branches       100%, 100%                               99.1%, 99.1%
mutants, all and control           86.7%, 100%                              90%, 85%
cells synthesized, routed          10,586; 14,983                           10,162; 20,068 (80,000 flat)
================================== ======================================== ========================================

Own checks in the same run:

==================================== ============================================ ========================
Check                                Result                                       Target
==================================== ============================================ ========================
flat timing across the hierarchy     pass: register to register setup +34.0 ps    slack at least 0
                                     (SS), hold +14.4 ps (FF)
SLVT share, counted flat             0.51% (410 of 80,000 instances)              at most 25%
idle standard-cell power             6.05% of full load                           at most 15%
lane read latency                    7 cycles                                     at most 7
scan chains                          24, of at most 929 flops; 26 lockup latches  about 1,000 flops
                                     at 26 clock changes
channels between macros at the top   13 of 13, widest 9.98 um                     at most 10 um
lane utilization, routed             47.25%, listed in ``signoff/pending``        53% within 2 points
power sequence and reset, four-state pass, pass                                   no unknown state
==================================== ============================================ ========================

Hand-off
~~~~~~~~

``make handoff`` writes ``build/handoff/`` with a manifest of sizes and SHA-256 sums: the merged top GDS and the
lane GDS, the LEF of both levels, their Liberty models at SS, TT and FF, both final netlists, both SPEF, the
top's SDC of ``func``, ``lanes_off`` and ``shift`` written out flat, the UPF, the bump file and the full-load IR
maps of VDD_ENC, VDD_AON and VSS at both levels. The integration notes, section Views, describe each file. The
top's models matched flat routed timing within the stated 5 ps at every corner: worst 2.4 ps at SS, 2.2 ps at TT and 1.5 ps at FF, 2,180 times a corner.

Open
~~~~

``signoff/pending`` holds one row:

* ``lane_utilization``: 47.25% of the routed lane's core against 53% within 2 points. The smallest 2:1 outline
  that holds the upright 84 um coded banks has a core of 169.56 x 84.24 um, more than the cells and SRAMs need
  at 53%, and no logic is added to fill it.

The testbench keeps no pending list. Its README and the run record "Surviving mutants of both levels" list what
is still open there:

* Lane mutant 2 (bit 24 of the scanner's mask of pending coefficients toggling while the scanner is idle)
  survives every bench run and has no proof. Sign-off's lane score includes it.
* Lane mutant 4 is stopped by a rule checker in 2 of 11 bench runs, but whether it reaches a lane output is not
  decided.
* Sign-off's design check refuses a bench that binds checkers into the design, so sign-off's own mutant figures
  stay at 26 of 30 (lane) and 27 of 30 (top), and the checkers' kills show only in ``make mutant-benches``.

Estimates and what was not checked:

* The SRAMs are the kit's abstract stand-ins with typical-only timing and no layout, so every path, power and
  drop figure that touches them is an estimate, and DRC and LVS see them as their LEF pins only.
* The kit has no LVS deck: sign-off traced the GDS's metal and vias to the cells' pins and extracted no device.
* The kit has no antenna rules, so no antenna check ran.
* Power comes from a zero-delay simulation of the workload, so glitch power is left out.
