Equivalence of the lane's CI netlist with the RTL
=================================================

``make lane-equivalence`` proves the netlist of the lane's global placement (scan swapped and stitched, the inferred
clock gates on ``test_mode``) equal to the RTL, with ``scan_en`` and ``test_mode`` held at 0 and the scan outputs
taken off both sides. The reference is the RTL read as word-level cells, and synthesis's stages guide the search.

The first runs did not decide. With an x of the reference held to agree whatever value it takes, the check ran
for ten minutes and ended undecided (exit 2), with 3,465 points that differ and 554 registers without a partner,
most of them clock gates. The same job on the synthesized netlist did not end within 16 minutes.

The reference's findings name two sources of x: a read of the input buffer's three-entry prefetch queue that can
pass its end, and an x constant. Synthesis may give those any value, so the netlist cannot agree with every value
of the x. With an x of the reference allowed to take whatever value serves, which the
job now chooses whenever the findings name x, undriven nets or full or parallel cases, the synthesized netlist was
proved equal in 90 s and the placed one in 7 s.

=================================  =====================  =========================
Netlist                            x of the reference     Result
=================================  =====================  =========================
global placement                   any value must agree   undecided after 600 s, exit 2
synthesis                          any value must agree   not ended after 16 min
synthesis                          may take any value     equivalent, exit 0, 90 s
global placement                   may take any value     equivalent, exit 0, 7 s
=================================  =====================  =========================

The proof says nothing about scan shift, which is held off, nor about power-up values.
