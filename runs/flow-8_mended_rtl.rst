flow-8: the mended RTL laid out, with hold at FF repaired before detailed routing
================================================================================

Run flow-8 lays out the RTL of commit 5cf4d5f (the U-plane header, the alignment loss, the tag entries and the pairing
mends of record bench-3) from an empty build folder with ``python3 scripts/stages.py --cores 12`` in
``/var/cache/uplink_build``. Synthesis through the tree stage ran at commit 5cf4d5f with the flow of that commit (the
tree hooks of e48b461), and the route stage at commits b2dc0bb to its last fix below. The global route stage now repairs
hold at FF in a session of the fast corner alone before detailed routing, so that the ECO only finishes.

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
     - Notes
   * - synthesis
     - 7.9
     - 113,414 cells
   * - floorplan
     - 2.1
     -
   * - placement
     - 22.3
     - beside the function group and a unit synthesis
   * - clock tree
     - 23.7
     - beside CI
   * - global route and repair, slow corner
     - 25.3, three times
     - no overflow; setup -242.6 to -66.9 ps (``u_fft_engine.rotate_i_high[23]`` during the repair), hold -52.4 to +10.1
       ps with 303 hold buffers
   * - hold at FF on the global routes
     - about 20
     - 2,951 delay cells, hold at FF -42.6 to -0.0 ps in the session's estimate; the whole block routed globally again,
       no overflow, 1,395,365 um
   * - detailed route
     - 148.3
     - 39,387, 5,337, 3,554, 111, 2, 1, 1, 0 violations; 1,183,867 um; 32.0 GB peak at 12 threads (run flow-7: 98.5
       minutes, 38,460 and 5,324 after its first two passes)
   * - ECO
     - not run
     - the ECO of this revision was tried only on the global routes (below); it did not fit in the time left
   * - final
     - 
     - on the routed database without the ECO: 5_3_fillcell.odb copied to 5_route.odb, as the stock flow does, and
       ``make final``

Tree stage
----------

The project's clock-tree check (``scripts/clock_tree_report.tcl``, functional mode, placement estimate with M5 clock
wires) on 4_cts.odb:

.. code-block:: text

   FAIL clock_tree func slow insertion core_clk: 368.3 ps (cap 350 ps)
   PASS clock_tree func slow insertion clk_h: 379.6 ps (cap 420 ps)
   PASS clock_tree func slow insertion clk_q: 367.9 ps (cap 420 ps)
   PASS clock_tree func slow skew core_clk: 42.9 ps (limit 80 ps), estimate: earliest or latest sink is a macro pin
   PASS clock_tree func slow crossing clk_q to clk_h: 42.5 ps over 202 + 352 sinks (limit 80 ps)
   FAIL clock_tree func slow slew core_clk: 102.9 ps at clock_distribution_5_0/A (BUFx16f_ASAP7_75t_SL), 10 of 4793 pins over (limit 80.0 ps from set_max_transition -clock_path)
   FAIL clock_tree func slow slew cpri_clk: 129.3 ps at clkbuf_leaf_90_cpri_clk/A (BUFx16f_ASAP7_75t_SL), 27 of 3831 pins over (limit 80.0 ps from set_max_transition -clock_path)

Skew within a domain is 34.7 to 50.3 ps at SS and 31.6 to 40.6 ps at FF, crossings 6.4 to 42.5 ps. The ECO's clock
repeaters serve the slew misses. core_clk's latest arrival is 9 ps lower than in run flow-7 (377.1 ps) and still over its
cap.

Global route stage
------------------

The first two attempts stopped, each on a fault of the stage's scripts, fixed in the commit named:

1. ``[ERROR DPL-0036] Detailed placement failed`` on ``wire25066``, a wire repeater that ``repair_design`` put over the
   middle of a macro, beyond the placer's default search of 500 sites and 100 rows. The legalization after a repair now
   searches 3,000 sites and 1,000 rows (commit 7e4e83b).
2. The hold session at FF stopped in the incremental global route three times. First while it placed its cells
   (``[ERROR GRT-0183] Net eco_hold_1224_net26797: heap underflow during 3D maze routing``, 1,224 cells in). With new
   nets estimated from placement until the session's end (commit 898fa3f), at the end on a delay cell's net at the
   capture macro pin ``wd_in[248]``, where two cells alone routed in a probe session. With a macro input's cells at its
   net's driver (commit efffdf0), at the end on an untouched net (``net19660``). The cause in the router was not found.
   The session now routes the whole block globally at its end (commit e55d836; 6.2 minutes, no overflow).

