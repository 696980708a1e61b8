#!/usr/bin/env python3
"""Writes the directed bench cases of tests/cases/ from the reference model."""

import argparse
import collections
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import mapper_model as model  # noqa: E402
from mapper_model import Event, Record  # noqa: E402

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")

THRESHOLDS = [4096 * (i + 1) for i in range(15)]
UNUSED_TAG = 0xF0000


class Read:
    def __init__(self, case, tag, length, hits, fixed, levels, filler, filler_span, end, inserts):
        self.case = case
        self.tag = tag
        self.length = length
        self.hits = hits
        self.levels = levels
        self.fixed = dict(fixed)
        self.fixed.update({q: model.quantize(level, case.thresholds) for q, level in levels.items()})
        self.filler = filler
        self.filler_span = filler_span
        self.end = end
        self.inserts = inserts
        self.close_cycle = None
        self.codes = None
        self.roll()

    def roll(self):
        rng = self.case.rng
        if self.filler is None:
            codes = [rng.randrange(16) for _ in range(self.length)]
        else:
            codes = [self.filler] * self.length
            for q in range(*self.filler_span):
                codes[q] = rng.randrange(16)
        for q, code in self.fixed.items():
            codes[q] = code
        self.codes = codes

    def rollable(self):
        free = self.length if self.filler is None else self.filler_span[1] - self.filler_span[0]
        return free > len(self.fixed)

    def seed(self, q):
        return model.seed_of(self.codes[q - 5:q + 1])

    def lookups(self):
        return range(5, min(self.length, model.MAX_SEED_INDEX + 1))


class Case:
    def __init__(self, name, inst_id=0x11, credit_delay=0, seed=1, window=model.WINDOW_DEPTH):
        self.name = name
        self.inst_id = inst_id
        self.credit_delay = credit_delay
        self.window = window
        self.rng = random.Random(seed)
        self.thresholds = list(THRESHOLDS)
        self.reads = []
        self.traps = []
        self.layouts = {}
        self.actions = []
        self.west = []
        self.marks = {}
        self.next_tag = 0x10000 + (seed << 10)
        self.bucket_junk = False
        self.setup_registers = []
        self.limits = ()

    # traffic

    def read(self, length, hits=None, fixed=None, levels=None, filler=None, filler_span=(0, 0),
             end=True, inserts=None, tag=None):
        if tag is None:
            tag = self.next_tag
            self.next_tag += 1
        read = Read(self, tag, length, hits or {}, fixed or {}, levels or {}, filler, filler_span,
                    end, inserts or {})
        self.reads.append(read)
        self.actions.append(("read", read))
        return read

    def events(self, events):
        self.actions.append(("events", list(events)))

    def config(self, op, address, data=(), target=None, broadcast=0):
        target = self.inst_id if target is None else target
        self.events(model.config_events(op, address, data, target, broadcast))

    def register(self, address, value, **options):
        self.config(model.OP_REGISTER, address, [value], **options)

    def params(self, weight, coef, max_dist, band, **options):
        self.register(model.REG_WEIGHT, weight, **options)
        self.register(model.REG_COEF, coef, **options)
        self.register(model.REG_MAX_DIST, max_dist, **options)
        self.register(model.REG_BAND, band, **options)

    def control(self, enable=1, head=1, **options):
        self.register(model.REG_CONTROL, enable | head << 1, **options)

    def idle(self, cycles):
        self.events([model.IDLE] * cycles)

    def level(self, code):
        ordered = sorted(self.thresholds)
        low = ordered[code - 1] if code else 0
        high = ordered[code] - 1 if code < 15 else 0xFFFF
        return self.rng.randint(low, high)

    def reset(self, mark):
        self.events([model.RESET, model.RESET, model.IDLE])
        self.actions.append(("mark", mark))

    def mark(self, name):
        self.actions.append(("mark", name))

    def west_after(self, read, delay, score, strand, pos, tag=None):
        self.west.append((("close", read, delay), Record(read.tag if tag is None else tag, score, strand, pos)))

    def west_at(self, mark, delay, record):
        self.west.append((("mark", mark, delay), record))

    def setup(self, weight, coef, max_dist, band, enable=1, head=1):
        for address, value in enumerate(self.thresholds):
            self.setup_registers.append((model.REG_THRESHOLD + address, value))
        self.setup_registers += [(model.REG_WEIGHT, weight), (model.REG_COEF, coef),
                                 (model.REG_MAX_DIST, max_dist), (model.REG_BAND, band),
                                 (model.REG_CONTROL, enable | head << 1)]

    def rewrite_registers(self, head):
        for address, value in self.setup_registers[:-1]:
            self.register(address, value)
        self.control(enable=1, head=head)

    # index

    def build_index(self):
        for _ in range(500):
            bad = self.index_conflicts()
            if not bad:
                return
            for read in sorted(bad, key=lambda read: (read.tag, self.reads.index(read))):
                if not read.rollable():
                    raise RuntimeError(f"{self.name}: read {read.tag:05x} cannot be rerolled")
                read.roll()
        raise RuntimeError(f"{self.name}: index does not settle")

    def index_conflicts(self):
        bad = set()
        wanted = {}
        owner = {}

        def blame(*reads):
            rollable = [read for read in reads if read is not None and read.rollable()]
            bad.update(rollable[-1:] or [read for read in reads if read is not None][-1:])

        for read in self.reads:
            for q, hits in read.hits.items():
                seed = read.seed(q)
                if seed in wanted and wanted[seed] != tuple(hits):
                    blame(owner[seed], read)
                    continue
                wanted[seed] = tuple(hits)
                owner.setdefault(seed, read)
        slots = collections.defaultdict(dict)
        for seed, hits in list(wanted.items()) + [(seed, ((strand, pos),)) for seed, strand, pos in self.traps]:
            bank, bucket, check = model.seed_slot(seed)
            held = slots[(bank, bucket)]
            if check in held and held[check][0] != seed:
                blame(owner.get(held[check][0]), owner.get(seed))
                continue
            if check in held:
                continue
            held[check] = (seed, hits)
        for key, held in slots.items():
            size = sum(len(hits) for _, hits in held.values())
            if size > self.layouts.get(key, {}).get("room", 4):
                blame(*[owner.get(seed) for seed, _ in held.values()])
        for read in self.reads:
            for q in read.lookups():
                seed = read.seed(q)
                bank, bucket, check = model.seed_slot(seed)
                held = slots.get((bank, bucket), {}).get(check)
                if held is None:
                    continue
                if held[0] != seed or q not in read.hits:
                    blame(owner.get(held[0]), read)
                    break
        self.slots = slots
        return bad

    def index_words(self):
        """Bucket words for all 1,024 buckets and the position rows they use."""
        buckets = {}
        rows = {}
        next_row = [0] * 4
        keys = sorted(set(self.slots) | set(self.layouts))
        for bank, bucket in keys:
            entries = []
            for check, (seed, hits) in sorted(self.slots.get((bank, bucket), {}).items()):
                entries += [model.position_word(strand, pos, check) for strand, pos in hits]
            layout = self.layouts.get((bank, bucket), {})
            if not entries and not layout:
                continue
            first = layout.get("first", 0)
            count = layout.get("count", len(entries))
            row = next_row[bank]
            next_row[bank] += 2 if layout.get("wrap") else 1
            lanes = [0] * 4
            for lane, word in layout.get("decoys", {}).items():
                lanes[lane] = word
            for lane, word in enumerate(entries, first):
                lanes[lane] = word
            rows[(bank, row)] = lanes
            if layout.get("wrap"):
                rows[(bank, row + 1)] = layout["wrap"]
            buckets[(bank, bucket)] = model.bucket_word(row * 4 + first, count)
        for bank in range(4):
            if next_row[bank] > 256:
                raise RuntimeError(f"{self.name}: bank {bank} needs {next_row[bank]} rows")
            for bucket in range(256):
                buckets.setdefault((bank, bucket), 0)
        if self.bucket_junk:
            for key in buckets:
                buckets[key] |= self.rng.randrange(1 << 19) << 13
        return buckets, rows

    # events

    def build(self):
        self.build_index()
        buckets, rows = self.index_words()
        events = []
        for (bank, bucket), word in sorted(buckets.items()):
            events += model.config_events(model.OP_BUCKET, bank << 8 | bucket, [word], self.inst_id)
        for (bank, row), lanes in sorted(rows.items()):
            events += model.config_events(model.OP_POSITION, bank << 8 | row, lanes, self.inst_id)
        for address, value in self.setup_registers:
            events += model.config_events(model.OP_REGISTER, address, [value], self.inst_id)
        self.setup_cycles = len(events)

        open_read = None
        for kind, payload in self.actions:
            if kind == "events":
                events += payload
            elif kind == "mark":
                self.marks[payload] = len(events)
            else:
                read = payload
                if open_read is not None:
                    open_read.close_cycle = len(events)
                    open_read = None
                read.start_cycle = len(events)
                for q, code in enumerate(read.codes):
                    events += read.inserts.get(q, [])
                    last = q == read.length - 1
                    level = read.levels[q] if q in read.levels else self.level(code)
                    events.append(Event(valid=1, start=int(q == 0), end=int(last and read.end),
                                        tag=read.tag, level=level))
                if read.end:
                    read.close_cycle = len(events) - 1
                else:
                    open_read = read
        self.events = events

        west = []
        for (kind, anchor, delay), record in self.west:
            if kind == "close":
                west.append((anchor.close_cycle + delay, record))
            else:
                west.append((self.marks[anchor] + delay, record))
        self.west_records = west

    def run(self, slice_class=model.Slice, window=None):
        return model.simulate(self.events, self.west_records, self.inst_id, self.credit_delay,
                              window or self.window, slice_class)

    def finish(self, result):
        folder = os.path.join(CASES, self.name)
        os.makedirs(folder, exist_ok=True)
        model.write_case(folder, self.inst_id, self.credit_delay, self.events, self.west_records, result,
                         self.limits)
        mapped = result.stats["mapped_reads"]
        print(f"{self.name:9s} reads {len(self.reads):4d} mapped {mapped:4d} records {len(result.records):4d} "
              f"drops {result.stats['dropped_seeds']:3d} anchors {result.stats['anchors_chained']:6d} "
              f"cycles {result.cycles:6d} (setup {self.setup_cycles})")


