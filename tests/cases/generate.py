#!/usr/bin/env python3
# ------------------------------------------------------------------
# generate.py    case files for the tsync testbench
# ------------------------------------------------------------------

import argparse
import pathlib
import random
import sys
from dataclasses import dataclass, replace

HERE = pathlib.Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parent.parent / "model"))

import tsync_model as model  # noqa: E402

MASK48 = (1 << 48) - 1
MASK64 = (1 << 64) - 1
PERIOD_PS = 8700

# ------------------------------------------------------------------
# Cycle facts
# ------------------------------------------------------------------
# Cycles are clk_core cycles. A case counts from its anchor: the cycle in
# which the bench releases rst_core_n, or the first cycle in which the
# offset register holds a value written over the ring. A tag is placed by
# the cycle in which it is on the west pins; it is in stage 1 one cycle
# later and in stage 2 two cycles later. Window starts are stage-2 cycles,
# offset updates are the first stage-1 cycle that uses the new offset.


@dataclass(frozen=True)
class Facts:
    lanes: int = 2
    first_window: int = 514
    write_window: int = 1
    mode_window: int = 1
    latency_2048: int = 13_011
    latency_256: int = 1_379

    def latency(self, small):
        return self.latency_256 if small else self.latency_2048

    def shortest(self):
        return (14, 11) if self.lanes == 2 else (15, 12)


# The engine takes 12,990 and 1,358 cycles from window_close to result_valid
# at two lanes; window_close comes 16 cycles after the close and the offset
# holds the update 5 cycles after result_valid.
FACTS = {2: Facts(),
         1: Facts(lanes=1, latency_2048=24_275, latency_256=2_403)}

# cycles from a window's close to its offer to the engine
DRAIN = 16


# ------------------------------------------------------------------
# Registers and event kinds
# ------------------------------------------------------------------

CONTROL, SOURCE, ACQUIRE, TRACK, LOOP = 0x01, 0x02, 0x03, 0x04, 0x05
OFFSET_LOW, OFFSET_HIGH, DRIFT, STATUS = 0x06, 0x07, 0x08, 0x09
PEAK, LEVEL, MEAN, SUM, COUNTS = 0x0A, 0x0B, 0x0C, 0x0D, 0x0E
TWIDDLE_ADDRESS, TWIDDLE_DATA = 0x0F, 0x10

EVENT_WRITE = 0x01
EVENT_READ = 0x02
EVENT_RESULT = 0x03
EVENT_FIGURE = 0x04
EVENT_HANDOFF = 0x05
EVENT_DROPS = 0x06
EVENT_ANCHOR = 0x07
EVENT_END = 0xFF

FIGURE_ACQUIRE, FIGURE_TRACK = 0, 1
ANCHOR_RESET, ANCHOR_WRITE = 0, 1

DONE, REFUSED = 0x01, 0x02
STATUS_MASK = 0xFF07


@dataclass(frozen=True)
class Config:
    local_source: int = 0
    remote_source: int = 1
    k_acq: int = 14
    w_acq: int = 14
    k_trk: int = 8
    w_trk: int = 11
    offset_shift: int = 2
    drift_shift: int = 10
    valid_shift: int = 3
    loss_count: int = 4

    def track_config(self):
        return model.TrackConfig(offset_shift=self.offset_shift, drift_shift=self.drift_shift,
                                 valid_shift=self.valid_shift, loss_count=self.loss_count,
                                 w_trk=self.w_trk)

    def loop_word(self):
        return (self.offset_shift | self.drift_shift << 8 | self.valid_shift << 16
                | self.loss_count << 24)


def settings(lanes, **keywords):
    """Reset configuration of the register file, with changes."""
    w_acq, w_trk = FACTS[lanes].shortest()
    keywords.setdefault("w_acq", w_acq)
    keywords.setdefault("w_trk", w_trk)
    return Config(**keywords)


def whole(offset):
    return (offset & MASK64) >> 16


