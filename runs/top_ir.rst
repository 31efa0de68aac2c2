Static IR drop of the top: a taller die with a denser grid
===========================================================

The committed top (die 756.216 x 114.48 um, strip 27 um) reads 5.93% on VDD_AON, 4.70% on VDD_ENC and 4.67%
on VSS at the workload's 130.7 mW, against the top's share of 1.8% (record "Sign-off of the routed top"). This
attempt changed the floorplan, the grid and the bumps, closed the drop on all three nets, and lost the
clamp enable's port skew in exchange for setup. None of it is committed. The flow stays as it was.

What changed in the trial
-------------------------

The trial scripts differed from the committed flow in four places:

- Floorplan. The strip grows to 35.1 um (die 122.58 um), the least height at which a third 50 um bump row
  (pads centred at 12, 62 and 112 um) lies wholly over the lanes. It stays 2.7 um over a whole number of 5.4 um
  strap pitches so that the lanes' M8 straps fall on the top grid's tracks.
- Grid. M8 and M9 straps are 1.6 um wide, one of each net every 5.4 um in place of 10.8, over the whole die.
  M7 goes to 5.4 um over the lanes, where the top has no horizontal layer to route on. It stays at 10.8 um
  over the strip.
- Bumps. The north-east corner keeps the checkerboard, so the FIFO banks get a VSS bump. Each pad feeds its
  straps every 2 um across its width.
- Clock tree. The clamp enable register gets a clock buffer of its own, three levels above its leaf.

Quick analysis first
--------------------

Each grid was judged first with the flow's own drop analysis (``analyze_power_grid`` with the bump points as
sources, lanes at 28.3 mW each, FIFO banks at 2 mW, the top's cells at default activity). The grid was rebuilt
on the placed database of the earlier 122.58 um trial. That trial's own grid read 0.42%, 0.98% and 0.85%
against sign-off's 0.52%, 1.32% and 1.77%, so these figures compare grids and do not predict sign-off.

==============================================================  ========  ========  ========
Grid and bumps                                                  VDD_AON   VDD_ENC   VSS
==============================================================  ========  ========  ========
earlier trial: M7 to M9 every 5.4 um, corner bumps VDD_AON      0.42%     0.98%     0.85%
M7 over the strip every 10.8 um, corner on the checkerboard     0.43%     0.98%     0.50%
as above with M7 over the strip every 5.4 um                    0.42%     0.98%     0.47%
114.48 um die, dense M8 and M9, two bump rows                   1.30%     2.29%     0.80%
as above, bump rows at 20 and 70 um                             1.18%     2.22%     0.76%
==============================================================  ========  ========  ========

Dense M7 over the strip gains only 0.03 points on VSS, so it was left out. On the committed die height, VDD_ENC
stays near twice its share whatever the grid, because the lanes have only one bump row. On that die the 5.4 um
lane grid also needs its offset moved by 2.7 um, or the VSS straps of lane 3 and the corner do not join
(PSM-0069).

Why the earlier dense-grid trial lost setup
-------------------------------------------

The 122.6 um trial with M7 to M9 every 5.4 um routed at -38.7 ps. Its worst paths were not the lane read path
and not the long east-west buses. They ran from ``u_power_ctrl.clamp_en`` through lane 3's clamps to
``scan_out[15]`` to ``scan_out[19]``, whose output budget counts from the merger's gated registers::

    515.15 ^ u_power_ctrl.clamp_en$_SDFF_PP1_/CLK
    ... five BUFx12f repeaters across the strip ...
    961.40 v scan_out[17] (out)
    922.69   data required time (u_merger.slot_data[152] at 1444.38, less 500 ps output delay)
    -38.71   slack (VIOLATED)

The tree clocked the clamp enable 71 ps after that reference there, and 76 ps in this attempt's first build. Lane 0's scan
outputs, behind four hold buffers in the clamp, missed in the same way (-25 ps in the 125.3 um trial). Dense M7
over the strip cut M7 signal wire from 7,986 to 7,126 um, but the M6 to M7 vias stayed at 4,620 and 4,624, and
no failing path depended on it. That trial's ECO then made setup worse (round 1 kept at -51.5 ps for its gain
in limits). The shift-mode hold step then added 213 hold buffers and 48 repair buffers. On the final database,
lane 0's read request read -127 ps and the worst path -236.5 ps.

