#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = ROOT / "tests" / "scan_flush"
BENCH = HERE / "scan_flush_tb.sv"
GATE_MODELS = HERE / "clock_gate_cells.v"
NETLIST_SCRIPT = HERE / "write_netlist.tcl"
MACRO_MODEL = ROOT / "sim" / "fakeregfile_32x46.sv"
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
LIBERTY_DIR = FLOW_HOME / "platforms" / "asap7" / "lib" / "NLDM"
LIBERTY_VTS = ("LVT", "RVT", "SLVT")

# Cycles shifted beyond the longest chain, enough for the marker and a run of the pattern behind it.
MARGIN = 96

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(")
CONNECTION = re.compile(r"\.(\w+)\((\\\S+ |[^()\s]+)\s*\)")
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;")


def fail(message):
    print(f"scan_flush: FAIL: {message}")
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


# CHAIN LIST
# A line holds the chain, its length and its flops from scan-in to scan-out as a Tcl list, in which a name with
# brackets is braced and keeps the backslashes of the database name.
def tcl_words(text):
    words = []
    for braced, bare in re.findall(r"\{([^{}]*)\}|(\S+)", text):
        words.append(braced or bare)
    return words


def verilog_name(database_name):
    return database_name.replace("\\", "")


def read_chains(path):
    if not path.is_file():
        fail(f"{path} is missing")
    chains = {}
    problems = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip():
            continue
        words = tcl_words(line)
        if len(words) < 2 or not words[0].isdigit() or not words[1].isdigit():
            fail(f"{path.name}:{number} is not 'chain length flops...'")
        chain, length, flops = int(words[0]), int(words[1]), [verilog_name(word) for word in words[2:]]
        if chain in chains:
            problems.append(f"chain {chain} is listed twice in {path.name}")
        if length != len(flops):
            problems.append(f"chain {chain} claims {length} flops in {path.name} and names {len(flops)}")
        chains[chain] = flops
    if not chains:
        fail(f"{path} lists no chain")
    return chains, problems


# NETLIST
class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.instances = {}


def read_netlist(path):
    modules = {}
    module = None
    lines = path.read_text().splitlines()
    index = 0
    while index < len(lines):
        line = lines[index]
        if line.startswith("module "):
            module = Module(line.split()[1].split("(")[0])
            modules[module.name] = module
        elif line.startswith("endmodule"):
            module = None
        elif module is not None:
            port = PORT.match(line)
            found = INSTANCE.match(line)
            if port:
                width = abs(int(port[2]) - int(port[3])) + 1 if port[2] else 1
                module.ports[port[4]] = (port[1], width)
            elif found and found[1] not in ("wire", "input", "output", "assign"):
                first = index
                while not lines[index].rstrip().endswith(");"):
                    index += 1
                text = " ".join(lines[first:index + 1])
                pins = {pin: net.strip() for pin, net in CONNECTION.findall(text)}
                module.instances[found[2].lstrip("\\")] = (found[1], pins, first, index)
        index += 1
    return modules, lines


def check_flops(module, chains, problems):
    flops = {name for name, (cell, _, _, _) in module.instances.items() if cell.startswith("SDFH")}
    listed = {}
    for chain, names in chains.items():
        for name in names:
            if name in listed:
                problems.append(f"{module.name}: {name} is in chains {listed[name]} and {chain}")
            listed[name] = chain
    missing = sorted(set(listed) - flops)
    extra = sorted(flops - set(listed))
    for name in missing[:5]:
        problems.append(f"{module.name}: {name} of chain {listed[name]} is no scan flop in the netlist")
    for name in extra[:5]:
        problems.append(f"{module.name}: scan flop {name} is in no chain")
    if len(missing) > 5 or len(extra) > 5:
        problems.append(f"{module.name}: {len(missing)} listed flops missing and {len(extra)} unlisted in all")
    print(f"{module.name}: {len(flops)} scan flops in the netlist, {len(listed)} in {len(chains)} chains")


def break_link(module, lines, names, position):
    if not 2 <= position < len(names):
        fail(f"no link at position {position} of a chain of {len(names)}")
    target = module.instances[names[position]]
    skipped_from = module.instances[names[position - 2]][1].get("QN")
    first, last = target[2], target[3]
    for index in range(first, last + 1):
        # The space ends an escaped net name.
        new = re.sub(r"\.SI\((\\\S+ |[^()\s]+)\s*\)", lambda _: f".SI({skipped_from} )", lines[index])
        if new != lines[index]:
            lines[index] = new
            print(f"broke the link into {names[position]}: SI now {skipped_from}, so {names[position - 1]} is "
                  f"skipped")
            return
    fail(f"{names[position]} has no SI connection")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, help="build folder of this run, emptied first")
    parser.add_argument("--odb", required=True, type=Path, help="database to write the netlist from")
    parser.add_argument("--chains", required=True, type=Path, help="scan_chains.txt of that database")
    parser.add_argument("--top", required=True, help="module of the database")
    parser.add_argument("--slice-odb", type=Path, help="slice database, for a top whose slices are black boxes")
    parser.add_argument("--slice-chains", type=Path, help="scan_chains.txt of the slice database")
    parser.add_argument("--slice-module", default="mmu_slice")
    parser.add_argument("--axi-clk", action="store_true", help="drive axi_clk with the shift clock")
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each tool")
    parser.add_argument("--adjust-length", metavar="CHAIN:DELTA",
                        help="change the length that the bench expects of one chain (bad-input test)")
    parser.add_argument("--break-link", metavar="CHAIN:POSITION",
                        help="in the copied netlist, feed the flop at POSITION from the one two places before "
                             "(bad-input test)")
    parser.add_argument("--expect-failure", metavar="FILE",
                        help="pass only if the flush fails and prints a line matching every pattern in FILE")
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
    if bool(args.slice_odb) != bool(args.slice_chains):
        fail("--slice-odb and --slice-chains go together")

    # NETLISTS
    levels = [(args.top, args.odb, args.chains)]
    if args.slice_odb:
        levels.append((args.slice_module, args.slice_odb, args.slice_chains))
    netlists = []
    for module_name, odb, _ in levels:
        if not odb.is_file():
            fail(f"{odb} is missing")
        netlist = out / f"{module_name}.v"
        result = run_tool(["openroad", "-no_init", "-exit", "-threads", "1", NETLIST_SCRIPT],
                          out / f"netlist_{module_name}.log", args.timeout,
                          env=dict(os.environ, SCAN_FLUSH_ODB=str(odb.resolve()), SCAN_FLUSH_NETLIST=str(netlist)))
        if result.returncode != 0 or not netlist.is_file():
            fail(f"openroad could not write the netlist of {odb} (see {out / f'netlist_{module_name}.log'})")
        print(f"wrote {netlist.name} from {odb}")
        netlists.append(netlist)

    # CHAIN LISTS AGAINST THE NETLISTS
    problems = []
    modules = {}
    texts = {}
    for (module_name, _, chain_path), netlist in zip(levels, netlists):
        found, lines = read_netlist(netlist)
        if module_name not in found:
            fail(f"{netlist.name} defines no module {module_name}")
        modules[module_name] = found[module_name]
        texts[module_name] = (netlist, lines)
    top = modules[args.top]
    if "scan_in" not in top.ports or "scan_out" not in top.ports:
        fail(f"{args.top} has no scan_in or scan_out port")
    width = top.ports["scan_in"][1]
    if top.ports["scan_out"][1] != width:
        fail(f"scan_in has {width} bits and scan_out {top.ports['scan_out'][1]}")

    for module_name, odb, chain_path in levels:
        if chain_path.is_file():
            shutil.copy(chain_path, out / f"scan_chains_{module_name}.txt")
    top_chains, found_problems = read_chains(args.chains)
    problems += found_problems
    check_flops(top, top_chains, problems)
    lengths = {chain: len(names) for chain, names in top_chains.items()}
    if args.slice_odb:
        slice_chains, found_problems = read_chains(args.slice_chains)
        problems += found_problems
        slice_module = modules[args.slice_module]
        check_flops(slice_module, slice_chains, problems)
        if slice_module.ports.get("scan_in", (None, 0))[1] != len(slice_chains):
            problems.append(f"{args.slice_module} has {slice_module.ports.get('scan_in', (None, 0))[1]} scan "
                            f"inputs and {len(slice_chains)} chains")
        copies = sorted(name for name, (cell, _, _, _) in top.instances.items() if cell == args.slice_module)
        print(f"{args.top}: {len(copies)} copies of {args.slice_module}, bit {len(slice_chains)} * copy + chain")
        for copy in range(len(copies)):
            for chain, names in slice_chains.items():
                bit = len(slice_chains) * copy + chain
                if bit in lengths:
                    problems.append(f"bit {bit} is both a chain of {args.top} and chain {chain} of copy {copy}")
                lengths[bit] = len(names)
    absent = sorted(set(range(width)) - set(lengths))
    beyond = sorted(set(lengths) - set(range(width)))
    if absent:
        problems.append(f"{len(lengths)} chains listed for {width} scan ports, none for bits {absent[:8]}")
    if beyond:
        problems.append(f"chains {beyond[:8]} have no scan port")

    # BAD INPUTS
    if args.adjust_length:
        chain, delta = (int(part) for part in args.adjust_length.split(":"))
        if chain not in lengths:
            fail(f"no chain {chain} to adjust")
        lengths[chain] += delta
        print(f"bench expects chain {chain} to be {lengths[chain]} long")
    if args.break_link:
        chain, position = (int(part) for part in args.break_link.split(":"))
        if chain not in top_chains:
            fail(f"no chain {chain} of {args.top} to break")
        netlist, lines = texts[args.top]
        break_link(top, lines, top_chains[chain], position)
        netlist.write_text("\n".join(lines) + "\n")

    for problem in problems:
        print(f"chain list: {problem}")
    if problems:
        problems = [f"chain list problems: {len(problems)}"]
    length_file = out / "lengths.txt"
    length_file.write_text("".join(f"{chain} {length}\n" for chain, length in sorted(lengths.items())))

    # CELL MODELS
    # Functional models from the kit's typical Liberty, written by the Liberty reader. It leaves out the clock
    # gates, which have their own models, and the kit has no Liberty for tap, filler and decap cells.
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
    defined |= {"fakeregfile_32x46"} | set(modules)

    # Cells without a model are allowed only where no instance connects a pin, and get an empty module.
    physical = {}
    for module in modules.values():
        for name, (cell, pins, _, _) in module.instances.items():
            if cell not in defined:
                physical.setdefault(cell, []).append((name, pins))
    empty = []
    for cell, instances in sorted(physical.items()):
        connected = [name for name, pins in instances if pins]
        if connected:
            fail(f"no model for {cell}, and {connected[0]} connects pins")
        empty.append(f"module {cell};\nendmodule\n")
    physical_models = out / "physical.v"
    physical_models.write_text("".join(empty))
    print(f"empty models for {len(physical)} cell types without pins, {sum(map(len, physical.values()))} instances "
          f"(see {physical_models.name})")

    # COMPILE
    cycles = max(lengths.values()) + MARGIN
    image = out / "scan_flush_tb.vvp"
    command = ["iverilog", "-g2012", "-s", "scan_flush_tb", "-o", image, f"-DSCAN_DUT={args.top}",
               f"-Pscan_flush_tb.CHAINS={width}", f"-Pscan_flush_tb.CYCLES={cycles}"]
    if args.axi_clk:
        command.append("-DSCAN_AXI_CLK")
    command += [BENCH, GATE_MODELS, cell_models, physical_models, MACRO_MODEL] + netlists
    result = run_tool(command, out / "compile.log", args.timeout)
    messages = (result.stdout + result.stderr).splitlines()
    # The bench and the models compile without a message, so every message fails the check.
    unexpected = [line for line in messages if line.strip()]
    for line in unexpected:
        print(f"iverilog: {line}")
    if result.returncode != 0:
        fail(f"iverilog exited with {result.returncode}")
    if unexpected:
        fail(f"{len(unexpected)} unexpected compiler messages")
    print(f"compiled {', '.join(path.name for path in netlists)} with {len(libraries)} Liberty files, "
          f"{width} chains over {cycles} cycles")

    # SIMULATE
    result = run_tool(["vvp", "-n", image, f"+lengths={length_file}"], out / "sim.log", args.timeout, cwd=out)
    log = result.stdout.splitlines()
    for line in log:
        print(line)
    for line in result.stderr.splitlines():
        print(f"vvp: {line}")

    # VERDICT
    verdicts = [line for line in log if line.startswith("SCAN FLUSH ")]
    judged = [line for line in log if re.match(r"^chain \d+: .*: (PASS|FAIL)$", line)]
    if result.returncode != 0:
        problems.append(f"vvp exited with {result.returncode}")
    if result.stderr.strip():
        problems.append("vvp wrote to stderr")
    if not any("$finish called" in line for line in log):
        problems.append("the bench did not reach $finish")
    if len(judged) != width:
        problems.append(f"{len(judged)} chains judged, expected {width}")
    if len(verdicts) != 1 or verdicts[0] not in ("SCAN FLUSH PASS", "SCAN FLUSH FAIL"):
        problems.append(f"{len(verdicts)} SCAN FLUSH lines, expected exactly one")
    elif verdicts[0] != "SCAN FLUSH PASS":
        problems.append("chains failed the flush")

    if args.expect_failure:
        patterns = [line.strip() for line in Path(args.expect_failure).read_text().splitlines() if line.strip()]
        if not patterns:
            fail(f"{args.expect_failure} holds no pattern")
        if not problems:
            fail("the flush passed a bad input")
        missing = [pattern for pattern in patterns if not any(re.search(pattern, line) for line in log)]
        for pattern in missing:
            print(f"missing: {pattern}")
        if missing:
            fail(f"{len(missing)} expected lines missing")
        print(f"scan_flush: PASS: fails as expected on {Path(args.expect_failure).name}")
        return

    if problems:
        fail("; ".join(problems))
    print(f"scan_flush: PASS: {width} chains, {sum(lengths.values())} flops")


if __name__ == "__main__":
    main()
