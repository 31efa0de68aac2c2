Hallingdal-JENC interface specification
=======================================

Hallingdal-JENC has two streams, a register port and a power-good input. Coefficients arrive on an
AXI4-Stream from the quantizer and coded bytes leave on an AXI4-Stream to the DMA, both on
``clk_enc``. Software controls the block and loads its Huffman tables through a four-phase register
port on ``clk_cfg``. ``enc_pwr_good`` reports that the switched lane supply VDD_ENC is up. This page
gives everything that can be seen at those ports and at the ports of the lane partition, with the
outcome wherever two requests meet on one address or resource. The reference model
(``model/jenc_model.py``) gives the coded output bit for bit, and the cases in ``tests/cases`` are
generated from it.

Top ports
---------

=================== ===== ====== ===========================================================================
Port                Dir   Width  Description
=================== ===== ====== ===========================================================================
``clk_enc``         in    1      encoder clock, any period from 0.909 ns (1.1 GHz) to 1.0 ns
``enc_rst_n``       in    1      encoder reset, asynchronous, active low
``clk_cfg``         in    1      register port clock, 5.0 ns, asynchronous to ``clk_enc``
``cfg_rst_n``       in    1      register port reset, asynchronous, active low
``s_axis_tdata``    in    64     four coefficients, slot i in bits 16i+11:16i as 12-bit two's complement,
                                 bits 16i+15:16i+12 ignored, slot 0 first in zigzag order
``s_axis_tuser``    in    3      bit 0 interval start, bits 2:1 component (0 Y, 1 Cb, 2 Cr)
``s_axis_tvalid``   in    1      beat valid
``s_axis_tlast``    in    1      last beat of a frame
``s_axis_tready``   out   1      beat accepted when ``tvalid`` and ``tready`` are both 1
``m_axis_tdata``    out   64     coded bytes, first byte in bits 7:0
``m_axis_tkeep``    out   8      all ones except on a frame's last word
``m_axis_tvalid``   out   1      word valid
``m_axis_tlast``    out   1      last word of a frame
``m_axis_tready``   in    1      word taken when ``tvalid`` and ``tready`` are both 1
``cfg_req``         in    1      access request, four-phase
``cfg_we``          in    1      1 for a write
``cfg_addr``        in    10     32-bit word address
``cfg_wdata``       in    32     write data
``cfg_ack``         out   1      access done
``cfg_rdata``       out   32     read data, valid while ``cfg_ack`` is 1 after a read
``enc_pwr_good``    in    1      VDD_ENC is up, asynchronous
``scan_en``         in    1      scan shift enable
``test_mode``       in    1      test mode, opens every clamp and clock gate
``scan_in``         in    24     scan chain inputs
``scan_out``        out   24     scan chain outputs
=================== ===== ====== ===========================================================================

Scan chain 5k+j (lane k = 0 to 3, j = 0 to 4) runs through lane k's ``scan_in[j]`` and ``scan_out[j]``,
and chains 20 to 23 hold the top's own flops. The chains are stitched by the flow. In the RTL the lane
chains pass straight through, ``scan_in[23:20]`` is unused and ``scan_out[23:20]`` is tied to 0.

Coefficient stream
------------------

A beat carries four coefficients of one block, so a block is 16 beats and a restart interval of six
blocks (Y0 Y1 Y2 Y3 Cb Cr) is 96 beats. ``s_axis_tuser[0]`` is 1 on the first beat of every interval
and 0 on every other beat. ``s_axis_tuser[2:1]`` gives the component and is the same on all 16 beats of
a block. ``s_axis_tlast`` marks the last beat of a frame, which is the 16th beat of the last block of
the frame's last interval. A frame holds any number of whole intervals.

Coefficients span the full 12-bit range, -2048 to 2047. A coefficient of -2048 has size category 12
with magnitude bits 0x7FF, and DC differences reach -4095 and +4095, also category 12. Bits 15:12 of
each slot are ignored.

The distributor follows its own count of beats and blocks, not the flags. It sends interval k of a
frame to lane k mod 4 and starts again at lane 0 after every frame.

``s_axis_tready`` is a register output and is 0:

