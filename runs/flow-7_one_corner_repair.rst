flow-7: the regional clock structure routed, with hold repaired one corner a session
=====================================================================================

Run flow-7 took release 1.1's clock structure through detailed routing and into the ECO, whose detailed route did
not finish. It
started from flow-6's placed database (synthesis, floorplan and placement kept by their keys) with the tree stage of
commit e48b461, which repairs setup only, and the global route stage with the slow corner alone (record hold-1). The ECO
and final stages are those of commits 20b10ff and 830bb3c. Every stage ran through ``python3 scripts/stages.py --cores
12`` in build folder ``/var/cache/uplink_build``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
     - Notes
   * - clock tree
     - 15.9
     - regional taps 178.4 to 181.9 ps, as tree trial 10; setup repair only
   * - global route and repair
     - 25.7
     - no overflow, 1,390,558 um, 19.1% usage; 345 slew buffers, 66 setup buffers and 216 cells resized, 346 hold
       buffers (2,100 in flow-6's stopped repair); 3.4 GB
   * - detailed route
     - 98.5
     - 38,460, 5,324, 3,545 ... 0 violations; 1,171,102 um; 33.5 GB at 12 threads
   * - ECO
     - not finished
     - four attempts; hold session 3,568 delay cells; routing session 6,235 nets, its detailed route stopped twice on
       DRT-1231 (about 50 and 55 minutes) and was then ended
   * - final
     - not run
     - 

Global route, slow corner alone
-------------------------------

.. code-block:: text

   Global route before repair, slow: setup -311.1 ps, hold -73.7 ps, setup TNS -10214.3 ps
   Global route after repair, slow: setup -74.6 ps, hold 8.3 ps, setup TNS -414.0 ps

The setup repair reached -41.4 ps at ``u_fft_engine.rotate_i_high[23]``; the hold repair and its legalization (37.9 um
at most) then left -74.6 ps at ``u_capture_memory.read_top[28]``. There the select copy ``slice_pair_top[0]`` is clocked
at 392.3 ps and the capture flop at 324.0 ps in the global-route estimate, and a wire buffer on the way across the
capture macros takes 184.3 ps.

ECO
---

The ECO stage took four attempts; each stop was a fault of the stage's scripts, fixed in the commit named.

1. Commit 830bb3c (slow session, then fast session, each routing). The slow session's repair is the one below; its
   detailed route of 713 nets, with the other wires kept, stopped in its third pass after 27 minutes:

   .. code-block:: text

      [ERROR DRT-1231] Pin u_fft_engine.partial_ic\[0\]\[42\]$_DFF_P_/SE does not have access point
      ECO: the router stopped with the other wires kept (DRT-1231)
      ECO: wires of 116858 signal nets taken out

   The fallback, a detailed route of the whole block, was stopped: it would have taken about as long as the route
   stage's (98.5 minutes), and the fast session would have routed again after it. Commit 9a8a4e2 puts the hold session
   first, without a detailed route, hands its nets to the slow session, which routes both sessions' nets once, and
   retries a stopped route after freeing only the named pin's cell (``ECO_ROUTE_RETRIES``).
2. Commit 9a8a4e2: the slow corner's setup list crashed the timing report (segmentation fault on path ends used after a
   slack query); commit 520c74b takes the pins first.
3. Commit 520c74b: the list, the hold session and its hand-over ran (figures below). The routing session stopped on
   ``EST-0104`` (inconsistent parasitics state) after marking the handed nets for its incremental route; marked before
   the estimate (commit 50b36ba), they had no global route (``EST-0026``) and the first clock repeater stopped on
   ``GRT-0183``; a whole-block global route before the incremental one (commit 3cb8f49) routed only the nets without
   guides, and the resizer stopped on a split net's old guide (``RSZ-0074``).
4. Commit e22ff38: the hold session ends its incremental global route itself, so its nets' guides go with its
   database, and the routing session starts from them. The extraction and the setup list of attempt 3 were kept, since
   their scripts and inputs are unchanged; the hold session and the routing session ran again with
   ``/var/cache/eco_rest.sh``, which runs the remaining commands of the Makefile's ``eco`` recipe as written, and the
   stage's stamp was then written with the key of commit e22ff38.

Setup list and hold session (fast corner)
-----------------------------------------

.. code-block:: text

   timing_report slow: setup WNS -92.8 ps, TNS -1675.9 ps; hold WNS -9.3 ps
   timing_report: 1405 endpoints under 300 ps of setup at slow in 5_4_eco_setup_ss.txt
   ECO before fast: setup 249.1 ps, hold -54.6 ps, setup TNS 0.0 ps
   ECO hold: pass 1, 2312 endpoints under 10 ps at FF
   ECO after hold pass 1 fast: setup 249.1 ps, hold -19.6 ps, setup TNS 0.0 ps
   ECO hold: pass 2, 194 endpoints under 10 ps at FF
   ECO after hold pass 3 fast: setup 249.1 ps, hold -17.3 ps, setup TNS 0.0 ps
   ECO hold: 3568 delay cells at endpoint pins
   ECO: 5626 nets to route again

Of the endpoints, 1,760 took one cell, 470 two, 165 three, 64 four, 21 five and 2 six. 70 took none, because their SS
setup slack in the list, less 32 ps a cell, would fall under the 40 ps reserve: ``u_fft_engine.qs_low[25]`` (-17.3 ps
at FF, 38.0 ps of setup at SS), ``qs_low[24]``, ``rotate_i_low[26]`` and capture read flops whose setup already misses
(``u_capture_memory.read_top[5]``, -13.0 ps of hold, -4.4 ps of setup). These paths are short at FF and long at SS
between the same two flops: their clock arrivals differ by more at one corner than at the other.

