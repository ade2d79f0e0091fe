flow-9: the dropped-reference mend laid out, with the ECO's clock judge
=======================================================================

Run flow-9 lays out the RTL of commit 84eb292 (the dropped-reference mend of record bench-4) from synthesis with
``python3 scripts/stages.py --cores 12 --through route`` in ``/var/cache/uplink_build``, with the flow of commit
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
     - running
     -
   * - global route and repair, detailed route
     - not reached
     -
   * - ECO, final, ``make signoff``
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
