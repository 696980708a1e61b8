import collections
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import mapper_model as model  # noqa: E402
from mapper_model import ChainParams, Item  # noqa: E402


def unhash(h):
    h2 = h ^ (h >> 11) ^ (h >> 22)
    h1 = (h2 * pow(0x5BD1E9, -1, 1 << 24)) & 0xFFFFFF
    return h1 ^ (h1 >> 13)


def blank_slice():
    return model.Slice(0, model.blank_rams())


def anchor(seq, strand, pos, qidx):
    return Item(model.KIND_ANCHOR, seq, strand, pos, qidx)


# gap cost

def test_review_example():
    # w 15.0, coef 0.25, f(j) 40.0, dx 10, dy 70
    params = ChainParams(weight=120, coef=64, max_dist=0xFFFF, band=0xFFFF)
    cost = model.gap_cost(60, params.coef)
    assert cost == 120 + 23
    term = model.pair_term((0, 1000, 20), (0, 1070, 30), params)
    assert term == 80 - 143
    assert model.saturate(320 + term) == 257
    assert abs(257 / 8 - 32.05) < 0.1


def test_review_example_in_chainer():
    chainer = model.Chainer(16, collections.Counter())
    chainer.start(ChainParams(weight=120, coef=64, max_dist=0xFFFF, band=0xFFFF))
    for qidx, pos in ((5, 5), (20, 20), (30, 30), (40, 100), (55, 115)):
        chainer.anchor(anchor(0, 0, 1000 + pos, qidx))
    scores = [score for _, score in chainer.window]
    assert scores == [377, 257, 320, 240, 120]
    assert chainer.end(7).score == 377


def test_pair_needs_reference_ahead():
    # equal positions never pair (0 < dy), nor equal query indices (0 < dx)
    params = ChainParams(weight=64, coef=0, max_dist=0xFFFF, band=0xFFFF)
    assert model.pair_term((0, 1029, 29), (0, 1029, 31), params) is None
    assert model.pair_term((0, 1029, 29), (0, 1031, 29), params) is None
    assert model.pair_term((0, 1029, 29), (0, 1030, 31), params) == 8 - 0


def test_equal_positions_in_chainer():
    # the chain case's equal-position read: the third anchor takes the chain
    # only through a pair at dy = 0, which does not count
    chainer = model.Chainer(18, collections.Counter())
    chainer.start(ChainParams(weight=64, coef=0, max_dist=0xFFFF, band=2))
    for qidx, pos in ((5, 7), (13, 15), (21, 23), (29, 29), (31, 29), (39, 35)):
        chainer.anchor(anchor(0, 0, 1000 + pos, qidx))
    assert [score for _, score in chainer.window] == [108, 64, 236, 192, 128, 64]
    best = chainer.end(7)
    assert (best.score, best.pos) == (236, 1029)


def test_log2_powers_of_two():
    for p in range(16):
        assert model.log2_fixed(1 << p) == 256 * p


def test_log_table():
    assert model.LOG_TABLE[0] == 0 and model.LOG_TABLE[16] == 256
    for k, value in enumerate(model.LOG_TABLE):
        assert value == math.floor(256 * math.log2(1 + k / 16))


def test_log2_error():
    for g in range(1, 1 << 16, 7):
        assert abs(model.log2_fixed(g) / 256 - math.log2(g)) < 0.01


def test_gap_cost_zero_and_one():
    assert model.gap_cost(0, 0xFFF) == 0
    assert model.gap_cost(1, 64) == 2


def test_saturation():
    assert model.saturate(-5) == 0
    assert model.saturate(0x10003) == 0xFFFF


# hash

def test_hash_is_invertible():
    rng = random.Random(1)
    seeds = [rng.randrange(1 << 24) for _ in range(50000)] + [0, 1, 0xFFFFFF]
    for seed in seeds:
        assert unhash(model.hash_seed(seed)) == seed


def test_hash_is_a_bijection_on_a_block():
    block = range(0x3A0000, 0x3B0000)
    assert len({model.hash_seed(seed) for seed in block}) == len(block)


# anchor queue

def queue_cycle(occupancy, markers, hits):
    unit = blank_slice()
    unit.queue.extend(anchor(0, 0, 100, 5) for _ in range(occupancy))
    items = [Item(model.KIND_START, 1)] * (markers > 0)
    items += [anchor(1, 0, 200 + k, 9) for k in range(hits)]
    items += [Item(model.KIND_END, 1, reservation=model.Reservation(1))] * (markers > 1)
    unit.arrivals[0].append(items)
    unit.pipeline_cycle(0)
    return unit


def test_queue_drop_boundary():
    # occupancy - pop + markers + hits: 30 enters, 31 drops
    unit = queue_cycle(27, 0, 4)
    assert unit.stats["dropped_seeds"] == 0 and len(unit.queue) == 30
    unit = queue_cycle(28, 0, 4)
    assert unit.stats["dropped_seeds"] == 1 and len(unit.queue) == 27


