# Cell scheduler reference model

from collections import deque
from dataclasses import dataclass, field

LANES = 4
FLOWS_PER_LANE = 176
SRAM_WORDS = 256
FIFO_DEPTH = 4
STATUS_WORDS = 8
CELL_CYCLES = 16
TS_BITS = 20
TS_MASK = (1 << TS_BITS) - 1
TS_SIGN = 1 << (TS_BITS - 1)
ACC_MASK = (1 << 36) - 1
COUNT_MASK = (1 << 24) - 1
RTC_INC_RESET = 263374
REFRESH_LAG = 1 << 18
WRITE_LEAD = 1 << 17

OP_PARAM_WRITE = 1
OP_PARAM_READ = 2
OP_STATE_WRITE = 3
OP_STATE_READ = 4
OP_COUNTER_READ = 5
OP_RTC_INC_WRITE = 6
OP_RTC_INC_READ = 7

# opcode: (data words in, data words out)
OPCODES = {
    OP_PARAM_WRITE: (1, 0),
    OP_PARAM_READ: (0, 1),
    OP_STATE_WRITE: (2, 0),
    OP_STATE_READ: (0, 2),
    OP_COUNTER_READ: (0, 1),
    OP_RTC_INC_WRITE: (1, 0),
    OP_RTC_INC_READ: (0, 1),
}
LANE_OPCODES = (OP_PARAM_WRITE, OP_PARAM_READ, OP_STATE_WRITE, OP_STATE_READ)


# Timestamp arithmetic

def earlier(a, b):
    return bool(((a - b) & TS_MASK) & TS_SIGN)


def ts_max(a, b):
    return b if earlier(a, b) else a


def signed_diff(a, b):
    d = (a - b) & TS_MASK
    return d - (1 << TS_BITS) if d & TS_SIGN else d


def limit_written_ts(ts, now):
    d = signed_diff(ts, now)
    if d < -REFRESH_LAG:
        return (now - REFRESH_LAG) & TS_MASK
    if d > WRITE_LEAD:
        return (now + WRITE_LEAD) & TS_MASK
    return ts & TS_MASK


def refreshed_ts(ts, now):
    # The lag is read as a signed difference, so a flow that leads now is
    # never pulled back.
    lag = signed_diff(now, ts)
    if lag > REFRESH_LAG:
        return (now - REFRESH_LAG) & TS_MASK
    return ts


# Word formats

def arrival_word(lane, flow):
    return ((lane & 3) << 28) | (flow & 0xFF)


def header_word(opcode, lane, length, address):
    return (3 << 30) | ((opcode & 0xF) << 26) | ((lane & 3) << 24) \
        | ((length & 3) << 22) | (address & 0xFF)


def data_word(payload):
    return (2 << 30) | (payload & 0x3FFFFFFF)


def param_payload(enable, tol, inc):
    return ((enable & 1) << 26) | ((tol & 0x3FF) << 16) | (inc & 0xFFFF)


def answer_header(opcode, lane, count, error, address):
    return (3 << 30) | ((opcode & 0xF) << 26) | ((lane & 3) << 24) \
        | ((count & 3) << 22) | ((1 if error else 0) << 21) | (address & 0xFF)


def word_kind(word):
    top = (word >> 30) & 3
    if top < 2:
        return "arrival"
    return "header" if top == 3 else "data"


def describe(word):
    kind = word_kind(word)
    if kind == "arrival":
        return "arrival lane %d flow %d" % ((word >> 28) & 3, word & 0xFF)
    if kind == "data":
        return "data 0x%08x" % (word & 0x3FFFFFFF)
    return "header op %d lane %d len %d err %d addr %d" % (
        (word >> 26) & 0xF, (word >> 24) & 3, (word >> 22) & 3,
        (word >> 21) & 1, word & 0xFF)


@dataclass
class Timing:
    """Latencies that the interface leaves to the implementation.

    The decoder values are the ones the RTL shows at its ports.
    """
    # clock edges from the first edge that samples a new toggle level to the
    # one that loads the new now
    now_edges: int = 4
    # cycles from the take of a packet's last word to the first M slot that
    # can take its access
    config_delay: int = 3
    # cycles from the lane's done pulse (t+2) to the end of the access,
    # which lets the words behind it in
    answer_delay: int = 1
    # cycles from the take of the last word of a decoder-only packet to
    # its answer
    local_answer_delay: int = 2


