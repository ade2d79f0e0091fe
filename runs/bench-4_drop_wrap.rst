bench-4: pairing across 256 dropped reference symbols
=====================================================

The specification's Pairing rule says that after a dropped reference symbol the next reference symbol only stores. The
RTL of commit c249a7f relied on the 8-bit reference sequence number for that, which comes round after 256 reference
positions. A stall on ``pkt_out_ready`` that drops exactly 256 reference windows therefore let the next captured
reference symbol pair with one stored before the stall, and its estimate entered the loop.

Mend
----

``symbol_capture`` sets the store-only flag at every dropped window at a reference position, the event that
DROPPED_SYMBOLS counts (commit 29cd393). The drop takes the reference flag that the window's tag took at its symbol
start, not the live REFERENCE_MASK at the window's first sample (commit 84eb292), so a mask write between the two marks
the same symbols as the tag and the sequence number do. The bit-accurate model follows the same rule, and the
specification states it in Symbol tag, Ownership and Pairing.

Case
----

``drop_wrap`` (``model/make_cases.py``, seed 141): REFERENCE_MASK 0x3FFC, LOOP_GAINS 0x2000C000, THRESHOLD 0x100, the
rest at reset values, and a radio whose sample drift ramps from -0.01 to -0.03 sample per symbol. Six pairs are made
before the stall. ``pkt_out_ready`` goes low 5 us after the window of position 0 and stays low for 2,618,073 cpri_clk
cycles (21.3 ms), until 25 us after the start of position 5 in the 21st subframe after it. Position 1 is captured into
the free half, and the 298 windows after it are dropped, 256 of them at reference positions. Position 6 is the first
window captured after the stall. Sixteen timed register reads check DROPPED_SYMBOLS (298 at position 6), ESTIMATES (6
at position 8 and 7 at position 9) and the loop registers, and every packet is compared with the model.

During the stall only the alignment and the sample counter matter, so ``cpri.hex`` holds one hyperframe that the
testbench and the model play 317 more times (two new ``params.hex`` lines). The file has 137,327 lines for 2,734,191
words (1.5 MB). The other cases' files are unchanged.

The case simulates 22.3 ms, and signoff's bench runs must stay under 40 s together, since gatesim and mutants repeat
them. It runs in the project's own long bench instead (``make long-bench``, ``scripts/long_bench.sh``, also a CI step),
which builds the same testbench with Verilator and runs ``+test=drop_wrap``.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Result
   * - long bench
     - symbol_capture.sv of c249a7f
     - LONG BENCH FAIL, 20 errors (below); build 110 s, run 132 s
   * - long bench
     - 84eb292
     - LONG BENCH PASS; build 79 s, run 130 s on three threads
   * - ``signoff run ... --only bench``
     - 84eb292
     - PASS bench, 17 of 17, runs 37.1 s in all
   * - ``python3 model/check_model.py``
     - model of this commit
     - 183 checks, 0 failed, 7 min 55 s; on the model before the mend its pairing check fails on drop_wrap (10 pairs,
       1 wrong)

.. code-block:: text

   ERROR 22106013.038 ns drop_wrap: timed check at cpri cycle 2716371: SLIPS = 0x00000002, expected 0x00000001 (mask 0xffffffff)
   ERROR 22106033.518 ns drop_wrap: timed check at cpri cycle 2716371: LOOP_TAU = 0xfc9678d9, expected 0x0000ac03 (mask 0xffffffff)
   ERROR 22106071.918 ns drop_wrap: timed check at cpri cycle 2716371: ESTIMATES = 0x00000007, expected 0x00000006 (mask 0xffffffff)
   ERROR 22182508.398 ns drop_wrap: packet 88 (symbol 11, carrier 0), beat 2 of 178: byte 3 (packet byte 19) is 0x4f, expected 0xd6
   BENCH FAIL 20 errors

With the mend, the last lines are ``SUMMARY drop_wrap: 18562 checks, 104 of 104 packets compared`` and ``LONG BENCH
PASS drop_wrap``. With ``stalls.hex`` taken away the script fails at once on the missing file.

Weaknesses
----------

* The case does not tell the rule of 84eb292 (the drop takes its tag's reference flag) from that of 29cd393 (the live
  mask at the window's first sample): no case writes REFERENCE_MASK between a tag and its dropped window.
* Only exactly 256 dropped reference windows and one seed are tested, not 255, 257 or 512, and only drops for lack of
  a free half, not for lack of a free tag entry.
* A reference symbol held across the stall is not tested, since positions 0 and 1 are not reference positions.
* Gatesim, coverage and mutants do not see drop_wrap, and the long bench runs on the RTL only. Its build differs from
  signoff's: the project's ICG cell model, no unique X initialisation, Verilator's default optimisation, one seed.
* The long bench's time-out and build-failure paths were not triggered; it is not part of
  ``scripts/own_checks_faults.sh``.
* The replayed hyperframe repeats its HFN and BFN, which the ingress reads only before lock. The replay span rests on
  the nominal symbol timing and a margin of four basic frames, guarded by an assertion in the generator.
* Signoff's bench runs take 37.1 s against its 40 s guidance.