# checks on what a case exercises

def require(condition, message):
    if not condition:
        raise AssertionError(message)


def check_common(case, result):
    require(result.stats["table_full"] == 0, f"{case.name}: merge table filled")
    require(result.stats["flush_not_drained"] == 0, f"{case.name}: flush before drain")
    require(result.stats["west_ignored"] == 0, f"{case.name}: west record offered to the row head")
    require(result.records, f"{case.name}: no records")
    closes = {read.tag: read.close_cycle for read in case.reads if read.close_cycle is not None}
    for earliest, record in case.west_records:
        if record.tag in closes:
            require(earliest >= closes[record.tag] + 12, f"{case.name}: west record {record.tag:05x} too early")


def differs(case, result, **options):
    other = case.run(**options)
    return other.records != result.records


class WideQueue(model.Slice):
    def pipeline_cycle(self, cycle):
        saved = model.QUEUE_HIT_LIMIT, model.QUEUE_DEPTH
        model.QUEUE_HIT_LIMIT, model.QUEUE_DEPTH = 10 ** 6, 10 ** 6
        try:
            super().pipeline_cycle(cycle)
        finally:
            model.QUEUE_HIT_LIMIT, model.QUEUE_DEPTH = saved


class LiveParams(model.Slice):
    def chain(self, cycle, item):
        if item.kind == model.KIND_START:
            item.params = model.ChainParams(self.weight, self.coef, self.max_dist, self.band)
        super().chain(cycle, item)


class LiveEnable(model.Slice):
    def level_event(self, cycle, event):
        if self.read_open and not event.start:
            self.read_enabled = bool(self.control & model.CONTROL_ENABLE)
        super().level_event(cycle, event)


class SeedParams(model.Slice):
    """Chain parameters copied at the read's first seed instead of its start event."""

    def level_event(self, cycle, event):
        if self.read_open and not event.start and self.read_index == 4:
            self.read_params = model.ChainParams(self.weight, self.coef, self.max_dist, self.band)
        super().level_event(cycle, event)


class NoSeedLimit(model.Slice):
    def seeds_at(self, index):
        return True


class StrictQuantizer(model.Slice):
    def code(self, level):
        return sum(1 for threshold in self.thresholds if threshold < level)


class AnyLanes(model.Slice):
    def bucket_lanes(self, word):
        first = word & 0x3FF
        count = max((word >> 10) & 7, 1)
        return [((first + lane) >> 2, (first + lane) & 3) for lane in range(-(first & 3), count + 2)]


class AnyTarget(model.Slice):
    def accepts(self, target, broadcast):
        return True


class UnsortedRows(model.Slice):
    """Sorter keyed by query index only, as if diagonals were not grouped."""

    def pipeline_cycle(self, cycle):
        original = model.Item.key
        model.Item.key = lambda item: (item.seq, item.kind, item.strand, 0, item.qidx)
        try:
            super().pipeline_cycle(cycle)
        finally:
            model.Item.key = original


class Tracing(model.Slice):
    """Keeps each anchor's counting candidates by window distance, and its score, by read tag."""

    trace = {}

    def __init__(self, *args):
        super().__init__(*args)
        self.tags = {}

    def level_event(self, cycle, event):
        super().level_event(cycle, event)
        if self.read_seq is not None:
            self.tags[self.read_seq] = self.read_tag

    def chain(self, cycle, item):
        if item.kind != model.KIND_ANCHOR:
            super().chain(cycle, item)
            return
        newest = (item.strand, item.pos, item.qidx)
        sums = {}
        for distance, (older, score) in enumerate(self.chainer.window, 1):
            term = model.pair_term(older, newest, self.chainer.params)
            if term is not None:
                sums[distance] = score + term
        super().chain(cycle, item)
        self.trace.setdefault(self.tags[item.seq], []).append((newest, sums, self.chainer.window[0][1]))


class MergeTrace(model.Slice):
    """Ring index, reservation, fill and merge of every table entry, in reservation order."""

    entries = []

    def __init__(self, *args):
        super().__init__(*args)
        self.reserved = 0
        self.cycle = 0
        self.by_entry = {}

    def merge_cycle(self, cycle, west):
        self.cycle = cycle
        reserving = list(self.reservations.get(cycle, []))
        filling = list(self.fills.get(cycle, []))
        super().merge_cycle(cycle, west)
        for reservation, result in filling:
            if reservation.entry in self.by_entry:
                self.by_entry[reservation.entry].update(filled=cycle, result=result)
        for reservation in reserving:
            if reservation.granted:
                info = {"tag": reservation.tag, "index": self.reserved % model.MERGE_ENTRIES,
                        "reserved": cycle, "occupancy": len(self.table)}
                self.reserved += 1
                self.by_entry[reservation.entry] = info
                self.entries.append(info)

    def merge(self, west_record, match):
        self.by_entry[match].update(merged=self.cycle, west=west_record)
        return super().merge(west_record, match)


def merge_traced(case):
    MergeTrace.entries = []
    result = case.run(slice_class=MergeTrace)
    return result, MergeTrace.entries


class OldestEntry(model.Slice):
    def table_entry(self, tag):
        return next((entry for entry in self.table if entry.tag == tag), None)


def traced(case):
    Tracing.trace = {}
    result = case.run(slice_class=Tracing)
    return result, Tracing.trace


class StaleScores(model.Slice):
    """Older window scores read as if two anchors were always still in the score stages."""

    entries = None
    aheads = (0, 1)

    def __init__(self, *args):
        super().__init__(*args)
        self.anchor_cycles = []

    def chain(self, cycle, item):
        if item.kind != model.KIND_ANCHOR:
            super().chain(cycle, item)
            return
        ahead = sum(1 for earlier in self.anchor_cycles[-2:] if earlier >= cycle - 2)
        self.anchor_cycles.append(cycle)
        window = self.chainer.window
        saved = list(window)
        if ahead in self.aheads:
            scores = [score for _, score in saved]
            stale = [k >= 2 and (self.entries is None or k in self.entries) for k in range(len(saved))]
            window.clear()
            window.extend((anchor, scores[k - 2 + ahead] if stale[k] else score)
                          for k, (anchor, score) in enumerate(saved))
        super().chain(cycle, item)
        newest = window[0]
        window.clear()
        window.append(newest)
        window.extend(saved[:self.chainer.window_depth - 1])


class CostAt(model.Slice):
    """One unit more gap cost for the pairs at one window distance whose gap lies in a range."""

    distance = 1
    gaps = range(0)

    def chain(self, cycle, item):
        if item.kind != model.KIND_ANCHOR:
            super().chain(cycle, item)
            return
        original = model.pair_term
        order = {id(older): distance for distance, (older, _) in enumerate(self.chainer.window, 1)}
        target, gaps = self.distance, self.gaps

        def skewed(older, anchor, params):
            term = original(older, anchor, params)
            gap = abs((anchor[2] - older[2]) - (anchor[1] - older[1]))
            if term is not None and order.get(id(older)) == target and gap in gaps:
                term -= 1
            return term

        model.pair_term = skewed
        try:
            super().chain(cycle, item)
        finally:
            model.pair_term = original


class LevelPairs(model.Slice):
    """Pairs count at dy = 0 as well, as if the reference had to be ahead by 0 or more."""

    def chain(self, cycle, item):
        original = model.pair_term

        def level(older, newer, params):
            dx = newer[2] - older[2]
            if newer[1] == older[1] and newer[0] == older[0] and 0 < dx <= params.band:
                return min(8 * dx, 0, params.weight) - model.gap_cost(dx, params.coef)
            return original(older, newer, params)

        model.pair_term = level
        try:
            super().chain(cycle, item)
        finally:
            model.pair_term = original


def stale_at(entry, ahead):
    return type("StaleEntry", (StaleScores,), {"entries": (entry,), "aheads": (ahead,)})


def cost_at(distance, gaps):
    return type("CostAtDistance", (CostAt,), {"distance": distance, "gaps": gaps})


# reads whose anchors reach the chainer in arrival order

SCRIPT_HEAD = 9
JUNK_LANES = 4


