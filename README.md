# Hallingdal-JENC

Hallingdal-JENC is the restart-interval JPEG entropy coder of a machine-vision camera SoC. It takes quantized
8x8 blocks from the quantizer, four 12-bit coefficients a cycle, and writes the baseline entropy-coded scan with
its restart markers to the DMA, eight bytes a cycle. A distributor deals whole restart intervals to four identical
hardened lanes, and a merger reads their coded intervals back in order, stuffs, inserts RST0 to RST7 and fills an
output FIFO. The lanes sit on the switched rail VDD_ENC and the top on VDD_AON. The design targets ASAP7 at
1.0 GHz.

![Routed top: four lanes along the north edge, output FIFO in the north-east corner, logic strip along the south](doc/top_layout.png)

**Status: release 1.0 at commit `8b393ec`. SIGNOFF PASS at both levels; the design is not signed off in full
while one row of `signoff/pending` stands.** Both levels are routed to GDS, and a whole sign-off run of each in
the release's clean-checkout `make signoff` ends in SIGNOFF PASS: the lane, `jenc_lane` (29 checks), and the top,
`jenc` (30 checks), in every mode (func, lanes_off, shift) at the slow and fast corners. One target that the
sign-off command does not judge is missed: the lane's routed utilization, 47.25% against 53% within 2 points. The
smallest 2:1 outline that holds the upright 84 um coded banks has a core larger than the cells and SRAMs need at
53%, and no logic is added to fill it (`signoff/pending`, and the specification, section Lane outline). `signoff
run --release`, whose release bars allow nothing open, passes on both levels; it does not judge the utilization
row, which the floorplan check of `make signoff` reports as open. Of the ten mutants that survive sign-off's
draws, five are stopped by rule checkers in the project's own bench runs and four are proved to change no output;
lane mutant 2 is open (run record "Surviving mutants of both levels").

## Targets and results

