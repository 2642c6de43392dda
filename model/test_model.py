# Adwa-ACQ reference model self-tests

import cmath
import math

import numpy
import pytest

from model import adwa_model as model
from model import make_cases

TABLE = model.twiddle_table()


def tone(frequency_bin, amplitude, phase=0.0):
    points = []
    for n in range(model.FFT_SIZE):
        value = amplitude * cmath.exp(1j * (2 * math.pi * frequency_bin * n / model.FFT_SIZE + phase))
        points.append((round(value.real), round(value.imag)))
    return points


def as_complex(points, exponent=0):
    return numpy.array([complex(real, imaginary) for real, imaginary in points]) * 2.0 ** exponent


def natural_order(points):
    return [points[model.bit_reverse(position)] for position in range(model.FFT_SIZE)]


def capture_from_samples(samples):
    beats = [model.pack_replay_beat(samples[8 * beat:8 * beat + 8]) for beat in range(model.REPLAY_BEATS)]
    return lambda channel, epoch: beats


def code_samples(satellite):
    samples = make_cases.sample_code(make_cases.satellite_code(satellite))
    return [1 - 2 * bit for bit in samples]


# Arithmetic

def test_round_shift_ties_to_even():
    print("checking RNE division")
    assert [model.round_shift(value, 1) for value in (3, 5, -3, -5, 7, -7)] == [2, 2, -2, -2, 4, -4]
    assert model.round_shift(0x180, 8) == 2
    assert model.round_shift(0x280, 8) == 2
    assert model.round_shift(0x281, 8) == 3
    assert model.round_shift(-0x180, 8) == -2
    assert model.round_shift(5, 0) == 5
    assert model.round_shift(5, -2) == 20


def test_frequency_word():
    print("checking frequency words")
    assert model.frequency_word(500) == 1 << 20
    assert model.frequency_word(-500) == (1 << 32) - (1 << 20)
    assert model.frequency_word(0) == 0


# Tables

def test_twiddle_expansion_matches_cosine():
    print("checking the twiddle expansion for k = 0 to 1,023")
    assert model.expand_twiddle(TABLE, 0)[0] == "bypass"
    assert model.expand_twiddle(TABLE, 512)[0] == "swap"
    for k in range(1, 1024):
        if k == 512:
            continue
        mode, cosine, sine = model.expand_twiddle(TABLE, k)
        angle = 2 * math.pi * k / model.FFT_SIZE
        assert mode == "multiply"
        assert abs(cosine - 32768 * math.cos(angle)) <= 1, k
        assert abs(sine - 32768 * math.sin(angle)) <= 1, k
        assert -32768 <= cosine <= 32767 and -32768 <= sine <= 32767


def test_twiddle_table_edges():
    print("checking the twiddle octant edges")
    assert model.twiddle_fields(TABLE[0]) == (32767, 101)
    assert model.twiddle_fields(TABLE[255]) == (23170, 23170)
    assert TABLE[255] == 0x5A825A82


def test_carrier_table():
    print("checking the carrier table")
    table = model.carrier_table()
    assert table[0] == (127, 0)
    assert table[8] == (90, 90)
    assert table[16] == (0, 127)
    assert table[32] == (-127, 0)
    assert table[48] == (0, -127)


# Transforms

def test_forward_transform_matches_dft():
    print("comparing the forward transform with a floating-point DFT")
    generator = numpy.random.default_rng(7)
    points = [(int(real), int(imaginary)) for real, imaginary in generator.integers(-3000, 3000, (model.FFT_SIZE, 2))]
    output, exponent = model.forward_transform(points, TABLE)
    reference = numpy.fft.fft(as_complex(points))
    error = numpy.abs(as_complex(natural_order(output), exponent) - reference)
    assert error.max() < 1e-3 * numpy.abs(reference).max()


