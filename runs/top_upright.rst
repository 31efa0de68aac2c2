Top around the upright lanes
============================

The upright lanes (80.73 x 161.46 um) stand in a row along the north edge, 4.37 um apart, with the FIFO banks
back to back in the north-east corner as before. The row is 336 um long instead of 701, and the die's height
follows from the bump map (specification, section Top outline and bumps): 396.31 x 225.72 um with a 62.1 um
strip, against 756.216 x 122.58 um in release 1.0. The top's RTL, netlist, constraints and regions are those of
release 1.0, apart from the output FIFO's region below.

First placement
---------------

The first placement read -402.7 ps at SS with ideal clocks, against -5.9 ps on release 1.0's die. The worst
paths ran from ``m_axis_tready`` and the output FIFO's queue registers to the ``m_axis`` pins, through buffers
and gates scattered over 250 um of the strip::

    518.09 ^ m_axis_tready (in)                      (396.3, 161.2)
    633.17 ^ _11416_/Y (AND2x6_ASAP7_75t_L)          (339.5, 120.4)
    714.65 ^ load_slew3440/Y (BUFx6f_ASAP7_75t_L)    (281.9,  60.8)
    991.03 ^ _11433_/Y (AND4x2_ASAP7_75t_L)          ( 92.6,  60.8)
   1239.14 v _13903_/Y (INVx2_ASAP7_75t_L)           (345.7, 133.4)
   1376.44 v u_merger.u_out_fifo.queue_keep[7]/D     (347.5, 131.5)   slack -444.7 ps

The merger's region then took the whole corner below the banks, now 180 um tall. A region keeps every other
cell out, and the free gates between the FIFO and the rest of the merger, the output inverters of the
``m_axis`` pins among them, had nowhere to go near their pins, which lie on the region's edge. Two changes
followed (``flow/jenc/floorplan.tcl``): a region also takes the cells on its unit's port nets, and the output
FIFO's logic has no region, so that it sits in the corner between the banks and the ``m_axis`` pins. The next
placement read +53.4 ps.

Bumps and grid
--------------

The map was drawn per net before placement and the grid judged with ``flow/jenc/quick_ir.tcl`` on the placed
database, as the specification gives it. The script runs in the layout tool with the top's environment of
``flow/jenc/jenc.mk``; ``QUICK_IR_DB``, ``QUICK_IR_BUMPS`` and ``QUICK_IR_OUT`` name the database, the bump file
and the output folder, which is how release 1.0's placed top and bump file were judged beside it. With release 1.0's grid and a checkerboard the upright row gave VSS
0.918% and VDD_AON 0.623%, twice release 1.0's. The lanes draw VSS at their centres, 30 to 40 um from the
nearest VSS pad, where release 1.0's checkerboard had one over each lane. Three changes brought the grid
back:

==============================================================  ========  ========  ========
Grid and bump map, quick drop on the placed top                 VDD_AON   VDD_ENC   VSS
==============================================================  ========  ========  ========
release 1.0 as adopted (756 um die, its placed database)        0.416%    0.940%    0.454%
release 1.0 grid, a VDD_ENC column over each lane, from 25 um   0.623%    0.917%    0.918%
columns from 20 um, lanes 0 and 3 in a checkerboard             0.615%    0.767%    0.580%
and M7 over the lanes every 2.7 um                              0.615%    0.679%    0.530%
and M7 at 1.8 um on lanes, 5.4 um on strip, VDD_AON over banks  0.480%    0.612%    0.500%
and M5 over the strip every 2.7 um (adopted)                    0.338%    0.612%    0.500%
==============================================================  ========  ========  ========

VSS stays 0.05 points above release 1.0's, at lanes 1 and 2, whose only whole pad column carries VDD_ENC. Other
tries did not help: a 44 um row offset (one row fewer, VSS 0.852%), VSS on the inner column of lanes 0 and 3
(0.694%), other mixes over lanes 0 and 3 (0.561% to 0.595%), denser M7 to M8 vias (no change), and wider or
uneven M8 straps, which broke the M8 joints between lane 3 and the corner.

Routed top and sign-off
-----------------------

