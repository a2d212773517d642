#!/usr/bin/env python3
"""Write the supply feed points that stand for the shader core's bumps.

Each rail has bumps on a 50 um grid, and the two grids are offset by 25 um in
both directions. A bump is fed where the rail's M9 straps pass under its
16 um pad, at two points along each strap.
"""

import sys

CORE = (1.08, 1.08, 232.632, 325.08)
PITCH = 50.0
PAD = 16.0
STRAP_PITCH = 6.4
STRAP_COUNT = 35
# centre lines of the M9 straps, as the power grid script draws them
STRAPS = {
    "VDD": [7.28 + STRAP_PITCH * index for index in range(STRAP_COUNT)],
    "VSS": [4.08 + STRAP_PITCH * index for index in range(STRAP_COUNT)],
}
FIRST_BUMP = {"VDD": (25.0, 25.0), "VSS": (50.0, 50.0)}


def feed_points(rail):
    x0, y0 = FIRST_BUMP[rail]
    points = []
    y = y0
    while y + PAD / 2 <= CORE[3]:
        x = x0
        while x - PAD / 2 <= CORE[2]:
            for strap in STRAPS[rail]:
                if abs(strap - x) <= PAD / 2 - 0.8:
                    points.append((strap, y - PAD / 4))
                    points.append((strap, y + PAD / 4))
            x += PITCH
        y += PITCH
    return points


def main():
    lines = ["# written by scripts/power_sources.py; do not edit", "[power]"]
    for rail in ("VDD", "VSS"):
        points = feed_points(rail)
        if not points:
            sys.exit(f"no feed point for {rail}")
        body = ", ".join(f'["M9", {x:.2f}, {y:.2f}]' for x, y in points)
        lines.append(f"sources.{rail} = [{body}]")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
