import bisect
from collections import deque

import numpy as np

# SIZES
LANES = 8
POLARIZATIONS = 4
SAMPLES = 32
TAPS = 4
HISTORY = TAPS - 1
EPOCH_SLOTS = 8
GROUPS = 4

# TESTBENCH CLOCKS
CORE_PERIOD_PS = 888
CORE_FIRST_PS = 444
MON_HALF_PS = 2000              # the specified 250 MHz

# TOP TIMING
TOP_ACCESS_DELAY = 1
TILE_ACCESS_DELAY = 4
RESPONSE_DELAY = 10
RECORD_START = 8
RECORD_SPACING = 4
RECORD_DEPTH = 256
INDEX_MODULO = 4096
EPOCH_RECORDS = 64
APPLY_DELAY = 16
APPLY_LAG = 5
RECORD_WRITE_DELAYS = (1, 4)
LOOKUP_BOUND = 48
FREE_AFTER_READY = 64
READY_DELAY = 4

# Margins of the model's own around the windows of the specification, in core cycles.
LOOKUP_MARGIN = 2
COUNT_LAG = 4
DELIVERY_BOUND = 12
CRC_COUNT_WINDOW = (1, 10)
STATUS_SETTLE = 8

# CROSSING FIFO
FIFO_DEPTH = 8
POINTER_RETURN = 4              # core cycles for the read pointer to reach the write side

# TILE REGISTERS
COEF_A = 0x00
COEF_B = 0x08
COMMIT = 0x10
DROOP_SHIFT = 0x11
GAIN = 0x12
LMS_MU = 0x13
LMS_ENABLE = 0x14
STATE = 0x15

# TOP REGISTERS
UNIT_TOP = 8
UNIT_ALL = 15
MUTE = 0x00
STATUS = 0x01
DROP_FULL = 0x02
DROP_LOOKUP = 0x03
CRC_ERRORS = 0x04
ACCEPTED = 0x05
COUNTERS = (DROP_FULL, DROP_LOOKUP, CRC_ERRORS, ACCEPTED)
COUNTER_MAX = 16383

# LOOKUP OUTCOMES
ACCEPT = "accept"
DROP = "drop"
IGNORED = "ignored"
REFUSED = "refused"
OUTCOME_ORDER = {ACCEPT: 0, DROP: 1, IGNORED: 2, REFUSED: 3}
OUTCOME_COUNTS = {
    ACCEPT: {ACCEPTED: 1},
    DROP: {DROP_LOOKUP: 1},
    IGNORED: {},
    REFUSED: {DROP_FULL: 1},
}

# Gray codes 00, 01, 10, 11 in that order
GRAY_LEVEL = np.array([-3, -1, 3, 1], dtype=np.int64)


class StimulusError(Exception):
    pass


def core_time(edge):
    return CORE_FIRST_PS + CORE_PERIOD_PS * edge


# A stress run may drive mon_clk faster than specified. The run sets its half period before
# anything else is built, and every monitor time below follows it.
monitor_half_ps = MON_HALF_PS


def set_monitor_clock(half_ps):
    global monitor_half_ps
    monitor_half_ps = half_ps


def monitor_stressed():
    return monitor_half_ps < MON_HALF_PS


def mon_period():
    return 2 * monitor_half_ps


def mon_time(edge):
    return monitor_half_ps * (2 * edge + 1)


def mon_edge_before(time_ps):
    return (time_ps - mon_time(0)) // mon_period()


def core_edge_after(time_ps):
    return (time_ps - CORE_FIRST_PS) // CORE_PERIOD_PS + 1


