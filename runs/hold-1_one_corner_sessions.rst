hold-1: hold with one corner or both loaded in one session
==========================================================

The global route stage of run flow-6 stopped in its hold repair, which had begun at -114.9 ps at FF on 2,436
endpoints and stood at -68.7 ps after 1,310 passes and 2,100 buffers (``u_drift_loop.loop_tau[5]`` scan input). The
tree stage before it had inserted 972 hold buffers and ended at -86.2 ps. This record finds the cause: the flow's
sessions load both corners, and OpenSTA then times the divided clocks wrongly at each corner.

Probe
-----

``scripts/corner_probe.tcl`` reads one database with the fast corner alone, the slow corner alone, or both corners as
the flow's stages define them, and reports the worst hold and setup and each path group's worst hold path, with the
functional SDC, placement estimates and clock wires on M5. Each session ran through the ORFS ``run`` target with
``NUM_CORES=1``, about six minutes and 5 GB::

   PROBE_CORNERS="slow fast" PROBE_ODB=<database> make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/config.mk \
     WORK_HOME=<folder> NUM_CORES=1 run RUN_SCRIPT=scripts/corner_probe.tcl RUN_LOG_NAME_STEM=probe

Tree database of run flow-6
---------------------------

The database is flow-6's ``4_cts.odb`` (tree hooks of commit 5ffe716, after that stage's setup repair and its hold
repair to 5 ps with both corners):

.. list-table::
   :header-rows: 1

   * - Session
     - Worst hold (ps)
     - Worst setup (ps)
   * - fast corner alone
     - -1.3
     - +359.4
   * - slow corner alone
     - +15.0
     - -28.5
   * - both corners
     - -86.2 (fast), -21.0 in the slow corner's clk_q group
     - -28.5

The worst path with both corners is a scan input between two clk_q registers in regions 7 and 8. At the fast corner
its launch reaches its gate copy at 162.7 ps, and its capture reaches the other copy at 294.6 ps through the same
trunk with the slow corner's delays (``clock_trunk_0`` 22.9 ps against 11.8 ps on the launch side):

.. code-block:: text

   Startpoint: u_config_registers.sequence_slope[57]$_SDFFE_PN0P_ (clocked by clk_q)
   Endpoint: u_config_registers.stage_slope[43]$_DFFE_PP_ (clocked by clk_q)
   Corner: fast
      1   17.1    8.7   11.8   15.8 ^ clock_trunk_0/Y (BUFx16f_ASAP7_75t_SL)      launch
      1    2.8    4.6    8.4  162.7 ^ u_clock_reset.u_clk_q_gate.region_7.u_macro/GCLK
      1   17.2   16.3   22.9   33.1 ^ clock_trunk_0/Y (BUFx16f_ASAP7_75t_SL)      capture
      1    7.5   15.1   18.3  294.6 ^ u_clock_reset.u_clk_q_gate.region_8.u_macro/GCLK
                             -86.2   slack (VIOLATED)

The generated clocks take their source latency, from ``core_clk`` up to the gate copies, with the latest delays of all
loaded corners for late paths and the earliest for early ones. A hold check at FF therefore sees every clk_h and
clk_q capture up to 130 ps late, and one at SS sees their launches early. signoff times one corner a session and does
not see these misses. The tree stage and the global route stage had been repairing them; that is why the repair added
thousands of buffers and did not converge.

Tree database of this commit
----------------------------

The tree stage of commit e48b461 (run flow-7, 15.9 minutes at ``NUM_CORES=12``) repairs setup only. Its regional taps
arrive from 178.4 to 181.9 ps, as in tree trial 10. On its ``4_cts.odb``, with no hold repair yet:

.. list-table::
   :header-rows: 1

   * - Session
     - Worst hold (ps)
     - Worst setup (ps)
   * - fast corner alone
     - -48.7 (``scan_in[0]`` to ``u_phase_correction.octant_cosine[3]``); -36.9 clk_h, -31.1 clk_q
     - +358.9
   * - slow corner alone
     - -50.9 (the same scan input); -22.3 clk_h, -19.6 clk_q
     - -23.7

These are real misses: scan inputs driven straight from the previous flop of the chain, where the chain crosses from
one region to another. The worst clk_h one at FF launches in region 2 at 210.8 ps and captures in region 3 at 275.2 ps
(early and late derates included).

Fix
---

Every session that repairs hold loads one corner. The tree stage, whose hooks size the gate copies and balance the
trees with both corners' delays, no longer repairs hold. The global route stage (``make route``) runs with
``CORNERS=slow``: slew, setup and hold at SS. The ECO runs two sessions (commit e22ff38): ``flow/eco_hold.tcl`` with
the fast corner first, which reads the routed database's extracted parasitics and the SS setup slack that the slow
corner's timing report listed from them, gives each endpoint under the hold margin at FF delay cells at its own pin
while that SS slack allows, and routes its nets globally; then ``flow/eco.tcl`` with the slow corner (clock slew, slew,
setup, clock delay, hold at SS) and one detailed route of both sessions' nets. The first version (commit 20b10ff) ran
them the other way round, each with a detailed route; run flow-7 records why that changed. The ECO's timing report
runs once per corner.

Trial of the hold session
-------------------------

``flow/eco_hold.tcl``, in the version that routed its own nets, ran on a copy of release 1.0's ``5_route.odb`` with its ``5_4_eco_after.spef`` and a setup list
holding only the bound (every endpoint counted at 300 ps), ``NUM_CORES=3``. The first attempt aborted on the fourth
endpoint, because the loop held path ends across netlist changes; the procedure now takes the pins first. The second
gave 320 cells to 309 endpoints under 10 ps at FF (301 took one cell, 5 two and 3 three), every one of them then over
the margin, and the worst hold went from -21.5 to -11.4 ps: a cell at one load pin speeds its driver's other loads.
The session now repeats its pass while one adds cells, at most three times. The trial was stopped in the detailed
route's first pass (30.7 GB at three threads), to leave the memory to the detailed route of run flow-7; its legalization,
the 626 nets it marked and the incremental global route had finished. The routing part is the one that the ECO's single
session used before, moved to ``flow/eco_route.tcl``.
