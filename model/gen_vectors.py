import argparse
import bisect
import importlib.util
import pathlib
import sys
import time
import zlib

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from dpd_model import (  # noqa: E402
    ACCEPT, ACCEPTED, COEF_A, COEF_B, COMMIT, CORE_PERIOD_PS, COUNTERS, CRC_ERRORS, DROOP_SHIFT,
    DROP, DROP_FULL, DROP_LOOKUP, FREE_AFTER_READY, GAIN, IGNORED, INDEX_MODULO, LANES, LMS_ENABLE,
    LMS_MU, LOOKUP_BOUND, MON_HALF_PS, MUTE, POLARIZATIONS, READY_DELAY, RECORD_DEPTH, RECORD_SPACING,
    RECORD_START, REFUSED, SAMPLES, STATE, TAPS, TILE_ACCESS_DELAY, UNIT_ALL, UNIT_TOP, StimulusError,
    Top, clamp, core_edge_after, core_time, decode_word, make_word, mon_edge_before, mon_period,
    mon_time, set_monitor_clock,
)

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
sys.path.append(str(CASES))          # a case may call the scenario of another
NONE = 0xFFFFFFFF
RSP_MODES = {"none": 0, "exact": 1, "saturated": 1, "sum": 2, "sum_end": 3}
CODE_PLUS3 = 0b1010             # I and Q rails both at +3
CODE_MINUS3 = 0b0000
RAIL_CODE = {-3: 0b00, -1: 0b01, 1: 0b11, 3: 0b10}
MIN_RESET = 48
MIN_MON_RESET = 12


def rail_levels(total):
    """Levels of the SAMPLES symbols of one rail whose sum is `total` (even, at most 3 x SAMPLES
    in size): +1 everywhere, then +3 or -3 (and one -1) until the sum is reached."""
    if total % 2 or abs(total) > 3 * SAMPLES:
        raise ValueError(f"no block of {SAMPLES} levels sums to {total}")
    levels = [1] * SAMPLES
    rest = total - SAMPLES
    for position in range(SAMPLES):
        if rest >= 2:
            levels[position], rest = 3, rest - 2
        elif rest <= -4:
            levels[position], rest = -3, rest + 4
        elif rest == -2:
            levels[position], rest = -1, 0
    return levels


def coefficients(lane, scale=None):
    """Duobinary pair with a bandwidth-extension post-tap on the lane's own rail."""
    main = 192 + 2 * lane if scale is None else scale
    own = [main, main, -36, 12, -4][:TAPS]
    cross = [6, -4, 2, 0, 0][:TAPS]
    return (own, cross) if lane % 2 == 0 else (cross, own)


class Traffic:
    def __init__(self, kind, start, end, lanes, **options):
        self.kind = kind
        self.start = start
        self.end = end
        self.lanes = list(lanes)
        self.options = options
        self.turn = 0


