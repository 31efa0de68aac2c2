# Hallingdal-JENC

Hallingdal-JENC is the restart-interval JPEG entropy coder of a machine-vision camera SoC. It takes quantized
8x8 blocks from the quantizer, four 12-bit coefficients a cycle, and writes the baseline entropy-coded scan with
its restart markers to the DMA, eight bytes a cycle. A distributor deals whole restart intervals to four identical
hardened lanes, and a merger reads their coded intervals back in order, stuffs, inserts RST0 to RST7 and fills an
output FIFO. The lanes sit on the switched rail VDD_ENC and the top on VDD_AON. The design targets ASAP7 at
1.1 GHz from release 3.0 (1.0 GHz up to release 2.2).

![Routed top of release 3.2 (make top-picture): four lanes along the north edge, output FIFO in the north-east corner, logic strip along the south](doc/top_layout.png)

**Status: release 3.2, function repairs, at commit `0b4e26b` (later commits change documents and run records
only). SIGNOFF PASS for the lane and the top at 0.908 ns with both power goals met: the lane takes 19.96 mW (limit
28.0) and the block 94.31 mW (limit 128.4) on the workload at TT. Every own check, floorplan and four-state check
passes, the hand-off's model check and LEF comparison pass, and `signoff/pending` is empty.** In the release's
clean-checkout `make signoff` (a fresh clone with an empty `build/`) the whole sign-off runs end in SIGNOFF PASS
for `jenc_lane` (29 checks) and `jenc` (30), the record check among them, in every mode (func,
lanes_off, shift) at the slow and fast corners, on layouts byte-identical to those of the record runs; `make
handoff` in a second fresh clone ended with exit 0, `signoff run --release` passes on both levels, and CI passed
16 of 16 (run record "Release 3.2: function repairs").
Release 3.2 mends four faults of release 3.1's top that the interface specification's cases reach: the lanes
powered down under a frame whose first beat was taken as LANE_POWER was cleared, a loss of `enc_pwr_good` during a
frame left the encoder stuck until a `clk_enc` reset, a frame that ended in an interval of no bytes on a word
boundary lost its `m_axis_tlast`, and a request held after its `cfg_ack` was served again after a `clk_enc` reset.
Each has a bench run that release 3.1 fails. The hand-off's Liberty models and SPEF of both levels now come from
the extraction that sign-off runs, and CI holds the placed lane to the utilization band from which its routed
figure stays within 51 to 55%. The lane's RTL and layout are release 3.1's, and the top was laid out anew in the
same outline, pins and bumps, so no ECO or metal change was carried over. Both LEFs are byte-identical to release
3.0's. Open, none of them a target: the top's hold is +3.9 ps at FF on a scan stitch from the clamp enable
register, the thinnest margin; flat timing reads -3.6 ps of hold on the port path from `scan_in[23]`, which the
top's sign-off reads at +14.7 ps; the AC tables' clocks are not gated; the flow's repair rounds still read the
router's own extraction, while its final reports and the hand-off views read sign-off's; the equivalence checker
does not decide top mutant 4 with the FIFO banks gated (INCONCLUSIVE), so `make -f proofs/proofs.mk mutant-proofs`
fails at that step while the mutant's bench run passes; top mutant 19 is proved harmless only for resets of the
specification's length; the dynamic drop is not analysed, since the kit's decaps have no capacitance figure;
whether lane mutant 4 reaches a lane output is not decided (run record "Surviving mutants of both levels"); global
route still reads the top's clock trunks 40 to 60 ps late (release notes, release 2.1).

Release 3.1 (commit `8389a32`), release 3.0 (`2defd8f`), release 2.2 (`5f7766e`), release 2.1 (`8b04c82`),
release 2.0.1 (`6638d6f`) and release 1.0 (`8b393ec`) stay buildable from their own commits: check one out by
its commit, for example with `git worktree add ../jenc-3.1 8389a32`, and run `make signoff` there. Release 3.1
is the power recovery before the function repairs, release 3.0 the 1.1 GHz grade before the power recovery, and
release 2.2 added ERROR.PWR_LOST to release 2.1's routed top as a metal-only change. The limits files of
releases 3.0 and earlier hold the limits of their time (no power goal in 3.0, the 1.0 GHz clock up to 2.2, and
for 2.0.1 and 1.0 the die-area ceilings), so sign-off's lock check, which compares them with today's locked
limits, reports them as changed there. Their runs are in the run records "Release 3.1: power recovery at 1.1
GHz", "Release 3.0: the 1.1 GHz grade", "Release 2.2: the power-loss flag as a metal-only change", "Release
2.0.1: the top's models on sign-off's timer reading" and "Release 1.0: clean-checkout sign-off, release runs and
hand-off".

