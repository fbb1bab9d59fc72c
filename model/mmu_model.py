import argparse
import random
import sys
from collections import deque
from dataclasses import dataclass

# SIZES
SLICES = 8
PORTS = 4
PRIORITIES = 8
LANES = 2
TOP_LANES = SLICES * LANES
POOLS = 4
HEADROOM_POOL = POOLS
POOL_IDS = POOLS + 1
QUEUES = PORTS * PRIORITIES
GROUPS_PER_PORT = 5          # the RTL package's setting
WORDS = 32
MACROS = 5

# WIDTHS AND LIMITS
COUNT_MAX = (1 << 20) - 1
POOL_USE_MAX = (1 << 22) - 1
CELLS_MAX = 63
LIMIT_MASK = (1 << 13) - 1
REFRESH_MASK = (1 << 16) - 1
TIMER_MASK = (1 << 22) - 1
WORD_MASK = (1 << 46) - 1

# TIMING
ADMIT_LATENCY = 5
PAUSE_LATENCY = 6
FREE_AGE = 8
IN_FLIGHT = 4               # input register to counter update
READY_DELAY = 37            # release of rst_n to slice_ready, at most 40
BIST_CYCLES = 360           # BIST start to slice_ready, at most 400
WATCHDOG_LATENCY = 3

# RESET VALUES
ID_BASE = 0x4D550110           # revision 1 holds the pool exhaustion bits
REFRESH_DEFAULT = 0x4000
TIMEOUT_DEFAULT = 3313892
RESTORE_DEFAULT = 3313892

# RESPONSES
OKAY = 0
SLVERR = 2
DECERR = 3
RESPONSE_NAMES = {OKAY: "OKAY", SLVERR: "SLVERR", DECERR: "DECERR"}

# GLOBAL REGISTERS
ID = 0x0000
POOL_SIZE = 0x0010
HEADROOM_POOL_SIZE = 0x0020
POOL_USE = 0x0030
HEADROOM_POOL_USE = 0x0040
IRQ_STATUS = 0x0060
IRQ_ENABLE = 0x0064
TEST_ACCESS = 0x0070
SLICE_READY = 0x0074
SLICE_WINDOW = 0x8000
SLICE_STRIDE = 0x1000

# SLICE REGISTERS
CFG_LO = 0x000
CFG_HI = 0x004
SHARED_USE = 0x100
HEADROOM_USE = 0x104
PRIORITY_MAP = 0x200
GROUP_STATE = 0x300
PAUSE_REFRESH = 0x400
WATCHDOG_TIMEOUT = 0x404
WATCHDOG_RESTORE = 0x408
SLICE_STATUS = 0x40C
PAUSE_STATE = 0x410
STORM_STATE = 0x414
BIST_START = 0x420

# INTERRUPT BITS
IRQ_ERROR = 0
IRQ_BIST_DONE = 8
IRQ_STORM = 16
IRQ_POOL_EXHAUSTED = 24      # service pools 0 to 3, then the headroom pool
IRQ_MASK = (1 << 29) - 1


class CounterOverflow(Exception):
    pass


@dataclass(frozen=True)
class Enqueue:
    port: int
    priority: int
    cells: int


@dataclass(frozen=True)
class Credit:
    port: int
    priority: int
    cells: int
    headroom: bool = False


@dataclass(frozen=True)
class Admit:
    accept: bool
    headroom: bool
    kind: str               # min, shared, headroom or drop


@dataclass
class GroupConfig:
    min_guarantee: int = 0
    headroom_limit: int = 0
    alpha: int = 0
    pool: int = 0
    xon_offset: int = 0
    lossless: bool = False

    @classmethod
    def from_word(cls, word):
        return cls(
            min_guarantee=word & LIMIT_MASK,
            headroom_limit=(word >> 13) & LIMIT_MASK,
            alpha=(word >> 26) & 0xF,
            pool=(word >> 30) & 0x3,
            xon_offset=(word >> 32) & LIMIT_MASK,
            lossless=bool((word >> 45) & 1),
        )

    def word(self):
        return (self.min_guarantee
                | self.headroom_limit << 13
                | self.alpha << 26
                | self.pool << 30
                | self.xon_offset << 32
                | int(self.lossless) << 45)


