"""Rewiring a changed point inside the base's own logic.

A changed register rebuilt at its D pin repeats the base's whole cone after its latest signal (a read enable, a
select), and every spare gate of the patch then lies on the base's critical path. Where the change only adds a term,
it can enter at one input pin of a base gate in the point's cone instead: the pin's net n is replaced by n | E,
n & ~E, n & E or n | ~E, E being a net of the new netlist's cone (the kept net taken as 0 where the point is rebuilt
on its base net). The base gate and everything after it stay as placed and routed, and the pin is chosen where the
base has the most setup slack.

A candidate must hold on every simulated vector, must reach no other observation point (so no other point
changes), and is then proved equal to the new point by the solver. The first proved candidate in order of slack is
taken."""

SEQUENTIAL_PREFIXES = ("DFFHQN", "SDFH", "ICG")

# Gates at most this many levels before the point are tried, and at most this many proofs are asked for one point.
DEPTH = 6
PROOFS = 6000
# A pin with less setup slack than this is not tried: the replacement's gate and wire take about half of it.
MIN_SLACK = 150.0
# The forms of the replacement: (operator, E inverted).
FORMS = (("or", False), ("and", True), ("and", False), ("or", True))


def combinational(netlist, name):
    kind = netlist.cells[name]["type"]
    return kind not in netlist.blocks and not kind.startswith(SEQUENTIAL_PREFIXES) and kind in netlist.library


def cell_inputs(netlist, name):
    cell = netlist.cells[name]
    return [(pin, cell["connections"].get(pin, ["x"])[0]) for pin in netlist.library[cell["type"]]["inputs"]]


def cell_outputs(netlist, name):
    cell = netlist.cells[name]
    return [(pin, cell["connections"].get(pin, ["x"])[0]) for pin in netlist.library[cell["type"]]["outputs"]
            if not isinstance(cell["connections"].get(pin, ["x"])[0], str)]


def fanout_cells(netlist, name, limit=4000):
    """The combinational cells that a cell's outputs reach, itself included, and the bits it reaches, or None where
    more than limit cells are reached."""
    cells = {name}
    bits = set()
    stack = [name]
    while stack:
        current = stack.pop()
        for _, bit in cell_outputs(netlist, current):
            if bit in bits:
                continue
            bits.add(bit)
            for load, _, _ in netlist.loads.get(bit, []):
                if load not in cells and combinational(netlist, load):
                    cells.add(load)
                    stack.append(load)
                    if len(cells) > limit:
                        return None, None
    return cells, bits


def order(netlist, cells):
    """The cells in dependency order."""
    outputs = {}
    for name in cells:
        for _, bit in cell_outputs(netlist, name):
            outputs[bit] = name
    waiting = {name: 0 for name in cells}
    readers = {}
    for name in cells:
        for _, bit in cell_inputs(netlist, name):
            if bit in outputs and outputs[bit] != name:
                waiting[name] += 1
                readers.setdefault(outputs[bit], []).append(name)
    ready = [name for name, count in waiting.items() if count == 0]
    result = []
    while ready:
        name = ready.pop()
        result.append(name)
        for other in readers.get(name, []):
            waiting[other] -= 1
            if waiting[other] == 0:
                ready.append(other)
    if len(result) != len(cells):
        raise ValueError("a combinational loop among the rewired cells")
    return result


def evaluate_over(netlist, signal, cells, mask, pin_value=None, bit_values=None):
    """Values of the outputs of cells (in dependency order) over signal, with one cell pin or some bits held:
    pin_value = (cell, pin, value), bit_values = {bit: value}."""
    from netlist import compile_function
    overlay = dict(bit_values or {})
    for name in cells:
        cell = netlist.cells[name]
        library = netlist.library[cell["type"]]
        pins = {}
        for pin, bit in cell_inputs(netlist, name):
            if pin_value and pin_value[0] == name and pin_value[1] == pin:
                pins[pin] = pin_value[2]
            elif isinstance(bit, str):
                pins[pin] = mask if bit == "1" else 0
            else:
                pins[pin] = overlay[bit] if bit in overlay else signal[bit]
        for pin, bit in cell_outputs(netlist, name):
            if bit in (bit_values or {}):
                continue
            text = library["outputs"][pin]
            if text is None:
                continue
            code = netlist.functions.get(text)
            if code is None:
                code = netlist.functions[text] = compile_function(text)
            overlay[bit] = eval(code, {}, {"v": pins}) & mask
    return overlay


def fanin_levels(netlist, bit, depth):
    """Combinational cells before a bit, with their level (1 for the bit's driver), to depth."""
    levels = {}
    frontier = [bit]
    for level in range(1, depth + 1):
        following = []
        for current in frontier:
            if isinstance(current, str):
                continue
            driver = netlist.drivers.get(current)
            if driver is None or driver[0] in levels or not combinational(netlist, driver[0]):
                continue
            levels[driver[0]] = level
            following += [other for _, other in cell_inputs(netlist, driver[0])]
        frontier = following
    return levels


def point_bits(points):
    result = {}
    for key, bit in points.items():
        result.setdefault(bit, []).append(key)
    return result


def reached_points(netlist, bits, observed_bits):
    keys = set()
    for bit in bits:
        keys |= set(observed_bits.get(bit, []))
    return keys


def candidates_for(key, base, base_points, new_points, base_signal, new_signal, e_bits, slack, mask, observed_bits,
                   spare_cells):
    """Pins of the base cone with the forms and E nets (label, value on the vectors) that hold on every vector, nearest the point first, and of
    equal level the one with more slack."""
    target = new_signal[new_points[key]]
    base_bit = base_points[key]
    found = []
    levels = fanin_levels(base, base_bit, DEPTH)
    for name, level in levels.items():
        if name in spare_cells:
            continue
        cells, bits = fanout_cells(base, name)
        if cells is None or reached_points(base, bits, observed_bits) != {key}:
            continue
        ordered = order(base, cells)
        for pin, bit in cell_inputs(base, name):
            if isinstance(bit, str):
                continue
            pin_slack = slack.get((name, pin))
            if pin_slack is None or pin_slack < MIN_SLACK:
                continue
            low = evaluate_over(base, base_signal, ordered, mask, (name, pin, 0))
            high = evaluate_over(base, base_signal, ordered, mask, (name, pin, mask))
            p0 = low.get(base_bit, base_signal[base_bit])
            p1 = high.get(base_bit, base_signal[base_bit])
            care = p0 ^ p1
            if (target ^ p0) & ~care & mask:
                continue
            must_one = care & ~(target ^ p1) & mask
            must_zero = care & (target ^ p1) & mask
            n = base_signal[bit]
            for operator, inverted in FORMS:
                if operator == "or":
                    if must_zero & n:
                        continue
                    ones, zeros = must_one & ~n, must_zero
                else:
                    if must_one & ~n & mask:
                        continue
                    ones, zeros = must_one, must_zero & n
                for label, value in e_bits:
                    if inverted:
                        value = ~value & mask
                    if (value & ones) != ones or (value & zeros):
                        continue
                    found.append((pin_slack, level, name, pin, bit, operator, inverted, label, cells))
    found.sort(key=lambda item: (item[1], -item[0]))
    return found

