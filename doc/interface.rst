Stowage-DFE interface
=====================

Stowage-DFE takes four carrier streams from the converter, resamples each to its standard's rate, searches every stream for OFDM symbol timing by cyclic-prefix correlation, and sends detection reports and burst read-outs to the baseband on one valid/ready stream. Configuration and status are reached over a byte-serial register ring. This document gives what is seen at the ports and registers. It is the reference for the RTL, the reference model in model/ and the testbench.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - clk_core
     - in
     - 1
     -
     - 1.125 GHz core clock
   * - clk_converter
     - in
     - 1
     -
     - 245.76 MHz converter clock
   * - clk_baseband
     - in
     - 1
     -
     - 800 MHz baseband fabric clock
   * - clk_ring
     - in
     - 1
     -
     - 100 MHz register ring clock
   * - rst_core_n, rst_converter_n, rst_baseband_n, rst_ring_n
     - in
     - 1 each
     - async
     - Active-low reset of each domain
   * - converter_valid
     - in
     - 1
     - clk_converter
     - converter_data holds four new samples
   * - converter_data
     - in
     - 128
     - clk_converter
     - Stream k in bits 32k+31 to 32k, I in the upper 16 bits, Q in the lower, two's complement
   * - baseband_valid
     - out
     - 1
     - clk_baseband
     - A beat is offered
   * - baseband_ready
     - in
     - 1
     - clk_baseband
     - The baseband takes the offered beat
   * - baseband_data
     - out
     - 64
     - clk_baseband
     - Beat payload
   * - baseband_last
     - out
     - 1
     - clk_baseband
     - Last beat of a packet
   * - baseband_user
     - out
     - 4
     - clk_baseband
     - Packet kind in bits 3 to 2 (0 report, 1 read-out), stream in bits 1 to 0
   * - ring_in_valid, ring_in_data
     - in
     - 1, 8
     - clk_ring
     - Ring bytes from the previous node
   * - ring_out_valid, ring_out_data
     - out
     - 1, 8
     - clk_ring
     - Ring bytes to the next node
   * - ring_node_id
     - in
     - 4
     - static
     - Node address, a pin strap (the two slices of the chip differ here only)
   * - scan_enable
     - in
     - 1
     - all
     - Scan shift enable, 0 in functional operation
   * - scan_in, scan_out
     - in, out
     - 16, 16
     - all
     - Scan chain ends, stitched in the layout (scan_out is tied low in the RTL)

Every input is registered at the port and every output comes from a register. baseband_ready drives only register enables (a two-entry skid buffer). baseband_valid and ring_out_valid are gated by their domain's reset after the output register, so they fall as soon as the reset input is asserted.

Clocks and resets
-----------------

The four clocks are asynchronous to each other. Each reset input asserts asynchronously and is released inside the block by a two-stage synchronizer on its own clock. A domain leaves reset at the second rising edge of its clock after its reset input rises, so the third rising edge is the first that takes a transfer. A transfer offered at that edge is accepted exactly as at any later edge. No port accepts a transfer while the logic behind it is in reset. Inside the core domain each unit takes a registered copy of the synchronized reset, so core units leave reset one edge later. No port sees that edge, because the core domain has no data port and its FIFO sides use the same copies.

At power-up, rst_core_n and rst_baseband_n must be held low for at least 20 ns with every clock running. A shorter first reset still settles in silicon, but in a four-state simulation the flush handshake of the FIFO that the domain reads can stay unknown when the writing domain is still in reset.

