"""Bit-exact reference model of one mapper slice, by cycle where the ports can see it."""

import collections
from dataclasses import dataclass, field

WINDOW_DEPTH = 18

QUEUE_DEPTH = 32
QUEUE_HIT_LIMIT = 30
SORTER_DEPTH = 16
SORTER_READS = 8
MERGE_ENTRIES = 32
WEST_BUFFER = 4
LINK_CREDITS = 4
CREDIT_LIST = 0xFFFF
MIN_MAPPED_EVENTS = 6
MAX_SEED_INDEX = 65535
DIAGONAL_GROUP_SHIFT = 8
SCORE_MAX = 0xFFFF

# Internal latencies of the model. They shift every unit by the same amount,
# so no record depends on them, only the model's table occupancy and cycle count.
LOOKUP_DELAY = 4
RESERVE_DELAY = 2
CHAIN_DELAY = 6
HOP_DELAY = 3

KIND_START = 0
KIND_ANCHOR = 1
KIND_END = 2

OP_REGISTER = 0
OP_BUCKET = 1
OP_POSITION = 2
OP_FLUSH = 3
DATA_WORDS = {OP_REGISTER: 1, OP_BUCKET: 1, OP_POSITION: 4}

REG_THRESHOLD = 0x00
REG_WEIGHT = 0x10
REG_COEF = 0x11
REG_MAX_DIST = 0x12
REG_BAND = 0x13
REG_CONTROL = 0x14
CONTROL_ENABLE = 1
CONTROL_ROW_HEAD = 2


# port words

@dataclass(frozen=True)
class Event:
    valid: int = 0
    cfg: int = 0
    end: int = 0
    start: int = 0
    tag: int = 0
    level: int = 0
    reset: int = 0

    def encode(self):
        return (self.reset << 40 | self.valid << 39 | self.cfg << 38 | self.end << 37
                | self.start << 36 | self.tag << 16 | self.level)


IDLE = Event()
RESET = Event(reset=1)


@dataclass(frozen=True)
class Record:
    tag: int
    score: int
    strand: int
    pos: int

    def encode(self):
        return self.tag << 44 | self.score << 28 | self.strand << 27 | self.pos


def header_word(op, address, target=0, broadcast=0):
    return target << 26 | broadcast << 25 | op << 22 | address


def config_events(op, address, data=(), target=0, broadcast=0):
    words = [header_word(op, address, target, broadcast)] + list(data)
    events = []
    for index, word in enumerate(words):
        events.append(Event(valid=1, cfg=1, start=int(index == 0),
                            tag=word >> 16, level=word & 0xFFFF))
    return events


def bucket_word(first, count):
    return count << 10 | first


def position_word(strand, pos, check):
    return strand << 31 | pos << 4 | check


# seeding

def quantize(level, thresholds):
    return sum(1 for threshold in thresholds if threshold <= level)


def hash_seed(seed):
    h1 = seed ^ (seed >> 13)
    h2 = (h1 * 0x5BD1E9) & 0xFFFFFF
    return h2 ^ (h2 >> 11)


def seed_slot(seed):
    """Bank, bucket and check tag of a seed."""
    h = hash_seed(seed)
    return h >> 22, (h >> 14) & 0xFF, h & 0xF


def seed_of(codes):
    seed = 0
    for code in codes[-6:]:
        seed = seed << 4 | code
    return seed


# gap cost

def _log_table_entry(k):
    # floor(256 * log2((16 + k) / 16)) in integers, free of float rounding
    return ((16 + k) ** 256).bit_length() - 1 - 1024


LOG_TABLE = [_log_table_entry(k) for k in range(17)]


def log2_fixed(g):
    """log2(g) with eight fraction bits, for 1 <= g < 2**16."""
    p = g.bit_length() - 1
    frac = ((g << 12) >> p) & 0xFFF
    k = frac >> 8
    r = frac & 0xFF
    return 256 * p + LOG_TABLE[k] + (((LOG_TABLE[k + 1] - LOG_TABLE[k]) * r) >> 8)


