Release 1.0: clean-checkout sign-off, release runs and hand-off
===============================================================

Release 1.0 is commit ``8b393ec``. Every run here started from a fresh clone of that commit with an empty
``build/``, a link to a new folder under ``/var/cache``. Nothing was reused from an earlier build.

Before it
---------

A rebuild of the committed files at commit ``63b09f7`` gave a top other than the one in the run record "North-east
corner with channels under 10 um": setup +36.3 ps after the ECO with 47 SLVT cells, against +22.0 ps with 410.
The lane and the top had been built by one ``make lane-gds lane-views top-gds``, and the make file looked the
lane's Liberty views up when it started, before the lane existed. The top's flow therefore read no lane timing,
and its paths into the lanes were untimed. Every single make from an empty build had done the same: ``make
signoff``, ``make handoff`` and CI. Commit ``573e41f`` names the views outright and makes the top's floorplan
depend on them. The next rebuild gave the corner record's top again (DEF MD5 ``fbcacda0...``, ECO setup +22.0 ps,
hold +14.8 ps, 410 SLVT cells), and a whole ``signoff run signoff/jenc.toml -j 8 --record`` on it passed 29
checks in 28 minutes, whose figures commit ``c8e4167`` holds in ``runs/signoff.csv``. The lane's GDS was
byte-identical to the one its recorded run had read (MD5 ``76c6e710...``), and a whole lane run on it passed 29
checks with the recorded figures, so the lane was not recorded again.

Clean-checkout ``make signoff``
-------------------------------

``make signoff`` in a fresh clone, as one run: both levels from synthesis to GDS and views, ``signoff run`` of the
lane and of the top (``-j 4`` each), the own checks, the routed floorplan checks and both four-state simulations.
It started at 03:46 and ended with exit 0 after 4,387 s of wall time (73 minutes): the lane's flow and views
took under a minute, the top's flow to its merged GDS under 2 minutes, the lane's sign-off run 14 minutes, the
top's about 52 (its drc check alone 51, beside the other checks), and the own checks, floorplan checks and
four-state simulations 6. Times come from the build's file dates and the log. It rebuilt the same layouts as the stage-by-stage build: top DEF MD5 ``fbcacda0...``, top GDS
``35ba147f...``, lane GDS ``76c6e710...``.

The verdict lines::

    SIGNOFF PASS jenc_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS jenc: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    FLOORPLAN OPEN jenc_lane: utilization missed and listed as pending
    FLOORPLAN PASS jenc
    POWER SEQUENCE PASS
    RESET X PASS
    EXIT 0 WALL 4387 s

The top's ``record`` check compared its figures with those of commit ``c8e4167`` and passed (19 of 19).

Main figures of the two sign-off runs, from their ``report.json``:

=================================== ============================================ ============================================
Figure                              ``jenc_lane``                                ``jenc``
=================================== ============================================ ============================================
setup slack, SS (every mode)        +67.3 ps, ``test_mode`` to a clock gate's SE +21.7 ps, ``u_boundary0.ivl_done`` to a
                                                                                 merger clock gate's enable
hold slack, FF (every mode)         +15.0 ps, ``coef_data[38]`` to its register  +14.4 ps, on a scan path of the output FIFO
clock slew at TT                    28.4 ps (at most 60)                         37.8 ps (at most 60)
port register skew, SS / TT / FF    21.8 / 16.1 / 13.2 ps (at most 50)           49.0 / 35.0 / 27.2 ps, clamp enable register
                                                                                 (at most 50)
static IR drop                      VDD 0.551%, VSS 0.544% (at most 0.6%)        VDD_AON 0.588%, VDD_ENC 1.318%, VSS 1.592%
                                                                                 (at most 1.8%)
power, workload at TT               28.3 mW                                      131.0 mW (122.7 mW in lanes and FIFO banks)
routing, DRC, LVS                   0 opens, 0 violations, 0 shorts; 258 rules   0 opens, 0 violations, 0 shorts; 258 rules
                                    run, 0 violations                            run, 0 violations
coverage, lines and branches        100% and 100%                                99.1% and 99.1%
mutants, all and control            26 of 30 (86.7%), 20 of 20                   27 of 30 (90%), 17 of 20 (85%)
cells synthesized, placed           10,586; 14,979                               10,162; 20,066
utilization (sign-off's)            47.25%                                       (macros over the rows' box, not judged)
=================================== ============================================ ============================================

