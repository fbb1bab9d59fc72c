from mmu_model import (FREE_AGE, HEADROOM_POOL_SIZE, IRQ_ENABLE, IRQ_POOL_EXHAUSTED, IRQ_STATUS, OKAY, POOL_SIZE,
                       Credit, Enqueue)
from scenario import pool_sizes, program, ready_model

HEADROOM_BIT = 1 << (IRQ_POOL_EXHAUSTED + 4)


def pool_bit(pool):
    return 1 << (IRQ_POOL_EXHAUSTED + pool)


def exhaustion_bits(model):
    return model.read(IRQ_STATUS)[1] & (0x1F << IRQ_POOL_EXHAUSTED)


# Group g of slice 0 sits in pool g with T = F. Group 31 is lossless, and its alpha of 1/4096 keeps it out of
# shared, so it takes headroom only.
def pool_model(sizes=(100, 100, 100, 100), headroom=100):
    model = ready_model()
    for group in range(4):
        program(model, 0, group, alpha=3, pool=group)
    program(model, 0, 31, alpha=15, pool=3, lossless=True, headroom_limit=4000)
    pool_sizes(model, sizes, headroom)
    model.step()
    return model


def fill(model, group, cells):
    port, priority = group // 8, group % 8
    events = {}
    for lane in range(2):
        share = min(cells, 63)
        events[lane] = Enqueue(port, priority, share)
        cells -= share
    assert cells == 0
    model.step(events)
    return [model.decisions[lane].kind for lane in range(2)]


def test_each_pool_sets_its_own_bit_when_it_runs_out():
    for pool in range(5):
        model = pool_model()
        kinds = fill(model, 31 if pool == 4 else pool, 100)
        assert kinds == (["headroom"] * 2 if pool == 4 else ["shared"] * 2)
        model.idle(FREE_AGE)

        assert model.free_space()[pool] == 0
        assert exhaustion_bits(model) == pool_bit(pool)


def test_bit_set_at_end_of_first_cycle_with_no_free_space():
    model = pool_model()
    fill(model, 1, 100)
    seen = []
    for _ in range(FREE_AGE + 1):
        free = model.free_space()[1]
        model.step()
        seen.append((free, bool(exhaustion_bits(model))))

    assert seen == [(100, False)] * (FREE_AGE - 1) + [(0, True), (0, True)]


def test_pool_left_at_size_zero_never_sets():
    model = pool_model(sizes=(0, 100, 100, 100), headroom=0)
    model.step({0: Enqueue(0, 0, 5)})
    model.idle(2 * FREE_AGE)

    assert model.free_space()[0] == 0
    assert exhaustion_bits(model) == 0


def test_core_reset_counts_as_no_free_space():
    model = pool_model()
    model.core_reset()
    model.wait_ready()
    pool_sizes(model, (0, 0, 0, 0), 0)
    model.idle(4)

    assert exhaustion_bits(model) == 0


def test_size_write_of_zero_sets_bit():
    model = pool_model()
    assert model.write(POOL_SIZE + 8, 0) == OKAY
    model.step()

    assert exhaustion_bits(model) == pool_bit(2)


def test_size_write_below_use_sets_bit():
    model = pool_model(sizes=(100, 100, 100, 200))
    fill(model, 3, 120)
    model.idle(FREE_AGE)
    assert model.free_space()[3] == 80
    assert exhaustion_bits(model) == 0

    assert model.write(POOL_SIZE + 12, 90) == OKAY
    model.step()

    assert exhaustion_bits(model) == pool_bit(3)


def test_size_write_and_exhausting_use_in_one_cycle_form_one_value():
    # The use change reaches F in the step after the last idle one, together with the size write.
    for new_size, expected in ((150, 0), (100, pool_bit(0)), (60, pool_bit(0))):
        model = pool_model()
        fill(model, 0, 100)
        model.idle(FREE_AGE - 1)
        assert model.last_free[0] == 100
        assert model.write(POOL_SIZE, new_size) == OKAY
        model.step()

        assert exhaustion_bits(model) == expected


