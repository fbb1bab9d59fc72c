#!/usr/bin/env python3
import argparse
import csv
import re
import struct
import sys
import tomllib
import zlib
from pathlib import Path

NETS = ("VDD", "VSS")
LEVELS = ("slice", "top")


# PICTURE
# Drop runs from blue (none) through green and yellow to red (the level's worst).
def colour(fraction):
    stops = [(0.0, (40, 60, 200)), (0.35, (40, 190, 200)), (0.6, (60, 200, 70)), (0.8, (240, 220, 40)),
             (1.0, (220, 30, 30))]
    fraction = min(1.0, max(0.0, fraction))
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            share = (fraction - low) / (high - low)
            return tuple(round(a + share * (b - a)) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(value for pixel in pixels[row * width:(row + 1) * width] for value in pixel)
                    for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9))
                     + chunk(b"IEND", b""))


def draw(path, die, macros, points, worst, longest=640):
    x0, y0, x1, y1 = die
    per_um = longest / max(x1 - x0, y1 - y0)
    width, height = max(1, round((x1 - x0) * per_um)), max(1, round((y1 - y0) * per_um))
    legend = 10
    pixels = [(32, 32, 32)] * (width * (height + legend))
    peak = worst or 1.0

    def place(x, y):
        column = min(width - 1, max(0, int((x - x0) * per_um)))
        row = min(height - 1, max(0, int((y1 - y) * per_um)))
        return column, row

    for (a0, b0, a1, b1), drop in macros:
        left, top = place(a0, b1)
        right, bottom = place(a1, b0)
        fill = colour(drop / peak)
        for row in range(top, bottom + 1):
            for column in range(left, right + 1):
                pixels[row * width + column] = fill
    most = {}
    for x, y, drop in points:
        spot = place(x, y)
        most[spot] = max(most.get(spot, 0.0), drop)
    # A cell covers about half a micron, so each is drawn that wide.
    size = max(1, round(per_um / 2))
    for (column, row), drop in sorted(most.items(), key=lambda item: item[1]):
        for spot_row in range(row, min(height, row + size)):
            for spot_column in range(column, min(width, column + size)):
                pixels[spot_row * width + spot_column] = colour(drop / peak)
    column, row = place(*worst_at(points, worst))
    for step in range(-4, 5):
        for spot in ((column + step, row), (column, row + step)):
            if 0 <= spot[0] < width and 0 <= spot[1] < height:
                pixels[spot[1] * width + spot[0]] = (255, 255, 255)
    for column in range(width):
        for row in range(height + 2, height + legend):
            pixels[row * width + column] = colour(column / max(1, width - 1))
    write_png(path, width, height + legend, pixels)


def worst_at(points, worst):
    for x, y, drop in points:
        if drop == worst:
            return x, y
    return points[0][0], points[0][1]


# REGIONS
# The top's own cells fall in the regions of the floorplan, found from the slices' outlines: the west and east
# columns beside the stacks, the strips north and south of them, the pool band (the widest space between two slices
# one above the other) and the gaps between the other slices. A slice's cells are in the register-file band (the
# rows beside its register files) or in the logic rows north or south of it; each macro is a region of its own kind.
def top_region(x, y, boxes, band):
    if not boxes:
        return "core"
    if x < min(box[0] for box in boxes):
        return "west column"
    if x > max(box[2] for box in boxes):
        return "east column"
    if y > max(box[3] for box in boxes):
        return "north strip"
    if y < min(box[1] for box in boxes):
        return "south strip"
    if band and band[0] <= y <= band[1]:
        return "pool band"
    return "gaps between slices"


def slice_region(x, y, boxes):
    if not boxes:
        return "core"
    if y > max(box[3] for box in boxes):
        return "logic rows north of the register files"
    if y < min(box[1] for box in boxes):
        return "logic rows south of the register files"
    return "register-file band"


def pool_band(boxes):
    spans = sorted((box[1], box[3]) for box in boxes)
    gaps = [(upper_low - lower_high, lower_high, upper_low)
            for (_, lower_high), (upper_low, _) in zip(spans, spans[1:]) if upper_low > lower_high]
    if not gaps:
        return None
    _, low, high = max(gaps)
    return low, high


def region_table(levels, supply):
    rows = []
    for net in NETS:
        for name in LEVELS:
            level = levels.get(name)
            if not level or net not in level["nets"]:
                continue
            boxes = list(level["macros"].values())
            band = pool_band(boxes) if name == "top" else None
            worst = {}
            for x, y, drop, instance in level["nets"][net]["points"]:
                if instance in level["macros"]:
                    region = "slices (at their pins)" if name == "top" else "register files"
                elif name == "top":
                    region = top_region(x, y, boxes, band)
                else:
                    region = slice_region(x, y, boxes)
                if region not in worst or drop > worst[region][0]:
                    worst[region] = (drop, instance)
            for region, (drop, instance) in sorted(worst.items(), key=lambda item: -item[1][0]):
                rows.append((net, name, region, drop, instance))
    return rows


