Design review
=============

The plan was reviewed before any design work, from the requirements and the plan alone, by working
concrete cases through it. Every finding below was checked against the plan and fixed there, and no
requirement was eased. The architecture changes that followed were reviewed in the same way, and
their cases are in the second table. The specification and the interface specification already hold
every fix.

The last column names the testbench run (``+test=NAME``) or the check that covers the finding.

First review
------------

.. list-table::
   :header-rows: 1

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With one staging block a dense block costs 16 + 64 cycles, so four lanes take 1,536 coefficients in 480
       cycles, 3.2 a cycle against the 3.96 needed
     - serious
     - ``STAGE_BLOCKS`` is 2 or 3 only, and the value nearer 24,000 instances is kept
     - ``+test=workload`` (``FIGURE coeff_per_kcycle``), and the trial synthesis record of the lane at 2 and 3
       in ``runs/``
   * - R2
     - The table SRAM has no write mask, so writing a 32-bit luma half zeroes the chroma half of the same
       entry
     - serious
     - Each entry is staged as two 32-bit halves and written to the lanes as one 64-bit word, luma half first
     - ``+test=tables`` (second table set loaded entry by entry, luma and chroma blocks against the model)
   * - R3
     - -2048 at AC, and DC steps of +4095 or -4095, need category 12. With a 16-bit code that is a 28-bit
       symbol and a 13th DC category
     - serious
     - 28-bit append path in the packer, and 13 DC categories
     - ``+test=edge`` (16-bit codes for DC 11 and 12 and AC sizes 10 to 12, a 1,344-byte interval)
   * - R4
     - After power-up the idle lanes' root gates close, so table writes, reads after the frame end and the
       synchronous lane reset never get a clock edge
     - serious
     - The gate stays open while the lane is busy, while anything sent to it is on its way, while its reset is
       asserted and in ``test_mode``
     - ``+test=power`` (power-down, power-up and table reload after idle), ``+test=reset_enc``, the
       four-state power-sequence simulation with unknown lane outputs while off
       (``signoff/run_four_state.py``), and the idle power check on the layout's netlists
       (``make check-idle-power``)
   * - R5
     - The clamp enable is a scan flop. When shift data sets it, every lane ``scan_out`` reaches the top as 0
       and every lane chain fails
     - serious
     - The clamp acts only while ``test_mode`` is 0, and ``shift`` sets it by case analysis
     - scan shift simulation through every chain on the layout's netlists, started with the clamps set
       (``make check-scan-shift``)
   * - R6
     - With toggle handshakes, ``enc_rst_n`` alone raises ``cfg_ack`` for a write never done, and
       ``cfg_rst_n`` alone makes the enc side write 0 to address 0
     - serious
     - Four-phase level handshake, each reset passed to the other side, ``cfg_ack`` 0 during either reset, 50
       ns minimum reset
     - ``+test=reset_enc``, ``+test=reset_cfg``, ``+test=reset_min``
   * - R7
     - A FIFO that writes two words at a time holds a frame's odd last word until a partner arrives, which may
       be never
     - serious
     - Word pointers, bank by address parity, single words written and read when no partner follows
     - ``+test=frames`` (odd and even word counts, back to back and then idle, with a bound on the last word)
   * - R8
     - The FIFO's 64-bit words hold no ``tlast`` or ``tkeep``, so a 3-byte last word followed at once by the
       next frame looks like 8 bytes
     - serious
     - A flop queue of frame-end word addresses and byte counts beside the FIFO, and the merger stalls while
       it is full
     - ``+test=frames`` (back-to-back frames with last words of 1 to 8 bytes, with and without a stalling
       sink)
   * - R9
     - EOB after every block gives 65 symbols when coefficient 63 is nonzero, which a decoder reads as the
       next block's DC
     - minor
     - EOB only when coefficient 63 is zero
     - ``+test=edge`` (coefficient 63 nonzero, and 62 nonzero with 63 zero), and the model's self-test
   * - R10
     - The FIFO banks and merger in the north-east corner had no VDD_AON straps. Feeding 4 mW from the strip
       drops about 85 mV against 1.8%
     - serious
     - The top's VDD_AON area is the strip and the north-east corner, with M5 to M7, a macro grid over both
       banks and bumps over the corner
     - IR drop check of sign-off on the top (VDD_AON and VSS) and the top's IR maps
       (``make check-ir-maps``)
   * - R11
     - An outline sized for 3,000 um2 of synthesized cells lands at 58 to 62% after scan, tree, hold buffers
       and repair
     - serious
     - The outline is sized from the expected routed cell area
     - ``signoff/check_floorplan.py`` (utilization) on the placed and the routed lane, with both figures in
       the runs table

