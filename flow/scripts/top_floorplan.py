#!/usr/bin/env python3
"""Top-level floorplan generator."""

import argparse
import fnmatch
import json
import math
import re
import sys
import tomllib

# Tracks of the pin layers, as the platform makes them (offset, pitch) across the layer's direction
TRACKS = {"M3": (0.009, 0.036), "M4": (0.012, 0.048), "M5": (0.012, 0.048), "M6": (0.016, 0.064)}
PIN_WIDTH = {"M3": 0.018, "M4": 0.024, "M5": 0.024, "M6": 0.032}


def fail(message):
    print(f"top floorplan: {message}", file=sys.stderr)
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


def place_slices(design, config):
    outline = config["outline"]
    slices = []
    for name in outline["slices"]:
        found = [b for b in design["blocks"] if b["name"] == name]
        if len(found) != 1 or found[0]["master"] != outline["slice_master"]:
            fail(f"expected one {outline['slice_master']} named {name}")
        slices.append(found[0])
    width = slices[0]["width"]
    height = slices[0]["height"]
    if slices[0]["pin_side"] != "south":
        fail(f"the slice has its pins on the {slices[0]['pin_side']} edge, not the south edge")

    # Step the slices from west to east on the site and track grid
    edge = outline["edge_margin"]
    grid = outline["slice_x_grid"]
    y = snap(edge + outline["spine"], outline["row_height"])
    placed = []
    x = snap(edge, grid, "up")
    for block in slices:
        placed.append({"name": block["name"], "x": x, "y": y, "orient": "R0",
                       "width": width, "height": height})
        x = snap(x + width + outline["channel"], grid, "up")
    for first, second in zip(placed, placed[1:]):
        channel = second["x"] - first["x"] - width
        if channel > outline["max_channel"] + 1e-6:
            fail(f"channel of {channel:.3f} um between {first['name']} and {second['name']}")

    # Size the die around them, with whole sites and rows in the core
    core_margin = outline["core_margin"]
    die_width = placed[-1]["x"] + width + edge
    die_width = 2 * core_margin + snap(die_width - 2 * core_margin, outline["site_width"], "up")
    die_height = y + height + edge
    die_height = 2 * core_margin + snap(die_height - 2 * core_margin, outline["row_height"], "up")

    # Lengthen the die to its outline ratio and centre the slice row, which leaves room for the spine's west and
    # east ends beside the slices
    wanted = outline["die_ratio"] * die_height
    if die_width < wanted:
        shift = snap((wanted - die_width) / 2, grid, "down")
        for block in placed:
            block["x"] = round(block["x"] + shift, 3)
        die_width = 2 * core_margin + snap(placed[-1]["x"] + width + edge + shift - 2 * core_margin,
                                           outline["site_width"], "up")
    die = (round(die_width, 3), round(die_height, 3))
    core = (core_margin, core_margin, round(die[0] - core_margin, 3), round(die[1] - core_margin, 3))
    return placed, die, core


def place_macros(design, config, die, core, slice_y):
    macros = config["macros"]
    halo = config["keepout"]["halo"]
    band = config["keepout"]["hold_band"]
    site = config["outline"]["site_width"]
    candidates = [b for b in design["blocks"] if b["master"] == macros["master"]]
    if len(candidates) != len(macros["row"]):
        fail(f"{len(candidates)} {macros['master']} macros for {len(macros['row'])} places in the row")

    # Find each macro of the row
    row = []
    used = set()
    for rule in macros["row"]:
        matches = [m for m in candidates if fnmatch.fnmatch(m["name"], rule["instance"]) and m["name"] not in used]
        if len(matches) != 1:
            fail(f"{rule['role']}: expected one macro matching {rule['instance']}, found {len(matches)}")
        used.add(matches[0]["name"])
        row.append((rule, matches[0]))

    # Centre the row east-west and keep it the slice gap below the slices
    width = sum(macro["width"] for _, macro in row) + sum(rule["gap"] for rule, _ in row[:-1])
    x = core[0] + snap((die[0] - width) / 2 - core[0], site)
    height = row[0][1]["height"]
    y = snap(slice_y - macros["slice_gap"] - height, macros["y_grid"], "down")
    if y < core[1] + halo:
        fail("the macro row does not fit under the slices")

    placed = []
    bands = []
    for rule, macro in row:
        pin_side = macro["pin_side"]
        if rule["orient"] == "MY":
            pin_side = {"west": "east", "east": "west"}[pin_side]
        elif rule["orient"] != "R0":
            fail(f"{rule['role']}: orientation {rule['orient']} is not used for these macros")
        if pin_side == "west":
            bands.append((x - halo - band, y, x - halo, y + macro["height"]))
        else:
            right = x + macro["width"]
            bands.append((right + halo, y, right + halo + band, y + macro["height"]))
        placed.append({"role": rule["role"], "name": macro["name"], "x": round(x, 3), "y": y,
                       "width": macro["width"], "height": macro["height"], "orient": rule["orient"],
                       "pin_side": pin_side})
        x = core[0] + snap(x + macro["width"] + rule["gap"] - core[0], site, "up")

    # Check that facing pins have a channel and that no pins face a neighbour's back too closely
    for first, second in zip(placed, placed[1:]):
        gap = second["x"] - first["x"] - first["width"]
        facing = first["pin_side"] == "east" or second["pin_side"] == "west"
        if facing and gap < 2 * halo + 2 * band:
            fail(f"{first['role']} and {second['role']}: {gap:.3f} um is too narrow for the pins that face it")
        if gap < 2 * halo:
            fail(f"{first['role']} and {second['role']} overlap their halos")
    return placed, bands


