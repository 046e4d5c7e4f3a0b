# Top model

from slice_model import Slice

LANES = 8
LANE_LATENCY = 11

# Global and Doppler-aid page addresses
ID = 0x000
CONTROL = 0x001
STATUS = 0x002
MBIST_CTRL = 0x003
MBIST_FAIL = 0x004
MBIST_CYCLES = 0x005
LOCK_COUNT0 = 0x006
LOCK_COUNT1 = 0x007
SCRATCH = 0x008
AID_MAP = 0x100
AID_FREQ = 0x120
SLICE_PAGE = 0x800

GROUPS = 16
MACROS = ((32, 46), (32, 46), (128, 64), (128, 64))
MARCH_ADDRESSES = 128
MARCH_OPERATIONS = 10 * MARCH_ADDRESSES

# March length estimate, the register stages are not counted exactly
BIST_IDLE = 4
BIST_EXIT = 48
BIST_STAGES = 4


def slice_address(lane, offset):
    return SLICE_PAGE + (lane << 8) + offset


# March C- with an optional stuck bit (slice, macro, bit, value), as MBIST_FAIL
def march_c_minus(stuck=None):
    fail = 0
    for lane in range(LANES):
        for macro, (depth, width) in enumerate(MACROS):
            ones = (1 << width) - 1
            array = [0] * depth
            stuck_here = stuck is not None and stuck[0] == lane and stuck[1] == macro
            failed = False

            def read(address, expected):
                word = array[address]
                if stuck_here:
                    bit = 1 << stuck[2]
                    word = word | bit if stuck[3] else word & ~bit
                return word == (ones if expected else 0)

            # Address order, then (expected read, write data) per operation
            elements = (
                (range(MARCH_ADDRESSES), ((None, 0),)),
                (range(MARCH_ADDRESSES), ((0, None), (None, 1))),
                (range(MARCH_ADDRESSES), ((1, None), (None, 0))),
                (range(MARCH_ADDRESSES - 1, -1, -1), ((0, None), (None, 1))),
                (range(MARCH_ADDRESSES - 1, -1, -1), ((1, None), (None, 0))),
                (range(MARCH_ADDRESSES), ((0, None),)),
            )
            for addresses, operations in elements:
                for address in addresses:
                    if address >= depth:
                        continue
                    for expected, data in operations:
                        if expected is not None and not read(address, expected):
                            failed = True
                        if data is not None:
                            array[address] = ones if data else 0
            if failed:
                fail |= 1 << (4 * lane + macro)
    return fail


