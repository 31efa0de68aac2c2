The upright lane
================

Release 1.0's lane was twice as wide as it was tall, and the upright 84 um coded banks set its core height, so
the routed lane came to 47.25% against 53% within 2 points. Turned upright, the lane is sized from its routed
content instead (specification, section Lane outline): 6,749 um2 of cells, taps and SRAMs in release 1.0's
routed lane, a 1,475-site by 594-row core of 79.65 x 160.38 um and a die of 80.73 x 161.46 um, exactly 2:1.
The RTL and the netlist are those of release 1.0.

Floorplan
---------

The four SRAMs stand in one column by the data flow, with every pin edge facing a logic column: the coded banks
back to back at the north edge (bank 0 facing west into the packer, bank 1 east into the read port), the input
buffer under bank 0 facing west into the scanner and the AC table under bank 1 facing east into the coder. The
249 pins sit on the south edge on M5 at 0.288 um, from x = 3.15 to 76.72 um (``flow/jenc_lane/floorplan.tcl``).

.. image:: lane_layout_2_0.png
   :width: 320

The first placement already met timing, and no second layout was tried. Figures from the flow's reports
(extraction of the kit's rules on the routed layout) and from the whole sign-off run of this layout:

=========================================  ===========  ============  ===========================
Stage                                      setup, SS    hold, FF      other
=========================================  ===========  ============  ===========================
placed                                     +65.8 ps                   utilization 49.94%
clock tree                                 +48.8 ps     +9.7 ps
global route, after repair                 +58.6 ps     +15.0 ps      no overflow; tightest gcell
                                                                      88% at (60, 49) um, beside
                                                                      the AC table
routed, after the ECO                      +64.6 ps     +17.2 ps      0 router violations
sign-off                                   +72.5 ps     +15.8 ps      utilization 53.03%
=========================================  ===========  ============  ===========================

The 80 um pin edge is not the tight spot: global route uses 11.2% of the tracks overall, finds no overflow, and
reports its tightest gcell beside the AC table's pins, 50 um north of the pin edge.

Against release 1.0
-------------------

Sign-off of the routed lane, ``signoff run signoff/jenc_lane.toml -j 8 --record`` (figures in
``runs/signoff.csv``), beside release 1.0's clean-checkout run of ``8b393ec``:

=========================  ===================  ===================  ==============
Figure                     release 1.0          release 2.0          limit
=========================  ===================  ===================  ==============
die                        170.64 x 85.32 um    80.73 x 161.46 um    14,560 um2
die area                   14,559 um2           13,035 um2
routed utilization         47.25%               53.03%               51 to 55%
setup slack, SS            +67.3 ps             +72.5 ps             0
hold slack, FF             +15.0 ps             +15.8 ps             0
clock slew                 28.4 ps              27.0 ps
port register skew         21.8 ps              20.0 ps              50 ps
IR drop (VDD)              0.551%               0.573%               0.6%
power                      28.3 mW              28.4 mW
wire length                115,416 um           115,433 um
=========================  ===================  ===================  ==============

The drop is 0.02 points higher than release 1.0's and keeps 0.03 points of margin, the thinnest figure of
the lane. Five scan chains of 929 flops each pass the floorplan check, and the read latency stays 7 cycles
(own checks of the release run).

Floorplan check
---------------

The check now reads the lane as upright (height over width 2.0000) and measures the channels between the
lane's macros as it does at the top: 4 of 4 at most 10 um, the widest 1.92 um. It was seen to fail on a copy
of the routed DEF with the AC table moved 12 um south (``FAIL channels ... u_coder.u_huffman.u_ac_table to
u_banks.u_bank1 13.92``, and the keep-outs with it, exit 1). The same check on the placed lane reads 49.94%,
below the band, which is why the target is judged on the routed layout.