# ------------------------------------------------------------------
# Traffic
# ------------------------------------------------------------------

class Traffic:
    """Local tag every four cycles, its remote partner two cycles later."""

    def __init__(self, rng, config, start, stop, t0, true_offset, true_drift=0.0,
                 unmatched=0.25, local_phase=None, remote_jitter=40):
        self.rng = rng
        self.config = config
        self.start, self.stop = start, stop
        self.t0 = t0
        self.true_offset = true_offset
        self.true_drift = true_drift
        self.unmatched = unmatched
        self.local_phase = local_phase
        self.remote_jitter = remote_jitter
        self.locals = {}

    def truth(self, t):
        return self.true_offset + self.true_drift * t

    def local_time(self, t):
        base = self.t0 + t * PERIOD_PS + self.rng.randrange(1 << 22)
        if self.local_phase is None:
            return base & MASK48
        k, low, high = self.local_phase
        size = 1 << k
        base -= base % size
        return (base + self.rng.randrange(low, high)) & MASK48

    def remote_time(self, t, local):
        jitter = self.rng.randint(-self.remote_jitter, self.remote_jitter)
        return (local - round(self.truth(t)) + jitter) & MASK48

    def __call__(self, t, offset, force):
        if force:
            local = self.locals.get(t - 2, self.local_time(t))
            return self.config.remote_source, self.remote_time(t, local)
        if not self.start <= t < self.stop:
            return None
        phase = (t - self.start) % 4
        if phase == 0:
            local = self.local_time(t)
            self.locals[t] = local
            return self.config.local_source, local
        if phase == 2:
            local = self.locals.pop(t - 2, None)
            if local is None:
                return None
            return self.config.remote_source, self.remote_time(t, local)
        if self.rng.random() < self.unmatched:
            source = self.rng.choice([s for s in range(64)
                                      if s not in (self.config.local_source,
                                                   self.config.remote_source)])
            return source, self.rng.randrange(1 << 48)
        return None


class Chain:
    """Traffic pieces that take over from one another at fixed cycles."""

    def __init__(self, pieces):
        self.pieces = pieces

    def __call__(self, t, offset, force):
        for start, piece in reversed(self.pieces):
            if t >= start:
                return piece(t, offset, force)
        return None


# ------------------------------------------------------------------
# Case simulation
# ------------------------------------------------------------------

