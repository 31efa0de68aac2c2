Top hand-off views and their check against flat timing
======================================================

``make handoff`` now writes the top's own views beside the lane's: a LEF abstract and a Liberty model of
``func`` at SS, TT and FF, each corner in a session of its own (``flow/jenc/views.tcl``, from
``constraints/jenc/views.sdc``, which has no driving cell). Before it collects the folder it reads every model
back with the hand-off constraints and compares every port's arrival and required times with flat timing of the
routed top and its lanes (``signoff/model_check.py``). The target moved to ``flow/handoff.mk``.

The runs used the top's layout of commit ``f9af27d`` (its GDS has the SHA-256 ``f042f28c...`` that the top's
sign-off run read) and the lane's of commit ``f51457d``. The top was being reworked in its own build folder,
so the build folders of both levels and of the own checks were copied, and make ran on the copies with
``TOP``, ``LANE``, ``CHECKS_BUILD`` and ``HANDOFF`` pointing at them, ``THREADS=4``. The content stamps did
not hold the copied stages, since each stamp names its inputs by path and the work tree's top floorplan script
had changed since that layout. So make was given ``-o`` for the top's ``6_final.odb`` and ``6_final.gds`` and
the lane's ``final.def``, ``final.gds`` and ``views.stamp``, and no stage of either flow ran. The whole target
took about a minute.

Timing models
-------------

The first comparison gave the model's delay arcs no derate, on the view that the writer had already derated
them. Output arrivals then came out 40.6 ps apart at SS, on both sides (``m_axis_tdata[22]``, early 766.8
flat against 806.6 model, late 874.9 against 834.3), which is 5% of an 820 ps path each way. The writer
keeps nominal delays on its delay arcs and derated paths in its checks, so the reading now applies the
constraints' derates to the model as to any cell, and the outputs agree within 2.0 ps.

The resets and ``enc_pwr_good`` showed at first no time at all, since they have no input delay and the report
lines without a clock were not read. Once they were read, their required times were 414.1 ps (``enc_rst_n``),
410.8 ps (``enc_pwr_good``) and 101.4 ps (``cfg_rst_n``) later in the model than flat at SS. The constraints
bound those pins with ``set_max_delay -ignore_clock_latency``, and the model's setup arc, taken against the
clock pin, holds the tree's insertion delay (-354 ps for ``enc_rst_n``). The views script now writes a second
model with ideal clocks and puts its three pins into the model. At zero clock slew the synchronizers' setup
read 15.8 ps long (``enc_pwr_good``, whose setup time is 44.9 ps flat at the routed tree's slew), so each
clock keeps the mean early slew of the tree at those synchronizers, and the three pins agree within 1.1 ps.

A model written with ``set_driving_cell`` on every input came out the same file as one without (at FF), so the
driver that sign-off's notes warn of is not counted into the arcs by this version of the writer. The views'
constraints leave it out all the same. A clock uncertainty (30 ps setup, 8 ps hold) changed only the clock
pins' minimum period, by 30 ps, and is left out too, since the chip gives its own.

====================================================================  =======  =======  =======
Model and reading                                                     SS (ps)  TT (ps)  FF (ps)
====================================================================  =======  =======  =======
no derate on the model's delay arcs                                   40.6     29.3     23.3
derates on them, asynchronous pins holding the clock tree             414.1    308.9    249.5
asynchronous pins from ideal clocks without the tree's slew           15.8     11.4     7.9
asynchronous pins from ideal clocks with the tree's slew (committed)   2.0      1.7      1.0
====================================================================  =======  =======  =======

Each figure is the largest difference over every compared time of the corner. The first row leaves out the
asynchronous pins, which were not read yet. The committed rows::

    ss     input required late         282      -0.9  enc_pwr_good                 unclocked     911.5     910.5  pass
    ss     output arrival late         264       2.0  scan_out[11]                 clk_enc^     821.9     824.0  pass
    tt     output arrival late         264       1.7  scan_out[6]                  clk_enc^     596.4     598.1  pass
    ff     input required early        276       1.0  scan_in[5]                   clk_enc^     169.7     170.7  pass
    pass  model check of ss tt ff

OpenSTA (``sta`` 3.1.0) reads all three models. On the SS constraints it gave ``m_axis_tvalid`` and
``s_axis_tvalid`` the same arrival and required times as the layout tool's reading, to 0.01 ps; the other
ports were not compared there.

The check was then run on a bad input, the SS model at the FF corner, and failed (exit 1)::

    python3 signoff/model_check.py --top $TOP --lane $LANE --sdc $HANDOFF/jenc_func.sdc \
      --scratch ... --corners ff --model ff=$TOP/jenc_ss.lib        # PNR from tools/tools.mk
    ff     input required early        276     119.9  m_axis_tready                clk_enc^     208.3     328.2  FAIL
    ff     output arrival late         264     387.5  scan_out[6]                   clk_enc^     464.0     851.4  FAIL
    FAIL  model check of ff

Hand-off constraints
--------------------

At TT and FF the flat session could not read the hand-off SDC of the earlier target: its writer had tied each
port driver to the slow corner's library (``set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120``),
which no other corner loads. ``flow/jenc/handoff_sdc.tcl`` now drops the library, so the timer takes BUFx2
from the corner's own cells, as the committed constraints do. It also reads the extracted wires before the
constraints, so that the register a budget counts from is picked on routed clock arrival. At SS the pick moved
from ``u_merger.piece_data[60]`` (410.1 to 471.1 ps) to ``u_merger.slot_data[378]`` (412.2 to 476.8 ps).
The earlier target also ran that script without the build folder, so it always read ``build/jenc``. No
hand-off SDC had a ``source`` line, and the target now fails on one. The same test on the committed
``func.sdc`` printed its three ``source`` lines and failed.

Abstract
--------

The abstract as written (5.2 MB) gave each supply its shapes and vias on every layer and closed M1 to M9
over the whole die, M9 straps included. The views script keeps the supply pins' M9 shapes only (124 for
VDD_ENC, 140 for VDD_AON, 264 for VSS) and closes M1 to M8. M8 stays closed because it carries the block's
own straps, which are no pins. The result is 67 kB, and OpenROAD reads it as one macro of 756.216 x 122.58 um
with 280 pins and 8 obstructions. Every ``s_axis_*`` pin lies on M4 at the west edge, every ``m_axis_*`` pin
on M4 at the east edge and every other signal pin on M5 at the south edge.

