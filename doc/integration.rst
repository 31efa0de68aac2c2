Integration notes
=================

Hallingdal-JENC is handed to chip integration as one hard block, ``jenc``, with its four lanes already placed
inside it. These notes give what the chip needs around it. The ports, registers and their timing are in the
interface specification, and the design itself in the specification.

Views
-----

``make handoff`` rebuilds every view from the committed files and collects them in ``build/handoff/``.

===================================== =====================================================================
File                                  Contents
===================================== =====================================================================
``jenc.gds``                          the top with the lanes, the kit's cells and the SRAM abstracts merged
``jenc.v``                            the top's final netlist, lanes as instances of ``jenc_lane``
``jenc_lane.gds``, ``jenc_lane.v``    the lane's layout and final netlist
``jenc_lane.lef``                     the lane's abstract, pins on M5 at the south edge, supplies on M6
``jenc_lane_ss.lib`` and the TT, FF   the lane's timing models, each written with only its own corner
views                                 loaded and from constraints without a driving cell
``jenc.spef``, ``jenc_lane.spef``     parasitics of the routed layouts, from the flow's own extraction
``jenc_func.sdc`` and the             the top's constraints by mode, as the sign-off reads them
``lanes_off`` and ``shift`` views
``jenc.upf``                          power intent: PD_TOP on VDD_AON, PD_LANE (the four lanes) on VDD_ENC
===================================== =====================================================================

The SRAM macros (``fakeram_256x64``, ``fakeram_256x128``, ``fakeregfile_128x64``) are the kit's abstract
stand-ins. They have typical-only timing and no layout, so every figure that rests on them is an estimate.

Outline and pins
----------------

The block is a rectangle with the lanes along its north edge. Its die and core are given in the run record of
the top's layout. Coefficient pins (``s_axis_*``) are on the west edge, the DMA pins (``m_axis_*``) on the east
edge, and the register port, clocks, resets, power-good and test pins on the south edge. No pin is on the north
edge. Signals are routed on M2 to M7 inside the block, and M8 and M9 carry only power.

Power
-----

The block has three supplies, all on M9 bumps at a 50 um pitch: VDD_AON over the south strip and the north-east
corner, VDD_ENC only over the lanes, and VSS over both. ``signoff/jenc.bumps.toml`` lists the feed points that
the sign-off's IR analysis uses, and the chip's bump map must put its bumps there. VDD_ENC feeds only the lanes,
and the board may switch it off. There is no power switch on the chip.

The PMIC may remove VDD_ENC only while STATUS.LANES_OFF is 1, and must report the rail with ``enc_pwr_good``
(asynchronous, synchronized inside). Software powers the lanes down by clearing ENABLE, waiting for STATUS.IDLE,
and clearing CTRL.LANE_POWER. The block then sets the clamps, resets the lanes, stops their clocks and sets
LANES_OFF. Power-up starts once CTRL.LANE_POWER is 1 and ``enc_pwr_good`` is 1, and ends with LANES_ON. The
tables are lost with the rail, so TABLES_VALID falls and software must load them again before the next frame.

Every lane output is clamped to 0 by an ordinary AND gate in the top (``u_boundaryK/u_clamp``), because the
library has no isolation cell. The UPF's isolation strategy names those instances.

Clocks, resets and test
-----------------------

``clk_enc`` runs at 1.0 GHz and ``clk_cfg`` at 200 MHz, asynchronous to each other. Each clock pin needs a
driver no weaker than a BUFx2. The resets ``enc_rst_n`` and ``cfg_rst_n`` are asynchronous, active low and must
be held for at least 50 ns. In scan shift both clock pins carry the 100 MHz test clock, with ``scan_en`` and
``test_mode`` at 1. There are 24 chains: 20 pass through the lanes (five a lane) and four hold the top's own
flops. ``test_mode`` opens every clamp and clock gate, so scan test needs VDD_ENC up. Where a top chain passes
from one clock's flops to the other's, a lockup latch (``scan_lockup_*``, 18 in all) holds the step, so the
two clock pins may be driven from one test clock with their trees' skew. Each chain is as many shift cycles
long as it has flops; chains pass through the clamps, and lane chains come out inverted.

The block is timed in three modes, each with its own SDC in ``constraints/jenc/``: ``func``, ``lanes_off``
(the clamps set by case analysis, so no path starts in a lane) and ``shift``. Port budgets are 400 ps on
``s_axis``, 500 ps on ``m_axis`` and 2.25 ns on the register port, counted from the mean clock arrival at the
block's registers, with a 10 fF load and a BUFx2 driver on every port.

Open items
----------

Both levels are signed off: a whole sign-off run of the lane and of the top ends in SIGNOFF PASS, in every
mode at the slow and fast corners. Two targets that the sign-off command does not judge stay open and are
listed in ``signoff/pending`` with their figures: the lane's routed utilization and its size against the plan.
The README's table gives each target with its measured result. The top's netlist holds some forty SLVT cells
on its slowest paths and 18 lockup latches (``scan_lockup_*``) on its scan chains, both put in by the ECO
stages on the routed layout.
