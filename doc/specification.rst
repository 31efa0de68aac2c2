Hallingdal-JENC specification
=============================

Hallingdal-JENC is the restart-interval JPEG entropy coder of the camera SoC. It takes quantized 8x8
blocks in zigzag order from the quantizer, four 12-bit coefficients a cycle, and hands the DMA the
baseline entropy-coded scan with its restart markers, eight bytes a cycle. It runs on ASAP7 at 1.0 GHz, and at
1.1 GHz from release 3.0 (section Release 3.0: the 1.1 GHz grade gives what changes with the clock).

The work is split over four identical lanes and a top. Each lane codes whole restart intervals. The top
deals intervals out to the lanes in turn and merges their coded bytes back in interval order. The lanes
sit on VDD_ENC, which the board switches off while the camera streams raw. The top stays on VDD_AON and
keeps its registers while the lanes are off.

The ports, registers and the rules that the testbench checks are in the Hallingdal-JENC interface
specification, and the reference model (``model/jenc_model.py``) defines the coded output bit for bit.

Data flow
---------

A restart interval is one MCU of 4:2:0, six blocks in the order Y0 Y1 Y2 Y3 Cb Cr, so 96 input beats
of four coefficients. A frame is a sequence of whole intervals ending with ``s_axis_tlast``.

The distributor counts beats itself. It sends interval k of a frame to lane k mod 4 and starts again at
lane 0 after every frame end. Each lane buffers the beats, stages whole blocks in flops, finds the
nonzero coefficients, codes DC against per-component predictors that reset at every interval start,
looks up the Huffman codes and packs one symbol a cycle into one of its two coded-interval banks. At the
end of the interval it pads with 1 bits to a byte and reports the interval done with its byte count.

The merger reads the lanes in interval order, eight bytes a request. It stuffs a zero byte after every
0xFF, puts ``RSTn`` (0xFF 0xD0+n) between two intervals of a frame and packs the bytes into 64-bit
words for the output FIFO. The marker count n starts at 0 in every frame and wraps after 7. A frame
always starts in a new word, and its last word carries ``m_axis_tlast`` with ``tkeep`` marking its
bytes. A word that the bytes fill exactly is held until the next item shows whether the frame ends there,
because a frame can end in an interval of no bytes after its last marker.

As an example, a frame of ten intervals goes to lanes 0, 1, 2, 3, 0, 1, 2, 3, 0, 1. Its output is the
stuffed bytes of interval 0, then 0xFF 0xD0, interval 1, 0xFF 0xD1, and so on up to 0xFF 0xD7 before
interval 8 and 0xFF 0xD0 again before interval 9. No marker follows interval 9. With standard tables
and all coefficients zero, each interval codes to the four bytes 0x28 0xA2 0x8A 0x00, so this frame is
58 bytes, seven full words and a last word of two bytes.

Units
-----

============================ ======== ===================================================================
Unit (module)                Level    What it does
============================ ======== ===================================================================
distributor                  top      Registers ``s_axis``, counts beats and blocks, checks framing,
(``jenc_distributor``)                steers each interval to its lane over a registered broadcast bus
                                      with a valid per lane, and holds a credit per lane
lane boundary                top      One per lane, south of it: forward registers for every lane input,
(``jenc_lane_boundary``)              a clamp and a boundary register for every lane output
repeater registers           top      One register stage on every signal that crosses the top between a
                                      lane boundary and the merger, distributor or power control
merger (``jenc_merger``)     top      Event queues two deep per lane, lane reads, stuffing compaction,
                                      marker insertion, byte fill pointer, words to the output FIFO
output FIFO                  top      512 x 64 in two 256x64 SRAMs, word pointers, a word's bank is its
(``jenc_out_fifo``)                   address parity, two-word write buffer and read prefetch, and a flop
                                      queue of frame-end word addresses and byte counts
register block               top      Control, status, error flags, frame count and table staging, on
(``jenc_regs``)                       ``clk_enc``
register port                top      The ``clk_cfg`` front end and the four-phase level handshake into
(``jenc_cfg_port``)                   ``clk_enc``, with both reset synchronizers' cross-passing
power control                top      Power-good synchronizer, power-up and power-down sequence, lane
(``jenc_power_ctrl``)                 root clock gates, lane reset, clamp enable
input buffer                 lane     128x64 register file used as a FIFO of beats, credit to the
(``jenc_lane_inbuf``)                 distributor
block stager                 lane     Loads 16 beats into one of ``STAGE_BLOCKS`` block registers and
(``jenc_stager``)                     builds the block's 64-bit nonzero mask while it loads
scanner (``jenc_scanner``)   lane     One symbol a cycle: the DC difference first, then next-nonzero
                                      search with ZRL for runs over 15, and EOB only when coefficient 63
                                      is zero
Huffman lookup               lane     AC codes from the 256x64 table SRAM (luma half and chroma half),
(``jenc_huffman``)                    DC codes for categories 0 to 12 from flops
packer (``jenc_packer``)     lane     Appends up to 28 bits a cycle to a bit accumulator, writes 128-bit
                                      words to the claimed bank and pads the interval with ones
banks and read port          lane     Two 256x128 SRAMs in ping-pong, interval-done events, reads of
(``jenc_lane_banks``)                 8-byte chunks at a fixed latency, release of a bank
============================ ======== ===================================================================

The stager, scanner, Huffman lookup and packer are grouped in ``jenc_coder``, which ``jenc_lane``
instantiates once with the input buffer and the banks around it. Every lane input is registered at the
lane's edge and every lane output leaves from a flop.

Lane coding rate
~~~~~~~~~~~~~~~~

A block costs max(16, symbols) cycles with ``STAGE_BLOCKS`` of 2 or more, because the next block loads
while the current one is coded. A block has at most 64 symbols, so the worst interval takes 384 cycles
plus at most 3 cycles of overhead for the interval. Four lanes receive one interval each in 4 x 96 = 384
input cycles, so a lane may spend no cycle between blocks. With ``STAGE_BLOCKS`` of 1 the block would
cost 16 plus its symbols, 80 cycles for a dense block, which is why only 2 and 3 are accepted.

A coded symbol is at most 28 bits (a 16-bit code and 12 magnitude bits), because a coefficient of -2048
and a DC difference of up to 4095 both fall in category 12. The worst interval is therefore
6 x 64 x 28 bits, which is 1,344 bytes, and a bank of 256 words of 128 bits (4,096 bytes) holds it
with room to spare.

Memories
--------

