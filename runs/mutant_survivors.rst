Surviving mutants of both levels
================================

Sign-off's mutant check draws 30 mutants over all modules and 20 more in control logic at each level, and
runs the whole bench on each. Before this work the top caught 27 of 30 and 17 of 20, and the lane 26 of 30
and 20 of 20. That left ten survivors, six at the top and four in the lane, none of which shows at the
ports. Each one got either a rule checker bound inside the RTL that stops it, or a proof that it changes
no output. Lane 2 was open until release 2.0.1, which adds its proof (section Lane 2).

Every mutant is written as a patch of the RTL in ``proofs/mutants``, in the form that sign-off's
``mutants.csv`` describes. The two top mutants that sit in lane 1 alone (18 and 107) get a parameter that
only ``u_lane1`` sets, so the other three lanes stay as they are. Patches are applied to a copy of
``rtl/``, never to ``rtl/`` itself.

Results
-------

=========  ==========================================================  ==========================================
Mutant     Change                                                      Settled by
=========  ==========================================================  ==========================================
top 4      bit 4 of the stuffer's count stuck at 0 after the seventh   proved equal, merger level (equivalence
           flag                                                        checker)
top 13     merger gate hold with bit 1 of its count inverted, so the   killed by ``closed_when_quiet``, 11 of 11
           gate opens two cycles in three for ever                     runs
top 18     lane 1's coder idle from the packer alone                   killed by ``idle_only_when_every_unit_is``,
                                                                       11 of 11 runs
top 102    merger gate hold that never counts down                     killed by ``closed_when_quiet``, 11 of 11
                                                                       runs
top 104    STATUS.IDLE without the term for the far lane bus           proved equal, top level (Yosys)
top 107    lane 1's read request register without its reset            proved equal under the reset rule, lane
                                                                       level (Yosys); the rule holds in every run
lane 2     bit 24 of the scanner's pending mask toggling while the     proved to change no lane output, from any
           scanner is idle                                             common start (Yosys and ABC's pdr, three
                                                                       parts)
lane 4     packer idle while its spill word is still to be written     killed by ``nothing_left_when_idle``, 2 of
                                                                       11 runs
lane 5     input buffer written in every cycle                         proved harmless under the credit rule
                                                                       (ABC), by a property, not an equivalence
lane 26    ``lane_idle`` one cycle late after a beat                   killed by ``idle_falls_after_transfer``,
                                                                       11 of 11 runs
=========  ==========================================================  ==========================================

Rule checkers
-------------

``tb/jenc_rules.sv`` binds four checkers into the RTL, and the testbench's README gives their rules and
where each comes from. ``make -f proofs/proofs.mk mutant-benches`` runs all eleven bench runs through the
simulator on a patched copy for each mutant. The frozen RTL passes all eleven with the checkers bound in
(``make -f proofs/proofs.mk rule-bench``, 10.6 s for the eleven runs), and so it does in Verilator built as
sign-off builds the bench (3.5 s). Verilator also stops mutant 102 in ``workload`` at the gate checker. The
other mutants were run in the simulator only.

The packer checker can fire only in a cycle where the spill word is the packer's only work, and only
``workload`` and ``backpressure`` reach such a cycle. The checker for reads in reset has
no sign-off mutant of its own. A probe that keeps ``rd_req`` at the lane pin high during the lane reset
(``probe_read_in_reset``) fails it in all eleven runs.

These kills stay outside sign-off. Its design check fails as soon as a ``bind`` is in a bench list::

    FAIL  design       13 of 14 items passed, 37 s
            fail bench/inside: 4 places where the bench reaches inside the design: tb/jenc_rules.sv:25 bind
            jenc_lane, tb/jenc_rules.sv:51 bind jenc_coder, tb/jenc_rules.sv:75 bind jenc_packer,
            tb/jenc_rules.sv:111 bind jenc_gate_hold

