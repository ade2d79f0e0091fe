Uplink converter specification
==============================

The uplink converter takes one CPRI option 5 port, eight 10 MHz LTE antenna-carriers from one radio, and sends the uplink as
O-RAN 7.2 U-plane packets with block floating point compression. The radio's sample clock is not locked to ours. We measure
the drift on the reference-signal symbols and remove it: the fractional part as a phase ramp across the bins of every symbol,
and whole samples by slipping the FFT window by one sample.

The block is hardened flat as ``uplink_converter``. Ports, packet formats and registers are given in the interface
specification (Uplink converter interface). This document states the function exactly enough for a bit-accurate model, the
clocking and resets, and the floorplan. Every number that the testbench checks is given here or in the interface
specification, once.

Data flow
---------

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Function
   * - ``cpri_ingress``
     - cpri_clk
     - byte and basic-frame alignment, hyperframe and BFN counting, I/Q extraction
   * - ``sample_fifo``
     - cpri_clk to clk_q
     - asynchronous FIFO of time instants and loss markers
   * - ``symbol_capture``
     - clk_q
     - sample counter, symbol timing, window slips, half-subcarrier shift, capture writes, the symbol tag
   * - ``capture_memory``
     - core_clk
     - 8 capture macros, port muxes, read slices
   * - ``fft_engine``
     - core_clk
     - 1,024-point radix-2 DIF, one butterfly per cycle, block-floating scaling
   * - ``working_memory``
     - core_clk
     - 8 working macros in two sets of four
   * - ``phase_correction``
     - core_clk
     - bin selection, ramp accumulator, rotation, two bins per clk_h cycle
   * - ``drift_estimator``
     - clk_h
     - least-squares slope sums on reference symbols
   * - ``reference_memory``
     - clk_h
     - 5 reference macros, the previous reference symbol
   * - ``bfp_compressor``
     - clk_h
     - PRB exponent and 9-bit mantissas
   * - ``drift_loop``
     - clk_q
     - slope division, second-order loop, slip decision
   * - ``packetizer``
     - clk_q
     - eCPRI and O-RAN headers, payload packing, register read responses
   * - ``egress_fifo``, ``packet_input``
     - clk_q and pkt_clk
     - asynchronous FIFOs to and from the packet port
   * - ``config_registers``
     - clk_q
     - configuration packets, registers, counters
   * - ``clock_reset``
     - core_clk
     - dividers, shift bypass, reset synchronizers and release order

Samples arrive at one time instant of all eight carriers every 65.1 ns. A symbol window of 1,024 samples is captured into one
half of the capture memory. When the window is complete, the transform engine runs eight transforms, one per carrier, each
into one working set. While transform k runs in set k mod 2, the correction unit drains transform k-1 from the other set and
sends the bins of the configured PRB range to clk_h. There they are compressed, and on reference symbols they also feed the
drift estimator. The packetizer on clk_q builds one U-plane packet per carrier and symbol.

Number formats
--------------

All arithmetic is two's complement. ``>>>`` is an arithmetic shift right, which rounds toward minus infinity. A phase is given
in turns. The sine table is shared by every rotation in the block.

Sine table
   Index p has 11 bits (2,048 steps per turn). ``C(p) = round(32767 cos(2 pi p / 2048))`` and
   ``S(p) = round(32767 sin(2 pi p / 2048))``, rounded half away from zero, as 16-bit signed values.

Rotation
   A rotation of (xi, xq) by index p with shift r gives
   ``yi = (xi C(p) - xq S(p) + 2^(r-1)) >>> r`` and ``yq = (xi S(p) + xq C(p) + 2^(r-1)) >>> r``.

CPRI ingress
------------

The PCS delivers one 32-bit word per cpri_clk cycle with a K flag per byte. Byte lane 0 (bits 7:0, ``cpri_rx_k[0]``) is first in
time. An option 5 basic frame is 32 words. Words 0 and 1 are the control word Z.X, whose first byte Z.X.0 is byte 0 of word 0.
Words 2 to 31 carry the I/Q block.

Alignment
   The aligner searches for K28.5 (0xBC with its K flag) in any lane while ``cpri_rx_sync`` is high and the clk_q side is
   up. If several lanes hold K28.5, the lowest is taken. The lane of the K28.5 becomes byte 0 of the aligned word, so the
   aligned stream runs one word behind the input. The word with K28.5 in byte 0 is word 0 of basic frame 0 of a hyperframe.
   Alignment holds while every 256th basic frame starts with K28.5 in the same lane and ``cpri_rx_sync`` stays high. A
   missing K28.5 (detected at the byte where it is due) or a low ``cpri_rx_sync`` drops alignment at once. Every aligned
   word, lane 0 included, is sent one input word later and only if alignment still holds after that word, so a drop also
   discards the word before it. The search starts again with the next input word. A drop writes a loss marker into
   ``sample_fifo`` after the last instant of the alignment, so the loss reaches clk_q in order with the instants.

Hyperframe and frame numbers
   Z.1.0 carries the hyperframe number HFN (0 to 149). Z.2.0 carries BFN bits 7:0, and Z.3.0 carries BFN bits 11:8 in its
   low nibble. After each alignment, the ingress takes HFN and BFN from the first hyperframe in which it receives all three
   bytes, and counts them on from there: HFN wraps from 149 to 0 and BFN then increments modulo 4,096. Later received values
   are not compared.

I/Q block
   The 960 bits of words 2 to 31, read with the first byte in time first and the most significant bit of each byte first,
   form the I/Q block. Carrier c (0 to 7) occupies bits 120c to 120c+119, holding its samples 0 to 3 in order, each as
   15-bit I then 15-bit Q, most significant bit first. Sample s of a basic frame belongs to time instant s.

Radio position
   Every time instant carries its position in the radio frame, ``(256 HFN + X) x 4 + s``, where X is the basic frame number
   in the hyperframe, and a known flag. The flag is set from basic frame 3 of the first hyperframe after alignment, once
   Z.1.0, Z.2.0 and Z.3.0 have been received. Position and BFN of instants without it are undefined. The first instant
   after a new alignment carries a restart flag.

