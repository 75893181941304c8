#!/usr/bin/env python3
"""Writes the top's supply feed points for the sign-off's IR-drop check.

The chip's bump map is not known to the block, so the top assumes one:
each rail has a bump every 50 um in x and y on its own M9 straps, the two
rails in a checkerboard, and each bump is a 16 um pad that touches its
strap at four points.
"""
import sys

STRAP_PITCH = 12.5
VDD_STRAP = 8.88
VSS_STRAP = 5.28
BUMP_PITCH = 50.0
PAD_POINTS = (-6.0, -2.0, 2.0, 6.0)
DIE_WIDTH = 570.132
DIE_HEIGHT = 390.0
STRAP_LOW = 1.071
STRAP_HIGH = 388.809


def columns(first_strap, first_x):
    x = first_strap + round((first_x - first_strap) / STRAP_PITCH) * STRAP_PITCH
    while x < DIE_WIDTH:
        yield x
        x += BUMP_PITCH


def rows(first_y):
    y = first_y
    while y + max(PAD_POINTS) < STRAP_HIGH:
        if y + min(PAD_POINTS) > STRAP_LOW:
            yield y
        y += BUMP_PITCH


def points(first_strap, first_x, first_y):
    found = []
    for x in columns(first_strap, first_x):
        for y in rows(first_y):
            found.extend((x, y + offset) for offset in PAD_POINTS)
    return found


def main():
    rails = {
        "VDD": points(VDD_STRAP, VDD_STRAP, 25.0),
        "VSS": points(VSS_STRAP, VSS_STRAP + BUMP_PITCH / 2, 50.0),
    }
    out = sys.stdout
    out.write("# Written by scripts/bump_sources.py: the assumed bumps of the top,\n")
    out.write("# four feed points on the M9 strap under each 16 um pad.\n")
    out.write("[power]\n")
    for rail, feed in rails.items():
        out.write(f"sources.{rail} = [\n")
        for x, y in feed:
            out.write(f'  ["M9", {x:.2f}, {y:.2f}],\n')
        out.write("]\n")
    for rail, feed in rails.items():
        out.write(f"# {rail}: {len(feed) // len(PAD_POINTS)} bumps\n")


if __name__ == "__main__":
    main()
