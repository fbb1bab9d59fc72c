from mmu_model import (DECERR, HEADROOM_USE, ID, IRQ_ENABLE, IRQ_STATUS, OKAY, PAUSE_REFRESH, POOL_SIZE,
                       POOL_USE, PRIORITY_MAP, SHARED_USE, SLICE_READY, SLICE_STATUS, SLVERR, TEST_ACCESS,
                       WATCHDOG_RESTORE, WATCHDOG_TIMEOUT, GROUP_STATE, Credit, Enqueue, GroupConfig)
from scenario import (cfg_hi, cfg_lo, pool_sizes, preload, program, ready_model, slice_read, slice_write)

IDENTITY = sum(priority << (3 * priority) for priority in range(8))


def test_reset_values():
    model = ready_model()

    assert model.read(ID) == (OKAY, 0x4D550118)
    assert model.read(POOL_SIZE) == (OKAY, 0)
    assert model.read(TEST_ACCESS) == (OKAY, 0)
    assert model.read(SLICE_READY) == (OKAY, 0xFF)
    assert slice_read(model, 2, PAUSE_REFRESH) == (OKAY, 0x4000)
    assert slice_read(model, 2, WATCHDOG_TIMEOUT) == (OKAY, 3313892)
    assert slice_read(model, 2, WATCHDOG_RESTORE) == (OKAY, 3313892)
    assert slice_read(model, 2, PRIORITY_MAP + 4) == (OKAY, IDENTITY)
    assert slice_read(model, 2, SLICE_STATUS) == (OKAY, 1)
    assert slice_read(model, 2, GROUP_STATE + 4 * 31) == (OKAY, 0)


def test_unmapped_addresses_answer_decerr():
    model = ready_model()

    for address in (0x0004, 0x0050, 0x0078, 0x7FFC):
        assert model.read(address) == (DECERR, 0)
        assert model.write(address, 1) == DECERR
    for offset in (0x180 + 0x100, 0x210, 0x418, 0x424, 0xFFC):
        assert slice_read(model, 1, offset) == (DECERR, 0)
        assert slice_write(model, 1, offset, 1) == DECERR


def test_read_only_writes_are_ignored():
    model = ready_model()
    preload(model, 0, 0, shared=12)

    assert model.write(POOL_USE, 99) == OKAY
    assert model.write(ID, 99) == OKAY
    assert slice_write(model, 0, SHARED_USE, 99) == OKAY
    assert model.read(POOL_USE) == (OKAY, 12)
    assert slice_read(model, 0, SHARED_USE) == (OKAY, 12)


def test_partial_write_strobe_is_refused():
    model = ready_model()

    assert model.write(POOL_SIZE, 500, strobe=0x3) == SLVERR
    assert model.write(model.slice_address(0, PAUSE_REFRESH), 7, strobe=0xE) == SLVERR
    assert model.read(POOL_SIZE) == (OKAY, 0)
    assert slice_read(model, 0, PAUSE_REFRESH) == (OKAY, 0x4000)


def test_register_fields_keep_their_width():
    model = ready_model()
    model.write(POOL_SIZE + 8, 0xFFFFFFFF)
    slice_write(model, 0, PAUSE_REFRESH, 0x12345)
    slice_write(model, 0, WATCHDOG_TIMEOUT, 0xFFFFFFFF)

    assert model.read(POOL_SIZE + 8) == (OKAY, 0xFFFFF)
    assert slice_read(model, 0, PAUSE_REFRESH) == (OKAY, 0x2345)
    assert slice_read(model, 0, WATCHDOG_TIMEOUT) == (OKAY, 0x3FFFFF)


def test_counters_readable():
    model = ready_model()
    program(model, 0, 9, lossless=True, headroom_limit=50)
    pool_sizes(model, [0, 0, 0, 0], 100)
    model.step({0: Enqueue(1, 1, 7)})

    assert slice_read(model, 0, HEADROOM_USE + 8 * 9) == (OKAY, 7)
    assert slice_read(model, 0, GROUP_STATE + 4 * 9) == (OKAY, 0b1100)


