#!/usr/bin/env python3
import argparse
import csv
import json
import os
import re
import subprocess
import sys
import tomllib

VOLTS = 0.7
RAILS = ("VDD", "VSS")
PICTURE = os.path.join(os.path.dirname(os.path.abspath(__file__)), "ir_picture.py")


def fail(reason):
    print(f"IR REPORT FAIL: {reason}")
    sys.exit(1)


def need(path):
    if not os.path.isfile(path):
        fail(f"cannot read {path}")
    return path


def share(limits_path):
    with open(need(limits_path), "rb") as stream:
        value = tomllib.load(stream).get("limits", {}).get("ir_drop_pct")
    if value is None:
        fail(f"{limits_path} gives no ir_drop_pct")
    return float(value)


def drops(voltage_csv, rail):
    """Yield instance, x, y and drop in volts from a solver's voltage file."""
    with open(need(voltage_csv)) as stream:
        reader = csv.reader(stream)
        header = next(reader, [])
        try:
            column_voltage = next(i for i, name in enumerate(header) if "Voltage" in name)
            column_x = next(i for i, name in enumerate(header) if name.startswith("X"))
            column_y = next(i for i, name in enumerate(header) if name.startswith("Y"))
        except StopIteration:
            fail(f"{voltage_csv} has no voltage or location column")
        for row in reader:
            voltage = float(row[column_voltage])
            drop = VOLTS - voltage if rail == "VDD" else voltage
            yield row[0].replace("\\", ""), float(row[column_x]), float(row[column_y]), drop


# TILE
# The tile's sign-off run solved its grid at the workload's power with ideal supplies on its own M6 pins. Static drop
# is linear in current, so its figures are scaled here, and its own voltage files give the picture.
def tile_level(folder, scale, limit_pct, out):
    with open(need(os.path.join(folder, "report.json"))) as stream:
        report = json.load(stream)
    checks = report.get("checks", {})
    if "ir" not in checks or "power" not in checks:
        fail(f"{folder}/report.json has no ir or power check")
    items = {item["name"]: item for item in checks["power"]["items"] + checks["ir"]["items"]}
    if "total" not in items:
        fail(f"{folder}/report.json gives no total power")
    window = next((note for note in checks["power"].get("notes", []) if note.startswith("activity is counted")), "")
    lines = [f"tile: {items['total']['text']}, {window or 'no activity window stated'} (sign-off run {folder})"]

    level = {}
    for rail in RAILS:
        item = items.get(f"drop/{rail}")
        match = re.match(r"([0-9.]+) %.*? at (.*)$", item["text"]) if item else None
        if not match:
            fail(f"{folder}/report.json gives no drop on {rail}")
        level[rail] = (float(match.group(1)) * scale, match.group(2))
        lines.append(f"tile {rail} at the workload's power: {item['text']}")

    # PICTURES
    # One bin a micron, holding the worst scaled drop of the pins inside it.
    width = report.get("figures", {}).get("die_width_um")
    height = report.get("figures", {}).get("die_height_um")
    if not width or not height:
        fail(f"{folder}/report.json gives no die size")
    os.makedirs(out, exist_ok=True)
    outline = os.path.join(out, "outline.csv")
    with open(outline, "w") as stream:
        stream.write(f"kind,x0,y0,x1,y1\ndie,0,0,{width},{height}\n")
    for rail in RAILS:
        bins = {}
        for _, x, y, drop in drops(os.path.join(folder, "ir", f"{rail}.voltage.csv"), rail):
            key = (int(x), int(y))
            bins[key] = max(bins.get(key, 0.0), 1e3 * scale * drop)
        if not bins:
            fail(f"{folder}/ir/{rail}.voltage.csv holds no pins")
        grid = os.path.join(out, f"{rail.lower()}.bins.csv")
        with open(grid, "w") as stream:
            stream.write("x0,y0,x1,y1,drop_mv\n")
            for (x, y), value in sorted(bins.items()):
                stream.write(f"{x},{y},{x + 1},{y + 1},{value:.4f}\n")
        picture = os.path.join(out, f"{rail.lower()}.png")
        limit_mv = 10.0 * limit_pct * VOLTS
        result = subprocess.run([sys.executable, PICTURE, grid, outline, picture, "--limit-mv", f"{limit_mv:.3f}",
                                 "--label", rail, "--scale", "8"], capture_output=True, text=True)
        if result.returncode != 0 or not os.path.isfile(picture):
            fail(f"picture of the tile's {rail}: {result.stderr.strip()}")
        lines.append(f"tile {rail} map in {picture}")
    return level, lines


