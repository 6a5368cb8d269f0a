#!/usr/bin/env python3
"""Routing demand across the top's spine, from a routed DEF.

For cuts across the spine (through each SRAM and between them), counts the horizontal wires that cross the cut
inside the spine on each layer and the tracks that the layer offers there, blockages of the SRAMs and the
supply straps left out.
"""

import argparse
import re
import sys
from collections import defaultdict

HORIZONTAL = ("M2", "M4", "M6")
SRAM = "fakeram7_64x256"
TILE = "bcu_tile"


def fail(message):
    print(f"FAIL spine_demand: {message}")
    sys.exit(1)


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        fail(f"{path}: no UNITS or DIEAREA")
    dbu = int(units.group(1))
    tracks = {}
    for match in re.finditer(r"TRACKS Y (-?\d+) DO (\d+) STEP (\d+) LAYER (\w+)", text):
        start, count, step, layer = int(match.group(1)), int(match.group(2)), int(match.group(3)), match.group(4)
        tracks.setdefault(layer, set()).update(start + index * step for index in range(count))
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if not components or not nets or not special:
        fail(f"{path}: COMPONENTS, NETS or SPECIALNETS missing")
    macros = []
    for match in re.finditer(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", components.group(1)):
        name, master, x, y, orient = match.groups()
        if master in (SRAM, TILE):
            macros.append((name, master, int(x), int(y), orient))
    return dbu, [int(v) for v in die.groups()], tracks, macros, nets.group(1), special.group(1)


def segments(section, special):
    """Horizontal segments as (net, layer, y, x0, x1), width for special wires."""
    found = []
    net = None
    point = re.compile(r"\( (\S+) (\S+)(?: \S+)? \)")
    for statement in section.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        head = re.match(r"- (\S+)", statement)
        if head:
            net = head.group(1)
        for part in re.split(r"\+ (?:ROUTED|FIXED|COVER|SHIELD \S+)|\bNEW\b", statement)[1:]:
            words = part.split()
            if not words:
                continue
            layer = words[0]
            width = int(words[1]) if special and len(words) > 1 and words[1].isdigit() else 0
            points = point.findall(part)
            x = y = None
            for px, py in points:
                nx = x if px == "*" else int(px)
                ny = y if py == "*" else int(py)
                if x is not None and ny == y and nx != x:
                    found.append((net, layer, y, min(x, nx), max(x, nx), width))
                x, y = nx, ny
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    args = parser.parse_args()

    dbu, die, tracks, macros, nets, special = read_def(args.def_file)
    srams = [m for m in macros if m[1] == SRAM]
    tiles = [m for m in macros if m[1] == TILE]
    if len(srams) != 4 or len(tiles) != 16:
        fail(f"expected 4 SRAMs and 16 tiles, found {len(srams)} and {len(tiles)}")
    lef_sram = (33.25, 46.8)
    sram_w, sram_h = (round(v * dbu) for v in lef_sram)
    # The spine lies between the tile rows, with the SRAM row at its centre
    spine_top = max(m[3] for m in tiles)
    sram_y = srams[0][3]
    spine_bottom = 2 * sram_y + sram_h - spine_top
    if spine_bottom <= min(m[3] for m in tiles):
        fail("could not place the spine between the tile rows")

    wires = segments(nets, False)
    straps = segments(special, True)

    cuts = []
    for name, master, x, y, orient in sorted(srams, key=lambda m: m[2]):
        cuts.append((f"through {name}", x + sram_w // 2, True))
    xs = sorted(m[2] for m in srams)
    cuts.append(("between the SRAM pairs", (xs[1] + sram_w + xs[2]) // 2, False))
    cuts.append(("a quarter of the die", die[2] // 4, False))

    print(f"Spine {spine_bottom / dbu:.2f} to {spine_top / dbu:.2f} um ({(spine_top - spine_bottom) / dbu:.1f} um), "
          f"SRAMs {sram_y / dbu:.2f} to {(sram_y + sram_h) / dbu:.2f} um")
    print(f"{'cut':36s} {'x um':>8s} " + " ".join(f"{layer + ' used/free':>14s}" for layer in HORIZONTAL) + f" {'nets':>6s}")
    for label, x, over_sram in cuts:
        used = defaultdict(int)
        crossing = set()
        for net, layer, y, x0, x1, width in wires:
            if layer in HORIZONTAL and spine_bottom <= y <= spine_top and x0 < x < x1:
                used[layer] += 1
                crossing.add(net)
        free = {}
        for layer in HORIZONTAL:
            if layer not in tracks:
                fail(f"no horizontal tracks for {layer}")
            ys = sorted(tracks[layer])
            pitch = min(b - a for a, b in zip(ys, ys[1:]))
            total = 0
            for y in ys:
                if not spine_bottom <= y <= spine_top:
                    continue
                if over_sram and layer != "M6" and sram_y <= y <= sram_y + sram_h:
                    continue
                blocked = any(
                    s_layer == layer and abs(y - s_y) * 2 < s_width + pitch and s_x0 < x < s_x1
                    for _, s_layer, s_y, s_x0, s_x1, s_width in straps
                )
                if not blocked:
                    total += 1
            free[layer] = total
        print(f"{label:36s} {x / dbu:8.1f} " + " ".join(f"{used[l]:6d}/{free[l]:<7d}" for l in HORIZONTAL)
              + f" {len(crossing):6d}")


if __name__ == "__main__":
    main()