def test_bit_held_after_free_space_returns():
    model = pool_model()
    fill(model, 0, 100)
    model.idle(FREE_AGE)
    model.step(credits={0: Credit(0, 0, 50)})
    model.idle(FREE_AGE + 2)

    assert model.free_space()[0] == 50
    assert exhaustion_bits(model) == pool_bit(0)


def test_write_one_clears_only_its_bits():
    model = pool_model()
    fill(model, 0, 100)
    model.write(HEADROOM_POOL_SIZE, 0)
    model.idle(FREE_AGE)
    assert exhaustion_bits(model) == pool_bit(0) | HEADROOM_BIT

    model.write(IRQ_STATUS, pool_bit(0) | pool_bit(1))
    assert exhaustion_bits(model) == HEADROOM_BIT


def test_pool_running_out_while_set_keeps_bit():
    model = pool_model()
    model.write(POOL_SIZE, 0)
    model.step()
    model.write(POOL_SIZE, 100)
    model.step()
    model.write(POOL_SIZE, 0)
    model.step()

    assert exhaustion_bits(model) == pool_bit(0)


def test_bit_set_again_after_clear():
    model = pool_model()
    model.write(POOL_SIZE, 0)
    model.step()
    model.write(IRQ_STATUS, pool_bit(0))
    assert exhaustion_bits(model) == 0

    model.write(POOL_SIZE, 100)
    model.idle(3)
    assert exhaustion_bits(model) == 0
    model.write(POOL_SIZE, 0)
    model.step()

    assert exhaustion_bits(model) == pool_bit(0)


def test_set_and_clear_in_one_cycle_keeps_bit():
    model = pool_model()
    fill(model, 2, 100)
    model.idle(FREE_AGE - 1)
    model.write(IRQ_STATUS, pool_bit(2))
    model.step()

    assert exhaustion_bits(model) == pool_bit(2)

    model.write(IRQ_STATUS, pool_bit(2))
    model.step()
    assert exhaustion_bits(model) == 0


def test_irq_is_or_of_status_and_enable():
    model = pool_model()
    model.write(IRQ_ENABLE, pool_bit(1) | HEADROOM_BIT)
    assert model.read(IRQ_ENABLE) == (OKAY, pool_bit(1) | HEADROOM_BIT)
    model.write(POOL_SIZE, 0)
    model.step()
    assert model.irq is False

    model.write(HEADROOM_POOL_SIZE, 0)
    model.step()
    assert model.irq is True

    model.write(IRQ_ENABLE, pool_bit(0))
    assert model.irq is True
    model.write(IRQ_STATUS, pool_bit(0))
    assert model.irq is False


def test_enable_written_with_set_raises_irq():
    model = pool_model()
    fill(model, 1, 100)
    model.idle(FREE_AGE - 1)
    model.write(IRQ_ENABLE, pool_bit(1))
    assert model.irq is False
    model.step()

    assert model.irq is True


def test_core_reset_clears_bits_and_enable():
    model = pool_model()
    model.write(IRQ_ENABLE, 0x1F << IRQ_POOL_EXHAUSTED)
    model.write(POOL_SIZE + 4, 0)
    model.step()
    assert model.irq is True

    model.core_reset()
    assert model.read(IRQ_STATUS) == (OKAY, 0)
    assert model.read(IRQ_ENABLE) == (OKAY, 0)
    assert model.irq is False


def test_axi_reset_keeps_bits_and_enable():
    model = pool_model()
    model.write(IRQ_ENABLE, pool_bit(3))
    model.write(POOL_SIZE + 12, 0)
    model.step()
    model.axi_reset()

    assert exhaustion_bits(model) == pool_bit(3)
    assert model.read(IRQ_ENABLE) == (OKAY, pool_bit(3))
    assert model.irq is True