The top was routed with the fitted wire values of global route (runs/top_wire_rc.rst) and the hold trim of the
functional ECO (runs/top_hold_trim.rst). The first whole sign-off run of that layout failed one check,
electrical: six pins of one scan enable net across the strip read up to 336 ps against the library's 320 ps at
the maximum-RC slow corner::

    rebuffer180/A                           0.320000    0.335775   -0.015775 (VIOLATED)
    rebuffer2719/A                          0.320000    0.335463   -0.015463 (VIOLATED)

Every mode holds ``scan_en`` and ``test_mode`` constant, so no repair of the flow had seen their trees' slew; with
the constants lifted the flow's own extraction read the same pins at 383 ps. The functional ECO now repairs those
trees' limits with the constants lifted, the paths this opens cut, and a slew limit of 288 ps (12 buffers, 8
cells resized, all pins under 250 ps, timing unchanged). The second whole run, ``signoff run signoff/jenc.toml
-j 8 --record`` (42 minutes, figures in ``runs/signoff.csv``), passed 29 checks:

===================================  ==========================  ==========================  ============
Figure                               release 1.0                 release 2.0                 limit
===================================  ==========================  ==========================  ============
die                                  756.216 x 122.58 um         396.306 x 225.72 um         92,700 um2
die area                             92,697 um2                  89,454 um2
setup slack, SS, every mode          +21.7 ps                    +51.1 ps                    0
hold slack, FF, every mode           +14.4 ps                    +11.5 ps                    0
port register skew, SS, TT, FF       49.0, 35.0, 27.2 ps         31.3, 23.5, 19.9 ps         50 ps
(clamp enable register)
clock slew at TT                     37.8 ps                     34.2 ps                     60 ps
IR drop, VDD_AON, VDD_ENC, VSS       0.59%, 1.32%, 1.59%         0.49%, 0.71%, 0.86%         1.8%
power, workload at TT                131.0 mW                    129.9 mW
signal wire                          344,553 um                  218,590 um
routing, DRC, LVS                    0 violations, opens or      0 violations, opens or
                                     shorts                      shorts
lockup latches                       26                          14
===================================  ==========================  ==========================  ============

The worst setup path is now ``s_axis_tvalid`` into the distributor's clock gate (+51.1 ps) and the worst hold
path ``m_axis_tready`` into the output FIFO's queue (+11.5 ps). Hold lost 2.9 ps against release 1.0, since the
hold trim keeps 30 ps on the paths it touches and the repair rounds then aim at their own 10 ps margin.

Release 1.0's worst path, ``u_boundary0.ivl_done`` into a merger clock gate, ran from lane 0's boundary to the
merger's AND5 gate some 430 um east and back 100 um to the clock gate, with nine buffers,
into a gate whose clock arrived 209 ps ahead of the launching flop's (217 ps at sign-off). On the upright top
the AND5 stands 263 um east of lane 0's boundary in the merger's corner and the gate it now meets,
``clockgate$_294``, 4 um from ``ivl_done``, so the path still runs some 520 um, with six buffers. It is no longer
near the worst: its capture clock is 120 ps ahead instead of 209, and its data arrive 46 ps sooner. Stage
delays at SS on the flow's extraction of each release's final layout (sign-off read release 1.0's path at
+21.7 ps):

========================================  ===============  ===============
Stage                                     release 1.0      release 2.0
========================================  ===============  ===============
launch clock at ``ivl_done``              510.3 ps         453.2 ps
clock to output                           92.4 ps          126.2 ps
buffers to the merger's AND5              9, 457.3 ps      3, 231.3 ps
AND5, inverter                            89.9 ps          75.3 ps
buffers to the gate's enable              1, 54.5 ps       3, 215.5 ps
capture clock at the gate                 301.6 ps         333.6 ps
capture ahead of launch                   208.7 ps         119.6 ps
gate setup                                42.8 ps          80.8 ps
slack                                     +32.3 ps         +156.6 ps
========================================  ===============  ===============

The picture shows the routed top (``runs/top_layout_2_0.png``, a copy of ``doc/top_layout.png``): the lanes
under their M7 grid in the north, the FIFO banks and the output FIFO's logic in the north-east corner, and the
strip along the south.

.. image:: top_layout_2_0.png
   :width: 600