@dataclass
class Packet:
    opcode: int
    lane: int
    length: int
    address: int
    header_cycle: int
    data: list = field(default_factory=list)
    stray: bool = False
    error: bool = False
    last_cycle: int = 0
    done_cycle: int = 0          # lane done pulse
    refresh_delayed: bool = False
    quiet: bool = True           # FIFO empty and status output idle

    def expected_in(self):
        return OPCODES.get(self.opcode, (None, 0))[0]


class Lane:
    def __init__(self, index, flows):
        self.index = index
        self.flows = flows
        self.ts = [0] * SRAM_WORDS
        self.backlog = [0] * SRAM_WORDS
        self.inc = [0] * SRAM_WORDS
        self.tol = [0] * SRAM_WORDS
        self.enable = [0] * SRAM_WORDS
        self.eligible = set()
        self.fifo = deque()        # (flow, first cycle it is visible)
        self.config = None         # pending access packet
        self.refresh_pointer = 0
        self.refresh_due = False
        self.drops = 0
        self.grant_history = []    # cycles in which a grant is counted
        self.grant_flow = 0
        self.grant_cycle = -1
        self.arrival_in_flight = -1
        self.m_take = None
        self.a_take = None

    def update_eligible(self, f):
        if f < self.flows and self.enable[f] and self.backlog[f]:
            self.eligible.add(f)
        else:
            self.eligible.discard(f)

    def root(self):
        # Rebuild the four-level tree over the eligible leaves only.
        nodes = {f: (self.ts[f], f) for f in self.eligible}
        for _ in range(4):
            upper = {}
            for key in sorted(nodes):
                parent = key >> 2
                best = upper.get(parent)
                if best is None or node_before(nodes[key], best):
                    upper[parent] = nodes[key]
            nodes = upper
        return nodes.get(0)

    def visible_fifo(self, cycle):
        return sum(1 for _, seen in self.fifo if seen <= cycle)

    def state_word(self, f):
        return (self.ts[f] << 12) | self.backlog[f]

    def param_word(self, f):
        return (self.enable[f] << 26) | (self.tol[f] << 16) | self.inc[f]


def node_before(a, b):
    if a[0] != b[0]:
        return earlier(a[0], b[0])
    return a[1] < b[1]


@dataclass
class CycleInputs:
    reset: bool = False      # rst_n low at some time in the cycle
    toggle: int = 0          # reference toggle at the edge that ends the cycle
    word: object = None      # event word accepted at that edge
    xoff: int = 0
    drained: int = 0         # status words taken at that edge


@dataclass
class CycleOutputs:
    grant_valid: int = 0
    grant_flow: int = 0
    in_reset: bool = True
    phase: int = -1


# Revisions with their own rules, by name. Without one the model follows the
# released designs, which grant on xoff low at the edge that ends phase 1.
# Revision B1 grants on xoff low at both edges that end phases 0 and 1.
REVISIONS = ("b1",)


