from collections import deque
from dataclasses import dataclass

# sizes
PCS = 4
SLOTS = 96
SYMBOLS = 34
DATA_PINS = 32
BEATS = 8
DATA_BITS = 256
ADDR_BITS = 23
DATA_MASK = (1 << DATA_BITS) - 1
CHECK_MASK = 0xFFFF
ADDR_MASK = (1 << ADDR_BITS) - 1
COUNTER_MAX = 0xFFFF

# a burst presented on rdN in cycle T reaches the scrub staging register at the end of cycle T + 4,
# so a snoop presented in cycle P >= T + 4 finds it past the decoder
CAPTURE_LATENCY = 4

# decoder classes
CLEAN = 0
CORRECTED = 1
UNCORRECTABLE = 2

# line tags
TAG_CLEAN = 0
TAG_DEVICE = 1
TAG_HOST = 2
TAG_POISON = 3

# register map
CTRL = 0x00
DEV_CORRECTED = 0x01
HOST_CORRECTED = 0x02
POISONED = 0x03
PROTOCOL = 0x04
SCRUB_DROPPED = 0x05
SNOOP_HITS = 0x06
SCRUBS_DONE = 0x07
FIRST_FAIL = 0x08
COUNTER_ADDRESSES = (DEV_CORRECTED, HOST_CORRECTED, POISONED, PROTOCOL, SCRUB_DROPPED, SNOOP_HITS, SCRUBS_DONE)

CTRL_SCRUB_EN = 0x1
CTRL_COUNT_EN = 0x2
CTRL_FAIL_EN = 0x4
CTRL_RESET = 0x7


class Mismatch(AssertionError):
    pass


# gf(2^8), polynomial 0x11D, alpha = 2
POLY = 0x11D
EXP = [0] * 510
LOG = [0] * 256

_value = 1
for _power in range(255):
    EXP[_power] = _value
    EXP[_power + 255] = _value
    LOG[_value] = _power
    _value <<= 1
    if _value & 0x100:
        _value ^= POLY