so ``designs/jenc.json`` and ``designs/jenc_lane.json`` keep their bench lists as they were. To see what
the mutant check would make of the checkers, it was run once more on an exported tree whose bench lists held
them. The top draw still caught 27 of 30 and 17 of 20, because sign-off simulates the top as one flat
netlist, where a checker bound to an inner module has nothing to bind to. The lane draw caught 27 of 30,
with mutant 26 stopped in ``test=frames`` by the lane pin checker, the one checker written on ports alone.

Proofs
------

**Top 4.** The stuffer adds the eight stuff flags to the piece's byte count one by one, and the mutant
loses bit 4 of the sum after the seventh flag. The merger never hands the stuffer a piece of more than 8
bytes (every slot count is 0, 8 or a tail count of 1 to 8, and a marker is 2), so that sum is at most 15.
The equivalence checker proved the frozen merger equal to the mutant's netlist, and the mutant's RTL
equal to the same netlist, both from a reset, with the FIFO SRAMs compared at their pins.

**Top 104.** The term ``~(|far_valid)`` in STATUS.IDLE is redundant. The far bus feeds the boundaries of
lanes 2 and 3 as their ``coef_valid``, and each boundary's ``busy`` output, which STATUS.IDLE already takes,
holds that input. The equivalence checker did not decide the top with its lanes as boxes within its budget
(exit 2 after 1,244 s, with both clocks). Yosys read both RTLs with the lanes, the FIFO SRAMs and the clock
gate cells as boxes, matched them by name and proved all 10,851 points equal, each over its own cone (``make
-f proofs/proofs.mk top104-equiv``, 12 s). Because every register is matched, this shows that the designs
stay equal from any equal state. The same flow on mutant 13 leaves the gate hold's count unproven.

**Top 107.** Without its reset, the lane's read request register takes the ``rd_req`` pin during the lane
reset. A read at the pin in a reset cycle then reaches a bank's enable in the next cycle, and one in the
last reset cycle starts a read after the reset. The equivalence checker finds exactly that on the bare lane
(bank 0's enable pin, with ``rd_req`` at 1 while ``rst_n`` is 0). With reads and releases held off during
the reset by a wrapper (``proofs/wrappers``), the checker did not decide within 900 s. Yosys proved the
wrapped lanes equal in all 9,175 points (``make -f proofs/proofs.mk lane107-equiv``), and leaves two points
unproven without the wrapper. The bench checks the wrapper's rule on the real top, in every reset cycle of
every lane and every run.

**Lane 5.** Writing the input buffer without a beat puts a stray word into the entry at the write pointer.
That entry is free as long as the buffer is not full, the next beat overwrites it whole (the write mask is
all ones), and reads are issued only for stored entries. ABC's ``pdr`` proves that the buffer never holds
more than 127 beats, and that the free entries start at the write pointer, while its source keeps the credit
rule as the lane boundary checks it (at most 6 beats after ``coef_ready`` falls). The same model with 20
late beats fails at frame 201 (``make -f proofs/proofs.mk inbuf-credit``). This is a property of the frozen
RTL and an argument on top of it, not an equivalence proof, because the rule on the source is an assumption
that the equivalence checker cannot take. At the lane's pins the checker reports the write enable as
different, as it is.

Lane 2
------

The mutant turns bit 24 of the scanner's mask of pending coefficients in every cycle in which the scanner
is neither busy nor starting a block. A start loads the whole mask, so the bit differs only while the
scanner is idle. While idle, it reaches registers that load in every cycle (the issue, fetch and symbol
stages, the Huffman lookup's size, lookup and entry stages, the packer's alignment and placement) and the
AC table's address pins, each time with its stage's valid bit at 0. The equivalence checker reports the
difference at those address pins (``tools/mutant_proofs/README.rst``), where it compares the memory as a
box. The proof instead compares each memory only at the pins that its model (``rtl/macros``) acts on: chip
enable, write enable and address while enabled, and write data while writing (the register file alike).
The memory's read data is then an input that both sides share. Given equal pins, the two memories hold
the same words and give the same read data, so this stands in for them soundly.

A miter of the whole lane from a zero start was left undecided by ABC's ``dprove`` after 582 s (8,158
latches), since the data that differ while idle keep register correspondence from matching the
stages after them. The proof therefore cuts the lane in three parts, each a miter of two sides that
Yosys builds and ABC's ``pdr`` decides (``proofs/lane02/prove.py``, ``make -f proofs/proofs.mk
lane02-proof``):