class Case:
    def __init__(self, name, lanes, config, anchor, traffic, seed,
                 offset0=0, drift0=0, state=None, status=None, skipped=0,
                 first_window=None, learn_generation=True):
        self.name = name
        self.facts = FACTS[lanes]
        self.config = config
        self.anchor = anchor
        self.traffic = traffic
        self.rng = random.Random(seed)
        self.offset = offset0
        self.drift = drift0
        self.state = state or model.TrackState()
        self.status = status
        self.skipped = skipped
        self.first_window = first_window
        self.learn_generation = learn_generation
        self.table = model.twiddle_table()

        self.tags = {}
        self.events = []
        self.forced = set()
        self.suppressed = set()
        self.probe = None
        self.anchor_args = [ANCHOR_RESET | learn_generation << 8 | config.remote_source << 16,
                            0, 0, 0, 0, 0, 0]
        self.prologue = []
        self.enable_from = None
        self.enable_window = None
        self.offsets = {}
        self.results = []
        self.pending = {}
        self.window = None
        self.next_open = first_window
        self.busy_until = -1
        self.quiet = []

    # -- events ------------------------------------------------------

    def event(self, rel, kind, *args):
        args = list(args) + [0] * (7 - len(args))
        self.events.append((rel, kind, [a & 0xFFFFFFFF for a in args]))

    def write(self, rel, address, data, status=DONE, deadline=0):
        self.event(rel, EVENT_WRITE, address, data, status, deadline)

    def read(self, rel, address, value, mask=0xFFFFFFFF, deadline=0):
        self.event(rel, EVENT_READ, address, value, mask, deadline)

    def enable(self, rel, span=400):
        self.write(rel, CONTROL, 1, deadline=rel + span)
        self.enable_from = rel
        self.enable_window = (rel, rel + span)

    def keep_quiet(self, low, high):
        self.quiet.append((low, high))

    # -- probe anchor ------------------------------------------------

    def set_probe(self, value, low=10, high=110, delay=20):
        """Anchor by an offset write. The probe's bin must not depend on its cycle."""
        facts = self.facts
        assert self.anchor == ANCHOR_WRITE
        assert self.drift >= 1 << 16, "the probe needs a drift of at least 1 ps per cycle"
        small = self.state.mode == "tracking"
        k = self.config.k_trk if small else self.config.k_acq
        n = 256 if small else 2048
        assert low + 2 >= facts.write_window
        middle = (low + high) // 2
        offset_middle = self.offset + (middle + 1) * self.drift
        target = (self.rng.randrange(1 << 40) >> k << k) + (1 << (k - 1))
        time = (target - whole(offset_middle)) & MASK48
        bins = set()
        previous = None
        for m in range(low - 5, high + 20):
            reading = whole(self.offset + m * self.drift)
            assert previous is None or reading > previous, "probe reading not unique"
            previous = reading
        for p in range(low, high + 1):
            corrected = (time + whole(self.offset + (p + 1) * self.drift)) & MASK48
            bins.add(model.bin_index(corrected, k, n))
        assert len(bins) == 1, "probe bin moves inside its range"
        self.probe = (middle, time)
        self.anchor_args = [ANCHOR_WRITE | self.learn_generation << 8
                            | self.config.remote_source << 16,
                            (self.offset - self.drift) & 0xFFFFFFFF,
                            ((self.offset - self.drift) & MASK64) >> 32,
                            self.drift, time & 0xFFFFFFFF,
                            time >> 32 | low << 16, high | delay << 16]

    # -- simulation --------------------------------------------------

    def matched(self, source):
        return source in (self.config.local_source, self.config.remote_source)

    def open_window(self, c):
        small = self.state.mode == "tracking"
        self.window = dict(start=c, small=small,
                           k=self.config.k_trk if small else self.config.k_acq,
                           length=1 << (self.config.w_trk if small else self.config.w_acq),
                           generation=self.state.generation, tags=[])

    def close_window(self, c):
        window, self.window = self.window, None
        n = 256 if window["small"] else 2048
        offered = c + DRAIN
        enabled = self.enable_from is not None and offered >= self.enable_from
        if self.enable_window:
            low, high = self.enable_window
            assert not low - 8 <= offered <= high + 8, \
                f"{self.name}: window offered at {offered} near the enable write"
        assert not self.busy_until - 64 <= c <= self.busy_until + 64 or self.busy_until < 0, \
            f"{self.name}: window closes at {c} as the engine finishes"
        if not enabled or c <= self.busy_until:
            self.skipped = min(255, self.skipped + 1)
            return
        local, remote = model.histogram(window["tags"], self.config.local_source,
                                        self.config.remote_source, window["k"], n)
        result = model.correlate(local, remote, self.table, self.config.valid_shift)
        update = c + self.facts.latency(window["small"])
        self.busy_until = update
        self.pending[update - 1] = (c, window, result, local, remote)
        # Remote tags on both sides of the update show its cycle at the ports;
        # the neighbours give way so that the binner queue never builds up.
        self.forced.update({update - 2, update - 1})
        self.suppressed.update({update - 3, update})

    def apply_result(self, c):
        close, window, result, local, remote = self.pending.pop(c)
        update_cycle = c + 1
        self.state = replace(self.state, drift=model._wrap_signed(self.drift, 32))
        track = model.track_update(self.state, result, window["small"], window["k"],
                                   self.config.track_config(),
                                   window_generation=window["generation"])
        record = dict(close=close, update=update_cycle, window=window, result=result,
                      accepted=track.accepted, delta=0, local=local, remote=remote)
        self.results.append(record)
        if not track.accepted:
            return 0, None
        self.state = track.state
        record["state_after"] = track.state
        self.status = dict(result=result, generation=window["generation"])
        delta = track.offset_delta if track.offset_write else 0
        drift = track.state.drift if track.drift_write else None
        record["delta"] = delta
        record["new_generation"] = track.new_generation
        if track.new_generation:
            self.window = None
            self.next_open = update_cycle + self.facts.mode_window
        return delta, drift

    def run(self, end):
        delta, drift_next = 0, None
        for c in range(end):
            if c > 0:
                self.offset, self.drift = model.offset_step(
                    model._wrap_signed(self.offset, 64), self.drift, delta, drift_next)
                delta, drift_next = 0, None
            self.offsets[c] = (self.offset, self.drift)

            t = c - 1
            if t >= 0:
                tag = None
                if self.probe and t == self.probe[0]:
                    tag = (self.config.remote_source, self.probe[1])
                else:
                    tag = self.traffic(t, self.offset, t in self.forced)
                    if t in self.suppressed and t not in self.forced:
                        tag = None
                if tag is not None:
                    source, time = tag
                    out = model.correct(time, self.offset) \
                        if source == self.config.remote_source else time
                    self.tags[t] = (source, time, out)

            if self.window and c == self.window["start"] + self.window["length"]:
                self.close_window(c)
                if self.next_open is None:
                    self.next_open = c
            if self.next_open == c:
                self.open_window(c)
                self.next_open = None
            t2 = c - 2
            if self.window and t2 in self.tags and self.matched(self.tags[t2][0]):
                self.window["tags"].append((self.tags[t2][0], self.tags[t2][2]))

            if c in self.pending:
                delta, drift_next = self.apply_result(c)

    # -- checks ------------------------------------------------------

    def fifo_check(self, limit=3):
        """Matched tags never queue deeper than limit at one read-modify-write per two cycles."""
        free = 0
        depth_max = 0
        queue = []
        for t in sorted(self.tags):
            if not self.matched(self.tags[t][0]):
                continue
            arrival = t + 2
            queue = [q for q in queue if q > arrival]
            start = max(arrival, free)
            free = start + 2
            queue.append(start)
            depth_max = max(depth_max, len(queue))
        assert depth_max <= limit, f"{self.name}: binner queue reaches {depth_max}"

    def quiet_check(self):
        moments = [r["update"] for r in self.results]
        for low, high in self.quiet:
            for moment in moments:
                assert not low <= moment <= high, \
                    f"{self.name}: event at {moment} inside quiet span {low}..{high}"

    # -- result reads and figures -----------------------------------

    def add_result_reads(self, delay=64, figures=True):
        for index, record in enumerate(self.results):
            if not record["accepted"]:
                continue
            nxt = [r["update"] for r in self.results[index + 1:]]
            deadline = min(nxt) - 8 if nxt else 0
            self.event(record["update"] + delay, EVENT_RESULT, *result_words(record),
                       status_word(record["state_after"]), deadline)
            if figures and record["delta"]:
                before = self.offsets[record["update"] - 1]
                after = self.offsets[record["update"]]
                plain = model._wrap_signed(before[0] + before[1], 64)
                if whole(plain) != whole(after[0]):
                    kind = FIGURE_TRACK if record["window"]["small"] else FIGURE_ACQUIRE
                    self.event(record["update"] + delay + 1, EVENT_FIGURE, kind,
                               record["close"], record["update"])

    # -- output ------------------------------------------------------

    def write_files(self, suffix=""):
        stem = self.name + suffix
        header = f"// {{}}    generated by tests/cases/generate.py, case {self.name}"
        lines = [header.format(stem + "_tags.hex")]
        for t in sorted(self.tags):
            if self.probe and t == self.probe[0]:
                continue
            source, time, out = self.tags[t]
            lines.append(f"{t:08x}{source:02x}{time:012x}{out:012x}")
        lines.append("f" * 34)
        (HERE / (stem + "_tags.hex")).write_text("\n".join(lines) + "\n")

        prologue = [(0, EVENT_WRITE, [address, data, DONE, 0, 0, 0, 0])
                    for address, data in self.prologue]
        events = (prologue + [(0, EVENT_ANCHOR, self.anchor_args)]
                  + sorted(self.events, key=lambda e: e[0]))
        lines = [header.format(stem + "_events.hex")]
        for rel, kind, args in events:
            lines.append(f"{rel:08x}{kind:02x}" + "".join(f"{a:08x}" for a in args))
        lines.append("f" * 66)
        (HERE / (stem + "_events.hex")).write_text("\n".join(lines) + "\n")
        return len(self.tags), len(events)