Hand-off folder
---------------

The IR maps are the voltage files of the own checks' IR run, copied when the layout file named in that run's
log is the hand-off's own, byte for byte. Both were. The target failed on IR maps whose log named the top's
``5_route.def`` and on a missing lane map. Where the maps are missing or older than the
layouts, make runs the idle power and IR map checks first. The folder from the runs above, with sizes in bytes:

================================  ===========  ================================  ===========
File                              Size         File                              Size
================================  ===========  ================================  ===========
``jenc.gds``                      129,748,502  ``jenc_lane.gds``                  36,784,132
``jenc.v``                         36,173,732  ``jenc_lane.v``                    11,444,131
``jenc.spef``                      42,932,209  ``jenc_lane.spef``                 16,860,972
``jenc.lef``                           67,165  ``jenc_lane.lef``                      39,305
``jenc_ss.lib``                       713,254  ``jenc_lane_ss.lib``                  601,020
``jenc_tt.lib``                       733,183  ``jenc_lane_tt.lib``                  599,539
``jenc_ff.lib``                       732,176  ``jenc_lane_ff.lib``                  621,306
``jenc_func.sdc``                     124,042  ``jenc.upf``                            2,067
``jenc_lanes_off.sdc``                124,111  ``jenc.bumps.toml``                    29,963
``jenc_shift.sdc``                    365,410  ``ir/jenc_lane_VDD.voltage.csv``   12,204,713
``ir/jenc_VDD_ENC.voltage.csv``           217  ``ir/jenc_lane_VSS.voltage.csv``   12,205,790
``ir/jenc_VDD_AON.voltage.csv``    42,380,889  ``manifest.txt``
``ir/jenc_VSS.voltage.csv``        42,387,507
================================  ===========  ================================  ===========

``ir/jenc_VDD_ENC.voltage.csv`` holds four pins, one for each lane, since VDD_ENC feeds nothing else at the
top. The lane's own map of VDD gives the drop inside the busiest lane.

From a fresh clone
------------------

A clone of commit ``82c114c``, which holds this work, built ``make handoff THREADS=4`` from an empty
``build/`` in 8 minutes: both flows, the idle power and IR map checks, both levels' views and the model check.
Its top has the floorplan of commit ``f0c49e6``, with the FIFO banks back to back, so it is another layout
than the one above. Its models passed the check with 2.8 ps (SS, ``scan_out[6]``), 2.4 ps (TT) and 1.8 ps
(FF). An earlier clone, of commit ``c26b9ad`` with these files added before their last edits, gave the same
files but for the dates in the GDS headers.

Both clones built the top in the same make as the lane, and at that commit the make file looked the lane's
Liberty up when it started, before the lane was built. Their tops therefore ran without the lane's timing, so
these two clone runs describe another layout than the released one; the release run record "Release 1.0:
clean-checkout sign-off, release runs and hand-off" gives the model check on the released top.

Not done
--------

Only ``func`` has models. The lane's models were not compared with the lane's own flat timing
here, and the models' clock insertion delays (their clock tree path arcs) were not compared with the routed
tree. The top's models carry no supply pins. The hand-off constraints name one reference register for all
corners, where sign-off picks one at each corner. The abstract was read back but not used in a placement or
routing run.

Moving the target changed the Makefile, whose checksum the synthesis stamps of both levels hold, so the next
make in the project's build folders redoes both levels from synthesis. The clone above rebuilt the lane with the
same netlist, parasitics, abstract and models, byte for byte, and a GDS of the same geometry (its header's date
differs). The Makefile also takes every file of ``constraints/jenc/`` into the top's constraints, and so into
the stamp of every top stage, the views' constraints now included. An edit of them therefore redoes the top
flow, which a list of the modes' files by name, as the lane has, would avoid.

The GDS merge of the top reads its folder from ``BUILD_DIR``, which its rule does not set, so
``flow/handoff.mk`` exports ``TOP`` to it. The own checks find their views under ``build/`` whatever ``TOP``
says, and the hand-off stops when the IR maps come from another layout than its own.
