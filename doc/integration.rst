Integration notes
=================

``uplink_converter`` is one of six per-port converters of the fronthaul gateway. It is hardened flat in ASAP7 and handed to
the top as GDS, a LEF abstract, Liberty timing models at SS, TT and FF, the Verilog netlist, SPEF per corner and the SDC of
each mode. Ports, packets and registers are given in the interface specification (Uplink converter interface), and the
function, clocking and resets in the specification (Uplink converter specification).

Every figure in these notes comes from the release run of release 1.0 (commit dbaa2e9) unless a sentence names another
run. Through detailed routing that run repeats run flow-5 exactly, so the outline, pins, grid and scan chains of the two
are the same. The block is not signed off (see the README).

Release 1.1 is not yet released. Its run flow-8 has the regional clock structure and the moved clock pins. Its final
database, after the ECO, gives these figures from ``make integration-figures`` (one session a corner, the final stage's
SPEF, functional SDC), and its views pass ``make check-views`` within 6.0 ps in setup and 4.0 ps
in hold at every port. Packet clock-to-output is given at a 10 fF load, and ``pkt_in_ready`` is the latest output at
every corner.

.. list-table::
   :header-rows: 1

   * - Figure
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - core_clk register arrival, mean and latest
     - 372.7, 470.5
     - 308.8, 395.9
     - 277.9, 361.1
   * - clk_h register arrival, mean and latest
     - 362.7, 446.5
     - 300.2, 372.0
     - 269.8, 336.6
   * - clk_q register arrival, mean and latest
     - 355.8, 444.0
     - 294.2, 370.3
     - 263.9, 334.3
   * - cpri_clk register arrival, mean and latest
     - 192.9, 243.2
     - 154.9, 197.1
     - 136.0, 174.7
   * - pkt_clk register arrival, mean and latest
     - 155.6, 203.6
     - 124.7, 163.6
     - 109.2, 143.5
   * - Packet clock-to-output, earliest to latest
     - 257.2 to 500.5
     - 193.0 to 369.6
     - 157.5 to 295.9

At TT the clock network takes 6.68 mW of the 93.7 mW of the per-instance power report of that run's ``make signoff``.

Placement
---------

In run flow-5 the die is 338.85 x 271.08 um (1.25:1, 91,856 um2), with its origin at the lower left corner. The core is
inset by 1.35 um on the west and east edges and by 1.08 um on the south and north edges. Every pin lies on the die
boundary, on a routing track, and its exact rectangle is in the LEF. The table gives the pins of run flow-5 by their
centres.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports, in order
     - Layer
     - Pins
     - Placement
   * - west
     - ``cpri_rx_data[0]`` to ``[31]``, ``cpri_rx_k[0]`` to ``[3]``, ``cpri_rx_sync``, from south to north
     - M4
     - 37
     - 2.0 um apart on average (1.968 or 2.016 um, on the M4 tracks), centred on the core height, from y = 99.564 to
       171.516 um
   * - east
     - ``pkt_out_data[63]`` to ``[0]``, ``pkt_out_keep[7]`` to ``[0]``, ``pkt_out_last``, ``pkt_out_abort``,
       ``pkt_out_valid``, ``pkt_out_ready``, then ``pkt_in_ready``, ``pkt_in_valid``, ``pkt_in_last``,
       ``pkt_in_keep[7]`` to ``[0]``, ``pkt_in_data[63]`` to ``[0]``, from south to north
     - M4
     - 151
     - evenly spaced 1.728 um apart over the core height, from y = 3.084 to 262.284 um, output stream in the south
       half (up to y = 132.684 um)
   * - south
     - ``core_clk``
     - M5
     - 1
     - at x = 163.356 um, alone, in the pin channel of capture macros 6 and 7. This is the column nearest the middle of
       the register area (x = 179.5 um) that the macros and their halos leave free, so the trunk runs straight north
   * - south
     - ``core_rst_n``, ``test_mode``, ``scan_en``, ``cpri_clk``, ``cpri_rst_n``, ``pkt_clk``, ``pkt_rst_n``,
       ``scan_in[0]`` to ``[15]``, ``scan_out[0]`` to ``[15]``, from west to east
     - M5
     - 39
     - 1.968 um apart from x = 259.068 to 333.852 um, starting 8 um east of the southern reference macros (which end
       at x = 251.08 um)

