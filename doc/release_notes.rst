Release notes
=============

Release 1.0
-----------

Release 1.0 of Hallingdal-JENC is commit ``8b393ec``. Every built file of the release comes from that commit:
both layouts, their views and the hand-off folder. The commits after it add the run records, these notes and
the README's figures, and change no file that the build reads.

Status
~~~~~~

Both levels end their whole sign-off runs in SIGNOFF PASS. The design is not signed off in full while one row of
``signoff/pending`` stands: the lane's routed utilization (below). ``signoff run --release``, whose release bars
allow nothing open, passes on both levels. The sign-off command does not judge the utilization row, so that
verdict does not cover it.

Release run
~~~~~~~~~~~

One ``make signoff`` ran in a fresh clone of ``8b393ec`` with an empty ``build/``: both levels from the committed
files to GDS, the sign-off command on each, every own check, the routed floorplan checks and the four-state
simulations. It took 4,387 s (73 minutes) of wall time and ended with exit 0. ``make handoff`` then ran in a
second fresh clone of the same commit and took 333 s. After the ``make signoff``, ``signoff run --release`` ran
on each level in the same build. The run record "Release 1.0: clean-checkout sign-off, release runs and hand-off"
gives their output.

================================== ======================================== ========================================
Item                               ``jenc_lane``                            ``jenc``
================================== ======================================== ========================================
sign-off verdict                   SIGNOFF PASS, 29 checks                  SIGNOFF PASS, 30 checks
``signoff run --release``          SIGNOFF PASS, 29 checks, 476 s           SIGNOFF PASS, 30 checks, 1,615 s
setup slack, SS, every mode        +67.3 ps                                 +21.7 ps
hold slack, FF, every mode         +15.0 ps                                 +14.4 ps
clock slew at TT                   28.4 ps (at most 60)                     37.8 ps (at most 60)
port register skew at SS           21.8 ps (at most 50)                     49.0 ps (at most 50), clamp enable
                                                                            register
static IR drop                     VDD 0.551%, VSS 0.544% (at most 0.6%)    VDD_AON 0.59%, VDD_ENC 1.32%, VSS 1.59%
                                                                            (at most 1.8%)
power, workload at TT              28.3 mW                                  131.0 mW
routing, DRC, LVS                  0 opens, 0 violations, 0 shorts          0 opens, 0 violations, 0 shorts
coverage, lines and branches       100%, 100%                               99.1%, 99.1%
mutants, all and control           86.7%, 100%                              90%, 85%
cells synthesized, routed          10,586; 14,983                           10,162; 20,068 (80,000 flat)
================================== ======================================== ========================================

Own checks in the same run:

==================================== ============================================ ========================
Check                                Result                                       Target
==================================== ============================================ ========================
flat timing across the hierarchy     pass: register to register setup +34.0 ps    slack at least 0
                                     (SS), hold +14.4 ps (FF)
SLVT share, counted flat             0.51% (410 of 80,000 instances)              at most 25%
idle standard-cell power             6.05% of full load                           at most 15%
lane read latency                    7 cycles                                     at most 7
scan chains                          24, of at most 929 flops; 26 lockup latches  about 1,000 flops
                                     at 26 clock changes
channels between macros at the top   13 of 13, widest 9.98 um                     at most 10 um
lane utilization, routed             47.25%, listed in ``signoff/pending``        53% within 2 points
power sequence and reset, four-state pass, pass                                   no unknown state
==================================== ============================================ ========================

Hand-off
~~~~~~~~

``make handoff`` writes ``build/handoff/`` with a manifest of sizes and SHA-256 sums: the merged top GDS and the
lane GDS, the LEF of both levels, their Liberty models at SS, TT and FF, both final netlists, both SPEF, the
top's SDC of ``func``, ``lanes_off`` and ``shift`` written out flat, the UPF, the bump file and the full-load IR
maps of VDD_ENC, VDD_AON and VSS at both levels. The integration notes, section Views, describe each file. The
top's models matched flat routed timing within the stated 5 ps at every corner: worst 2.4 ps at SS, 2.2 ps at TT and 1.5 ps at FF, 2,180 times a corner.

Open
~~~~

``signoff/pending`` holds one row:

* ``lane_utilization``: 47.25% of the routed lane's core against 53% within 2 points. The smallest 2:1 outline
  that holds the upright 84 um coded banks has a core of 169.56 x 84.24 um, more than the cells and SRAMs need
  at 53%, and no logic is added to fill it.

The testbench keeps no pending list. Its README and the run record "Surviving mutants of both levels" list what
is still open there:

* Lane mutant 2 (bit 24 of the scanner's mask of pending coefficients toggling while the scanner is idle)
  survives every bench run and has no proof. Sign-off's lane score includes it.
* Lane mutant 4 is stopped by a rule checker in 2 of 11 bench runs, but whether it reaches a lane output is not
  decided.
* Sign-off's design check refuses a bench that binds checkers into the design, so sign-off's own mutant figures
  stay at 26 of 30 (lane) and 27 of 30 (top), and the checkers' kills show only in ``make mutant-benches``.

Estimates and what was not checked:

* The SRAMs are the kit's abstract stand-ins with typical-only timing and no layout, so every path, power and
  drop figure that touches them is an estimate, and DRC and LVS see them as their LEF pins only.
* The kit has no LVS deck: sign-off traced the GDS's metal and vias to the cells' pins and extracted no device.
* The kit has no antenna rules, so no antenna check ran.
* Power comes from a zero-delay simulation of the workload, so glitch power is left out.
