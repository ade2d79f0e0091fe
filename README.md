# Uplink converter (ASAP7)

`uplink_converter` takes one CPRI option 5 port (eight 10 MHz LTE antenna-carriers from a radio whose sample clock drifts
against ours) and sends the uplink as O-RAN 7.2 U-plane packets with 9-bit block floating point. It aligns the CPRI stream,
removes the cyclic prefix, runs a 1,024-point FFT per carrier with one radix-2 butterfly per cycle, and takes out the sample
drift: a phase ramp across the bins for the fractional part, a one-sample window slip for whole samples. The drift is measured
on the reference-signal symbols by a least-squares slope and tracked by a second-order loop. The block is hardened flat in
ASAP7 at a 1.0 GHz core clock with on-block 500 MHz and 250 MHz divided clocks, with 21 SRAM macros.

**Release 1.1 is in progress and not signed off.** Its RTL (commit 5cf4d5f) sends O-RAN's 18-byte U-plane header
with startSymbolId 0 to 13, keeps a loss of CPRI alignment in order with the instants already received, gives symbol
tag entries only to captured windows and frees them when the symbol has left, and breaks reference pairing after any
number of configuration changes or restarts (runs/bench-3_header_and_in_flight.rst; bench, coverage and mutants pass).
The shift SDC times every flop behind the clock gates at its real clock arrival (runs/shift-1_clock_gates_in_shift.rst).
Run flow-8 lays this RTL out from an empty build folder with the regional clock structure of run flow-7, and repairs
hold at FF on the global routes before detailed routing (runs/flow-8_mended_rtl.rst). It routed with 0 violations. Its
ECO did not run: the final stage and `signoff run signoff/uplink_converter.toml -j 12` ran on the routed database
without it (5_3_fillcell.odb copied to 5_route.odb, as the stock flow does), so this is not a `make signoff` run and
nothing of release 1.1 is recorded with `--record` or `--release`. It gave SIGNOFF FAIL with 25 checks passed (DRC,
LVS, routing, grid and IR drop, power 145.1 mW, gatesim, mutants, equiv, rtl and crossings among them), failed slack,
clocks and record (its figures are not recorded), and open electrical. On that database signoff fails on slack (setup at SS
-210.9 ps at the capture read mux, 57 endpoints; hold at FF -21.8 ps at working-memory write addresses, 160 endpoints;
hold at TT -1 ps at one) and electrical (222 data pins over 320 ps of slew at SS), which the ECO's SS and FF sessions are
there to repair. The core_clk latency misses its cap at the tree stage (368.3 ps at SS against 350 ps). Release 1.0
below is the last release that went through `make signoff`.

**Release 1.0 (commit dbaa2e9) is not signed off.** Its `make signoff` gave SIGNOFF OPEN: 26 checks pass, and slack
(setup at SS -19.1 ps, hold at FF -2.4 ps) and electrical (13 data pins over 320 ps of slew at SS, 15 at FF) fail only on
their pending rows, and `signoff run --release` fails on the same two. The project's clock-tree check fails on the
insertion caps, the skew within each domain and two crossings. The release record is runs/release-1.rst.

![Routed block](doc/layout_routed.png)

The picture is run flow-8's final database, routed without the ECO (doc/layout_routed.png, the routing picture of the
flow's final report, reduced by `scripts/routed_picture.sh`): the SRAM macros in pale green, M2 to M7 wiring over them,
the CPRI pins on the west edge, the packet pins on the east edge, core_clk alone in the middle of the south edge and the
other clock, reset and scan pins at its east end. doc/layout.png is the placed block of run flow-3 (`scripts/layout_picture.sh`
on its 3_place.odb).

![Clock tree of run flow-8](doc/clock_tree.png)

doc/clock_tree.png is the tree stage of run flow-8 (`PICTURE_CLOCK=1 scripts/layout_picture.sh` on its 4_cts.odb, tree
hooks of commit e48b461): the regional drivers (core_clk root buffers and gate copies) in blue at their regional taps,
the trunk and distribution buffers in red (the central tap at the south edge of the working-memory macros), the local
tree buffers in green, over the placed cells in grey and the macros in purple. doc/layout_flow7_route.png shows the
cells of run flow-7's routed database before the ECO (5_3_fillcell.odb, `scripts/layout_picture.sh`; it draws cells and
macros, not wires).

## Status

### Release 1.1, work in progress