* while ``clk_enc`` is in reset,
* while the lanes are not on (STATUS.LANES_ON is 0),
* between frames, unless CTRL.ENABLE, CTRL.LANE_POWER, STATUS.LANES_ON and TABLES.TABLES_VALID are
  all 1,
* inside a frame, while the lane that takes the next beat has no credit.

ENABLE and LANE_POWER are looked at only at a frame's first beat. Clearing either stops the next
frame and never the current one.

Coding
~~~~~~

Each interval is coded as baseline JPEG (ITU-T T.81, sequential Huffman), with the tables loaded
through the register port. The DC predictors of all three components are 0 at the start of every
interval. The component of a block is the one on its first beat. Component 0 uses the luma tables and
components 1, 2 and 3 the chroma tables, and component 3 is coded as Cr. In each block:

* DC codes the category of the difference from the component's predictor and then its magnitude bits.
* AC codes each nonzero coefficient as RUN/SIZE with a ZRL (0xF0) for every 16 zeros of a run longer
  than 15, then its magnitude bits.
* EOB (0x00) follows the last nonzero coefficient only if coefficient 63 is zero, and is the only AC
  symbol of a block with no nonzero AC coefficient.

Magnitude bits are the low S bits of the value, or of the value minus 1 if it is negative. Bits are
packed most significant first, and each interval is padded with 1 bits to a byte boundary. A symbol is
at most 28 bits (a 16-bit code and 12 magnitude bits), and an interval at most 1,344 bytes.

Coded stream
------------

Each frame's output is the bytes of its intervals in order, with a 0x00 stuffed after every 0xFF of
coded data, and the marker 0xFF 0xD0+n before interval n+1 (n counts 0 to 7 and wraps, from 0 in every
frame). No marker follows a frame's last interval. The bytes are packed into 64-bit words, the first
byte in bits 7:0. A frame starts in a new word. Its last word has ``m_axis_tlast`` at 1 and
``m_axis_tkeep`` = 2^n - 1 for its n bytes (1 to 8). Every other word has ``m_axis_tkeep`` at 0xFF and
``m_axis_tlast`` at 0. The bytes outside ``m_axis_tkeep`` are undefined. A frame of no bytes, which only
entries of length 0 can give, sends no word and is not counted in FRAMES.

For example, with the standard tables a block of zeros codes to 001010 under luma (DC category 0 is
``00``, EOB is ``1010``) and to 0000 under chroma, so an interval of six zero blocks is 0x28 0xA2 0x8A
0x00. A frame of one such interval is the single word ``tdata`` = 0x0000_0000_008A_A228 with
``tkeep`` = 0x0F and ``tlast`` = 1.

The output follows the AXI4-Stream rules. Once ``m_axis_tvalid`` is 1, the word and its flags hold
until ``m_axis_tready`` takes them. ``m_axis_tvalid`` is 0 while ``clk_enc`` is in reset.

No word waits for a partner in the output FIFO, so a frame's last word leaves without any later input.
With the input idle after a frame and ``m_axis_tready`` at 1, the frame's last word appears and
STATUS.IDLE returns to 1 with no further input, within a time set only by the work still inside the
design. In the worst case that is at most 6,100 cycles after the frame's last beat: each lane can hold two
coded intervals and about two more in its buffer and stager, so 16 intervals of at most 337 words each
after stuffing, plus 512 words already in the FIFO, leave at one word a cycle. A frame of one interval
sent to idle lanes leaves within 700 cycles of its last beat (at most five blocks of 64 cycles
still to code, 337 words out, and the pipelines).

Register port
-------------

An access is a four-phase handshake:

1. Software raises ``cfg_req`` with ``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` stable, and holds all
   four until ``cfg_ack`` rises.
2. The access is carried into ``clk_enc`` and done there exactly once. ``cfg_ack`` then rises, and after
   a read ``cfg_rdata`` holds the data while ``cfg_ack`` is 1. After a write ``cfg_rdata`` has no
   meaning.
3. Software lowers ``cfg_req``, and ``cfg_ack`` falls after it.

The next access may start once ``cfg_ack`` is 0. The latency is not fixed, since the request and the
acknowledge each pass a two-flop synchronizer, and it is a few ``clk_cfg`` periods. The port takes one
access at a time, so accesses are done in the order software makes them.

Registers
---------

``cfg_addr`` is a word address. Addresses not listed read 0 and ignore writes.

============ ============== ======= ======= ==============================================================
Address      Name           Access  Reset   Bits
============ ============== ======= ======= ==============================================================
0x000        CTRL           rw      0       [0] ENABLE, [1] LANE_POWER (1 = lanes on)
0x001        STATUS         ro      see     [0] IDLE, [1] LANES_ON, [2] LANES_OFF, [3] TABLES_VALID,
                                    below   [4] PWR_GOOD, [11:8] lane_idle of lanes 3 to 0
0x002        ERROR          w1c     0       [0] IVL_START, [1] COMPONENT, [2] TLAST_BLOCK,
                                            [3] TLAST_SHORT, [4] TABLE_WRITE, [5] CODE_LENGTH,
                                            [6] PWR_LOST (from release 2.2)
0x003        TABLES         rw      0       [0] TABLES_VALID
0x004        FRAMES         ro      0       [15:0] frames whose last word the DMA has taken, wrapping
0x010 + 2c   DC_LUMA[c]     wo      0       c = 0 to 12, stages the luma half of DC entry c
0x011 + 2c   DC_CHROMA[c]   wo              c = 0 to 12, chroma half of DC entry c, and commit
0x200 + 2r   AC_LUMA[r]     wo      0       r = 0 to 255, stages the luma half of AC entry r
0x201 + 2r   AC_CHROMA[r]   wo              r = 0 to 255, chroma half of AC entry r, and commit
============ ============== ======= ======= ==============================================================

The write-only windows read 0. Bits not listed read 0 and ignore writes.

================ ==========================================================================================
STATUS bit       Meaning
================ ==========================================================================================
IDLE             no frame in progress, every lane idle, merger and output FIFO empty, and 0 while LANES_ON
                 is 0, but for the first cycle of a power-down
LANES_ON         power-up done and clamps open (0 after reset)
LANES_OFF        clamps set, lane reset asserted, lane clocks stopped, so VDD_ENC may fall (1 after reset)
TABLES_VALID     the same bit as TABLES.TABLES_VALID
PWR_GOOD         ``enc_pwr_good`` after its synchronizer
lane_idle[3:0]   each lane's ``lane_idle`` after its clamp, so 0 while the lanes are off
================ ==========================================================================================

TABLES_VALID is written to 1 by software after it has loaded the tables. Hardware clears it at the end
of every lane power-down and at ``clk_enc`` reset. FRAMES counts up by one in the cycle that the DMA
takes a word with ``m_axis_tlast``.

Error flags
~~~~~~~~~~~

Each flag is set by hardware and stays set until software writes 1 to it. The distributor's flags do
not change the data except where this table says so.

================ ========================================================= ===================================
Flag             Set when                                                  Effect on the data
================ ========================================================= ===================================
IVL_START        ``tuser[0]`` is 0 on an interval's first beat, or 1 on    none, the distributor's own count
                 any other beat                                            decides
COMPONENT        ``tuser[2:1]`` differs from the block's first beat, or    the block keeps its first beat's
                 is 3                                                      component, and 3 is coded as Cr
TLAST_BLOCK      ``tlast`` is 1 on a beat that is not a block's 16th       the ``tlast`` is ignored and the
                                                                           frame goes on
TLAST_SHORT      ``tlast`` is 1 at the end of the first to fifth block of  the interval and the frame end
                 an interval                                               there, with a shorter interval
TABLE_WRITE      a table commit arrives while it is not allowed            the commit is dropped
CODE_LENGTH      a lane codes a symbol whose table entry has length 0      no code bits for that symbol, its
                                                                           magnitude bits are still sent
PWR_LOST         the power control leaves UP_RESET, UP_SETTLE or ON        none beyond the power-down that
                 because the synchronized ``enc_pwr_good`` is 0            follows in any case
================ ========================================================= ===================================

PWR_LOST records that the lanes went down because VDD_ENC fell, which STATUS cannot show afterwards,
since PWR_GOOD returns with the rail and TABLES_VALID reads 0 after any power-down. It is set in each
cycle of such a departure, which is one cycle for each loss. It is never set by an ordinary power-down
(LANE_POWER cleared while the encoder is idle), nor by ``enc_pwr_good`` falling while the lanes are off
or already going down. Like the other flags, it is cleared by a write of 1 and by the ``clk_enc``
reset, and the ``clk_cfg`` reset leaves it as it is.

Releases up to 2.1 have no such flag and read ERROR[6] as 0. Release 2.2 added it to the routed top by a
metal-only change, and from release 3.0 it is ordinary RTL. Software sees the same flag in both.

Huffman tables
--------------

Every lane holds the same tables: 256 AC entries indexed by the RUN/SIZE byte and 13 DC entries for
categories 0 to 12, each with a luma half and a chroma half. Each half is a 32-bit entry:

========== =====================================================================================
Bits       Field
========== =====================================================================================
15:0       code, right-aligned, so its last bit is bit 0, and bits above L are ignored
20:16      length L, 0 to 16
31:21      ignored
========== =====================================================================================

A symbol whose entry has L = 0 sends no code bits, still sends its magnitude bits, and sets
ERROR.CODE_LENGTH. Symbols that the tables do not use should have L = 0.

An entry is loaded in two writes, luma half first:

1. A write to DC_LUMA[c] or AC_LUMA[r] stores the luma half in a single 32-bit staging register. This
   write is always accepted.
2. A write to DC_CHROMA[c] or AC_CHROMA[r] commits {chroma half, staged luma half} as one 64-bit
   entry to all four lanes. The commit leaves the staging register as it is.

The staging register is shared by all entries, so each luma write must be followed by the chroma write
of the same entry. A commit is accepted only while CTRL.ENABLE is 0, STATUS.IDLE is 1 and
STATUS.LANES_ON is 1. Otherwise it is dropped and ERROR.TABLE_WRITE is set. A full load is 269 pairs
of writes, and TABLES.TABLES_VALID is written to 1 after the last one. Entries may be loaded in any
order, and only the entries that change need to be written again.

Power control
-------------

The power-up and power-down sequences are given in the Hallingdal-JENC specification, Power domains.
At the ports they show as follows.

Power-up starts when CTRL.LANE_POWER is 1 and STATUS.PWR_GOOD is 1, both as levels, and ends with
STATUS.LANES_ON at 1. The tables are invalid after a power-up and must be loaded before TABLES_VALID is
set.

Power-down starts when CTRL.LANE_POWER is 0 and STATUS.IDLE is 1. It ends with TABLES_VALID at 0 and
STATUS.LANES_OFF at 1, and VDD_ENC may fall only after that. The software sequence is: clear CTRL.ENABLE,
wait for STATUS.IDLE, clear CTRL.LANE_POWER, wait for STATUS.LANES_OFF, then let the PMIC switch VDD_ENC
off.

If STATUS.PWR_GOOD falls while the lanes are on or coming up, the clamps are set on the third ``clk_enc``
edge after ``enc_pwr_good`` falls and the power-down sequence follows, with TABLES_VALID cleared, whether
or not a frame is in progress, and ERROR.PWR_LOST is set. The output of a frame in progress at that
moment is not specified. Words already in the output FIFO still leave. Once the lanes are on again, the
rest of that frame is taken and dropped up to its last beat, and STATUS.IDLE returns to 1 when it has
ended and its output has gone. The next frame is coded from a new word. Apart from that case, a sequence
that has started runs to its end, and the levels are looked at again only then.

Resets
------

Each reset must be held low for at least 50 ns (10 ``clk_cfg`` periods), alone or with the other, and
may start in any cycle. A domain is in reset from the clock edge at which its synchronized reset goes
low (the second rising edge of its clock after the reset input falls) until the edge at which it
returns high. In the cycles before that edge a transfer can still be accepted, and it is then lost with
the reset.

===================== ==============================================================================
Port                  During reset
===================== ==============================================================================
``s_axis_tready``     0 while ``clk_enc`` is in reset
``m_axis_tvalid``     0 while ``clk_enc`` is in reset
``cfg_ack``           0 while either domain is in reset
lane outputs          clamped, because a ``clk_enc`` reset turns the lanes off at once
===================== ==============================================================================

A ``clk_enc`` reset alone clears all encoder state. A frame in progress and every word not yet taken
by the DMA are lost. The registers return to their reset values, CTRL.LANE_POWER among them, so the
lanes go off at once with the clamps set, and they come back only when software sets LANE_POWER
again. The tables must then be loaded again.

A ``clk_cfg`` reset alone clears only the register port. Coding, registers, tables and the power state
are untouched.

A register access meets a reset as follows:

* A request raised during either reset, or held through it, is served once both resets have ended,
  unless its ``cfg_ack`` rose before a ``clk_enc`` reset.
* If ``cfg_rst_n`` falls after the ``clk_enc`` side has taken the request, the access is done exactly
  once (a write lands), and ``cfg_ack`` is not seen for it.
* If ``enc_rst_n`` falls during an access, the reset clears whatever a write had already changed, and
  the access is served again after the reset if software still holds ``cfg_req`` and has not seen its
  ``cfg_ack``. An acknowledge that was already crossing to ``clk_cfg`` when the reset fell can still
  rise in the first 15 ns of the reset. A read acknowledged so returns the value read before the reset,
  since the read data register is cleared only by the ``clk_cfg`` reset.
* Software repeats any access whose ``cfg_ack`` it did not see.
* An access that starts in the first cycle after a reset ends is served normally.

Where requests meet
-------------------

================================================ =========================================================
Requests                                         Outcome
================================================ =========================================================
table commit while a frame is being coded        not possible, since a commit needs ENABLE 0 and IDLE 1,
                                                 and ENABLE is looked at only at a frame's first beat;
                                                 a commit at any other time is dropped with TABLE_WRITE
table commit while the lanes are off or coming   dropped, TABLE_WRITE set
up
luma staging write at any time                   always stored, and never sets an error
two luma writes before a chroma write            the second overwrites the first
hardware sets an ERROR flag in the cycle that    the flag stays set
software clears it
hardware clears TABLES_VALID in the cycle that   the clear wins, since the lanes' tables are gone
software writes it to 1
STATUS or FRAMES read in the cycle that they     either the old or the new value, the order is free
change
CTRL.ENABLE cleared during a frame               the frame finishes, and the next frame waits
CTRL.LANE_POWER cleared during a frame           the frame finishes, then power-down starts once the
                                                 encoder is idle
CTRL.LANE_POWER set again before power-down      nothing happens, the lanes stay on
has started
CTRL.LANE_POWER changed during a sequence        the sequence runs to its end, then the new level acts
``enc_pwr_good`` falls during a frame            clamps set on the third ``clk_enc`` edge after
                                                 ``enc_pwr_good`` falls, power-down follows, the frame's
                                                 output is not specified, and ERROR.PWR_LOST is set.
                                                 After the power-up the rest of the frame is taken and
                                                 dropped
register access during either reset              held, served after both resets end unless its
                                                 ``cfg_ack`` rose before a ``clk_enc`` reset
================================================ =========================================================

Lane partition
--------------

``jenc_lane`` is hardened once and placed four times. Every lane input is registered at the lane's edge
and every output leaves from a flop. Every lane output passes a clamp in the top, and every signal
crossing the top passes the lane boundary's register and one repeater register, so a lane output
reaches the top's units two cycles after the lane pin. The lane's inputs pass one forward register in
the boundary.

=================== ===== ====== =====================================================================================
Port                Dir   Width  Description
=================== ===== ====== =====================================================================================
``clk_enc``         in    1      lane clock, from its root clock gate in the top
``rst_n``           in    1      synchronous, active low, from the power control
``coef_valid``      in    1      a beat this cycle (no handshake, credit flow control)
``coef_data``       in    64     as ``s_axis_tdata``
``coef_user``       in    3      bit 0 frame end, bits 2:1 component
``coef_last``       in    1      last beat of the interval
``coef_ready``      out   1      registered credit, 1 while at least 16 of the 128 buffer entries are free
``tbl_we``          in    1      one-cycle table write
``tbl_addr``        in    9      0 to 255 AC entry by RUN/SIZE, 256 + c DC entry of category c (0 to 12)
``tbl_wdata``       in    64     bits 31:0 luma entry, bits 63:32 chroma entry
``rd_req``          in    1      read one 8-byte chunk
``rd_addr``         in    9      chunk index in the oldest completed interval not yet released
``rd_data``         out   64     registered, valid exactly 3 cycles after ``rd_req`` at the pin, 0 in every other
                                 cycle
``ivl_release``     in    1      one-cycle pulse, frees the oldest completed interval's bank
``ivl_done``        out   1      one-cycle event, registered: an interval is complete in its bank
``ivl_bytes``       out   12     with ``ivl_done``, the interval's byte count (padded, not stuffed)
``ivl_last``        out   1      with ``ivl_done``, the interval ended a frame
``lane_idle``       out   1      registered, see below
``lane_error``      out   1      one-cycle pulse for each symbol coded with a length-0 entry
``scan_en``         in    1      scan shift enable
``test_mode``       in    1      test mode
``scan_in``         in    5      scan chain inputs (unused in the RTL)
``scan_out``        out   5      scan chain outputs (0 in the RTL, stitched by the flow)
=================== ===== ====== =====================================================================================

Beats and intervals
~~~~~~~~~~~~~~~~~~~

The lane takes a beat in every cycle with ``coef_valid`` at 1. An interval is every beat after the
previous ``coef_last`` up to and including the next one, always whole blocks of 16 beats, and at most
six blocks. ``coef_user[0]`` is 1 only on a ``coef_last`` beat whose frame ended there. The
distributor sends a beat only while it holds credit for the lane, and 16 free entries cover every beat
that can still be on its way when ``coef_ready`` falls, since at most 7 beats reach the lane pin after
``coef_ready`` falls there.

The lane starts coding an interval only when a bank is free, so its packer never stalls inside an
interval. After the interval's last word is written, ``ivl_done`` pulses for one cycle with
``ivl_bytes`` and ``ivl_last``. Byte i of the interval is in chunk i/8 at bits 8(i mod 8)+7 to
8(i mod 8). A lane holds at most two completed intervals, one per bank, and the merger queues up to two
events a lane.

Reads and releases
~~~~~~~~~~~~~~~~~~

A read with ``rd_req`` at the pin in cycle c returns its chunk on ``rd_data`` in cycle c+3, and
``rd_data`` is 0 in every cycle that returns nothing. The four lanes' ``rd_data`` are ORed in the top,
so the merger has one read data input. ``rd_addr`` is one bus to all four lanes, and ``rd_req`` and
``ivl_release`` are per lane. The merger sees the data 7 cycles after its request register.

``ivl_release`` frees the oldest completed interval's bank. Reads after the release, in pin order,
address the next completed interval. A read in the same cycle as a release still reads the interval
being released. A read or release while the lane has no completed interval is not allowed.

``ivl_release`` passes the same registers as ``rd_req``, so a release never overtakes an earlier read.

Tables and errors
~~~~~~~~~~~~~~~~~

A table write takes effect for the symbols coded after it. The top sends table writes only while every
lane is idle. ``lane_error`` pulses once for every symbol that used an entry of length 0, and the OR of
the four lanes' pulses sets ERROR.CODE_LENGTH.

Idle and clocking
~~~~~~~~~~~~~~~~~

``lane_idle`` is 1 when the input buffer is empty, nothing is staged or being coded, the packer is
flushed, no completed interval is waiting for release, no read is in flight and no table write is in
flight. It falls in the cycle after any beat, table write or read reaches the pin. The lane's root
clock gate in the top stays open while the lane is not idle and for 15 cycles after anything is sent
toward the lane, so the lane never misses an input and its ``lane_idle`` is always current when the
gate closes. The gate is forced closed while the lanes are off, and ``test_mode`` opens it.

``rst_n`` is synchronous, and the power control holds it with the lane clock running at every
power-up and power-down.