# ------------------------------------------------------------------
# Scenarios
# ------------------------------------------------------------------

def result_words(record):
    result = record["result"]
    peak = (result["index"] | int(result["valid"]) << 12
            | (result["exponent"] & 0xFF) << 16 | record["window"]["generation"] << 24)
    return peak, result["level"], result["mean"], result["sum_abs"]


def status_word(state):
    return (1 | (state.mode == "tracking") << 1 | int(state.locked) << 2
            | state.generation << 8)


class Unsuitable(Exception):
    """Random traffic that misses the purpose of its case; another trial is drawn."""


def trials(builder, lanes, count=8):
    for trial in range(count):
        try:
            return builder(lanes, trial)
        except Unsuitable as reason:
            print(f"{builder.__name__} trial {trial}: {reason}")
    raise SystemExit(f"{builder.__name__}: no suitable trial")


def finish(case, end, extra=None):
    case.run(end)
    case.fifo_check()
    case.add_result_reads()
    if extra:
        extra(case)
    case.quiet_check()
    case.event(end, EVENT_END)
    return case


def lock_error(case, traffic, rel):
    offset = case.offsets[rel][0]
    error = whole(offset) - round(traffic.truth(rel))
    error = (error + (1 << 47)) % (1 << 48) - (1 << 47)
    return error


