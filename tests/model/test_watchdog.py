from mmu_model import IRQ_STATUS, STORM_STATE, WATCHDOG_RESTORE, WATCHDOG_TIMEOUT
from scenario import ready_model, slice_read, slice_write


def watchdog_model(slice_index=0, timeout=3, restore=2):
    model = ready_model()
    assert slice_write(model, slice_index, WATCHDOG_TIMEOUT, timeout) == 0
    assert slice_write(model, slice_index, WATCHDOG_RESTORE, restore) == 0
    return model


def first_cycle(outputs, bit, level=1):
    for out in outputs:
        if (out.watchdog_storm >> bit) & 1 == level:
            return out.cycle
    return None


def test_storm_flagged_within_window():
    timeout = 3
    for slice_index, queue in ((0, 5), (3, 17), (7, 31)):
        model = watchdog_model(slice_index, timeout)
        bit = 32 * slice_index + queue
        start = model.cycle
        outputs = model.idle(32 * (timeout + 2), egress_paused=1 << bit)

        flagged = first_cycle(outputs, bit)
        assert flagged is not None
        assert start + 32 * (timeout - 1) <= flagged <= start + 32 * (timeout + 1) + 8
        assert outputs[-1].watchdog_storm == 1 << bit
        assert slice_read(model, slice_index, STORM_STATE) == (0, 1 << queue)
        assert model.read(IRQ_STATUS)[1] == 1 << (16 + slice_index)


def test_storm_restored_after_unpaused_visits():
    model = watchdog_model(timeout=2, restore=3)
    model.idle(32 * 4, egress_paused=1 << 9)
    assert model.slices[0].storm[9]
    release = model.cycle
    outputs = model.idle(32 * 5)

    cleared = first_cycle(outputs, 9, level=0)
    assert cleared is not None
    assert release + 32 * 2 <= cleared <= release + 32 * 4 + 8
    assert model.read(IRQ_STATUS)[1] == 1 << 16


def test_pause_gap_clears_paused_count():
    model = watchdog_model(timeout=3)
    model.idle(64, egress_paused=1 << 4)
    model.idle(32)
    outputs = model.idle(64, egress_paused=1 << 4)

    assert first_cycle(outputs, 4) is None
    assert not model.slices[0].storm[4]


def test_restore_count_cleared_by_pause():
    model = watchdog_model(timeout=1, restore=3)
    model.idle(40, egress_paused=1 << 2)
    assert model.slices[0].storm[2]
    model.idle(64)
    model.idle(32, egress_paused=1 << 2)
    model.idle(64)

    assert model.slices[0].storm[2]


def visit_offset(queue):
    for offset in range(32):
        model = watchdog_model(timeout=1)
        model.idle(offset)
        model.step(egress_paused=1 << queue)
        if model.slices[0].storm[queue]:
            return offset
    return None


def test_storm_on_exactly_the_timeout_visit():
    offset = visit_offset(6)
    model = watchdog_model(timeout=4)
    model.idle(offset)
    states = []
    for _ in range(32 * 3 + 1):
        model.step(egress_paused=1 << 6)
        states.append(slice_read(model, 0, STORM_STATE)[1])

    assert states[32 * 3 - 1] == 0
    assert states[32 * 3] == 1 << 6


def test_restore_on_exactly_the_restore_visit():
    offset = visit_offset(6)
    model = watchdog_model(timeout=1, restore=3)
    model.idle(offset)
    model.step(egress_paused=1 << 6)
    model.idle(31)
    states = [slice_read(model, 0, STORM_STATE)[1] for _ in range(1)]
    for _ in range(32 * 2 + 1):
        model.step()
        states.append(slice_read(model, 0, STORM_STATE)[1])

    assert states[32 * 2] == 1 << 6
    assert states[32 * 2 + 1] == 0


def test_flag_within_bound_from_worst_phase():
    timeout = 2
    offset = visit_offset(6)
    model = watchdog_model(timeout=timeout)
    model.idle(offset + 1)
    start = model.cycle
    outputs = model.idle(32 * (timeout + 1) + 9, egress_paused=1 << 6)

    flagged = first_cycle(outputs, 6)
    assert flagged is not None
    assert flagged <= start + 32 * (timeout + 1) + 8


def test_one_queue_visited_per_cycle():
    hits = []
    for offset in range(32):
        model = watchdog_model(timeout=1)
        model.idle(offset)
        model.step(egress_paused=1 << 6)
        model.idle(40)
        hits.append(model.slices[0].storm[6])

    assert hits.count(True) == 1
