flow-4: the whole flow from an empty build folder, routed clean, ECO, GDS and sign-off
=====================================================================================

RTL of commit be78cdd (unchanged since bench-2). Flow of commit 0af4067 for synthesis to detailed routing, the ECO stage
of commit 29b3f9d and the final stage of commit fcbaa6a; the stages before each were unchanged by the commits in between.
The build folder started empty. ``python3 scripts/stages.py --through cts --cores 12``, then
``python3 scripts/stages.py --cores 14`` for routing, ECO and the final stage; a 15-core machine with 48 GB.

Synthesis, floorplan and placement
----------------------------------

The same netlist and placement as run flow-3 (113,623 cells after synthesis; the placement repair found the same 159
endpoints and made the same 90 buffers and 158 Vt swaps). Stage times: synthesis 5.7 min, floorplan 1.6 min, placement
12.8 min.

Clock tree
----------

The tree stage of commit d4cc583 (the divider's scan loads behind a buffer of their own, hold repaired to 5 ps). It took
7.0 minutes::

   [INFO RSZ-0040] Inserted 24 buffers.                       (setup)
   [INFO RSZ-0046] Found 2590 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 540 hold buffers.

``scripts/timing_report.tcl`` on 4_cts.odb (propagated clocks, placement parasitics)::

   timing_report slow: setup WNS -113.0 ps, TNS -1226.3 ps; hold WNS -145.0 ps
   u_phase_correction.tau_negated[26]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1296.37 1409.35 -112.98 (VIOLATED)   core_clk
   u_phase_correction.octant_sine[8]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)  377.04  231.99 -145.05 (VIOLATED)   core_clk hold
   timing_report fast: setup WNS 178.5 ps, TNS 0.0 ps; hold WNS -179.2 ps

``scripts/clock_tree_report.tcl`` on 4_cts.odb, func mode, SS, placement parasitics with the platform's clock-wire
estimate::

   FAIL clock_tree func slow insertion clk_h: 501.5 ps (cap 420 ps)
   FAIL clock_tree func slow insertion clk_q: 587.3 ps (cap 420 ps)
   FAIL clock_tree func slow insertion core_clk: 599.2 ps (cap 350 ps)
   FAIL clock_tree func slow skew core_clk: 248.3 ps (limit 80 ps)
   clock_tree func slow: FAIL, 12 of 14 items missed

Global and detailed route
-------------------------

Global routing without the incremental repair took 9.0 minutes::

   M2             1765145        480520           27.22%             0 /  0 /  0
   M3             2277139        684167           30.05%             0 /  0 /  0
   M4             1758097        235734           13.41%             0 /  0 /  0
   M5             2019340        310257           15.36%             0 /  0 /  0
   M6             1589724        265350           16.69%             0 /  0 /  0
   M7             1113819        104507            9.38%             0 /  0 /  0
   Total         10523264       2080535           19.77%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1427738 um
   [INFO ANT-0002] Found 0 net violations.

Detailed routing on 14 threads converged in five passes, where flow-3's second pass on eight threads was still at 9,300
violations after an hour::

   [INFO DRT-0199]   Number of violations = 32257.
   [INFO DRT-0199]   Number of violations = 3406.
   [INFO DRT-0199]   Number of violations = 1789.
   [INFO DRT-0199]   Number of violations = 43.
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 1200472 um.
   Total number of vias = 1286709.
   [INFO DRT-0267] cpu time = 07:57:18, elapsed time = 00:39:52, memory = 25744.89 (MB), peak = 31252.24 (MB)
   [INFO ANT-0002] Found 0 net violations.

The route step took 43.8 minutes, peak 32 GB.

ECO
---

The first ECO run stopped at once: ``flow/eco.tcl`` loaded 5_route.sdc, which the route stage does not write
(``[ERROR STA-0340] cannot open .../5_route.sdc``). It now reads 5_1_grt.sdc. The ECO extracts the routed database in a
session of its own and reads that SPEF for both corners::

   ECO before slow: setup -289.0 ps, hold -108.3 ps, setup TNS -14138.4 ps
   ECO before fast: setup 88.5 ps, hold -111.9 ps, setup TNS 0.0 ps
   [INFO RSZ-0034] Found 264 slew violations.
   [INFO RSZ-0038] Inserted 130 buffers in 264 nets.
   [INFO RSZ-0094] Found 89 endpoints with setup violations.
   [INFO RSZ-0051] Resized 26 instances: 3 up, 0 up match, 0 down, 23 VT
   [INFO RSZ-0046] Found 1260 endpoints with hold violations.
       final |       0 |    1699 |            0 |    +0.3% |   5.004 |   0.000 | u_packetizer.buffer[244]$_DFF_P_/D
   ECO: 4049 nets to route again

