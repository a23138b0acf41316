#!/usr/bin/env python3
"""Self-test of the reference model against rules of the interface specification."""

import os
import sys
import time

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import dfe_model as model
import throughput


def lagrange(x_m1, x_0, x_1, x_2, mu):
    return (x_m1 * (-mu * (mu - 1) * (mu - 2) / 6) + x_0 * ((mu + 1) * (mu - 1) * (mu - 2) / 2)
            + x_1 * (-(mu + 1) * mu * (mu - 2) / 2) + x_2 * ((mu + 1) * mu * (mu - 1) / 6))


def direct_sums(quantized, lag, window):
    q = np.array(quantized, dtype=np.int64)
    z = q[:, 0] + 1j * q[:, 1]
    delayed = np.zeros_like(z)
    delayed[lag:] = z[:-lag]
    kernel = np.ones(window)
    c = np.rint(np.convolve(z * np.conj(delayed), kernel)[:len(z)])
    e = np.rint(np.convolve(np.abs(z) ** 2, kernel)[:len(z)])
    return c.real.astype(np.int64), c.imag.astype(np.int64), e.astype(np.int64)


def trace(quantized, lag, window, threshold=0xFFFF, start=0):
    context = model.Context(lag, window, threshold)
    sums = []
    crossings = []
    for index in range(start, len(quantized)):
        context.update(index, *quantized[index], quantized)
        sums.append((context.c_real, context.c_imag, context.energy))
        if context.crossing:
            crossings.append(index)
    return np.array(sums, dtype=np.int64).reshape(-1, 3), crossings


# CONVERTER WORDS

def test_converter_word_round_trip():
    streams = [model.noise(50, seed, 9000) for seed in range(4)]
    streams[2][0] = (-32768, 32767)
    words = model.converter_words(streams)
    for n, word in enumerate(words):
        assert model.split_word(word) == [s[n] for s in streams]
    assert model.split_word(0x8000_7FFF) == [(-32768, 32767), (0, 0), (0, 0), (0, 0)]
    assert model.split_word(0xFFFF_0001 << 96)[3] == (-1, 1)


# RESAMPLER

def test_mu_zero_gives_x_minus_2():
    generator = np.random.default_rng(1)
    for x_0 in range(-16384, 16384, 7):
        x_m1, x_1, x_2 = generator.integers(-32768, 32768, 3).tolist()
        assert model.farrow(x_m1, x_0, x_1, x_2, 0) == x_0

    # 10923 / 65536 is 3e-5 above 1/6, so half scale and above gain one LSB
    assert model.farrow(0, 16384, 0, 0, 0) == 16385
    assert model.farrow(0, -16385, 0, 0, 0) == -16386
    assert model.farrow(0, 32767, 0, 0, 0) == 32767
    assert model.farrow(0, -32768, 0, 0, 0) == -32768


def test_integer_rates_keep_fixed_phase():
    samples = model.noise(4000, 2, 4000)
    for rate_word, step in ((model.RATE_NR, 2), (model.RATE_LTE, 8)):
        resampler = model.Resampler(rate_word)
        outputs = []
        for n, (i, q) in enumerate(samples):
            made = resampler.push(i, q)
            if made is not None:
                assert resampler.last_mu == 0
                assert n % step == 2 % step
                outputs.append(made)
        assert [index for index, _, _ in outputs] == list(range(len(outputs)))
        assert [(yi, yq) for _, yi, yq in outputs] == samples[:len(outputs) * step:step]


def test_first_output_after_restart_is_x0():
    stream = model.Stream(model.RATE_WIFI, 0)
    stream.extend(model.noise(1000, 3, 3000))
    stream.restart()
    fresh = model.noise(10, 4, 3000)
    assert stream.push(*fresh[0]) == []
    assert stream.push(*fresh[1]) == []
    assert stream.push(*fresh[2]) == [(0, fresh[0][0], fresh[0][1])]


def test_fractional_rate_against_lagrange():
    samples = model.noise(6000, 5, 3000)
    step = model.RATE_WIFI
    resampler = model.Resampler(step)
    outputs = [made for made in (resampler.push(i, q) for i, q in samples) if made is not None]
    assert abs(len(outputs) - (len(samples) - 2) * (1 << 24) / step) < 2

    def worst_error(sequence):
        worst = 0
        for index, yi, yq in outputs[2:]:
            position = index * step
            base = position >> 24
            mu = (position >> 12 & 0xFFF) / 4096
            neighbours = sequence[base - 1:base + 3]
            for part, value in ((0, yi), (1, yq)):
                expected = lagrange(*(s[part] for s in neighbours), mu)
                worst = max(worst, abs(value - expected))
        return worst

    assert worst_error(samples) <= 1.5

    # a sequence one sample late must not match
    assert worst_error([(0, 0)] + samples) > 100


