Release 2.1: spare cells and decaps
===================================

Release 2.0.1 carried no spare cells and no decaps: every gap in a row held a plain filler. Release 2.1 adds
both to both levels, in release 2.0's outline, pins and bump map, with the RTL frozen at ``09e3449`` and the
bench locked. Only placement, routing and fill change. The plan is the specification's section "Release 2.1:
spare cells and decaps", and its review findings are S1 to S4 of the design review.

Spare clusters
--------------

``flow/common/spares.tcl`` places the clusters right after the timing-driven global placement and sets them
FIRM (FIXED in the DEF), so that detailed placement, the clock tree and repair leave them in place. A cluster is
two each of NAND2, NOR2 and INV, one each of AND2, OR2, XOR2, AOI22, OAI22, BUF, DFFHQN and DFFASRHQN, all RVT
at the smallest drive, with a TIEHI and a TIELO of its own that tie every input. Cluster centres come from a
greedy cover (``flow/common/spare_sites.py``): the fewest centres that bring every point to reach within a set
distance.

Three things went wrong on the first layouts and were mended before the mix was kept:

* The placement stage's repair gave every spare input a tie cell of its own (742 new tie cells in the lane),
  since it splits a tie net that holds many pins. The tie nets are now dont_touch; the spare cells are not,
  because a dont_touch flop stops the clock tree builder.
* Clusters that reached the cells of the global placement at 17 um still left the port buffers, hold buffers
  and clock buffers that later stages add up to 26.7 um (lane) and 30.3 um (top, ``clkbuf_leaf_3_clk_cfg``)
  from a spare. The lane's clusters now also reach its pins and the SRAMs' signal pins (29 clusters, worst
  16.6 um on the final layout). The top's logic is spread thinly over the strip and the FIFO corner, so its
  clusters reach every point of its rows, at 18.5 um from their centres.
* With the full mix, covering the top's rows took some 95 clusters and 6% of its cell area against 4%. The
  seven clusters at the named places (each lane's boundary row, the distributor, the merger and the FIFO
  corner) keep the full mix, and the rest are lighter: without the AND2, OR2 and XOR2, which the NAND2, NOR2
  and INV pairs can build, and without the asynchronous-reset flop, which no register of either level uses.

Spare flops and the checks (design review S1)
---------------------------------------------

A spare flop's clock pin sits on its cluster's TIELO, so the timer sees an unclocked register pin. On the
globally placed lane the project's constrained check (``flow/common/check_constrained.tcl``) failed in both
modes with 58 unclocked register pins, every one a spare flop's clock. The check now leaves out a pin only if it
is the clock pin of a cell named as a spare flop and sits on its own cluster's ``_lo`` net, and says how many it
left out. ``make lane-checks-fault`` renames one spare flop in a copy of the placed lane, and the check fails on
it::

    [WARNING FLW-0902] constraints/jenc_lane/func.sdc: 1 unclocked register/latch pins
    pass  constrained check fails on an unnamed spare flop

Before the mix was kept, sign-off's checks ran on the placed lane with spares (commit ``a928025``):
``--only structure,equiv,rtl`` with ``-D lane_def=build/jenc_lane/3_3_placed.def``, and ``--early`` on the
same DEF for the constraints, since the constrained check of a whole run wants extracted wires::

    PASS  structure    7 of 7 items passed      (0 unlisted constant outputs, 0 unlisted unread inputs)
    PASS  equiv        6 of 6 items passed      (4645 of 4645 registers)
    PASS  rtl          6 of 6 items passed
    PASS  constrained  19 of 19 items passed    (--early)
    PASS  sdc          20 of 20 items passed    (--early)

Sign-off needed no entry for the spares, so the flops stay in the mix and no ``[[allow]]`` row was added. The
lane's equivalence proof of CI (``make lane-equivalence``) also passes with the spares in the netlist.

Decaps (design review S2)
-------------------------

``flow/common/decaps.tcl`` fills the rows after the global-route repair and before detailed routing: first the
gaps beside clock buffers and clock gates (``decap_clk_*``), then those within 3 um of an SRAM
(``decap_sram_*``), then every other gap that takes one (``decap_row_*``), each decap in the threshold flavor of
its left neighbour, since the fill's implant must continue it. Plain fillers take only the gaps of one to three
sites after routing. The decaps are LOCKED, so ``remove_fillers`` keeps them. The lane's ECO and the top's edits
(lockup latches, the clamp enable's driver, the hold trim's undo) free the decaps within 1 um and one row of the
cells they place, before they legalize. The top's repair rounds legalize inside one command, so they find room
only where fillers and trimmed hold buffers stood; the stage log reports the cells they moved.