class Run:
    def __init__(self, name, cycles, seed):
        self.name = name
        self.cycles = cycles
        self.rng = np.random.default_rng(seed)
        self.rst_n = np.ones(cycles, bool)
        self.fr_valid = np.zeros(cycles, bool)
        self.codes = self.rng.integers(0, 16, size=(cycles, POLARIZATIONS, SAMPLES), dtype=np.uint8)
        self.cfg = {}
        last_time = core_time(cycles - 1) + CORE_PERIOD_PS
        self.mon_lines = (last_time - mon_time(0)) // mon_period() + 1
        self.mon_rst_n = np.ones(self.mon_lines, bool)
        self.traffic = []
        self.pauses = []
        self.load = None
        self.muted = None
        self.latency_probe = None
        self.gain_change = None
        self.expected_samples = {}
        self.late_samples = {}
        self.exact_samples = {}

    # RESETS

    def core_reset(self, edge, length=MIN_RESET):
        if length < MIN_RESET:
            raise StimulusError("core reset shorter than its stated minimum")
        self.rst_n[edge:edge + length] = False
        return edge + length

    def mon_reset(self, mon_edge, length=MIN_MON_RESET):
        if length < MIN_MON_RESET:
            raise StimulusError("monitor reset shorter than its stated minimum")
        self.mon_rst_n[mon_edge:mon_edge + length] = False
        return mon_edge + length

    def power_up(self, edge=0):
        """Both resets, the monitor reset from the first monitor edge after the core reset's
        first edge. Returns the ready cycle."""
        release = self.core_reset(edge)
        self.mon_reset(mon_edge_before(core_time(edge)) + 1)
        return release + READY_DELAY + 1

    def opening(self, cycles, monitor_end=None, **config):
        """The opening that most cases share: power-up, symbols on every lane up to `cycles`,
        the configuration once ready, and the monitor from cycle 200. Returns the ready cycle."""
        ready = self.power_up()
        self.symbols(ready, cycles)
        self.configure(ready, **config)
        self.monitor(200, cycles if monitor_end is None else monitor_end)
        return ready

    # SYMBOLS

    def symbols(self, start, end, pattern="random"):
        self.fr_valid[start:end] = True
        if pattern == "plus3":
            self.codes[start:end] = CODE_PLUS3
        elif pattern == "minus3":
            self.codes[start:end] = CODE_MINUS3

    def constant(self, start, end, level_i, level_q, polarizations=range(POLARIZATIONS)):
        self.fr_valid[start:end] = True
        self.codes[start:end, list(polarizations)] = RAIL_CODE[level_i] | RAIL_CODE[level_q] << 2

    def block(self, edge, sum_i, sum_q, polarizations=range(POLARIZATIONS)):
        """One valid block whose I levels add up to sum_i and whose Q levels add up to sum_q."""
        self.fr_valid[edge] = True
        codes = [RAIL_CODE[i] | RAIL_CODE[q] << 2 for i, q in zip(rail_levels(sum_i), rail_levels(sum_q))]
        self.codes[edge, list(polarizations)] = codes

    def gap(self, edge, length):
        self.fr_valid[edge:edge + length] = False

    # PACKETS

    def packet(self, edge, unit, register, data=0, write=False, crc_error=False, check="exact"):
        if edge in self.cfg:
            raise ValueError(f"{self.name}: two packets at edge {edge}")
        word = make_word(int(write), unit, register, data)
        if crc_error:
            word ^= 0x01
        self.cfg[edge] = (word, check)
        return edge + 1

    def write(self, edge, unit, register, data, **options):
        return self.packet(edge, unit, register, data, write=True, **options)

    def read(self, edge, unit, register, **options):
        return self.packet(edge, unit, register, write=False, **options)

    def sequence(self, edge, items):
        for item in items:
            while edge in self.cfg:
                edge += 1
            operation, unit, register = item[:3]
            data = item[3] if len(item) > 3 else 0
            options = item[4] if len(item) > 4 else {}
            self.packet(edge, unit, register, data, write=operation == "w", **options)
            edge += 1
        return edge

    def configure(self, edge, lanes=range(LANES), scale=None, droop_shift=9, gain=None, mu=1, enable=1):
        items = [("w", UNIT_ALL, DROOP_SHIFT, droop_shift), ("w", UNIT_ALL, LMS_MU, mu),
                 ("w", UNIT_ALL, LMS_ENABLE, enable)]
        for lane in lanes:
            rail_a, rail_b = coefficients(lane, scale)
            for tap in range(TAPS):
                items.append(("w", lane, COEF_A + tap, rail_a[tap]))
                items.append(("w", lane, COEF_B + tap, rail_b[tap]))
        for lane in lanes:
            value = 900 + 40 * lane if gain is None else gain
            items.append(("w", lane, GAIN, value))
        items.append(("w", UNIT_ALL, COMMIT, 0))
        return self.sequence(edge, items)

    def read_counters(self, edge, mode="exact"):
        if mode == "exact":
            items = [("r", UNIT_TOP, counter) for counter in COUNTERS]
        else:
            items = [("r", UNIT_TOP, DROP_FULL, 0, {"check": "sum"}),
                     ("r", UNIT_TOP, DROP_LOOKUP, 0, {"check": "sum"}),
                     ("r", UNIT_TOP, ACCEPTED, 0, {"check": "sum_end"}),
                     ("r", UNIT_TOP, CRC_ERRORS)]
        return self.sequence(edge, items)

    def register_traffic(self, start, end, spacing=(20, 60), lanes=range(LANES)):
        registers = [GAIN, STATE, COEF_A, COEF_A + 1, COEF_B, DROOP_SHIFT, LMS_MU, LMS_ENABLE, COMMIT]
        lanes = list(lanes)
        edge = start
        while edge < end:
            edge += int(self.rng.integers(*spacing))
            if edge >= end:
                break
            if self.rng.random() < 0.1:
                self.sequence(edge, [("r", UNIT_TOP, MUTE)])
            else:
                lane = lanes[int(self.rng.integers(len(lanes)))]
                register = registers[int(self.rng.integers(len(registers)))]
                self.sequence(edge, [("r", lane, register)])

    # MONITOR

    def monitor(self, start, end, lanes=range(LANES), latency_ns=(150, 850), plant_gain=1600, noise=3,
                during_reset="pause"):
        self.traffic.append(Traffic("plant", start, end, lanes, latency_ns=latency_ns,
                                    plant_gain=plant_gain, noise=noise, during_reset=during_reset))

    def burst(self, start, end, lanes=range(LANES), latency_ns=(150, 850)):
        """A sample on every monitor edge, each carrying its record's target over four, so
        that it moves no gain whether it is accepted or refused."""
        self.traffic.append(Traffic("burst", start, end, lanes, latency_ns=latency_ns))

    def expect_sample(self, mon_edge, outcome):
        """The sample at this monitor edge must exist and have exactly this outcome."""
        self.expected_samples[mon_edge] = outcome

    def probe(self, start, end, kind, offsets, lanes=range(LANES)):
        self.traffic.append(Traffic(kind, start, end, lanes, offsets=list(offsets)))

    def stale(self, start, end, numbers, lanes=range(LANES), plant_gain=1600):
        self.traffic.append(Traffic("stale", start, end, lanes, numbers=numbers, plant_gain=plant_gain,
                                    noise=0))

    def numbered(self, start, end, turns, plant_gain=1600):
        """Noise-free samples of records drawn from (first, last), the (lane, range) turns in order."""
        self.traffic.append(Traffic("numbered", start, end, [lane for lane, _ in turns], turns=list(turns),
                                    plant_gain=plant_gain, noise=0))

    def late_sample(self, mon_edge, lane, number, offset, delivered):
        """A noise-free sample of record `number` at this monitor edge, `offset` above the
        record's target over four, which the top delivers to the tile at core edge
        `delivered`. The interface leaves that edge free within its bounds, so the case takes
        it from the RTL's lookup pipeline and the model checks it against the bounds."""
        self.late_samples[mon_edge] = (lane, number, offset, delivered)

    def exact_sample(self, mon_edge, lane, number, sample):
        """A sample of value `sample` for record `number` at this monitor edge, which must be
        accepted, and exactly so."""
        self.exact_samples[mon_edge] = (lane, number, sample)
        self.expected_samples[mon_edge] = ACCEPT

    def pause(self, start, end):
        self.pauses.append((start, end))

    # WINDOWS

    def windows(self, load=None, muted=None, latency_probe=None):
        self.load = load
        self.muted = muted
        self.latency_probe = latency_probe

    def require_gain_change(self, start, end):
        self.gain_change = (start, end)


