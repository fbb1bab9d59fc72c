from mmu_model import (BIST_START, IRQ_ENABLE, IRQ_STATUS, OKAY, PAUSE_REFRESH, POOL_SIZE, REFRESH_DEFAULT,
                       SLICE_READY, SLICE_STATUS, SLVERR, STORM_STATE, TEST_ACCESS, WATCHDOG_TIMEOUT, Credit, Enqueue,
                       GroupConfig, MmuModel)
from scenario import pool_sizes, pools_match_counters, program, ready_model, slice_read, slice_write


def test_slices_ready_together_within_40_cycles():
    model = MmuModel(groups_per_port=8)
    outputs = model.idle(45)
    ready = [out.cycle for out in outputs if out.slice_ready == 0xFF]

    assert ready and ready[0] <= 40
    assert all(out.slice_ready in (0, 0xFF) for out in outputs)


def test_events_before_ready_are_discarded():
    model = MmuModel(groups_per_port=8)
    outputs = []
    for _ in range(8):
        outputs.append(model.step({0: Enqueue(0, 0, 5)}, {1: Credit(0, 0, 5)}))
    outputs += model.idle(6)

    assert not any(out.admit_valid for out in outputs)
    assert model.slices[0].shared[0] == 0
    assert model.pool_use == [0] * 5
    assert model.irq_status == 1


def test_pause_all_xoff_until_ready():
    model = MmuModel(groups_per_port=8)
    outputs = model.idle(45)
    first = next(index for index, out in enumerate(outputs) if out.slice_ready)

    assert all(out.pause_xoff == (1 << 256) - 1 for out in outputs[:first])
    assert outputs[0].pause_valid == (1 << 32) - 1
    assert all(out.pause_valid == 0 for out in outputs[1:first])
    assert outputs[first].pause_xoff == 0
    assert outputs[first].pause_valid == (1 << 32) - 1
    assert all(out.pause_valid == 0 for out in outputs[first + 1:])


def test_slice_access_refused_until_ready():
    model = MmuModel(groups_per_port=8)
    while model.read(SLICE_READY)[1] != 0xFF:
        assert slice_read(model, 0, SLICE_STATUS) == (SLVERR, 0)
        assert slice_write(model, 6, 0x400, 5) == SLVERR
        assert model.write(POOL_SIZE, 5) == OKAY
        model.step()

    assert slice_read(model, 0, SLICE_STATUS) == (OKAY, 1)
    assert slice_write(model, 6, 0x400, 5) == OKAY


def test_core_reset_mid_traffic_keeps_pools_equal_to_groups():
    model = ready_model()
    pool_sizes(model, [2000, 2000, 0, 0], 500)
    for group in range(32):
        program(model, 1, group, alpha=2, pool=group % 2, lossless=True, headroom_limit=200)
    buffered = []
    for cycle in range(60):
        model.step({2: Enqueue(cycle % 4, cycle % 8, 40), 3: Enqueue((cycle + 1) % 4, 3, 63)})
        for lane in (2, 3):
            if model.decisions[lane].accept:
                buffered.append(lane)
    assert sum(model.pool_use) > 1000

    model.core_reset()
    assert model.read(POOL_SIZE) == (OKAY, 0)
    model.wait_ready()
    assert model.slices[1].config[0] == GroupConfig()
    for cycle in range(30):
        model.step(credits={2: Credit(cycle % 4, cycle % 8, 40), 3: Credit(1, 3, 63, True)})
        assert pools_match_counters(model)

    assert model.pool_use == [0] * 5
    assert model.read(IRQ_STATUS)[1] & 1 << 1


def start_bist(model, slice_index):
    return model.write(TEST_ACCESS, 1 << slice_index)


def test_bist_refused_on_busy_slice():
    model = ready_model()
    program(model, 2, 4, min_guarantee=100)
    model.step({4: Enqueue(0, 4, 10)})
    model.idle(5)

    assert start_bist(model, 2) == SLVERR
    assert model.read(TEST_ACCESS) == (OKAY, 1 << 26)
    assert model.read(SLICE_READY) == (OKAY, 0xFF)
    assert model.slices[2].shared[4] == 10


def test_bist_refused_while_event_in_pipeline():
    for age in range(6):
        model = ready_model()
        model.step({5: Enqueue(3, 7, 9)})
        model.idle(age)

        assert model.slices[2].shared == [0] * 32
        assert start_bist(model, 2) == (SLVERR if age < 4 else OKAY), age


def test_bist_run_and_default_configuration():
    model = ready_model()
    program(model, 2, 0, min_guarantee=100, lossless=True)
    program(model, 3, 0, min_guarantee=100)
    model.write(IRQ_ENABLE, 0xFFFFFF)
    model.step({4: Enqueue(0, 1, 1)})
    assert model.decisions[4].kind == "drop"
    assert start_bist(model, 2) == SLVERR
    assert model.read(TEST_ACCESS) == (OKAY, 1 << 26)
    model.idle(4)

    assert start_bist(model, 2) == OKAY
    assert model.read(TEST_ACCESS) == (OKAY, 1 << 2)
    assert slice_read(model, 2, SLICE_STATUS) == (SLVERR, 0)
    start = model.cycle
    outputs = []
    for _ in range(420):
        outputs.append(model.step({4: Enqueue(0, 0, 1), 6: Enqueue(0, 0, 1)}, {5: Credit(0, 0, 1)}))

    busy = [out.cycle for out in outputs if not (out.slice_ready >> 2) & 1]
    assert busy[0] == start
    assert len(busy) == busy[-1] - start + 1 < 400
    for out in outputs[5:len(busy) + 5]:
        assert (out.admit_valid >> 4) & 1 == 0
    for out in outputs[:len(busy)]:
        assert out.xoff(8) == 0xFF and out.xoff(11) == 0xFF
        assert (out.slice_ready >> 3) & 1
    assert (outputs[10].admit_valid >> 6) & 1
    assert model.read(TEST_ACCESS) == (OKAY, 1 << 10)
    assert model.read(IRQ_STATUS)[1] & (1 << 10 | 1 << 2) == 1 << 10 | 1 << 2
    assert model.irq
    assert slice_read(model, 2, SLICE_STATUS) == (OKAY, 1 | 1 << 6)
    assert model.slices[2].config[0] == GroupConfig()
    assert model.slices[3].config[0].min_guarantee == 100