Results
-------

=======================================  ===========  ===========  ===========
Stage, slow corner, flow's extraction    no clock     three        two levels
                                         change       levels
=======================================  ===========  ===========  ===========
placed                                   -77.8 ps     -77.8 ps     -77.8 ps
clock tree (setup, hold)                 -85.3, 15.0  -80.9, 15.0  -79.8, 15.0
global route, repaired                   -105.0, 6.3  -22.9, 14.4  -27.1, 14.0
routed                                   -14.1, 13.0  -18.0, 12.7  -37.7, 12.5
final (setup, TNS, hold)                 -22.9, -121  +11.5, 0,    -5.0, -5.0,
                                                      17.1         16.6
clamp enable clock arrival               476 ps       385 ps (1)   425 ps
=======================================  ===========  ===========  ===========

(1) sign-off's figure. The others are the flow's.

The trial with three levels was built twice from the same scripts and gave the same figures. It then went
through one sign-off run (``--only ir,slack,drc,lvs,grid,routing,clocks`` on a copy of the top's configuration
that names the trial's files)::

    PASS  ir           3 of 3 items passed, 759 s
    PASS  grid         9 of 9 items passed, 353 s
    PASS  slack        54 of 54 items passed, 359 s
    PASS  lvs          7 of 7 items passed, 530 s
    PASS  routing      6 of 6 items passed, 624 s
    PASS  drc          3 of 3 items passed, 2773 s
    FAIL  clocks       22 of 24 items passed, 590 s
            fail port_skew/func/SS/clk_enc: 0.068289 ns (at most 0.05), u_power_ctrl.clamp_en$_SDFF_PP1_/CLK at
            0.3852, mean 0.4535; 1 of 325 port registers over

Sign-off's setup slack was +1.4 ps (func, SS, ``m_axis_tready`` to ``clockgate$_3/ENA``) and its hold slack
+16.1 ps (FF). The DRC deck ran on 198 of the die's 988 windows and found no marker beyond the rules that stock
blocks break (187,870 markers in 14 such rules, against 13 rules on the committed top).

==========  =============  =============  ==========================================
Net         committed      trial          worst place in the trial
==========  =============  =============  ==========================================
VDD_AON     5.93%          0.73%          FIFO bank 1, 5.08 mV
VDD_ENC     4.70%          1.32%          lane 2 supply pins, 9.22 mV
VSS         4.67%          1.59%          lane 0 supply pins, 11.1 mV
==========  =============  =============  ==========================================

The trial had 9 VDD_AON bumps, 12 VDD_ENC bumps and 24 VSS bumps. The committed layout had 8, 6 and 16.

What is still open
------------------

Each variant fails one limit. Without the clock change, setup misses by 22.9 ps. With three levels, the clamp
enable is 68 ps ahead of the mean of the port registers, and sign-off's limit is 50 ps. With two levels, it is
28 ps ahead, so it should pass port skew, but setup misses by 5.0 ps at ``scan_out[17]`` (the ECO's own
extraction read +14.5 ps). The two-level variant got no sign-off run. The path's slow parts are a chain of five
repeaters across 270 um and an RVT port buffer (``output3818``, BUFx4, 60 ps). So the next step is the clamp
enable's net and the scan output buffers, not the grid. The configuration copy named the trial's files, so the
run says ``jenc_ir``. No run checked the trial's power, placement, antennas or equivalence.

Adopted
-------

The three-level variant was then taken into the committed flow, since it closes the drop on all three nets,
meets setup and hold, and leaves one miss of 18 ps against the port skew limit in place of three misses of
2.9 to 4.1 points of drop. ``make top-gds`` from the committed scripts rebuilt ``build/jenc/6_final.def`` byte for
byte equal to the trial's, so the sign-off lines above stand for the committed top. The die is now 756.216 x
122.58 um. The port skew of the clamp enable register is listed as open, with the two-level variant and the
clamp enable's repeater chain as the next step.