| Item | Target | Measured | Run |
|---|---|---|---|
| Header, alignment loss, tag entries, pairing wraps | tests fail before the mends and pass after | each of the twelfth run's tests fails on commit 831281c; on 5cf4d5f bench 17 of 17, coverage and mutants pass (the two survivors of bench-2), 48 s of simulation | bench-3 |
| Logic checks on the mended netlist | pass | rtl 7 of 7 (1,780 s), equiv 6 of 6, structure 6 of 6, crossings 8 of 8 | `signoff run --only rtl,equiv,structure,crossings -D stage=5_1_grt` on run flow-8 |
| Shift-mode clocks in OpenSTA | every flop timed at its real arrival | 0 of 20 gates without a clock edge and 0 unconstrained endpoints (5,198 with the old SDC) | shift-1 |
| Latest register arrival, tree stage | caps 350 (core_clk) and 420 ps at SS | core_clk 368.3 ps (**over**), clk_h 379.6, clk_q 367.9 ps; skew 34.7 to 50.3 ps at SS; crossings 6.4 to 42.5 ps; 10 core_clk, 27 cpri_clk and 5 pkt_clk tree pins over 80 ps of slew | flow-8 tree stage, own clock-tree check without SPEF |
| Global route and hold at FF before detailed routing | no overflow, hold repaired at both corners | slow corner: setup -242.6 to -66.9 ps, hold -52.4 to +10.1 ps; fast corner: hold -42.6 to -0.0 ps with 2,951 delay cells in the estimate; no overflow after the whole-block route, 1,395,365 um | flow-8 route stage |
| CI on the mended RTL | pass | 7 of 7 in 4,080 s on a clean clone with an empty HOME and `CI_CORES=3`, beside run flow-8 (ci-7, commit 7e4e83b) | ci-7 |
| Capture read select | one register for each half of the read mux, kept through synthesis | both copies, each feeding only its half (`make check-synth`, which fails on a merged copy) | flow-6 synthesis |
| Rotation sums | close without a clock delay | carry-save reduction and a carry-propagate add split into two 13-bit halves; placed WNS at SS +0.2 ps after the placement repair | flow-6 placement |
| Bench with the changed RTL | pass, figures unchanged | 16 of 16; 41,763 cycles, 44,444 ns; coverage 98.7% / 98.2%; mutants 29 of 30 and 18 of 20 | signoff bench, coverage, mutants on the changed RTL; ci-3 |
| Synthesized netlist against the changed RTL | pass | signoff rtl 7 of 7 in 992 s (one of 48,123 compare points rests on 20,000 random cycles, `u_drift_estimator.sequence_phase_next[0]`, as before) | `signoff run --only rtl -D stage=1_synth` on run flow-6's netlist |
| Asynchronous clock pins | cpri_clk below the west strip, pkt_clk at the east end of the south edge | x 16.5 and 329.5 um; own floorplan check passes and catches both moved back | flow-6 floorplan, own-check faults |
| `scan_en` at placement | buffered before the placement repair | 1,474 buffers, at most 13 loads each | flow-6 placement |
| Regional taps | within 10 ps | 3.5 ps apart (178.4 to 181.9 ps) at the tree stage | flow-7 tree stage |
| Latest register arrival | at most 330 ps at SS with the derate before detailed routing, caps 350 (core_clk) and 420 ps | tree stage (placement estimate): core_clk 377.1 ps (**over** the cap), clk_h 384.9, clk_q 383.7 ps; extracted routed database, as the ECO reads it: core_clk 414.7 ps (**over**), clk_h 409.3, clk_q 415.9 ps | flow-7 tree stage, own clock-tree check; flow-7 ECO |
| Skew within a domain and on crossings, tree stage | 80 ps | within a domain 37.8 to 62.1 ps at SS; crossings 9.1 to 53.7 ps; 9 core_clk, 15 cpri_clk and 2 pkt_clk tree pins over the 80 ps clock slew before the ECO's 16 clock repeaters | flow-7 tree stage, own clock-tree check without SPEF |
| Routed clock tree, before the ECO | caps, 80 ps skew and slew | insertion at SS core_clk 456.9, clk_h 454.7, clk_q 504.2 ps (**over**); skew clk_q 121.3 ps at SS and 106.3 at FF (**over**), the other domains 39.7 to 70.0 ps; crossings 23.2 to 63.2 ps; 27 core_clk, 3 clk_q, 12 cpri_clk and 8 pkt_clk pins over 80 ps of slew at SS | flow-7 route stage, own clock-tree check with its extraction |
| Hold repair one corner a session | signoff's view of hold | tree database of flow-6: -1.3 ps at FF with the fast corner alone, -86.2 ps with both corners loaded | hold-1 |
| Global route of the new structure | no overflow, setup and hold repaired | no overflow, 1,390,558 um; slow corner alone: setup -311.1 to -74.6 ps (`u_capture_memory.read_top[28]`), hold -73.7 to +8.3 ps with 346 buffers (flow-6, both corners: 2,100 buffers and no convergence) | flow-7 global route |
| Detailed route | no violation | 0 violations after the route stage's passes, 1,171,102 um, 98.5 minutes on 12 threads, 33.5 GB | flow-7 route |
| ECO, hold at FF (fast corner alone) | 10 ps | -54.6 ps on 2,312 endpoints before, -17.3 ps after 3,568 delay cells in three passes; 70 endpoints keep a miss where the SS setup list leaves no room | flow-7 ECO |
| ECO, setup at SS (slow corner alone) | met with 30 ps | -92.8 ps before, -19.3 ps after the repair (`u_fft_engine.rotate_i_high[23]`, TNS -28.5 ps); the clock delay at its capture flop is refused, since core_clk is over its cap | flow-7 ECO |
| ECO incremental route | no stop on a single overflow | cause of eco-2's GRT-0116 found (one M3 track over between two capture macros, reserve already in place); the ECO now leaves it to the detailed router | eco-3 |
| CI | about 20 minutes | 7 of 7 in 1,968 s (ci-3, commit c679d1c, beside two tree trials) and in 1,873 s (ci-4, commit 0960e8e, beside a global route), each on a clean clone with an empty HOME and `CI_CORES=6`; 7 of 7 in 3,698 s with `CI_CORES=3` beside run flow-7's detailed route (ci-5, commit 20b10ff) and in 3,876 s beside its ECO (ci-6, commit 1ab492d) | ci-3 to ci-6 |

