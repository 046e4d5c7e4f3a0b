# Slice model

from arith import (HOLD, SEARCH, SINE_TABLE, TRACK, coast, derotate, filter_metric, lock_metric,
                   loop_filter, phase_error, wrap)
from searcher import Searcher

# Slice page offsets
SLOT_ENABLE = 0x00
SLOT_QPSK = 0x01
LOOP_GAIN = 0x02
LOCK_THRESH = 0x03
LOCK_COUNT = 0x04
SEARCH_SWEEP = 0x05
SEARCH_CTRL = 0x06
SEARCH_THRESH = 0x07
SEARCH_TIMEOUT = 0x08
SEARCH_WINDOW = 0x09
LOCK_STATUS = 0x0A
SEARCH_STATUS = 0x0B

RESET_VALUES = {
    LOOP_GAIN: 0x00030601,
    LOCK_THRESH: 0x01000200,
    LOCK_COUNT: 0x00004010,
    SEARCH_TIMEOUT: 0x00001000,
}

# Unused bits of a writable register read back as 0
WRITE_MASKS = {
    SLOT_ENABLE: 0xFFFFFFFF,
    SLOT_QPSK: 0xFFFFFFFF,
    LOOP_GAIN: 0x000F1F1F,
    LOCK_THRESH: 0xFFFFFFFF,
    LOCK_COUNT: 0x0000FFFF,
    SEARCH_SWEEP: 0xFFFFFFFF,
    SEARCH_CTRL: 0x80003F3F,
    SEARCH_THRESH: 0xFFFFFFFF,
    SEARCH_TIMEOUT: 0x0000FFFF,
    SEARCH_WINDOW: 0x0000FFFF,
}

AID = "aid"
SEARCHER = "searcher"


class SliceConfig:
    def __init__(self):
        self.registers = {offset: RESET_VALUES.get(offset, 0) for offset in WRITE_MASKS}
        self.decode()

    def write(self, offset, value):
        if offset in WRITE_MASKS:
            self.registers[offset] = value & WRITE_MASKS[offset]
            self.decode()

    def decode(self):
        r = self.registers
        self.slot_enable = r[SLOT_ENABLE]
        self.slot_qpsk = r[SLOT_QPSK]
        self.kp = r[LOOP_GAIN] & 0x1F
        self.ki = (r[LOOP_GAIN] >> 8) & 0x1F
        self.kl = (r[LOOP_GAIN] >> 16) & 0xF
        self.lock_thresh = wrap(r[LOCK_THRESH], 16)
        self.loss_thresh = wrap(r[LOCK_THRESH] >> 16, 16)
        self.lock_count = max(1, r[LOCK_COUNT] & 0xFF)
        self.settle = (r[LOCK_COUNT] >> 8) & 0xFF
        self.sweep_first = wrap(r[SEARCH_SWEEP], 16)
        self.sweep_step = wrap(r[SEARCH_SWEEP] >> 16, 16)
        self.steps = max(1, r[SEARCH_CTRL] & 0x3F)
        self.dwell = max(1, (r[SEARCH_CTRL] >> 8) & 0x3F)
        self.search_enable = bool(r[SEARCH_CTRL] >> 31)
        self.search_thresh = r[SEARCH_THRESH]
        self.search_timeout = r[SEARCH_TIMEOUT]
        self.search_window = wrap(r[SEARCH_WINDOW], 16)

    def enabled(self, slot):
        return bool((self.slot_enable >> slot) & 1)

    def qpsk(self, slot):
        return bool((self.slot_qpsk >> slot) & 1)


class Context:
    def __init__(self):
        self.phase = 0
        self.freq = 0
        self.level = 0
        self.count = 0
        self.lock = 0
        self.state = TRACK
        self.settle = 0


class Seed:
    def __init__(self, freq, state, source):
        self.freq = wrap(freq, 16)
        self.state = state
        self.source = source

    def __repr__(self):
        return f"Seed({self.freq:#06x}, {self.state}, {self.source})"