.. code-block:: text

   Global route before repair, slow: setup -242.6 ps, hold -52.4 ps, setup TNS -7678.5 ps
   Global route after repair, slow: setup -66.9 ps, hold 10.1 ps, setup TNS -194.5 ps
   timing_report: 1416 endpoints under 300 ps of setup at slow in .../5_1_grt_setup_ss.txt
   ECO before fast: setup 317.7 ps, hold -42.6 ps, setup TNS 0.0 ps
   ECO hold: pass 1, 2019 endpoints under 10 ps at FF
   ECO after hold pass 3 fast: setup 317.7 ps, hold -0.0 ps, setup TNS 0.0 ps
   ECO hold: 2951 delay cells at endpoint pins

ECO trial on the global routes
------------------------------

The ECO's new session order (SS repair, then hold at FF, then the detailed route) was tried on 5_1_grt.odb without
parasitics, two threads, beside the detailed route. The SS session ran through (setup in its estimate -170.4 ps before,
at ``u_capture_memory.read_top[14]``, and -4.9 ps after, at ``u_fft_engine.rotate_i_high[23]``; 26 clock repeaters; 602
nets handed on). The hold session's incremental route of 1,452 nets stopped on ``[ERROR GRT-0183] Net
eco_hold_295028665_net28786: heap underflow during 3D maze routing``, and a whole-block route after that error in the
same session stopped on ``[ERROR GRT-0171] Invalid index for position (377, 208)``. With new nets estimated from
placement and the whole block routed globally at the session's end (commit 7955816), the session ran through (7.2
minutes of global route, no overflow). The routing session was not tried. The -170.4 ps at the start, against -66.9 ps
after the route stage's slow-corner repair, was not traced; the delay cells of the hold session at FF are the change
between the two.

Sign-off without the ECO
------------------------

``make final`` on 5_3_fillcell.odb copied to 5_route.odb (with 5_1_grt.sdc as 5_route.sdc, as the stock flow copies
them), then ``signoff run signoff/uplink_converter.toml -j 12`` without ``--record``, 85 minutes:

.. code-block:: text

   FAIL  slack        43 of 48 items passed, 1463 s
         fail setup/func/SS: -0.21086 ns (at least 0), u_capture_memory.slice_pair_top[0]$_DFFE_PP_/QN to u_capture_memory.read_top[10]$_DFFE_PP_/D; 57 of 33218 endpoints miss, by 2.861 ns in all
         fail hold/func/FF: -0.021793 ns (at least 0), u_fft_engine.work_write_address[13]$_DFF_P_/QN to u_working_memory.g_set[0].g_bank[1].u_sram.u_macro/waddr_in[6]; 160 of 33215 endpoints miss, by 0.9549 ns in all
         fail hold/func/TT: -0.001 ns (at least 0), u_fft_engine.work_write_address[10]$_DFF_P_/QN to u_working_memory.g_set[0].g_bank[1].u_sram.u_macro/waddr_in[3]; 1 of 33215 endpoints miss, by 0.001 ns in all
   OPEN  electrical   7 of 13 items passed, 1457 s
         fail slew/func/SS: 222 pins over; worst _168368_/B 0.5965 ns (at most 0.32), _167805_/B 0.5772 ns (at most 0.32)
   FAIL  clocks       32 of 34 items passed, 2820 s
         fail slew/func/TT: 83.026 ps (at most 60), u_drift_estimator.angle_buffer[28]$_DFFE_PP_/CLK; 88 of 14620 pins over
   PASS  ir           2 of 2 items passed, 3502 s
   PASS  drc          3 of 3 items passed, 4212 s
   PASS  gatesim      24 of 24 items passed, 4245 s
   PASS  mutants      2 of 2 items passed, 4258 s
   FAIL  record       14 of 18 items passed, 0 s
   figures: ... power_mw=145.13 period_ns=1 setup_slack_ns=-0.21086 hold_slack_ns=-0.021793 ...
   SIGNOFF FAIL uplink_converter (not signed off): 25 passed; failed: slack, clocks, record; open: electrical; not applicable: frozen, antenna, rebuilt, levels, faults

