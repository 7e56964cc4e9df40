#!/usr/bin/env python3
# ============================================================================
# spare_overlay.py : ImageMagick draw list marking the spare islands
# ============================================================================

import sys

RESOLUTION_UM = 0.12
DIE_HEIGHT_UM = 196.56
REACH_UM = 25.0


def pixel(x_um, y_um):
    return x_um / RESOLUTION_UM, (DIE_HEIGHT_UM - y_um) / RESOLUTION_UM


def main(map_file):
    islands = []
    spares = []
    with open(map_file) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if fields[0] == "island" and len(fields) == 5:
                islands.append((float(fields[2]), float(fields[3]), fields[4]))
            elif fields[0] == "spare" and len(fields) == 9:
                spares.append((float(fields[4]), float(fields[5]), fields[7]))
            else:
                sys.exit(f"spare_overlay: line {number} of {map_file} is not an island or spare line")
    if not islands or not spares:
        sys.exit(f"spare_overlay: no islands or spares in {map_file}")

    colours = {"standard": "cyan", "dense": "yellow", "pclk": "magenta"}
    for x_um, y_um, kind in islands:
        x, y = pixel(x_um, y_um)
        print(f"stroke {colours[kind]} stroke-width 3 fill none "
              f"circle {x:.0f},{y:.0f} {x + REACH_UM / RESOLUTION_UM:.0f},{y:.0f}")
    for x_um, y_um, role in spares:
        x, y = pixel(x_um, y_um)
        colour = "red" if role == "flop" else "lime"
        print(f"stroke none fill {colour} rectangle {x:.0f},{y - 8:.0f} {x + 6:.0f},{y:.0f}")


if __name__ == "__main__":
    main(sys.argv[1])
