# =============================================================================
# mklu_model.py : reference model of the map-key lookup unit
# =============================================================================

MASK64 = (1 << 64) - 1

LANES = 12
BANKS = 12
BUCKETS = 256
WAYS = 2
OFFSETS_PER_BEAT = 8
ROB_BEATS = 32
ROW_LIMIT = 15

PAIR_BIT = 1 << 77
ROW_END_BIT = 1 << 78
CONTINUED_BIT = 1 << 79

LOAD_INSERTED = "inserted"
LOAD_DUPLICATE = "duplicate"
LOAD_REJECTED = "rejected"

# -----------------------------------------------------------------------------
# Hash
# -----------------------------------------------------------------------------


def rotl(x, n):
    return ((x << n) | (x >> (64 - n))) & MASK64


def mix(x, a, b):
    return x ^ rotl(x, a) ^ rotl(x, b)


def hash_key(key, seed):
    s0 = (key ^ seed) & MASK64
    x1 = mix((s0 + rotl(s0, 13)) & MASK64, 29, 47)
    x2 = mix((x1 + rotl(x1, 31)) & MASK64, 11, 37)
    return mix(x2, 19, 53)


def bank_bucket(key, seed):
    h = hash_key(key, seed)
    return ((h >> 32) * BANKS) >> 32, h & 0xFF


def slot_of(bank, bucket, way):
    return bank * 512 + bucket * 2 + way


# -----------------------------------------------------------------------------
# Stimulus generator
# -----------------------------------------------------------------------------
# The testbench computes the same two functions, so a case file carries 32-bit
# key identifiers and no values. mix64 is the output function of splitmix64.


def mix64(z):
    z &= MASK64
    z = ((z ^ (z >> 30)) * 0xBF58476D1CE4E5B9) & MASK64
    z = ((z ^ (z >> 27)) * 0x94D049BB133111EB) & MASK64
    return z ^ (z >> 31)


VALUE_BASE = 0x56414C5500000000


def key_of(key_id):
    return mix64(key_id)


def value_of(line, lane):
    return mix64(VALUE_BASE + line * 16 + lane)


# -----------------------------------------------------------------------------
# Rows of a probe
# -----------------------------------------------------------------------------


class Row:
    def __init__(self, number):
        self.number = number
        self.entries = []
        self.pairs = []
        self.first_beat = None
        self.close_beat = None
        self.emitted = []
        self.split_known = True

    @property
    def empty(self):
        return not self.entries

    @property
    def span(self):
        if self.empty:
            return 0
        return self.close_beat - self.first_beat + 1

    @property
    def may_split(self):
        # Only a row that is open while the buffer holds 32 complete beats
        # can be emitted in part.
        return self.span > ROB_BEATS


class Entry:
    def __init__(self, index, beat, lane, key, value):
        self.index = index
        self.beat = beat
        self.lane = lane
        self.key = key
        self.value = value
        self.slot = None
        self.place = None


class Beat:
    """One key beat: keys of present lanes (None where absent), values and
    tlast. late marks a beat that arrives after the beats before it have
    been packed."""

    def __init__(self, keys, values, last=False, line=None, late=False):
        assert len(keys) == LANES and len(values) == LANES
        self.keys = list(keys)
        self.values = list(values)
        self.last = last
        self.line = line
        self.late = late

    @property
    def empty(self):
        return all(key is None for key in self.keys)


def split_rows(entry_count, offsets):
    """Returns the rows as (start, end, tail) and the offset error flag."""
    error = False
    clamped = []
    previous = 0
    for offset in offsets:
        if offset < previous:
            offset = previous
            error = True
        if offset > entry_count:
            offset = entry_count
            error = True
        clamped.append(offset)
        previous = offset

    rows = []
    start = 0
    at_place = {}
    for offset in clamped:
        at_place[offset] = at_place.get(offset, 0) + 1
        if at_place[offset] > ROW_LIMIT:
            error = True
            continue
        rows.append((start, offset, False))
        start = offset

    # entries after the last offset
    if start < entry_count:
        rows.append((start, entry_count, True))
    return rows, error


# -----------------------------------------------------------------------------
# Unit
# -----------------------------------------------------------------------------


