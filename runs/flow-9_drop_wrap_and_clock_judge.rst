flow-9: the dropped-reference mend laid out, with the ECO's clock judge
=======================================================================

Run flow-9 lays out the RTL of commit 84eb292 (the dropped-reference mend of record bench-4) from synthesis with
``python3 scripts/stages.py --cores 12 --through route``, then ``--through eco-trial``, in ``/var/cache/uplink_build``, with the flow of commit
1762803, whose ECO keeps a clock change only where the extracted routes bear it out (record eco-4). The flow of the
stages through routing is that of run flow-8 apart from the scan stitch fix below.

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
     - Notes
   * - synthesis
     - 9.1
     -
   * - floorplan
     - 3.0
     -
   * - placement
     - 22.2
     - 14,611 flops in 16 chains of 402 to 1,019
   * - clock tree
     - 23.6
     - core_clk's latest arrival 400.2 ps in the placement estimate (run flow-8: 368.3)
   * - global route and repair, slow corner
     - 29.1
     - no overflow; setup -396.0 to -102.8 ps (``u_capture_memory.read_top[17]``), hold -49.2 to +9.2 ps (run flow-8:
       -242.6 to -66.9 ps)
   * - hold at FF on the global routes
     - 12.8
     - 4,110 delay cells (run flow-8: 2,951), hold at FF -59.1 to +6.3 ps in the session's estimate; the whole block
       routed globally again, no overflow, 1,389,350 um
   * - detailed route
     - 164.5 (route stage 210.4 in all)
     - 37,354, 5,399, 3,449, 82, 8, 8, 0 violations; 1,177,221 um; 32.7 GB peak at 12 threads (run flow-8: 148.3
       minutes)
   * - ECO clock trial (eco-trial)
     - 13.4 and 45, both stopped; then 108.3
     - the first start stopped in the trial session's opening (below); the second was stopped in its detailed route's
       first pass at the end of a session; the third made 22 repeaters, routed them (81.4 minutes of detailed route:
       723, 229, 188, 1, 0 violations; 1,176,984 um) and kept 15 of them
   * - ECO (eco)
     - about 260
     - 15 clock changes, setup and hold repair, 3,022 nets routed (102.4 minutes, 0 violations); the clock check
       failed 2 changes, which were taken back and routed again (0 violations); the check then passed with 13
   * - final, ``make signoff``
     - not run
     -

Starts
------

The run was started three times:

1. At commit d67960e (RTL of 29cd393), the placement stage stopped in the scan stitch with ``[ERROR FLW-2109]
   u_fft_engine.capture_read_carrier\[0\]$_DFF_P_ is already stitched``. Timing-driven global placement keeps its
   repair buffers (``keep resizer changes at: 1``, 7,256 buffers in its first timing pass), and one moved that flop's D
   pin behind a buffer while SI stayed on the old net. The stitch took SI off D's net as the sign of an earlier stitch.
   It now keeps its own set of linked flops (commit 5fe4b3c). Run flow-8's placement had not met the case.
2. With that fix and synthesis keyed on the RTL list of design.json alone (commit 681549a), the run was stopped in
   placement to take the RTL change of 84eb292 (the drop takes its tag's reference flag).
3. At 84eb292 from synthesis.

In the second start the synthesis and floorplan stages took about four minutes together, where the floorplan alone
takes three: the synthesis key had changed, but the flow's synthesis target found its outputs newer than the RTL files,
whose content was the same, and did not run Yosys again. So ``scripts/stages.py`` leans on file dates for synthesis,
and a key change without a newer input file would leave an old netlist under a new stamp. The third start's RTL was
newer than the outputs, and synthesis ran in full.

Tree stage
----------

The project's clock-tree check (``scripts/clock_tree_report.tcl``, functional mode, placement estimate with M5 clock
wires) on 4_cts.odb:

.. code-block:: text

   FAIL clock_tree func slow insertion core_clk: 400.2 ps (cap 350 ps)
   FAIL clock_tree func slow skew core_clk: 81.5 ps (limit 80 ps), estimate: earliest or latest sink is a macro pin
   PASS clock_tree func slow insertion clk_h: 391.3 ps (cap 420 ps), estimate: latest sink is macro pin u_reference_memory.g_macro[3].u_sram.u_macro/clk
   PASS clock_tree func slow insertion clk_q: 397.1 ps (cap 420 ps)
   PASS clock_tree func slow crossing clk_q to core_clk: 77.8 ps over 455 + 169 sinks (limit 80 ps), estimate: earliest or latest sink is a macro pin
   FAIL clock_tree func slow slew core_clk: 101.8 ps at clock_distribution_4_0/A (BUFx16f_ASAP7_75t_SL), 11 of 4831 pins over (limit 80.0 ps from set_max_transition -clock_path)
   FAIL clock_tree func slow slew cpri_clk: 123.2 ps at clkbuf_leaf_72_cpri_clk/A (BUFx16f_ASAP7_75t_SL), 20 of 3831 pins over (limit 80.0 ps from set_max_transition -clock_path)

The tree is built by the same scripts as run flow-8's, on a netlist that differs by the flop and the few gates of the
mend, and comes out worse: core_clk's latest register arrival is 32 ps later (400.2 against 368.3 ps) and its skew 81.5
ps against 42.9 ps, the widest spread now between a capture macro pin (318.7 ps, u_capture_memory.g_macro[1]) and the latest register. The
cause was not traced. The distribution buffers at the central tap again see about 100 ps of slew, which is where
flow-8's ECO put its trunk repeater.

ECO clock trial
---------------

The first start of the eco-trial stage extracted the routed database and wrote the clock figures before the ECO, then
stopped in the trial session's opening with ``can't use invalid octal number as operand of "+"``. The opening
(``flow/eco_open.tcl``) continues the names of earlier delay cells from the digits after ``eco_hold_``, and
insert_buffer had named the route stage's first delay cell ``eco_hold_025813``, which Tcl reads as a bad octal
literal. Run flow-8's names had happened to be valid octal. The digits are now read as decimal (commit ebe3f7c). The
script is also an input of the route stage, whose hold session ran it on a database without delay cells, where both
versions set the same first name. So the route stage's stamp was written again by hand for the new key
(``stages.py``'s key function over the present files) instead of routing again for 3.5 hours; this rests on that
reasoning, not on a second route.

The third start (``python3 scripts/stages.py --cores 12``, commit 64d5c0e, whose stage inputs are those of ebe3f7c)
ran the whole stage in 108.3 minutes: extraction and the figures before the ECO (5 minutes), the trial session (22
repeaters from its SS estimate, legalisation, 81.4 minutes of detailed route, of which 7.4 went to pin access and 36
each to the first two passes), extraction and the figures after. The judge
(``reports/5_4_eco_clock_trial.rpt``, tolerance 0) kept 15 changes and took back 7. Figures of the functional mode
at SS on the extracted routes, before the ECO and with all 22 trial repeaters:

.. code-block:: text

   ok    func slow insertion core_clk: 488.6 -> 453.6 ps at u_working_memory.g_set[1].g_bank[0].u_sram.u_macro/rclk
   ok    func slow insertion clk_h: 449.8 -> 441.8 ps at u_reference_memory.g_macro[3].u_sram.u_macro/clk
   ok    func slow insertion clk_q: 504.3 -> 488.9 ps at u_drift_loop.estimate[1]$_DFFE_PP_/CLK
   worse func slow insertion cpri_clk: 245.3 -> 250.1 ps at u_clock_reset.u_cpri_reset_sync.sync_n$_DFF_PN0_/CLK
   worse func slow insertion pkt_clk: 185.7 -> 201.1 ps at u_egress_fifo.out_data[2]$_SDFFCE_PP0P_/CLK
   ok    func slow skew core_clk: 98.1 -> 73.1 ps
   ok    func slow skew clk_q: 114.1 -> 108.7 ps
   worse func slow skew cpri_clk: 53.9 -> 68.4 ps
   worse func slow skew pkt_clk: 29.9 -> 45.2 ps
   worse func slow crossing clk_h>clk_q: 47.2 -> 49.9 ps
   worse func slow crossing clk_q>clk_h: 36.1 -> 38.0 ps
   ok    func slow crossing clk_q>core_clk: 77.2 -> 75.4 ps
   repeater clock_trunk_1_clock clock_distribution_4_0/A func slow: slew 189.6 -> 63.6 ps, 1 cells, 10645 sinks behind
   repeater clock_trunk_1_clock clock_distribution_4_0/A: taken back: crossing clk_h>clk_q 47.2 -> 49.9 ps in func slow; ...
   ECO clock trial: 15 of 22 changes kept

(The lines are cut after the sink names; the report names every change behind each figure.) Before the ECO, this
run's extracted tree is already over the caps and worse than run flow-8's at the same point (core_clk 488.6 against
426.3 ps, skew 98.1 against 64.5 ps), with 189.6 ps of slew at the nine distribution buffers after the trunk. The
trunk's two repeaters (the second from the session's second pass) brought that slew to 63.6 ps and core_clk's insertion
down by 35 ps, but both were taken back, as was the repeater before clock_distribution_3_1, for the clk_h and clk_q
crossings that grew by 1.9 and 2.7 ps, well inside their 80 ps limit. The judge holds every change behind either sink
of a worse figure to account, and one trial of all changes together cannot tell which of them made it worse; so a
change that helps can go back with one that harms. The pkt_clk repeaters (insertion +15.4 ps, skew +15.3 ps), the
cpri_clk repeater before clkbuf_leaf_90 (skew +14.5 ps) and the repeater after the clk_q gate's root were taken back
in the same way.