def workload(lanes):
    facts = FACTS[lanes]
    config = settings(lanes, offset_shift=2, drift_shift=10)
    rng = random.Random(11)
    start = facts.first_window - 64
    acquire_close = facts.first_window + (1 << config.w_acq)
    end = acquire_close + facts.latency_2048 + 8 * (1 << config.w_trk) + 400
    traffic = Traffic(rng, config, start, end - 300, t0=0x1A2B_3C4D_5E6F,
                      true_offset=3_217_451.0, true_drift=0.055)
    case = Case("workload", lanes, config, ANCHOR_RESET, traffic, 12,
                first_window=facts.first_window)
    case.write(600, LOOP, config.loop_word())
    case.enable(1200)
    case.keep_quiet(1200, 1600)
    case.read(acquire_close + 5000, STATUS, 0x0009, 0xFF0F)

    def counts(case):
        case.event(end - 200, EVENT_DROPS, case.skipped << 8, 0xFFFF)

    finish(case, end, extra=counts)
    kinds = [r["window"]["small"] for r in case.results if r["accepted"]]
    assert kinds and not kinds[0] and any(kinds), "workload must acquire, then track"
    return case


def lock(lanes):
    """Shortest windows, acquisition residual near one acquisition bin, refused writes."""
    facts = FACTS[lanes]
    config = settings(lanes, offset_shift=2, drift_shift=10)
    rng = random.Random(21)
    start = facts.first_window - 64
    acquire_close = facts.first_window + (1 << config.w_acq)
    end = acquire_close + facts.latency_2048 + 13 * (1 << config.w_trk) + 400
    bin_acq = 1 << config.k_acq
    truth = 57 * bin_acq + 15_900.0
    crafted = Traffic(rng, config, start, acquire_close + 200, t0=0x0000_2222_0000,
                      true_offset=truth, local_phase=(config.k_acq, 16_000, 16_384),
                      remote_jitter=20)
    plain = Traffic(rng, config, acquire_close + 200, end - 300, t0=0x0000_2222_0000,
                    true_offset=truth, remote_jitter=20)
    plain.locals = crafted.locals
    traffic = Chain([(0, crafted), (acquire_close + 200, plain)])
    case = Case("lock", lanes, config, ANCHOR_RESET, traffic, 22,
                first_window=facts.first_window)
    case.write(600, LOOP, config.loop_word())
    case.enable(1200)
    case.keep_quiet(1200, 1600)

    shortest_acq, shortest_trk = facts.shortest()
    refusals = [
        (ACQUIRE, config.k_acq | (shortest_acq - 1) << 8),
        (TRACK, config.k_trk | (shortest_trk - 1) << 8),
        (ACQUIRE, (config.k_trk + 7) | config.w_acq << 8),
        (TRACK, (config.k_acq - 7) | config.w_trk << 8),
        (ACQUIRE, config.k_acq | 21 << 8),
        (TRACK, config.k_trk | 18 << 8),
    ]
    rel = acquire_close + 2000
    case.keep_quiet(rel, rel + 120 * (len(refusals) + 2))
    for address, data in refusals:
        case.write(rel, address, data, status=REFUSED)
        rel += 100
    case.read(rel, ACQUIRE, config.k_acq | config.w_acq << 8)
    case.read(rel + 100, TRACK, config.k_trk | config.w_trk << 8)

    finish(case, end)
    residual = None
    for record in case.results:
        if record["accepted"] and not record["window"]["small"]:
            residual = lock_error(case, plain, record["update"] + 10)
    assert residual is not None and abs(residual) > 60 * (1 << config.k_trk), residual
    final = lock_error(case, plain, end - 10)
    assert abs(final) < 1 << config.k_trk, f"lock: final error {final} ps"
    assert case.state.locked
    return case


