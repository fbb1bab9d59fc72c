#!/usr/bin/env python3
import argparse
import csv
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from ir_map_report import colour, write_png  # noqa: E402


# One picture of a sign-off ir run's voltage file: each terminal's drop, on a fixed scale so that two runs compare.
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("voltages", type=Path)
    parser.add_argument("png", type=Path)
    parser.add_argument("--net", choices=("VDD", "VSS"), required=True)
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--scale-mv", type=float, required=True, help="drop drawn in red")
    parser.add_argument("--width", type=int, default=640)
    args = parser.parse_args()

    points = []
    with args.voltages.open() as handle:
        for row in csv.DictReader(handle):
            voltage = float(row["Voltage"])
            drop = args.supply - voltage if args.net == "VDD" else voltage
            points.append((float(row["X location"]), float(row["Y location"]), drop * 1000.0))
    if not points:
        sys.exit(f"{args.voltages}: no terminals")

    x0 = min(x for x, _, _ in points)
    x1 = max(x for x, _, _ in points)
    y0 = min(y for _, y, _ in points)
    y1 = max(y for _, y, _ in points)
    per_um = (args.width - 1) / max(x1 - x0, 1e-6)
    width = args.width
    height = max(1, round((y1 - y0) * per_um) + 1)
    legend = 10
    pixels = [(32, 32, 32)] * (width * (height + legend))

    most = {}
    for x, y, drop in points:
        spot = (int((x - x0) * per_um), int((y1 - y) * per_um))
        most[spot] = max(most.get(spot, 0.0), drop)
    size = max(1, round(per_um / 2))
    for (column, row), drop in sorted(most.items(), key=lambda item: item[1]):
        for spot_row in range(row, min(height, row + size)):
            for spot_column in range(column, min(width, column + size)):
                pixels[spot_row * width + spot_column] = colour(drop / args.scale_mv)
    for column in range(width):
        for row in range(height + 2, height + legend):
            pixels[row * width + column] = colour(column / max(1, width - 1))
    write_png(args.png, width, height + legend, pixels)

    worst = max(points, key=lambda point: point[2])
    print(f"{args.net}: worst drop {worst[2]:.2f} mV ({100 * worst[2] / 1000 / args.supply:.3f}%) at "
          f"({worst[0]:.2f}, {worst[1]:.2f}) um, {len(points)} terminals, red at {args.scale_mv} mV")


if __name__ == "__main__":
    main()