Pin shapes are 0.24 x 0.024 um on M4 and 0.024 x 0.24 um on M5. The CPRI pins must face the PCS, and the packet pins the
packet engine across the die.

Release 1.1 moves four south pins, so that each asynchronous clock and its reset enter below the strip that the clock
serves. The other pins keep their places. The outline and the macro places do not change, and run flow-6 placed the south
pins other than ``core_clk`` as follows.

.. list-table::
   :header-rows: 1

   * - Ports, from west to east
     - Pins
     - Placement
   * - ``cpri_clk``, ``cpri_rst_n``
     - 2
     - x = 16.476 and 18.492 um, in the middle of the column between the core's west edge and the halos of capture
       macros 0 and 4 (which start at x = 35.64 um), below the west strip
   * - ``core_rst_n``, ``test_mode``, ``scan_en``, ``scan_in[0]`` to ``[15]``, ``scan_out[0]`` to ``[15]``
     - 35
     - 1.92 um apart from x = 259.068 to 324.348 um, starting 8 um east of the southern reference macros
   * - ``pkt_clk``, ``pkt_rst_n``
     - 2
     - x = 329.484 and 331.5 um, from 8 um inside the core's east edge, below the east strip

Layers over the block
   * M1 to M6 and M8 are covered whole by the block. M8 carries only the block's own power mesh.
   * M7 is covered except in the kept stripes, where the top routes its SerDes buses.
   * M9 holds only the block's supply pins. The top may place its own M9 power straps over them and nothing else.

Kept M7 stripes
   A third of the M7 tracks stay free over the whole block as full-height stripes, 14 of them in run flow-5. M7 tracks
   are vertical, 0.064 um apart, the first at x = 0.016 um. Each stripe holds 127 consecutive tracks, one stripe every
   378 tracks (24.192 um), the first stripe starting at track 126 (x = 8.080 um). That is 1,778 of the 5,295 tracks
   over the die (33.6%). Stripe k (k = 0 to 13) covers x = 8.064 + 24.192k to 16.160 + 24.192k um, from the edge of
   its first track's wire to the edge of its last, over the full die height. Each stripe is an M7 routing obstruction
   in the block's database, so its router keeps out of it, and its M7 wires keep the layer's 0.032 um spacing from it.
   The LEF leaves each stripe open and covers the rest of M7.

Power
-----

The supplies are ``VDD`` and ``VSS``, each a set of M9 straps 1.6 um wide over the full core height (y = 1.071 to
270.009 um). Run flow-5 has 13 ``VDD`` and 14 ``VSS`` straps. A ``VSS`` and a ``VDD`` strap stand as a pair over each of
the block's 13 M7 strap pairs between the kept stripes, one pair every 378 M7 tracks (24.192 um). Strap k of the pairs
(k = 0 to 12) starts at x = 21.008 + 24.192k um for ``VSS`` and at x = 24.208 + 24.192k um for ``VDD``. The last ``VSS``
strap, from x = 335.504 to 337.104 um, lies east of the last kept stripe, where the next ``VDD`` strap would fall outside
the core. It has no M7 pair below it and is joined to the grid through the M8 straps. The top joins the straps from its
own M9 straps laid over them, or from the layer above.

Signoff's power check of the release run gives 146.9 mW on the functional workload of the testbench at TT. ``make
integration-figures`` splits it by clock domain. It gives every instance of the final database a domain, from the
functional SDC with the tree built, and sums the per-instance power report of that check over the domains:

.. list-table::
   :header-rows: 1

   * - Part
     - Instances
     - Power (mW)
   * - core_clk logic
     - 35,108
     - 8.14
   * - clk_h logic
     - 28,859
     - 2.11
   * - clk_q logic
     - 28,191
     - 1.77
   * - cpri_clk logic
     - 13,642
     - 0.61
   * - pkt_clk logic
     - 1,496
     - 0.22
   * - Clock network
     - 1,940
     - 8.45
   * - Logic with data of two clocks
     - 10,633
     - 0.06
   * - Logic with no clocked data
     - 1,513
     - 0.00
   * - Tap, fill and decap cells
     - 240,481
     - 0.00
   * - SRAM macros, from their Liberty views
     - 21
     - 74.07
   * - Sum of the per-instance report
     - 361,884
     - 95.43
   * - SRAM macros, from the specification's figures per macro
     - 21
     - 51.50
   * - Total
     -
     - 146.93