class Scripts:
    """Seeds of scripted reads, kept clear of each other.

    Every scripted read starts with the same codes, whose seeds at query indices 5 to 8 give
    sixteen strand-1 hits. They keep the sorter full until the end marker, so each later
    strand-0 anchor leaves it in the cycle after it arrives, and the anchors that lie between
    two others in query order lie between them in the window too. The anchor at index 9 is
    the head, and reads that share a head share its seed.
    """

    def __init__(self, case, junk_pos):
        self.case = case
        self.rng = case.rng
        self.seeds = {}
        self.taken = {}
        self.lanes = collections.Counter()
        self.heads = {}
        self.junk = {q: [(1, junk_pos)] * JUNK_LANES for q in range(5, SCRIPT_HEAD)}
        while True:
            self.prefix = [self.rng.randrange(16) for _ in range(SCRIPT_HEAD)]
            wanted = self.collect(self.prefix, self.junk)
            if wanted and len(wanted) == SCRIPT_HEAD - 5 and self.claim(wanted):
                break

    @staticmethod
    def collect(codes, hits, first=5):
        wanted = {}
        for q in range(first, len(codes)):
            seed = model.seed_of(codes[q - 5:q + 1])
            entry = tuple(hits.get(q, ()))
            if wanted.setdefault(seed, entry) != entry:
                return None
        return wanted

    def fits(self, wanted):
        lanes = collections.Counter()
        slots = {}
        for seed, hits in wanted.items():
            if seed in self.seeds:
                if self.seeds[seed] != hits:
                    return False
                continue
            slot = model.seed_slot(seed)
            if self.taken.get(slot, slots.get(slot, seed)) != seed:
                return False
            slots[slot] = seed
            lanes[slot[:2]] += len(hits)
        return all(self.lanes[key] + count <= 4 for key, count in lanes.items())

    def claim(self, wanted):
        if wanted is None or not self.fits(wanted):
            return False
        for seed, hits in wanted.items():
            if seed not in self.seeds:
                self.seeds[seed] = hits
                slot = model.seed_slot(seed)
                self.taken[slot] = seed
                self.lanes[slot[:2]] += len(hits)
        return True

    def head(self, anchor):
        if anchor not in self.heads:
            for code in self.rng.sample(range(16), 16):
                codes = self.prefix + [code]
                if self.claim(self.collect(codes, {SCRIPT_HEAD: [anchor]}, first=SCRIPT_HEAD)):
                    self.heads[anchor] = codes
                    break
            else:
                raise RuntimeError(f"{self.case.name}: no free head seed")
        return self.heads[anchor]

    def family(self, anchor, length, shared, tails):
        """Codes for reads that differ only in the hits of their last two events."""
        head = self.head(anchor)
        hits = {SCRIPT_HEAD: [anchor], **shared}
        combos = [(a, b) for a in range(16) for b in range(16)]
        for _ in range(200):
            codes = self.grow(head, length - 2, hits, {}, range(5, length))
            if codes is None:
                continue
            members = []
            for tail in tails:
                for pair in self.rng.sample(combos, len(combos)):
                    full = codes + list(pair)
                    if self.claim(self.collect(full, tail, first=length - 2)):
                        members.append((full, {**self.junk, **hits, **tail}))
                        break
                else:
                    raise RuntimeError(f"{self.case.name}: no free tail seed")
            return members
        raise RuntimeError(f"{self.case.name}: no free family codes")

    def settle(self):
        """Codes for every other read of the case, chosen event by event around the claimed seeds."""
        for read in self.case.reads:
            if not read.rollable():
                continue
            for _ in range(100):
                codes = self.place(read)
                if codes is not None:
                    break
            else:
                raise RuntimeError(f"{self.case.name}: read {read.tag:05x} finds no free seeds")
            read.fixed = dict(enumerate(codes))
            read.codes = codes

    def place(self, read):
        return self.grow([], read.length, read.hits, read.fixed, read.lookups())

    def grow(self, codes, length, hits_by_index, fixed, lookups):
        codes = list(codes)
        wanted = {}
        slots = {}
        lanes = collections.Counter()
        for q in range(len(codes), length):
            options = [fixed[q]] if q in fixed else self.rng.sample(range(16), 16)
            for code in options:
                if q < 5 or q not in lookups:
                    break
                seed = model.seed_of(codes[q - 5:] + [code])
                hits = tuple(hits_by_index.get(q, ()))
                if seed in wanted or seed in self.seeds:
                    if wanted.get(seed, self.seeds.get(seed)) == hits:
                        break
                    continue
                slot = model.seed_slot(seed)
                if slot in self.taken or slot in slots:
                    continue
                if self.lanes[slot[:2]] + lanes[slot[:2]] + len(hits) > 4:
                    continue
                wanted[seed] = hits
                slots[slot] = seed
                lanes[slot[:2]] += len(hits)
                break
            else:
                return None
            codes.append(code)
        self.claim(wanted)
        return codes

    def add(self, anchor, length, shared, tails):
        reads = []
        for codes, hits in self.family(anchor, length, shared, tails):
            reads.append(self.case.read(length, hits, fixed=dict(enumerate(codes))))
            self.case.idle(SCRIPT_GAP)
        return reads


SCRIPT_GAP = 12


# gap sweep through every window distance

SWEEP_LENGTH = 29
SWEEP_ORIGIN = 0x5A5A5A0
SWEEP_WEIGHT = 128


def sweep_gaps(distance, limit):
    gaps = []
    for lead in range(12):
        gaps.append(1 << lead | (0x9E3779B9 * distance >> 7) & ((1 << lead) - 1))
    for coarse in range(16):
        lead = 12 + (coarse + distance) % 4
        fine = (37 * distance + 11 * coarse) & 0xFF
        gaps.append(1 << lead | coarse << (lead - 4) | fine << (lead - 12))
    for coarse, step in ((3, 14), (6, 166), (10, 238)):
        lead = 12 + distance % 4
        for fine in (step - 1, step):
            gaps.append(1 << lead | coarse << (lead - 4) | fine << (lead - 12))
    return [min(gap, limit) for gap in gaps]


def distance_reads(scripts, origin, distance, targets, length=SWEEP_LENGTH, pause=0, lead_in=None):
    """Reads whose last anchor sits at one window distance from the head, or from a second
    anchor just after it, with pause events without hits before the last anchor."""
    last = length - 1
    span = last - SCRIPT_HEAD
    high = origin + 0x20000
    shared = {} if lead_in is None else {SCRIPT_HEAD + 1: [lead_in]}
    shared.update({q: [(0, high)] for q in range(last - pause - (distance - 1), min(last - 1, last - pause))})
    tails = []
    for target in targets:
        tail = {last: [(0, origin + span + target)]}
        if distance >= 2 and pause == 0:
            tail[last - 1] = [(0, high)]
        tails.append(tail)
    return scripts.add((0, origin), length, shared, tails)


def add_gap_sweep(case, scripts, window):
    case.params(weight=SWEEP_WEIGHT, coef=0, max_dist=0xFFFF, band=0xFFFF)
    span = SWEEP_LENGTH - 1 - SCRIPT_HEAD
    plan = []
    for distance in range(1, window + 1):
        gaps = sweep_gaps(distance, 0xFFFF - span)
        for read, gap in zip(distance_reads(scripts, SWEEP_ORIGIN, distance, gaps), gaps):
            plan.append((read, distance, gap))
    return plan


PAUSE_ORIGIN = 0x4E3C1A0
PAUSE_LENGTH = 45


def add_pause_sweep(case, scripts, window):
    """The best older predecessor at every distance, reached with 0, 1 or 2 idle chainer cycles
    before the anchor, so each entry's score is taken from every place in the score store.
    Its own predecessor lifts it above the fillers around it. The reads are long enough for
    the queue to drain the strand-1 hits before the pause, which it would otherwise absorb."""
    case.params(weight=SWEEP_WEIGHT, coef=0, max_dist=0xFFFF, band=0xFFFF)
    plan = []
    for distance in range(1, window + 1):
        for pause in (0, 1, 2):
            gaps = [0, 3 + distance]
            reads = distance_reads(scripts, PAUSE_ORIGIN, distance, gaps, PAUSE_LENGTH, pause,
                                   lead_in=(0, PAUSE_ORIGIN + 1))
            plan += [(read, distance, pause, gap) for read, gap in zip(reads, gaps)]
    return plan


def check_pause_sweep(case, result, trace, plan):
    for read, distance, pause, gap in plan:
        newest, sums, score, top = last_anchor(trace, read)
        cost = model.gap_cost(gap, 0)
        expected = {distance: 2 * SWEEP_WEIGHT + 8 - cost}
        if distance < case.window:
            expected[distance + 1] = 2 * SWEEP_WEIGHT - cost
        require(sums == expected and score == top == expected[distance],
                f"{case.name}: pause read at distance {distance}")
        require(result.local[read.tag].score == expected[distance], f"{case.name}: pause record")


def add_reach_sweep(case, scripts, window, max_dist=19):
    """Pairs at dy = max_dist and one beyond, from heads whose position bits are 0101... and 1010..."""
    case.params(weight=SWEEP_WEIGHT, coef=0, max_dist=max_dist, band=8)
    span = SWEEP_LENGTH - 1 - SCRIPT_HEAD
    plan = []
    for origin in (0x5555555, 0x2AAAAAA):
        for distance in range(1, window + 1):
            gaps = [max_dist - span, max_dist + 1 - span]
            for read, gap in zip(distance_reads(scripts, origin, distance, gaps), gaps):
                plan.append((read, distance, span + gap <= max_dist))
    return plan


def last_anchor(trace, read):
    anchors = [entry for entry in trace[read.tag] if entry[0][0] == 0]
    top = max(score for _, _, score in trace[read.tag])
    newest, sums, score = max(anchors, key=lambda entry: entry[0][2])
    return newest, sums, score, top


def check_gap_sweep(case, result, trace, plan):
    leads = collections.defaultdict(set)
    coarse = collections.defaultdict(set)
    for read, distance, gap in plan:
        newest, sums, score, top = last_anchor(trace, read)
        expected = 2 * SWEEP_WEIGHT - model.gap_cost(gap, 0)
        require(sums == {distance: expected} and score == expected == top,
                f"{case.name}: gap {gap} at distance {distance} does not decide its read")
        require(result.local[read.tag].score == expected, f"{case.name}: gap sweep record")
        leads[distance].add(gap.bit_length() - 1)
        if gap >= 16:
            coarse[distance].add((gap << 15 >> (gap.bit_length() - 1)) >> 11 & 15)
    for distance in leads:
        require(leads[distance] == set(range(16)) and coarse[distance] == set(range(16)),
                f"{case.name}: gaps at distance {distance} miss a leading one or coarse code")


def check_reach_sweep(case, result, trace, plan):
    for read, distance, counts in plan:
        newest, sums, score, top = last_anchor(trace, read)
        expected = 2 * SWEEP_WEIGHT if counts else SWEEP_WEIGHT
        require(sums == ({distance: expected} if counts else {}) and score == top == expected,
                f"{case.name}: reach read at distance {distance}")
        require(result.local[read.tag].score == expected, f"{case.name}: reach record")


# best and second-best older predecessor in chosen window slots

SLOT_ORIGIN = 0x6C3A5D0
SLOT_COEF = 0x800


def slot_pairs(window):
    slots = window - 1
    pairs = {(j, j + 1) for j in range(slots - 1)}
    pairs |= {(j, j + 8) for j in range(slots - 8)}
    pairs |= {(0, k) for k in range(1, slots)}
    return sorted(pairs)


def add_slot_reads(case, scripts, window):
    """Reads whose last anchor finds its best older predecessor in slot j and the runner-up in slot k.

    Slot 0 is the weight, and slot s above it is the window entry at distance s + 2.
    """
    case.params(weight=SWEEP_WEIGHT, coef=SLOT_COEF, max_dist=0xFFFF, band=0xFFFF)
    high = SLOT_ORIGIN + 0x20000
    plan = []
    for best, second in slot_pairs(window):
        far = second + 2
        last = SCRIPT_HEAD + 33
        shared = {}
        if best:
            near = best + 2
            middle = SCRIPT_HEAD + 16
            shared[middle] = [(0, SLOT_ORIGIN + 17)]
            shared.update({q: [(0, high)] for q in range(middle - (far - near - 1), middle)})
            shared.update({q: [(0, high)] for q in range(last - (near - 1), last - 1)})
            target = SLOT_ORIGIN + 34
        else:
            shared.update({q: [(0, high)] for q in range(last - (far - 1), last - 1)})
            target = SLOT_ORIGIN + 35
        tail = {last - 1: [(0, high)], last: [(0, target)]}
        read, = scripts.add((0, SLOT_ORIGIN), last + 1, shared, [tail])
        plan.append((read, best, second))
    return plan