## Targets and results

Figures come from the clean-checkout `make signoff` of commit `0b4e26b` ("lane sign-off" and "top sign-off" are
its `signoff run` of each level; the own checks, floorplan and four-state checks ran in the same make on the same
layouts), and the model check from `make handoff` in a fresh clone of the same commit (run record "Release 3.2:
function repairs"). The record runs gave the same figures. Release 3.1's figure stands beside each, from its own
clean-checkout run. SRAM views are typical-only, so SRAM timing and power are estimates.

| Target | Specification | Release 3.2 | Release 3.1 | Run | Status |
| --- | --- | --- | --- | --- | --- |
| Lane power on the workload at TT | at most 28.0 mW, SRAM estimates at one access a cycle included | 19.96 mW | 19.96 mW | lane sign-off (power, goals) | met |
| Block power on the workload at TT | at most 128.4 mW, each lane at its own run's figure | 94.31 mW | 94.26 mW | top sign-off (power, goals) | met |
| Clock `clk_enc` | 1.1 GHz, period at most 0.909 ns | 0.908 ns in every functional SDC and in the bench | same | lane and top sign-off (sdc, power) | met |
| Throughput (`coeff_per_kcycle`) | at least 3,960 | 4,000 | 4,000 | bench `+test=workload`, both sign-off runs | met |
| Function | interface specification | every run of the bench passes on the RTL, the synthesized and the final netlist at both levels, the four runs of release 3.2 among them | the eleven runs of the bench pass; release 3.1 fails the four runs of release 3.2 | both sign-off runs (bench, gatesim) | met |
| Lane outline | release 3.0's, 80.73 x 161.46 um, pins on the south edge | 80.73 x 161.46 um; `jenc_lane.lef` byte-identical to release 3.0's | same | lane sign-off (goals), `make handoff` LEF comparison | met |
| Lane utilization | 53% within 2 points, routed; 49.6 to 51.9% placed (specification, section Lane outline) | 51.41% routed, 49.94% placed | 51.41%, placed not judged | floorplan check (routed in `make signoff`, placed in CI) | met |
| Lane channels between macros | at most 10 um | 4 of 4, widest 1.92 um | same | floorplan check | met |
| Lane setup, SS 0.63 V 100 C, 5% OCV, 30 ps | slack at least 0 | +58.4 ps (scanner's search loop) | same | lane sign-off | met |
| Lane hold, FF, 8 ps | slack at least 0 | +14.1 ps | same | lane sign-off | met |
| Lane clock slew at TT | at most 60 ps | 27.6 ps; SRAM clock pins 26 to 44 ps | same | lane sign-off | met |
| Lane port register skew | within 5% of the period (45.4 ps) and 50 ps | 17.3 ps at SS | same | lane sign-off | met |
| Lane static IR drop | at most 0.8% | VDD 0.260%, VSS 0.460% | same | lane sign-off | met |
| Lane size | corrected plan (specification, section Size) | 10,477 cells synthesized, 14,377 placed instances (464 spares) | same | lane sign-off, `make check-slvt` | as planned |
| Lane DRC and LVS | no error beyond a stock block's | 0 violations, 0 opens or shorts | same | lane sign-off | met |
| Top outline, pins and bumps | release 3.0's, 396.306 x 225.72 um | 396.31 x 225.72 um; `jenc.lef` byte-identical to release 3.0's; bump map unchanged | same | top sign-off (goals), `make handoff` LEF comparison | met |
| Top setup, every mode at SS | slack at least 0 | +29.9 ps (`m_axis_tready` into the output FIFO's gate enable) | +35.1 ps | top sign-off | met |
| Top hold at FF, every mode | slack at least 0 | +3.9 ps (clamp enable register into a lane boundary's scan input) | +7.6 ps | top sign-off | met |
| Top port register skew | within 5% of the period (45.4 ps) and 50 ps | 29.2 ps at SS, 21.3 at TT, 17.1 at FF (clamp enable register) | 42.3, 35.7, 31.9 ps | top sign-off | met |
| Top clock slew at TT | at most 60 ps | 38.9 ps | 35.9 ps | top sign-off | met |
| Top DRC and LVS | no error beyond a stock block's | 0 violations beyond the stock rules, 0 opens or shorts | same | top sign-off | met |
| Top static IR drop | at most 1.6% | VDD_AON 0.504%, VDD_ENC 0.497%, VSS 0.738% | 0.426%, 0.497%, 0.737% | top sign-off | met |
| VDD_ENC bumps over each lane | at least 3 (specification, section Top outline and bumps) | 3 over each lane, 12 in all | same | top's bump step | met |
| Channels between macros at the top | at most 10 um | 13 of 13, widest 9.98 um | same | floorplan check | met |
| Top size | corrected plan (specification, section Size) | 9,977 cells synthesized, 14,779 routed instances (1,060 spares), 72,287 counted flat, 18 SRAMs in all | 9,870, 14,836 (1,048 spares), 72,344 | top sign-off, `make check-slvt` | as planned |
| Spare cells within reach | no logic cell over 20 um from a free spare | 16.4 um (lane), 18.7 um (top); every spare free | 16.4, 18.8 um | `make check-spares-decaps` | met |
| Spare area share | at most 2% (lane), 4% (top) | 1.75%, 3.62% | 1.75%, 3.58% | same | met |
| Clock cells with a decap within 1 um | at least 90% | 94.6% (lane), 100% (top) | 94.6%, 99.8% | same | met |
| Flat timing across the hierarchy, every mode | register-to-register slack at least 0 | setup +52.1 ps (SS), hold +3.9 ps (FF); every path, ports included: setup +8.8 ps, hold -3.6 ps (`scan_in[23]` into the first flop of top chain 23) | register to register +43.0, +12.4 ps; every path +15.7, +7.5 ps | `make check-flat-timing` | met for registers; the check leaves port paths to the top's sign-off, which reads that one at +14.7 ps |
| SLVT share, counted flat | at most 25% | 0.03% (20 of 72,287 instances, all from the top's routed SLVT swap) | 0.33% | `make check-slvt` | met |
| Idle standard-cell power | at most 15% of full load | 6.43% (1.40 of 21.77 mW) | 6.36% (1.38 of 21.72 mW) | `make check-idle-power` | met |
| Lane read latency | exactly 7 cycles | 7 cycles | 7 cycles | `make check-read-latency` | met |
| Scan chains, lockup latches | about 1,000 flops at most; a latch where a chain changes clock | 24 chains of at most 929 flops; 22 lockup latches at 22 clock changes; only the 93 free spare flops off the chains | 24 chains of at most 929 flops, 4 latches | `make check-scan-shift`, floorplan check | met |
| Power sequence and reset, four-state | no top flop or output unknown | pass | pass | `signoff/run_four_state.py` | met |
| Top timing models against flat timing | within 5 ps at every port (integration notes) | 1.2 ps (SS), 0.9 (TT), 0.9 (FF), both on sign-off's extraction | 1.8, 1.5, 1.5 ps on the router's extraction | `make handoff` | met |
| RTL coverage | 90% of lines and branches | 100% and 100% (lane), 99.7% and 99.8% (top) | lane same, top 99.7% and 99.6% | both sign-off runs | met |
| Mutants caught | 85% of 30, 70% of 20 in control | lane 86.7% and 100%, top 86.7% and 90% | lane same, top 90% and 85% | both sign-off runs | met; survivors in run record "Surviving mutants of both levels" |

## RTL and outline

The RTL of release 3.2 is release 3.1's with the top's four repairs (commits `403f46f`, `b85a6e5`, `89fda4d` and
`81201a9`) and the distributor's clock request taken without the incoming beat (`354554a`). The RTL of release 3.1
is release 3.0's with clock gates in the SRAM wrappers of the coded banks, the input buffer and the output FIFO
(commit `9aea0fb`) and the coded banks' read capture loading only after a read (`c5cc813`). Release 3.0's is
release 2.2's with the power-loss flag folded in (`185f7ad`). Release 2.0 changed the outline only, release 2.1
keeps that outline exactly (sign-off's goals hold the die's width and height) and adds spare cells and decaps,
release 2.2 changes only the top's metal, release 3.0 rebuilds both levels at 1.1 GHz, release 3.1 for power and
release 3.2 the top for its repairs, in the same outline, pins and bumps:

| Level | Release | Die (um) | Die (um2) | Core (um) |
| --- | --- | --- | --- | --- |
| `jenc_lane` | 2.0 to 3.2 | 80.73 x 161.46 | 13,035 | 79.65 x 160.38 |
| `jenc` | 2.0 to 3.2 | 396.306 x 225.72 | 89,454 | 393.714 x 223.56 |
| `jenc_lane` | 1.0 (`8b393ec`) | 170.64 x 85.32 | 14,559 | 169.56 x 84.24 |
| `jenc` | 1.0 (`8b393ec`) | 756.216 x 122.58 | 92,697 | 753.624 x 120.42 |

The lane stands upright, twice as tall as it is wide, with every pin on its 80 um south edge. Its core is sized
for 53% from the routed content of release 1.0's lane (6,749 um2 of cells, taps and SRAMs): 1,475 sites by 594
rows (specification, section Lane outline). The top's die follows from its bump map: three pad rows must lie
wholly over the lanes so that each lane gets three VDD_ENC bumps, which sets a 62.1 um strip under the 161.46 um
lanes (specification, section Top outline and bumps). From release 3.0 the top's signal pins are taken from
release 2.2's abstract, so that they cannot move. To build the wide outline of release 1.0, check out commit
`8b393ec`.

## Using the repository

The project needs the installed `signoff` command, which is its sign-off, and the tools listed in
`tools/README.rst`. `build/` holds every result and is rebuilt from committed files.

| Command | What it does |
| --- | --- |
| `make ci` | the landing checks, also run by `.ci/run`: model self-test, sources, bench, coverage and mutants at both levels, the lane flow through global placement with its spare clusters, the constrained check seen failing on a spare flop it does not name, and its equivalence proof, the spare and decap check and the LEF comparison against bad copies, the floorplan and scan targets on the placed lane (its utilization band among them) and the placed top (channels between macros included), early sign-off of both levels, and the four-state simulations |
| `make lane` | lane synthesis, floorplan, placement, clock tree, routing, ECO, GDS and its LEF and Liberty views |
| `make top-gds` | the top through the same stages to its merged GDS |
| `make signoff` | both levels to GDS, the sign-off command on each, then the project's own checks and the floorplan and four-state checks (`signoff/README.rst`), as one run that fails at the end if any step missed |
| `make handoff` | the hand-off folder `build/handoff/` (integration notes, section Views): both levels' GDS, LEF and Liberty by corner, with the top's models checked against flat timing first, netlists, SPEF, the top's plain SDC of every mode, the UPF, the bumps, the full-load IR maps and both levels' spare lists; both LEFs are compared with release 3.0's, whose outline and pins they must keep |
| `make check-spares-decaps` | the spare clusters and decaps of both levels against their rules, also run by `make signoff` (`signoff/README.rst`) |
| `make path-classes` | the worst setup path of each path class at each saved stage of both levels, and `placed-pictures` the pictures of both placed levels, for the run records |
| `make lane-metal-eco` | a metal-only change on a copy of the routed lane, judged by sign-off's frozen check; `lane-metal-eco-fault` moves one cell and must see the check fail |
| `make -f proofs/proofs.mk mutant-proofs` | the proofs that surviving mutants of sign-off's draws change no output, lane mutant 2's among them (`lane02-proof`, 10 minutes); top mutant 19's (`top19-proof`) holds for resets of the specification's length; top mutant 4's step ends INCONCLUSIVE since release 3.1, so the target fails there; `mutant-benches` runs the bench with the rule checkers on each (run record "Surviving mutants of both levels") |

The design is described in `doc/specification.rst`, its ports and registers in `doc/interface.rst`, and the
review findings with their tests in `doc/design_review.rst`. Chip integration reads `doc/integration.rst`, and
`doc/release_notes.rst` gives releases 3.1, 3.0, 2.2, 2.1, 2.0.1, 2.0 and 1.0. Runs that decided something are recorded in `runs/`,
with one row each in `runs/runs.csv`.

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file; `rtl/macros/` has the project's simulation models of the kit's SRAMs |
| `tb/` | the self-checking top-level testbench: eleven runs from release 2.2, and from release 3.2 four more in one entry (`power_race`, `power_loss`, `empty_end`, `reset_held`) |
| `model/` | the Python reference model and the generator of `tests/cases/` |
| `constraints/` | SDC by level and mode |
| `flow/` | layout scripts by level, plain OpenROAD Tcl |
| `upf/` | the power intent of the two domains |
| `signoff/` | sign-off configuration, the pending list and the project's own checks |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools, with their versions |
