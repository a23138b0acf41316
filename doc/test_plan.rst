Test plan
=========

The block is verified at its ports by a self-checking testbench, written from "Stowage-DFE interface" and checked against the reference model in model/. Each bench run drives all four clocks and resets, and every beat at the baseband port and every ring response is compared with the model. An assertion in every run checks the two latency figures of the plan section Latency. Test inputs that the project writes are kept in tests/cases/.

Each reset is tested alone, in mid-traffic, with an access in the first cycle after it ends. The Covers column names a section of the plan or of the interface, or a row of the design review. The design review table marks a test as planned until it exists and has been run.

A run may play several cases in turn, named in its +test plusarg and joined by +. Between two cases every reset falls with the clocks running and the ring must stay quiet. The clocks then stop, and the converter driver, the ring master and the baseband monitor go back to their start state. The next case loads its own vectors and starts the clocks again with the phases they have at time zero, so it meets the same edges as a run of its own. Each case prints its own summary and verdict, and the run passes only when every case has passed.

.. list-table::
   :header-rows: 1

   * - Name
     - Kind
     - What it shows
     - Covers
   * - workload
     - bench run
     - Four NR streams at 122.88 MS/s, eight contexts each, one tile per stream, sustained. The updates per core cycle, read from the SNAPSHOT counters, are at least 3.45, no sample is dropped, and the run gives the activity for the power check. The 32 contexts use eight lag and window shapes from 16/16 to 64/1024, and each threshold is set from the model's exact M and E so that decisions fall within one step of it, cross at the first armed sample, or miss by one step.
     - Throughput, R1
   * - mix (seeds 1 and 2)
     - bench run
     - NR, LTE and Wi-Fi streams at once, one of them split over two tiles (seven contexts in the first), with captures. Wi-Fi bursts start with an STF at noise levels that move the peak across the plateau, and the first 640 read-out samples are checked against the model. The Wi-Fi resampler output (RATE 3.072) is checked sample by sample.
     - Resampling, Burst read-out, R4, C3, C4
   * - reset_converter+reset_converter_short+reset_converter_fetch
     - bench run, three cases
     - The case reset_converter puts rst_converter_n alone in mid-traffic. Converter words are ignored, every enabled stream restarts, an active read-out ends with status 2, and the word taken at the first edge after the reset carries x[0] of every enabled stream. Context 7 of every tile crosses at its first armed sample after each restart. The case reset_converter_short then runs stream 0 at RATE 1.0 with a word counter below the quantizer's step, and after each restart a burst makes a capture report whose read-out starts at sample 0. rst_converter_n is pulsed for 1.25 ns with no converter edge inside, early and late in the period, and with one edge inside near either end of the pulse, and a pulse of ten cycles is the control. The word taken at the third rising edge after each pulse must come out as sample 0 of the new sequence. The case reset_converter_fetch then restarts stream 0 by 30 pulses of 1.25 ns while its read-out is fetching. The pulses start 0.2 ns to 16.7 ns after a converter edge in steps of 0.57 ns, which spans a word period of the stream at RATE 1.0. baseband_ready is high one cycle in seven, so that the read-out stays a few words behind the writer and fetches about every 20 core cycles. The restarts reach the scheduler in each of these 20 cycles after a fetch, and twice in the cycle of a fetch. Each read-out must end with status 2 at the next pulse, after exact samples. The capture report of each new sequence must start its read-out at once, so its report and header must leave within 120 words of the restart. Stream 1 makes one report in each sequence, which must leave before the next pulse.
     - Clocks and resets, Converter input, Stream restart, Where requests meet
   * - reset_core
     - bench run
     - rst_core_n alone with a report packet and read-outs open. The offered beat is held until taken, every open packet is closed by an abort beat, ring accesses during the reset answer status 1, registers read their reset values, and no later report carries an index from before the reset.
     - Clocks and resets, R2, C5
   * - reset_baseband+reset_short+reset_baseband_double+reset_baseband_wait
     - bench run, four cases
     - The case reset_baseband puts rst_baseband_n alone during a report packet and during read-outs. The partly sent report is dropped, the first beat after the reset starts a packet, and reports pending in the tiles are sent afterwards. The case reset_short then gives pulses of rst_baseband_n and rst_core_n shorter than a clock period, with no rising edge or one inside, during read-outs. A baseband pulse cuts the read-out and the next capture starts a packet of its own. A core pulse closes the read-out with an abort beat and leaves the registers at their reset values, and the traffic then plays again from word 0. No beat is lost or doubled beyond what the reset rules allow. The case reset_baseband_double runs four streams at RATE 2.0 with capture, holds baseband_ready low until the read-outs fill the baseband FIFO and reports wait in the tiles, and then gives two pulses of 0.2 ns, neither with a clk_baseband edge inside. The second pulse ends 75 ps before a rising edge of clk_baseband that falls on the same picosecond as a rising edge of clk_core, because only there can the baseband synchronizer take the acknowledge of the first flush in a zero-delay simulation. The case fails if the two clocks do not rise there together. The gap between the two pulses steps from 5 ns to 10 ns by 0.25 ns over 21 stalls. Every report packet must have its three beats with the header first, every read-out must open with its header, and the report and read-out of a burst after each pair must come whole. A report header in place of a second beat is reported as a one-beat report, whose first beat was written before the reset that emptied the FIFO. The case reset_baseband_wait runs stream 0 at RATE 8.0 with a word counter, so that its read-out keeps up with the writer and waits in the burst buffer for the next word. At each of four points rst_baseband_n falls while the read-out waits, after the last word written and before the point's burst ends its excursion, and the converter stops before the waited word is complete. The capture report of stream 0 and a report of stream 1 are made during the reset and wait in their slots. Within 1.5 us of the release, with the converter still stopped, both reports must leave, and the report of stream 0 must start its read-out from a held index and send its header. After the converter resumes, that read-out sends exact samples until the next point's reset cuts it. At the last point stream 0 is disabled 400 ns after the release, and no read-out of stream 0 may start after that write begins.
     - Clocks and resets, Baseband stream, Burst read-out, Where requests meet, C5, T21
   * - reset_ring
     - bench run
     - rst_ring_n at each byte of a passing packet and of a request to this node. No register changes in part, the packet that leaves the slice is whole or followed by an idle cycle, and the node takes the first packet after the reset. A read-out clamped to the oldest sample held (LOOKBACK 1023).
     - Register ring, R9
   * - backpressure
     - bench run
     - baseband_ready held low for 10 us during a capture, two streams capturing at once, a second capture during a read-out, and a context that reports while its slot is full. Each burst is exact or ends with an overrun status, capture busy is set, a read-out ends at READOUT_LENGTH, REPORT_LOST is set, and the tile never stalls.
     - Burst read-out, Baseband stream, R11, C4, C6
   * - ring
     - bench run
     - Every register of every context written with its own value and read back, writes to unmapped tile offsets, tiles at or above NUM_TILES and unaligned addresses, packets for other nodes forwarded, responses within 16 ring cycles, short and long packets, and a packet that arrives during a response. Every stream is overloaded once, and STATUS.DROP is checked per stream.
     - Register ring, Registers, C2
   * - config+context_enable
     - bench run, two cases
     - The case config enables a context in mid-traffic on noise and then gives it a new W, checked against the model, rewrites a threshold, which restarts nothing, and overloads a tile until it drops. Stream 3 runs at the input rate near full scale, so that tile 3's four contexts (W up to 2,048) report energies above 2^17. A fifth context of that tile is enabled for the time of one ring write, which backs its queue up, and a disabled context must never report. The case context_enable then runs eight equal contexts (L 64, W 16, T 8000) in tile 0 on stream 0 at RATE 2.0, and CONTROL of context 0, the lowest enabled, is written 0 and then 1 again 30 times, with gaps from 0.2 to 3 us drawn on a log scale from a fixed seed. Bursts lie only where context 0 has been enabled long enough, so every report is decided. The design's assertions stay quiet, and reports, STATUS and tile 0's UPDATE_COUNT match the model.
     - Window restart, Where requests meet, Registers, Throughput and latency, R3
   * - remap
     - bench run
     - A tile disabled and enabled again during an excursion, and with a report offered while baseband_ready is low, a remap with samples queued, and a stream disabled during its read-out. No report leaves twice or carries an index from before the event.
     - Window restart, Where requests meet, R2, C1
   * - load+restart_capture+disable_capture
     - bench run, three cases
     - The case load puts tiles near their limits, with every report checked against the model and STATUS.DROP clear. Tile 3 carries three contexts on a stream at the input rate whose thresholds sit within 2^15 of T x E^2, so that the compare is decided in its low bits. Tiles 2 and 0 run one and two contexts on streams at the input rate, so that a tile goes idle between samples that can come four core cycles apart. Tile 1 carries five contexts at RATE 1.125, 97% of its updates, and the cycle model shows its queue at two samples at most. Then streams 0 and 2 restart eleven times by STREAM_ENABLE, each with a capture report of the old sequence held behind a baseband reset and released from six core cycles before the restart to three after it. The held report may start a read-out from the old h_oldest, which the restart must stop with status 2, or start nothing with both flags clear. No read-out of the new sequence may start from it. Before each point and at the end, every stream 0 or 2 report with the capture started flag must have had its read-out header, and no report may have capture busy. A burst 200 words after each restart makes the first capture report of the new sequence, which must start its read-out at once, with the exact first samples, until the next baseband reset cuts it. The run's final status check leaves out the sticky clamp bits of streams 0 and 2, because the sweep sets them on some points and not others. The clamp flag of each read-out's first beat is still checked. The case restart_capture then restarts stream 0 by 23 pulses of rst_converter_n, so that the stream stays enabled, while a capture report of the old sequence waits in its slot. On 12 points a baseband reset holds the report, and the scheduler takes it from eight core cycles before the restart reaches it to three after. The report may start a read-out from its old index, which the restart must stop with status 2, or start nothing with both flags clear. On 11 points baseband_ready is low instead, so that the read-out of the sequence stays active with the baseband FIFO full, a report of stream 1 waits in the scheduler, and the capture report waits in its slot behind it from seven cycles before the restart to three after. That report must leave with capture busy or with both flags clear, and the restart must stop the read-out with status 2. On every point no read-out of the new sequence may start from the held report, every report with capture started must have its read-out header, and the first capture report of the new sequence must start its read-out at once. The case disable_capture then clears bit 0 of STREAM_ENABLE by a ring write on 16 points, while a capture report of stream 0 waits in its slot behind a baseband reset. The release of the reset moves the take from eight core cycles before the disable reaches the scheduler to three after. The report may start a read-out from its index, which the disable must stop with status 2, or start nothing with both flags clear, and it may never have capture busy. Every report with capture started must have its read-out header. A second write enables the stream again while the converter is stopped, and the first capture report of the new sequence must start its read-out at once.
     - Correlation, Peak detector and reports, Tile queue, Throughput and latency, Burst read-out, Where requests meet
   * - model/dfe_model.py
     - model
     - The reference model of the interface, which gives the samples, reports and beats that the bench expects.
     - Stowage-DFE interface
   * - model/throughput.py
     - model
     - Four NR streams at full load with the converter's word timing, the runs, the refills and the read-port arbitration. It prints the updates per cycle, the read-port load and the bound on the tile queue, which must stay below 16.
     - Word buffer, Tile queue, R1
   * - four-state simulation
     - own script (Icarus)
     - Resets every domain, writes and reads back a context of a disabled tile and then enables the tile, and enables a stream in the first cycle after reset. No control output is unknown after reset.
     - Resets, Clock gating, R2, R3
   * - scan shift simulation
     - own script
     - A pattern shifted through every chain of the final netlist in shift mode, each chain's length checked against the chain list.
     - Scan, R12
   * - flat timing
     - own script
     - Setup and hold across the boundary between the top and the tiles, with the tile's netlist and parasitics in place, in both modes at SS and FF.
     - Partitions
   * - flat clock arrivals
     - own script
     - Insertion delay at SS from each clock port through the tile's tree to every sink, at most 350 ps. Skew of unscheduled sinks at most 80 ps, scheduled offsets at most 120 ps, every scheduled sink's routed arrival within 15 ps of plan, and port registers at the mean. It fills the routed column of the skew schedule.
     - Clock tree, Skew schedule, R6
   * - hold buffers and SLVT
     - own script
     - Hold-buffer area under 10% of the standard-cell area and SLVT cells at most 25% of the cells, at each level.
     - Skew schedule
   * - floorplan and scan targets
     - own script, in CI
     - On the placed design and the flow's settings: utilization counted as sign-off counts it, keep-out blockages on every layer, pin sides, macro orientation (R0 or MY) and overlaps, 16 chains each inside one domain with at most one skew-group crossing, each beginning and ending on a flop of its own level, and routing on M1 to M7. On a routed database also no wire, via or pin shape inside the keep-out, power grid included.
     - Floorplan, Scan, R5, R8, R12
   * - trial synthesis
     - flow run
     - Cells of the top and the tile against their estimates and limits, the choice of NUM_TILES, and the scan netlist's cell area for the die size.
     - Partitions, Floorplan
   * - CTS trial
     - flow run
     - Clock tree on the placed top with the tile's views. Flat SS arrivals at every macro clock pin, every scheduled register and the mean, against 350 ps and the plan.
     - Clock tree, R6
   * - signoff function
     - signoff check
     - bench, coverage, mutants, and gatesim, whose runs from three random starts and from all ones give the same reports.
     - Stowage-DFE interface, R3
   * - signoff logic
     - signoff check
     - size, equiv, rtl, structure, and crossings, which finds the scheme of every crossing in the netlist.
     - Partitions, Clock-domain crossings
   * - signoff layout
     - signoff check
     - placement, macros, grid, routing, antenna, power on the workload's activity, and ir, with bump sources at the top (2.5%) and sources at the M7 crossings for the tile (0.5%).
     - Floorplan, Power, R7
   * - signoff decks
     - signoff check
     - drc and lvs on the GDS.
     - Floorplan
   * - signoff timing
     - signoff check
     - corners, parasitics, slack in func and shift at SS and FF (hold on scan inputs behind gates listed in shift at FF), clocks at the port registers, electrical, sdc, constrained and exceptions.
     - Clocks and modes, Port budgets, R10, R12
   * - signoff project
     - signoff check
     - lock, levels, goals (the workload's updates per cycle) and record.
     - Throughput
   * - signoff early
     - signoff check, in CI
     - Each level's SDC and taps before routing, on the placed database or the synthesized netlist.
     - Clocks and modes, Port budgets

The sign-off checks run at both levels, stowage_dfe and processing_tile, except where a row names one.

Known weaknesses
----------------

We know of these gaps in the bench.

- ring_master notices rst_ring_n only when a rising edge of clk_ring sees it low. A ring reset pulse with no edge inside is invisible to its checks.
- No short-pulse case gives a baseband reset pulse inside a report packet.
- The second case of a run starts with the memories and the registers without reset as the first case left them, not unknown. The first case of every run still starts from an unknown state, at RTL and in the gate-level runs from random starts and from all ones.
- No case holds baseband_ready low with beats queued across a core reset, so the discard of the beats left in the baseband FIFO is not checked.
- A report or read-out that was written before a baseband reset and still leaves whole after it cannot be told at the ports from one written after the reset. The case reset_baseband_double therefore finds a stale beat only when it breaks a packet. Because a zero-delay simulation resolves the synchronizer only at coincident clock edges, the case shows the fault of design review T21 at those edges alone.
- The cycles in which reset_converter_fetch, restart_capture and disable_capture place a restart, a disable or a take were read from a trace of the scheduler. They move when a clock of the bench or a synchronizer changes, and the cases then still pass without covering every cycle.
- A read-out that has caught up with the writer fetches about ten core cycles after each word is written, and the converter reset stops the words more than 30 core cycles before the restart reaches the scheduler. No converter reset can therefore meet such a fetch, and reset_converter_fetch keeps its read-out behind the writer.
- restart_capture allows either outcome on every point, because the ports do not show the cycle in which a read-out would have started. It cannot tell a report judged one cycle early from one judged in time.
- disable_capture cannot tell a read-out started just before the disable from one started just after it, because both send a header and then status 2 with no sample. Only the last point of reset_baseband_wait, where the start would wait for a fetch, shows a read-out started on a disabled stream.
- reset_baseband_wait places each baseband reset from the model's word times, ten words after the last written sample of stream 0 came in. The reset meets the waiting fetch when it falls six to twelve words after that sample. If the latency from the converter port to the burst buffer or the scheduler changes by more than a few words, the case still passes without covering the wait.
- Two rst_core_n pulses a few nanoseconds apart, which can drop a converter word after the core has left reset (design review T21), are not tested. The core reset clears STREAM_ENABLE, and a stream that is enabled again restarts with the next sample as x[0], so a word lost before that write leaves no trace at the ports.
