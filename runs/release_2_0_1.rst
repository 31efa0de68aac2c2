Release 2.0.1: the top's models on sign-off's timer reading
===========================================================

Release 2.0 missed one target, the hand-off's check of the top's Liberty models against flat timing:
``m_axis_tready``'s early required time (its hold requirement) read 11.2 ps (SS), 7.3 ps (TT) and 5.8 ps (FF)
later in the models than flat, against 5 ps, and stood in ``signoff/pending`` as ``model_check`` (run record
"Release 2.0: clean-checkout sign-off, release runs and hand-off"). Release 2.0.1 is commit ``6638d6f``. It
changes how the Liberty views are written and how the check times them, and no input of either layout.

Cause
-----

The router's timer by default takes the inputs of a gate that carry one signal (fan-out of one source that
meets again) as switching together, which can shorten an early arc (``tools/timer_reading.tcl`` names the
setting). The probes below all read release 2.0's routed top (``6_final.odb`` and its SPEF) at SS:

=============================================================  =====================  ========================
Session                                                        AO32 ``_13917_``,      AO33 ``_12082_``,
                                                               B2 to Y (ps)           A2 to Y (ps)
=============================================================  =====================  ========================
views session (lane models, ``views.sdc``), default            23.19                  38.42 (rise)
views session, inputs one by one                               28.86                  45.87 (rise)
flat top with the lanes' netlists, hand-off constraints,       28.86                  38.41 (rise)
default
flat, the same, inputs one by one                              28.86                  46.89 (fall)
flat in sta 3.1.0 (OpenSTA), the same netlists and SPEF        28.86                  46.89 (fall)
=============================================================  =====================  ========================

``_13917_`` lies on ``m_axis_tready``'s fastest path into the output FIFO's ``queue_last[2]``; its A1 and B2 both
come from ``m_axis_tready``, and A2 and A3 share one net. ``_12082_`` lies on ``s_axis_tuser[0]``'s fastest path
into the distributor's ``error_q[0]``. The default shortened ``_12082_`` in every session, but ``_13917_`` only
where the lanes stood in as their models, and the model writer applied it also from the flat top: a model
written from a flat session with the default gave the same 11.2 ps. Release 2.0's record took this for an
effect of the lanes' models plus a hold table 4.1 to 4.7 ps above the timer. Both parts go away once the inputs
are taken one by one, so the table offset was the same shortening, characterized at the table's index points.

The hold slack on the three paths probed, flat, against sta 3.1.0 (OpenSTA), which sign-off's timer is:

=======================================================  ===============  ===============  ===============
Path (hold, SS, hand-off constraints)                    Default          One by one       sta 3.1.0
=======================================================  ===============  ===============  ===============
``m_axis_tready`` to ``queue_valid[3]`` (via ``_13913_``)  33.19            33.25            33.30
``m_axis_tready`` to ``queue_last[2]`` (via ``_13917_``)   34.07            34.66            34.67
``s_axis_tuser[0]`` to ``error_q[0]`` (via ``_12082_``)    85.23            94.01            94.07
=======================================================  ===============  ===============  ===============

Taken one by one, the router's timer reads these within 0.1 ps of OpenSTA. Taking the inputs one by one in the
model writer alone was not enough: a model written that way, checked against flat timing with the default, read
``s_axis_tuser[0]``'s early required time 8.0 ps earlier than flat (the unsafe side), since flat timing then
shortened ``_12082_`` and the model did not. Writing the models under the hand-off constraints' port delays
changed nothing (11.2 ps again). OpenSTA's own model writer, run on the same netlist, was far off (208 ps on
``s_axis_tready``'s early arrival) and is not used. The probes were one-off timer sessions beside the build and
are not kept in the repository; the check below is.

Fix
---

``tools/timer_reading.tcl`` sets the inputs one by one. ``flow/jenc/views.tcl``, ``flow/jenc_lane/views.tcl``
and both sessions of ``signoff/model_check.tcl`` source it after their constraints, and the views' stamps take
it as an input. The layout steps keep the default; through the two gates above it reads setup slack 0.4 to 4.4
ps and hold slack 6.3 to 14.5 ps lower than inputs taken one by one.

The lane's three models come out byte-identical to release 2.0's. So do all other hand-off files but the top's
three models and the manifest.

Hand-off
--------