class Schedule:
    """What the stimulus will do, worked out before the simulation."""

    def __init__(self, run):
        rst = run.rst_n
        self.resets = []
        for edge in range(run.cycles):
            if not rst[edge] and (edge == 0 or rst[edge - 1]):
                self.resets.append([edge, None])
            if rst[edge] and edge and not rst[edge - 1]:
                self.resets[-1][1] = edge
        self.mon_resets = []
        for edge in range(run.mon_lines):
            if not run.mon_rst_n[edge] and (edge == 0 or run.mon_rst_n[edge - 1]):
                self.mon_resets.append([edge, None])
            if run.mon_rst_n[edge] and edge and not run.mon_rst_n[edge - 1]:
                self.mon_resets[-1][1] = edge

        def sampled(edge):
            return True if edge < 0 else bool(rst[edge])

        def reset_edge(edge):
            return edge >= 2 and not sampled(edge - 2)

        def ready_after(edge):
            return edge >= 4 and sampled(edge - 2) and sampled(edge - 3) and sampled(edge - 4)

        self.mute_changes = [[] for _ in range(LANES)]
        self.counter_edges = []
        self.lms_mu_edges = [[] for _ in range(LANES)]
        mute = 0
        writes = {}
        for edge in sorted(run.cfg):
            word, _ = run.cfg[edge]
            if not ready_after(edge - 1) or reset_edge(edge):
                continue
            fields = decode_word(word)
            if not fields["crc_ok"]:
                continue
            unit, register = fields["unit"], fields["register"]
            if unit == UNIT_TOP and register in (DROP_FULL, DROP_LOOKUP, ACCEPTED):
                self.counter_edges.append(edge + 1)
            if unit == UNIT_TOP and register == MUTE and fields["flag"]:
                writes[edge + 1] = fields["data"] & 0xFF
            if fields["flag"] and register == LMS_MU and (unit < LANES or unit == UNIT_ALL):
                for lane in (range(LANES) if unit == UNIT_ALL else [unit]):
                    self.lms_mu_edges[lane].append(edge + TILE_ACCESS_DELAY)
        for edge in range(run.cycles):
            value = mute
            if reset_edge(edge):
                value = 0
            elif edge in writes:
                value = writes[edge]
            for lane in range(LANES):
                if (value ^ mute) >> lane & 1:
                    self.mute_changes[lane].append(edge)
            mute = value
        self.counter_edges.sort()

    def era_at(self, edge):
        for start, end in reversed(self.resets):
            if end is not None and end + 2 <= edge:
                return end
        return None

    def in_free_window(self, time):
        for start, end in self.resets:
            if core_time(start) <= time <= \
                    core_time(end + READY_DELAY + FREE_AFTER_READY + 4):
                return True
        for mon_start, mon_end in self.mon_resets:
            low, high = mon_time(mon_start), mon_time(mon_end)
            if not low <= time <= high + (FREE_AFTER_READY + 4) * CORE_PERIOD_PS:
                continue
            if any(core_time(start) <= high and core_time(end) >= low for start, end in self.resets):
                return True
        return False

    @staticmethod
    def near(edges, low, high):
        return bisect.bisect_right(edges, high) > bisect.bisect_left(edges, low)