Routing session (slow corner)
-----------------------------

.. code-block:: text

   ECO before slow: setup -92.8 ps, hold 6.6 ps, setup TNS -1714.8 ps
   ECO clock slew: 16 repeaters on 751 clock nets, 0 of them at the largest size
   ECO after setup repair slow: setup -19.3 ps, hold 4.4 ps, setup TNS -28.5 ps
   ECO skew: latest core_clk arrival 414.7 ps
   ECO skew: latest clk_h arrival 409.3 ps
   ECO skew: latest clk_q arrival 415.9 ps
   ECO skew: u_fft_engine.rotate_i_high[23]$_DFF_P_ left to the repair (setup -19.3, launch 853.1, hold 98.4, clock core_clk at 369.6 of 350.0 ps)
   ECO after repair slow: setup -19.3 ps, hold 11.6 ps, setup TNS -28.5 ps
   ECO: 6235 nets to route again

The setup repair ran its passes at -19.258 ps on ``u_fft_engine.rotate_i_high[23]``, the carry of the 26-bit
three-operand sum ``ic_high + qs_high + rounding``, and stopped there. The clock delay that release 1.0's ECO would
have given its capture flops (853 ps of launch slack, 98 ps of hold at SS) is refused by the new bound: the flop's clock
arrives at 369.6 ps, over core_clk's 350 ps cap. The latest arrivals that the ECO reads from the extracted routed
database are 414.7 ps on core_clk, 409.3 on clk_h and 415.9 on clk_q; the own clock-tree check of the tree stage's
database (placement estimate, clock wires on M5) read 377.1, 384.9 and 383.7 ps.

The detailed route of the 6,235 nets, with the other wires kept, left 11,500 violations after its first pass and 1,102
after its second, and stopped in its third, about 50 minutes in, on the same pin as in attempt 1:

.. code-block:: text

   [ERROR DRT-1231] Pin u_fft_engine.partial_ic\[0\]\[42\]$_DFF_P_/SE does not have access point
   ECO: the router stopped with the other wires kept (DRT-1231)
   ECO: wires of 5 nets at 1 pins without access taken out, routing again

The pin is a scan enable of a datapath flop that neither session touched. The router takes pin access for the cells
on the nets it has to route, and a later pass that rips up a kept net of another cell finds no access point there.
The retry routed again from the start with that cell's five nets freed: 12,558 violations after the first pass and
2,131 after the second, and it stopped in the third on another untouched pin:

.. code-block:: text

   [ERROR DRT-1231] Pin u_fft_engine.cosine3\[1\]$_DFF_P_/SI does not have access point
   ECO: wires of 5 nets at 1 pins without access taken out, routing again

The second retry was ended after its pin access, before its first pass. Each stop comes in the third pass, whose rip-up reaches kept nets, at a pin that the routed database gives a
preferred access point (``u_fft_engine.partial_ic[0][42]/SE`` has one in ``5_3_fillcell.odb``, read back with
``getPrefAccessPoints``, ``scripts/pin_access_probe.tcl``), so freeing one cell at a time does not converge. In the hold session's database
both flops stand 1.6 and 1.9 um from one of its delay cells, and each of their pins has one preferred access point and
its wire (``scripts/pin_access_probe.tcl`` on ``5_4_eco_hold.odb``). A new cell beside a kept one can block that one
access point, and the router takes pin access again only for the cells of the nets it routes. Freeing the nets of every
cell within a few um of a new or moved one before the route is a third way. The next step is either the stage's own
fallback, the whole block routed again along its global routes (98.5 minutes in the route stage), taken at the first
stop, or a route of the touched nets that stops before the third pass and a second call that starts from its wires.

Clock tree of the routed database
---------------------------------

The own clock-tree check (``scripts/clock_tree_report.tcl``, functional mode, one corner a session) on the route
stage's ``5_3_fillcell.odb`` with its extraction ``5_4_eco_before.spef``, before the ECO's clock repeaters:

.. list-table::
   :header-rows: 1

   * - Item
     - SS
     - FF
   * - insertion core_clk (cap 350 ps)
     - 456.9 ps (FAIL)
     - 
   * - insertion clk_h, clk_q (cap 420 ps)
     - 454.7, 504.2 ps (FAIL)
     - 
   * - skew core_clk, clk_h, clk_q, cpri_clk, pkt_clk (limit 80 ps)
     - 70.0, 69.0, 121.3 (FAIL), 64.0, 42.4 ps
     - 69.6, 62.0, 106.3 (FAIL), 61.5, 39.7 ps
   * - crossings among core_clk, clk_h and clk_q (limit 80 ps)
     - 23.2 to 60.0 ps
     - 31.0 to 63.2 ps
   * - clock pins over 80 ps of slew
     - core_clk 27 (195.7 ps at ``clock_distribution_5_0/A``), clk_q 3 (180.1 ps), cpri_clk 12, pkt_clk 8
     - core_clk 22, clk_q 3, cpri_clk 9, pkt_clk 6

The ECO's 16 clock repeaters serve these slew misses; the latest arrivals that its routing session read after them
(414.7, 409.3 and 415.9 ps) are lower by 42 to 88 ps, which the routed ECO database would have to confirm.

Not reached in run flow-7: the ECO's routed database, the final stage, ``make signoff``, the views and the clock power
of the new structure.
