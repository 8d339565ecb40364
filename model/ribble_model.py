# ===========================================================================
# ribble_model.py : Ribble-SCE reference model
# ===========================================================================

from dataclasses import dataclass, field

# ---------------------------------------------------------------------------
# Sizes
# ---------------------------------------------------------------------------

N_TERMS      = 16
LANES        = 34
CHANNEL_MASK = (1 << LANES) - 1
DATA_MASK    = 0xFFFF_FFFF
SKIP_MAX     = (1 << 24) - 1
SRAM_WORDS   = 256
BANK_PAIRS   = 16

# ---------------------------------------------------------------------------
# Record fields
# ---------------------------------------------------------------------------

TAG_SHIFT   = 34
EDGE_BIT    = 58
LOST_BIT    = 59
FORCED_BIT  = 60
MARKER1_BIT = 61
MARKER0_BIT = 62
TRIGGER_BIT = 63

# ---------------------------------------------------------------------------
# Top registers
# ---------------------------------------------------------------------------

ID       = 0x0000
CONFIG   = 0x0001
COMMAND  = 0x0002
STATUS   = 0x0003
REVISION = 0x0004
ID_VALUE = 0x5253_4345

# REVISION (release 2.2) reads 1, and release 2.1 reads 0 at its address.
REVISION_VALUE = 1

POD_STATE       = 0x0100
TRIGGER_ADDRESS = 0x0101
RECORD_COUNT    = 0x0102
POST_TRIGGER    = 0x0103
POD_REGISTERS   = 0x1000

UPLOAD_BUSY    = 1 << 0
UPLOAD_REFUSED = 1 << 4
ARM_REFUSED    = 1 << 5
CONFIG_REFUSED = 1 << 6
STICKY         = UPLOAD_REFUSED | ARM_REFUSED | CONFIG_REFUSED

ARM    = 1
STOP   = 2
UPLOAD = 3

# COMMAND bit 4 (release 1.2): with OP 0, a forced trigger of pod POD
TRIGGER = 1 << 4

STOPPED   = 0
ARMED     = 1
TRIGGERED = 2

# POD_STATE bits beside STATE
WRAPPED_BIT   = 1 << 2
TRIGGERED_BIT = 1 << 3
MARKED_BIT    = 1 << 4

# ---------------------------------------------------------------------------
# Pod registers
# ---------------------------------------------------------------------------

RANGE0_LOW     = 0x80
RANGE0_HIGH    = 0x81
RANGE0_CONTROL = 0x82
RANGE1_LOW     = 0x84
RANGE1_HIGH    = 0x85
RANGE1_CONTROL = 0x86
CAPTURE        = 0x88
STORE_ANY      = 0x89
STORE_ALL      = 0x8A
COUNT_COMPARE  = 0x8B
MARKERS        = 0x8C
POD_ID         = 0x8F

STORE_EVERY = 1 << 31


def status_address(register, pod):
    return register + 0x10 * pod


def pod_address(register, pod):
    return POD_REGISTERS + 0x100 * pod + register


def term_address(term, offset):
    return 8 * term + offset


# ---------------------------------------------------------------------------
# Modes and store mapping
# ---------------------------------------------------------------------------

@dataclass(frozen=True)
class Mode:
    name: str
    active: tuple
    depth: int
    pod_stride: int

    def base(self, pod):
        return self.pod_stride * pod


MODES = {
    0: Mode("x1", (0, 1, 2, 3), 2048, 4),
    1: Mode("x2", (0, 2),       4096, 4),
    2: Mode("x4", (0,),         8192, 0),
}


def store_location(mode, pod, index):
    """Bank pair, SRAM of the pair (0 even, 1 odd) and address of a store index."""
    pair = MODES[mode].base(pod) + (index >> 9)
    return pair, index & 1, (index >> 1) & 0xFF


# ---------------------------------------------------------------------------
# Records
# ---------------------------------------------------------------------------

