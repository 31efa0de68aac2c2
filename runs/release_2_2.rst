Release 2.2: the power-loss flag as a metal-only change
=======================================================

Release 2.2 adds ERROR.PWR_LOST to release 2.1's routed top from its spare cells, by metal alone. The plan is
the specification's section "Release 2.2: the power-loss flag", and its review findings are T1 to T4 of the
design review. The RTL, bench and flow of release 2.1 stay frozen: ``make`` rebuilds the lane's ``final.def``
(md5 ``335f087a``) and the top's ``6_final.def`` (md5 ``9d0ca226``) byte-identical to release 2.1's, and the
change starts from that top.

Patches and bench (design review T1)
------------------------------------

``eco/rtl.patch`` adds the flag (``power_lost`` from the power control, ERROR widened to 7 bits),
``eco/tb.patch`` amends the bench's power run and adds the new cases to it, and ``eco/power_sequence.patch``
makes the four-state power-sequence run read the flag. ``eco/README.rst`` lists the cases. The model computes
error bits per case and holds no ERROR register, so it has no patch.

==========================================================  ===================================================
Run (``--only lock,design,bench`` unless named)             Result
==========================================================  ===================================================
frozen bench on the patched RTL                             FAIL, power run only: "ERROR after case sparse:
                                                            register 0x002 reads 0x00000040, expected
                                                            0x00000000", as T1 predicted
patched bench on the patched RTL                            PASS, 15 of 15 items; all eleven runs 2.2 s of
                                                            simulation against sign-off's 40 s
patched bench on release 2.1's RTL                          FAIL, power run only: the losses in UP_RESET,
                                                            UP_SETTLE and ON, the cfg reset case and the sweep
frozen bench on release 2.1's RTL                           PASS
patched design, ``design,bench,coverage,mutants``           PASS: lines 99.7%, branches 99.6%; mutants 27 of
                                                            30 and 17 of 20, the same six survivors as release
                                                            2.1
==========================================================  ===================================================

Sign-off's mutant draw put no mutant in the new logic, so six mutants were made by hand in scratch copies of
the patched RTL, and the patched bench failed each in its power run: a set in DOWN_RESET too (the loss sweeps),
a set on an ordinary power-down ("ERROR after power-down"), a clear that drops a same-cycle set (the read and
clear sweep), a clear by ``cfg_rst_n`` and none by ``enc_rst_n`` (the reset cases), and the flag read at bit 7.
Seeds 2 to 9 of the power run pass with the same sweep patterns as seed 1.

The change script
-----------------

``flow/jenc/power_lost_eco.tcl`` runs on release 2.1's ``6_final.odb`` and writes ``build/jenc_eco``. It takes
10 s. It finds the existing nets by register name and structure, chooses twelve spares by the wire they need,
cuts their ties, makes the connections, and routes only the 29 touched nets again (the spares' tie nets among
them) by incremental global and detailed routing: 0 router and 0 antenna violations, and a snapshot of every
instance before and after shows no cell added, removed, resized or moved. The specification gives the twelve
cells. No new net spans more than 60 um, so no spare buffer was needed; sign-off reads at most 4.4 fF on a spare
output against 23 fF.

The picture below (``make eco-picture``, drawn by ``flow/jenc/eco_picture.py`` from both GDS) shows the window
from (84, 14) to (122, 62) um: every metal of M2 to M7 dimmed, the wiring that release 2.2 adds in green and
what it removes in red, over the used spares boxed in white (cluster c37 at the top left, c27 on the right and
c68 at the bottom left). The removed pieces are the spares' tie branches and the rerouted parts of the tapped
nets.

.. image:: top_eco_2_2.png

Each existing net that a spare now loads, with the setup slack at its driver on the flow's extraction at SS:

===================  =======================================  ===========  ==========
Signal               Net                                      Before (ps)  After (ps)
===================  =======================================  ===========  ==========
state[0], inverted   ``_00312_``                              314.2        290.3
state[1], inverted   ``_00313_``                              320.2        300.6
state[2], inverted   ``_00314_``                              296.9        266.2
power-good sync      ``u_power_ctrl.u_pwr_good_sync/_01_``    220.2        214.7
write data 6         ``_01415_``                              761.5        722.2
clear enable         ``_06068_``                              495.1        463.5
ERROR read decode    ``_06067_``                              472.7        451.0
read enable          ``_08883_``                              553.7        485.6
FRAMES[6] read term  ``_08909_``                              498.2        405.0
encoder reset        ``net2942``                              119.0        113.9
===================  =======================================  ===========  ==========

The flag register's clock (design review T2 and T4) is ``clknet_leaf_70_clk_enc``, 7.0 um from the spare flop,
an ungated leaf whose eight sinks include no port register even when the synchronizers' first stages are
counted as such. Arrival at SS and slack, on the flow's extraction:

============================================  ===============  =============  ==============
Sink                                          Arrival (ps)     Setup (ps)     Hold (ps)
============================================  ===============  =============  ==============
``u_cfg_port.u_cfg_rst_at_enc/stage1``        440.1 to 441.8   817.4, 818.2   none
``u_cfg_port.u_req_at_enc/stage1``            440.1 to 441.8   827.2, 827.9   none
``u_cfg_port.u_cfg_rst_at_enc/stage2``        440.0 to 441.8   820.5, 820.6   32.3 to 31.6
``u_cfg_port.u_req_at_enc/stage2``            440.0 to 441.7   821.6, 821.7   31.8 to 31.1
``u_cfg_port.ack_level``                      439.8 to 441.5   340.6, 343.4   54.4 to 53.6
``u_power_ctrl.u_pwr_good_sync/stage2``       439.7 to 441.4   705.7, 708.7   40.3 to 38.3
``u_cfg_port.acc_valid``                      439.9 to 441.6   356.3, 359.2   56.9 to 56.1
``u_power_ctrl.tables_invalidate``            440.1 to 441.8   254.7, 256.6   49.8 to 58.6
``spare_jenc_c68_dff_1`` (the flag)           441.6            406.8          50.1
============================================  ===============  =============  ==============

The first stages' data come from the other clock, so they have no hold check.

The spare buffer rule (design review T3) was not needed here, so it was tried once in a scratch build with the
limit lowered to 20 um by a variable trace around the script (no committed file changed): it put the spare
BUFs of clusters c37, c27 and c68 on ``eco_state_zero``, ``eco_power_lost`` and ``eco_flag_n`` (36.0 to 37.6 um
each), routed with 0 router and 0 antenna violations, and sign-off's frozen and equiv checks (``--only``) and the
spare check with the longer list passed on it.

The first trial and its fix
---------------------------

The first trial took the reset from the net of the reset tree nearest to its spare. A sign-off run with
``--only`` of every layout and timing check (``build/signoff/eco_try2``) passed, but read the top's setup at
+49.6 ps against release 2.1's +52.1 ps. The worst path is release 2.1's, from ``u_enc_rst_sync/stage2`` across
the strip to ``u_boundary3.pin_tbl_addr[8]``, and the chosen reset net lay on it, so the spare's pin and wire
slowed it by 2.5 ps. The script now takes the nearest net of the tree whose paths keep 100 ps of setup slack
(``net2942``, 9.1 um from the spare, 119 ps), and the record run reads +52.1 ps again. That trial also took a
clock leaf without counting the synchronizers' first stages as port registers; the count now includes them, and
the same leaf came out, since none of its first stages is fed by a port.

Sign-off of the changed top
---------------------------

``signoff/jenc_eco.toml`` includes ``signoff/jenc.toml``, so every limit is the top's, and adds a ``[frozen]``
table against release 2.1's ``6_final.def`` that keeps ``base_layers``, ``pins`` and ``outline``, with goals of
at most 0 cells added, removed, resized and moved and at least 1 net rerouted. ``make eco-signoff`` passes the
patched design file, the netlist synthesized from the patched RTL and the change's layout with ``-D``, since an
including file cannot set them. The whole run with ``--record`` took 2,119 s and ended in SIGNOFF PASS (30
checks). From its report:

.. code-block:: text

   PASS  frozen       3 of 3 items passed    base_layers 0 changes, pins 0 changes, outline 0 changes
   PASS  equiv        6 of 6 items passed    3946 of 3946 registers' next states proved equal to the
                                             synthesised netlist
   PASS  rtl          6 of 6 items passed
   PASS  goals        cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 29
   PASS  slack        setup/func/SS 0.05211 ns, u_enc_rst_sync/stage2$_DFF_P_/QN to
                      u_boundary3.pin_tbl_addr[8]$_SDFFE_PP0P_/D
                      hold/func/FF 0.009974 ns, cfg_wdata[10] to u_cfg_port.hold_wdata[10]$_SDFFE_PP0P_/D
   PASS  clocks       port_skew/func/SS/clk_enc 0.033329 ns; slew/func/TT 41.16 ps
   SIGNOFF PASS jenc-eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The worst setup and hold paths of the changed top are release 2.1's. The setup path runs beside the change but
not through it: from the reset synchronizer at x = 298 um it follows the reset tree west along the strip to the
register map (``rebuffer779`` to ``rebuffer2947`` and ``_15323_``, at x = 94 to 96 um and y = 34 to 47 um, within
about 15 um of clusters c27, c37 and c68), and then east again to lane 3's boundary register at x = 278 um. The
change loads none of its nets: its reset net, ``net2942``, branches off the tree at ``rebuffer2942`` with 119 ps
of slack, which is why the first trial's nearer net, ``net2947`` on the path, cost 2.5 ps. The hold path is the
register port's ``cfg_wdata[10]`` input on ``clk_cfg``, whose nets the change does not touch.

Own checks and hand-off
-----------------------