def gf_mul(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def gf_div(a, b):
    if b == 0:
        raise ZeroDivisionError("division by zero in GF(2^8)")
    if a == 0:
        return 0
    return EXP[(LOG[a] - LOG[b]) % 255]


def alpha_pow(k):
    return EXP[k % 255]


# symbol mapping
def symbol(data, check, i):
    value = 0
    for beat in range(BEATS):
        if i < DATA_PINS:
            bit = (data >> (DATA_PINS * beat + i)) & 1
        else:
            bit = (check >> (2 * beat + i - DATA_PINS)) & 1
        value |= bit << beat
    return value


def symbols(data, check):
    return [symbol(data, check, i) for i in range(SYMBOLS)]


def place(value, i):
    data = 0
    check = 0
    for beat in range(BEATS):
        bit = (value >> beat) & 1
        if i < DATA_PINS:
            data |= bit << (DATA_PINS * beat + i)
        else:
            check |= bit << (2 * beat + i - DATA_PINS)
    return data, check


def from_symbols(values):
    data = 0
    check = 0
    for i, value in enumerate(values):
        placed_data, placed_check = place(value, i)
        data |= placed_data
        check |= placed_check
    return data, check


def inject(data, check, i, error):
    error_data, error_check = place(error, i)
    return data ^ error_data, check ^ error_check


# rs(34,32)
def syndromes(values):
    s0 = 0
    s1 = 0
    for i, value in enumerate(values):
        s0 ^= value
        s1 ^= gf_mul(alpha_pow(i), value)
    return s0, s1


def encode(data):
    d0, d1 = syndromes(symbols(data & DATA_MASK, 0)[:DATA_PINS])

    # c0 + c1 = D0 and alpha^32 c0 + alpha^33 c1 = D1
    c1 = gf_div(d1 ^ gf_mul(alpha_pow(32), d0), alpha_pow(32) ^ alpha_pow(33))
    c0 = d0 ^ c1
    return from_symbols([0] * DATA_PINS + [c0, c1])[1]


def locator_hits(s0, s1):
    return [i for i in range(SYMBOLS) if s1 == gf_mul(alpha_pow(i), s0)]


def classify(s0, s1):
    if s0 == 0 and s1 == 0:
        return CLEAN, None
    hits = locator_hits(s0, s1)
    if s0 != 0 and len(hits) == 1:
        return CORRECTED, hits[0]
    return UNCORRECTABLE, None


@dataclass(frozen=True)
class Decoded:
    s0: int
    s1: int
    decoder_class: int
    position: int | None
    data: int


def decode(data, check):
    s0, s1 = syndromes(symbols(data, check))
    decoder_class, position = classify(s0, s1)
    corrected = data
    if decoder_class == CORRECTED:
        corrected = inject(data, check, position, s0)[0]
    return Decoded(s0, s1, decoder_class, position, corrected)


# tags
def burst_tag(decoder_class, severity):
    if decoder_class == UNCORRECTABLE or severity == 3:
        return TAG_POISON
    if decoder_class == CORRECTED:
        return TAG_HOST
    if severity in (1, 2):
        return TAG_DEVICE
    return TAG_CLEAN


@dataclass(frozen=True)
class BurstResult:
    decoder_class: int
    position: int | None
    tag: int
    data: int
    s0: int
    s1: int


def process_burst(data, check, severity):
    data &= DATA_MASK
    decoded = decode(data, check & CHECK_MASK)
    tag = burst_tag(decoded.decoder_class, severity)

    # a poisoned half goes out exactly as received, even where the decoder found one symbol
    returned = data if tag == TAG_POISON else decoded.data
    return BurstResult(decoded.decoder_class, decoded.position, tag, returned, decoded.s0, decoded.s1)


# reorder
@dataclass(frozen=True)
class Line:
    pc: int
    slot: int
    tag: int
    data: int


class ReorderBank:
    def __init__(self, pc):
        self.pc = pc
        self.head = 0
        self.halves = [[None, None] for _ in range(SLOTS)]
        self.released = deque()

    def write(self, slot, half, data, tag):
        if self.halves[slot][half] is not None:
            return False
        self.halves[slot][half] = (data, tag)
        self.release()
        return True

    def release(self):
        while None not in self.halves[self.head]:
            (low, low_tag), (high, high_tag) = self.halves[self.head]
            self.released.append(Line(self.pc, self.head, max(low_tag, high_tag), low | high << DATA_BITS))
            self.halves[self.head] = [None, None]
            self.head = (self.head + 1) % SLOTS


# scrub
@dataclass
class ScrubCandidate:
    cycle: int
    pc: int
    addr: int
    half: int
    data: int
    state: str = "pending"
    cancel_cycle: int | None = None


class ScrubTracker:
    # a snoop in cycle P cancels every capture of its line from a burst presented in or before P
    # whose scrub has not completed a handshake by P. A capture that a later one of the same PC
    # overtakes, or that is still waiting at drain, was dropped by the hardware.

    def __init__(self):
        self.pending = [deque() for _ in range(PCS)]

    def capture(self, cycle, pc, addr, half, data):
        self.pending[pc].append(ScrubCandidate(cycle, pc, addr, half, data))

    def snoop(self, cycle, pc, addr):
        cancelled_after_capture = 0
        for candidate in self.pending[pc]:
            if candidate.state != "pending" or candidate.addr != addr or candidate.cycle > cycle:
                continue
            candidate.state = "cancelled"
            candidate.cancel_cycle = cycle
            if candidate.cycle + CAPTURE_LATENCY <= cycle:
                cancelled_after_capture += 1
        return cancelled_after_capture

    def handshake(self, cycle, pc, addr, half, data, check):
        if check != encode(data):
            raise Mismatch(f"scrub PC{pc} 0x{addr:06x} half {half}: check bits 0x{check:04x}, expected 0x{encode(data):04x}")

        queue = self.pending[pc]
        same = [index for index, candidate in enumerate(queue)
                if (candidate.addr, candidate.half, candidate.data) == (addr, half, data)]
        live = [index for index in same if queue[index].state == "pending"]
        if not live:
            where = f"scrub PC{pc} 0x{addr:06x} half {half} in cycle {cycle}"
            if same:
                candidate = queue[same[-1]]
                raise Mismatch(f"{where}: burst of cycle {candidate.cycle} was cancelled by a snoop in cycle {candidate.cancel_cycle}")
            raise Mismatch(f"{where} matches no pending capture")
        match = live[0]

        dropped = 0
        for _ in range(match):
            skipped = queue.popleft()
            if skipped.state == "pending":
                dropped += 1
        queue.popleft()
        return dropped

    def drain(self):
        dropped = 0
        for queue in self.pending:
            dropped += sum(1 for candidate in queue if candidate.state == "pending")
            queue.clear()
        return dropped

    def outstanding(self, pc=None):
        queues = self.pending if pc is None else [self.pending[pc]]
        return [candidate for queue in queues for candidate in queue if candidate.state == "pending"]


# ring frames
@dataclass(frozen=True)
class Frame:
    valid: int = 1
    write: int = 0
    done: int = 0
    hop: int = 0
    address: int = 0
    data: int = 0

    def pack(self):
        return (self.valid << 47 | self.write << 46 | self.done << 45 | (self.hop & 0x3F) << 39
                | (self.address & 0x7F) << 32 | (self.data & 0xFFFFFFFF))

    @classmethod
    def unpack(cls, value):
        return cls((value >> 47) & 1, (value >> 46) & 1, (value >> 45) & 1, (value >> 39) & 0x3F,
                   (value >> 32) & 0x7F, value & 0xFFFFFFFF)


# block
class PeeblesEcc:
    # core events carry their pin cycle, in non-decreasing order. One cycle's events are applied
    # together, read returns in PC order, then handshakes, then snoops, so that a snoop in P covers
    # a burst of P and a handshake in P stays ahead of it. Give every event of a cycle before
    # observing it. The crossings happen only at deliver_ctrl and deliver_status.

    def __init__(self):
        self.ring_ctrl = CTRL_RESET
        self.mirror = {address: 0 for address in COUNTER_ADDRESSES + (FIRST_FAIL,)}
        self.ring_out = 0
        self.queue = []
        self.core_reset()

    # resets and crossings
    def core_reset(self):
        self.flush()
        self.core_ready = False
        self.core_ctrl = 0
        self.cycle = None
        self.queue = []
        self.banks = [ReorderBank(pc) for pc in range(PCS)]
        self.scrub = ScrubTracker()
        self.counters = {address: 0 for address in COUNTER_ADDRESSES}
        self.ambiguous_cancels = 0
        self.first_fail = None

    def ring_reset(self):
        self.ring_ctrl = CTRL_RESET
        self.mirror = {address: 0 for address in self.mirror}
        self.ring_out = 0

    def deliver_ctrl(self):
        self.flush()
        self.core_ctrl = self.ring_ctrl
        self.core_ready = True
        if not self.core_ctrl & CTRL_COUNT_EN:
            self.counters = {address: 0 for address in COUNTER_ADDRESSES}
            self.ambiguous_cancels = 0
        if not self.core_ctrl & CTRL_FAIL_EN:
            self.first_fail = None

    def deliver_status(self):
        self.flush()
        self.mirror = dict(self.counters)
        self.mirror[FIRST_FAIL] = self.first_fail_word()

    def settle(self):
        self.deliver_ctrl()
        self.deliver_status()

    # core pins
    def read_return(self, cycle, pc, data, check, severity, slot, half, addr):
        if not self.core_ready:
            return None
        self.enqueue(cycle, (0, pc, "read", (pc, data, check, severity, slot, half, addr)))
        if slot >= SLOTS:
            return None
        return process_burst(data, check, severity)

    def scrub_done(self, cycle, pc, addr, half, data, check):
        self.enqueue(cycle, (1, pc, "done", (pc, addr, half, data, check)))

    def snoop(self, cycle, channel, pc_in_channel, addr):
        if not self.core_ready:
            return
        self.enqueue(cycle, (2, channel, "snoop", (2 * channel + pc_in_channel, addr)))

    def enqueue(self, cycle, event):
        if self.cycle is not None and cycle < self.cycle:
            raise ValueError(f"event for cycle {cycle} after cycle {self.cycle}")
        if self.cycle is not None and cycle > self.cycle:
            self.flush()
        self.cycle = cycle
        self.queue.append(event)

    def flush(self):
        events = sorted(self.queue, key=lambda event: event[:2])
        self.queue = []
        for _, _, kind, arguments in events:
            getattr(self, "apply_" + kind)(*arguments)

    def apply_read(self, pc, data, check, severity, slot, half, addr):
        if slot >= SLOTS:
            self.count(PROTOCOL)
            return
        result = process_burst(data, check, severity)

        # events
        if severity in (1, 2):
            self.count(DEV_CORRECTED)
        if result.decoder_class == CORRECTED:
            self.count(HOST_CORRECTED)
        if result.tag == TAG_POISON:
            self.count(POISONED)
            if self.core_ctrl & CTRL_FAIL_EN and self.first_fail is None:
                self.first_fail = (pc, addr)

        # reorder write
        if not self.banks[pc].write(slot, half, result.data, result.tag):
            self.count(PROTOCOL)

        # scrub capture, decided in the decoder, so a duplicate half is captured as well
        if result.tag == TAG_HOST and self.core_ctrl & CTRL_SCRUB_EN:
            self.scrub.capture(self.cycle, pc, addr, half, result.data)

    def apply_done(self, pc, addr, half, data, check):
        self.count(SCRUB_DROPPED, self.scrub.handshake(self.cycle, pc, addr, half, data, check))
        self.count(SCRUBS_DONE)

    def apply_snoop(self, pc, addr):
        cancelled = self.scrub.snoop(self.cycle, pc, addr)
        if cancelled:
            self.count(SNOOP_HITS)
            self.count_ambiguous(cancelled)

    def count(self, address, amount=1):
        if self.core_ctrl & CTRL_COUNT_EN:
            self.counters[address] = min(self.counters[address] + amount, COUNTER_MAX)

    def count_ambiguous(self, amount):
        if self.core_ctrl & CTRL_COUNT_EN:
            self.ambiguous_cancels += amount

    def drain_scrubs(self):
        self.flush()
        self.count(SCRUB_DROPPED, self.scrub.drain())

    def scrub_counter_ranges(self):
        # a capture that a snoop cancels past the decoder may have been dropped by the hardware
        # instead, which moves at most one count from SNOOP_HITS to SCRUB_DROPPED
        self.flush()
        dropped = self.counters[SCRUB_DROPPED]
        hits = self.counters[SNOOP_HITS]
        return {
            SCRUB_DROPPED: (dropped, min(dropped + self.ambiguous_cancels, COUNTER_MAX)),
            SNOOP_HITS: (max(hits - self.ambiguous_cancels, 0), hits),
        }

    # observations
    def pending_lines(self, pc):
        self.flush()
        return list(self.banks[pc].released)

    def pop_line(self, pc):
        self.flush()
        if not self.banks[pc].released:
            raise Mismatch(f"PC{pc} returned a line while none was complete")
        return self.banks[pc].released.popleft()

    def expect_line(self, pc, slot, tag, data):
        line = self.pop_line(pc)
        if (line.slot, line.tag, line.data) != (slot, tag, data):
            raise Mismatch(f"PC{pc} line: got slot {slot} tag {tag}, expected slot {line.slot} tag {line.tag}"
                           + ("" if data == line.data else ", data differs"))
        return line

    def counter(self, address):
        self.flush()
        return self.counters[address]

    def first_fail_word(self):
        if self.first_fail is None:
            return 0
        pc, addr = self.first_fail
        return 1 << 31 | pc << 23 | (addr & ADDR_MASK)

    # ring node
    def ring_register(self, address):
        if address == CTRL:
            return self.ring_ctrl
        return self.mirror.get(address, 0)

    def ring_clock(self, ring_in):
        frame = Frame.unpack(ring_in)
        if frame.valid and not frame.done:
            if frame.hop == 0:
                data = frame.data
                if frame.write and frame.address == CTRL:
                    self.ring_ctrl = frame.data & CTRL_RESET
                elif not frame.write:
                    data = self.ring_register(frame.address)
                ring_in = Frame(1, frame.write, 1, 0, frame.address, data).pack()
            else:
                ring_in = Frame(1, frame.write, 0, frame.hop - 1, frame.address, frame.data).pack()
        self.ring_out = ring_in & ((1 << 48) - 1)
        return self.ring_out