def gap_cost(g, coef):
    if g == 0:
        return 0
    return ((coef * g) >> 5) + (log2_fixed(g) >> 6)


def saturate(value):
    return min(max(value, 0), SCORE_MAX)


@dataclass(frozen=True)
class ChainParams:
    weight: int = 0
    coef: int = 0
    max_dist: int = 0
    band: int = 0


def pair_term(older, newer, params):
    """Signed pair term of anchors (strand, pos, qidx), or None when they do not pair."""
    dx = newer[2] - older[2]
    dy = newer[1] - older[1]
    if older[0] != newer[0] or dx <= 0 or dy <= 0 or dy > params.max_dist:
        return None
    g = abs(dx - dy)
    if g > params.band:
        return None
    return min(8 * dx, 8 * dy, params.weight) - gap_cost(g, params.coef)


# queue, sorter and chainer items

@dataclass
class Item:
    kind: int
    seq: int
    strand: int = 0
    pos: int = 0
    qidx: int = 0
    params: ChainParams = None
    reservation: object = None

    def key(self):
        if self.kind != KIND_ANCHOR:
            return (self.seq, self.kind, 0, 0, 0)
        group = (self.pos - self.qidx) >> DIAGONAL_GROUP_SHIFT
        return (self.seq, self.kind, self.strand, group, self.qidx)


@dataclass
class Reservation:
    tag: int
    entry: object = None
    granted: bool = False


@dataclass(eq=False)
class Entry:
    tag: int
    filled: bool = False
    record: Record = None


class Chainer:
    def __init__(self, window_depth, stats):
        self.window_depth = window_depth
        self.stats = stats
        self.params = ChainParams()
        self.window = collections.deque()
        self.best = None

    def start(self, params):
        self.params = params
        self.window.clear()
        self.best = None

    def anchor(self, item):
        newest = (item.strand, item.pos, item.qidx)
        score = self.params.weight
        chosen = None
        for distance, (older, older_score) in enumerate(self.window, 1):
            term = pair_term(older, newest, self.params)
            if term is None:
                continue
            total = older_score + term
            if total > SCORE_MAX:
                self.stats["sat_high"] += 1
            if total < 0:
                self.stats["sat_low"] += 1
            candidate = saturate(total)
            if candidate > score:
                score = candidate
                chosen = (distance, term, older, total)
        if chosen:
            distance, term, older, total = chosen
            self.stats[f"best_distance_{distance}"] += 1
            self.stats[f"best_gap_{min(abs((newest[2] - older[2]) - (newest[1] - older[1])), 3)}"] += 1
            if term < 0:
                self.stats["negative_pair_chosen"] += 1
            if total > SCORE_MAX:
                self.stats["sat_high_chosen"] += 1
            if newest[2] - older[2] > newest[1] - older[1]:
                self.stats["chain_dx_above_dy"] += 1
            if newest[2] - older[2] < newest[1] - older[1]:
                self.stats["chain_dx_below_dy"] += 1
            if newest[0]:
                self.stats["chain_reverse"] += 1
        self.window.appendleft((newest, score))
        if len(self.window) > self.window_depth:
            self.window.pop()
        if self.best is None or score > self.best.score:
            self.best = Record(0, score, item.strand, item.pos)

    def end(self, tag):
        if self.best is None:
            return Record(tag, 0, 0, 0)
        return Record(tag, self.best.score, self.best.strand, self.best.pos)