Each cell is given the clock whose data arrive at its outputs, because a cell switches when the registers that launch
its inputs do. A register therefore counts in the domain of its own clock, with the power of its clock pin, since the
report gives one figure per instance. A cell where data of two clocks meet is counted apart. These are clk_q with
cpri_clk (3,591 cells), clk_h with clk_q (3,464), clk_q with pkt_clk (2,375), clk_q with core_clk (769), clk_h with
core_clk (432), and one cell each of core_clk with cpri_clk and with pkt_clk. The cells with no clocked data are mostly
buffers of the ``scan_en`` tree, which is held at 0 in functional mode.

The clock network is every cell whose output carries a clock: 1,940 cells, the tree buffers and inverters, the ECO's
clock repeaters and delay chains, and the three clock gates. Its 8.45 mW are 5.8% of the total, 8.9% of the per-instance
report and 39.6% of the power outside the SRAM macros. By the clock that each cell carries, the tree of core_clk takes
4.71 mW, clk_h 1.84 mW, clk_q 1.22 mW, cpri_clk 0.47 mW and pkt_clk 0.21 mW.

The activity comes from a zero-delay simulation, so glitch power is left out. The per-instance report holds for each
SRAM macro only the power of its Liberty view at the workload's activity. The total of the power check adds the
specification's figures per macro to it (4 mW for each capture macro and 1.5 mW for each other macro). The SRAM power
therefore rests on Liberty and on those figures alone, so the total is an estimate.

The static drop with the M9 pins as ideal sources is 2.10% on ``VDD`` and 2.14% on ``VSS`` in the release run (14.7 and
15.0 mV), largest at the working-memory macros ``g_set[0].g_bank[0]`` (VDD) and ``g_set[0].g_bank[2]`` (VSS) near x =
204.8 um. The specification limits it to 3% per rail, and that 3% is the block's share of the chip's static IR
budget. The drop of the top's grid up to the block's M9 pins adds to it, so the top must hold its own share below the
chip budget less 3% per rail.

Clocks and timing
-----------------

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Budget at the block pins
   * - ``cpri_rx_*``
     - cpri_clk, 8.138 ns
     - input delay 3.3 ns max, 0.4 ns min
   * - ``pkt_in_*``, ``pkt_out_ready``
     - pkt_clk, 2.56 ns
     - input delay 1.41 ns max and min
   * - ``pkt_out_*``, ``pkt_in_ready``
     - pkt_clk, 2.56 ns
     - output delay 1.41 ns max and min
   * - ``scan_in``, ``scan_out``
     - each chain's clock, 10 ns in shift
     - 3.0 ns max, 0 min

Every budget counts from the mean clock arrival at the block's registers of that clock. Against the clock at the
block's clock pin, the top therefore sets an input delay of the budget plus the mean insertion delay below, and an output
delay of the budget less it. The insertion delay runs from the clock pin to the register clock pins, macro clock pins
and clock gates left out. The table gives its mean over the registers of each clock and, in parentheses, the earliest
and the latest arrival. These are the early and the late arrival with the SDC's derates, and the mean takes each
register midway between its two. clk_h and clk_q count from the core_clk pin through their clock gates. The figures are
those of ``make integration-figures`` on the final database of the release run, with one openroad session per corner:

.. list-table::
   :header-rows: 1

   * - Clock
     - Registers
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - core_clk
     - 4,171
     - 354.3 (314.7 to 455.1)
     - 279.2 (249.6 to 358.3)
     - 239.9 (215.8 to 307.5)
   * - clk_h
     - 2,545
     - 363.6 (318.6 to 436.9)
     - 292.4 (256.4 to 352.0)
     - 255.6 (223.6 to 308.7)
   * - clk_q
     - 4,095
     - 331.2 (278.1 to 443.6)
     - 265.9 (221.8 to 356.0)
     - 232.1 (192.1 to 310.2)
   * - cpri_clk
     - 3,591
     - 278.3 (243.2 to 387.7)
     - 223.2 (194.7 to 314.4)
     - 194.8 (169.3 to 276.6)
   * - pkt_clk
     - 403
     - 172.4 (134.4 to 208.4)
     - 136.4 (105.4 to 166.1)
     - 117.9 (90.3 to 144.8)

The Liberty views also give the earliest and latest clock arrival inside the block as ``min_clock_tree_path`` and
``max_clock_tree_path`` of each clock pin.