Open for release 1.1:

* The ECO of run flow-8 did not run, so the final database carries no ECO repair and no clock repeaters. The ECO's
  session order (SS repair, hold at FF, detailed route) ran on flow-8's global routes only, where its FF session's
  incremental global route stopped on GRT-0183; that session now routes the whole block globally and has not run on a
  routed database. The ECO, the final stage, `make signoff` with `--record` and `--release`, the views with
  `make check-views` and the SS and FF integration figures of release 1.1 are the next steps.
* On the routed database without the ECO, signoff fails on setup at SS (-210.9 ps at the capture read mux, 57
  endpoints), hold at FF (-21.8 ps at working-memory write addresses, 160 endpoints) and TT (-1 ps, one endpoint), data
  slew (222 pins over 320 ps at SS) and clock slew at TT (88 pins over 60 ps).
* The latest core_clk register arrival is over the 350 ps cap: 368.3 ps at SS at flow-8's tree stage, 377.1 ps at
  flow-7's and 414.7 ps in flow-7's extracted routed database after its clock repeaters. Four attempts at the tree stage
  are recorded (trials 8 to 11 of cts-2); the release goes on with this miss.
* Setup at SS missed by 19.3 ps after flow-7's ECO repair at `u_fft_engine.rotate_i_high[23]`, the carry of the 26-bit
  three-operand sum `ic_high + qs_high + rounding`; moving the rounding term into the stage before was not tried.
* CI takes 25 to 68 minutes depending on the cores it gets (4,080 s with `CI_CORES=3` beside a flow run), over the 20
  aimed at.
* The cell count, the scan chain split and the surviving mutants of release 1.0 (below) stay as they are.

### Release 1.0