def check_slot_reads(case, result, trace, plan):
    for read, best, second in plan:
        newest, sums, score, top = last_anchor(trace, read)
        require(min(sums) >= 3, f"{case.name}: slot read has a first or second predecessor")
        candidates = {0: SWEEP_WEIGHT, **{distance - 2: value for distance, value in sums.items()}}
        ranked = sorted(candidates, key=lambda slot: (-candidates[slot], slot))
        require(ranked[:2] == [best, second], f"{case.name}: slots {best} and {second} not the top two")
        values = [candidates[slot] for slot in ranked] + [-1]
        require(values[0] > values[1] > values[2], f"{case.name}: slots {best} and {second} tie")
        require(model.saturate(values[0]) | model.saturate(values[1]) != model.saturate(values[0]),
                f"{case.name}: slots {best} and {second} would hide a double pick")
        require(score == top == result.local[read.tag].score == model.saturate(values[0]),
                f"{case.name}: slot read record")


# workload

def make_workload(window):
    case = Case("workload", inst_id=0x07, credit_delay=0, seed=11, window=window)
    case.setup(weight=48, coef=32, max_dist=400, band=48)
    rng = case.rng

    # reference of codes whose seeds all have their own slot
    slots = set()
    per_bucket = collections.Counter()
    seen = set()
    reference = [rng.randrange(16) for _ in range(5)]
    while len(reference) < 1400:
        for _ in range(64):
            code = rng.randrange(16)
            seed = model.seed_of(reference[-5:] + [code])
            bank, bucket, check = model.seed_slot(seed)
            if seed not in seen and (bank, bucket, check) not in slots and per_bucket[(bank, bucket)] < 3:
                break
        else:
            raise RuntimeError("workload reference stuck")
        seen.add(seed)
        slots.add((bank, bucket, check))
        per_bucket[(bank, bucket)] += 1
        reference.append(code)
    positions = {}
    for offset in range(5, len(reference)):
        positions[model.seed_of(reference[offset - 5:offset + 1])] = 20000 + offset

    # reads from the reference, some with one repeated or one skipped event
    reads = []
    while len(reads) < 150:
        length = rng.randint(30, 80)
        start = rng.randrange(0, len(reference) - length - 2)
        codes = reference[start:start + length + 1]
        edit = rng.choice(["none", "none", "stay", "skip"])
        where = rng.randrange(8, length - 8)
        shift = 0
        if edit == "stay":
            codes = codes[:where] + [codes[where - 1]] + codes[where:]
            shift = -1
        elif edit == "skip":
            codes = codes[:where] + codes[where + 1:]
            shift = 1
        codes = codes[:length]
        hits = {}
        fresh = {}
        fresh_buckets = collections.Counter()
        for q in range(5, length):
            seed = model.seed_of(codes[q - 5:q + 1])
            if seed in positions:
                hits[q] = [(0, positions[seed])]
                continue
            if seed in fresh:
                break
            bank, bucket, check = model.seed_slot(seed)
            if (bank, bucket, check) in slots or per_bucket[(bank, bucket)] + fresh_buckets[(bank, bucket)] >= 4:
                break
            fresh[seed] = (bank, bucket, check, 20000 + start + q + shift * (q >= where))
            fresh_buckets[(bank, bucket)] += 1
            hits[q] = [(0, fresh[seed][3])]
        else:
            for seed, (bank, bucket, check, pos) in fresh.items():
                slots.add((bank, bucket, check))
                per_bucket[(bank, bucket)] += 1
                positions[seed] = pos
            reads.append((codes, hits))

    for codes, hits in reads:
        case.read(len(codes), hits=hits, fixed=dict(enumerate(codes)))
    case.build()
    result = case.run()
    check_common(case, result)
    require(result.stats["seed_hits_1"] == result.stats["seeds"], "workload: a seed without exactly one hit")
    require(result.stats["dropped_seeds"] == 0, "workload: drops")
    require(len(result.records) == len(reads), "workload: a read without a record")
    traffic = case.events[case.setup_cycles:]
    require(all(event.valid for event in traffic), "workload: a gap in the traffic")
    require(result.stats["sorter_full_emits"] > 0, "workload: the sorter never filled")
    require(result.stats["negative_pair_chosen"] + result.stats["best_gap_1"] > 0, "workload: no gapped chain")
    scores = {record.score for _, record in result.records}
    require(len(scores) > 20, "workload: scores do not vary")
    case.finish(result)
    return case, result


# chaining

def make_chain(window):
    case = Case("chain", inst_id=0x12, seed=12, window=window)
    case.setup(weight=64, coef=64, max_dist=0xFFFF, band=0xFFFF)
    base = [0x10000 * (n + 1) + 16 for n in range(20)]
    expected = []

    # g = 0, 1, 2 at coef 0.25
    expected.append(case.read(16, {5: [(0, base[0] + 5)], 9: [(0, base[0] + 9)], 13: [(0, base[0] + 13)]}))
    expected.append(case.read(16, {5: [(0, base[1])], 9: [(0, base[1] + 5)], 13: [(0, base[1] + 10)]}))
    expected.append(case.read(12, {5: [(0, base[2])], 9: [(0, base[2] + 6)]}))

    # both gap signs in one diagonal group, and a pair split across groups
    case.read(20, {5: [(0, base[3] + 20)], 15: [(0, base[3] + 25)]})
    case.read(20, {5: [(0, base[4] + 20)], 9: [(0, base[4] + 30)]})
    group = base[5] - 16 + 256
    case.read(14, {5: [(0, group + 5 + 1)], 10: [(0, group + 5 + 1 + 3)]})

    # strands: a true reverse-strand read, and strands that must not pair
    case.read(16, {5: [(1, base[6] + 5)], 9: [(1, base[6] + 9)], 13: [(1, base[6] + 13)]})
    case.read(12, {5: [(0, base[7])], 9: [(1, base[7] + 4)]})

    # large gap without the linear term
    case.params(weight=64, coef=0, max_dist=0xFFFF, band=0xFFFF)
    case.read(30, {5: [(0, base[8])], 25: [(0, base[8] + 320)]})

    # gap cost above min(dx, dy, w): w 15.0, coef 0.25
    case.params(weight=120, coef=64, max_dist=0xFFFF, band=0xFFFF)
    review = case.read(60, {5: [(0, base[9] + 5)], 20: [(0, base[9] + 20)], 30: [(0, base[9] + 30)],
                            40: [(0, base[9] + 100)], 55: [(0, base[9] + 115)]})

    # saturation at 0xFFFF with a large weight, then at zero with a steep gap cost
    case.params(weight=0xF000, coef=0, max_dist=0xFFFF, band=0xFFFF)
    saturating = case.read(600, {5 + 64 * k: [(0, base[10] + 5 + 64 * k)] for k in range(9)})
    case.params(weight=8, coef=0xFFF, max_dist=0xFFFF, band=0xFFFF)
    floor = case.read(12, {5: [(0, base[11])], 6: [(0, base[11] + 21)]})
    case.idle(SCRIPT_GAP)

    # every leading one, coarse code and fine step of log2(g), and both sides of
    # max_dist, at every window distance and with positions above 2^20
    scripts = Scripts(case, junk_pos=0x1F00000)
    gap_plan = add_gap_sweep(case, scripts, window)
    reach_plan = add_reach_sweep(case, scripts, window)
    scripts.settle()

    # two anchors at one reference position, two query events apart (dy = 0, g = 2):
    # the pair must not count. A chain on the diagonal two above climbs to the first
    # (score 236); the third anchor lies within the band of the second alone, so it
    # would take that chain only through the pair at dy = 0 (score 276, not 108).
    case.params(weight=64, coef=0, max_dist=0xFFFF, band=2)
    level = base[12]
    level_read = case.read(44, {5: [(0, level + 7)], 13: [(0, level + 15)], 21: [(0, level + 23)],
                                29: [(0, level + 29)], 31: [(0, level + 29)], 39: [(0, level + 35)]})

    case.build()
    result, trace = traced(case)
    check_common(case, result)
    check_gap_sweep(case, result, trace, gap_plan)
    check_reach_sweep(case, result, trace, reach_plan)
    for distance, gaps in ((5, range(256, 512)), (8, range(0x3800, 0x5000)), (window, range(1 << 15, 1 << 16))):
        require(differs(case, result, slice_class=cost_at(distance, gaps)),
                f"chain: a cost change at distance {distance} not observable")
    local = result.local
    require(local[review.tag].score == 377, f"chain: review read scored {local[review.tag].score}")
    require(local[saturating.tag].score == 0xFFFF, "chain: no saturation at 0xFFFF")
    require(local[floor.tag].score == 8, "chain: floor read")
    require((local[level_read.tag].score, local[level_read.tag].pos) == (236, level + 29),
            f"chain: equal-position read gave {local[level_read.tag]}")
    leveled = case.run(slice_class=LevelPairs)
    require((leveled.local[level_read.tag].score, leveled.local[level_read.tag].pos) == (276, level + 35),
            f"chain: a pair at dy = 0 gives {leveled.local[level_read.tag]} on the equal-position read")
    require(leveled.records != result.records, "chain: a pair at dy = 0 not observable")
    for name in ("best_gap_0", "best_gap_1", "best_gap_2", "best_gap_3", "negative_pair_chosen",
                 "sat_high_chosen", "sat_low", "chain_dx_above_dy", "chain_dx_below_dy", "chain_reverse"):
        require(result.stats[name] > 0, f"chain: {name} never happened")
    require(differs(case, result, slice_class=UnsortedRows), "chain: diagonal groups not exercised")
    case.finish(result)
    return case, result


# window

