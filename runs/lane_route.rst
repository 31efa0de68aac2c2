Lane from placement to a routed GDS
===================================

The lane's flow ran through clock tree, global and detailed routing, fill, an ECO on extracted wires, the GDS
and its hand-off views for the first time (``make lane``, then ``signoff run signoff/jenc_lane.toml``). Two runs
decided something. Both route with no router violation and no overflow at the end of global routing.

First run
---------

The tree was built from ``clk_enc`` with the four SRAMs' clock pins taken off the net, and each SRAM was then
hung on the nearest register leaf. Sign-off passed setup, hold, port skew, routing, DRC, LVS and IR, and failed
the clock slew at the typical corner::

    fail slew/func/TT 102.86 ps (at most 60), u_inbuf.write_ptr[5]$_SDFFE_PP0P_/CLK; 27 of 4645 pins over

The 27 registers shared ``clknet_leaf_44_clk_enc`` with the input buffer's ``wclk`` and ``rclk``, 37 um from the
leaf's driver. The kit gives each SRAM clock pin 25 fF, so that leaf drove about twice its planned load. Each
SRAM now gets a buffer of its own beside its clock pins, fed from the net above the nearest register leaf. The
tree's slew aim also went from 50 to 40 ps at the slow corner: at 45 and 50 ps the clock gates' pins came out at
59 to 62 ps typical on extracted wires (our own measurement, in a scratch build), at 40 ps at 46 to 53 ps.

Hold at the fast corner passed by only 0.3 ps at sign-off (``scan_in[0]`` to ``tbl_addr_q[0]/SI``), where the
flow's own extraction read +7.6 ps. The routed ECO now repairs hold wherever it reads under 15 ps, and the global
routes keep 15 ps in hand.

Second run
----------

The RTL had meanwhile moved to five scan chains a lane, so the netlist and every stage were new. The ECO found
hold under its 15 ps target at 70 endpoints, added 553 hold buffers, routed them over the standing wires with no
violation and filled the rows again.

=========================  =========  =========  =========  ========  ====  ==========
Stage                      WNS (ps)   TNS (ps)   hold (ps)  overflow  DRC   area (um2)
=========================  =========  =========  =========  ========  ====  ==========
placed (ideal clocks)      +64.1      0          not run    not run         6,352
clock tree                 +46.7      0          +10.0      not run         6,632
global routes, first       +25.0      0          +4.5       0
global routes, repaired    +34.6      0          +15.0      0
routed, extracted          +58.5      0          +11.6                0
after the ECO              +58.5      0          +17.1                0     6,749
=========================  =========  =========  =========  ========  ====  ==========

The flow's figures are its own: setup at the slow corner and hold at the slow and fast corners together, with
estimated wires up to global routing and its own extraction after. Areas count cells, taps and SRAMs. The
clock tree has 668 buffers, 224.7 to 252.3 ps of insertion delay at the slow corner and 27.6 ps of skew, and
the worst clock pin slew at the typical corner is 52.7 ps (a clock gate). Hold repair added 1,528 buffers at
the tree, 847 at the global routes and 553 in the ECO.

Sign-off of the second run is in the record "Sign-off of the routed lane".

Not run
-------

Flat timing with the top was not run here. The ECO does not read sign-off's own parasitics, so its figures
and sign-off's differ by a few picoseconds.
