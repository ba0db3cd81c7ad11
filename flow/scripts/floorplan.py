#!/usr/bin/env python3
"""Slice floorplan generator."""

import argparse
import fnmatch
import json
import math
import re
import sys
import tomllib

# Tracks of the vertical pin layers, as the platform makes them (offset, pitch)
TRACKS = {"M3": (0.009, 0.036), "M5": (0.012, 0.048)}
PIN_WIDTH = {"M3": 0.018, "M5": 0.024}
# Macro origins on this grid keep the M4 pins on M4 tracks and the macro on row boundaries
MACRO_Y_GRID = 2.16
MANUFACTURING_GRID = 0.001


def fail(message):
    print(f"floorplan: {message}", file=sys.stderr)
    sys.exit(1)


def snap(value, grid, mode="nearest"):
    steps = value / grid
    if mode == "down":
        steps = math.floor(steps + 1e-9)
    elif mode == "up":
        steps = math.ceil(steps - 1e-9)
    else:
        steps = round(steps)
    return round(steps * grid, 3)


def base_name(port):
    return re.sub(r"\[\d+\]$", "", port)


def bit_index(port):
    found = re.search(r"\[(\d+)\]$", port)
    return int(found.group(1)) if found else -1


def size_outline(design, config):
    outline = config["outline"]
    halo = config["keepout"]["halo"]
    blocked = 0.0
    for macro in design["macros"]:
        blocked += (macro["width"] + 2 * halo) * (macro["height"] + halo)
    needed = design["cell_area"] / outline["utilization"] + blocked

    # Size the core, or take the frozen outline less its margins
    side = outline["side_margin"]
    frozen = outline["width"] > 0 and outline["height"] > 0
    if frozen:
        core_width = outline["width"] - 2 * side
        core_height = outline["height"] - outline["south_margin"] - outline["north_margin"]
    else:
        core_width = math.sqrt(needed / outline["aspect"])
        core_height = core_width * outline["aspect"]

    # Round the core to whole sites and rows, within a frozen outline
    rounding = "down" if frozen else "up"
    core_width = snap(core_width, outline["site_width"], rounding)
    core_height = snap(core_height, outline["row_height"], rounding)
    core = (side, outline["south_margin"], round(side + core_width, 3),
            round(outline["south_margin"] + core_height, 3))
    width = round(core[2] + side, 3)
    height = round(core[3] + outline["north_margin"], 3)
    free = core_width * core_height - blocked
    return width, height, core, blocked, free


def place_macros(design, config, core):
    halo = config["keepout"]["halo"]
    band = config["keepout"]["hold_band"]
    placed = []
    bands = []
    used = set()
    for rule in config["macro"]:
        matches = [m for m in design["macros"]
                   if m["master"] == rule["master"] and m["name"] not in used
                   and fnmatch.fnmatch(m["name"], rule["instance"])]
        if len(matches) != 1:
            names = ", ".join(m["name"] for m in matches) or "none"
            fail(f"{rule['role']}: expected one {rule['master']} matching {rule['instance']}, found {names}")
        macro = matches[0]
        used.add(macro["name"])
        macro_width = macro["width"]
        macro_height = macro["height"]
        left, bottom, right, top = core
        site = config["outline"]["site_width"]
        y = snap(top - macro_height, MACRO_Y_GRID, "down")
        if rule["side"] == "west":
            x = left
        elif rule["side"] == "east":
            x = left + snap(right - left - macro_width, site, "down")
        elif rule["side"] == "north":
            x = left + snap((right - left) * rule["centre_fraction"] - macro_width / 2, site)
        else:
            fail(f"{rule['role']}: unknown side {rule['side']}")

        # Check that the pins face the centre of the slice
        pin_side = macro["pin_side"]
        if rule["orient"] == "MY":
            pin_side = {"west": "east", "east": "west"}[pin_side]
        elif rule["orient"] != "R0":
            fail(f"{rule['role']}: orientation {rule['orient']} is not used for these macros")
        pin_x = x if pin_side == "west" else x + macro_width
        if rule["side"] == "west" and pin_side != "east":
            fail(f"{rule['role']}: pins face the west edge")
        if rule["side"] == "east" and pin_side != "west":
            fail(f"{rule['role']}: pins face the east edge")

        if pin_side == "west":
            bands.append((pin_x - halo - band, y, pin_x - halo, y + macro_height))
        else:
            bands.append((pin_x + halo, y, pin_x + halo + band, y + macro_height))
        placed.append({"role": rule["role"], "name": macro["name"], "x": round(x, 3), "y": y,
                       "width": macro_width, "height": macro_height, "orient": rule["orient"]})

    for macro in design["macros"]:
        if macro["name"] not in used:
            fail(f"macro {macro['name']} ({macro['master']}) has no placement rule")

    # Check overlaps, halos included
    for index, first in enumerate(placed):
        for second in placed[index + 1:]:
            apart_x = (first["x"] + first["width"] + 2 * halo <= second["x"]
                       or second["x"] + second["width"] + 2 * halo <= first["x"])
            apart_y = (first["y"] + first["height"] + 2 * halo <= second["y"]
                       or second["y"] + second["height"] + 2 * halo <= first["y"])
            if not (apart_x or apart_y):
                fail(f"{first['role']} and {second['role']} overlap with their halos")
    for macro in placed:
        if (macro["x"] < core[0] or macro["x"] + macro["width"] > core[2] + 1e-6
                or macro["y"] < core[1] + config["keepout"]["halo"]):
            fail(f"{macro['role']} does not fit the core")
    return placed, bands


