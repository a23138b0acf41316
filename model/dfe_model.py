"""Bit-exact reference model of the Stowage-DFE datapath, reports, read-outs and register ring."""

from dataclasses import dataclass, field

import numpy as np

MASK32 = 0xFFFF_FFFF
ONE = 1 << 24

NUM_TILES = 4
CONTEXTS_PER_TILE = 8
BURST_HELD = 1020

RATE_NR = 0x0200_0000
RATE_LTE = 0x0800_0000
RATE_WIFI = 0x0312_6E98


def _signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def _saturate(value, low, high):
    return low if value < low else high if value > high else value


# CONVERTER INPUT

def split_word(word128):
    """Split a converter word into four (i, q) samples, stream 0 first."""
    samples = []
    for stream in range(4):
        lane = (word128 >> (32 * stream)) & MASK32
        samples.append((_signed(lane >> 16, 16), _signed(lane, 16)))
    return samples


def converter_words(streams):
    """Pack four per-stream (i, q) sequences into 128-bit words, padding short or missing streams with zeros."""
    sequences = [list(s) if s is not None else [] for s in streams]
    sequences += [[] for _ in range(4 - len(sequences))]
    length = max(len(s) for s in sequences)
    words = []
    for n in range(length):
        word = 0
        for stream, sequence in enumerate(sequences):
            i, q = sequence[n] if n < len(sequence) else (0, 0)
            word |= ((int(i) & 0xFFFF) << 16 | (int(q) & 0xFFFF)) << (32 * stream)
        words.append(word)
    return words


# RESAMPLING

def effective_rate(rate_word):
    """Step actually used for a RATE value: an integer part of zero is taken as one."""
    rate_word &= MASK32
    if rate_word >> 24 == 0:
        rate_word |= ONE
    return rate_word


def farrow(x_m1, x_0, x_1, x_2, mu):
    """One component of the cubic Farrow output at 12-bit fraction mu between x_0 and x_1."""
    a3 = -x_m1 + 3 * x_0 - 3 * x_1 + x_2
    a2 = 3 * x_m1 - 6 * x_0 + 3 * x_1
    a1 = -2 * x_m1 - 3 * x_0 + 6 * x_1 - x_2
    a0 = 6 * x_0
    h3 = (a3 * mu) >> 12
    h2 = ((h3 + a2) * mu) >> 12
    h1 = ((h2 + a1) * mu) >> 12
    y = ((h1 + a0) * 10923 + 32768) >> 16
    return _saturate(y, -32768, 32767)


class Resampler:
    """Per-stream phase accumulator, four-sample history and sample index."""

    def __init__(self, rate_word):
        self.step = effective_rate(rate_word)
        self.restart()

    def restart(self):
        """Clear the history, set the position to 2.0 and the sample index to zero."""
        self.history = [(0, 0)] * 4
        self.position = 2 * ONE
        self.index = 0
        self.last_mu = None

    def push(self, i, q):
        """Take one input sample; return (index, yi, yq) when it makes an output, else None."""
        self.history = self.history[1:] + [(int(i), int(q))]
        if self.position >= ONE:
            self.position -= ONE
            return None

        mu = (self.position >> 12) & 0xFFF
        (i_m1, q_m1), (i_0, q_0), (i_1, q_1), (i_2, q_2) = self.history
        yi = farrow(i_m1, i_0, i_1, i_2, mu)
        yq = farrow(q_m1, q_0, q_1, q_2, mu)
        output = (self.index, yi, yq)
        self.index = (self.index + 1) & MASK32
        self.position = (self.position + self.step - ONE) & MASK32
        self.last_mu = mu
        return output


# QUANTIZER

def quantize(yi, yq, shift):
    """Shift by SHIFT with floor and saturate both parts to -8 .. 7."""
    shift &= 0xF
    return _saturate(yi >> shift, -8, 7), _saturate(yq >> shift, -8, 7)


def pack_q(qi, qq):
    """Quantized sample byte {qI[3:0], qQ[3:0]}."""
    return (qi & 0xF) << 4 | (qq & 0xF)