There are 18 SRAMs, all ASAP7 kit macros behind the project's own wrappers. The kit's simulation models of these
macros are stubs, so the project keeps its own behavioural models in ``rtl/macros/`` for simulation only.

========================= =========================== ============== ======== ====== ===================
Use                       Macro (wrapper)             Size (um)      Per lane In top Ports
========================= =========================== ============== ======== ====== ===================
input buffer              ``fakeregfile_128x64``      8.36 x 33.6    1               1R1W, one clock,
                          (``jenc_regfile_128x64``)                                      a gate each port
AC tables                 ``fakeram_256x64``          16.72 x 42.0   1               1RW
                          (``jenc_ram_256x64``)
coded banks               ``fakeram_256x128``         16.72 x 84.0   2               1RW, gated clock
                          (``jenc_ram_256x128``)
output FIFO               ``fakeram_256x64``          16.72 x 42.0            2      1RW, gated clock
                          (``jenc_gated_ram_256x64``)
========================= =========================== ============== ======== ====== ===================

The macro views are typical-only, so they are timed with a 10% derate, and every figure that rests on
them is an estimate. Their clock-to-output is 218 ps before the derate (240 ps after), so read data
goes straight into a flop with no logic in front of it, and it is valid only in the cycle after the
read. The pins sit on M4 along the west long edge in R0, and M5 and above are free over the macros.

From release 3.1 each SRAM clock pin but the AC table's takes its clock through an ICGx8DC of its own in the
wrapper, which opens in the cycles that use that port (section Release 3.1: power recovery at 1.1 GHz). The
macro's clock pin draws the same charge on every edge, enabled or not, so a pin that toggled every cycle cost
2.93 mW at 1.1 GHz.

The table SRAM is read every cycle while a lane codes and has no write mask. Tables are therefore
written only while the encoder is disabled and idle, and a table entry is staged as two 32-bit halves
and written to every lane as one 64-bit word.

Clocks and resets
-----------------

============ ========== ========= ====================================================================
Clock        Port       Period    Domain
============ ========== ========= ====================================================================
``clk_enc``  clk_enc    0.908 ns  everything but the register port's front end (1.0 ns up to release 2.2)
``clk_cfg``  clk_cfg    5.0 ns    the register port's front end, asynchronous to ``clk_enc``
scan shift   both       10 ns     every scan flop, in mode ``shift``
============ ========== ========= ====================================================================

Each lane gets its clock through a root clock gate in the top, next to the lane's clock pin, so an idle
lane stops its whole tree. The gate is open while the lane is not idle and for 15 cycles after anything is
launched toward the lane (a beat, a table write, a read, a release or a change of the lane reset). The
event reaches the lane pin one cycle after launch and the lane's registered ``lane_idle`` falls in the
next cycle, two cycles after the launch, and it comes back to the power control through the boundary and
repeater registers, so the power control sees the lane busy about 6 cycles after the launch. The 15 cycles
leave a margin of about 9. The gate is open while the lane reset is asserted during a power sequence,
forced closed while the lanes are off, and open whenever ``test_mode`` is 1. The top's own units have
branch gates, and synthesis adds leaf gates. The root and branch gates are ICGx1 behind
``jenc_clock_gate``. Synthesis gives each register enable of at least 4 bits an ICGx4 (ICGx1 of 4 to 7
bits each up to release 3.0), and each gated SRAM clock pin has an ICGx8DC in its wrapper. Every gate has
its SE on ``test_mode``, the inferred and SRAM gates by the flow.

The clocks meet only in the register port, in the passing of each synchronized reset to the other
domain, and at ``enc_pwr_good``, which is asynchronous and has its own synchronizer in the power
control. In the register port the request and acknowledge are levels through two-flop synchronizers
(``jenc_sync``), and the address and data are held stable while they cross, so their paths are bounded
by a maximum delay of one ``clk_enc`` period rather than cut.

Both resets are asynchronous and active low. Each passes a two-flop synchronizer in its own domain,
and every flop uses a synchronous reset from that synchronizer, because the kit's scan flops have no
asynchronous reset. A domain is in reset from the edge at which its synchronized reset goes low until
the edge at which it returns high. While it is, no port that it serves accepts a transfer:
``s_axis_tready`` and ``m_axis_tvalid`` are 0 during ``clk_enc`` reset, and ``cfg_ack`` is 0 during
either reset. Each domain's synchronized reset is also passed, synchronized, to the other domain.

A reset of ``clk_enc`` alone clears everything on that clock. The distributor drops the frame in
progress, the merger and output FIFO drop their contents, the register block returns CTRL, ERROR,
TABLES and FRAMES to 0, and the power control returns to the off state at once with the clamps set, the
lane reset asserted and the lane clocks stopped. The lanes keep whatever state they had, behind the
clamps, until the next power-up resets them. The enc half of the register handshake returns to idle,
and the front end sees the synchronized reset and does the same. A request that software holds through
the reset is served once both resets have ended, unless its ``cfg_ack`` had already risen, since the
front end remembers an acknowledge through a reset of ``clk_enc`` until ``cfg_req`` falls.

A reset of ``clk_cfg`` alone clears only the front end of the register port and, through the passed
reset, the enc half of the handshake. Coding, registers, tables and the power state go on untouched.
An access that the enc side had already taken when the reset arrived is done exactly once, so a write
lands. Software repeats any access whose ``cfg_ack`` it did not see. A repeated write is harmless
everywhere except in ERROR, where a repeated clear can also clear a flag that was set again in between.

Each reset must be held for at least 50 ns (10 ``clk_cfg`` periods), alone or with the other. A reset
must last until the other half of the handshake has gone idle and its idle level has crossed back, so
that neither half leaves reset while it can still see a stale request or acknowledge. For a ``clk_cfg``
reset that is 2 periods through its own synchronizer, a few ``clk_enc`` cycles for the enc half to see
it and drop its acknowledge, and up to 3 periods for that level to come back, about 6 periods (30 ns).
For a ``clk_enc`` reset the front end sees the passed reset within 3 ``clk_cfg`` periods and drops its
request at the next edge, and the request takes about 3 ns to come back, about 25 ns in all. That
leaves at least 20 ns of margin. On ``clk_enc`` every flop resets at the same edge, so no pipeline
needs draining, and 50 ns is 50 cycles of reset there. The lanes are not reset by ``enc_rst_n``
directly. Their own reset comes from the power control and is held for 16 clocked cycles at every
power-up.

Modes
-----

============== ======================================================================================
Mode           What is timed
============== ======================================================================================
``func``       everything at speed, both clocks
``lanes_off``  the top alone, with the clamp enable at 1 and ``test_mode`` at 0 by case analysis, so
               no path starts in a lane
