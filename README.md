# Uplink converter (ASAP7)

`uplink_converter` takes one CPRI option 5 port (eight 10 MHz LTE antenna-carriers from a radio whose sample clock drifts
against ours) and sends the uplink as O-RAN 7.2 U-plane packets with 9-bit block floating point. It aligns the CPRI stream,
removes the cyclic prefix, runs a 1,024-point FFT per carrier with one radix-2 butterfly per cycle, and takes out the sample
drift: a phase ramp across the bins for the fractional part, a one-sample window slip for whole samples. The drift is measured
on the reference-signal symbols by a least-squares slope and tracked by a second-order loop. The block is hardened flat in
ASAP7 at a 1.0 GHz core clock with on-block 500 MHz and 250 MHz divided clocks, with 21 SRAM macros.

**Release 1.1 is in progress and not signed off.** Its RTL (commit 84eb292) sends O-RAN's 18-byte U-plane header
with startSymbolId 0 to 13, keeps a loss of CPRI alignment in order with the instants already received, gives symbol
tag entries only to captured windows and frees them when the symbol has left, and breaks reference pairing after any
number of configuration changes, restarts or dropped reference symbols (runs/bench-3_header_and_in_flight.rst,
runs/bench-4_drop_wrap.rst). The shift SDC times every flop behind the clock gates at its real clock arrival
(runs/shift-1_clock_gates_in_shift.rst). The ECO keeps a clock change only where the extracted routes show it lowering
the slew it repairs with no insertion, skew or crossing figure worse behind it (runs/eco-4_clock_judge.rst).

Run flow-9 lays out the RTL of 84eb292 with this ECO from synthesis. It is routed (0 violations after the detailed
route); its ECO, final stage and `make signoff` have not run, so no sign-off figure of this RTL's layout is given here
yet. The last laid-out and signed
figures below are those of run flow-8, the RTL of commit 5cf4d5f (before the dropped-reference mend) with the ECO before
the clock judge. That run's `make signoff NUM_CORES=12` at commit cec9377 gave SIGNOFF FAIL with 25 checks passed, on
setup at SS (-15.5 ps at one capture read-mux endpoint) and hold at FF (-17.1 ps on 195 endpoints) and on two pending rows
that it left empty, since removed. `signoff run --release` was not run. Release 1.0 below is the last release.

**Release 1.0 (commit dbaa2e9) is not signed off.** Its `make signoff` gave SIGNOFF OPEN: 26 checks pass, and slack
(setup at SS -19.1 ps, hold at FF -2.4 ps) and electrical (13 data pins over 320 ps of slew at SS, 15 at FF) fail only on
their pending rows, and `signoff run --release` fails on the same two. The project's clock-tree check fails on the
insertion caps, the skew within each domain and two crossings. The release record is runs/release-1.rst.

![Routed block](doc/layout_routed.png)

The picture is run flow-8's final database after its ECO (doc/layout_routed.png, the routing picture of the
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

Run flow-9 (runs/flow-9_drop_wrap_and_clock_judge.rst) lays out commit 84eb292 through the ECO, whose clock trial and
clock check ran on it, and has not reached the final stage's sign-off. The table gives run flow-8, the layout of the RTL
before the dropped-reference mend, and the bench runs of the present RTL; run flow-9's clock figures follow it.

