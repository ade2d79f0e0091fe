flow-3: setup repair at placement, then the first pass through the tree, routing and GDS
=======================================================================================

RTL of commit be78cdd (unchanged since bench-2). Synthesis and floorplan as in flow-2: 113,623 cells, 45,148 um2 with
macros, the same outline. The placement stage of commit 13dc2bf adds one step after detailed placement
(``flow/place_repair.tcl``), and the tree and later stages are those of commit 1f41d8c. Eight threads from the tree on
(``NUM_CORES=8``), six for placement.

Placement
---------

In flow-2 the worst core_clk paths at placement were 18-stage ripple adders, 110 ps short. The same adders synthesized
alone came out as parallel-prefix trees with 280 to 440 ps to spare, so the shortfall is the flat synthesis and not the
RTL's depth. An ABC delay target (``ABC_CLOCK_PERIOD_IN_PS`` 550 and 750) gave netlists byte for byte equal to the first,
since the flow's ABC script has no delay placeholder, and ``ABC_AREA=1`` gave 123,253 cells (45,763 um2) against 113,623.

The placement stage now reads the SDC again once the chains are stitched and repairs setup after detailed placement. The
SDC is read again because the stage's own copy was written before the stitch and times every scan port against core_clk:
without that, a cpri_clk chain's scan_out was the worst path at -713 ps. The repair::

   [INFO RSZ-0094] Found 159 endpoints with setup violations.
       final |       0 |     162 |       90 |      0 |    56 |    +0.0% |    0.946 |        0.0 |        0.0 |      0 |
   [INFO RSZ-0040] Inserted 90 buffers.
   [INFO RSZ-0051] Resized 162 instances: 4 up, 0 up match, 0 down, 158 VT

It took 141 s of the 6-minute detailed-placement step; global placement took 22 minutes.
``scripts/timing_report.tcl`` on 3_place.odb (ideal clocks, placement parasitics, func SDC)::

   timing_report slow: setup WNS -1.6 ps, TNS -1.9 ps; hold WNS 18.4 ps
   u_phase_correction.i_low[24]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  942.08  943.70   -1.62 (VIOLATED)
   u_drift_estimator.turn_d[37]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1911.39 1621.61  289.78 (MET)       clk_h
   u_config_registers.snapshot_transform[31]$_DFFE_PP_/D ...     3857.35 3163.51  693.85 (MET)       clk_q
   timing_report fast: setup WNS 434.6 ps, TNS 0.0 ps; hold WNS -10.3 ps

So core_clk is within 0.2% of its period at SS, clk_h and clk_q meet with 290 and 694 ps. The fast-corner hold misses are
left to the tree stage, which repairs hold. ``scripts/vt_share.tcl``::

   vt_share: 110075 cells counted, 15968 macros and physical cells left out
   vt_share: LVT 23197 (21.1%), RVT 79603 (72.3%), SLVT 7275 (6.6%)

The chains are the same as in flow-2 (16 chains, 401 to 1,043 flops, 14,797 flops, no lockup latch needed).

Clock tree
----------

The tree stage of commit 1f41d8c. Its first step buffered scan_en, which the functional SDC holds by case analysis and
placement had therefore left with some 14,800 loads::

   [INFO RSZ-0038] Inserted 1500 buffers in 2 nets.

The tree builder then took 83 s. The project's balancing step measured, with M5 clock wires and placement parasitics at SS
(latest and earliest clock pin, ps)::

   Clock tree:   clk_h      latest  462.8 ps, earliest  403.1 ps, spread  59.7 ps
   Clock tree:   core_clk   latest  461.9 ps, earliest  335.2 ps, spread 126.8 ps
   Clock tree:   clk_q      latest  454.7 ps, earliest  384.1 ps, spread  70.6 ps

All three clocks are over their insertion caps (350 ps core_clk, 420 ps divided) and core_clk is over the 80 ps skew limit.
The SRAM clock branches, hung on leaf buffers through two to four stages, set the latest core_clk arrival, and every domain is
then padded up to it. Setup repair closed 96 endpoints with 24 buffers and 57 Vt swaps. Hold repair at the flow's 20 ps
margin found 14,668 failing endpoints, nearly all scan inputs, stopped after 5,989 buffers (RSZ-0064) and left
-272.8 ps at ``u_phase_correction.octant_sine[8]/SI``. That scan input hangs on the output of the clk_q divider flop, which
is clocked at the pin (about 15 ps) on a net that carries the divided clock, so repair does not touch it; its flop is
clocked at about 385 ps. The stage took 43 minutes on eight threads, 26 of them in the post-tree hook and repair.