``shift``      scan shift at 100 MHz on both clock ports, ``scan_en`` and ``test_mode`` at 1, clamps
               open, lanes powered
============== ======================================================================================

The clamps act only while ``test_mode`` is 0, so scan shift passes through them, and scan test needs
VDD_ENC up. There are 24 scan chains. Lane k carries chains 5k to 5k+4 on its own five chains, and the
top's own flops form chains 20 to 23. Five chains a lane keep each under 1,000 of its 4,645 flops.

The top's chains hold flops of both clocks. In shift both clock pins carry the one test clock, and the
``clk_cfg`` tree is some 350 ps shorter than the ``clk_enc`` tree. Wherever a top chain steps from a flop of
one clock into a flop of the other, a lockup latch (DLLx1) follows the launching flop: it is clocked by that
flop's clock and open while it is low, so the step holds for half a shift period whatever the skew between
the trees, and the chain's length in shift cycles stays the same. Chains 20 and 21 change clock 16 and 2
times. No synchronizer's first stage launches into a lockup latch, and no chain ends on one.

Power domains
-------------

VDD_ENC feeds only the four lanes, and VDD_AON feeds the top, clamps and power control included. VSS is
shared. Every top cell is on VDD_AON and every lane cell on VDD_ENC, so the UPF has one domain for the
top and one for the lanes. The library has no isolation cell, so the UPF's isolation strategy names the
clamp gates in the top (``jenc_clamp``, an AND with the clamp enable), which drive every lane output to
0 while clamped. There is no power switch on chip. The board's PMIC switches VDD_ENC, and
``enc_pwr_good`` tells the top that it is up.

Power-up starts only when CTRL.LANE_POWER is 1 and the synchronized ``enc_pwr_good`` is 1. Both are
sampled as levels, so a reset that returns LANE_POWER to 0 while VDD_ENC is still up cannot restart
the lanes. The sequence is:

1. The lane clocks run with the lane reset asserted for 16 cycles.
2. The lane reset is released, and the power control waits 8 more cycles.
3. The clamps are released and STATUS.LANES_ON rises.
4. Software loads the tables, sets TABLES.TABLES_VALID and then CTRL.ENABLE.

Power-down is started by software and ends with VDD_ENC free to fall:

1. Software clears CTRL.ENABLE, which stops new frames at the next frame boundary, and waits for
   STATUS.IDLE.
2. Software clears CTRL.LANE_POWER. The power control starts once the encoder is idle and ``s_axis_tready``
   is 0, since a frame's first beat taken in the cycle that LANE_POWER is seen cleared counts only from the
   next cycle.
3. The clamps are set, the lane reset is asserted with the clocks running for 8 cycles, and then the
   lane clocks stop.
4. TABLES_VALID is cleared and STATUS.LANES_OFF rises. Only now may VDD_ENC fall.

If ``enc_pwr_good`` falls while the lanes are on, the clamps are set on the third ``clk_enc`` edge after
``enc_pwr_good`` falls and the same sequence follows, with TABLES_VALID cleared. Table contents are lost with
the lanes, so the distributor keeps ``s_axis_tready`` at 0 between frames until software has reloaded them.
The lanes' reset drops every interval they hold, so for the 8 cycles of every power-down the merger is held
in reset too, all but its output FIFO, which also drops what the lanes sent before their clamps closed. The
distributor marks a frame in progress as cut, and after the power-up it takes the rest of that frame and
drops it up to the frame's last beat. The next frame then starts at lane 0 with the lanes and the merger
empty. An ordinary power-down waits for STATUS.IDLE, so there the reset finds nothing to drop.

Power grid
~~~~~~~~~~

Each lane has its own grid up to M6, with its supply pins on M6. The top's grid uses M1 and M2 rails
and M5 to M7 over the top's own area, which is the south strip and the north-east corner, with a macro
grid over both FIFO banks, and M8 and M9 straps over the whole die. Over the lanes the top's grid takes
M7 every 1.8 um and M8 and M9 every 5.4 um for VDD_ENC and VSS. Bumps are on M9 at a 50 um pitch.
VDD_ENC bumps and straps lie only over the lanes and feed each lane's grid from above. VDD_AON bumps and
straps lie over the strip and the north-east corner. The bump map is given in section Top outline and
bumps.

Partitions and floorplan
------------------------

There are two levels. The lane partition ``jenc_lane`` is hardened once and placed four times, all in
R0. The top ``jenc`` contains the four lanes as macros.

Lane outline
~~~~~~~~~~~~

The lane is a 2:1 rectangle standing upright, its height twice its width, at 53% utilization on the routed
layout, counting standard cells, taps and macros over the core. Every pin is on the 80 um south edge and
routing uses M1 to M6. Because the 53% is measured after routing, the outline is sized from the routed
content of the lane and not from synthesis. The routed utilization meets the target when it lies within 2
points of 53% (51 to 55%), so an outline that is too large misses it as well as one that is too small.

The clock tree, hold buffers and timing repair come after placement, so the placed lane reads lower, and the
landing checks hold it to a placed band from which the routed figure stays within 51 to 55%. The band takes the
least and the most growth from placement to routing that the lane's releases showed (run record "Release 3.2:
function repairs", section Placed utilization):

============================================ =========================== ===========================
Item                                         Derivation                  Value
============================================ =========================== ===========================
growth, placed to routed                     releases 2.0, 2.1, 3.0, 3.1 3.09, 2.98, 3.02, 1.47 points
lowest placed figure                         51 - 1.47, rounded up       49.6%
highest placed figure                        55 - 3.09, rounded down     51.9%
placed band                                                              49.6 to 51.9%
============================================ =========================== ===========================

Release 1.0 read "2:1" as a width twice the height. The upright 84 um coded banks then set the core's height
(84.24 um) and with it a 169.56 x 84.24 um core that the cells could not fill: 47.25% routed. In a lane twice
as tall as it is wide the banks set nothing, and the core follows from the content alone. The routed lane of
release 1.0 is the measure of that content, because the upright lane holds the same frozen netlist:

============================================ =========================== ===========================
Item                                         Derivation                  Value
============================================ =========================== ===========================
macros, per lane                             280.9 + 702.2 +             3,792 um2
                                             2 x 1,404.5
