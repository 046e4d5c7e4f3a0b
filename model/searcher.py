# Sweep searcher, transaction level

from arith import SEARCH, TRACK
from spectrum import (accumulate, bin_powers, fft_block, output_bins, peak, power_sample,
                      reseed_frequency, step_frequencies)

FREE = "free"
WAIT = "wait"
COLLECT = "collect"
BLOCK = "block"


class Position:
    def __init__(self, index):
        self.index = index
        self.clear()

    def clear(self):
        self.state = FREE
        self.slot = None
        self.step = 0
        self.step_freq = 0
        self.blocks = 0
        self.samples = []
        self.idle = 0
        self.accumulators = []
        self.cancelled = False

    @property
    def holds(self):
        return self.state != FREE and not self.cancelled


class Searcher:
    def __init__(self, points=32):
        self.points = points
        self.positions = [Position(n) for n in range(256 // points)]
        self.engine_cycles = 3 * points - 2
        self.reseeds = 0
        self.stopped = False
        self.log = []
        self.clear()

    def clear(self):
        for position in self.positions:
            position.clear()
        self.queue = []
        self.engine = None
        self.posts = []

    # Slot ownership
    def holder(self, slot):
        for position in self.positions:
            if position.holds and position.slot == slot:
                return position
        return None

    def held(self, slot):
        return self.holder(slot) is not None

    def busy_mask(self):
        mask = 0
        for position in self.positions:
            if position.holds:
                mask |= 1 << position.index
        return mask

    # Freeing and cancel
    def free(self, position, reason):
        self.log.append(("free", position.index, position.slot, reason))
        if position in self.queue:
            self.queue.remove(position)
            position.clear()
        elif self.engine is not None and self.engine[0] is position:
            position.cancelled = True
        else:
            position.clear()

    def free_slot(self, slot, reason):
        position = self.holder(slot)
        if position is not None:
            self.free(position, reason)

    def free_all(self, reason):
        for position in self.positions:
            if position.holds:
                self.free(position, reason)

    # Seeds to the pending table
    def post_step(self, position):
        position.state = WAIT
        position.idle = 0
        position.samples = []
        position.blocks = 0
        self.posts.append((position.slot, position.step_freq, SEARCH))
        self.log.append(("step", position.index, position.slot, position.step, position.step_freq))

    # Write-back report
    def writeback(self, report, config):
        slot = report["slot"]
        if report["step_discarded"] or report["left_search"]:
            position = self.holder(slot)
            if position is not None:
                self.free(position, "discarded" if report["step_discarded"] else "left search")
        if report["step_landed"]:
            position = self.holder(slot)
            if position is not None and position.state == WAIT:
                position.state = COLLECT
                position.idle = 0
                self.log.append(("landed", position.index, slot))
        if report["claimable"] and config.search_enable and not self.stopped and not self.held(slot):
            for position in self.positions:
                if position.state == FREE:
                    position.slot = slot
                    position.step = 0
                    position.step_freq = config.sweep_first
                    self.log.append(("claim", position.index, slot))
                    self.post_step(position)
                    break

    # Sample tap at e6
    def tap(self, slot, out_i, out_q, context_search, qpsk):
        if not context_search:
            return
        position = self.holder(slot)
        if position is None or position.state != COLLECT:
            return
        position.samples.append(power_sample(out_i, out_q, qpsk))
        position.idle = 0
        if len(position.samples) == self.points:
            position.state = BLOCK
            self.queue.append(position)

    # Engine, decisions and timeouts
    def tick(self, config):
        if self.engine is not None:
            position, samples, remaining = self.engine
            remaining -= 1
            if remaining > 0:
                self.engine = (position, samples, remaining)
            else:
                self.engine = None
                if position.cancelled:
                    position.clear()
                else:
                    self.finish_block(position, samples, config)

        if self.engine is None and self.queue and not self.stopped:
            position = min(self.queue, key=lambda p: p.index)
            self.queue.remove(position)
            self.engine = (position, position.samples, self.engine_cycles)
            position.samples = []

        for position in self.positions:
            if position.state in (WAIT, COLLECT) and not position.cancelled:
                position.idle += 1
                if position.idle >= config.search_timeout:
                    self.free(position, "timeout")

    def finish_block(self, position, samples, config):
        powers = bin_powers(fft_block(samples))
        position.accumulators = accumulate(position.accumulators, powers, position.blocks == 0)
        position.blocks += 1
        if position.blocks < config.dwell:
            position.state = COLLECT
            position.idle = 0
            return

        best = peak(position.accumulators)
        bin_index = output_bins(self.points)[best]
        level = position.accumulators[best]
        qpsk = config.qpsk(position.slot)
        self.log.append(("decide", position.index, position.slot, position.step, bin_index, level))
        if level > config.search_thresh:
            seed = reseed_frequency(position.step_freq, bin_index, self.points, qpsk, config.search_window)
            self.posts.append((position.slot, seed, TRACK))
            self.reseeds = (self.reseeds + 1) & 0xFFFF
            self.log.append(("reseed", position.index, position.slot, seed))
            position.clear()
            return

        position.step = (position.step + 1) % config.steps
        sweep = step_frequencies(config.sweep_first, config.sweep_step, config.steps)
        position.step_freq = sweep[position.step]
        self.post_step(position)

    def take_posts(self):
        posts = self.posts
        self.posts = []
        return posts