@dataclass
class Record:
    channels: int
    tag: int
    edge: int
    lost: bool = False
    forced: bool = False
    marker1: bool = False
    marker0: bool = False
    trigger: bool = False

    def pack(self):
        return (self.channels
                | self.tag << TAG_SHIFT
                | self.edge << EDGE_BIT
                | int(self.lost) << LOST_BIT
                | int(self.forced) << FORCED_BIT
                | int(self.marker1) << MARKER1_BIT
                | int(self.marker0) << MARKER0_BIT
                | int(self.trigger) << TRIGGER_BIT)

    @classmethod
    def unpack(cls, word):
        return cls(channels=word & CHANNEL_MASK,
                   tag=(word >> TAG_SHIFT) & SKIP_MAX,
                   edge=(word >> EDGE_BIT) & 1,
                   lost=bool(word >> LOST_BIT & 1),
                   forced=bool(word >> FORCED_BIT & 1),
                   marker1=bool(word >> MARKER1_BIT & 1),
                   marker0=bool(word >> MARKER0_BIT & 1),
                   trigger=bool(word >> TRIGGER_BIT & 1))


# ---------------------------------------------------------------------------
# Captured pairs
# ---------------------------------------------------------------------------

@dataclass
class Pair:
    """Rising and falling samples of one forwarded cycle, None for an empty slot."""
    rise: int = None
    fall: int = None
    lost: bool = False

    @property
    def states(self):
        return (self.rise, self.fall)


@dataclass
class PairResult:
    valid: tuple
    hits: tuple
    records: list = field(default_factory=list)
    written: list = field(default_factory=list)

    def hit_word(self, n_terms=N_TERMS):
        return self.hits[0] | self.hits[1] << (n_terms + 2)


# ---------------------------------------------------------------------------
# Terms
# ---------------------------------------------------------------------------

class PatternTerm:
    def __init__(self):
        self.value = 0
        self.mask = 0
        self.edge = 0
        self.any = 0

    def hits(self, state, previous):
        level = self.mask & ~self.edge
        if (state ^ self.value) & level:
            return False

        edges = self.mask & self.edge
        if not edges:
            return True
        if previous is None:
            return False

        changed = state ^ previous
        if edges & ~changed:
            return False
        to_value = edges & ~self.any
        return not ((state ^ self.value) & to_value)


class RangeTerm:
    def __init__(self):
        self.low = 0
        self.high = 0
        self.outside = False

    def hits(self, state):
        data = state & DATA_MASK
        inside = self.low <= data <= self.high
        return inside != self.outside


# ---------------------------------------------------------------------------
# Pod configuration registers
# ---------------------------------------------------------------------------

class PodConfig:
    def __init__(self, n_terms=N_TERMS):
        self.n_terms = n_terms
        self.terms = [PatternTerm() for _ in range(n_terms)]
        self.ranges = [RangeTerm(), RangeTerm()]
        self.capture = 0
        self.store_any = 0
        self.store_all = 0
        self.count_compare = 0
        self.markers = 0

    @property
    def term_bits(self):
        return (1 << (self.n_terms + 2)) - 1

    def write(self, address, data):
        data &= 0xFFFF_FFFF
        if address < 0x80:
            self._write_term(address >> 3, address & 7, data)
        elif address in (RANGE0_LOW, RANGE1_LOW):
            self.ranges[(address >> 2) & 1].low = data
        elif address in (RANGE0_HIGH, RANGE1_HIGH):
            self.ranges[(address >> 2) & 1].high = data
        elif address in (RANGE0_CONTROL, RANGE1_CONTROL):
            self.ranges[(address >> 2) & 1].outside = bool(data & 1)
        elif address == CAPTURE:
            self.capture = data & 0x3F
        elif address == STORE_ANY:
            self.store_any = data & (self.term_bits | STORE_EVERY)
        elif address == STORE_ALL:
            self.store_all = data & self.term_bits
        elif address == COUNT_COMPARE:
            self.count_compare = data & SKIP_MAX
        elif address == MARKERS:
            self.markers = data & 0x1F1F

    def _write_term(self, index, offset, data):
        if index >= self.n_terms:
            return
        term = self.terms[index]
        name = ("value", "mask", "edge", "any")[offset >> 1]
        old = getattr(term, name)
        if offset & 1:
            new = (old & DATA_MASK) | (data & 3) << 32
        else:
            new = (old & ~DATA_MASK & CHANNEL_MASK) | data
        setattr(term, name, new)

    def read(self, address):
        if address < 0x80:
            index, offset = address >> 3, address & 7
            if index >= self.n_terms:
                return 0
            term = self.terms[index]
            value = getattr(term, ("value", "mask", "edge", "any")[offset >> 1])
            return value >> 32 if offset & 1 else value & DATA_MASK
        registers = {
            RANGE0_LOW: self.ranges[0].low,
            RANGE0_HIGH: self.ranges[0].high,
            RANGE0_CONTROL: int(self.ranges[0].outside),
            RANGE1_LOW: self.ranges[1].low,
            RANGE1_HIGH: self.ranges[1].high,
            RANGE1_CONTROL: int(self.ranges[1].outside),
            CAPTURE: self.capture,
            STORE_ANY: self.store_any,
            STORE_ALL: self.store_all,
            COUNT_COMPARE: self.count_compare,
            MARKERS: self.markers,
            POD_ID: self.n_terms,
        }
        return registers.get(address, 0)

    # state validity
    def valid(self, slot, state):
        edges = self.capture & 3
        if edges == 1 and slot != 0:
            return False
        if edges == 2 and slot != 1:
            return False
        for lane in (0, 1):
            qualifier = (self.capture >> (2 + 2 * lane)) & 3
            level = (state >> (32 + lane)) & 1
            if qualifier == 1 and level != 1:
                return False
            if qualifier == 2 and level != 0:
                return False
        return True

    # term hits of one valid state
    def hits(self, state, previous):
        word = 0
        for index, term in enumerate(self.terms):
            if term.hits(state, previous):
                word |= 1 << index
        for index, term in enumerate(self.ranges):
            if term.hits(state):
                word |= 1 << (self.n_terms + index)
        return word

    def marker(self, number, hits):
        field_value = (self.markers >> (8 * number)) & 0x1F
        term = field_value & 0xF
        if not field_value & 0x10 or term >= self.n_terms:
            return False
        return bool(hits >> term & 1)

    def selected(self, hits):
        if self.store_any & STORE_EVERY:
            return True
        if hits & self.store_any & self.term_bits:
            return True
        return self.store_all != 0 and hits & self.store_all == self.store_all