def unpack_q(byte):
    """Inverse of pack_q."""
    return _signed(byte >> 4, 4), _signed(byte, 4)


def delay_line_word(quantized, word_index):
    """64-bit delay-line word for samples 8 * word_index .. 8 * word_index + 7, sample i in lane i mod 8."""
    word = 0
    for lane in range(8):
        qi, qq = quantized[8 * word_index + lane]
        word |= pack_q(qi, qq) << (8 * lane)
    return word


class Stream:
    """One stream: resampler, full-precision outputs and quantized history, both by sample index."""

    def __init__(self, rate_word, shift):
        self.resampler = Resampler(rate_word)
        self.shift = shift & 0xF
        self.outputs = []
        self.quantized = []

    def restart(self):
        """Stream restart: resampler, sample index and held samples start again."""
        self.resampler.restart()
        self.outputs = []
        self.quantized = []

    @property
    def count(self):
        """Output count, the value of SAMPLE_COUNT."""
        return len(self.outputs)

    def push(self, i, q):
        """Take one input sample and return the list of new outputs as (index, yi, yq)."""
        output = self.resampler.push(i, q)
        if output is None:
            return []
        index, yi, yq = output
        self.outputs.append((yi, yq))
        self.quantized.append(quantize(yi, yq, self.shift))
        return [output]

    def extend(self, samples):
        """Push a sequence of (i, q) samples and return all new outputs."""
        made = []
        for i, q in samples:
            made += self.push(i, q)
        return made


# CORRELATION AND PEAK DETECTOR

@dataclass
class Report:
    """One detection report, as carried by a report packet."""
    first_index: int
    peak_index: int
    peak_metric: int
    c_real: int
    c_imag: int
    energy: int
    context: int = 0
    capture: bool = False
    end_index: int = field(default=-1, compare=False)


class Context:
    """One hypothesis context: moving sums C and E, fill count, threshold test and peak detector."""

    def __init__(self, lag, window, threshold, capture=False, context=0):
        self.lag = lag & 0x1FF8
        self.window = window & 0x0FF8
        self.threshold = threshold & 0xFFFF
        self.capture = bool(capture)
        self.context = context
        self.restart()

    def restart(self):
        """Window restart: C = E = 0, fill count 0, idle."""
        self.c_real = 0
        self.c_imag = 0
        self.energy = 0
        self.metric = 0
        self.fill = 0
        self.crossing = False
        self.excursion = None

    def update(self, index, qi, qq, history):
        """Update with sample index (qi, qq); history[k] gives (qi, qq) of sample k; return a Report when an excursion ends."""
        lag = self.lag
        window = self.window
        fill = self.fill
        qi = int(qi)
        qq = int(qq)

        # new terms
        product_real = 0
        product_imag = 0
        if fill >= lag:
            lagged_i, lagged_q = (int(value) for value in history[index - lag])
            product_real = qi * lagged_i + qq * lagged_q
            product_imag = qq * lagged_i - qi * lagged_q
        energy_new = qi * qi + qq * qq

        # leaving terms
        energy_old = 0
        if fill >= window:
            leaving_i, leaving_q = (int(value) for value in history[index - window])
            energy_old = leaving_i * leaving_i + leaving_q * leaving_q
        old_real = 0
        old_imag = 0
        if fill >= lag + window:
            leaving_i, leaving_q = (int(value) for value in history[index - window])
            older_i, older_q = (int(value) for value in history[index - window - lag])
            old_real = leaving_i * older_i + leaving_q * older_q
            old_imag = leaving_q * older_i - leaving_i * older_q

        # accumulate in register widths
        self.c_real = _signed(self.c_real + product_real - old_real, 20)
        self.c_imag = _signed(self.c_imag + product_imag - old_imag, 20)
        self.energy = (self.energy + energy_new - energy_old) & 0x7FFFF
        self.metric = (self.c_real * self.c_real + self.c_imag * self.c_imag) & ((1 << 38) - 1)
        self.crossing = fill >= lag + window and self.metric * 16384 > self.threshold * self.energy * self.energy
        self.fill = fill + 1

        # peak detector
        if self.crossing:
            if self.excursion is None:
                self.excursion = Report(index, index, self.metric, self.c_real, self.c_imag, self.energy,
                                        self.context, self.capture)
            elif self.metric > self.excursion.peak_metric:
                self.excursion.peak_index = index
                self.excursion.peak_metric = self.metric
                self.excursion.c_real = self.c_real
                self.excursion.c_imag = self.c_imag
                self.excursion.energy = self.energy
            return None
        if self.excursion is None:
            return None
        report = self.excursion
        report.end_index = index
        self.excursion = None
        return report


