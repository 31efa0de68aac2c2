Release 3.0 trial
=================

The trial builds both levels at the new clock with release 2.2's flow unchanged: the folded RTL (commit
``185f7ad``), ``clk_enc`` at 0.908 ns in every functional SDC and the lane's port budgets at 454 ps (commit
``190ccbf``). Synthesis, floorplan, placement, clock tree, routing and the ECO stages ran with ``make
top-place`` and then ``make top-gds`` on eight threads. The plan is the specification's section "Release 3.0:
the 1.1 GHz grade".

Function at the new clock
-------------------------

Sign-off's lock, design, bench, coverage and mutant checks pass on the folded RTL at both levels with the bench
at ``+period_ns=0.908``. The bench gives 4,000 coefficients per 1,000 cycles, the stream runs from 19,367 to
42,102 ns, and the lane catches 26 of its 30 drawn mutants (survivors 2, 4, 5 and 26, as in release 2.2's draw).

The same bench at ``+period_ns=0.909`` (a copy of ``designs/jenc.json`` with that clock, ``--only bench``)
fails two of its eleven runs, as the design review's finding V1 predicts. This probe is no sign-off item::

    fail run/test=sparse: BENCH FAIL sparse: lane idle sweep: no trial at offset 4
         CHECK FAILED at 33523.997 ns: lane idle sweep: no trial at offset 4
    fail run/test=power: BENCH FAIL power: loss sweep: PWR_LOST read 11111111111111111 and left by the clear
         11111111111111111, not one step each; CHECK FAILED at 33102.989 ns

Placement
---------

``signoff run --early`` passes on both placed layouts (lock, placement, exceptions, constrained and sdc). The
flow's own timing at the slow corner, with ideal clocks and wires estimated from placement, shows no gap at
either level, so the plan's first step found nothing to fix before the clock tree:

===================  ===============  ===============  ==========================================
Stage (flow)         Lane setup ps    Top setup ps     Release 2.2 (lane, top), 1.0 ns
===================  ===============  ===============  ==========================================
placed               +33.6            +48.0            +65.8, +72.8
clock tree           +32.7            -11.2            +34.2, +21.2
global route         +16.9            -52.7 (-2.6)     +38.9, -15.8
routed, after ECO    +26.7            +24.0            +43.0, +22.4
===================  ===============  ===============  ==========================================

The top's global-route figure is before its repair on the global routes, and the figure in brackets after it,
so detailed routing started within 0.3% of the period. The lane's utilization was 50% placed, 53% after the
tree and 53% routed (6,820 um2 against release 2.2's 6,807 um2), so the new clock cost it 13 um2.

.. image:: lane_placed_3_0.png
   :width: 30%

.. image:: top_placed_3_0.png
   :width: 65%

Paths by class
--------------

``make path-classes`` reports the worst setup path of each class at each saved stage, at the slow corner, on
the wires each stage saw (placement estimates, the top's fitted wire values at global route, extraction at the
end). The full tables are in ``runs/release_3_0_classes.txt``; they were written on the layouts of commit
``c9f84ae``, whose stages up to routing are the trial's byte for byte. Selected lines:

========================  ==========  ==========  ==========  ==========  ====================================
Class                     placed      tree        global      final       worst path at the worst stage
                                                  route
========================  ==========  ==========  ==========  ==========  ====================================
lane input credit         +61.2       +79.5       \           +54.2       ``u_inbuf.stored[4]`` to
                                                                          ``u_inbuf.coef_ready``
lane scanner search       +48.5       +60.6       \           +26.7       ``pending_q[0]`` to
                                                                          ``issue_pos_q[1]``
lane packer bit pointer   +217.9      +149.1      \           +150.1      ``code_len[1]`` into
                                                                          ``pointer_q[14]``
lane input ports          +46.2       +27.6       \           +45.7       ``test_mode`` to a clock gate's SE
lane output ports         +33.6       +49.0       \           +64.6       ``u_banks.capture`` to ``rd_data``
top synchronized reset    +66.5       +27.3       +4.3        +26.5       ``u_enc_rst_sync/stage2`` to
                                                                          ``u_boundary0.ivl_done``
top table writes          +92.1       +46.4       +79.0       +26.5       to ``u_boundary3.pin_tbl_wdata``
top lane read request     +164.6      +176.1      +81.0       +105.7      to ``u_boundary0.pin_rd_addr``
top lane read data        +347.3      +308.8      +293.9      +236.9      ``u_boundary3.rd_data`` to the
                                                                          read repeater
top fill pointer          +155.8      +118.2      +147.0      +151.1      into ``u_stuffer.pack_fill``
top stuffing compaction   +98.8       +56.2       +85.4       +111.7      into ``u_stuffer.pack_data``
top output FIFO reads     +592.0      +544.7      +553.5      +557.9      SRAM to ``land_odd``
top input ports           +54.1       -11.2       -2.8        +24.0       ``s_axis_tlast`` to the
                                                                          distributor's clock gate
top output ports          +48.0       -7.2        -0.1        +26.6       ``land_odd[29]`` to ``scan_out[23]``
top clock gate enables    +81.2       -11.2       -8.3        +24.0       ``lane_idle`` to ``clockgate$_450``
top clamp enable          +59.7       +70.8       -0.1        +38.9       ``clamp_en`` to ``scan_out[3]``
========================  ==========  ==========  ==========  ==========  ====================================

A backslash marks a stage that the lane does not save. The lane's worst path at the end is the scanner's search
loop (26.7 ps), and the credit path, which the plan expected to bind, keeps 54 ps without SLVT or useful skew.
At the top the gap appears only once the tree exists, on paths that start at an input port or end at a scan
output or a clock gate's enable: the distributor's clock gate is clocked 172 ps ahead of the port registers'
mean, and the chain end behind ``scan_out[23]`` stands in the output FIFO's corner, 300 um from its port. The
repair on the global routes and the routed repair rounds close both. The synchronized reset and the table writes
end at 26.5 ps, the lane read at 106 ps, and the fill pointer and the SRAM reads far above. No class needed a
fix beyond the flow's own repair and its routed threshold swap, so useful skew and RTL changes were not tried,
and the reset keeps its single synchronizer.

Sign-off on the trial's routed layouts
--------------------------------------

==========================  ==============  ==============  ====================================
Figure                      Lane            Top             Release 2.2 (lane, top)
==========================  ==============  ==============  ====================================
setup slack, SS             +35.2 ps        +16.6 ps        +51.6, +52.1 at 1.0 ns
hold slack, FF              +14.1 ps        +10.9 ps        +10.3, +10.0
port register skew          25.3 ps         43.6 ps         25.3, 33.3
clock slew, TT              28.2 ps         35.5 ps         27.0, 41.2
==========================  ==============  ==============  ====================================

These are ``--only parasitics,slack,clocks,electrical`` runs, all four checks passing at both levels. The top's
port register skew is within sign-off's bar (5% of the period, 45.4 ps) and the specification's 50 ps, but
10 ps above release 2.2's: the clamp enable register, a port register through the clamps, is clocked 38.7 ps
ahead of the port registers' mean, because its routed tap may come only as late as its setup slack allows. Flat
timing (``make check-flat-timing``) on the flow's routed layouts reads +26.6 ps setup and +13.8 ps hold register
to register. A first reading of -40.5 ps came from release 2.2's sign-off runs still in ``build/signoff``,
which the flat checks preferred to the flow's layouts. They now take a sign-off run only when its DEF equals the
build's final DEF.

The threshold swap of the routed ECO (paths under 20 ps of setup slack) took 89 cells to SLVT, 0.11% of all
instances counted flat, and 190 cells once the clamp enable edit changed the routed top (commit ``c9f84ae``). The
plan had allowed about 10%, and the rest of it was not needed.

What failed and what changed
----------------------------

* The routed ECO stopped in the lockup latch step (FLW-0075). Repair had put three slew buffers on
  ``u_cfg_port.u_enc_rst_at_cfg/stage1``'s output, which fed its second stage and the next scan input, and the
  step that keeps a synchronizer's first stage off a lockup latch required a direct connection. The next scan
  input is now taken off those buffers (commit ``709d947``).
* The scan shift check failed on chain 21: the clamp enable register's chain successor hung seven buffers and
  inverters deep in the clamp tree, where the trace cannot tell the step from the clamp paths to the scan
  outputs. The clamp enable edit of the routed ECO now puts the successor's scan input on the register's own
  output (commit ``c9f84ae``), and the check passes on all 24 chains. The top's registers on no chain are now
  the 103 free spare flops alone, so the power-loss flag is on a chain and its 56 stuck-at faults, which release
  2.2 left outside single-capture scan, are reached again.
* Idle power read 6.64% of full load (release 2.2: 5.97%), and the own drop maps 0.794% on the lane's VSS
  against its new 0.8% share (sign-off's ir check on the lane follows below).