cells and taps, routed (release 1.0)         lane sign-off, 8b393ec      2,957 um2
routed content                               3,792 + 2,957               6,749 um2
core at 53%                                  6,749 / 0.53                12,734 um2
core at 2:1 upright                          width = sqrt(area / 2)      79.8 x 159.6 um
grid step                                    die 2:1 with a 0.54 um      sites in steps of 5,
                                             inset: rows x 0.27 =        rows in steps of 2
                                             sites x 0.108 + 1.08
core                                         1,475 sites by 594 rows     79.65 x 160.38 um,
                                                                         12,774 um2
die                                          core + 2 x 0.54             80.73 x 161.46 um,
                                                                         13,035 um2
expected utilization                         6,749 / 12,774              52.8%
measured utilization                         routed lane, release 2.0    53.03%
============================================ =========================== ===========================

The grid step nearest 53% is taken, which aims at the middle of the band. The die, 13,035 um2, is 10.5% smaller
than release 1.0's (170.64 x 85.32 um, 14,559 um2).

The macros stand in one column by the data flow, since an SRAM in R0, R180, MX or MY has its pins on an east
or west edge and each pin edge must face the logic column it serves. The two coded banks stand back to back in
the north half, flush with the north edge: bank 0 (R0) faces west into the packer's column (24.3 um) and bank 1
(MY) faces east into the read port's column (21.9 um). Below them, 1.92 um apart, the input buffer (R0) stands
under bank 0 facing west into the scanner beside the coefficient pins, and the AC table (MY) under bank 1
facing east into the coder. The backs of the input buffer and the AC table are 1.07 um apart. Every channel
between two macros is therefore at most 1.92 um, and the logic fills the columns beside the macros and the
south quarter of the lane.

The 249 pins lie on the south edge on M5, the vertical layer, so that each meets the edge end on and the top's
router reaches it from below. At 0.288 um (six M5 tracks) they take 71.7 um of the 80.73 um edge, where release
1.0's 0.384 um would need 95.6 um. From west to east they are the coefficient port, the clock with the reset and
test pins, the table port and the read port with the interval status, in four groups 1 um apart
(integration notes, section Lane pins).

Top
~~~

The four lanes sit in a row along the north edge of the top, at most 10 um apart. The top's logic is a
strip along the south of them. The distributor sits at the west end beside the ``s_axis`` pins and the
merger at the east end beside the ``m_axis`` pins. The two FIFO banks stand upright in the north-east
corner beside lane 3, and the output FIFO's logic fills the corner below them, between the banks and the
``m_axis`` pins. The register port and power control sit in the middle of the south edge next to their
pins. A clamp row and the boundary registers of each lane sit directly south of that lane's pins. The top
routes signals on M2 to M7.

Every channel between macros at the top is at most 10 um wide, since the top's logic lives in the strip
south of the macros. The lanes stand 4.37 um apart (0.432 um placement steps). The two FIFO banks stand back
to back: bank 0 faces west (R0) into a 9.94 um channel beside lane 3, and bank 1 faces east (MY) into a
9.98 um channel along the core's east edge. Their backs are 4.32 um apart. The channels hold no rows and
carry only the banks' pin wires.

======== ===========================================================================================
Edge     Top pins
======== ===========================================================================================
west     ``s_axis_*``
east     ``m_axis_*``
south    ``cfg_*``, ``clk_cfg``, ``cfg_rst_n``, ``enc_pwr_good``, ``clk_enc``, ``enc_rst_n``,
         ``scan_*``, ``test_mode``
north    none
======== ===========================================================================================

Top outline and bumps
~~~~~~~~~~~~~~~~~~~~~

The die's size follows from the bump map. Bumps sit on a 50 um array with 16 um pads, in rows centred at 12,
62, 112, 162 and 212 um and columns centred from 20 um. A lane's supply comes only from bumps over it, so the
map is drawn per net before placement:

- Each lane has at least three VDD_ENC bumps wholly over it. Three pad rows must therefore lie over the lanes,
  which puts the lanes between 104 um and 220 um at least.
- A pad across a lane's edge takes VSS, the one net on both sides. These are the row at 62 um along the
  lanes' south edge and the column over the gap between lanes 1 and 2.
- A lane with two whole pad columns over it takes a checkerboard of VDD_ENC and VSS, three of each. A lane
  with one takes VDD_ENC on all three.
- Pads over the strip take a checkerboard of VDD_AON and VSS. In the north-east corner the pad over the FIFO
  banks and the one at the top of the strip take VDD_AON and the two between them VSS.

Columns from 20 um give lanes 0 and 3 two whole columns and lanes 1 and 2 one, the most that lanes 85 um apart
can hold (a lane needs 66 um for two columns, and two neighbours with two each would be 100 um apart).

============================================ =========================== ===========================
Item                                         Derivation                  Value
============================================ =========================== ===========================
lane row                                     4 x 80.73 + 3 x 4.37        336.0 um
north-east corner                            9.94 + 16.72 + 4.32 +       57.6 um
                                             16.72 + 9.94
die width                                    core margins 1.30 um,       396.31 um
                                             sites of 0.054 um
strip, from the bumps                        lanes from 220 - 161.46     at least 57.5 um
strip, on the top grid's M8 tracks           2.7 + 11 x 5.4              62.1 um
strip, for cells and buses                   at least 27 um              met
die height                                   1.08 + 62.1 + 161.46 + 1.08 225.72 um
die                                          396.31 x 225.72             89,454 um2
============================================ =========================== ===========================

The die is 3.5% smaller than the release 1.0 die (756.216 x 122.58 um, 92,697 um2). The strip is 2.7 um
over a whole number of 5.4 um strap pitches so that the lanes' M8 straps lie on the top grid's tracks, VSS
beside VSS, and the straps join across the gaps.

======== ======= ======= ======= ======= ============ ============= =====
Net      lane 0  lane 1  lane 2  lane 3  across lane  strip and     all
                                         edges        corner
======== ======= ======= ======= ======= ============ ============= =====
VDD_ENC  3       3       3       3                                  12
VSS      3 (+2)  0 (+5)  0 (+5)  3 (+2)  10           6             22
VDD_AON                                               6             6
======== ======= ======= ======= ======= ============ ============= =====

Bumps wholly over a lane are counted under it. Those in brackets lie across that lane's edges (the 62 um row
and the column between lanes 1 and 2) and are counted once, under "across lane edges". Release 1.0 had 12
VDD_ENC bumps, three over each lane, in a 756 um row.