The clock-to-output of the 76 packet outputs (``pkt_out_*`` and ``pkt_in_ready``) after the rising edge of ``pkt_clk``
at the block pin is given below at the specification's 10 fF load, as a range over the outputs. The earliest arrival at
an output is its shortest path with the early derate, and the latest its longest path with the late derate. The figures
are those of ``make integration-figures`` on the final database of the release run:

.. list-table::
   :header-rows: 1

   * - Corner
     - Earliest arrival (ps)
     - Latest arrival (ps)
   * - SS
     - 249.4 to 317.6
     - 298.6 to 468.2
   * - TT
     - 186.2 to 235.5
     - 219.0 to 341.8
   * - FF
     - 151.0 to 190.1
     - 175.1 to 270.8

``pkt_in_ready`` has the latest arrival at every corner, and ``pkt_out_data[5]`` the earliest. The normal view of each corner holds the latest arrival at each output and the minimum view the earliest, so
the top times setup with the one and hold with the other (see Hand-off views).

* clk_h and clk_q are made inside the block by two clock gates at the tap of the core_clk tree and never leave it. The
  views have no pin for them, and the top must not define clocks inside the block.
* core_clk, cpri_clk and pkt_clk are asynchronous to each other. The block bounds its own crossings, and the top must not
  time paths between these clocks through the block. No port reaches another port without a register between.
* The resets are asserted asynchronously. Each view carries only a setup arc for them, against the clock of their domain,
  which bounds the release to one period of that clock, and no hold arc.
* In scan shift (``test_mode`` = 1) every clock runs at 100 MHz, the clock gates of clk_h and clk_q are held open, the
  reset synchronizers are bypassed, and ``scan_en`` holds the transform datapath gate open. The Liberty views are of the
  functional mode. The scan ports of the clk_h and clk_q chains have no arc in them, because those ports are timed
  against the divided clocks inside the block, and in functional mode they carry no data. The top times shift from the
  shift SDC with the netlist and SPEF.

Resets
------

Each reset is asserted low asynchronously and released inside the block through a synchronizer of its domain. The
specification (Resets) gives the release sequence in full.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Release
   * - ``core_rst_n``
     - 16 core_clk cycles
     - core_clk logic first, then clk_h and clk_q logic after a fixed number of their own edges. Then a synchronized
       ready bit lets the CPRI and packet sides accept transfers.
   * - ``cpri_rst_n``
     - 8 cpri_clk cycles
     - The ingress searches for alignment again once the clk_q side is up.
   * - ``pkt_rst_n``
     - 8 pkt_clk cycles
     - ``pkt_in_ready`` rises once the clk_q side is up.

The resets may be applied and released in any order. A reset of one domain alone is seen at the ports as follows:

* ``core_rst_n`` alone: ``pkt_in_ready`` falls, and a partly received input packet is discarded. An output packet in
  progress is closed with one more beat that has ``pkt_out_last`` and ``pkt_out_abort`` set and zero keep and data. A beat
  that is already waiting at the port stays valid until it is taken, and the abort beat follows it. The CPRI input is
  flushed, and the symbols in progress produce no packets. The rest of an input packet that was open at the port is taken and discarded up to its
  ``pkt_in_last``, so the sender finishes it. A sender that restarts at a packet boundary must also assert ``pkt_rst_n``.
* ``cpri_rst_n`` alone: the CPRI input is ignored until alignment is found again. The window in progress is abandoned
  without a packet and without counting as dropped. Packets of symbols captured before the reset still leave on the output
  stream.
* ``pkt_rst_n`` alone: ``pkt_out_valid`` and ``pkt_in_ready`` are low. The rest of the output packet being written is
  dropped, and the packetizer restarts at the next packet boundary. A partly received input packet is discarded and counted
  in DISCARDED_PACKETS. A request whose beats are still in the input FIFO when ``pkt_rst_n`` is asserted is applied, lost,
  or discarded and counted. Which of the three happens is free.

No port accepts a transfer while the logic behind it is in reset.

Test
----

``test_mode`` = 1 selects scan shift. It holds the clk_h and clk_q clock gates open, so the divided domains run on core_clk,
and bypasses the reset synchronizers. ``scan_en`` = 1 makes every scan flop take its scan input and holds the transform
datapath gate open. The block has these three clock gates only, so in shift every gate is open. Both inputs are 0 in
functional mode.