def correlate(quantized_list, lag, window, threshold, capture=False, context=0):
    """Run one context over a whole quantized sequence from a restart and return its reports."""
    worker = Context(lag, window, threshold, capture, context)
    reports = []
    for index, (qi, qq) in enumerate(quantized_list):
        report = worker.update(index, qi, qq, quantized_list)
        if report is not None:
            reports.append(report)
    return reports


def moving_sums(quantized_list, lag, window):
    """C and E after every sample from a restart, as numpy arrays (c_real, c_imag, energy), by direct windowed sums."""
    lag &= 0x1FF8
    window &= 0x0FF8
    q = np.array(quantized_list, dtype=np.int64).reshape(-1, 2)
    count = len(q)
    qi = q[:, 0]
    qq = q[:, 1]
    index = np.arange(count)

    delayed_i = np.zeros(count, dtype=np.int64)
    delayed_q = np.zeros(count, dtype=np.int64)
    valid = index >= lag
    delayed_i[valid] = qi[index[valid] - lag]
    delayed_q[valid] = qq[index[valid] - lag]
    product_real = qi * delayed_i + qq * delayed_q
    product_imag = qq * delayed_i - qi * delayed_q
    energy = qi * qi + qq * qq

    def windowed(values):
        total = np.cumsum(values)
        shifted = np.zeros(count, dtype=np.int64)
        shifted[window:] = total[:count - window]
        return total - shifted

    return windowed(product_real), windowed(product_imag), windowed(energy)


# BASEBAND STREAM

def report_user(stream):
    """baseband_user of a report packet."""
    return stream & 3


def readout_user(stream):
    """baseband_user of a read-out packet."""
    return 4 | (stream & 3)


def report_beats(report, stream, tile, capture_started, capture_busy):
    """Three 64-bit beats of a report packet."""
    beat0 = (0x1 << 60 | (stream & 3) << 58 | (report.context & 7) << 55 | (tile & 7) << 52
             | int(bool(capture_started)) << 51 | int(bool(capture_busy)) << 50
             | (report.peak_metric & ((1 << 38) - 1)))
    beat1 = (report.first_index & MASK32) << 32 | (report.peak_index & MASK32)
    beat2 = (report.c_real & 0xFFFFF) << 44 | (report.c_imag & 0xFFFFF) << 24 | (report.energy & 0x7FFFF) << 5
    return [beat0, beat1, beat2]


def decode_report_beats(beats):
    """Inverse of report_beats: (report, stream, tile, capture_started, capture_busy)."""
    beat0, beat1, beat2 = beats
    if beat0 >> 60 != 0x1:
        raise ValueError("not a report beat: %016x" % beat0)
    started = bool(beat0 >> 51 & 1)
    busy = bool(beat0 >> 50 & 1)
    report = Report(
        first_index=beat1 >> 32 & MASK32,
        peak_index=beat1 & MASK32,
        peak_metric=beat0 & ((1 << 38) - 1),
        c_real=_signed(beat2 >> 44, 20),
        c_imag=_signed(beat2 >> 24, 20),
        energy=beat2 >> 5 & 0x7FFFF,
        context=beat0 >> 55 & 7,
        capture=started or busy,
    )
    return report, beat0 >> 58 & 3, beat0 >> 52 & 7, started, busy


def sample_word(yi, yq):
    """32-bit burst-buffer sample {yI, yQ}."""
    return (yi & 0xFFFF) << 16 | (yq & 0xFFFF)


def readout_header(stream, start, clamped):
    """Header beat of a read-out packet."""
    return 0x2 << 60 | (stream & 3) << 58 | int(bool(clamped)) << 57 | (start & MASK32)


