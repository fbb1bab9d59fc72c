import io
import random

from mmu_model import FREE_AGE, Credit, Enqueue, MmuModel, run_random
from scenario import pool_sizes, pools_match_counters, preload, program, ready_model

RESERVE = 8064
UNSEEN = 3 * 63                 # cells of the three events that a decision cannot see
OLD_RESERVE = 6993


def burst_model(free_age=FREE_AGE, lossless=False, alpha=0, min_guarantee=0):
    model = MmuModel(groups_per_port=8, free_age=free_age)
    model.wait_ready()
    for index in range(8):
        for group in range(32):
            program(model, index, group, alpha=alpha, min_guarantee=min_guarantee, lossless=lossless,
                    headroom_limit=100 if lossless else 0)
    return model


def burst(model, cycles, cells=63, offset=0):
    for cycle in range(cycles):
        events = {}
        for index in range(8):
            for lane in range(2):
                group = (2 * cycle + lane + offset) % 32
                events[2 * index + lane] = Enqueue(group // 8, group % 8, cells)
        model.step(events)


def test_pool_use_equals_sum_of_group_counters():
    model = run_random(5, 1500, io.StringIO())
    assert pools_match_counters(model)
    assert sum(model.pool_use) > 0

    rng = random.Random(3)
    model = ready_model()
    pool_sizes(model, [500, 500, 500, 500], 500)
    for group in range(32):
        program(model, 4, group, min_guarantee=200, pool=group % 4, lossless=True, headroom_limit=300)
    for _ in range(300):
        enqueues = {lane: Enqueue(rng.randrange(4), rng.randrange(8), rng.randrange(64)) for lane in (8, 9)}
        credits = {lane: Credit(rng.randrange(4), rng.randrange(8), rng.randrange(64), rng.random() < 0.3)
                   for lane in (8, 9)}
        model.step(enqueues, credits)
        assert pools_match_counters(model)
    assert model.irq_status & 1 << 4


def test_free_space_is_eight_cycles_old():
    model = ready_model()
    program(model, 0, 0, alpha=3)
    program(model, 0, 1, alpha=3)
    pool_sizes(model, [100, 0, 0, 0])
    model.step({0: Enqueue(0, 0, 60)})

    seen = []
    for _ in range(8):
        seen.append(model.free_space()[0])
        model.step()
    seen.append(model.free_space()[0])

    assert seen == [100] * 7 + [40, 40]


def test_admit_counts_against_decisions_eight_cycles_later():
    results = []
    for gap in (7, 8):
        model = ready_model()
        program(model, 0, 0, alpha=3)
        program(model, 0, 1, alpha=3)
        pool_sizes(model, [100, 0, 0, 0])
        model.step({0: Enqueue(0, 0, 60)})
        model.idle(gap - 1)
        model.step({0: Enqueue(0, 1, 41)})
        results.append(model.decisions[0].kind)

    assert results == ["shared", "drop"]


def test_free_space_clamped_at_zero():
    model = ready_model()
    program(model, 0, 0, alpha=0)
    pool_sizes(model, [100, 0, 0, 0])
    preload(model, 0, 5, shared=150)

    assert model.free_space()[0] == 0
    model.step({0: Enqueue(0, 0, 1)})

    assert model.decisions[0].kind == "drop"


def test_pool_size_write_seen_next_cycle():
    model = ready_model()
    program(model, 0, 0, alpha=3)
    program(model, 0, 1, alpha=3)
    pool_sizes(model, [10, 0, 0, 0])
    model.step({0: Enqueue(0, 0, 20)})
    assert model.decisions[0].kind == "drop"
    pool_sizes(model, [20, 0, 0, 0])
    model.step({0: Enqueue(0, 1, 20)})

    assert model.decisions[0].kind == "shared"
    assert model.slices[0].shared[1] == 20


def test_shared_overrun_within_reserve():
    model = burst_model()
    size = 20000
    pool_sizes(model, [size, 0, 0, 0])
    preload(model, 7, 31, shared=size - 8)
    highest_free = 0
    for cycle in range(12):
        highest_free = max(highest_free, model.free_space()[0])
        burst(model, 1, offset=2 * cycle)

    overrun = model.pool_use[0] - size
    assert overrun == 8 * 16 * 63 - 8
    assert overrun <= RESERVE
    assert highest_free <= size
    assert model.free_space()[0] == 0


def test_headroom_pool_overrun_within_reserve():
    model = burst_model(lossless=True)
    size = 5000
    pool_sizes(model, [0, 0, 0, 0], size)
    preload(model, 7, 31, headroom=size - 63)
    burst(model, 12)

    overrun = model.pool_use[4] - size
    assert overrun == 8 * 16 * 63 - 63
    assert overrun <= RESERVE


def test_reserve_holds_with_eight_cycle_view():
    model = burst_model(free_age=8)
    size = 20000
    pool_sizes(model, [size, 0, 0, 0])
    preload(model, 7, 31, shared=size - 8)
    burst(model, 12)

    overrun = model.pool_use[0] - size
    assert overrun > OLD_RESERVE
    assert overrun <= RESERVE


def test_min_guarantee_admits_past_full_pool():
    model = burst_model(min_guarantee=100)
    size = 1000
    pool_sizes(model, [size, 0, 0, 0])
    preload(model, 7, 31, shared=size)
    for _ in range(4):
        burst(model, 16, cells=50)

    guarantees = 255 * 100
    overrun = model.pool_use[0] - size
    assert overrun == guarantees
    assert overrun > RESERVE
    assert overrun <= RESERVE + guarantees + 100


def test_min_class_passes_guarantee_by_unseen_events():
    model = ready_model()
    program(model, 0, 0, min_guarantee=63, alpha=15)
    for _ in range(2):
        model.step({0: Enqueue(0, 0, 63), 1: Enqueue(0, 0, 63)})
        assert all(model.decisions[lane].accept for lane in (0, 1))
    for _ in range(4):
        model.step()
    assert model.slices[0].shared[0] == 63 + UNSEEN
    assert model.pool_use[0] == 63 + UNSEEN


def test_random_incast_stays_within_sizing_rule():
    rng = random.Random(11)
    model = ready_model()
    sizes = [600, 900, 300, 1200]
    pool_sizes(model, sizes, 700)
    guarantees = [0] * 5
    for index in range(8):
        for group in range(32):
            config = program(model, index, group, min_guarantee=rng.choice([0, 10, 40]), alpha=rng.randrange(4),
                             pool=rng.randrange(4), headroom_limit=rng.choice([0, 200]),
                             lossless=rng.random() < 0.5)
            if config.min_guarantee:
                guarantees[config.pool] += config.min_guarantee + UNSEEN
    outstanding = [[] for _ in range(16)]
    worst = [0] * 5
    for _ in range(1500):
        enqueues, credits = {}, {}
        for lane in range(16):
            enqueues[lane] = Enqueue(rng.randrange(2), rng.randrange(8), rng.randrange(32, 64))
            if outstanding[lane] and rng.random() < 0.3:
                credits[lane] = outstanding[lane].pop(0)
        model.step(enqueues, credits)
        for lane, admit in enumerate(model.decisions):
            if admit.accept:
                event = enqueues[lane]
                outstanding[lane].append(Credit(event.port, event.priority, event.cells, admit.headroom))
        for pool in range(4):
            worst[pool] = max(worst[pool], model.pool_use[pool] - sizes[pool])
        worst[4] = max(worst[4], model.pool_use[4] - 700)

    assert max(worst) > 0
    for pool in range(4):
        assert worst[pool] <= RESERVE + guarantees[pool]
    assert worst[4] <= RESERVE
    assert pools_match_counters(model)