def test_configuration_commit_takes_staging_and_high_bits():
    model = ready_model()
    config = GroupConfig(min_guarantee=1234, headroom_limit=4321, alpha=9, pool=2, xon_offset=777, lossless=True)
    word = config.word()

    assert slice_write(model, 3, cfg_lo(7), word & 0xFFFFFFFF) == OKAY
    assert model.slices[3].config[7] == GroupConfig()
    assert slice_read(model, 3, cfg_lo(20)) == (OKAY, word & 0xFFFFFFFF)
    assert slice_write(model, 3, cfg_hi(7), (word >> 32) | 0xFFFFC000) == OKAY

    assert model.slices[3].config[7] == config
    assert slice_read(model, 3, cfg_hi(7)) == (OKAY, 0)
    assert slice_read(model, 3, GROUP_STATE + 4 * 7) == (OKAY, 0b110)


def test_last_staging_write_is_committed():
    model = ready_model()
    first = GroupConfig(min_guarantee=10).word()
    second = GroupConfig(min_guarantee=20, alpha=4).word()
    slice_write(model, 0, cfg_lo(3), first & 0xFFFFFFFF)
    slice_write(model, 0, cfg_lo(5), second & 0xFFFFFFFF)
    slice_write(model, 0, cfg_hi(3), 0)

    assert model.slices[0].config[3] == GroupConfig(min_guarantee=20, alpha=4)
    assert model.slices[0].config[5] == GroupConfig()


def test_commit_applies_to_next_event():
    model = ready_model()
    model.step({0: Enqueue(0, 0, 10)})
    assert model.decisions[0].kind == "drop"
    program(model, 0, 0, min_guarantee=10)
    model.step({0: Enqueue(0, 0, 10)})

    assert model.decisions[0].kind == "min"


def test_live_group_pool_change_refused():
    model = ready_model()
    program(model, 0, 0, min_guarantee=100, pool=1)
    model.step({0: Enqueue(0, 0, 30)})
    before = model.slices[0].config[0]

    assert model.configure(0, 0, GroupConfig(min_guarantee=100, pool=2)) == SLVERR
    assert model.configure(0, 0, GroupConfig(min_guarantee=100, pool=1, lossless=True)) == SLVERR
    assert model.slices[0].config[0] == before

    model.step(credits={0: Credit(0, 0, 30)})
    model.idle(4)
    assert model.configure(0, 0, GroupConfig(min_guarantee=100, pool=2)) == OKAY
    assert model.slices[0].config[0].pool == 2


def test_threshold_change_on_live_group_taken():
    model = ready_model()
    program(model, 0, 0, min_guarantee=100, pool=1, lossless=True)
    model.step({0: Enqueue(0, 0, 30)})

    assert model.configure(0, 0, GroupConfig(min_guarantee=50, alpha=7, xon_offset=9, pool=1, lossless=True)) == OKAY
    assert model.slices[0].config[0].alpha == 7


def test_commit_refused_while_event_of_port_in_pipeline():
    for age in range(6):
        model = ready_model()
        model.step({0: Enqueue(2, 4, 5)})
        model.idle(age)
        response = model.configure(0, 2 * 8 + 1, GroupConfig(pool=3, lossless=True))

        assert model.slices[0].shared == [0] * 32
        assert response == (SLVERR if age < 4 else OKAY), age


def test_commit_on_other_port_not_blocked():
    model = ready_model()
    model.step({0: Enqueue(2, 4, 5)})

    assert model.configure(0, 3 * 8, GroupConfig(pool=3)) == OKAY


def test_priority_map_moves_charge_and_pause():
    model = ready_model()
    new_map = IDENTITY & ~(0x7 << 15) | 2 << 15
    assert slice_write(model, 0, PRIORITY_MAP + 4, new_map) == OKAY
    program(model, 0, 8 + 2, alpha=3, lossless=True)
    pool_sizes(model, [63, 0, 0, 0])

    model.step({0: Enqueue(1, 5, 63), 1: Enqueue(1, 5, 63)})
    outputs = model.idle(6)

    assert model.slices[0].shared[8 + 2] == 126
    assert model.slices[0].shared[8 + 5] == 0
    assert outputs[-1].xoff(1) == (1 << 2) | (1 << 5)


