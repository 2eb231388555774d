#!/usr/bin/env python3
# ==================================================================
#  old_guides.py  Route guides along a held net's release wiring
# ==================================================================
"""Add the corridor of each named net's release wiring to its guides.

A held database net that gains new loads loses its wires in the ECO's
edit stage and is routed again from the guides of a global route of the
whole design. That route does not see the held nets' real wiring, so
the detailed router went round it on M2 and M3: in run r21 such nets
came back about twice as long as in the release, with up to 572 ps of
slew on their held drivers. The release's own wiring of the net frees
exactly its tracks, so its corridor, in global-route cells on each
layer it used and on both layers of each via, is added to the net's
guides. The router may then take the old path and reach the new pins
from it.

Usage: old_guides.py --def RELEASE.def --nets NETS.txt --guides IN --out OUT
"""

import argparse
import re
import sys

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]


def read_gcell_grid(lines):
    """Gcell step in x and y, and the die's upper corner, from the DEF."""
    steps = {}
    die = None
    for line in lines:
        match = re.match(r"GCELLGRID\s+([XY])\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+)", line)
        if match:
            steps.setdefault(match.group(1), int(match.group(4)))
        match = re.match(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
        if match:
            die = (int(match.group(3)), int(match.group(4)))
        if line.startswith("COMPONENTS"):
            break
    if "X" not in steps or "Y" not in steps or die is None:
        sys.exit("old_guides: no GCELLGRID or DIEAREA in the DEF")
    return steps["X"], steps["Y"], die


def net_routes(path, wanted):
    """Routed text of each wanted net in the DEF's NETS section."""
    routes = {}
    with open(path) as source:
        lines = source.read().split("\n")
    grid = read_gcell_grid(lines)
    in_nets = False
    name = None
    text = []
    for line in lines:
        stripped = line.strip()
        if stripped.startswith("NETS "):
            in_nets = True
            continue
        if not in_nets:
            continue
        if stripped.startswith("END NETS"):
            break
        if stripped.startswith("- "):
            name = stripped.split()[1]
            text = []
        if name in wanted:
            text.append(stripped)
        if stripped.endswith(";") and name is not None:
            if name in wanted:
                routes[name] = " ".join(text)
            name = None
    return grid, routes


def corridor(route, grid):
    """Gcell boxes (xl, yl, xh, yh, layer) covering a net's wiring."""
    step_x, step_y, (die_x, die_y) = grid
    boxes = set()

    def cell_box(x1, y1, x2, y2, layer):
        xl = (min(x1, x2) // step_x) * step_x
        yl = (min(y1, y2) // step_y) * step_y
        xh = min((max(x1, x2) // step_x + 1) * step_x, die_x)
        yh = min((max(y1, y2) // step_y + 1) * step_y, die_y)
        boxes.add((xl, yl, xh, yh, layer))

    # Each ROUTED or NEW statement: a layer, then points and vias
    for statement in re.split(r"\+\s*ROUTED|\bNEW\b", route)[1:]:
        tokens = re.findall(r"\([^)]*\)|[^\s()]+", statement)
        if not tokens or tokens[0] not in LAYERS:
            continue
        layer = tokens[0]
        previous = None
        index = 1
        while index < len(tokens):
            token = tokens[index]
            if token == "RECT":
                index += 2
                continue
            if token.startswith("("):
                fields = token.strip("()").split()
                if len(fields) < 2:
                    index += 1
                    continue
                x = previous[0] if fields[0] == "*" and previous else int(fields[0])
                y = previous[1] if fields[1] == "*" and previous else int(fields[1])
                cell_box(x, y, (previous or (x, y))[0], (previous or (x, y))[1], layer)
                previous = (x, y)
            elif token in ("MASK", "TAPER", "TAPERRULE", "STYLE", "SHAPE", "VIRTUAL"):
                index += 2
                continue
            elif previous is not None and token not in LAYERS and not token.startswith("+") and token != ";":
                # A via at the last point: both its layers, whichever way
                here = LAYERS.index(layer)
                for other in (here - 1, here + 1):
                    if 0 <= other < len(LAYERS):
                        cell_box(previous[0], previous[1], previous[0], previous[1], LAYERS[other])
            index += 1
    return boxes


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--guides", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.nets) as source:
        wanted = {line.strip() for line in source if line.strip()}
    grid, routes = net_routes(args.def_file, wanted)
    missing = sorted(wanted - set(routes))
    if missing:
        sys.exit(f"old_guides: {len(missing)} nets without release wiring, first {missing[0]}")

    # The guide file: a net's name, then its boxes between parentheses
    with open(args.guides) as source:
        lines = source.read().split("\n")
    out = []
    added = 0
    nets_done = set()
    index = 0
    while index < len(lines):
        line = lines[index]
        out.append(line)
        if line in routes and index + 1 < len(lines) and lines[index + 1] == "(":
            out.append("(")
            index += 2
            present = set()
            while index < len(lines) and lines[index] != ")":
                fields = lines[index].split()
                present.add((int(fields[0]), int(fields[1]), int(fields[2]), int(fields[3]), fields[4]))
                out.append(lines[index])
                index += 1
            for box in sorted(corridor(routes[line], grid) - present):
                out.append("%d %d %d %d %s" % box)
                added += 1
            nets_done.add(line)
            continue
        index += 1
    if nets_done != set(routes):
        first = sorted(set(routes) - nets_done)[0]
        sys.exit(f"old_guides: {len(set(routes) - nets_done)} nets have no guides, first {first}")
    with open(args.out, "w") as target:
        target.write("\n".join(out))
    print(f"old guides: {added} boxes added to {len(nets_done)} nets")


if __name__ == "__main__":
    main()
