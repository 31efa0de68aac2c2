Release 2.2 patches
===================

Release 2.2 adds ERROR.PWR_LOST (interface specification, Error flags) to release 2.1's routed top as a
metal-only change. The RTL, the testbench and the flow of release 2.1 stay as they are, so that make still
builds release 2.1's layouts exactly, and every source change of the release is a patch here. ``make
eco-sources`` copies the files that the patches touch to ``build/eco/src/``, applies the patches there, and
writes ``build/eco/jenc.json``, the design file that names the patched copies in place of the originals. A
patch that does not apply exactly (any fuzz or offset) stops the build. A later base-layer release folds the
patches into the RTL.

=========================  ==================================================================================
Patch                      Change
=========================  ==================================================================================
``rtl.patch``              The power control drives ``power_lost`` while it is in UP_RESET, UP_SETTLE or ON
                           with the synchronized power-good low, and the register map holds it as ERROR[6]
                           with the set, clear and reset of the other flags
``tb.patch``               The testbench's power run (``+test=power``) expects the flag where power-good falls
                           and clears it, and gains the cases below
``power_sequence.patch``   The four-state power-sequence run reads ERROR after its power-good loss and
                           expects PWR_LOST, known and set, and 0 after an ordinary power-down
=========================  ==================================================================================

The reference model computes the error bits of each case and holds no ERROR register, so it needs no patch.

Testbench cases
---------------

Every case reads ERROR through the register port with a full mask, as software would. All of them run in the
existing power run, so the bench keeps its eleven runs.

============================================  ===============================================================
Case                                          Expected
============================================  ===============================================================
power-good falls with the lanes on            PWR_LOST set, and cleared by a write of 1 (the existing case)
power-good high for 8 cycles, LANE_POWER set  PWR_LOST set, since the loss falls in UP_RESET
power-good high for 20 cycles                 PWR_LOST set, since the loss falls in UP_SETTLE
LANE_POWER set without power-good             ERROR reads 0
ordinary power-down                           ERROR reads 0
power-good falling while off                  ERROR reads 0
``cfg_rst_n`` alone after a loss              PWR_LOST still set
``enc_rst_n`` alone after a loss              PWR_LOST cleared
loss swept around a read and a clear          at every offset from 8 cycles before to 8 after, the read sees
                                              the flag or the clear leaves it, so a set in the cycle of its
                                              clear is kept
loss swept around an ordinary power-down      PWR_LOST stays clear for every loss from 3 cycles after the
                                              write of CTRL on, that is in DOWN_RESET and OFF
============================================  ===============================================================

The sweeps place the loss in ``clk_enc`` cycles from the cycle in which the port first sees the request, which
the bench predicts from the two clock periods, as its idle sweep does. The allowance of 3 cycles from a write of
LANE_POWER to the start of the power-down is the bench's own, since the specification gives none (the design
takes 2). UP_RESET and UP_SETTLE are hit in the middle of their steps, and their first and last cycles are not
swept.
