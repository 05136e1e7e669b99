#!/usr/bin/env python3
# Abstract obstructions cut to the die outline

import re
import sys


def fail(message):
    print(f"lef_outline: {message}")
    sys.exit(1)


def die_outline(def_path):
    """Read the DIEAREA points of a DEF, in microns."""
    text = open(def_path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    area = re.search(r"^DIEAREA (.*?);", text, re.M | re.S)
    if not units or not area:
        fail(f"{def_path} has no UNITS or DIEAREA line")
    scale = int(units.group(1))
    points = [(int(x) / scale, int(y) / scale)
              for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", area.group(1))]
    if len(points) == 2:
        (x0, y0), (x1, y1) = points
        points = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
    return points


def outline_rectangles(points):
    """Split a rectilinear outline into horizontal bands of rectangles."""
    edges = []
    for index, (x0, y0) in enumerate(points):
        x1, y1 = points[(index + 1) % len(points)]
        if x0 != x1 and y0 != y1:
            fail("the die outline is not rectilinear")
        if x0 == x1 and y0 != y1:
            edges.append((x0, min(y0, y1), max(y0, y1)))
    levels = sorted({y for _, y in points})
    rectangles = []
    for bottom, top in zip(levels, levels[1:]):
        middle = (bottom + top) / 2
        crossings = sorted(x for x, low, high in edges if low < middle < high)
        if len(crossings) % 2:
            fail("the die outline does not close")
        for left, right in zip(crossings[0::2], crossings[1::2]):
            rectangles.append((left, bottom, right, top))
    return rectangles


def main():
    if len(sys.argv) != 4:
        fail("usage: lef_outline.py ABSTRACT.lef LAYOUT.def OUT.lef")
    lef_path, def_path, out_path = sys.argv[1:]
    points = die_outline(def_path)
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    box = (min(xs), min(ys), max(xs), max(ys))
    rectangles = outline_rectangles(points)
    print(f"lef_outline: die outline of {len(points)} corners, {len(rectangles)} rectangles")

    # Replace each obstruction over the bounding box by the outline's rectangles
    lines = open(lef_path).read().splitlines()
    out = []
    in_obstruction = False
    replaced = 0
    for line in lines:
        stripped = line.strip()
        if stripped == "OBS":
            in_obstruction = True
        elif in_obstruction and stripped == "END":
            in_obstruction = False
        match = re.match(r"^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$", line)
        if in_obstruction and match:
            rect = tuple(float(value) for value in match.groups()[1:])
            if any(abs(a - b) > 1e-6 for a, b in zip(rect, box)):
                fail(f"an obstruction {rect} is not the bounding box {box}")
            for left, bottom, right, top in rectangles:
                out.append(f"{match.group(1)}RECT  {left:g} {bottom:g} {right:g} {top:g} ;")
            replaced += 1
            continue
        out.append(line)
    if in_obstruction:
        fail("an OBS section has no END")
    if not replaced:
        fail(f"{lef_path} has no obstruction over the bounding box")

    # Check that no pin shape lies inside the cut-away area
    inside = 0
    in_pin = False
    for line in out:
        stripped = line.strip()
        if stripped.startswith("PIN "):
            in_pin = True
        elif stripped.startswith("END ") and in_pin:
            in_pin = False
        match = re.match(r"^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", line)
        if in_pin and match:
            left, bottom, right, top = (float(value) for value in match.groups())
            centre = ((left + right) / 2, (bottom + top) / 2)
            if not any(r[0] <= centre[0] <= r[2] and r[1] <= centre[1] <= r[3] for r in rectangles):
                inside += 1
    if inside:
        fail(f"{inside} pin shapes lie outside the die outline")

    open(out_path, "w").write("\n".join(out) + "\n")
    print(f"lef_outline: {replaced} obstructions cut to the outline, written to {out_path}")


if __name__ == "__main__":
    main()