def test_integer_part_zero_taken_as_one():
    assert model.effective_rate(0x0080_0000) == 0x0180_0000
    assert model.effective_rate(0) == 0x0100_0000
    resampler = model.Resampler(0)
    made = [resampler.push(n, -n) for n in range(20)]
    assert made[:2] == [None, None]
    assert all(m is not None for m in made[2:])

    resampler = model.Resampler(0x0080_0000)
    count = sum(resampler.push(0, 0) is not None for _ in range(3002))
    assert count == 2000


# QUANTIZER

def test_quantizer_floor_and_saturation():
    assert model.quantize(-1, 1, 1) == (-1, 0)
    assert model.quantize(-17, 17, 4) == (-2, 1)
    assert model.quantize(300, -300, 4) == (7, -8)
    assert model.quantize(32767, -32768, 15) == (0, -1)
    assert model.quantize(7, -8, 0) == (7, -8)
    assert model.pack_q(-8, 7) == 0x87
    assert model.pack_q(-1, -2) == 0xFE
    for qi in range(-8, 8):
        for qq in range(-8, 8):
            assert model.unpack_q(model.pack_q(qi, qq)) == (qi, qq)


# CORRELATION

def test_sums_match_numpy():
    stream = model.Stream(model.RATE_NR, 6)
    stream.extend(model.noise(12000, 6, 900))
    for lag, window in ((64, 32), (16, 16), (2048, 512)):
        sums, _ = trace(stream.quantized, lag, window)
        c_real, c_imag, energy = direct_sums(stream.quantized, lag, window)
        assert np.array_equal(sums[:, 0], c_real)
        assert np.array_equal(sums[:, 1], c_imag)
        assert np.array_equal(sums[:, 2], energy)
        assert np.array_equal(np.stack(model.moving_sums(stream.quantized, lag, window), axis=1), sums)

    # the same check on a window eight samples too long must fail
    _, _, energy = direct_sums(stream.quantized, 64, 40)
    assert not np.array_equal(trace(stream.quantized, 64, 32)[0][:, 2], energy)


def test_fill_count_after_restart():
    stream = model.Stream(model.RATE_NR, 6)
    stream.extend(model.noise(8000, 7, 900))
    restart = 1000
    lag, window = 64, 32
    sums, crossings = trace(stream.quantized, lag, window, threshold=0, start=restart)
    c_real, c_imag, energy = direct_sums(stream.quantized[restart:], lag, window)
    assert np.array_equal(sums[:, 0], c_real)
    assert np.array_equal(sums[:, 1], c_imag)
    assert np.array_equal(sums[:, 2], energy)
    assert crossings[0] == restart + lag + window

    # C starts at the lag, E at the first sample
    assert np.all(sums[:lag, :2] == 0)
    assert sums[0, 2] > 0