Figures come from the clean-checkout `make signoff` at commit `8b393ec` (run record "Release 1.0: clean-checkout
sign-off, release runs and hand-off"): "lane sign-off" and "top sign-off" are its `signoff run` of each level,
and the own checks ran in the same make on the same layouts. The model check comes from `make handoff` in a fresh
clone at the same commit. SRAM views are typical-only, so SRAM timing and power are estimates.

| Target | Specification | Measured | Run | Status |
| --- | --- | --- | --- | --- |
| Throughput (`coeff_per_kcycle`) | at least 3,960 | 4,000 | bench `+test=workload`, both sign-off runs | met |
| Lane setup, SS 0.63 V 100 C, 5% OCV, 30 ps | slack at least 0 at 1.0 ns | +67.3 ps | lane sign-off | met |
| Lane hold, FF, 8 ps | slack at least 0 | +15.0 ps | lane sign-off | met |
| Lane clock slew at TT | at most 60 ps | 28.4 ps | lane sign-off | met |
| Lane port register skew | at most 50 ps | 21.8 ps at SS, 16.1 ps at TT | lane sign-off | met |
| Lane static IR drop (share of 2.4%) | at most 0.6% | VDD 0.551%, VSS 0.544% | lane sign-off | met |
| Lane outline | 2:1 rectangle | 170.64 x 85.32 um | `make signoff` floorplan check | met |
| Lane utilization, routed | 53% within 2 points | 47.25% | `make signoff` floorplan check | missed, listed |
| Lane size | corrected plan (specification, section Size) | 10,586 cells synthesized, 14,983 routed instances placed | lane sign-off | as planned |
| Lane DRC and LVS | no error beyond a stock block's | 0 violations, 0 opens or shorts | lane sign-off | met |
| Top setup, every mode at SS | slack at least 0 | +21.7 ps (`u_boundary0.ivl_done` to the merger's clock gate) | top sign-off | met |
| Top hold at FF, every mode | slack at least 0 | +14.4 ps | top sign-off | met |
| Top port register skew | at most 50 ps | 49.0 ps at SS, 35.0 ps at TT, 27.2 ps at FF (clamp enable register) | top sign-off | met |
| Top clock slew at TT | at most 60 ps | 37.8 ps | top sign-off | met |
| Top DRC and LVS | no error beyond a stock block's | 0 violations beyond the stock rules, 0 opens or shorts | top sign-off | met |
| Top static IR drop (share of 2.4%) | at most 1.8% | VDD_AON 0.59%, VDD_ENC 1.32%, VSS 1.59% | top sign-off | met |
| Channels between macros at the top | at most 10 um | 13 of 13, widest 9.98 um (FIFO bank 1 to the east edge) | `make signoff` floorplan check | met |
| Top size | corrected plan (specification, section Size) | 10,162 cells synthesized, 20,068 routed instances, 80,000 counted flat placed, 18 SRAMs in all | top sign-off | as planned |
| Flat timing across the hierarchy, every mode | slack at least 0 | register to register: setup +34.0 ps (SS), hold +14.4 ps (FF); port paths are judged by the top's sign-off | `make check-flat-timing` | met |
| SLVT share, counted flat | at most 25% | 0.51% (410 of 80,000 instances) | `make check-slvt` | met |
| Idle standard-cell power | at most 15% of full load | 6.05% | `make check-idle-power` | met |
| Lane read latency | at most 7 cycles | 7 cycles | `make check-read-latency` | met |
| Scan chains, lockup latches | about 1,000 flops at most; a latch where a chain changes clock | 24 chains of at most 929 flops; 26 lockup latches at 26 clock changes | `make check-scan-shift`, `make signoff` floorplan check | met |
| Power sequence, four-state | no top flop or output unknown | pass, and no control output unknown after reset | `make signoff` (`signoff/run_four_state.py`) | met |
| Top timing models against flat timing | within 5 ps at every port (integration notes) | worst 2.4 ps (SS), 2.2 ps (TT), 1.5 ps (FF) | `make handoff` | met |
| RTL coverage | 90% of lines and branches | 100% and 100% (lane), 99.1% and 99.1% (top) | both sign-off runs | met |
| Mutants caught | 85% of 30, 70% of 20 in control | lane 86.7% and 100%, top 90% and 85% | both sign-off runs | met; survivors in run record "Surviving mutants of both levels" |

## RTL freeze

The RTL is frozen at commit `09e3449` (five scan chains a lane). From here on an RTL change needs a reason from a
report, a review or a failing test, and the frozen outline below stays as it is.

| Level | Die (um) | Die (um2) | Core (um) | Core (um2) |
| --- | --- | --- | --- | --- |
| `jenc_lane` | 170.64 x 85.32 | 14,559 | 169.56 x 84.24 | 14,284 |
| `jenc` | 756.216 x 122.58 | 92,697 | 753.624 x 120.42 | 90,751 |

The top's core is the floorplan's. Sign-off's `core_area_um2` for the top (57,381 um2, 753.624 x 76.14 um) is the
bounding box of the rows, which end below the north-east channels, since those hold no rows.

The lane's outline comes from its routed cell area and its upright coded banks. At `STAGE_BLOCKS` = 3 synthesis
gives 2,085 um2 of cells, which with scan, tree, hold buffers, repair and taps (x 1.12 x 1.16 x 1.03) is 2,790
um2 routed. With 3,792 um2 of SRAMs, 53% would need a core of 12,421 um2, only 78.8 um tall at 2:1, but a coded
bank is 84 um tall and may not be turned. So the core takes 312 rows (84.24 um) with the banks flush against its
north and south edges, the die is 85.32 um tall and twice that wide, and the routed lane comes to 47.25%
(Hallingdal-JENC specification, section Lane outline). The top's die holds the four lanes 4.32 um apart, the FIFO banks beside
lane 3 and a 35.1 um logic strip, the least height at which a third row of the 50 um bump array lies wholly over
the lanes (run record "Static IR drop of the top: a taller die with a denser grid").

## Using the repository

The project needs the installed `signoff` command, which is its sign-off, and the tools listed in
`tools/README.rst`. `build/` holds every result and is rebuilt from committed files.

| Command | What it does |
| --- | --- |
| `make ci` | the landing checks, also run by `.ci/run`: model self-test, sources, bench, coverage and mutants at both levels, the lane flow through global placement with its equivalence proof, the floorplan and scan targets on the placed lane and the placed top (channels between macros included), early sign-off of both levels, and the four-state simulations |
| `make lane` | lane synthesis, floorplan, placement, clock tree, routing, ECO, GDS and its LEF and Liberty views |
| `make top-gds` | the top through the same stages to its merged GDS |
| `make signoff` | both levels to GDS, the sign-off command on each, then the project's own checks and the floorplan and four-state checks (`signoff/README.rst`), as one run that fails at the end if any step missed |
| `make handoff` | the hand-off folder `build/handoff/` (integration notes, section Views): both GDS, the LEF of both levels and their Liberty by corner, with the top's models checked against flat timing first, netlists, SPEF, the top's plain SDC of every mode, the UPF, the bumps and the full-load IR maps |

The design is described in `doc/specification.rst`, its ports and registers in `doc/interface.rst`, and the
review findings with their tests in `doc/design_review.rst`. Chip integration reads `doc/integration.rst`, and
`doc/release_notes.rst` gives release 1.0. Runs that decided something are recorded in `runs/`,
with one row each in `runs/runs.csv`.

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file; `rtl/macros/` has the project's simulation models of the kit's SRAMs |
| `tb/` | the self-checking top-level testbench |
| `model/` | the Python reference model and the generator of `tests/cases/` |
| `constraints/` | SDC by level and mode |
| `flow/` | layout scripts by level, plain OpenROAD Tcl |
| `upf/` | the power intent of the two domains |
| `signoff/` | sign-off configuration, the pending list and the project's own checks |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools, with their versions |