class CellScheduler:
    def __init__(self, flows=FLOWS_PER_LANE, timing=None, revision=None):
        if revision is not None and revision not in REVISIONS:
            raise ValueError("unknown revision %r" % revision)
        self.flows = flows
        self.timing = timing or Timing()
        self.revision = revision
        self.cycle = 0
        self.answers = []          # (cycle, words, packet), in answer order
        self.events = []           # log of lane events for reports
        self.errors = []
        self.hard_reset(0)

    # Reset

    def hard_reset(self, cycle):
        self.release_cycle = cycle + 2
        self.lanes = [Lane(l, self.flows) for l in range(LANES)]
        self.acc = 0
        self.rtc_inc = RTC_INC_RESET
        self.rtc_inc_next = None
        self.sync = [0] * self.timing.now_edges
        self.skid = deque()
        self.open = None
        self.busy = None
        self.pending_answers = []  # (cycle, words, packet)
        self.occupancy = 0
        self.xoff_prev = 0
        self.xoff_earlier = 0

    def now(self):
        return (self.acc >> 16) & TS_MASK

    def phase(self, cycle):
        return (cycle - self.release_cycle) % CELL_CYCLES

    def cell(self, cycle):
        return (cycle - self.release_cycle) // CELL_CYCLES

    def init_done(self, cycle):
        return cycle >= self.release_cycle + SRAM_WORDS

    # One clock cycle

    def step(self, inputs):
        c = self.cycle
        self.cycle += 1
        if inputs.reset:
            self.hard_reset(c)
            return CycleOutputs()
        if c < self.release_cycle:
            return CycleOutputs()

        out = CycleOutputs(in_reset=False, phase=self.phase(c))
        if c > self.release_cycle:
            self.deliver_answers(c)
            for lane in self.lanes:
                if lane.grant_cycle == c:
                    out.grant_valid |= 1 << lane.index
                out.grant_flow |= lane.grant_flow << (8 * lane.index)
            if self.rtc_inc_next is not None and self.rtc_inc_next[0] == c:
                self.rtc_inc = self.rtc_inc_next[1]
                self.rtc_inc_next = None
            self.decode(c)
            if (c - self.release_cycle) % 256 == 255:
                for lane in self.lanes:
                    lane.refresh_due = True
            if self.init_done(c):
                for lane in self.lanes:
                    self.lane_cycle(lane, c, inputs)
        else:
            for lane in self.lanes:
                out.grant_flow |= lane.grant_flow << (8 * lane.index)

        self.xoff_earlier = self.xoff_prev
        self.xoff_prev = inputs.xoff
        self.edge(inputs)
        return out

    def edge(self, inputs):
        last = self.timing.now_edges - 1
        if self.sync[last - 1] != self.sync[last]:
            self.acc = (self.acc + self.rtc_inc) & ACC_MASK
        self.sync = [inputs.toggle & 1] + self.sync[:-1]
        if inputs.word is not None:
            self.skid.append((inputs.word & 0xFFFFFFFF, self.cycle))
        self.occupancy -= inputs.drained
        if self.occupancy < 0:
            self.errors.append((self.cycle - 1, "status word taken that no answer holds"))
            self.occupancy = 0

    # Lane schedule

    def lane_cycle(self, lane, c, inputs):
        phase = self.phase(c)
        now = self.now()
        if phase == 2:
            self.grant_event(lane, c, now)
        elif phase == 4:
            lane.m_take = None
            ready = lane.config is not None \
                and lane.config.last_cycle + self.timing.config_delay <= c \
                and lane.visible_fifo(c - 1) == 0
            if lane.refresh_due:
                lane.refresh_due = False
                lane.m_take = ("refresh", None)
                if ready:
                    lane.config.refresh_delayed = True
            elif ready:
                lane.m_take = ("config", lane.config)
                lane.config = None
        elif phase == 6:
            self.maintenance_event(lane, c, now)
        elif phase == 8:
            lane.a_take = None
            if lane.fifo and lane.fifo[0][1] <= c:
                lane.a_take = lane.fifo.popleft()[0]
                lane.arrival_in_flight = c
        elif phase == 10:
            if lane.a_take is not None:
                self.arrival_event(lane, c, now, lane.a_take)
                lane.a_take = None

    def grant_event(self, lane, c, now):
        root = lane.root()
        if root is None:
            return
        f = root[1]
        passed = not (((now + lane.tol[f] - lane.ts[f]) & TS_MASK) & TS_SIGN)
        held = self.xoff_prev | (self.xoff_earlier if self.revision == "b1" else 0)
        xoff = (held >> lane.index) & 1
        self.events.append((c - 2, lane.index, "G", f, lane.ts[f], now, passed, xoff))
        if passed and not xoff:
            lane.grant_cycle = c + 1
            lane.grant_flow = f
            lane.grant_history.append(c + 2)
            lane.ts[f] = (lane.ts[f] + lane.inc[f]) & TS_MASK
            lane.backlog[f] -= 1
            lane.update_eligible(f)

    def maintenance_event(self, lane, c, now):
        take = lane.m_take
        lane.m_take = None
        if take is None:
            return
        kind, packet = take
        if kind == "refresh":
            f = lane.refresh_pointer
            old = lane.ts[f]
            lane.ts[f] = refreshed_ts(old, now)
            self.events.append((c - 2, lane.index, "R", f, old, now, lane.ts[f] != old, 0))
            lane.refresh_pointer = (f + 1) % self.flows
            return

        f = packet.address
        packet.done_cycle = c
        words = []
        error = f >= self.flows
        if not error:
            if packet.opcode == OP_PARAM_WRITE:
                payload = packet.data[0]
                enable = (payload >> 26) & 1
                if enable and not lane.enable[f] and lane.backlog[f]:
                    lane.ts[f] = ts_max(lane.ts[f], now)
                lane.enable[f] = enable
                lane.tol[f] = (payload >> 16) & 0x3FF
                lane.inc[f] = payload & 0xFFFF
                lane.update_eligible(f)
            elif packet.opcode == OP_PARAM_READ:
                words = [data_word(lane.param_word(f))]
            elif packet.opcode == OP_STATE_WRITE:
                lane.ts[f] = limit_written_ts(packet.data[0] & TS_MASK, now)
                lane.backlog[f] = packet.data[1] & 0xFFF
                lane.update_eligible(f)
            elif packet.opcode == OP_STATE_READ:
                words = [data_word(lane.ts[f]), data_word(lane.backlog[f])]
        self.events.append((c - 2, lane.index, "M", f, packet.opcode, now, error, 0))
        header = answer_header(packet.opcode, packet.lane, len(words), error, packet.address)
        self.schedule_answer(c + self.timing.answer_delay, [header] + words, packet)

    def arrival_event(self, lane, c, now, f):
        drop = f >= self.flows or not lane.enable[f] or lane.backlog[f] == 4095
        if drop:
            lane.drops = (lane.drops + 1) & COUNT_MASK
        elif lane.backlog[f] == 0:
            lane.ts[f] = ts_max(lane.ts[f], now)
            lane.backlog[f] = 1
            lane.update_eligible(f)
        else:
            lane.backlog[f] += 1
        self.events.append((c - 2, lane.index, "A", f, lane.ts[f] if f < SRAM_WORDS else 0,
                            now, drop, 0))

    # Decoder

    def schedule_answer(self, cycle, words, packet):
        self.pending_answers.append((cycle, words, packet))

    def deliver_answers(self, c):
        keep = []
        for cycle, words, packet in self.pending_answers:
            if cycle <= c:
                self.occupancy += len(words)
                self.answers.append((c, words, packet))
                if self.busy is packet:
                    self.busy = None
            else:
                keep.append((cycle, words, packet))
        self.pending_answers = keep
        self.counter_wait(c)

    def counter_wait(self, c):
        packet = self.busy
        if packet is None or packet.opcode != OP_COUNTER_READ or packet.error:
            return
        if getattr(packet, "sampled", False) or c < packet.last_cycle + 1:
            return
        for lane in self.lanes:
            if lane.visible_fifo(c) or c <= lane.arrival_in_flight + 2:
                return
        lane = self.lanes[packet.lane]
        if packet.address == 0:
            count = lane.drops
        else:
            count = sum(1 for seen in lane.grant_history if seen <= c) & COUNT_MASK
        packet.sampled = True
        packet.count_range = (count, count)
        header = answer_header(OP_COUNTER_READ, packet.lane, 1, False, packet.address)
        self.schedule_answer(c + 1, [header, data_word(count)], packet)

    def room(self):
        waiting = sum(len(words) for _, words, _ in self.pending_answers)
        return STATUS_WORDS - self.occupancy - waiting

    def decode(self, c):
        if not self.skid or self.skid[0][1] > c or not self.init_done(c):
            return
        word = self.skid[0][0]
        kind = word_kind(word)

        if kind != "data" and self.open is not None:
            self.cut_open(c)
            if kind == "header":
                return

        if kind == "arrival":
            l = (word >> 28) & 3
            lane = self.lanes[l]
            if len(lane.fifo) >= FIFO_DEPTH:
                return
            if self.busy_blocks_lane(l):
                return
            self.skid.popleft()
            lane.fifo.append((word & 0xFF, c + 1))
            return

        if kind == "data" and self.open is not None:
            self.skid.popleft()
            packet = self.open
            packet.data.append(word & 0x3FFFFFFF)
            if len(packet.data) == packet.length:
                self.open = None
                self.complete(packet, c)
            return

        # header or stray data word
        if self.busy is not None:
            return
        if kind == "data":
            if self.room() < 1:
                return
            self.skid.popleft()
            packet = Packet(0, 0, 0, 0, c, stray=True, error=True, last_cycle=c)
            self.busy = packet
            self.schedule_answer(c + self.timing.local_answer_delay,
                                 [answer_header(0, 0, 0, True, 0)], packet)
            return

        opcode = (word >> 26) & 0xF
        packet = Packet(opcode, (word >> 24) & 3, (word >> 22) & 3, word & 0xFF, c)
        need = 1 + (OPCODES[opcode][1] if opcode in OPCODES
                    and packet.length == OPCODES[opcode][0] else 0)
        if self.room() < need:
            return
        self.skid.popleft()
        if packet.length:
            self.open = packet
        else:
            self.complete(packet, c)

    def busy_blocks_lane(self, l):
        # A counter read holds back arrivals for every lane, since it waits
        # for all four FIFOs to drain.
        packet = self.busy
        if packet is None or packet.error or packet.stray:
            return False
        if packet.opcode == OP_COUNTER_READ:
            return True
        return packet.opcode in LANE_OPCODES and packet.lane == l

    def cut_open(self, c):
        packet = self.open
        self.open = None
        packet.error = True
        packet.last_cycle = c
        self.busy = packet
        self.schedule_answer(c + self.timing.local_answer_delay,
                             [answer_header(packet.opcode, packet.lane, 0, True, packet.address)],
                             packet)
        # The answer ends the cut packet at once, so the word that cut it
        # is judged against a free decoder in the same cycle.
        self.deliver_now(packet)

    def deliver_now(self, packet):
        keep = []
        for cycle, words, p in self.pending_answers:
            if p is packet:
                self.occupancy += len(words)
                self.answers.append((cycle, words, p))
            else:
                keep.append((cycle, words, p))
        self.pending_answers = keep
        if self.busy is packet:
            self.busy = None

    def complete(self, packet, c):
        packet.last_cycle = c
        self.busy = packet
        known = packet.opcode in OPCODES
        if not known or packet.length != OPCODES[packet.opcode][0] \
                or (packet.opcode == OP_COUNTER_READ and packet.address > 1):
            packet.error = True
            self.schedule_answer(c + self.timing.local_answer_delay,
                                 [answer_header(packet.opcode, packet.lane, 0, True,
                                                packet.address)], packet)
            return
        if packet.opcode in LANE_OPCODES:
            lane = self.lanes[packet.lane]
            packet.quiet = lane.visible_fifo(c + 1) == 0 and not lane.fifo
            lane.config = packet
            return
        if packet.opcode == OP_COUNTER_READ:
            return
        if packet.opcode == OP_RTC_INC_WRITE:
            self.rtc_inc_next = (c + 1, packet.data[0] & 0xFFFFF)
            words = []
        else:
            words = [data_word(self.rtc_inc)]
        header = answer_header(packet.opcode, packet.lane, len(words), False, packet.address)
        self.schedule_answer(c + self.timing.local_answer_delay, [header] + words, packet)


class ReferenceDomain:
    """The reference toggle, driven by ref_clk edges and ref_rst_n."""

    def __init__(self):
        self.sync = [0, 0]
        self.toggle = 0
        self.reset_low = True

    def reset(self, level):
        self.reset_low = not level
        if self.reset_low:
            self.sync = [0, 0]
            self.toggle = 0

    def rising_edge(self):
        if self.reset_low:
            return
        if self.sync[1]:
            self.toggle ^= 1
        self.sync = [1, self.sync[0]]
