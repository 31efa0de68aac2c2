Trial synthesis of the lane at two staging depths
=================================================

The lane was synthesized at ``STAGE_BLOCKS`` 2 and 3 to choose the depth by cell count, and both netlists were
taken through floorplan, grid, scan swap and placement with the committed flow (``make lane-place``, the second
with ``STAGE_BLOCKS=3`` in a scratch build folder). The RTL was the lane's working copy before its first commit,
so the figures will move as it settles. Synthesis is at the slow corner with LVT and RVT, no SLVT.

Results
-------

============================  ==============  ==============
Figure                        STAGE_BLOCKS 2  STAGE_BLOCKS 3
============================  ==============  ==============
Synthesized cells             8,746           10,599
Flip-flops                    3,804           4,645
Clock gates (ICGx1)           488             641
Cell area (um2)               1,687           2,085
SRAM area by Liberty (um2)    3,715           3,715
Synthesis slack (ps)          +6              0
Placed instances              11,874          13,942
of which taps                 2,329           2,329
Placed setup WNS, SS (ps)     +79             +99
Placed utilization            36.3%           39.3%
============================  ==============  ==============

Placed slack is at the slow corner with ideal clocks and estimated wires, and rests on the typical-only SRAM
views with a 10% derate, so it is an estimate.

Both depths come out far below the planned 24,000 instances a lane. Depth 3 is nearer, and by the sizing rule it
is the one to take; the planned size then has to be corrected to about 11,000 cells synthesized and 14,000 placed.

Outline
-------

The outline follows from the expected routed cell area: the synthesized area times 1.12 for scan and 1.16 for the
clock tree, hold buffers and repair, and 3% more for taps. At depth 2 that is 1,687 x 1.12 x 1.16 x 1.03 = 2,263
um2, and with 3,792 um2 of SRAMs by their LEF the core at 53% is 11,425 um2, which as a 2:1 rectangle is 151.2 x
75.6 um. At depth 3 it is 2,790 um2 of cells, 12,421 um2 of core and 157.6 x 78.8 um.

Neither clears the upright coded bank: 84 um with a 2 um halo and a 4 um strip of rows below it needs a core of
90 um. Since the banks may not turn on their side, the floorplan keeps 2:1 and takes the taller outline, 180.4 x
90.2 um, and utilization falls to about 37% (depth 2) or 41% (depth 3) of the routed layout instead of 53%. The
53% target and the upright banks can only be met together with a taller, narrower outline than 2:1, or with a
larger lane.

Worst paths at placement
------------------------

At depth 2 the worst endpoint is the input buffer's credit flag (``u_inbuf.coef_ready``, +79 ps), fed from
``u_inbuf.capture_valid`` through a ripple chain of eight full adders. The next is the scanner's DC difference
(``u_coder.u_scanner.fetch_first_q`` to ``sym_value[11]``, +89 ps), also a ripple chain of ten full adders. Both are
logic paths; wires add little at this size. The scan enable reaches the SE pins with 97 ps to spare behind its
input delay of 500 ps.

Not run
-------

Clock tree, hold repair at the fast corner, routing and extraction were not run, so hold, overflow and DRC are
not known yet.
