from mmu_model import PAUSE_REFRESH, Credit, Enqueue
from scenario import pool_sizes, preload, program, ready_model, slice_write


def lossless_model(size=1000, alpha=6, xon_offset=20, headroom_pool=1000, min_guarantee=0):
    model = ready_model()
    program(model, 0, 0, alpha=alpha, xon_offset=xon_offset, lossless=True, headroom_limit=200,
            min_guarantee=min_guarantee)
    pool_sizes(model, [size, 0, 0, 0], headroom_pool)
    return model


def settle(model):
    model.idle(8)


def xoff(model, group=0):
    return model.slices[0].xoff[group]


def test_xoff_when_use_above_min_reaches_threshold():
    model = lossless_model()
    model.step({0: Enqueue(0, 0, 62), 1: Enqueue(0, 0, 62)})
    assert not xoff(model)

    model.step({0: Enqueue(0, 0, 1)})

    assert xoff(model)


def test_hysteresis_between_threshold_and_offset():
    model = lossless_model()
    model.step({0: Enqueue(0, 0, 63), 1: Enqueue(0, 0, 63)})
    assert xoff(model)
    settle(model)

    model.step(credits={0: Credit(0, 0, 10)})
    assert xoff(model)
    settle(model)

    model.step(credits={0: Credit(0, 0, 16)})
    assert xoff(model)
    settle(model)

    model.step(credits={0: Credit(0, 0, 11)})
    assert model.slices[0].shared[0] == 89
    assert not xoff(model)


def test_xoff_while_headroom_in_use():
    model = lossless_model(size=0)
    model.step({0: Enqueue(0, 0, 5)})
    assert model.decisions[0].kind == "headroom"
    assert xoff(model)


def test_threshold_counts_only_use_above_min():
    model = lossless_model(min_guarantee=200)
    model.step({0: Enqueue(0, 0, 63), 1: Enqueue(0, 0, 63)})
    model.step({0: Enqueue(0, 0, 63)})

    assert model.slices[0].shared[0] == 189
    assert not xoff(model)


def test_empty_group_goes_xon_whatever_the_threshold():
    model = lossless_model(size=100, alpha=3, xon_offset=500)
    model.step({0: Enqueue(0, 0, 60), 1: Enqueue(0, 0, 60)})
    settle(model)
    assert model.free_space()[0] == 0
    assert xoff(model)

    model.step(credits={0: Credit(0, 0, 60)})
    assert xoff(model)
    last = model.cycle
    model.step(credits={0: Credit(0, 0, 60)})
    outputs = model.idle(7)

    assert not xoff(model)
    assert [out.cycle for out in outputs if out.pause_valid & 1] == [last + 6]
    assert outputs[5].xoff(0) == 0
    assert outputs[4].xoff(0) == 1


def test_offset_above_threshold_compares_signed():
    model = lossless_model(size=40, alpha=3, xon_offset=50)
    preload(model, 0, 0, shared=5, headroom=4)
    model.step({0: Enqueue(0, 0, 1)})
    assert xoff(model)
    settle(model)
    assert model.free_space()[0] == 34

    model.step(credits={0: Credit(0, 0, 4, True)})
    assert model.slices[0].shared[0] == 6
    assert xoff(model)

    model.step(credits={0: Credit(0, 0, 6)})
    assert not xoff(model)


def test_dropped_enqueue_evaluates_its_group():
    model = lossless_model(size=100, alpha=3, xon_offset=0, headroom_pool=0)
    program(model, 0, 1, alpha=0)
    model.step({0: Enqueue(0, 0, 60), 1: Enqueue(0, 1, 63)})
    assert not xoff(model)
    settle(model)
    assert model.free_space()[0] == 0

    model.step({0: Enqueue(0, 0, 10)})

    assert model.decisions[0].kind == "drop"
    assert xoff(model)


def test_lossy_group_never_pauses():
    model = ready_model()
    program(model, 0, 0, alpha=3)
    pool_sizes(model, [63, 0, 0, 0])
    model.step({0: Enqueue(0, 0, 63), 1: Enqueue(0, 0, 63)})
    model.idle(8)

    assert model.slices[0].shared[0] == 126
    assert not xoff(model)
    assert all(out.pause_xoff == 0 for out in model.idle(3))


def test_group_without_events_keeps_its_state():
    model = lossless_model(size=100, alpha=3, xon_offset=0)
    model.step({0: Enqueue(0, 0, 63), 1: Enqueue(0, 0, 63)})
    assert xoff(model)
    pool_sizes(model, [5000, 0, 0, 0], 1000)
    settle(model)
    assert xoff(model)

    model.step({0: Enqueue(0, 0, 1)})

    assert not xoff(model)


def test_xoff_on_pins_six_cycles_after_event():
    model = lossless_model()
    start = model.cycle
    model.step({0: Enqueue(0, 3, 1)})
    model.step({0: Enqueue(0, 0, 63), 1: Enqueue(0, 0, 63)})
    outputs = model.idle(8)

    changes = [out.cycle for out in outputs if out.pause_valid]
    assert changes == [start + 1 + 6]
    assert outputs[5].xoff(0) == 0b1
    assert outputs[4].pause_xoff == 0
    assert outputs[5].pause_valid == 0b1


def test_pause_refresh_while_xoff():
    model = lossless_model()
    assert slice_write(model, 0, PAUSE_REFRESH, 10) == 0
    model.step({0: Enqueue(0, 0, 63), 1: Enqueue(0, 0, 63)})
    first = model.cycle - 1 + 6
    outputs = model.idle(40)

    valid = [out.cycle for out in outputs if out.pause_valid & 1]
    assert valid[:4] == [first, first + 10, first + 20, first + 30]
    assert all(out.pause_valid & ~1 == 0 for out in outputs)


def test_no_refresh_while_all_xon():
    model = lossless_model()
    assert slice_write(model, 0, PAUSE_REFRESH, 4) == 0
    outputs = model.idle(30)

    assert not any(out.pause_valid for out in outputs)


def test_refresh_zero_acts_as_one():
    model = lossless_model()
    assert slice_write(model, 0, PAUSE_REFRESH, 0) == 0
    model.step({0: Enqueue(0, 0, 63), 1: Enqueue(0, 0, 63)})
    outputs = model.idle(12)

    assert [out.pause_valid & 1 for out in outputs[5:]] == [1] * 7