Own checks and routed floorplan checks, from the same make:

==================================== ==========================================================================
Check                                Result
==================================== ==========================================================================
flat timing, every mode              pass; register to register setup +34.0 ps (SS), hold +14.4 ps (FF)
SLVT share                           pass; 0.51%, 410 of 80,000 instances (lane 14,983, top 20,068)
lane read latency                    pass; 1 + 3 + 3 = 7 cycles, limit 7
scan shift                           pass; 24 chains over 1,229 cycles, clamps set before the shift
idle power                           pass; standard cells 6.05% of full load (1.68 of 27.8 mW)
IR maps                              pass; bump to lane cell on VDD_ENC 0.993%, VSS 0.708%
floorplan, routed lane               FLOORPLAN OPEN: utilization 47.25% (listed); outline 2:1, pins, macros,
                                     layers, five chains of 929 flops all pass
floorplan, routed top                FLOORPLAN PASS: 13 of 13 channels at most 10 um (widest 9.98 um), four
                                     chains of 924, 924, 924 and 921 flops, 26 lockup latches at 26 clock
                                     changes
power sequence, four-state           POWER SEQUENCE PASS
reset, four-state                    RESET X PASS
==================================== ==========================================================================

Release runs
------------

After the ``make signoff``, in the same clone and build, ``signoff run signoff/jenc_lane.toml --release -j 8
--out build/signoff/jenc_lane.release`` and then the same for ``signoff/jenc.toml`` (out folder
``jenc.release``), one at a time::

    SIGNOFF PASS jenc_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    EXIT 0 WALL 476 s
    SIGNOFF PASS jenc: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    EXIT 0 WALL 1615 s

Both reports carry ``"release": true`` and the same setup and hold slacks as the runs of the ``make signoff``.
The release bars allow nothing open among sign-off's own checks. The lane's utilization is a target of the
project's floorplan check, which the sign-off command does not judge, so the release verdicts do not cover it,
and it stays open.

Hand-off from a fresh clone
---------------------------

``make handoff`` in a second fresh clone of ``8b393ec`` with an empty ``build/`` ended with exit 0 after 333 s of
wall time. It rebuilt both levels (the same top DEF, ``fbcacda0...``), ran the idle power and IR map checks on
the flow's own views (no sign-off run in that clone: standard-cell idle power 5.99% of full load, worst drop on
VDD_ENC from bump to lane cell 0.998%), wrote the top's LEF and one Liberty model a corner, checked the models
against flat routed timing and collected 24 files with their manifest. The model check, tolerance 5.0 ps on
every time, 2,180 times a corner::

    ss     output arrival late         264       2.4  scan_out[12]                 clk_enc^     860.5     862.9  pass
    tt     output arrival late         264       2.2  scan_out[13]                 clk_enc^     607.3     609.5  pass
    ff     input required early        276       1.5  scan_in[17]                  clk_enc^     183.8     185.2  pass
    pass  model check of ss tt ff

The folder holds ``jenc.gds``, ``jenc_lane.gds``, ``jenc.lef``, ``jenc_lane.lef``, ``jenc_{ss,tt,ff}.lib``,
``jenc_lane_{ss,tt,ff}.lib``, ``jenc.v``, ``jenc_lane.v``, ``jenc.spef``, ``jenc_lane.spef``,
``jenc_{func,lanes_off,shift}.sdc``, ``jenc.upf``, ``jenc.bumps.toml``, the IR maps ``ir/jenc_{VDD_ENC,VDD_AON,
VSS}.voltage.csv`` and ``ir/jenc_lane_{VDD,VSS}.voltage.csv``, and ``manifest.txt``.

Open
----

The lane's routed utilization (47.25% against 53% within 2 points) is listed in ``signoff/pending``, and the
floorplan check of the routed lane ends ``FLOORPLAN OPEN`` on it. Lane mutant 2 survives with no test or proof
(run record "Surviving mutants of both levels").

Landing checks
--------------

``bash .ci/run`` on a fresh clone of commit ``3c6e423`` (the release's records added), with an empty ``HOME``,
ended ``12 passed, 0 failed`` after 10.5 minutes. Its placed-top floorplan step (``make top-checks``) now builds
the lane and its views before the top's floorplan, and passed in 33 s.