def clamp(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return max(low, min(high, value))


def saturate(values, bits):
    return np.minimum(np.maximum(values, -(1 << (bits - 1))), (1 << (bits - 1)) - 1)


def sign_extend(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def sign(value):
    return (value > 0) - (value < 0)


def crc8(value, width=24):
    crc = 0
    for bit in range(width - 1, -1, -1):
        feedback = ((crc >> 7) & 1) ^ ((value >> bit) & 1)
        crc = (crc << 1) & 0xFF
        if feedback:
            crc ^= 0x07
    return crc


def make_word(flag, unit, register, data):
    upper = ((flag & 1) << 23) | ((unit & 0xF) << 19) | ((register & 0x1F) << 14) | (data & 0x3FFF)
    return (upper << 8) | crc8(upper)


def decode_word(word):
    upper = word >> 8
    return {
        "flag": (word >> 31) & 1,
        "unit": (word >> 27) & 0xF,
        "register": (word >> 22) & 0x1F,
        "data": (word >> 8) & 0x3FFF,
        "crc_ok": crc8(upper) == (word & 0xFF),
    }


def tile_register_known(register, write):
    if register < COEF_B:
        return register < TAPS
    if register < COMMIT:
        return register - COEF_B < TAPS
    if register == STATE:
        return not write
    return COMMIT <= register <= LMS_ENABLE


def top_register_known(register, write):
    if register == STATUS and write:
        raise StimulusError("a write to STATUS has no stated outcome")
    return register <= ACCEPTED


def epoch_of_index(index):
    return (index >> 6) & 7


class Tiles:
    """The eight tiles, one row of every array per lane."""

    DATAPATH = (
        "select", "history", "v2", "multiple", "partial", "v3", "target", "v4",
        "dac", "dac_valid", "block_part", "block_sum", "state", "product1",
        "product2", "corr", "rec_valid", "rec_target", "rec_state", "acc", "acc_load",
        "acc_rise", "acc_fall", "acc_crossed",
    )

    def __init__(self):
        # REGISTER DOMAIN
        self.shadow = np.zeros((LANES, 2, TAPS), np.int64)
        self.active = np.zeros((LANES, 2, TAPS), np.int64)
        self.droop_shift = np.full(LANES, 15, np.int64)
        self.gain = np.zeros(LANES, np.int64)
        self.lms_mu = np.zeros(LANES, np.int64)
        self.lms_enable = np.zeros(LANES, np.int64)
        self.mq1 = np.zeros(LANES, bool)
        self.mq2 = np.zeros(LANES, bool)
        self.lms_held = []                                      # LMS input register: observations
        self.apply_held = np.full(LANES, -1, np.int64)          # and the epoch to apply, -1 for none
        self.cfg_rdata = np.zeros(LANES, np.int64)

        # DATAPATH DOMAIN
        self.select = np.zeros((LANES, 2, SAMPLES), np.int64)   # picked level, 0 with no select
        self.history = np.zeros((LANES, 2, HISTORY), np.int64)
        self.v2 = np.zeros(LANES, bool)
        self.multiple = np.zeros((LANES, 2, TAPS), np.int64)    # +c, from which -3c, -c and +3c follow
        self.partial = np.zeros((LANES, 2, SAMPLES), np.int64)
        self.v3 = np.zeros(LANES, bool)
        self.target = np.zeros((LANES, SAMPLES), np.int64)
        self.v4 = np.zeros(LANES, bool)
        self.dac = np.zeros((LANES, SAMPLES), np.int64)
        self.dac_valid = np.zeros(LANES, bool)
        self.block_part = np.zeros((LANES, GROUPS), np.int64)
        self.block_sum = np.zeros(LANES, np.int64)
        self.state = np.zeros(LANES, np.int64)
        self.product1 = np.zeros(LANES, np.int64)
        self.product2 = np.zeros(LANES, np.int64)
        self.corr = np.zeros(LANES, np.int64)
        self.rec_valid = np.zeros(LANES, bool)
        self.rec_target = np.zeros(LANES, np.int64)
        self.rec_state = np.zeros(LANES, np.int64)
        self.acc = np.zeros((LANES, EPOCH_SLOTS), np.int64)

        # Sum of |t| of the nonzero steps taken into each accumulator since it was cleared.
        # Below 2^21 the saturation of the sum cannot act, so the order of the observations
        # is free. From 2^21 on the sum is still fixed if no two steps of opposite signs can
        # reach the tile in either order, since steps of one sign give the same saturated sum
        # in any order. acc_rise and acc_fall hold the first and last edges at which the
        # rising and the falling steps so far may reach the tile ((0, 0) for none), and
        # acc_crossed is set once a step's window meets one of the other sign.
        self.acc_load = np.zeros((LANES, EPOCH_SLOTS), np.int64)
        self.acc_rise = np.zeros((LANES, EPOCH_SLOTS, 2), np.int64)
        self.acc_fall = np.zeros((LANES, EPOCH_SLOTS, 2), np.int64)
        self.acc_crossed = np.zeros((LANES, EPOCH_SLOTS), bool)

    def read_register(self, lane, register):
        if register < COEF_B:
            return int(self.shadow[lane, 0, register]) & 0x3FFF
        if register < COMMIT:
            return int(self.shadow[lane, 1, register - COEF_B]) & 0x3FFF
        if register == COMMIT:
            return 0
        if register == DROOP_SHIFT:
            return int(self.droop_shift[lane])
        if register == GAIN:
            return int(self.gain[lane]) & 0x3FFF
        if register == LMS_MU:
            return int(self.lms_mu[lane])
        if register == LMS_ENABLE:
            return int(self.lms_enable[lane])
        return (int(self.state[lane]) >> 10) & 0x3FFF

    def _advance(self, sym_valid, levels, rec_take):
        # C2 TO C5
        extended = np.concatenate((self.history, self.select), axis=2)
        partial = np.zeros_like(self.partial)
        for tap in range(TAPS):
            partial += self.multiple[:, :, tap, None] * extended[:, :, HISTORY - tap:HISTORY - tap + SAMPLES]
        target = self.partial[:, 0] + self.partial[:, 1]
        dac = saturate((self.target + self.corr[:, None] + 8) >> 4, 8)

        # DROOP LOOP AND CORRECTION
        block_part = self.target.reshape(LANES, GROUPS, SAMPLES // GROUPS).sum(axis=2)
        block_sum = self.block_part.sum(axis=1)
        state = saturate(self.state - (self.state >> self.droop_shift) + self.block_sum, 24)
        product1 = self.gain * self.state
        corr = self.product2 >> 22

        # RECORD
        rec_valid = np.full(LANES, bool(rec_take))
        rec_target = self.target[:, 0] if rec_take else self.rec_target
        rec_state = self.state.copy() if rec_take else self.rec_state

        return {
            "select": np.where(sym_valid, levels, 0),
            "history": self.select[:, :, SAMPLES - HISTORY:],
            "v2": np.full(LANES, bool(sym_valid)),
            "multiple": self.active,
            "partial": partial,
            "v3": self.v2,
            "target": target,
            "v4": self.v3,
            "dac": dac,
            "dac_valid": self.v4,
            "block_part": block_part,
            "block_sum": block_sum,
            "state": state,
            "product1": product1,
            "product2": self.product1,
            "corr": corr,
            "rec_valid": rec_valid,
            "rec_target": rec_target,
            "rec_state": rec_state,
        }

    def edge(self, reset, mute, sym_valid, levels, access, rec_take, lms, apply_epoch):
        """One edge of clk at every tile.

        reset, mute: bool per lane. levels: (LANES, 2, SAMPLES) rail levels.
        access: {lane: (write, register, data)}. lms: [(lane, epoch, target, state, sample,
        window)], window being the first and last edges at which the observation may reach the
        tile.
        apply_epoch: None or the epoch sent with lms_apply.
        Returns the lanes whose gain an apply changed.
        """
        datapath = ~self.mq2 | reset
        running = datapath & ~mute & ~reset
        cleared = datapath & mute & ~reset

        # LMS INPUT REGISTER
        # The tile registers its LMS inputs, so an observation or an apply
        # sampled at one datapath edge acts at the next. The register is in the
        # datapath domain and holds its value through edges that the gate stops.
        for lane, *_ in lms:
            if not running[lane]:
                raise AssertionError("observation delivered to a stopped tile")
        held_lms = [item for item in self.lms_held if running[item[0]]]
        held_apply = np.where(running, self.apply_held, -1)
        self.lms_held = [item for item in self.lms_held if not datapath[item[0]]] + list(lms)
        self.apply_held = np.where(running & (apply_epoch is not None),
                                   -1 if apply_epoch is None else apply_epoch,
                                   np.where(datapath, -1, self.apply_held))
        lms = held_lms

        # LMS
        acc, acc_load = self.acc, self.acc_load
        acc_rise, acc_fall, acc_crossed = self.acc_rise, self.acc_fall, self.acc_crossed
        if lms or (held_apply >= 0).any():
            acc, acc_load = acc.copy(), acc_load.copy()
            acc_rise, acc_fall, acc_crossed = acc_rise.copy(), acc_fall.copy(), acc_crossed.copy()
        for lane, epoch, lms_target, lms_state, sample, window in lms:
            error = sample - (lms_target >> 2)
            step = lms_state >> (8 + int(self.lms_mu[lane]))
            delta = -sign(error) * step
            acc[lane, epoch] = clamp(int(acc[lane, epoch]) + delta, 22)
            if delta:
                acc_load[lane, epoch] += abs(delta)
                same, other = (acc_rise, acc_fall) if delta > 0 else (acc_fall, acc_rise)
                if other[lane, epoch, 1] and window[0] <= other[lane, epoch, 1] \
                        and window[1] >= other[lane, epoch, 0]:
                    acc_crossed[lane, epoch] = True
                if same[lane, epoch, 1]:
                    same[lane, epoch] = (min(same[lane, epoch, 0], window[0]),
                                         max(same[lane, epoch, 1], window[1]))
                else:
                    same[lane, epoch] = window
            if acc_load[lane, epoch] >= 1 << 21 and acc_crossed[lane, epoch]:
                raise StimulusError(f"lane {lane} epoch {epoch}: the accumulator could saturate while "
                                    "steps of opposite signs may reach it in either order")
        gain = self.gain
        applied = np.zeros(LANES, bool)
        applying = held_apply >= 0
        if applying.any():
            apply_epoch = int(held_apply[applying][0])
            if any(item[1] == apply_epoch for item in lms):
                raise AssertionError("observation and apply for one epoch at one edge")
            moved = saturate(self.gain + (self.acc[:, apply_epoch] >> 8), 14)
            take = applying & (self.lms_enable == 1)
            applied = take & (moved != self.gain)
            gain = np.where(take, moved, gain)
            acc[applying, apply_epoch] = 0
            acc_load[applying, apply_epoch] = 0
            acc_rise[applying, apply_epoch] = 0
            acc_fall[applying, apply_epoch] = 0
            acc_crossed[applying, apply_epoch] = False
        else:
            apply_epoch = None

        # REGISTER ACCESS
        shadow, active, droop_shift = self.shadow, self.active, self.droop_shift
        lms_mu, lms_enable, cfg_rdata = self.lms_mu, self.lms_enable, self.cfg_rdata
        if access:
            shadow, active, droop_shift = shadow.copy(), active.copy(), droop_shift.copy()
            lms_mu, lms_enable, cfg_rdata = lms_mu.copy(), lms_enable.copy(), cfg_rdata.copy()
            if apply_epoch is None:
                gain = gain.copy()
        for lane, (write, register, data) in access.items():
            if not write:
                cfg_rdata[lane] = self.read_register(lane, register)
            elif register < COEF_B:
                shadow[lane, 0, register] = sign_extend(data, 10)
            elif register < COMMIT:
                shadow[lane, 1, register - COEF_B] = sign_extend(data, 10)
            elif register == COMMIT:
                active[lane] = self.shadow[lane]
            elif register == DROOP_SHIFT:
                droop_shift[lane] = data & 0xF
            elif register == GAIN:
                gain[lane] = sign_extend(data, 14)
                applied[lane] = False
            elif register == LMS_MU:
                lms_mu[lane] = data & 0xF
            elif register == LMS_ENABLE:
                lms_enable[lane] = data & 1

        if running.any():
            new = self._advance(sym_valid, levels, rec_take)
            new["acc"] = acc
            new["acc_load"] = acc_load
            new["acc_rise"] = acc_rise
            new["acc_fall"] = acc_fall
            new["acc_crossed"] = acc_crossed
        if running.all():
            for name in self.DATAPATH:
                setattr(self, name, new[name])
        elif running.any() or (cleared | reset).any():
            for name in self.DATAPATH:
                old = getattr(self, name)
                shape = (LANES,) + (1,) * (old.ndim - 1)
                value = np.where(running.reshape(shape), new[name], old) if running.any() else old
                value = np.where((cleared | reset).reshape(shape), 0, value)
                setattr(self, name, value.astype(old.dtype))

        if np.any(np.abs(self.target) >= 1 << 15) or np.any(np.abs(self.block_sum) >= 1 << 20):
            raise AssertionError("target or block sum outside its stated width")

        if reset.any():
            shadow = np.where(reset[:, None, None], 0, shadow)
            active = np.where(reset[:, None, None], 0, active)
            droop_shift = np.where(reset, 15, droop_shift)
            gain = np.where(reset, 0, gain)
            lms_mu = np.where(reset, 0, lms_mu)
            lms_enable = np.where(reset, 0, lms_enable)
            cfg_rdata = np.where(reset, 0, cfg_rdata)
            mute = mute & ~reset
            self.mq1 = self.mq1 & ~reset
            applied = applied & ~reset
        self.shadow, self.active, self.droop_shift = shadow, active, droop_shift
        self.gain, self.lms_mu, self.lms_enable, self.cfg_rdata = gain, lms_mu, lms_enable, cfg_rdata
        self.mq2 = self.mq1
        self.mq1 = mute
        return applied


class Packet:
    def __init__(self, edge, word, check):
        self.edge = edge
        self.word = word
        self.check = check
        fields = decode_word(word)
        self.write = fields["flag"]
        self.unit = fields["unit"]
        self.register = fields["register"]
        self.data = fields["data"]
        self.crc_ok = fields["crc_ok"]
        self.error = not self.crc_ok
        if self.crc_ok:
            if self.unit < LANES:
                self.error = not tile_register_known(self.register, self.write)
            elif self.unit == UNIT_TOP:
                self.error = not top_register_known(self.register, self.write)
            elif self.unit == UNIT_ALL:
                self.error = not self.write or not tile_register_known(self.register, True)
            else:
                self.error = True
        self.value = self.data if self.write else 0
        self.group_total = None

    def tile_lanes(self):
        if self.error:
            return []
        if self.unit < LANES:
            return [self.unit]
        if self.unit == UNIT_ALL:
            return list(range(LANES))
        return []

    def response(self):
        data = 0 if self.error else self.value
        if self.group_total is not None:
            data = self.group_total
        return make_word(int(self.error), self.unit, self.register, data)


class Observation:
    def __init__(self, mon_edge, lane, index, sample, free):
        self.mon_edge = mon_edge
        self.time = mon_time(mon_edge)
        self.lane = lane
        self.index = index
        self.sample = sample            # None: filled with the held target over four
        self.free = free                # the case allows an outcome that the specification leaves open
        self.first = core_edge_after(self.time)
        self.last = self.first + LOOKUP_BOUND
        self.due = self.last + LOOKUP_MARGIN + 1
        self.delivered = None           # edge at which the top delivers it, where a case sets it
        self.refusable = False          # may find the crossing FIFO full
        self.outcomes = None
        self.record = None


class CountEvent:
    def __init__(self, first, last, outcomes):
        self.first = first
        self.last = last
        self.outcomes = outcomes        # list of {counter: increment}


class RecordLog:
    def __init__(self, era):
        self.era = era
        self.produced = []
        self.target = []
        self.state = []
        self.corr = []

    def edge_of(self, number):
        return self.era + RECORD_START + RECORD_SPACING * number


class Top:
    """dpd_top at the edges of core_clk, with the monitor port at the edges of mon_clk."""

    def __init__(self):
        self.tiles = Tiles()
        self.edge = -1

        # RESET SYNCHRONIZER AND READY
        # The power-up state is unknown; these values only give the model a defined start.
        self.sync1 = True
        self.sync2 = True
        self.tile_reset_q = True
        self.tile_rst_n = True
        self.ready_q1 = False
        self.ready_q2 = False
        self.fr_ready = False

        # FEEDER
        self.c0_valid = False
        self.c0_codes = np.zeros((POLARIZATIONS, SAMPLES), np.uint8)
        self.c1_valid = False
        self.c1_codes = np.zeros((POLARIZATIONS, SAMPLES), np.uint8)

        # CONFIGURATION
        self.pipeline = deque()
        self.mute = 0
        self.mute_out = 0
        self.counters = {register: 0 for register in COUNTERS}
        self.rsp_valid = False
        self.rsp_word = 0
        self.rsp_packet = None
        self.sum_reads = []

        # RECORD AND APPLY
        self.era = None
        self.rec_take = False
        self.apply_epoch = None
        self.record_valid = False
        self.record_index = 0

        # HISTORY FOR THE LOOKUP RULE
        self.resets = []                # [first edge sampling rst_n low, first edge sampling it high]
        self.logs = {}
        self.mute_changes = [[] for _ in range(LANES)]
        self.mute_change_edges = [[] for _ in range(LANES)]
        self.mon_rst_history = []
        self.mon_resets = []
        self.pending = []
        self.taken = []                 # every sample that was not ignored, in port order
        self.saturation_floors = []
        self.count_events = []
        self.cleared = {register: -1 for register in COUNTERS}
        self.accepted_windows = []
        self.lms_mu_writes = [[] for _ in range(LANES)]
        self.first_reset = None
        self.unknown_lines = set()

    # MUTE HISTORY

    def _set_mute(self, edge, value):
        for lane in range(LANES):
            bit = (value >> lane) & 1
            if bit != (self.mute >> lane) & 1:
                self.mute_changes[lane].append((edge, bit))
                self.mute_change_edges[lane].append(edge)
        self.mute = value

    def mute_after(self, lane, edge):
        changes = self.mute_changes[lane]
        position = bisect.bisect_right(self.mute_change_edges[lane], edge)
        return changes[position - 1][1] if position else 0

    def last_unmute(self, lane, edge):
        changes = self.mute_changes[lane]
        position = bisect.bisect_right(self.mute_change_edges[lane], edge)
        for change_edge, bit in reversed(changes[:position]):
            if bit == 0:
                return change_edge
        return -1

    # LOOKUP RULE

    def era_at(self, edge):
        for start, end in reversed(self.resets):
            if end is not None and end + 2 <= edge:
                return end
        return None

    def status(self, lane, index, lookup, delay, taken):
        # Resets do not overlap, so only the latest one that has acted by the lookup matters.
        for start, end in reversed(self.resets):
            if start + 2 > lookup:
                continue
            if core_time(start) > taken or end is None or lookup <= end + 1:
                return IGNORED, None
            break
        era = self.era_at(lookup)
        if era is None or self.mute_after(lane, lookup - 1):
            return DROP, None
        log = self.logs[era]
        newest = (lookup - 1 - delay - era - RECORD_START) // RECORD_SPACING
        if newest < 0:
            return DROP, None
        number = newest - ((newest - index) % RECORD_DEPTH)
        if number < 0 or number % INDEX_MODULO != index:
            return DROP, None
        if number >= len(log.produced) or not log.produced[number][lane]:
            return DROP, None
        if log.edge_of(number) <= self.last_unmute(lane, lookup - 1):
            return DROP, None
        return ACCEPT, (era, number)

    def _breakpoints(self, lane, index, first, last):
        low = first - LOOKUP_MARGIN - 1
        high = last + LOOKUP_MARGIN + 1
        edges = self.mute_change_edges[lane]
        if bisect.bisect_right(edges, high) > bisect.bisect_left(edges, low):
            return True
        for start, end in self.resets:
            if low <= start + 2 <= high or (end is not None and low <= end + 2 <= high):
                return True
            if end is None and start + 2 <= high:
                return True
        era = self.era_at(first)
        if era is None:
            return False
        base = era + RECORD_START
        lowest = -((base - (low - RECORD_WRITE_DELAYS[1])) // RECORD_SPACING)
        highest = (high - RECORD_WRITE_DELAYS[0] - base) // RECORD_SPACING
        if highest < max(lowest, 0):
            return False
        start = max(lowest, 0)
        return start + ((index - start) % RECORD_DEPTH) <= highest

    def free_window(self, time):
        """True when the specification leaves the outcome of a sample taken at this time open,
        None while a reset that decides it has not ended yet."""
        for start, end in self.resets:
            if core_time(start) <= time:
                if end is None:
                    return None
                if time <= core_time(end + READY_DELAY + FREE_AFTER_READY):
                    return True
        for mon_start, mon_end in self.mon_resets:
            low = mon_time(mon_start)
            high = None if mon_end is None else mon_time(mon_end)
            if low > time or (high is not None and time > high + FREE_AFTER_READY * CORE_PERIOD_PS):
                continue
            overlap = any(
                core_time(start) <= (high if high is not None else time)
                and (end is None or core_time(end) >= low)
                for start, end in self.resets)
            if overlap:
                return None if high is None else True
        return False

    def _outcomes(self, observation):
        lane = observation.lane
        index = observation.index
        if not self._breakpoints(lane, index, observation.first, observation.last):
            return {self.status(lane, index, observation.first, RECORD_WRITE_DELAYS[0], observation.time)}
        found = set()
        for lookup in range(observation.first - LOOKUP_MARGIN, observation.last + LOOKUP_MARGIN + 1):
            for delay in RECORD_WRITE_DELAYS:
                found.add(self.status(lane, index, lookup, delay, observation.time))
        return found

    def _sample_for(self, observation, record):
        era, number = record
        target = int(self.logs[era].target[number][observation.lane])
        if observation.sample is None:
            observation.sample = clamp(target >> 2, 10)
        return observation.sample - (target >> 2)

    def _deliver_late(self, observation):
        """A sample whose delivery edge the case gives. Some lookup that the interface allows
        for it, within the delivery bound before that edge, must accept it."""
        lane = observation.lane
        delivered = observation.delivered
        lookups = range(max(observation.first, delivered - DELIVERY_BOUND),
                        min(observation.last, delivered - 1) + 1)
        records = set()
        for lookup in lookups:
            for delay in RECORD_WRITE_DELAYS:
                outcome, record = self.status(lane, observation.index, lookup, delay, observation.time)
                if outcome == ACCEPT:
                    records.add(record)
        if len(records) != 1:
            raise StimulusError(f"sample at mon edge {observation.mon_edge}: no lookup within the stated "
                                f"bounds accepts one record for delivery at edge {delivered}")
        record = records.pop()
        observation.outcomes = {ACCEPT}
        observation.record = record
        self.count_events.append(CountEvent(observation.first, delivered + COUNT_LAG, [{ACCEPTED: 1}]))
        self.accepted_windows.append((lane, observation.first, delivered))
        self._sample_for(observation, record)
        era, number = record
        log = self.logs[era]
        return (lane, epoch_of_index(number % INDEX_MODULO), int(log.target[number][lane]),
                int(log.state[number][lane]), observation.sample, (delivered, delivered))

    def _resolve(self, edge):
        deliveries = []
        increments = []
        waiting = []
        for observation in self.pending:
            if observation.delivered is not None:
                if edge < observation.delivered:
                    waiting.append(observation)
                else:
                    deliveries.append(self._deliver_late(observation))
                    increments.append(ACCEPTED)
                continue
            if edge < observation.due:
                waiting.append(observation)
                continue
            free = self.free_window(observation.time)
            if free is None:
                waiting.append(observation)
                continue
            found = self._outcomes(observation)
            if free:
                found.add((IGNORED, None))
            if observation.refusable:
                found.add((REFUSED, None))
            outcomes = {outcome for outcome, _ in found}
            records = {record for outcome, record in found if outcome == ACCEPT}
            later = [start for start, _ in self.resets if core_time(start) > observation.time]
            lost = any(observation.first <= start + 2 <= edge for start in later)
            last_count = observation.last + LOOKUP_MARGIN + COUNT_LAG
            for start in later:
                if observation.first <= start + 2 <= last_count:
                    last_count = start + 1
            self.count_events.append(CountEvent(
                observation.first, last_count, [OUTCOME_COUNTS[outcome] for outcome in outcomes]))
            outcome, record = min(found, key=lambda item: (OUTCOME_ORDER[item[0]], item[1] or (0, 0)))
            observation.outcomes = outcomes
            observation.record = record

            # A reset that starts during the lookup clears whatever the sample did.
            if lost:
                continue
            if len(found) > 1:
                describe = (f"sample at mon edge {observation.mon_edge} (lane {observation.lane}, "
                            f"index {observation.index})")
                if observation.refusable and not observation.free:
                    raise StimulusError(f"{describe}: may find the FIFO full, so its effect is open")
                if not (observation.free or free):
                    raise StimulusError(f"{describe}: outcome left open by the specification "
                                        f"({sorted(outcomes)})")
                for candidate in records:
                    if self._sample_for(observation, candidate) != 0:
                        raise StimulusError(f"{describe}: open outcome with a nonzero error")
            if ACCEPT in outcomes:
                writes = self.lms_mu_writes[observation.lane]
                last_delivery = observation.last + LOOKUP_MARGIN + DELIVERY_BOUND
                if bisect.bisect_right(writes, last_delivery) > bisect.bisect_left(writes, observation.first):
                    raise StimulusError(f"LMS_MU of lane {observation.lane} written while an observation "
                                        "for it was in flight")
            if outcome == ACCEPT:
                self._sample_for(observation, record)
                era, number = record
                log = self.logs[era]
                deliveries.append((observation.lane, epoch_of_index(number % INDEX_MODULO),
                                   int(log.target[number][observation.lane]),
                                   int(log.state[number][observation.lane]), observation.sample,
                                   (observation.first - LOOKUP_MARGIN,
                                    observation.last + LOOKUP_MARGIN + DELIVERY_BOUND)))
                self.accepted_windows.append((observation.lane, observation.first,
                                              observation.last + LOOKUP_MARGIN + DELIVERY_BOUND))
            if outcome != IGNORED:
                increments.append(ACCEPTED if outcome == ACCEPT else DROP_LOOKUP)
        self.pending = waiting
        return deliveries, increments

    # COUNTER AND STATUS CERTAINTY

    def counters_known(self, reads):
        """reads: [(counter, edge)]. True when the sum of the values read is fixed."""
        earliest = min(self.cleared[counter] for counter, _ in reads)
        for observation in self.pending:
            if any(counter in (ACCEPTED, DROP_LOOKUP) and observation.first <= edge - 1
                   for counter, edge in reads):
                return False
        for event in reversed(self.count_events):
            if event.last < earliest and event.first < earliest - 4 * LOOKUP_BOUND:
                break
            totals = set()
            for outcome in event.outcomes:
                choices = {0}
                for counter, edge in reads:
                    amount = outcome.get(counter, 0)
                    if not amount:
                        continue
                    cleared = self.cleared[counter]
                    if event.first > cleared and event.last <= edge - 1:
                        choices = {value + amount for value in choices}
                    elif not (event.last <= cleared or event.first > edge - 1):
                        choices = choices | {value + amount for value in choices}
                totals |= choices
            if len(totals) > 1:
                return False
        return True

    def status_value(self, edge):
        for start, end in self.resets:
            if start <= edge and (end is None or edge <= end + READY_DELAY + FREE_AFTER_READY):
                return None
        for mon_start, mon_end in self.mon_resets:
            held_from = core_edge_after(mon_time(mon_start + 2)) + STATUS_SETTLE
            open_from = core_edge_after(mon_time(mon_start)) - 1
            if mon_end is None:
                if edge >= held_from:
                    return 0
                if edge >= open_from:
                    return None
                continue
            if held_from <= edge < core_edge_after(mon_time(mon_end)):
                return 0
            if open_from <= edge <= core_edge_after(mon_time(mon_end + 2)) + FREE_AFTER_READY:
                return None
        return 1

    # MONITOR PORT

    def observe(self, mon_edge, mon_rst_n, valid, lane=0, index=0, sample=0, free=False, delivered=None):
        if mon_edge != len(self.mon_rst_history):
            raise AssertionError("monitor edges out of order")
        if core_edge_after(mon_time(mon_edge)) <= self.edge:
            raise AssertionError("monitor edge given after the core edge that follows it")
        self.mon_rst_history.append(bool(mon_rst_n))
        if not mon_rst_n and (not self.mon_resets or self.mon_resets[-1][1] is not None):
            self.mon_resets.append([mon_edge, None])
        if mon_rst_n and self.mon_resets and self.mon_resets[-1][1] is None:
            self.mon_resets[-1][1] = mon_edge
        if not valid:
            return None
        if mon_edge < 2:
            raise StimulusError("sample before the monitor synchronizer has a defined state")
        if not self.mon_rst_history[mon_edge - 2]:
            return IGNORED
        observation = Observation(mon_edge, lane, index, sample, free)
        observation.delivered = delivered
        observation.refusable = self.crowded(mon_edge)
        self.pending.append(observation)
        self.taken.append(observation)
        return observation

    def crowded(self, mon_edge):
        """True when a sample taken at this monitor edge may find the crossing FIFO full.

        At the specified mon_clk the FIFO never fills. Under a faster mon_clk every entry has
        left the FIFO within the lookup bound of its port edge, and the write side learns of
        it a few cycles later. So the FIFO can only be full when FIFO_DEPTH samples or more
        were taken within that time before this one.
        """
        if not monitor_stressed():
            return False
        since = mon_time(mon_edge) - (LOOKUP_BOUND + LOOKUP_MARGIN + POINTER_RETURN) * CORE_PERIOD_PS
        recent = 0
        for observation in reversed(self.taken):
            if observation.time <= since:
                break
            recent += 1
        return recent >= FIFO_DEPTH

    # CORE EDGE

    def _track_reset(self, edge, rst_n):
        if not rst_n and (not self.resets or self.resets[-1][1] is not None):
            self.resets.append([edge, None])
            if self.first_reset is None:
                self.first_reset = edge
                self.unknown_lines.update(range(0, edge + 4))
            else:
                self.unknown_lines.update((edge + 2, edge + 3))
        if rst_n and self.resets and self.resets[-1][1] is None:
            self.resets[-1][1] = edge
            self.era = edge
            self.logs[edge] = RecordLog(edge)

    def _record_number(self, edge):
        if self.era is None:
            return None
        offset = edge - self.era - RECORD_START
        if offset < 0 or offset % RECORD_SPACING:
            return None
        return offset // RECORD_SPACING

    def _lms_mu_hazard(self, lane, edge):
        self.lms_mu_writes[lane].append(edge)
        for window_lane, first, last in self.accepted_windows[-64:]:
            if window_lane == lane and first <= edge <= last:
                raise StimulusError(f"LMS_MU of lane {lane} written at edge {edge} "
                                    "while an observation may still reach the tile")

    def step(self, edge, rst_n, fr_valid, cfg_valid, cfg_word, codes, cfg_check="exact"):
        if edge != self.edge + 1:
            raise AssertionError("core edges out of order")
        self.edge = edge
        self._track_reset(edge, rst_n)
        reset_edge = not self.sync2
        tile_reset = not self.tile_rst_n
        deliveries, increments = self._resolve(edge)

        # TILE EDGE
        access = {}
        for packet in self.pipeline:
            if packet.edge == edge - TILE_ACCESS_DELAY:
                for lane in packet.tile_lanes():
                    access[lane] = (packet.write, packet.register, packet.data)
                    if packet.write and packet.register == LMS_MU:
                        self._lms_mu_hazard(lane, edge)
        levels = GRAY_LEVEL[np.stack((self.c1_codes & 3, self.c1_codes >> 2), axis=1)]
        levels = np.repeat(levels, 2, axis=0)
        mute_bits = np.array([(self.mute_out >> lane) & 1 for lane in range(LANES)], bool)
        corr_before = self.tiles.corr.copy()
        applied = self.tiles.edge(
            np.full(LANES, tile_reset), mute_bits, self.c1_valid, levels, access,
            self.rec_take, deliveries, self.apply_epoch)
        for packet in self.pipeline:
            if packet.edge == edge - TILE_ACCESS_DELAY and not packet.write and packet.tile_lanes():
                packet.value = int(self.tiles.cfg_rdata[packet.unit])

        number = self._record_number(edge)
        if self.rec_take and number is not None:
            log = self.logs[self.era]
            if number != len(log.produced):
                raise AssertionError("record numbers out of step")
            log.produced.append(self.tiles.rec_valid.copy())
            log.target.append(self.tiles.rec_target.copy())
            log.state.append(self.tiles.rec_state.copy())
            log.corr.append(corr_before)

        ready_before = self.fr_ready
        sync2_before = self.sync2
        self.sync2 = self.sync1
        self.sync1 = bool(rst_n)
        self.tile_rst_n = self.tile_reset_q
        self.tile_reset_q = sync2_before

        if reset_edge:
            self.ready_q1 = self.ready_q2 = self.fr_ready = False
            self.c0_valid = self.c1_valid = False
            self.pipeline.clear()
            self._set_mute(edge, 0)
            self.mute_out = 0
            for counter in COUNTERS:
                self.counters[counter] = 0
                self.cleared[counter] = edge
            self.rsp_valid = False
            self.rsp_packet = None
            self.rec_take = False
            self.apply_epoch = None
            self.record_valid = False
            self.sum_reads = []
            return self._outputs(edge, applied)

        # RESPONSE
        self.rsp_valid = False
        self.rsp_packet = None
        if self.pipeline and self.pipeline[0].edge == edge - RESPONSE_DELAY:
            packet = self.pipeline.popleft()
            self.rsp_valid = True
            self.rsp_word = packet.response()
            self.rsp_packet = packet

        # TOP ACCESS
        mute_next = self.mute
        for packet in self.pipeline:
            if packet.edge == edge - TOP_ACCESS_DELAY and packet.unit == UNIT_TOP and not packet.error:
                mute_next = self._top_access(packet, edge)

        # COUNTERS
        for counter in increments:
            self.counters[counter] = min(COUNTER_MAX, self.counters[counter] + 1)

        self.mute_out = self.mute
        self._set_mute(edge, mute_next)

        # READY AND FEEDER
        self.fr_ready = self.ready_q2
        self.ready_q2 = self.ready_q1
        self.ready_q1 = sync2_before
        self.c1_valid = self.c0_valid
        self.c1_codes = self.c0_codes
        self.c0_valid = bool(fr_valid) and ready_before
        self.c0_codes = codes

        # PACKET INTAKE
        if cfg_valid and ready_before:
            packet = Packet(edge, cfg_word, cfg_check)
            self.pipeline.append(packet)
            if not packet.crc_ok:
                self.counters[CRC_ERRORS] = min(COUNTER_MAX, self.counters[CRC_ERRORS] + 1)
                self.count_events.append(CountEvent(
                    edge + CRC_COUNT_WINDOW[0], edge + CRC_COUNT_WINDOW[1], [{CRC_ERRORS: 1}]))

        # RECORD STROBE, INDEX AND APPLY
        following = self._record_number(edge + 1)
        self.rec_take = following is not None
        self.record_valid = number is not None
        if number is not None:
            self.record_index = number % INDEX_MODULO
        applying = self._record_number(edge + 1 - APPLY_DELAY)
        self.apply_epoch = None
        if applying is not None and applying % EPOCH_RECORDS == 0:
            self.apply_epoch = ((applying % INDEX_MODULO) // EPOCH_RECORDS - APPLY_LAG) & 7
        return self._outputs(edge, applied)

    def _top_access(self, packet, edge):
        register = packet.register
        mute_next = self.mute
        if packet.write:
            if register == MUTE:
                mute_next = packet.data & 0xFF
            elif register in COUNTERS:
                self.counters[register] = 0
                self.cleared[register] = edge
            return mute_next
        if register == MUTE:
            packet.value = self.mute
        elif register == STATUS:
            packet.value = self.status_value(edge)
            if packet.value is None:
                if packet.check != "none":
                    raise StimulusError(f"STATUS read at edge {edge} falls where it is not fixed")
                packet.value = 0
        else:
            packet.value = self.counters[register]
            if packet.check == "saturated":
                packet.value = self._saturated(register, edge)
            elif packet.check == "exact" and not self.counters_known([(register, edge)]):
                raise StimulusError(f"counter {register} read at edge {edge} while its value is open")
            if packet.check in ("sum", "sum_end"):
                self.sum_reads.append((register, edge, packet.value))
                if packet.check == "sum_end":
                    reads = [(counter, read_edge) for counter, read_edge, _ in self.sum_reads]
                    if not self.counters_known(reads):
                        raise StimulusError(f"counter sum read at edge {edge} while the sum is open")
                    packet.group_total = sum(value for _, _, value in self.sum_reads)
                    if packet.group_total >= COUNTER_MAX:
                        raise StimulusError(f"counter sum read at edge {edge} reaches the counters' limit, "
                                            "so it depends on how the samples split")
                    self.sum_reads = []
        return mute_next

    def _saturated(self, register, edge):
        """DROP_FULL read after an overload: the fewest refusals that the lookup's pace allows
        since the last clear must reach the counter's limit."""
        if register != DROP_FULL:
            raise StimulusError("only DROP_FULL is read as saturated")
        cleared = self.cleared[DROP_FULL]
        if self.era is None or cleared < self.era + RECORD_START:
            raise StimulusError(f"DROP_FULL cleared at edge {cleared}, before the record writes run")

        # A lane's single-port SRAM serves one lookup per cycle and none at its record write,
        # which comes every RECORD_SPACING cycles while the lane runs.
        span = edge - cleared
        lookups = span - (span // RECORD_SPACING - 1)
        taken = [0] * LANES
        for observation in reversed(self.taken):
            if observation.first <= cleared + 1:
                break
            if observation.last + LOOKUP_MARGIN + COUNT_LAG < edge - 1:
                taken[observation.lane] += 1
        floor = 0
        for lane in range(LANES):
            if taken[lane] <= lookups:
                continue
            if self.mute_after(lane, edge) or self.last_unmute(lane, edge) > cleared:
                raise StimulusError(f"lane {lane} muted while DROP_FULL is driven to saturation")
            floor += taken[lane] - lookups
        self.saturation_floors.append((edge, floor))
        if floor < COUNTER_MAX:
            raise StimulusError(f"DROP_FULL read at edge {edge}: at least {floor} refusals, "
                                f"fewer than {COUNTER_MAX}")
        return COUNTER_MAX

    def _outputs(self, edge, applied):
        return {
            "known": edge not in self.unknown_lines,
            "fr_ready": self.fr_ready,
            "rsp_valid": self.rsp_valid,
            "rsp_word": self.rsp_word if self.rsp_valid else 0,
            "rsp_packet": self.rsp_packet,
            "record_valid": self.record_valid,
            "record_index": self.record_index if self.record_valid else 0,
            "dac_valid": self.tiles.dac_valid.copy(),
            "dac": self.tiles.dac.copy(),
            "gain_applied": applied,
        }