The 16 chains are split by clock domain and stitched by location. In run flow-5 they hold 14,795 flops: four chains of
core_clk (4,169 flops), three of clk_h (2,543), four of clk_q (4,093), four of cpri_clk (3,589) and one of pkt_clk (401).
Each chain has one clock, so no lockup latch is needed. Each flop is an ASAP7 SDFH flop, whose only output is inverted,
so every chain inverts its data once per flop. The chains hold buffers but no inverters between flops, so the chains of
odd length (3, 4, 7 to 9, 11 to 13 and 15) deliver the scan-in data inverted at ``scan_out``. The chains shift at 100 MHz
(10 ns). A load or unload takes 1,043 cycles, the length of chain 3, the longest.

The chains of run flow-5 as stitched at placement (the flop names are the instance names of the netlist):

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
     - First flop
     - Last flop
   * - 0
     - core_clk
     - 1,042
     - ``u_phase_correction.octant_cosine[2]$_DFFE_PP_``
     - ``u_phase_correction.accumulator_high[29]$_SDFFE_PP0P_``
   * - 1
     - core_clk
     - 1,042
     - ``u_phase_correction.accumulator_high[27]$_SDFFE_PP0P_``
     - ``u_fft_engine.symbol_elapsed[1][19]$_SDFFCE_PN0P_``
   * - 2
     - core_clk
     - 1,042
     - ``u_fft_engine.symbol_elapsed[1][18]$_SDFFCE_PN0P_``
     - ``u_fft_engine.partial_qs[1][24]$_DFF_P_``
   * - 3
     - core_clk
     - 1,043
     - ``u_fft_engine.partial_qs[1][23]$_DFF_P_``
     - ``u_fft_engine.twiddle2[2]$_DFF_P_``
   * - 4
     - clk_h
     - 847
     - ``u_bfp_compressor.components[9]$_DFFE_PP_``
     - ``u_drift_estimator.held_data[15]$_DFFE_PP_``
   * - 5
     - clk_h
     - 848
     - ``u_drift_estimator.held_data[24]$_DFFE_PP_``
     - ``u_drift_estimator.prb_parity$_DFFE_PP_``
   * - 6
     - clk_h
     - 848
     - ``u_drift_estimator.threshold_table[1]$_DFFE_PP_``
     - ``u_drift_estimator.z_q[10]$_DFFE_PP_``
   * - 7
     - clk_q
     - 1,023
     - ``u_egress_fifo.u_fifo.storage[0][61]$_DFFE_PP_``
     - ``u_symbol_capture.capture_write_data[148]$_DFFE_PP_``
   * - 8
     - clk_q
     - 1,023
     - ``u_drift_loop.product_p[14]$_DFFE_PP_``
     - ``u_symbol_capture.capture_write_data[52]$_DFFE_PP_``
   * - 9
     - clk_q
     - 1,023
     - ``u_drift_loop.loop_tau[14]$_SDFFE_PP0P_``
     - ``u_symbol_capture.frame_count[6]$_SDFFE_PN0P_``
   * - 10
     - clk_q
     - 1,024
     - ``u_symbol_capture.state[5]$_DFF_P_``
     - ``u_symbol_capture.word_iq[192]$_DFFE_PP_``
   * - 11
     - cpri_clk
     - 897
     - ``u_sample_fifo.u_fifo.storage[7][158]$_DFFE_PP_``
     - ``u_sample_fifo.u_fifo.storage[4][47]$_DFFE_PP_``
   * - 12
     - cpri_clk
     - 897
     - ``u_sample_fifo.u_fifo.storage[5][158]$_DFFE_PP_``
     - ``u_sample_fifo.u_fifo.storage[4][61]$_DFFE_PP_``
   * - 13
     - cpri_clk
     - 897
     - ``u_sample_fifo.u_fifo.storage[7][68]$_DFFE_PP_``
     - ``u_cpri_ingress.block[52]$_DFFE_PP_``
   * - 14
     - cpri_clk
     - 898
     - ``u_cpri_ingress.block[186]$_DFFE_PP_``
     - ``u_sample_fifo.u_fifo.storage[6][232]$_DFFE_PP_``
   * - 15
     - pkt_clk
     - 401
     - ``u_egress_fifo.out_data[52]$_SDFFCE_PP0P_``
     - ``u_packet_input.u_fifo.storage[3][41]$_DFFE_PP_``

