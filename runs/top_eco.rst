Top ECO: lockup latches, the clamp enable's clock and a threshold swap
=======================================================================

The committed top (commit ``daca70d``) passed every sign-off check but one: the clamp enable register
(``u_power_ctrl.clamp_en``) was clocked 68.3 ps (SS) and 50.2 ps (TT) ahead of the mean of the top's 325 port
registers, against 50 ps (record "Sign-off of the routed top"). Its chains also crossed from ``clk_cfg`` flops
into ``clk_enc`` flops through hold buffers rather than lockup latches. This record follows the trials that
closed both, failed ones too, and the sign-off run of the result. Flow figures are the flow's own extraction at
the slow corner; the port register mean and the clamp enable's arrival are midway between early and late, as
sign-off takes them.

Diagnosis
---------

The clamp enable launches through every clamp: to the boundary registers, and through each lane's clamps to
its ``scan_out`` bits, whose budget (500 ps) counts from the port registers' mean. On the committed layout the
path to ``scan_out[15]`` read::

    397.3 ^ u_power_ctrl.clamp_en$_SDFF_PP1_/CLK       (344.7, 30.5)
    484.6 v .../QN   rebuffer2817 (345.1)  ->  _10622_ INVx5 (263.8)  ->  load_slew4501 (263.6)
    583.6 ^ rebuffer1266 (334.1)  ->  1267 (404.9)  ->  3307 (475.6)  ->  6057 (530.1)
    727.3 ^ u_boundary3.u_clamp  INV, OR2, AND2        (602.9)
    834.9 v scan_out[15]                                slack +51.6 ps

The register has only an inverted output. Global placement had put the inverter behind it, and the buffer after
that, at the middle of their buffered loads, 81 um to the west, so the net to lane 3 ran there and back, some
160 um more than the 258 um it needs. The clock tree stage made up for that by tapping the register's clock three
levels above its leaf, which put it 70.4 ps ahead of the port registers' mean in the flow's figures (374.7
against 445.1 ps) and 68.3 ps in sign-off's.

Trials
------

==  =========================================================  =========  ==========  ==========  ==============
#   Change                                                     flow WNS   clamp       clamp path  kept
                                                               (ps)       ahead (ps)  slack (ps)
==  =========================================================  =========  ==========  ==========  ==============
0   committed layout                                           +11.52     70.4        +51.6       (start)
1   inverter beside the register at placement, default         -21.25     (later)     -7.9        no
    clock leaf
2   ECO: driver beside the register, clock tapped again        +11.52     39.5        +43.9       no
    (target 25 ps ahead) before the repair rounds
3   ECO as 2, tap after the repair rounds (target 30 ps)       +11.53     35.7        +40.0       into 7
4   lockup latches at stitching, chains grouped by clock,      -10.6      59.4        -10.6       no
    ECO as 3
5   as 4, driver at placement, tap at the tree stage           +7.13      49.1        +29.2       no
6   as 5, setup margin 20 ps at the tree stage and ECO         -24.33     46.1        (other)     no
7   ECO on the committed tree: lockup latches, driver, tap     +12.10     37.2        +44.4       yes
==  =========================================================  =========  ==========  ==========  ==============

Trial 1 moved the inverter at placement and let the tree clock the register at its leaf. Any netlist change
ahead of the tree gives another tree: the reference register of the port budgets moved from 410 to 471 ps, and the merger's clock
gate enables, fed from ``m_axis_tready``, missed by up to 21.2 ps, since those gates are clocked some 110 ps
before the registers behind them. The clamp path itself missed by 7.9 ps with the late leaf.

Trials 2 and 3 made both edits on the routed layout, so the tree, placement and every other path stayed as
committed. The tap is chosen among the nets of the ungated ``clk_enc`` tree whose driver stands within 60 um,
by the tap's arrival plus the clock buffer's delay and 0.2 ps a um of wire. That estimate comes out about
13 ps late, because the clock buffer's delay as it stands is that of the slower edge of its old tap.

Trials 4 to 6 put the lockup latches in at stitching, where they belong in a flow without an ECO. Chains 20 and
21 then changed clock at most twice each (four latches in all). Again the tree changed: the port registers'
mean rose from 445 to 481 ps. In trial 4 the tap moved the register 32 ps later, and its path to lane 0's boundary
registers, through a clamp row whose enable runs through three BUFx3 in series (25 to 27 loads each, 66 to
82 ps a stage) and ten hold buffers on the lane's output, then missed by 10.6 ps. Trial 5 tapped at the tree
stage so that every repair saw the real arrival (+7.13 ps), but then no tap lay between 416.8 ps and the 430.9 ps
that setup allowed, and the register stayed 49.1 ps ahead, 0.9 ps inside the limit. Trial 6 asked the repairs
for 20 ps of setup margin, and the tree stage closed 17 ps worse than with 10 (-94.7 against -78.0 ps).