def test_inverse_transform_matches_idft():
    print("comparing the inverse transform with a floating-point inverse DFT")
    generator = numpy.random.default_rng(8)
    points = [(int(real), int(imaginary)) for real, imaginary in generator.integers(-3000, 3000, (model.FFT_SIZE, 2))]
    output, exponent = model.inverse_transform(points, TABLE)
    reference = numpy.fft.ifft(as_complex(natural_order(points))) * model.FFT_SIZE
    error = numpy.abs(as_complex(output, exponent) - reference)
    assert error.max() < 1e-3 * numpy.abs(reference).max()


def test_round_trip_recovers_low_level_tone():
    print("running a tone through the forward and inverse transforms")
    points = tone(93, 1000, 0.3)
    spectrum, forward_exponent = model.forward_transform(points, TABLE)
    output, inverse_exponent = model.inverse_transform(spectrum, TABLE)
    scale = 2.0 ** (forward_exponent + inverse_exponent) / model.FFT_SIZE
    error = numpy.abs(as_complex(output) * scale - as_complex(points))
    assert error.max() < 3.0


def test_single_tone_lands_in_bit_reversed_position():
    print("checking the bit-reversed output order")
    for frequency_bin in (1, 37, 1024, 2047):
        output, _ = model.forward_transform(tone(frequency_bin, 2000), TABLE)
        magnitudes = [real * real + imaginary * imaginary for real, imaginary in output]
        assert magnitudes.index(max(magnitudes)) == model.bit_reverse(frequency_bin)


def test_pass_records_match_transform():
    print("checking the pass-by-pass records")
    points = tone(5, 8000)
    records = model.forward_transform_passes(points, TABLE)
    output, exponent = model.forward_transform(points, TABLE)
    assert len(records) == 11
    assert records[-1].data == output
    assert sum(record.halve for record in records) == exponent
    assert not records[0].halve
    inverse_records = model.inverse_transform_passes(output, TABLE)
    assert inverse_records[-1].data == model.inverse_transform(output, TABLE)[0]


def test_halving_follows_previous_pass():
    print("checking the block floating-point rule")
    points = [(16384, -16384)] * model.FFT_SIZE
    assert not model.over_half_scale(points)
    records = model.forward_transform_passes(points, TABLE)
    assert not records[0].halve
    assert records[1].halve
    assert records[0].data[0] == (32767, -32768)
    points[3] = (16385, 0)
    assert model.forward_transform_passes(points, TABLE)[0].halve


# Saturation

def test_butterfly_saturation():
    print("checking saturating butterflies")
    twiddles = model.expanded_twiddles(TABLE)
    upper, lower = model.forward_butterfly((16384, 16384), (-16384, -16384), twiddles[256])
    assert upper == (0, 0)
    assert lower == (32767, 0)
    upper, lower = model.forward_butterfly((-16384, 100), (16384, 0), twiddles[512])
    assert lower == (100, 32767)
    upper, lower = model.forward_butterfly((30000, -30000), (30000, -30000), twiddles[0])
    assert upper == (32767, -32768)
    upper, lower = model.inverse_butterfly((0, 0), (0, -32768), twiddles[512])
    assert upper == (32767, 0)
    assert lower == (-32768, 0)


def test_full_scale_input_saturates():
    print("running full-scale inputs")
    points = model.wipe_off([model.pack_replay_beat([(-8, -8)] * 8)] * model.REPLAY_BEATS, 0)
    output, exponent = model.forward_transform(points, TABLE)
    assert exponent == 9
    assert output[0] == (-32512, -32512)
    assert max(abs(value) for point in output[1:] for value in point) == 0
    pattern = [(0, 0)] * model.FFT_SIZE
    for position, sample in ((128, (7, 7)), (1152, (7, 7)), (640, (-8, -8)), (1664, (-8, -8))):
        pattern[position] = sample
    beats = [model.pack_replay_beat(pattern[8 * beat:8 * beat + 8]) for beat in range(model.REPLAY_BEATS)]
    loaded = model.wipe_off(beats, 0)
    assert (2, 256) in model.transform_saturations(loaded, table=TABLE)
    records = model.forward_transform_passes(loaded, TABLE)
    assert records[1].data[640] == (32767, 0)