# ---------------------------------------------------------------------------
# Skip counter and tagger
# ---------------------------------------------------------------------------

class Tagger:
    def __init__(self):
        self.count = 0

    def clear(self):
        self.count = 0

    def decide(self, selected, count_compare):
        """Return (kept, forced, tag) for one valid state of a running pair."""
        tag = self.count
        reached = count_compare != 0 and self.count >= count_compare
        if selected or reached:
            self.count = 0
            return True, reached and not selected, tag
        self.count = min(self.count + 1, SKIP_MAX)
        return False, False, tag


# ---------------------------------------------------------------------------
# Pod partition
# ---------------------------------------------------------------------------

class Pod:
    def __init__(self, n_terms=N_TERMS):
        self.config = PodConfig(n_terms)
        self.tagger = Tagger()
        self.previous = None
        self.lost_pending = False

    def reset(self):
        self.config = PodConfig(self.config.n_terms)
        self.arm()
        self.lost_pending = False

    def arm(self):
        self.previous = None
        self.tagger.clear()
        self.lost_pending = False

    def process(self, pair, running):
        config = self.config
        if pair.lost:
            self.lost_pending = True

        valid = []
        hits = []
        records = []
        for slot, state in enumerate(pair.states):
            if state is None or not config.valid(slot, state & CHANNEL_MASK):
                valid.append(False)
                hits.append(0)
                continue
            state &= CHANNEL_MASK
            word = config.hits(state, self.previous)
            self.previous = state
            valid.append(True)
            hits.append(word)

            if not running:
                continue
            kept, forced, tag = self.tagger.decide(config.selected(word),
                                                   config.count_compare)
            if not kept:
                continue
            records.append(Record(channels=state, tag=tag, edge=slot,
                                  lost=self.lost_pending, forced=forced,
                                  marker1=config.marker(1, word),
                                  marker0=config.marker(0, word)))
            self.lost_pending = False

        return PairResult(valid=tuple(valid), hits=tuple(hits), records=records)


# ---------------------------------------------------------------------------
# Acquisition control of one pod
# ---------------------------------------------------------------------------