def readout_sample_beat(sample_a, sample_b):
    """Sample beat: sample i in bits 63:32, sample i + 1 in bits 31:0, each (yi, yq)."""
    return sample_word(*sample_a) << 32 | sample_word(*sample_b)


def readout_status(stream, code, next_index):
    """Status beat of a read-out (code 0 complete, 1 overrun, 2 stream disabled or restarted, 3 core reset)."""
    return 0x3 << 60 | (stream & 3) << 58 | (code & 3) << 56 | (next_index & MASK32)


def held_range(output_count):
    """(h_oldest, h_next) of the burst buffer after output_count outputs."""
    h_next = output_count & ~3
    return max(0, h_next - BURST_HELD), h_next


def readout_start(first_index, lookback, output_count):
    """(start, clamped) of a read-out started with the stream's output count at output_count."""
    h_oldest, _ = held_range(output_count)
    start = first_index - (lookback & 0x3FF)
    if start < h_oldest:
        return h_oldest, True
    return start, False


def readout_packet(stream, outputs, start, clamped, length):
    """Beats of a read-out that completes: header, length / 2 sample beats, status 0."""
    length &= 0xFFFE
    beats = [readout_header(stream, start, clamped)]
    for index in range(start, start + length, 2):
        beats.append(readout_sample_beat(outputs[index], outputs[index + 1]))
    beats.append(readout_status(stream, 0, start + length))
    return beats


# REGISTER RING

RING_READ = 0
RING_WRITE = 1
RING_RESPONSE = 2

STATUS_DONE = 0
STATUS_CORE_RESET = 1
STATUS_UNMAPPED = 2


@dataclass
class RingPacket:
    """A decoded ring packet."""
    node: int
    kind: int
    status: int = 0
    address: int = None
    data: int = None


def _header(node, kind, status=0):
    return (node & 0xF) << 4 | (kind & 3) << 2 | (status & 3)


def ring_read(node, address):
    """Read request bytes."""
    return bytes([_header(node, RING_READ), address >> 8 & 0xFF, address & 0xFF])


def ring_write(node, address, data):
    """Write request bytes."""
    return bytes([_header(node, RING_WRITE), address >> 8 & 0xFF, address & 0xFF]) + (data & MASK32).to_bytes(4, "big")


def ring_response(node, status, data=None):
    """Response bytes: with data for a read response, header only for a write response."""
    packet = bytes([_header(node, RING_RESPONSE, status)])
    if data is not None:
        packet += (data & MASK32).to_bytes(4, "big")
    return packet


def decode_ring(packet):
    """Decode a whole ring packet; raise ValueError on a length that its type does not allow."""
    packet = bytes(packet)
    if not packet:
        raise ValueError("empty ring packet")
    header = packet[0]
    decoded = RingPacket(node=header >> 4, kind=header >> 2 & 3, status=header & 3)
    lengths = {RING_READ: (3,), RING_WRITE: (7,), RING_RESPONSE: (1, 5)}
    if decoded.kind not in lengths:
        raise ValueError("ring packet of type 3")
    if len(packet) not in lengths[decoded.kind]:
        raise ValueError("ring packet of type %d with %d bytes" % (decoded.kind, len(packet)))

    if decoded.kind != RING_RESPONSE:
        decoded.address = packet[1] << 8 | packet[2]
    if len(packet) in (5, 7):
        decoded.data = int.from_bytes(packet[-4:], "big")
    return decoded


# REGISTERS

ADDRESS_ID = 0x0000
ADDRESS_STREAM_ENABLE = 0x0004
ADDRESS_TILE_ENABLE = 0x0008
ADDRESS_STATUS = 0x000C
ADDRESS_SNAPSHOT = 0x0010
ADDRESS_CYCLE_COUNT = 0x0014

RATE = 0x00
SHIFT = 0x04
LOOKBACK = 0x08
READOUT_LENGTH = 0x0C
SAMPLE_COUNT = 0x10

TILE_STREAM = 0x000
LAG = 0x0
WINDOW = 0x4
THRESHOLD = 0x8
CONTROL = 0xC