@dataclass
class CycleOutputs:
    cycle: int
    admit_valid: int = 0
    admit_accept: int = 0
    admit_headroom: int = 0
    pause_valid: int = 0
    pause_xoff: int = 0
    watchdog_storm: int = 0
    slice_ready: int = 0

    def admit(self, lane):
        if not (self.admit_valid >> lane) & 1:
            return None
        return bool((self.admit_accept >> lane) & 1), bool((self.admit_headroom >> lane) & 1)

    def xoff(self, port):
        return (self.pause_xoff >> (8 * port)) & 0xFF


class DelayLine:

    def __init__(self, length, fill):
        self.fill = fill
        self.line = deque([fill] * length)

    def push(self, value):
        if not self.line:
            return value
        self.line.append(value)
        return self.line.popleft()

    def clear(self):
        self.line = deque([self.fill] * len(self.line))


def threshold(free, alpha):
    return (free << 3) >> alpha


class Slice:

    def __init__(self, index, model):
        self.index = index
        self.model = model
        self.groups_per_port = model.groups_per_port
        self.groups = PORTS * self.groups_per_port
        self.stuck_macro = None           # macro with a stuck bit, for the BIST fault case
        self.last_vector = [0xFF] * PORTS
        self.last_valid = [0] * PORTS
        self.reset(0)

    def reset(self, ready_cycle):
        self.shared = [0] * WORDS
        self.headroom = [0] * WORDS
        self.visible_shared = [0] * WORDS
        self.visible_headroom = [0] * WORDS
        self.config = [GroupConfig() for _ in range(WORDS)]
        self.staging = 0
        self.priority_map = [self.default_map() for _ in range(PORTS)]
        self.xoff = [False] * WORDS
        self.pause_refresh = REFRESH_DEFAULT
        self.watchdog_timeout = TIMEOUT_DEFAULT
        self.watchdog_restore = RESTORE_DEFAULT
        self.clear_watchdog()
        self.bist_running = False
        self.bist_done = False
        self.bist_fail = 0
        self.ready_cycle = ready_cycle
        self.walk_origin = ready_cycle
        self.admit_line = DelayLine(ADMIT_LATENCY, (None, None))
        self.xoff_line = DelayLine(PAUSE_LATENCY, 0)
        self.storm_line = DelayLine(self.model.watchdog_latency, 0)
        self.in_reset = True
        self.recent_ports = deque([set() for _ in range(IN_FLIGHT)], maxlen=IN_FLIGHT)
        self.decisions = [None, None]

    def default_map(self):
        return [priority * self.groups_per_port // PRIORITIES for priority in range(PRIORITIES)]

    def clear_watchdog(self):
        self.paused_count = [0] * QUEUES
        self.restore_count = [0] * QUEUES
        self.storm = [False] * QUEUES

    # STATE QUERIES
    def ready(self, cycle):
        return cycle >= self.ready_cycle

    def group(self, port, priority):
        return port * self.groups_per_port + self.priority_map[port][priority]

    def groups_idle(self, port, groups):
        counters_zero = all(self.shared[g] == 0 and self.headroom[g] == 0 for g in groups)
        in_flight = any(port in ports for ports in self.recent_ports)
        return counters_zero and not in_flight

    def slice_idle(self):
        counters_zero = not any(self.shared) and not any(self.headroom)
        in_flight = any(self.recent_ports)
        return counters_zero and not in_flight

    def xoff_mask(self):
        return sum(1 << g for g in range(WORDS) if self.xoff[g])

    def storm_mask(self):
        return sum(1 << q for q in range(QUEUES) if self.storm[q])

    # ADMISSION
    def decide(self, group, cells, free):
        config = self.config[group]
        shared = self.visible_shared[group]
        headroom = self.visible_headroom[group]
        limit = threshold(free[config.pool], config.alpha)
        if shared + cells <= config.min_guarantee:
            return Admit(True, False, "min")
        if shared + cells - config.min_guarantee <= limit and shared + cells <= COUNT_MAX:
            return Admit(True, False, "shared")
        if (config.lossless
                and headroom + cells <= config.headroom_limit
                and cells <= free[HEADROOM_POOL]
                and headroom + cells <= COUNT_MAX):
            return Admit(True, True, "headroom")
        return Admit(False, False, "drop")

    # PAUSE EVALUATION
    def evaluate_pause(self, group, free):
        config = self.config[group]
        if not config.lossless:
            self.xoff[group] = False
            return
        above = self.shared[group] - config.min_guarantee
        headroom = self.headroom[group]
        limit = threshold(free[config.pool], config.alpha)
        if above <= 0 and headroom == 0:
            self.xoff[group] = False
        elif above >= limit or headroom > 0:
            self.xoff[group] = True
        elif above < limit - config.xon_offset:
            self.xoff[group] = False

    # ONE CYCLE
    def step(self, cycle, free, enqueues, credits, paused):
        deltas = [0] * POOL_IDS
        ready = self.ready(cycle)
        if ready and self.bist_running:
            self.finish_bist()
        self.decisions = [None, None]

        if not ready:
            for credit in credits:
                if credit is not None:
                    self.model.set_irq(IRQ_ERROR + self.index)
            self.recent_ports.append(set())
            self.visible_shared = list(self.shared)
            self.visible_headroom = list(self.headroom)
        else:
            deltas = self.account(free, enqueues, credits)
            self.visit_watchdog(cycle, paused)

        admits = self.admit_line.push(tuple(self.decisions))
        xoff_groups = self.xoff_line.push(self.xoff_mask())
        storms = self.storm_line.push(self.storm_mask())

        vectors = []
        valid = 0
        refresh = self.pause_refresh or 1
        for port in range(PORTS):
            if ready:
                vector = 0
                for priority in range(PRIORITIES):
                    if (xoff_groups >> self.group(port, priority)) & 1:
                        vector |= 1 << priority
            else:
                vector = 0xFF
            changed = vector != self.last_vector[port]
            due = vector != 0 and cycle - self.last_valid[port] >= refresh
            if self.in_reset or changed or due:
                valid |= 1 << port
                self.last_valid[port] = cycle
            self.last_vector[port] = vector
            vectors.append(vector)
        self.in_reset = False

        return {
            "ready": ready,
            "admits": admits,
            "vectors": vectors,
            "pause_valid": valid,
            "storm": storms,
            "deltas": deltas,
        }

    def account(self, free, enqueues, credits):
        add_shared = [0] * WORDS
        add_headroom = [0] * WORDS
        touched = []
        ports = set()

        for lane, event in enumerate(enqueues):
            if event is None:
                continue
            group = self.group(event.port, event.priority)
            admit = self.decide(group, event.cells, free)
            self.decisions[lane] = admit
            if admit.headroom:
                add_headroom[group] += event.cells
            elif admit.accept:
                add_shared[group] += event.cells
            touched.append(group)
            ports.add(event.port)

        for event in credits:
            if event is None:
                continue
            group = self.group(event.port, event.priority)
            if event.headroom:
                add_headroom[group] -= event.cells
            else:
                add_shared[group] -= event.cells
            touched.append(group)
            ports.add(event.port)

        # The decisions above used the counters of cycle n-2, so the snapshot moves on by one cycle
        # before this cycle's merged changes are written.
        self.visible_shared = list(self.shared)
        self.visible_headroom = list(self.headroom)

        deltas = [0] * POOL_IDS
        for group in sorted(set(touched)):
            pool = self.config[group].pool
            for counters, change, pool_id in ((self.shared, add_shared[group], pool),
                                              (self.headroom, add_headroom[group], HEADROOM_POOL)):
                value = counters[group] + change
                if value < 0:
                    value = 0
                    self.model.set_irq(IRQ_ERROR + self.index)
                if value > COUNT_MAX:
                    raise CounterOverflow(f"slice {self.index} group {group} counter {value}")
                deltas[pool_id] += value - counters[group]
                counters[group] = value

        for group in sorted(set(touched)):
            self.evaluate_pause(group, free)

        self.recent_ports.append(ports)
        return deltas

    # WATCHDOG
    def visit_watchdog(self, cycle, paused):
        queue = (cycle - self.walk_origin) % QUEUES
        held = bool((paused >> queue) & 1)
        if not self.storm[queue]:
            if held:
                self.paused_count[queue] = min(self.paused_count[queue] + 1, TIMER_MASK)
                if self.paused_count[queue] >= self.watchdog_timeout:
                    self.storm[queue] = True
                    self.restore_count[queue] = 0
                    self.model.set_irq(IRQ_STORM + self.index)
            else:
                self.paused_count[queue] = 0
        else:
            if not held:
                self.restore_count[queue] = min(self.restore_count[queue] + 1, TIMER_MASK)
                if self.restore_count[queue] >= self.watchdog_restore:
                    self.storm[queue] = False
                    self.paused_count[queue] = 0
            else:
                self.restore_count[queue] = 0

    # BIST
    def start_bist(self, cycle):
        self.bist_running = True
        self.ready_cycle = cycle + self.model.bist_cycles
        self.walk_origin = self.ready_cycle
        self.config = [GroupConfig() for _ in range(WORDS)]
        self.xoff = [False] * WORDS
        self.clear_watchdog()
        self.storm_line.clear()

    def finish_bist(self):
        self.bist_running = False
        self.bist_done = True
        self.bist_fail = 0 if self.stuck_macro is None else 1 << self.stuck_macro
        self.model.set_irq(IRQ_BIST_DONE + self.index)

    # REGISTER ACCESS
    def read(self, offset):
        groups = self.groups
        if offset < 0x100 and offset // 8 < groups:
            if offset % 8 == CFG_LO:
                return OKAY, self.staging & 0xFFFFFFFF
            return OKAY, 0
        if SHARED_USE <= offset < SHARED_USE + 8 * groups:
            group = (offset - SHARED_USE) // 8
            if offset % 8 == 0:
                return OKAY, self.shared[group]
            return OKAY, self.headroom[group]
        if PRIORITY_MAP <= offset < PRIORITY_MAP + 4 * PORTS:
            entries = self.priority_map[(offset - PRIORITY_MAP) // 4]
            return OKAY, sum(entry << (3 * priority) for priority, entry in enumerate(entries))
        if GROUP_STATE <= offset < GROUP_STATE + 4 * groups:
            group = (offset - GROUP_STATE) // 4
            config = self.config[group]
            return OKAY, config.pool | int(config.lossless) << 2 | int(self.xoff[group]) << 3
        registers = {
            PAUSE_REFRESH: self.pause_refresh,
            WATCHDOG_TIMEOUT: self.watchdog_timeout,
            WATCHDOG_RESTORE: self.watchdog_restore,
            SLICE_STATUS: 1 | self.bist_fail << 1 | int(self.bist_done) << 6,
            PAUSE_STATE: self.xoff_mask(),
            STORM_STATE: self.storm_mask(),
            BIST_START: 0,
        }
        if offset in registers:
            return OKAY, registers[offset]
        return DECERR, 0

    def write(self, offset, data, cycle):
        groups = self.groups
        if offset < 0x100 and offset // 8 < groups:
            if offset % 8 == CFG_LO:
                self.staging = data
                return OKAY
            return self.commit(offset // 8, (data & 0x3FFF) << 32 | self.staging)
        if PRIORITY_MAP <= offset < PRIORITY_MAP + 4 * PORTS:
            return self.write_map((offset - PRIORITY_MAP) // 4, data)
        if offset == PAUSE_REFRESH:
            self.pause_refresh = data & REFRESH_MASK
            return OKAY
        if offset == WATCHDOG_TIMEOUT:
            self.watchdog_timeout = data & TIMER_MASK
            return OKAY
        if offset == WATCHDOG_RESTORE:
            self.watchdog_restore = data & TIMER_MASK
            return OKAY
        if offset == BIST_START:
            if data & 1:
                return self.model.request_bist(self.index, record=False)
            return OKAY
        if (SHARED_USE <= offset < SHARED_USE + 8 * groups
                or GROUP_STATE <= offset < GROUP_STATE + 4 * groups
                or offset in (SLICE_STATUS, PAUSE_STATE, STORM_STATE)):
            return OKAY
        return DECERR

    def commit(self, group, word):
        new = GroupConfig.from_word(word & WORD_MASK)
        old = self.config[group]
        if new.pool != old.pool or new.lossless != old.lossless:
            if not self.groups_idle(group // self.groups_per_port, [group]):
                return SLVERR
        self.config[group] = new
        if not new.lossless:
            self.xoff[group] = False
        return OKAY

    def write_map(self, port, data):
        entries = [(data >> (3 * priority)) & 0x7 for priority in range(PRIORITIES)]
        if any(entry >= self.groups_per_port for entry in entries):
            return SLVERR
        if entries == self.priority_map[port]:
            return OKAY
        first = port * self.groups_per_port
        affected = set()
        for old, new in zip(self.priority_map[port], entries):
            if old != new:
                affected |= {first + old, first + new}
        if not self.groups_idle(port, affected):
            return SLVERR
        self.priority_map[port] = entries
        return OKAY


class MmuModel:

    def __init__(self, groups_per_port=GROUPS_PER_PORT, ready_delay=READY_DELAY, bist_cycles=BIST_CYCLES,
                 watchdog_latency=WATCHDOG_LATENCY, free_age=FREE_AGE):
        if not 4 <= groups_per_port <= 8:
            raise ValueError("groups_per_port must be 4 to 8")
        self.groups_per_port = groups_per_port
        self.ready_delay = ready_delay
        self.bist_cycles = bist_cycles
        self.watchdog_latency = watchdog_latency
        self.free_age = free_age
        self.cycle = 0
        self.slices = [Slice(index, self) for index in range(SLICES)]
        self.core_reset()

    # RESETS
    def core_reset(self):
        # rst_n asserted before the next step. A reset held for n cycles is a call before each of n steps; the
        # slices are ready ready_delay cycles after the last. Each of those steps sets pause_valid of every port.
        self.pool_size = [0] * POOL_IDS
        self.pool_use = [0] * POOL_IDS
        self.use_history = deque([tuple(self.pool_use)] * self.free_age, maxlen=self.free_age)
        self.last_free = [0] * POOL_IDS       # a core reset counts as no free space
        self.irq_status = 0
        self.irq_enable = 0
        self.bist_refused = 0
        for slice_ in self.slices:
            slice_.reset(self.cycle + self.ready_delay)
        self.decisions = [None] * TOP_LANES

    def axi_reset(self):
        # Nothing on clk is reset by axi_rst_n, and the model holds no AXI-side state between accesses.
        pass

    def set_irq(self, bit):
        self.irq_status |= 1 << bit

    @property
    def irq(self):
        return bool(self.irq_status & self.irq_enable)

    # POOL STATE
    def free_space(self):
        stale = self.use_history[0]
        return [max(self.pool_size[pool] - stale[pool], 0) for pool in range(POOL_IDS)]

    # ONE CYCLE
    def step(self, enqueues=None, credits=None, egress_paused=0):
        enqueues = self.lanes(enqueues, Enqueue)
        credits = self.lanes(credits, Credit)
        cycle = self.cycle
        free = self.free_space()
        out = CycleOutputs(cycle)
        deltas = [0] * POOL_IDS

        # pool exhaustion
        for pool in range(POOL_IDS):
            if self.last_free[pool] != 0 and free[pool] == 0:
                self.set_irq(IRQ_POOL_EXHAUSTED + pool)
        self.last_free = free

        for index, slice_ in enumerate(self.slices):
            lanes = slice(LANES * index, LANES * index + LANES)
            paused = (egress_paused >> (QUEUES * index)) & ((1 << QUEUES) - 1)
            result = slice_.step(cycle, free, enqueues[lanes], credits[lanes], paused)
            for pool in range(POOL_IDS):
                deltas[pool] += result["deltas"][pool]
            self.decisions[lanes] = slice_.decisions
            for lane, admit in enumerate(result["admits"]):
                if admit is None:
                    continue
                bit = 1 << (LANES * index + lane)
                out.admit_valid |= bit
                if admit.accept:
                    out.admit_accept |= bit
                if admit.headroom:
                    out.admit_headroom |= bit
            for port, vector in enumerate(result["vectors"]):
                out.pause_xoff |= vector << (PRIORITIES * (PORTS * index + port))
            out.pause_valid |= result["pause_valid"] << (PORTS * index)
            out.watchdog_storm |= result["storm"] << (QUEUES * index)
            if result["ready"]:
                out.slice_ready |= 1 << index

        for pool in range(POOL_IDS):
            self.pool_use[pool] += deltas[pool]
            if not 0 <= self.pool_use[pool] <= POOL_USE_MAX:
                raise CounterOverflow(f"pool {pool} use {self.pool_use[pool]}")
        self.use_history.append(tuple(self.pool_use))
        self.cycle += 1
        return out

    @staticmethod
    def lanes(events, kind):
        lanes = [None] * TOP_LANES
        if events is None:
            return lanes
        items = events.items() if isinstance(events, dict) else enumerate(events)
        for lane, event in items:
            if event is None:
                continue
            if not isinstance(event, kind):
                raise TypeError(f"lane {lane}: expected {kind.__name__}")
            if not (0 <= event.port < PORTS and 0 <= event.priority < PRIORITIES
                    and 0 <= event.cells <= CELLS_MAX):
                raise ValueError(f"lane {lane}: field out of range: {event}")
            lanes[lane] = event
        return lanes

    def idle(self, cycles, egress_paused=0):
        return [self.step(egress_paused=egress_paused) for _ in range(cycles)]

    def hold_core_reset(self, cycles, enqueues=None, credits=None, egress_paused=0):
        # rst_n held low for the given number of cycles, with the same events offered in each
        outputs = []
        for _ in range(cycles):
            self.core_reset()
            outputs.append(self.step(enqueues, credits, egress_paused))
        return outputs

    def wait_ready(self):
        while self.step().slice_ready != (1 << SLICES) - 1:
            pass

    # BIST
    def request_bist(self, index, record=True):
        slice_ = self.slices[index]
        if not slice_.ready(self.cycle) or not slice_.slice_idle():
            if record:
                self.bist_refused |= 1 << index
            return SLVERR
        if record:
            self.bist_refused &= ~(1 << index)
        slice_.start_bist(self.cycle)
        return OKAY

    # REGISTER ACCESS
    def read(self, address):
        address &= 0xFFFC
        if address >= SLICE_WINDOW:
            slice_ = self.slices[(address - SLICE_WINDOW) // SLICE_STRIDE]
            if not slice_.ready(self.cycle):
                return SLVERR, 0
            return slice_.read(address % SLICE_STRIDE)
        if address == ID:
            return OKAY, ID_BASE | self.groups_per_port
        if POOL_SIZE <= address < POOL_SIZE + 4 * POOLS:
            return OKAY, self.pool_size[(address - POOL_SIZE) // 4]
        if address == HEADROOM_POOL_SIZE:
            return OKAY, self.pool_size[HEADROOM_POOL]
        if POOL_USE <= address < POOL_USE + 4 * POOLS:
            return OKAY, self.pool_use[(address - POOL_USE) // 4]
        if address == HEADROOM_POOL_USE:
            return OKAY, self.pool_use[HEADROOM_POOL]
        if address == IRQ_STATUS:
            return OKAY, self.irq_status
        if address == IRQ_ENABLE:
            return OKAY, self.irq_enable
        if address == TEST_ACCESS:
            running = done = failed = 0
            for index, slice_ in enumerate(self.slices):
                running |= int(slice_.bist_running) << index
                done |= int(slice_.bist_done) << index
                failed |= int(slice_.bist_fail != 0) << index
            return OKAY, running | done << 8 | failed << 16 | self.bist_refused << 24
        if address == SLICE_READY:
            return OKAY, sum(1 << index for index, slice_ in enumerate(self.slices)
                             if slice_.ready(self.cycle))
        return DECERR, 0

    def write(self, address, data, strobe=0xF):
        address &= 0xFFFC
        data &= 0xFFFFFFFF
        if address >= SLICE_WINDOW:
            slice_ = self.slices[(address - SLICE_WINDOW) // SLICE_STRIDE]
            if not slice_.ready(self.cycle):
                return SLVERR
            if strobe != 0xF:
                return SLVERR
            return slice_.write(address % SLICE_STRIDE, data, self.cycle)
        if strobe != 0xF:
            return SLVERR
        if POOL_SIZE <= address < POOL_SIZE + 4 * POOLS:
            self.pool_size[(address - POOL_SIZE) // 4] = data & COUNT_MAX
            return OKAY
        if address == HEADROOM_POOL_SIZE:
            self.pool_size[HEADROOM_POOL] = data & COUNT_MAX
            return OKAY
        if address == IRQ_STATUS:
            self.irq_status &= ~data
            return OKAY
        if address == IRQ_ENABLE:
            self.irq_enable = data & IRQ_MASK
            return OKAY
        if address == TEST_ACCESS:
            response = OKAY
            for index in range(SLICES):
                if (data >> index) & 1 and self.request_bist(index) != OKAY:
                    response = SLVERR
            return response
        if address in (ID, HEADROOM_POOL_USE, SLICE_READY) or POOL_USE <= address < POOL_USE + 4 * POOLS:
            return OKAY
        return DECERR

    # CONVENIENCE
    def slice_address(self, index, offset):
        return SLICE_WINDOW + SLICE_STRIDE * index + offset

    def configure(self, index, group, config):
        word = config.word()
        first = self.write(self.slice_address(index, CFG_LO + 8 * group), word & 0xFFFFFFFF)
        second = self.write(self.slice_address(index, CFG_HI + 8 * group), word >> 32)
        return first if first != OKAY else second


# RANDOM TRAFFIC
def hex_field(value, bits):
    return format(value, "0{}x".format((bits + 3) // 4))


def pack(events, field, width):
    value = 0
    for lane, event in enumerate(events):
        if event is not None:
            value |= (int(getattr(event, field)) & ((1 << width) - 1)) << (width * lane)
    return value


def valid_mask(events):
    return sum(1 << lane for lane, event in enumerate(events) if event is not None)


def format_inputs(enqueues, credits, paused):
    fields = [
        ("enq_valid", valid_mask(enqueues), TOP_LANES),
        ("enq_port", pack(enqueues, "port", 2), 2 * TOP_LANES),
        ("enq_priority", pack(enqueues, "priority", 3), 3 * TOP_LANES),
        ("enq_cells", pack(enqueues, "cells", 6), 6 * TOP_LANES),
        ("credit_valid", valid_mask(credits), TOP_LANES),
        ("credit_port", pack(credits, "port", 2), 2 * TOP_LANES),
        ("credit_priority", pack(credits, "priority", 3), 3 * TOP_LANES),
        ("credit_cells", pack(credits, "cells", 6), 6 * TOP_LANES),
        ("credit_headroom", pack(credits, "headroom", 1), TOP_LANES),
        ("egress_paused", paused, SLICES * QUEUES),
    ]
    return " ".join(f"{name}={hex_field(value, bits)}" for name, value, bits in fields)


def format_outputs(out):
    fields = [
        ("admit_valid", out.admit_valid, TOP_LANES),
        ("admit_accept", out.admit_accept, TOP_LANES),
        ("admit_headroom", out.admit_headroom, TOP_LANES),
        ("pause_valid", out.pause_valid, SLICES * PORTS),
        ("pause_xoff", out.pause_xoff, SLICES * PORTS * PRIORITIES),
        ("watchdog_storm", out.watchdog_storm, SLICES * QUEUES),
        ("slice_ready", out.slice_ready, SLICES),
    ]
    return " ".join(f"{name}={hex_field(value, bits)}" for name, value, bits in fields)


class Traffic:

    def __init__(self, model, seed):
        self.model = model
        self.random = random.Random(seed)
        self.buffered = [deque() for _ in range(SLICES)]
        self.pending = deque()
        self.paused = 0
        self.last_xoff = 0
        self.hot = [[(self.random.randrange(PORTS), self.random.randrange(PRIORITIES)) for _ in range(3)]
                    for _ in range(SLICES)]

    def settings(self):
        rng = self.random
        model = self.model
        writes = []
        for pool in range(POOLS):
            writes.append((POOL_SIZE + 4 * pool, rng.randrange(1500, 12000)))
        writes.append((HEADROOM_POOL_SIZE, rng.randrange(800, 6000)))
        writes.append((IRQ_ENABLE, IRQ_MASK))
        for index in range(SLICES):
            writes.append((model.slice_address(index, PAUSE_REFRESH), rng.choice([16, 40, 150])))
            writes.append((model.slice_address(index, WATCHDOG_TIMEOUT), rng.choice([2, 3, 6])))
            writes.append((model.slice_address(index, WATCHDOG_RESTORE), rng.choice([1, 2, 4])))
            for group in range(model.slices[index].groups):
                config = GroupConfig(
                    min_guarantee=rng.choice([0, 20, 100, 300]),
                    headroom_limit=rng.choice([0, 150, 400, 1200]),
                    alpha=rng.randrange(0, 7),
                    pool=rng.randrange(POOLS),
                    xon_offset=rng.choice([0, 50, 200, 2000]),
                    lossless=rng.random() < 0.6,
                )
                word = config.word()
                writes.append((model.slice_address(index, CFG_LO + 8 * group), word & 0xFFFFFFFF))
                writes.append((model.slice_address(index, CFG_HI + 8 * group), word >> 32))
        return writes

    def cycle_inputs(self):
        rng = self.random
        enqueues = [None] * TOP_LANES
        credits = [None] * TOP_LANES
        for index in range(SLICES):
            for lane in range(LANES):
                if rng.random() < 0.85:
                    if rng.random() < 0.6:
                        port, priority = rng.choice(self.hot[index])
                    else:
                        port, priority = rng.randrange(PORTS), rng.randrange(PRIORITIES)
                    paused = (self.last_xoff >> (PRIORITIES * (PORTS * index + port) + priority)) & 1
                    if not paused or rng.random() < 0.1:
                        cells = rng.choice([1, 2, 7, rng.randrange(1, 64), 63])
                        enqueues[LANES * index + lane] = Enqueue(port, priority, cells)
                buffered = self.buffered[index]
                if buffered and buffered[0][0] <= self.model.cycle and rng.random() < 0.8:
                    _, credit = buffered.popleft()
                    credits[LANES * index + lane] = credit
        if rng.random() < 0.2:
            self.paused ^= 1 << rng.randrange(SLICES * QUEUES)
        return enqueues, credits, self.paused

    def observe(self, enqueues, out):
        self.last_xoff = out.pause_xoff
        self.pending.append(enqueues)
        if len(self.pending) <= ADMIT_LATENCY:
            return
        decided = self.pending.popleft()
        for lane, event in enumerate(decided):
            result = out.admit(lane)
            if event is None or result is None or not result[0]:
                continue
            index = lane // LANES
            due = self.model.cycle + self.random.randrange(10, 150)
            credit = Credit(event.port, event.priority, event.cells, result[1])
            self.buffered[index].append((due, credit))


def run_random(seed, cycles, stream, with_inputs=True, **options):
    model = MmuModel(**options)
    traffic = Traffic(model, seed)

    def emit(enqueues, credits, paused):
        cycle = model.cycle
        out = model.step(enqueues, credits, paused)
        line = f"cycle={cycle} "
        if with_inputs:
            line += format_inputs(enqueues, credits, paused) + " "
        stream.write(line + format_outputs(out) + "\n")
        return out

    while model.cycle < cycles and not all(s.ready(model.cycle) for s in model.slices):
        emit([None] * TOP_LANES, [None] * TOP_LANES, 0)

    if model.cycle < cycles:
        for address, data in traffic.settings():
            response = model.write(address, data)
            stream.write(f"write address={address:04x} data={data:08x} response={RESPONSE_NAMES[response]}\n")

    while model.cycle < cycles:
        enqueues, credits, paused = traffic.cycle_inputs()
        out = emit(enqueues, credits, paused)
        traffic.observe(enqueues, out)
    return model


def main(argv=None):
    parser = argparse.ArgumentParser(
        description="Run random traffic through the mmu_top model and print one line per cycle.")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--cycles", type=int, default=1000)
    parser.add_argument("--outputs-only", action="store_true", help="leave the input fields out of each line")
    parser.add_argument("--groups-per-port", type=int, default=8)
    parser.add_argument("--ready-delay", type=int, default=READY_DELAY)
    parser.add_argument("--bist-cycles", type=int, default=BIST_CYCLES)
    parser.add_argument("--watchdog-latency", type=int, default=WATCHDOG_LATENCY)
    args = parser.parse_args(argv)
    run_random(args.seed, args.cycles, sys.stdout, with_inputs=not args.outputs_only,
               groups_per_port=args.groups_per_port, ready_delay=args.ready_delay,
               bist_cycles=args.bist_cycles, watchdog_latency=args.watchdog_latency)
    return 0


if __name__ == "__main__":
    sys.exit(main())
