# ------------------------------------------------------------------
# test_model.py    checks of the reference model
# ------------------------------------------------------------------

import pathlib
from fractions import Fraction

import numpy
import pytest

import tsync_model as model

TABLE = model.twiddle_table()
TWIDDLE_FILE = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases" / "twiddle.hex"


def planted(n, delay, mean, seed, noise=0):
    rng = numpy.random.default_rng(seed)
    local = numpy.minimum(rng.poisson(mean, n), 255)
    remote = numpy.roll(local, delay)
    if noise:
        remote = numpy.minimum(remote + rng.poisson(noise, n), 255)
    return [int(v) for v in local], [int(v) for v in remote]


def float_correlation(local, remote):
    spectrum = numpy.fft.fft(local) * numpy.conj(numpy.fft.fft(remote))
    return numpy.fft.ifft(spectrum).real


# -- Rounding --------------------------------------------------------

def test_rhe_ties():
    assert model.rhe(7, 0) == 7
    assert [model.rhe(v, 1) for v in (1, 3, 5, -1, -3, -5)] == [0, 2, 2, 0, -2, -2]
    assert [model.rhe(v, 2) for v in (2, 6, 10, -2, -6, -10)] == [0, 2, 2, 0, -2, -2]
    assert [model.rhe(v, 2) for v in (5, 7, -5, -7)] == [1, 2, -1, -2]

    rng = numpy.random.default_rng(1)
    for _ in range(2000):
        value = int(rng.integers(-(1 << 34), 1 << 34))
        shift = int(rng.integers(0, 20))
        assert model.rhe(value, shift) == round(Fraction(value, 1 << shift))


# -- Twiddles --------------------------------------------------------

def expected_q15(value):
    code = int(numpy.rint(32768.0 * abs(value)))
    return int(numpy.sign(value)) * min(code, 32767)


def test_twiddle_symmetry():
    for m in range(1024):
        cosine, sine, kind = model.twiddle(m, TABLE)
        angle = 2.0 * numpy.pi * m / 2048
        if m == 0:
            assert kind == "one"
        elif m == 512:
            assert kind == "minus_j"
        else:
            assert kind == "multiply"
            assert cosine == expected_q15(numpy.cos(angle)), m
            assert sine == expected_q15(numpy.sin(angle)), m


def test_bypass_is_exact():
    sample = (-12345, 321)
    assert model.rotate(sample, 0, TABLE) == (-12345 << 15, 321 << 15)
    assert model.rotate(sample, 512, TABLE) == (321 << 15, 12345 << 15)


def test_twiddle_words():
    assert model.twiddle_word(TABLE[0]) == 0
    assert model.twiddle_word(TABLE[1]) == (101 << 16) | 32767
    assert model.twiddle_word((-1, 2)) == 0x0002FFFF


def test_twiddle_file_current():
    lines = TWIDDLE_FILE.read_text().splitlines()
    assert lines[0].startswith("// twiddle.hex") and "gen_twiddle.py" in lines[0]
    assert lines[1:] == [f"{model.twiddle_word(entry):08x}" for entry in TABLE]


# -- Correlation -----------------------------------------------------

def test_four_point_delay():
    result = model.correlate([1, 0, 0, 0], [0, 1, 0, 0], TABLE, 3)
    assert result["index"] == 3

    x = model.load([1, 0, 0, 0], [0, 1, 0, 0])
    x, _, _ = model.forward(x, TABLE)
    x, _, _ = model.separate(x)
    x, _ = model.inverse(x, TABLE)
    real = [sample[0] for sample in x]
    assert real[3] > 0 and real[0] == real[1] == real[2] < 0


@pytest.mark.parametrize("delay", range(-4, 4))
def test_known_delay_8(delay):
    for first in range(8):
        local, remote = [0] * 8, [0] * 8
        local[first] = 200
        local[(first + 3) % 8] = 90
        remote[(first + delay) % 8] = 200
        remote[(first + 3 + delay) % 8] = 90
        result = model.correlate(local, remote, TABLE, 0)
        assert result["index"] == -delay % 8
        assert result["valid"]


@pytest.mark.parametrize("n, delays", [
    (256, (0, 1, -1, 37, -90, 127, -128)),
    (2048, (0, 1, -1, 700, -1023, 1023, -1024)),
])
def test_known_delay(n, delays):
    for seed, delay in enumerate(delays):
        local, remote = planted(n, delay, 20, seed)
        result = model.correlate(local, remote, TABLE, 3)
        assert model.signed_index(result["index"], n) == model.signed_index(-delay % n, n)
        assert result["valid"]


