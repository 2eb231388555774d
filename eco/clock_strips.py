#!/usr/bin/env python3
# ==================================================================
#  clock_strips.py  Keep-out wires beside chosen clock nets' wiring
# ==================================================================
#
# For every wire of the named clock nets on the routing layers given,
# lays a keep-out wire of the layer's width on each neighbouring track,
# over the wire's parallel run, wherever that track is free of every
# other shape but those of the nets about to be routed again. The
# clock stage makes the keep-outs the fixed wiring of a net of its own
# for one detailed route, so that the rerouted nets keep at least one
# empty track from the clock wiring, and removes them after it.
#
# A keep-out stops two pitches short of any other shape on its track or
# within the layer's spacing of it, and of the ends of shapes on the
# tracks beside it (corner and end-of-line rules); it starts one pitch
# inside the clock wire's ends, and is left out under four pitches. Shapes of
# special nets count with two pitches all round; a via counts with its
# pads of the technology LEF, or half a pitch all round where the DEF
# defines it.

import argparse
import collections
import re
import sys


def read_layers(lef_path, names):
    layers = {}
    current = None
    with open(lef_path) as source:
        for line in source:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "LAYER" and len(fields) == 2:
                current = fields[1] if fields[1] in names else None
                if current:
                    layers[current] = {}
                continue
            if current is None:
                continue
            if fields[0] == "END" and fields[1:2] == [current]:
                current = None
            elif fields[0] in ("DIRECTION", "PITCH", "WIDTH", "SPACING") and len(fields) >= 3 \
                    and fields[0] not in layers[current]:
                layers[current][fields[0]] = fields[1]
    for name in names:
        entry = layers.get(name)
        if not entry or set(entry) != {"DIRECTION", "PITCH", "WIDTH", "SPACING"}:
            sys.exit(f"{lef_path}: layer {name} lacks direction, pitch, width or spacing")
    return layers


POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+(-?\d+))?\s*\)")