def first_after_reset(lanes, trial=0):
    """Traffic, core reset in mid-window, then the first correlation after reset."""
    facts = FACTS[lanes]
    config = settings(lanes)
    rng = random.Random(31 + 100 * trial)
    start = facts.first_window - 64
    acquire_close = facts.first_window + (1 << config.w_acq)
    handoff = acquire_close + 5000
    traffic = Traffic(rng, config, start, handoff - 100, t0=0x7000_0000_0000,
                      true_offset=-1_234_567.0, unmatched=0.5)
    first = Case("first_a", lanes, config, ANCHOR_RESET, traffic, 32,
                 first_window=facts.first_window)
    first.enable(1200)
    first.keep_quiet(1200, 1600)
    first.run(handoff)
    first.fifo_check()
    first.event(handoff, EVENT_HANDOFF)
    assert first.pending, "the core reset must fall inside a correlation"

    # second part: saturating bin, then tracking across the 2^48 wrap
    rng = random.Random(33 + 100 * trial)
    track_start = acquire_close + facts.latency_2048 + facts.mode_window
    end = track_start + 5 * (1 << config.w_trk) + 400
    truth = 12_345_678.0
    t0 = (MASK48 + 1) - (track_start + 2 * (1 << config.w_trk)) * PERIOD_PS
    main = Traffic(rng, config, start, end - 300, t0=t0, true_offset=truth)
    hot_bin_time = 0x0000_1234_0000
    hot_start = track_start + (1 << config.w_trk) + 100

    def traffic_b(t, offset, force):
        if not force and hot_start <= t < hot_start + 4 * 300 and (t - start) % 4 == 0:
            main.locals[t] = main.local_time(t)
            return config.local_source, hot_bin_time + rng.randrange(1 << config.k_trk)
        return main(t, offset, force)

    second = Case("first_b", lanes, config, ANCHOR_RESET, traffic_b, 34,
                  first_window=facts.first_window)
    second.enable(1200)
    second.keep_quiet(1200, 1600)
    finish(second, end)
    first_result = next(r for r in second.results if r["accepted"])
    if not first_result["result"]["valid"]:
        raise Unsuitable("first correlation after reset is not valid")
    if not any(max(r["local"]) == 255 for r in second.results if r["accepted"]):
        raise Unsuitable("no bin saturates")
    wrapped = [t for t, (s, time, out) in second.tags.items()
               if s == config.remote_source and out < time]
    if len(wrapped) < 100:
        raise Unsuitable("too few corrected tags wrap")
    return first, second