Symbol timing and window slips
------------------------------

``symbol_capture`` keeps one sample counter modulo 153,600 with a frame counter (BFN modulo 4,096). It loads both from the
first time instant whose position is known after a restart (frame lock). It then counts one per received instant and is not
loaded again by later hyperframes, so any number of slips keeps symbol numbering continuous. A restart unlocks the counter,
and the next known position locks it again. A restart is caused by an instant with the restart flag, by the loss marker of
CPRI alignment, or by the CPRI side going down. The marker is taken only after the capture write of the instant before it has
been issued, so every instant received before the loss is handled as before it, including one that completes a window. STATUS
takes the aligned bit through its own synchronizer, so it can read frame locked and not aligned until the instants queued
before the loss have been taken, which is less than 1 us. After lock, the first symbol taken is the first whose start the
counter reaches, the lock instant included. The symbol in progress at lock is not captured.

A radio frame holds 20 slots of 7,680 samples. In a slot, symbol 0 has the first CP length (default 80) and symbols 1 to 6 have
the other CP length (default 72). Symbol j of the slot starts at ``j (1024 + CP_other) + (CP_first - CP_other)`` for j > 0,
and at 0 for j = 0. A symbol is numbered by subframe (0 to 9) and by its position in the subframe, ``7 slot + symbol`` (0
to 13), with slot the half of the subframe (0 or 1) and symbol the symbol in that slot (0 to 6). The position selects the bits
of the reference mask and the sequence slope registers, and it is the packets' startSymbolId. O-RAN numbers slots in the
15 kHz numerology as whole subframes, so the packets' slotId is 0. The configured CP lengths must make the slot 7,680
samples long (``CP_first + 6 CP_other = 512``). New CP lengths take effect at the next slot start, and at frame lock the
counter takes the CP lengths then applied.

