bench-3: U-plane header, alignment loss, tag entries and pairing across wraps
============================================================================

Four faults of the RTL, each with a test in the bench that fails on the RTL of commit 831281c and passes on the mended RTL
of commit 5cf4d5f. The tests share the bench's twelfth run (``+test=uplane_header,epoch_wrap,restart_wrap,in_flight``,
the bench holds twelve runs at most), and ``in_flight`` plays the cases ``alignment_loss``, ``loss_unlock``, ``tag_stall``
and ``tag_restarts`` in turn from a reset each. On the RTL of commit 831281c the error limit of 20 is reached inside the
first failing test, so the lines below come from each test run alone. The pairing tests were also run on a copy with only
the header mended, since the header fault fails them at packet 0.

Faults and mends
----------------

* U-plane header. The packetizer sent a 19-byte header with two reserved bytes and numbered a symbol by half subframe
  (slotId 1, startSymbolId 0 for the eighth symbol). It now sends O-RAN's 18 bytes with udCompParam of PRB 0 at byte 18,
  18 + 28n bytes in all, slotId 0 and startSymbolId 0 to 13. The model changed with it, and every case was rebuilt.
* Loss of alignment. ``symbol_capture`` took the loss from its own synchronizer of ``aligned``, ahead of the instants
  still in the sample FIFO, so it abandoned the window those instants completed and they locked the counter again. The
  ingress now writes a loss marker into the sample FIFO behind the last instant, and the old synchronizer is gone.
* Tag entries. A tag entry was written at every symbol start, round robin, whatever was still in flight. Entries now go
  to captured windows only, the lowest free one, and the packetizer frees an entry after the last PRB of carrier 7. A
  window that finds no free entry is dropped and counted. Two assertions in ``symbol_capture`` check that an entry in use
  is never written and that a release meets an entry in use.
* Pairing. The estimator compared a 4-bit epoch and a 4-bit alignment count, which wrap after sixteen changes or
  restarts. A store-only flag in the tag now marks the first reference symbol after any number of them.

Failing lines on the RTL of commit 831281c
------------------------------------------

::

   ERROR 106445.678 ns uplane_header: U-plane packet 0 (frame 196, subframe 1, byte 11 0x06, section 0): 1055 bytes, expected 18 + 28 x 37 = 1054
   ERROR 178317.678 ns uplane_header: U-plane packet 8 (frame 196, subframe 1, byte 11 0x40, section 0): slotId 1, expected 0
   ERROR 259600.238 ns alignment_loss: packet 0 (symbol 0, carrier 0), beat 1 of 178: byte 1 (packet byte 9) is 0xbe, expected 0xbc
   ERROR 125169.518 ns loss_unlock: timed check at cpri cycle 15358: STATUS = 0x00000002, expected 0x00000000 (mask 0xffffffff)
   ERROR 388373.358 ns tag_stall: packet 9 (symbol 1, carrier 1), beat 1 of 178: byte 3 (packet byte 11) is 0x06, expected 0x02
   ERROR 103396.718 ns tag_restarts: packet 4 (symbol 0, carrier 4) has 38 beats, expected 115

With the header mended and pairing not::

   ERROR 344141.678 ns epoch_wrap: timed check at cpri cycle 42258 : ESTIMATES = 0x00000001, expected 0x00000000
   ERROR 379124.078 ns restart_wrap: timed check at cpri cycle 18834 of the replay: ESTIMATES = 0x00000001, expected 0x00000000

In ``alignment_loss`` BFN 702 is the window after the third loss, so the windows of the first two losses (k = 0 and 10
words after the window's last basic frame) gave no packets. The model also paired across the sixteen changes of
``epoch_wrap`` (0.383 sample against a true 0.020) and was mended with the RTL; ``check_model.py`` now recomputes which
reference symbols pair and fails on the old model (``epoch_wrap: 2 pairs, 1 wrong``).

Mended RTL
----------

``signoff run signoff/uplink_converter.toml --only lock,design,bench,coverage,mutants -j 3`` on commit fb73aeb (the RTL of
5cf4d5f with the tests)::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 33 s
   PASS  bench        17 of 17 items passed, 402 s
           note: the runs took 48 s in all; over 40 s makes gatesim and mutants slow
   PASS  coverage     3 of 3 items passed, 402 s
   PASS  mutants      2 of 2 items passed, 1174 s
           note: survivor 92 (control): rtl/reference_memory.sv:36: 'enable && macro < 3'(MACROS)' stuck at 1 ...
           note: survivor 104 (control): rtl/fft_engine.sv:74: u_fft_engine.issue stuck at 1 in 'rst || issue' ...

``python3 model/check_model.py``: 158 checks, 0 failed. ``scripts/four_state.sh``: pass. The two survivors are the
reference-memory read select and the datapath gate's enable of record bench-2. The bench took 48 s of simulation against
its 40 s budget: the twelfth run takes about 13 s, and ``reference_restart`` now compares every packet of its second pass
(344 us simulated instead of 229 us).

Weaknesses
----------

* ``restart_wrap`` sends the same stream again after its restarts, not an unrelated one, so the wrong estimate that it
  catches is small (LOOP_TAU -0.05 sample); ESTIMATES and the packets catch it.
* ``epoch_wrap`` gives a wrong estimate of 0.478 sample with its signal, not the 0.70 of the fault report, so no slip
  follows and SLIPS stays 0.
* The 8-bit reference sequence number still wraps: after exactly 256 reference positions in a row without a stored
  reference symbol, the next could pair across the gap. No test covers it.
* A tag entry is given at the symbol start, not at the window's first sample, so an entry freed in between does not save
  that window. With halves alternating, at most three entries are in use at a symbol start, which was reasoned and not
  tested.
* After a loss STATUS reads frame locked and not aligned while the queued instants drain (188 ns in a directed
  simulation outside the bench); the specification's bound of 1 us is reasoned.