def test_cyclic_prefix_crosses_at_symbol_end():
    fft, prefix, count = 128, 32, 6
    lead = 200
    symbols = model.ofdm_symbols(fft, prefix, count, 8, 1500)
    inputs = [(0, 0)] * lead + symbols + [(0, 0)] * 40
    stream = model.Stream(model.RATE_NR, 8)
    stream.extend(inputs)
    lag, window, period = fft // 2, prefix // 2, (fft + prefix) // 2

    reports = model.correlate(stream.quantized, lag, window, 16383, capture=True, context=5)
    expected = [lead // 2 + period * symbol + period - 1 for symbol in range(count)]
    assert [r.first_index for r in reports] == expected
    for report in reports:
        assert report.peak_index == report.first_index
        assert report.c_real == report.energy and report.c_imag == 0
        assert report.peak_metric == report.energy ** 2
        assert report.context == 5 and report.capture

    # a corrupted prefix sample removes that symbol's crossing
    corrupted = list(stream.quantized)
    qi, qq = corrupted[expected[2] - lag]
    corrupted[expected[2] - lag] = (-qi - 1, qq)
    assert expected[2] not in [r.first_index for r in model.correlate(corrupted, lag, window, 16383)]


def test_peak_detector_rules():
    lag, window, rise = 16, 16, 200
    ramp = [(1, 0)] * rise + [(2, 0)] * 100 + [(0, 0)] * 60
    reports = model.correlate(ramp, lag, window, 1)
    assert len(reports) == 1
    report = reports[0]
    assert report.first_index == lag + window
    assert report.peak_index == rise + lag + window - 1
    assert (report.c_real, report.c_imag, report.energy) == (4 * window, 0, 4 * window)
    assert report.peak_metric == (4 * window) ** 2

    # equal metrics keep the earlier peak, and after the fill the window alone decides
    flat = [(3, 0)] * 100 + [(0, 0)] * 20 + [(3, 0)] * 100 + [(0, 0)] * 20
    reports = model.correlate(flat, lag, window, 16000)
    assert [r.first_index for r in reports] == [32, 120 + lag + window - 1]
    assert [r.peak_index for r in reports] == [32, 120 + lag + window - 1]
    assert [r.end_index for r in reports] == [100 + window - 1, 220 + window - 1]


def test_restart_abandons_excursion():
    context = model.Context(16, 16, 1)
    samples = [(3, 1)] * 80
    for index, (qi, qq) in enumerate(samples[:50]):
        assert context.update(index, qi, qq, samples) is None
    assert context.excursion is not None
    context.restart()
    assert context.excursion is None and context.fill == 0 and context.energy == 0


def test_stf_plateau_after_wifi_resampling():
    start = 300
    inputs = model.combine([(0, 0)] * start + model.wifi_stf(9, 2500, 196.608), model.noise(start + 2600, 10, 40))
    stream = model.Stream(model.RATE_WIFI, 7)
    stream.extend(inputs)
    first = round(start / 3.072)
    report = model.correlate(stream.quantized, 64, 128, 15565)[0]
    assert first + 185 <= report.first_index <= first + 192
    assert report.first_index <= report.peak_index <= first + 645
    assert report.end_index >= first + 630

    exact = model.wifi_stf(11, 3000, 16)
    repeated = np.array(exact[16:]) - np.array(exact[:-16])
    assert np.abs(repeated).max() <= 1
    assert len(exact) == 160


# REPORTS AND READ-OUTS

def test_report_beat_layout():
    report = model.Report(first_index=0x1234_5678, peak_index=0x9ABC_DEF0, peak_metric=(1 << 38) - 1,
                          c_real=-1, c_imag=-(1 << 19), energy=(1 << 19) - 1, context=6, capture=True)
    beats = model.report_beats(report, 2, 5, True, False)
    assert beats[0] == 0x1 << 60 | 2 << 58 | 6 << 55 | 5 << 52 | 1 << 51 | (1 << 38) - 1
    assert beats[1] == 0x1234_5678_9ABC_DEF0
    assert beats[2] == 0xFFFFF << 44 | 0x80000 << 24 | 0x7FFFF << 5
    assert beats[2] & 0x1F == 0 and beats[0] >> 38 & 0xFFF == 0

    generator = np.random.default_rng(12)
    for _ in range(200):
        value = model.Report(*(int(v) for v in generator.integers(0, 1 << 32, 2)),
                             int(generator.integers(0, 1 << 38)),
                             *(int(v) for v in generator.integers(-(1 << 19), 1 << 19, 2)),
                             int(generator.integers(0, 1 << 19)), int(generator.integers(0, 8)), True)
        stream, tile = (int(v) for v in generator.integers(0, 4, 2))
        busy = bool(generator.integers(0, 2))
        decoded = model.decode_report_beats(model.report_beats(value, stream, tile, not busy, busy))
        assert decoded == (value, stream, tile, not busy, busy)
    assert model.report_user(3) == 0b0011 and model.readout_user(1) == 0b0101


def test_readout_beats_and_ranges():
    assert model.readout_header(3, 0x0000_1000, True) == 0x2 << 60 | 3 << 58 | 1 << 57 | 0x1000
    assert model.readout_status(1, 2, 77) == 0x3 << 60 | 1 << 58 | 2 << 56 | 77
    assert model.readout_sample_beat((-1, 2), (3, -32768)) == 0xFFFF_0002_0003_8000

    assert model.held_range(0) == (0, 0)
    assert model.held_range(1023) == (0, 1020)
    assert model.held_range(1024) == (4, 1024)
    assert model.held_range(5003) == (3980, 5000)
    assert model.readout_start(300, 100, 1000) == (200, False)
    assert model.readout_start(50, 100, 1000) == (0, True)
    assert model.readout_start(4500, 600, 5003) == (3980, True)
    assert model.readout_start(4500, 520, 5003) == (3980, False)

    outputs = [(n, -n) for n in range(40)]
    beats = model.readout_packet(2, outputs, 10, False, 9)
    assert len(beats) == 1 + 4 + 1
    assert beats[1] == model.readout_sample_beat((10, -10), (11, -11))
    assert beats[-1] == model.readout_status(2, 0, 18)


def test_ring_packets():
    assert model.ring_read(5, 0x1104) == bytes([0x50, 0x11, 0x04])
    assert model.ring_write(0xA, 0x000C, 0x0001_0000) == bytes([0xA4, 0x00, 0x0C, 0x00, 0x01, 0x00, 0x00])
    assert model.ring_response(3, 2, 0) == bytes([0x3A, 0, 0, 0, 0])
    assert model.ring_response(3, 1) == bytes([0x39])
    decoded = model.decode_ring(model.ring_write(7, 0x1A3C, 0xCAFE_F00D))
    assert (decoded.node, decoded.kind, decoded.address, decoded.data) == (7, 1, 0x1A3C, 0xCAFE_F00D)
    decoded = model.decode_ring(model.ring_response(7, 0, 0x0104_DFE0))
    assert (decoded.kind, decoded.status, decoded.data) == (2, 0, 0x0104_DFE0)
    for short in (model.ring_write(1, 4, 5)[:-1], bytes([0x10]), bytes([0x1C, 0, 0])):
        try:
            model.decode_ring(short)
        except ValueError:
            continue
        raise AssertionError("short or type-3 packet decoded: %s" % short.hex())


# REGISTERS AND SLICE

def test_register_rules():
    registers = model.RegisterFile()
    assert registers.read(model.ADDRESS_ID) == (0, 0x0104_DFE0)
    assert registers.read(model.tile_address(3, model.TILE_STREAM)) == (0, 3)
    assert registers.read(model.stream_address(2, model.RATE)) == (0, 0x0200_0000)
    assert registers.write(model.context_address(1, 7, model.LAG), 0xFFFF_FFFF) == 0
    assert registers.read(model.context_address(1, 7, model.LAG)) == (0, 0x1FF8)
    assert registers.write(model.context_address(1, 7, model.WINDOW), 0xFFFF_FFFF) == 0
    assert registers.read(model.context_address(1, 7, model.WINDOW)) == (0, 0x0FF8)
    assert registers.write(model.stream_address(0, model.READOUT_LENGTH), 0x1_2345) == 0
    assert registers.read(model.stream_address(0, model.READOUT_LENGTH)) == (0, 0x2344)

    # sticky status, write one to clear
    registers.set_status(0xFFFF_FFFF)
    assert registers.read(model.ADDRESS_STATUS) == (0, 0x000F_FF0F)
    registers.write(model.ADDRESS_STATUS, 0x0001_0101)
    assert registers.read(model.ADDRESS_STATUS) == (0, 0x000E_FE0E)

    assert registers.write(model.ADDRESS_ID, 0) == 0 and registers.read(model.ADDRESS_ID)[1] == 0x0104_DFE0
    assert registers.read(model.ADDRESS_SNAPSHOT) == (0, 0)
    for address in (0x0028, 0x0114, 0x0002, model.tile_address(4, 0), model.tile_address(0, 0x004)):
        assert registers.read(address) == (2, 0)
        assert registers.write(address, 1) == 2
    registers.in_reset = True
    assert registers.read(model.ADDRESS_ID) == (1, 0)
    assert registers.write(model.ADDRESS_TILE_ENABLE, 1) == 1


def test_slice_matches_stream_model():
    symbols = [(0, 0)] * 200 + model.ofdm_symbols(128, 32, 4, 13, 1500) + [(0, 0)] * 40
    words = model.converter_words([model.noise(len(symbols), 14, 500), symbols])
    block = model.Slice()
    block.write(model.stream_address(1, model.SHIFT), 8)
    block.write(model.tile_address(3, model.TILE_STREAM), 1)
    block.write(model.context_address(3, 4, model.LAG), 64)
    block.write(model.context_address(3, 4, model.WINDOW), 16)
    block.write(model.context_address(3, 4, model.THRESHOLD), 16383)
    block.write(model.context_address(3, 4, model.CONTROL), 3)
    block.write(model.ADDRESS_TILE_ENABLE, 0b1000)
    block.write(model.ADDRESS_STREAM_ENABLE, 0b0011)
    events = [event for word in words for event in block.converter_word(word)]

    stream = model.Stream(model.RATE_NR, 8)
    stream.extend(symbols)
    expected = model.correlate(stream.quantized, 64, 16, 16383, capture=True, context=4)
    assert [(s, t) for s, t, _ in events] == [(1, 3)] * 4
    assert [r for _, _, r in events] == expected
    assert block.read(model.stream_address(1, model.SAMPLE_COUNT)) == (0, stream.count)
    assert block.read(model.stream_address(2, model.SAMPLE_COUNT)) == (0, 0)


def test_slice_restarts_on_enable_and_lag():
    symbols = model.ofdm_symbols(128, 32, 8, 15, 1500) + [(0, 0)] * 40
    words = model.converter_words([symbols])
    block = model.Slice()
    block.write(model.stream_address(0, model.SHIFT), 8)
    block.write(model.context_address(0, 0, model.LAG), 64)
    block.write(model.context_address(0, 0, model.WINDOW), 16)
    block.write(model.context_address(0, 0, model.THRESHOLD), 16383)
    block.write(model.context_address(0, 0, model.CONTROL), 1)
    block.write(model.ADDRESS_TILE_ENABLE, 1)
    block.write(model.ADDRESS_STREAM_ENABLE, 1)

    events = []
    for number, word in enumerate(words):
        if number == 500:
            block.write(model.ADDRESS_TILE_ENABLE, 0)
            block.write(model.ADDRESS_TILE_ENABLE, 1)
            enable_restart = block.streams[0].count
        if number == 1000:
            block.write(model.context_address(0, 0, model.LAG), 64)
            lag_restart = block.streams[0].count
        events += [report.first_index for _, _, report in block.converter_word(word)]

    expected = []
    quantized = block.streams[0].quantized
    for begin, end in ((0, enable_restart), (enable_restart, lag_restart), (lag_restart, len(quantized))):
        context = model.Context(64, 16, 16383)
        for index in range(begin, end):
            report = context.update(index, *quantized[index], quantized)
            if report is not None:
                expected.append(report.first_index)
    assert events == expected
    assert not [index for index in events if enable_restart <= index < enable_restart + 80]
    assert len(events) < 8


# TEST SIGNALS

def test_signals_are_deterministic():
    assert model.ofdm_symbols(64, 16, 2, 3, 800) == model.ofdm_symbols(64, 16, 2, 3, 800)
    assert model.ofdm_symbols(64, 16, 2, 3, 800) != model.ofdm_symbols(64, 16, 2, 4, 800)
    symbol = model.ofdm_symbols(64, 16, 1, 3, 800)
    assert symbol[:16] == symbol[64:]
    level = np.array(model.ofdm_symbols(256, 0, 20, 5, 1000), dtype=float)
    assert abs(np.sqrt(np.mean(level ** 2)) - 1000) < 30
    level = np.array(model.noise(20000, 5, 1000), dtype=float)
    assert abs(np.sqrt(np.mean(level ** 2)) - 1000) < 30


# THROUGHPUT

def test_full_load_queue_bound():
    cycles = 40_000
    results = throughput.simulate(throughput.NR_CONTEXTS, 16, cycles, model.RATE_NR, 3, cycles // 10)
    assert sum(r["tile"].drops for r in results) == 0
    assert sum(r["tile"].stalls for r in results) == 0
    assert max(r["tile"].max_queue for r in results) <= 16
    rate = sum(r["updates"] for r in results) / (cycles - cycles // 10)
    assert abs(rate - 4 * 8 * 122.88 / 1125) < 0.005
    assert max(max(r["batch_reads"]) for r in results) <= 48
    assert {v for r in results for v in r["first"]} == {8}
    assert {v for r in results for v in r["last"]} == {15}

    # ten contexts exceed the samples' spacing and must drop
    results = throughput.simulate(throughput.NR_CONTEXTS + throughput.NR_CONTEXTS[:2], 16, cycles,
                                  model.RATE_NR, 3, cycles // 10)
    assert sum(r["tile"].drops for r in results) > 0
    assert max(r["tile"].max_queue for r in results) == 16


def main():
    tests = [(name, function) for name, function in globals().items() if name.startswith("test_")]
    failed = 0
    began = time.time()
    for name, function in tests:
        try:
            function()
            print("PASS %s" % name)
        except Exception as error:
            failed += 1
            print("FAIL %s: %s: %s" % (name, type(error).__name__, error))
    print("%d of %d tests passed in %.1f s" % (len(tests) - failed, len(tests), time.time() - began))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