Release 1.0 was built from an empty build folder on a fresh clone: synthesis through detailed routing at commit 00efbb2,
whose stage inputs are those of the release, then the ECO, the final stage and `make signoff NUM_CORES=14` at dbaa2e9
(runs/release-1.rst). Through detailed routing it repeats run flow-5 exactly. The ECO of the release repairs against the
extracted parasitics with global-route estimates for the nets it changes, puts repeaters on the long clock-tree wires and
a later clock on the capture flops of the one sum that sizing can't mend (runs/eco-1_extracted_repair.rst).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Eight transforms per symbol | at most 42,000 core cycles | 41,763 (FIGURE transform_cycles) | release-1 signoff bench |
| Latency, last CPRI sample to last U-plane beat | at most 60 us | 44.44 us (FIGURE latency_ns) | release-1 signoff bench |
| Bench, coverage, mutants, gate-level bench | pass | 16 of 16; lines 98.7%, branches 98.2%; mutants 29 of 30 caught and control mutants 18 of 20 (three survivors, below); gatesim 22 of 22 | release-1 signoff |
| Divider phase, four-state, scan shift | pass | 26 releases from every counter phase and shift; no unknown control output or divided clock; 16 chains, longest 1,043 | release-1 own checks |
| Cells, planned | about 50,000 first estimate; the corrected plan is the measured size | 120,377 cells and 14,864 flops unit by unit (specification, Size); 113,287 synthesized flat | scripts/unit_size.sh; release-1 signoff size |
| Cells as placed | ceiling 100,000 | 121,382 logic cells in the final database (**over**); signoff size counts 102,371 without buffers and ties | release-1 |
| Die | 90,000 to 92,000 um2, 1.25:1, 52% at the start | 338.85 x 271.08 um (91,855.5 um2) | release-1 signoff goals |
| Setup, routed and extracted | met at SS, TT, FF | func SS -19.1 ps, 7 endpoints, 71.6 ps in all (**missed**); the rest met | release-1 signoff slack |
| Hold, routed and extracted | met at SS, TT, FF | FF -2.4 ps, 4 scan inputs, func and shift (**missed**); SS and TT met | release-1 signoff slack |
| Data slew | 320 ps | 13 pins over at SS (worst 324.2 ps), 15 at FF (329.8 ps) (**missed**); TT met | release-1 signoff electrical |
| Clock tree, port skew, clock-pin slew at TT (signoff clocks) | pass | 34 of 34 items | release-1 signoff clocks |
| Insertion delay at SS | 350 ps core_clk, 420 ps divided | 455.1 ps at the clock-delayed i_low flops (401.3 ps for every other register), 436.9, 443.6 ps (**missed**) | release-1 own checks, signoff SPEF |
| Skew within a domain | 80 ps | at SS core_clk 107.4 (estimate, SRAM pins), clk_h 85.9 (estimate), clk_q 119.6, cpri_clk 105.1 (**missed**); pkt_clk 49.9 | release-1 own checks |
| Skew on core_clk to divided-clock crossings | 80 ps | 11.0 to 58.9 ps; clk_q to core_clk 114.1 ps (estimate, SRAM pin) and clk_q to clk_h 83.4 ps (**missed**) | release-1 own checks, SS |
| Clock-network slew | 80 ps at every tree pin, SS and FF | none over, worst 79.0 ps | release-1 own checks |
| Static IR drop | 3% per rail | VDD 2.10%, VSS 2.14% | release-1 signoff ir |
| Global and detailed route | no overflow, no violation | none with a 15% reserve; 0 violations, 1,188,031 um | release-1 |
| Kept M7 tracks | a third | 1,778 of 5,295 (33.6%) in 14 stripes | flow-5 placed database (the release repeats it) |
| SLVT share | at most 32% of instances | 8.4% of 121,382 | release-1 own checks |
| DRC, LVS, routing, crossings, equivalence, RTL, SDC | pass | all pass | release-1 signoff |
| Power, func workload at TT | | 146.9 mW (estimate: SRAM power from Liberty and the specification's figures) | release-1 signoff power |
| Hand-off views against the flat block | within 25 ps at every port | largest 8.8 ps setup, 10.0 ps hold (SS) | release-1 `make check-views` |
| CI | about 20 minutes | 7 of 7 steps pass in 1,639 s (27.3 min) on a clean clone of commit 5ed12d6 with an empty HOME and `CI_CORES=8`, beside `signoff run --release` (ci-1: 1,523 s beside a route run) | ci-2 |

What is closed: the function, the outline, the grid and its drop, routing, DRC and LVS, the clock network's slew, signoff's
clock checks, and the views.

What is open:

* Setup at SS misses by 19.1 ps at the capture read mux (`u_capture_memory.slice_pair[0]` to `read_top` and `read_bottom`,
  a 75-load buffer tree and two long wires), which the ECO estimated as met. Hold at FF misses by 2.4 ps at four scan
  inputs, and 13 to 15 data pins are up to 10 ps over the slew limit. Three attempts are recorded: the ECO of run flow-5,
  trial eco-1 and the release's ECO. A second ECO round on the extracted release database (trial eco-2) met both in its
  estimate but stopped in the incremental global route on congestion (GRT-0116), cause not found; a copy of
  `slice_pair[0]` for each half of the mux has not been tried.
* The clock trees miss the insertion caps, the skew within each domain and two crossings (runs flow-4, cts-1 and flow-5 and
  the release). The clk_q tree, which spans the die, is the deepest branch and sets the latency that the other branches
  are padded to, and the capture macros' clock pins hang on repeater chains. The ECO's clock delay on five i_low flops is
  intended skew and sets core_clk's latest register arrival.
* The placement repair sees the unbuffered `scan_en` net, whose slew enters the capture enables through a gate held by
  case analysis, so the placement figure is not meaningful; `scan_en` is buffered only at the tree stage (release 1.1
  buffers it in the placement repair).
* The block is about 2.4 times the first estimate and over the 100,000-cell ceiling; the corrected plan is the measured
  size, and no cell was found to serve no function in the flat netlist.
* The ECO stage routes the touched nets with the other wires kept, and falls back to a full reroute only if the router
  stops on a pin access, as it did once in run flow-4 (DRT-1231).
* The per-domain power rests on signoff's per-instance report, where the SRAM macros carry only their Liberty power.
* Three mutants survive that no test at the ports can see (runs/bench-2_function_group.rst).
* The scan chains are split by clock domain, so the one pkt_clk chain is shorter than the rest.
* CI takes about 25 to 27 minutes, over the 20 aimed at; synthesis and global placement alone take about 15.

## Hand-off views

`make views` writes the views from the final database into `build/views`: the GDS, a LEF abstract (outline, pins as
placed, M9 supply pins, M1 to M8 covered except the kept M7 stripes), the Verilog netlist, SPEF, the SDC of each mode, and
two Liberty timing models per corner (SS, TT, FF, functional mode), a normal view for setup and a minimum view for hold,
each in an openroad session of its own. `make check-views` times the LEF and Liberty in a wrapper against the flat block
at each corner, and `make check-views-faults` shows that it reports a removed arc, a moved pin and a wrong minimum view.
`make integration-figures` prints the clock arrival and packet clock-to-output per corner and the power by clock domain.
doc/integration.rst tells the top how to place, power, clock, time and test the block. None of the views is committed.
The released views are rebuilt by checking out commit dbaa2e9 and running `make signoff NUM_CORES=14`, then `make views
check-views`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; SRAMs, clock gates and synchronizers behind wrappers |
| `models/` | simulation models of the three SRAM macros and the kit's clock gate cell used in the RTL |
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

* `make ci` is the test command that CI runs (`.ci/run`). The function group (the model's checks, the divider-phase and
  four-state simulations, `signoff run signoff/uplink_converter.toml --only lock,design,bench,coverage,mutants`) runs beside
  the flow through global placement, and then `signoff run --early` on the placed database runs beside the placement,
  floorplan and scan checks. `CI_CORES` sets the threads the two sides share. It ends with a line `ci: N passed, M failed`.
* `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make eco`, `make final` run one stage each from the
  database of the stage before, under `build/flow`. `make synth` ends with `make check-synth`, which fails the stage and
  removes its database unless the netlist holds both copies of the capture read select, each feeding only its half. `make flow` runs every stage whose inputs changed, by content
  (`scripts/stages.py`), through GDS.
* `make signoff` runs `make flow`, then `signoff run signoff/uplink_converter.toml --record` (every check, both modes, SS,
  TT and FF with extracted parasitics) and `scripts/own_checks.sh`. It took 3 hours 19 minutes through GDS and 44.5 minutes
  for the checks on 14 threads from an empty build folder in the release run, and is not part of CI.
* `make own-checks-faults` runs each own check on an input with a planted fault, which it must report.
* `make views`, `make check-views`, `make check-views-faults` and `make integration-figures` are described under
  Hand-off views. They read the final database and are not part of CI.
* `scripts/own_checks.sh` runs the project's own checks on the final database: clock-tree insertion, skew per domain and
  crossing, and slew at every pin of the clock network, SLVT share, floorplan, divider phase, four-state and scan-shift
  simulations.
* `make route` repairs the global routes with the slow corner alone, then repairs hold at FF in a session of the fast
  corner alone (`flow/eco_hold.tcl`, within the SS setup slack that a slow-corner report of the same routes lists), and
  routes the block. `make eco` runs the ECO in sessions of one corner each: the SS repair with its setup list
  (`flow/eco.tcl`), the hold session at FF (`flow/eco_hold.tcl`) and the routing session (`flow/eco_finish.tcl`), then the
  extraction and a timing report per corner. `make shift-clock-probe` shows the shift-mode clocks through the clock gates
  in OpenSTA on a tree-built database (runs/shift-1_clock_gates_in_shift.rst). `scripts/corner_probe.tcl` compares a database's hold with one corner and with both corners loaded
  (runs/hold-1_one_corner_sessions.rst).
* `scripts/layout_picture.sh ODB PNG` draws a placed database; with `PICTURE_CLOCK=1` it also marks the clock
  distribution, the regional drivers and the tree buffers (doc/clock_tree.png).
* `scripts/unit_size.sh` synthesizes each unit on its own for the size table of the specification, and
  `scripts/equiv_cordic.sh` proves both CORDICs equal to those of the frozen RTL.
* `python3 model/make_cases.py` regenerates `tests/cases/`.

`build/` is a link to a cache folder on the machine and is not committed, so a clean checkout starts empty.