At each symbol start (counter equal to a symbol's first CP sample), ``drift_loop`` is stepped once (see Drift loop) and
returns a slip of -1, 0 or +1. The counter then takes that slip at once: a slip of +1 (window one sample later) holds the
counter for one instant, and a slip of -1 (window one sample earlier) advances it by two. An instant repeated by a slip of
+1 does not start a symbol. The window is the 1,024 instants
from counter value ``start + CP`` onward. So the window and all later symbol boundaries move by one sample, and tau steps by
one in the same tag.

Symbol tag
   At each symbol start ``symbol_capture`` writes the tag into the lowest-numbered of four entries that is free. Its 2-bit
   slot index travels with the symbol through every unit. The tag holds the loop's tau, the frame and subframe numbers,
   the position, the reference flag (the reference mask bit of the position), the sequence slope of the position, the
   reference sequence number (8 bits, the count of reference positions before this symbol, captured or not), the PRB
   range, the stream ID base, the estimator threshold and the store-only flag (see Pairing). The sequence number is not
   reset by a restart, and it comes round after 256 reference positions, so it cannot show on its own that no reference
   symbol was lost between two. No unit reads the live configuration for a symbol's processing.

   An entry is in use from the first sample of a captured window until the packetizer takes the last PRB of carrier 7,
   because the packetizer's header is the last read of a tag. ``symbol_capture`` keeps one in-use bit per entry, and the
   packetizer clears it with a one-cycle release pulse. Both are on clk_q, so the release crosses no clock. A window
   abandoned by a restart frees its entry at once. An entry in use is never written. If all four are in use at a symbol
   start, no tag is written and the window is dropped (see Ownership).

Capture
-------

A symbol's window sample n (0 to 1,023) of carrier c is turned by the half-subcarrier shift before it is stored: a rotation
by ``p = (2048 - n) mod 2048`` with shift r = 16, which also halves it. The stored component has 16 bits and magnitude below
11,587. ``symbol_capture`` also keeps, per carrier, the largest absolute component over the window, and sets the carrier's
stage-0 scaling flag when it exceeds 5,786. The eight flags and the tag's slot index are kept with the half until it is
released.

The capture memory has two halves of four macros (fakeram7_256x256). A word holds one time instant, with carrier c in bits
32c+31 to 32c, I in the upper 16 bits. Sample n of half h is in macro ``4h + 2 n[0] + n[9]`` at word ``n[8:1]``.

Writes are launched by clk_q registers. The macro's write enable is asserted only in the fourth core_clk cycle after the
launching clk_q edge, so the macro samples at the next clk_q edge and the address and data have four core cycles. An RTL
assertion checks this. The strobe is itself a single-cycle core_clk path. The capture macros are idle while ``scan_en`` is
high.

Ownership
   Each half has a full bit owned by clk_q and a release bit owned by core_clk, as a four-phase handshake. ``symbol_capture``
   writes a half only while both are clear, and sets full when the 1,024th sample is stored. ``fft_engine`` sets release when
   stage 0 of the eighth transform has read the half. The free-half test is made at the window's first sample. A window
   abandoned by a restart leaves its half free and is not counted as dropped. A window that starts while no half is free
   is dropped whole: none of its samples are stored, no transforms or packets are made for it, and the dropped-symbol
   counter increments. Its tag entry is not marked in use. At a reference position it still increments the reference
   sequence number, and it sets the store-only flag (see Pairing). A window whose symbol start found no free tag entry is dropped in the same way.

Transform
---------

``fft_engine`` computes a 1,024-point radix-2 decimation-in-frequency FFT per carrier, in place, one butterfly per core cycle.
Stage s (0 to 9) has span ``h = 512 >> s``. Butterfly b (0 to 511) of stage s has top index ``t = ((b >> (9-s)) << (10-s)) + (b mod
h)``, bottom index t + h and twiddle index ``p = (2048 - 2 ((b mod h) << s)) mod 2048``. With A at t and B at t + h:

* without scaling, ``A' = A + B`` and ``B'`` is the rotation of ``A - B`` by p with r = 15;
* with scaling, ``A' = (A + B + 1) >>> 1`` per component and ``B'`` is the rotation of ``A - B`` by p with r = 16.

Stage s is scaled when the largest absolute component of its inputs exceeds 5,786: for stage 0 that is the half's flag, and for
later stages the largest absolute component of the previous stage's outputs. The transform's shift count E is the number of
scaled stages (0 to 10). With the capture halving, every transform output has magnitude below 16,384, so it keeps one guard bit
and a later rotation cannot overflow 16 bits.

Stage 0 reads the capture half and writes the working set. Stages 1 to 9 read and write the working set. The output bin k
(frequency index, 0 to 1,023) lies at location ``bitrev10(k)``.

Working memory
   Each set is four fakeregfile_128x64 macros, with two points of 16+16 bits per word. Point n lies in bank
   ``{n[9], n[8] ^ parity(n[7:1])}`` at word ``n[7:1]``, half ``n[0]`` (bits 31:0 for half 0). The two points of every butterfly
   are in one word or in different banks, so each stage runs at one butterfly per cycle with the 1R1W macros. Writes use the
   write mask for half words. A point is stored as in the capture word, I in bits 31:16 and Q in bits 15:0. The transform
   never reads and writes one working word in the same cycle.

Schedule
   A stage starts when every write of the stage before has landed. The butterfly pipeline is at most 14 cycles from read
   address to write, so eight transforms take under 42,000 core cycles. Transform k of a symbol starts when set k mod 2 has been
   drained and the capture half is full. The transform-cycles counter counts from the cycle in which carrier 0's first
   stage-0 read is presented to the capture macros through the cycle in which carrier 7's last write is presented to the
   working macro, both included. Without stalls it reads 41,763: a write lands 11 cycles after its read, so each of the 9
   stage changes of a transform costs 11 cycles.

Correction
----------

``phase_correction`` reads the bins of the tag's PRB range in subcarrier order. PRB q (0 to 49) holds subcarriers
``j = 12 q - 300 + i`` for i = 0 to 11, at bin ``j mod 1024``. Each bin is turned by the phase ``-(j + 1/2) tau / 1024`` turns,
where tau is the tag's value in samples.

The ramp accumulator has 35 bits in units of 2^-35 turn. With tau_q the tag's tau in units of 2^-24 sample, it is loaded with
``-(2 j0 + 1) tau_q mod 2^35`` at the first subcarrier j0 of the range, and ``-2 tau_q`` is added once per bin. The rotation uses
``p = ((acc + 2^23) >> 24) mod 2048`` with r = 15. The corrected bin keeps the transform's E with it.

Bins go to clk_h as pairs, two per clk_h cycle at most, in subcarrier order, carrier by carrier.

The rotation splits each table value into eight 2-bit digits. One stage forms the digit products, the next reduces the
cross terms of four digits and the rounding constant to a sum and a carry per half by 3:2 compressors and adds their low
13 bits, the third finishes each add through the upper 13 bits, and the fourth joins the halves. No stage propagates a
carry through more than 13 bits, because the five-operand sum of release 1.0 missed setup at SS by 65.3 ps (run flow-5).

Drift estimator
---------------

On a reference symbol, for each carrier c and each bin j of the range, with Y the corrected bin and P the same carrier's
corrected bin of the stored reference symbol:

1. ``z = (Y conj(P)) >>> 8`` per component, then rotated by the sequence ramp ``-d m`` with r = 15, where d is the tag's sequence
   slope (16-bit signed, 2^-16 turn per bin) and m is the bin's index in the range (0 at its first bin). The rotation index is
   ``p = ((-d m) mod 2^16) >> 5`` taken with round to nearest: ``p = (((-d m) + 16) mod 2^16) >> 5``.
2. The PRB sum S is the sum of the 12 values z of the PRB.
3. The angle of each z and of S is taken by the vectoring CORDIC below, in units of 2^-16 turn. The relative angle
   ``a_i = (angle(z_i) - angle(S)) mod 2^16``, taken as signed.
4. The PRB is used when ``|Re S| + |Im S|`` is at least the configured threshold. A used PRB adds ``sum over i of (2 i - 11) a_i``
   to the numerator N and 1 to the count U.

N and U are summed over every PRB of every carrier. The estimate is then
``e = trunc((N x 2^18) / (286 U))`` in units of 2^-24 sample, truncated toward zero and saturated to 28 bits, which is the
least-squares slope across bins with one intercept per PRB, scaled from turns per bin to samples. U = 0 gives no estimate.

CORDIC
   Inputs are sign-extended to 30 bits. If x < 0, both are negated and the angle starts at 0x8000, else at 0. For i = 0 to 13:
   if y >= 0 then ``x, y = x + (y >>> i), y - (x >>> i)`` and the angle adds ``ATAN(i)``, else ``x, y = x - (y >>> i), y + (x >>>
   i)`` and the angle subtracts ``ATAN(i)``, where ``ATAN(i) = round(atan(2^-i) x 65536 / (2 pi))``. The angle is taken modulo
   2^16. The estimator computes it with narrower registers, which give the same result because its inputs stay below
   2^24.6.

Pairing
   The reference memory holds one reference symbol: its corrected bins (index m, 16+16 bits) and its reference sequence
   number. A reference symbol is paired, and gives an estimate, only when the stored one is valid, its sequence number is
   exactly one less, and the symbol's own tag does not carry the store-only flag. Every captured reference symbol is then
   stored. After reset, a restart of the CPRI alignment, a dropped reference symbol or a configuration change of epoch, the
   next reference symbol only stores. Each position has its own sequence slope, so alternating sequences pair normally.

   ``symbol_capture`` keeps the store-only flag on clk_q. Reset, every restart, every new configuration epoch and every
   dropped window at a reference position set it, and the tag of each reference symbol takes it and clears it. A tag
   takes the flag together with the configuration that it copies: a change applied before the tag is written marks that
   tag, and a change applied later marks the next reference tag. A window is tagged at its symbol start, before its
   first sample is offered, so its own drop (the event that DROPPED_SYMBOLS counts) marks the next reference tag. So any
   number of changes, restarts or dropped reference symbols between two captured reference symbols marks the second, and
   a symbol captured before a restart never pairs with one captured after it, whatever order they reach the estimator in. A
   restart also invalidates the store and drops the estimator's symbol in progress.

Pacing
   On a reference symbol the correction unit sends at most one pair every fourth clk_h cycle, so the estimator needs one
   arithmetic lane. Otherwise it sends at most one pair per clk_h cycle.

The reference memory is 5 fakeram_256x128 macros with 4 bins per word: word ``150 c + m / 4`` lies in macro ``word / 256`` at
address ``word mod 256``, bin ``m mod 4`` in bits ``32 (m mod 4) + 31`` to ``32 (m mod 4)``. At two bins per clk_h cycle the
single port alternates a read and a write.

Drift loop
----------

``drift_loop`` keeps tau (28 bits signed, 2^-24 sample) and f (28 bits signed, 2^-24 sample per symbol). An estimate e waits in
the loop until the next symbol start. Each symbol start then steps the loop:

1. If an estimate is waiting: ``f = f + ((Kf e) >>> 16)`` and ``tau = tau + ((Kp e) >>> 16)``, where Kp and Kf are the configured
   16-bit unsigned gains.
2. ``tau = tau + f``.
3. If ``tau >= 2^23`` (half a sample): ``tau = tau - 2^24`` and the slip is -1. If ``tau < -2^23``: ``tau = tau + 2^24`` and the
   slip is +1. Otherwise the slip is 0.
4. f and tau saturate once, after steps 1 to 3, to -2^27 to 2^27 - 1. e saturates to the same range.

Kp and Kf are taken at least 32 clk_q cycles before the symbol start, so a gain written later takes effect at that symbol
start or the next. A newer estimate replaces one still waiting.

The new tau goes into the symbol's tag. The slip count and loop state can be read as registers. A restart of the CPRI
alignment clears tau, f and any waiting estimate.

Since an estimate waits for the next symbol start, the estimate of a reference symbol normally takes effect two symbols later,
counting every symbol start, dropped and abandoned windows included.
The model follows the same rule, so the output bytes do not depend on latency as long as each estimate completes before the
next symbol start after the following one. The testbench keeps within that outside the stall tests.

Compression
-----------

Per PRB, the 24 components v of its 12 bins give the shift ``e_p``, the smallest value from 0 to 7 for which every ``v >>> e_p``
lies in -256 to 255. With the fixed offset B = 1, ``x = e_p + E - B``. If x >= 0, the exponent is x and the mantissas are ``v >>>
e_p``. If x < 0, the exponent is 0 and the mantissas are ``v >>> (e_p + 1)``. The magnitude bound of the transform keeps
e_p at most 6, and E is at most 10, so the exponent fits in 4 bits. For any other input the compressor saturates: if x > 15,
the exponent is 15 and the mantissas are ``v >>> e_p``. The value that the O-DU rebuilds is the transform output times 2^(E-1), the same scale for every PRB.

Configuration
-------------

Configuration and register reads arrive as packets on the packet input (interface specification, Packet input). A write packet
is applied only when it arrived whole, all its writes on the same clk_q cycle. A symbol takes the values that were applied
before its tag was written. A write packet that writes the PRB range or any sequence slope increments the 4-bit configuration
epoch, whether the value changed or not, and even when the range is rejected as out of range.

Resets
------

``core_rst_n`` resets core_clk, clk_h and clk_q logic. ``cpri_rst_n`` resets the CPRI side of ``sample_fifo`` and
``cpri_ingress``. ``pkt_rst_n`` resets the packet side of ``egress_fifo`` and ``packet_input``. Each is asserted asynchronously
into a ``reset_sync`` of two flops and then passed through two more flops without asynchronous reset, so that every flop of the
domain enters and leaves reset on the same clock edge. All other flops have synchronous resets. The transform datapath gate
is forced open while its domain is in reset. The two divided clock gates are not: the divider runs through the reset and
gives the divided domains their edges, as described below.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Release
   * - ``core_rst_n``
     - 16 core_clk cycles
     - The divider leaves its hold in the fixed phase. clk_h and clk_q logic leave reset after 4 of their own edges. Then a
       synchronized ready bit lets the CPRI and packet sides accept transfers.
   * - ``cpri_rst_n``
     - 8 cpri_clk cycles
     - The ingress searches for alignment again.
   * - ``pkt_rst_n``
     - 8 pkt_clk cycles
     - ``pkt_in_ready`` rises once the clk_q side is up.

Divider phase
   The divider is a 2-bit core_clk counter. It runs while ``core_rst_n`` is low, so that the clk_h and clk_q reset chains
   see edges. Its hold input is asserted while the synchronizer has released and the two run-level flops have not, so the
   counter loads 0 at the two core_clk edges before the domain leaves reset (R-1 and R, with R the edge at which
   ``rst_core`` falls) and counts from there. Two clock gates on core_clk make the divided clocks from it: the clk_h gate
   passes the core_clk pulse whose rising edge loads an even count after an odd one, and the clk_q gate the pulse whose
   edge loads 0 after 3. So both clocks rise with core_clk, stay high for half a core period, every clk_q edge is a clk_h
   edge, and neither has an edge at R. The first clk_q rising edge comes 4 core cycles after R. Entering the hold never
   shortens a divided cycle: from count 1 the edge at R-1 is a clk_h edge two cycles after the last, from count 2 it passes
   no edge, and from count 3 it is the regular edge of both. clk_h and clk_q logic see their resets at the first four
   of their own edges after R, so clk_q logic first runs 20 core cycles after the core_clk logic. Each side's up bit falls
   on the first edge after its reset is asserted and rises one edge after the side leaves reset. In scan shift
   ``test_mode`` holds both gates open, and ``scan_en`` holds the transform datapath gate open.

A reset of one side alone reaches the other side of each FIFO as an abort. The FIFO is emptied on both sides. An open output
packet is closed with a last beat that has ``pkt_out_last`` and ``pkt_out_abort`` set and zero keep and data. A beat that is
waiting at the port when the clk_q side goes down stays valid until it is taken, and the abort beat follows it. When the
packet side goes down, the clk_q side drops the rest of the packet being written, and the packetizer restarts at the next
packet. A partly received
input packet is discarded. No port accepts a transfer while the logic behind it is in reset.

Flow control and overload
-------------------------

``pkt_out_ready`` low stops the output stream. The packetizer then stops taking PRBs, the compressor stops taking bins, and the
correction unit stops at a bin boundary. A transform waits for its working set, and the capture halves are released later.
No data is lost until a window starts with no free half, and that symbol is dropped whole. The packets before and after a
dropped symbol are unchanged. A stall of the packet port of up to 30 us at any point loses nothing.

Size
----

The block was first planned at about 50,000 cells. The RTL synthesizes to about 113,600 cells with ``BUTTERFLIES`` at 1,
its smallest value, and that measured size is now the plan. The first estimate undercounted the datapaths pipelined for
1 GHz (transform, correction and estimator) and the wide registers that carry samples between clocks. Note that ASAP7
has no flop with an enable, so every register that holds its value takes a mux cell in front of each bit.

The figures per unit come from ``scripts/unit_size.sh`` (Yosys script ``scripts/unit_size.tcl``). It reads the RTL of
design.json with the flow's slang front end, maps to the LVT, RVT and SLVT libraries at SS with the flow's dont-use list
and takes the macros as black boxes. It runs the flow's synthesis steps (coarse pass without ABC, latch and flop mapping,
ABC speed script at 1,000 ps) but keeps every unit instantiated in ``uplink_converter`` as a module of its own. The run
below took 14 minutes on one thread, on the RTL of commit 5cf4d5f, which run flow-8 synthesizes.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
     - Area (um2)
     - Contents
   * - ``cpri_ingress``
     - 6,314
     - 1,439
     - 856
     - port registers, comma search and word alignment, hyperframe and BFN counters, the 960-bit I/Q block of one basic
       frame and the 273-bit instant word
   * - ``sample_fifo``
     - 12,836
     - 2,214
     - 1,578
     - 8 entries of 273 bits in flops (2,184) with their load muxes, Gray pointers and synchronizers, and the 273-bit 8:1
       read mux
   * - ``symbol_capture``
     - 15,598
     - 1,380
     - 1,866
     - symbol timing and slips, the 240-bit instant register, the half-subcarrier rotation (four 16 x 16 multipliers and a
       sine and cosine table over 11-bit phase), the 256-bit capture write word and four 122-bit symbol tags
   * - ``capture_memory``
     - 4,223
     - 80
     - 391
     - address and enable muxes of the 8 capture macros and the two 32-bit read slices taken from 4 x 256 bits
   * - ``fft_engine``
     - 15,211
     - 2,314
     - 1,955
     - one butterfly: the complex multiply as four 17 x 16 products of 2-bit digits over five register stages (about 1,300
       flops), sum and difference, a 7-stage delay line of the top point, the twiddle table (even phases of the first half
       turn), the 12-stage control pipeline, the write formation for four banks, and two 32-bit cycle counters with the
       transform_cycles register
   * - ``working_memory``
     - 1,675
     - 38
     - 165
     - set muxes of the 8 working register files and the drain read select
   * - ``phase_correction``
     - 13,441
     - 1,652
     - 1,668
     - the 35-bit ramp accumulator and its shift-and-add start product, a first-octant sine and cosine table, the
       rotation as four 16 x 16 products of 2-bit digits over four register stages (about 1,100 flops), the four-pair
       output FIFO (304 flops) and the clk_h output register
   * - ``drift_estimator``
     - 25,231
     - 1,809
     - 3,028
     - bin times conjugate (two 16 x 16 multipliers over two beats), the sequence-ramp rotation (two 23 x 16 multipliers
       and a sine and cosine table over 11-bit phase), the 7-stage vectoring CORDIC ring on 24-bit components (about 480
       flops), the serial CORDIC of the PRB sum, the 12-entry angle buffer, the PRB sums and the weighted sums
   * - ``reference_memory``
     - 921
     - 3
     - 93
     - macro select and port muxes of the 5 reference macros and the 128-bit read select
   * - ``bfp_compressor``
     - 4,328
     - 635
     - 543
     - six 64-bit pair registers of one PRB, the block shift and exponent, 24 mantissa shifters and the 216-bit PRB record
   * - ``drift_loop``
     - 4,310
     - 425
     - 515
     - restoring divider (one quotient bit a cycle), serial gain products, tau and f with saturation, slip decision and the
       slip and estimate counters
   * - ``packetizer``
     - 3,830
     - 421
     - 436
     - the 42-byte output buffer with its shift and PRB placement muxes, header formation and eight sequence IDs
   * - ``egress_fifo``
     - 3,505
     - 693
     - 464
     - 8 entries of 73 bits, Gray pointers, the abort logic and the port beat register
   * - ``packet_input``
     - 1,750
     - 318
     - 221
     - 4 entries of 73 bits and Gray pointers
   * - ``config_registers``
     - 6,202
     - 1,213
     - 809
     - packet parser, staged and applied configuration and sequence slopes, 16 read addresses, the status snapshot and
       the read mux
   * - ``clock_reset``
     - 92
     - 34
     - 15
     - divider counter, the two clock gates, reset synchronizers and peer synchronizers
   * - total
     - 119,468
     - 14,668
     - 14,604
     - with one tie cell at the top level, and 21 macros besides

