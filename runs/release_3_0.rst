Release 3.0: the 1.1 GHz grade
==============================

Release 3.0 runs ``clk_enc`` at 1.1 GHz, with the limit at 0.909 ns and the SDC and the bench at 0.908 ns
(design review V1), in release 2.2's outline, pins and bump map, and with release 2.2's power-loss flag folded
into the RTL. The plan is the specification's section "Release 3.0: the 1.1 GHz grade", and the run record
"Release 3.0 trial" gives the first build at the new clock and its paths by class.

Closure
-------

The trial closed both levels with release 2.2's flow: the lane at +35.2 ps setup at sign-off and the top at
+16.6 ps, with no class needing SLVT beyond the routed ECO's swap, sizing beyond the flow's own repair, useful
skew or an RTL change. The plan's four means were therefore held back, and the work went into three faults of the
flow that the new clock and the folded flag exposed, and into the pins:

===========================================  =======================================  ==================================
Fault                                        Cause                                    Fix (commit)
===========================================  =======================================  ==================================
the routed ECO stopped in the lockup step    repair put slew buffers on a first       the next scan input is taken off
(FLW-0075)                                   stage's output, shared with the next     the buffers (``709d947``)
                                             scan input
scan shift check failed on chain 21          the clamp enable register's chain        the successor's scan input moves
                                             successor hung seven cells deep in the   onto the register's own output
                                             clamp tree                               (``c9f84ae``)
the hand-off's LEF comparison failed on      the pin placer follows the netlist,      every signal pin from release
248 top pins                                 which the flag changed                   2.2's abstract (``bc93183``)
functional setup fell from +21.7 to          the shift-mode hold round, set off at    shift hold margin 5 ps
-2.3 ps in the flow after the pin change     8.8 ps, buffered shared input port       (``82b8a15``)
                                             paths it cannot see in functional mode
===========================================  =======================================  ==================================

The pin change moved the top's placement, so its final layout is not the trial's: the flow read +47.4 ps placed,
+2.5 ps after the tree, -31.2 ps at global route before repair and +21.7 ps routed, with 67 cells swapped to
SLVT by the routed ECO (0.40% of the top's logic cells, by the threshold mix that each stage's area report now
gives). The lane's layout did not change after the trial (``final.def`` md5 ``402ff1d3``). Its threshold mix is
2,128 LVT and 13,449 RVT cells, no SLVT, at 53% utilization at every stage from the tree on (6,820 um2 of
cells, taps and SRAMs against release 2.2's 6,807).

Record runs
-----------

A whole run with ``--record`` of each level on the final layouts wrote the figures in ``runs/signoff.csv``:

=================  ==========================  =================  ==========================================
Level              Layout                      Result             Time
=================  ==========================  =================  ==========================================
``jenc_lane``      commit ``03b897e``          SIGNOFF PASS, 28   446 s, ``-j 8``
                   (``final.def`` 402ff1d3)    checks
``jenc``           commit ``bc93183``          SIGNOFF PASS, 29   1,031 s, ``-j 10``
=================  ==========================  =================  ==========================================

From the reports:

.. code-block:: text

   jenc_lane  setup/func/SS  0.035189 ns, u_coder.u_scanner.pending_q[0] to u_coder.u_scanner.issue_pos_q[1]
              hold/func/FF   0.014136 ns, dc_chroma_q[1][11] to dc_chroma_q[0][11]/SI
              port skew      0.025257 ns (at most 0.0454), clock slew 28.163 ps (at most 60)
              ir             VDD 0.614 %, VSS 0.645 % (at most 0.8); power 31.13 mW
              mutants        26 of 30 caught, 20 of 20 in control; coverage 100 % and 100 %
   jenc       setup/func/SS  0.036996 ns, m_axis_tready to u_merger.u_out_fifo.queue_keep[0]
              hold/func/FF   0.003818 ns, u_power_ctrl.clamp_en to u_boundary1.rd_data[56]/SI
              port skew      0.035711 ns at SS (clamp enable register), clock slew 36.11 ps
              ir             VDD_AON 0.536 %, VDD_ENC 0.775 %, VSS 0.948 % (at most 1.6); power 142.66 mW
              mutants        27 of 30 caught, 17 of 20 in control; coverage 99.7 % and 99.6 %
              equiv          3721 of 3721 registers, 108 of 108 outputs

The bench's eleven runs at ``+period_ns=0.908`` (sign-off's bench check reads "the runs applied 0.908 ns") pass
at both levels on the RTL, and at the top on the synthesized and the final netlist from three random starts and
from all ones (gatesim, 22 of 22):

=====================  =====  ==========================  ==========================
Run                    RTL    synthesized netlist         final netlist
=====================  =====  ==========================  ==========================
``test=workload``      pass   pass                        pass
``test=sparse``        pass   pass                        pass
``test=backpressure``  pass   pass                        pass
``test=tables``        pass   pass                        pass
``test=edge``          pass   pass                        pass
``test=frames``        pass   pass                        pass
``test=framing``       pass   pass                        pass
``test=reset_enc``     pass   pass                        pass
``test=reset_cfg``     pass   pass                        pass
``test=reset_min``     pass   pass                        pass
``test=power``         pass   pass                        pass
=====================  =====  ==========================  ==========================

