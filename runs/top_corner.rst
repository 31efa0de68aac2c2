North-east corner with channels under 10 um
===========================================

The FIFO banks stood in the north-east corner with bank 0 (MY) facing east and bank 1 (R0) facing west, their
pin edges 19.9 um apart. That channel held the FIFO's write buffer, read prefetch and the banks' input hold
buffers, and broke the specification's limit of 10 um for channels between macros. The floorplan check then
measured only the gaps between lanes, so the miss was not seen. The check now measures every channel between
macros at the top, and on the routed layout of that corner it fails::

    FAIL  channels               12 of 13 channels at most 10 um, over: u_fifo_bank0 to u_fifo_bank1 19.91
    FLOORPLAN FAIL jenc: channels

Layout
------

The banks now stand back to back. Bank 0 (R0) faces west into a 9.94 um channel beside lane 3, and bank 1 (MY)
faces east into a 9.98 um channel along the core's east edge. Their backs are 4.32 um apart, so the die keeps
its frozen outline (756.216 x 122.58 um) and the bump array and grid stay as they were. The channels are too
narrow for tapped rows once the 2 um keep-outs are cut, so they carry only the pins' wires, and the FIFO's
buffers join the rest of the merger in the corner below the banks. ``runs/top_corner.png`` shows the corner of
the routed top.

The first run took the committed flow unchanged. It met setup and hold after the ECO, but the clamp enable
register ended 151 ps ahead of the port registers' mean, against sign-off's 50 ps. The ECO tapped its clock
after the repair rounds and only as late as its setup slack allowed, and in the new placement the register's
paths to the lane 1 boundary run through ten hold buffers that the clock tree and global routing stages had
left on the lane's ``ivl_bytes`` inputs (hold slack +132 ps at FF, so most of them are not needed). That left
only 18 ps of setup slack, and the tap procedure, which did not count the present clock net as a candidate,
moved the register earlier still. The second run taps the clock before the repair rounds, nearest 30 ps ahead
of the mean and without the setup limit, lets the rounds make up the slack, and then taps again within the
slack. The present net now always counts as a candidate.

Results
-------

Figures are from the flow's reports (``build/jenc/reports``) and for the last row from sign-off. Slack is at
the slow corner for setup and the fast corner for hold, in ps.

============================== ====================== ======================
Stage                          Earlier corner         Banks back to back
============================== ====================== ======================
placement, setup WNS / TNS     -77.8 / -479           -5.9 / -5.9
clock tree, setup WNS          -80.9                  -83.9
global route after repair      -22.9, hold +14.4      -90.0, hold +12.6
routed ECO, setup / hold       +21.8 / +13.1          +22.0 / +14.8
clamp enable ahead of the mean 37.2 (flow)            48.1 (flow), 49.0 SS sign-off
bank input hold buffers        187                    73
``m_axis_tready`` worst path   +42.0                  +52.3
cells swapped to SLVT          40                     410
lockup latches                 18                     26
============================== ====================== ======================

Global routing reads the cross-strip paths (the lane root gates' enables in the power control, and
``ivl_done`` into the merger's clock gates) some 100 ps worse than the routed layout does, as it did before;
detailed routing left -12.6 ps, and the ECO closed it. Detailed routing ended with 0 violations.

A partial sign-off run on this layout (``signoff run signoff/jenc.toml -j 8 --only`` all but the function
checks and the record, out folder ``build/signoff/jenc.c1``) passed slack (setup +21.7 ps, hold +14.4 ps),
clocks (port skew 49.0 ps at SS, 35.0 ps at TT, 27.2 ps at FF; clock slew 37.8 ps at TT), electrical,
placement, grid, routing, drc (0 markers beyond the stock rules on 198 of 988 windows), lvs, equiv, rtl,
structure and crossings. Its power and IR figures are not valid: the lane's GDS had been written again with a
new timestamp, so ``levels`` found no lane run on it and power took the lanes as 0 mW (VDD_ENC 0%). The GDS
writers now leave out timestamps, and the whole runs give the real figures.

What is thin
------------

The clamp enable's port skew is 49.0 ps against 50 at SS. No clock net nearer the target lies within 60 um of
the register, and its paths leave no setup slack for a later tap. Removing the surplus hold buffers on the lane
boundaries' inputs would give that slack, but it was not tried.
