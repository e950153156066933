"""Wall-clock side of the top model: clock edges, bench events, the register ring and resets."""

import bisect
from dataclasses import dataclass

from leq import ring

# CLOCKS, in half picoseconds
CLK_PERIOD = 1818
CLK_FIRST = 909
RING_PERIOD = 20000
RING_FIRST = 10000
RELEASE_TIME = 120000          # both resets released at 60 ns
PIN_DELAY = 20

RESET_SYNC_EDGES = 3           # edges from a pin change to the synchronized reset
TOGGLE_CAPTURE_CYCLES = 3      # cycles from the first clk edge after a ring send to the new configuration
STATUS_AGE_CYCLES = 256 + 48   # oldest core cycle a status capture can reflect


def clk_time(cycle):
    return CLK_FIRST + CLK_PERIOD * cycle


def clk_after(time):
    # first clk edge strictly after `time`
    return max(0, (time - CLK_FIRST) // CLK_PERIOD + 1)


def clk_at_or_after(time):
    return max(0, -((CLK_FIRST - time) // CLK_PERIOD))


def ring_time(edge):
    return RING_FIRST + RING_PERIOD * edge


def ring_after(time):
    return max(0, (time - RING_FIRST) // RING_PERIOD + 1)


def ring_at_or_after(time):
    return max(0, -((RING_FIRST - time) // RING_PERIOD))


def pin_time(cycle):
    # the bench moves a reset pin 10 ps after the event's clk edge
    return clk_time(cycle) + PIN_DELAY


START_CYCLE = clk_after(RELEASE_TIME)
FIRST_UP_CYCLE = START_CYCLE + RESET_SYNC_EDGES


def core_up(cycle, length):
    # rst_n is sampled low at edges cycle+1 to cycle+length, then three edges are ignored
    return cycle + length + RESET_SYNC_EDGES + 1


def core_reset_cycle(up, length):
    return up - length - RESET_SYNC_EDGES - 1


# BENCH EVENTS
RING_WRITE = 1
CORE_RESET = 2
RING_RESET = 3
BOTH_RESETS = 4
STATUS_READ = 5


@dataclass
class Event:
    kind: int
    anchor: int
    delay: int
    length: int = 0
    payload: int = 0
    mask: int = 0
    name: str = ""

    def cycle(self, sample_cycles):
        return sample_cycles[self.anchor] + self.delay

    def word(self):
        return (self.kind << 248) | (self.anchor << 216) | (self.delay << 200) \
            | (self.length << 184) | (self.mask << 96) | self.payload


@dataclass
class CoreReset:
    start: int                 # clk edge after which rst_n falls
    up: int                    # first clk edge that can take a pair

    @property
    def inside(self):
        # first edge at which the synchronized reset holds the core
        return self.start + RESET_SYNC_EDGES + 1


@dataclass
class RingReset:
    fall: int                  # pin times
    rise: int

    @property
    def first_normal(self):
        return ring_after(self.rise) + RESET_SYNC_EDGES


class Timeline:
    """Resets, ring operations and the configuration that the core holds at every cycle."""

    def __init__(self, sample_cycles, events, end_cycle):
        self.events = sorted(events, key=lambda event: event.cycle(sample_cycles))
        self.end_cycle = end_cycle
        self.core_resets = [CoreReset(-RESET_SYNC_EDGES - 1, FIRST_UP_CYCLE)]
        self.ring_resets = [RingReset(-RING_PERIOD, RELEASE_TIME)]
        self.status_reads = []
        self.ring_operations = {}

        for event in self.events:
            cycle = event.cycle(sample_cycles)
            if event.kind in (CORE_RESET, BOTH_RESETS):
                self.core_resets.append(CoreReset(cycle, core_up(cycle, event.length)))
            if event.kind == RING_RESET:
                fall = pin_time(cycle)
                self.ring_resets.append(RingReset(fall, fall + event.length * RING_PERIOD))
            if event.kind == BOTH_RESETS:
                self.ring_resets.append(RingReset(pin_time(cycle), pin_time(cycle + event.length)))
            if event.kind == RING_WRITE:
                first = ring_at_or_after(clk_time(cycle))
                for bit in range(ring.CFG_BITS):
                    self._operate(first + bit, ("shift", (event.payload >> bit) & 1), event)
                self._operate(first + ring.CFG_BITS, ("update", None), event)
            if event.kind == STATUS_READ:
                first = ring_at_or_after(clk_time(cycle))
                self._operate(first, ("capture", None), event)
                for bit in range(ring.STATUS_BITS):
                    self._operate(first + 1 + bit, ("shift", 0), event)
                self.status_reads.append((event, clk_after(ring_time(first))))

        self._run_ring()
        self._core_configuration()

    def _operate(self, edge, operation, event):
        if edge in self.ring_operations:
            raise ValueError(f"ring operations meet at ring_clk edge {edge} ({event.name})")
        self.ring_operations[edge] = operation

    # RING SIDE
    def ring_pin(self, time):
        return not any(reset.fall <= time < reset.rise for reset in self.ring_resets)

    def core_ready(self, time):
        for index, reset in enumerate(self.core_resets):
            following = self.core_resets[index + 1] if index + 1 < len(self.core_resets) else None
            if time > clk_time(reset.up) and (following is None or time <= clk_time(following.inside)):
                return True
        return False

    def _run_ring(self):
        default = ring.pack_cfg(ring.CFG_DEFAULT)
        last_edge = ring_after(clk_time(self.end_cycle)) + 2
        shift = default
        bus = default
        reset_stages = [False, False]
        in_reset = True
        reset_last = True
        ready_stages = [False, False]
        ready_seen = False
        self.sends = []
        self.ignored_edges = set()

        for edge in range(last_edge + 1):
            time = ring_time(edge)
            operation = self.ring_operations.get(edge, (None, None))
            update = operation[0] == "update"
            capture = operation[0] == "capture"
            ready_sync = ready_stages[1]

            load = not in_reset and (reset_last or (update and not capture))
            send = load or (not in_reset and ready_sync and not ready_seen)
            if load:
                bus = shift
            if send:
                self.sends.append((time, bus))

            if in_reset:
                shift = default
                if operation[0]:
                    self.ignored_edges.add(edge)
            elif capture:
                shift &= ~((1 << ring.STATUS_BITS) - 1)
            elif operation[0] == "shift":
                shift = (shift >> 1) | (operation[1] << (ring.CFG_BITS - 1))

            reset_last = in_reset
            ready_seen = ready_sync
            ready_stages = [self.core_ready(time), ready_stages[0]]
            in_reset = not reset_stages[1]
            reset_stages = [self.ring_pin(time), reset_stages[0]]

    # CORE SIDE
    def _core_configuration(self):
        default = ring.pack_cfg(ring.CFG_DEFAULT)
        changes = [(reset.inside, default) for reset in self.core_resets[1:]]
        for time, word in self.sends:
            cycle = clk_after(time) + TOGGLE_CAPTURE_CYCLES
            if not self.in_core_reset(cycle):
                changes.append((cycle, word))
        changes.sort(key=lambda change: change[0])
        self.cfg_cycles = [0] + [change[0] for change in changes]
        self.cfg_words = [default] + [change[1] for change in changes]

    def in_core_reset(self, cycle):
        for reset in reversed(self.core_resets):
            if cycle >= reset.inside:
                return cycle < reset.up
        return True

    def cfg_word_at(self, cycle):
        return self.cfg_words[bisect.bisect_right(self.cfg_cycles, cycle) - 1]

    def cfg_at(self, cycle):
        return ring.unpack_cfg(self.cfg_word_at(cycle))

    def cfg_settled(self, cycle, fields, margin):
        """The named fields hold one value over every cycle a latch at `cycle` could see."""
        mask = ring.field_mask(ring.CFG_FIELDS, fields)
        low = bisect.bisect_right(self.cfg_cycles, cycle - margin) - 1
        high = bisect.bisect_right(self.cfg_cycles, cycle + margin)
        return len({word & mask for word in self.cfg_words[max(low, 0):high]}) == 1

    def epochs(self):
        """(first useful cycle, first cycle inside the next core reset or None) of every epoch."""
        spans = []
        for index, reset in enumerate(self.core_resets):
            following = self.core_resets[index + 1].inside if index + 1 < len(self.core_resets) else None
            spans.append((reset.up, following))
        return spans

    def status_copy_valid(self, cycle):
        """The ring side has received a snapshot since its last reset ended."""
        for reset in self.ring_resets:
            end = clk_after(ring_time(reset.first_normal))
            if clk_after(reset.fall) - 8 <= cycle <= end + STATUS_AGE_CYCLES + 64:
                return False
        return True