The 10 flops of the five reset synchronizers (``core_rst_n``, ``cpri_rst_n``, ``pkt_rst_n`` and the clk_h and clk_q
resets) are on no chain in run flow-5. They are the two asynchronously reset flops (``meta_n`` and ``sync_n``) of each
``reset_sync`` in ``u_clock_reset``. No ASAP7 scan flop has an asynchronous reset, so they have no scan twin and stay
DFFASRHQNx1 flops, and ``test_mode`` bypasses them in shift.

Hand-off views
--------------

``make views`` writes the views from the final database into ``build/views``. They are built, not committed.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``uplink_converter.gds``
     - the final layout, in which the SRAM macros are empty cells, because the kit's fakeram and fakeregfile views carry
       no layout
   * - ``uplink_converter.lef``
     - outline, signal pins as placed, M9 supply pins, cover of M1 to M8 with the kept M7 stripes open
   * - ``uplink_converter_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - normal views, the functional-mode timing models of each corner for setup
   * - ``uplink_converter_SS_min.lib``, ``_TT_min.lib``, ``_FF_min.lib``
     - minimum views, the same models with the earliest clock-to-output, for hold
   * - ``uplink_converter.v``
     - the final netlist, without fill and tap cells
   * - ``uplink_converter_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - parasitics of the final layout
   * - ``uplink_converter_func.sdc``, ``uplink_converter_shift.sdc``
     - the block's constraints of each mode, with the scan port constraints written in. They source the installed
       ``/opt/signoff/sdc.tcl`` for the budgets at the mean clock arrival.

Each corner has two Liberty views of the cell ``uplink_converter``, which differ only in their clock-to-output tables.
The normal view gives the latest arrival at each output and serves setup. The minimum view gives the earliest and serves
hold. The top reads both views of a corner, the normal view with ``read_liberty -max`` and the minimum view with
``read_liberty -min``. A top that reads the normal view alone sees the outputs switch later than they can, and its
hold checks there are optimistic by as much, 183.0 ps at ``pkt_in_ready`` at SS.

Both views carry the block's derates (5% on cells and nets, 10% on the SRAM macros). The top must therefore keep the
``uplink_converter`` cell out of its own derates, for example with ``set_timing_derate -cell_delay -early 1.0`` and
``-late 1.0`` on that Liberty cell, as ``make check-views`` does.

The views of a corner are written in one openroad session with only that corner loaded, because with several corners
loaded the fast view gets the slow clock-to-output. The session reads the functional SDC without the port driving cells,
since the timing model would otherwise count the driver of the clock port into every arc. OpenSTA's
``write_timing_model`` gives the pins, their capacitances and the form of every arc. It sets the SDC's derates aside
while it works, however, and it writes only the longest path to each output. We therefore write the values of the arcs
again from the same session, with the derates in force:

* A setup arc holds the worst margin over the paths from its input to the registers of its clock, which is the late
  data delay from the pin, less the early clock latency from the clock pin, plus the setup time. A hold arc holds the
  worst late clock latency, less the early data delay, plus the hold time.
* Each clock-to-output table is moved by one offset. At the load that the top presents with the SDC's load on the port,
  it then gives the latest derated arrival after the clock edge at the clock pin in the normal view, and the earliest in
  the minimum view. OpenSTA adds the capacitance of the view's output pin, which is the wire inside the block, to the
  load on the port, so the offset is taken at the sum (10 fF plus the pin at the packet outputs). The slope over the
  load is that of the output's driver, as ``write_timing_model`` gives it.
* The ``min_clock_tree_path`` and ``max_clock_tree_path`` values of the clock pins are those of ``write_timing_model``,
  without derates.

The script then sets every derate to 1.0, works out the setup and hold margins once more, and stops if any of them
differs from the value of ``write_timing_model`` by more than 0.01 ps. This shows that the new values are the tool's
arcs with the derates added and nothing else. On the release views the largest such difference was 0.0004 ps (0.0005 ps on those of run flow-5). The abstract is
OpenROAD's ``write_abstract_lef`` output, whose cover of every occupied layer is replaced by the cover described under
Placement.