Second review
-------------

.. list-table::
   :header-rows: 1

   * - No.
     - Failing case
     - Fix
     - Covered by
   * - C1
     - ``ivl_done`` was a level that stayed high for a few cycles after a release, so the merger could take
       the same interval twice
     - ``ivl_done`` is a one-cycle event with ``ivl_bytes`` and ``ivl_last``, the merger queues two events a
       lane, and ``ivl_release`` passes the same registers as ``rd_req``
     - ``+test=workload`` and ``+test=sparse`` (every interval compared once against the model), and the
       lane's read and release assertions
   * - C2
     - The lane's root gate could close while an ``ivl_release`` or a beat was still on its way to the lane
     - The gate stays open from any launch toward the lane until the lane's updated ``lane_idle`` has come
       back, and is forced closed only while off
     - ``+test=power`` and ``+test=backpressure`` (gates closing between frames and under a stalling sink)
   * - C3
     - A table write could reach a lane that was still coding
     - A commit is accepted only while the encoder is disabled and idle, else it is dropped with
       ERROR.TABLE_WRITE, and disabling acts at frame boundaries
     - ``+test=framing`` (commits while enabled and inside a frame, rejected with ERROR.TABLE_WRITE)
   * - C4
     - A reset that arrives before VDD_ENC has fallen could start the lanes again
     - Power-up needs LANE_POWER at 1 and the synchronized ``enc_pwr_good`` at 1 as levels, and reset returns
       LANE_POWER to 0 with the clamps set
     - ``+test=power`` (lanes stay off after reset and across a supply cycle until LANE_POWER is set)
   * - C5
     - Coded banks turned by 90 degrees cannot be manufactured in this FinFET process
     - Macros are placed only in R0, R180, MX or MY. The banks stand upright and the lane core is at least
       84.24 um tall
     - placement check of sign-off (illegal macro) and ``signoff/check_floorplan.py`` (macro orientation)
       in CI

Closure review
--------------

A reading of the design at both levels' sign-off against the specification found these gaps. The table gives
what was done for each and what is still open.

