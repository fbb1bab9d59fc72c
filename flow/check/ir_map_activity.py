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
HERE = ROOT / "flow" / "check"
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
LIBERTY_DIR = FLOW_HOME / "platforms" / "asap7" / "lib" / "NLDM"
GATE_MODELS = ROOT / "tests" / "scan_flush" / "clock_gate_cells.v"


def fail(message):
    print(f"ir_map_activity: FAIL: {message}")
    sys.exit(1)


def run_tool(command, log, timeout, **options):
    log.with_suffix(".cmd").write_text(" ".join(str(part) for part in command) + "\n")
    try:
        result = subprocess.run([str(part) for part in command], capture_output=True, text=True, timeout=timeout,
                                **options)
    except FileNotFoundError:
        fail(f"{command[0]} is not on PATH")
    except subprocess.TimeoutExpired:
        fail(f"{Path(str(command[0])).name} timed out after {timeout} s (see {log})")
    log.write_text(result.stdout + result.stderr)
    return result


# The timer reads one top instance, and Verilator also writes the packages as instances at the top.
def keep_instance(source, target, name):
    found = 0
    keep = True
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            opened = re.match(r"^ \(INSTANCE (\S+)", line)
            if opened:
                keep = opened[1] == name
                found += keep
            elif line.startswith(")"):
                keep = True
            if keep:
                writer.write(line)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, type=Path, help="build folder of this run, emptied first")
    parser.add_argument("--top-odb", required=True, type=Path)
    parser.add_argument("--slice-odb", required=True, type=Path)
    parser.add_argument("--bench-root", type=Path, default=ROOT,
                        help="tree with design.json, the bench and the macro model of the netlists' commit")
    parser.add_argument("--jobs", type=int, default=2, help="compile jobs")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each tool")
    args = parser.parse_args()

    out = args.out.resolve()
    if (ROOT / "build").resolve() not in out.parents:
        fail(f"{out} is not under build/")
    bench_root = args.bench_root.resolve()
    macro_model = bench_root / "sim" / "fakeregfile_32x46.sv"
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    for path in (GATE_MODELS, macro_model, args.top_odb, args.slice_odb):
        if not path.is_file():
            fail(f"{path} is missing")

    # WORKLOAD RUN
    design = json.loads((bench_root / "design.json").read_text())
    bench = design["bench"]
    workload = [entry for entry in bench["plusargs"] if "+test=workload" in entry.split()]
    if len(workload) != 1:
        fail(f"design.json names {len(workload)} workload runs, expected one")
    period_ns = design["clocks"][0]["period_ns"]

    # NETLISTS
    netlists = []
    for name, odb in (("mmu_top", args.top_odb), ("mmu_slice", args.slice_odb)):
        netlist = out / f"{name}.v"
        script = out / f"netlist_{name}.tcl"
        script.write_text(f"read_db {odb.resolve()}\nwrite_verilog {netlist}\n")
        result = run_tool(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", script],
                          out / f"netlist_{name}.log", args.timeout)
        if result.returncode != 0 or not netlist.is_file():
            fail(f"openroad could not write the netlist of {odb} (see {out / f'netlist_{name}.log'})")
        if not re.search(rf"^module {name}\b", netlist.read_text(), re.M):
            fail(f"{netlist.name} defines no module {name}")
        netlists.append(netlist)
        print(f"wrote {netlist.name} from {odb}")

    # CELL MODELS
    # Functional models from the kit's typical Liberty. The clock gates have their own models, and tap, filler and
    # decap cells, which have no Liberty, get empty ones.
    libraries = sorted(path for vt in ("LVT", "RVT", "SLVT")
                       for path in LIBERTY_DIR.glob(f"asap7sc7p5t_*_{vt}_TT_nldm_*.lib*") if "FAKE" not in path.name)
    if len(libraries) != 15:
        fail(f"{len(libraries)} typical Liberty files found in {LIBERTY_DIR}, expected 15")
    cell_models = out / "cells.v"
    script = "".join(f"read_liberty -ignore_miss_func {path}; " for path in libraries)
    result = run_tool(["yosys", "-q", "-p", script + f"write_verilog -noattr {cell_models}"], out / "cells.log",
                      args.timeout, env=dict(os.environ, TMPDIR="/tmp"))
    if result.returncode != 0 or not cell_models.is_file():
        fail(f"yosys could not write the cell models (see {out / 'cells.log'})")
    defined = set(re.findall(r"^module (\w+)", cell_models.read_text(), re.M))
    defined |= set(re.findall(r"^`SCAN_FLUSH_ICG\((\w+)\)", GATE_MODELS.read_text(), re.M))
    defined |= {"fakeregfile_32x46", "mmu_slice", "mmu_top"}
    empty = {}
    for netlist in netlists:
        for cell, name, pins in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(([^;]*)\);", netlist.read_text(), re.M):
            if cell in defined or cell in ("module", "input", "output", "wire", "assign"):
                continue
            if pins.strip():
                fail(f"no model for {cell}, and {name} connects pins")
            empty[cell] = empty.get(cell, 0) + 1
    physical = out / "physical.v"
    physical.write_text("".join(f"module {cell};\nendmodule\n" for cell in sorted(empty)))
    print(f"empty models for {len(empty)} cell types without pins, {sum(empty.values())} instances")

    # BUILD
    # The bench reads the design's packages, and the netlists stand in for the rest of the RTL.
    packages = [bench_root / path for path in design["files"]
                if re.search(r"^package\b", (bench_root / path).read_text(), re.M)]
    sources = [*packages, GATE_MODELS, cell_models, physical, macro_model, *netlists,
               *(bench_root / path for path in bench["files"]), HERE / "ir_map_window.sv", HERE / "ir_map_main.cpp"]

    # Ports of the bench's top are level 1, the top's cells level 3 and the slices' cells level 4. Deeper signals
    # are inside the cell models and would only slow the run. Netlist names start with an underscore, which
    # Verilator leaves out of a trace unless told. The model is compiled at low optimization, because at the
    # default the compile took far longer than the run.
    command = ["verilator", "--cc", "--exe", "--build", "--timing", "--trace-saif", "--trace-underscore",
               "--trace-depth", "4", "--timescale", bench.get("timescale", "1ns/1ps"), "--top-module", bench["top"],
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT",
               "-MAKEFLAGS", "OPT_FAST=-O1", "-MAKEFLAGS", "OPT_SLOW=-O0", "-MAKEFLAGS", "OPT_GLOBAL=-O1",
               "-j", str(args.jobs), "--build-jobs", str(args.jobs), "--Mdir", out / "model", "-o", "workload"]
    command += [f"-I{bench_root / path}" for path in bench.get("inc", [])] + sources
    result = run_tool(command, out / "build.log", args.timeout, cwd=out)
    program = out / "model" / "workload"
    if result.returncode != 0 or not program.is_file():
        fail(f"verilator could not build the workload (see {out / 'build.log'})")
    print(f"built the bench with {len(netlists)} netlists and {len(libraries)} Liberty files")

    # RUN
    saif = out / "workload.saif"
    traced = out / "traced.saif"
    plusargs = workload[0].split() + [f"+period_ns={period_ns}", f"+saif={traced}"]
    result = run_tool([program, *plusargs], out / "run.log", args.timeout, cwd=bench_root)
    log = (result.stdout + result.stderr).splitlines()
    opened = [int(line.split()[-1]) for line in log if line.startswith("IR_MAP WINDOW OPEN ")]
    closed = [int(line.split()[-1]) for line in log if line.startswith("IR_MAP WINDOW CLOSE ")]
    figures = [line for line in log if line.startswith("FIGURE ")]
    problems = []
    if result.returncode != 0:
        problems.append(f"the run exited with {result.returncode}")
    if "BENCH PASS" not in log:
        problems.append("the run did not print BENCH PASS")
    if any("BENCH FAIL" in line or "%Error" in line for line in log):
        problems.append("the run printed BENCH FAIL or an error")
    if len(opened) != 1 or len(closed) != 1 or closed[0] <= opened[0]:
        problems.append(f"{len(opened)} window openings and {len(closed)} closings, expected one of each")
    if not traced.is_file():
        problems.append(f"{traced.name} was not written")
    if problems:
        fail("; ".join(problems) + f" (see {out / 'run.log'})")
    kept = keep_instance(traced, saif, bench["top"])
    if not kept:
        fail(f"{traced.name} holds no instance {bench['top']}")
    traced.unlink()
    window_ns = (closed[0] - opened[0]) / 1000
    for line in figures:
        print(line)
    print(f"window {opened[0] / 1000:.1f} to {closed[0] / 1000:.1f} ns ({window_ns:.1f} ns, "
          f"{window_ns / period_ns:.0f} cycles) of the run {' '.join(workload[0].split())}")
    (out / "window.txt").write_text(f"{opened[0] / 1000:.3f} {closed[0] / 1000:.3f}\n")
    print(f"ir_map_activity: PASS: {saif}")


if __name__ == "__main__":
    main()