``scripts/timing_report.tcl`` on 4_cts.odb (propagated clocks, placement parasitics, the platform's clock wire estimate)::

   timing_report slow: setup WNS -110.2 ps, TNS -1202.6 ps; hold WNS -308.6 ps
   timing_report fast: setup WNS 169.3 ps, TNS 0.0 ps; hold WNS -236.5 ps

The stage's own repair had reached +0.2 ps setup with M5 clock wires, so the two estimates of the tree differ by about 110 ps.

Commit d4cc583 changes the tree stage after this run: the divider's scan loads move behind a buffer of their own, and hold
is repaired to 5 ps. The same stage on the same placement (build of that commit, not routed) gave::

   Clock tree:   core_clk   latest  446.5 ps, earliest  319.7 ps, spread 126.8 ps
   [INFO RSZ-0032] Inserted 540 hold buffers.    (final hold -116.0 ps at the same scan input)
   timing_report slow: setup WNS -113.0 ps, TNS -1226.3 ps; hold WNS -145.0 ps
   timing_report fast: setup WNS 178.5 ps, TNS 0.0 ps; hold WNS -179.2 ps

Global route
------------

The first global route ran the flow's incremental repair. Routing itself took 11 minutes with no overflow, but the hold repair
then made about five moves a minute against 1,867 failing endpoints (TNS -7.2 ns after 25 minutes) and was stopped. Commit
f59081f turns the incremental repair off, and the route was run again::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1765145        488927           27.70%             0 /  0 /  0
   M3             2277139        699045           30.70%             0 /  0 /  0
   M4             1758097        245638           13.97%             0 /  0 /  0
   M5             2019340        309658           15.33%             0 /  0 /  0
   M6             1589724        264756           16.65%             0 /  0 /  0
   M7             1113819        104305            9.36%             0 /  0 /  0
   Total         10523264       2112329           20.07%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1459828 um
   [INFO ANT-0002] Found 0 net violations.

Pin access took 10 minutes and routing 12, the whole step 32 minutes. ``scripts/timing_report.tcl`` on 5_1_grt.odb (global-route parasitics)::

   timing_report slow: setup WNS -199.7 ps, TNS -9114.7 ps; hold WNS -275.9 ps
   timing_report fast: setup WNS 258.1 ps, TNS 0.0 ps; hold WNS -196.8 ps

The worst setup path runs into a fakeregfile read enable through an INVx2 with 13 loads (254 ps slew) and a NAND2x1 with 8
(402 ps slew, 313 ps of delay), with two hold buffers of the tree stage on it. Without the incremental repair nothing mends
these slews before detailed routing, so the ECO stage now starts with repair_design (commit 261d005).

Detailed route
--------------

Detailed routing (the flow's router, eight threads, up to 64 iterations) took 10 minutes of pin access, then::

   [INFO DRT-0199]   Number of violations = 32700.
   [INFO DRT-0267] cpu time = 07:15:29, elapsed time = 00:57:23, memory = 26514.82 (MB), peak = 29773.04 (MB)

after the first pass. The second pass ran at about 2% a minute. The route had not finished when this record was written, so
there are no routed figures, no ECO, GDS or final stage, and the sign-off checks that need the routed layout (timing with
extracted parasitics, layout, decks, power, gate-level bench on the final netlist) were not run on this run.

Sign-off checks on the netlist after global route
-------------------------------------------------

``signoff run signoff/uplink_converter.toml --only logic -D stage=5_1_grt`` (the netlist of 5_1_grt.odb standing for the
final one; routing changes no cell)::

   PASS  size         2 of 2 items passed, 74 s
   PASS  structure    6 of 6 items passed, 81 s
   PASS  equiv        6 of 6 items passed, 158 s
   FAIL  crossings    1 of 2 items passed, 372 s
           fail unlisted/func: 30833 crossings with no [[crossing]] entry ...
   FAIL  rtl          5 of 6 items passed, 1109 s
           fail registers: 268 of 14859 registers' next states differ from the RTL: u_fft_engine.partial_ic[1][0], ...
           note: 1 registers of the RTL have no partner: u_phase_correction.octant_cosine[14]
           note: 186 registers of the final netlist have no partner: u_fft_engine.partial_ic[0][19], ...

``partial_ic`` is an unpacked array of eight 19-bit registers written from a generate loop, and the netlist holds bits
``partial_ic[0][19]`` and up, which the RTL does not have. So at least part of the finding is how the array's bits were named
or packed by synthesis. Whether the netlist also computes something else was put to the gate-level bench,
``signoff run ... --only gatesim -D stage=5_1_grt``, on the synthesized netlist and on the netlist of 5_1_grt.odb::

   PASS  gatesim      22 of 22 items passed, 2298 s

Every run passes from three random starts and from all ones on both, the workload run with
``FIGURE transform_cycles 41763`` and ``FIGURE latency_ns 44444`` and every U-plane byte checked against the model. That
points to register naming rather than a synthesis fault, but the rtl check stays failed until the names pair.

With the ``[[crossing]]`` entries of commit 4efccff (FIFO Gray pointers and the alignment flag as synchronizers, the reset
pins and the FIFO run levels as resets, the FIFO words as qualified data)::

   PASS  crossings    6 of 6 items passed, 226 s
           note: mode shift only shifts scan chains, and was not searched

CI
--

``.ci/run`` on a clean clone of commit f59081f with an empty HOME and ``CI_CORES=6``, while this run's routing shared the
machine, took 69 minutes::

   PASS  model
   PASS  divider_phase
   PASS  four_state
   PASS  signoff_function
   PASS  flow_place
   PASS  signoff_early
   ci: 6 passed, 0 failed