Run flow-8 (runs/flow-8_mended_rtl.rst) was built from an empty build folder with `python3 scripts/stages.py --cores 12`:
synthesis through the route stage at the commits that its record names, then the ECO and the final stage at commit
9b9b887, whose stage inputs are those of cec9377. `make signoff NUM_CORES=12` at cec9377 then found every stage up to
date and ran the checks, 72 minutes for signoff and 14 for the own checks.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Mended header, alignment loss, tag entries, pairing wraps | each test fails before its mend and passes after | each of the twelfth run's tests fails on commit 831281c and passes on 5cf4d5f | bench-3 |
| Pairing across 256 dropped reference symbols | the test fails before the mend and passes after | the long bench's drop_wrap fails on c249a7f's symbol_capture (20 errors) and passes on 84eb292; signoff's bench 17 of 17 on 84eb292, 37.1 s of simulation | bench-4 |
| Eight transforms per symbol | at most 42,000 core cycles | 41,763 (FIGURE transform_cycles) | flow-8 signoff bench |
| Latency, last CPRI sample to last U-plane beat | at most 60 us | 44.44 us (FIGURE latency_ns) | flow-8 signoff bench |
| Bench, coverage, mutants, gate-level bench | pass | 17 of 17, 48 s of simulation; lines 98.8%, branches 98.4%; mutants 30 of 30 caught and control mutants 18 of 20 (two survivors, below); gatesim 24 of 24 on the synthesized and the final netlist | flow-8 signoff |
| Divider phase, four-state, scan shift, floorplan | pass | 26 releases from every counter phase and shift; no unknown control output; 16 chains, longest 1,019, flushed in 3,073 cycles; floorplan check passes | flow-8 own checks |
| Shift-mode clocks in OpenSTA | every flop timed at its real arrival | 0 of 20 gates without a clock edge and 0 unconstrained endpoints (5,198 with the old SDC) | shift-1 |
| Cells as placed | ceiling 100,000 | 117,609 logic cells in the final database (**over**); signoff size counts 102,522 without buffers and ties, of 113,393 synthesized | flow-8 own checks; signoff size |
| Die | 90,000 to 92,000 um2, 1.25:1 | 338.85 x 271.08 um (91,855.5 um2) | flow-8 signoff goals |
| Setup, routed and extracted | met at SS, TT, FF | func SS -15.5 ps at `u_capture_memory.read_top[23]` from `slice_pair_top[0]`, 1 of 33,218 endpoints (**missed**); the rest met | flow-8 signoff slack |
| Hold, routed and extracted | met at SS, TT, FF | FF -17.1 ps at `u_fft_engine.carrier[0]/SI`, 195 endpoints, 1,078 ps in all, func and shift (**missed**); SS and TT met | flow-8 signoff slack |
| Data slew | 320 ps | 11 pins over at SS (worst 344.2 ps at `u_clock_reset.u_clk_q_gate.u_macro/SE`) and 1 at TT (323.9 ps, the same pin) (**missed**); FF met | flow-8 signoff electrical |
| Clock tree, port skew, clock-pin slew at TT (signoff clocks) | pass | trees and port skew pass; 56 of 14,620 clock pins over 60 ps at TT, worst 76.5 ps (**missed**) | flow-8 signoff clocks |
| Insertion delay at SS | 350 ps core_clk, 420 ps divided | core_clk 470.5 ps, clk_h 446.5, clk_q 444.0 ps (**missed**) | flow-8 own checks, signoff SPEF |
| Skew within a domain | 80 ps | at SS core_clk 91.1 ps (**missed**; 80.8 ps at FF), clk_h 71.6, clk_q 71.4, cpri_clk 53.0, pkt_clk 48.4 ps | flow-8 own checks |
| Skew on crossings | 80 ps | 13.5 to 68.2 ps; clk_q to core_clk 88.2 ps at SS (**missed**; 75.8 ps at FF) | flow-8 own checks |
| Clock-network slew | 80 ps at every tree pin, SS and FF | core_clk 126.4 ps at SS and 138.4 ps at FF at the inputs of the nine distribution buffers, 18 and 16 pins over (**missed**); the other clocks at most 78.5 ps | flow-8 own checks |
| SLVT share | at most 32% of instances | 7.5% of 117,609 | flow-8 own checks |
| Static IR drop | 3% per rail | VDD 2.09%, VSS 2.15% | flow-8 signoff ir |
| Global and detailed route | no overflow, no violation | none; 0 violations after the ECO's route, 1,181,309 um | flow-8 |
| DRC, LVS, routing, crossings, equivalence, RTL, SDC, structure | pass | all pass | flow-8 signoff |
| Power, func workload at TT | | 145.2 mW (estimate: SRAM power from Liberty and the specification's figures); clock network 6.68 mW | flow-8 signoff power; `make integration-figures` |
| Hand-off views against the flat block | within 25 ps at every port | largest 6.0 ps in setup (SS) and 4.0 ps in hold (FF); `make check-views-faults` reports its three planted faults | flow-8 `make views check-views check-views-faults` |
| CI | about 20 minutes | 9 of 9 in 4,719 s on a clean clone of commit e4aee4f with an empty HOME and `CI_CORES=4`, beside run flow-9's clock tree, global and detailed route (**over**); ci-8: 7 of 7 in 2,656 s with `CI_CORES=6` | ci-9 |

Open for release 1.1:

* Setup at SS misses by 15.5 ps at one capture read-mux endpoint, where the ECO's routing session estimated no setup
  slack below +2.1 ps. Hold at FF misses on 195 endpoints by up to 17.1 ps, where the ECO's hold session at FF
  estimated +10.0 ps after 485 delay cells. Both sessions estimate the nets they change from placement. A second ECO
  round, with another detailed route of about 90 minutes, was not run. The read mux also missed after release 1.0's ECO
  and in trial eco-2.
* Data slew misses at 11 pins at SS, the worst at the clk_q gate's SE pin, and 56 clock pins are
  over signoff's 60 ps at TT. Neither was traced.
* In run flow-8 the clock trees miss the insertion caps (core_clk 470.5 ps at SS against 350, clk_h 446.5 and clk_q
  444.0 against 420), core_clk's skew (91.1 ps) and the clk_q to core_clk crossing (88.2 ps). Its ECO put a BUFx12f
  repeater between the trunk and the nine distribution buffers, which it estimated from placement, and the clocks behind
  the trunk arrived 45 to 48 ps later than in its estimate. Before that ECO, core_clk's latest register arrival was
  already 426.3 ps at SS in the extracted routes (368.3 ps at the tree stage's placement estimate); four attempts at the
  tree stage are recorded (trials 8 to 11 of cts-2). The ECO's clock judge keeps such a repeater out, and the
  insertion caps stay missed.
* CI takes 79 minutes with four cores beside a layout run (ci-9) and took 44 minutes with six (ci-8), over the 20
  minutes aimed at. The function group on one core (2,589 s for signoff's bench, coverage and mutants, then 237 s for
  the long bench) and the flow through global placement (1,690 s on three) are the two long sides.
* A weakness listed in record bench-3 has no test: a tag entry freed between a symbol start and its window's first
  sample does not save that window (reasoned). Record bench-4 lists the limits of the drop_wrap test: among them, no
  case writes REFERENCE_MASK between a tag and its dropped window, and the long bench runs outside gatesim, coverage and
  mutants.
* In run flow-9 the route stage's stamp was written again by hand after a fix to the ECO's opening script, which the
  route stage also reads, on the reasoning in record flow-9 rather than a second route. `scripts/stages.py` leans on
  file dates for synthesis: a key change without a newer input file leaves the old netlist under a new stamp.
* Run flow-9's final stage and `make signoff` have not run, so neither the dropped-reference mend nor the ECO's clock
  judge has a sign-off figure. Its ECO ran with the clock judge (record flow-9). On the extracted routes before the
  ECO, core_clk's latest register arrival at SS is 488.6 ps (run flow-8: 426.3), clk_h's 449.8 and clk_q's 504.3 ps,
  core_clk's skew 98.1 ps, and the nine distribution buffers after the trunk see 189.6 ps of slew. The trial routed
  22 repeaters and kept 15; the trunk's two (slew 189.6 to 63.6 ps, core_clk 488.6 to 453.6 ps) went back for the
  clk_h and clk_q crossings, 1.9 and 2.7 ps worse and inside their limit. After the ECO's route the check failed two
  of the 15 (core_clk 459.1 ps, skew 65.8 ps, clk_q to core_clk crossing 90.6 ps behind one of them), and they were
  taken back and routed again; the check then passed with 13 changes. After the ECO, on its own extraction at SS:
  core_clk 450.8 ps, clk_h 442.4, clk_q 472.6 ps, core_clk's skew 57.6 and clk_q's 105.2 ps, the clk_q to core_clk
  crossing 82.1 ps (**missed**), 188.0 ps of slew still after the trunk (**missed**), and setup WNS -82.7 ps at
  `u_capture_memory.read_top[30]` (TNS -732.1 ps).
* The clock judge holds every change behind either sink of a worse figure to account, and one trial of all changes
  together cannot tell which change made a figure worse, so a change that helps goes back with one that harms.
  After the take-back, 14 figures worse than before the ECO lie behind no clock change (the largest the clk_q to clk_h
  crossing at SS, 36.1 to 60.7 ps); they are listed and do not fail the check. Each of its detailed routes runs the
  router's full first passes: 81.4 minutes for the trial's 22 repeaters, and about 98 to take back two.
* `signoff run --release` was not run on release 1.1.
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

* `make ci` is the test command that CI runs (`.ci/run`). The function group (the model's checks, the ECO clock judge's
  cases, the divider-phase and four-state simulations, `signoff run signoff/uplink_converter.toml --only
  lock,design,bench,coverage,mutants`, then the long bench) runs beside
  the flow through global placement, and then `signoff run --early` on the placed database runs beside the placement,
  floorplan and scan checks. `CI_CORES` sets the threads the two sides share. It ends with a line `ci: N passed, M failed`.
* `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make eco-trial`, `make eco`, `make final` run one
  stage each from the
  database of the stage before, under `build/flow`. `make synth` ends with `make check-synth`, which fails the stage and
  removes its database unless the netlist holds both copies of the capture read select, each feeding only its half. `make flow` runs every stage whose inputs changed, by content
  (`scripts/stages.py`), through GDS.
* `make signoff` runs `make flow`, then `signoff run signoff/uplink_converter.toml --record` (every check, both modes, SS,
  TT and FF with extracted parasitics) and `scripts/own_checks.sh`. It took 3 hours 19 minutes through GDS and 44.5 minutes
  for the checks on 14 threads from an empty build folder in the release run, and is not part of CI.
* `make own-checks-faults` runs each own check on an input with a planted fault, which it must report.
* `make long-bench` (`scripts/long_bench.sh`) builds the top-level bench with Verilator and runs its drop_wrap test,
  which simulates 22.3 ms and so stays out of signoff's bench runs (about 3.5 minutes).
* `bash scripts/eco_clock_judge_test.sh` runs the ECO's clock judge on the cases in `tests/cases/eco_clock_judge`.
* `make views`, `make check-views`, `make check-views-faults` and `make integration-figures` are described under
  Hand-off views. They read the final database and are not part of CI.
* `scripts/own_checks.sh` runs the project's own checks on the final database: clock-tree insertion, skew per domain and
  crossing, and slew at every pin of the clock network, SLVT share, floorplan, divider phase, four-state and scan-shift
  simulations.
* `make route` repairs the global routes with the slow corner alone, then repairs hold at FF in a session of the fast
  corner alone (`flow/eco_hold.tcl`, within the SS setup slack that a slow-corner report of the same routes lists), and
  routes the block. `make eco-trial` makes the ECO's clock repeaters alone on the routed database, routes and extracts
  them (`flow/eco_clock_trial.tcl`) and lists those that the clock judge bears out (`scripts/eco_clock_judge.py` on the
  figures of `flow/eco_clock_figures.sh`). `make eco` then runs the ECO in sessions of one corner each: the SS repair
  with the kept repeaters and
  its setup list (`flow/eco.tcl`), the hold session at FF (`flow/eco_hold.tcl`) and the routing session
  (`flow/eco_finish.tcl`), then the extraction, the clock judge against the routed database (a clock change behind a
  worse figure is taken back by `flow/eco_clock_undo.tcl` and routed again, and one still worse fails the stage), and a
  timing report per corner. `make shift-clock-probe` shows the shift-mode clocks through the clock gates
  in OpenSTA on a tree-built database (runs/shift-1_clock_gates_in_shift.rst). `scripts/corner_probe.tcl` compares a database's hold with one corner and with both corners loaded
  (runs/hold-1_one_corner_sessions.rst).
* `scripts/layout_picture.sh ODB PNG` draws a placed database; with `PICTURE_CLOCK=1` it also marks the clock
  distribution, the regional drivers and the tree buffers (doc/clock_tree.png).
* `scripts/unit_size.sh` synthesizes each unit on its own for the size table of the specification, and
  `scripts/equiv_cordic.sh` proves both CORDICs equal to those of the frozen RTL.
* `python3 model/make_cases.py` regenerates `tests/cases/`.

`build/` is a link to a cache folder on the machine and is not committed, so a clean checkout starts empty.
