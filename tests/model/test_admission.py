import csv
from pathlib import Path

import pytest

from mmu_model import COUNT_MAX, Credit, Enqueue
from scenario import enqueue, pool_sizes, preload, program, ready_model

CASES = list(csv.DictReader(open(Path(__file__).resolve().parents[1] / "cases" / "admission.csv")))


@pytest.mark.parametrize("case", CASES, ids=[case["case"] for case in CASES])
def test_admission_order(case):
    value = {key: int(text) for key, text in case.items() if key not in ("case", "expected")}
    model = ready_model()
    program(model, 0, 0, min_guarantee=value["min_guarantee"], headroom_limit=value["headroom_limit"],
            alpha=value["alpha"], lossless=bool(value["lossless"]))
    preload(model, 0, 0, shared=value["shared"], headroom=value["headroom"])
    pool_sizes(model, [value["free"] + value["shared"], 0, 0, 0], value["free_headroom"] + value["headroom"])

    admit, _ = enqueue(model, 0, 0, 0, value["cells"])

    assert admit.kind == case["expected"]
    assert admit.accept == (case["expected"] != "drop")
    assert admit.headroom == (case["expected"] == "headroom")


def test_shared_needs_counter_to_fit_20_bits():
    model = ready_model()
    program(model, 0, 0, alpha=0, headroom_limit=100, lossless=True)
    preload(model, 0, 0, shared=COUNT_MAX - 9)
    pool_sizes(model, [COUNT_MAX, 0, 0, 0], 100)
    model.pool_use[0] = 0
    model.use_history.extend([(0,) * 5] * model.free_age)

    fits, _ = enqueue(model, 0, 0, 0, 9)
    too_big, _ = enqueue(model, 0, 0, 0, 11)

    assert fits.kind == "shared"
    assert too_big.kind == "headroom"


def test_admit_result_five_cycles_later():
    model = ready_model()
    pool_sizes(model, [1000, 0, 0, 0])
    start = model.cycle
    model.step({3: Enqueue(1, 2, 5)})
    outputs = model.idle(6)

    assert [out.cycle for out in outputs if out.admit_valid] == [start + 5]
    assert outputs[4].admit(3) == (True, False)
    assert outputs[4].admit_valid == 1 << 3


def test_drop_is_reported_as_valid_not_accepted():
    model = ready_model()
    model.step({0: Enqueue(0, 0, 5)})
    out = model.idle(5)[-1]

    assert out.admit(0) == (False, False)


def test_visibility_excludes_previous_cycle():
    model = ready_model()
    program(model, 0, 0, alpha=3)
    pool_sizes(model, [100, 0, 0, 0])

    first, _ = enqueue(model, 0, 0, 0, 60)
    second, _ = enqueue(model, 0, 0, 0, 41)

    assert first.kind == "shared"
    assert second.kind == "shared"
    assert model.slices[0].shared[0] == 101


def test_visibility_includes_two_cycles_back():
    model = ready_model()
    program(model, 0, 0, alpha=3)
    pool_sizes(model, [100, 0, 0, 0])

    enqueue(model, 0, 0, 0, 60)
    model.step()
    later, _ = enqueue(model, 0, 0, 0, 41)

    assert later.kind == "drop"


def test_two_lanes_share_one_snapshot():
    model = ready_model()
    program(model, 0, 0, alpha=3)
    pool_sizes(model, [50, 0, 0, 0])

    model.step({0: Enqueue(0, 0, 50), 1: Enqueue(0, 0, 50)})

    assert [admit.kind for admit in model.decisions[:2]] == ["shared", "shared"]
    assert model.slices[0].shared[0] == 100


def test_four_lanes_merge_on_one_group():
    model = ready_model()
    program(model, 0, 0, min_guarantee=1000)
    preload(model, 0, 0, shared=30)

    model.step({0: Enqueue(0, 0, 7), 1: Enqueue(0, 0, 11)},
               {0: Credit(0, 0, 5), 1: Credit(0, 0, 3)})
    model.step({0: Enqueue(0, 0, 2)})

    assert model.slices[0].shared[0] == 30 + 7 + 11 - 5 - 3 + 2
    assert model.pool_use[0] == 42


def test_credit_headroom_flag_selects_counter():
    model = ready_model()
    program(model, 0, 0, lossless=True, headroom_limit=100)
    preload(model, 0, 0, shared=40, headroom=30)

    model.step(credits={0: Credit(0, 0, 10, True), 1: Credit(0, 0, 4, False)})

    assert model.slices[0].shared[0] == 36
    assert model.slices[0].headroom[0] == 20
    assert model.pool_use[4] == 20


def test_credit_below_zero_clamps_and_sets_error():
    model = ready_model()
    program(model, 0, 0, min_guarantee=100)
    preload(model, 0, 0, shared=5)

    model.step({0: Enqueue(0, 0, 3)}, {0: Credit(0, 0, 6)})
    assert model.slices[0].shared[0] == 2
    assert model.irq_status & 1 == 0

    model.step(credits={1: Credit(0, 0, 9)})

    assert model.slices[0].shared[0] == 0
    assert model.pool_use[0] == 0
    assert model.irq_status & 1 == 1


def test_group_overshoot_is_at_most_three_events():
    model = ready_model()
    program(model, 0, 0, alpha=3)
    pool_sizes(model, [100, 0, 0, 0])
    worst = 0
    for _ in range(40):
        model.step({0: Enqueue(0, 0, 63), 1: Enqueue(0, 0, 63)})
        worst = max(worst, model.slices[0].shared[0])

    assert worst > 100
    assert worst <= 100 + 3 * 63
