eco-1: ECO repair on run flow-5's routed database
=================================================

Run flow-5's ECO left setup at SS at -65.3 ps, hold at FF at -21.5 ps and 27 data pins over 320 ps of slew, although its
own repair had reported -10.8 ps and no hold miss. The log showed the cause:

.. code-block:: text

   [WARNING EST-0027] no estimated parasitics. Using wire-load models.
   ECO before slow: setup -67.8 ps, hold 8.1 ps, setup TNS -1619.9 ps
   final |       0 |     115 |        0 |      0 |    42 |    +0.0% |  -10.838 |  ...  | u_phase_correction.i_low[24]

The ECO read the extracted SPEF and never estimated parasitics, so every net that the repair added or changed was timed
with wire-load models, close to no wire at all. The repair then stopped at paths that only looked repaired. The eco.tcl of
commit 5a33bf4 first estimates every net from its global route and then reads the SPEF over it, so untouched nets keep
their extracted parasitics and touched nets are estimated again from their new global routes.

The remaining setup miss, u_phase_correction.partial_i to i_low (the five-operand sum, about 40 cells at SS, already SLVT
throughout), can't be mended by sizing. Its capture flops launch paths with 400 to 540 ps of slack, so they get a later
clock: a chain of the tree's balance buffers (BUFx4f, about 15 ps a stage at SS) between their leaf net and their clock
pins, sized to the miss plus 10 ps, only where the flop's own hold at FF keeps the hold margin. Hold endpoints that
repair_timing leaves get delay cells at their own pin while 40 ps of setup slack remain there.

Trial
-----

The trial ran the ECO of that commit without the clock repeaters and with a setup margin of 10 ps, on a copy of flow-5's
5_3_fillcell.odb and its extraction, on 8 threads. insert_buffer first stopped on a division by zero in
dpl::Opendp::pointOffMacro, since the detailed placer's grid did not exist yet; one detailed_placement pass over the legal
database (which moved no cell) made it.

.. list-table::
   :header-rows: 1

   * - Point
     - Setup SS (ps)
     - Setup TNS SS (ps)
     - Hold FF (ps)
   * - routed database, before the ECO
     - -67.8
     - -1,619.9
     - -19.7
   * - after repair_design and setup repair (estimate)
     - -43.6
     - -201.9
     - -25.2
   * - after the clock delay on 5 flops in 4 groups (estimate)
     - -37.8 (i_low[25], left out: 45.2 ps of hold)
     - -37.8
     - -25.2
   * - after hold repair (estimate)
     - -37.8
     - -37.8
     - +5.1
   * - routed (969 nets again, 0 violations) and extracted
     - -34.7
     - -129.5
     - +1.9
   * - flow-5's ECO, routed and extracted
     - -65.3
     - -337.9
     - -21.5

The routed result is timed by scripts/timing_report.tcl with OpenRCX's extraction, not by signoff. Its worst endpoints
were u_capture_memory.read_bottom[19] (-34.7 ps), i_low[25] (-28.3 ps) and read_top[27] (-19.3 ps). The read_bottom path
runs from u_capture_memory.slice_pair[0] through a 75-load buffer tree and two long wires (118 and 113 ps), with RVT and
LVT cells left in it. The repair had estimated it as met, so the ECO now repairs setup to 30 ps. Detailed routing of the
touched nets took 41.5 minutes on 8 threads (first pass 6,148 violations, then 311, 3 and 0), 34.6 GB at its peak.

Clock repeaters
---------------

The own clock-tree check of flow-5 found 63 tree pins over the SDCs' 80 ps clock-path slew limit at SS. Their nets run on
M2 to M4 and reach far. clknet_4_10__leaf_cpri_clk, for example, drives clkbuf_leaf_185_cpri_clk about 250 um away (257
ps), and clock_balance_2 drives clock_balance_22 from 50 um south with 203 ps. The ECO now groups the over-limit loads of
each clock net by place and puts a chain of BUFx12f toward each group, one every 80 um, in two passes, then takes a
repeater to BUFx24 where its loads are still over. A session that ran the ECO up to this step on the same database placed
21 repeaters and left no clock pin over 80 ps in its estimate (9 pkt_clk leaf inputs at 83 to 105 ps after one pass, none
after two). Hold at FF moved from -19.7 to -7.2 ps, setup was unchanged. The routed figures come with the release run.

Not done here: the trial did not run the final version of the script, and neither trial was timed by signoff.

Note that openroad reads the part of a script beyond its first length again at the end of the session: the trial's script
was edited while it ran, and the session ended on an error from the new text after it had written its results.