=======  ==================================================================  =======  ==========  =======
Part     Claim                                                               Latches  Invariant   pdr
                                                                                      (clauses)
=======  ==================================================================  =======  ==========  =======
scanner  frozen against mutant scanner; the stager's offer and                   438         538   10.0 s
         ``bank_available`` are shared inputs, and the fetch reads a table
         that an input offers afresh in every cycle: the control outputs
         (``head_release``, ``bank_claim``, ``sym_valid``,
         ``scanner_idle``) are always equal, the symbol data wherever
         ``sym_valid`` is 1
lane     the frozen lane with stager and scanner cut out, their outputs        2,678       2,213   54.5 s
         shared, against itself with the symbol data free wherever
         ``sym_valid`` is 0: every lane output, every memory pin as above,
         and every input of the stager and the scanner are equal
stager   two frozen stagers on the same inputs, each fetching at an address    5,040       5,040  221.1 s
         of its own: all their other outputs are equal, and equal addresses
         read equal coefficients
=======  ==================================================================  =======  ==========  =======

Each part starts from any common start: ``proofs/lane02/common_start.py`` gives every register of one side
and its namesake on the other one shared free value in the first cycle, instead of the zero start that the
AIGER file holds. Undefined values, such as a read past the end of the input buffer's three-word queue, read
as zero on both sides; without that, two copies of the same lane differed from such a start. Every
invariant that ``pdr`` found passed its own check.

Together the parts cover the lane. By induction over cycles: the stager's inputs are equal (part lane), so
its outputs are equal and equal fetch addresses read equal coefficients (part stager); the scanner's inputs
are then equal and its fetch reads a table, so its outputs meet the scanner part's claim; that claim is what
the lane part assumes of the scanner, so every lane output is equal. No combinational path runs round the
cuts: ``head_release``, ``fetch_pos`` and ``bank_available`` come from registers.

Each part was seen to find a fault, on the same commit:

==============================================================================  ======================
Fault                                                                           Found
==============================================================================  ======================
scanner: bit 24 also turned while the scanner is busy                           frame 1
scanner: a register renamed on one side, so that it starts free of its partner  frame 0
lane: the cut scanner gives other symbol data where ``sym_valid`` is 1          frame 1
stager: coefficients compared also where the fetch addresses differ             frame 0
==============================================================================  ======================

The renamed register shows that ``common_start.py`` gives a register without a namesake a start of its own:
from the zero start the same miter is proved. The memory models' behaviour at their pins is read from
``rtl/macros``, not proved. The figures come from ``make -f proofs/proofs.mk lane02-proof`` in a fresh clone
of commit ``2b32569``, which ended with exit 0 after 581 s on four cores.

What is left
------------

Lane 4 is killed by the packer checker, but the equivalence checker did not decide whether it reaches
any lane output (exit 2 after 1,405 s). A property proof that the spill word always meets a claimed
bank, with ABC's ``pdr`` on the lane with its macros cut, had not ended after 23 minutes and was
stopped. With lane 2's parts, and the mutant's packer on the gate side, the lane miter with stager and
scanner cut out fails: in frame 1 from any common start, and in frame 15 from the zero start. With the
scanner in place and only the stager cut out, ``pdr`` and ``dprove`` find a difference in frame 16 and 15
from the zero start. The stager's outputs are free in those miters, so the traces need not arise in the
lane. A bounded search of the whole lane miter (stager and scanner in place, memories at their pins) from
the zero start found no difference in 29 frames, in 1,200 s of ABC's ``bmc3``; filling one block takes
16 beats. So lane 4 stays undecided. These runs used one-off scripts beside ``proofs/lane02``, not kept in
the repository.