The first lane run with decaps had a decap beside only 69.1% of its clock cells, against 90%: 371 of the 1,372
stood between two logic cells. Clock buffers and clock gates now keep four free sites (one DECAPx1) on their
right from the clock tree's legalization on.

Lane drop
---------

The first whole run of the lane with spares and decaps failed sign-off's ir check on VSS, 0.642% against 0.6%,
at a BUFx12 clock leaf (``clkbuf_leaf_34_clk_enc``) at the west end of a row beside the coded banks, where the
rows stop at the SRAMs' halo. Release 2.0.1 had its worst VSS drop in the same column (0.573%, at two hold
buffers). The lane's clock tree stage now moves each tree buffer within 2 um of such a row end 2 um in (47
buffers), and the lane's ir check then read 0.577%.

A metal-only change, tried
--------------------------

``make lane-metal-eco`` copies the routed lane into ``build/metal_eco/`` and wires one spare NAND2 into a net
with slack to spare by metal only (``flow/jenc_lane/metal_eco.tcl``): it cuts the tie on the NAND2's A input,
connects A to the net, moves one of the net's loads onto the NAND2's output (B stays on its TIEHI, so the load
sees the net inverted, since this tries the method and is no function to keep), and routes only the touched nets
again with incremental global and detailed routing. No cell, filler or decap moves. Sign-off's frozen check
(``signoff/metal_eco.toml``) then compares the result with the release layout, keeping ``base_layers``,
``pins`` and ``outline``. On the release lane (commit ``8b04c82``):

===============================  =========================================================================
Spare                            ``spare_jenc_lane_c16_nand2_2``
Net and moved load               ``_08564_``, load ``_13872_/A`` onto the NAND2's Y
Nets routed again                3 (the net, the NAND2's output, the cluster's ``_hi`` tie net)
Router violations                0, and 0 antenna violations
Slack at the moved load          setup 352.7 to 295.1 ps, hold 126.7 to 138.6 ps (SS and FF, extracted)
Worst slack of the lane          unchanged, setup +43.0 ps and hold +14.9 ps on the router's extraction
Frozen check                     PASS, 3 of 3 items; cells added, removed, resized and moved 0
===============================  =========================================================================

``make lane-metal-eco-fault`` does the same in ``build/metal_eco_fault/`` and moves one logic cell by a few
sites as well, and the check fails on it, as the target requires::

    FAIL  frozen       2 of 3 items passed
            fail base_layers: 4 changes: _13778_ (AND3x2_ASAP7_75t_L gone from 15.984 98.55 MX),
            decap_row_16538 (DECAPx2_ASAP7_75t_L gone from 16.362 98.55 MX), ...
    pass  the frozen check fails on the moved cell _13778_

Each target took about 45 s. Sign-off's other checks (DRC, LVS, timing, equivalence) were not run on the changed
copy.

The worst paths, read again
---------------------------

A one-off probe, not kept in the repository, read each worst path of the record runs' sign-off reports against
the final DEF, with the nearest spare of each cell and the decaps in its row within 1.5 um:

==============================================  =========  =========  ==========================================
Path                                            2.1 (ps)   2.0.1      Spares and decaps
==============================================  =========  =========  ==========================================
lane setup, ``u_inbuf.stored[5]`` to            +51.6      +72.5      cluster ``c18`` 1.7 to 4.9 um from its
``coef_ready`` (SS)                                                   gates, none on it; a decap beside 15 of
                                                                      its 25 cells
lane hold, ``rd_addr[3]`` to ``rd_addr_q[3]``   +10.3      +15.8      no spare within 3 um of its data cells
(FF)                                                       (another
                                                           path)
top setup, ``u_enc_rst_sync/stage2`` to         +52.1      +51.1      cluster ``c04`` 1.5 to 4.3 um from its
``u_boundary3.pin_tbl_addr[8]`` (SS)                       (another   first three cells; decaps beside 34 of
                                                           path)      35 cells
top hold, ``cfg_wdata[10]`` to                  +10.2      +11.5      no spare within 3 um; decaps beside all
``hold_wdata[10]`` (FF)                                    (another   12 cells
                                                           path)
==============================================  =========  =========  ==========================================

