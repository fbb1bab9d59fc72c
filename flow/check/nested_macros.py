import json
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import pya

MACRO = "fakeregfile_32x46"
RULES = ["M4.W.1", "M4.W.2", "M4.W.3"]
LISTED_MARKERS = 20  # per rule


class CheckFailure(Exception):
    pass


def fail(key, message):
    raise CheckFailure(f"FAIL {key}: {message}")


def input_path(variable):
    path = os.environ.get(variable, "")
    if not path:
        fail("input", f"{variable} is not set")
    if not os.path.isfile(path):
        fail("input", f"{path} does not exist")
    return path


# KIT RULES
# The rule lines are taken from the kit's deck with every assignment that they use, so the deck stays the only
# source of the rules.
def read_rules(deck_path):
    try:
        text = ElementTree.parse(deck_path).getroot().findtext("text")
    except ElementTree.ParseError as error:
        fail("deck", f"{deck_path} is not a KLayout macro ({error})")
    if not text:
        fail("deck", f"{deck_path} holds no rule text")
    lines = text.splitlines()

    assignments = {}
    for index, line in enumerate(lines):
        match = re.match(r"\s*([a-z_]\w*)\s*=[^=]", line)
        if match:
            assignments.setdefault(match.group(1), []).append(index)

    def names_in(line):
        code = re.sub(r'"[^"]*"', "", line)
        return set(re.findall(r"(?<![.\w])([a-z_]\w*)", code))

    selected = set()

    def include(index):
        if index in selected:
            return
        line = lines[index]
        if line.count("(") != line.count(")"):
            fail("deck", f"line {index + 1} of the rule text is not a single statement: {line.strip()}")
        selected.add(index)
        for name in names_in(line):
            earlier = [place for place in assignments.get(name, []) if place < index]
            if earlier:
                include(earlier[-1])

    for rule in RULES:
        found = [index for index, line in enumerate(lines) if f'.output("{rule}"' in line]
        if len(found) != 1:
            fail("deck", f"{rule} is output by {len(found)} lines of {deck_path}, expected exactly one")
        include(found[0])

    layer_lines = [lines[index] for index in assignments.get("m4", [])]
    layer_match = [re.match(r"\s*m4\s*=\s*input\(\s*(\d+)\s*,\s*(\d+)\s*\)", line) for line in layer_lines]
    if len(layer_match) != 1 or not layer_match[0]:
        fail("deck", f"no single 'm4 = input(layer, datatype)' line in {deck_path}")
    layer = (int(layer_match[0].group(1)), int(layer_match[0].group(2)))

    return [lines[index].strip() for index in sorted(selected)], layer


# MACRO ABSTRACT
def read_abstract(lef_path):
    size = None
    foreign = (0.0, 0.0)
    pins = []  # (name, use, rect in um)
    inside = False
    pin = None
    use = "SIGNAL"
    port_layer = None
    in_port = False
    obstruction = False

    with open(lef_path) as lef:
        lines = lef.readlines()
    for number, raw in enumerate(lines, 1):
        line = raw.split("#")[0].strip()
        if not line:
            continue
        words = line.rstrip(";").split()
        if not inside:
            inside = words[:2] == ["MACRO", MACRO]
            continue
        if words[:2] == ["END", MACRO]:
            break
        try:
            if obstruction:
                obstruction = words[0] != "END"
            elif in_port:
                if words[0] == "LAYER":
                    port_layer = words[1]
                elif words[0] == "RECT":
                    if port_layer == "M4":
                        x1, y1, x2, y2 = (float(value) for value in words[1:5])
                        pins.append((pin, use, (x1, y1, x2, y2)))
                elif words[0] == "END":
                    in_port = False
                else:
                    raise ValueError
            elif pin:
                if words[0] == "USE":
                    use = words[1]
                elif words[0] == "PORT":
                    in_port = True
                    port_layer = None
                elif words[0] == "END":
                    pin = None
                elif words[0] not in ("DIRECTION", "SHAPE"):
                    raise ValueError
            elif words[0] == "PIN":
                pin = words[1]
                use = "SIGNAL"
            elif words[0] == "OBS":
                obstruction = True
            elif words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "FOREIGN" and len(words) >= 4:
                foreign = (float(words[2]), float(words[3]))
        except (ValueError, IndexError):
            fail("lef", f"line {number} of {lef_path} is not understood: {line}")

    if not inside:
        fail("lef", f"{lef_path} has no macro {MACRO}")
    if size is None:
        fail("lef", f"{MACRO} in {lef_path} has no SIZE")
    if not any(use in ("POWER", "GROUND") for _, use, _ in pins):
        fail("lef", f"{MACRO} in {lef_path} has no supply pin on M4")
    return size, foreign, pins


