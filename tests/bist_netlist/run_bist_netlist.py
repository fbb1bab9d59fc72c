#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = ROOT / "tests" / "bist_netlist"
BENCH = HERE / "bist_netlist_tb.sv"
SCAN_FLUSH = ROOT / "tests" / "scan_flush"
GATE_MODELS = SCAN_FLUSH / "clock_gate_cells.v"
NETLIST_SCRIPT = SCAN_FLUSH / "write_netlist.tcl"
MACRO_MODEL = ROOT / "sim" / "fakeregfile_32x46.sv"
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
LIBERTY_DIR = FLOW_HOME / "platforms" / "asap7" / "lib" / "NLDM"
LIBERTY_VTS = ("LVT", "RVT", "SLVT")

MACRO_CELL = "fakeregfile_32x46"
SLICE_MODULE = "mmu_slice"
TOP_MODULE = "mmu_top"
MACROS = 5
SLICES = 8
# Checks that the bench makes in one run: reset, idle, start, run, pins and one status read at the slice, reset,
# start, run, TEST_ACCESS, IRQ_STATUS and eight status reads at the top.
CHECKS = {SLICE_MODULE: 6, TOP_MODULE: 13}

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(")
PLANTED = re.compile(rf"^{MACRO_CELL} (\S+): entry (\d+) bit (\d+) stuck at (\d)$")


# Every line printed, for the patterns of a bad-input test.
printed = []


def say(line):
    print(line)
    printed.append(line)


def fail(message):
    say(f"bist_netlist: FAIL: {message}")
    sys.exit(1)


def run_tool(command, log, timeout, **options):
    log.with_suffix(".cmd").write_text(" ".join(str(part) for part in command) + "\n")
    try:
        result = subprocess.run([str(part) for part in command], capture_output=True, text=True, timeout=timeout,
                                **options)
    except FileNotFoundError:
        fail(f"{command[0]} is not on PATH")
    except subprocess.TimeoutExpired:
        fail(f"{Path(str(command[0])).name} timed out after {timeout} s")
    log.write_text(result.stdout + result.stderr)
    return result


# MACRO NAMES
# Macros 0 to 3 are the configuration copies of the enqueue and credit lanes (u_config.lookup[0] to [3]) and
# macro 4 is the watchdog store, in the order of the fail bits in SLICE_STATUS.
def macro_index(text):
    if "u_watchdog" in text:
        return 4
    found = re.search(r"lookup\[([0-3])\]", text)
    return int(found[1]) if found else None


def slice_index(text):
    found = re.search(r"u_slice_([0-7])(?!\d)", text)
    return int(found[1]) if found else None


# NETLIST
def read_instances(path):
    modules = {}
    module = None
    lines = path.read_text().splitlines()
    index = 0
    while index < len(lines):
        line = lines[index]
        if line.startswith("module "):
            module = modules.setdefault(line.split()[1].split("(")[0], {})
        elif line.startswith("endmodule"):
            module = None
        elif module is not None:
            found = INSTANCE.match(line)
            if found and found[1] not in ("wire", "input", "output", "assign", "module"):
                first = index
                while not lines[index].rstrip().endswith(");"):
                    index += 1
                text = " ".join(lines[first:index + 1])
                module[found[2].lstrip("\\")] = (found[1], "." in text.split("(", 1)[1])
        index += 1
    return modules


def check_slice_macros(instances):
    macros = sorted(name for name, (cell, _) in instances.items() if cell == MACRO_CELL)
    indices = [macro_index(name) for name in macros]
    for name, index in zip(macros, indices):
        say(f"{SLICE_MODULE}: macro {index} is {name}")
    if sorted(index for index in indices if index is not None) != list(range(MACROS)) or None in indices:
        fail(f"{SLICE_MODULE} has macros {macros}, expected one each of u_config.lookup[0] to [3] and u_watchdog")


def check_top_slices(instances):
    copies = sorted(name for name, (cell, _) in instances.items() if cell == SLICE_MODULE)
    if copies != [f"u_slice_{slice}" for slice in range(SLICES)]:
        fail(f"{TOP_MODULE} has slice instances {copies}, expected u_slice_0 to u_slice_{SLICES - 1}")
    macros = [name for name, (cell, _) in instances.items() if cell == MACRO_CELL]
    if macros:
        fail(f"{TOP_MODULE} holds macros of its own: {macros[:3]}")
    say(f"{TOP_MODULE}: {len(copies)} copies of {SLICE_MODULE}")


# EXPECTATION
def parse_expectation(text, top):
    expected = set()
    if text == "none":
        return expected
    for item in text.split(","):
        found = re.fullmatch(r"(\d+):(\d+)", item.strip())
        if not found or int(found[2]) >= MACROS or int(found[1]) >= (SLICES if top else 1):
            fail(f"--expect item {item} is not SLICE:MACRO within {SLICES if top else 1} slices of {MACROS} macros")
        expected.add((int(found[1]), int(found[2])))
    return expected


def planted_expectation(texts, top):
    expected = set()
    for text in texts:
        if "," in text:
            fail(f"stuck text {text} holds a comma, give each macro its own --stuck")
        slice = slice_index(text) if top else 0
        macro = macro_index(text)
        if slice is None or macro is None:
            fail(f"no {'slice and ' if top else ''}macro in the stuck text {text}")
        expected.add((slice, macro))
    return expected


def expected_hex(expected, slices):
    value = sum(1 << (MACROS * slice + macro) for slice, macro in expected)
    return f"{value:0{(MACROS * slices + 3) // 4}x}"


def describe(expected):
    return ", ".join(f"slice {slice} macro {macro}" for slice, macro in sorted(expected)) or "none"


# SIMULATION
def simulate(name, image, out, plusargs, expected, checks, stuck_texts, timeout):
    started = time.monotonic()
    result = run_tool(["vvp", "-n", image] + plusargs, out / f"{name}.log", timeout, cwd=out)
    seconds = time.monotonic() - started
    log = result.stdout.splitlines()
    for line in log:
        say(f"{name}: {line}")
    for line in result.stderr.splitlines():
        say(f"{name}: vvp: {line}")

    problems = []
    verdicts = [line for line in log if line.startswith("BIST NETLIST ")]
    judged = [line for line in log if re.match(r"^check .*: (PASS|FAIL)$", line)]
    if result.returncode != 0:
        problems.append(f"vvp exited with {result.returncode}")
    if result.stderr.strip():
        problems.append("vvp wrote to stderr")
    if not any("$finish called" in line for line in log):
        problems.append("the bench did not reach $finish")
    if len(judged) != checks:
        problems.append(f"{len(judged)} checks judged, expected {checks}")
    if len(verdicts) != 1 or verdicts[0] not in ("BIST NETLIST PASS", "BIST NETLIST FAIL"):
        problems.append(f"{len(verdicts)} BIST NETLIST lines, expected exactly one")
    elif verdicts[0] != "BIST NETLIST PASS":
        problems.append("the bench found the result wrong")

    # Each stuck text must plant its fault in exactly one macro, and no other macro may be faulty.
    planted = [PLANTED.match(line)[1] for line in log if PLANTED.match(line)]
    for text in stuck_texts:
        hits = [path for path in planted if text in path]
        say(f"{name}: stuck text {text} planted in {len(hits)} macros {hits}")
        if len(hits) != 1:
            problems.append(f"stuck text {text} planted in {len(hits)} macros, expected 1")
    if len(planted) != len(stuck_texts):
        problems.append(f"{len(planted)} macros planted for {len(stuck_texts)} stuck texts")

    for problem in problems:
        say(f"{name}: problem: {problem}")
    say(f"{name}: expected fail {describe(expected)}, {len(problems)} problems, {seconds:.0f} s")
    return problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, help="build folder of this run, emptied first")
    parser.add_argument("--odb", required=True, type=Path, help="database to write the netlist from")
    parser.add_argument("--top", required=True, choices=(SLICE_MODULE, TOP_MODULE), help="module of the database")
    parser.add_argument("--slice-odb", type=Path, help="slice database, for a top whose slices are black boxes")
    parser.add_argument("--stuck", action="append", default=[], metavar="TEXT",
                        help="instance path text of a macro with a stuck bit (u_slice_N. first at the top)")
    parser.add_argument("--stuck-bit", type=int, default=1000, help="ADDRESS*46+BIT of the stuck cell")
    parser.add_argument("--stuck-value", type=int, choices=(0, 1), default=0)
    parser.add_argument("--reset-cycles", type=int, default=16, help="clk cycles of reset, at least 8")
    parser.add_argument("--expect", metavar="SLICE:MACRO,...|none",
                        help="fail bits that the stuck run must end with, instead of those the stuck texts give "
                             "(bad-input test)")
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each tool")
    parser.add_argument("--expect-failure", metavar="FILE",
                        help="pass only if the check fails and prints a line matching every pattern in FILE")
    args = parser.parse_args()

    out = Path(args.out).resolve()
    if (ROOT / "build").resolve() not in out.parents:
        fail(f"{out} is not under build/")
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    for path in (BENCH, GATE_MODELS, NETLIST_SCRIPT, MACRO_MODEL):
        if not path.is_file():
            fail(f"{path} is missing")
    top = args.top == TOP_MODULE
    if top != bool(args.slice_odb):
        fail("--slice-odb is needed with --top mmu_top and only there")
    if args.reset_cycles < 8:
        fail(f"a reset of {args.reset_cycles} cycles is below the specified 8")
    if not 0 <= args.stuck_bit < 32 * 46:
        fail(f"stuck bit {args.stuck_bit} is outside the 32 x 46 array")
    slices = SLICES if top else 1
    planted = planted_expectation(args.stuck, top)
    expected = parse_expectation(args.expect, top) if args.expect else planted
    if not args.stuck:
        fail("no --stuck given, so the faulty run has nothing to find")

    # NETLISTS
    levels = [(args.top, args.odb)]
    if top:
        levels.append((SLICE_MODULE, args.slice_odb))
    netlists = []
    modules = {}
    for module_name, odb in levels:
        if not odb.is_file():
            fail(f"{odb} is missing")
        netlist = out / f"{module_name}.v"
        result = run_tool(["openroad", "-no_init", "-exit", "-threads", "1", NETLIST_SCRIPT],
                          out / f"netlist_{module_name}.log", args.timeout,
                          env=dict(os.environ, SCAN_FLUSH_ODB=str(odb.resolve()), SCAN_FLUSH_NETLIST=str(netlist)))
        if result.returncode != 0 or not netlist.is_file():
            fail(f"openroad could not write the netlist of {odb} (see {out / f'netlist_{module_name}.log'})")
        found = read_instances(netlist)
        if module_name not in found:
            fail(f"{netlist.name} defines no module {module_name}")
        modules.update(found)
        say(f"wrote {netlist.name} from {odb}")
        netlists.append(netlist)
    check_slice_macros(modules[SLICE_MODULE])
    if top:
        check_top_slices(modules[TOP_MODULE])

    # CELL MODELS
    # Functional models from the kit's typical Liberty, as for the scan flush. The clock gates have their own
    # models, and cells without a model must connect no pin (taps, fillers and decaps).
    libraries = sorted(path for vt in LIBERTY_VTS for path in LIBERTY_DIR.glob(f"asap7sc7p5t_*_{vt}_TT_nldm_*.lib*")
                       if "FAKE" not in path.name)
    if len(libraries) != 5 * len(LIBERTY_VTS):
        fail(f"{len(libraries)} typical Liberty files found in {LIBERTY_DIR}, expected {5 * len(LIBERTY_VTS)}")
    cell_models = out / "cells.v"
    script = "".join(f"read_liberty -ignore_miss_func {path}; " for path in libraries)
    result = run_tool(["yosys", "-q", "-p", script + f"write_verilog -noattr {cell_models}"], out / "cells.log",
                      args.timeout, env=dict(os.environ, TMPDIR="/tmp"))
    if result.returncode != 0 or not cell_models.is_file():
        fail(f"yosys could not write the cell models (see {out / 'cells.log'})")
    defined = set(re.findall(r"^module (\w+)", cell_models.read_text(), re.M))
    defined |= set(re.findall(r"^`SCAN_FLUSH_ICG\((\w+)\)", GATE_MODELS.read_text(), re.M))
    defined |= {MACRO_CELL} | set(modules)
    physical = {}
    for instances in modules.values():
        for name, (cell, connected) in instances.items():
            if cell not in defined:
                if connected:
                    fail(f"no model for {cell}, and {name} connects pins")
                physical[cell] = physical.get(cell, 0) + 1
    physical_models = out / "physical.v"
    physical_models.write_text("".join(f"module {cell};\nendmodule\n" for cell in sorted(physical)))
    say(f"empty models for {len(physical)} cell types without pins, {sum(physical.values())} instances")

    # COMPILE
    started = time.monotonic()
    image = out / "bist_netlist_tb.vvp"
    command = ["iverilog", "-g2012", "-s", "bist_netlist_tb", "-o", image]
    if top:
        command.append("-DBIST_TOP")
    command += [BENCH, GATE_MODELS, cell_models, physical_models, MACRO_MODEL] + netlists
    result = run_tool(command, out / "compile.log", args.timeout)
    # The bench and the models compile without a message, so every message fails the check.
    messages = [line for line in (result.stdout + result.stderr).splitlines() if line.strip()]
    for line in messages:
        say(f"iverilog: {line}")
    if result.returncode != 0:
        fail(f"iverilog exited with {result.returncode}")
    if messages:
        fail(f"{len(messages)} unexpected compiler messages")
    say(f"compiled {', '.join(path.name for path in netlists)} in {time.monotonic() - started:.0f} s")

    # RUNS
    # The fault-free run first, then one run with a stuck bit in every macro that the stuck texts name.
    common = [f"+reset_cycles={args.reset_cycles}"]
    problems = simulate("clean", image, out, common + [f"+expected={expected_hex(set(), slices)}"], set(),
                        CHECKS[args.top], [], args.timeout)
    stuck_plusargs = [f"+expected={expected_hex(expected, slices)}", f"+stuck_macro={','.join(args.stuck)}",
                      f"+stuck_bit={args.stuck_bit}", f"+stuck_value={args.stuck_value}"]
    problems += simulate("stuck", image, out, common + stuck_plusargs, expected, CHECKS[args.top], args.stuck,
                         args.timeout)

    # VERDICT
    if args.expect_failure:
        patterns = [line.strip() for line in Path(args.expect_failure).read_text().splitlines() if line.strip()]
        if not patterns:
            fail(f"{args.expect_failure} holds no pattern")
        if not problems:
            fail("the check passed a bad input")
        missing = [pattern for pattern in patterns if not any(re.search(pattern, line) for line in printed)]
        for pattern in missing:
            say(f"missing: {pattern}")
        if missing:
            fail(f"{len(missing)} expected lines missing")
        say(f"bist_netlist: PASS: fails as expected on {Path(args.expect_failure).name}")
        return

    if problems:
        fail(f"{len(problems)} problems")
    say(f"bist_netlist: PASS: {args.top}, fault-free and with {describe(expected)} stuck")


if __name__ == "__main__":
    main()
