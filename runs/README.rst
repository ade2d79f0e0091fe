Runs
====

Each run is named in the table and has a record beside this file. Slack is at SS in functional mode, with ideal clocks and
placement parasitics unless the record says otherwise. DRC counts are not given where routing was not reached.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS core_clk (ps)
     - TNS (ps)
     - Worst hold (ps)
     - Overflow
     - DRC
     - Cells, area
   * - flow-1
     - bfa2393
     - detailed placement
     - -177.6
     - not recorded
     - -15.9 (capture macro pin, before the tree)
     - none reported
     - not routed
     - 115,269 synthesized; 46,175 um2 with macros, 48%
   * - bench-1
     - 0e8ecb8
     - function group
     - 
     - 
     - 
     - 
     - 
     - failed before mutants: the Yosys-read design lost capture slices
   * - flow-2
     - be78cdd RTL, 024c0c4 flow
     - detailed placement, scan stitched
     - -110.4
     - -5,992
     - +17.9
     - none reported
     - not routed
     - 109,985 logic cells; 47,091 um2 with macros, 48.9%
   * - bench-2
     - be78cdd
     - function group
     - 
     - 
     - 
     - 
     - 
     - bench, coverage and mutants pass
   * - flow-3
     - be78cdd RTL; 13dc2bf placement, 1f41d8c tree, f59081f route
     - detailed routing (first pass 32,700 violations); not finished
     - -1.6 at placement; -199.7 at global route
     - -1.9 at placement; -9,115 at global route
     - -275.9 at global route (scan input behind the clk_q divider)
     - none at global route
     - not finished
     - 110,075 logic cells at placement; 47,091 um2 with macros, 49%
   * - checks-1
     - 1bc1991
     - own checks on planted faults
     - 
     - 
     - 
     - 
     - 
     - 9 of 9 faults caught
   * - flow-4
     - be78cdd RTL; 0af4067 to detailed route, 29b3f9d ECO, fcbaa6a final
     - GDS and every signoff check, both modes, SS, TT and FF (extracted)
     - -1.7 (func SS, after the ECO; -289.0 before it)
     - -4.1 after the ECO
     - -53.7 (func and shift FF, SRAM data pins); SS +14.3
     - none at global route
     - 0 after detailed route and after the ECO route; signoff drc and lvs pass
     - 120,633 logic cells and 21 macros; 16,281 um2 of cells, 50.2% of the 96,299 um2 core

   * - cts-1
     - e1700b3 RTL; tree hooks of 368d884 in six trials
     - tree on a copy of the placed database, no repair
     - 
     - 
     - 
     - 
     - 
     - SRAM pins on the builder's macro trees: 633 ps of slew; joined by the hooks: within their branch
   * - ci-1
     - 7ca27e8
     - CI on a clean clone, empty HOME, CI_CORES=8
     - 
     - 
     - 
     - 
     - 
     - 7 of 7 steps pass in 1,523 s, beside a route run
   * - flow-5
     - e3b52a8 RTL; bcad507 floorplan, 90bd883 tree, 4324d28 global route, feb9c03 ECO
     - GDS and every signoff check, both modes, SS, TT and FF (extracted)
     - -65.3 (func SS, after the ECO; -67.8 before it, -349.2 at global route before its repair)
     - -337.9 after the ECO
     - -21.5 (func and shift FF, working-memory read address); SS +11.7
     - none with a 15% reserve; the 25% reserve did not converge
     - 0 after detailed route and after the ECO route; signoff drc and lvs pass
     - 121,482 logic cells and 21 macros; 16,386 um2 of cells; die 91,855.5 um2; IR drop 2.09% and 2.15%

   * - eco-1
     - 5a33bf4 ECO (without the clock repeaters, setup margin 10) on flow-5's routed database
     - ECO, routed and extracted (OpenRCX, own timing report)
     - -34.7 (-65.3 in flow-5's ECO)
     - -129.5
     - +1.9 at FF; SS +11.7
     - 
     - 0 after the ECO route
     - 969 nets routed again; clock delay on 5 flops

   * - release-1
     - 00efbb2 through detailed route, dbaa2e9 ECO, final and make signoff, on a fresh clone
     - GDS, every signoff check and the own checks, both modes, SS, TT and FF (extracted)
     - -19.1 (func SS; capture read mux)
     - -71.6
     - -2.4 (func and shift FF, scan inputs); SS +7.7
     - none with a 15% reserve
     - 0 after detailed route and after the ECO route; signoff drc and lvs pass
     - 121,382 logic cells and 21 macros; 16,396 um2 of cells; SIGNOFF OPEN (slack, electrical)

   * - ci-2
     - 5ed12d6
     - CI on a clean clone, empty HOME, CI_CORES=8
     - 
     - 
     - 
     - 
     - 
     - 7 of 7 steps pass in 1,639 s, beside signoff run --release

   * - eco-2
     - dbaa2e9 ECO reordered (clock delay ahead of sizing), on the release's routed database
     - ECO repair; stopped in the incremental global route (GRT-0116)
     - +10.9 estimated, not routed
     - 
     - +5.0 at FF, estimated
     - congestion in the incremental global route of 200 nets
     - not routed
     - clock delay on 7 capture read flops

   * - eco-3
     - ECO of the commit that adds its record, on the release's routed database
     - ECO repair and incremental global route, stopped there by the trial switch
     - +10.9 estimated, not routed
     - 0 estimated
     - +10.0 at FF, estimated
     - 1 (one M3 GCell between two capture macros, with a 15% and with no reserve)
     - not routed
     - 31 slew buffers, 62 cells resized, 373 hold buffers

   * - cts-2
     - hooks of commits 3bacd11 to 363aa76 as working copies, on placed databases of release 1.0 and of flow-6
     - tree stage, stopped before timing repair (ten trials)
     - 
     - 
     - 
     - 
     - not routed
     - balancing targets from 455.4 down to 351.0 ps at SS (hooks' estimate)

   * - flow-6
     - 28e1477 RTL and placement, 1e3cc66 to 5ffe716 tree
     - global route; its hold repair stopped as not converging
     - -44.4 after the global-route repair (+0.2 at placement)
     - -190.3
     - -68.7 at FF, 3,213.9 ps in all, after 2,100 hold buffers
     - none
     - not routed
     - 123,314 instances after the resize step; tree at SS: core_clk 376.6, clk_h 383.3, clk_q 384.2 ps, skews up to 62.1 ps, crossings up to 53.0 ps

   * - hold-1
     - probe on the tree databases of flow-6 and of e48b461 (flow-7); hold session trial on release 1.0's routed database
     - tree stage, read with one corner or both; ECO hold session routed
     - -28.5 (flow-6 tree), -23.7 (e48b461 tree), slow corner alone
     - 
     - flow-6 tree: -1.3 at FF and +15.0 at SS one corner a session, -86.2 with both; e48b461 tree before any hold repair: -48.7 at FF, -50.9 at SS
     - 
     - not routed (probe)
     - both-corner sessions time the divided clocks' source latency with the other corner's delays

   * - flow-7
     - 28e1477 RTL and placement (flow-6's), e48b461 tree and route, 20b10ff to e22ff38 ECO
     - ECO routing session; its detailed route stopped twice on DRT-1231 and was ended
     - -74.6 after the global-route repair; -92.8 routed and extracted; -19.3 after the ECO's setup repair
     - -28.5 after the ECO's setup repair
     - FF -54.6 routed and extracted, -17.3 after the ECO's hold session (3,568 delay cells)
     - none
     - 0 after the route stage
     - tree stage core_clk 377.1, clk_h 384.9, clk_q 383.7 ps; routed core_clk 414.7, clk_h 409.3, clk_q 415.9 ps
   * - flow-8
     - 5cf4d5f RTL, e48b461 tree, 7e4e83b to e55d836 route, 9b9b887 ECO, cec9377 sign-off
     - ``make signoff`` after the ECO (SIGNOFF FAIL, 25 passed)
     - -66.9 after the global-route repair; -210.9 in signoff without the ECO; -15.5 in signoff after it
     - -2,861 in signoff without the ECO; -15.5 after it
     - FF -17.1 in signoff after the ECO (195 endpoints); -21.8 without it (160)
     - none
     - 0 after the route stage (148 minutes) and after the ECO's route (93 minutes)
     - 117,609 logic cells, 16,022 um2 of cells; insertion at SS core_clk 470.5, clk_h 446.5, clk_q 444.0 ps
   * - bench-3
     - 831281c before the mends, 5cf4d5f RTL, fb73aeb bench
     - function group
     - 
     - 
     - 
     - 
     - 
     - the twelfth run's header, alignment-loss, tag-entry and pairing tests fail before the mends; bench, coverage and
       mutants pass after
   * - shift-1
     - 6db2342
     - placement check and shift clock probe on flow-8's databases
     - 
     - 
     - 
     - 
     - 
     - the shift SDC of 831281c leaves 20 clock gates without a clock edge and 5,198 endpoints unconstrained; the new
       one none
   * - bench-4
     - c249a7f before the mend, 84eb292 RTL, cf4076a bench
     - long bench and signoff bench
     - 
     - 
     - 
     - 
     - 
     - drop_wrap fails on c249a7f's symbol_capture (20 errors) and passes on 84eb292; signoff bench 17 of 17
   * - flow-9
     - 84eb292 RTL, 5fe4b3c placement, ebe3f7c ECO
     - ECO with its clock trial and check (final stage and sign-off not run)
     - -82.7 at SS in the ECO's report on its own extraction
     - -732.1 at SS in the same report
     - +12.9 at SS in the same report (1,152 delay cells at FF)
     - none
     - 0 after the ECO's route and its take-back route
     - after the ECO, extracted: core_clk latest arrival 450.8 ps at SS (488.6 before), 13 clock changes kept
   * - eco-4
     - 1762803 judge on flow-8's databases
     - clock figures before and after flow-8's ECO
     - 
     - 
     - 
     - 
     - 
     - the judge fails on flow-8's ECO: 7 of 16 repeaters taken back, 36 figures worse; the taking-back route not
       finished

Records: ``flow-1_first_synthesis_and_placement.rst``, ``bench-1_yosys_read_simulation.rst``,
``flow-2_placement_with_scan.rst``, ``bench-2_function_group.rst``, ``flow-3_full_pass.rst``, ``flow-4_routed_to_gds.rst``,
``checks-1_own_check_faults.rst``, ``cts-1_tree_trials.rst``, ``flow-5_gated_clocks.rst``, ``eco-1_extracted_repair.rst``, ``release-1.rst``, ``eco-3_incremental_route.rst``, ``cts-2_regional_tree_trials.rst``,
``flow-6_regional_clock_gates.rst``, ``hold-1_one_corner_sessions.rst``, ``flow-7_one_corner_repair.rst``, ``bench-3_header_and_in_flight.rst``, ``shift-1_clock_gates_in_shift.rst``, ``flow-8_mended_rtl.rst``, ``bench-4_drop_wrap.rst``, ``eco-4_clock_judge.rst``, ``flow-9_drop_wrap_and_clock_judge.rst``. The CI timing runs ci-1 to ci-8 are
recorded in the README.