def drift_limit(lanes, trial=0):
    """Largest tracking errors drive the drift to both limits, a valid result
    one short of the loss count keeps lock, then lock is lost."""
    facts = FACTS[lanes]
    # k_trk so that an error of 127 bins shifted by w_trk still exceeds 2^31
    config = settings(lanes, k_trk=9 + facts.shortest()[1], drift_shift=0)
    drift0 = 0x14000
    rng = random.Random(41 + 100 * trial)
    offset_written = 0x0000_0123_4567_0000
    state = model.TrackState()
    acquire_start = facts.write_window
    acquire_close = acquire_start + (1 << config.w_acq)
    truth = 0x123_4567 + 1_000_000.0
    base = Traffic(rng, config, 300, acquire_close - 40, t0=0x3000_0000_0000,
                   true_offset=truth, true_drift=drift0 / 65536.0)
    track_start = acquire_close + facts.latency_2048 + facts.mode_window
    windows = 2 + 2 * config.loss_count
    loss = track_start + windows * (1 << config.w_trk) + facts.latency_256
    end = loss + (1 << config.w_acq) + facts.latency_2048 + 600
    bins = {0: 127, 1: -128, 1 + config.loss_count: 3}
    k = config.k_trk

    def crafted(t, offset, force):
        if t < track_start - 2:
            return base(t, offset, force)
        if t >= end - 300:
            return None
        window = (t + 2 - track_start) >> config.w_trk
        phase = (t - track_start) % 4
        if force or (window not in bins and phase == 2):
            return config.remote_source, rng.randrange(1 << 48)
        if phase == 0:
            local = rng.randrange(1 << 48)
            base.locals[t] = local
            return config.local_source, local
        if phase == 2:
            local = base.locals.pop(t - 2)
            corrected = local - (bins[window] << k) + rng.randrange(1 << (k - 4))
            return config.remote_source, (corrected - whole(offset)) & MASK48
        return None

    case = Case("drift", lanes, config, ANCHOR_WRITE, crafted, 42 + 100 * trial,
                offset0=offset_written + drift0, drift0=drift0, state=state,
                first_window=acquire_start)
    case.prologue = [(TRACK, config.k_trk | config.w_trk << 8), (LOOP, config.loop_word()),
                     (DRIFT, drift0), (CONTROL, 1)]
    case.enable_from = 0
    case.set_probe(offset_written + drift0)

    def checks(case):
        saturated = [r for r in case.results if r["accepted"] and r["window"]["small"]]
        rel = saturated[0]["update"] + 500
        case.read(rel, DRIFT, 0x7FFF_FFFF)
        case.write(rel + 100, TWIDDLE_ADDRESS, 0x35)
        case.write(rel + 200, TWIDDLE_DATA, 0x1234_5678, status=REFUSED)
        case.read(rel + 300, TWIDDLE_ADDRESS, 0x35)
        case.keep_quiet(rel - 100, rel + 450)
        rel = saturated[1]["update"] + 500
        case.read(rel, DRIFT, 0x8000_0000)
        case.keep_quiet(rel - 100, rel + 150)

    finish(case, end, extra=checks)
    drifts = [case.offsets[r["update"]][1] for r in case.results if r["accepted"]]
    assert 0x7FFF_FFFF in drifts and -0x8000_0000 in drifts, drifts
    kinds = ["A" if not r["window"]["small"] else "T" if r["result"]["valid"] else "t"
             for r in case.results if r["accepted"]]
    expected = "ATT" + "t" * (config.loss_count - 1) + "T" + "t" * config.loss_count + "A"
    if "".join(kinds) != expected:
        raise Unsuitable(f"results {kinds}")
    if case.results[-1]["result"]["valid"] or case.state.mode != "acquisition":
        raise Unsuitable("no invalid acquisition after the loss of lock")
    return case