class Mklu:
    def __init__(self):
        self.seed = 0
        self.load_mode = False
        self.probe_entries = 0
        self.probe_pairs = 0
        self.probe_rows = 0
        self.off_error = False
        self.idle_close = False
        self.core_reset()

    def core_reset(self):
        self.clear()
        self.probe_entries = 0
        self.probe_pairs = 0
        self.probe_rows = 0

    def clear(self):
        self.table = [[[None] * WAYS for _ in range(BUCKETS)] for _ in range(BANKS)]
        self.inserted = 0
        self.duplicates = 0
        self.rejected = 0

    @property
    def status_rejected(self):
        return self.rejected > 0

    def status(self, busy=False, clearing=False):
        return ((1 if self.load_mode else 0)
                | (2 if busy else 0)
                | (4 if clearing else 0)
                | (8 if self.status_rejected else 0)
                | (16 if self.off_error else 0))

    # load
    def load_key(self, key):
        bank, bucket = bank_bucket(key, self.seed)
        ways = self.table[bank][bucket]
        for way in range(WAYS):
            if ways[way] == key:
                self.duplicates += 1
                return LOAD_DUPLICATE, slot_of(bank, bucket, way)
        for way in range(WAYS):
            if ways[way] is None:
                ways[way] = key
                self.inserted += 1
                return LOAD_INSERTED, slot_of(bank, bucket, way)
        self.rejected += 1
        return LOAD_REJECTED, None

    def load(self, beats):
        outcomes = []
        for beat in beats:
            for lane in range(LANES):
                if beat.keys[lane] is not None:
                    outcomes.append(self.load_key(beat.keys[lane]))
        return outcomes

    def lookup(self, key):
        bank, bucket = bank_bucket(key, self.seed)
        ways = self.table[bank][bucket]
        for way in range(WAYS):
            if ways[way] is not None and ways[way] == key:
                return slot_of(bank, bucket, way)
        return None

    # probe
    def probe(self, beats, offsets):
        """Looks up one probe. beats end with the tlast beat; offsets are the
        present offsets of all its offset beats in order. Returns the rows in
        emission order, each with its winning pairs."""
        entries = []
        for number, beat in enumerate(beats):
            for lane in range(LANES):
                if beat.keys[lane] is not None:
                    entry = Entry(len(entries), number, lane, beat.keys[lane], beat.values[lane])
                    entry.slot = self.lookup(entry.key)
                    entries.append(entry)
        last_beat = len(beats) - 1

        boundaries, error = split_rows(len(entries), offsets)
        if error:
            self.off_error = True

        # A late empty tlast beat finds no row left when the beat before it
        # closed the last row. A tail row, or an offset past the entry count,
        # keeps that beat waiting for the tlast instead.
        self.idle_close = bool(entries and beats[-1].late and beats[-1].empty
                               and not boundaries[-1][2]
                               and all(offset <= len(entries) for offset in offsets))

        # Reorder buffer beats, counted from the first beat of the probe with
        # entries. Empty beats take none, except an empty tlast beat that
        # comes after the beat before it has left the unpack, which is
        # certain only for a late one.
        places = 0
        for entry in entries:
            if entry.index == 0 or entry.beat != entries[entry.index - 1].beat:
                places += 1
            entry.place = places - 1
        last_places = [places - 1]
        if entries and beats[-1].empty:
            last_places = [places] if beats[-1].late else [places - 1, places]

        rows = []
        for start, end, tail in boundaries:
            row = Row(len(rows))
            row.entries = entries[start:end]
            row.pairs = self.winners(row.entries)
            row.emitted = [(entry, False, False) for entry in row.pairs]
            if row.entries:
                row.first_beat = row.entries[0].beat
                row.close_beat = last_beat if tail else row.entries[-1].beat
                closes = last_places if tail else [row.entries[-1].place]
                emissions = [self.emission(row.entries, close) for close in closes]
                row.emitted = emissions[0]
                row.split_known = all(emission == emissions[0] for emission in emissions)
            rows.append(row)

        self.probe_entries += len(entries)
        self.probe_rows += len(rows)
        self.probe_pairs += sum(len(row.emitted) for row in rows)
        return rows

    @staticmethod
    def emission(entries, close_place):
        """Pairs of one row as the unit emits them, each as (entry, continued,
        superseded). A row open over more than 32 buffer beats has its
        oldest beats emitted in part, one for each beat past 32, with their
        winners continued. A cancel reaches only an entry still in the
        buffer, so an entry of such a beat that a later entry of its slot
        follows 32 beats or more after is emitted too, and superseded."""
        first_place = entries[0].place
        parts = max(0, close_place - first_place + 1 - ROB_BEATS)
        following = {}
        emitted = []
        for entry in reversed(entries):
            if entry.slot is None:
                continue
            later = following.get(entry.slot)
            continued = entry.place - first_place < parts
            if later is None:
                emitted.append((entry, continued, False))
            elif continued and later.place >= entry.place + ROB_BEATS:
                emitted.append((entry, True, True))
            following[entry.slot] = entry
        emitted.reverse()
        return emitted

    @staticmethod
    def positions(rows, idle_close=False):
        """Result positions of a probe in order, each with a flag that marks the
        last row end, which the result beat carrying it flags with tlast. With
        idle_close the flag moves to a closing idle position of value 0, which
        stands for a result beat of idle positions only."""
        words = []
        for row in rows:
            if row.pairs:
                for entry in row.pairs:
                    words.append([PAIR_BIT | (entry.slot << 64) | entry.value, False])
                words[-1][0] |= ROW_END_BIT
            else:
                words.append([ROW_END_BIT, False])
        if idle_close:
            words.append([0, False])
        if words:
            words[-1][1] = True
        return [tuple(word) for word in words]

    @staticmethod
    def winners(entries):
        # last wins: the latest hit of each slot in the row survives
        latest = {}
        for entry in entries:
            if entry.slot is not None:
                latest[entry.slot] = entry
        return sorted(latest.values(), key=lambda entry: entry.index)