Trial 7 is the adopted flow. On the committed routed layout, before the functional repair rounds:

- ``flow/jenc/lockup.tcl`` walks each top chain and puts a DLLx1 lockup latch after the last flop of one clock
  before a flop of the other, beside the launching flop and on its clock net: 16 on chain 20, 2 on chain 21.
  The first attempt put a latch after ``u_cfg_port.u_req_at_enc/stage1``, a synchronizer's first stage, whose
  output must feed only its second stage; such a flop now moves along its chain to between two flops of its own
  clock. A second attempt put the latches beside the capturing flop: the one on chain 21 then hung on
  ``clockgate$_458``'s short branch 300 um away, with 680 ps of slew. Beside the launching flop, limits are clean.
- ``flow/jenc/clamp_enable.tcl`` moves the inverter and buffer that serve all four lanes beside the register,
  and after the repair rounds taps its clock again where it comes nearest to 30 ps ahead of the mean, no later
  than its setup slack less 15 ps allows. It chose ``clknet_6_1__f_clk_enc`` for about 422 ps.

The flow then reads setup +12.10 ps, hold +13.14 ps, no limit broken, and the clamp enable 37.2 ps ahead of the
mean (408.4 against 445.6 ps). Shift-mode hold is 13.14 ps before its repair, over the repair's 10 ps margin, so
that stage adds nothing; before, it added hold buffers on every chain step from ``clk_cfg`` into ``clk_enc``.
The top built twice from the committed scripts gave the same DEF.

Sign-off
--------

One whole ``signoff run signoff/jenc.toml -j 8 -v --record`` ran on the layout of commit ``d13611b`` with the
configuration of commit ``5cf03da`` (the pending row of the port skew taken out). It ended
``SIGNOFF PASS jenc: 29 passed``, with frozen, antenna, rebuilt, faults and record not applicable. An earlier
whole run of commit ``9e9df93`` had passed every check it reached up to IR, and failed clocks only on that
pending row, which it asked to remove; it was stopped there and its lines are not used.

===========  ========  =================================================================================
Check        Result    Figures and lines from the report
===========  ========  =================================================================================
slack        pass      setup +0.3 ps (func and lanes_off at SS, ``m_axis_tready`` to ``clockgate$_3/ENA``),
                       +127.8 ps at TT; hold +13.1 ps (FF, a chain step into ``u_merger.piece_mask[6]``);
                       shift setup +4.22 ns from ``scan_lockup_21_0/Q``, shift hold +13.1 ps
clocks       pass      port skew 37.0 ps at SS (clamp enable 416.3 against a mean of 453.2 ps, 0 of 325
                       registers over), 25.7 ps at TT, 20.0 ps at FF; clock slew 32.1 ps at TT
structure    pass      the 18 lockup latches allowed by name
crossings    pass      66 crossings
electrical   pass
ir           pass      VDD_AON 0.726%, VDD_ENC 1.318%, VSS 1.592% against 1.8%
drc          pass      0 markers beyond the stock rules (187,887 stock markers in 14 rules) on 198 of 988
                       windows
lvs,         pass      0 shorts, 0 of 20,035 signal nets open, 0 router violations, no net above M7
routing
equiv, rtl   pass      compared with scan_en = 0 and test_mode = 0
power        pass      131.3 mW on the workload at TT
bench,       pass      4,000 coefficients per 1,000 cycles; lines 99.1%, branches 99.1%
coverage
mutants      pass      90% (27 of 30), control 85% (17 of 20)
levels       pass      the lane's own run says PASS
===========  ========  =================================================================================

The slack and clock lines::

    pass setup/func/SS: 0.000313 ns (at least 0), m_axis_tready to clockgate$_3/ENA
    pass hold/func/FF: 0.01312 ns (at least 0), u_merger.piece_flags[0]$_SDFFE_PP0P_/QN to u_merger.piece_mask[6]$_SDFFE_PP0P_/SI
    pass port_skew/func/SS/clk_enc: 0.036989 ns (at most 0.05), u_power_ctrl.clamp_en$_SDFF_PP1_/CLK at 0.4163, mean 0.4532; 0 of 325 port registers over
    pass slew/func/TT: 32.129 ps (at most 60), u_far_beat_repeater.out_data[40]$_SDFFE_PP0P_/CLK; 0 of 3711 pins over
    SIGNOFF PASS jenc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup at SS passes by 0.3 ps, against +1.4 ps on the old layout, on the same path: ``m_axis_tready`` through
