# Hallingdal-JENC

Hallingdal-JENC is the restart-interval JPEG entropy coder of a machine-vision camera SoC. It takes quantized
8x8 blocks from the quantizer, four 12-bit coefficients a cycle, and writes the baseline entropy-coded scan with
its restart markers to the DMA, eight bytes a cycle. A distributor deals whole restart intervals to four identical
hardened lanes, and a merger reads their coded intervals back in order, stuffs, inserts RST0 to RST7 and fills an
output FIFO. The lanes sit on the switched rail VDD_ENC and the top on VDD_AON. The design targets ASAP7 at
1.0 GHz.

![Routed top of release 2.2 (make eco-top-picture): four lanes along the north edge, output FIFO in the north-east corner, logic strip along the south](doc/top_layout.png)

**Status: release 3.0, the 1.1 GHz grade, is in closure on main; nothing of it is signed off yet. The last
signed-off release is 2.2 (commit `5f7766e`), and the figures below are release 2.2's.** Release 3.0 runs
`clk_enc` at 1.1 GHz (limit 0.909 ns; the SDC and the bench run 0.908 ns, design review V1) in release 2.2's
outline, pins and bumps, with release 2.2's power-loss flag now ordinary RTL. Landed so far: the folded RTL and
the locked bench pass sign-off's lock, design, bench, coverage and mutant checks at both levels at 0.908 ns; both
levels have been built to GDS at the new clock with release 2.2's flow and pass sign-off's slack, clock and
electrical checks (run record "Release 3.0 trial"). Open: the whole sign-off runs, the own checks and the
hand-off of release 3.0, and the documents that take their figures.

Release 2.2 (commit `5f7766e`), release 2.1 (`8b04c82`), release 2.0.1 (`6638d6f`) and release 1.0 (`8b393ec`)
stay buildable from their own commits: check one out by its commit, for example with `git worktree add ../jenc-2.2 5f7766e`, and
run `make signoff` there. Release 2.2 added ERROR.PWR_LOST to release 2.1's routed top as a metal-only change.
The limits files of those releases hold the limits of their time (the 1.0 GHz clock, and for 2.0.1 and 1.0 the
die-area ceilings), so sign-off's lock check, which compares them with today's locked limits, reports them as
changed there. Their runs are in the run records "Release 2.0.1: the top's models
on sign-off's timer reading" and "Release 1.0: clean-checkout sign-off, release runs and hand-off".

## Targets and results