def test_bist_clears_watchdog_flags():
    model = ready_model()
    assert slice_write(model, 5, WATCHDOG_TIMEOUT, 1) == OKAY
    paused = 0xFFFFFFFF << (32 * 5)
    model.idle(40, egress_paused=paused)
    assert model.step(egress_paused=paused).watchdog_storm == paused

    assert start_bist(model, 5) == OKAY
    outputs = model.idle(400)

    assert outputs[0].watchdog_storm == 0
    assert outputs[-1].watchdog_storm == 0
    assert slice_read(model, 5, STORM_STATE) == (OKAY, 0)


def test_bist_stuck_bit_reported():
    model = ready_model()
    model.slices[6].stuck_macro = 4
    program(model, 6, 0, min_guarantee=10)
    model.step({12: Enqueue(0, 0, 5)})
    assert slice_write(model, 6, BIST_START, 1) == SLVERR
    assert model.read(TEST_ACCESS) == (OKAY, 0)
    model.step(credits={12: Credit(0, 0, 5)})
    model.idle(4)
    assert slice_write(model, 6, BIST_START, 1) == OKAY
    model.idle(400)

    assert model.read(TEST_ACCESS) == (OKAY, 1 << 14 | 1 << 22)
    assert slice_read(model, 6, SLICE_STATUS) == (OKAY, 1 | 1 << 5 | 1 << 6)


def test_several_start_bits_judged_each():
    model = ready_model()
    program(model, 1, 0, min_guarantee=100)
    model.step({2: Enqueue(0, 0, 10)})
    model.idle(4)

    assert model.write(TEST_ACCESS, 0b110) == SLVERR
    assert model.read(TEST_ACCESS) == (OKAY, 0b100 | 1 << 25)


# PAUSE THROUGH A CORE RESET
ALL_PORTS = (1 << 32) - 1


def test_core_reset_asserts_pause_valid_in_every_cycle():
    model = ready_model()
    model.idle(20)
    outputs = model.hold_core_reset(8, enqueues={0: Enqueue(0, 0, 5)}, credits={3: Credit(1, 2, 5)})
    while not outputs[-1].slice_ready:
        outputs.append(model.step({0: Enqueue(0, 0, 5)}))
    ready = len(outputs) - 1

    assert all(out.pause_valid == ALL_PORTS for out in outputs[:8])
    assert all(out.pause_valid == 0 for out in outputs[8:ready])
    assert all(out.pause_xoff == (1 << 256) - 1 for out in outputs[:ready])
    assert outputs[ready].pause_xoff == 0
    assert outputs[ready].pause_valid == ALL_PORTS


def test_core_reset_longer_than_refresh():
    model = ready_model()
    # a refresh period written before the reset does not survive it
    assert slice_write(model, 0, PAUSE_REFRESH, 40) == OKAY
    model.idle(10)
    outputs = model.hold_core_reset(REFRESH_DEFAULT + 30)
    while not outputs[-1].slice_ready:
        outputs.append(model.step())
    ready = len(outputs) - 1

    assert all(out.pause_valid == ALL_PORTS for out in outputs[:REFRESH_DEFAULT + 30])
    assert all(out.pause_valid == 0 for out in outputs[REFRESH_DEFAULT + 30:ready])
    assert outputs[ready].pause_valid == ALL_PORTS
    assert slice_read(model, 0, PAUSE_REFRESH) == (OKAY, REFRESH_DEFAULT)


def test_core_reset_of_all_xoff_port_asserts_pause_valid():
    model = ready_model()
    for group in range(8):
        program(model, 0, group, lossless=True, headroom_limit=100)
        model.slices[0].xoff[group] = True
    assert slice_write(model, 0, PAUSE_REFRESH, 100) == OKAY
    outputs = model.idle(40)
    assert outputs[-1].xoff(0) == 0xFF
    assert outputs[-1].pause_valid & 1 == 0

    # the vector stays all ones, and the reset sends a frame in each of its cycles all the same
    outputs = model.hold_core_reset(3)

    assert [out.pause_valid for out in outputs] == [ALL_PORTS] * 3


def test_first_refresh_after_reset_counts_from_its_last_pause_valid():
    # The sweep is made longer than PAUSE_REFRESH, which the design never does, so that the refresh falls before
    # slice_ready rises.
    model = MmuModel(groups_per_port=8, ready_delay=REFRESH_DEFAULT + 50)
    outputs = model.hold_core_reset(3)
    last = outputs[-1].cycle
    outputs = model.idle(REFRESH_DEFAULT + 50)

    valid = [out.cycle for out in outputs if out.pause_valid & 1]
    assert valid == [last + REFRESH_DEFAULT, last + REFRESH_DEFAULT + 50]
    assert outputs[-1].slice_ready == 0xFF
    assert all(out.pause_valid in (0, ALL_PORTS) for out in outputs)