class Acquisition:
    def __init__(self):
        self.post_trigger = 0
        self.state = STOPPED
        self.clear()

    def clear(self):
        self.write_index = 0
        self.record_count = 0
        self.wrapped = False
        self.triggered = False
        self.marked = False
        self.trigger_address = 0
        self.remaining = 0
        self.pending = False

    def arm(self, depth):
        self.clear()
        self.remaining = min(self.post_trigger, depth - 1)
        self.state = ARMED

    def stop(self):
        self.state = STOPPED
        self.pending = False

    def force_trigger(self):
        """Forced trigger (release 1.2): a mark on a skipped state, taken only while ARMED."""
        if self.state != ARMED:
            return False
        self.pending = True
        return True

    @property
    def pod_state(self):
        return (self.state
                | (WRAPPED_BIT if self.wrapped else 0)
                | (TRIGGERED_BIT if self.triggered else 0)
                | (MARKED_BIT if self.marked else 0))

    def accept(self, records, marks, depth):
        """Store indices and records written for one pair, in write order."""
        by_slot = {record.edge: record for record in records}
        written = []
        for slot in (0, 1):
            # MARKED (release 2.2): a mark that makes the pending trigger or
            # selects the trigger record. A slot-1 mark after slot 0 took the
            # trigger finds the pod no longer ARMED.
            if self.state == ARMED and marks[slot]:
                self.pending = True
                self.marked = True
            record = by_slot.get(slot)
            if record is None or self.state == STOPPED:
                continue

            if self.pending:
                self.pending = False
                record.trigger = True
                self.triggered = True
                self.trigger_address = self.write_index
                self.state = TRIGGERED
                written.append((self.write_index, record))
                self._step(depth)
                if self.remaining == 0:
                    self.state = STOPPED
                continue

            written.append((self.write_index, record))
            self._step(depth)
            if self.state == TRIGGERED:
                self.remaining -= 1
                if self.remaining == 0:
                    self.state = STOPPED
        return written

    def _step(self, depth):
        self.write_index = (self.write_index + 1) % depth
        self.record_count = min(self.record_count + 1, depth)
        if self.write_index == 0:
            self.wrapped = True


# ---------------------------------------------------------------------------
# State store
# ---------------------------------------------------------------------------

class StateStore:
    def __init__(self):
        self.srams = [[0] * SRAM_WORDS for _ in range(2 * BANK_PAIRS)]

    def write(self, mode, pod, index, word):
        pair, side, address = store_location(mode, pod, index)
        self.srams[2 * pair + side][address] = word

    def read(self, mode, pod, index):
        pair, side, address = store_location(mode, pod, index)
        return self.srams[2 * pair + side][address]


# ---------------------------------------------------------------------------
# Upload stream
# ---------------------------------------------------------------------------

class Upload:
    def __init__(self):
        self.pod = None
        self.beats = []

    @property
    def busy(self):
        return bool(self.beats)

    def start(self, pod, words):
        self.pod = pod
        self.beats = [(word, index == len(words) - 1) for index, word in enumerate(words)]

    def take(self, count=None):
        """Remove and return up to count beats as (data, last)."""
        if count is None:
            count = len(self.beats)
        taken, self.beats = self.beats[:count], self.beats[count:]
        if not self.beats:
            self.pod = None
        return taken


# ---------------------------------------------------------------------------
# Trigger sequencer rule of the model vector files
# ---------------------------------------------------------------------------

class NthHitSequencer:
    """Marks the state of the N-th hit of term T. N = 0 never marks."""

    def __init__(self, term, occurrence):
        self.term = term
        self.occurrence = occurrence
        self.seen = 0

    def marks(self, result):
        marks = []
        for hits in result.hits:
            hit = bool(hits >> self.term & 1)
            if hit:
                self.seen += 1
            marks.append(hit and self.occurrence != 0 and self.seen == self.occurrence)
        return tuple(marks)


# ---------------------------------------------------------------------------
# Top
# ---------------------------------------------------------------------------