The grid was judged with a quick drop analysis before placement (``flow/jenc/quick_ir.tcl``: each lane 28.3 mW
and each FIFO bank 2 mW at the instance, the top's cells at the default activity), run on the placed
databases of both releases:

================================================ ========= ========= =========
Grid and bump map                                VDD_AON   VDD_ENC   VSS
================================================ ========= ========= =========
release 1.0 as adopted (756 um die)              0.416%    0.940%    0.454%
upright row, release 1.0 grid, one VDD_ENC       0.623%    0.917%    0.918%
column over each lane
map above, release 1.0 grid                      0.615%    0.767%    0.580%
map above, M7 every 1.8 um over the lanes, M5    0.338%    0.612%    0.500%
and M7 over the strip doubled (adopted)
================================================ ========= ========= =========

The adopted grid is better than release 1.0's on VDD_AON and VDD_ENC and 0.05 points worse on VSS, at the
two lanes with one pad column. Sign-off's drop on the routed top, which this analysis does not predict, is
lower than release 1.0's on all three nets (section Main sizes and margins).

Budgets
-------

Throughput
~~~~~~~~~~

The sensor gives 2.4 Gpixel/s, which in 4:2:0 is 1.5 samples a pixel, 3.6 G coefficients a second.
With 10% margin that is 3.96 G coefficients a second, or 3.96 coefficients a cycle at 1.0 GHz. At 1.1 GHz
(release 3.0) the same 3.96 coefficients a cycle serve 2.64 Gpixel/s. The input bus carries 4 a cycle.

Four lanes with the worst interval of 384 + 3 cycles take 4 x 384 coefficients in 387 cycles, which is
3.969 coefficients a cycle, 0.2% over the target. One more cycle of overhead an interval would miss it
(3.959), so the 3-cycle limit is exact. The workload run of the testbench feeds one frame of 256
intervals of dense blocks with ``s_axis_tvalid`` and ``m_axis_tready`` always high, and prints
``FIGURE coeff_per_kcycle N`` over the second half of the run. Its goal is at least 3,960.

The merger writes at most 8 bytes a cycle, so it holds the input rate while the stream, after stuffing
and markers, stays under 16 bits a coefficient at four coefficients a cycle. The dense workload codes
to 117,029 bytes for 98,304 coefficients, 9.5 bits a coefficient (workload case written by
``model/gen_cases.py``). Images that code worse back-pressure the input through the banks, the lane
buffers and ``s_axis_tready``, and nothing is lost.

Lane read
~~~~~~~~~

A read takes exactly 7 cycles from the merger's request register to the data in the merger, with no
flow control on the return.

====== ===============================================================================================
Cycle  Stage
====== ===============================================================================================
t      merger request register (``rd_req``, ``rd_addr``)
t+1    top forward register in the lane boundary, at the lane pin
t+2    lane input register
t+3    SRAM clocked
t+4    lane output register (``rd_data`` at the lane pin)
t+5    top boundary register, with the clamp in front
t+6    top repeater register, at the merger's input, holding the OR of the four lanes
t+7    merger input register
====== ===============================================================================================

``ivl_release`` follows the path of ``rd_req`` exactly, so a release never overtakes a read.
``ivl_done``, ``ivl_bytes`` and ``ivl_last`` reach the merger two cycles after the lane pin, as
``rd_data`` does. The merger issues a request only while its return buffer has room for every request
in flight, and it counts 16 output bytes for each chunk in flight, since stuffing can double it.

The longest top hop of this path is between lane 0's read port, near the east end of lane 0, and the
merger at the east end of the die, about 580 um of M6 and M7 with repeaters, which is about 16% more
than the 500 um budgeted for one cycle. This is an estimate from the outline above, and the top's
timing run decides whether the hop closes. At 0.908 ns the lane read's hops keep 106 ps (request) and 237 ps
(read data) on the flow's extraction (run record "Release 3.0 trial", section Paths by class).

Input credit
~~~~~~~~~~~~

A lane's ``coef_ready`` is 1 while at least 16 of the 128 buffer entries are free. When it falls, at
most 7 more beats can arrive: the lane's registered credit, the boundary and repeater registers
on the way back, the distributor's decision, and the distributor, forward and lane input registers on
the way in. The 16 entries leave a margin of 9 beats. The buffer holds 128 beats, 1.3 intervals.

Timing loops and cell mix
~~~~~~~~~~~~~~~~~~~~~~~~~

Three loops must close in one cycle at the slow corner (SS, 0.63 V, 100 C) with 30 ps of uncertainty
and 5% OCV: the scanner's next-nonzero search with its position update, the packer's bit pointer with
its 28-bit append, and the merger's fill pointer. Only the pointer is inside the merger's loop, and its
byte shifts are fed forward from registers. The merger's stuffing compaction (8 bytes in, up to 16 out)
is the worst cone in the top. At 0.908 ns the scanner's loop is the lane's worst path (+35.2 ps at sign-off),
while the packer's pointer and the merger's fill pointer keep about 150 ps on the flow's extraction (run record
"Release 3.0 trial", section Paths by class). SLVT cells are at most 25% of all instances, counted flat over
both levels. Synthesis, placement and repair use LVT and RVT only. The top's routed ECO swaps the combinational
cells of every path under 20 ps of setup slack for their SLVT twins of the same footprint, which took 67 cells
in release 3.0, 0.08% of the 78,943 instances counted flat. The lane needs none.

============================== ==================================================================
Port budget                    Derivation at 0.908 ns
============================== ==================================================================
``s_axis_*`` input             400 ps outside, so 478 ps for the port to its first register
                               after 30 ps of uncertainty (570 ps at 1.0 ns)
``m_axis_*`` output            500 ps outside, so 378 ps from the last register to the port
                               (470 ps at 1.0 ns)
``cfg_*``                      2.25 ns outside of the 5.0 ns period, so 2.72 ns inside
SRAM read data                 240 ps clock-to-output after derate, so about 640 ps for the wire
                               to the capture flop
============================== ==================================================================

IR drop
~~~~~~~

The static drop limit is 3% at 1.25 times the dense workload's power. Static drop scales with
current, so that is 2.4% at the workload's power, which is what sign-off measures. Because the drops of
the two levels add, the lane's own grid gets 0.8% (5.6 mV of the nominal 0.7 V) and the top 1.6%
(11.2 mV), from bump to lane pin or top cell. Up to release 2.2 the split was 0.6% and 1.8%, and release 3.0
moved it after release 2.1's measurements (section Release 3.0: the 1.1 GHz grade). The SRAM estimates for IR
are 3.3, 2.2 and 1.65 mW for the 256x128, 256x64 and 128x64 macros, each accessed every cycle at 1.1 GHz, so
10.45 mW of SRAM in each lane and 4.4 mW in the top. At 1.1 GHz sign-off read 0.645% in the lane (VSS) and
0.948% at the top (VSS) in release 3.0, and 0.460% and 0.737% in release 3.1, whose cells and SRAM clocks draw
less (0.460% and 0.738% in release 3.2).

