#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
BENCH = ROOT / "tests" / "four_state" / "reset_tb.sv"
MACRO_MODEL = ROOT / "sim" / "fakeregfile_32x46.sv"
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
CELL_MODEL = FLOW_HOME / "platforms" / "asap7" / "verilog" / "stdcell" / "asap7sc7p5t_SEQ_RVT_TT_220101.v"

# Icarus 13 rejects a constant part-select after a variable index into a packed array inside a procedure
# ("Array index expressions must be constant here"), as in stage2_threshold[lane][THRESHOLD_W-1:LIMIT_W]. On the
# lines so reported, the copy under build/ gets the same bits as a shift and a size cast. Indexed part-selects
# (+: and -:) are left alone.
SELECT = re.compile(r"\b(\w+)\[(\w+)\]\[([^\[\]:]+?)(?<![+-]):([^\[\]:]+)\]")
REJECTED = re.compile(r"^(\S+):(\d+): error: Array index expressions must be constant here\.$")

# Compiler messages known to leave the simulation unchanged. Every other message fails the check.
#  - An always_comb that reads part of an array or a struct wakes on any bit of it, which costs time only. The
#    struct fields of the watchdog entry are reported without a file name.
#  - The kit's flop models carry edge-sensitive ifnone paths. Icarus drops them, and the bench runs without
#    delays anyway.
ALLOWED = [
    re.compile(r"^(\S+\.sv)?:\d+: sorry: constant selects in always_\* processes are not fully supported "
               r"\(the process will be sensitive to all bits in '[^']+'\)\.$"),
    re.compile(r"^" + re.escape(str(CELL_MODEL)) + r":\d+: sorry: ifnone with an edge-sensitive path is not "
               r"supported\.$"),
]


def fail(message):
    print(f"four_state: FAIL: {message}")
    sys.exit(1)


def rewrite(path, numbers):
    lines = path.read_text().splitlines(keepends=True)
    for number in sorted(numbers):
        line = lines[number - 1]
        new, changes = SELECT.subn(
            lambda m: f"$unsigned((({m[3]})-({m[4]})+1)'({m[1]}[{m[2]}] >> ({m[4]})))", line)
        if not changes:
            fail(f"{path.name}:{number} has no select that the rewrite knows: {line.strip()}")
        print(f"rewrote {path.name}:{number}: {line.strip()}")
        print(f"     to {new.strip()}")
        lines[number - 1] = new
    path.write_text("".join(lines))


def compile_bench(command, timeout):
    try:
        compiled = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    except FileNotFoundError:
        fail("iverilog is not on PATH")
    except subprocess.TimeoutExpired:
        fail(f"iverilog timed out after {timeout} s")
    return compiled.returncode, (compiled.stdout + compiled.stderr).splitlines()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, help="build folder of this run, emptied first")
    parser.add_argument("--timeout", type=int, default=300, help="seconds for each tool")
    parser.add_argument("--expect-failure", metavar="FILE",
                        help="pass only if the bench fails and prints a line matching every pattern in FILE")
    parser.add_argument("plusargs", nargs="*", help="bench plusargs, such as +axi_reset_cycles=0")
    args = parser.parse_args()

    out = Path(args.out).resolve()
    if (ROOT / "build").resolve() not in out.parents:
        fail(f"{out} is not under build/")
    if out.exists():
        shutil.rmtree(out)
    (out / "rtl").mkdir(parents=True)

    for plusarg in args.plusargs:
        if not plusarg.startswith("+"):
            fail(f"{plusarg} is not a plusarg")

    # SOURCES
    design = json.loads((ROOT / "design.json").read_text())
    for path in (CELL_MODEL, MACRO_MODEL, BENCH):
        if not path.is_file():
            fail(f"{path} is missing")
    sources = []
    for name in design["files"]:
        source = ROOT / name
        if not source.is_file():
            fail(f"{source} is missing")
        shutil.copy(source, out / "rtl" / source.name)
        sources.append(out / "rtl" / source.name)

    # COMPILE
    # The first pass finds the selects that Icarus rejects, and only those lines are rewritten for the second.
    image = out / "reset_tb.vvp"
    command = ["iverilog", "-g2012", "-s", "reset_tb", "-o", str(image)] + [str(path) for path in sources] + \
              [str(MACRO_MODEL), str(CELL_MODEL), str(BENCH)]
    (out / "compile.cmd").write_text(" ".join(command) + "\n")
    status, messages = compile_bench(command, args.timeout)
    (out / "compile_first.log").write_text("\n".join(messages) + "\n")
    rejected = {}
    for line in messages:
        found = REJECTED.match(line)
        if found and Path(found[1]).parent == out / "rtl":
            rejected.setdefault(Path(found[1]), set()).add(int(found[2]))
    for path, numbers in rejected.items():
        rewrite(path, numbers)
    if rejected:
        status, messages = compile_bench(command, args.timeout)
    (out / "compile.log").write_text("\n".join(messages) + "\n")
    unexpected = [line for line in messages if line.strip() and not any(p.match(line) for p in ALLOWED)]
    for line in unexpected:
        print(f"iverilog: {line}")
    if status != 0:
        fail(f"iverilog exited with {status}")
    if unexpected:
        fail(f"{len(unexpected)} unexpected compiler messages")
    print(f"compiled {len(sources)} RTL files with {sum(len(n) for n in rejected.values())} lines rewritten and "
          f"{len(messages)} known messages (see {out / 'compile.log'})")

    # SIMULATE
    command = ["vvp", "-n", str(image)] + args.plusargs
    (out / "sim.cmd").write_text(" ".join(command) + "\n")
    try:
        run = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout, cwd=out)
    except FileNotFoundError:
        fail("vvp is not on PATH")
    except subprocess.TimeoutExpired:
        fail(f"vvp timed out after {args.timeout} s")
    log = run.stdout.splitlines()
    (out / "sim.log").write_text(run.stdout + run.stderr)
    for line in log:
        print(line)
    for line in run.stderr.splitlines():
        print(f"vvp: {line}")

    # VERDICT
    verdicts = [line for line in log if line.startswith("FOUR-STATE ")]
    problems = []
    if run.returncode != 0:
        problems.append(f"vvp exited with {run.returncode}")
    if run.stderr.strip():
        problems.append("vvp wrote to stderr")
    if not any("$finish called" in line for line in log):
        problems.append("the bench did not reach $finish")
    if len(verdicts) != 1:
        problems.append(f"{len(verdicts)} FOUR-STATE lines, expected exactly one")
    elif verdicts[0] not in ("FOUR-STATE PASS", "FOUR-STATE FAIL"):
        problems.append(f"unparsed verdict: {verdicts[0]}")

    if args.expect_failure:
        patterns = [line.strip() for line in Path(args.expect_failure).read_text().splitlines() if line.strip()]
        if not patterns:
            fail(f"{args.expect_failure} holds no pattern")
        if problems:
            fail("; ".join(problems))
        if verdicts[0] != "FOUR-STATE FAIL":
            fail(f"the bench passed a bad input ({' '.join(args.plusargs)})")
        missing = [p for p in patterns if not any(re.search(p, line) for line in log)]
        for pattern in missing:
            print(f"missing: {pattern}")
        if missing:
            fail(f"{len(missing)} expected lines missing")
        print(f"four_state: PASS: fails as expected on {Path(args.expect_failure).name}")
        return

    if problems:
        fail("; ".join(problems))
    if verdicts[0] != "FOUR-STATE PASS":
        fail("the bench found unknown or wrong outputs")
    print("four_state: PASS")


if __name__ == "__main__":
    main()