def test_priority_map_write_refused_on_live_port():
    model = ready_model()
    program(model, 0, 8 + 6, min_guarantee=100)
    model.step({0: Enqueue(1, 6, 3)})
    model.idle(4)
    leaves_live_group = IDENTITY & ~(0x7 << 18)
    joins_live_group = IDENTITY & ~(0x7 << 3) | 6 << 3
    misses_live_group = IDENTITY & ~(0x7 << 3)

    assert slice_write(model, 0, PRIORITY_MAP + 4, leaves_live_group) == SLVERR
    assert slice_write(model, 0, PRIORITY_MAP + 4, joins_live_group) == SLVERR
    assert slice_write(model, 0, PRIORITY_MAP + 4, IDENTITY) == OKAY
    assert slice_read(model, 0, PRIORITY_MAP + 4) == (OKAY, IDENTITY)
    assert slice_write(model, 0, PRIORITY_MAP + 4, misses_live_group) == OKAY
    assert slice_read(model, 0, PRIORITY_MAP + 4) == (OKAY, misses_live_group)


def test_priority_map_write_refused_while_event_in_pipeline():
    for age in range(6):
        model = ready_model()
        model.step(credits={1: Credit(3, 0, 0)})
        model.idle(age)

        assert slice_write(model, 0, PRIORITY_MAP + 12, IDENTITY) == OKAY
        response = slice_write(model, 0, PRIORITY_MAP + 12, 0)
        assert response == (SLVERR if age < 4 else OKAY), age


def test_interrupt_status_write_one_to_clear():
    model = ready_model()
    model.step(credits={4: Credit(0, 0, 1)})
    assert model.read(IRQ_STATUS) == (OKAY, 1 << 2)
    assert not model.irq

    model.write(IRQ_ENABLE, 1 << 2)
    assert model.irq
    model.write(IRQ_STATUS, 1 << 3)
    assert model.irq
    model.write(IRQ_STATUS, 1 << 2)

    assert model.read(IRQ_STATUS) == (OKAY, 0)
    assert not model.irq


def test_axi_reset_alone_changes_nothing():
    def run(with_axi_reset):
        model = ready_model()
        pool_sizes(model, [300, 200, 0, 0], 100)
        for group in range(32):
            program(model, 0, group, alpha=3, lossless=group % 2 == 1, headroom_limit=40, pool=group % 2)
        model.write(IRQ_ENABLE, 0xFFFFFF)
        trace = []
        for cycle in range(80):
            if with_axi_reset and cycle == 40:
                model.axi_reset()
            out = model.step({0: Enqueue(cycle % 4, cycle % 8, 20), 1: Enqueue(1, 1, 9)},
                             {0: Credit(0, 0, 5)} if cycle % 3 == 0 else {})
            trace.append((out.admit_valid, out.admit_accept, out.admit_headroom, out.pause_valid, out.pause_xoff))
        registers = [model.read(address) for address in (POOL_SIZE, POOL_SIZE + 4, 0x20, POOL_USE, IRQ_STATUS,
                                                          IRQ_ENABLE)]
        return trace, registers

    assert run(True) == run(False)


def test_pool_use_register_matches_counters():
    model = ready_model()
    program(model, 5, 0, min_guarantee=50, pool=3)
    program(model, 5, 1, lossless=True, headroom_limit=50)
    pool_sizes(model, [0, 0, 0, 0], 100)
    model.step({10: Enqueue(0, 0, 30), 11: Enqueue(0, 1, 20)})

    assert model.read(POOL_USE + 12) == (OKAY, 30)
    assert model.read(0x0040) == (OKAY, 20)


def test_groups_per_port_in_identity():
    model = ready_model(groups_per_port=5)

    assert model.read(ID) == (OKAY, 0x4D550115)


def test_cfg_hi_to_unmapped_group_with_fewer_groups():
    model = ready_model(groups_per_port=6)

    assert slice_write(model, 0, cfg_hi(23), 0) == OKAY
    assert slice_write(model, 0, cfg_hi(24), 0) == DECERR
    assert slice_read(model, 0, SHARED_USE + 8 * 24) == (DECERR, 0)
    assert slice_read(model, 0, GROUP_STATE + 4 * 24) == (DECERR, 0)