Idle power
~~~~~~~~~~

Between triggers the block idles with its lanes powered. Idle standard-cell power must be at most 15%
of the full-load standard-cell power. Leaf gating alone cannot reach this because the clock tree itself
burns more, so every lane's whole tree stops at its root gate and the top's units stop at their branch
gates. What is left running is the top's clock trunk up to those gates and the register port. The
figure follows from the power run on the routed design with the workload's activity and an idle run. At 1.1
GHz the standard cells draw 21.7 mW at full load and 1.38 mW at idle, 6.36% (``make check-idle-power``); release 3.0 drew 29.3 mW and 1.88 mW,
6.42%.

Size
~~~~

The estimates were 24,000 instances a lane and 15,000 in the top, 111,000 in all. ``STAGE_BLOCKS`` is
the sizing parameter. The first synthesis was run at 2 and 3, and the value nearer 24,000 instances was
kept. The lane came out far below the estimate at either depth, so the planned size is corrected to the
synthesized and placed figures below, and the design is neither padded nor cut to reach the estimate.

====================================== ============= ========================= ===========================
Item                                   Estimate      Corrected plan            Run
====================================== ============= ========================= ===========================
lane, synthesized standard cells       none given    10,477 (8,746 at          lane sign-off
                                                     ``STAGE_BLOCKS`` 2 in
                                                     release 2.0)
top, synthesized standard cells        none given    9,977                     top sign-off
lane, routed instances                 24,000        14,377                    SLVT share check
                                                                               (``make check-slvt``)
top, routed instances                  15,000        14,779                    SLVT share check
whole block, routed instances counted  about 111,000 72,287                    SLVT share check
flat (4 lanes and the top)
SRAMs placed                           18            18 (4 in each lane, 2 in  placement check of both
                                                     the top)                  sign-off runs
====================================== ============= ========================= ===========================

The figures are release 3.2's, from its record runs and own checks (run record "Release 3.2: function repairs").
Release 3.1 came to 9,870 synthesized cells in the top, 14,836 routed instances in the top and 72,344 in all,
before the repairs of release 3.2 added three flops and their logic to the top. Release 3.0 came to 10,768 and
10,243 synthesized cells and 15,581, 16,619 and 78,943 routed instances, before release 3.1's wider clock gates
took out some 350 gates and 650 tree buffers a lane. Routed instances count the clock trees, hold buffers,
lockup latches, spare cells and SRAMs, and leave out taps, fill and decap cells, as the SLVT share check counts
them on the final netlists. Synthesized cells are sign-off's count (``synth_cells`` in ``runs/signoff.csv``).
Both leave out the SRAMs, the lanes and the FIFO banks. In release 1.0 the top came to 20,068 routed instances,
most of them buffers on the wires across its 756 um strip (some 3,600 hold buffers and 5,200 buffers of slew and
timing repair). The upright top's strip is half as long, and its ECO takes out the hold buffers that the routed
layout does not need. Release 2.0 came to 10,586 and 10,162 synthesized cells and 15,059 and 14,697 routed
instances in the lane and the top, before the spare cells of release 2.1 and the folded flag of release 3.0.

Main sizes and margins
----------------------

============================== ================ ================ ==================================
Item                           Worst case       Capacity         Margin
============================== ================ ================ ==================================
coefficient rate               3.96 a cycle     3.969 a cycle    0.2%, exact at 3 overhead cycles
merger output rate             4.8 bytes a      8 bytes a cycle  1.7 times on the workload
                               cycle (workload)
coded bank                     1,344 bytes      4,096 bytes      3.0 times
``ivl_bytes``                  1,344            4,095 (12 bits)  3.0 times
``rd_addr``                    168 chunks       512 (9 bits)     3.0 times
output FIFO                    337 words (one   512 words        1.5 times
                               worst interval
                               after stuffing)
input credit                   at most 7 beats  16 entries       9 beats
root gate hold                 about 6 cycles   15 cycles        about 9 cycles
lane read                      at most 7 cycles exactly 7        none, fixed by design
reset length                   30 ns            50 ns            20 ns
lane utilization, routed       51.41%           51 to 55%        3.6 points up, 0.4 down, floorplan check
lane die                       13,035 um2       14,560 um2       10% under the ceiling
top die                        89,454 um2       92,700 um2       3.5% under the ceiling
IR drop, lane                  0.460% (VSS)     0.8%             0.34 points, lane sign-off run
IR drop, top                   0.738% (VSS)     1.6%             0.86 points, top sign-off run
lane power                     19.96 mW         28.0 mW          8.0 mW, lane sign-off run
block power                    94.31 mW         128.4 mW         34.1 mW, top sign-off run
============================== ================ ================ ==================================

The worst interval after stuffing is 2 x 1,344 bytes plus a marker, 2,690 bytes or 337 words.

Release 2.2: the power-loss flag
--------------------------------

Release 2.2 adds ERROR.PWR_LOST (interface specification, Error flags) to release 2.1 as a metal-only change
of the routed top. Every cell of release 2.1 keeps its master, place and orientation, and the base layers, pins,
outline and the lane are unchanged. The flag is built from twelve of the top's spare cells and joined to the
existing logic by new wiring on M2 to M7. The RTL, testbench and flow of release 2.1 stay frozen. The source
changes are patches in ``eco/``, and the patched RTL, synthesized with the top's own script and settings, is the
netlist that the changed top is proved equal to.

Release 3.0 folds the flag into the RTL, with the same function, and takes the patches, the change script and
the change's own sign-off configuration off main. This section describes release 2.2 as it is built from its
commit (``5f7766e``).

The flag register holds ERROR[6]. Its next value is 0 in encoder reset, and otherwise the set term or the held
flag, where the set term is the power state in UP_RESET, UP_SETTLE or ON with the synchronized power-good low,
and the held flag is the flag without a write of 1 to bit 6 of ERROR. The read term adds the flag, qualified by
the ERROR address decode and the read enable of the register map, into bit 6 of the held read data, which
otherwise carries only FRAMES[6]. So the flag crosses to ``clk_cfg`` with the read data that already does, and
there is no new crossing.

