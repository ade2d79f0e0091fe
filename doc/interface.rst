Uplink converter interface
==========================

This is what is seen at the ports and registers of ``uplink_converter``. The function behind them is given in the Uplink
converter specification. Multi-byte fields are in network order.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Clock
     - Edge
     - Function
   * - ``cpri_rx_data[31:0]``
     - in
     - cpri_clk
     - west
     - PCS word, byte lane 0 (bits 7:0) first in time
   * - ``cpri_rx_k[3:0]``
     - in
     - cpri_clk
     - west
     - K flag per byte lane
   * - ``cpri_rx_sync``
     - in
     - cpri_clk
     - west
     - PCS synchronized
   * - ``pkt_in_data[63:0]``
     - in
     - pkt_clk
     - east
     - configuration and read-request packets, byte 0 in bits 63:56
   * - ``pkt_in_keep[7:0]``
     - in
     - pkt_clk
     - east
     - byte valid, bit 7 for byte 0
   * - ``pkt_in_last``
     - in
     - pkt_clk
     - east
     - last beat of a packet
   * - ``pkt_in_valid``
     - in
     - pkt_clk
     - east
     - beat valid
   * - ``pkt_in_ready``
     - out
     - pkt_clk
     - east
     - beat taken when valid and ready are high
   * - ``pkt_out_data[63:0]``
     - out
     - pkt_clk
     - east
     - U-plane packets and read responses
   * - ``pkt_out_keep[7:0]``
     - out
     - pkt_clk
     - east
     - byte valid, bit 7 for byte 0
   * - ``pkt_out_last``
     - out
     - pkt_clk
     - east
     - last beat of a packet
   * - ``pkt_out_abort``
     - out
     - pkt_clk
     - east
     - with ``pkt_out_last``: the packet was cut short by a reset
   * - ``pkt_out_valid``
     - out
     - pkt_clk
     - east
     - beat valid
   * - ``pkt_out_ready``
     - in
     - pkt_clk
     - east
     - beat taken when valid and ready are high
   * - ``core_clk``, ``cpri_clk``, ``pkt_clk``
     - in
     -
     - south
     - clocks, 1.0 ns, 8.138 ns and 2.56 ns
   * - ``core_rst_n``, ``cpri_rst_n``, ``pkt_rst_n``
     - in
     -
     - south
     - resets, asserted low asynchronously
   * - ``test_mode``
     - in
     -
     - south
     - 1 in scan shift: dividers and reset synchronizers bypassed
   * - ``scan_en``
     - in
     -
     - south
     - scan enable, also the clock gates' test enable
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - core_clk, cpri_clk, pkt_clk
     - south
     - scan chains

``pkt_out_valid`` stays high until the beat is taken, and the beat does not change while it waits. The input and output streams
follow the same rule.

CPRI mapping
------------

The mapping of the I/Q block, the control bytes Z.0.0 (K28.5), Z.1.0 (HFN) and Z.2.0 and Z.3.0 (BFN), and alignment are given
in the specification, CPRI ingress. Other control bytes are ignored.

U-plane packet
--------------

One packet is sent per carrier and captured symbol, carriers in order 0 to 7. For a range of n PRBs the packet is 18 + 28n
bytes. The last beat has the bytes that remain, from byte 0 of the beat, with ``pkt_out_keep`` set for them. Bytes whose
keep bit is clear are 0.

.. list-table::
   :header-rows: 1

   * - Bytes
     - Field
     - Value
   * - 0
     - eCPRI revision and C bit
     - 0x10
   * - 1
     - eCPRI message type
     - 0x00 (IQ data)
   * - 2, 3
     - eCPRI payload size
     - packet length - 4
   * - 4, 5
     - ecpriPcid (eAxC ID)
     - stream ID base + carrier, modulo 65,536
   * - 6
     - ecpriSeqid
     - per carrier, counts every started packet modulo 256 from 0 after reset, a packet cut by ``pkt_rst_n`` included
   * - 7
     - E bit and subsequence
     - 0x80
   * - 8
     - dataDirection, payloadVersion, filterIndex
     - 0x10 (uplink, version 1, filter 0)
   * - 9
     - frameId
     - frame number modulo 256
   * - 10
     - subframeId (7:4), slotId bits 5:2 (3:0)
     - subframe, 0
   * - 11
     - slotId bits 1:0 (7:6), startSymbolId (5:0)
     - 0, symbol in the subframe (0 to 13)
   * - 12, 13
     - sectionId (15:4), rb, symInc, startPrbu bits 9:8
     - sectionId = carrier, rb = 0, symInc = 0
   * - 14
     - startPrbu bits 7:0
     - first PRB of the range
   * - 15
     - numPrbu
     - n
   * - 16
     - udCompHdr
     - 0x91 (9-bit width, block floating point)
   * - 17
     - reserved
     - 0x00
   * - 18 + 28k
     - udCompParam of PRB k
     - exponent in bits 3:0
   * - 19 + 28k to 45 + 28k
     - PRB k payload
     - I0, Q0, I1, Q1 to I11, Q11 as 9-bit two's complement, packed most significant bit first