``make check-views`` times the views as the top will, after ``make views``. For each corner it times the flat block
(final database, SPEF and the functional SDC), then reads the LEF and that corner's two Liberty views into a wrapper
netlist with the same ports, drivers and loads. There each budget is applied against the clock at the block's clock pin,
moved by the clock arrival of the register that the flat SDC refers it to, and the worst setup and hold slack of every
port that has a budget against core_clk, cpri_clk or pkt_clk is compared with the flat block's. A difference above 25 ps
at any port fails the check. The check also fails on a pin of the database that the LEF misses or places elsewhere, on
a cover that differs from the one described above, on a port without a Liberty pin or capacitance in either view, on an
arc that only one of the two views has, and on a combinational arc from port to port. ``make check-views-faults`` runs
the view part once more with one setup arc taken out of the SS normal view, the clock-to-output arcs of
``pkt_in_ready`` in the SS minimum view replaced by those of the normal view, and one pin moved in the LEF, and fails
unless all three are reported.

On the release database the check passes at every corner. The table gives the largest difference of each kind as the
slack in the view less the flat block's, so a positive difference means that the view reads better. The last two
columns are the same check on the views of run flow-5 as ``write_timing_model`` writes them, which failed at every
corner.

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup (ps)
     - Hold (ps)
     - Setup, tool's views (ps)
     - Hold, tool's views (ps)
   * - SS
     - +8.8 (``cpri_rx_sync``)
     - +10.0 (``pkt_in_data[5]``)
     - +35.6 (``pkt_in_valid``)
     - +183.3 (``pkt_in_ready``)
   * - TT
     - -9.3 (``pkt_in_data[5]``)
     - +9.1 (``pkt_in_data[5]``)
     - +25.8 (``pkt_in_valid``)
     - +125.4 (``pkt_in_ready``)
   * - FF
     - -7.0 (``pkt_in_data[5]``)
     - +7.5 (``pkt_in_data[5]``)
     - +20.7 (``pkt_in_valid``)
     - +94.4 (``pkt_in_ready``)

The differences that remain come from the driving cells that the SDC puts on the input and clock pins. The views are
written with an ideal edge at every pin, and in the wrapper each driver sees the view's pin as one capacitance, where in
the flat block it drives the RC network of the pin's net. At SS we traced them as follows:

* At a clock pin the driver's slew of about 24 ps slows the first tree buffer behind the pin by 5.0 ps late and 4.1 ps
  early (``clock_balance_8`` on pkt_clk). The driver itself is 0.1 ps slower late and 1.6 ps faster early in the flat
  block than in the wrapper. Every output therefore reads 5.4 ps better in setup and 2.7 ps worse in hold in the view,
  and the capture clock of every input arrives a few ps early in the view.
* At an input pin the same holds for its data, and the more so the longer its net. ``pkt_in_data[5]`` (16.3 fF) reads
  10.0 ps better in hold, 5.4 ps of it from the clock pin and 4.6 ps from its own pin. There the driver and the first
  buffer behind the pin take 99.0 ps early in the flat block and 104.3 ps in the view, of which the driver is 52.3 ps
  into the net and 41.5 ps into the lumped pin. ``cpri_rx_sync`` (9.2 fF) reads 8.8 ps better in setup, because its
  data arrives 11.4 ps early in the view (driver 38.5 against 33.1 ps, first buffer 41.9 against 36.5 ps) and its
  capture clock 2.6 ps early.

Where the view reads better than the flat block, the top must keep the difference as margin. ``make check-views`` prints
the difference of every port at each corner.

What the views rest on:

* The views carry the block's derates, and their arcs are taken at the SDC's conditions, with an ideal edge at every pin
  and the SDC's load at the outputs. The setup and hold arcs do not change with the slew at the pin, and the
  clock-to-output tables are exact at the SDC's load only.
* The SRAM macros have typical timing views only. Their delays are derated by 10% at every corner, and every figure at an
  SRAM pin is an estimate.
* The parasitics are one extraction of the final layout by OpenRCX with the kit's rules. ASAP7 has one set of extraction
  rules, so the three SPEF files are the same extraction and only the cells differ between corners.
* The abstract carries no antenna data. The netlist and SPEF name the flat block's own instances and nets.

Not checked by the project: the GDS against the LEF (the block's own LVS compares the GDS with its database), the GDS for
M7 shapes inside the kept stripes, the timing of the scan ports of the clk_h and clk_q chains in the views, the views
at input slews and output loads other than the SDC's, and a shift-mode timing model, of which none is written.