The repair estimates the nets it adds with wire-load models (EST-0027), so its own end slack is not the routed one.

The second run kept the other wires, and its router stopped in the second pass::

   [INFO DRT-0199]   Number of violations = 6245.
   [INFO DRT-0199]   Number of violations = 419.
   [ERROR DRT-1231] Pin u_fft_engine.low_i\[3\]$_DFF_P_/D does not have access point

on a flop that the repair had not touched. Commit 29b3f9d takes out every signal wire after the incremental global route
and routes the whole block again along the kept global routes. That run (63 minutes for the stage)::

   ECO: 4049 nets to route again
   ECO: wires of 119161 signal nets taken out
   [INFO DRT-0199]   Number of violations = 32447.
   [INFO DRT-0199]   Number of violations = 3337.
   ...
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 1192142 um.
   Total number of vias = 1291241.
   [INFO DRT-0267] cpu time = 09:24:23, elapsed time = 00:47:28, memory = 29540.23 (MB), peak = 35839.94 (MB)

``scripts/timing_report.tcl`` on 5_route.odb with its own extraction (both corners in one session)::

   timing_report slow: setup WNS -1.7 ps, TNS -4.1 ps; hold WNS 14.3 ps
   u_phase_correction.i_low[25]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1257.40 1259.10   -1.70 (VIOLATED)   core_clk
   timing_report fast: setup WNS 233.2 ps, TNS 0.0 ps; hold WNS -53.7 ps
   u_working_memory.g_set[1].g_bank[0].u_sram.u_macro/wdata_in[41] (fakeregfile_128x64)  416.27  362.58  -53.69 (VIOLATED)

So the one ECO round took setup at SS from -289.0 to -1.7 ps and hold at SS from -108.3 to +14.3 ps; hold at FF went from
-111.9 to -53.7 ps, at SRAM data pins.

Final stage and GDS
-------------------

``make final`` ran only ``do-final``, which writes no GDS; commit 8bfde5c adds ``do-gds``. The stage keys then took the
Makefile's settings and each stage's own recipe in place of the whole Makefile, and the kept stages were stamped with the
new keys (the databases had been built from the same files). The GDS was first streamed by hand with ``do-gds``.