def test_power_and_noncoherent_saturation():
    print("checking power scaling and the noncoherent add")
    assert model.power_value((3, 4), 0, 0) == 25
    assert model.power_value((3, 4), 2, 2) == 100
    assert model.power_value((3, 4), 0, 1) == 12
    assert model.power_value((3, 4), 0, 3) == 3
    assert model.power_value((300, 400), 3, 0) == 65535
    assert model.power_value((-32768, -32768), 0, 63) == 0
    assert model.noncoherent_accumulate([65000, 1], [600, 2]) == [65535, 3]


def test_coherent_sum_aligns_exponents():
    print("checking the 2 ms alignment")
    total, exponent = model.coherent_sum([(100, -3)], 4, [(7, 8)], 6)
    assert total == [(16, 4)]
    assert exponent == 7
    total, exponent = model.coherent_sum([(7, 8)], 6, [(100, -3)], 4)
    assert total == [(16, 4)]
    assert exponent == 7


def test_replica_quantization():
    print("checking the replica quantization")
    assert model.quantize_replica([(32767, -32768), (384, -384), (640, 0)]) == [(127, -127), (2, -2), (2, 0)]


# Correlation

def test_correlation_peaks_at_delay():
    print("correlating a delayed replica")
    code = code_samples(5)
    for delay in (0, 1, 777, 2047):
        samples = [(7 * code[(n - delay) % model.FFT_SIZE], 0) for n in range(model.FFT_SIZE)]
        settings = model.SlotSettings(enable=1, satellite=5, power_shift=44, threshold=100)
        result = model.compute_bin(capture_from_samples(samples), make_cases.replica_beats(5), settings, 0, 0, TABLE)
        assert result.peaks[0][0] == delay
        assert result.peaks[0][1] < 65535
        assert result.detection


def noiseless_capture(satellite, doppler_hz, code_phase, amplitude):
    code = code_samples(satellite)
    epochs = []
    for epoch in range(2):
        samples = []
        for n in range(model.FFT_SIZE):
            time = (epoch * model.FFT_SIZE + n) / model.SAMPLE_RATE_HZ
            value = amplitude * code[(n - code_phase) % model.FFT_SIZE] * cmath.exp(2j * math.pi * doppler_hz * time)
            samples.append((round(value.real), round(value.imag)))
        epochs.append([model.pack_replay_beat(samples[8 * beat:8 * beat + 8]) for beat in range(model.REPLAY_BEATS)])
    return lambda channel, epoch: epochs[epoch]


def true_peak(record):
    return max(abs(complex(*point)) for point in record.output) * 2.0 ** record.exponent


def test_doppler_bin_and_code_phase():
    print("searching a Doppler-shifted satellite")
    capture = noiseless_capture(9, 2500, 1300, 5)
    settings = model.SlotSettings(enable=1, satellite=9, power_shift=36, threshold=1000,
                                  doppler_start=model.frequency_word(1500), doppler_step=model.frequency_word(500),
                                  doppler_count=4)
    sums = []
    for doppler_index in range(4):
        result = model.compute_bin(capture, make_cases.replica_beats(9), settings, 3, doppler_index, TABLE)
        sums.append(result.peaks[0][1])
        if doppler_index == 2:
            assert result.peaks[0][0] == 1300
    assert sums.index(max(sums)) == 2


def test_two_millisecond_sum_doubles_at_500_hz():
    print("integrating 2 ms at a 500 Hz Doppler")
    capture = noiseless_capture(14, 500, 600, 4)
    replica, _ = model.replica_spectrum(make_cases.replica_beats(14), TABLE)
    frequency = model.frequency_word(500)
    one = model.compute_interval(capture, replica, 0, [0], frequency, 0, TABLE)
    two = model.compute_interval(capture, replica, 0, [0, 1], frequency, 0, TABLE)
    ratio = true_peak(two) / true_peak(one)
    assert 1.9 < ratio < 2.1

    # restart the NCO in the second millisecond to show the cancellation it avoids
    products = []
    exponents = []
    for epoch in (0, 1):
        spectrum, exponent = model.forward_transform(model.wipe_off(capture(0, epoch), frequency, 0), TABLE)
        products.append(model.conjugate_product(spectrum, replica))
        exponents.append(exponent)
    coherent, forward_exponent = model.coherent_sum(products[0], exponents[0], products[1], exponents[1])
    output, inverse_exponent = model.inverse_transform(coherent, TABLE)
    cancelled = max(abs(complex(*point)) for point in output) * 2.0 ** (forward_exponent + inverse_exponent)
    assert cancelled < 0.2 * true_peak(one)


