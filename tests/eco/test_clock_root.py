"""The ECO stage takes a spare flop only on the new register's clock: Netlist.clock_root traces a register's clock
pin back to an input port through a clock tree's buffers, inverters and clock gates, and gives None for anything
else, so that a trace through logic never matches a clock."""
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "flow" / "eco"))
sys.path.insert(0, str(Path(__file__).resolve().parent))

from cells import cell  # noqa: E402
from simulate import Netlist  # noqa: E402


def module():
    # clk (bit 2) -> BUFx12 -> ICG -> INVx2 -> flop_a; axi_clk (bit 3) -> HB -> flop_b; clk AND d -> flop_c.
    return {
        "ports": {
            "clk": {"direction": "input", "bits": [2]},
            "axi_clk": {"direction": "input", "bits": [3]},
            "d": {"direction": "input", "bits": [4]},
            "q": {"direction": "output", "bits": [20]},
        },
        "cells": {
            "root": cell("BUFx12_ASAP7_75t_L", {"A": 2}, {"Y": 10}),
            "gate": cell("ICGx1_ASAP7_75t_R", {"CLK": 10, "ENA": 4, "SE": "0"}, {"GCLK": 11}),
            "leaf": cell("INVx2_ASAP7_75t_L", {"A": 11}, {"Y": 12}),
            "delay": cell("HB1xp67_ASAP7_75t_R", {"A": 3}, {"Y": 13}),
            "logic": cell("AND2x2_ASAP7_75t_R", {"A": 2, "B": 4}, {"Y": 14}),
            "flop_a": cell("SDFHx1_ASAP7_75t_L", {"CLK": 12, "D": 4, "SE": "0", "SI": "0"}, {"QN": 20}),
            "flop_b": cell("SDFHx1_ASAP7_75t_L", {"CLK": 13, "D": 4, "SE": "0", "SI": "0"}, {"QN": 21}),
            "flop_c": cell("SDFHx1_ASAP7_75t_L", {"CLK": 14, "D": 4, "SE": "0", "SI": "0"}, {"QN": 22}),
        },
    }


def test_clock_root_traces_tree_and_gate():
    netlist = Netlist(module(), {}, set())
    assert netlist.clock_root("flop_a") == "clk"
    assert netlist.clock_root("flop_b") == "axi_clk"


def test_clock_root_stops_at_logic():
    netlist = Netlist(module(), {}, set())
    assert netlist.clock_root("flop_c") is None