Figures come from the clean-checkout `make signoff` of release 2.2 (commit `5f7766e`, run record "Release 2.2:
the power-loss flag as a metal-only change"): "lane sign-off" and "ECO sign-off" are its `signoff run` of the
lane and of the changed top (`signoff/jenc_eco.toml`), and the own checks ran in the same make on the same
layouts. The model check comes from `make handoff` in a fresh clone of the same commit. Release 2.1's figure
stands beside each, from its own clean-checkout run. The lane is release 2.1's, byte for byte, so its figures
are unchanged. SRAM views are typical-only, so SRAM timing and power are estimates.

| Target | Specification | Release 2.2 | Release 2.1 | Run | Status |
| --- | --- | --- | --- | --- | --- |
| Throughput (`coeff_per_kcycle`) | at least 3,960 | 4,000 | 4,000 | bench `+test=workload`, both sign-off runs | met |
| ERROR.PWR_LOST (interface specification, Error flags) | set by a power-good loss in UP_RESET, UP_SETTLE or ON, never by an ordinary power-down or a loss while off or going down; w1c, a same-cycle set kept; `enc_rst_n` clears, `cfg_rst_n` does not | every case passes on the patched RTL, the synthesized and the final netlist; the patched bench fails on release 2.1 | not present (reads 0) | ECO sign-off (bench, gatesim), `eco/README.rst` | met |
| Metal-only change | no cell added, removed, resized or moved; base layers, pins and outline kept | 0, 0, 0, 0; frozen check 3 of 3, 29 nets rerouted; 12 of 42 GDS layers differ (M2 to M7, V1 to V6) | not applied | ECO sign-off (frozen, goals), `make mask-layers` | met |
| Equivalence of the changed top | proved against the patched RTL's netlist | 3,946 of 3,946 registers, 108 of 108 outputs | release top against its own | ECO sign-off (equiv, rtl) | met |
| Lane outline | release 2.0's, 80.73 x 161.46 um, pins on the south edge | 80.73 x 161.46 um | same | lane sign-off (goals), `make signoff` floorplan check | met |
| Lane utilization, routed | 53% within 2 points, spares as cells | 53.29% | 53.29% | `make signoff` floorplan check | met |
| Lane channels between macros | at most 10 um | 4 of 4, widest 1.92 um | same | `make signoff` floorplan check | met |
| Lane setup, SS 0.63 V 100 C, 5% OCV, 30 ps | slack at least 0 at 1.0 ns | +51.6 ps | +51.6 ps | lane sign-off | met |
| Lane hold, FF, 8 ps | slack at least 0 | +10.3 ps | +10.3 ps | lane sign-off | met |
| Lane clock slew at TT | at most 60 ps | 27.0 ps | 27.0 ps | lane sign-off | met |
| Lane port register skew | at most 50 ps | 25.3 ps at SS | 25.3 ps at SS | lane sign-off | met |
| Lane static IR drop (share of 2.4%) | at most 0.6% | 0.577% | 0.577% | lane sign-off | met |
| Lane size | corrected plan (specification, section Size) | 10,586 cells synthesized, 15,340 placed instances (464 spares) | same | lane sign-off | as planned |
| Lane DRC and LVS | no error beyond a stock block's | 0 violations, 0 opens or shorts | same | lane sign-off | met |
| Top outline | release 2.0's, 396.306 x 225.72 um | 396.31 x 225.72 um (89,454 um2) | same | ECO sign-off (goals) | met |
| Top setup, every mode at SS | slack at least 0 | +52.1 ps (`u_enc_rst_sync` to a boundary register of lane 3) | +52.1 ps | ECO sign-off | met |
| Top hold at FF, every mode | slack at least 0 | +10.0 ps | +10.0 ps | ECO sign-off | met |
| Top port register skew | at most 50 ps | 33.3 ps at SS, 25.2 at TT, 21.0 at FF (clamp enable register) | 33.3, 25.2, 21.0 ps | ECO sign-off | met |
| Top clock slew at TT | at most 60 ps | 41.2 ps | 41.2 ps | ECO sign-off | met |
| Top DRC and LVS | no error beyond a stock block's | 0 violations beyond the stock rules, 0 opens or shorts | same | ECO sign-off | met |
| Top static IR drop (share of 2.4%) | at most 1.8% | VDD_AON 0.49%, VDD_ENC 0.71%, VSS 0.86% | same | ECO sign-off | met |
| VDD_ENC bumps over each lane | at least 3 (specification, section Top outline and bumps) | 3 over each lane, 12 in all | same | top's bump step | met |
| Channels between macros at the top | at most 10 um | 13 of 13, widest 9.98 um | same | `make signoff` floorplan check | met |
| Top size | corrected plan (specification, section Size) | 10,192 cells synthesized from the patched RTL, 15,589 placed instances (1,156 spares, 12 used), 76,967 counted flat, 18 SRAMs in all | 10,162 synthesized, 15,589 placed | ECO sign-off, `make check-slvt` | as planned |
| Spare cells within reach | no logic cell over 20 um from a free spare | 16.6 um (lane), 18.2 um (top, free spares only) | 16.6, 18.2 um | `make check-spares-decaps`, `make check-spares-decaps-eco` | met |
| Spare area share | at most 2% (lane), 4% (top) | 1.61%, 3.70% | 1.61%, 3.70% | same | met |
| Used spares listed | every wired spare listed with its nets | 12 listed, 1,144 free with their ties | none used | `make check-spares-decaps-eco` | met |
| Clock cells with a decap within 1 um | at least 90% | 96.9% (lane), 99.5% (top); every decap of release 2.1 kept | same | same | met |
| Flat timing across the hierarchy, every mode | slack at least 0 | register to register: setup +42.3 ps (lanes_off, SS), hold +13.0 ps (FF); port paths are judged by the top's sign-off | setup +42.3 ps, hold +13.0 ps | `make check-flat-timing` | met |
| SLVT share, counted flat | at most 25% | 0.01% (of 76,967 instances) | 0.01% | `make check-slvt` | met |
| Idle standard-cell power | at most 15% of full load | 5.97% | 5.97% | `make check-idle-power` | met |
| Lane read latency | at most 7 cycles | 7 cycles | 7 cycles | `make check-read-latency` | met |
| Scan chains, lockup latches | about 1,000 flops at most; a latch where a chain changes clock | 24 chains of at most 929 flops; 14 lockup latches at 14 clock changes; off the chains the flag's flop and 100 free spare flops | 24 and 14; 101 free spare flops | `make check-scan-shift`, `make signoff` floorplan check | met |
| Power sequence, four-state | no top flop or output unknown, with a power-good loss while on | pass, PWR_LOST known and set after the loss; no control output unknown after reset | pass | `make signoff` (`signoff/run_four_state.py` on the patched design) | met |
| Top timing models against flat timing | within 5 ps at every port (integration notes) | 4.6 ps (SS), 3.9 (TT), 2.4 (FF) | 4.6, 3.9, 2.4 ps | `make handoff` | met |
| RTL coverage | 90% of lines and branches | 100% and 100% (lane), 99.7% and 99.6% (top, patched) | lane same, top 99.1% and 99.1% | both sign-off runs | met |
| Mutants caught | 85% of 30, 70% of 20 in control | lane 86.7% and 100%, top 90% and 85% | same | both sign-off runs | met; survivors in run record "Surviving mutants of both levels" |

## RTL freeze and outline

The RTL is frozen at commit `09e3449` (five scan chains a lane). From here on an RTL change needs a reason from a
report, a review or a failing test. Release 2.0 changed the outline only, with the RTL, bench and netlists of
release 1.0, release 2.1 keeps that outline exactly (sign-off's goals hold the die's width and height) and adds
spare cells and decaps, and release 2.2 changes only the top's metal, with the RTL change as a patch in `eco/`:

| Level | Release | Die (um) | Die (um2) | Core (um) |
| --- | --- | --- | --- | --- |
| `jenc_lane` | 2.0 | 80.73 x 161.46 | 13,035 | 79.65 x 160.38 |
| `jenc` | 2.0 | 396.306 x 225.72 | 89,454 | 393.714 x 223.56 |
| `jenc_lane` | 1.0 (`8b393ec`) | 170.64 x 85.32 | 14,559 | 169.56 x 84.24 |
| `jenc` | 1.0 (`8b393ec`) | 756.216 x 122.58 | 92,697 | 753.624 x 120.42 |

The lane stands upright, twice as tall as it is wide, with every pin on its 80 um south edge. Its core is sized
for 53% from the routed content of release 1.0's lane (6,749 um2 of cells, taps and SRAMs): 1,475 sites by 594
rows, 52.8% expected and 53.03% routed (specification, section Lane outline). The top's die follows from its bump
map: three pad rows must lie wholly over the lanes so that each lane gets three VDD_ENC bumps, which sets a 62.1 um
strip under the 161.46 um lanes (specification, section Top outline and bumps). To build the wide outline of
release 1.0, check out commit `8b393ec`.

## Using the repository

The project needs the installed `signoff` command, which is its sign-off, and the tools listed in
`tools/README.rst`. `build/` holds every result and is rebuilt from committed files.

| Command | What it does |
| --- | --- |
| `make ci` | the landing checks, also run by `.ci/run`: model self-test, sources, bench, coverage and mutants at both levels, the lane flow through global placement with its spare clusters, the constrained check seen failing on a spare flop it does not name, and its equivalence proof, the spare and decap check and the LEF comparison against bad copies, the floorplan and scan targets on the placed lane and the placed top (channels between macros included), early sign-off of both levels, and the four-state simulations |
| `make lane` | lane synthesis, floorplan, placement, clock tree, routing, ECO, GDS and its LEF and Liberty views |
| `make top-gds` | the top through the same stages to its merged GDS |
| `make signoff` | both levels to GDS, the sign-off command on each, then the project's own checks and the floorplan and four-state checks (`signoff/README.rst`), as one run that fails at the end if any step missed |
| `make handoff` | the hand-off folder `build/handoff/` (integration notes, section Views): both levels' GDS, LEF and Liberty by corner, with the top's models checked against flat timing first, netlists, SPEF, the top's plain SDC of every mode, the UPF, the bumps, the full-load IR maps and both levels' spare lists; both LEFs are compared with release 2.2's, whose outline and pins they must keep |
| `make check-spares-decaps` | the spare clusters and decaps of both levels against their rules, also run by `make signoff` (`signoff/README.rst`) |
| `make lane-metal-eco` | a metal-only change on a copy of the routed lane, judged by sign-off's frozen check; `lane-metal-eco-fault` moves one cell and must see the check fail |
| `make -f proofs/proofs.mk mutant-proofs` | the proofs that surviving mutants of sign-off's draws change no output, lane mutant 2's among them (`lane02-proof`, 10 minutes); `mutant-benches` runs the bench with the rule checkers on each (run record "Surviving mutants of both levels") |

The design is described in `doc/specification.rst`, its ports and registers in `doc/interface.rst`, and the
review findings with their tests in `doc/design_review.rst`. Chip integration reads `doc/integration.rst`, and
`doc/release_notes.rst` gives releases 2.2, 2.1, 2.0.1, 2.0 and 1.0. Runs that decided something are recorded in `runs/`,
with one row each in `runs/runs.csv`.

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file; `rtl/macros/` has the project's simulation models of the kit's SRAMs |
| `tb/` | the self-checking top-level testbench, frozen |
| `model/` | the Python reference model and the generator of `tests/cases/` |
| `constraints/` | SDC by level and mode |
| `flow/` | layout scripts by level, plain OpenROAD Tcl |
| `upf/` | the power intent of the two domains |
| `signoff/` | sign-off configuration, the pending list and the project's own checks |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools, with their versions |