@pytest.mark.parametrize("n, seeds", [(256, range(10)), (2048, range(10, 14))])
def test_numpy_agreement(n, seeds):
    for seed in seeds:
        rng = numpy.random.default_rng(seed)
        delay = int(rng.integers(0, n))
        mean = float(rng.choice([0.5, 4.0, 30.0]))
        local, remote = planted(n, delay, mean, seed, noise=mean)

        reference = float_correlation(local, remote)
        result = model.correlate(local, remote, TABLE, 3)
        assert result["index"] == int(numpy.argmax(reference))

        x = model.load(local, remote)
        x, _, _ = model.forward(x, TABLE)
        x, _, _ = model.separate(x)
        x, _ = model.inverse(x, TABLE)
        fixed = numpy.array([sample[0] for sample in x], dtype=float)
        centred = reference - sum(local) * sum(remote) / n
        assert numpy.corrcoef(fixed, centred)[0, 1] > 0.95


@pytest.mark.parametrize("mean, delay", [(64, 517), (1, -301)])
def test_separation_keeps_peak(mean, delay):
    n, k = 2048, 6
    rng = numpy.random.default_rng(mean)
    times = rng.integers(0, n << k, size=mean * n)
    tags = [(0, int(t)) for t in times]
    tags += [(1, (int(t) + (delay << k)) % (1 << 48)) for t in times]
    local, remote = model.histogram(tags, 0, 1, k, n)

    result = model.correlate(local, remote, TABLE, 3)
    assert model.signed_index(result["index"], n) == -delay
    assert result["valid"]
    assert result["mean"] > 0


def test_exponent_and_mean():
    local, remote = planted(256, 5, 40, 3)
    result = model.correlate(local, remote, TABLE, 3)
    expected = sum(result["s_forward"]) - result["u"] + sum(result["s_inverse"])
    assert result["exponent"] == expected
    scale = 2 ** (sum(result["s_forward"]) - model.LOAD_SHIFT)
    assert abs(result["mean"] - sum(local) * sum(remote) / scale ** 2) < (sum(local) + sum(remote)) / scale + 1


def test_peak_search_rules():
    x = [(5, 0), (9, 1), (9, -3), (-20, 0)]
    assert model.peak_search(x, 0) == (1, 9, 43, False)
    x = [(-1, 0), (30, 0), (-1, 0), (2, 0)]
    assert model.peak_search(x, 2) == (1, 30, 34, False)
    assert model.peak_search(x, 1) == (1, 30, 34, True)
    assert model.peak_search([(0, 0)] * 4, 0) == (0, 0, 0, False)


# -- Bank hash -------------------------------------------------------

def distinct_banks(positions):
    return len({model.bank(p) for p in positions}) == len(positions)