# TOP
# The map is already at the scaled power. Besides its worst pin, the worst drop at a tile's own supply pins is kept,
# since that is where the tile's drop adds.
def top_level(folder):
    summary = need(os.path.join(folder, "summary.txt"))
    with open(summary) as stream:
        text = stream.read()
    lines = [line for line in text.splitlines() if re.match(r"(total|SRAMs|top's own)", line)]
    level = {}
    for rail in RAILS:
        match = re.search(rf"^{rail} worst drop .*$", text, re.M)
        if not match:
            fail(f"{summary} gives no worst drop on {rail}")
        lines.append(match.group(0))
        worst = (0.0, "")
        at_tile = (0.0, "")
        for instance, x, y, drop in drops(os.path.join(folder, f"{rail.lower()}.voltage.csv"), rail):
            if drop > worst[0]:
                worst = (drop, f"{instance} ({x:g}, {y:g})")
            if instance.endswith("u_tile") and drop > at_tile[0]:
                at_tile = (drop, instance)
        if not at_tile[1]:
            fail(f"{folder}/{rail.lower()}.voltage.csv holds no tile")
        picture = need(os.path.join(folder, f"{rail.lower()}.png"))
        lines.append(f"top {rail} map in {picture}")
        level[rail] = (100 * worst[0] / VOLTS, worst[1], 100 * at_tile[0] / VOLTS, at_tile[1])
    return level, lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile-signoff", required=True)
    parser.add_argument("--top-map", required=True)
    parser.add_argument("--scale", type=float, required=True)
    parser.add_argument("--total-pct", type=float, required=True)
    parser.add_argument("--tile-limits", default="signoff/vue_tile.limits.toml")
    parser.add_argument("--top-limits", default="signoff/vue_top.limits.toml")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    tile_limit = share(args.tile_limits) * args.scale
    top_limit = share(args.top_limits) * args.scale
    tile, tile_lines = tile_level(args.tile_signoff, args.scale, tile_limit, os.path.join(args.out, "tile"))
    top, top_lines = top_level(args.top_map)

    # SUM OF THE LEVELS
    # The sum takes the top's worst pin anywhere, which is an SRAM pin where no tile drop adds, so it lies above any
    # drop that a cell can see. The sum at the tiles is the closer figure.
    rows = []
    misses = []
    for rail in RAILS:
        tile_pct, tile_where = tile[rail]
        top_pct, top_where, top_tile_pct, top_tile_where = top[rail]
        total = tile_pct + top_pct
        at_tiles = tile_pct + top_tile_pct
        rows.append(f"{rail:<4} {tile_pct:>6.3f} {tile_limit:>6.2f} {top_pct:>6.3f} {top_limit:>6.2f} {total:>6.3f} "
                    f"{args.total_pct:>6.2f} {top_tile_pct:>7.3f} {at_tiles:>7.3f}")
        rows.append(f"     tile worst at {tile_where}; top worst at {top_where}; top worst tile {top_tile_where}")
        for name, value, limit in (("tile", tile_pct, tile_limit), ("top", top_pct, top_limit),
                                   ("sum", total, args.total_pct)):
            if value > limit:
                misses.append(f"{rail} {name} {value:.3f}% over {limit:.2f}%")

    report = [f"Static IR drop of both levels at {args.scale:g} times the workload's power, in % of {VOLTS:.2f} V", ""]
    report += tile_lines + top_lines + [""]
    report.append("rail   tile  limit    top  limit    sum  limit  top@tile sum@tile")
    report += rows
    report.append("")
    if misses:
        report.append(f"IR REPORT FAIL: {', '.join(misses)}")
    else:
        report.append(f"IR REPORT PASS: tile, top and their sum within {tile_limit:.2f}%, {top_limit:.2f}% and "
                      f"{args.total_pct:.2f}% on both rails")
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "report.txt"), "w") as stream:
        stream.write("\n".join(report) + "\n")
    print("\n".join(report))
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