The shift mode repeats the functional figures. The ECO's SS session is there for the setup, data slew and clock slew
misses and its FF session for hold; neither ran on this database. ``record`` fails because runs/signoff.csv holds
release 1.0's figures and this run was not recorded. The project's own checks (``scripts/own_checks.sh``) were started
after signoff and their result is not in this record.

``make integration-figures FIGURES_CORNERS=TT`` on the same database and signoff's power report: 93.6 mW per instance,
6.65 mW of it in the clock network (core_clk 4.10, clk_h 1.20, clk_q 0.85, cpri_clk 0.34, pkt_clk 0.16 mW).

ECO on the routed database
--------------------------

``python3 scripts/stages.py --cores 12`` at commit 9b9b887 ran the ECO on 5_3_fillcell.odb and the final stage, 2 hours
23 minutes in all. A first start at the commit before was stopped in its hold session: its SS session had refused the
clock delay at the two carry flops of the rotation sum, since the guard took the lower of core_clk's 350 ps cap and its
latest register arrival, and core_clk's latest arrival in the extracted routes is already 425.3 ps.

.. code-block:: text

   ECO before slow: setup -210.9 ps, hold 5.5 ps, setup TNS -2861.3 ps
   ECO clock slew: 16 repeaters on 744 clock nets, 0 of them at the largest size
   ECO after setup repair slow: setup -29.3 ps, hold -1.9 ps, setup TNS -50.9 ps
   ECO skew: 3 stages ahead of 2 flops on clknet_leaf_8_u_fft_engine.u_datapath_gate.region_1.u_macro_clock (39.3 ps asked)
   ECO after repair slow: setup 6.4 ps, hold 11.4 ps, setup TNS 0.0 ps
   ECO before fast: setup 332.1 ps, hold -21.1 ps, setup TNS 0.0 ps
   ECO after hold pass 3 fast: setup 332.1 ps, hold 10.0 ps, setup TNS 0.0 ps
   ECO hold: 485 delay cells at endpoint pins
   ECO route: 1746 nets handed over
   [INFO DRT-0199]   Number of violations = 0.
   timing_report slow: setup WNS -15.5 ps, TNS -15.5 ps; hold WNS 8.1 ps
   timing_report fast: setup WNS 330.2 ps, TNS 0.0 ps; hold WNS -17.1 ps

