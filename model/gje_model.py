"""Transaction-level reference model of the GJE hash groupjoin engine.

The model takes the input stream one accepted beat at a time and returns the
records the engine must send on m_axis for it.  It knows nothing of cycles, and
it does not need to: every tuple of a lane goes through its own slice in stream
order, so the slice contents and the victims each slice makes follow from the
stream alone.  Victims do reach a bank in an order that depends on the crossbar
and on m_axis_tready, but a bank only adds modulo 2**64 or takes an unsigned
maximum, both of which commute, and the set of built keys is fixed before the
first tuple is let through.  Flush and drain are barriers, so no tuple can
overtake or trail them.  The only freedom left is how the four banks' records
interleave during a drain, and records() returns them bank by bank (bank 0
first), which a checker must treat as four independent queues.

Two revisions ship. In the base, code bit 2 is ignored and a null flag changes
nothing. In the null-skipping revision, codes 4 to 7 give a null tuple a zero
operand, so it still takes its entry and may evict, but adds nothing.
"""

MASK16 = (1 << 16) - 1
MASK32 = (1 << 32) - 1
MASK48 = (1 << 48) - 1
MASK64 = (1 << 64) - 1

LANES = 4
BANKS = 4
SLICE_ENTRIES = 64
BANK_SETS = 256
BANK_WAYS = 4
RECORD_COLUMNS = 4

OP_SUM, OP_COUNT, OP_MIN, OP_MAX = 0, 1, 2, 3
OP_SKIP_NULLS = 4

BASE = "base"
NULLSKIP = "nullskip"
REVISIONS = (BASE, NULLSKIP)

PACKET_TUPLES = 0
PACKET_COLUMN_OPS = 1
PACKET_BUILD = 2
PACKET_FLUSH = 3
PACKET_DRAIN = 4

STATUS_OK = 0
STATUS_OUT_OF_PHASE = 1
STATUS_UNKNOWN_PACKET = 2

RECORD_RESULT = 0
RECORD_SUMMARY = 1
RECORD_REPLY = 2

SETUP = "setup"
PROBE = "probe"


def rotl32(value, amount):
    return ((value << amount) | (value >> (32 - amount))) & MASK32


def key_hash(key):
    return key ^ rotl32(key, 13) ^ rotl32(key, 23)


def slice_index(key):
    return key_hash(key) & 0x3F


def bank_of(key):
    return (key_hash(key) >> 6) & 0x3


def bank_set(key):
    return (key_hash(key) >> 8) & 0xFF


def _hash_inverse_columns():
    # The hash is linear over GF(2), so invert its 32x32 matrix once.
    rows = []
    for bit in range(32):
        rows.append([key_hash(1 << bit), 1 << bit])
    for column in range(32):
        pivot = next(r for r in range(column, 32) if (rows[r][0] >> column) & 1)
        rows[column], rows[pivot] = rows[pivot], rows[column]
        for r in range(32):
            if r != column and (rows[r][0] >> column) & 1:
                rows[r][0] ^= rows[column][0]
                rows[r][1] ^= rows[column][1]
    return [rows[bit][1] for bit in range(32)]


_INVERSE = _hash_inverse_columns()


def key_of_hash(hash_value):
    """The one key whose hash is hash_value."""
    key = 0
    for bit in range(32):
        if (hash_value >> bit) & 1:
            key ^= _INVERSE[bit]
    return key


def make_key(slice_idx=None, bank=None, set_idx=None, upper=0):
    """A key with the given slice index, bank and set, and hash[31:16] = upper."""
    hash_value = (upper & MASK16) << 16
    hash_value |= (set_idx or 0) << 8
    hash_value |= (bank or 0) << 6
    hash_value |= slice_idx or 0
    return key_of_hash(hash_value)


def operand(code, measure, skip=False):
    if skip:
        return 0
    kind = code & 3
    if kind == OP_SUM or kind == OP_MAX:
        return measure & MASK32
    if kind == OP_COUNT:
        return 1
    return ~measure & MASK32