# PLACEMENTS
def find_placements(layout, top, macro):
    placements = []
    iterator = top.begin_instances_rec()
    iterator.targets = [macro.cell_index()]
    while not iterator.at_end():
        if iterator.inst_cell().cell_index() == macro.cell_index():
            transform = iterator.trans() * iterator.inst_trans()
            if not transform.is_ortho() or transform.is_mag():
                fail("placement", f"{MACRO} is placed with {transform}, which is not a plain orientation")
            placements.append(transform)
        iterator.next()
    if not placements:
        fail("placement", f"{MACRO} is not placed under {top.name}")
    placements.sort(key=lambda transform: (transform.disp.y, transform.disp.x))
    return placements


def to_dbu(layout, rect, foreign):
    scale = 1.0 / layout.dbu
    x1, y1, x2, y2 = rect
    return pya.Box(round((x1 - foreign[0]) * scale), round((y1 - foreign[1]) * scale),
                   round((x2 - foreign[0]) * scale), round((y2 - foreign[1]) * scale))


def load(gds_path, lef_path, deck_path):
    rule_lines, layer = read_rules(deck_path)
    size, foreign, pins = read_abstract(lef_path)

    layout = pya.Layout()
    try:
        layout.read(gds_path)
    except RuntimeError as error:
        fail("gds", f"{gds_path} can't be read ({error})")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail("gds", f"{gds_path} has {len(tops)} top cells")
    top = tops[0]
    macro = layout.cell(MACRO)
    if macro is None:
        fail("gds", f"{gds_path} has no cell {MACRO}")
    m4 = layout.find_layer(*layer)
    if m4 is None:
        fail("layer", f"{gds_path} has no layer {layer[0]}/{layer[1]} (M4)")

    placements = find_placements(layout, top, macro)
    local_pins = [(name, use, to_dbu(layout, rect, foreign)) for name, use, rect in pins]
    outline = to_dbu(layout, (0.0, 0.0, size[0], size[1]), foreign)
    return layout, top, macro, m4, layer, rule_lines, placements, local_pins, outline


def flat_m4(top, m4):
    region = pya.Region(top.begin_shapes_rec(m4))
    if region.is_empty():
        fail("layer", f"{top.name} holds no M4 shape")
    return region


# BAD COPY
# One shape per width rule is added to the top cell where no M4 and no macro is near, and one via pad of the power
# grid's size is added over the first macro between its first two supply bars.
def free_spot(top, m4, size, blocked, micron):
    step = round(0.24 * micron)
    clearance = round(0.2 * micron)
    die = top.bbox()
    for bottom in range(die.bottom + round(micron), die.top - size[1], step):
        for left in range(die.left + round(micron), die.right - size[0], step):
            box = pya.Box(left, bottom, left + size[0], bottom + size[1])
            probe = box.enlarged(clearance, clearance)
            if any(probe.touches(other) for other in blocked):
                continue
            if top.begin_shapes_rec_touching(m4, probe).at_end():
                return box
    fail("bad-copy", f"no free area on M4 in {top.name}")


def write_bad_copy(gds_path, lef_path, deck_path, bad_path):
    layout, top, macro, m4, layer, _, placements, local_pins, outline = load(gds_path, lef_path, deck_path)
    micron = 1.0 / layout.dbu
    grid = round(0.048 * micron)

    blocked = [transform * outline for transform in placements]
    sizes = [("M4.W.3", (0.4, 0.096)), ("M4.W.1", (1.0, 0.018)), ("M4.W.2", (1.0, 0.6))]
    for rule, (width, height) in sizes:
        placed = free_spot(top, m4, (round(width * micron), round(height * micron)), blocked, micron)
        top.shapes(m4).insert(placed)
        blocked.append(placed)
        print(f"bad copy: {rule} shape at {placed.to_dtype(layout.dbu)} um, outside the macros")

    supply = sorted((box for _, use, box in local_pins if use in ("POWER", "GROUND")), key=lambda box: box.bottom)
    pad_bottom = (supply[0].top + supply[1].bottom) // 2 // grid * grid
    pad_left = (outline.left + outline.right) // 2 // grid * grid
    pad = pya.Box(pad_left, pad_bottom, pad_left + round(0.216 * micron), pad_bottom + round(0.096 * micron))
    placed = placements[0] * pad
    top.shapes(m4).insert(placed)
    print(f"bad copy: via pad at {placed.to_dtype(layout.dbu)} um, over a macro and off its bars")

    layout.write(bad_path)
    print(f"bad copy: written to {bad_path}")