The SS session starts from signoff's own figure (-210.9 ps). The hold session's whole-block global route on the routed
database routed only the 1,822 nets without wires (43 s, no overflow). The detailed route took 18 passes and 93
minutes on 12 threads (12,026 violations after the first, 0 after the last, 34.3 GB), 1,181,308 um; no DRT-1231 stop.
Extracted after routing, the capture read mux misses setup at SS again (``u_capture_memory.read_top[23]`` from
``slice_pair_top[0]``, -15.5 ps, where the routing session's estimate had no setup slack below +2.1 ps), and scan inputs miss hold at FF
(``u_fft_engine.carrier[0]/SI`` -17.1 ps, ``u_reference_memory.g_macro[4]`` wd_in[72] -16.2 ps) against +10.0 ps in
the hold session's estimate. Both sessions estimate the nets they change from placement. Setup lost at least 17.6 ps and hold at
FF 27 ps between those estimates and the extraction, more than the 10 ps hold margin that the hold session repairs to.
A second ECO round would cost another detailed route of about 90 minutes and was not run.

Sign-off after the ECO
----------------------

``make signoff NUM_CORES=12`` at commit cec9377 found every stage up to date and ran signoff with ``--record`` (72
minutes) and the own checks (14 minutes):

.. code-block:: text

   OPEN  electrical   9 of 13 items passed, 1473 s
         fail slew/func/SS: 11 pins over; worst u_clock_reset.u_clk_q_gate.u_macro/SE 0.3442 ns (at most 0.32), _122393_/A1 0.3259 ns (at most 0.32)
         fail slew/func/TT: 1 pins over; worst u_clock_reset.u_clk_q_gate.u_macro/SE 0.3239 ns (at most 0.32)
   FAIL  slack        45 of 49 items passed, 1488 s
         fail pending/hold/*/TT: nothing fails under the pending row uplink_converter:slack:hold/*/TT: remove the row
         fail setup/func/SS: -0.015454 ns (at least 0), u_capture_memory.slice_pair_top[0]$_DFFE_PP_/QN to u_capture_memory.read_top[23]$_DFFE_PP_/D; 1 of 33218 endpoints miss, by 0.01545 ns in all
         fail hold/func/FF: -0.017137 ns (at least 0), u_fft_engine.info[61]$_DFF_P_/QN to u_fft_engine.carrier[0]$_SDFFE_PN0P_/SI; 195 of 33215 endpoints miss, by 1.078 ns in all
   OPEN  clocks       32 of 34 items passed, 2865 s
         fail slew/func/TT: 76.52 ps (at most 60), u_egress_fifo.out_data[1]$_SDFFCE_PP0P_/CLK; 56 of 14620 pins over
   FAIL  record       0 of 1 items passed, 0 s
         fail pending/*: nothing fails under the pending row uplink_converter:record:*: remove the row
   figures: ... cell_area_um2=16022 wire_length_um=1.1813e+06 power_mw=145.23 setup_slack_ns=-0.015454 hold_slack_ns=-0.017137 ...
   SIGNOFF FAIL uplink_converter (not signed off): 25 passed; failed: slack, record; open: clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

   FAIL clock_tree func slow insertion core_clk: 470.5 ps (cap 350 ps)
   FAIL clock_tree func slow skew core_clk: 91.1 ps (limit 80 ps)
   FAIL clock_tree func slow crossing clk_q to core_clk: 88.2 ps over 455 + 169 sinks (limit 80 ps)
   FAIL clock_tree func slow slew core_clk: 126.4 ps at clock_distribution_2_0/A (BUFx16f_ASAP7_75t_SL), 18 of 4813 pins over (limit 80.0 ps from set_max_transition -clock_path)
   own checks: 4 of 9 failed

The shift mode repeats the functional figures. Slack and record fail partly on two pending rows that the run left with
nothing under them (hold at TT, and the record itself, since ``--record`` wrote runs/signoff.csv); both rows are removed
after the run. The remaining misses stand in signoff/pending.

The clock-tree check's core_clk slew points at the ECO. All nine distribution buffers' inputs read 125.3 to 126.4 ps at
SS, and signoff's hold paths show them behind ``clock_repeater_1528540`` (BUFx12f, fanout 9), the repeater that the
ECO's SS session put "toward 9 loads of clock_trunk_1_clock" from a placement estimate. The clocks behind the trunk
arrive 45 to 48 ps later than the ECO's own estimate (core_clk 470.5 against 425.3 ps, clk_h 446.5 against 401.2, clk_q
444.0 against 395.6), and cpri_clk, which has no trunk, 4 ps earlier. The repeater stands at (195.6, 94.5) um, halfway
between ``clock_trunk_1`` at (163.3, 89.6) and the nine buffers, which sit together at the central tap (226.6 to 227.8,
97.5 to 99.1). In signoff's SS SPEF its output net has 9.3 fF of wire and 2,438 ohm of resistance in all, and the trunk
net before it 5.2 fF and 1,251 ohm, so both halves are routed resistive and the ECO's placement estimate did not see
it (a probe script on 6_final.odb and the SPEF, not committed). The repeater was not taken out or resized, and the
trunk's layers were not constrained; a new ECO round would cost another detailed route.

.. list-table::
   :header-rows: 1

   * - Figure
     - Without the ECO
     - After the ECO
   * - Setup, func SS
     - -210.9 ps, 57 endpoints
     - -15.5 ps, 1 endpoint
   * - Hold, FF
     - -21.8 ps, 160 endpoints
     - -17.1 ps, 195 endpoints
   * - Hold, TT
     - -1 ps, 1 endpoint
     - met
   * - Data slew over 320 ps, SS
     - 222 pins
     - 11 pins
   * - Clock pins over 60 ps at TT
     - 88
     - 56
   * - Power, TT
     - 145.1 mW
     - 145.2 mW

``make views check-views check-views-faults`` on the final database (39 minutes, beside signoff): check-views passes at
SS, TT and FF (412 slacks each, largest 6.0 ps in setup at SS and 4.0 ps in hold at FF), and the planted-fault copy
fails on its three faults. ``make integration-figures`` gives the figures in the integration notes.

Not run: ``signoff run --release``, and a second ECO round.