The estimator, the transform engine, the correction unit and symbol capture hold 58% of the cells, and the sample FIFO
another 10%. Every multiplier with two variable operands is in those four units: four in symbol capture, four built from
digit products in the transform engine and four in the correction unit, and four in the estimator. Each of the four
units also has its own sine and cosine table, because they look up different phases in the same cycle and on different
clocks.

The unit figures add up to about 5% more than the flat synthesis of run flow-8 (113,414 cells). The flat synthesis optimizes across unit
ports and removes logic whose outputs no other unit reads (see Unused logic below). ABC also maps each unit alone here,
so inverters and buffers at the unit ports are not shared. The script leaves out the flow's buffers on pass-through wires.
Note that a unit's count can move with changes elsewhere. The estimator moved by 552 cells (2%) between two runs of the
script in which only ``clock_reset`` had changed, most likely because ABC's result depends on the order of its input.

.. list-table::
   :header-rows: 1

   * - Figure
     - Cells
     - Source
   * - first estimate
     - about 50,000
     - plan before RTL
   * - unit synthesis
     - 119,468
     - ``scripts/unit_size.sh``, above
   * - flat synthesis
     - 113,623
     - run flow-4 (113,602 as signoff's synth_cells)
   * - logic cells at placement
     - 110,075
     - run flow-4
   * - instances in the final database
     - 120,633
     - run flow-4, signoff's placed_cells (no fill, decap or tap cells)
   * - logic cells in the final database
     - 102,636
     - run flow-4, signoff's logic_cells

The planned size is therefore about 113,600 cells from synthesis and about 110,000 logic cells as placed, 2.2 times the
first estimate, with about 13,500 um2 of cells beside 31,614 um2 of macros.

Unused logic
   ``scripts/unit_size.sh`` also flattens the unit netlist and lists every cell outside the input cone of the block's
   outputs, and every flop whose data input is on a tie cell. On this RTL it finds 246 cells, 46 of them flops, which
   exist only because the units are kept apart. Bits 11:8 of the BFN are formed in ``cpri_ingress`` and carried through
   ``sample_fifo``, but ``symbol_capture`` uses bits 7:0 only (the tag's frame number). ``bfp_compressor`` registers
   ``prb_first``, which ``packetizer`` reads only in an assertion. The flat synthesis removes both, so they are not in
   the counts of run flow-4. The only flops with a tied data input are the first flops of the reset synchronizers, as
   designed. No unit holds a second copy of a table.

Floorplan
---------

The block is one flat level. The outline is 1.25:1 and was fixed at RTL freeze from the starting netlist: the synthesized
cells with every flop counted as its scan twin, plus the 31,614 um2 of macros, at a starting utilization of 52%. The frozen
netlist gives 15,112 um2 of cells with its 14,795 flops counted as scan flops, so the core needs 89,856 um2. The outline is
stepped by 25 sites and 4 rows (1.35 x 1.08 um), so it stays on the site and row grid, and ``flow/outline.tcl`` takes the
smallest step count that reaches the area: 249 steps, a core of 336.15 x 268.92 um (90,397 um2). With one step of margin on
each side the die is 338.85 x 271.08 um (91,856 um2), within the 90,000 to 92,000 um2 that the locked limits give
(``die_area_um2``). The first full pass (run flow-4) used 97,804 um2, sized from cells grown by 1.3, which gave 48.9% after
placement.

Every macro has its pins on one vertical edge (M4) and is placed R0 or MY, so macros stand in facing pairs around a pin channel
whose mouth faces the logic that uses it.

* Capture array: half 0 (macros 0 to 3) along the north edge and half 1 (macros 4 to 7) along the south edge, each row two
  facing pairs (MY then R0) with a 12 um channel and 8 um between pairs. The band between the rows holds the port muxes, the
  write trunk, the read slices and the transform control.
* Working memory: set A and set B as two 2 x 2 blocks in the band, at the east end of the capture array, banks 0 and 1 facing
  under banks 2 and 3 with a 6.28 um channel, 8 um apart. The butterfly sits where the capture channels and the working
  channels open.
* Reference memory: a facing pair (macros 0 and 1, 12 um channel) and macro 2 (MY, pins east) on the north edge, and a facing
  pair (macros 3 and 4) on the south edge. The estimator and compressor sit between them.
* West strip: ingress, sample FIFO and symbol capture, beside the CPRI pins. East strip: loop, registers, packetizer and the
  packet FIFOs, beside the packet pins. The west and east strips share the width that the macros leave as 25:45.
* Pins: the CPRI port (37 pins) on M4 on the west edge, 2 um apart and centred; the packet ports (151 pins) on M4 on the east
  edge, the output stream in the south half and the input stream in the north half; ``core_rst_n``, test and scan (35 pins)
  on M5 on the south edge, east of the southern reference pair. ``core_clk`` is on the south edge below the middle of the
  register area (the macro-free core, sampled on a 2 um grid), in the nearest column that no macro or halo covers up to that
  height, so that its trunk runs straight north. Each asynchronous clock and its reset sit on the south edge below their own
  strip, so that the trunk to the middle of the clock's sinks stays short. ``cpri_clk`` and ``cpri_rst_n`` are in the middle
  of the column between the core's west edge and the halos of the capture macros, 2 um apart. ``pkt_clk`` and
  ``pkt_rst_n`` are at the east end, 2 um apart from 8 um inside the core's east edge, with the scan pins ending at least
  4 um west of them.
* Macros keep a 2 um halo, covered by a placement blockage. Macro x positions are on the site grid and y positions on a 2.16
  um step, which is the row grid and the M4 pin track.

Power grid
   M1 and M2 follow-pin rails; M5 (0.12 um) straps at a 2.7 um pitch and M6 (0.288 um) straps at 5.4 um; M7 straps (0.544 um
   VDD and VSS pairs) only between the kept stripes; M8 straps (1.6 um) at 10 um and M9 straps (1.6 um) over the M7 pairs as
   the block's supply pins. The SRAM M4 supply bars reach the M5 straps through a macro grid. The V6 cut pitch is 0.34 x
   0.08 um and the V8 cut pitch 0.114 um, which the DRC deck needs.

Drop budget
   The static limit is 3% per rail of the 0.7 V supply at which the grid is analysed, 21 mV, with the macro powers of the
   locked limits (4 mW per capture macro and 1.5 mW per other macro, 51.5 mW or 73.6 mA in all) and the logic's power on
   the functional workload (147 mW in all in run flow-4). The 3% is the block's own share, counted from its M9 supply pins.
   The drop of the top's grid up to those pins adds to it and belongs to the top's budget. We share the block's part out by
   where the current flows:

   .. list-table::
      :header-rows: 1

      * - Path
        - Budget
        - Sized by
      * - M9, M8 and M7 from the supply pins to the M7 pairs
        - 6 mV
        - M8 at 10 um, so no M7 strap runs more than 5 um to an M8 crossing
      * - M6 and M5 mesh to the via stacks
        - 6 mV
        - M6 at 5.4 um, M5 at 2.7 um
      * - M2 to M5 via stacks, rails and SRAM supply bars
        - 6 mV
        - three or more M5 straps across every SRAM bar (the macros are 8.36, 16.72 and 33.25 um wide)
      * - Reserve
        - 3 mV
        -

   In run flow-4 (M5 at 5.4 um, M8 at 20 um) the drop peaked at 25.2 mV (3.60%) on VDD at working-memory macro
   ``g_set[0].g_bank[1]``, 6.8 mV below the logic beside it, and the logic peaked at 18.5 mV in the same band. An 8.4 um
   wide working-memory macro met only one or two M5 straps per supply bar there, so its bars carried the macro's current
   sideways to them. The denser M5 gives such a bar 1.5 to 3 times the vias, and the denser M8 halves the run along M7 to the next M8
   crossing. The rows of the table are allocations, which the grid analysis of the final layout checks as a whole.

Kept M7 tracks
   A third of the M7 tracks stay free for the top's SerDes buses, as evenly spaced full-height stripes (one per 24 um of die
   width), each an M7 routing obstruction. No signal or supply wire is drawn in them.

Clocking
--------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Domain
   * - core_clk
     - ``core_clk`` pin
     - 1.0 ns
     - transform, correction, capture and working memories
   * - clk_h
     - /2 on the block, clock gate output
     - 2.0 ns
     - estimator, reference memory, compression
   * - clk_q
     - /4 on the block, clock gate output
     - 4.0 ns
     - capture writes, loop, packetizer, configuration
   * - cpri_clk
     - ``cpri_clk`` pin
     - 8.138 ns
     - ingress and the write side of the sample FIFO
   * - pkt_clk
     - ``pkt_clk`` pin
     - 2.56 ns
     - the packet side of both packet FIFOs

clk_h and clk_q are generated clocks on the outputs of two clock gates in ``clock_reset`` and of the copies that the tree
stage makes of them in each region, rising on the core_clk edges that the divider selects and high for half a core period
(``-edges {1 2 5}`` and ``{1 2 9}``). The SDCs define each once over every gate that their query
(``*u_clock_reset*u_clk_h_gate*u_macro``) finds, and the copies are named ``u_clock_reset.u_clk_h_gate.region_N.u_macro``
so that it finds them. The trees below the gates toggle at
500 and 250 MHz, which keeps the clock power of the divided domains. In scan shift the gates are held open, so both modes use
one clock path.

Clock tree
   The register sinks are cut into regions by recursive bisection of their placed extent, along its longer side and in
   proportion to the regions each half gets, until every region holds about 1,200 sinks (``CTS_REGION_SINKS``, nine
   regions on this floorplan). Each region has a regional tap at the middle of its sinks. There stand a core_clk root
   buffer and one copy of the clk_h gate, the clk_q gate and the transform datapath gate for each of these groups that
   has 20 or more sinks in the region. Every copy takes the gate's enable and ``test_mode``, so all copies pass the same
   core_clk edges and shift holds them all open, and each is an ICG sized to match the root buffers' delay at SS and FF.
   A smaller part of a group gets a buffer of its own, which is joined to its group's driver in the nearest region after
   the tree is built. A root buffer whose region holds no core_clk register still stands at its regional tap and feeds
   only SRAM leaf drivers.

   The ``core_clk`` pin drives a trunk of BUFx16f straight north and along the row to the central tap, the point nearest
   in wire length to the farthest regional tap. From there, one chain of BUFx16f per region runs to its regional tap,
   one buffer every 95 um (``CTS_DISTRIBUTION_STAGE``), and every chain is as long as the longest one: a chain to a near
   region takes a detour. Trunk and chains use twice the width and spacing on M5 and M6. A central tap that falls on a
   macro moves to the nearest macro edge, and a regional tap that legalization leaves early gets delay cells ahead of
   its last chain buffer. The tree builder makes a local
   tree below every driver (clusters of up to 40 sinks within 70 um, BUFx16f), the hooks bring the middle of each local
   tree's arrivals to the latest middle with BUFx4f delay cells at its driver, and each SRAM clock pin gets a BUFx12f leaf
   driver beside the pin, fed from the tree level that lands it at its region's middle (``flow/cts_pre.tcl``,
   ``flow/cts_post.tcl``).

   The copy threshold is below the few hundred sinks first planned. Trial cts-2 hung parts of 50 to 170 sinks on the
   copy of the next region, and their far clusters spread that copy's tree by 60 to 86 ps. Parts of 25 and 36 sinks
   joined to another region's copy through a buffer of their own landed 50 to 100 ps behind that copy's leaves in the
   first tree stage of run flow-6, since their path holds the joining wire and one more buffer. Every copy's tree is
   brought to the common target by delay cells, so a small copy costs no skew, and each copy adds one ICG clock pin at
   1 GHz.