ECO
---

The eco stage followed in the same start. Its SS session made the 22 repeaters again, found them identical to the
trial's and took back the 7 that the trial had not kept (``ECO clock slew: 15 of 22 changes kept, the others taken
back``). In its estimate, setup at SS went from -252.4 ps (TNS -5,621.6 ps) on the extracted routes to +7.0 ps, and
hold at SS from -9.4 to +10.7 ps; 938 nets were handed on. The FF hold session put 1,152 delay cells at endpoint pins
(hold at FF -23.7 ps before, -19.5 ps left in its estimate after three passes) and handed on 3,022 nets. The routing
session began from setup -53.2 ps (TNS -154.9 ps) at SS in its estimate and routed those nets in 102.4 minutes of
detailed route (13,442, 1,136, 767, 2, 0 violations; 1,173,854 um; 34.2 GB peak).

The clock check after the route (``reports/5_4_eco_clock.rpt``, extracted routes, tolerance 0) failed, as it should
where a kept change is behind a worse figure: ``ECO clock check: FAIL, 2 of 15 changes failed, 24 figures worse, 12 of
them behind no clock change``. Functional mode at SS, before the ECO and after its route:

.. code-block:: text

   ok    func slow insertion core_clk: 488.6 -> 459.1 ps at u_fft_engine.set_exponent[4]$_SDFFE_PN0P_/CLK, behind clock_distribution_2_0_clock clock_distribution_2_1/A
   worse func slow insertion clk_h: 449.8 -> 451.8 ps at u_reference_memory.g_macro[3].u_sram.u_macro/clk, behind clock_distribution_2_0_clock clock_distribution_2_1/A
   ok    func slow insertion clk_q: 504.3 -> 472.5 ps at u_drift_loop.estimate[1]$_DFFE_PP_/CLK
   ok    func slow insertion cpri_clk: 245.3 -> 236.1 ps
   worse func slow insertion pkt_clk: 185.7 -> 187.1 ps
   ok    func slow skew core_clk: 98.1 -> 65.8 ps
   worse func slow skew clk_h: 59.0 -> 62.7 ps, behind clock_distribution_2_0_clock clock_distribution_2_1/A
   worse func slow skew cpri_clk: 53.9 -> 54.3 ps, behind clknet_3_2_0_cpri_clk clkbuf_leaf_4_cpri_clk/A
   worse func slow crossing clk_q>clk_h: 36.1 -> 60.6 ps at u_symbol_capture.restart$_SDFF_PN0_/CLK u_bfp_compressor.prb_mantissas[61]$_DFFE_PP_/CLK
   worse func slow crossing clk_q>core_clk: 77.2 -> 90.6 ps, behind clock_distribution_2_0_clock clock_distribution_2_1/A
   worse func slow crossing clk_h>core_clk: 51.0 -> 54.4 ps, behind clock_distribution_2_0_clock clock_distribution_2_1/A