def merge(code, stored, value, mask):
    if (code & 3) in (OP_SUM, OP_COUNT):
        return (stored + value) & mask
    return max(stored, value)


class Record:
    __slots__ = ("kind", "bank", "data")

    def __init__(self, kind, bank, data):
        self.kind = kind
        self.bank = bank
        self.data = data

    @property
    def tuser(self):
        return (self.kind << 2) | self.bank

    @property
    def tlast(self):
        return 1 if self.kind == RECORD_REPLY else 0

    def __repr__(self):
        names = {RECORD_RESULT: "result", RECORD_SUMMARY: "summary", RECORD_REPLY: "reply"}
        return "Record(%s, bank %d, %072x)" % (names[self.kind], self.bank, self.data)


class Slice:
    def __init__(self):
        self.clear()

    def clear(self):
        self.valid = [False] * SLICE_ENTRIES
        self.key = [0] * SLICE_ENTRIES
        self.partial = [[0] * RECORD_COLUMNS for _ in range(SLICE_ENTRIES)]

    def take(self, codes, key, measure, skips=None):
        """Process one tuple; returns the victim (key, partials) or None.

        skips[c] is true where column c ignores this tuple (a null in a
        null-skipping column)."""
        index = slice_index(key)
        columns = len(codes)
        skips = skips or [False] * columns
        fresh = [operand(codes[c], measure, skips[c]) for c in range(columns)]
        fresh += [0] * (RECORD_COLUMNS - columns)
        if not self.valid[index]:
            self.valid[index] = True
            self.key[index] = key
            self.partial[index] = fresh
            return None

        stored = self.partial[index]
        if self.key[index] == key:
            merged = list(stored)
            near_overflow = False
            for c in range(columns):
                merged[c] = merge(codes[c], stored[c], fresh[c], MASK48)
                if (codes[c] & 3) in (OP_SUM, OP_COUNT) and (merged[c] >> 32) == MASK16:
                    near_overflow = True
            if not near_overflow:
                self.partial[index] = merged
                return None

        victim = (self.key[index], stored)
        self.key[index] = key
        self.partial[index] = fresh
        return victim

    def flush(self):
        victims = []
        for index in range(SLICE_ENTRIES):
            if self.valid[index]:
                victims.append((self.key[index], self.partial[index]))
                self.valid[index] = False
        return victims


class Bank:
    def __init__(self, number):
        self.number = number
        self.clear()

    def clear(self):
        self.valid = [False] * (BANK_SETS * BANK_WAYS)
        self.key = [0] * (BANK_SETS * BANK_WAYS)
        self.accumulator = [[0] * RECORD_COLUMNS for _ in range(BANK_SETS * BANK_WAYS)]
        self.merged = 0
        self.dropped = 0
        self.stored = 0
        self.duplicate = 0
        self.rejected = 0

    def find(self, key):
        base = bank_set(key) * BANK_WAYS
        for way in range(BANK_WAYS):
            slot = base + way
            if self.valid[slot] and self.key[slot] == key:
                return slot
        return None

    def build(self, key):
        if self.find(key) is not None:
            self.duplicate += 1
            return "duplicate"
        base = bank_set(key) * BANK_WAYS
        for way in range(BANK_WAYS):
            slot = base + way
            if not self.valid[slot]:
                self.valid[slot] = True
                self.key[slot] = key
                self.accumulator[slot] = [0] * RECORD_COLUMNS
                self.stored += 1
                return "stored"
        self.rejected += 1
        return "rejected"

    def victim(self, codes, key, partials):
        slot = self.find(key)
        if slot is None:
            self.dropped += 1
            return
        self.merged += 1
        accumulator = self.accumulator[slot]
        for c in range(len(codes)):
            accumulator[c] = merge(codes[c], accumulator[c], partials[c], MASK64)

    def drain(self, codes):
        records = []
        for slot in range(BANK_SETS * BANK_WAYS):
            if not self.valid[slot]:
                continue
            data = self.key[slot]
            for c in range(len(codes)):
                value = self.accumulator[slot][c]
                if (codes[c] & 3) == OP_MIN:
                    value = ~value & MASK32
                data |= value << (32 + 64 * c)
            records.append(Record(RECORD_RESULT, self.number, data))
        summary = self.merged & MASK32
        summary |= (self.dropped & MASK32) << 32
        summary |= (self.stored & MASK16) << 64
        summary |= (self.duplicate & MASK16) << 80
        summary |= (self.rejected & MASK16) << 96
        summary |= (len(records) & MASK16) << 112
        records.append(Record(RECORD_SUMMARY, self.number, summary))
        return records


