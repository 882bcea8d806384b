# ------------------------------------------------------------------
# tsync_model.py    bit-exact reference model of tsync
# ------------------------------------------------------------------

from dataclasses import dataclass, replace

import numpy

TIME_BITS = 48
OFFSET_BITS = 64
DRIFT_BITS = 32
TABLE_UNITS = 2048
ONE_POINT = 32767
SQRT_HALF = 23170


class ModelError(ValueError):
    pass


# -- Checks and rounding ---------------------------------------------

def _check_int(name, value, low, high):
    if not isinstance(value, int) or isinstance(value, bool):
        raise ModelError(f"{name} must be an integer, got {value!r}")
    if value < low or value > high:
        raise ModelError(f"{name} = {value} outside [{low}, {high}]")
    return value


def _check_signed(name, value, bits):
    return _check_int(name, value, -(1 << (bits - 1)), (1 << (bits - 1)) - 1)


def _check_points(n):
    _check_int("N", n, 4, 2048)
    if n & (n - 1):
        raise ModelError(f"N = {n} is not a power of two")
    return n.bit_length() - 1


def _check_samples(x):
    n = len(x)
    _check_points(n)
    for position, (real, imag) in enumerate(x):
        _check_signed(f"x[{position}].re", real, 16)
        _check_signed(f"x[{position}].im", imag, 16)
    return n


def _wrap_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def rhe(value, shift):
    _check_int("value", value, -(1 << 62), (1 << 62) - 1)
    _check_int("shift", shift, 0, 40)
    if shift == 0:
        return value
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def _rhe16(value, shift):
    return _check_signed("rounded result", rhe(value, shift), 16)


def bitrev(n, bits):
    _check_int("bits", bits, 0, 16)
    _check_int("n", n, 0, (1 << bits) - 1)
    result = 0
    for _ in range(bits):
        result = (result << 1) | (n & 1)
        n >>= 1
    return result


# -- Bank hash -------------------------------------------------------

def bank_column(bit):
    _check_int("bit", bit, 0, 15)
    if bit == 0:
        return 1
    return (2, 1, 3)[(bit - 1) % 3]


def bank(n):
    _check_int("n", n, 0, 2047)
    result = 0
    bit = 0
    while n:
        if n & 1:
            result ^= bank_column(bit)
        n >>= 1
        bit += 1
    return result


def bank_word(n):
    return bank(n), n >> 2


# -- Twiddles --------------------------------------------------------

def twiddle_table():
    angles = 2.0 * numpy.pi * numpy.arange(256) / TABLE_UNITS
    cosines = numpy.minimum(numpy.rint(32768.0 * numpy.cos(angles)), ONE_POINT)
    sines = numpy.minimum(numpy.rint(32768.0 * numpy.sin(angles)), ONE_POINT)
    table = [(0, 0)]
    for m in range(1, 256):
        table.append((int(cosines[m]), int(sines[m])))
    return table


def _check_table(table):
    if len(table) != 256:
        raise ModelError(f"twiddle table has {len(table)} entries, not 256")
    for m in range(1, 256):
        cosine, sine = table[m]
        _check_int(f"cos[{m}]", cosine, 0, ONE_POINT)
        _check_int(f"sin[{m}]", sine, 0, ONE_POINT)


def twiddle_word(entry):
    cosine, sine = entry
    _check_signed("cos", cosine, 16)
    _check_signed("sin", sine, 16)
    return ((sine & 0xFFFF) << 16) | (cosine & 0xFFFF)


def twiddle(m2048, table):
    _check_int("m", m2048, 0, 1023)
    if m2048 == 0:
        return 32768, 0, "one"
    if m2048 == 512:
        return 0, 32768, "minus_j"
    if m2048 < 256:
        cosine, sine = table[m2048]
        return cosine, sine, "multiply"
    if m2048 == 256:
        return SQRT_HALF, SQRT_HALF, "multiply"
    if m2048 < 512:
        cosine, sine = table[512 - m2048]
        return sine, cosine, "multiply"
    if m2048 < 768:
        cosine, sine = table[m2048 - 512]
        return -sine, cosine, "multiply"
    if m2048 == 768:
        return -SQRT_HALF, SQRT_HALF, "multiply"
    cosine, sine = table[1024 - m2048]
    return -cosine, sine, "multiply"


