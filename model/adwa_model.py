# Adwa-ACQ reference model

import math
from dataclasses import dataclass, field
from functools import lru_cache

FFT_SIZE = 2048
PASS_COUNT = 11
HALF_SCALE = 1 << 14
REPLAY_BEATS = 256
REPLICA_BEATS = 64
MASK32 = (1 << 32) - 1
SAMPLE_RATE_HZ = 2_048_000

STATE_NAMES = ("idle", "ready", "active", "done", "detected", "retired")


# Arithmetic helpers

def round_shift(value, shift):
    """RNE(value / 2**shift), ties to even."""
    if shift <= 0:
        return value << -shift
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def saturate16(value):
    return -32768 if value < -32768 else 32767 if value > 32767 else value


def clamp(value, low, high):
    return low if value < low else high if value > high else value


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def bit_reverse(value, bits=PASS_COUNT):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


def frequency_word(hertz):
    """Carrier frequency word of an integer Doppler in hertz, rounded half up."""
    return ((hertz * (1 << 33) + SAMPLE_RATE_HZ) // (2 * SAMPLE_RATE_HZ)) & MASK32


# Twiddle table and expansion

def twiddle_entry(j):
    angle = 2 * math.pi * (j + 1) / FFT_SIZE
    cosine = min(32767, math.floor(32768 * math.cos(angle) + 0.5))
    sine = math.floor(32768 * math.sin(angle) + 0.5)
    return cosine, sine


def twiddle_table():
    table = []
    for j in range(256):
        cosine, sine = twiddle_entry(j)
        table.append(((cosine & 0xFFFF) << 16) | (sine & 0xFFFF))
    return table


def twiddle_fields(word):
    return to_signed(word >> 16, 16), to_signed(word, 16)


def expand_twiddle(table, k):
    """Return (mode, c, s) for index k; mode is "bypass", "swap" or "multiply".

    c and s are 0 for the two special modes.
    """
    if k == 0:
        return "bypass", 0, 0
    if k == 512:
        return "swap", 0, 0
    if k <= 256:
        cosine, sine = twiddle_fields(table[k - 1])
        return "multiply", cosine, sine
    if k < 512:
        cosine, sine = twiddle_fields(table[511 - k])
        return "multiply", sine, cosine
    _, cosine, sine = expand_twiddle(table, k - 512)
    return "multiply", -sine, cosine


@lru_cache(maxsize=8)
def _expanded(table):
    return tuple(expand_twiddle(table, k) for k in range(FFT_SIZE // 2))


def expanded_twiddles(table=None):
    return _expanded(tuple(twiddle_table() if table is None else table))


# Complex multiply and rotations

def complex_multiply(a, b, wr, wi):
    return round_shift(a * wr - b * wi, 15), round_shift(a * wi + b * wr, 15)


def forward_rotate(point, twiddle):
    """d * W^k with (wr, wi) = (c, -s); the result is not saturated."""
    mode, cosine, sine = twiddle
    a, b = point
    if mode == "bypass":
        return a, b
    if mode == "swap":
        return b, -a
    return complex_multiply(a, b, cosine, -sine)


def inverse_rotate(point, twiddle):
    """y * conj(W^k) with (wr, wi) = (c, s); the result is not saturated."""
    mode, cosine, sine = twiddle
    a, b = point
    if mode == "bypass":
        return a, b
    if mode == "swap":
        return -b, a
    return complex_multiply(a, b, cosine, sine)


# Butterflies

def halve_point(point):
    return round_shift(point[0], 1), round_shift(point[1], 1)


def forward_butterfly(x, y, twiddle):
    upper = (saturate16(x[0] + y[0]), saturate16(x[1] + y[1]))
    rotated = forward_rotate((x[0] - y[0], x[1] - y[1]), twiddle)
    lower = (saturate16(rotated[0]), saturate16(rotated[1]))
    return upper, lower


def inverse_butterfly(x, y, twiddle):
    t = inverse_rotate(y, twiddle)
    upper = (saturate16(x[0] + t[0]), saturate16(x[1] + t[1]))
    lower = (saturate16(x[0] - t[0]), saturate16(x[1] - t[1]))
    return upper, lower


def forward_butterfly_pairs(pass_number):
    """Yield (upper position, lower position, k) of forward pass p in issue order."""
    span = 1 << (PASS_COUNT - pass_number)
    stride = 1 << (pass_number - 1)
    for group in range(0, FFT_SIZE, 2 * span):
        for j in range(span):
            yield group + j, group + j + span, j * stride


def inverse_butterfly_pairs(pass_number):
    """Yield (upper position, lower position, k) of inverse pass q in issue order."""
    span = 1 << (pass_number - 1)
    stride = 1 << (PASS_COUNT - pass_number)
    for group in range(0, FFT_SIZE, 2 * span):
        for j in range(span):
            yield group + j, group + j + span, j * stride


# Passes and transforms

def over_half_scale(data):
    for real, imaginary in data:
        if real > HALF_SCALE or real < -HALF_SCALE or imaginary > HALF_SCALE or imaginary < -HALF_SCALE:
            return True
    return False


def forward_pass(data, pass_number, halve, table=None):
    twiddles = expanded_twiddles(table)
    result = list(data)
    for upper, lower, k in forward_butterfly_pairs(pass_number):
        x = data[upper]
        y = data[lower]
        if halve:
            x = halve_point(x)
            y = halve_point(y)
        result[upper], result[lower] = forward_butterfly(x, y, twiddles[k])
    return result


def inverse_pass(data, pass_number, halve, table=None):
    twiddles = expanded_twiddles(table)
    result = list(data)
    for upper, lower, k in inverse_butterfly_pairs(pass_number):
        x = data[upper]
        y = data[lower]
        if halve:
            x = halve_point(x)
            y = halve_point(y)
        result[upper], result[lower] = inverse_butterfly(x, y, twiddles[k])
    return result


@dataclass
class PassRecord:
    pass_number: int
    halve: bool
    data: list


def forward_transform_passes(data, table=None):
    """Forward transform pass by pass; data is the load, in storage order."""
    records = []
    halve = over_half_scale(data)
    for pass_number in range(1, PASS_COUNT + 1):
        data = forward_pass(data, pass_number, halve, table)
        records.append(PassRecord(pass_number, halve, data))
        halve = over_half_scale(data)
    return records


def inverse_transform_passes(data, table=None):
    """Inverse transform pass by pass; data is the product or coherent sum."""
    records = []
    halve = over_half_scale(data)
    for pass_number in range(1, PASS_COUNT + 1):
        data = inverse_pass(data, pass_number, halve, table)
        records.append(PassRecord(pass_number, halve, data))
        halve = over_half_scale(data)
    return records


def forward_transform(data, table=None):
    """Return (output in bit-reversed storage order, block exponent)."""
    records = forward_transform_passes(data, table)
    return records[-1].data, sum(record.halve for record in records)


def inverse_transform(data, table=None):
    """Return (output in natural order, block exponent)."""
    records = inverse_transform_passes(data, table)
    return records[-1].data, sum(record.halve for record in records)


def pass_saturations(data, pass_number, halve, inverse=False, table=None):
    """List the k of every butterfly of a pass in which a sat16 clips."""
    twiddles = expanded_twiddles(table)
    pairs = inverse_butterfly_pairs if inverse else forward_butterfly_pairs
    clipped = []
    for upper, lower, k in pairs(pass_number):
        x = data[upper]
        y = data[lower]
        if halve:
            x = halve_point(x)
            y = halve_point(y)
        if inverse:
            t = inverse_rotate(y, twiddles[k])
            raw = (x[0] + t[0], x[1] + t[1], x[0] - t[0], x[1] - t[1])
        else:
            rotated = forward_rotate((x[0] - y[0], x[1] - y[1]), twiddles[k])
            raw = (x[0] + y[0], x[1] + y[1], rotated[0], rotated[1])
        if any(saturate16(value) != value for value in raw):
            clipped.append(k)
    return clipped


def transform_saturations(data, inverse=False, table=None):
    """Return [(pass, k)] of every clipping butterfly of a whole transform."""
    events = []
    halve = over_half_scale(data)
    for pass_number in range(1, PASS_COUNT + 1):
        events += [(pass_number, k) for k in pass_saturations(data, pass_number, halve, inverse, table)]
        if inverse:
            data = inverse_pass(data, pass_number, halve, table)
        else:
            data = forward_pass(data, pass_number, halve, table)
        halve = over_half_scale(data)
    return events


# Carrier wipe-off

@lru_cache(maxsize=1)
def carrier_table():
    table = []
    for i in range(64):
        angle = 2 * math.pi * i / 64
        table.append((math.floor(127 * math.cos(angle) + 0.5), math.floor(127 * math.sin(angle) + 0.5)))
    return tuple(table)


def unpack_replay_beat(word):
    """Return the eight (I, Q) samples of a replay beat."""
    samples = []
    for j in range(8):
        samples.append((to_signed(word >> (8 * j), 4), to_signed(word >> (8 * j + 4), 4)))
    return samples


def pack_replay_beat(samples):
    word = 0
    for j, (in_phase, quadrature) in enumerate(samples):
        word |= ((in_phase & 15) | ((quadrature & 15) << 4)) << (8 * j)
    return word


def carrier_index(sample, frequency):
    return ((sample * frequency) & MASK32) >> 26


def wipe_off(beats, frequency, first_sample=0):
    """Load 256 replay beats into 2,048 points; first_sample is 2,048 for a second millisecond."""
    table = carrier_table()
    points = []
    sample = first_sample
    for word in beats:
        for in_phase, quadrature in unpack_replay_beat(word):
            cosine, sine = table[carrier_index(sample, frequency)]
            points.append((8 * (in_phase * cosine + quadrature * sine), 8 * (quadrature * cosine - in_phase * sine)))
            sample += 1
    return points


# Replica spectrum

def load_replica(beats):
    points = []
    for word in beats:
        for i in range(32):
            points.append((-16384 if (word >> i) & 1 else 16384, 0))
    return points


def quantize_replica(spectrum):
    return [(clamp(round_shift(real, 8), -127, 127), clamp(round_shift(imaginary, 8), -127, 127))
            for real, imaginary in spectrum]


@lru_cache(maxsize=64)
def _replica_spectrum(beats, table):
    spectrum, exponent = forward_transform(load_replica(beats), table)
    return tuple(quantize_replica(spectrum)), exponent


def replica_spectrum(beats, table=None):
    """Return (REP contents per storage position, replica exponent, which is not kept)."""
    spectrum, exponent = _replica_spectrum(tuple(beats), tuple(twiddle_table() if table is None else table))
    return list(spectrum), exponent


# Conjugate product and coherent sum

def conjugate_product(spectrum, replica):
    products = []
    for (xr, xi), (rr, ri) in zip(spectrum, replica):
        products.append((saturate16(round_shift(xr * rr + xi * ri, 7)), saturate16(round_shift(xi * rr - xr * ri, 7))))
    return products


def coherent_sum(first, first_exponent, second, second_exponent):
    """Align two products by exponent and halve their sum; return (sum, exponent)."""
    first_shift = max(0, second_exponent - first_exponent)
    second_shift = max(0, first_exponent - second_exponent)
    total = []
    for (ar, ai), (br, bi) in zip(first, second):
        total.append((round_shift(round_shift(ar, first_shift) + round_shift(br, second_shift), 1),
                      round_shift(round_shift(ai, first_shift) + round_shift(bi, second_shift), 1)))
    return total, max(first_exponent, second_exponent) + 1


# Power and noncoherent sums

def power_value(point, exponent, power_shift):
    power = point[0] * point[0] + point[1] * point[1]
    shift = power_shift - 2 * exponent
    if shift >= 0:
        return min(65535, round_shift(power, shift))
    return min(65535, power << -shift)


def power_values(points, exponent, power_shift):
    return [power_value(point, exponent, power_shift) for point in points]


def noncoherent_add(old, value):
    return min(65535, old + value)


def noncoherent_accumulate(sums, values):
    if sums is None:
        return list(values)
    return [noncoherent_add(old, value) for old, value in zip(sums, values)]


# Peak scan

def window_phases(window_start, window_length):
    return [(window_start + i) % FFT_SIZE for i in range(window_length)]


def peak_scan(sums, window_start, window_length, threshold):
    """Return ([(phase, sum)] * 4, detection); window_length is L, not L - 1."""
    candidates = sorted(((sums[phase], phase) for phase in window_phases(window_start, window_length)),
                        key=lambda entry: (-entry[0], entry[1]))
    peaks = [(phase, value) for value, phase in candidates[:4]]
    peaks += [(0, 0)] * (4 - len(peaks))
    return peaks, peaks[0][1] > threshold


# Result words

def result_words(slot, satellite, doppler_index, epoch, detection, peaks):
    header = (1 << 62) | (int(detection) << 61) | ((slot & 31) << 56) | ((satellite & 255) << 48)
    header |= ((doppler_index & 1023) << 38) | ((epoch & 0xFFFF) << 22)
    words = [header]
    for tag, first, second in ((2, peaks[0], peaks[1]), (3, peaks[2], peaks[3])):
        words.append((tag << 62) | (first[0] << 48) | (first[1] << 32) | (second[0] << 16) | second[1])
    return words


def decode_result_words(words):
    header, first, second = words
    peaks = []
    for word in (first, second):
        peaks.append(((word >> 48) & 0x7FF, (word >> 32) & 0xFFFF))
        peaks.append(((word >> 16) & 0x7FF, word & 0xFFFF))
    return {
        "detection": bool((header >> 61) & 1),
        "slot": (header >> 56) & 31,
        "satellite": (header >> 48) & 255,
        "doppler_index": (header >> 38) & 1023,
        "epoch": (header >> 22) & 0xFFFF,
        "peaks": peaks,
    }


# Storage words

def pack_working_word(even_point, odd_point):
    word = 0
    for half, (real, imaginary) in enumerate((even_point, odd_point)):
        word |= ((real & 0xFFFF) | ((imaginary & 0xFFFF) << 16)) << (32 * half)
    return word


def unpack_working_word(word):
    return [(to_signed(word >> (32 * half), 16), to_signed(word >> (32 * half + 16), 16)) for half in range(2)]


def working_location(word_index):
    """Return (bank, address) of WS/CG word w, which holds positions 2w and 2w + 1."""
    return bin(word_index).count("1") & 1, word_index & 511


def pack_replica_word(points):
    word = 0
    for field_index, (real, imaginary) in enumerate(points):
        word |= ((real & 0xFF) | ((imaginary & 0xFF) << 8)) << (16 * field_index)
    return word


def noncoherent_word(sums, address):
    phases = (2 * address, 2 * address + 1, 2 * address + 1024, 2 * address + 1025)
    word = 0
    for field_index, phase in enumerate(phases):
        word |= sums[phase] << (16 * field_index)
    return word


# Slot settings

@dataclass
class SlotSettings:
    enable: int = 0
    priority: int = 0
    coherent_milliseconds: int = 1
    noncoherent_count: int = 1
    power_shift: int = 0
    channel: int = 0
    satellite: int = 0
    uncertainty: int = 0
    window_start: int = 0
    window_length: int = FFT_SIZE
    doppler_start: int = 0
    doppler_step: int = 0
    doppler_count: int = 1
    threshold: int = 0xFFFF
    epoch: int = 0

    @classmethod
    def from_registers(cls, registers):
        control, satellite, window, start, step, count, threshold, epoch = registers[:8]
        return cls(
            enable=control & 1,
            priority=(control >> 4) & 15,
            coherent_milliseconds=2 if (control >> 8) & 1 else 1,
            noncoherent_count=((control >> 12) & 15) + 1,
            power_shift=(control >> 16) & 63,
            channel=(control >> 24) & 15,
            satellite=satellite & 255,
            uncertainty=(satellite >> 8) & 255,
            window_start=window & 0x7FF,
            window_length=((window >> 16) & 0x7FF) + 1,
            doppler_start=start & MASK32,
            doppler_step=step & MASK32,
            doppler_count=(count & 1023) + 1,
            threshold=threshold & 0xFFFF,
            epoch=epoch & 0xFFFF,
        )

    def registers(self):
        control = (self.enable & 1) | ((self.priority & 15) << 4) | (int(self.coherent_milliseconds == 2) << 8)
        control |= ((self.noncoherent_count - 1) & 15) << 12
        control |= (self.power_shift & 63) << 16
        control |= (self.channel & 15) << 24
        return [
            control,
            (self.satellite & 255) | ((self.uncertainty & 255) << 8),
            (self.window_start & 0x7FF) | (((self.window_length - 1) & 0x7FF) << 16),
            self.doppler_start & MASK32,
            self.doppler_step & MASK32,
            (self.doppler_count - 1) & 1023,
            self.threshold & 0xFFFF,
            self.epoch & 0xFFFF,
        ]

    def bin_frequency(self, doppler_index):
        return (self.doppler_start + doppler_index * self.doppler_step) & MASK32

    def interval_epochs(self, interval):
        first = self.epoch + interval * self.coherent_milliseconds
        return [(first + millisecond) & 0xFFFF for millisecond in range(self.coherent_milliseconds)]


# One bin

@dataclass
class IntervalRecord:
    epochs: list
    forward_exponents: list
    forward_exponent: int
    inverse_exponent: int
    exponent: int
    output: list = field(repr=False)
    powers: list = field(repr=False)


@dataclass
class BinResult:
    slot: int
    doppler_index: int
    frequency: int
    words: list
    detection: bool
    peaks: list
    sums: list = field(repr=False)
    replica_exponent: int = 0
    intervals: list = field(default_factory=list)


def replay_beats(capture, channel, epoch):
    if callable(capture):
        return capture(channel, epoch)
    return capture[channel][epoch]


def compute_interval(capture, replica, channel, epochs, frequency, power_shift, table=None):
    """Run one coherent interval (one or two milliseconds) through to its power values."""
    products = []
    exponents = []
    for millisecond, epoch in enumerate(epochs):
        loaded = wipe_off(replay_beats(capture, channel, epoch), frequency, millisecond * FFT_SIZE)
        spectrum, exponent = forward_transform(loaded, table)
        products.append(conjugate_product(spectrum, replica))
        exponents.append(exponent)
    if len(epochs) == 1:
        coherent, forward_exponent = products[0], exponents[0]
    else:
        coherent, forward_exponent = coherent_sum(products[0], exponents[0], products[1], exponents[1])
    output, inverse_exponent = inverse_transform(coherent, table)
    exponent = forward_exponent + inverse_exponent
    return IntervalRecord(list(epochs), exponents, forward_exponent, inverse_exponent, exponent, output,
                          power_values(output, exponent, power_shift))


def compute_bin(capture, replica_beats, registers, slot, doppler_index, table=None):
    """Compute one bin of a slot from the capture data, its replica beats and its eight register values."""
    settings = registers if isinstance(registers, SlotSettings) else SlotSettings.from_registers(registers)
    replica, replica_exponent = replica_spectrum(replica_beats, table)
    frequency = settings.bin_frequency(doppler_index)
    sums = None
    intervals = []
    for interval in range(settings.noncoherent_count):
        record = compute_interval(capture, replica, settings.channel, settings.interval_epochs(interval),
                                  frequency, settings.power_shift, table)
        intervals.append(record)
        sums = noncoherent_accumulate(sums, record.powers)
    peaks, detection = peak_scan(sums, settings.window_start, settings.window_length, settings.threshold)
    words = result_words(slot, settings.satellite, doppler_index, settings.epoch, detection, peaks)
    return BinResult(slot, doppler_index, frequency, words, detection, peaks, sums, replica_exponent, intervals)


# Scheduler

def pick_slot(slots, states, active_satellite=None):
    """Pick among ready slots: highest priority, smallest uncertainty, lowest index."""
    best = None
    for index, settings in enumerate(slots):
        if states[index] != "ready":
            continue
        if active_satellite is not None and settings.satellite == active_satellite:
            continue
        key = (-settings.priority, settings.uncertainty, index)
        if best is None or key < best[0]:
            best = (key, index)
    return None if best is None else best[1]


def apply_detection(slots, states, slot, satellite):
    """Mark the detecting slot and retire every other ready or active slot of its satellite."""
    states[slot] = "detected"
    retired = []
    for index, settings in enumerate(slots):
        if index != slot and settings.satellite == satellite and states[index] in ("ready", "active"):
            states[index] = "retired"
            retired.append(index)
    return retired


@dataclass
class ScheduleOutcome:
    events: list
    reported: list
    states: list


def run_schedule(slots, decide):
    """Untimed schedule with result_ready high.

    slots holds one SlotSettings (or register list) per slot index; decide(slot, k)
    gives the detection of a bin. The scan of a bin overlaps the next bin in
    flight, which is the first bin of the next slot when the bin was its slot's
    last.
    """
    slots = [entry if isinstance(entry, SlotSettings) else SlotSettings.from_registers(entry) for entry in slots]
    states = ["ready" if settings.enable else "idle" for settings in slots]
    events = []
    reported = []
    waiting = None
    active = None
    doppler_index = 0

    def scan(bin_record):
        slot, index = bin_record
        satellite = slots[slot].satellite
        detection = bool(decide(slot, index))
        reported.append((slot, index, detection))
        events.append(("result", slot, index, detection))
        if detection:
            events.append(("detected", slot))
            for other in apply_detection(slots, states, slot, satellite):
                events.append(("retired", other))
        return detection, satellite

    while True:
        if active is None:
            choice = pick_slot(slots, states)
            if choice is None:
                if waiting is None:
                    events.append(("idle",))
                    break
                scan(waiting)
                waiting = None
                continue
            active = choice
            doppler_index = 0
            states[active] = "active"
            events.append(("take", active))

        if waiting is not None:
            detection, satellite = scan(waiting)
            waiting = None
            if detection and slots[active].satellite == satellite:
                events.append(("abort", active, doppler_index))
                active = None
                continue

        waiting = (active, doppler_index)
        if doppler_index == slots[active].doppler_count - 1:
            states[active] = "done"
            events.append(("end", active))
            active = None
        else:
            doppler_index += 1

    return ScheduleOutcome(events, reported, states)