def make_window(window):
    case = Case("window", inst_id=0x13, seed=13, window=window)
    case.setup(weight=64, coef=0, max_dist=0xFFFF, band=8)
    distance_reads = {}
    for n, distance in enumerate([1, 2, 3, window, window + 1]):
        origin = 0x20000 * (n + 1) + 10
        hits = {q: [(0, origin + q)] for q in (5, 13, 21)}
        fillers = distance - 1
        final = 22 + fillers
        for q in range(22, 22 + fillers):
            hits[q] = [(0, origin + final + 20)]
        hits[final] = [(0, origin + final)]
        distance_reads[distance] = case.read(final + 3, hits)

    # back-to-back reads whose anchors would pair across the boundary
    first = case.read(8, {5: [(0, 4999)], 6: [(0, 5000)]})
    second = case.read(12, {9: [(0, 5004)]})

    # sixteen reads later the read order repeats
    wrap_first = case.read(10, {5: [(0, 0x90000)], 7: [(0, 0x90002)]})
    for _ in range(15):
        case.read(6)
    wrap_last = case.read(12, {9: [(0, 0x90004)]})

    # A long read whose chain anchors come 3 to 6 events apart, each followed by two
    # fillers and then by events without hits or idle cycles, so the chainer sees
    # gaps and the best predecessor is older than the second.
    diagonal = 0x3300000 + 10
    periods = [5, 4, 3, 6, 5, 4, 5, 3, 4, 6, 5, 5, 4, 3, 6, 4, 5, 6, 3, 5]
    filler = diagonal + sum(periods) + 40
    hits = {}
    pauses = {}
    q = 5
    for n, period in enumerate(periods):
        hits[q] = [(0, diagonal + q)]
        hits[q + 1] = [(0, filler)]
        hits[q + 2] = [(0, filler)]
        if n % 3 == 1:
            pauses[q + 3] = [model.IDLE] * (1 + n % 2)
        q += period
    gapped = case.read(q + 1, hits, inserts=pauses)
    case.idle(SCRIPT_GAP)

    # every older slot as best, with the runner-up in a neighbouring slot, eight
    # slots away, or under the weight
    scripts = Scripts(case, junk_pos=0x1F00000)
    slot_plan = add_slot_reads(case, scripts, window)
    pause_plan = add_pause_sweep(case, scripts, window)
    scripts.settle()

    case.build()
    result, trace = traced(case)
    check_common(case, result)
    check_slot_reads(case, result, trace, slot_plan)
    check_pause_sweep(case, result, trace, pause_plan)
    require(differs(case, result, slice_class=StaleScores), "window: older score index not observable")
    for entry in range(2, window):
        for ahead in (0, 1):
            require(differs(case, result, slice_class=stale_at(entry, ahead)),
                    f"window: score of entry {entry} with {ahead} anchor(s) ahead not observable")
    require(any(event == model.IDLE for event in case.events[gapped.start_cycle:gapped.close_cycle]),
            "window: no idle cycle inside a read")
    local = result.local
    for distance in (1, 2, 3, window):
        require(result.stats[f"best_distance_{distance}"] > 0, f"window: distance {distance} unused")
        read = distance_reads[distance]
        require(local[read.tag].score == 192 + 8 * min(distance, 8), f"window: distance {distance} score")
    beyond = distance_reads[window + 1]
    require(local[beyond.tag].score == 192, "window: distance W+1 was used")
    require(differs(case, result, window=window + 1), "window: W+1 not observable")
    require(differs(case, result, window=window - 1), "window: W not observable")
    require(local[second.tag].score == 64 and local[wrap_last.tag].score == 64, "window: boundary pairs")
    require(local[first.tag].score == 72 and local[wrap_first.tag].score == 80, "window: boundary reads")
    case.finish(result)
    return case, result


# reads

def make_reads(window):
    case = Case("reads", inst_id=0x14, seed=14, window=window)
    case.setup(weight=64, coef=0, max_dist=0xFFFF, band=8)

    # level events before any read start
    case.events([Event(valid=1, tag=0x55555, level=case.level(code)) for code in (1, 2, 3, 4, 5, 6, 7)])

    # back-to-back reads of five and six events
    short = []
    for length in (5, 6, 5, 6, 6, 5, 5, 6):
        hits = {5: [(0, 0x30000 + 64 * len(short))]} if length == 6 else {}
        short.append(case.read(length, hits))

    # reads without anchors, and a read of one event
    empty = [case.read(length) for length in (6, 9, 30)]
    case.read(1)

    # a read left open is closed by the next start
    opened = case.read(12, {5: [(0, 0x40005)], 7: [(0, 0x40007)]}, end=False)
    closer = case.read(10, {6: [(0, 0x41006)]})

    # events after an end would extend the read if they were taken
    ended = case.read(10, {5: [(0, 0x42005)], 9: [(0, 0x42009)]})
    outside = [case.rng.randrange(16) for _ in range(3)]
    case.events([Event(valid=1, tag=ended.tag, level=case.level(code)) for code in outside])
    case.read(8, {6: [(0, 0x43006)]})

    case.build()
    trap = model.seed_of(ended.codes[-5:] + outside[:1])
    case.traps.append((trap, 0, 0x4200A))
    case.build()
    require(trap == model.seed_of(ended.codes[-5:] + outside[:1]), "reads: trap moved")
    result = case.run()
    check_common(case, result)
    mapped_tags = [record.tag for _, record in result.records]
    for read in short:
        require((read.tag in mapped_tags) == (read.length == 6), "reads: five or six event read")
    for read in empty:
        require(result.local[read.tag].score == 0, "reads: anchorless read")
    require(result.local[opened.tag].score == 80 and result.local[closer.tag].score == 64, "reads: open read")
    require(result.local[ended.tag].score == 96, "reads: events after an end")
    require(result.stats["events_outside_reads"] == 10, "reads: events outside reads")
    case.finish(result)
    return case, result


# anchor queue and sorter

def make_queue(window):
    case = Case("queue", inst_id=0x15, seed=15, window=window)
    case.setup(weight=16, coef=0, max_dist=0xFFFF, band=4)
    diagonals = [0x50000, 0x50400, 0x50800, 0x50C00]

    # bursts of four hits a seed, ending on a full queue
    case.read(40, {q: [(0, diagonal + q) for diagonal in diagonals] for q in range(5, 40)})
    case.read(6, {5: [(0, 0x58000)]})
    case.idle(60)

    # two hits every other event: no drops, the sorter fills
    paced = case.read(60, {q: [(0, diagonal + q) for diagonal in diagonals[:2]] for q in range(5, 60, 2)})
    case.idle(40)
    for n in range(3):
        case.read(20, {q: [(1, 0x60000 + 0x1000 * n + q)] for q in range(5, 20, 2)})

    case.build()
    result = case.run()
    check_common(case, result)
    require(result.stats["dropped_seeds"] > 0, "queue: no drops")
    require(result.stats["markers_kept_on_drop"] > 0, "queue: no marker entered beside a drop")
    require(result.stats["queue_peak"] >= model.QUEUE_HIT_LIMIT - 1, "queue: never near full")
    require(result.stats["sorter_full_emits"] > 0 and result.stats["sorter_end_emits"] > 0,
            "queue: sorter did not fill and flush")
    require(result.stats["sorter_peak"] == model.SORTER_DEPTH, "queue: sorter never full")
    require(differs(case, result, slice_class=WideQueue), "queue: drops not observable")
    require(result.local[paced.tag].score > 16, "queue: paced read")
    case.finish(result)
    return case, result


# chain parameters and enable

def make_params(window):
    case = Case("params", inst_id=0x16, seed=16, window=window)
    case.setup(weight=64, coef=0, max_dist=0xFFFF, band=8)

    # a parameter write right behind a read whose anchors are still in flight
    before = case.read(30, {q: [(0, 0x70000 + q)] for q in range(5, 30, 3)})
    case.register(model.REG_WEIGHT, 200, broadcast=1, target=0x3F)
    case.register(model.REG_COEF, 0x800)
    after = case.read(30, {q: [(0, 0x71000 + q + (q > 15))] for q in range(5, 30, 3)})
    case.params(weight=64, coef=0, max_dist=0xFFFF, band=8)

    # disable in mid-read, then a read that starts disabled
    disabled_mid = case.read(20, {5: [(0, 0x72005)], 9: [(0, 0x72009)]},
                             inserts={12: model.config_events(model.OP_REGISTER, model.REG_CONTROL, [2], 0x16)})
    dark = case.read(20, {5: [(0, 0x73005)], 9: [(0, 0x73009)]})

    # enable in mid-read, then a mapped read
    enabled_mid = case.read(20, {5: [(0, 0x74005)], 9: [(0, 0x74009)]},
                            inserts={3: model.config_events(model.OP_REGISTER, model.REG_CONTROL, [3], 0x16)})
    lit = case.read(20, {5: [(0, 0x75005)], 9: [(0, 0x75009)]})

    # parameters written in mid-read apply from the next read
    mid = model.config_events(model.OP_REGISTER, model.REG_BAND, [0], 0x16)
    banded = case.read(20, {5: [(0, 0x76005)], 9: [(0, 0x7600A)]}, inserts={7: mid})
    tight = case.read(20, {5: [(0, 0x77005)], 9: [(0, 0x7700A)]})

    # the copy is taken at the start event, not at the first seed five events later
    early = model.config_events(model.OP_REGISTER, model.REG_WEIGHT, [160], 0x16)
    copied = case.read(20, {5: [(0, 0x78005)], 9: [(0, 0x78009)]}, inserts={3: early})
    heavier = case.read(20, {5: [(0, 0x79005)], 9: [(0, 0x79009)]})

    case.build()
    result = case.run()
    check_common(case, result)
    tags = [record.tag for _, record in result.records]
    local = result.local
    require(local[before.tag].score == 64 + 8 * 24, f"params: old weight read {local[before.tag].score}")
    require(local[after.tag].score != local[before.tag].score, "params: new weight read")
    require(disabled_mid.tag in tags and dark.tag not in tags, "params: disable in mid-read")
    require(enabled_mid.tag not in tags and lit.tag in tags, "params: enable in mid-read")
    require(local[banded.tag].score > local[tight.tag].score, "params: band copy")
    require(local[copied.tag].score == 96 and local[heavier.tag].score == 192, "params: copy before the first seed")
    require(differs(case, result, slice_class=SeedParams), "params: copy at the start event not observable")
    require(differs(case, result, slice_class=LiveParams), "params: parameter copy not observable")
    require(differs(case, result, slice_class=LiveEnable), "params: enable copy not observable")
    case.finish(result)
    return case, result


# merge at an ordinary instance

