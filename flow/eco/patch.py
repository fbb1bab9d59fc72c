import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

from netlist import bit_names, netlist_json, odb_name, read_liberty_functions, register_key
from prove import Prover
from simulate import Netlist, random_values

# SPARE TYPES
# Yosys's internal gates after mapping with the spare types only, and the spare cell that stands for each, with its
# pins in the gate's input order.
SPARE_GATES = {
    "$_NAND_": ("NAND2x1_ASAP7_75t_R", ["A", "B"], "Y"),
    "$_NOR_": ("NOR2x1_ASAP7_75t_R", ["A", "B"], "Y"),
    "$_NOT_": ("INVx1_ASAP7_75t_R", ["A"], "Y"),
    "$_AOI3_": ("AOI21x1_ASAP7_75t_R", ["A1", "A2", "B"], "Y"),
    "$_OAI3_": ("OAI21x1_ASAP7_75t_R", ["A1", "A2", "B"], "Y"),
    "$_AOI4_": ("AOI22x1_ASAP7_75t_R", ["A1", "A2", "B1", "B2"], "Y"),
    "$_OAI4_": ("OAI22x1_ASAP7_75t_R", ["A1", "A2", "B1", "B2"], "Y"),
    "$_XOR_": ("XOR2x2_ASAP7_75t_R", ["A", "B"], "Y"),
    "$_BUF_": ("BUFx2_ASAP7_75t_R", ["A"], "Y"),
}
SPARE_FLOP = "SDFHx1_ASAP7_75t_L"

# Random vectors find the candidates, and the solver proves each one, since a rare signal (one address decoded)
# can take the same value as another on every vector. At most this many base nets are tried for one new net.
WIDTH = 1 << 12
CANDIDATES = 4
ROUNDS = 30


def popcount(value):
    return bin(value).count("1")


def verilog_expression(function, pins):
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    return re.sub(r"\b([A-Za-z_][A-Za-z0-9_]*)\b", lambda match: pins[match.group(1)], expression)