def pin_positions(count, low, high, layers, start_layer=0):
    """Spread count pins over [low, high] on alternate layers, each on a track with a free track beside it."""
    if count == 0:
        return []
    # Aim one track short of the end, so that the last pin can round up to a track
    pitch = (high - low - max(TRACKS[layer][1] for layer in layers)) / max(count - 1, 1)
    taken = {layer: set() for layer in layers}
    previous = -1.0
    places = []
    for index in range(count):
        target = max(low + index * pitch, previous + 0.05) if count > 1 else (low + high) / 2
        layer = layers[(index + start_layer) % len(layers)]
        offset, track_pitch = TRACKS[layer]
        track = max(0, math.ceil((target - offset) / track_pitch - 0.5))
        while track in taken[layer] or (track - 1) in taken[layer] or (track + 1) in taken[layer]:
            track += 1
        position = round(offset + track * track_pitch, 3)
        if position > high + 1e-6:
            return None
        taken[layer].add(track)
        previous = position
        places.append((layer, position))
    return places


def place_pins(design, config, die, core, slice_y, macros):
    pins = config["pins"]
    clock = pins["clock"]
    claimed = {}
    groups = []
    for group in pins["group"]:
        names = []
        for pattern in group["ports"]:
            matched = [p for p in design["ports"] if fnmatch.fnmatch(base_name(p["name"]), pattern)]
            if not matched:
                fail(f"pin group {group['name']}: {pattern} matches no port")
            for port in sorted(matched, key=lambda p: (base_name(p["name"]), bit_index(p["name"]))):
                if port["name"] in claimed:
                    fail(f"{port['name']} is in groups {claimed[port['name']]} and {group['name']}")
                claimed[port["name"]] = group["name"]
                names.append(port["name"])
        groups.append((group, names))
    for port in design["ports"]:
        if port["name"] not in claimed and port["name"] != clock:
            fail(f"port {port['name']} is in no pin group")

    # Spans along each edge
    corner = pins["corner"]
    row_west = macros[0]["x"]
    row_east = macros[-1]["x"] + macros[-1]["width"]
    # Put the clock pin in the channel east of the named macro, the given offset from that macro's edge
    channel = [macro for macro in macros if macro["role"] == pins["clock_channel"]]
    if len(channel) != 1 or channel[0] is macros[-1]:
        fail(f"clock channel: no channel east of {pins['clock_channel']}")
    channel_west = channel[0]["x"] + channel[0]["width"]
    clock_x = snap(channel_west + pins["clock_offset"], TRACKS["M3"][1]) + TRACKS["M3"][0]
    clear = pins["clock_clearance"]
    gap = 4.0
    spans = {
        "spine": (core[1] + corner, slice_y - corner),
        "row": (row_west + corner, row_east - corner),
        "west of row": (row_west - gap - pins["side_span"], row_west - gap),
        "east of row": (row_east + gap, row_east + gap + pins["side_span"]),
    }
    placed = [{"name": clock, "layer": "M3", "edge": "south", "position": clock_x, "group": "clock"}]
    for group, names in groups:
        if group["span"] not in spans:
            fail(f"pin group {group['name']}: unknown span {group['span']}")
        low, high = spans[group["span"]]
        if group["edge"] == "south" and low < clock_x < high:
            # Split the group around the clock pin, in proportion to the room on each side
            west_room = clock_x - clear - low
            east_room = high - clock_x - clear
            west_count = round(len(names) * west_room / (west_room + east_room))
            west_places = pin_positions(west_count, low, clock_x - clear, pins["layers"][group["edge"]])
            east_places = pin_positions(len(names) - west_count, clock_x + clear, high,
                                        pins["layers"][group["edge"]], west_count)
            places = None if west_places is None or east_places is None else west_places + east_places
        else:
            places = pin_positions(len(names), low, high, pins["layers"][group["edge"]])
        if places is None:
            fail(f"pin group {group['name']}: {len(names)} pins do not fit from {low:.1f} to {high:.1f} um")
        for name, (layer, position) in zip(names, places):
            if group["edge"] == "south" and abs(position - clock_x) < clear - 0.5:
                fail(f"{name} is too close to the clock pin")
            placed.append({"name": name, "layer": layer, "edge": group["edge"], "position": position,
                           "group": group["name"]})
    return placed