A reset of one domain alone does the following.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - rst_converter_n
     - Converter words are ignored while it is asserted. The input FIFO is emptied on both sides. Every enabled stream then restarts as described under Stream restart, because its sample sequence breaks.
   * - rst_core_n
     - Clears the whole core domain, configuration included, so every stream and tile is disabled and every register reads its reset value. Converter words are discarded on the converter side. On the baseband side, the beat on offer still moves, and so do the beats that reach the output register before the baseband side sees the reset (at most five more), in order. Every other beat in the FIFO is discarded. Every open packet is then closed by an abort beat with baseband_last, and nothing more is offered until the core leaves reset. Ring accesses during the reset complete with status 1 and change nothing.
   * - rst_baseband_n
     - Holds baseband_valid low and empties the baseband FIFO on both sides. Every read-out in progress ends without further beats. A report packet that was partly sent is dropped, and the first beat after the reset starts a packet. Reports still pending in the tiles stay pending and are sent afterwards.
   * - rst_ring_n
     - Holds ring_out_valid low. The access in flight is abandoned atomically: a register write has either taken effect completely or not at all, and its response is not sent. Configuration keeps its values. After the reset the node takes a packet only after it has sampled ring_in_valid low (see Register ring).

Converter input
---------------

A word is taken at each rising edge of clk_converter with converter_valid high. It crosses to the core domain through an asynchronous FIFO and is split into its four samples, stream 0 first, one per core cycle. The core takes a sample every cycle and a word every four, so the FIFO never fills at 245.76 MHz. A sample of a disabled stream is discarded. The first word taken after the converter domain leaves reset carries sample x[0] of the new sequence of every enabled stream, because the stream restart reaches the resampler before that word does.

Resampling
----------

Each stream has its own step register (RATE), a position p, a four-sample history and a 32-bit sample index. RATE holds the input samples per output sample, f_in / f_out, as an unsigned number with 8 integer and 24 fraction bits. The usual values are 2.0 (0x0200_0000) for 100 MHz NR at 122.88 MS/s, 8.0 (0x0800_0000) for LTE at 30.72 MS/s, and 3.072 (0x0312_6E98, rounded) for Wi-Fi at 80 MS/s. An integer part of zero is taken as one with the fraction kept, so at most one output follows each input. A write to RATE or SHIFT takes effect at the stream's next input sample and restarts nothing. The Farrow structure follows "A new digital front-end for flexible reception in software defined radio", section 4.1.

For each input sample x[n] of the stream:

1. The history becomes x[n-3], x[n-2], x[n-1], x[n].
2. If p < 1.0, an output is made between x[n-2] and x[n-1] at fraction mu = p[23:12] (12 bits, the upper fraction bits of p), and then p = p + RATE - 1.0.
3. Otherwise p = p - 1.0.

p is 32 bits wide (8.24) and never negative. On a stream restart the history is cleared to zero, p is set to 2.0 and the sample index to zero, so the first output is x[0] of the new sequence. (The 10923 / 65536 scaling adds one LSB to magnitudes of half scale and above, so x[0] is reproduced exactly only below half scale.)

The output is computed separately for I and for Q, with x_m1 = x[n-3], x_0 = x[n-2], x_1 = x[n-1], x_2 = x[n], in exact integer arithmetic (floor is rounding toward minus infinity):

::

   a3 = -x_m1 + 3*x_0 - 3*x_1 + x_2
   a2 = 3*x_m1 - 6*x_0 + 3*x_1
   a1 = -2*x_m1 - 3*x_0 + 6*x_1 - x_2
   a0 = 6*x_0
   h3 = floor(a3 * mu / 4096)
   h2 = floor((h3 + a2) * mu / 4096)
   h1 = floor((h2 + a1) * mu / 4096)
   y  = floor(((h1 + a0) * 10923 + 32768) / 65536), saturated to -32768 .. 32767

This is the cubic Lagrange interpolator in Farrow form, scaled by six, with 10923 / 65536 standing for 1/6. The output takes the stream's next sample index, which counts outputs from zero after the restart and wraps at 2^32.

Quantizer
---------

Each output is also quantized for correlation, as "A new digital front-end for flexible reception in software defined radio", section 4.2.1 argues: qI = sat4(floor(yI / 2^SHIFT)) and qQ likewise, where SHIFT is the stream's register (0 to 15) and sat4 clamps to -8 .. 7. A quantized sample is the byte {qI[3:0], qQ[3:0]}.