# CHECK
def run_rules(rule_lines, flat_path, top_name, report_path):
    deck = [
        f"source({json.dumps(flat_path)}, {json.dumps(top_name)})",
        f"report(\"M4 width with the nested macros drawn\", {json.dumps(report_path)})",
    ] + rule_lines
    macro = pya.Macro()
    macro.interpreter = pya.Macro.DSLInterpreter
    macro.dsl_interpreter = "drc-dsl"
    macro.text = "\n".join(deck) + "\n"
    try:
        macro.run()
    except RuntimeError as error:
        fail("drc", f"the M4 rules did not run ({error})")

    report = pya.ReportDatabase("")
    try:
        report.load(report_path)
    except RuntimeError as error:
        fail("drc", f"{report_path} can't be read ({error})")
    markers = {}
    for category in report.each_category():
        boxes = []
        for item in report.each_item_per_category(category.rdb_id()):
            values = list(item.each_value())
            if not values:
                fail("drc", f"a {category.name()} marker has no geometry")
            box = pya.DBox()
            for value in values:
                for kind in ("edge_pair", "edge", "polygon", "box"):
                    if getattr(value, f"is_{kind}")():
                        box += getattr(value, kind)().bbox()
                        break
                else:
                    fail("drc", f"a {category.name()} marker has geometry of an unknown kind")
            boxes.append(box)
        markers[category.name()] = boxes
    for rule in RULES:
        if rule not in markers:
            fail("drc", f"{rule} is missing from {report_path}")
    return markers


def check(gds_path, lef_path, deck_path, work):
    started = time.time()
    layout, top, macro, m4, layer, rule_lines, placements, local_pins, outline = load(gds_path, lef_path, deck_path)

    # Pins are drawn in the macro's own cell, so every placement and mirror of it gets them.
    for _, _, box in local_pins:
        macro.shapes(m4).insert(box)
    footprints = []
    for transform in placements:
        footprints.append((transform * outline, [transform * box for _, _, box in local_pins]))
    supply = sum(1 for _, use, _ in local_pins if use in ("POWER", "GROUND"))
    print(f"{', '.join(RULES)} taken from {deck_path} ({len(rule_lines)} lines)")
    print(f"{MACRO} placed {len(placements)} times under {top.name}, "
          f"{len(local_pins)} pin boxes each ({supply} supply) drawn on M4 ({layer[0]}/{layer[1]})")

    flat = pya.Layout()
    flat.dbu = layout.dbu
    flat_top = flat.create_cell(top.name)
    region = flat_m4(top, m4)
    flat_top.shapes(flat.layer(*layer)).insert(region)
    flat_path = os.path.join(work, "m4_flat.oas")
    flat.write(flat_path)
    print(f"M4 flattened: {region.count()} shapes")

    report_path = os.path.join(work, "m4_width.lyrdb")
    if os.path.exists(report_path):
        os.remove(report_path)
    markers = run_rules(rule_lines, flat_path, top.name, report_path)

    # Markers are compared in database units, because the report holds them in microns as floating-point numbers.
    markers = {rule: [marker.to_itype(layout.dbu) for marker in boxes] for rule, boxes in markers.items()}

    # A marker is the abstract's own only if it lies on one pin box of a macro that it stands over.
    def on_pins(marker):
        return any(marker.inside(footprint) and any(marker.inside(pin) for pin in pin_boxes)
                   for footprint, pin_boxes in footprints)

    def where(marker):
        if any(marker.touches(footprint) for footprint, _ in footprints):
            return "over a macro"
        return "outside the macros"

    def microns(point):
        return f"{point.x * layout.dbu:.3f}, {point.y * layout.dbu:.3f}"

    failed = False
    listed = []
    print()
    print(f"{'rule':8} {'markers':>8} {'on pins':>8}  {'first location (um)':24} result")
    for rule in RULES:
        counted = sorted((marker for marker in markers[rule] if not on_pins(marker)),
                         key=lambda marker: (marker.center().y, marker.center().x))
        excluded = len(markers[rule]) - len(counted)
        first = microns(counted[0].center()) if counted else "-"
        result = "FAIL" if counted else "pass"
        failed = failed or bool(counted)
        print(f"{rule:8} {len(counted):>8} {excluded:>8}  {first:24} {result}")
        for marker in counted[:LISTED_MARKERS]:
            listed.append(f"{rule} marker at {microns(marker.center())} um, {where(marker)}")
        if len(counted) > LISTED_MARKERS:
            listed.append(f"{rule}: {len(counted) - LISTED_MARKERS} more markers not listed")

    if listed:
        print()
        print("\n".join(listed))
    print()
    print(f"checked {os.path.basename(gds_path)} in {time.time() - started:.0f} s")
    return not failed


def main():
    try:
        gds_path = input_path("CHECK_GDS")
        lef_path = input_path("CHECK_LEF")
        deck_path = input_path("CHECK_DECK")
        bad_path = os.environ.get("BAD_GDS", "")
        if bad_path:
            write_bad_copy(gds_path, lef_path, deck_path, bad_path)
            return 0
        work = os.environ.get("CHECK_WORK", "")
        if not work:
            fail("input", "CHECK_WORK is not set")
        work = os.path.abspath(work)
        os.makedirs(work, exist_ok=True)
        passed = check(gds_path, lef_path, deck_path, work)
    except CheckFailure as failure:
        print(failure)
        passed = False
    except Exception as error:
        print(f"FAIL crash: {type(error).__name__}: {error}")
        passed = False
    print("NESTED MACROS PASS" if passed else "NESTED MACROS FAIL")
    return 0 if passed else 1


sys.exit(main())