def test_queue_keeps_markers():
    unit = queue_cycle(29, 2, 1)
    assert unit.stats["dropped_seeds"] == 1
    assert [item.kind for item in list(unit.queue)[-2:]] == [model.KIND_START, model.KIND_END]


def test_queue_empty_does_not_pop():
    unit = queue_cycle(0, 1, 4)
    assert len(unit.queue) == 5 and not unit.sorter


# sorter

def test_sorter_stable_ties():
    unit = blank_slice()
    chained = []
    unit.chain = lambda cycle, item: chained.append(item)
    arrivals = [anchor(0, 0, 300, 10) for _ in range(4)] + [anchor(0, 0, 290, 4)]
    for number, item in enumerate(arrivals):
        item.reservation = number
        unit.queue.append(item)
        unit.pipeline_cycle(number)
    unit.queue.append(Item(model.KIND_END, 0, reservation=model.Reservation(0)))
    for cycle in range(5, 12):
        unit.pipeline_cycle(cycle)
    assert [item.reservation for item in chained[:5]] == [4, 0, 1, 2, 3]


def test_sorter_groups_diagonals():
    # both gap signs inside one group leave by query index
    low = anchor(0, 0, 0x1000 + 20, 5)
    high = anchor(0, 0, 0x1000 + 25, 15)
    assert low.key() < high.key()
    # a pair split across groups with dx > dy leaves in the wrong order, so it never chains
    split = anchor(0, 0, 0x1100 + 6, 5)
    later = anchor(0, 0, 0x1100 + 9, 10)
    assert later.key() < split.key()


# configuration

def test_abandoned_packet_and_stray_words():
    unit = blank_slice()
    for event in model.config_events(model.OP_REGISTER, model.REG_WEIGHT, [], 0):
        unit.step(0, event, model.WestNeighbour([]))
    for event in model.config_events(model.OP_REGISTER, model.REG_BAND, [9, 11], 0):
        unit.step(0, event, model.WestNeighbour([]))
    assert unit.weight == 0 and unit.band == 9
    assert unit.stats["stray_data_words"] == 1


def test_targeting():
    unit = model.Slice(5, model.blank_rams())
    west = model.WestNeighbour([])
    for event in model.config_events(model.OP_REGISTER, model.REG_WEIGHT, [40], target=6):
        unit.step(0, event, west)
    assert unit.weight == 0
    for event in model.config_events(model.OP_REGISTER, model.REG_WEIGHT, [40], target=6, broadcast=1):
        unit.step(0, event, west)
    assert unit.weight == 40


def test_log2_quarter_steps():
    # the gap sweep crosses these fine-bit values at coarse codes 3, 6 and 10
    steps = []
    for coarse in range(16):
        quarters = [(model.log2_fixed(1 << 15 | coarse << 11 | fine << 3) >> 6) & 3 for fine in range(256)]
        steps += [(coarse, fine) for fine in range(1, 256) if quarters[fine] != quarters[fine - 1]]
    assert steps == [(3, 14), (6, 166), (10, 238)]


# east end

def test_listed_credits_return_one_a_cycle():
    unit = model.Slice(0, model.blank_rams(), [20, 0, 0, 5])
    for cycle in range(4):
        unit.send(cycle, model.Record(cycle, 0, 0, 0))
    assert sorted(unit.east_returns) == [23, 24, 25, 26]
    assert all(count == 1 for count in unit.east_returns.values())


# merge table

def ordinary_slice(*entries):
    unit = blank_slice()
    unit.control = model.CONTROL_ENABLE
    unit.table.extend(entries)
    return unit


def test_merge_meets_newest_entry_of_a_tag():
    stale = model.Entry(0x5446F, True, model.Record(0x5446F, 428, 0, 948))
    own = model.Entry(0x5446F, True, model.Record(0x5446F, 420, 1, 53566762))
    later = model.Entry(0x0A4D6)
    unit = ordinary_slice(stale, own, later)
    unit.west_buffer.append(model.Record(0x5446F, 325, 0, 52823614))
    unit.merge_cycle(0, model.WestNeighbour([]))
    assert [record for _, record in unit.sent] == [model.Record(0x5446F, 420, 1, 53566762)]
    assert list(unit.table) == [later]
    assert unit.stats["stale_entries_freed"] == 1


def test_merge_waits_for_newest_entry_past_a_filled_one():
    stale = model.Entry(0x7E835, True, model.Record(0x7E835, 719, 0, 134216842))
    own = model.Entry(0x7E835)
    unit = ordinary_slice(stale, own)
    unit.west_buffer.append(model.Record(0x7E835, 678, 0, 77))
    west = model.WestNeighbour([])
    unit.merge_cycle(0, west)
    assert not unit.sent and unit.stats["west_waits_past_stale"] == 1
    reservation = model.Reservation(0x7E835, own, granted=True)
    unit.fills[1].append((reservation, model.Record(0x7E835, 799, 1, 24650572)))
    unit.merge_cycle(1, west)
    assert [record for _, record in unit.sent] == [model.Record(0x7E835, 799, 1, 24650572)]
    assert not unit.table