the merger's stall logic to the enable of one of its clock gates. The flow reads that path at +12.1 ps, so
sign-off is about 12 ps more pessimistic there. The functional repair cannot gain more on it: a trial of the
repair rounds with a setup margin of 15 ps in place of 5 stopped at +11.7 ps. The path starts 500 ps into the
cycle at the port registers' mean and ends at a clock gate, which is clocked some 110 ps before the registers
behind it, and some 150 ps of it is logic. It is the top's narrowest margin.

Setup margin: a threshold swap
------------------------------

+0.3 ps is a pass, but the narrowest margin of the design, and it sits on a path that repair could not better:
``m_axis_tready``, 500 ps into the cycle at the port registers' mean, through three buffers of its fan-out,
six gates of the merger's stall logic and two buffers, to a clock gate's enable. A further ECO step therefore
swaps the combinational cells of the slowest paths for their SLVT twins, which have the same footprint and
pins, so that no placement or wire changes (``flow/jenc/vt_swap.tcl``). Three attempts:

==  ===========================================================  ==========  ==========  ================
#   Change                                                       flow WNS    port reg.   kept
                                                                 (ps)        mean (ps)
==  ===========================================================  ==========  ==========  ================
8   SLVT views read at the ECO's start; swap of every cell on    +8.98       409.7       no
    paths under 20 ps, clock tree included
9   SLVT views read just before the swap; clock tree kept        -11.26      445.6       no
10  as 9, the shift-hold stage repairs hold only                 +21.82      445.6       yes
==  ===========================================================  ==========  ==========  ================

In trial 8 the ECO's repair rounds, with more libraries loaded, ran differently from the signed-off layout's
(2,379 pins at limits in place of 2,029 at the start), and the swap took the launching clock's tree buffers
too, since a path's pins begin there: 718 cells, the port registers' mean 36 ps earlier, and the first round's
setup 27.6 ps worse. The views are now read only just before the swap, and clock pins are passed by. In trial 9
the swap took 40 cells and reached +21.8 ps, but the shift-hold stage counted two pins at its limits that no
report shows in either mode, and its repair of slew and capacitance resized 185 cells and added 124 buffers
with no regard to functional setup, which then missed by 11.3 ps. That stage now repairs hold only; the
functional rounds repair the limits.

Trial 10 is the adopted flow: 40 cells swapped in one round, setup +21.82 ps and hold +13.14 ps in the flow,
the clamp enable still 37.2 ps ahead. A partial sign-off run (``--only electrical,slack,clocks,structure``)
read setup +21.1 ps and hold +13.1 ps, electrical and clocks clean.

A whole ``signoff run signoff/jenc.toml -j 8 -v --record`` on the layout of commit ``f9af27d`` then ended
``SIGNOFF PASS jenc: 29 passed`` again, with frozen, antenna, rebuilt, faults and record not applicable. What
changed against the run above::

    pass setup/func/SS: 0.021111 ns (at least 0), s_axis_tvalid to u_distributor_gate/u_icg/ENA
    pass setup/func/TT: 0.15196 ns (at least 0), m_axis_tready to clockgate$_3/ENA
    pass hold/func/FF: 0.01312 ns (at least 0), u_merger.piece_flags[0]$_SDFFE_PP0P_/QN to u_merger.piece_mask[6]$_SDFFE_PP0P_/SI
    pass port_skew/func/SS/clk_enc: 0.036989 ns (at most 0.05), u_power_ctrl.clamp_en$_SDFF_PP1_/CLK at 0.4163, mean 0.4532; 0 of 325 port registers over
    PASS  drc          3 of 3 items passed, 1563 s
    SIGNOFF PASS jenc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup at SS is now +21.1 ps, on the input ``s_axis_tvalid`` to the distributor's root clock gate, and the path
from ``m_axis_tready`` has +21 ps or more. Hold (+13.1 ps), port skew (37.0 ps), clock slew (32.1 ps at TT),
IR drop (0.73%, 1.32%, 1.59%), DRC (0 markers beyond the stock rules on 198 of 988 windows), LVS, routing,
equivalence, coverage and mutants are as in the run above. Leakage at TT rose from 0.2697 to 0.2711 mW.