def rotate(sample, m2048, table):
    real, imag = sample
    _check_signed("rotated re", real, 17)
    _check_signed("rotated im", imag, 17)
    cosine, sine, kind = twiddle(m2048, table)
    if kind == "one":
        return real << 15, imag << 15
    if kind == "minus_j":
        return imag << 15, -real << 15
    return real * cosine + imag * sine, imag * cosine - real * sine


def _angle(i, h, n):
    return (i % h) * (n // (2 * h)) * (TABLE_UNITS // n)


def _block_shift(largest):
    if largest < (1 << 13):
        return 0
    if largest < (1 << 14):
        return 1
    return 2


def _largest(x, skip_zero=False):
    start = 1 if skip_zero else 0
    return max((max(abs(real), abs(imag)) for real, imag in x[start:]), default=0)


# -- Load ------------------------------------------------------------

# Counts enter at bit 5, so that sparse windows keep precision; 255 << 5
# stays below 2^13 and the first pass still scales by 1.
LOAD_SHIFT = 5


def load(local, remote):
    if len(local) != len(remote):
        raise ModelError("local and remote differ in length")
    _check_points(len(local))
    x = []
    for position, (count_local, count_remote) in enumerate(zip(local, remote)):
        _check_int(f"local[{position}]", count_local, 0, 255)
        _check_int(f"remote[{position}]", count_remote, 0, 255)
        x.append((count_local << LOAD_SHIFT, count_remote << LOAD_SHIFT))
    return x


def pack_words(local, remote):
    x = [(count_local >> LOAD_SHIFT, count_remote >> LOAD_SHIFT) for count_local, count_remote in load(local, remote)]
    words = []
    for word in range(len(x) // 4):
        value = 0
        for pair in range(4):
            count_local, count_remote = x[4 * word + pair]
            value |= (count_remote << 8 | count_local) << (16 * pair)
        words.append(value)
    return words


def unpack_words(words):
    local, remote = [], []
    for word, value in enumerate(words):
        _check_int(f"word[{word}]", value, 0, (1 << 64) - 1)
        for pair in range(4):
            local.append((value >> (16 * pair)) & 0xFF)
            remote.append((value >> (16 * pair + 8)) & 0xFF)
    return local, remote


# -- Forward transform (decimation in frequency) ----------------------

def forward(x, table, trace=None):
    n = _check_samples(x)
    _check_table(table)
    x = list(x)
    s_list, max_list = [], []
    largest = _largest(x)
    h = n // 2
    while h >= 1:
        s = _block_shift(largest)
        for i in range(n):
            if i & h:
                continue
            (ar, ai), (br, bi) = x[i], x[i + h]
            x[i] = (_rhe16(ar + br, s), _rhe16(ai + bi, s))
            product = rotate((ar - br, ai - bi), _angle(i, h, n), table)
            x[i + h] = (_rhe16(product[0], 15 + s), _rhe16(product[1], 15 + s))
        largest = _largest(x)
        s_list.append(s)
        max_list.append(largest)
        if trace is not None:
            trace.append(list(x))
        h //= 2
    return x, s_list, max_list


# -- Separation pass -------------------------------------------------

def separate(x):
    n = _check_samples(x)
    bits = n.bit_length() - 1
    x = list(x)

    largest = _largest(x, skip_zero=True)
    u = 0 if largest == 0 else max(0, 14 - (largest.bit_length() - 1))
    mean = _check_signed("mean", x[0][0] * x[0][1], 32)
    x[0] = (0, 0)

    for k in range(1, n // 2 + 1):
        low, high = bitrev(k, bits), bitrev(n - k, bits)
        ar, ai = (_check_signed("shifted", value << u, 16) for value in x[low])
        br, bi = (_check_signed("shifted", value << u, 16) for value in x[high])

        sum_real, sum_imag = ar + br, ai - bi
        difference_real, difference_imag = ar - br, ai + bi
        q_real = sum_real * difference_real + sum_imag * difference_imag
        q_imag = sum_imag * difference_real - sum_real * difference_imag

        x[low] = (_rhe16(-q_imag, 19), _rhe16(-q_real, 19))
        if k != n // 2:
            x[high] = (_rhe16(-q_imag, 19), _rhe16(q_real, 19))
    return x, u, mean


# -- Inverse transform (decimation in time) ---------------------------

def inverse(x, table, trace=None):
    n = _check_samples(x)
    _check_table(table)
    x = list(x)
    s_list = []
    largest = _largest(x)
    h = 1
    while h < n:
        s = _block_shift(largest)
        for i in range(n):
            if i & h:
                continue
            ar, ai = x[i]
            tr, ti = rotate(x[i + h], _angle(i, h, n), table)
            x[i] = (_rhe16((ar << 15) + tr, 15 + s), _rhe16((ai << 15) + ti, 15 + s))
            x[i + h] = (_rhe16((ar << 15) - tr, 15 + s), _rhe16((ai << 15) - ti, 15 + s))
        largest = _largest(x)
        s_list.append(s)
        if trace is not None:
            trace.append(list(x))
        h *= 2
    return x, s_list


# -- Peak search -----------------------------------------------------

def peak_search(x, valid_shift):
    n = _check_samples(x)
    _check_int("valid_shift", valid_shift, 0, 7)
    index, level, sum_abs = 0, x[0][0], 0
    for position, (real, _) in enumerate(x):
        if real > level:
            index, level = position, real
        sum_abs += abs(real)
    _check_int("sum_abs", sum_abs, 0, (1 << 27) - 1)
    valid = level > 0 and level * n > (sum_abs << valid_shift)
    return index, level, sum_abs, valid


def correlate(local, remote, table, valid_shift):
    x = load(local, remote)
    x, s_forward, _ = forward(x, table)
    x, u, mean = separate(x)
    x, s_inverse = inverse(x, table)
    index, level, sum_abs, valid = peak_search(x, valid_shift)
    exponent = _check_signed("exponent", sum(s_forward) - u + sum(s_inverse), 8)
    return dict(index=index, level=level, exponent=exponent, sum_abs=sum_abs,
                mean=mean, valid=valid, u=u, s_forward=s_forward,
                s_inverse=s_inverse)


def signed_index(index, n):
    _check_points(n)
    _check_int("index", index, 0, n - 1)
    return index if index < n // 2 else index - n


# -- Binner ----------------------------------------------------------

def bin_index(time, k, n):
    _check_int("time", time, 0, (1 << TIME_BITS) - 1)
    _check_int("k", k, 0, 31)
    _check_points(n)
    return (time >> k) % n


def histogram(tags, local_source, remote_source, k, n):
    _check_int("local_source", local_source, 0, 63)
    _check_int("remote_source", remote_source, 0, 63)
    local, remote = [0] * n, [0] * n
    for source, time in tags:
        _check_int("source", source, 0, 63)
        position = bin_index(time, k, n)
        if source == local_source:
            local[position] = min(255, local[position] + 1)
        if source == remote_source:
            remote[position] = min(255, remote[position] + 1)
    return local, remote


# -- Tag path and offset ---------------------------------------------

def correct(time, offset):
    _check_int("time", time, 0, (1 << TIME_BITS) - 1)
    _check_int("offset", offset, -(1 << 63), (1 << 64) - 1)
    whole = (offset & ((1 << OFFSET_BITS) - 1)) >> 16
    return (time + whole) & ((1 << TIME_BITS) - 1)


def offset_step(offset, drift, track_delta=0, track_drift=None,
                ring_offset=None, ring_drift=None):
    _check_int("offset", offset, -(1 << 63), (1 << 64) - 1)
    _check_signed("drift", drift, DRIFT_BITS)
    _check_int("track_delta", track_delta, -(1 << 63), (1 << 64) - 1)
    # A ring write drops the whole tracking update of the same cycle, because
    # that write starts a new generation and the update is stale.
    if ring_offset is not None or ring_drift is not None:
        track_delta = 0
        track_drift = None
    if ring_offset is not None:
        _check_int("ring_offset", ring_offset, -(1 << 63), (1 << 64) - 1)
        base = ring_offset
    else:
        base = offset + track_delta
    offset_next = _wrap_signed(base + drift, OFFSET_BITS)

    if ring_drift is not None:
        drift_next = _check_signed("ring_drift", ring_drift, DRIFT_BITS)
    elif track_drift is not None:
        drift_next = _check_signed("track_drift", track_drift, DRIFT_BITS)
    else:
        drift_next = drift
    return offset_next, drift_next


# -- Tracking controller ---------------------------------------------

@dataclass
class TrackConfig:
    offset_shift: int = 2
    drift_shift: int = 10
    valid_shift: int = 3
    loss_count: int = 4
    w_trk: int = 11


@dataclass
class TrackState:
    mode: str = "acquisition"
    generation: int = 0
    invalid_count: int = 0
    drift: int = 0
    last_valid: bool = False

    @property
    def locked(self):
        return self.mode == "tracking" and self.last_valid


@dataclass
class TrackUpdate:
    state: TrackState
    accepted: bool = False
    offset_delta: int = 0
    offset_write: bool = False
    drift_write: bool = False
    new_generation: bool = False


def _check_config(config):
    _check_int("offset_shift", config.offset_shift, 0, 15)
    _check_int("drift_shift", config.drift_shift, 0, 31)
    _check_int("valid_shift", config.valid_shift, 0, 7)
    _check_int("loss_count", config.loss_count, 1, 15)
    _check_int("w_trk", config.w_trk, 0, 31)


def _check_state(state):
    if state.mode not in ("acquisition", "tracking"):
        raise ModelError(f"mode {state.mode!r}")
    _check_int("generation", state.generation, 0, 255)
    _check_int("invalid_count", state.invalid_count, 0, 15)
    _check_signed("drift", state.drift, DRIFT_BITS)


def _saturate(value, bits):
    low, high = -(1 << (bits - 1)), (1 << (bits - 1)) - 1
    return min(high, max(low, value))


def _shift_right(value, count):
    return value >> count if count < 64 else (-1 if value < 0 else 0)


def generation_pulse(state, restart=False):
    _check_state(state)
    mode = "acquisition" if restart else state.mode
    return replace(state, mode=mode, generation=(state.generation + 1) % 256,
                   invalid_count=0)


def track_update(state, result, window_small, window_k, config,
                 window_generation=None):
    _check_state(state)
    _check_config(config)
    _check_int("window_k", window_k, 0, 31)
    n = 256 if window_small else 2048
    if window_generation is None:
        window_generation = result.get("generation", state.generation)
    _check_int("window_generation", window_generation, 0, 255)
    if window_generation != state.generation:
        return TrackUpdate(state=state)

    expected_mode = "tracking" if window_small else "acquisition"
    if state.mode != expected_mode:
        raise ModelError(f"{n}-point window accepted in {state.mode}")

    valid = bool(result["valid"])
    p = signed_index(result["index"], n)
    error = _check_signed("error", p << (window_k + 16), OFFSET_BITS)
    update = TrackUpdate(state=replace(state, last_valid=valid), accepted=True)

    if state.mode == "acquisition":
        if valid:
            update.offset_delta = error
            update.offset_write = True
            update.state = generation_pulse(update.state)
            update.state.mode = "tracking"
            update.new_generation = True
        return update

    if valid:
        update.offset_delta = _shift_right(error, config.offset_shift)
        update.offset_write = True
        step = _shift_right(error, config.drift_shift + config.w_trk)
        update.state.drift = _saturate(state.drift + step, DRIFT_BITS)
        update.drift_write = True
        update.state.invalid_count = 0
        return update

    update.state.invalid_count = state.invalid_count + 1
    if update.state.invalid_count >= config.loss_count:
        update.state = generation_pulse(update.state)
        update.state.mode = "acquisition"
        update.new_generation = True
    return update


# -- Register rules --------------------------------------------------

def config_ok(k_acq, w_acq, k_trk, w_trk, lanes):
    for name, value in (("k_acq", k_acq), ("w_acq", w_acq),
                        ("k_trk", k_trk), ("w_trk", w_trk)):
        _check_int(name, value, 0, 31)
    _check_int("lanes", lanes, 1, 2)

    shortest_acq, shortest_trk = (14, 11) if lanes == 2 else (15, 12)
    if not shortest_acq <= w_acq <= 20 or not shortest_trk <= w_trk <= 17:
        return False
    if k_acq > k_trk + 6:
        return False

    correlation = 15000 if lanes == 2 else 30000
    half_bin = (1 << (k_acq - 1)) if k_acq > 0 else 0
    latency = ((1 << (w_acq - 1)) + correlation + (1 << (w_trk - 1))) >> 3
    return half_bin + latency <= 127 * (1 << k_trk)