``make handoff`` ran in a fresh clone of ``6638d6f`` with an empty ``build/`` (``CORES=7-14``, eight threads,
beside the ``make signoff`` below) and ended with exit 0 after 436 s: 24 files and the manifest. Its model
check passed at every corner::

    ss     input required early        276       2.1  scan_in[15]                  clk_enc^     218.8     220.9  pass
    ss     output arrival late         264       3.1  scan_out[4]                  clk_enc^     812.6     815.7  pass
    tt     output arrival late         264       2.5  scan_out[9]                  clk_enc^     570.9     573.4  pass
    ff     output arrival late         264       2.9  scan_out[13]                 clk_enc^     434.2     437.1  pass
    pass  model check of ss tt ff

======  ==============  ============  ==============================  ==================================
Corner  Times compared  Over 1 ps     Worst ps                        ``m_axis_tready``, worst ps
======  ==============  ============  ==============================  ==================================
SS      2,180           387           +3.1 (``scan_out[4]``, late)    +1.0 (release 2.0: +11.2)
TT      2,180           373           +2.5 (``scan_out[9]``, late)    +0.9 (release 2.0: +7.3)
FF      2,180           577           +2.9 (``scan_out[13]``, late)   +1.1 (release 2.0: +5.8)
======  ==============  ============  ==============================  ==================================

Against release 2.0's hand-off (fresh clone of ``4720505``), every file is byte-identical but
``jenc_ss.lib``, ``jenc_tt.lib``, ``jenc_ff.lib`` and ``manifest.txt``: both GDS, both netlists, both SPEF, the
LEFs, the lane's three models, the SDC of every mode, the UPF, the bumps and the IR maps.

The check seen failing: with both sides taking the inputs one by one and no pending row, release 2.0's three
models fail it (exit 1)::

    ss     input required early        276      11.7  m_axis_tready                clk_enc^     331.8     343.5  FAIL
    ss     input required late         282      -5.2  s_axis_tuser[1]              clk_enc^    1041.1    1035.9  FAIL
    tt     input required early        276       7.7  m_axis_tready                clk_enc^     252.0     259.7  FAIL
    ff     input required early        276       5.8  m_axis_tready                clk_enc^     203.4     209.2  FAIL
    FAIL  model check of ss tt ff

Clean-checkout make signoff
---------------------------

One ``make signoff`` ran in a fresh clone of ``6638d6f`` with an empty ``build/`` (a link to a new folder),
beside the hand-off above. It started at 14:12 and ended with exit 0 after 5,456 s (91 minutes). Excerpt (the
slowest checks and the verdicts)::

    PASS  clocks       10 of 10 items passed, 777 s
    PASS  drc          3 of 3 items passed, 924 s
    PASS  mutants      2 of 2 items passed, 1006 s
    SIGNOFF PASS jenc_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  ir           3 of 3 items passed, 1171 s
    PASS  mutants      2 of 2 items passed, 2931 s
    PASS  drc          3 of 3 items passed, 3803 s
    SIGNOFF PASS jenc: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    FLOORPLAN PASS jenc_lane
    FLOORPLAN PASS jenc

Both layouts came out byte-identical to release 2.0's clean-checkout build (top DEF md5 ``7e01906a``, lane GDS
``a3190e2b``, top GDS ``5853de82``). Every figure of both sign-off reports equals release 2.0's but the RTL
simulation's wall time: setup +72.5 ps and +51.1 ps at SS, hold +15.8 ps and +11.5 ps at FF, clock slew 27.0
ps and 34.2 ps at TT, port register skew 20.0 ps and 31.3 ps, IR drop 0.573% and 0.862% (lane and top). So do
the own checks: flat timing (path files identical), SLVT 0 of 74,933, lane read latency 7 cycles, scan shift
through 24 chains in 1,229 cycles, idle power 6.13%, the floorplan checks (lane 53.03%, 4 of 4 and 13 of 13
channels) and both four-state simulations.

Release runs
------------

``signoff run --release`` then ran on each level in the same clone and build, at ``6638d6f``, one at a time:

==========  =======================================  =========
Level       Verdict                                  Wall time
==========  =======================================  =========
jenc_lane   SIGNOFF PASS, 29 checks                  598 s
jenc        SIGNOFF PASS, 30 checks                  2,157 s
==========  =======================================  =========

Landing checks
--------------

``.ci/run`` on a fresh clone of ``0d36405`` with an empty HOME ended ``12 passed, 0 failed`` after 823 s (13.7
minutes), beside the release runs below. The commits after ``6638d6f`` add the proof of lane mutant 2
(``proofs/lane02``), docs and run records, and change no input of the build.