def update_count_address(tile):
    """Address of UPDATE_COUNT of a tile."""
    return 0x0018 + 4 * tile


def stream_address(stream, offset):
    """Address of a stream register."""
    return 0x0100 + 0x20 * stream + offset


def tile_address(tile, offset):
    """Address of a tile register."""
    return 0x1000 + 0x200 * tile + offset


def context_address(tile, context, offset):
    """Address of a context register (LAG, WINDOW, THRESHOLD or CONTROL)."""
    return tile_address(tile, 0x100 + 0x10 * context + offset)


class RegisterFile:
    """Register map with reset values, stored bits, access rules and ring status codes."""

    def __init__(self, num_tiles=NUM_TILES):
        self.num_tiles = num_tiles
        self.layout = {}
        tiles_mask = (1 << num_tiles) - 1

        # global
        self._add(ADDRESS_ID, "ID", "RO", MASK32, 0x0100_DFE0 | num_tiles << 16)
        self._add(ADDRESS_STREAM_ENABLE, "STREAM_ENABLE", "RW", 0xF)
        self._add(ADDRESS_TILE_ENABLE, "TILE_ENABLE", "RW", tiles_mask)
        self._add(ADDRESS_STATUS, "STATUS", "W1C", 0xFF0F | tiles_mask << 16)
        self._add(ADDRESS_SNAPSHOT, "SNAPSHOT", "WO", 0)
        self._add(ADDRESS_CYCLE_COUNT, "CYCLE_COUNT", "RO", MASK32)
        for tile in range(num_tiles):
            self._add(update_count_address(tile), "UPDATE_COUNT%d" % tile, "RO", MASK32)

        # streams
        for stream in range(4):
            self._add(stream_address(stream, RATE), "RATE%d" % stream, "RW", MASK32, RATE_NR)
            self._add(stream_address(stream, SHIFT), "SHIFT%d" % stream, "RW", 0xF)
            self._add(stream_address(stream, LOOKBACK), "LOOKBACK%d" % stream, "RW", 0x3FF)
            self._add(stream_address(stream, READOUT_LENGTH), "READOUT_LENGTH%d" % stream, "RW", 0xFFFE)
            self._add(stream_address(stream, SAMPLE_COUNT), "SAMPLE_COUNT%d" % stream, "RO", MASK32)

        # tiles and contexts
        for tile in range(num_tiles):
            self._add(tile_address(tile, TILE_STREAM), "TILE_STREAM%d" % tile, "RW", 0x3, tile % 4)
            for context in range(CONTEXTS_PER_TILE):
                name = "%d_%d" % (tile, context)
                self._add(context_address(tile, context, LAG), "LAG" + name, "RW", 0x1FF8)
                self._add(context_address(tile, context, WINDOW), "WINDOW" + name, "RW", 0x0FF8)
                self._add(context_address(tile, context, THRESHOLD), "THRESHOLD" + name, "RW", 0xFFFF)
                self._add(context_address(tile, context, CONTROL), "CONTROL" + name, "RW", 0x3)

        self.in_reset = False
        self.reset()

    def _add(self, address, name, access, mask, reset=0):
        self.layout[address] = (name, access, mask, reset)

    def reset(self):
        """Core reset: every register back to its reset value."""
        self.values = {address: reset for address, (_, _, _, reset) in self.layout.items()}

    def read(self, address):
        """Ring read: (status, data)."""
        if self.in_reset:
            return STATUS_CORE_RESET, 0
        if address not in self.layout:
            return STATUS_UNMAPPED, 0
        _, access, mask, _ = self.layout[address]
        if access == "WO":
            return STATUS_DONE, 0
        return STATUS_DONE, self.values[address] & mask

    def write(self, address, data):
        """Ring write: status; RO registers keep their value."""
        if self.in_reset:
            return STATUS_CORE_RESET
        if address not in self.layout:
            return STATUS_UNMAPPED
        _, access, mask, _ = self.layout[address]
        if access == "RW":
            self.values[address] = data & mask
        elif access == "W1C":
            self.values[address] &= ~data & mask
        return STATUS_DONE

    def set_status(self, bits):
        """Hardware sets sticky STATUS bits."""
        self.values[ADDRESS_STATUS] |= bits & self.layout[ADDRESS_STATUS][2]

    def field(self, address):
        """Stored value of a register, without access rules."""
        return self.values[address]