===================== =========== ========= =====================================================================
Function              Spare type  Cluster   Inputs
===================== =========== ========= =====================================================================
state[1:0] nonzero    NAND2       c37       ``state[0]`` and ``state[1]``, both inverted (register outputs)
state[1:0] zero       INV         c37       the above
not a loss window     NAND2       c27       ``state[2]`` and the synchronized power-good, both inverted
set                   NOR2        c27       the two above
write data bit 6      INV         c68       ``acc_wdata[6]``, inverted
held flag             AOI22       c68       the ERROR clear enable, write data bit 6, and the flag's QN
flag stays, inverted  NOR2        c68       set and held flag
next value            NOR2        c68       the encoder reset (high in reset) and the above
flag register         DFFHQN      c68       next value, and the ``clk_enc`` leaf ``clknet_leaf_70_clk_enc``
read select           NAND2       c27       ERROR address decode and read enable
read data 6, inverted INV         c27       FRAMES[6]'s read term
read data 6           OAI22       c27       read select, the flag's QN, and the above
===================== =========== ========= =====================================================================

The change script (``flow/jenc/power_lost_eco.tcl``) finds each input by the register names of the netlist:
the power state, synchronizer and write data registers by name, the clear enable as the one net in the
next-state logic of all six existing flags that the port's strobes and address reach, and the read decode and
enable as inputs of ERROR[5]'s read term. The encoder reset comes from the nearest net of the reset tree that
keeps 100 ps of setup slack, since the tree also feeds the top's worst setup paths. Clusters c27, c37 and c68
stand between the power control and the register map, and the script takes the spares that give the least
wire. The longest new net, from c27 to c68, spans about 37 um, which a small spare drives easily, so no spare
buffer was needed (the script puts one on any new net over 60 um). The flag register
takes an ungated leaf of the ``clk_enc`` tree whose eight registers include no port register, so the port skew
is untouched; the leaf and the arrival at each of its sinks before and after the change are in the run record.

The new flop is a plain DFFHQN and joins no scan chain. With single-capture scan patterns the flag can be neither
loaded nor unloaded, so the eight gates of its next-state logic, the flop and the read term's flag input, 28 cell
pins or 56 stuck-at faults, about 0.05% of the top's 53,916 connected cell pins, are not tested by scan. Their
function is covered by the testbench and by the equivalence proof. In release 3.0 the flag is synthesized,
placed and put on a scan chain like the register map's other flags, so these 56 faults are no longer left
outside single-capture scan.

Release 3.0: the 1.1 GHz grade
------------------------------

Release 3.0 is a faster grade of the same block, with ``clk_enc`` at 1.1 GHz. The limit is a period of
0.909 ns at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and 30 ps of setup uncertainty, and hold is timed
at FF with 8 ps of uncertainty, as before. The SDC and the testbench run ``clk_enc`` at 0.908 ns, which is
within the limit. The testbench draws each half period in whole picoseconds, so 0.909 ns cannot be drawn. Its idle and power-loss
sweeps predict cycle numbers from the time and the period that they are given, and a clock drawn 1 ps a cycle
off that period slips about 1.2 cycles a microsecond, so both sweeps fail (design review, finding V1). At 3.96
coefficients a cycle, 1.1 GHz serves a 2.64 Gpixel/s sensor in 4:2:0 with 10% margin, or today's sensor with
20% to spare.

It is a base-layer release. Release 2.2's power-loss flag is now ordinary RTL (section Release 2.2: the
power-loss flag), every spare cell is free again, and release 2.2's testbench is locked for this release.
``clk_cfg`` at 200 MHz, scan shift at 100 MHz, the three modes, the outline, pins and bump map of both levels,
the lane's routed utilization, the SRAMs, ``STAGE_BLOCKS``, the spare and decap rules, the SLVT and idle power
limits, the 7-cycle lane read and the throughput goal all stay as they are. The top must drop into the chip's
floorplan unchanged, so its LEF keeps release 2.2's outline and pins exactly, and the hand-off compares both
levels' LEFs with release 2.2's.

Port budgets
~~~~~~~~~~~~

The quantizer's and the DMA's delays come from their own registers and wires, which do not get faster with our
clock, so the outside budgets stay absolute. The lane's own port budgets follow the period, and flat timing
judges the real paths across the lane edge.

============================== ==================================================================
Port budget                    Derivation
============================== ==================================================================
``s_axis_*`` input             400 ps outside, so 908 - 400 - 30 = 478 ps for the port to its
                               first register (479 ps at the 0.909 ns limit, 570 ps at 1.0 GHz)
``m_axis_*`` output            500 ps outside, so 908 - 500 - 30 = 378 ps from the last
                               register to the port (379 ps at the limit, 470 ps at 1.0 GHz)
``cfg_*``                      2.25 ns outside of the 5.0 ns ``clk_cfg`` period, so 2.72 ns
                               inside, unchanged
lane ports, top test ports     half the cycle each side, 454 ps
============================== ==================================================================

IR drop and SRAM power
~~~~~~~~~~~~~~~~~~~~~~

The SRAM estimates for IR scale with the clock at the same energy per access, to 3.3, 2.2 and 1.65 mW for the
256x128, 256x64 and 128x64 macros, each accessed every cycle. That is 10.45 mW of SRAM in each lane and 4.4 mW
in the top.

The split of the static drop is re-set from release 2.1's measurements. The lane's ir check read 0.577%, 96% of
its 0.6% share, and the top's 0.862% on VSS (run record "Release 2.1: spare cells and decaps"), and a tenth more
current puts them near 0.64% and 0.95%, the lane's over its share. The lane now gets 0.8% and the top 1.6%.
Their sum is still 2.4% at the workload's power, which is 3% at 1.25 times, so the limit of section IR drop
stands. The bump map stays as it is, and a grid changes only where a drop reading calls for it.

Timing closure
~~~~~~~~~~~~~~

Both levels are first synthesized and placed at the new period, and the worst paths of each level and of flat
timing are sorted by class. Each class is then fixed at its cause, in this order:

1. Threshold. SLVT is allowed in placement and timing repair on paths inside a slack window, planned at about
   10% of all instances counted flat and reported at each stage, so that leakage, hold and idle power keep their
   margin.
2. Sizing and buffering. The lane's routed utilization was 53.29% in release 2.1, about 1.7 points below 55%
   in its fixed outline, so upsizing is spent only on failing classes, and utilization is reported at each
   stage.
3. Useful skew, where a neighbouring stage has slack, but never on a port register. Sign-off holds the port
   registers within 5% of the period of their mean (45 ps), so the lane's input credit path, whose capture
   register drives ``coef_ready``, takes SLVT and sizing first.