The lane's setup path lost 20.9 ps: its data path took 25.7 ps longer, because two of its gates (an AND5 and an
OA211) stayed at the regular threshold where release 2.0.1's placement repair had set them low, and its launch
and capture clocks came 21.5 and 25.6 ps later and nearly cancel. No spare or decap lies on it. What the spares
cost is indirect: they took sites that logic would otherwise have used, which moved the placement, the repair's
choices and the clock tree. The decaps have no timing view, so the timer sees nothing of them.

Release runs
------------

Every layout below is the same: the clean-checkout build gave a lane ``final.def`` and a top ``6_final.def``
byte-identical to those of the record runs (md5 ``335f087a`` and ``9d0ca226``).

=====================================================  ==========  ==========================================
Run                                                    Wall time   Result
=====================================================  ==========  ==========================================
``signoff run signoff/jenc_lane.toml -j 8 --record``   420 s       SIGNOFF PASS, 28 checks (record not
at ``139886f`` on the final lane                                   applicable when recording)
``signoff run signoff/jenc.toml -j 8 --record`` on     1,296 s     SIGNOFF PASS, 29 checks
the final top, figures committed in ``8b04c82``
``make signoff`` in a fresh clone of ``8b04c82``,      4,111 s     exit 0; SIGNOFF PASS ``jenc_lane`` (28
empty ``build/``                                                   checks) and ``jenc`` (29 checks); every
                                                                   own check, FLOORPLAN PASS at both levels,
                                                                   both four-state runs
``make handoff`` in a second fresh clone of            872 s       exit 0; model check within 4.6 ps (SS),
``8b04c82``                                                        3.9 (TT), 2.4 (FF)
``.ci/run`` in a fresh clone of ``224c92b``, empty     933 s       14 passed, 0 failed
HOME
``signoff run --release``, both levels, in the         431 s,      SIGNOFF PASS, 29 checks (lane) and
working build of ``224c92b``                           1,241 s     30 checks (top)
``make lane-metal-eco`` and ``lane-metal-eco-fault``   about 45 s  frozen check PASS; and FAIL on the moved
on the final lane                                      each        cell, as required
=====================================================  ==========  ==========================================

The fresh clones lay outside the folder that holds the locked limits, so sign-off's lock check had nothing to
compare there and was not applicable; ``signoff lock`` in the working tree passed (4 of 4 locked files equal),
and the ``--release`` runs, which ran there, judge the lock too. The commits after ``8b04c82`` change documents,
run records, CI's package list and the sign-off README, and no input of either layout.

Excerpts of the clean-checkout ``make signoff``::

    SIGNOFF PASS jenc_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
      setup_slack_ns=0.051565 hold_slack_ns=0.010332 power_mw=28.323 cell_area_um2=2945
    SIGNOFF PASS jenc: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
      setup_slack_ns=0.05213 hold_slack_ns=0.009973 power_mw=129.52 cell_area_um2=2536.7
    pass  drop/VSS: 0.577 % (at most 0.6)                       (lane)
    pass  drop/VDD_AON 0.49 %, VDD_ENC 0.705 %, VSS 0.862 %      (top, at most 1.8)
    pass  port_skew/func/SS/clk_enc: 0.033322 ns (at most 0.05), u_power_ctrl.clamp_en$_SDFF_PP1_/CLK
    lanes_off  SS             42.3         41.8          8.8        0.0      -10.1      -69.4  pass
    lanes_off  FF            320.5         13.0        216.0        0.0      -16.1     -485.7  pass
    pass  SLVT share 0.01% of 76967 instances, limit 25% (tap, fill and decap cells not counted)
    pass  lane read latency 1 + 3 + 3 = 7 cycles, limit 7
    pass  idle standard-cell power 5.97% of full load, limit 15%
    SPARES DECAPS PASS jenc_lane
    SPARES DECAPS PASS jenc
    FLOORPLAN PASS jenc_lane      (utilization 53.29%)
    FLOORPLAN PASS jenc           (14 of 14 clock changes on chains have a lockup latch)

The layout pictures of this release are ``runs/lane_layout_2_1.png`` and ``runs/top_layout_2_1.png``.

Not checked
-----------

The dynamic drop was not analysed: the kit gives the decaps no Liberty view and no capacitance figure, so
sign-off's power and ir checks, and the own IR maps, see none of them. The top's repair rounds legalize inside
one command, so they free no decap; they placed their 648 new cells where fill and the hold trim's buffers had
stood, and moved 40 existing cells by 0.4 um at most (stage log), but the legalizer inside them moved one new
cell up to 17.1 um from where the repair put it, which the rounds' own timing then accepted. The metal-only trial ran sign-off's frozen
check only. The spare flops' clock pins are unclocked at the chip level as at the block's.