class Slice:
    """One slice from reset. RAM contents live outside, since they survive reset."""

    def __init__(self, inst_id, rams, credit_delay=0, window_depth=WINDOW_DEPTH):
        self.inst_id = inst_id
        self.bucket_ram, self.position_ram = rams
        self.credit_delay = credit_delay
        self.stats = collections.Counter()

        # registers
        self.thresholds = [0] * 15
        self.weight = 0
        self.coef = 0
        self.max_dist = 0
        self.band = 0
        self.control = 0

        # configuration packet
        self.packet = None

        # seed packer
        self.read_open = False
        self.read_tag = 0
        self.read_index = 0
        self.read_codes = []
        self.read_enabled = False
        self.read_params = None
        self.read_seq = None
        self.next_seq = 0

        # queue, sorter, chainer
        self.arrivals = collections.defaultdict(list)
        self.queue = collections.deque()
        self.sorter = []
        self.sorter_arrival = 0
        self.chainer = Chainer(window_depth, self.stats)
        self.results = {}

        # merge
        self.reservations = collections.defaultdict(list)
        self.fills = collections.defaultdict(list)
        self.table = collections.deque()
        self.west_buffer = collections.deque()
        self.west_arrivals = collections.defaultdict(list)
        self.east_credit = LINK_CREDITS
        self.east_returns = collections.Counter()
        self.east_last_return = -1
        self.west_credit_pulses = collections.Counter()
        self.sent = []

    # configuration

    def configure(self, event):
        word = (event.tag & 0xFFFF) << 16 | event.level
        if event.start:
            self.packet = None
            target = word >> 26
            broadcast = (word >> 25) & 1
            op = (word >> 22) & 7
            address = word & 0x3FF
            accepted = self.accepts(target, broadcast)
            self.stats["packets"] += 1
            if op == OP_FLUSH and accepted:
                self.flush()
            elif op in DATA_WORDS:
                self.packet = (op, address, accepted, [])
            return
        if self.packet is None:
            self.stats["stray_data_words"] += 1
            return
        op, address, accepted, data = self.packet
        data.append(word)
        if len(data) < DATA_WORDS[op]:
            return
        self.packet = None
        if not accepted:
            return
        if op == OP_REGISTER:
            self.write_register(address, word)
        elif op == OP_BUCKET:
            self.bucket_ram[address >> 8 & 3][address & 0xFF] = word
        else:
            self.position_ram[address >> 8 & 3][address & 0xFF] = list(data)

    def accepts(self, target, broadcast):
        return bool(broadcast) or target == self.inst_id

    def write_register(self, address, word):
        if address < 15:
            self.thresholds[address] = word & 0xFFFF
        elif address == REG_WEIGHT:
            self.weight = word & 0xFFFF
        elif address == REG_COEF:
            self.coef = word & 0xFFF
        elif address == REG_MAX_DIST:
            self.max_dist = word & 0xFFFF
        elif address == REG_BAND:
            self.band = word & 0xFFFF
        elif address == REG_CONTROL:
            self.control = word & 3
        else:
            self.stats["ignored_register_writes"] += 1

    def flush(self):
        pending = any(not entry.filled for entry in self.table)
        in_flight = self.arrivals or self.queue or self.sorter or self.reservations or self.fills
        if pending or in_flight or self.west_buffer or self.west_arrivals:
            self.stats["flush_not_drained"] += 1
        self.stats["flushed_entries"] += len(self.table)
        self.table.clear()

    # seed packer and lookup

    def level_event(self, cycle, event):
        items = []
        if event.start:
            if self.read_open:
                items += self.close_read(cycle)
            self.read_open = True
            self.read_tag = event.tag
            self.read_index = 0
            self.read_codes = []
            self.read_enabled = bool(self.control & CONTROL_ENABLE)
            self.read_params = ChainParams(self.weight, self.coef, self.max_dist, self.band)
            self.read_seq = None
        elif self.read_open:
            self.read_index += 1
        else:
            self.stats["events_outside_reads"] += 1
            return

        self.read_codes = (self.read_codes + [self.code(event.level)])[-6:]
        index = self.read_index
        if self.read_enabled and 5 <= index and self.seeds_at(index):
            if index == 5:
                self.read_seq = self.next_seq
                self.next_seq += 1
                self.stats["mapped_reads"] += 1
                items.append(Item(KIND_START, self.read_seq, params=self.read_params))
            self.stats["seeds"] += 1
            for strand, pos in self.lookup(seed_of(self.read_codes)):
                items.append(Item(KIND_ANCHOR, self.read_seq, strand, pos, index))
        elif self.read_enabled and 5 <= index:
            self.stats["events_past_seed_limit"] += 1

        if event.end:
            items += self.close_read(cycle)
        if items:
            self.arrivals[cycle + LOOKUP_DELAY].append(items)

    def close_read(self, cycle):
        self.read_open = False
        if self.read_seq is None:
            return []
        reservation = Reservation(self.read_tag)
        self.reservations[cycle + RESERVE_DELAY].append(reservation)
        return [Item(KIND_END, self.read_seq, reservation=reservation)]

    def code(self, level):
        return quantize(level, self.thresholds)

    def seeds_at(self, index):
        return index <= MAX_SEED_INDEX

    def bucket_lanes(self, word):
        first = word & 0x3FF
        count = (word >> 10) & 7
        return [(first >> 2, lane) for lane in range(first & 3, min((first & 3) + count, 4))]

    def lookup(self, seed):
        bank, bucket, check = seed_slot(seed)
        word = self.bucket_ram[bank][bucket]
        if word is None:
            raise ValueError(f"lookup of unwritten bucket {bank}:{bucket}")
        hits = []
        for row, lane in self.bucket_lanes(word):
            lanes = self.position_ram[bank][row]
            if lanes is None:
                raise ValueError(f"lookup of unwritten position row {bank}:{row}")
            entry = lanes[lane]
            if entry & 0xF == check:
                hits.append((entry >> 31, (entry >> 4) & 0x7FFFFFF))
                self.stats[f"hit_bank_{bank}"] += 1
                self.stats[f"hit_lane_{lane}"] += 1
        self.stats[f"seed_hits_{len(hits)}"] += 1
        return hits

    # anchor queue, sorter, chainer

    def pipeline_cycle(self, cycle):
        popped = self.queue.popleft() if self.queue else None

        held_end = any(item.kind == KIND_END for _, _, item in self.sorter)
        if len(self.sorter) == SORTER_DEPTH or held_end:
            self.stats["sorter_full_emits" if len(self.sorter) == SORTER_DEPTH else "sorter_end_emits"] += 1
            smallest = min(self.sorter)
            self.sorter.remove(smallest)
            self.chain(cycle, smallest[2])
        if popped is not None:
            self.sorter.append((popped.key(), self.sorter_arrival, popped))
            self.sorter_arrival += 1
            reads = {entry[2].seq for entry in self.sorter}
            if max(reads) - min(reads) >= SORTER_READS:
                raise AssertionError("sorter holds more than eight reads")
            self.stats["sorter_peak"] = max(self.stats["sorter_peak"], len(self.sorter))

        for items in self.arrivals.pop(cycle, []):
            occupancy = len(self.queue)
            markers = [item for item in items if item.kind != KIND_ANCHOR]
            hits = [item for item in items if item.kind == KIND_ANCHOR]
            if hits and occupancy + len(markers) + len(hits) > QUEUE_HIT_LIMIT:
                self.stats["dropped_seeds"] += 1
                self.stats["dropped_hits"] += len(hits)
                if markers:
                    self.stats["markers_kept_on_drop"] += 1
                items = markers
            self.queue.extend(items)
            if len(self.queue) > QUEUE_DEPTH:
                raise AssertionError("anchor queue overflow")
            self.stats["queue_peak"] = max(self.stats["queue_peak"], len(self.queue))

    def chain(self, cycle, item):
        if item.kind == KIND_START:
            self.chainer.start(item.params)
        elif item.kind == KIND_ANCHOR:
            self.stats["anchors_chained"] += 1
            self.stats["anchors_reverse"] += item.strand
            self.chainer.anchor(item)
        else:
            result = self.chainer.end(item.reservation.tag)
            self.results[result.tag] = result
            self.fills[cycle + CHAIN_DELAY].append((item.reservation, result))

    # merge table and link

    def merge_cycle(self, cycle, west):
        self.east_credit += self.east_returns.pop(cycle, 0)
        west.credit += self.west_credit_pulses.pop(cycle, 0)

        for reservation, result in self.fills.pop(cycle, []):
            if reservation.granted and reservation.entry in self.table:
                reservation.entry.filled = True
                reservation.entry.record = result
            else:
                self.stats["results_discarded"] += 1
        for reservation in self.reservations.pop(cycle, []):
            if len(self.table) == MERGE_ENTRIES:
                self.stats["table_full"] += 1
                continue
            reservation.entry = Entry(reservation.tag)
            reservation.granted = True
            self.table.append(reservation.entry)
            self.stats["table_peak"] = max(self.stats["table_peak"], len(self.table))

        for record in self.west_arrivals.pop(cycle, []):
            if self.control & CONTROL_ROW_HEAD:
                self.stats["west_ignored"] += 1
            else:
                self.west_buffer.append(record)

        if self.control & CONTROL_ROW_HEAD:
            if self.table and self.table[0].filled:
                if self.east_credit:
                    self.send(cycle, self.table.popleft().record)
                else:
                    self.stats["east_credit_waits"] += 1
        elif self.west_buffer:
            record = self.west_buffer[0]
            match = self.table_entry(record.tag)
            if match is not None and not match.filled:
                self.stats["west_waits_for_result"] += 1
                if any(entry.filled and entry.tag == record.tag for entry in self.table):
                    self.stats["west_waits_past_stale"] += 1
            elif not self.east_credit:
                self.stats["east_credit_waits"] += 1
            else:
                if match is None:
                    self.stats["passed"] += 1
                else:
                    record = self.merge(record, match)
                self.west_buffer.popleft()
                self.west_credit_pulses[cycle + 2] += 1
                self.send(cycle, record)

        record = west.offer(cycle)
        if record is not None:
            self.west_arrivals[cycle + 1].append(record)

    def table_entry(self, tag):
        # An entry whose record never came keeps its tag until a newer merge frees it,
        # so a tag can name two entries. The record meets the newest, its own read's.
        return next((entry for entry in reversed(self.table) if entry.tag == tag), None)

    def merge(self, west_record, match):
        local = match.record
        while True:
            entry = self.table.popleft()
            if entry is match:
                break
            self.stats["entries_freed_older"] += 1
            if entry.tag == match.tag:
                self.stats["stale_entries_freed"] += 1
        self.stats["merged"] += 1
        if local.score > west_record.score:
            self.stats["merge_local_wins"] += 1
            return Record(west_record.tag, local.score, local.strand, local.pos)
        self.stats["merge_west_ties" if local.score == west_record.score else "merge_west_wins"] += 1
        return west_record

    def send(self, cycle, record):
        self.east_credit -= 1
        out_cycle = cycle + HOP_DELAY - 1
        if isinstance(self.credit_delay, int):
            delay = self.credit_delay
        else:
            delay = self.credit_delay[len(self.sent)]

        # The east end returns one credit a cycle, oldest first, so a long delay holds back the later credits too.
        self.east_last_return = max(out_cycle + 1 + delay, self.east_last_return + 1)
        self.east_returns[self.east_last_return] += 1
        self.sent.append((out_cycle, record))

    # one cycle

    def step(self, cycle, event, west):
        if event.valid:
            if event.cfg:
                self.configure(event)
            else:
                self.level_event(cycle, event)
        self.pipeline_cycle(cycle)
        self.merge_cycle(cycle, west)

    def busy(self, west):
        # anchors of a read that is still open stay in the sorter
        sorter_moves = len(self.sorter) == SORTER_DEPTH or any(item.kind == KIND_END for _, _, item in self.sorter)
        if self.arrivals or self.queue or sorter_moves or self.fills or self.reservations:
            return True
        if self.west_arrivals or self.west_buffer or west.waiting():
            return True
        if self.control & CONTROL_ROW_HEAD:
            return bool(self.table)
        return False