def read_def_places(path):
    """Instance and pin places (x, y in database units) from a DEF."""
    places = {}
    text = Path(path).read_text()
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text):
        name = match.group(1).replace("\\", "")
        places[name] = (int(match.group(3)), int(match.group(4)))
    pins = text[text.find("\nPINS"):text.find("END PINS")]
    for match in re.finditer(r"-\s+(\S+)\s+\+\s+NET[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", pins, re.S):
        places["port:" + match.group(1).replace("\\", "")] = (int(match.group(2)), int(match.group(3)))
    return places


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="routed base netlist")
    parser.add_argument("--base-def", required=True, help="routed base DEF, for places")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--block", nargs="+", default=[], help="Liberty views of hardened blocks")
    parser.add_argument("--inserted-ports", nargs="*", default=["scan_out"])
    parser.add_argument("--work", required=True)
    parser.add_argument("--yosys", default="yosys")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--verify", help="registers held by spares (the patch report); only compare, and fail on a "
                        "difference")
    arguments = parser.parse_args()
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)

    library = read_liberty_functions(arguments.liberty)
    blocks = set()
    for path in arguments.block:
        blocks |= set(read_liberty_functions([path]))
    base_module = netlist_json(arguments.base, arguments.liberty + arguments.block, work, "base", arguments.yosys)
    new_module = netlist_json(arguments.new, arguments.liberty + arguments.block, work, "new", arguments.yosys)
    base = Netlist(base_module, library, blocks)
    new = Netlist(new_module, library, blocks)
    base_names = bit_names(base_module)
    mask = (1 << WIDTH) - 1
    if arguments.verify:
        held = {}
        section = None
        for line in Path(arguments.verify).read_text().splitlines():
            if line.startswith("#"):
                section = line
                continue
            if section and section.startswith("# new registers"):
                key, spare = line.split()
                held[key] = spare
        for key, spare in held.items():
            base.registers[key] = base.registers.pop(register_key(spare))

    # SIMULATION
    spare_registers = {key for key in base.registers if key.startswith("spare_")}
    keys = set(base.free_inputs()) | set(new.free_inputs())
    values = random_values(sorted(keys, key=str), WIDTH, arguments.seed)
    base_signal = base.evaluate(values, WIDTH)
    new_signal = new.evaluate(values, WIDTH)

    # CHANGED POINTS
    base_points = base.observed()
    new_points = new.observed()
    changed = []
    added = []
    alike = []
    for key, bit in new_points.items():
        if key[0] == "port" and key[1] in arguments.inserted_ports:
            continue
        if key not in base_points:
            if key[0] != "register":
                sys.exit(f"eco: {key} has no counterpart in the base")
            added.append(key)
            continue
        if new_signal[bit] != base_signal[base_points[key]]:
            changed.append(key)
        else:
            alike.append(key)
    prover = Prover({"base": base, "new": new}, work)
    answers = prover.prove([(("new", new_points[key], False), ("base", base_points[key], False)) for key in alike],
                           "detect")
    undecided = [key for key, answer in zip(alike, answers) if answer is None]
    if undecided:
        sys.exit(f"eco: equality of {len(undecided)} points undecided, e.g. {undecided[:3]}")
    changed += [key for key, answer in zip(alike, answers) if answer is False]
    if arguments.verify:
        print(f"eco: {len(alike)} points proved equal, {len(changed)} differ, {len(added)} registers unmatched")
        for key in changed + added:
            print("eco: differs:", " ".join(map(str, key)))
        sys.exit(1 if changed or added else 0)
    removed = [key for key in base_points if key[0] == "register" and key not in new_points
               and key[1] not in spare_registers]

    # BASE NETS BY VALUE
    spare_cells = {name for name in base.cells if name.startswith("spare_")}
    base_inputs = set()
    for name, port in base.ports.items():
        if port["direction"] == "input":
            base_inputs |= {bit for bit in port["bits"] if isinstance(bit, int)}
    by_value = {}
    for bit, value in base_signal.items():
        if not isinstance(bit, int):
            continue
        driver = base.drivers.get(bit)
        if driver is None and bit not in base_inputs:
            continue
        if driver is not None and driver[0] in spare_cells:
            continue
        if value in (0, mask):
            continue
        by_value.setdefault(value, []).append(bit)

    # PATCH CONES
    # Each changed point's fan-in in the new netlist, walked back until a net has a base net of equal or
    # complementary value, or reaches a new register. The walk is repeated until the solver has proved every
    # base net that it took, each round without the pairs that failed.
    # A net that the new RTL keeps (a keep attribute) stands for the logic of the base layout. Where no base net
    # equals it, the changed points behind it are rebuilt as their base net ORed with their new cone, the kept net
    # taken as 0, once the solver has proved that form equal to the new function.
    kept = set()
    for name, net in new_module["netnames"].items():
        if net.get("attributes", {}).get("keep"):
            kept |= {bit for bit in net["bits"] if isinstance(bit, int)}
    rectify_refused = set()
    rejected = set()
    proven = set()
    for round_index in range(ROUNDS):
        patch_cells = []
        resolved = {}
        new_flops = {}
        pending = []
        forced = {}

        def candidate(bit, value):
            for inverted, wanted in ((False, value), (True, ~value & mask)):
                tried = 0
                for other in by_value.get(wanted, []):
                    if tried == CANDIDATES:
                        break
                    if (bit, other, inverted) in rejected:
                        tried += 1
                        continue
                    return other, inverted
            return None

        def resolve(bit):
            if isinstance(bit, str):
                return ("constant", 1 if bit == "1" else 0)
            if bit in resolved:
                return resolved[bit]
            driver = new.drivers.get(bit)
            if driver is not None and new.cells[driver[0]]["type"].startswith("DFFHQN"):
                key = register_key(driver[0])
                if key not in base.registers:
                    new_flops.setdefault(key, {"cell": driver[0]})
                    resolved[bit] = ("flop", key)
                    return resolved[bit]
            value = new_signal[bit]
            found = candidate(bit, value)
            if found is None and bit in kept and bit not in rectify_refused:
                forced[bit] = 0
                resolved[bit] = ("constant", 0)
                return resolved[bit]
            if found is not None:
                other, inverted = found
                resolved[bit] = ("base", [other], inverted)
                if (bit, other, inverted) not in proven:
                    pending.append((bit, other, inverted))
                return resolved[bit]
            if driver is None:
                sys.exit(f"eco: new net {bit} has no driver and no base counterpart")
            cell = new.cells[driver[0]]
            if cell["type"] in blocks or cell["type"].startswith(("SDFH", "ICG")):
                sys.exit(f"eco: {driver[0]} ({cell['type']}) has no base counterpart")
            inputs_of_cell = new.library[cell["type"]]["inputs"]
            if not inputs_of_cell:
                resolved[bit] = ("constant", 1 if value else 0)
                return resolved[bit]
            resolved[bit] = ("patch", bit)
            patch_cells.append(driver[0])
            for pin in inputs_of_cell:
                resolve(cell["connections"][pin][0])
            return resolved[bit]

        targets = {}
        for key in changed:
            targets[key] = resolve(new_points[key])
        for key in added:
            new_flops.setdefault(key[1], {"cell": new.registers[key[1]]})
        for key in list(new_flops):
            cell = new.cells[new_flops[key]["cell"]]
            new_flops[key]["d"] = resolve(cell["connections"]["D"][0])

        def reaches_forced(bit, seen):
            if isinstance(bit, str) or bit in seen:
                return False
            seen.add(bit)
            if bit in forced:
                return True
            if resolved.get(bit, ("",))[0] != "patch":
                return False
            cell = new.cells[new.drivers[bit][0]]
            return any(reaches_forced(cell["connections"][pin][0], seen) for pin in new.library[cell["type"]]["inputs"])

        rectified = {key for key in changed if reaches_forced(new_points[key], set())}
        flops_forced = [key for key in new_flops
                        if reaches_forced(new.cells[new_flops[key]["cell"]]["connections"]["D"][0], set())]
        if flops_forced:
            rectify_refused |= set(forced)
            continue
        queries = [(("new", bit, False), ("base", other, inverted)) for bit, other, inverted in pending]
        tag = f"forced_{round_index}"
        prover.add_view(tag, "new", forced)
        queries += [(("new", new_points[key], False),
                     ("or", ("base", base_points[key], False), (tag, new_points[key], False)))
                    for key in sorted(rectified, key=str)]
        if not queries:
            break
        answers = prover.prove(queries, f"match_{round_index}")
        for item, answer in zip(pending, answers):
            (proven if answer is True else rejected).add(item)
        failed_rectify = [key for key, answer in zip(sorted(rectified, key=str), answers[len(pending):])
                          if answer is not True]
        if failed_rectify:
            rectify_refused |= set(forced)
        print(f"eco: round {round_index}: {len(pending)} base nets tried, "
              f"{sum(1 for a in answers[:len(pending)] if a is not True)} rejected; {len(rectified)} points rebuilt "
              f"on their base net, {len(failed_rectify)} refused", flush=True)
        if all(answer is True for answer in answers):
            break
    else:
        sys.exit("eco: base nets still unproved after the last round")

    # PATCH MODULE
    # The cones as assignments, with base nets and new flops' outputs as inputs and the changed points and new
    # flops' D as outputs, mapped by Yosys onto the spare gate types alone.
    lines = []
    ports = []
    inputs = {}
    flop_order = sorted(new_flops)

    def wire(item):
        kind = item[0]
        if kind == "constant":
            return "1'b1" if item[1] else "1'b0"
        if kind == "base":
            name = f"base_{item[1][0]}"
            if name not in inputs:
                inputs[name] = item[1][0]
                ports.append(f"input {name}")
            return f"~{name}" if item[2] else name
        if kind == "flop":
            name = f"flop_qn_{flop_order.index(item[1])}"
            if f"input {name}" not in ports:
                ports.append(f"input {name}")
            return name
        return f"n{item[1]}"

    for name in patch_cells:
        cell = new.cells[name]
        kind = new.library[cell["type"]]
        pins = {}
        for pin in kind["inputs"]:
            bit = cell["connections"][pin][0]
            pins[pin] = "(" + (wire(("constant", 1 if bit == "1" else 0)) if isinstance(bit, str) else wire(resolved[bit])) + ")"
        for pin, function in kind["outputs"].items():
            bit = cell["connections"].get(pin, ["x"])[0]
            if isinstance(bit, str) or function is None:
                continue
            lines.append(f"  wire n{bit};")
            lines.append(f"  assign n{bit} = {verilog_expression(function, pins)};")
    outputs = {}
    for index, (key, item) in enumerate(sorted(targets.items(), key=lambda entry: str(entry[0]))):
        name = f"point_{index}"
        outputs[name] = key
        ports.append(f"output {name}")
        if key in rectified:
            lines.append(f"  assign {name} = {wire(('base', [base_points[key]], False))} | {wire(item)};")
        else:
            lines.append(f"  assign {name} = {wire(item)};")
    for index, key in enumerate(flop_order):
        name = f"flop_d_{index}"
        outputs[name] = ("flop_d", key)
        ports.append(f"output {name}")
        lines.append(f"  assign {name} = {wire(new_flops[key]['d'])};")
    (work / "patch.v").write_text("module eco_patch (\n  " + ",\n  ".join(ports) + "\n);\n" + "\n".join(lines)
                                  + "\nendmodule\n")
    script = [f"read_verilog {work}/patch.v", "hierarchy -top eco_patch", "proc", "opt", "techmap", "opt -fast",
              "abc -g NAND,NOR,AOI3,OAI3,AOI4,OAI4,XOR", "opt_clean -purge", f"write_json {work}/patch_mapped.json"]
    (work / "patch.ys").write_text("\n".join(script) + "\n")
    subprocess.run([arguments.yosys, "-q", "-s", str(work / "patch.ys")], check=True)
    mapped = json.load(open(work / "patch_mapped.json"))["modules"]["eco_patch"]
    kinds = {}
    for cell in mapped["cells"].values():
        kinds[cell["type"]] = kinds.get(cell["type"], 0) + 1
    print(f"eco: {len(changed)} changed points, {len(added)} new registers, {len(removed)} removed; "
          f"{len(patch_cells)} cells copied, mapped to {kinds}", flush=True)

    # SPARES
    places = read_def_places(arguments.base_def)
    spares = {}
    for name, cell in base.cells.items():
        if not name.startswith("spare_") or "_tie_" in name:
            continue
        outputs_free = all(not base.loads.get(bit) for pin, bits in cell["connections"].items()
                           if cell["port_directions"].get(pin) == "output" and pin != "QN" for bit in bits
                           if isinstance(bit, int))
        if cell["type"] == SPARE_FLOP:
            outputs_free = "_tie_low_" in base_names.get(cell["connections"]["D"][0], "")
        if outputs_free and name in places:
            spares.setdefault(cell["type"], []).append(name)
    total_spares = {kind: len(names) for kind, names in spares.items()}

    # NET NAMES
    port_bits = {}
    for name, port in mapped["ports"].items():
        port_bits[port["bits"][0]] = name

    def base_net(bit):
        return base_names[bit]

    def net_place(bit):
        driver = base.drivers.get(bit)
        if driver is not None and driver[0] in places:
            return places[driver[0]]
        for load in base.loads.get(bit, []):
            if load[0] in places:
                return places[load[0]]
        name = base_names.get(bit, "")
        return places.get("port:" + name, None)

    def sink_place(key):
        if key[0] == "register":
            return places.get(base.registers[key[1]])
        if key[0] == "port":
            name = key[1] if len(base.ports[key[1]]["bits"]) == 1 else f"{key[1]}[{key[2]}]"
            return places.get("port:" + name)
        return places.get(key[1])

    # PLACES
    # Each mapped gate starts at the mean place of the base cells and pins that it connects, and gates joined only
    # to other gates move to the mean of their neighbours, before each takes the nearest free spare of its type.
    gates = {}
    for name, cell in mapped["cells"].items():
        if cell["type"] not in SPARE_GATES:
            sys.exit(f"eco: mapped cell {name} of type {cell['type']} has no spare type")
        master, pins, output_pin = SPARE_GATES[cell["type"]]
        yosys_pins = {"$_NOT_": ["A"], "$_BUF_": ["A"], "$_AOI3_": ["A", "B", "C"], "$_OAI3_": ["A", "B", "C"],
                      "$_AOI4_": ["A", "B", "C", "D"], "$_OAI4_": ["A", "B", "C", "D"]}.get(cell["type"], ["A", "B"])
        gates[name] = {"master": master, "inputs": [(spare_pin, cell["connections"][yosys_pin][0])
                                                    for spare_pin, yosys_pin in zip(pins, yosys_pins)],
                       "output_pin": output_pin, "output": cell["connections"]["Y"][0]}
    driver_of = {gate["output"]: name for name, gate in gates.items()}
    readers = {}
    for name, gate in gates.items():
        for _, bit in gate["inputs"]:
            readers.setdefault(bit, []).append(name)

    def fixed_place(bit):
        if isinstance(bit, str):
            return None
        port = port_bits.get(bit)
        if port is None:
            return None
        if port.startswith("base_"):
            return net_place(inputs[port])
        if port.startswith("point_"):
            return sink_place(outputs[port])
        return None

    position = {}
    for name, gate in gates.items():
        known = [fixed_place(bit) for _, bit in gate["inputs"]] + [fixed_place(gate["output"])]
        known = [place for place in known if place]
        position[name] = (sum(x for x, _ in known) / len(known), sum(y for _, y in known) / len(known)) if known else None
    centre = [place for place in position.values() if place]
    centre = (sum(x for x, _ in centre) / len(centre), sum(y for _, y in centre) / len(centre)) if centre else (0, 0)
    for name in position:
        position[name] = position[name] or centre
    for _ in range(20):
        for name, gate in gates.items():
            neighbours = []
            for _, bit in gate["inputs"]:
                neighbours.append(fixed_place(bit) or (position[driver_of[bit]] if bit in driver_of else None))
            neighbours.append(fixed_place(gate["output"]))
            neighbours += [position[other] for other in readers.get(gate["output"], [])]
            neighbours = [place for place in neighbours if place]
            if neighbours:
                position[name] = (sum(x for x, _ in neighbours) / len(neighbours),
                                  sum(y for _, y in neighbours) / len(neighbours))

    taken = {}

    def take(master, place, clock=None):
        free = spares.get(master, [])
        if clock is not None:
            # A spare flop keeps the clock that the tree gives it, so a new register takes one of its own clock.
            free = [spare for spare in free if base.clock_root(spare) == clock]
        if not free:
            sys.exit(f"eco: no free spare {master} is left" + (f" on clock {clock}" if clock else ""))
        best = min(free, key=lambda spare: abs(places[spare][0] - place[0]) + abs(places[spare][1] - place[1]))
        spares[master].remove(best)
        return best

    for name in sorted(gates, key=lambda item: (position[item][0], position[item][1])):
        taken[name] = take(gates[name]["master"], position[name])
    flop_spares = {}
    for index, key in enumerate(flop_order):
        port = f"flop_d_{index}"
        bit = mapped["ports"][port]["bits"][0]
        place = position.get(driver_of.get(bit)) if bit in driver_of else fixed_place(bit)
        readers_of_q = readers.get(mapped["ports"].get(f"flop_qn_{index}", {"bits": [None]})["bits"][0], [])
        places_of_q = [position[other] for other in readers_of_q]
        candidates = [item for item in [place] + places_of_q if item]
        place = (sum(x for x, _ in candidates) / len(candidates), sum(y for _, y in candidates) / len(candidates)) \
            if candidates else centre
        clock = new.clock_root(new.registers[key])
        if clock is None:
            sys.exit(f"eco: the clock of new register {key} is not traced to a port")
        flop_spares[key] = take(SPARE_FLOP, place, clock)

    # EDITS
    # A Tcl file of connections for the routed base database.
    def net_for(bit):
        if isinstance(bit, str):
            if bit == "0":
                return ("tie", None)
            sys.exit("eco: a constant 1 in the patch has no spare tie-high cell")
        port = port_bits.get(bit)
        if port is not None and port.startswith("base_"):
            return ("net", base_net(inputs[port]))
        if port is not None and port.startswith("flop_qn_"):
            key = flop_order[int(port.split("_")[-1])]
            return ("net", base_net(base.pin_bit(flop_spares[key], "QN")))
        return ("net", f"eco_net_{bit}")

    edits = ["set block [ord::get_db_block]", ""]
    edits.append("# SPARE GATES")
    for name, gate in sorted(gates.items(), key=lambda item: taken[item[0]]):
        spare = taken[name]
        for pin, bit in gate["inputs"]:
            edits.append(f"eco_connect {{{spare}}} {pin} {{{net_for(bit)[1] or ''}}}")
        edits.append(f"eco_connect {{{spare}}} {gate['output_pin']} {{{net_for(gate['output'])[1]}}}")
    edits.append("")
    edits.append("# SPARE FLOPS")
    for index, key in enumerate(flop_order):
        bit = mapped["ports"][f"flop_d_{index}"]["bits"][0]
        edits.append(f"eco_connect {{{flop_spares[key]}}} D {{{net_for(bit)[1] or ''}}}")
    edits.append("")
    edits.append("# CHANGED POINTS")
    for port, key in outputs.items():
        if key[0] == "flop_d":
            continue
        bit = mapped["ports"][port]["bits"][0]
        net = net_for(bit)[1] or ""
        if key[0] == "register":
            edits.append(f"eco_connect {{{odb_name(base.registers[key[1]])}}} D {{{net}}}")
        elif key[0] == "clock_gate":
            edits.append(f"eco_connect {{{odb_name(key[1])}}} ENA {{{net}}}")
        elif key[0] == "block":
            pin = key[2] if len(base.cells[key[1]]["connections"][key[2]]) == 1 else f"{key[2]}[{key[3]}]"
            edits.append(f"eco_connect {{{odb_name(key[1])}}} {{{pin}}} {{{net}}}")
        else:
            name = key[1] if len(base.ports[key[1]]["bits"]) == 1 else f"{key[1]}[{key[2]}]"
            edits.append(f"eco_connect_port {{{name}}} {{{net}}}")
    (work / "edits.tcl").write_text("\n".join(edits) + "\n")

    # REPORT
    used = {}
    for spare in list(taken.values()) + list(flop_spares.values()):
        master = base.cells[spare]["type"]
        used[master] = used.get(master, 0) + 1
    report = ["# changed points"] + [" ".join(map(str, key)) for key in changed]
    report += ["# new registers and the spare flops that hold them"]
    report += [f"{key} {flop_spares[key]}" for key in flop_order]
    report += ["# removed registers (left in place, unread)"] + [" ".join(map(str, key)) for key in removed]
    report += ["# spare gates taken"] + [f"{taken[name]} {gates[name]['master']}" for name in sorted(gates)]
    report += ["# spares used and left by type"]
    report += [f"{master} used {used.get(master, 0)} left {len(spares.get(master, []))} of {total_spares.get(master, 0)}"
               for master in sorted(total_spares)]
    report += [f"# patch: {len(patch_cells)} synthesized cells copied, {len(gates)} spare gates and "
               f"{len(flop_order)} spare flops, {len(inputs)} base nets taken"]
    (work / "patch_report.txt").write_text("\n".join(report) + "\n")
    print("\n".join(report[-(len(total_spares) + 2):]))


if __name__ == "__main__":
    main()