Clock power
   The divided clocks exist to keep the clock network's power within the port's budget: a register on clk_q sees a
   quarter of core_clk's clock edges, and so does every buffer of its tree below the gate. In release 1.0 signoff's
   power check on the functional workload at TT gives the clock network, every cell whose output carries a clock,
   8.45 mW of the block's 146.9 mW: 4.71 mW on the core_clk tree, 1.84 mW on clk_h, 1.22 mW on clk_q, 0.47 mW on cpri_clk
   and 0.21 mW on pkt_clk (release run, ``make integration-figures``; integration notes, Power). The new structure adds
   1 GHz load ahead of the gates: the distribution to every region, and one ICG clock pin for each gate (21 in all,
   the originals included: 8 for clk_h, 9 for clk_q and 4 for the transform datapath, tree stage of run flow-7). It
   keeps every tree below a gate at its divided rate, which is why the gates are copied per region instead of the
   divided domains being clocked by core_clk with enables, which would run every divided-domain register's clock pin
   and its tree at 1 GHz. A copy is made for a group of 20 sinks or more, so that a region's divided sinks
   do not hang on a 1 GHz branch of another region. On run flow-8's final database, after its ECO, the same count gives
   the clock network 6.68 mW at TT: 4.14 mW on core_clk, the distribution and the gates included, 1.21 mW on clk_h,
   0.85 mW on clk_q, 0.33 mW on cpri_clk and 0.16 mW on pkt_clk, 7.1% of signoff's per-instance report (93.7 mW with
   the SRAM macros' Liberty power; ``make integration-figures`` on the power report of that run's ``make signoff``).
   56 of its clock pins are over signoff's 60 ps clock slew at TT.