4. RTL, only for a class that the first three cannot close at placement, with the report's path named in the
   commit. The testbench is locked and takes no new test for a mutant that a changed expression draws, so an
   RTL change is kept only if sign-off's coverage and mutant checks still pass on it with the locked bench.
   Otherwise the path is closed in another form or by the first three.

The synchronized encoder reset, which fans out to every lane boundary, may take a registered stage per lane
region, because its release is not cycle-critical, and the testbench and the four-state runs judge it. The
three one-cycle loops (the scanner's search, the packer's bit pointer and the merger's fill pointer) close in one
cycle and are never split, because one symbol a cycle and 16 cycles a block are the rates this specification
sets. The placed layout's worst slack must be within about 5% of the period before routing starts.

Release 3.0 is signed off when both levels pass in every mode against the 0.909 ns limit, with release 2.2's
figure beside each new one, and flat timing, the SLVT share, idle power, the top's models, spares and decaps and
the LEF comparison pass as well.

Release 3.1: power recovery at 1.1 GHz
--------------------------------------

Release 3.1 gives back at the same clock the power that the 1.1 GHz grade cost. Sign-off's power check, at TT
on the workload with ``clk_enc`` at 0.908 ns, must read at most 28.0 mW for a lane and 128.4 mW for the block,
each at least 10% under release 3.0's 31.13 and 142.66 mW. The function and the locked testbench, the clock, the
three modes, the outline, pins and bump map of both levels and every other target are release 3.0's. It is a
base-layer release.

Power
~~~~~

Sign-off's figure adds the limits' SRAM estimates (each macro accessed every cycle: 10.45 mW a lane and 4.4 mW in
the top, 46.2 mW in all) to the Liberty power of every cell and macro, at the activity of the workload run on the
final netlist. In the kit's SRAM views each clock pin draws 1.345 pJ on every edge, whether the macro is enabled
or not, about 2.93 mW a pin at 1.1 GHz, and any other pin a hundredth of that. Release 3.0 clocked its 22 SRAM
clock pins every cycle, which was 47% of a lane's figure. The breakdown on release 3.0's layouts (run record
"Release 3.1 power breakdown") gives the groups and the access duty of every SRAM:

========================== ============= ============== ================================================
SRAM                       Enable duty   Clock pin      Clock in release 3.1
========================== ============= ============== ================================================
coded bank (2 a lane)      0.110         2.93 mW        ICGx8DC on the bank's access
input buffer write clock   0.245         2.93 mW        ICGx8DC on the write enable
input buffer read clock    0.245         2.93 mW        ICGx8DC on the read issue
AC table                   0.966         2.93 mW        ungated, as in release 3.0
output FIFO bank (2)       0.584         2.85 mW        ICGx8DC on the bank's ``ce``, from registers
========================== ============= ============== ================================================

Each gate sits in the SRAM's wrapper, which takes the gate's enable as an input, beside the SRAM's clock pin.
The FIFO banks' ``ce`` comes from registered state only, so ``m_axis_tready`` does not reach a gate. The flow
hangs each gate where release 3.0 had a clock buffer of its own for the SRAM, on the feed of the nearest
register leaf, so the SRAM is clocked about with the registers that launch its inputs. An ICGx1 would have given
the 25 fF pin some 200 ps of slew at TT (design review, finding W1). The AC table, read in 97% of cycles, would
save 0.10 mW and keeps its clock: its gate's enable stuck at 1 changes no output, and with it the lane caught 25
of 30 mutants, under its bar.

The registers went the same way. The coded banks' 256 read capture flops load only in the cycle after their
bank's read, and synthesis gives each register enable of 4 bits or more one ICGx4 in place of ICGx1 gates of 4
to 7 bits, whose 2.19 fF clock pins each loaded the always-running tree as much as four or five register clock
pins. The lane's tree fell from 765 to 109 buffers and its gates from 689 to 295.

========================== ============== ============== ==============
Figure, sign-off at TT     Release 3.0    Release 3.1    Limit
========================== ============== ============== ==============
lane                       31.13 mW       19.96 mW       28.0 mW
block                      142.66 mW      94.26 mW       128.4 mW
SRAM estimates (fixed)     46.2 mW        46.2 mW
SRAM clock pins, block     64.28 mW       23.60 mW
standard cells, block      29.78 mW       22.05 mW
========================== ============== ============== ==============

Clocking
~~~~~~~~

The gated SRAM clocks reach their pins through one ICGx8DC each, at 26 to 44 ps of slew at TT and 41 to 67 ps
at SS, where the views allow 227 ps. The three one-cycle loops and the 7-cycle lane read are unchanged, and the
register clock slew and port register skew keep their bars (run record "Release 3.1 power breakdown", section
SRAM clocks, hold and the clock tree). In shift mode every gate passes the clock with ``test_mode``.

Size
~~~~

With fewer gates and tree buffers the lane synthesizes to 10,477 cells and routes to 14,377 instances (10,768
and 15,581 in release 3.0), and its routed utilization is 51.41% (53.39%), within its band of 53% and 2 points.
The top synthesizes to 9,870 cells and routes to 14,836 instances, 72,344 counted flat. No logic
was added to keep the lane's utilization up.

Release 3.2: function repairs
-----------------------------

Release 3.2 mends four faults of the top in cases that the interface specification allows, each where the
rule is written: the power-down waits for ``s_axis_tready`` to close (section Power domains), every power-down
clears the merger's record of the lanes' work and the rest of a cut frame is dropped (the same section), a word
that the bytes fill exactly waits for the next item (section Data flow), and the register port remembers an
acknowledge through a ``clk_enc`` reset (section Clocks and resets). The repairs add three flops, ``lanes_down``
in the power control, ``discard_q`` in the distributor and ``ack_seen`` in the register port, and the
distributor's branch clock request now takes its ready term as if no beat came in, the same function without
``s_axis_tlast``, which had become the top's worst path.

The lane's RTL is unchanged, and so is its layout. The top was laid out anew in the same outline, pins and bump
map. It synthesizes to 9,977 cells (9,870 in release 3.1) and routes to 14,779 instances, 72,287 counted
flat. Its worst setup path now runs from ``m_axis_tready`` into the output FIFO's clock gate (+29.9 ps at SS), and
its worst hold path is a scan stitch from the clamp enable register into a lane boundary (+3.9 ps at FF), the
thinnest margin of the release. Both levels' hand-off views and SPEF come from the extraction that sign-off
runs, and the landing checks hold the placed lane to 49.6 to 51.9% (section Lane outline).
