import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

from netlist import bit_names, netlist_json, odb_name, read_liberty_functions, register_key
from prove import Prover
import rewire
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
# Estimates for choosing where a change enters (ps at SS): a spare gate with its wire in a cluster, and a spare
# flop's clock-to-output after the tree.
GATE_PS = 60.0
FLOP_PS = 700.0
MARGIN_PS = 150.0
# A new flop's D cone is split on a base net that arrives this late or later (ps at SS).
SPLIT_PS = 900.0
# A patch net's readers farther than this from its driver (x plus y) go through a spare buffer taken within this
# distance of the driver.
BUFFER = "BUFx2_ASAP7_75t_R"
BUFFER_REACH_UM = 20.0
BUFFER_BITS = 1 << 40
BUFFER_TAPS = 3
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
    parser.add_argument("--slack", help="setup slack at the base's pins (flow/eco/slack.tcl); with it, a changed "
                        "point may enter at a base gate's input (rewire.py)")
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

    places = read_def_places(arguments.base_def)

    def net_place(bit):
        driver = base.drivers.get(bit)
        if driver is not None and driver[0] in places:
            return places[driver[0]]
        for load in base.loads.get(bit, []):
            if load[0] in places:
                return places[load[0]]
        name = base_names.get(bit, "")
        return places.get("port:" + name, None)

    # REWIRING
    # A changed point enters at one input pin of a base gate in its cone where the solver proves that form equal
    # (rewire.py); the point's own cone is then left out of the patch.
    rewired = {}
    arrival = {}
    if arguments.slack:
        slack = {}
        for line in Path(arguments.slack).read_text().splitlines():
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            slack[(fields[0].replace("\\", ""), fields[1])] = float(fields[2])
            name = fields[0].replace("\\", "")
            if name in base.cells and fields[1] in base.cells[name]["connections"]:
                bit = base.cells[name]["connections"][fields[1]][0]
                arrival[bit] = max(arrival.get(bit, 0.0), float(fields[3]))
        def held_signal(held):
            """The new netlist's values with the bits in held at constants."""
            cells = set()
            for bit in held:
                for load, _, _ in new.loads.get(bit, []):
                    if rewire.combinational(new, load):
                        reached, _ = rewire.fanout_cells(new, load, limit=100000)
                        cells |= reached
            signal = dict(new_signal)
            signal.update(rewire.evaluate_over(new, new_signal, rewire.order(new, cells), mask, bit_values=held))
            return signal

        view_signal = held_signal({bit: 0 for bit in forced})
        observed_bits = rewire.point_bits(base_points)
        view = tag if forced else "new"

        def patch_bits(bit, seen):
            if isinstance(bit, str) or bit in seen:
                return
            seen.add(bit)
            if resolved.get(bit, ("",))[0] != "patch":
                return
            cell = new.cells[new.drivers[bit][0]]
            for pin in new.library[cell["type"]]["inputs"]:
                patch_bits(cell["connections"][pin][0], seen)

        arrival_at = {}
        for line in Path(arguments.slack).read_text().splitlines():
            if not line.startswith("#") and line.strip():
                fields = line.split()
                arrival_at[(fields[0].replace("\\", ""), fields[1])] = float(fields[3])

        def pin_required(item):
            return arrival_at.get((item[2], item[3]), 0.0) + item[0]

        e_cache = {}

        def e_arrival(bit, held=None):
            """Estimated arrival of a new net of the patch (ps), with the bits in held at constants."""
            if isinstance(bit, str) or bit in (held or {}):
                return 0.0
            if (bit, id(held)) in e_cache:
                return e_cache[(bit, id(held))]
            item = resolved.get(bit)
            if item is None or item[0] == "constant":
                value = 0.0
            elif item[0] == "base":
                value = arrival.get(item[1][0], 0.0)
            elif item[0] == "flop":
                value = FLOP_PS
            else:
                cell = new.cells[new.drivers[bit][0]]
                value = GATE_PS + max([e_arrival(cell["connections"][pin][0], held)
                                       for pin in new.library[cell["type"]]["inputs"]] or [0.0])
            e_cache[(bit, id(held))] = value
            return value

        def e_distance(item):
            """Distance (database units) from the pin's cell to the mean place of E's base nets."""
            seen = set()
            patch_bits(item[7][0], seen)
            # A new flop's place is not chosen yet: it stands at its D cone's base nets.
            for bit in list(seen):
                if resolved.get(bit, ("",))[0] == "flop":
                    d_bit = new.cells[new_flops[resolved[bit][1]]["cell"]]["connections"]["D"][0]
                    patch_bits(d_bit, seen)
            leaf_places = [net_place(resolved[bit][1][0]) for bit in seen if resolved.get(bit, ("",))[0] == "base"]
            leaf_places = [place for place in leaf_places if place]
            cell_place = places.get(item[2])
            if not leaf_places or not cell_place:
                return 0
            x = sum(place[0] for place in leaf_places) / len(leaf_places)
            y = sum(place[1] for place in leaf_places) / len(leaf_places)
            return abs(cell_place[0] - x) + abs(cell_place[1] - y)

        def late_holds(key, count):
            """For the latest base nets of a point's cone: (net, value, held), held giving the new bits to hold at
            constants: the kept nets at 0, and every leaf equal to the net or its complement on all vectors."""
            return late_holds_of(new_points[key], count)

        def late_holds_of(root, count):
            leaves = base_leaves(root, {})
            result = []
            for late_bit in sorted(leaves, key=lambda bit: -arrival.get(bit, 0.0))[:count]:
                for value in (1, 0):
                    result.append((late_bit, value, hold(leaves, late_bit, value, {bit: 0 for bit in kept})))
            return result

        def base_leaves(bit, skip):
            """The base nets of a new net's patch cone, each with the new bits that stand for it (and whether
            inverted), leaving out the bits in skip."""
            seen = set()
            patch_bits(bit, seen)
            leaves = {}
            for other in seen:
                entry = resolved.get(other)
                if entry and entry[0] == "base" and other not in skip:
                    leaves.setdefault(entry[1][0], []).append((other, entry[2]))
            return leaves

        def hold(leaves, late_bit, value, held):
            """held with the late net at value: every leaf equal to it or its complement on all vectors with it."""
            held = dict(held)
            for other, items in leaves.items():
                if base_signal[other] == base_signal[late_bit]:
                    flip = 0
                elif base_signal[other] == ~base_signal[late_bit] & mask:
                    flip = 1
                else:
                    continue
                for bit, inverted in items:
                    held[bit] = value ^ flip ^ (1 if inverted else 0)
            return held

        def refine(key, item):
            """The taken form again with E's own latest base nets held, one at a time, where the solver proves it:
            a late enable inside E is often one that the base gate already has."""
            e_bit, option = item[7]
            base_held = e_views[option][1] or {bit: 0 for bit in forced}
            leaves = base_leaves(e_bit, base_held)
            late = [bit for bit in sorted(leaves, key=lambda bit: -arrival.get(bit, 0.0))[:2]
                    if arrival.get(bit, 0.0) > pin_required(item) - 3 * GATE_PS]
            trials = []
            for late_bit in late:
                for value in (1, 0):
                    held = hold(leaves, late_bit, value, base_held)
                    view_tag = f"refine_{len(e_views)}"
                    prover.add_view(view_tag, "new", held)
                    e_views.append((view_tag, held))
                    trials.append(item[:7] + ((e_bit, len(e_views) - 1),) + item[8:] + ((late_bit, value),))
            if not trials:
                return item
            queries = []
            for index, trial in enumerate(trials):
                view_tag = f"refined_{key[1]}_{index}"
                _, affected = rewire.fanout_cells(base, trial[2])
                prover.add_rewire_view(view_tag, "base", trial[2], trial[3],
                                       (trial[5], ("base", trial[4], False),
                                        (e_views[trial[7][1]][0], trial[7][0], trial[6])), affected)
                queries.append((("new", new_points[key], False), (view_tag, base_points[key], False)))
            answers = prover.prove(queries, f"refine_{key[1]}")
            better = [trial for trial, answer in zip(trials, answers) if answer is True]
            if not better:
                return item
            late_bit, value = better[0][9]
            print(f"eco: {' '.join(map(str, key))}: E proved with {base_names.get(late_bit, late_bit)} "
                  f"(arrival {arrival.get(late_bit, 0.0):.0f} ps) held at {value}", flush=True)
            return better[0][:9]

        # E is taken from the new cone as it is (kept nets at 0), or with the cone's latest base net held at
        # either value, which is enough where the base gate is already enabled by that net.
        e_views = [(view, None)]

        for key in sorted(changed, key=str):
            seen = set()
            patch_bits(new_points[key], seen)
            e_bits = sorted(bit for bit in seen if resolved.get(bit, ("",))[0] == "patch" and bit != new_points[key])
            options = [((bit, 0), view_signal[bit]) for bit in e_bits]
            for late_bit, value, held in late_holds(key, 1):
                view_tag = f"held_{len(e_views)}"
                prover.add_view(view_tag, "new", held)
                e_views.append((view_tag, held))
                signal = held_signal(held)
                options += [((bit, len(e_views) - 1), signal[bit]) for bit in e_bits if bit not in held]
            found = rewire.candidates_for(key, base, base_points, new_points, base_signal, new_signal, options, slack,
                                          mask, observed_bits, spare_cells)[:rewire.PROOFS]
            if not found:
                print(f"eco: {' '.join(map(str, key))}: no base pin can take the change", flush=True)
                continue
            queries = []
            for index, (_, _, name, pin, bit, operator, inverted, e_bit, cells) in enumerate(found):
                view_tag = f"rewire_{len(rewired)}_{index}"
                _, affected = rewire.fanout_cells(base, name)
                prover.add_rewire_view(view_tag, "base", name, pin,
                                       (operator, ("base", bit, False), (e_views[e_bit[1]][0], e_bit[0], inverted)),
                                       affected)
                queries.append((("new", new_points[key], False), (view_tag, base_points[key], False)))
            answers = prover.prove(queries, f"rewire_{len(rewired)}")
            proved = [item for item, answer in zip(found, answers) if answer is True]
            # Of the proved forms, the one whose pin keeps the most slack once the replacement's gate is added
            # after the later of its net and E. E's arrival is estimated from its cone's base nets and new flops,
            # with a gate delay for each level.
            # Forms that keep MARGIN_PS or more are alike in that; of those, the one whose pin lies nearest to E's
            # base nets is taken, which keeps the new wire short.
            proved.sort(key=lambda item: (-min(MARGIN_PS, item[0], pin_required(item) - GATE_PS
                                               - e_arrival(item[7][0], e_views[item[7][1]][1])),
                                          e_distance(item), item[1]))
            print(f"eco: {' '.join(map(str, key))}: {len(found)} pins and forms tried, {len(proved)} proved"
                  + (f"; taken {proved[0][2]}/{proved[0][3]} ({proved[0][5]}{' not' if proved[0][6] else ''}, "
                     f"{proved[0][0]:.1f} ps of slack)" if proved else ""), flush=True)
            if proved:
                rewired[key] = refine(key, proved[0])

    # COFACTORED POINTS
    # A point rebuilt at its D pin repeats the base's late enable deep in its cone. Where the solver proves it,
    # the point is instead base | (L & X), L being the latest base net of the cone (or its complement) and X the
    # new cone with L held and the kept nets at 0, so that only two gates follow the late net and the base's own D.
    cofactored = {}
    if arguments.slack:
        for key in sorted(changed, key=str):
            if key in rewired:
                continue
            queries = []
            forms = []
            for late_bit, value, held in late_holds(key, 3):
                view_tag = f"cofactor_{len(forms)}_{key[1]}"
                prover.add_view(view_tag, "new", held)
                queries.append((("new", new_points[key], False),
                                ("or", ("base", base_points[key], False),
                                 ("and", ("base", late_bit, value == 0), (view_tag, new_points[key], False)))))
                forms.append((late_bit, value, held))
            if not queries:
                continue
            answers = prover.prove(queries, f"cofactor_{len(cofactored)}")
            proved = [form for form, answer in zip(forms, answers) if answer is True]
            print(f"eco: {' '.join(map(str, key))}: {len(forms)} cofactor forms tried, {len(proved)} proved"
                  + (f"; taken {base_names.get(proved[0][0], proved[0][0])} = {proved[0][1]} "
                     f"(arrival {arrival.get(proved[0][0], 0.0):.0f} ps)" if proved else ""), flush=True)
            if proved:
                cofactored[key] = proved[0]

    # SPLIT FLOP INPUTS
    # A new flop's D cone that reads a late base net (a write decode) is split on it, D = L ? X1 : X0, with X1 and X0
    # the cone with L held, so that the mux's two gates alone follow L. The solver proves the split, since the nets
    # held with L are its equals and complements on the vectors.
    split_flops = {}
    if arguments.slack:
        queries = []
        forms = []
        for key in sorted(new_flops):
            d_bit = new.cells[new_flops[key]["cell"]]["connections"]["D"][0]
            if isinstance(d_bit, str) or resolved.get(d_bit, ("",))[0] != "patch":
                continue
            holds = late_holds_of(d_bit, 1)
            if not holds or arrival.get(holds[0][0], 0.0) < SPLIT_PS:
                continue
            late_bit = holds[0][0]
            views = {}
            for _, value, held in holds:
                views[value] = (f"split_{key}_{value}", held)
                prover.add_view(views[value][0], "new", held)
            queries.append((("new", d_bit, False),
                            ("or", ("and", ("base", late_bit, False), (views[1][0], d_bit, False)),
                             ("and", ("base", late_bit, True), (views[0][0], d_bit, False)))))
            forms.append((key, late_bit, views[1][1], views[0][1]))
        answers = prover.prove(queries, "split_flops") if queries else []
        for (key, late_bit, one, zero), answer in zip(forms, answers):
            if answer is True:
                split_flops[key] = (late_bit, one, zero)
        print(f"eco: {len(split_flops)} of {len(forms)} new flops with a late net in their D cone split on it",
              flush=True)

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
    def emit_copy(bit, prefix, held, emitted):
        """The new cone of a bit again, with the bits in held at constants, as assignments; its wire's name."""
        if isinstance(bit, str):
            return wire(("constant", 1 if bit == "1" else 0))
        if bit in held:
            return wire(("constant", held[bit]))
        item = resolved.get(bit)
        if item is None:
            sys.exit(f"eco: new net {bit} in a cofactored cone was never resolved")
        if item[0] != "patch":
            return wire(item)
        name = f"{prefix}n{bit}"
        if bit not in emitted:
            emitted.add(bit)
            cell = new.cells[new.drivers[bit][0]]
            kind = new.library[cell["type"]]
            pins = {pin: "(" + emit_copy(cell["connections"][pin][0], prefix, held, emitted) + ")"
                    for pin in kind["inputs"]}
            pin = new.drivers[bit][1]
            lines.append(f"  wire {name};")
            lines.append(f"  assign {name} = {verilog_expression(kind['outputs'][pin], pins)};")
        return name

    outputs = {}
    for index, (key, item) in enumerate(sorted(targets.items(), key=lambda entry: str(entry[0]))):
        name = f"point_{index}"
        ports.append(f"output {name}")
        if key in rewired:
            _, _, cell_name, pin, bit, operator, inverted, e_bit, _ = rewired[key]
            outputs[name] = ("pin", cell_name, pin)
            held = e_views[e_bit[1]][1]
            e_wire = emit_copy(e_bit[0], f"e{index}_", held, set()) if held else wire(resolved[e_bit[0]])
            lines.append(f"  assign {name} = {wire(('base', [bit], False))} {'|' if operator == 'or' else '&'} "
                         f"{'~' if inverted else ''}({e_wire});")
            continue
        outputs[name] = key
        if key in cofactored:
            late_bit, value, held = cofactored[key]
            copy = emit_copy(new_points[key], f"c{index}_", held, set())
            lines.append(f"  assign {name} = {wire(('base', [base_points[key]], False))} | "
                         f"({wire(('base', [late_bit], value == 0))} & ({copy}));")
            continue
        if key in rectified:
            lines.append(f"  assign {name} = {wire(('base', [base_points[key]], False))} | {wire(item)};")
        else:
            lines.append(f"  assign {name} = {wire(item)};")
    for index, key in enumerate(flop_order):
        name = f"flop_d_{index}"
        outputs[name] = ("flop_d", key)
        ports.append(f"output {name}")
        if key in split_flops:
            late_bit, one, zero = split_flops[key]
            d_bit = new.cells[new_flops[key]["cell"]]["connections"]["D"][0]
            late = wire(("base", [late_bit], False))
            lines.append(f"  assign {name} = ({late} & ({emit_copy(d_bit, f'f{index}a_', one, set())})) | "
                         f"(~{late} & ({emit_copy(d_bit, f'f{index}b_', zero, set())}));")
            continue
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

    def sink_place(key):
        if key[0] == "pin":
            return places.get(key[1])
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
        if port.startswith(("flop_d_", "flop_qn_")):
            key = flop_order[int(port.split("_")[-1])]
            return places.get(flop_taken[key]) if key in flop_taken else None
        return None

    flop_taken = {}

    position = {}
    for name, gate in gates.items():
        known = [fixed_place(bit) for _, bit in gate["inputs"]] + [fixed_place(gate["output"])]
        known = [place for place in known if place]
        position[name] = (sum(x for x, _ in known) / len(known), sum(y for _, y in known) / len(known)) if known else None
    centre = [place for place in position.values() if place]
    centre = (sum(x for x, _ in centre) / len(centre), sum(y for _, y in centre) / len(centre)) if centre else (0, 0)
    for name in position:
        position[name] = position[name] or centre
    def settle():
        for _ in range(20):
            settle_once()

    def settle_once():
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

    settle()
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

    # The new flops take their spares first, at the mean of their D cone and their readers; the gates then settle
    # again with the flops in place.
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
        flop_taken[key] = flop_spares[key]
    settle()

    # Gates take their spares from the sinks back: a gate that drives a changed point or a new flop first, then
    # the gates one level before them, and so on, so that the last gates of each cone get the spares nearest to
    # what they drive, and the cones' inputs, which are early, run the longer wires.
    depth = {}
    frontier = [name for name, gate in gates.items() if port_bits.get(gate["output"], "").startswith(("point_", "flop_d_"))]
    for name in frontier:
        depth[name] = 0
    while frontier:
        following = []
        for name in frontier:
            for _, bit in gates[name]["inputs"]:
                other = driver_of.get(bit)
                if other is not None and other not in depth:
                    depth[other] = depth[name] + 1
                    following.append(other)
        frontier = following
    # A gate's target is the mean of what it drives, counted three times, and what drives it: the spares already
    # taken by its readers, the point or flop it drives, and its inputs' places, so that a cone's gates follow
    # their sinks into one cluster instead of settling between clusters.
    def target(name):
        gate = gates[name]
        sinks = [places[taken[other]] for other in readers.get(gate["output"], []) if other in taken]
        sinks += [place for place in [fixed_place(gate["output"])] if place]
        sources = [fixed_place(bit) or (position[driver_of[bit]] if bit in driver_of else None)
                   for _, bit in gate["inputs"]]
        weighted = [place for place in sinks for _ in range(3)] + [place for place in sources if place]
        if not weighted:
            return position[name]
        return (sum(x for x, _ in weighted) / len(weighted), sum(y for _, y in weighted) / len(weighted))

    for name in sorted(gates, key=lambda item: (depth.get(item, len(gates)), position[item][0], position[item][1])):
        taken[name] = take(gates[name]["master"], target(name))

    # BUFFERS ON LONG NETS
    # A net of the patch whose readers lie far from its driver (a base net that the patch taps, a spare flop's
    # output, or a net between spare gates) is driven on through a spare BUFx2 taken near the driver, and its far
    # readers move to the buffer's output. The base's driver then sees a short wire, and an x1 spare no long one.
    # A base net that the patch loads with three pins or more gives them all to the buffer, taken near its readers
    # where no spare buffer is near its driver.
    def driver_place(bit):
        port = port_bits.get(bit)
        if port is not None and port.startswith("base_"):
            return net_place(inputs[port])
        if port is not None and port.startswith("flop_qn_"):
            return places[flop_spares[flop_order[int(port.split("_")[-1])]]]
        if bit in driver_of:
            return places[taken[driver_of[bit]]]
        return None

    def distance(a, b):
        return abs(a[0] - b[0]) + abs(a[1] - b[1])

    buffered = 0
    reach = BUFFER_REACH_UM * 1000
    def urgency(bit):
        """Base nets with many new loads first, then the nets whose farthest reader is farthest."""
        source = driver_place(bit)
        span = max([distance(places[taken[name]], source) for name in readers[bit]] or [0]) if source else 0
        taps = port_bits.get(bit, "").startswith("base_") and len(readers[bit]) >= BUFFER_TAPS
        return (not taps, -span, str(bit))

    for bit in sorted((bit for bit in readers if not isinstance(bit, str)), key=urgency):
        source = driver_place(bit)
        if source is None:
            continue
        far = [name for name in readers[bit] if distance(places[taken[name]], source) > reach]
        # A base net that the patch loads with BUFFER_TAPS pins or more gives them all to one buffer, so that its
        # own loads keep their slew (two of the base's buffers on the reset net went 10 ps over the limit with five
        # spare pins added near its driver).
        if port_bits.get(bit, "").startswith("base_") and len(readers[bit]) >= BUFFER_TAPS:
            far = list(readers[bit])
        free = [spare for spare in spares.get(BUFFER, []) if distance(places[spare], source) <= reach]
        if far and not free and len(far) >= BUFFER_TAPS:
            # With no spare buffer near the driver, one near the readers still takes their pins off its net.
            centre = (sum(places[taken[name]][0] for name in far) / len(far),
                      sum(places[taken[name]][1] for name in far) / len(far))
            source = centre
            free = [spare for spare in spares.get(BUFFER, []) if distance(places[spare], centre) <= reach]
        if not far or not free:
            continue
        spare = min(free, key=lambda other: distance(places[other], source))
        spares[BUFFER].remove(spare)
        name = f"buffer_{buffered}"
        new_bit = BUFFER_BITS + buffered
        gates[name] = {"master": BUFFER, "inputs": [("A", bit)], "output_pin": "Y", "output": new_bit}
        taken[name] = spare
        for reader in far:
            gates[reader]["inputs"] = [(pin, new_bit if other == bit else other) for pin, other in gates[reader]["inputs"]]
        buffered += 1
    print(f"eco: {buffered} long nets driven through spare buffers", flush=True)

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
        if key[0] == "pin":
            edits.append(f"eco_connect {{{odb_name(key[1])}}} {key[2]} {{{net}}}")
        elif key[0] == "register":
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
    report += ["# changed points entering at a base gate's pin: point, pin, form"]
    report += [f"{' '.join(map(str, key))} {item[2]}/{item[3]} {item[5]}{' not' if item[6] else ''}"
               for key, item in sorted(rewired.items(), key=lambda entry: str(entry[0]))]
    report += ["# changed points rebuilt as base | (late net & cone): point, late net, its value"]
    report += [f"{' '.join(map(str, key))} {base_names.get(item[0], item[0])} {item[1]}"
               for key, item in sorted(cofactored.items(), key=lambda entry: str(entry[0]))]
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
