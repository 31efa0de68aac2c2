Release 3.2: function repairs
=============================

Release 3.2 mends four faults of release 3.1's top in cases that the interface specification allows, writes
the hand-off views from sign-off's extraction, and holds the placed lane to a utilization band in CI.

Placed utilization
------------------

The landing checks judged the lane's utilization only on the routed layout, which CI does not build, so a
change that moved the lane out of its band would first show in ``make signoff``. The placed band comes from
the growth between the placed and the routed lane of each release with the present outline. The placed figures
of releases 2.1 and 3.0 are from ``make lane-place`` in a checkout of each release's commit (one thread), read
by the present floorplan check, and the routed ones from each release's sign-off record.

=========  ===========  ========  ========  ===========================================
Release    Commit       Placed    Routed    Growth
=========  ===========  ========  ========  ===========================================
2.0        ``0a4acac``  49.94%    53.03%    3.09 points (run record "The upright lane")
2.1        ``8b04c82``  50.31%    53.29%    2.98 points
3.0        ``2defd8f``  50.37%    53.39%    3.02 points
3.1        ``8389a32``  49.94%    51.41%    1.47 points
=========  ===========  ========  ========  ===========================================

Release 3.1's lane grows least because its wider register clock gates halved the clock tree. The band is
51% less the least growth and 55% less the most, rounded inward: 49.6 to 51.9%. Release 3.1's placed lane
passes at 49.94%, and release 1.0's placed lane (``8b393ec``, 44.47% in its wide outline) fails the item with
exit 1.

Function repairs
----------------

Each fault has a bench run that release 3.1's RTL fails and the repaired RTL passes. The four runs share the
bench's twelfth entry, ``+test=power_race,power_loss,empty_end,reset_held``, since sign-off takes at most twelve
runs of a bench. On release 3.1's RTL the eleven earlier runs pass and the new entry fails in each of its runs:

============  ==========================================================================================
Run           First failing line on release 3.1's RTL
============  ==========================================================================================
power_race    ``power race at offset 4: STATUS 0x014 with 2 beats of the frame in and its word not out``
power_loss    ``power-good loss at point 0, idle after the frame: STATUS bit 0 not 1 within 3000 ns
              (STATUS 0x00000112)``, and points 2 and 3 as well
empty_end     ``case empty word 0: got tlast 0 tkeep ff tdata d3ffd2ffd1ffd0ff, expected tlast 1``, and
              FRAMES reads 3 against 10
reset_held    ``held request for a write of 1 to 0x003, enc reset 0.0 ns after cfg_ack for 50.0 ns:
              cfg_ack rose again while cfg_req was still held``, then TABLES reads 1
============  ==========================================================================================

Power-down under a frame's first beat. The power control left ON when LANE_POWER was 0 and the encoder idle,
and the encoder counted a frame only from the cycle after its first beat, so a first beat taken in the cycle
that LANE_POWER was seen cleared powered the lanes down under its frame. The power control now takes the
encoder as idle only while ``s_axis_tready`` is also 0. The ready flop falls a cycle after LANE_POWER, so an
ordinary power-down starts one cycle later. On the repaired RTL the sweep takes the frame at offsets up to 4 and
refuses it from 5, for seeds 1 to 7.

Power-good loss. The lanes' reset on the way down drops every interval they hold, while the distributor kept
its place in the frame and the merger its interval order, so after the automatic power-up the merger waited
for an interval that no lane held. The power control now marks the 8 cycles of every power-down
(``lanes_down``), in which the merger, all but its output FIFO, is held in reset, and no read or release
leaves once power-good is lost. The reset starts on the fourth ``clk_enc`` edge after the pin falls and ends on
the twelfth, after the last event or read data that a lane sent before its clamps closed has reached the
merger. The distributor marks a frame in progress as cut, and after the power-up takes the rest of it and
drops it up to its last beat. The run drops power-good once the 100th beat is in, once the last beat is in,
at the first output word and 200 cycles after it with ``tready`` held low. After each loss STATUS.IDLE returns,
the tables reload with no TABLE_WRITE and the next frame is exact.