# Peak scan and result words

def test_peak_scan_ranking_and_window():
    print("checking the peak scan")
    sums = [0] * model.FFT_SIZE
    sums[10] = 500
    sums[5] = 500
    sums[2047] = 900
    sums[3] = 300
    sums[1000] = 5000
    peaks, detection = model.peak_scan(sums, 0, 2048, 4999)
    assert peaks == [(1000, 5000), (2047, 900), (5, 500), (10, 500)]
    assert detection
    assert not model.peak_scan(sums, 0, 2048, 5000)[1]
    peaks, detection = model.peak_scan(sums, 2046, 3, 0)
    assert peaks == [(2047, 900), (0, 0), (2046, 0), (0, 0)]
    peaks, _ = model.peak_scan(sums, 2000, 100, 0)
    assert peaks == [(2047, 900), (5, 500), (10, 500), (3, 300)]


def test_result_words_layout():
    print("checking the result word layout")
    peaks = [(2047, 65535), (1, 2), (1024, 3), (0, 0)]
    words = model.result_words(31, 0xC5, 1023, 0xFFFF, True, peaks)
    assert words[0] == (0b01 << 62) | (1 << 61) | (31 << 56) | (0xC5 << 48) | (1023 << 38) | (0xFFFF << 22)
    assert words[1] == (0b10 << 62) | (2047 << 48) | (65535 << 32) | (1 << 16) | 2
    assert words[2] == (0b11 << 62) | (1024 << 48) | (3 << 32)
    decoded = model.decode_result_words(words)
    assert decoded["peaks"] == peaks
    assert decoded["slot"] == 31 and decoded["detection"] and decoded["epoch"] == 0xFFFF


def test_storage_words():
    print("checking the storage word layouts")
    word = model.pack_working_word((-1, 2), (3, -32768))
    assert word == 0x8000_0003_0002_FFFF
    assert model.unpack_working_word(word) == [(-1, 2), (3, -32768)]
    assert model.pack_replica_word([(1, -1), (-127, 127), (0, 0), (2, 3)]) == 0x0302_0000_7F81_FF01
    sums = list(range(model.FFT_SIZE))
    assert model.noncoherent_word(sums, 5) == (10 | (11 << 16) | (1034 << 32) | (1035 << 48))
    assert model.working_location(3) == (0, 3)
    assert model.working_location(513) == (0, 1)
    assert model.working_location(7) == (1, 7)


def test_replay_beat_layout():
    print("checking the replay beat layout")
    samples = [(-8, 7), (1, -1), (0, 0), (3, 4), (-1, -2), (5, 6), (7, -8), (2, 2)]
    word = model.pack_replay_beat(samples)
    assert word & 0xFF == 0x78
    assert model.unpack_replay_beat(word) == samples


def test_slot_registers_round_trip():
    print("checking the slot register fields")
    settings = model.SlotSettings(enable=1, priority=15, coherent_milliseconds=2, noncoherent_count=16,
                                  power_shift=63, channel=15, satellite=0xC5, uncertainty=200, window_start=2047,
                                  window_length=2048, doppler_start=0xFFFF0000, doppler_step=12345,
                                  doppler_count=1024, threshold=65535, epoch=65535)
    registers = settings.registers()
    assert registers[0] == 0x0F3F_F1F1
    assert registers[2] == 0x07FF_07FF
    assert model.SlotSettings.from_registers(registers) == settings
    assert settings.interval_epochs(3) == [5, 6]


# Scheduler

def scheduler_slots(entries):
    slots = [model.SlotSettings() for _ in range(32)]
    for index, (priority, uncertainty, satellite, bins) in entries.items():
        slots[index] = model.SlotSettings(enable=1, priority=priority, uncertainty=uncertainty, satellite=satellite,
                                          doppler_count=bins)
    return slots