def make_merge(window):
    case = Case("merge", inst_id=0x17, seed=17, window=window)
    case.setup(weight=64, coef=0, max_dist=0xFFFF, band=8, head=0)
    diagonals = [0x80000, 0x80400, 0x80800, 0x80C00]

    # a west record that waits for the local result behind a full queue
    waiting = case.read(40, {**{q: [(0, 0x81000 + q)] for q in range(5, 20, 2)},
                             **{q: [(0, d + q) for d in diagonals] for q in range(22, 40)}})
    # local results ready long before their west records
    early = [case.read(20, {q: [(0, 0x82000 + 0x100 * n + q)] for q in range(5, 20, 2)}) for n in range(3)]
    # a read whose west record never comes
    lost = case.read(14, {5: [(0, 0x83005)], 7: [(0, 0x83007)]})
    freeing = case.read(14, {5: [(0, 0x84005)]})

    # a read this instance does not map, and a record of no read at all
    case.control(enable=0, head=0)
    unmapped = case.read(12, {5: [(0, 0x85005)]})
    case.control(enable=1, head=0)
    tail = [case.read(10, {q: [(0, 0x86000 + 0x100 * n + q)] for q in range(5, 10)}) for n in range(4)]
    case.idle(400)

    # Reads whose west records never come, each followed by a read with the same tag. The
    # entries of a pair are placed so that the OR of their ring indices names neither of
    # them, or the pair straddles the wrap from entry 31 to entry 0.
    def diagonal(base, count, strand=0):
        return {q: [(strand, base + q)] for q in range(5, 5 + 2 * count, 2)}

    fillers = []

    def filler(count):
        for _ in range(count):
            fillers.append(case.read(14, diagonal(0x3000000 + 0x1000 * len(fillers), 4)))

    # both results filled, and the stale one scores highest (entries 10 and 11)
    early_stale = case.read(22, diagonal(0x1230000, 8, strand=1))
    case.idle(40)
    early_own = case.read(16, diagonal(0x0450000, 5), tag=early_stale.tag)
    case.idle(80)

    # the newer read's record arrives before its result, while the stale entry is filled (12 and 13)
    late_stale = case.read(18, diagonal(0x2460000, 6))
    case.idle(40)
    late_own = case.read(40, {**diagonal(0x4710000, 8),
                              **{q: [(0, 0x4720000 + 0x400 * n + q) for n in range(4)] for q in range(22, 40)}},
                         tag=late_stale.tag)
    case.idle(120)

    # a later read reserved before the merge sits at the OR of the indices (17, 18, then 19)
    filler(3)
    span_stale = case.read(14, diagonal(0x5010000, 4))
    case.idle(30)
    span_own = case.read(14, diagonal(0x5020000, 4), tag=span_stale.tag)
    case.idle(12)
    spared = case.read(14, diagonal(0x5030000, 4))
    case.idle(100)

    # the next read takes the OR of the indices after the merge, the one after it before
    # that read's own merge (21, 22, then 23 and 24)
    filler(1)
    pointer_stale = case.read(14, diagonal(0x6010000, 4))
    case.idle(30)
    pointer_own = case.read(14, diagonal(0x6020000, 4), tag=pointer_stale.tag)
    case.idle(60)
    following = case.read(14, diagonal(0x6030000, 4))
    case.idle(12)
    guarded = case.read(14, diagonal(0x6040000, 4))
    case.idle(100)

    # across the wrap (31 and 0)
    filler(6)
    wrap_stale = case.read(22, diagonal(0x7120000, 8, strand=1))
    case.idle(40)
    wrap_own = case.read(16, diagonal(0x0840000, 5), tag=wrap_stale.tag)
    case.idle(100)

    case.build()
    local = case.run().local
    case.west_after(waiting, 12, local[waiting.tag].score - 8, 1, 0x1234)
    case.west_after(early[0], 300, local[early[0].tag].score + 8, 1, 0x2345)
    case.west_after(early[1], 301, local[early[1].tag].score, 1, 0x3456)
    case.west_after(early[2], 302, local[early[2].tag].score - 1, 0, 0x4567)
    case.west_after(freeing, 320, 0, 0, 0)
    case.west_after(unmapped, 321, 500, 1, 0x5678)
    case.west_after(unmapped, 322, 400, 0, 0x6789, tag=UNUSED_TAG)
    for n, read in enumerate(tail):
        case.west_after(read, 12 + n, local[read.tag].score + (8 if n % 2 else -8), n % 2, 0x7000 + n)

    def filler_records(reads):
        for read in reads:
            n = fillers.index(read)
            case.west_after(read, 12, local[read.tag].score + (8 if n % 2 else -8), n % 2, 0x7100 + n)

    case.west_after(early_own, 60, local[early_own.tag].score - 8, 0, 0x2626)
    case.west_after(late_own, 14, local[late_own.tag].score // 2, 0, 0x2727)
    filler_records(fillers[:3])
    case.west_after(spared, 16, 0x200, 1, 0x2828, tag=span_own.tag)
    case.west_after(spared, 40, local[spared.tag].score - 8, 1, 0x2929)
    filler_records(fillers[3:4])
    case.west_after(pointer_own, 40, 0x200, 1, 0x2A2A)
    case.west_after(guarded, 16, local[following.tag].score - 8, 1, 0x2B2B, tag=following.tag)
    case.west_after(guarded, 40, local[guarded.tag].score - 8, 1, 0x2C2C)
    filler_records(fillers[4:])
    case.west_after(wrap_own, 60, local[wrap_own.tag].score - 8, 0, 0x2D2D)
    case.build()
    result, entries = merge_traced(case)
    check_common(case, result)
    require(result.stats["west_waits_for_result"] > 0, "merge: no west record waited")
    require(result.stats["merge_local_wins"] > 0 and result.stats["merge_west_wins"] > 0, "merge: winners")
    require(result.stats["merge_west_ties"] > 0, "merge: no tie")
    require(result.stats["entries_freed_older"] > 0, "merge: no older entry freed")
    require(result.stats["passed"] == 2, "merge: records without an entry")
    require(len(result.records) == len(case.west_records), "merge: record count")

    # stale tags
    mapped = [read for read in case.reads if read is not unmapped]
    require(len(entries) == len(mapped), "merge: a read without its entry")
    entry = dict(zip(mapped, entries))
    offered = {record.tag: cycle for cycle, record in result.segments[0]["offered"]}
    sent = {record.tag: record for _, record in result.records}
    pairs = [(early_stale, early_own), (late_stale, late_own), (span_stale, span_own),
             (pointer_stale, pointer_own), (wrap_stale, wrap_own)]
    require(entry[early_stale]["occupancy"] == 1, "merge: table not empty before the stale tags")
    require(result.stats["stale_entries_freed"] == len(pairs), "merge: stale entries freed")
    for stale, own in pairs:
        require("merged" not in entry[stale] and "merged" in entry[own], f"merge: pair {own.tag:05x}")
        require(entry[stale]["result"] != entry[own]["result"], f"merge: pair {own.tag:05x} results equal")
        require(entry[stale]["filled"] + 20 <= offered[own.tag], f"merge: pair {own.tag:05x} stale entry filled late")
        if own is not late_own:
            require(entry[own]["filled"] + 20 <= offered[own.tag], f"merge: pair {own.tag:05x} filled late")
    for stale, own in pairs[:2]:
        both = entry[stale]["index"] | entry[own]["index"]
        require(both == entry[own]["index"], f"merge: pair {own.tag:05x} has an OR of indices past its own")

    def mixture(first, second):
        return Record(first.tag, first.score | second.score, first.strand | second.strand, first.pos | second.pos)

    def merged_with_own(read):
        return sent[read.tag] == entry[read]["result"] and entry[read]["result"].score > entry[read]["west"].score

    for stale, own in (pairs[0], pairs[4]):
        require(entry[stale]["result"].score > entry[own]["result"].score, f"merge: pair {own.tag:05x} scores")
        require(mixture(entry[stale]["result"], entry[own]["result"]) != entry[own]["result"],
                f"merge: pair {own.tag:05x} mixture equals the result")
        require(merged_with_own(own), f"merge: pair {own.tag:05x} record")
    require(entry[wrap_stale]["index"] == 31 and entry[wrap_own]["index"] == 0, "merge: pair not across the wrap")

    require(entry[late_own]["filled"] >= offered[late_own.tag] + 20, "merge: own result not late")
    require(entry[late_stale]["result"].score > entry[late_own]["west"].score, "merge: stale result loses")
    require(result.stats["west_waits_past_stale"] > 0, "merge: no wait past a filled stale entry")
    require(merged_with_own(late_own), "merge: late record")

    both = entry[span_stale]["index"] | entry[span_own]["index"]
    require(entry[spared]["index"] == both != entry[span_own]["index"], "merge: spared entry not at the OR")
    require(entry[spared]["reserved"] + 8 <= entry[span_own]["merged"], "merge: spared entry reserved late")
    require(offered[spared.tag] >= entry[span_own]["merged"] + 8, "merge: spared record early")
    require(merged_with_own(spared), "merge: spared record")

    both = entry[pointer_stale]["index"] | entry[pointer_own]["index"]
    require(entry[following]["index"] == both != entry[pointer_own]["index"], "merge: following entry not at the OR")
    require(entry[guarded]["index"] == both + 1, "merge: guarded entry")
    require(entry[following]["reserved"] >= entry[pointer_own]["merged"] + 8, "merge: following entry reserved early")
    require(entry[guarded]["reserved"] + 8 <= entry[following]["merged"], "merge: guarded entry reserved late")
    require(offered[guarded.tag] >= entry[following]["merged"] + 8, "merge: guarded record early")
    require(merged_with_own(guarded), "merge: guarded record")
    require(differs(case, result, slice_class=OldestEntry), "merge: newest entry rule not observable")
    case.finish(result)
    return case, result


# row head, credits and flush

def make_rowhead(window):
    case = Case("rowhead", inst_id=0x18, credit_delay=16, seed=18, window=window)
    case.setup(weight=64, coef=0, max_dist=0xFFFF, band=8, head=1)
    diagonals = [0x90000, 0x90400, 0x90800, 0x90C00]

    # a backlog, then short reads whose results come out close together
    case.read(40, {q: [(0, d + q) for d in diagonals] for q in range(5, 40)})
    for n in range(18):
        case.read(6 if n % 3 else 7, {5: [(0, 0x91000 + 64 * n)]} if n % 2 else {})
    for n in range(10):
        case.read(20, {q: [(0, 0x92000 + 0x100 * n + q)] for q in range(5, 20, 3)})
    case.idle(200)

    # entries left behind at an ordinary instance, then flushed
    case.control(enable=1, head=0)
    kept = case.read(12, {5: [(0, 0x93005)], 8: [(0, 0x93008)]})
    flushed = case.read(12, {5: [(0, 0x94005)], 8: [(0, 0x94008)]})
    case.idle(100)
    case.config(model.OP_FLUSH, 0, target=case.inst_id ^ 0x20)
    case.mark("foreign flush")
    case.idle(60)
    case.config(model.OP_FLUSH, 0x3FF, target=0x3F, broadcast=1)
    case.mark("flush")
    case.idle(60)

    # The oldest entry restarts at the allocation pointer, so flush once with every
    # pointer bit set and once with every bit clear, and send from the row head after each.
    case.control(enable=1, head=1)
    wrap = case.read(15, {q: [(0, 0x96000 + q)] for q in range(5, 15, 2)})
    case.idle(60)
    case.config(model.OP_FLUSH, 0, broadcast=1)
    case.mark("second flush")
    case.idle(20)
    after = [case.read(15, {q: [(0, 0x95000 + 0x100 * n + q)] for q in range(5, 15, 2)}) for n in range(6)]
    case.idle(100)

    case.build()
    local = case.run().local
    case.west_at("foreign flush", 10, Record(kept.tag, 8, 1, 0x777))
    case.west_at("flush", 10, Record(flushed.tag, 8, 1, 0x888))
    case.build()
    result = case.run()
    check_common(case, result)
    require(result.stats["east_credit_waits"] > 0, "rowhead: credits never ran out")
    require(result.stats["flushed_entries"] == 1, "rowhead: flush")
    require((0, Record(flushed.tag, 8, 1, 0x888)) in result.records, "rowhead: flushed entry was used")
    require((0, Record(kept.tag, local[kept.tag].score, local[kept.tag].strand, local[kept.tag].pos))
            in result.records, "rowhead: foreign flush took effect")
    require(all(read.tag in result.local for read in after), "rowhead: traffic after flush")
    for mark, pointer in (("flush", 31), ("second flush", 0)):
        reserved = sum(1 for read in case.reads if read.close_cycle < case.marks[mark])
        require(reserved % model.MERGE_ENTRIES == pointer, f"rowhead: {mark} at entry {reserved % 32}")
    require(wrap.tag in [record.tag for _, record in result.records], "rowhead: read between the flushes")
    case.finish(result)
    return case, result


# east end returning credits at random

def random_credit_delays(rng, count, hold_every):
    """Delays of 0 to 15 spread evenly or gathered into bursts, and now and then a hold
    of 40 to 100 cycles, far beyond the row's contract."""
    delays = []
    since_hold = 0
    while len(delays) < count:
        if since_hold >= hold_every:
            delays += [rng.randint(40, 100)] + [rng.randrange(16) for _ in range(3)]
            since_hold = 0
        elif rng.random() < 0.4:
            delays += [rng.randint(8, 15)] + [0] * rng.randint(2, 4)
        else:
            delays += [rng.randrange(16) for _ in range(rng.randint(4, 10))]
        since_hold += 1
    return delays[:count]


def make_credits(window):
    case = Case("credits", inst_id=0x1A, seed=21, window=window)
    case.setup(weight=64, coef=0, max_dist=0xFFFF, band=8, head=1)
    rng = case.rng

    def traffic(count, origin):
        reads = []
        for n in range(count):
            length = rng.randint(6, 10)
            hits = {q: [(0, origin + 0x100 * n + q)] for q in range(5, length) if q == 5 or rng.random() < 0.5}
            reads.append(case.read(length, hits))
        return reads

    # the row head sending its own results
    own = traffic(80, 0x30000)
    case.idle(300)

    # an ordinary instance merging and passing west records
    case.control(enable=1, head=0)
    case.mark("ordinary")
    merged = traffic(300, 0x60000)
    case.idle(100)

    case.build()
    local = case.run().local
    passed = 0
    earliest = 0
    for n, read in enumerate(merged):
        earliest = max(earliest, read.close_cycle + rng.randint(40, 60))
        delay = earliest - read.close_cycle
        score = local[read.tag].score + rng.choice((-8, 0, 8))
        case.west_after(read, delay, score, n % 2, 0x4000 + n)
        if n % 8 == 0:
            for _ in range(rng.randint(4, 8)):
                case.west_after(read, delay, rng.randrange(1 << 16), rng.randrange(2),
                                rng.randrange(1 << 27), tag=UNUSED_TAG + passed)
                passed += 1
    case.build()
    case.credit_delay = random_credit_delays(rng, 4096, 10)
    result = case.run()
    sent = len(result.records)
    case.credit_delay = case.credit_delay[:sent]

    # The holds break the link contract, so the table bound of the plan does not cover them.
    # Keep the model's peak at 24 entries, leaving 8 for latencies where the RTL differs.
    check_common(case, result)
    require(result.stats["table_peak"] <= 24, f"credits: table peak {result.stats['table_peak']} leaves no margin")
    require(result.stats["east_credit_waits"] >= 500, "credits: too few credit stalls")
    require(result.stats["passed"] == passed, "credits: records without an entry")
    require(result.stats["merge_local_wins"] > 0 and result.stats["merge_west_wins"] > 0, "credits: winners")
    last_own = max(cycle for cycle, record in result.segments[0]["sent"] if record.tag in {read.tag for read in own})
    require(last_own + 20 < case.marks["ordinary"], "credits: row head bit changed with records in flight")
    case.finish(result)
    return case, result



# east end keeping the link contract

CREDIT_CONTRACT = 16
TABLE_BOUND = 16
ROW_LAG = 67
CONTRACT_DRAINS = 40


class ContractLink(model.Slice):
    """Counts the spans without an east credit in which a record waited, and the latest credit."""

    def __init__(self, *args):
        super().__init__(*args)
        self.draining = False

    def merge_cycle(self, cycle, west):
        if self.east_returns.get(cycle):
            self.draining = False
        waits = self.stats["east_credit_waits"]
        super().merge_cycle(cycle, west)
        if self.stats["east_credit_waits"] > waits and not self.draining:
            self.stats["credit_drains"] += 1
            self.draining = True

    def send(self, cycle, record):
        super().send(cycle, record)
        delay = self.east_last_return - self.sent[-1][0]
        self.stats["credit_delay_longest"] = max(self.stats["credit_delay_longest"], delay)


def contract_credit_delays(rng, count):
    """Delays of 0 to 15, so that every credit is back within 16 cycles, and mostly 10 or more."""
    return [rng.randint(10, 15) if rng.random() < 0.7 else rng.randrange(10) for _ in range(count)]


def make_credits_contract(window):
    case = Case("credits_contract", inst_id=0x1B, seed=22, window=window)
    case.setup(weight=64, coef=0, max_dist=0xFFFF, band=8, head=0)
    rng = case.rng

    # Reads come in groups whose west records arrive together, as behind a slow
    # result upstream. A group spans at most 49 cycles, so that its first record
    # is still within the row's lag when the group is released.
    groups = []
    for group in range(40):
        reads = []
        for n in range(rng.randint(5, 8)):
            length = rng.randint(6, 7)
            origin = 0x70000 + 0x1000 * group + 0x100 * n
            hits = {q: [(0, origin + q)] for q in range(5, length) if q == 5 or rng.random() < 0.5}
            reads.append(case.read(length, hits))
        groups.append(reads)
    case.idle(100)

    case.build()
    local = case.run().local
    count = 0
    for reads in groups:
        release = reads[-1].close_cycle + rng.randint(12, 16)
        for read in reads:
            score = local[read.tag].score + rng.choice((-8, 0, 8))
            case.west_after(read, release - read.close_cycle, score, count % 2, 0x5000 + count)
            count += 1
    case.build()
    case.credit_delay = contract_credit_delays(rng, 4096)
    result = case.run(slice_class=ContractLink)
    case.credit_delay = case.credit_delay[:len(result.records)]
    case.limits = (CREDIT_CONTRACT, CONTRACT_DRAINS, TABLE_BOUND)

    check_common(case, result)
    closes = {read.tag: read.close_cycle for read in case.reads}
    lag = max(earliest - closes[record.tag] for earliest, record in case.west_records)
    require(lag <= ROW_LAG, f"credits_contract: a west record {lag} cycles after its read closed")
    require(result.stats["credit_delay_longest"] == CREDIT_CONTRACT,
            f"credits_contract: latest credit {result.stats['credit_delay_longest']} cycles after its record, "
            f"not at the contract's {CREDIT_CONTRACT}")
    require(result.stats["table_peak"] <= TABLE_BOUND,
            f"credits_contract: table peak {result.stats['table_peak']} over the bound of {TABLE_BOUND}")
    require(result.stats["credit_drains"] >= CONTRACT_DRAINS,
            f"credits_contract: {result.stats['credit_drains']} credit drains, fewer than {CONTRACT_DRAINS}")
    require(result.stats["passed"] == 0 and result.stats["merged"] == count, "credits_contract: records without an entry")
    require(result.stats["merge_local_wins"] > 0 and result.stats["merge_west_wins"] > 0, "credits_contract: winners")
    print(f"credits_contract: credit drains {result.stats['credit_drains']}, table peak {result.stats['table_peak']}, "
          f"west lag up to {lag}")
    case.finish(result)
    return case, result


# reset in mid-traffic

def make_reset(window):
    case = Case("reset", inst_id=0x19, seed=19, window=window)
    case.setup(weight=64, coef=0, max_dist=0xFFFF, band=8, head=0)

    def traffic(count, origin):
        reads = [case.read(14, {q: [(0, origin + 0x100 * n + q)] for q in range(5, 14, 2)})
                 for n in range(count)]
        return reads

    first = traffic(8, 0xA0000)
    case.read(40, {q: [(0, 0xA8000 + q)] for q in range(5, 40, 2)})
    case.reset("first reset")
    case.events([Event(valid=1, start=1, tag=0x00ABC, level=case.level(3))])
    case.events([Event(valid=1, tag=0x00ABC, level=case.level(4)) for _ in range(6)])
    case.events([Event(valid=1, end=1, tag=0x00ABC, level=case.level(4))])
    case.rewrite_registers(head=0)
    second = traffic(6, 0xB0000)
    case.read(30, {q: [(0, 0xB8000 + q)] for q in range(5, 30, 2)}, end=False)
    case.reset("second reset")
    case.events([Event(valid=1, start=1, tag=0x00ABD, level=case.level(5))])
    case.events([Event(valid=1, tag=0x00ABD, level=case.level(6)) for _ in range(7)])
    case.rewrite_registers(head=1)
    third = traffic(6, 0xC0000)
    case.idle(50)

    case.build()
    local = case.run().local
    for n, read in enumerate(first[:6]):
        case.west_after(read, 12 + 2 * n, local[read.tag].score + (8 if n % 2 else -8), 0, 0x100 + n)
    case.west_after(first[6], 14, 16, 0, 0x106)
    case.west_at("first reset", 0, Record(0xAAAAA, 40, 1, 0x555))
    for n, read in enumerate(second[:4]):
        case.west_after(read, 20, local[read.tag].score + 8 * (n % 2), 1, 0x200 + n)
    case.west_at("second reset", 0, Record(0xBBBBB, 48, 0, 0x666))
    case.build()
    result = case.run()
    check_common(case, result)
    segments = collections.Counter(segment for segment, _ in result.records)
    require(len(result.segments) == 3 and all(segments[k] for k in range(3)), "reset: segments")
    for mark in ("first reset", "second reset"):
        first_accepting = case.marks[mark]
        require(case.events[first_accepting - 1] == model.IDLE and case.events[first_accepting - 2].reset
                and case.events[first_accepting - 3].reset and not case.events[first_accepting - 4].reset,
                "reset: reset timing")
        require(case.events[first_accepting].start and case.events[first_accepting].valid,
                "reset: no start in the first accepting cycle")
        require(any(earliest == first_accepting for earliest, _ in case.west_records),
                "reset: no record in the first accepting cycle")
    require(result.records[segments[0]][1].tag == 0xAAAAA, "reset: first record after reset")
    for low, high in model.reset_spans(case.events):
        require(high - low == 1, "reset: not the minimum length")
        require(not any(event.cfg for event in case.events[low - 8:low]), "reset: configuration just before reset")
    case.finish(result)
    return case, result


# configuration and lookup

def find_seeds(rng, bank, bucket, count, taken):
    found = []
    checks = set()
    while len(found) < count:
        seed = rng.randrange(1 << 24)
        b, k, check = model.seed_slot(seed)
        if (b, k) == (bank, bucket) and check not in checks and seed not in taken:
            found.append(seed)
            checks.add(check)
            taken.add(seed)
    return found


def make_config(window):
    case = Case("config", inst_id=0x2A, seed=20, window=window)
    rng = case.rng
    order = list(range(15))
    rng.shuffle(order)
    case.thresholds = [THRESHOLDS[k] + 97 * k for k in order]
    case.setup(weight=24, coef=0, max_dist=0xFFFF, band=1)
    case.bucket_junk = True
    diagonal = 0xD0000

    # quantizer: every threshold, one below and one above
    ordered = sorted(case.thresholds)
    levels = [0]
    for value in ordered:
        levels += [value - 1, value, value + 1]
    levels += [0xFFFF, 0, 0x7FFF]
    quantizer_hits = {q: [(0, diagonal + q)] for q in range(5, len(levels))}

    # bucket layouts: lane ranges, counts 0 to 4 and lanes past 3
    plans = [  # bank, bucket, first lane, count, real seeds, decoy lanes, wrap lanes
        (0, 10, 0, 4, 4, [], []),
        (1, 20, 1, 3, 3, [0], []),
        (2, 30, 2, 2, 2, [0, 1], []),
        (3, 40, 2, 4, 2, [0, 1], [0, 1]),
        (0, 50, 3, 1, 1, [0, 1, 2], [0]),
        (1, 60, 0, 0, 1, [0, 1, 2, 3], []),
    ]
    codes = [model.quantize(level, case.thresholds) for level in levels]
    crowded = {model.seed_slot(model.seed_of(codes[q - 5:q + 1]))[:2] for q in range(5, len(codes))}
    taken = set()
    tests = []
    for bank, bucket, first, count, seeds, decoys, wraps in plans:
        while (bank, bucket) in crowded:
            bucket += 1
        found = find_seeds(rng, bank, bucket, seeds, taken)
        tests.append((bank, bucket, first, count, found, decoys, wraps))
    slots = [seed for test in tests for seed in test[4]]
    lane_origin = 0xE0000 + 16
    length = 5 + 6 * len(slots) + 8
    fixed = {}
    hits = {}
    places = {}
    for n, seed in enumerate(slots):
        q = 11 + 6 * n
        for k in range(6):
            fixed[q - 5 + k] = seed >> (20 - 4 * k) & 0xF
        places[seed] = q
    for q in range(5, length, 2):
        if q not in places.values():
            hits[q] = [(0, lane_origin + q)]
    for bank, bucket, first, count, found, decoys, wraps in tests:
        for seed in found:
            q = places[seed]
            if count:
                hits[q] = [(0, lane_origin + q - 1)]
    # instance targeting, broadcast, abandoned and reserved packets, stray and unused words
    other = case.inst_id ^ 0x01
    case.register(model.REG_WEIGHT, 200, target=other)
    case.config(model.OP_BUCKET, 0 << 8 | 10, [0], target=other)
    case.register(model.REG_BAND, 1, target=other ^ 0x10, broadcast=1)
    case.events(model.config_events(model.OP_POSITION, 0, [0, 0], case.inst_id))
    case.events(model.config_events(model.OP_REGISTER, model.REG_WEIGHT, [], case.inst_id))
    case.events(model.config_events(5, model.REG_WEIGHT, [0x40, 0x40], case.inst_id))
    case.events(model.config_events(7, 0x3FF, [], case.inst_id, 1))
    stray = model.config_events(model.OP_REGISTER, model.REG_MAX_DIST, [0xFFFF, 3], case.inst_id)
    case.events(stray)
    for address in (0x0F, 0x15, 0x1F, 0x30, 0x110, 0x3F0, 0x034, 0x214):
        case.register(address, 0x200 if address not in (0x034, 0x214) else 0)
    junk = model.header_word(model.OP_REGISTER, model.REG_WEIGHT, case.inst_id) | 0xABC << 10
    case.events([Event(valid=1, cfg=1, start=1, tag=(junk >> 16) | 0x50000, level=junk & 0xFFFF),
                 Event(valid=1, cfg=1, tag=0xA0000, level=16)])
    case.idle(10)
    quantizer = case.read(len(levels), quantizer_hits, levels=dict(enumerate(levels)))

    # configuration words inside a read, with level events between the words of a packet
    weight = model.config_events(model.OP_REGISTER, model.REG_WEIGHT, [16], case.inst_id)
    row = model.config_events(model.OP_POSITION, 3 << 8 | 200, [1, 2, 3, 4], case.inst_id)
    inserts = {20: weight[:1], 21: weight[1:], 30: row[:2], 31: row[2:4], 33: row[4:]}
    case.read(length, hits, fixed=fixed, inserts=inserts)
    for bank, bucket, first, count, found, decoys, wraps in tests:
        anchor = found[0]
        check = model.seed_slot(anchor)[2]
        decoy = model.position_word(0, lane_origin + places[anchor], check)
        case.layouts[(bank, bucket)] = {
            "first": first, "count": count, "room": 4 - len(decoys),
            "decoys": {lane: decoy for lane in decoys},
            "wrap": [decoy if lane in wraps else 0 for lane in range(4)] if wraps else None,
        }

    # the packer stops seeding past query index 65,535
    limit = 65536
    long_hits = {q: [(0, diagonal + 0x4000 + q)] for q in range(limit - 8, limit)}
    long_read = case.read(limit + 64, long_hits, filler=9, filler_span=(limit - 16, limit + 16))
    case.read(20, {q: [(0, diagonal + 0x8000 + q)] for q in range(5, 20)})

    case.build()
    for q in range(limit, limit + 8):
        case.traps.append((long_read.seed(q), 0, diagonal + 0x4000 + q))
    case.build()

    # a code off by one must not give a hit that chains with the quantizer read
    for q in quantizer.lookups():
        for k in range(6):
            for step in (-1, 1):
                codes = quantizer.codes[q - 5:q + 1]
                if 0 <= codes[k] + step < 16:
                    codes[k] += step
                    bank, bucket, check = model.seed_slot(model.seed_of(codes))
                    held = case.slots.get((bank, bucket), {}).get(check)
                    near = held and any(abs(pos - diagonal - q) < 0x100 for _, pos in held[1])
                    require(not near, "config: a quantizer neighbour hits near the read's diagonal")

    result = case.run()
    check_common(case, result)
    for name in [f"hit_bank_{k}" for k in range(4)] + [f"hit_lane_{k}" for k in range(4)]:
        require(result.stats[name] > 0, f"config: {name} never happened")
    require(result.stats["events_past_seed_limit"] > 0, "config: read not past the seed limit")
    require(result.stats["stray_data_words"] >= 3, "config: stray data words")
    require(differs(case, result, slice_class=NoSeedLimit), "config: seed limit not observable")
    require(differs(case, result, slice_class=StrictQuantizer), "config: quantizer not observable")
    require(differs(case, result, slice_class=AnyLanes), "config: lane ranges not observable")
    require(differs(case, result, slice_class=AnyTarget), "config: targeting not observable")
    require(result.local[quantizer.tag].score == 16 + 8 * (len(levels) - 6), "config: quantizer read")
    case.finish(result)
    return case, result


MAKERS = {
    "workload": make_workload, "config": make_config, "chain": make_chain, "window": make_window,
    "reads": make_reads, "queue": make_queue, "params": make_params, "merge": make_merge,
    "rowhead": make_rowhead, "reset": make_reset, "credits": make_credits,
    "credits_contract": make_credits_contract,
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("names", nargs="*", default=list(MAKERS))
    parser.add_argument("--window", type=int, default=model.WINDOW_DEPTH)
    options = parser.parse_args()
    for name in options.names:
        MAKERS[name](options.window)


if __name__ == "__main__":
    main()