def offset_during_correlation(lanes):
    """A ring offset write aborts a correlation; its stale result never shows."""
    facts = FACTS[lanes]
    config = settings(lanes)
    drift0 = 0x14000
    rng = random.Random(51)
    offset_written = 0x0000_0040_0000_0000
    acquire_start = facts.write_window
    acquire_close = acquire_start + (1 << config.w_acq)
    truth = 0x40_0000 - 2_222_222.0
    traffic = Traffic(rng, config, 300, 10**9, t0=0x0123_0000_0000,
                      true_offset=truth, true_drift=drift0 / 65536.0 + 0.01)
    first = Case("offset_a", lanes, config, ANCHOR_WRITE, traffic, 52,
                 offset0=offset_written + drift0, drift0=drift0,
                 first_window=acquire_start)
    first.prologue = [(DRIFT, drift0), (CONTROL, 1)]
    first.enable_from = 0
    first.set_probe(offset_written + drift0)

    # run to the second tracking window's correlation
    track_start = acquire_close + facts.latency_2048 + facts.mode_window
    handoff = track_start + 2 * (1 << config.w_trk) + 800
    traffic.stop = handoff - 200
    first.run(handoff)
    first.fifo_check()
    first.add_result_reads()
    first.event(handoff, EVENT_HANDOFF)
    assert first.pending, "the offset write must fall inside a correlation"
    first.keep_quiet(handoff - 300, handoff + 1)
    first.quiet_check()

    # second part: the same loop state, new generation
    stale = dict(result=first.status["result"],
                 window=dict(generation=first.status["generation"]))
    offset_b = 0x0000_0055_0000_0000
    state = model.generation_pulse(replace(first.state, drift=model._wrap_signed(first.drift, 32)))
    end = 3 * (1 << config.w_trk) + facts.latency_256 + 600
    traffic_b = Traffic(random.Random(53), config, 300, end - 300, t0=0x0124_0000_0000,
                        true_offset=whole(offset_b) + 1_000.0, true_drift=first.drift / 65536.0)
    second = Case("offset_b", lanes, config, ANCHOR_WRITE, traffic_b, 54,
                  offset0=offset_b + first.drift, drift0=first.drift, state=state,
                  status=first.status, skipped=first.skipped, first_window=facts.write_window,
                  learn_generation=False)
    second.enable_from = 0
    second.set_probe(offset_b + first.drift)
    words = result_words(stale)
    for index, address in enumerate((PEAK, LEVEL, MEAN, SUM)):
        second.read(150 + 100 * index, address, words[index])
    second.read(550, STATUS, status_word(state), STATUS_MASK)
    finish(second, end)
    assert any(r["accepted"] for r in second.results)
    return first, second


# ------------------------------------------------------------------
# Main
# ------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Writes the case files of the testbench.")
    parser.add_argument("--lanes", type=int, choices=sorted(FACTS), nargs="*", default=[1],
                        help="LANES of the design; files for one lane get the suffix _l1")
    parser.add_argument("--fact", action="append", default=[], metavar="NAME=CYCLES",
                        help="replace a cycle fact, for trials against a new design")
    arguments = parser.parse_args()
    for item in arguments.fact:
        name, value = item.split("=")
        for lanes in FACTS:
            FACTS[lanes] = replace(FACTS[lanes], **{name: int(value)})
    for lanes in arguments.lanes:
        suffix = "" if lanes == 2 else "_l1"
        cases = [workload(lanes), lock(lanes), *trials(first_after_reset, lanes),
                 trials(drift_limit, lanes), *offset_during_correlation(lanes)]
        for case in cases:
            tags, events = case.write_files(suffix)
            print(f"{case.name + suffix:12s} {tags:6d} tags {events:4d} events")


if __name__ == "__main__":
    main()