class WestNeighbour:
    """The testbench's west model: records in order, each from its cycle, with credit."""

    def __init__(self, records):
        self.records = collections.deque(records)
        self.credit = LINK_CREDITS
        self.offered = []

    def offer(self, cycle):
        if self.records and self.records[0][0] <= cycle and self.credit:
            earliest, record = self.records.popleft()
            self.credit -= 1
            self.offered.append((cycle, record))
            return record
        return None

    def waiting(self):
        return bool(self.records)


@dataclass
class Result:
    records: list = field(default_factory=list)
    stats: collections.Counter = field(default_factory=collections.Counter)
    cycles: int = 0
    segments: list = field(default_factory=list)
    local: dict = field(default_factory=dict)


def blank_rams():
    return [[None] * 256 for _ in range(4)], [[None] * 256 for _ in range(4)]


def reset_spans(events):
    spans = []
    for cycle, event in enumerate(events):
        if event.reset:
            if spans and spans[-1][1] == cycle - 1:
                spans[-1][1] = cycle
            else:
                spans.append([cycle, cycle])
    return spans


def simulate(events, west_records, inst_id, credit_delay=0,
             window_depth=WINDOW_DEPTH, slice_class=Slice, drain_limit=200000):
    """Run a test case. Returns the expected east records by reset segment."""
    result = Result()
    rams = blank_rams()
    spans = reset_spans(events)
    for low, high in spans:
        if high - low + 1 < 2:
            raise ValueError(f"reset at cycle {low} is shorter than two cycles")
        for earliest, record in west_records:
            if low <= earliest <= high + 1:
                raise ValueError(f"west record {record.tag:05x} falls in the reset at cycle {low}")

    # segment k runs from its first accepting cycle to the next reset
    bounds = []
    begin = 0
    for low, high in spans:
        bounds.append((begin, low))
        begin = high + 2
    bounds.append((begin, len(events)))

    for segment, (begin, end) in enumerate(bounds):
        stop = end if segment < len(spans) else float("inf")
        west = WestNeighbour([(earliest, record) for earliest, record in west_records
                              if begin <= earliest < stop])
        unit = slice_class(inst_id, rams, credit_delay, window_depth)
        cycle = begin
        while cycle < end or unit.busy(west):
            event = events[cycle] if cycle < end else IDLE
            unit.step(cycle, event, west)
            cycle += 1
            if cycle > end + drain_limit:
                raise RuntimeError(f"segment {segment} does not drain")
        for out_cycle, record in unit.sent:
            result.records.append((segment, record))
        peaks = {name: max(unit.stats[name], result.stats[name])
                 for name in ("queue_peak", "sorter_peak", "table_peak")}
        result.stats.update(unit.stats)
        for name, value in peaks.items():
            result.stats[name] = value
        result.local.update(unit.results)
        last = max([cycle for cycle, _ in unit.sent] + [end])
        result.segments.append({"begin": begin, "end": end, "last": last,
                                "offered": list(west.offered), "sent": list(unit.sent)})
        result.cycles = max(result.cycles, last + 1)
    return result


# case files

def write_hex(path, values, digits):
    with open(path, "w") as handle:
        handle.write(f"{len(values):08x}\n")
        for value in values:
            handle.write(f"{value:0{digits}x}\n")


def write_case(folder, inst_id, credit_delay, events, west_records, result, limits=()):
    listed = not isinstance(credit_delay, int)
    with open(f"{folder}/setup.hex", "w") as handle:
        handle.write(f"{2 + len(limits):08x}\n{inst_id:02x}\n{CREDIT_LIST if listed else credit_delay:04x}\n")
        for value in limits:
            handle.write(f"{value:04x}\n")
    if listed:
        write_hex(f"{folder}/credits.hex", credit_delay, 4)
    write_hex(f"{folder}/events.hex", [event.encode() for event in events], 11)
    write_hex(f"{folder}/west.hex",
              [earliest << 64 | record.encode() for earliest, record in west_records], 24)
    write_hex(f"{folder}/expected.hex",
              [segment << 64 | record.encode() for segment, record in result.records], 17)