.. list-table::
   :header-rows: 1

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The FIFO banks stood with their pin edges 19.9 um apart, against the specification's channels of at
       most 10 um, and the floorplan check measured only the gaps between lanes
     - serious
     - The banks stand back to back, each facing a channel of under 10 um (9.94 um beside lane 3, 9.98 um
       along the east edge), with the FIFO's buffers in the merger's corner below them
     - ``signoff/check_floorplan.py`` (channels), which fails on the earlier corner, in CI on the placed top
       and in ``make signoff`` on the routed top; the top's sign-off run and the run record "North-east
       corner with channels under 10 um"
   * - F2
     - The lane's utilization check passed any figure up to 53%, so an oversized outline (47.25%) passed
       while the README called the block signed off
     - serious
     - The specification states 53% within 2 points, the check fails outside that band, and a miss listed
       in ``signoff/pending`` leaves the level open rather than passed. The README's status names the open
       row
     - ``signoff/check_floorplan.py`` (utilization) on the placed lane in CI and on the routed lane in
       ``make signoff``
   * - F3
     - The specification gave only the size estimates (24,000 instances a lane, 111,000 in all), far from
       what was built
     - minor
     - The Size section gives the corrected plan with the runs behind it
     - top and lane synthesis, and the SLVT share check, which counts the routed instances flat
   * - F4
     - Ten mutants survived the benches of both levels with no test or proof that they are harmless
     - serious
     - Rule checkers bound into the RTL's instances (``tb/jenc_rules.sv``) stop top 13, 18 and 102 and lane 4
       and 26; proofs show top 4, 104 and 107 and lane 5 to change no output (lane 5 under the input
       buffer's credit rule); since release 2.0.1 a proof in three parts shows lane 2 to change no lane
       output. Sign-off's design check refuses a bench that binds into the design, so its mutant figures
       stay at 27 of 30 and 17 of 20 (top), 26 of 30 and 20 of 20 (lane)
     - ``make -f proofs/proofs.mk mutant-benches``, ``make -f proofs/proofs.mk mutant-proofs`` and the run
       record "Surviving mutants of both levels"
   * - F5
     - No ``make signoff`` had run from a clean checkout as one run
     - serious
     - One such run rebuilds both levels to GDS, runs the sign-off command on each and every own check
     - the run record "Release 1.0: clean-checkout sign-off, release runs and hand-off"
   * - F6
     - A single make from an empty build (``make signoff``, ``make handoff``, CI) ran the top's flow without
       the lane's Liberty, since the make file looked the views up when it started, before the lane was built.
       The top then had no timing into the lanes, and its reports read setup +36.3 ps with 47 SLVT cells
       against +22.0 ps with 410 when the views are read
     - serious
     - The views are named outright, and the top's floorplan stage depends on them, so make builds them first
     - the floorplan stage's input list (``build/jenc/2_1_floorplan.stamp``) names both lane Liberty files;
       the clean-checkout run rebuilt a top DEF byte-identical to the one built stage by stage

Release 2.0 review
------------------

Release 1.0 passed sign-off at both levels and missed the lane's utilization. The release 2.0 plan turned the
lane upright and rebuilt the top around it. These are the cases that plan was checked against, with what was
done for each. U6 came up in release 2.0's hand-off, and release 2.0.1 fixes it.

.. list-table::
   :header-rows: 1

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - U1
     - "2:1" was read only as a width twice the height, where the upright 84 um coded banks set the core's
       height and the routed lane came to 47.25% against 53% within 2 points
     - serious
     - The lane stands upright (80.73 x 161.46 um), its core sized for 53% from release 1.0's routed content,
       with the SRAMs in one column by the data flow and every pin edge facing a logic column. The floorplan
       check reads the lane as upright and measures the channels between its macros
     - ``signoff/check_floorplan.py`` on the routed lane in ``make signoff`` (53.03%, 4 of 4 channels under
       10 um; seen failing on a DEF with a 13.92 um channel) and the run record "The upright lane"
   * - U2
     - 249 pins at release 1.0's 0.384 um need 95.6 um, more than the upright lane's 80 um edge, and pins on
       a horizontal layer would lie along the boundary (design review R13)
     - serious
     - The pins stay on M5 at 0.288 um (six M5 tracks), 71.7 um of the edge
     - the floorplan check's pin items on the placed and routed lane, and the top's detailed route with 0
       violations
   * - U3
     - The row of upright lanes holds 7 x 3 pad sites, and release 1.0's checkerboard would give VDD_ENC 6
       bumps, the count at which an earlier die dropped 4.7% (design review R12)
     - serious
     - A bump map drawn per net before placement: three VDD_ENC bumps wholly over each lane, VSS across the
       lanes' edges, VDD_AON and VSS over the strip and corner. The grid was kept after a quick drop analysis
       on that map, and the die (396.31 x 225.72 um) follows from the map
     - the bump counts by lane in the top's bump step, ``flow/jenc/quick_ir.tcl`` before placement,
       sign-off's ir on the routed top, and the run record "Top around the upright lanes"
   * - U4
     - The clamp enable's port register skew read 49.0 ps against 50 ps, because hold buffers with +132 ps of
       hold slack at FF on the boundaries' ``ivl_bytes`` inputs took setup slack that a later clock tap needed
     - minor
     - The functional ECO removes hold buffers whose paths keep 30 ps of hold slack at FF without them, ahead
       of the clamp enable's clock tap
     - sign-off's clocks on the routed top and the run record "Hold trim on the routed top"
   * - U5
     - Global route read the cross-strip paths some 100 ps slower than the routed layout, so its repair
       over-fixed them with SLVT swaps and hold buffers
     - minor
     - Global route estimates with per-layer wire values fitted to the top's own extraction, generated and
       committed with their generator
     - ``make top-correlation`` and the run record "Global-route wire values of the top"
   * - U6
     - The top's models gave ``m_axis_tready`` a hold requirement 11.2 ps later than flat timing at SS,
       against 5 ps: the model writer took two inputs of an AO32 gate that carry one signal as switching
       together, which flat timing of the top with its lanes' netlists, and sign-off's timer, did not
     - minor
     - The views and the model check take the inputs of a gate one by one, as sign-off's timer does
       (release 2.0.1)
     - ``signoff/model_check.py`` in ``make handoff`` (every port within 3.1 ps; seen failing on release
       2.0's models at 11.7 ps) and the run record "Release 2.0.1: the top's models on sign-off's timer
       reading"

Release 2.1 review
------------------

Release 2.1 adds spare cells and decaps to both levels in release 2.0's outline. These are the cases its plan was
checked against, with what was done for each. The figures come from the release run (run record "Release 2.1:
spare cells and decaps").

.. list-table::
   :header-rows: 1

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A spare flop's clock pin is tied low through its cluster's TIELO, so the timer sees an unclocked register
       pin and the project's constrained check fails in every mode. A dont_touch on the spare flops, the usual
       way to keep repair off them, stops the clock tree builder
     - serious
     - The spares are FIRM but not dont_touch; their tie nets are dont_touch instead, since repair otherwise
       gave each spare input a tie cell of its own. The constrained check leaves out a spare flop's clock pin by
       name, and only while it sits on its own cluster's tie net. A trial on the placed lane with spares passed
       sign-off's constrained, structure, equiv and rtl checks before the mix was adopted
     - ``make lane-checks`` (58 spare clock pins left out in each mode), ``make lane-checks-fault`` (the check
       fails on a spare flop renamed out of the exclusion) and the run record's trial section
   * - S2
     - Decap cells are spacer cells like the fillers, so every ECO stage that removes fill would strip them and
       refill with plain fillers, and with decaps in every gap a legalizer finds no site for a new cell
     - serious
     - Decaps are placed LOCKED before detailed routing. Each stage that places cells frees only the decaps
       around those cells before its legalization (one micron either side and a row above and below), and no
       stage places a decap after its last route. Clock buffers and clock gates keep four free sites on their
       right from the clock tree on, so that a decap stands beside each
     - ``make check-spares-decaps``: the decap count of every stage from pre-route to final (lane 20,918 to
       20,458, top 92,866 to 92,772) and the clock cells with a decap in their row within 1 um (96.9% and 99.5%)
   * - S3
     - At the top the 20 um reach and a 2% area share cannot both hold: the logic is spread thinly over the
       strip and the FIFO corner, and the clock tree and repair put cells up to 30 um from any cell of the
       global placement
     - serious
     - The lane keeps the 2% share with full clusters that reach its logic cells and pins (29 clusters). The
       top's clusters reach every point of its rows, with a limit of 4%; the seven at the named places (each
       boundary row, the distributor, the merger and the FIFO corner) hold the full mix, and the other 87 are
       lighter, without AND2, OR2, XOR2 and the asynchronous-reset flop
     - ``make check-spares-decaps``: reach 16.6 um (lane) and 18.2 um (top) against 20 um, area share 1.61% and
       3.70% against 2% and 4%
   * - S4
     - The plan's utilization left out the taps, so its figure matched neither the floorplan check nor
       sign-off, which count cells, taps and macros over the core
     - serious
     - Utilization is counted as the checks count it, with the spares as cells and the decaps and fill left out
     - the floorplan check on the routed lane in ``make signoff``: 53.29% against release 2.0.1's 53.03%

Release 2.2 review
------------------

Release 2.2 adds ERROR.PWR_LOST to release 2.1's routed top as a metal-only change from its spare cells. These
are the cases its plan was checked against, with what was done for each. The figures come from the release run
(run record "Release 2.2: the power-loss flag as a metal-only change"). Release 3.0 folds the change into the
RTL, so T2 to T4, which concern only the metal-only change, do not arise there.

.. list-table::
   :header-rows: 1

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - The frozen power test drops power-good with the lanes on and later reads ERROR with a full mask,
       expecting only the case's own flags. With the flag it reads 0x40 more, so the bench, the netlist runs and
       the mutants would fail on the changed design
     - serious
     - The bench patch in ``eco/`` makes the power test expect PWR_LOST after its loss and clear it, and adds
       the new cases to the same run, so the bench keeps its eleven runs. The ECO's design file names the
       patched copies. Release 3.0 folds the patches: the patched bench is the locked bench itself
       (``tb/jenc_tb.sv``), and the flag is in the RTL
     - the ECO configuration's bench and gatesim checks on the patched RTL, the synthesized netlist and the
       changed top's netlist; CI runs the bench on every landing. The patched bench fails on release 2.1's RTL
       in the new cases, and the frozen bench fails on the patched RTL (0x40)
   * - T2
     - Joining the flag's flop to a ``clk_enc`` leaf routes that leaf again and moves the arrival at each of
       its sinks, with 10 ps of hold at FF and 33 of 50 ps of port skew left in release 2.1
     - risk
     - The flop takes the nearest ungated leaf of which no sink is a port register, counted widely (the
       synchronizers' first stages among them). The change reports arrival and slack at every sink before and
       after
     - the run record's leaf table: ``clknet_leaf_70_clk_enc``, eight sinks, each 1.5 to 1.8 ps later at SS,
       hold slack at worst 31.1 ps; sign-off's slack and clocks checks
   * - T3
     - The register map, register port and power control share a region about 200 um wide, and a small RVT
       spare, which cannot be resized, drives about 23 fF at the slow corner
     - risk
     - Spares are chosen for the least wire to what they join, and a spare BUF goes on any new net over 60 um
     - sign-off's electrical check: the worst spare output carries 4.4 fF against 23 fF, and no slew limit is
       reached; the longest new net spans about 37 um, so no buffer was needed
   * - T4
     - Whether the chosen leaf clocks a port register is known only on the routed database
     - risk
     - Covered by T2's choice of leaf
     - sign-off's port skew at SS: 33.3 ps, as in release 2.1

Release 3.0 review
------------------

Release 3.0 runs ``clk_enc`` at 1.1 GHz as a base-layer release (specification, section Release 3.0: the 1.1 GHz
grade). These are the cases its plan was checked against, with what was done for each. The last column names
the check that covers each finding and its result in the record runs of run record "Release 3.0: the 1.1 GHz
grade" and the own checks on the same layouts.

.. list-table::
   :header-rows: 1

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - The locked bench toggles ``clk_enc`` every half period at a 1 ps precision, so a 0.909 ns clock is
       drawn 1 ps off, while its idle and loss sweeps predict cycle numbers from the time and the period it is
       given. The error grows about 1.2 cycles a microsecond, some 24 cycles by the workload's stream start at
       19.4 us. The sparse run's idle sweep and the power run's loss sweep then fail, and with them the bench
       on the RTL, both netlists and every mutant run, at both levels
     - serious
     - The SDC and the bench run ``clk_enc`` at 0.908 ns (454 ps half period), within the 0.909 ns limit and
       within sign-off's 1% for the workload
     - the bench's eleven runs at ``+period_ns=0.908`` in both sign-off runs, and sign-off's power check,
       which runs the workload at the SDC's period.
       A probe of sign-off's bench check on the top at 0.909 ns failed 2 of 15 items: the sparse run ("lane
       idle sweep: no trial at offset 4") and the power run ("loss sweep: PWR_LOST read 11111111111111111 and
       left by the clear 11111111111111111, not one step each"). At 0.908 ns, on the folded RTL, all 15 bench
       items pass at the top and 14 at the lane (run record "Release 3.0 trial")
   * - V2
     - The lane catches 26 of 30 drawn mutants, exactly its bar. An RTL change for timing (a registered reset
       stage, say) draws mutants of its own, and one that the two-state bench cannot see, such as a stuck bit
       behind clamped lanes, takes the lane to 25 of 30, while the locked bench takes no new test
     - serious
     - An RTL change for timing is kept only if sign-off's coverage and mutant checks still pass on it with
       the locked bench. Otherwise the path is closed in another form or by threshold, sizing or skew
     - sign-off's coverage and mutants in both sign-off runs after each RTL change, with the change named in
       its commit. No RTL change for timing was needed: the flow's repair and its routed SLVT swap closed
       every class, and the folded RTL keeps 26 of 30 and 20 of 20 in the lane, 27 of 30 and 17 of 20 at the
       top
   * - V3
     - ``coef_ready`` leaves the lane from the credit path's capture register, and sign-off holds port
       registers within 5% of the period of their mean (45 ps at 0.909 ns), of which the lane used 25.3 ps in
       release 2.1. The lane's setup slack of +51.6 ps at 1.0 ns in release 2.1 leaves a gap of about 39 ps at
       0.909 ns, and useful skew on that register would spend the port skew's margin
     - risk
     - SLVT and sizing first on the credit path, and no useful skew on a port register
     - the lane's sign-off port skew and setup, each beside release 2.2's figure: 25.3 ps (25.3 in release
       2.2) and +35.2 ps at 0.908 ns (+51.6 ps at 1.0 ns). The credit path keeps 54 ps on the flow's
       extraction with no SLVT and no useful skew
   * - V4
     - The lane's routed utilization of 53.29% in release 2.1 leaves about 1.7 points (some 220 um2, 7% of its
       cell area) before 55% in its locked outline, and closing a timing gap commonly grows cell area by far
       more
     - risk
     - Upsizing only on failing classes, with utilization reported at each stage
     - the floorplan check's routed lane utilization (``signoff/check_floorplan.py`` in ``make signoff``):
       53.39% (53.29% in release 2.2), with 13 um2 more of cells, taps and SRAMs
   * - V5
     - The plan let a drop reading change the bump map and only listed the differences of the top's LEF, while
       the top must drop into the chip's floorplan unchanged
     - risk
     - The bump map stays fixed, a grid may change only where a drop reading calls for it, and the top's LEF
       keeps release 2.2's outline and pins exactly
     - the hand-off's LEF comparison of both levels with release 2.2's (``signoff/lef_compare.py``, whose test
       fails a moved, missing or added pin, a pin on another layer, a changed size and another macro name) and
       the top's bump step. The pin placer moved 248 of the top's pins at first, so the top now takes every
       pin from release 2.2's abstract, and both LEFs are byte-identical to release 2.2's. The bumps and the
       grids did not change, and the drops stay within their new shares (0.645% against 0.8% in the lane,
       0.948% against 1.6% at the top)

Release 3.1 review
------------------

Release 3.1 gives back at 1.1 GHz the power that the 1.1 GHz grade cost, in release 3.0's function, clock,
outline, pins and bumps (specification, section Release 3.1: power recovery at 1.1 GHz). These are the cases its
plan was checked against, with what was done for each. The last column names the check that covers each finding
and its result in the record runs of run record "Release 3.1: power recovery at 1.1 GHz", and the steps' runs
of run record "Release 3.1 power breakdown".

.. list-table::
   :header-rows: 1

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W1
     - The plan put each SRAM's clock through a gate beside it, and the design's rule makes every gate an
       ICGx1. An ICGx1 driving a 25 fF SRAM clock pin gives about 200 to 235 ps of slew at TT (sign-off's bar
       is 60 ps) and 315 to 385 ps at SS (the SRAM views allow 227 ps). The input buffer's two clock pins
       would put 50 fF on one gate, above the ICGx1's 46 fF, and a late SRAM clock would cost hold buffers on
       some 430 SRAM inputs a lane
     - serious
     - One gate for each SRAM clock pin, an ICGx8DC in the SRAM's wrapper opened by that port's access. The
       tree takes the gates off the clock net while it is built and hangs each beside its pin on the feed of
       the nearest register leaf, where release 3.0 had a buffer of its own
     - sign-off's clocks and electrical checks at both levels (pass). The SRAM clock pins' slew in sign-off's
       timing tables is 26 to 44 ps at TT and 41 to 67 ps at SS, where release 3.0's input buffer read clock
       had 85 and 127 ps. ``make path-classes`` reports each SRAM clock against its registers: the gated
       SRAMs are clocked 10 to 32 ps after the registers that launch their inputs (19 to 64 ps in release
       3.0), hold into them keeps 17 ps or more, with 2 hold buffers on SRAM inputs in a lane (0 in release
       3.0) and 58 at the top (35). The lane's routed utilization is 51.41% (53.39%), within its band
   * - W2
     - The plan counted 18 SRAM clock pins (53 mW) and expected the idle check's full-load figure to disagree
       with sign-off. Sign-off adds the limits' SRAM estimates to each macro (46.2 mW of the block that no
       change moves), the input buffers' separate read and write clocks make 22 pins (about 65 mW), and the
       cells alone cannot give 3.1 mW a lane
     - risk
     - The plan's figures were corrected, the SRAM clock gates came first, and the breakdown gives the fixed
       estimates a line of their own
     - run record "Release 3.1 power breakdown": ``signoff/power_breakdown.py`` adds its groups up to
       sign-off's ``power_mw`` of each level within 0.01 mW (31.1301 and 142.6594 mW on release 3.0) and fails
       where they do not (its test in CI). The idle check's 29.34 mW stands beside sign-off's 29.78 mW of
       cells
   * - W3
     - A gate on a lane's edge registers or on the top's output prefetch moves them by a gate's delay against
       the 45 ps port skew bar. If the FIFO banks' gates opened on a ``ce`` that depended on ``m_axis_tready``,
       the top's worst setup path (+37 ps) would end at a gate's enable, which sees the clock earlier
     - risk
     - Port registers keep their place in the tree, and the SRAM wrapper takes its gate enable as an input. The
       FIFO banks' gates open on their own ``ce``, which comes from registered state only
     - top sign-off's port register skew, 42.3 ps at SS (35.7 ps in release 3.0), and the lane's 17.3 ps
       (25.3); the top's output ports in ``make path-classes``. The top's worst setup path is now
       ``s_axis_tlast`` into the distributor's gate enable, and ``m_axis_tready`` keeps +147 ps at TT
   * - W4
     - Trimming the tree to 60 ps at TT can leave slow edges at SS, and slower clock edges lengthen the three
       one-cycle loops that closed at 0.908 ns
     - risk
     - The slew at SS and the loops' slack are read after each clock-tree step. A slew aim of 55 ps in the
       lane's tree saved 0.07 mW but took its SS slew from 39.4 to 52.6 ps and 4.8 ps of setup, and it was
       not kept
     - sign-off's timing tables and ``make path-classes`` on the final layouts: register clock slew 27.6 ps at
       TT and 39.4 ps at SS in the lane (28.2 and 39.0 in release 3.0), 35.9 ps at TT and 52.6 ps at SS at the top (36.1 and
       53.2). The scanner's search loop keeps +52.6 ps (+26.7), the packer's bit pointer +137.6 ps (+150.1)
       and the merger's fill pointer +144.8 ps (+151.1)
   * - W5
     - Register gating, held inputs and downsizing cut full-load cell power but leave leakage and the top's
       ungated trunk, and gates moved toward their sinks lengthen that trunk, so the idle share moves up from
       6.42% toward its 15% limit
     - risk
     - Idle power is given as a share and in mW after each step
     - ``make check-idle-power`` after each step (run record "Release 3.1 power breakdown"): 6.42% (1.88 mW)
       in release 3.0, 6.39% (1.89 mW) with the SRAM clock gates, 6.36% (1.38 mW) on the final layouts. The
       wider gates cut the top's ungated trunk too