The first ``signoff run`` then stopped in the netlist checks::

   ERROR rtl   ... final.v:123037: ERROR: Cannot add cell `\_016796__scan' because a signal with the same name was already created

The tree stage of commit d4cc583 names the buffer ahead of the divider's scan loads after its output net, so the netlist has
a cell and a wire of one name (the ECO's SPEF lost those pins too, STA-1652). ``flow/final_pre.tcl`` (the final stage's
hook) now renames such instances::

   final_pre: 2 instances renamed apart from nets of the same name

The final stage was run again (10.1 minutes with the GDS). The flow's own report of the final database::

   Macro                                    21   31613.57
   Fill cell                            255543   41031.17
   Tap cell                              15947     465.01
   Timing Repair Buffer                  16093    1544.46
   Sequential cell                       14807    5397.49
   Multi-Input combinational cell        78531    8531.37
   Total                                392144   89390.87

That is 120,633 logic cells (16,281 um2) besides the 21 macros, 15,947 taps and the fill. Die 349.65 x 279.72 um
(97,804 um2), core 346.95 x 277.56 um (96,299 um2); cells, taps and macros fill 50.2% of the core. The flow's own drop
analysis (slow corner, its own power estimate of 336 mW) read 11.9% on VDD and 12.6% on VSS; signoff's ir check, below,
reads 3.6 and 3.7% at its power figure.

Sign-off
--------

``make signoff NUM_CORES=14`` (every stage up to date, then ``signoff run signoff/uplink_converter.toml -j 14 --record``
and ``scripts/own_checks.sh`` with signoff's SPEF)::

   PASS  size         2 of 2 items passed, 43 s
   PASS  structure    6 of 6 items passed, 81 s
   PASS  design       14 of 14 items passed, 95 s
   PASS  bench        16 of 16 items passed, 108 s
   PASS  placement    4 of 4 items passed, 140 s
   PASS  coverage     3 of 3 items passed, 173 s
   PASS  equiv        6 of 6 items passed, 218 s
   PASS  crossings    6 of 6 items passed, 269 s
   PASS  grid         7 of 7 items passed, 318 s
   PASS  lvs          7 of 7 items passed, 661 s
   PASS  power        5 of 5 items passed, 1336 s
   FAIL  electrical   7 of 13 items passed, 1344 s
           fail slew/func/SS: 110 pins over; worst _169208_/A2 0.4201 ns (at most 0.32), _169629_/A2 0.3942 ns (at most 0.32)
           fail slew/func/TT: 13 pins over; worst clkbuf_leaf_25_core_clk_tree_regs/A 0.3949 ns (at most 0.32), ...
           fail slew/func/FF: 9 pins over; worst clkbuf_leaf_25_core_clk_tree_regs/A 0.4078 ns (at most 0.32), ...
           (and the same three in shift mode)
   PASS  parasitics   3 of 3 items passed, 1349 s
   FAIL  slack        45 of 48 items passed, 1351 s
           fail setup/func/SS: -0.001699 ns (at least 0), u_phase_correction.partial_i[0][9]$_DFF_P_/QN to
                u_phase_correction.i_low[25]$_DFF_P_/D; 3 of 33573 endpoints miss, by 0.00413 ns in all
           fail hold/func/FF: -0.053692 ns (at least 0), u_fft_engine.top11[9]$_DFF_P_/QN to
                u_working_memory.g_set[1].g_bank[0].u_sram.u_macro/wdata_in[41]; 25 of 33570 endpoints miss, by 0.1899 ns in all
           fail hold/shift/FF: the same path, 25 of 33559 endpoints
   PASS  corners      11 of 11 items passed, 1351 s
   PASS  macros       15 of 15 items passed, 1377 s
   PASS  gatesim      22 of 22 items passed, 1420 s
   PASS  mutants      2 of 2 items passed, 1686 s
   FAIL  ir           0 of 2 items passed, 1793 s
           fail drop/VDD: 3.6017 % (at most 3), 25.2 mV at u_working_memory.g_set[0].g_bank[1].u_sram.u_macro (223.312, 122.784)
           fail drop/VSS: 3.7387 % (at most 3), 26.2 mV at u_working_memory.g_set[0].g_bank[1].u_sram.u_macro (223.312, 122.4)
   PASS  drc          3 of 3 items passed, 1802 s
           note: the deck ran on 203 of the die's 1015 windows; --seed draws others
   PASS  constrained  19 of 19 items passed, 1926 s
   FAIL  clocks       27 of 34 items passed, 1926 s
           fail tree/func: core_clk: drives 2 registers with no tree between
           fail port_skew/func/SS/core_clk: 0.33132 ns (at most 0.05), u_clock_reset.clk_h_divided$_DFF_P_/CLK at 0.01782,
                mean 0.3491; 3 of 8 port registers over
           fail slew/func/TT: 113.44 ps (at most 60), u_drift_loop.quotient[6]$_SDFFCE_PN0P_/CLK; 2 of 14807 pins over
           (port_skew also at TT 0.259 and FF 0.221 ns; tree and slew also in shift mode)
   PASS  sdc          22 of 22 items passed, 1927 s
   PASS  exceptions   3 of 3 items passed, 1927 s
   PASS  rtl          7 of 7 items passed, 2301 s
   PASS  routing      6 of 6 items passed, 2424 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF FAIL uplink_converter (not signed off): 24 passed; failed: ir, slack, clocks, electrical; not applicable: frozen,
   antenna, rebuilt, levels, faults, record

The figures written to runs/signoff.csv include power_mw 147.323 (func workload, TT), wire_length_um 1.19214e+06 and
synth_cells 113602. The rtl check passes with the ``[[retimed]]`` entries of commit 4b96455, which name the digit-product
arrays that synthesis keeps as memory words; on the placed netlist without them it had found 268 differing registers in
run flow-3.

The failing items were entered in signoff/pending during this run, each with its figure and cause.
A second ``signoff run signoff/uplink_converter.toml -j 12 --record`` on the same database then read them::

   OPEN  electrical   7 of 13 items passed, 848 s
   OPEN  slack        45 of 48 items passed, 853 s
   OPEN  clocks       27 of 34 items passed, 1437 s
   OPEN  ir           0 of 2 items passed, 1661 s
   SIGNOFF OPEN uplink_converter (not signed off): 24 passed; open: ir, slack, clocks, electrical; not applicable: frozen,
   antenna, rebuilt, levels, faults, record

with the same figures in runs/signoff.csv, and utilisation_pct 50.2, placed_cells 120,633, logic_cells 102,636 and
ir_drop_pct 3.74 in its report.

Own checks (``scripts/own_checks.sh``, signoff's SS and FF SPEF)::

   clock_tree func slow   FAIL       194  clock_tree func slow: FAIL, 9 of 14 items missed
   clock_tree func fast   FAIL       194  clock_tree func fast: FAIL, 6 of 11 items missed
   clock_tree shift slow  FAIL       194  clock_tree shift slow: FAIL, 9 of 14 items missed
   clock_tree shift fast  FAIL       194  clock_tree shift fast: FAIL, 6 of 11 items missed
   vt_share               PASS         6  PASS vt_share SLVT: 7.3% of 120633 cells (limit 32%)
   check_floorplan        PASS        15  check_floorplan: passed
   divider_phase          PASS         0  PASS: 13 core resets released, clk_q first rose 4 core cycles after each
   four_state             PASS         1  FOUR-STATE PASS: 400 samples of the control outputs, none unknown
   scan_shift             PASS       303  SCAN SHIFT PASS: 16 chains, longest 1043, 3145 cycles at 10.0 ns

The clock-tree items, func mode, SS::

   FAIL clock_tree func slow insertion clk_h: 449.5 ps (cap 420 ps)
   FAIL clock_tree func slow insertion clk_q: 461.9 ps (cap 420 ps)
   FAIL clock_tree func slow insertion core_clk: 479.9 ps (cap 350 ps)
   PASS clock_tree func slow skew clk_h: 63.1 ps (limit 80 ps)
   FAIL clock_tree func slow skew clk_q: 83.4 ps (limit 80 ps)
   FAIL clock_tree func slow skew core_clk: 172.0 ps (limit 80 ps)
   FAIL clock_tree func slow crossing core_clk to clk_h: 142.4 ps over 308 + 80 sinks (limit 80 ps)
   FAIL clock_tree func slow crossing core_clk to clk_q: 145.1 ps over 35 + 36 sinks (limit 80 ps)
   FAIL clock_tree func slow crossing clk_h to core_clk: 137.1 ps over 1 + 9 sinks (limit 80 ps)
   PASS clock_tree func slow crossing clk_h to clk_q: 65.5 ps over 273 + 380 sinks (limit 80 ps)
   FAIL clock_tree func slow crossing clk_q to core_clk: 161.7 ps over 455 + 169 sinks (limit 80 ps)
   PASS clock_tree func slow crossing clk_q to clk_h: 46.7 ps over 230 + 367 sinks (limit 80 ps)

The scan-shift simulation flushed a pattern through all 16 chains of the final netlist (6_final.v). check_floorplan read
3_place.odb (the script's default), not the final database.

Hand-off views
--------------

``make views`` (one session a corner) wrote the GDS, LEF, netlist, SDCs, SPEF and Liberty at slow and fast from
6_final.odb into build/views. The first clock-to-output row of the pkt_clk outputs reads 413.0 ps in the slow view and
238.6 ps in the fast one, so the fast view carries fast delays.

What the run decided
--------------------

* The whole flow runs from an empty build folder to GDS in about three hours on 14 threads (synthesis 5.7, floorplan 1.6,
  placement 12.8, tree 7.0, route 43.8, ECO 63.1, final 10.1 minutes, less the two ECO runs that stopped), and signoff's
  run takes 40 minutes more.
* Detailed routing converges (0 violations in five passes) at this size and utilization; the ECO route has to redo every
  wire.
* Left for the next round: a second ECO round for the 25 FF hold misses at the working-memory SRAM inputs, the 1.7 ps setup
  miss and the 110 slew misses; the clock trees (insertion, core_clk skew, the divider at the root); the grid at the
  working-memory macros (IR drop 3.7%).