class Top:
    def __init__(self, points=32, stuck=None):
        self.points = points
        self.stuck = stuck
        self.slices = [Slice(k, points) for k in range(LANES)]
        self.reset()

    def reset(self):
        for unit in self.slices:
            unit.reset()
        self.cycle = 0
        self.control = 0
        self.scratch = 0
        self.mbist_fail = 0
        self.mbist_cycles = 0
        self.mbist_busy = False
        self.mbist_done = False
        self.mbist_passed = False
        self.mbist_timer = 0
        self.lock_counts = [0] * LANES
        self.aid_map = [0] * 256
        self.group_freq = [0] * GROUPS
        self.group_valid = [False] * GROUPS
        self.group_pending = [[False] * LANES for _ in range(GROUPS)]
        self.walkers = [None] * LANES
        self.aid_seeds = [None] * LANES
        self.reports = [[] for _ in range(LANES)]
        self.lane_in = [[None] * LANES for _ in range(2)]
        self.lane_out = [[None] * LANES for _ in range(2)]
        self.aid_log = []

    # Register port
    def write_register(self, address, data):
        data &= 0xFFFFFFFF
        if address >= SLICE_PAGE:
            lane = (address >> 8) & 7
            self.slices[lane].write_register(address & 0xFF, data)
        elif address == CONTROL:
            self.control = data & 1
        elif address == SCRATCH:
            self.scratch = data
        elif address == MBIST_CTRL and data & 1:
            self.start_march()
        elif AID_MAP <= address < AID_MAP + 32:
            n = address - AID_MAP
            for j in range(8):
                self.aid_map[8 * n + j] = (data >> (4 * j)) & 0xF

    def read_register(self, address):
        if address >= SLICE_PAGE:
            return self.slices[(address >> 8) & 7].read_register(address & 0xFF)
        if address == ID:
            return 0x43520100 | self.points
        if address == CONTROL:
            return self.control
        if address == STATUS:
            return 1 | (self.mbist_busy << 1) | (self.mbist_done << 2) | (self.mbist_passed << 3)
        if address == MBIST_FAIL:
            return self.mbist_fail
        if address == MBIST_CYCLES:
            return self.mbist_cycles
        if address in (LOCK_COUNT0, LOCK_COUNT1):
            first = 0 if address == LOCK_COUNT0 else 4
            return sum((self.lock_counts[first + j] & 0xFF) << (8 * j) for j in range(4))
        if address == SCRATCH:
            return self.scratch
        if AID_MAP <= address < AID_MAP + 32:
            n = address - AID_MAP
            return sum(self.aid_map[8 * n + j] << (4 * j) for j in range(8))
        if AID_FREQ + 1 <= address < AID_FREQ + GROUPS:
            g = address - AID_FREQ
            return (self.group_valid[g] << 31) | (self.group_freq[g] & 0xFFFF)
        return 0

    # MBIST
    def start_march(self):
        if self.mbist_busy:
            return
        self.mbist_busy = True
        self.mbist_done = False
        self.lock_counts = [0] * LANES
        self.group_pending = [[False] * LANES for _ in range(GROUPS)]
        self.walkers = [None] * LANES
        for unit in self.slices:
            unit.enter_bist()
        drain = max(Slice.LATENCY + 2, max(self.engine_left(unit) for unit in self.slices))
        self.mbist_timer = 1 + drain + BIST_IDLE + BIST_STAGES + MARCH_OPERATIONS + BIST_STAGES + BIST_EXIT
        self.mbist_cycles = self.mbist_timer
        self.mbist_fail = march_c_minus(self.stuck)

    @staticmethod
    def engine_left(unit):
        engine = unit.searcher.engine
        return 0 if engine is None else engine[2]

    def finish_march(self):
        for unit in self.slices:
            unit.leave_bist()
        self.mbist_busy = False
        self.mbist_done = True
        self.mbist_passed = self.mbist_fail == 0

    # Doppler-aid table
    def aid_tick(self):
        seeds = [None] * LANES
        for lane in range(LANES):
            walker = self.walkers[lane]
            if walker is None:
                for g in range(1, GROUPS):
                    if self.group_pending[g][lane]:
                        self.group_pending[g][lane] = False
                        walker = [g, 0]
                        break
            if walker is None:
                continue
            g, slot = walker
            if self.aid_map[32 * lane + slot] == g:
                seeds[lane] = (slot, self.group_freq[g])
                self.aid_log.append((self.cycle, lane, slot, g, self.group_freq[g]))
            walker[1] += 1
            self.walkers[lane] = walker if walker[1] < 32 else None

        stored = set()
        for lane in range(LANES):
            for slot, locked, freq in self.reports[lane]:
                self.lock_counts[lane] += 1 if locked else -1
                g = self.aid_map[32 * lane + slot]
                if not locked or not self.control or g == 0 or g in stored:
                    continue
                stored.add(g)
                self.group_freq[g] = freq & 0xFFFF
                self.group_valid[g] = True
                self.group_pending[g] = [True] * LANES
        return seeds

    # One core cycle at the pins; words are (slot, i, q) or None per lane
    def tick(self, symbols):
        if self.mbist_busy:
            self.mbist_timer -= 1
            if self.mbist_timer <= 0:
                self.finish_march()

        aid_seeds = self.aid_seeds
        self.aid_seeds = self.aid_tick()

        slice_in = self.lane_in.pop()
        self.lane_in.insert(0, list(symbols))
        slice_out = []
        for lane, unit in enumerate(self.slices):
            slice_out.append(unit.tick(slice_in[lane], aid_seeds[lane]))
            self.reports[lane] = unit.aid_reports
        pins = self.lane_out.pop()
        self.lane_out.insert(0, slice_out)
        self.cycle += 1
        return pins