class Engine:
    """The engine as seen from its two streams."""

    def __init__(self, columns=4, revision=BASE):
        if not 1 <= columns <= RECORD_COLUMNS:
            raise ValueError("columns must be 1 to 4")
        if revision not in REVISIONS:
            raise ValueError("revision must be one of %s" % ", ".join(REVISIONS))
        self.columns = columns
        self.revision = revision
        self.slices = [Slice() for _ in range(LANES)]
        self.banks = [Bank(b) for b in range(BANKS)]
        self.reset()

    def reset(self):
        self.phase = SETUP
        self.codes = [OP_SUM] * self.columns
        self.built = False
        self._clear()

    def _clear(self):
        for unit in self.slices + self.banks:
            unit.clear()

    @staticmethod
    def _reply(packet, status, payload=0):
        return Record(RECORD_REPLY, 0, (packet & 0xF) | (status << 4) | payload)

    @staticmethod
    def lanes(tdata, tkeep):
        """(lane, key, measure) of every present lane."""
        present = []
        for lane in range(LANES):
            if (tkeep >> (8 * lane)) & 0xFF == 0xFF:
                key = (tdata >> (64 * lane)) & MASK32
                measure = (tdata >> (64 * lane + 32)) & MASK32
                present.append((lane, key, measure))
        return present

    def skips(self, null):
        """Columns that ignore a tuple with the given null flag."""
        if self.revision == BASE or not null:
            return [False] * self.columns
        return [bool(code & OP_SKIP_NULLS) for code in self.codes]

    def _victim(self, victim):
        key, partials = victim
        self.banks[bank_of(key)].victim(self.codes, key, partials)

    def beat(self, tdata, tkeep, tuser):
        """Accept one beat; returns the records it makes, in canonical order."""
        packet = (tuser >> 4) & 0xF

        if packet == PACKET_TUPLES:
            self.phase = PROBE
            for lane, key, measure in self.lanes(tdata, tkeep):
                skips = self.skips((tuser >> lane) & 1)
                victim = self.slices[lane].take(self.codes, key, measure, skips)
                if victim is not None:
                    self._victim(victim)
            return []

        if packet == PACKET_COLUMN_OPS:
            if self.phase != SETUP or self.built:
                return [self._reply(packet, STATUS_OUT_OF_PHASE)]
            self.codes = [(tdata >> (3 * c)) & 7 for c in range(self.columns)]
            return [self._reply(packet, STATUS_OK)]

        if packet == PACKET_BUILD:
            if self.phase != SETUP:
                return [self._reply(packet, STATUS_OUT_OF_PHASE)]
            counts = {"stored": 0, "duplicate": 0, "rejected": 0}
            for lane, key, measure in self.lanes(tdata, tkeep):
                self.built = True
                counts[self.banks[bank_of(key)].build(key)] += 1
            payload = counts["stored"] << 8 | counts["duplicate"] << 12 | counts["rejected"] << 16
            return [self._reply(packet, STATUS_OK, payload)]

        if packet == PACKET_FLUSH:
            for unit in self.slices:
                for victim in unit.flush():
                    self._victim(victim)
            return [self._reply(packet, STATUS_OK)]

        if packet == PACKET_DRAIN:
            records = []
            results = 0
            for bank in self.banks:
                bank_records = bank.drain(self.codes)
                results += len(bank_records) - 1
                records += bank_records
            records.append(self._reply(packet, STATUS_OK, (results & MASK32) << 32))
            self._clear()
            self.phase = SETUP
            self.built = False
            return records

        return [self._reply(packet, STATUS_UNKNOWN_PACKET)]