Empty interval on a word boundary. The stuffer sent a word as soon as it held 8 bytes, so when the last
marker of a frame completed a word, the word left before the frame's end, an item of no bytes, arrived, and
the end then found nothing to flag. A word that would leave the packing register empty now waits until the
next item is in. Throughput stays 4,000 coefficients a kilocycle and the last word's latency 50 cycles
(sign-off's bench figures).

Register port after an enc reset. The enc reset cleared the port's acknowledge and request levels, so a
request that software still held after its ``cfg_ack`` looked new, and the fields of the next access on the
pins were served. A ``clk_cfg`` flag set while ``cfg_ack`` is 1 and cleared when ``cfg_req`` falls or by the
``clk_cfg`` reset now blocks a new start. An acknowledged request held through a ``clk_cfg`` reset is still
served again, as the interface specification allows for a request held through a reset.

Open points of the repairs:

* A cut frame whose rest never comes keeps STATUS.IDLE at 0, and table commits are refused, until a
  ``clk_enc`` reset. Its remaining beats still set the framing flags.
* An error pulse that a lane sent before its clamps closed can still set ERROR.CODE_LENGTH.
* The merger's branch clock runs for about 11 cycles of every power-down.
* A word inside a frame that fills the stuffer exactly waits there until the frame's next item comes.

Hand-off views on sign-off's extraction
---------------------------------------

The models and the hand-off SPEF of release 3.1 came from the router's own extraction, which gives clock trunks
7 to 21% less capacitance than the extraction that sign-off runs (run record "Release 3.1: power recovery at
1.1 GHz", section Top hold). Both levels' models, the top's hand-off constraints and both hand-off SPEF files
now come from ``flow/common/extract.tcl`` (OpenROAD's extractor on the saved DEF, with the kit's via
resistances), and the model check times flat on the same files. Written both ways from release 3.1's layouts,
the models differ as follows (largest change of any table entry, and of the entry at the smallest slew and
load, in ps):

=========  ======  ==============  ===================  ========================================
Level      Corner  Any entry       Smallest slew, load  Where
=========  ======  ==============  ===================  ========================================
lane       SS      20.2            11.1                 ``rd_data`` clock to output, ``rd_addr`` setup
lane       TT      7.7             7.6                  ``rd_addr[6]`` setup
lane       FF      5.2             5.1                  ``rd_addr[6]`` setup
top        SS      38.0            17.4                 ``scan_out`` clock to output
top        TT      19.5            11.1                 ``cfg_rdata``, ``scan_out`` clock to output
top        FF      15.9            9.1                  ``cfg_rdata``, ``scan_out`` clock to output
=========  ======  ==============  ===================  ========================================

The mean change at the smallest slew and load is 1.0, 0.6 and 0.5 ps in the lane and 2.3, 1.9 and 1.8 ps in
the top. The lane's LEF is the same either way. The top's sign-off times the lanes through their models, so from
this release it reads the lane ports on sign-off's extraction too.

Bench in sign-off's coverage build
----------------------------------

The first run of sign-off's coverage check on the new bench failed in ``backpressure``: after the ``stall`` case
no beat was ever offered (``case sparse stalled: 0 of 1536 beats accepted``), while the plain build passed for
seeds 1 to 7. The coverage build failed for every seed, on release 3.1's RTL as well, and adding or removing
unrelated lines of the bench moved the fault between the source and the sink. The generated model showed why:
with the random generators taking their state as an ``inout`` argument, the coverage build had made
``rng_source`` and ``rng_sink`` local to each block that called them, set to 0 on every entry, so each call
started again from 0 and the random gaps froze. The generators now take their state by reference, which gives
the same sequences (``backpressure`` reads its longest input stall as 2,234 cycles in both) and keeps both as
members of the model. The coverage check then passed.

Timing of the repaired top
--------------------------

The first layout with the repairs read -65.1 ps at placement, on paths from the enc reset synchronizer through
the merger's new reset term into its clock gates, and -0.54 ps in the final report on sign-off's extraction, from
``s_axis_tlast`` through 13 cells into the distributor's branch gate enable. The repair rounds, which read the
router's extraction, had left that path. The gate needs the ready term only when no beat comes in, since it is
open whenever ``s_axis_tvalid`` is 1, so the request now takes the ready term as if no beat came in, the same
function without ``s_axis_tlast``. The next layout read, stage by stage:

==========================  =============  ============
Stage                       Setup (ps)     Hold (ps)
==========================  =============  ============
placed                      +39.4
clock tree                  +20.9          +15.0
global route                +10.0          -4.1
routed                      +17.6          +14.4
final, sign-off extraction  +27.5          +3.9
==========================  =============  ============

Sign-off read +29.9 ps of setup (``m_axis_tready`` into the output FIFO's clock gate) and +3.9 ps of hold at FF,
in ``func`` and ``shift``, from the clamp enable register into ``u_boundary1.rd_data[60]``'s scan input. That
hold margin is the thinnest of the release. The port register skew fell to 29.2 ps at SS (42.3 in release 3.1),
still set by the clamp enable register.

Runs
----

=================================================  ==========================================================
Run                                                Result
=================================================  ==========================================================
``signoff run signoff/jenc_lane.toml --record``    SIGNOFF PASS, 28 checks, 848 s, in the working build of
                                                   ``354554a``; the lane's figures are release 3.1's
``signoff run signoff/jenc.toml --record``         SIGNOFF PASS, 29 checks, 2,655 s (mutants 2,484 s), same
                                                   build
``make signoff``, fresh clone of ``0b4e26b``       exit 0 after 4,625 s: SIGNOFF PASS for ``jenc_lane`` (29
                                                   checks) and ``jenc`` (30), record check included; every
                                                   own, floorplan and four-state check passes; lane
                                                   ``final.def`` md5 ``d47c2b13``, top ``6_final.def``
                                                   ``a8ab7f1b``, as in the record runs
``make handoff``, second fresh clone               exit 0 after 913 s; models within 1.2 ps (SS), 0.9 ps
                                                   (TT) and 0.9 ps (FF) of flat timing; both LEFs
                                                   byte-identical to release 3.0's
``.ci/run``, third fresh clone, empty HOME         16 of 16 in 1,329 s, beside the clean-checkout run
``signoff run --release``, working build           lane SIGNOFF PASS, 29 checks, 937 s, and top SIGNOFF
                                                   PASS, 30 checks, 3,232 s, on the layouts above
``make -f proofs/proofs.mk mutant-benches``        every verdict as expected, ``top19_ack_q`` passing
``make -f proofs/proofs.mk mutant-proofs``         every proof holds up to top 4's, which ends INCONCLUSIVE
                                                   (exit 2 after 890 s)
=================================================  ==========================================================

From the clean-checkout run's own checks:

::

                            register to register                         all paths, ports too
    mode       corner     setup ps      hold ps    setup WNS        TNS   hold WNS        TNS
    func       SS             52.1         35.5          8.8        0.0       27.8        0.0  pass
    func       FF            354.2          3.9        191.9        0.0       -3.6       -3.6  pass
    pass  SLVT share 0.03% of 72287 instances, limit 25% (tap, fill and decap cells not counted)
    pass  lane read latency 1 + 3 + 3 = 7 cycles, limit 7
    pass  scan shift over 1229 cycles
    pass  idle standard-cell power 6.43% of full load, limit 15%
    pass  lockup latches         22 of 22 clock changes on chains have a lockup latch

The flat check's worst port path is ``scan_in[23]`` into ``u_merger.flight_slot[16]``'s scan input at FF. The
top's sign-off times the same path at +14.7 ps of hold in ``shift``, where its input delay counts from the
clock pin of ``u_boundary3.rd_data[10]``. The flat check judges registers only, so it passes. Not run in this
release: the power breakdown, since neither the lane nor the SRAM clocks changed.