Nothing here changes sign-off's own figures, since the bench lists are unchanged:

=====================  ======================  ==========================  ======================
Draw                   Before (``03a5c91``)    Checkers in the bench       Committed bench lists
                                               lists (trial, not kept)
=====================  ======================  ==========================  ======================
top, all               27 of 30, 90.0%         27 of 30, 90.0%             27 of 30, 90.0%
top, control           17 of 20, 85.0%         17 of 20, 85.0%             17 of 20, 85.0%
lane, all              26 of 30, 86.7%         27 of 30, 90.0%             26 of 30, 86.7%
lane, control          20 of 20, 100%          20 of 20, 100%              20 of 20, 100%
=====================  ======================  ==========================  ======================

The before runs were ``signoff run signoff/jenc.toml --only bench,mutants --out
/var/cache/jenc/c4/mut_top_before -j 4`` and the same for ``signoff/jenc_lane.toml`` with
``mut_lane_before``. The trial runs used ``--out /var/cache/jenc/c4/mut_top`` and ``mut_lane`` in the
exported tree. The committed bench lists are those of ``03a5c91``, so the before runs give their figures.

Release 3.2
-----------

The repairs of release 3.2 change the top's RTL and add four bench runs, so sign-off draws the top's mutants
anew. ``signoff run signoff/jenc.toml --only lock,design,bench,coverage,mutants`` on the repaired RTL reads 26 of
30 (86.7%) over all modules and 18 of 20 (90%) in control logic, against bars of 85% and 70%. The survivors of
all modules are 4 (the stuffer's count bit, as before), 14 (the merger's gate hold with bit 1 inverted, drawn as
13 before), 18 (lane 1's coder idle, as before) and 19, new. Those of control logic are 102 and 104, as before.
Mutant 107 is now set aside by sign-off's rule and drawn again. The lane's RTL and draws are unchanged.

Mutant 19 holds ``~ack_q`` at 1 in ``cfg_start``. The new flag ``ack_seen`` blocks a new start after
``cfg_ack`` until ``cfg_req`` falls, and in the normal handshake ``ack_at_cfg`` stays at 1 for two more
``clk_cfg`` edges after ``ack_q`` rises, by which time ``ack_seen`` is set. ``make -f proofs/proofs.mk
top19-proof`` builds a miter of the register port against the mutant, each side with the top's enc reset
synchronizer in front, with both clocks free-running apart from at least one ``clk_enc`` edge between two
``clk_cfg`` edges, every synchronizer's first stage free to settle late by one step, every reset held for at
least 9 ``clk_cfg`` edges (the specification's 50 ns is 10), and every other input free. ABC's ``pdr`` proves
that the two never differ, and fails on two variants as it must:

::

    Property proved.  Time =    23.52 sec                                       (mutant)
    Output 0 of miter "build/proofs/top19/broken" was asserted in frame 152.     (ack_seen also removed)
    Output 0 of miter "build/proofs/top19/short" was asserted in frame 104.      (resets of one edge)

With resets of 1 to 6 ``clk_cfg`` edges the mutant does change an access, so no bench run that keeps the
specification's reset length can stop it. The proof also rests on ``clk_enc`` being at least as fast as
``clk_cfg`` and starts from the state that both resets leave. The invariant that ``ack_q``, ``cfg_req`` and
none of the other terms of ``cfg_start`` never meet is false on the RTL during an enc reset, so the proof
compares outputs instead.

``make -f proofs/proofs.mk mutant-benches`` gives every expected verdict on the repaired RTL, with
``top19_ack_q`` among the mutants that must pass every run. ``make -f proofs/proofs.mk mutant-proofs`` passes
every step up to top 4's, which ends INCONCLUSIVE as in release 3.1 (exit 2 after 890 s in all).