def write_tcl(path, config, die, core, slices, macros, bands, pins):
    outline = config["outline"]
    length = config["pins"]["length"]
    lines = [
        "# Top-level floorplan, generated by flow/scripts/top_floorplan.py from flow/malaga_dje/floorplan.toml",
        "",
        f"set ::env(DIE_AREA) {{0 0 {die[0]:.3f} {die[1]:.3f}}}",
        "set ::env(CORE_AREA) {" + " ".join(f"{value:.3f}" for value in core) + "}",
        "",
        "set top_blocks {",
    ]
    for block in slices + macros:
        lines.append(f"  {{{block['name']} {block['x']:.3f} {block['y']:.3f} {block['orient']}}}")
    lines += ["}", "", "set top_hold_bands {"]
    for band in bands:
        lines.append("  {" + " ".join(f"{value:.3f}" for value in band) + "}")
    lines += ["}", "", "set top_pins {"]

    for pin in pins:
        width = PIN_WIDTH[pin["layer"]]
        if pin["edge"] == "south":
            x, y, size = pin["position"], length / 2, (width, length)
        elif pin["edge"] == "west":
            x, y, size = length / 2, pin["position"], (length, width)
        else:
            x, y, size = die[0] - length / 2, pin["position"], (length, width)
        lines.append(f"  {{{pin['name']} {pin['layer']} {x:.3f} {y:.3f} {size[0]:.3f} {size[1]:.3f}}}")
    lines += ["}", ""]
    for key in sorted(config["grid"]):
        lines.append(f"set top_grid({key}) {config['grid'][key]}")
    lines.append(f"set top_halo {config['keepout']['halo']}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="JSON from top_outline.tcl")
    parser.add_argument("--config", required=True, help="floorplan TOML")
    parser.add_argument("--out", required=True, help="Tcl to write")
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)
    with open(args.config, "rb") as handle:
        config = tomllib.load(handle)

    print("top floorplan: placing the slices")
    slices, die, core = place_slices(design, config)
    slice_y = slices[0]["y"]
    print("top floorplan: placing the macros")
    macros, bands = place_macros(design, config, die, core, slice_y)
    print("top floorplan: placing the pins")
    pins = place_pins(design, config, die, core, slice_y, macros)
    write_tcl(args.out, config, die, core, slices, macros, bands, pins)

    # Report the outline and the free area
    halo = config["keepout"]["halo"]
    blocked = sum((b["width"] + 2 * halo) * (b["height"] + 2 * halo) for b in slices + macros)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    free = core_area - blocked
    print(f"top floorplan: die {die[0]:.3f} x {die[1]:.3f} um (ratio {die[0] / die[1]:.2f}), "
          f"slice {slices[0]['width']:.3f} x {slices[0]['height']:.3f} um")
    print(f"top floorplan: {design['cell_count']} cells of {design['cell_area']:.1f} um2 in {free:.1f} um2 "
          f"left by the slices and macros, utilization {design['cell_area'] / free:.3f}")
    for block in slices:
        print(f"top floorplan: {block['name']:<18} at {block['x']:8.3f} {block['y']:8.3f} {block['orient']}")
    for first, second in zip(slices, slices[1:]):
        print(f"top floorplan: channel {second['x'] - first['x'] - first['width']:.3f} um "
              f"between {first['name']} and {second['name']}")
    for macro in macros:
        print(f"top floorplan: {macro['role']:<18} at {macro['x']:8.3f} {macro['y']:8.3f} {macro['orient']}, "
              f"pins {macro['pin_side']}")
    print(f"top floorplan: macros {slice_y - macros[0]['y'] - macros[0]['height']:.3f} um below the slices")
    groups = {}
    for pin in pins:
        low, high, count = groups.get(pin["group"], (pin["position"], pin["position"], 0))
        groups[pin["group"]] = (min(low, pin["position"]), max(high, pin["position"]), count + 1)
    for group, (low, high, count) in groups.items():
        print(f"top floorplan: pins {group:<16} {count:4d} from {low:7.3f} to {high:7.3f}")


if __name__ == "__main__":
    main()