Leakage at TT is 0.525 mW in a lane and 0.267 mW in the top outside its lanes, against release 2.2's 0.525 and
0.265 mW, so the 67 SLVT cells cost the top 2 uW.

The top's worst hold path is the clamp enable register's scan step, which the clamp enable edit now wires
straight from the register. The flow reads it at +8.8 ps and sign-off at +3.8 ps; release 2.2's worst hold was
+10.0 ps on ``cfg_wdata[10]``.

Own checks and hand-off on the same layouts
-------------------------------------------

``make own-checks``, the floorplan check of both routed layouts, both four-state runs and ``make handoff`` ran in
the working build on the record runs' layouts (commit ``2defd8f`` for the floorplan check and the hand-off):

=====================================  ================================================  ======================
Check                                  Release 3.0                                       Release 2.2
=====================================  ================================================  ======================
flat timing, register to register      setup +35.1 ps (SS), hold +3.8 ps (FF)            +42.3, +13.0 ps
SLVT share, counted flat               0.08%, 67 of 78,943 instances                     0.01%
idle standard-cell power               6.42% (1.88 of 29.34 mW)                          5.97%
lane read latency                      1 + 3 + 3 = 7 cycles                              7 cycles
scan shift                             24 chains pass in 1,229 cycles; top registers     the flag and 101
                                       on no chain: the 100 free spare flops             spare flops off
spares and decaps                      lane 496 free spares, reach 16.9 um, 1.71%;       12 of the top's
                                       top 1,144 free, 18.3 um, 3.53%; clock cells       spares used
                                       with a decap 97.3% and 92.5%
floorplan, routed                      lane utilization 53.39%, channels at most         53.29%
                                       1.92 um; top channels at most 9.98 um, pins on
                                       M4 and M5 at their edges, 8 lockup latches at
                                       8 clock changes
four-state runs                        power sequence and reset pass                     pass
top models against flat timing         2.3 ps (SS), 2.5 (TT), 1.6 (FF)                   4.6, 3.9, 2.4 ps
LEF comparison                         both LEFs byte-identical to release 2.2's         (none)
=====================================  ================================================  ======================

The flat check's port paths read down to -40.2 ps at SS, because flat timing counts port budgets from the mean
clock arrival at every register of both levels, whose reference pin lies in a lane; the top's own sign-off, which
counts from the top's registers as the chip does, passes them.

The first idle power reading, 7.02%, came from a bench run at its default 1.0 ns: the check did not pass the
design file's period. It now passes ``+period_ns`` as sign-off does (commit ``cb06a01``), and the IR maps that
take its full-load power were drawn again.

Release runs
------------

================================================  ==============================================================
Run                                               Result
================================================  ==============================================================
``make signoff`` in a fresh clone of ``2defd8f``  exit 0 after 4,195 s. SIGNOFF PASS for ``jenc_lane`` (29
with an empty ``build/``, under ``/work`` so      checks) and ``jenc`` (30), the lock and record checks among
that the lock check ran                           them; every own check, both floorplan checks and both
                                                  four-state runs pass. Layouts byte-identical to the record
                                                  runs' (lane ``402ff1d3``, top ``9c825264``), and every figure
                                                  of both sign-off runs equal to theirs
``make handoff`` in a second fresh clone of       exit 0 after 730 s; models within 2.3 (SS), 2.5 (TT) and
``2defd8f``                                       1.6 ps (FF); both LEFs byte-identical to release 2.2's; the
                                                  own idle reading on the flow's extraction 6.39% (6.42% on
                                                  sign-off's)
``.ci/run`` on a fresh clone of ``e947ee6``,      15 passed, 0 failed in 1,136 s, while the clean run shared
empty HOME, ``CORES=8-14``                        the machine
``signoff run --release`` of the lane, ``-j 12``  SIGNOFF PASS, 29 checks, 296 s, working build of ``8c4c5c5``
                                                  (layouts of ``2defd8f``)
``signoff run --release`` of the top, ``-j 12``   SIGNOFF PASS, 30 checks, 903 s, working build of ``0244d0e``
================================================  ==============================================================

Two earlier starts of the clean run were stopped by hand before their sign-off runs: the first to take the
idle power check's period fix, the second to take the floorplan check's fix, which the working build's floorplan
check had just shown failing on the top.

Surviving mutants
-----------------

Sign-off's draws on the folded RTL leave the same ten survivors as release 2.2's (top 4, 13, 18, 102, 104 and
107; lane 2, 4, 5 and 26). ``make -f proofs/proofs.mk mutant-proofs mutant-benches`` passes on the folded RTL
(606 s): the proofs of top 4, 104 and 107 and of lane 2 and 5 hold, the rule checkers kill top 13, 18 and 102 and
lane 4 and 26, and each survivor's bench run at 0.908 ns gives the result it gave in release 2.2. The mutant
benches had run at the bench's default of 1.0 ns, and now take the design file's period.