def strap_windows(grid, core):
    # M5 strap pairs from the core's west edge, offset to the first strap's centre, with one M5 pitch of margin
    windows = []
    start = core[0] + grid["m5_offset"] - grid["m5_width"] / 2
    span = 2 * grid["m5_width"] + grid["m5_spacing"]
    margin = TRACKS["M5"][1]
    while start < core[2]:
        windows.append((start - margin, start + span + margin))
        start += grid["m5_pitch"]
    return windows


def place_pins(design, config, width, core):
    pins = config["pins"]
    clock = pins["clock"]
    ordered = []
    claimed = {}
    for group in pins["groups"]:
        for pattern in group["ports"]:
            matched = [p for p in design["ports"] if fnmatch.fnmatch(base_name(p["name"]), pattern)]
            if not matched:
                fail(f"pin group {group['name']}: {pattern} matches no port")
            for port in sorted(matched, key=lambda p: (base_name(p["name"]), bit_index(p["name"]))):
                if port["name"] in claimed:
                    fail(f"{port['name']} is in groups {claimed[port['name']]} and {group['name']}")
                claimed[port["name"]] = group["name"]
                ordered.append(port["name"])
    for port in design["ports"]:
        if port["name"] not in claimed and port["name"] != clock:
            fail(f"port {port['name']} is in no pin group")

    # Insert the clock at the middle of the edge with a gap on each side
    middle = len(ordered) // 2
    gap = pins["clock_gap"]
    slots = ordered[:middle] + [None] * gap + [clock] + [None] * gap + ordered[middle:]

    low = pins["corner"]
    high = width - pins["corner"]
    pitch = (high - low) / (len(slots) - 1)
    layers = pins["layers"]
    windows = strap_windows(config["grid"], core)
    taken = {layer: set() for layer in layers}
    placed = []
    previous = -1.0
    for index, name in enumerate(slots):
        if name is None:
            continue
        target = max(low + index * pitch, previous + 0.05)
        layer = layers[index % len(layers)]
        offset, track_pitch = TRACKS[layer]
        track = max(0, math.ceil((target - offset) / track_pitch - 0.5))
        while True:
            x = round(offset + track * track_pitch, 3)
            blocked = layer == "M5" and any(lo <= x <= hi for lo, hi in windows)
            crowded = (track - 1) in taken[layer] or (track + 1) in taken[layer]
            if not blocked and not crowded and track not in taken[layer]:
                break
            track += 1
        if x > high + pins["corner"] / 2:
            fail(f"the south edge is too short for {len(ordered) + 1} pins")
        taken[layer].add(track)
        previous = x
        placed.append({"name": name, "layer": layer, "x": x,
                       "group": claimed.get(name, "clock")})
    return placed


def write_tcl(path, config, width, height, core, macros, bands, pins):
    grid = config["grid"]
    lines = [
        "# Slice floorplan, generated by flow/scripts/floorplan.py from flow/dje_slice/floorplan.toml",
        "",
        f"set ::env(DIE_AREA) {{0 0 {width:.3f} {height:.3f}}}",
        "set ::env(CORE_AREA) {" + " ".join(f"{value:.3f}" for value in core) + "}",
        "",
        "set slice_macros {",
    ]
    for macro in macros:
        lines.append(f"  {{{macro['name']} {macro['x']:.3f} {macro['y']:.3f} {macro['orient']}}}")
    lines += ["}", "", "set slice_hold_bands {"]
    for band in bands:
        lines.append("  {" + " ".join(f"{value:.3f}" for value in band) + "}")
    lines += ["}", "", f"set slice_pin_length {config['pins']['length']}", "set slice_pins {"]
    for pin in pins:
        lines.append(f"  {{{pin['name']} {pin['layer']} {pin['x']:.3f} {PIN_WIDTH[pin['layer']]}}}")
    lines += ["}", ""]
    for key in sorted(grid):
        lines.append(f"set slice_grid({key}) {grid[key]}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="JSON from slice_outline.tcl")
    parser.add_argument("--config", required=True, help="floorplan TOML")
    parser.add_argument("--out", required=True, help="Tcl to write")
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)
    with open(args.config, "rb") as handle:
        config = tomllib.load(handle)

    print("floorplan: sizing the outline")
    width, height, core, blocked, free = size_outline(design, config)
    print("floorplan: placing macros")
    macros, bands = place_macros(design, config, core)
    print("floorplan: placing pins")
    pins = place_pins(design, config, width, core)
    write_tcl(args.out, config, width, height, core, macros, bands, pins)

    utilization = design["cell_area"] / free
    print(f"floorplan: outline {width:.3f} x {height:.3f} um, {design['cell_count']} cells of "
          f"{design['cell_area']:.1f} um2")
    print(f"floorplan: macros and halos {blocked:.1f} um2, free {free:.1f} um2, utilization {utilization:.3f}")
    for macro in macros:
        print(f"floorplan: {macro['role']:<18} {macro['name']} at {macro['x']:.3f} {macro['y']:.3f} "
              f"{macro['orient']}")
    groups = {}
    for pin in pins:
        low, high, count = groups.get(pin["group"], (pin["x"], pin["x"], 0))
        groups[pin["group"]] = (min(low, pin["x"]), max(high, pin["x"]), count + 1)
    for group, (low, high, count) in groups.items():
        print(f"floorplan: pins {group:<8} {count:4d} from x {low:7.3f} to {high:7.3f}")


if __name__ == "__main__":
    main()