``make eco-checks`` runs the release's own checks on the changed top with the unchanged lane, the spare check
with the list of used spares, the mask layer comparison, the floorplan check and both four-state runs on the
patched RTL and bench. In the working build of ``2729455``, every one passed in 1,016 s; the clean-checkout run
below repeats them. The hand-off's model check held the changed top's models within 4.6 ps (SS), 3.9 ps (TT)
and 2.4 ps (FF) of flat timing, its ``jenc.lef`` is byte-identical to release 2.1's, and the lane's seven files
equal those of release 2.1's hand-off manifest (``runs/handoff_2_1_manifest.txt``). The mask layer comparison
lists 12 of 42 layers as changed: M2 to M7 and V1 to V6. The front-end layers, M1, V0, M8, M9 and every pin and
label layer are unchanged.

Release runs
------------

=====================================================  ==========  ==========================================
Run                                                    Wall time   Result
=====================================================  ==========  ==========================================
``signoff run signoff/jenc_eco.toml -j 8 --record``    2,119 s     SIGNOFF PASS, 30 checks; figures in
on the change of ``a9f79e5``                                       ``runs/signoff.csv``
``make signoff`` in a fresh clone of ``5f7766e``,      10,366 s    exit 0; SIGNOFF PASS ``jenc_lane`` (29
empty ``build/``                                                   checks), ``jenc`` (30) and ``jenc-eco``
                                                                   (31), lock check included; every own
                                                                   check of both tops, FLOORPLAN PASS of
                                                                   the lane and both tops, both four-state
                                                                   runs of each top, SPARES DECAPS PASS,
                                                                   MASK LAYERS PASS
``make handoff`` in a second fresh clone of            1,309 s     exit 0; model check within 4.6 ps (SS),
``5f7766e``                                                        3.9 (TT), 2.4 (FF); ``jenc.lef`` and the
                                                                   lane's files equal release 2.1's
``signoff run --release``, lane, in the working        1,604 s     SIGNOFF PASS, 29 checks
build of ``2729455``
``signoff run --release``, changed top, ``-j 12``,     1,490 s     SIGNOFF PASS, 31 checks
in the working build of ``2ac436a``
``.ci/run`` in a fresh clone of ``d53ca4f``, empty     1,298 s     17 passed, 0 failed
HOME
=====================================================  ==========  ==========================================

Every build (the working one and both fresh clones) made the lane's ``final.def``, release 2.1's top
``6_final.def`` and the changed top's ``6_final.def`` with md5 ``335f087a``, ``9d0ca226`` and ``68bcec32``.
The commits after ``5f7766e`` change documents, run records, the change's pictures and their make targets in
``flow/jenc/eco.mk``. That file is among the inputs of the patched RTL's synthesis stamp, so the synthesis ran
again at the last commit and gave the same netlist (md5 ``1b025ae0``); no script of a layout or check changed.

Figures against release 2.1
---------------------------

========================================  =====================  =====================
Figure                                    Release 2.2            Release 2.1
========================================  =====================  =====================
top setup, SS                             +52.1 ps               +52.1 ps
top hold, FF                              +10.0 ps               +10.0 ps
top port register skew, SS                33.3 ps                33.3 ps
top clock slew, TT                        41.2 ps                41.2 ps
top drop, VDD_AON, VDD_ENC, VSS           0.49%, 0.71%, 0.86%    0.49%, 0.71%, 0.86%
DRC, LVS, antenna                         0, 0 opens or shorts   0, 0 opens or shorts
flat timing, register to register         +42.3 ps, +13.0 ps     +42.3 ps, +13.0 ps
SLVT share, counted flat                  0.01%                  0.01%
idle standard-cell power                  5.97%                  5.97%
lane read latency                         7 cycles               7 cycles
scan chains, lockup latches               24, 14                 24, 14
registers on no chain                     1 clocked (the flag),  101 free spare flops
                                          100 free spare flops
top models against flat timing            4.6 ps                 4.6 ps
spares used, free                         12, 1,144              0, 1,156
spare reach over free spares              18.2 um                18.2 um
decaps in the final top                   92,772                 92,772
========================================  =====================  =====================

What was not run or stays open
------------------------------

* Sign-off's mutant draw put no mutant in the new logic; the six hand-made mutants above stand in for it.
* The flag's next-state logic and register are not reached by single-capture scan patterns (56 stuck-at faults,
  about 0.05% of the top's), as the specification says.
* The bench's sweeps assume that an access is done a fixed number of ``clk_enc`` cycles after its request, which
  holds in RTL and zero-delay netlist simulation. UP_RESET and UP_SETTLE are hit in the middle of their steps
  only.
* CI took 1,795 s on a fresh clone of ``4b0542e`` and 1,298 s on one of ``d53ca4f``, both over its 20-minute aim,
  each while a whole sign-off run shared the machine. Most of it is the top's floorplan step (611 s), which must
  route the lane first to have its views; release 2.1's CI took 933 s alone. An earlier CI on ``d53ca4f`` failed
  its sign-off source steps ("holds files that signoff did not write") because a second CI, started by mistake
  in the same clone, wrote to the same folders; it was discarded and CI run again in a fresh clone.