Each stream's delay line holds the last 6,144 quantized samples as 768 words of eight. Sample index i sits in lane i mod 8 of the word that the stream's write position gives. The write position counts modulo 6,144 from zero at the stream restart, alongside the sample index.

Correlation
-----------

A processing tile serves one stream, chosen by its TILE_STREAM register, and holds eight hypothesis contexts. Two tiles may serve one stream, each with its own contexts. Each enabled context has a lag L, a window W, a threshold T and a capture bit. For every sample n of its stream, in order, the context makes one update:

::

   p(n) = q(n) * conj(q(n-L))          pr = qI(n)qI(n-L) + qQ(n)qQ(n-L)
                                       pi = qQ(n)qI(n-L) - qI(n)qQ(n-L)
   e(n) = qI(n)^2 + qQ(n)^2
   C(n) = C(n-1) + p(n) - p(n-W)
   E(n) = E(n-1) + e(n) - e(n-W)

The fill count f of a context is the number of samples it has updated since its window restarted, counted before sample n. A term that needs a sample from before the restart is zero: q(n-L) counts only when f >= L, e(n-W) only when f >= W, and p(n-W) only when f >= L + W. No word written before the restart, or never written, enters the sums. C is held as two signed 20-bit parts and E as an unsigned 19-bit number, which cannot overflow within the supported ranges.

Supported settings are 16 <= L <= 4,096, 16 <= W <= 2,048, L + W <= 6,080, with L and W multiples of 8 (bits 2 to 0 of both registers are not stored and read as zero). Outside these ranges a context's reports have no meaning, and no other context or stream is affected.

The metric of "A new digital front-end for flexible reception in software defined radio", section 3, is tested without division. Sample n crosses the threshold when f >= L + W and

::

   (Cr^2 + Ci^2) * 16384 > T * E^2

with T an unsigned 16-bit number with 2 integer and 14 fraction bits. M = Cr^2 + Ci^2 (38 bits) is the value that the peak detector follows.

Peak detector and reports
-------------------------

Each context is idle or in an excursion. An idle context whose sample n crosses starts an excursion: the first-crossing index and the peak index are both n, and M, C and E at n are kept. In an excursion a crossing sample with a larger M becomes the peak, and an equal M keeps the earlier peak. The first sample that does not cross ends the excursion and makes a report from the kept values. That sample belongs to no excursion. A window restart abandons an excursion without a report.

Each context has one pending-report slot, and the tile never stalls for reports. A report that finds its context's slot still full is dropped and sets the tile's bit in STATUS.REPORT_LOST. A tile offers its pending reports to the output scheduler one at a time, in round-robin order of its contexts. The offer is masked by the tile's enable, so a disabled tile offers nothing and its slots keep their contents until the enable rises, which clears them.

Window restart
--------------

A context's window restarts (C = E = 0, f = 0, idle) when:

- its LAG, WINDOW or CONTROL register is written,
- its tile's TILE_STREAM register is written or the tile's enable rises. Either also clears the tile's queue and the pending-report slots of all its contexts,
- its stream restarts, which also clears the pending-report slots of every context on the stream,
- a sample of its stream is dropped at its tile's queue.

A write to THRESHOLD takes effect at the next update and restarts nothing.

Stream restart
--------------

A stream restarts when its STREAM_ENABLE bit rises, and when the converter domain leaves reset while the stream is enabled. The resampler history, position, sample index and write position start again, the burst buffer counts as empty, every window on the stream restarts, and an active read-out of the stream ends with status 2. The restart reaches the burst buffer, the read-outs and the reports in order with the samples, after the last output of the old sequence, so a read-out that starts before then reads the old sequence. Clearing a STREAM_ENABLE bit stops the stream's samples, ends its read-out with status 2, and stops its memory clocks after that status beat has been queued.

Throughput and latency
----------------------