def parse_routing(text, default_width, via_layers):
    """Segments (layer, x1, y1, x2, y2, width) and vias (name, x, y) of
    one net's routing statements."""
    segments = []
    vias = []
    rects = []
    for statement in re.split(r"\+\s*(?:ROUTED|FIXED|COVER|SHIELD\s+\S+)|\bNEW\b", text)[1:]:
        statement = statement.strip()
        statement = re.sub(r"\+\s*(SHAPE|STYLE)\s+\S+", "", statement)
        statement = re.sub(r"\bMASK\s+\d+", "", statement)
        fields = statement.split(None, 1)
        if not fields:
            continue
        layer = fields[0]
        rest = fields[1] if len(fields) > 1 else ""
        width = None
        match = re.match(r"\s*(\d+)\s", rest)
        if match:
            width = int(match.group(1))
            rest = rest[match.end():]
        x = y = None
        points = []
        position = 0
        while True:
            match = re.match(r"\s*", rest[position:])
            position += match.end()
            if position >= len(rest):
                break
            point = POINT.match(rest, position)
            if point:
                px, py, ext = point.groups()
                x = x if px == "*" else int(px)
                y = y if py == "*" else int(py)
                points.append((x, y, None if ext is None else int(ext)))
                position = point.end()
                continue
            rect = re.match(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)", rest[position:])
            if rect:
                dx1, dy1, dx2, dy2 = map(int, rect.groups())
                rects.append((layer, x + dx1, y + dy1, x + dx2, y + dy2))
                position += rect.end()
                continue
            virtual = re.match(r"VIRTUAL\s*" + POINT.pattern, rest[position:])
            if virtual:
                px, py = virtual.group(1), virtual.group(2)
                x = x if px == "*" else int(px)
                y = y if py == "*" else int(py)
                points.append((x, y, None))
                position += virtual.end()
                continue
            word = re.match(r"(\S+)", rest[position:])
            name = word.group(1).rstrip(";")
            if name and name != ";":
                if name not in via_layers:
                    sys.exit(f"unparsed routing word '{name}' in: {statement[:200]}")
                vias.append((name, x, y))
            position += word.end()
        # Layers without keep-outs are not measured
        w = width if width is not None else default_width.get(layer, 0)
        for (xa, ya, ea), (xb, yb, eb) in zip(points, points[1:]):
            segments.append((layer, xa, ya, xb, yb, w, ea, eb))
    return segments, vias, rects


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True, help="technology LEF")
    parser.add_argument("--layers", required=True, nargs="+", help="routing layers for keep-outs")
    parser.add_argument("--victims", required=True, help="clock nets, one a line")
    parser.add_argument("--aggressors", required=True, help="nets routed again, one a line")
    parser.add_argument("--macros", required=True, help="x1 y1 x2 y2 of each macro, one a line")
    parser.add_argument("--output", required=True, help="Tcl: one eco_strip call a keep-out")
    args = parser.parse_args()

    # Names compared without escapes: the timer gives them without, the
    # DEF and the database with
    def names(path):
        with open(path) as source:
            return {line.strip().replace("\\", "") for line in source if line.strip()}
    victims = names(args.victims)
    aggressors = names(args.aggressors)
    with open(args.macros) as source:
        macros = [tuple(map(int, line.split())) for line in source if line.strip()]

    with open(args.def_file) as source:
        text = source.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

    lef_layers = read_layers(args.lef, args.layers)
    layer = {}
    for name, entry in lef_layers.items():
        layer[name] = {
            "horizontal": entry["DIRECTION"] == "HORIZONTAL",
            "pitch": round(float(entry["PITCH"]) * units),
            "width": round(float(entry["WIDTH"]) * units),
            "spacing": round(float(entry["SPACING"]) * units),
        }
    default_width = {name: entry["width"] for name, entry in layer.items()}

    # Layers of every via: the DEF's own and the technology LEF's
    # with the technology's pad rectangles where it gives them
    via_layers = {}
    via_pads = {}
    lef_text = open(args.lef).read()
    for match in re.finditer(r"^VIA\s+(\S+)(?:\s+DEFAULT)?\s*\n(.*?)^END\s+\1", lef_text, re.M | re.S | re.I):
        found = []
        for lname, body in re.findall(r"LAYER\s+(M\d+)\s*;(.*?)(?=LAYER|\Z)", match.group(2), re.S):
            found.append(lname)
            rect = re.search(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", body)
            if rect:
                via_pads[(match.group(1), lname)] = tuple(round(float(v) * units) for v in rect.groups())
        via_layers[match.group(1)] = found
    if "\nVIAS " in text:
        section = text[text.index("\nVIAS "):text.index("\nEND VIAS")]
        for entry in section.split("\n    - ")[1:]:
            name = entry.split()[0]
            found = re.findall(r"\+\s*LAYERS\s+(M\d+)\s+\S+\s+(M\d+)", entry)
            found = list(found[0]) if found else sorted(set(re.findall(r"\+\s*RECT\s+(M\d+)", entry)))
            via_layers[name] = found
    missing_vias = [name for name, found in via_layers.items() if not found]
    if missing_vias:
        sys.exit(f"no metal layers read for via {missing_vias[0]}")

    # Blocking shapes by layer: (x1, y1, x2, y2)
    blocking = collections.defaultdict(list)
    victim_segments = collections.defaultdict(list)
    seen_victims = set()

    def add_net(entry, special):
        name = entry.split()[0].replace("\\", "")
        segments, vias, rects = parse_routing(entry, default_width, via_layers)
        if name in victims:
            seen_victims.add(name)
        if name in aggressors and not special:
            return
        grow = 0
        for lname, xa, ya, xb, yb, w, ea, eb in segments:
            if lname not in layer:
                continue
            if special:
                grow = 2 * layer[lname]["pitch"]
            half = w // 2
            ext_a = half if ea is None else ea
            ext_b = half if eb is None else eb
            if ya == yb:
                lo, hi = (xa, xb) if xa <= xb else (xb, xa)
                elo, ehi = (ext_a, ext_b) if xa <= xb else (ext_b, ext_a)
                box = (lo - elo, ya - half, hi + ehi, ya + half)
            elif xa == xb:
                lo, hi = (ya, yb) if ya <= yb else (yb, ya)
                elo, ehi = (ext_a, ext_b) if ya <= yb else (ext_b, ext_a)
                box = (xa - half, lo - elo, xa + half, hi + ehi)
            else:
                sys.exit(f"diagonal segment in net {name}")
            blocking[lname].append((box[0] - grow, box[1] - grow, box[2] + grow, box[3] + grow))
            if name in victims and not special and lname in args.layers and (xa != xb or ya != yb):
                victim_segments[lname].append((xa, ya, xb, yb))
        for vname, x, y in vias:
            for lname in via_layers[vname]:
                if lname not in layer:
                    continue
                g = 2 * layer[lname]["pitch"] if special else 0
                pad = via_pads.get((vname, lname))
                if pad is None or special:
                    half = layer[lname]["pitch"] // 2
                    pad = (-half, -half, half, half)
                blocking[lname].append((x + pad[0] - g, y + pad[1] - g, x + pad[2] + g, y + pad[3] + g))
        for lname, x1, y1, x2, y2 in rects:
            if lname in layer:
                g = 2 * layer[lname]["pitch"] if special else 0
                blocking[lname].append((min(x1, x2) - g, min(y1, y2) - g, max(x1, x2) + g, max(y1, y2) + g))

    for section_name, special in (("SPECIALNETS", True), ("NETS", False)):
        start = text.find(f"\n{section_name} ")
        if start < 0:
            continue
        section = text[start:text.index(f"\nEND {section_name}", start)]
        for entry in re.split(r"\n\s*- ", section)[1:]:
            add_net(entry, special)

    missing = sorted(victims - seen_victims)
    if missing:
        sys.exit(f"{len(missing)} victim nets not in the DEF, first {missing[0]}")

    # Keep-outs by layer and track: intervals along the track
    strips = collections.defaultdict(list)
    for lname in args.layers:
        info = layer[lname]
        pitch, width, spacing = info["pitch"], info["width"], info["spacing"]
        half = width // 2
        # Blocking shapes indexed by the track band that they reach
        index = collections.defaultdict(list)
        for box in blocking[lname]:
            lo, hi = (box[1], box[3]) if info["horizontal"] else (box[0], box[2])
            for bucket in range((lo - spacing) // pitch - 1, (hi + spacing) // pitch + 2):
                index[bucket].append(box)
        for xa, ya, xb, yb in victim_segments[lname]:
            if info["horizontal"] and ya != yb:
                continue
            if not info["horizontal"] and xa != xb:
                continue
            track = ya if info["horizontal"] else xa
            lo, hi = sorted((xa, xb)) if info["horizontal"] else sorted((ya, yb))
            lo += pitch
            hi -= pitch
            if hi - lo < 4 * pitch:
                continue
            for side in (-1, 1):
                centre = track + side * pitch
                band_lo, band_hi = centre - half - spacing, centre + half + spacing
                outer_lo, outer_hi = band_lo - pitch, band_hi + pitch
                cuts = []
                candidates = set()
                for bucket in range(outer_lo // pitch, outer_hi // pitch + 1):
                    candidates.update(index[bucket])
                for box in sorted(candidates):
                    a_lo, a_hi, p_lo, p_hi = ((box[0], box[2], box[1], box[3]) if info["horizontal"]
                                              else (box[1], box[3], box[0], box[2]))
                    if a_hi <= lo - 2 * pitch or a_lo >= hi + 2 * pitch:
                        continue
                    if p_hi > band_lo and p_lo < band_hi:
                        # on the keep-out's track or within spacing of it
                        cuts.append((a_lo - 2 * pitch, a_hi + 2 * pitch))
                    elif p_hi > outer_lo and p_lo < outer_hi:
                        # on a neighbouring track: its ends, for corner and
                        # end-of-line rules
                        cuts.append((a_lo - 2 * pitch, a_lo + 2 * pitch))
                        cuts.append((a_hi - 2 * pitch, a_hi + 2 * pitch))
                for x1, y1, x2, y2 in macros:
                    a_lo, a_hi, p_lo, p_hi = (x1, x2, y1, y2) if info["horizontal"] else (y1, y2, x1, x2)
                    if p_hi + 4 * pitch > centre and p_lo - 4 * pitch < centre:
                        cuts.append((a_lo - 4 * pitch, a_hi + 4 * pitch))
                free = [(lo, hi)]
                for c_lo, c_hi in sorted(cuts):
                    next_free = []
                    for f_lo, f_hi in free:
                        if c_hi <= f_lo or c_lo >= f_hi:
                            next_free.append((f_lo, f_hi))
                            continue
                        if c_lo > f_lo:
                            next_free.append((f_lo, c_lo))
                        if c_hi < f_hi:
                            next_free.append((c_hi, f_hi))
                    free = next_free
                for f_lo, f_hi in free:
                    strips[(lname, centre)].append((f_lo, f_hi))

    # Merge keep-outs on one track that overlap or stand closer than
    # two pitches, and drop the short ones
    lines = ["# Generated by eco/clock_strips.py from " + args.def_file.split("/")[-1]]
    count = 0
    total = 0
    for (lname, centre) in sorted(strips):
        info = layer[lname]
        pitch, half = info["pitch"], info["width"] // 2
        merged = []
        for lo, hi in sorted(strips[(lname, centre)]):
            if merged and lo <= merged[-1][1] + 2 * pitch:
                merged[-1][1] = max(merged[-1][1], hi)
            else:
                merged.append([lo, hi])
        for lo, hi in merged:
            if hi - lo < 4 * pitch:
                continue
            if info["horizontal"]:
                box = (lo, centre - half, hi, centre + half)
            else:
                box = (centre - half, lo, centre + half, hi)
            lines.append("eco_strip {} {} {} {} {}".format(lname, *box))
            count += 1
            total += hi - lo
    with open(args.output, "w") as target:
        target.write("\n".join(lines) + "\n")
    print(f"keep-outs: {count}, {total / units:.1f} um, beside {len(seen_victims)} clock nets")


if __name__ == "__main__":
    main()
