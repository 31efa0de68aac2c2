Release 3.1: power recovery at 1.1 GHz
======================================

Release 3.1 gives back at 1.1 GHz the power that the 1.1 GHz grade cost, in release 3.0's function, clock,
outline, pins and bumps. The plan is the specification's section "Release 3.1: power recovery at 1.1 GHz", and
the run record "Release 3.1 power breakdown" gives the breakdown of release 3.0, each step's expected and
measured saving, the power at the tree stage and the idle power after each step.

Steps
-----

=====================================================  ===========  ========  ===========
Change                                                 Commit       Lane mW   Block mW
=====================================================  ===========  ========  ===========
release 3.0                                            ``2defd8f``  31.130    142.659
SRAM clock gates (the AC table's left out)             ``9aea0fb``  21.488    101.851
coded bank read capture loads after its bank's read    ``c5cc813``  21.175    (lane only)
ICGx4 register gates of at least 4 bits                ``4e235dc``  19.963    94.476
top spare cover at 19 um (spare share 4.10% to 3.58%)  ``756a61a``  19.963    94.258
=====================================================  ===========  ========  ===========

The last change moved the top's spares and so its placement: 85 clusters in place of 100, after the top's
logic had shrunk with the wider gates and the spare area share had reached 4.10% against the 4% rule.

Top hold: the flow's reading and sign-off's
-------------------------------------------

Release 3.0's top signed off with +3.8 ps of hold on the clamp enable register's scan step, where the flow read
+8.8 ps. The same path, timed by sign-off's own script in OpenROAD on each SPEF, gave the flow's +8.9 ps on the
router's extraction and sign-off's +3.8 ps on sign-off's, so the timers agree and the wires do not. The router's
extraction gives the clock trunks on this path 7 to 21% less capacitance than OpenROAD's extractor, which
sign-off runs, so the capture clock came 9.3 ps later in sign-off's reading and the launch clock only 4.4 ps
later. Neither corner loading, the SPEF's reading per corner, the SEQ views, the analysis settings nor the
lane's views moved the reading. The flow's final reports now read a SPEF from OpenROAD's extractor run on the
saved DEF (``flow/jenc/extract.tcl``, commit ``98f0b6b``). On release 3.0's layout that reads +3.75 ps against
sign-off's +3.82 ps, and over the 60 listed hold endpoints the flow minus sign-off went from -6.7 to +5.0 ps to
-3.8 to +0.04 ps.

Release 3.1's top has its worst hold on a register port input, ``cfg_addr[2]`` to
``u_cfg_port.hold_addr[2]``, at FF in every mode: the flow's final report reads +8.73 ps and sign-off +7.59 ps.
The flow's repair rounds still work on the router's own extraction, which read hold up to 5 ps high in release
3.0; a hold round on the sign-off extraction was not built.

Record runs
-----------

A whole run with ``--record`` of each level on the final layouts wrote the figures in ``runs/signoff.csv``
(commit ``8389a32``), both in the working build of ``f503c7b``:

=================  ==========================  =================  ==========================================
Level              Layout                      Result             Time
=================  ==========================  =================  ==========================================
``jenc_lane``      ``final.def`` d47c2b13      SIGNOFF PASS, 28   319 s
                                               checks
``jenc``           ``6_final.def`` 7f49011f    SIGNOFF PASS, 29   927 s
                                               checks
=================  ==========================  =================  ==========================================

From the reports:

.. code-block:: text

   jenc_lane  setup/func/SS  0.058374 ns, u_coder.u_scanner.fetch_comp_q[0] to u_coder.u_scanner.sym_value[11]
              hold/func/FF   0.014121 ns, u_coder.u_stager.mask_q[0][43] to u_coder.u_scanner.pending_q[52]/SI
              port skew      0.017344 ns (at most 0.0454), clock slew 27.574 ps (at most 60)
              ir             VDD 0.260 %, VSS 0.460 % (at most 0.8)
              power          19.963 mW (at most 28.0)
              mutants        26 of 30 caught, 20 of 20 in control; coverage 100 % and 100 %
   jenc       setup/func/SS  0.035104 ns, s_axis_tlast to u_distributor_gate/u_icg/ENA
              hold/func/FF   0.007585 ns, cfg_addr[2] to u_cfg_port.hold_addr[2]
              port skew      0.042263 ns at SS (clamp enable register), clock slew 35.855 ps
              ir             VDD_AON 0.426 %, VDD_ENC 0.497 %, VSS 0.737 % (at most 1.6)
              power          94.258 mW (at most 128.4), each lane at 19.96 mW
              mutants        27 of 30 caught, 17 of 20 in control; coverage 99.7 % and 99.6 %
              equiv          3719 of 3719 registers, 108 of 108 outputs

The bench's eleven runs at ``+period_ns=0.908`` pass at both levels on the RTL, and on the synthesized and the
final netlist from three random starts and from all ones (gatesim, 22 of 22 at each level).

Own checks on the same layouts
------------------------------

The clean-checkout ``make signoff`` below ran the own checks, the floorplan check of both routed layouts and both
four-state runs on the record runs' layouts:

=====================================  ================================================  ======================
Check                                  Release 3.1                                       Release 3.0
=====================================  ================================================  ======================
flat timing, register to register      setup +43.0 ps (SS), hold +12.4 ps (FF); every    +35.1, +3.8 ps; ports
                                       path, ports included, +15.7 and +7.5 ps           down to -40.2 ps
SLVT share, counted flat               0.33%, 238 of 72,344 instances                    0.08%
idle standard-cell power               6.36% (1.38 of 21.72 mW)                          6.42%
lane read latency                      1 + 3 + 3 = 7 cycles                              7 cycles
scan shift                             24 chains pass in 1,229 cycles                    same
spares and decaps                      lane 464 free spares, reach 16.4 um, 1.75%;       lane 1.71%, top 3.53%
                                       top 1,048 free, 18.8 um, 3.58%; clock cells
                                       with a decap 94.6% and 99.8%
floorplan, routed                      lane utilization 51.41%, channels at most         53.39%
                                       1.92 um; top channels at most 9.98 um, 4 lockup
                                       latches at 4 clock changes
four-state runs                        power sequence and reset pass                     pass
top models against flat timing         1.8 ps (SS), 1.5 (TT), 1.5 (FF)                   2.3, 2.5, 1.6 ps
LEF comparison                         both LEFs byte-identical to release 3.0's         (2.2's)
=====================================  ================================================  ======================