def test_pick_order():
    print("checking the pick order")
    slots = scheduler_slots({4: (5, 9, 1, 1), 2: (5, 9, 2, 1), 7: (5, 3, 3, 1), 9: (4, 0, 4, 1)})
    states = ["ready" if settings.enable else "idle" for settings in slots]
    assert model.pick_slot(slots, states) == 7
    assert model.pick_slot(slots, states, active_satellite=3) == 2
    states[2] = "done"
    assert model.pick_slot(slots, states, active_satellite=3) == 4


def test_same_satellite_slot_after_normal_end():
    print("checking a same-satellite slot after a normal end")
    slots = scheduler_slots({0: (10, 0, 5, 2), 1: (8, 0, 5, 1), 2: (5, 0, 6, 1)})
    outcome = model.run_schedule(slots, lambda slot, k: False)
    takes = [event[1] for event in outcome.events if event[0] == "take"]
    assert takes == [0, 1, 2]


def test_detection_aborts_and_retires():
    print("checking detection, abort and retirement")
    slots = scheduler_slots({0: (10, 0, 5, 4), 1: (8, 0, 5, 2), 2: (5, 0, 6, 1)})
    outcome = model.run_schedule(slots, lambda slot, k: (slot, k) == (0, 1))
    assert ("abort", 0, 2) in outcome.events
    assert outcome.reported == [(0, 0, False), (0, 1, True), (2, 0, False)]
    assert outcome.states[:3] == ["detected", "retired", "done"]


def test_detection_while_other_satellite_runs():
    print("checking a detection scanned during another satellite's slot")
    slots = scheduler_slots({0: (10, 0, 5, 1), 1: (8, 0, 6, 1), 2: (5, 0, 5, 1)})
    outcome = model.run_schedule(slots, lambda slot, k: slot == 0)
    assert outcome.reported == [(0, 0, True), (1, 0, False)]
    assert outcome.states[:3] == ["detected", "done", "retired"]
    assert not any(event[0] == "abort" for event in outcome.events)


def test_detection_retires_slot_taken_after_normal_end():
    print("checking a detection of the satellite of the next slot")
    slots = scheduler_slots({0: (10, 0, 5, 1), 1: (8, 0, 5, 2), 2: (5, 0, 6, 1)})
    outcome = model.run_schedule(slots, lambda slot, k: slot == 0)
    assert outcome.events[:6] == [("take", 0), ("end", 0), ("take", 1), ("result", 0, 0, True), ("detected", 0),
                                  ("retired", 1)]
    assert ("abort", 1, 0) in outcome.events
    assert outcome.reported == [(0, 0, True), (2, 0, False)]


# Codes

def test_gps_codes_first_chips():
    print("checking the first ten chips of PRN 1 to 32")
    first_chips = (0o1440, 0o1620, 0o1710, 0o1744, 0o1133, 0o1455, 0o1131, 0o1454, 0o1626, 0o1504, 0o1642,
                   0o1750, 0o1764, 0o1772, 0o1775, 0o1776, 0o1156, 0o1467, 0o1633, 0o1715, 0o1746, 0o1763,
                   0o1063, 0o1706, 0o1743, 0o1761, 0o1770, 0o1774, 0o1127, 0o1453, 0o1625, 0o1712)
    for prn, expected in enumerate(first_chips, 1):
        chips = make_cases.gps_code(prn)
        assert int("".join(str(chip) for chip in chips[:10]), 2) == expected, prn
        assert sum(chips) == 512


def test_glonass_code_is_maximal_length():
    print("checking the GLONASS ranging code")
    chips = make_cases.glonass_code()
    assert len(chips) == 511 and sum(chips) == 256
    signs = numpy.array([1 - 2 * chip for chip in chips])
    correlations = [int(numpy.dot(signs, numpy.roll(signs, shift))) for shift in range(1, 511)]
    assert set(correlations) == {-1}


if __name__ == "__main__":
    raise SystemExit(pytest.main([__file__, "-q"]))