A tile makes one update per core cycle. A run is one context applied to the queued samples of one word batch (eight samples), one update per cycle, so one context is updated on consecutive cycles. The tile queue holds 16 samples. A sample that finds it full is dropped, the stream's contexts in that tile restart, and the stream's STATUS.DROP bit is set. At full NR load (four streams at 122.88 MS/s, eight contexts each, one tile per stream) the tiles make 3.495 updates per core cycle in all. No sample is dropped at this load or at any lighter one (RATE 2.0 or more and at most eight contexts on a stream, on one tile or split over two).

Latency is counted in core cycles from the cycle in which a sample is in the resampler output register (cycle 0). In a tile that is idle with an empty queue, the sample's first update reaches the compare register in cycle 8 and the last of eight enabled contexts in cycle 15. A report leaves the tile in the cycle after the compare that ends its excursion, when the slot and the scheduler allow.

Burst read-out
--------------

Each stream writes every resampler output at full precision ({yI, yQ}, 32 bits) into its burst buffer, four samples to a 128-bit word, 1,024 samples deep. A sample is held once its word is written, and samples are written in whole words, so the held samples are those with index h_oldest <= i < h_next, where h_next is the stream's output count rounded down to a multiple of four and h_oldest = max(0, h_next - 1,020). The four samples below h_oldest are not offered because their word is the next to be overwritten.

A report from a context with its capture bit set starts a read-out of its stream when none is active there. The start is the first-crossing index minus LOOKBACK. If that is below h_oldest (or below zero), the start is h_oldest and the header beat is flagged as clamped. The clamp is judged again when the first word is read, because the writer can pass the start in between, so a start can also move up then. A capture report that meets an active read-out of its stream is sent with its capture-busy flag set and starts nothing. A report's capture bit, and whether a read-out of its stream is active, are judged in the core cycle after the report leaves its slot. A capture report of a stream that is disabled then starts nothing and has both flags clear. A capture report whose stream restarts or is disabled before its read-out would start also starts nothing and has both flags clear, unless it met an active read-out, so a report of the old sequence never starts a read-out of the new one. This covers the last reports of the old sequence, which can leave their slots up to three core cycles after the restart reaches them.

LOOKBACK and READOUT_LENGTH are sampled when the read-out starts. The read-out sends READOUT_LENGTH samples (bit 0 ignored, so an even number, and zero gives the header and a complete status only) in index order, two to a beat, waiting for the writer when it reaches h_next. It ends with a status beat. If the next sample to send falls below h_oldest, the read-out ends at once with an overrun status. Read-outs of different streams are interleaved beat by beat.

Baseband stream
---------------

A beat moves at a rising edge of clk_baseband with baseband_valid and baseband_ready both high. While baseband_valid is high, data, last and user hold until the beat moves. A packet is a run of beats of one kind and one stream that ends with baseband_last.

A report packet has three beats. They leave in order, with no beat of another packet between them, and baseband_valid can fall between them. Read-out packets of different streams interleave beat by beat with each other and between report packets. The order of packets of different streams and different contexts is free. Reports of one context leave in the order they were made, and a read-out's beats leave in order.

