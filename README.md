# Uplink converter (ASAP7)

`uplink_converter` takes one CPRI option 5 port (eight 10 MHz LTE antenna-carriers from a radio whose sample clock drifts
against ours) and sends the uplink as O-RAN 7.2 U-plane packets with 9-bit block floating point. It aligns the CPRI stream,
removes the cyclic prefix, runs a 1,024-point FFT per carrier with one radix-2 butterfly per cycle, and takes out the sample
drift: a phase ramp across the bins for the fractional part, a one-sample window slip for whole samples. The drift is measured
on the reference-signal symbols by a least-squares slope and tracked by a second-order loop. The block is hardened flat in
ASAP7 at a 1.0 GHz core clock with on-block 500 MHz and 250 MHz divided clocks, with 21 SRAM macros.

![Routed block](doc/layout_routed.png)

The picture shows the routed block of run flow-4 (doc/layout_routed.png, the routing picture of the flow's final report,
reduced by `scripts/routed_picture.sh`): the SRAM macros in pale green, M2 to M7 wiring over them, the CPRI pins on the west
edge, the packet pins on the east edge and the clock, reset and scan pins on the south edge. doc/layout.png is the placed
block of run flow-3 (`scripts/layout_picture.sh` on its 3_place.odb).

## Status

The design is **not signed off**. Run flow-4 (RTL of commit be78cdd, flow of commits 0af4067 to detailed routing, 29b3f9d for the ECO and fcbaa6a for the final stage) built every stage from an
empty build folder to GDS, and `make signoff` ran every check of `signoff` in both modes at SS, TT and FF on it. Its verdict
was SIGNOFF FAIL: 24 checks passed, and ir, slack, clocks and electrical failed. Those items now stand in `signoff/pending`,
and a second `signoff run signoff/uplink_converter.toml -j 12 --record` on the same database with that list gave SIGNOFF OPEN: the same 24 checks passed, and ir, slack, clocks and electrical are open. The project's own clock-tree check fails too (insertion and skew, below). Figures are from run flow-4
unless the table says otherwise; the run's record is runs/flow-4_routed_to_gds.rst.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Eight transforms per symbol | at most 42,000 core cycles | 41,763 (FIGURE transform_cycles) | flow-4 signoff bench, commit be78cdd RTL |
| Latency, last CPRI sample to last U-plane beat | at most 60 us | 44.44 us (FIGURE latency_ns) | flow-4 signoff bench |
| Bench runs | all pass | 16 of 16 items | flow-4 signoff bench |
| Coverage, lines and branches | at least 90% | 98.7% and 98.2% | bench-2; signoff coverage passes in flow-4 |
| Mutants caught | 85% of 30, 70% of 20 in control | 29 of 30, 18 of 20 (three survivors, below) | bench-2; signoff mutants passes in flow-4 |
| Cells as placed | about 50,000, ceiling 100,000 | 110,075 logic cells at placement, 120,633 in the final database (signoff's logic_cells 102,636), 21 macros (**missed**) | flow-4 |
| Synthesized cells (signoff size) | at most 1.5 times 100,000 | 113,602; size passes | flow-4 |
| Die and core | outline from 52% at the start, 1.25:1 | die 349.65 x 279.72 um (97,804 um2), core 346.95 x 277.56 um (96,299 um2) | flow-4 |
| Utilization at the start | 52% | 52% by the outline; 48.9% after detailed placement (own floorplan check) | flow-4 |
| Kept M7 tracks | a third | 1,830 of 5,463 (33.5%) in 15 stripes; floorplan check passed (macros, pins, layers) | flow-4 own checks, 3_place.odb |
| Utilization, final | | 50.2% (16,281 um2 of cells, 465 of taps, 31,614 of macros over the core) | flow-4 |
| core_clk setup at placement, SS | within about 5% of the period | -1.6 ps worst, TNS -1.9 ps | flow-4 (equal to flow-3) |
| Setup, routed and extracted, both modes | met at SS, TT, FF | func SS -1.7 ps, 3 endpoints, 4.1 ps in all (**missed**); every other mode and corner met | flow-4 signoff slack |
| Hold, routed and extracted, both modes | met at SS, TT, FF | FF -53.7 ps in func and shift, 25 endpoints at working-memory SRAM data pins (**missed**); SS and TT met | flow-4 signoff slack |
| Slew | 320 ps data, 60 ps clock pins | 110 data pins over at SS (worst 420 ps), 2 clock pins at TT 113 ps (**missed**) | flow-4 signoff electrical, clocks |
| Insertion delay at SS | 350 ps core_clk, 420 ps divided | 479.9 / 449.5 / 461.9 ps (**missed**) | flow-4 own checks, signoff SPEF |
| Skew within a domain | 80 ps | core_clk 172.0 ps, clk_q 83.4 (**missed**); clk_h 63.1, cpri_clk 61.0, pkt_clk 30.8 | flow-4 own checks, SS |
| Skew on core_clk to divided-clock crossings | 80 ps | 137 to 162 ps (**missed**); clk_h to clk_q 65.5, clk_q to clk_h 46.7 | flow-4 own checks, SS |
| Scan chains | 16, by clock domain | 16 chains, 401 to 1,043 flops, 14,797 in all | flow-3, same netlist in flow-4 |
| SLVT share | at most 32% of instances | 7.3% (8,853 of 120,633) | flow-4 own checks |
| Global route overflow | none | none, 19.8% of the M2 to M7 resources used | flow-4 |
| Detailed route | no violation | 0 after five passes, 1,200,472 um of wire; 0 after the ECO's route | flow-4 |
| Router check, opens and shorts (signoff routing) | none | pass, 1,192,142 um of wire | flow-4 |
| DRC (flow's KLayout deck), LVS | no error beyond a stock block's | both pass (drc on 203 of 1,015 windows) | flow-4 signoff drc, lvs |
| Static IR drop | 3% per rail | VDD 3.60%, VSS 3.74% at a working-memory macro (**missed**) | flow-4 signoff ir |
| Power, func workload at TT | | 147.3 mW | flow-4 signoff power |
| Crossings, structure, size, netlist equal to synthesis, netlist equal to RTL | pass | all pass | flow-4 signoff |
| Gate-level bench on the final netlist | pass | 22 of 22 | flow-4 signoff gatesim |
| Hand-off views (`make views`), one session a corner | written | GDS, LEF, netlist, SDC, SPEF and Liberty at slow and fast; pkt_clk clock-to-output 413 ps slow, 239 ps fast | flow-4 |
| Own checks on planted faults | each caught | 9 of 9 | checks-1 |

What is open:

* Timing after the one ECO round: setup at SS misses by 1.7 ps on three endpoints, and hold at FF by 53.7 ps on 25 SRAM data
  inputs of the working memory. The ECO repaired hold with both corners in one session, and the macros' timing views are
  typical only. A second ECO round has not run (runs/flow-4_routed_to_gds.rst).
* Slew: 110 data pins over 320 ps at SS after the ECO, whose slew repair estimated the nets it built with wire-load models.
* The clock trees are 30 to 130 ps over their insertion caps and core_clk skew is 172 ps. The SRAM clock branches set the
  latest arrival and every domain is padded to it. The two divider flops sit at the core_clk root, as the plan puts them,
  so signoff's clocks check finds core_clk driving them with no tree between and their clock 331 ps ahead of the other
  core_clk port registers at SS.
* Static IR drop is 3.6 to 3.7% at the working-memory macros against 3%; the grid over the macro band has not been made
  stronger.
* The block is about 2.4 times the planned 50,000 cells in the final database. The estimator, the correction unit and the
  transform engine are each larger than the plan assumed, and no reduction has been tried yet.
* Flat synthesis maps some wide adders as ripple chains; a setup repair after detailed placement mends them
  (runs/flow-3_full_pass.rst).
* Three mutants survive that no test at the ports can see (runs/bench-2_function_group.rst).
* rtl/cordic_serial.sv and rtl/cordic_vector.sv each hold the arctangent table; it is not yet shared.
* The tree stage (`flow/cts_pre.tcl`) names the buffer ahead of the divider's scan loads after its own output net, and the
  final stage renames it (`flow/final_pre.tcl`); the name should be set right in the tree stage at its next run.
* The scan chains are split by clock domain, so the one pkt_clk chain is shorter than the rest.
* CI took about 31 minutes on a clean clone of commit 93fec11 with an empty HOME and six cores (`CI_CORES=6`; 6 of 6
  steps passed), over the 20 minutes aimed at.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; SRAMs, clock gates, clock muxes and synchronizers behind wrappers |
| `models/` | simulation models of the three SRAM macros and the two kit cells used in the RTL |
| `tb/` | the self-checking top-level bench, the divider-phase, four-state and scan-shift simulations |
| `model/` | the bit-accurate reference model, its checks, and the generator of `tests/cases/` |
| `tests/cases/` | generated test inputs and expected packets |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | OpenROAD-flow-scripts configuration and hook scripts, by stage |
| `scripts/` | own checks and CI |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | table of runs and a record of each run that decided something |

## Tools and commands

The project needs the installed `signoff` command, OpenROAD with OpenROAD-flow-scripts (`FLOW_HOME`), Yosys with read_slang,
Verilator, Icarus Verilog, KLayout and Python 3 with NumPy. `scripts/install_deps.sh` installs the packages and stops if a tool
is missing. `scripts/routed_picture.sh`, which is not part of CI, also needs ImageMagick's `convert`.

* `make ci` is the test command that CI runs (`.ci/run`): the model's checks, the divider-phase and four-state simulations,
  `signoff run signoff/uplink_converter.toml --only lock,design,bench,coverage,mutants`, the flow through global placement with
  the placement and floorplan checks, and `signoff run --early` on the placed database. It ends with a line
  `ci: N passed, M failed`.
* `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make eco`, `make final` run one stage each from the
  database of the stage before, under `build/flow`. `make flow` runs every stage whose inputs changed, by content
  (`scripts/stages.py`), through GDS.
* `make signoff` runs `make flow`, then `signoff run signoff/uplink_converter.toml --record` (every check, both modes, SS,
  TT and FF with extracted parasitics) and `scripts/own_checks.sh`. From an empty build folder it took about 4 hours on 14
  threads in run flow-4 (about 40 minutes of it in `signoff run`), and it is not part of CI.
* `make own-checks-faults` runs each own check on an input with a planted fault, which it must report.
* `make views` writes the hand-off views (GDS, LEF, Liberty per corner, netlist, SPEF, SDC) from the final database.
* `python3 model/make_cases.py` regenerates `tests/cases/`.
* `scripts/own_checks.sh` runs the project's own checks on the final database: clock-tree insertion and skew per crossing,
  SLVT share, floorplan, divider phase, four-state and scan-shift simulations.

`build/` is a link to a cache folder on the machine and is not committed, so a clean checkout starts empty.