class RibbleSce:
    def __init__(self, n_terms=N_TERMS):
        self.n_terms = n_terms
        self.pods = [Pod(n_terms) for _ in range(4)]
        self.store = StateStore()
        self.reset()

    def reset(self):
        self.mode = 0
        self.status = 0
        self.acquisitions = [Acquisition() for _ in range(4)]
        self.upload = Upload()
        for pod in self.pods:
            pod.reset()

    @property
    def depth(self):
        return MODES[self.mode].depth

    def active(self, pod):
        return pod in MODES[self.mode].active

    # register access
    def write(self, address, data):
        data &= 0xFFFF_FFFF
        if address == CONFIG:
            self._write_config(data & 3)
        elif address == COMMAND:
            self.command(data >> 2 & 3, data & 3, trigger=bool(data & TRIGGER))
        elif address == STATUS:
            self.status &= ~(data & STICKY)
        elif 0x0100 <= address < 0x0140 and address & 0xF == POST_TRIGGER & 0xF:
            self.acquisitions[(address >> 4) & 3].post_trigger = data & 0x1FFF
        elif POD_REGISTERS <= address < POD_REGISTERS + 0x400:
            self.pods[(address >> 8) & 3].config.write(address & 0xFF, data)

    def read(self, address):
        if address == ID:
            return ID_VALUE
        if address == CONFIG:
            return self.mode
        if address == STATUS:
            return self.status | (UPLOAD_BUSY if self.upload.busy else 0)
        if address == REVISION:
            return REVISION_VALUE
        if 0x0100 <= address < 0x0140:
            acquisition = self.acquisitions[(address >> 4) & 3]
            return {
                POD_STATE & 0xF: acquisition.pod_state,
                TRIGGER_ADDRESS & 0xF: acquisition.trigger_address,
                RECORD_COUNT & 0xF: acquisition.record_count,
                POST_TRIGGER & 0xF: acquisition.post_trigger,
            }.get(address & 0xF, 0)
        if POD_REGISTERS <= address < POD_REGISTERS + 0x400:
            return self.pods[(address >> 8) & 3].config.read(address & 0xFF)
        return 0

    def _write_config(self, mode):
        running = any(acq.state != STOPPED for acq in self.acquisitions)
        if mode == 3 or running or self.upload.busy:
            self.status |= CONFIG_REFUSED
            return
        self.mode = mode
        for acquisition in self.acquisitions:
            acquisition.clear()

    # commands
    def command(self, op, pod, trigger=False):
        acquisition = self.acquisitions[pod]
        if op == ARM:
            uploading = self.upload.busy and self.upload.pod == pod
            if not self.active(pod) or acquisition.state != STOPPED or uploading:
                self.status |= ARM_REFUSED
                return False
            acquisition.arm(self.depth)
            self.pods[pod].arm()
            return True

        if op == STOP:
            if self.active(pod):
                acquisition.stop()
            return True

        if op == UPLOAD:
            if (self.upload.busy or not self.active(pod)
                    or acquisition.state != STOPPED or acquisition.record_count == 0):
                self.status |= UPLOAD_REFUSED
                return False
            start = acquisition.write_index if acquisition.wrapped else 0
            words = [self.store.read(self.mode, pod, (start + offset) % self.depth)
                     for offset in range(acquisition.record_count)]
            self.upload.start(pod, words)
            return True

        # OP 0: a forced trigger with bit 4 set, else no effect. A pod that is
        # STOPPED, TRIGGERED or inactive ignores it and no status bit is set.
        if trigger and self.active(pod):
            return acquisition.force_trigger()
        return False

    def arm(self, pod):
        return self.command(ARM, pod)

    def stop(self, pod):
        return self.command(STOP, pod)

    def start_upload(self, pod):
        return self.command(UPLOAD, pod)

    def force_trigger(self, pod):
        return self.command(0, pod, trigger=True)

    def take_beats(self, count=None):
        return self.upload.take(count)

    # capture
    def capture(self, pod, pair, marks=(False, False), sequencer=None):
        """Process one pair of a pod and store the records that are written."""
        acquisition = self.acquisitions[pod]
        active = self.active(pod)
        running = active and acquisition.state != STOPPED
        result = self.pods[pod].process(pair, running)
        if sequencer is not None:
            marks = sequencer.marks(result)
        if not active:
            return result

        result.written = acquisition.accept(result.records, marks, self.depth)
        for index, record in result.written:
            self.store.write(self.mode, pod, index, record.pack())
        return result

    def run(self, pod, pairs, sequencer=None, marks=None):
        """Capture pairs in order. marks maps a pair number to its two marks."""
        marks = marks or {}
        return [self.capture(pod, pair, marks.get(number, (False, False)), sequencer)
                for number, pair in enumerate(pairs)]

    def status_of(self, pod):
        acquisition = self.acquisitions[pod]
        return {
            "state": acquisition.state,
            "wrapped": acquisition.wrapped,
            "triggered": acquisition.triggered,
            "marked": acquisition.marked,
            "trigger_address": acquisition.trigger_address,
            "record_count": acquisition.record_count,
        }