.. list-table:: Report packet (baseband_user = {2'b00, stream})
   :header-rows: 1

   * - Beat
     - Bits
     - Field
   * - 0
     - 63:60
     - 4'h1
   * -
     - 59:58
     - stream
   * -
     - 57:55
     - context (hypothesis) within the tile
   * -
     - 54:52
     - tile
   * -
     - 51
     - capture started a read-out
   * -
     - 50
     - capture busy: capture bit set, read-out already active
   * -
     - 49:38
     - zero
   * -
     - 37:0
     - peak M = Cr^2 + Ci^2
   * - 1
     - 63:32
     - first-crossing index
   * -
     - 31:0
     - peak index
   * - 2
     - 63:44
     - Cr at the peak
   * -
     - 43:24
     - Ci at the peak
   * -
     - 23:5
     - E at the peak
   * -
     - 4:0
     - zero

.. list-table:: Read-out packet (baseband_user = {2'b01, stream})
   :header-rows: 1

   * - Beat
     - Bits
     - Field
   * - header
     - 63:60
     - 4'h2
   * -
     - 59:58
     - stream
   * -
     - 57
     - start clamped to the oldest held sample
   * -
     - 31:0
     - start index
   * - sample (READOUT_LENGTH / 2 beats)
     - 63:32
     - sample i, {yI, yQ}
   * -
     - 31:0
     - sample i + 1
   * - status (baseband_last = 1)
     - 63:60
     - 4'h3
   * -
     - 59:58
     - stream
   * -
     - 57:56
     - 0 complete, 1 overrun, 2 stream disabled or restarted, 3 core reset
   * -
     - 31:0
     - index of the first sample not sent

Bits not listed are zero. An abort beat after a core reset is a status beat with code 3 and the user field of the packet that it closes. It closes a report packet too. Its index field is zero.

Register ring
-------------

The ring carries packets of bytes, one byte per clk_ring cycle with ring_in_valid high, and packets are separated by at least one idle cycle. The first byte is a header: bits 7 to 4 hold a node id, bits 3 to 2 the type (0 read, 1 write, 2 response) and bits 1 to 0 the status of a response (zero in requests).

.. list-table::
   :header-rows: 1

   * - Packet
     - Bytes
   * - read request
     - header, address[15:8], address[7:0]
   * - write request
     - header, address[15:8], address[7:0], data[31:24], data[23:16], data[15:8], data[7:0]
   * - read response
     - header (id of the responding node, type 2, status), data[31:24] .. data[7:0]
   * - write response
     - header (id of the responding node, type 2, status)

Response status is 0 done, 1 core in reset, 2 unmapped address. A read with status 1 or 2 returns zero data, and a write with status 1 or 2 changes nothing.

A node takes a request whose header carries its ring_node_id and forwards every other packet (other ids, responses, type 3) unchanged. Each byte is driven on ring_out one ring cycle after the edge that sampled it, so the next node samples it two edges later. It sends its response after the access completes, within 16 ring cycles of the request's last byte. A request that ends before its last byte is discarded without an access or a response. Bytes beyond a request's length are discarded.

The ring master keeps at most one access outstanding on the whole ring. It sends the next packet only after the response arrives, or 32 ring cycles after the request's last byte if none arrives, which covers a ring of up to eight nodes. So a response never meets a packet to forward. If one does, the arriving packet is discarded to its end.

A node takes a packet only if it sampled ring_in_valid low in the cycle before the packet's first byte. This rule applies after the node's reset (where a sample taken while still in reset counts) and after a packet that ended short, so a node that missed the start of a packet discards the rest of it.

Registers
---------

Registers are 32 bits wide at byte addresses that are multiples of four. Unlisted bits read as zero and ignore writes. Every register is in the core domain and resets with rst_core_n. A STATUS bit that is set by an event in the cycle of a write that clears it stays set. The counters wrap at 2^32. SNAPSHOT reads as zero.

.. list-table:: Global registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x0000
     - ID
     - RO
     - 0x01NN_DFE0
     - Bits 23 to 16 give NUM_TILES
   * - 0x0004
     - STREAM_ENABLE
     - RW
     - 0
     - Bit s enables stream s
   * - 0x0008
     - TILE_ENABLE
     - RW
     - 0
     - Bit t enables tile t
   * - 0x000C
     - STATUS
     - W1C
     - 0
     - Sticky: DROP (3:0, per stream), OVERRUN (11:8, per stream), CLAMP (15:12, per stream), REPORT_LOST (16 + t, per tile)
   * - 0x0010
     - SNAPSHOT
     - WO
     -
     - A write copies the cycle counter and every tile's update counter into CYCLE_COUNT and UPDATE_COUNT in one cycle
   * - 0x0014
     - CYCLE_COUNT
     - RO
     - 0
     - Core cycles since reset, as of the last snapshot
   * - 0x0018 + 4t
     - UPDATE_COUNT t
     - RO
     - 0
     - Updates made by tile t since reset, as of the last snapshot

.. list-table:: Stream registers, base 0x0100 + 0x20 * s
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Description
   * - 0x00
     - RATE
     - RW
     - 0x0200_0000
     - Input samples per output, 8.24
   * - 0x04
     - SHIFT
     - RW
     - 0
     - Quantizer shift, bits 3 to 0
   * - 0x08
     - LOOKBACK
     - RW
     - 0
     - Read-out start before the first crossing, in samples, bits 9 to 0
   * - 0x0C
     - READOUT_LENGTH
     - RW
     - 0
     - Samples per read-out, bits 15 to 1
   * - 0x10
     - SAMPLE_COUNT
     - RO
     - 0
     - The stream's next sample index

.. list-table:: Tile registers, base 0x1000 + 0x200 * t
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Description
   * - 0x000
     - TILE_STREAM
     - RW
     - 0
     - Stream served, bits 1 to 0. A write restarts every context of the tile. Every tile serves stream 0 after reset, so software maps the tiles before enabling them
   * - 0x100 + 0x10 * h
     - LAG
     - RW
     - 0
     - L of context h, bits 12 to 3
   * - 0x104 + 0x10 * h
     - WINDOW
     - RW
     - 0
     - W of context h, bits 11 to 3
   * - 0x108 + 0x10 * h
     - THRESHOLD
     - RW
     - 0
     - T of context h, bits 15 to 0
   * - 0x10C + 0x10 * h
     - CONTROL
     - RW
     - 0
     - Bit 0 enable, bit 1 capture

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A ring write to a context in the cycle that a run uses it
     - The update in that cycle uses the old settings. A write to LAG, WINDOW or CONTROL restarts the window before the next update. A THRESHOLD write is used from the next update.
   * - Two reports ready in one cycle, in one tile or in several
     - Each waits in its own slot. The order between tiles is free, and a tile offers its slots in round-robin order. Neither is lost unless its own slot is full at its context's next report.
   * - Read-out overrun
     - The read-out ends with status 1 and STATUS.OVERRUN is set. Every sample already sent was exact.
   * - Second capture during a read-out of the same stream
     - The report is sent with capture busy set. No second read-out starts.
   * - Two streams capture at once
     - Both read-outs run, interleaved beat by beat.
   * - Tile remap (TILE_STREAM write) with samples queued
     - The queue is emptied, every context of the tile restarts, and its pending reports are dropped, so no report leaves with the new stream's number. Samples of the new stream are taken from the next one that reaches the switch.
   * - Delay-line write and read on one bank in one cycle
     - The write goes first. The read is granted in a later cycle. Write data never goes stale, because the reads that need a word come at least one batch after it is written.
   * - Tile disabled with a report offered
     - The offer is withdrawn at once (masked by the enable) and the report stays in its slot until the enable rises, which clears it. The scheduler never takes one report twice.
   * - Stream disabled during its read-out
     - The read-out ends with status 2, sent before the burst buffer's clock stops.
   * - Stream restart or disable while a read-out fetches a word, in any cycle
     - The read-out ends with status 2 and the fetch is dropped. The stream's next capture report that meets the rules under Burst read-out starts its read-out, and reports of every stream keep leaving.
   * - Capture report leaving its slot around its stream's restart
     - A report whose read-out started before the restart has it ended with status 2. Any other starts nothing, as under Burst read-out.
   * - rst_baseband_n while a read-out waits for the writer
     - The read-out ends without further beats and its fetch is dropped. The reports still pending leave after the reset, also while the converter is stopped.
   * - Ring response and a packet to forward
     - Cannot meet under the one-access rule. If they do, the arriving packet is discarded.

Scan
----

Every flip-flop except those of the four reset synchronizers is a scan flop. There are 16 chains at the top, each inside one clock domain, and four in each processing tile, which the top links into its own. In shift mode scan_enable is 1 and every clock runs at 100 MHz. The chain order is given by the layout and is listed with the hand-off views.
