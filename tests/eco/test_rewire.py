"""The patch may let a change enter at one input pin of a base gate (flow/eco/rewire.py): the pin's net n is replaced
by n | E, n & E, n & ~E or n | ~E. Simulation finds the candidates and the solver must prove each one; these tests
give a base and a new netlist that differ by one OR term, and check that the right pin and form are found and
proved, and that a wrong form is refused by the solver (it must answer 'differ', not pass)."""
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "flow" / "eco"))
sys.path.insert(0, str(Path(__file__).resolve().parent))

import rewire  # noqa: E402
from prove import Prover  # noqa: E402
from cells import cell  # noqa: E402
from simulate import Netlist, random_values  # noqa: E402

LIBRARY = {
    "OR2x2_ASAP7_75t_R": {"inputs": ["A", "B"], "outputs": {"Y": "(A+B)"}},
    "OR3x1_ASAP7_75t_R": {"inputs": ["A", "B", "C"], "outputs": {"Y": "(A+B+C)"}},
    "AND2x2_ASAP7_75t_R": {"inputs": ["A", "B"], "outputs": {"Y": "(A*B)"}},
}
WIDTH = 256


def ports():
    return {name: {"direction": "input", "bits": [bit]} for name, bit in (("a", 2), ("b", 3), ("c", 4), ("d", 5))} | {
        "y": {"direction": "output", "bits": [20]}}


def netlists():
    # base: y = a & (b | c); new: y = a & (b | c | d)
    base = Netlist({"ports": ports(), "cells": {
        "or_bc": cell("OR2x2_ASAP7_75t_R", {"A": 3, "B": 4}, {"Y": 10}),
        "and_y": cell("AND2x2_ASAP7_75t_R", {"A": 2, "B": 10}, {"Y": 20})}}, LIBRARY, set())
    new = Netlist({"ports": ports(), "cells": {
        "or_bcd": cell("OR3x1_ASAP7_75t_R", {"A": 3, "B": 4, "C": 5}, {"Y": 10}),
        "and_y": cell("AND2x2_ASAP7_75t_R", {"A": 2, "B": 10}, {"Y": 20})}}, LIBRARY, set())
    return base, new


def candidates(base, new):
    mask = (1 << WIDTH) - 1
    keys = set(base.free_inputs()) | set(new.free_inputs())
    values = random_values(sorted(keys, key=str), WIDTH, 1)
    base_signal = base.evaluate(values, WIDTH)
    new_signal = new.evaluate(values, WIDTH)
    base_points = base.observed()
    new_points = new.observed()
    key = ("port", "y", 0)
    slack = {(name, pin): 200.0 for name in base.cells for pin in LIBRARY[base.cells[name]["type"]]["inputs"]}
    options = [(("d", 5), new_signal[5])]
    found = rewire.candidates_for(key, base, base_points, new_points, base_signal, new_signal, options, slack, mask,
                                  rewire.point_bits(base_points), set())
    return key, found, base_points, new_points


def test_candidates_hold_in_simulation():
    base, new = netlists()
    _, found, _, _ = candidates(base, new)
    forms = {(item[2], item[3], item[5], item[6]) for item in found}
    # d may enter as an OR term at either input of the OR gate.
    assert ("or_bc", "A", "or", False) in forms
    assert ("or_bc", "B", "or", False) in forms
    # An AND with d drops terms that the new function keeps: simulation must refuse it.
    assert ("or_bc", "A", "and", False) not in forms


def test_solver_proves_right_form_and_refuses_wrong_one(tmp_path):
    base, new = netlists()
    key, found, base_points, new_points = candidates(base, new)
    prover = Prover({"base": base, "new": new}, tmp_path)
    _, affected = rewire.fanout_cells(base, "or_bc")
    prover.add_rewire_view("right", "base", "or_bc", "B", ("or", ("base", 4, False), ("new", 5, False)), affected)
    prover.add_rewire_view("wrong", "base", "or_bc", "B", ("and", ("base", 4, False), ("new", 5, False)), affected)
    answers = prover.prove([(("new", new_points[key], False), ("right", base_points[key], False)),
                            (("new", new_points[key], False), ("wrong", base_points[key], False))], "rewire_test")
    assert answers == [True, False]
