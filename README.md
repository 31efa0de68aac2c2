# Hallingdal-JENC

Hallingdal-JENC is the restart-interval JPEG entropy coder of a machine-vision camera SoC. It takes quantized
8x8 blocks from the quantizer, four 12-bit coefficients a cycle, and writes the baseline entropy-coded scan with
its restart markers to the DMA, eight bytes a cycle. A distributor deals whole restart intervals to four identical
hardened lanes, and a merger reads their coded intervals back in order, stuffs, inserts RST0 to RST7 and fills an
output FIFO. The lanes sit on the switched rail VDD_ENC and the top on VDD_AON. The design targets ASAP7 at
1.0 GHz.

![Routed top: four lanes along the north edge, output FIFO in the north-east corner, logic strip along the south](doc/top_layout.png)

**Status: signed off.** Both levels are routed to GDS, and a whole sign-off run of each ends in SIGNOFF PASS:
the lane, `jenc_lane`, and the top, `jenc`, in every mode (func, lanes_off, shift) at the slow and fast corners.
Two targets that the sign-off command does not judge stay open and are listed in `signoff/pending` with their
figures: the lane's routed utilization (47.25% against 53%) and its size against the plan. The top's last
edits are ECO stages on its routed layout: lockup latches where its scan chains change clock, the clamp enable
register's driver and clock, and SLVT for the cells of its slowest paths.

## Targets and results

Figures come from the runs named in each row: the lane's at commit `f51457d` and the top's at commit `f9af27d`,
whose layouts the later commits leave unchanged. "Lane sign-off" and "top sign-off" are the whole `signoff run`
of each level, recorded in `runs/` as "Sign-off of the routed lane" and "Top ECO: lockup latches, the clamp
enable's clock and a threshold swap". The own checks ran on the views of those two runs. SRAM views are
typical-only, so SRAM timing and power are estimates.

| Target | Specification | Measured | Run | Status |
| --- | --- | --- | --- | --- |
| Throughput (`coeff_per_kcycle`) | at least 3,960 | 4,000 | bench `+test=workload` | met |
| Lane setup, SS 0.63 V 100 C, 5% OCV, 30 ps | slack at least 0 at 1.0 ns | +67.3 ps | lane sign-off | met |
| Lane hold, FF, 8 ps | slack at least 0 | +15.0 ps | lane sign-off | met |
| Lane clock slew at TT | at most 60 ps | 28.4 ps | lane sign-off | met |
| Lane static IR drop (share of 2.4%) | at most 0.6% | 0.551% | lane sign-off | met |
| Lane outline | 2:1 rectangle | 170.64 x 85.32 um | record "Lane outline from the upright coded banks" | met |
| Lane utilization, routed | 53% | 47.25% | record "Lane from placement to a routed GDS" | missed, listed |
| Lane size | 24,000 instances planned | 10,586 cells synthesized | lane sign-off | plan corrected, listed |
| Lane DRC and LVS | no error beyond a stock block's | 0 violations, 0 opens or shorts | lane sign-off | met |
| Top setup, every mode at SS | slack at least 0 | +21.1 ps (`s_axis_tvalid` to the distributor's root clock gate) | top sign-off | met |
| Top hold at FF, every mode | slack at least 0 | +13.1 ps | top sign-off | met |
| Top port register skew at SS | at most 50 ps | 37.0 ps (clamp enable register), 25.7 ps at TT | top sign-off | met |
| Top clock slew at TT | at most 60 ps | 32.1 ps | top sign-off | met |
| Top DRC and LVS | no error beyond a stock block's | 0 markers beyond the stock rules (198 of 988 windows), 0 opens or shorts | top sign-off | met |
| Top static IR drop (share of 2.4%) | at most 1.8% | VDD_AON 0.73%, VDD_ENC 1.32%, VSS 1.59% | top sign-off | met |
| Flat timing across the hierarchy, every mode | slack at least 0 | register to register: setup +26.1 ps (lanes_off, SS), +40.5 ps (func, SS); hold +13.1 ps (FF) | `make check-flat-timing` | met |
| SLVT share, counted flat | at most 25% | 0.05% (40 of 79,306 instances) | `make check-slvt` | met |
| Idle standard-cell power | at most 15% of full load | 6.44% | `make check-idle-power` | met |
| Lane read latency | at most 7 cycles | 7 cycles | `make check-read-latency` | met |
| Scan chains, lockup latches | about 1,000 flops at most; a latch where a chain changes clock | 24 chains of at most 929 flops; 18 lockup latches at 18 clock changes | `make check-scan-shift`, `make signoff` floorplan check | met |
| Power sequence, four-state | no top flop or output unknown | pass, and no control output unknown after reset | `python3 signoff/run_four_state.py power_sequence`, `reset_x` | met |
| RTL coverage | 90% of lines and branches | 100% and 100% (lane), 99.1% and 99.1% (top) | both sign-off runs, CI | met |
| Mutants caught | 85% of 30, 70% of 20 in control | lane 86.7% and 100%, top 90% and 85% | both sign-off runs | met |

## RTL freeze

The RTL is frozen at commit `09e3449` (five scan chains a lane). From here on an RTL change needs a reason from a
report, a review or a failing test, and the frozen outline below stays as it is.

| Level | Die (um) | Die (um2) | Core (um) | Core (um2) |
| --- | --- | --- | --- | --- |
| `jenc_lane` | 170.64 x 85.32 | 14,559 | 169.56 x 84.24 | 14,284 |
| `jenc` | 756.216 x 122.58 | 92,697 | 753.624 x 120.42 | 90,751 |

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
| `make ci` | the landing checks, also run by `.ci/run`: model self-test, sources, bench, coverage and mutants at both levels, the lane flow through global placement with its equivalence proof, the floorplan and scan targets on the placed lane, early sign-off of both levels, and the four-state simulations |
| `make lane` | lane synthesis, floorplan, placement, clock tree, routing, ECO, GDS and its LEF and Liberty views |
| `make top-gds` | the top through the same stages to its merged GDS |
| `make signoff` | both levels to GDS, the sign-off command on each, then our own checks (`signoff/README.rst`) |
| `make handoff` | the hand-off views in `build/handoff/`: both GDS, the lane's LEF and Liberty by corner, netlists, SPEF, the top's SDC of every mode and the UPF |

The design is described in `doc/specification.rst`, its ports and registers in `doc/interface.rst`, and the
review findings with their tests in `doc/design_review.rst`. Runs that decided something are recorded in `runs/`,
with one row each in `runs/runs.csv`.

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file; `rtl/macros/` has our simulation models of the kit's SRAMs |
| `tb/` | the self-checking top-level testbench |
| `model/` | the Python reference model and the generator of `tests/cases/` |
| `constraints/` | SDC by level and mode |
| `flow/` | layout scripts by level, plain OpenROAD Tcl |
| `upf/` | the power intent of the two domains |
| `signoff/` | sign-off configuration, pending lists and our own checks |
| `tools/` | everything that names our synthesis, layout, simulation and equivalence tools |
