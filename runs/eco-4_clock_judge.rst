eco-4: the ECO's clock judge on run flow-8
==========================================

Run flow-8's ECO put 16 clock repeaters in from a placement estimate of their nets. Routed and extracted, the one
between ``clock_trunk_1`` and the nine distribution buffers delayed every clock behind the trunk by 45 to 48 ps, and
nothing in the ECO compared its clock changes with the extracted result. The ECO of commit 1762803 judges them on
extracted routes (``scripts/eco_clock_judge.py``, on the figures that ``scripts/clock_tree_report.tcl`` writes with
``CHECK_FIGURES``). This record runs that judgement on flow-8's own databases, before and after its ECO, as the check's
first case of a bad input.

Run
---

``flow/eco_clock_figures.sh`` (four sessions, func and shift at SS and FF, one thread each, about 8 minutes) on
flow-8's 5_3_fillcell.odb with its extracted SPEF, and on its 5_route.odb with the SPEF extracted after the ECO. The
change list was rebuilt from the routed database by a probe script (not committed): each ``clock_repeater_*`` cell with
every load of its output net, so the loads are all of the repeater's loads rather than the group that the ECO found over
the limit, and the clock delay chain of the ECO is not in it. The before and after figures also carry the ECO's
data-path repair.

.. code-block:: text

   ECO clock check: FAIL, 7 of 16 changes failed, 36 figures worse, 0 of them behind no clock change

Functional mode at SS:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before the ECO (ps)
     - After (ps)
     - Judged
   * - insertion core_clk
     - 426.3
     - 470.5
     - worse
   * - insertion clk_h
     - 425.4
     - 446.5
     - worse
   * - insertion clk_q
     - 461.5
     - 444.0
     -
   * - insertion cpri_clk
     - 264.5
     - 243.2
     -
   * - insertion pkt_clk
     - 185.7
     - 203.6
     - worse
   * - skew core_clk
     - 64.5
     - 91.1
     - worse
   * - skew clk_h
     - 68.8
     - 71.6
     - worse
   * - skew clk_q
     - 106.6
     - 71.4
     -
   * - skew cpri_clk
     - 72.7
     - 53.0
     -
   * - skew pkt_clk
     - 30.7
     - 48.4
     - worse
   * - crossing clk_q to core_clk
     - 57.5
     - 88.2
     - worse
   * - crossing clk_q to clk_h
     - 47.6
     - 68.2
     - worse
   * - crossing clk_h to core_clk
     - 40.2
     - 52.1
     - worse

The changes it takes back are the trunk repeater (worst slew at its loads 141.6 ps before, 126.4 ps after, at SS, and
every core_clk figure worse behind it), the repeaters after distribution buffers 0, 2 and 3 (crossings and core_clk's
insertion rest on sinks behind them), the one on ``clknet_leaf_9_pkt_clk`` (pkt_clk insertion 185.7 to 203.6 ps), the
one on a clk_h leaf (clk_h insertion) and the one on ``clknet_1_1__leaf_clock_root_2_clock``, whose slew rose from 83.2
to 91.8 ps. It keeps nine: the cpri_clk and clk_q repeaters (cpri_clk skew 72.7 to 53.0 ps, clk_q skew 106.6 to 71.4
ps), the one after distribution buffer 1 and one on a core_clk root net.

Taking back
-----------

``flow/eco_clock_undo.tcl`` on flow-8's 5_route.odb with those seven changes removed their seven cells with
``remove_buffers`` and handed seven nets to the router. The detailed route was stopped in its first pass after an hour
on three threads, to free the cores for run flow-9, so its routed and extracted figures were not measured. The router's
pin access and first pass over the whole block cost that time even for seven nets, which the ECO's clock trial and a
taking-back pay again at twelve threads.

Making the changes again
------------------------

Two probe sessions (scripts not committed) ran the opening of the ECO and ``flow/eco_clock_repeaters.tcl`` on flow-8's
5_3_fillcell.odb with its SPEF, without routing. The first, as the trial does, made the same 16 repeaters as flow-8's
ECO had (the same nets, loads and places in its log) and listed them. The second was given that list and a keep list
without the trunk and pkt_clk changes: it made the 16 again with the same cell names, found them equal to the list, and
took back the two (``remove_buffers``), which left ``clock_trunk_1_clock`` with its driver and nine loads again and 14
repeaters in place.

Not run: the clock trial's route and extraction (``flow/eco_clock_trial.tcl`` in full) on flow-8's database; it runs
first in run flow-9's ECO.