The flat check's port paths, which read down to -40.2 ps in release 3.0, pass in release 3.1 (+15.7 ps at SS);
flat port budgets still count from the mean clock arrival at every register of both levels, and which arrival
moved was not looked into. The top's SLVT cells all come from the routed ECO's swap of paths under 20 ps of setup
slack.

Release runs
------------

================================================  ==============================================================
Run                                               Result
================================================  ==============================================================
``make signoff`` in a fresh clone of ``8389a32``  exit 0 after 3,840 s. SIGNOFF PASS for ``jenc_lane`` (29
with an empty ``build/``, under ``/work`` so      checks) and ``jenc`` (30), the lock and record checks among
that the lock check ran                           them; every own check, both floorplan checks and both
                                                  four-state runs pass. Layouts byte-identical to the record
                                                  runs' (lane ``d47c2b13``, top ``7f49011f``)
``make handoff CORES=8-14`` in a second fresh     exit 0 after 864 s, beside the clean run; models within 1.8
clone of ``8389a32``                              (SS), 1.5 (TT) and 1.5 ps (FF); both LEFs byte-identical to
                                                  release 3.0's; the own idle reading on the flow's extraction
                                                  6.33% (6.36% on sign-off's)
``.ci/run`` on a fresh clone of ``1ed86e3``,      16 passed, 0 failed in 889 s, beside the clean run
empty HOME, ``CORES=8-14``
``signoff run --release`` of the lane             SIGNOFF PASS, 29 checks, 259 s, working build of ``1ed86e3``
                                                  (layouts of ``8389a32``)
``signoff run --release`` of the top              SIGNOFF PASS, 30 checks, 727 s, working build of ``2c1b819``
                                                  (layouts of ``8389a32``)
================================================  ==============================================================

A first ``.ci/run`` on ``29507dd`` failed at the lane equivalence: its reference, built from the RTL with only the
SRAMs' Liberty, did not know the wrappers' ICGx8DC. The reference now reads the sequential library too (commit
``1ed86e3``), and the run above is the second. An earlier attempt with the whole environment emptied, not only
HOME, failed for want of the kit's path and is not counted.

Surviving mutants
-----------------

Sign-off's draws on release 3.1's RTL leave the same ten survivors as release 3.0's (top 4, 13, 18, 102, 104 and
107; lane 2, 4, 5 and 26). Lane mutant 5 now sets the register file's write enable to 1 behind a write clock that
ticks only on a beat, so it changes nothing at the register file's pins in any cycle that the clock reaches, and
its patch follows the wrapper (commit ``29507dd``). ``make -f proofs/proofs.mk mutant-benches`` passes (137 s): the
rule checkers kill top 13, 18 and 102, lane 4 and 26 and the read probe, and the survivors' bench runs at 0.908
ns all pass. Of ``mutant-proofs``, the proofs of top 104 and 107, the input buffer's credit model and lane mutant 2
hold, and the credit and lane 2 models pass the SRAM gates' clock through (commit ``f503c7b``), since their
memories act on the gates' own enables. The equivalence checker no longer decides top mutant 4: on the frozen RTL
against the mutant's netlist it ends INCONCLUSIVE ("no relation between the registers was found"), also with
``unset_registers: chosen_after_reset``, where release 3.0's FIFO banks had no gate. So ``mutant-proofs`` now
fails at that step, and the mutant stays a survivor whose bench run passes, as in every release. It counts in
sign-off's 27 of 30, above the bar.

The AC table's gate was built and taken out again. With it, sign-off drew the gate's enable stuck at 1 as lane
mutant 10, which changes no output, since the table acts only in cycles with its ``ce`` high, and those open the
gate anyway. Sign-off's proof cuts the SRAM out and sees its clock pin differ ("Networks are not equivalent"), and its
analysis of a RAM's idle pins stopped at its 12 s CPU limit. The lane then caught 25 of 30, under its 85% bar, so
by the release's rule for RTL power changes the gate (0.10 mW) was not kept.