class Slice:
    LATENCY = 7

    def __init__(self, index=0, points=32, table=SINE_TABLE):
        self.index = index
        self.points = points
        self.table = table
        self.reset()

    def reset(self):
        self.config = SliceConfig()
        self.searcher = Searcher(self.points)
        self.clear_state()
        self.blocked = False

    def clear_state(self):
        self.contexts = [Context() for _ in range(32)]
        self.pending = [None] * 32
        self.lock_status = 0
        self.inputs = [None] * self.LATENCY
        self.at_e6 = None
        self.searcher.clear()
        self.aid_reports = []
        self.events = []

    # Configuration bus
    def write_register(self, offset, value):
        self.config.write(offset, value)

    def read_register(self, offset):
        if offset == LOCK_STATUS:
            return self.lock_status
        if offset == SEARCH_STATUS:
            return self.searcher.busy_mask() | (self.searcher.reseeds << 16)
        return self.config.registers.get(offset, 0)

    # MBIST hand-over
    def enter_bist(self):
        self.blocked = True
        self.searcher.stopped = True
        self.searcher.free_all("mbist")

    def leave_bist(self):
        self.clear_state()
        self.searcher.stopped = False
        self.blocked = False

    # One core cycle: symbol at the slice input, optional aid seed (slot, freq)
    def tick(self, symbol=None, aid_seed=None):
        self.inputs.insert(0, None if self.blocked else symbol)
        entering_e6 = self.inputs.pop()
        self.aid_reports = []

        leaving_e6 = self.at_e6
        self.at_e6 = self.stage_e6(entering_e6) if entering_e6 is not None else None
        if leaving_e6 is not None:
            self.stage_e7(leaving_e6)

        aid_post = None
        if aid_seed is not None:
            aid_post = self.accept_aid(*aid_seed)

        self.searcher.tick(self.config)
        self.apply_posts(aid_post, self.searcher.take_posts())

        if self.at_e6 is None:
            return None
        return self.at_e6["output"]

    def stage_e6(self, symbol):
        slot, i, q = symbol
        context = self.contexts[slot]
        qpsk = self.config.qpsk(slot)
        out_i, out_q = derotate(i, q, context.phase, self.table)
        seed = self.pending[slot]
        self.pending[slot] = None
        self.searcher.tap(slot, out_i, out_q, context.state == SEARCH, qpsk)
        return {
            "slot": slot,
            "error": phase_error(out_i, out_q, qpsk),
            "metric": lock_metric(out_i, out_q, qpsk),
            "seed": seed,
            "held": self.searcher.held(slot),
            "output": (context.lock, slot, out_i, out_q),
        }

    def stage_e7(self, item):
        slot = item["slot"]
        seed = item["seed"]
        config = self.config
        context = self.contexts[slot]
        old_state = context.state
        old_lock = context.lock
        next_level = filter_metric(context.level, item["metric"], config.kl)
        landed = False
        discarded = False

        # Update rules in priority order
        if not config.enabled(slot):
            context.phase = coast(context.phase, context.freq)
            context.state = HOLD
            context.lock = 0
            context.count = 0
            context.settle = 0
            discarded = seed is not None
        elif seed is not None and not context.lock:
            context.phase = coast(context.phase, context.freq)
            context.freq = wrap(seed.freq << 8, 24)
            context.state = seed.state
            context.lock = 0
            context.count = 0
            context.settle = config.settle if seed.state == TRACK else 0
            landed = True
        elif context.state == SEARCH and item["held"]:
            context.phase = coast(context.phase, context.freq)
            context.lock = 0
            context.count = 0
            context.settle = 0
        else:
            discarded = seed is not None
            context.phase, context.freq = loop_filter(context.phase, context.freq, item["error"],
                                                      config.kp, config.ki)
            context.state = TRACK
            self.detect_lock(context)
        context.level = next_level

        # Reports to the searcher and the top
        if context.lock:
            self.lock_status |= 1 << slot
        else:
            self.lock_status &= ~(1 << slot)
        if context.lock != old_lock:
            self.aid_reports.append((slot, context.lock, wrap(context.freq >> 8, 16)))
        if seed is not None:
            self.events.append(("seed", slot, seed, "landed" if landed else "discarded"))
        aid_pending = self.pending[slot] is not None and self.pending[slot].source == AID
        report = {
            "slot": slot,
            "claimable": (config.enabled(slot) and not context.lock and context.state == TRACK
                          and context.settle == 0 and not aid_pending),
            "step_landed": landed and seed.state == SEARCH,
            "step_discarded": discarded and seed.state == SEARCH,
            "left_search": old_state == SEARCH and context.state != SEARCH,
        }
        self.searcher.writeback(report, config)

    def detect_lock(self, context):
        config = self.config
        if context.lock:
            if context.level < config.loss_thresh:
                context.lock = 0
            context.count = 0
            return
        if context.level > config.lock_thresh:
            context.count = min(context.count + 1, 255)
        else:
            context.count = 0
        if context.count >= config.lock_count:
            context.lock = 1
            context.count = 0
        context.settle = max(context.settle - 1, 0)

    # Pending seeds
    def accept_aid(self, slot, freq):
        if self.blocked or not self.config.enabled(slot) or (self.lock_status >> slot) & 1:
            self.events.append(("aid dropped", slot, freq))
            return None
        self.searcher.free_slot(slot, "aid")
        return (slot, freq)

    def apply_posts(self, aid_post, searcher_posts):
        if aid_post is not None:
            slot, freq = aid_post
            self.pending[slot] = Seed(freq, TRACK, AID)
        if self.searcher.stopped:
            return
        for slot, freq, state in searcher_posts:
            pending = self.pending[slot]
            if pending is not None and pending.source == AID:
                self.events.append(("step dropped", slot, freq))
                continue
            self.pending[slot] = Seed(freq, state, SEARCHER)
