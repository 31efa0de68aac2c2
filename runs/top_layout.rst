Top level layout on the real netlist and the lane's views
========================================================

The top was taken from its synthesis through floorplan, scan, placement, clock tree, routing and the ECO stage
with ``make top-final top-gds``, on the lane's routed views (LEF 170.64 x 85.32 um, Liberty at SS, TT and FF,
GDS). Each stage reports on its own database. Up to global routing the wires are estimates; from ``5_route`` on,
the figures are the flow's own extraction read back as SPEF for each corner. The FIFO banks and the lanes' SRAMs
have typical-only views with a 10% derate, so every figure here is an estimate until sign-off has timed it.

Final run
---------

Die 756.216 x 114.480 um, core 753.624 x 113.400 um (from 1.296, 1.080 um). Lanes at R0 along the north edge, 4.32
um apart, the FIFO banks in the north-east corner, the logic strip 27.0 um tall below the lanes.

===================  =========  =========  ==========  ========  ===========================================
Stage                WNS (ps)   TNS (ps)   hold (ps)   overflow  notes
===================  =========  =========  ==========  ========  ===========================================
synthesis            -111       -16,977                          10,168 cells, 3,115 um2, synthesis estimate
3_3_placed           -197       -766                             ideal clocks, slow corner
4_cts                -41        -4,644     +15.0                 propagated clocks, estimated wires
5_1_grt, before      -90        -5,924     -39.4       0         global-route estimates
5_1_grt, repaired    -27        -700       +6.4        0
5_route              +12.8      0          +4.3                  0 router violations, extracted
6_final              +12.6      0          +16.0                 after two kept ECO rounds, extracted
===================  =========  =========  ==========  ========  ===========================================

The lane read path of lane 0, at the slow corner on the final database (``6_final.lane_read.txt``)::

    u_merger.rd_addr[0]      -> u_boundary0.pin_rd_addr[0]    149.35   slack (MET)
    u_boundary0.rd_data[23]  -> u_read_repeater.out_data[23]  177.96   slack (MET)
    u_read_repeater.out_data -> u_merger.return_data[23]       78.26   slack (MET)

What decided the flow
---------------------

Regions and the scan swap. The first placement on the real netlist missed by 1.28 ns with 564 slew violations.
The swap replaces every flop with a new instance, and it ran after the regions had taken their members, so the
merger's flops were free of any region. With the swap first, the miss grew to 2.64 ns: repair put its buffers
into their driver's region, so the reset tree from the middle of the strip was buffered from there alone. The
regions now go before repair, and the cells stay where global placement put them. Placed WNS became -151 ps.

``scan_en`` in the functional mode. The next worst paths ran from ``scan_en`` into the lanes' scan pins (-151
ps, 500 ps of input delay, 280 ps across the strip and 186 ps of setup inside the lane). No mode captures at
speed, so the functional and lanes-off modes now hold ``scan_en`` low.

Design repair on global routes. ``repair_design`` there priced every wire that crosses a lane's edge as too long
and added 6,972 buffers in 5,543 nets; WNS went from -206 ps to -352 ps and TNS to -231 ns. That stage now
repairs timing only (-87 ps then).

Shared logic in a region. ``u_boundary3.pin_rd_addr[4]`` missed by 188 ps at global route: the gate that feeds
the shared read address to all four boundaries had been taken into lane 0's region, so lane 3's address went
600 um west and back. A region now takes only gates whose loads are all its own.

FIFO bank clocks. The banks' clock pins leave the net for the tree build. Hung on the nearest ungated leaf they
sat 190 um from it at 915 ps of latency, and lost the merger's branch gate, which would change what the RTL
does. On the nearest leaf of their own branch they pushed that leaf's slew to 208 ps. Each now gets a leaf-sized
buffer of its own, fed from the net above that leaf.

Extraction in the reports. ``extract_parasitics`` alone does not reach the timer: the first routed report read
+15.6 ps where the same database read back as SPEF gave -54 ps. Every routed report now writes and reads SPEF
for each corner.

Input and clock-gate paths. With the SPEF read back, the misses were ``m_axis_tready`` into the output FIFO's
clock-gate enables and queue registers, and ``clamp_en`` through lane 3's clamps to ``scan_out``. Placing the
pins again after the first placement and standing the clamp enable register between the lanes' clock pins took
the routed WNS from -54 ps to -10.5 ps. After the lanes went to five chains each and their views changed, the
routed WNS was -37.7 ps, led by ``u_distributor_gate`` and ``u_lane_gate3`` enables and the lane read return
(-5 ps). The lane root gates are clocked a lane's insertion delay before the top's registers, so each gate's
enable register now sits in its lane's boundary, and the read repeater stands in the middle of the strip.
Copying clock gates near their registers (``-clone_clock_gates``) was tried once and made the ECO result worse
(-40 ps against -34.5 ps), so it was left out.

===============================  ===========  ===========
Change                           before (ps)  after (ps)
===============================  ===========  ===========
swap before regions, regions     -1,279       -151        (placed)
dropped before repair
timing-only repair at global     -352         -87         (global route, repaired)
route
pins again, clamp enable         -54          -10.5       (routed, extracted)
between the lanes
root-gate enables in the         -37.7        +12.6       (final, extracted)
boundaries, read repeater
midway
===============================  ===========  ===========

Not checked here
----------------

The figures are the flow's own. Sign-off's timing, layout, decks and power checks of this database are
recorded in ``signoff_top.rst``. The flow times the slow and fast corners only, and hold inside the lanes comes
from their Liberty views, not from flat timing.