# RESULTS OF ONE LEVEL
def read_summary(path, what, problems):
    if not path.is_file():
        problems.append(f"{path} is missing")
        return None
    lines = path.read_text().splitlines()
    for line in lines:
        if line.startswith("ERROR "):
            problems.append(f"{what}: {line[6:]}")
    if "DONE" not in lines:
        problems.append(f"{what} did not finish (see {path})")
        return None
    return lines


def read_level(name, folder, power, supply, problems):
    found = read_summary(power / name / "power.txt", f"{name} power", problems)
    lines = read_summary(folder / "summary.txt", f"{name} drop", problems)
    if found is None or lines is None:
        return None
    lines = [line for line in found if line.split()[0] in ("PARASITICS", "POWER")] + lines
    log = folder / "ir_map.log"
    text = log.read_text() if log.is_file() else ""
    reports = re.findall(r"^Net\s*:\s*(\S+)\s*$", text, re.M)
    for net in NETS:
        if net not in reports:
            problems.append(f"{name}: no IR report for {net} in {log}")
    for line in text.splitlines():
        if re.search(r"\[(WARNING|ERROR) PSM-", line):
            problems.append(f"{name}: {line.strip()}")

    level = {"lines": lines, "nets": {}, "macros": {}}
    outlines = folder / "outlines.txt"
    if not outlines.is_file():
        problems.append(f"{outlines} is missing")
        return None
    for line in outlines.read_text().splitlines():
        words = line.split()
        if words[0] == "DIE":
            level["die"] = tuple(map(float, words[1:5]))
        elif words[0] == "MACRO":
            level["macros"][words[1].replace("\\", "")] = tuple(map(float, words[2:6]))
    for net in NETS:
        path = folder / f"{net}.voltage.csv"
        if not path.is_file():
            problems.append(f"{path} is missing")
            continue
        points = []
        worst = None
        with open(path) as stream:
            for row in csv.DictReader(stream):
                try:
                    volts = float(row["Voltage"])
                    x, y = float(row["X location"]), float(row["Y location"])
                except (KeyError, ValueError):
                    problems.append(f"{path.name}: unreadable row {row}")
                    continue
                drop = supply - volts if net == "VDD" else volts
                name = row["Instance"].replace("\\", "")
                points.append((x, y, drop, name))
                if worst is None or drop > worst[0]:
                    worst = (drop, name, x, y)
        if not points:
            problems.append(f"{path.name} holds no instance")
            continue
        level["nets"][net] = {"points": points, "worst": worst}
    return level


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slice", required=True, type=Path, help="folder of the slice's analysis")
    parser.add_argument("--top", required=True, type=Path, help="folder of the top's analysis")
    parser.add_argument("--power", required=True, type=Path, help="folder with slice/ and top/ of the power run")
    parser.add_argument("--supply", required=True, type=float, help="volts")
    parser.add_argument("--limit", required=True, type=float, help="percent of the supply, both levels together")
    parser.add_argument("--scale", type=float, default=1.25, help="times the workload's power that was solved")
    parser.add_argument("--limits-slice", required=True, type=Path, help="the slice's limits file (its IR share)")
    parser.add_argument("--limits-top", required=True, type=Path, help="the top's limits file (its IR share)")
    parser.add_argument("--pictures", type=Path, help="folder for the maps of both rails and the table by region")
    parser.add_argument("--expect-failure", type=Path,
                        help="pass only if the map fails and prints a line matching every pattern in FILE")
    args = parser.parse_args()

    problems = []
    output = []

    def say(line):
        print(line)
        output.append(line)

    # SHARES
    # Each level's share of the drop, at the workload's power in its limits file, scaled to the power solved.
    shares = {}
    for name, path in (("slice", args.limits_slice), ("top", args.limits_top)):
        try:
            shares[name] = float(tomllib.loads(path.read_text())["limits"]["ir_drop_pct"]) * args.scale
        except (OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
            problems.append(f"no IR share of the {name} in {path}: {error}")

    levels = {name: read_level(name, folder, args.power, args.supply, problems)
              for name, folder in zip(LEVELS, (args.slice, args.top))}
    for name, level in levels.items():
        if level is None:
            continue
        for line in level["lines"]:
            if line.split()[0] in ("PARASITICS", "POWER", "SOURCES"):
                say(f"{name}: {line.split(None, 1)[1]}")

    # DROP BY LEVEL AND RAIL
    # A slice's cells see the slice's own drop on top of the top's drop at the slice's pins. The top's own cells
    # see the top's drop alone.
    for net in NETS:
        found = {name: level["nets"][net] for name, level in levels.items() if level and net in level["nets"]}
        for name, result in found.items():
            drop, instance, x, y = result["worst"]
            say(f"{name} {net}: worst drop {1e3 * drop:.2f} mV ({100 * drop / args.supply:.3f}% of {args.supply:g} V) "
                f"at {instance} ({x:.2f}, {y:.2f}) um")
        if len(found) != len(LEVELS):
            problems.append(f"{net}: {len(found)} of {len(LEVELS)} levels analysed")
            continue
        slices = set(levels["top"]["macros"])
        pins = [(drop, name) for x, y, drop, name in found["top"]["points"] if name in slices]
        cells = [drop for x, y, drop, name in found["top"]["points"] if name not in slices]
        if not pins:
            problems.append(f"{net}: the top's voltages name no slice")
            continue
        pin_drop, copy = max(pins)
        slice_drop = found["slice"]["worst"][0]
        under = slice_drop + pin_drop
        own = max(cells, default=0.0)
        worst = max(under, own)
        share = 100 * worst / args.supply
        verdict = "within" if share <= args.limit else "over"
        say(f"top {net}: drop at the slice pins {1e3 * pin_drop:.2f} mV at most ({copy})")
        say(f"total {net}: {1e3 * under:.2f} mV ({100 * under / args.supply:.3f}%) in a slice, {1e3 * own:.2f} mV "
            f"({100 * own / args.supply:.3f}%) in the top's own cells; worst {share:.3f}%, {verdict} the limit "
            f"of {args.limit:g}%")
        if share > args.limit:
            problems.append(f"{net} drops {share:.3f}% at worst, more than {args.limit:g}%")
        for name, drop, where in (("slice", slice_drop, "inside a slice"),
                                  ("top", max(pin_drop, own), "in the top's grid, at the slice pins or its own cells")):
            if name not in shares:
                continue
            percent = 100 * drop / args.supply
            verdict = "within" if percent <= shares[name] else "over"
            say(f"share {name} {net}: {1e3 * drop:.2f} mV ({percent:.3f}%) {where}, {verdict} the {name}'s share of "
                f"{shares[name]:.3f}% at {args.scale:g} times")
            if percent > shares[name]:
                problems.append(f"{net} drops {percent:.3f}% {where}, more than the {name}'s {shares[name]:.3f}%")

    # DROP BY RAIL AND REGION
    table = region_table(levels, args.supply)
    if table:
        say(f"{'rail':<5} {'level':<6} {'region':<40} {'worst mV':>8} {'%':>6}  at")
        for net, name, region, drop, instance in table:
            say(f"{net:<5} {name:<6} {region:<40} {1e3 * drop:8.2f} {100 * drop / args.supply:6.3f}  {instance}")
    if args.pictures:
        args.pictures.mkdir(parents=True, exist_ok=True)
        with open(args.pictures / "ir_map_regions.csv", "w", newline="") as stream:
            writer = csv.writer(stream)
            writer.writerow(["rail", "level", "region", "worst_mV", "worst_percent", "instance"])
            for net, name, region, drop, instance in table:
                writer.writerow([net, name, region, f"{1e3 * drop:.2f}", f"{100 * drop / args.supply:.3f}", instance])

    # MAPS
    if args.pictures:
        args.pictures.mkdir(parents=True, exist_ok=True)
        for name, level in levels.items():
            for net in NETS:
                if level is None or net not in level["nets"] or "die" not in level:
                    problems.append(f"no {net} map of the {name}")
                    continue
                points = level["nets"][net]["points"]
                by_name = {point[3]: point[2] for point in points}
                macros = [(box, by_name.get(macro, 0.0)) for macro, box in level["macros"].items()]
                worst = level["nets"][net]["worst"][0]
                picture = args.pictures / f"ir_map_{name}_{net.lower()}.png"
                draw(picture, level["die"], macros, [point[:3] for point in points], worst)
                say(f"{name} {net} map: {picture} (blue no drop, red {1e3 * worst:.2f} mV, cross at the worst)")

    for problem in problems:
        say(f"problem: {problem}")
    verdict = "IR MAP FAIL" if problems else "IR MAP PASS"
    say(verdict)

    if args.expect_failure:
        if not args.expect_failure.is_file():
            print(f"ir_map: FAIL: {args.expect_failure} is missing")
            sys.exit(1)
        patterns = [line.strip() for line in args.expect_failure.read_text().splitlines() if line.strip()]
        missing = [pattern for pattern in patterns if not any(re.search(pattern, line) for line in output)]
        for pattern in missing:
            print(f"missing: {pattern}")
        if not patterns or not problems or missing:
            print(f"ir_map: FAIL: the bad input {args.expect_failure.name} did not fail as expected")
            sys.exit(1)
        print(f"ir_map: PASS: fails as expected on {args.expect_failure.name}")
        return
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