The two failed changes, the repeater before clock_distribution_2_1 and the cpri_clk repeater before clkbuf_leaf_4, were
taken back by ``flow/eco_clock_undo.tcl`` (``ECO clock undo: 2 nets to route again``), and their nets routed again.
Twelve worse figures lie behind no clock change, so the ECO's data changes or its routing moved them; the largest is
the clk_q to clk_h crossing at SS (36.1 to 60.6 ps, within its 80 ps limit). These are listed by the judge and do not
fail it.

The take-back route (detailed route with the other wires kept: 136, 95, 94, 17, 17, 0 violations, about 98
minutes) and the check after it (``reports/5_4_eco_clock_undo.rpt``) passed: ``ECO clock check: PASS, 0 of 13
changes failed, 14 figures worse, 14 of them behind no clock change``. Functional mode at SS, extracted routes, before
the ECO and after it:

.. code-block:: text

   ok    func slow insertion core_clk: 488.6 -> 450.8 ps at u_fft_engine.set_exponent[4]$_SDFFE_PN0P_/CLK
   ok    func slow insertion clk_h: 449.8 -> 442.4 ps at u_reference_memory.g_macro[3].u_sram.u_macro/clk
   ok    func slow insertion clk_q: 504.3 -> 472.6 ps at u_drift_loop.estimate[1]$_DFFE_PP_/CLK
   ok    func slow insertion cpri_clk: 245.3 -> 230.3 ps
   worse func slow insertion pkt_clk: 185.7 -> 187.0 ps
   ok    func slow skew core_clk: 98.1 -> 57.6 ps
   ok    func slow skew clk_q: 114.1 -> 105.2 ps
   ok    func slow skew clk_h: 59.0 -> 53.3 ps
   worse func slow crossing clk_q>clk_h: 36.1 -> 60.7 ps at u_symbol_capture.restart$_SDFF_PN0_/CLK u_bfp_compressor.prb_mantissas[61]$_DFFE_PP_/CLK
   worse func slow crossing clk_q>core_clk: 77.2 -> 82.1 ps at u_symbol_capture.half_slot[2]$_SDFFE_PN0P_/CLK u_fft_engine.set_exponent[4]$_SDFFE_PN0P_/CLK
   repeater clock_distribution_0_0_clock clock_distribution_0_1/A func slow: slew 111.9 -> 51.6 ps, 1 cells, 1184 sinks behind

So the 13 clock changes left lower every slew they repair (to 26.0 to 51.6 ps at SS) and no figure behind them is
worse, while insertion stays over the caps (core_clk 450.8 against 350 ps, clk_q 472.6 and clk_h 442.4 against 420),
clk_q's skew at 105.2 ps and the clk_q to core_clk crossing at 82.1 ps (limit 80) behind no clock change. The nine
distribution buffers after the trunk still see 188.0 ps of slew (``results/5_4_eco_clock_undo_func_slow.fig``),
since both the trunk's repeaters went back in the trial. The ECO's timing report on its own
extraction gives setup at SS WNS -82.7 ps, TNS -732.1 ps (worst ``u_capture_memory.read_top[30]``, the capture read
mux) and hold at SS +12.9 ps.

The final stage and ``make signoff`` had not run when the session ended, so run flow-9 has no sign-off figure.
