Hold trim on the routed top
===========================

In release 1.0 the clamp enable register's port skew read 49.0 ps against 50 ps at SS. Its run record (North-east
corner, What is thin) named the cause: hold buffers left on the lane boundaries' ``ivl_bytes`` inputs, with
+132 ps of hold slack at FF, took the setup slack that a later clock tap of the clamp enable needed. Those
buffers come from the repair at global route, whose estimate read the boundary inputs' hold some 70 ps worse
than the routed layout (runs/top_wire_rc.rst).

Fix
---

The functional ECO now removes hold buffers that the routed layout does not need (``flow/jenc/hold_trim.tcl``),
ahead of the clamp enable's clock tap and the repair rounds. A buffer named by the hold repair goes when every
path through it keeps 30 ps of hold slack at FF without it: the repair rounds' 10 ps margin and 20 ps for the
new routes and the drivers' larger loads. Chains of buffers are counted along each path, so that a path loses no
more than its own slack. Buffers that reach a scan input or a port stay, so shift-mode hold and the port
budgets are untouched. The step routes the changed nets again, extracts, and puts every buffer back if hold or
setup got worse. With the threshold forced to -30 ps it took out 1,715 buffers, read -32.1 ps of hold and put
all of them back, so the undo was seen to work.

Results
-------

Both builds are the flow of ``273ec95`` from the same routed layout (``5_route``), once with the step and once
without it. Port skew from sign-off's clocks check, the rest from the flow's reports:

==========================================  =============  ==============  ==============
Figure                                      release 1.0    without trim    with trim
==========================================  =============  ==============  ==============
hold buffers removed by the step                                           946 of 2,176
hold buffers in the final netlist           3,809          2,515           1,957
``ivl_bytes`` inputs, hold slack at FF,     +132 ps        +65.6, +81.3    +45.8, +61.2
worst and median
final setup slack, SS                       +21.7 ps       +33.8 ps        +33.8 ps
final hold slack, FF                        +14.4 ps       +16.0 ps        +16.0 ps
clamp enable port skew, SS (limit 50 ps)    49.0 ps        31.4 ps         31.3 ps
==========================================  =============  ==============  ==============

The repair rounds after the step add 727 hold buffers where they added 339 without it, padding endpoints that
the trim left just above their margin, so the net saving is 558 buffers.

On the upright top the clamp enable's skew no longer depends on these buffers: the second clock tap is not held
back by setup (its limit is 399.1 ps, past the target of 30 ps ahead of the 406.6 ps mean), and it keeps
``clknet_8_0__f_clk_enc`` at 380.4 ps with or without the trim. The margin
went from 1.0 ps to 18.7 ps with the new floorplan, whose strip is half as long, and the trim keeps the
boundaries' hold buffers from coming back to take it.