class Slice:
    """Untimed model of the whole slice: registers, four streams and the tiles' contexts, fed with converter words."""

    def __init__(self, num_tiles=NUM_TILES):
        self.num_tiles = num_tiles
        self.registers = RegisterFile(num_tiles)
        self.reset()

    def reset(self):
        """Core reset: configuration and all working state cleared."""
        self.registers.reset()
        self.streams = [Stream(RATE_NR, 0) for _ in range(4)]
        self.contexts = [[self._context(tile, h) for h in range(CONTEXTS_PER_TILE)] for tile in range(self.num_tiles)]

    def _context(self, tile, h):
        value = self.registers.field
        control = value(context_address(tile, h, CONTROL))
        return Context(value(context_address(tile, h, LAG)), value(context_address(tile, h, WINDOW)),
                       value(context_address(tile, h, THRESHOLD)), control >> 1 & 1, h)

    def stream_enabled(self, stream):
        return bool(self.registers.field(ADDRESS_STREAM_ENABLE) >> stream & 1)

    def tile_enabled(self, tile):
        return bool(self.registers.field(ADDRESS_TILE_ENABLE) >> tile & 1)

    def context_enabled(self, tile, h):
        return bool(self.registers.field(context_address(tile, h, CONTROL)) & 1)

    def tile_stream(self, tile):
        return self.registers.field(tile_address(tile, TILE_STREAM))

    def restart_stream(self, stream):
        """Stream restart: resampler, counts and every window on the stream start again."""
        value = self.registers.field
        self.streams[stream] = Stream(value(stream_address(stream, RATE)), value(stream_address(stream, SHIFT)))
        for tile in range(self.num_tiles):
            if self.tile_stream(tile) == stream:
                self.restart_tile(tile)

    def restart_tile(self, tile):
        self.contexts[tile] = [self._context(tile, h) for h in range(CONTEXTS_PER_TILE)]

    def converter_reset(self):
        """The converter domain leaves reset: every enabled stream restarts."""
        for stream in range(4):
            if self.stream_enabled(stream):
                self.restart_stream(stream)

    def read(self, address):
        """Ring read: (status, data)."""
        for stream in range(4):
            self.registers.values[stream_address(stream, SAMPLE_COUNT)] = self.streams[stream].count & MASK32
        return self.registers.read(address)

    def write(self, address, data):
        """Ring write with its side effects: restarts on enables, TILE_STREAM, LAG, WINDOW and CONTROL."""
        old_streams = self.registers.field(ADDRESS_STREAM_ENABLE)
        old_tiles = self.registers.field(ADDRESS_TILE_ENABLE)
        status = self.registers.write(address, data)
        if status != STATUS_DONE:
            return status

        if address == ADDRESS_STREAM_ENABLE:
            for stream in range(4):
                if self.stream_enabled(stream) and not old_streams >> stream & 1:
                    self.restart_stream(stream)
        elif address == ADDRESS_TILE_ENABLE:
            for tile in range(self.num_tiles):
                if self.tile_enabled(tile) and not old_tiles >> tile & 1:
                    self.restart_tile(tile)
        elif address >= 0x1000:
            tile, offset = divmod(address - 0x1000, 0x200)
            if offset == TILE_STREAM:
                self.restart_tile(tile)
            elif offset >= 0x100:
                h, register = divmod(offset - 0x100, 0x10)
                if register == THRESHOLD:
                    self.contexts[tile][h].threshold = self.registers.field(address)
                else:
                    self.contexts[tile][h] = self._context(tile, h)
        elif 0x0100 <= address < 0x0180:
            stream, offset = divmod(address - 0x0100, 0x20)
            if offset == RATE:
                self.streams[stream].resampler.step = effective_rate(data)
            elif offset == SHIFT:
                self.streams[stream].shift = data & 0xF
        return status

    def converter_word(self, word):
        """Take one converter word; return the reports made, as (stream, tile, report), in stream, tile, context order."""
        events = []
        for stream, (i, q) in enumerate(split_word(word)):
            if not self.stream_enabled(stream):
                continue
            source = self.streams[stream]
            for index, _, _ in source.push(i, q):
                qi, qq = source.quantized[index]
                for tile in range(self.num_tiles):
                    if not self.tile_enabled(tile) or self.tile_stream(tile) != stream:
                        continue
                    for h, context in enumerate(self.contexts[tile]):
                        if not self.context_enabled(tile, h):
                            continue
                        report = context.update(index, qi, qq, source.quantized)
                        if report is not None:
                            events.append((stream, tile, report))
        return events


