Lane outline from the upright coded banks
=========================================

The first floorplan made the lane's core 2:1 (180.41 x 90.18 um) and added a 1.08 um inset on every side, so the
die came to 182.574 x 92.34 um, 1.14% off the 2:1 that the requirements ask of the partition's outline. Its
height was also more than the banks need: each coded bank kept a 2 um halo and a 4 um strip of rows below it.

We now size the outline from the banks alone and make the die, which is what the top sees, exactly 2:1.

Derivation
----------

A coded bank (``fakeram_256x128``) is 84.0 um tall and stands upright. 311 rows of 0.27 um are 83.97 um, so 312
rows (84.24 um) are the fewest that hold it. The two banks stand back to back at the east end, flush with the
core's south and north edges, so no row runs above or below them and only their pin sides keep the 2 um halo.
An inset of two rows (0.54 um) keeps the rows and their M2 tracks in step with the die and on the site grid.

=============================  =================================================
Core height                    312 x 0.27 = 84.24 um
Die height                     84.24 + 2 x 0.54 = 85.32 um
Die width (2:1)                2 x 85.32 = 170.64 um
Core width                     170.64 - 2 x 0.54 = 169.56 um (3,140 sites)
Core area                      14,284 um2
=============================  =================================================

The cells then take what they need of that core. At ``STAGE_BLOCKS`` 3 synthesis gives 2,085 um2 of cells, and
with 1.12 for scan, 1.16 for the tree, hold buffers and repair and 3% for taps we expected 2,790 um2 at the
routed layout. With 3,792 um2 of SRAMs (by their LEF) that is 46.1% of the core. The 53% target cannot be met
inside the smallest 2:1 outline that holds an upright bank without adding logic, so it stays a listed miss.

The input buffer and the AC table keep their places at the west end of the north edge, pins facing east. The
read port and interval status pins take the east end of the south edge, east of the banks, where bank 1 faces.

Routing at the input buffer
---------------------------

The first detailed route of this floorplan left 449 violations, all on M4 and M5 along the input buffer's pin
edge (x = 8.80 to 8.90 um): corner, end-of-line and metal spacing to the ends of the register file's supply bars
and to its M4 obstruction, and one M5 short between two of its pins::

    violation type: Metal Spacing
        srcs: net:_04944_ inst:u_inbuf.u_regfile/u_macro
        bbox = (8.8000, 51.2160) - (8.8690, 51.2400) on Layer M4

The register file's LEF leaves a 0.1 um strip of M4 along its pin edge outside its obstruction, unlike the other
SRAMs, and the router dropped M5 vias onto the pins there. An M5 obstruction over that strip makes it reach those
pins along M4 from outside the macro. The next route ended with no violation.

Results
-------

====================================  ===================  ===================
Figure                                Before               After
====================================  ===================  ===================
Die (um)                              182.574 x 92.34      170.64 x 85.32
Die aspect, off 2:1                   1.14%                0.00%
Core (um)                             180.41 x 90.18       169.56 x 84.24
Placed utilization (project script)   39.3%                44.62%
Routed utilization (project script)   not routed           46.51%
Placed setup WNS, SS, ideal clocks    +99 ps               +38.7 ps
Router violations                     not routed           449, then 0
====================================  ===================  ===================

The placed figures before are those of the trial at ``STAGE_BLOCKS`` 3 on an earlier RTL. The worst placed path
is now the scanner's DC difference (``fetch_comp_q`` to ``sym_value[11]``), a logic path as it was in the trial.

Floorplan check
---------------

On this floorplan the project's floorplan check first passed the outline, the utilization limit, pin sides,
macro orientation, keep-outs and layers, and failed the four scan chains of 1,159 to 1,162 flops against 1,000.
The lane has since moved to five chains of 929 flops, and the check passes in full on the placed and the routed
lane of the second routed run (``FLOORPLAN PASS jenc_lane``, 44.47% placed, 47.25% routed). The utilization
target of 53% is not reached, for the reason above.

Release 2.0 turned the lane upright, where the banks no longer set the core, and reached 53.03% routed (run
record "The upright lane"). This record is kept for release 1.0, commit ``8b393ec``.