Insertion and skew
   The caps are 350 ps on core_clk and 420 ps on the divided clocks at SS, with the 5% late derate, and the skew limit is
   80 ps within each domain and between the earliest and latest sink of every crossing among core_clk, clk_h and clk_q.
   Two sinks in different regions share only the trunk, so the budget keeps the regional taps within 10 ps of each other
   and every leaf of a region within one 40 ps window. The latency budget at SS, with the figures of the tree stage of
   run flow-6:

   .. list-table::
      :header-rows: 1

      * - Stage
        - Budget
        - Tree stage, run flow-6
      * - trunk, pin to central tap (2 BUFx16f, the port's BUFx2 drive included)
        - 80 to 100 ps
        - 107.2 ps
      * - distribution, central tap to regional tap (2 BUFx16f)
        - 60 to 80 ps
        - 58.8 to 73.0 ps (regional taps 166.0 to 180.2 ps)
      * - root buffer or gate copy
        - 20 to 30 ps
        - 26.8 ps on average (root buffers), 20.5 to 32.2 ps (gate copies)
      * - local tree and delay cells
        - 100 to 130 ps
        - about 170 to 200 ps to the latest register
      * - latest register arrival
        - at most 330 ps
        - 376.6 ps core_clk, 383.3 ps clk_h, 384.2 ps clk_q (own clock-tree check, placement estimate)

   The local trees take 70 to 100 ps more than their row of the budget. Most of them land within 10 ps of each other
   between 270 and 335 ps, but the builder leaves a few leaf buffers of four trees 40 to 60 ps behind the rest, and the
   balancing brings every tree to the middle of the latest of them. The skews and crossings meet their limit with the
   structure (run flow-6), and the latency does not yet.

Intended skew
   Where a setup miss remains after the ECO's sizing and its capture flop launches paths with enough slack, the ECO puts
   a chain of BUFx4f between the flop's leaf net and its clock pin. It does so only where the flop's own hold at SS keeps
   the chain's delay and the hold margin, and only where the flop's clock arrival with the chain stays within the latest
   register arrival that its clock already has, so that neither the insertion figure nor the domain's skew grows
   (``flow/eco.tcl``). Hold at FF behind such a chain is repaired by the ECO's second session, with delay cells in the
   data path. In run flow-8 the carry flops of the rotation sum ``ic_high + qs_high + rounding``
   (``u_fft_engine.rotate_i_high[22]`` and ``[23]``) take three stages for the 39.3 ps asked at SS, and stay under
   core_clk's latest register arrival of 425.3 ps in the extracted routes.

Clock slew
   ``signoff`` holds clock pins to 60 ps at TT. For the same load the kit's clock buffers and gates switch 1.28 to 1.42
   times slower at SS than at TT (BUFx12f and ICGx4, SLVT, 20 to 160 fF, rising edges the slowest), so a pin whose slew is
   set by its driver and is at most 80 ps at SS stays at or below 57 to 62 ps at TT, the rising edge, which reaches 80 ps
   first, under 57 ps. The part of a slew that the wire adds does not shrink at TT, and it must stay below about 26 ps for
   80 ps at SS to hold 60 ps at TT. With the kit's wire resistance a 60 um clock segment adds 1 to 2 ps. The SDCs therefore
   limit the clock paths to 80 ps (``set_max_transition -clock_path``), and the tree is built to meet that at SS. The clock
   ports are modelled as driven by a BUFx2, which gives the first trunk buffer an input slew under 20 ps. The project's
   clock-tree check reads the slew at every pin of the tree at each corner and mode on the final layout.

Every path among core_clk, clk_h and clk_q is timed at its real edge relation. The one multicycle path is the capture write:
address and data leave clk_q registers and the macro samples at the next clk_q edge, because its write enable is asserted only
in the fourth core_clk cycle (setup 4 and hold 3, both counted in core_clk cycles at the capture end, so the hold check
stays at the launching edge, with an assertion in ``capture_memory``). Hold on these writes at FF takes about 30 ps of
delay per net at zero skew against the macro's 50 ps hold (typical view only), and up to about 95 ps with the full crossing
skew. The hold repair puts it on the write nets and counts it in the size. A core_clk register read by a
divided-clock register is stable across the shared edge, or the protocol tolerates either value, so the design behaves the
same in a zero-delay netlist simulation.

cpri_clk and pkt_clk are asynchronous. They meet clk_q only through the Gray-pointer FIFOs and two-flop synchronizers, each
path bounded by ``set_max_delay -ignore_clock_latency`` (the clk_q period towards cpri_clk, the pkt_clk period towards pkt_clk)
with ``set_false_path -hold``. In scan shift every clock runs at 10 ns and the divided clock gates are held open.
