Stowage-DFE plan
================

Units and internal interfaces
-----------------------------

Every unit is one module in its own file under rtl/. Signals named here are the ports between units. Every unit in the core domain takes clk (clk_core, or its gated copy where noted) and reset, the synchronized active-high reset of the core domain, and uses it synchronously.

.. list-table::
   :header-rows: 1

   * - Module
     - Level
     - Content
   * - stowage_dfe
     - top
     - Ports, reset synchronizers, clock gates, unit instances, NUM_TILES = 4 processing tiles
   * - converter_receive
     - top
     - converter port register, input asynchronous FIFO (converter side and core side), word split into one sample a cycle
   * - farrow_resampler
     - top
     - Four phase accumulators and histories, the shared cubic Farrow datapath, sample index and write position per stream, stream restart
   * - quantizer
     - top
     - Shift and saturation to 4 bits, quantizer register that feeds the delay-line write, the burst-buffer write and the tile switch
   * - delay_line
     - top, one per stream
     - Write packer, three sram_256x64, read arbiter, bank select and unpack
   * - tile_switch
     - top
     - Switch registers: samples to the tiles that serve each stream, tile reads to their stream's delay line and read data back
   * - processing_tile
     - partition
     - Queue, word buffer, run scheduler, eight contexts, correlator, metric, peak detector, report slots
   * - burst_buffer
     - top, one per stream
     - Full-precision write packer, one sram_256x128, read port for the output scheduler
   * - output_scheduler
     - top
     - Report arbitration, read-out engines with look-back, clamp, overrun and status, beat packing into the baseband FIFO
   * - baseband_port
     - top
     - Baseband FIFO (core side and baseband side), packet tracking for abort beats, two-entry skid buffer on baseband_ready
   * - ring_node
     - top
     - Ring receive, forward and response, request and acknowledge handshake to the core
   * - register_bridge
     - top
     - Global and stream registers, status, counters and snapshot, tile configuration bus
   * - clock_gate, sync_2ff, reset_sync, async_fifo, sram_256x64, sram_256x128
     - both
     - Wrappers

processing_tile ports
~~~~~~~~~~~~~~~~~~~~~

The tile is hardened once and placed NUM_TILES times, with no parameter. It gates its own working state with a clock_gate, enabled by tile_enable or reset, and keeps its configuration registers and update counter on the ungated clock.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - clk, reset
     - in
     - 1, 1
     - Core clock (ungated) and synchronized core reset
   * - tile_enable
     - in
     - 1
     - TILE_ENABLE bit of this tile. Its rise clears the queue, windows, excursions and report slots
   * - scan_enable, scan_in, scan_out
     - in, in, out
     - 1, 4, 4
     - Scan, outputs tied low in the RTL
   * - config_write, config_read
     - in
     - 1, 1
     - Register access strobes, one cycle each, never both
   * - config_address
     - in
     - 9
     - Byte offset within the tile's 0x200 block
   * - config_write_data
     - in
     - 32
     -
   * - config_read_data
     - out
     - 32
     - Registered, valid in the cycle after config_read
   * - tile_stream
     - out
     - 2
     - TILE_STREAM register
   * - sample_valid, sample_data
     - in
     - 1, 8
     - A quantized sample of tile_stream, {qI, qQ}, from the switch register
   * - sample_index, sample_position
     - in
     - 32, 13
     - Its sample index and its delay-line write position (0 to 6,143)
   * - stream_restart
     - in
     - 1
     - Stream restart, in order with the samples: it applies before a sample in the same cycle
   * - sample_dropped
     - out
     - 1
     - One cycle for each sample dropped at a full queue
   * - read_request, read_word, read_tag
     - out
     - 1, 10, 8
     - Delay-line word read (word 0 to 767), held until granted. The tag is the tile's own
   * - read_grant
     - in
     - 1
     - The request is taken in this cycle
   * - read_return_valid, read_return_data, read_return_tag
     - in
     - 1, 64, 8
     - The word, in grant order, two or more cycles after the grant
   * - report_valid, report_data, report_ready
     - out, out, in
     - 1, 165, 1
     - Pending report offer (valid/ready). report_data is {context[2:0], capture, first_index[31:0], peak_index[31:0], peak_metric[37:0], peak_c_real[19:0], peak_c_imag[19:0], peak_energy[18:0]}
   * - report_lost
     - out
     - 1
     - One cycle for each report dropped at a full slot
   * - update_count
     - out
     - 32
     - Updates made since reset

The stream's sample stages are: resampler output register (cycle 0), quantizer register (1), switch register (2), tile input register (3), issue register (4), products and accumulate with bypass (5), metric multiplies (6 and 7) and compare (8). A sample on sample_valid in cycle 2 at an idle tile with an empty queue reaches the compare register of its first update in cycle 8.

Top-level internal signals
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - To
     - Description
   * - split_valid, split_stream, split_data
     - converter_receive
     - farrow_resampler
     - One input sample a cycle, {I, Q} 32 bits, with its stream
   * - converter_restart
     - converter_receive
     - farrow_resampler
     - One cycle when the converter domain leaves reset
   * - resampled_valid, resampled_stream, resampled_data, resampled_index, resampled_position
     - farrow_resampler
     - quantizer, burst_buffer
     - Resampler output register: {yI, yQ} 32 bits, index 32, write position 13
   * - stream_restart[3:0]
     - farrow_resampler
     - quantizer, delay_line, tile_switch, burst_buffer, output_scheduler
     - One cycle per stream restart, in order with the samples
   * - stream_enable[3:0], tile_enable[NUM_TILES-1:0], rate[s], shift[s], lookback[s], readout_length[s]
     - register_bridge
     - units
     - Configuration register values
   * - tile report ports, tile index
     - processing_tile
     - output_scheduler
     - Offers masked by tile_enable at the top
   * - readout requests and data
     - output_scheduler
     - burst_buffer
     - Word reads of the burst buffer and the writer's count h_next