# TEST SIGNALS

def to_samples(waveform):
    """Round a complex array to saturated 16-bit (i, q) pairs."""
    waveform = np.asarray(waveform)
    i = np.clip(np.rint(waveform.real), -32768, 32767).astype(np.int64)
    q = np.clip(np.rint(waveform.imag), -32768, 32767).astype(np.int64)
    return list(zip(i.tolist(), q.tolist()))


def combine(*sequences):
    """Saturating sum of (i, q) sequences, aligned at their first samples."""
    length = max(len(s) for s in sequences)
    total = np.zeros((length, 2), dtype=np.int64)
    for sequence in sequences:
        if len(sequence):
            total[:len(sequence)] += np.asarray(sequence, dtype=np.int64).reshape(-1, 2)
    total = np.clip(total, -32768, 32767)
    return list(zip(total[:, 0].tolist(), total[:, 1].tolist()))


def ofdm_symbols(fft, cp, count, seed, amplitude):
    """count OFDM symbols of random QPSK on every subcarrier, cyclic prefix of cp samples, RMS amplitude per part."""
    generator = np.random.default_rng(seed)
    bits = generator.integers(0, 2, size=(count, fft, 2))
    carriers = ((2 * bits[..., 0] - 1) + 1j * (2 * bits[..., 1] - 1)) / np.sqrt(2)
    symbols = np.fft.ifft(carriers, axis=1) * np.sqrt(fft)
    with_prefix = np.concatenate([symbols[:, fft - cp:], symbols], axis=1) if cp else symbols
    return to_samples(with_prefix.reshape(-1) * amplitude * np.sqrt(2))


# 802.11 short training field, subcarriers -24 .. 24 in steps of 4 (DC empty)
STF_CARRIERS = {
    -24: 1 + 1j, -20: -1 - 1j, -16: 1 + 1j, -12: -1 - 1j, -8: -1 - 1j, -4: 1 + 1j,
    4: -1 - 1j, 8: -1 - 1j, 12: 1 + 1j, 16: 1 + 1j, 20: 1 + 1j, 24: 1 + 1j,
}


def wifi_stf(seed, amplitude, samples_per_period, repetitions=10, frequency_offset=0.0):
    """Short training field: repetitions of its 0.8 us period, samples_per_period samples each (16 at 20 MS/s, 196.608 at 245.76 MS/s); the seed sets a random carrier phase, frequency_offset is in cycles per sample."""
    generator = np.random.default_rng(seed)
    phase = generator.uniform(0, 2 * np.pi)
    length = int(round(repetitions * samples_per_period))
    time = np.arange(length)
    waveform = np.zeros(length, dtype=complex)
    for carrier, value in STF_CARRIERS.items():
        waveform += value * np.exp(2j * np.pi * (carrier / 4) * time / samples_per_period)
    waveform /= np.sqrt(sum(abs(v) ** 2 for v in STF_CARRIERS.values()))
    waveform *= np.exp(1j * (phase + 2 * np.pi * frequency_offset * time))
    return to_samples(waveform * amplitude * np.sqrt(2))


def noise(count, seed, amplitude):
    """Complex Gaussian noise with RMS amplitude per part, rounded and saturated to 16 bits."""
    generator = np.random.default_rng(seed)
    return to_samples((generator.standard_normal(count) + 1j * generator.standard_normal(count)) * amplitude)
