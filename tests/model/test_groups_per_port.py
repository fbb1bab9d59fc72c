from mmu_model import OKAY, PRIORITY_MAP, SLVERR, Enqueue
from scenario import cfg_lo, pool_sizes, program, ready_model, slice_read, slice_write


def map_value(entries):
    return sum(entry << (3 * priority) for priority, entry in enumerate(entries))


def test_default_map_with_four_groups():
    model = ready_model(groups_per_port=4)

    assert slice_read(model, 0, PRIORITY_MAP + 4) == (OKAY, map_value([0, 0, 1, 1, 2, 2, 3, 3]))
    program(model, 0, 4 + 2, min_guarantee=100)
    model.step({0: Enqueue(1, 5, 9)})

    assert model.slices[0].shared[4 + 2] == 9
    assert model.slices[0].shared[12 + 2] == 0


def test_map_entries_beyond_groups_refused():
    model = ready_model(groups_per_port=4)

    assert slice_write(model, 0, PRIORITY_MAP, map_value([0, 1, 2, 3, 4, 0, 0, 0])) == SLVERR
    assert slice_read(model, 0, PRIORITY_MAP) == (OKAY, map_value([0, 0, 1, 1, 2, 2, 3, 3]))
    assert slice_read(model, 0, cfg_lo(16)) == (0x3, 0)


def test_non_identity_map_charges_and_pauses_every_priority():
    model = ready_model(groups_per_port=4)
    entries = [0, 1, 2, 2, 2, 3, 3, 1]
    assert slice_write(model, 0, PRIORITY_MAP + 4, map_value(entries)) == OKAY
    program(model, 0, 4 + 3, alpha=3, lossless=True)
    program(model, 0, 4 + 2, min_guarantee=100)
    pool_sizes(model, [63, 0, 0, 0])

    model.step({0: Enqueue(1, 5, 63), 1: Enqueue(1, 6, 63)})
    model.step({0: Enqueue(1, 3, 4)})
    out = model.idle(6)[-1]

    assert model.slices[0].shared[4 + 3] == 126
    assert model.slices[0].shared[4 + 2] == 4
    assert out.xoff(1) == (1 << 5) | (1 << 6)
    assert out.xoff(0) == 0
