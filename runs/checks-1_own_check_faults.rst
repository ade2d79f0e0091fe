checks-1: each own check on a planted fault
===========================================

``make own-checks-faults PLACE_ODB=build/flow2/results/asap7/uplink_converter/base/3_place.odb
CTS_ODB=build/checks/flow_cts.odb`` (``scripts/own_checks_faults.sh``, commit of this record, two threads, 17 min, of which
about 9 in the Verilator build of the scan-shift netlist). Each check runs unchanged on an input with one planted fault, made
under build/faults/, and the fault counts as caught only when the check exits non-zero with the failure line that the fault
should cause::

   FAULT four_state core_rst_n never asserted (SKIP_CORE_RESET): caught
   FAULT divider_phase clk_q divider phase inverted in a copy of clock_reset: caught
   FAULT check_floorplan capture macro 1 turned R180 in the DEF: caught
   FAULT check_place false path from cpri_rx_sync to pkt_out_valid: caught
   FAULT check_scan one chain link cut: caught
   FAULT scan_shift one chain link cut: caught
   FAULT vt_share SLVT limit 1%: caught
   FAULT clock_tree insertion and skew limits of 0 ps: caught
   FAULT clock_tree core_clk register moved onto the root net: caught
   own checks faults: all caught

What the checks printed:

.. list-table::
   :header-rows: 1

   * - Check
     - Planted fault
     - Failure printed
   * - four_state
     - core reset never asserted
     - ``FOUR-STATE FAIL: 400 of 400 samples unknown``
   * - divider_phase
     - clk_q taken from the true phase bit in a copy of clock_reset
     - first clk_q rise 2 core cycles after the release, expected 4
   * - check_floorplan
     - one capture macro turned R180 in a DEF of the placed design
     - ``macro ... is turned R180``, and nothing else
   * - check_place
     - a false path that matches nothing, added to the SDC
     - ``set_false_path -from cpri_rx_sync -to pkt_out_valid matches no path``
   * - check_scan
     - scan input of one flop cut in chain 2
     - chain 2 ends after 387 flops, and the flops after the cut are in no chain
   * - scan_shift
     - the same cut in a netlist written from the database
     - ``SCAN SHIFT FAIL: 1 of 16 chains mismatch``, the other 15 chains flushed
   * - vt_share
     - SLVT limit set to 1%
     - 6.5% measured
   * - clock_tree
     - insertion and skew limits set to 0 ps
     - 14 of 14 items fail
   * - clock_tree
     - one core_clk register moved onto the root net
     - core_clk skew 544.7 ps against 67.9 ps without the fault

Limits of this run:

* The clock-tree faults ran on an earlier trial tree of the stock flow (build/checks/flow_cts.odb), since the project's tree
  of that time had not finished. On that tree the check already fails 13 of its 14 items without a fault, so the moved-register
  fault is judged by its core_clk skew line alone. On a tree whose core_clk skew already fails, that fault would count as
  caught whatever the check did.
* check_place was given ``constraints/func.sdc`` with the planted line. On the flow's own copy (3_place.sdc, written before
  the chains were stitched) it fails twice without a fault, because that copy times the cpri_clk and pkt_clk paths into the
  scan ports as clock paths.
