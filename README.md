# Uplink converter (ASAP7)

`uplink_converter` takes one CPRI option 5 port (eight 10 MHz LTE antenna-carriers from a radio whose sample clock drifts
against ours) and sends the uplink as O-RAN 7.2 U-plane packets with 9-bit block floating point. It aligns the CPRI stream,
removes the cyclic prefix, runs a 1,024-point FFT per carrier with one radix-2 butterfly per cycle, and takes out the sample
drift: a phase ramp across the bins for the fractional part, a one-sample window slip for whole samples. The drift is measured
on the reference-signal symbols by a least-squares slope and tracked by a second-order loop. The block is hardened flat in
ASAP7 at a 1.0 GHz core clock with on-block 500 MHz and 250 MHz divided clocks, with 21 SRAM macros.

![Placed block](doc/layout.png)

The picture shows the placed block of run flow-3 (doc/layout.png, drawn by `scripts/layout_picture.sh` from its
3_place.odb): capture macros along the north and south edges, the two working sets in the band, the reference macros in the
east part, standard cells in grey, pins in green and the kept M7 stripes in orange.

## Status

The design is **not signed off**. The RTL passes its bench, coverage and mutants under `signoff`. Run flow-3 takes the
block through placement (core_clk within 0.2% of its period at SS), the clock tree and global routing with no overflow, and
was in detailed routing when these figures were written; GDS, the final `signoff` run and the hand-off views have not been
made yet. Open items are in `signoff/pending` and below.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Eight transforms per symbol | at most 42,000 core cycles | 41,763 (FIGURE transform_cycles) | bench-2, commit be78cdd |
| Latency, last CPRI sample to last U-plane beat | at most 60 us | 44.44 us (FIGURE latency_ns) | bench-2, commit be78cdd |
| Bench runs | all pass | 11 of 11 | bench-2 |
| Coverage, lines and branches | at least 90% | 98.7% and 98.2% | bench-2 |
| Mutants caught | 85% of 30, 70% of 20 in control | 29 of 30, 18 of 20 | bench-2 |
| Cells as placed | about 50,000, ceiling 100,000 | 110,075 logic cells and 21 macros (**missed**) | flow-3 |
| Synthesized cells (signoff size) | at most 1.5 times 100,000 | 113,623; size passes | flow-3 |
| Utilization at the start | 52% | 52% by the outline; 49% after detailed placement | flow-3 |
| core_clk setup at placement, SS | within about 5% of the period | -1.6 ps worst, TNS -1.9 ps | flow-3, commit 13dc2bf |
| clk_h, clk_q setup at placement, SS | within about 5% | +289.8 ps, +693.9 ps | flow-3 |
| Scan chains | 16, by clock domain | 16 chains, 401 to 1,043 flops, 14,797 in all | flow-3 |
| SLVT share | at most 32% of instances | 6.6% at placement | flow-3 |
| Kept M7 tracks | a third | 1,830 of 5,463 (33.5%) | flow-1 |
| Insertion delay | 350 ps core_clk, 420 ps divided | 462 / 463 / 455 ps (**missed**) | flow-3 tree, placement parasitics |
| Skew within a domain | 80 ps | core_clk 126.8 ps (**missed**), clk_h 59.7, clk_q 70.6 | flow-3 tree |
| Global route overflow | none | none, 20% of the M2 to M7 resources used | flow-3 |
| Setup and hold after global route, func | met | SS setup -199.7 ps, hold -275.9 ps; FF hold -196.8 ps (**missed**) | flow-3 |
| Crossings, structure, size, netlist equal to synthesis | pass | pass (signoff on the netlist after global route) | flow-3 |
| Netlist equal to the RTL (signoff rtl) | pass | 268 of 14,859 registers differ (**open**) | flow-3 |
| Bench on the synthesized and placed-and-routed netlist (signoff gatesim) | pass | 22 of 22 runs pass | flow-3, netlist after global route |
| Setup and hold, both modes, SS and FF, extracted | met | not run: not routed yet | |
| Static IR drop | 3% per rail | not run | |
| DRC, LVS | no error beyond a stock block's | not run | |
| Own checks on planted faults | each caught | 9 of 9 | checks-1 |

What is open:

* Detailed routing of flow-3 ran over this session: the first pass ended with 32,700 violations after 57 minutes on eight
  threads. The ECO stage, the final stage, GDS, `make views` and the full `signoff` run have not run on a routed database.
  `make signoff` has never run from a clean checkout.
* The clock trees are 35 to 110 ps over their insertion caps and core_clk skew is 127 ps. The SRAM clock branches set the
  latest arrival and every domain is padded to it (runs/flow-3_full_pass.rst).
* Hold: the scan input behind the clk_q divider flop misses by 273 ps at SS, because that flop is clocked at the pin and its
  output net carries the divided clock, which repair leaves alone. A commit after flow-3 moves those scan loads behind their
  own buffer (-116 ps left on a trial). At global route, setup also misses by 200 ps, on slews that the skipped incremental
  repair would have mended; the ECO stage now starts with that repair.
* signoff's rtl check finds 268 registers of the synthesized netlist whose next state differs from the RTL (the
  ``partial_ic`` products of the transform engine among them) and 186 netlist registers without an RTL partner. Synthesis
  named that unpacked array's bits ``partial_ic[0][0..75]`` and ``[1][0..74]``, so the registers do not pair by name. The
  gate-level bench passes all 11 runs from four starts on both netlists, which points to naming, but the check stays open
  until the names pair.
* The block is about 2.2 times the planned 50,000 cells. The estimator, the correction unit and the transform engine are each
  larger than the plan assumed, and no reduction has been tried yet.
* Flat synthesis maps some wide adders as ripple chains; a setup repair after detailed placement mends them
  (runs/flow-3_full_pass.rst).
* CI takes about 70 minutes on six cores, over the 20 minutes aimed at.
* Three mutants survive that no test at the ports can see (runs/bench-2_function_group.rst).
* The scan chains are split by clock domain, so the one pkt_clk chain is shorter than the rest.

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
is missing.

* `make ci` is the test command that CI runs (`.ci/run`): the model's checks, the divider-phase and four-state simulations,
  `signoff run signoff/uplink_converter.toml --only lock,design,bench,coverage,mutants`, the flow through global placement with
  the placement and floorplan checks, and `signoff run --early` on the placed database. It ends with a line
  `ci: N passed, M failed`.
* `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make eco`, `make final` run one stage each from the
  database of the stage before, under `build/flow`. `make flow` runs every stage whose inputs changed, by content
  (`scripts/stages.py`), through GDS.
* `make signoff` runs `make flow`, then `signoff run signoff/uplink_converter.toml --record` (every check, both modes, SS and
  FF with extracted parasitics) and `scripts/own_checks.sh`. It takes hours and is not part of CI.
* `make own-checks-faults` runs each own check on an input with a planted fault, which it must report.
* `make views` writes the hand-off views (GDS, LEF, Liberty per corner, netlist, SPEF, SDC) from the final database.
* `python3 model/make_cases.py` regenerates `tests/cases/`.
* `scripts/own_checks.sh` runs the project's own checks on the final database: clock-tree insertion and skew per crossing,
  SLVT share, floorplan, divider phase, four-state and scan-shift simulations.

`build/` is a link to a cache folder on the machine and is not committed, so a clean checkout starts empty.