The exponent and mantissas are given in the specification, Compression.

Packet input
------------

A request packet is one header beat and N register beats, with every ``pkt_in_keep`` bit set and ``pkt_in_last`` on beat N.

.. list-table::
   :header-rows: 1

   * - Beat
     - Bytes
     - Field
   * - 0
     - 0
     - type: 0x01 write, 0x02 read
   * - 0
     - 1
     - N, 1 to 16
   * - 0
     - 2, 3
     - request tag, returned in a read response
   * - 0
     - 4 to 7
     - 0
   * - 1 to N
     - 0, 1
     - register address
   * - 1 to N
     - 2, 3
     - 0
   * - 1 to N
     - 4 to 7
     - write data (ignored in a read)

A packet with another type, N out of range, a missing or early last, a keep bit clear, or an abort by ``pkt_rst_n`` is
discarded whole and counted once at least one of its beats has reached the register block. A packet cut by ``core_rst_n`` is
not counted, because the counter is reset with the clk_q logic. A write packet applies all its writes together once its last
beat has arrived. Within one write packet, the later of two writes to one address wins. A write to a read-only or unmapped
address is ignored, and reserved header and register-beat bytes are ignored. Output packets pass through a FIFO that holds nine
beats, the one at the port included. No further request is parsed until the last beat of a read response has entered it,
so with the output stalled ``pkt_in_ready`` falls once that FIFO is full and four more beats are waiting.

Read response
   A read packet is answered on the output stream with one header beat (byte 0 = 0x82, byte 1 = N, bytes 2 and 3 = the request
   tag, bytes 4 to 7 = 0) and N beats (bytes 0 and 1 = address, bytes 2 and 3 = 0, bytes 4 to 7 = the register value). Values
   are taken when the response header enters the output FIFO. A read of an unmapped address returns 0.

Output stream order
   Packets never interleave. At each packet boundary a waiting read response goes first, then U-plane packets in symbol and
   carrier order. A response that is ready before the first beat of a U-plane packet is offered goes ahead of it, and one
   that becomes ready while a packet is in progress follows that packet. When the two become ready within a few clk_q cycles
   of each other, the order is free. The order is decided where packets enter the output FIFO, so a response can
   follow packets already in it.

Registers
---------

Registers are 32 bits at word addresses. Unused bits read 0.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ID
     - RO
     - 0x55430001
     -
   * - 0x01
     - CP_LENGTHS
     - RW
     - 0x00004850
     - first CP (7:0), other CP (15:8), in samples
   * - 0x02
     - REFERENCE_MASK
     - RW
     - 0x00000408
     - reference flag per position 0 to 13 (13:0)
   * - 0x03
     - PRB_RANGE
     - RW
     - 0x00003200
     - first PRB (5:0), PRB count (13:8); first + count at most 50, count at least 1
   * - 0x04
     - STREAM_ID
     - RW
     - 0x00000000
     - eAxC ID base (15:0)
   * - 0x05
     - LOOP_GAINS
     - RW
     - 0x08004000
     - Kp (15:0), Kf (31:16), unsigned, 2^-16 units
   * - 0x06
     - THRESHOLD
     - RW
     - 0x00001000
     - PRB magnitude threshold (23:0)
   * - 0x10 to 0x1D
     - SEQUENCE_SLOPE_0 to _13
     - RW
     - 0
     - sequence slope of position 0 to 13 (15:0), signed, 2^-16 turn per bin
   * - 0x20
     - STATUS
     - RO
     -
     - CPRI aligned (0, through a two-flop synchronizer), frame locked (1), configuration epoch (7:4)
   * - 0x21
     - TRANSFORM_CYCLES
     - RO
     - 0
     - core cycles of the eight transforms of the last transformed symbol
   * - 0x22
     - DROPPED_SYMBOLS
     - RO
     - 0
     - symbols dropped for want of a free capture half or tag entry
   * - 0x23
     - SLIPS
     - RO
     - 0
     - slips of +1 (15:0), slips of -1 (31:16)
   * - 0x24
     - LOOP_TAU
     - RO
     - 0
     - tau, 28 bits sign-extended, 2^-24 sample
   * - 0x25
     - LOOP_FREQUENCY
     - RO
     - 0
     - f, 28 bits sign-extended, 2^-24 sample per symbol
   * - 0x26
     - DISCARDED_PACKETS
     - RO
     - 0
     - input packets discarded
   * - 0x27
     - ESTIMATES
     - RO
     - 0
     - estimates applied by the loop

Counters wrap. A write packet with an out-of-range PRB range keeps the old range for that register. An out-of-range PRB_RANGE write is
ignored, so an earlier write of it in the same packet applies. CP lengths that do not make
a 7,680-sample slot are taken as written, and the symbol timing is then undefined.