@pytest.mark.parametrize("n", [256, 2048])
def test_bank_conflicts(n):
    bits = n.bit_length() - 1

    places = {model.bank_word(p) for p in range(n)}
    assert len(places) == n

    for word in range(n // 4):
        assert distinct_banks(range(4 * word, 4 * word + 4))

    for i in range(bits):
        h = 1 << i
        partner = h << 1 if i < bits - 1 else h >> 1
        for base in range(n):
            if base & h:
                continue
            assert distinct_banks([base, base + h])
            if base & partner == 0:
                assert distinct_banks([base, base + h, base + partner, base + h + partner])

    for k in range(1, n // 2):
        assert distinct_banks([model.bitrev(k, bits), model.bitrev(n - k, bits)])


def test_bank_columns():
    assert [model.bank_column(i) for i in range(8)] == [1, 2, 1, 3, 2, 1, 3, 2]
    assert model.bank(0b11) == 3 and model.bank(0b1000) == 3 and model.bank(0b1001) == 2


# -- Binner, tag path and offset --------------------------------------

def test_histogram_saturation():
    tags = [(4, 1000)] * 300 + [(5, 1000 + 256)] * 3 + [(6, 9)]
    local, remote = model.histogram(tags, 4, 5, 8, 256)
    assert local[3] == 255 and remote[4] == 3 and sum(local) == 255 and sum(remote) == 3
    local, remote = model.histogram([(7, 1 << 20)] * 2, 7, 7, 0, 2048)
    assert local[0] == remote[0] == 2


def test_bin_index():
    assert model.bin_index((1 << 48) - 1, 31, 2048) == ((1 << 17) - 1) % 2048
    assert model.bin_index(0x12345, 4, 256) == 0x34


def test_word_packing():
    local, remote = planted(256, 3, 100, 7)
    words = model.pack_words(local, remote)
    assert len(words) == 64
    assert words[0] & 0xFFFF == (remote[0] << 8) | local[0]
    assert (words[5] >> 48) & 0xFF == local[23]
    assert model.unpack_words(words) == (local, remote)


def test_correct():
    assert model.correct(1000, 5 << 16) == 1005
    assert model.correct(1000, (5 << 16) | 0xFFFF) == 1005
    assert model.correct(3, -(5 << 16)) == (1 << 48) - 2
    assert model.correct(3, -1) == 2
    assert model.correct((1 << 48) - 1, 1 << 16) == 0


def test_offset_step():
    assert model.offset_step(0, -3) == (-3, -3)
    assert model.offset_step(10, 2, track_delta=100, track_drift=7) == (112, 7)
    assert model.offset_step(10, 2, track_delta=100, ring_offset=50) == (52, 2)
    assert model.offset_step(10, 2, track_drift=7, ring_drift=-9) == (12, -9)
    assert model.offset_step((1 << 63) - 1, 1) == (-(1 << 63), 1)


# -- Tracking --------------------------------------------------------

def tracking_state(drift=0, generation=9):
    return model.TrackState(mode="tracking", generation=generation, drift=drift)


def test_drift_saturation():
    config = model.TrackConfig(offset_shift=0, drift_shift=0, w_trk=11)

    update = model.track_update(tracking_state(-5), dict(index=128, valid=True), True, 31, config)
    assert update.state.drift == -(1 << 31)
    assert update.offset_delta == -(1 << 54) and update.drift_write

    update = model.track_update(tracking_state(5), dict(index=127, valid=True), True, 31, config)
    assert update.state.drift == (1 << 31) - 1

    config = model.TrackConfig(offset_shift=15, drift_shift=31, w_trk=17)
    update = model.track_update(tracking_state(), dict(index=255, valid=True), True, 0, config)
    assert update.state.drift == -1 and update.offset_delta == -2


def test_tracking_loop():
    config = model.TrackConfig(offset_shift=1, drift_shift=4)
    state = model.TrackState()

    update = model.track_update(state, dict(index=2047, valid=False), False, 14, config)
    assert update.accepted and not update.offset_write and update.state.mode == "acquisition"

    update = model.track_update(state, dict(index=2047, valid=True), False, 14, config)
    assert update.offset_delta == -(1 << 30) and update.new_generation
    state = update.state
    assert state.mode == "tracking" and state.generation == 1

    stale = model.track_update(state, dict(index=3, valid=True), True, 8, config, window_generation=0)
    assert not stale.accepted and stale.state == state

    update = model.track_update(state, dict(index=3, valid=True), True, 8, config)
    assert update.offset_delta == (3 << 24) >> 1
    assert update.state.drift == (3 << 24) >> 15 and update.state.locked

    state = update.state
    for count in range(1, 4):
        update = model.track_update(state, dict(index=3, valid=False), True, 8, config)
        state = update.state
        assert state.invalid_count == count and state.mode == "tracking" and not state.locked
    update = model.track_update(state, dict(index=3, valid=False), True, 8, config)
    assert update.new_generation and update.state.mode == "acquisition"
    assert update.state.invalid_count == 0 and update.state.generation == 2

    state = model.generation_pulse(tracking_state(generation=255), restart=True)
    assert state.generation == 0 and state.mode == "acquisition"


# -- Register rules --------------------------------------------------

def test_config_rules():
    assert model.config_ok(14, 14, 8, 11, 2)
    assert model.config_ok(14, 15, 8, 12, 1)
    assert not model.config_ok(14, 14, 8, 11, 1)

    assert not model.config_ok(17, 14, 8, 11, 2)
    assert not model.config_ok(15, 14, 8, 11, 2)
    assert not model.config_ok(10, 14, 4, 11, 2)
    assert model.config_ok(10, 14, 5, 11, 2)

    assert not model.config_ok(14, 13, 8, 11, 2) and not model.config_ok(14, 21, 8, 11, 2)
    assert not model.config_ok(14, 14, 8, 10, 2) and not model.config_ok(14, 14, 8, 18, 2)
    assert model.config_ok(14, 20, 10, 17, 2) and model.config_ok(0, 14, 31, 11, 2)
    assert not model.config_ok(14, 20, 8, 17, 2)
    assert model.config_ok(6, 16, 6, 12, 2) and not model.config_ok(6, 16, 6, 12, 1)


# -- Range checks ----------------------------------------------------

def test_ranges_refused():
    with pytest.raises(model.ModelError):
        model.load([256, 0, 0, 0], [0] * 4)
    with pytest.raises(model.ModelError):
        model.load([0] * 6, [0] * 6)
    with pytest.raises(model.ModelError):
        model.forward([(32768, 0)] * 4, TABLE)
    with pytest.raises(model.ModelError):
        model.twiddle(1024, TABLE)
    with pytest.raises(model.ModelError):
        model.bin_index(1 << 48, 0, 256)
    with pytest.raises(model.ModelError):
        model.offset_step(0, 1 << 31)
