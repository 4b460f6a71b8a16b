#!/usr/bin/env python3
# Feed points for signoff/palatka-setup.toml: the M9 straps under each bump
import sys

BUMP_PITCH = 50.0
BUMP_OFFSET_X = 2.0
BUMP_OFFSET_Y = 23.28
BUMP_WIDTH = 16.0
STRAPS = 3
STRAP_WIDTH = 1.6
DIE = (294.030, 196.56)

step = (BUMP_WIDTH - 2 * STRAP_WIDTH) / (STRAPS - 1)
along = (-BUMP_WIDTH / 2 + 2.0, 0.0, BUMP_WIDTH / 2 - 2.0)
sources = {"VDD": [], "VSS": []}
column = 0
while BUMP_OFFSET_X + column * BUMP_PITCH - BUMP_WIDTH / 2 < DIE[0]:
    x = BUMP_OFFSET_X + column * BUMP_PITCH
    net = "VDD" if column % 2 == 0 else "VSS"
    straps = [x + (strap - (STRAPS - 1) / 2) * step for strap in range(STRAPS)]
    straps = [strap_x for strap_x in straps
              if strap_x - STRAP_WIDTH / 2 >= 0 and strap_x + STRAP_WIDTH / 2 <= DIE[0]]
    row = 0
    while BUMP_OFFSET_Y + row * BUMP_PITCH + BUMP_WIDTH / 2 <= DIE[1]:
        y = BUMP_OFFSET_Y + row * BUMP_PITCH
        for strap_x in straps:
            for offset in along:
                sources[net].append(f'["M9", {strap_x:.2f}, {y + offset:.2f}]')
        row += 1
    column += 1

if not sources["VDD"] or not sources["VSS"]:
    sys.exit("bump_sources: no bump fits the die")
print("[power.sources]")
for net, points in sources.items():
    print(f"{net} = [")
    for start in range(0, len(points), 4):
        print("    " + ", ".join(points[start:start + 4]) + ",")
    print("]")
