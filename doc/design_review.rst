Design review
=============

The plan was reviewed before design work against the requirements alone, by readers who had no part in writing it. Concrete
cases were worked through it and only faults that could be shown were reported. A second reading of the plan and the requirements added
cases R2-1 to R2-4, and work on the specification and RTL found F-1. The revision at RTL freeze (outline and clock
structure) was read in the same way: DR-12 to DR-14 came from its first reading, and R3-1 to R3-10 from a reading of the
revised specification sections against the requirements by a reader who had no part in them. Each case up to F-1 was
fixed in the plan or the specification before the RTL was written, and each later case in the revised specification and
the one RTL change it brought (``clock_reset``), or is handled as the table says. The revision for release 1.1 (regional
gate copies on a balanced core_clk distribution) was read in the same way, and DR-15 to DR-19 came from that reading. The covering test or run is named where one exists. Bench runs are those of the top-level testbench
(``+test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 8 34 10 30 18

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Unwrapping phase along the bins: one wrong 2 pi step at bin 300 of 600 gives about 2.6 samples of apparent drift, and
       at 3 dB SNR with most PRBs empty the loop would slip at random.
     - serious
     - Least squares with one intercept per PRB, angles relative to each PRB's own sum, PRBs under a configured magnitude left
       out (specification, Drift estimator).
     - bench ``drift_low_snr``
   * - DR-2
     - The transform's shift count E never reached the compressor, so symbols with different shift counts left at different
       scales (6 dB apart).
     - serious
     - E travels with each carrier's bins and enters the PRB exponent.
     - bench ``workload``, ``tone_full_scale``
   * - DR-3
     - Half-subcarrier shift folded into stage 1 needed two rotations a butterfly, 46,064 cycles for eight transforms.
     - moderate
     - The shift is applied at capture write on clk_q, one rotator for all carriers.
     - bench ``workload`` (FIGURE transform_cycles)
   * - DR-4
     - The correction rotation overflowed 16 bits: (30,000, 30,000) turned by pi/4 gives 42,426.
     - moderate
     - Capture halves the input and the stage scaling rule keeps every transform output below 16,384 in magnitude.
     - bench ``tone_full_scale``
   * - DR-5
     - A reset of one domain cut packets in half, and the next packet was joined on.
     - serious
     - A reset reaches the other side as an abort, an open output packet is closed by a beat with ``pkt_out_abort``, and
       the parser applies only whole packets.
     - bench ``resets``
   * - DR-6
     - The divided domains stayed frozen while their FIFO partners were released, and stale pointers were read.
     - serious
     - Release order divider, divided domains, then the partner sides through synchronized up bits; clock gates open in
       reset.
     - bench ``resets``, four-state simulation
   * - DR-7
     - Global configuration split a symbol between two settings when its drain ran past the next boundary.
     - serious
     - Every configuration field that a symbol reads is copied into its tag.
     - bench ``config_change``
   * - DR-8
     - The 4-bit output exponent wrapped at 16 for a full-scale tone.
     - serious
     - Fixed offset B = 1, with extra mantissa shift below zero.
     - bench ``tone_full_scale``
   * - DR-9
     - A reference symbol paired with one a whole gap earlier, taking twice the drift as one measurement.
     - moderate
     - A reference sequence number in the tag; only consecutive numbers pair.
     - bench ``dropped_reference``, ``misaligned``
   * - DR-10
     - Five reference macros did not fit the east part, and their pins could not face south.
     - serious
     - Three reference macros north and two south, working sets as 2 x 2 blocks, pin facing stated as channel mouths.
     - floorplan run and its check script
   * - DR-11
     - Built to the 350 and 420 ps insertion targets, crossings saw 150 ps of skew against the 80 ps target.
     - serious
     - One target latency for all three domains, with 350 and 420 ps as caps.
     - clock-tree run and its skew report per crossing (the project's tree is not built yet)
   * - R2-1
     - Accumulated slips move symbol 0's window past the radio frame marker after about 81 slips (5.3 s at 1 ppm). Logic that
       starts symbols from the marker loses symbol 0, and reloading at each marker loses the slips.
     - serious
     - One sample counter modulo 153,600, loaded at frame lock, adjusted by each slip and never reloaded by later
       hyperframes. Symbol, slot, subframe and frame numbers all come from it.
     - bench ``slips_both`` (slips near a frame boundary)
   * - R2-2
     - Reference symbols with different sequences never update the loop when a change of sequence phase breaks every pair.
     - serious
     - A sequence slope for each reference position, carried in the tag. Only a configuration packet that writes these or the
       PRB range starts a new epoch and breaks a pair.
     - bench ``config_change``
   * - R2-3
     - The capture write strobe, raised at the clk_q edge, samples after 1 ns on a path constrained to 4 ns.
     - serious
     - The strobe is asserted only in the fourth core cycle after the launching clk_q edge, checked by an RTL assertion, and
       timed itself as a single-cycle path.
     - assertion in ``capture_memory`` in every bench run
   * - R2-4
     - An asynchronously asserted reset reaches synchronous reset inputs at different times, so some flops of a domain clear
       one edge later.
     - serious
     - Each domain's reset passes through two more flops after its synchronizer, so all its flops enter reset on one edge.
     - bench ``resets``
   * - F-1
     - A reference symbol captured before a CPRI restart reaches the estimator after it. The restart has already cleared the
       store, so the symbol is stored as valid, and the first reference symbol after relock pairs with it across the gap,
       since the sequence number does not count positions while the counter is unlocked.
     - serious
     - A store-only flag, set at each restart, each new epoch and each dropped reference window and cleared by each
       reference tag, so the first reference symbol captured after a restart or a drop only stores.
     - bench ``reference_restart``, ``restart_wrap``; long bench ``drop_wrap``
   * - DR-12
     - A flop divider behind the first tree stage puts its clock-to-out (89 to 103 ps at SS) and the bypass mux (about 50 ps)
       into every divided path. With the divided domains across the die, their leaves land near 390 to 440 ps at SS, which
       leaves core_clk's crossing flops a band of about 40 ps under the 350 ps cap (run flow-4: core_clk 480 ps, skew 172
       ps, crossings 137 to 162 ps).
     - serious
     - clk_h and clk_q are made by clock gates at the tap of the core_clk tree, enabled by the core_clk counter
       (specification, Clocking and Divider phase).
     - own clock-tree check at SS and FF in both modes, divider-phase simulation (run flow-5)
   * - DR-13
     - In shift the bypass mux passes core_clk and skips the divider's clock-to-out, so every divided leaf arrives 89 to 103
       ps earlier at SS and 45 to 51 ps at FF than in the functional mode. A crossing balanced to 30 ps in func is about
       120 ps in shift, and capture-write hold sized for func falls about 50 ps short at FF in shift.
     - serious
     - The gates of DR-12 are held open by ``test_mode`` in shift, so both modes use one clock path.
     - own clock-tree check in shift, ``signoff`` hold in shift at FF (run flow-5)
   * - DR-14
     - The outline was sized from cells grown by 1.3 (97,804 um2 of die), 8% over what 52% starting utilization gives, and a
       die goal centred on the netlist before scan would allow 53 to 54% once the flops are scan flops.
     - moderate
     - Starting utilization counted on the starting netlist with scan flops, die 90,000 to 92,000 um2 (specification,
       Floorplan).
     - ``signoff`` goals (``die_area_um2``), own floorplan check (run flow-5)
   * - DR-15
     - Two sinks in different regions share only the trunk. With 20 ps between regional taps, a 50 ps spread in a region
       and the 5% derate on the uncommon path, a cross-region pair reaches about 91 ps, and a gate copy 10 to 20 ps slower
       than the root buffer pushes a core_clk to clk_q crossing to 100 to 110 ps.
     - serious
     - Regional taps within 10 ps, every leaf of a region within one 40 ps window, gate copies sized to the root buffers'
       delay at SS and FF, skew listed with the derate at the tree stage (specification, Clock tree).
     - tree-stage listing and own clock-tree check at SS and FF (runs cts-2, flow-6)
   * - DR-16
     - A gate copy with a few dozen sinks gets a one-level tree beside three levels elsewhere, 60 to 80 ps of skew from
       depth alone.
     - serious
     - Every local tree is brought to one latency target with delay cells, and each group's mean and range are listed at
       the tree stage. A copy needs 20 sinks in its region. Trial cts-2 showed that parts of 50 to 170 sinks hung on a
       copy in the next region spread that copy's tree by 60 to 86 ps, and the first tree stage of run flow-6 that parts
       of 25 and 36 sinks joined to another region's copy through its own buffer landed 50 to 100 ps behind it.
     - tree-stage listing, own clock-tree check (runs cts-2, flow-6)
   * - DR-17
     - The farthest regional tap lies 195 to 215 um from the central tap, which at the trunk's 0.67 ps per um takes 130 to
       145 ps, so core_clk would land at 353 to 388 ps.
     - serious
     - The distribution row comes from the measured trial tree, with stages of 95 um on wide wires, and a local level
       goes before any skew budget is touched (specification, Clock tree).
     - tree-stage trials and own clock-tree check, insertion (runs cts-2, flow-6)
   * - DR-18
     - Yosys merges flops with identical inputs, so a plain copy of ``slice_pair`` is merged back and the 19 ps miss stays.
     - serious
     - Both copies carry ``keep`` on their process, and the synthesis stage fails unless the netlist holds both, each
       driving only its half of the mux.
     - ``make check-synth`` with its planted fault (merged copy), ``signoff`` slack at SS (run flow-6)
   * - DR-19
     - Gate copies made after placement carry no generated clock unless the constraints find them, so their registers would
       be timed as core_clk and the capture-write multicycle would not match them.
     - minor
     - The SDCs define each divided clock once over every gate whose name the gate query matches, and the copies are
       named to match it. The tree stage stops on a gate of a divided clock's enable that carries no such clock.
     - ``flow/gate_clocks.tcl`` at the tree stage, ``signoff`` sdc and constrained (run flow-6)
   * - R3-1
     - The capture-write multicycle was stated as "setup 4, hold 3" without its reference. Counted at the launch clock, the
       hold multiplier moves the launch 12 ns later and switches off the hold check on the clk_q writes into the 1 GHz
       capture macros at FF.
     - serious
     - The SDC counts both multipliers at the capture end (``-end``), which keeps the hold check at the launching edge, and
       the specification now says so (Clocking).
     - ``signoff`` hold at FF on the capture macro inputs (run flow-5)
   * - R3-2
     - The reset section forced every clock gate open during reset, while the divider text needs the divided gates to follow
       the counter. Forced open, both gates pass the pulse at the release edge, and the first clk_q edge comes 4 cycles early.
     - moderate
     - Only the transform datapath gate is forced open in reset, and the divided gates follow the counter (specification,
       Resets).
     - divider-phase simulation
   * - R3-3
     - The drop budget took the whole 3% at the block's M9 pins and left the top's grid none, though drops of the levels add.
     - moderate
     - The 3% is stated as the block's own share from its M9 pins, and the integration notes give it to the top as such.
     - ``signoff`` ir (run flow-5)
   * - R3-4
     - The drop budget gave no currents, no reference voltage, and claimed three times the SRAM bar vias where the gain is
       1.5 to 3 times.
     - minor
     - Currents (51.5 mW of macros, 147 mW of logic), the 0.7 V reference and the corrected gain are stated, and the rows are
       marked as allocations.
     - ``signoff`` ir (run flow-5)
   * - R3-5
     - Entering the hold from counts 1 to 3 gives a divided edge one to three core cycles after the one before, and the hold
       was not defined by edge, so the first clk_q edge could read as R+3.
     - minor
     - The hold is defined by edge (count 0 loaded at R-1 and R). The divider-phase bench, run from each count, then found
       a clk_q edge without a clk_h edge when the hold starts from count 2, so the clk_q gate now takes only the edge that
       loads 0 after 3, and entering the hold never shortens a divided cycle.
     - divider-phase simulation from random start states (26 releases, hold entered from every count)
   * - R3-6
     - The SS to TT slew ratio holds at 1.40 only for rising outputs (falling 1.28 to 1.36), and the wire's part of a slew
       does not scale, so 80 ps at SS does not by itself keep 60 ps at TT.
     - minor
     - The specification bounds the wire's part (about 26 ps, against 1 to 2 ps per 60 um clock segment) and keeps 80 ps at
       SS, with the rising edge under 57 ps at TT.
     - ``signoff`` clocks slew at TT, own clock-tree slew check at SS and FF (run flow-5)
   * - R3-7
     - No input slew was stated for the clock ports, and a port slew over 60 ps would fail the TT check at the first trunk
       buffer.
     - minor
     - The ports are driven by a BUFx2 in the SDCs, under 20 ps into the first trunk buffer (specification, Clocking).
     - ``signoff`` clocks slew (run flow-5)
   * - R3-8
     - No insertion budget or stage count was given, and aligning branch middles delays the latest sinks.
     - minor
     - A latency budget of about 240 to 330 ps at SS by stage (specification, Clocking).
     - own clock-tree check at SS (run flow-5)
   * - R3-9
     - The hold delay of the capture writes at FF (about 30 ps per net at zero skew, up to about 95 ps with the crossing
       skew, on about 265 write nets) was not budgeted.
     - minor
     - Stated in the specification; the hold repair places it and the size counts it.
     - ``signoff`` hold at FF (run flow-5)
   * - R3-10
     - How the transform datapath gate opens in shift was not stated.
     - minor
     - ``scan_en`` holds it open (specification, Divider phase).
     - scan-shift simulation
