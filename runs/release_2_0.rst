Release 2.0: clean-checkout sign-off, release runs and hand-off
===============================================================

Release 2.0 is commit ``511cb62``: the upright lane and the top rebuilt around it (run records "The upright
lane", "Top around the upright lanes", "Global-route wire values of the top" and "Hold trim on the routed top").
The RTL, bench, clocks, modes and names are release 1.0's.

Recorded sign-off runs
----------------------

Each level's whole ``signoff run ... -j 8 --record`` ran on its final layout, one at a time, and its figures are
in ``runs/signoff.csv``:

==========  ==========================  =========  ==================================================
Level       Layout of commit            Wall time  Verdict
==========  ==========================  =========  ==================================================
jenc_lane   ``0a4acac``                 9 min      SIGNOFF PASS, 28 checks (record not applicable)
jenc        ``273ec95``                 28 min     SIGNOFF FAIL on electrical: 6 scan enable pins at up
                                                   to 336 ps against 320 ps (run record "Top around
                                                   the upright lanes")
jenc        ``dadc794``                 42 min     SIGNOFF PASS, 29 checks (record not applicable)
==========  ==========================  =========  ==================================================

Clean-checkout make signoff
---------------------------

One ``make signoff`` ran in a fresh clone of ``6345f5b`` with an empty ``build/`` (a link to a new folder). It
started at 10:51 and ended with exit 0 after 6,494 s (108 minutes). The two commits from there to ``4720505``
change only ``signoff/model_check.py``, which ``make handoff`` runs and ``make signoff`` does not, and
``signoff/pending``, which gains the model check's row. The lane's flow and views took about a minute, the top's
flow to its merged GDS about two, the lane's sign-off run about 19 minutes, the top's 75 (its drc check alone,
at ``-j 4``), and the own checks, the routed floorplan checks and both four-state simulations about 11. The run
rebuilt both layouts byte-identical to the stage-by-stage build (top DEF md5 ``7e01906a``, lane GDS
``a3190e2b``, top GDS ``5853de82``).

Excerpt of the two sign-off runs (the last lines of each, with the slowest checks)::

    PASS  mutants      2 of 2 items passed, 1145 s
    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS jenc_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  slack        54 of 54 items passed, 664 s
    PASS  clocks       24 of 24 items passed, 1078 s
    PASS  ir           3 of 3 items passed, 1469 s
    PASS  mutants      2 of 2 items passed, 3460 s
    PASS  drc          3 of 3 items passed, 4505 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS jenc: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Own checks in the same make:

===================================  ===================================================================
Check                                Result
===================================  ===================================================================
flat timing, register to register    pass: setup +63.7 ps (``lanes_off``, SS), +72.4 ps (``func``, SS),
                                     hold +14.9 ps (FF); the port paths, judged by the top's sign-off,
                                     read -6.5 ps setup (SS) and -12.3 ps hold (FF) flat
SLVT share, counted flat             0.00%, 0 of 74,933 (15,059 in each lane, 14,697 in the top)
lane read latency                    1 + 3 + 3 = 7 cycles
scan shift                           24 chains, 1,229 cycles, clamps set before the shift
idle standard-cell power             6.13% of full load (1.64 of 26.79 mW)
IR maps                              drawn in ``runs/ir/``; VDD_ENC bump to lane cell 0.71%, VSS 1.01%
floorplan, lane (routed)             FLOORPLAN PASS: 2:1 upright, 53.03%, 4 of 4 channels under 10 um
floorplan, top (routed)              FLOORPLAN PASS: 13 of 13 channels, widest 9.98 um; 14 lockup latches
                                     at 14 clock changes
power sequence, reset four-state     pass, pass
===================================  ===================================================================

The IR maps, which are drawn and not judged, read the lane's VSS at 0.74% with the busiest lane's full-load
power spread over its own cells, above the lane's 0.6% share; sign-off's ir check of the lane reads 0.573%
(VSS) and 0.559% (VDD).

Release runs
------------

``signoff run --release`` then ran on each level in the same clone and build, at ``4720505``, one at a time:

==========  =======================================  =========
Level       Verdict                                  Wall time
==========  =======================================  =========
jenc_lane   SIGNOFF PASS, 29 checks                  717 s
jenc        SIGNOFF PASS, 30 checks                  3,062 s
==========  =======================================  =========

Hand-off
--------

``make handoff`` ran in a fresh clone of ``4720505`` with an empty ``build/`` and ended with exit 0 after 646 s:
24 files and the manifest. Its model check compared 2,180 times a corner and ended open on the listed row
``model_check``::

    ss     input required early        276      11.2  m_axis_tready                clk_enc^     332.3     343.5  FAIL
    tt     input required early        276       7.3  m_axis_tready                clk_enc^     252.4     259.7  FAIL
    ff     input required early        276       5.8  m_axis_tready                clk_enc^     203.4     209.2  FAIL
    ss     output arrival late         264       3.1  scan_out[4]                  clk_enc^     812.6     815.7  pass
          listed in the pending rows as model_check
    open  model check of ss tt ff: missed and listed as pending

A ``make handoff`` of ``6345f5b`` before it, in another fresh clone, stopped at the same figures, since the
model check then had no pending list. The cause (integration notes, section Timing model of the block): the
router's timer shortens one AO32 gate on ``m_axis_tready``'s fastest path into the output FIFO's queue by 6.1 ps
for inputs that switch together wherever the lanes stand in as their models, which flat timing rules out, and
the written model's hold table lies 4.1 to 4.7 ps above the timer at its own index points. A model written from
the flat top gave the same figures, and the hold trim is not the cause: a build without it read the same.

Landing checks
--------------

``.ci/run`` on a fresh clone of ``4720505`` with an empty HOME ended ``11 passed, 1 failed`` after 19 minutes:
the lane flow's macro check refused the upright lane's SRAM gaps of 1.07 and 1.92 um, which its rule (any gap
under 5 um between two macros) took for channels the router needs::

    FAIL  macros
    [WARNING FLW-0903] u_banks.u_bank0/u_macro and u_inbuf.u_regfile/u_macro leave a channel under 5 um

No pin faces those gaps: they lie between the SRAMs' backs and their pinless ends, which the floorplan check and
the routed layout (0 router violations) confirm. The rule now refuses a gap under 5 um only where a pin edge faces
it, and was seen to fail with the input buffer turned to face the AC table (run record "Layout checks of the CI
flow on bad inputs"). ``.ci/run`` on a fresh clone of ``511cb62`` with an empty HOME then ended ``12 passed, 0
failed`` after 20.1 minutes, beside the top's release run.