class MonitorSource:
    def __init__(self, run, top, schedule):
        self.run = run
        self.top = top
        self.schedule = schedule
        self.rng = np.random.default_rng(zlib.crc32(run.name.encode()) + 1)
        self.lines = np.zeros((run.mon_lines, 5), np.int64)
        self.samples = {}

    def _active(self, first):
        for start, end in self.run.pauses:
            if start <= first < end:
                return None
        for traffic in reversed(self.run.traffic):
            if traffic.start <= first < traffic.end:
                return traffic
        return None

    def _lane_clear(self, lane, first, last):
        schedule = self.schedule
        return not (schedule.near(schedule.mute_changes[lane], first - 6, last + 6)
                    or schedule.near(schedule.lms_mu_edges[lane], first - 4, last + 16))

    def _plant(self, era, number, lane, traffic):
        log = self.top.logs[era]
        target = int(log.target[number][lane])
        state = int(log.state[number][lane])
        corr = int(log.corr[number][lane])
        noise = int(self.rng.integers(-traffic.options["noise"], traffic.options["noise"] + 1))
        seen = target + corr - ((traffic.options["plant_gain"] * state) >> 22)
        return clamp((seen >> 2) + noise, 10)

    def _choose(self, mon_edge, traffic):
        time_ps = mon_time(mon_edge)
        first = core_edge_after(time_ps)
        last = first + LOOKUP_BOUND
        schedule = self.schedule
        if schedule.near(schedule.counter_edges, first - 4, last + 10):
            return None
        era = schedule.era_at(first)
        if era is None:
            return None

        # Inside a reset window a sample names a record far ahead, so it can only be
        # ignored or dropped, and only DROP_LOOKUP is left open.
        if schedule.in_free_window(time_ps):
            if traffic.kind != "plant" or traffic.options["during_reset"] == "pause":
                return None
            lane = traffic.lanes[int(self.rng.integers(len(traffic.lanes)))]
            ahead = max(0, (first - era - RECORD_START) // RECORD_SPACING) + INDEX_MODULO // 2
            return lane, ahead % INDEX_MODULO, int(self.rng.integers(-512, 512)), True

        if traffic.kind == "numbered":
            turns = traffic.options["turns"]
            lane, (low, high) = turns[traffic.turn % len(turns)]
            traffic.turn += 1
            if not self._lane_clear(lane, first, last):
                return None
            number = int(self.rng.integers(low, high + 1))
            return lane, number % INDEX_MODULO, self._plant(era, number, lane, traffic), False

        lanes = [lane for lane in traffic.lanes if self._lane_clear(lane, first, last)]
        if not lanes:
            return None
        lane = lanes[int(self.rng.integers(len(lanes)))]

        # Under a stressed mon_clk an exact sample waits until the FIFO cannot be full.
        if traffic.kind != "burst" and self.top.crowded(mon_edge):
            return None

        if traffic.kind in ("plant", "burst"):
            low, high = traffic.options["latency_ns"]
            history = (time_ps - core_time(era + RECORD_START + RECORD_SPACING)) // 1000
            if history < low:
                return None
            latency = int(self.rng.integers(low * 1000, min(high, history) * 1000 + 1))
            seen_edge = (time_ps - latency - core_time(0)) // CORE_PERIOD_PS
            number = (seen_edge - era - RECORD_START) // RECORD_SPACING
            log = self.top.logs.get(era)
            if number < 0 or log is None or number >= len(log.produced):
                return None
            if traffic.kind == "burst":
                return lane, number % INDEX_MODULO, None, True
            return lane, number % INDEX_MODULO, self._plant(era, number, lane, traffic), False

        if traffic.kind == "stale":
            low, high = traffic.options["numbers"]
            number = int(self.rng.integers(low, high + 1))
            return lane, number % INDEX_MODULO, self._plant(era, number, lane, traffic), False

        offsets = traffic.options["offsets"]
        offset = offsets[traffic.turn % len(offsets)]
        lane = traffic.lanes[traffic.turn % len(traffic.lanes)]
        traffic.turn += 1
        number = round((first - offset - era - RECORD_START) / RECORD_SPACING)
        if traffic.kind == "overwrite":
            number -= RECORD_DEPTH
        if number < 0:
            return None
        return lane, number % INDEX_MODULO, None, True

    def line(self, mon_edge):
        run = self.run
        mon_rst_n = bool(run.mon_rst_n[mon_edge])
        if mon_edge in run.late_samples:
            self._late(mon_edge, mon_rst_n)
            return
        if mon_edge in run.exact_samples:
            lane, number, sample = run.exact_samples[mon_edge]
            index = number % INDEX_MODULO
            self.samples[mon_edge] = self.top.observe(mon_edge, mon_rst_n, True, lane, index, sample)
            self.lines[mon_edge] = (mon_rst_n, 1, lane, index, sample)
            return
        choice = None
        traffic = self._active(core_edge_after(mon_time(mon_edge)))
        if traffic is not None:
            choice = self._choose(mon_edge, traffic)
        if choice is None:
            self.top.observe(mon_edge, mon_rst_n, False)
            self.lines[mon_edge] = (mon_rst_n, 0, 0, 0, 0)
            return
        lane, index, sample, free = choice
        result = self.top.observe(mon_edge, mon_rst_n, True, lane, index, sample, free)
        self.samples[mon_edge] = result
        self.lines[mon_edge] = (mon_rst_n, 1, lane, index, 0 if sample is None else sample)

    def _late(self, mon_edge, mon_rst_n):
        lane, number, offset, delivered = self.run.late_samples[mon_edge]
        era = self.schedule.era_at(core_edge_after(mon_time(mon_edge)))
        target = int(self.top.logs[era].target[number][lane])
        sample = clamp((target >> 2) + offset, 10)
        index = number % INDEX_MODULO
        result = self.top.observe(mon_edge, mon_rst_n, True, lane, index, sample, delivered=delivered)
        self.samples[mon_edge] = result
        self.lines[mon_edge] = (mon_rst_n, 1, lane, index, sample)

    def finish(self):
        summary = {ACCEPT: 0, DROP: 0, IGNORED: 0, REFUSED: 0, "open": 0, "late": 0}
        for mon_edge, result in self.samples.items():
            if result == IGNORED:
                summary[IGNORED] += 1
                continue
            if result.outcomes is None:
                summary["late"] += 1
            elif len(result.outcomes) > 1:
                summary["open"] += 1
            else:
                summary[next(iter(result.outcomes))] += 1
            if result.sample is None:
                result.sample = 0
            self.lines[mon_edge, 4] = result.sample
        return summary


def load_case(name):
    path = CASES / f"{name}.py"
    spec = importlib.util.spec_from_file_location(f"case_{name}", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def simulate(run):
    top = Top()
    schedule = Schedule(run)
    source = MonitorSource(run, top, schedule)
    cycles = run.cycles
    known = np.zeros(cycles, bool)
    fr_ready = np.zeros(cycles, bool)
    rsp_valid = np.zeros(cycles, bool)
    rsp_word = np.zeros(cycles, np.int64)
    rsp_mode = np.zeros(cycles, np.int64)
    record_valid = np.zeros(cycles, bool)
    record_index = np.zeros(cycles, np.int64)
    dac_valid = np.zeros((cycles, LANES), bool)
    dac = np.zeros((cycles, LANES, SAMPLES), np.int8)
    applied = np.zeros((cycles, LANES), bool)

    mon_edge = 0
    for edge in range(cycles):
        while mon_edge < run.mon_lines and mon_time(mon_edge) < core_time(edge):
            source.line(mon_edge)
            mon_edge += 1
        word, check = run.cfg.get(edge, (0, "exact"))
        out = top.step(edge, run.rst_n[edge], run.fr_valid[edge], edge in run.cfg, word,
                       run.codes[edge], check)
        known[edge] = out["known"]
        fr_ready[edge] = out["fr_ready"]
        rsp_valid[edge] = out["rsp_valid"]
        rsp_word[edge] = out["rsp_word"]
        if out["rsp_valid"]:
            rsp_mode[edge] = RSP_MODES[out["rsp_packet"].check]
        record_valid[edge] = out["record_valid"]
        record_index[edge] = out["record_index"]
        dac_valid[edge] = out["dac_valid"]
        dac[edge] = out["dac"]
        applied[edge] = out["gain_applied"]
    while mon_edge < run.mon_lines:
        source.lines[mon_edge] = (run.mon_rst_n[mon_edge], 0, 0, 0, 0)
        mon_edge += 1

    for lane in range(LANES):
        if top.mute_change_edges[lane] != schedule.mute_changes[lane]:
            raise AssertionError(f"lane {lane}: mute changes differ from the schedule")
    return {
        "top": top, "source": source, "summary": source.finish(), "check": known,
        "fr_ready": fr_ready, "rsp_valid": rsp_valid, "rsp_word": rsp_word, "rsp_mode": rsp_mode,
        "record_valid": record_valid, "record_index": record_index, "dac_valid": dac_valid,
        "dac": dac, "applied": applied,
    }


def validate(run, result):
    check = result["check"]
    if run.load is not None:
        start, end = run.load
        if not result["dac_valid"][start:end].all() or not check[start:end].all():
            raise StimulusError("full-load window has an idle or unchecked cycle")
    if run.muted is not None:
        start, end = run.muted
        if result["dac_valid"][start:end].any() or not check[start:end].all():
            raise StimulusError("muted window has a valid DAC word or an unchecked cycle")
    if run.latency_probe is not None:
        probe = run.latency_probe
        valid = result["dac_valid"][:, 0]
        if valid[probe + 1:probe + 5].any() or not valid[probe + 5]:
            raise StimulusError("latency probe does not follow an idle gap")
    samples = result["source"].samples
    for mon_edge, outcome in sorted(run.expected_samples.items()):
        found = samples.get(mon_edge)
        if found is None:
            raise StimulusError(f"no sample at monitor edge {mon_edge}")
        if IGNORED in (found, outcome):
            if found != outcome:
                raise StimulusError(f"sample at monitor edge {mon_edge} is not {outcome}")
        elif found.outcomes != {outcome}:
            raise StimulusError(f"sample at monitor edge {mon_edge} has outcomes {found.outcomes}, "
                                f"not exactly {outcome}")
    if run.gain_change is not None:
        start, end = run.gain_change
        changed = result["applied"][start:end].any(axis=1) & check[start:end]
        if not changed.any() or not check[start:end].all():
            raise StimulusError("no gain change by the LMS inside the checked window")


HEX = np.frombuffer(b"0123456789abcdef", np.uint8)


def hex_lines(nibbles):
    rows = np.empty((nibbles.shape[0], nibbles.shape[1] + 1), np.uint8)
    rows[:, :-1] = HEX[nibbles]
    rows[:, -1] = ord("\n")
    return rows.tobytes()


def value_nibbles(values, digits):
    shifts = np.arange(digits - 1, -1, -1, dtype=np.int64) * 4
    return ((values[:, None] >> shifts[None, :]) & 0xF).astype(np.uint8)


def byte_nibbles(data):
    data = data.astype(np.uint8)
    return np.stack((data >> 4, data & 0xF), axis=-1).reshape(data.shape[0], -1)


def write_vectors(run, result, directory, mon_half_ps):
    directory.mkdir(parents=True, exist_ok=True)
    cycles = run.cycles

    # core_in.hex: {3'b0, rst_n, fr_valid, fr_cfg_valid, fr_cfg_data, fr_data} in 552 bits
    cfg_valid = np.array([edge in run.cfg for edge in range(cycles)], np.int64)
    cfg_word = np.array([run.cfg.get(edge, (0, ""))[0] for edge in range(cycles)], np.int64)
    head = (run.rst_n.astype(np.int64) << 34) | (run.fr_valid.astype(np.int64) << 33) \
        | (cfg_valid << 32) | cfg_word
    symbols = run.codes.reshape(cycles, POLARIZATIONS * SAMPLES)[:, ::-1]
    (directory / "core_in.hex").write_bytes(
        hex_lines(np.concatenate((value_nibbles(head, 10), symbols), axis=1)))

    # mon_in.hex: {mon_rst_n, obs_valid, obs_lane, obs_index, obs_sample} in 28 bits
    lines = result["source"].lines
    mon = (lines[:, 0] << 26) | (lines[:, 1] << 25) | (lines[:, 2] << 22) | (lines[:, 3] << 10) \
        | (lines[:, 4] & 0x3FF)
    (directory / "mon_in.hex").write_bytes(hex_lines(value_nibbles(mon, 7)))

    # core_exp.hex: {rsp_mode, check, fr_ready, fr_rsp_valid, dac_record_valid, fr_rsp_data,
    # dac_record_index, dac_valid, dac lanes 7 to 0} in 2108 bits
    dac_valid = (result["dac_valid"].astype(np.int64) << np.arange(LANES)).sum(axis=1)
    head = (result["rsp_mode"] << 56) | (result["check"].astype(np.int64) << 55) \
        | (result["fr_ready"].astype(np.int64) << 54) | (result["rsp_valid"].astype(np.int64) << 53) \
        | (result["record_valid"].astype(np.int64) << 52) | (result["rsp_word"] << 20) \
        | (result["record_index"] << 8) | dac_valid
    words = result["dac"][:, ::-1, ::-1].reshape(cycles, LANES * SAMPLES)
    (directory / "core_exp.hex").write_bytes(
        hex_lines(np.concatenate((value_nibbles(head, 15), byte_nibbles(words)), axis=1)))

    def edge_or_none(value):
        return NONE if value is None else value

    meta = [cycles, run.mon_lines,
            edge_or_none(run.load and run.load[0]), edge_or_none(run.load and run.load[1]),
            edge_or_none(run.muted and run.muted[0]), edge_or_none(run.muted and run.muted[1]),
            edge_or_none(run.latency_probe), mon_half_ps]
    (directory / "meta.hex").write_text("".join(f"{word:08x}\n" for word in meta))


def generate(name, out):
    started = time.time()
    module = load_case(name)
    half_ps = getattr(module, "MON_HALF_PS", MON_HALF_PS)
    set_monitor_clock(half_ps)
    run = Run(name, module.CYCLES, zlib.crc32(name.encode()))
    module.build(run)
    result = simulate(run)
    validate(run, result)
    write_vectors(run, result, out / name, half_ps)
    summary = result["summary"]
    top = result["top"]
    responses = int(result["rsp_valid"].sum())
    changes = int(result["applied"].any(axis=1).sum())
    unchecked = int((~result["check"]).sum())
    print(f"{name}: {run.cycles} cycles ({unchecked} unchecked), {len(run.cfg)} packets, "
          f"{responses} responses, samples accepted {summary[ACCEPT]} dropped {summary[DROP]} "
          f"ignored {summary[IGNORED]} open {summary['open']} unresolved {summary['late']}, "
          f"{changes} gain steps, final gains {top.tiles.gain.tolist()}, "
          f"{time.time() - started:.1f} s")
    if half_ps != MON_HALF_PS:
        floors = ", ".join(f"at least {floor} at edge {edge}" for edge, floor in top.saturation_floors)
        print(f"{name}: mon_clk half period {half_ps} ps, outside the specification; "
              f"DROP_FULL refusals {floors or 'not read as saturated'}")
    return run.cycles


def main():
    parser = argparse.ArgumentParser(description="Write testbench vectors from the reference model.")
    parser.add_argument("--out", default=str(ROOT / "build" / "vectors"))
    parser.add_argument("cases", nargs="*")
    arguments = parser.parse_args()
    names = arguments.cases or sorted(path.stem for path in CASES.glob("*.py"))
    out = pathlib.Path(arguments.out)
    total = 0
    failed = 0
    for name in names:
        try:
            total += generate(name, out)
        except StimulusError as error:
            print(f"{name}: stimulus refused: {error}")
            failed += 1
    print(f"{len(names) - failed} runs written, {failed} refused, {total} core cycles")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
