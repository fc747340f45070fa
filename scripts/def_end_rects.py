#!/usr/bin/env python3
"""Rewrite a routed DEF's shortest wire ends as rectangles, for streaming to GDS.

The detailed router ends some wires with a stub shorter than the wire is wide,
with no extension: '( 276450 * ) ( 276453 * 0 )'. KLayout's DEF reader joins
such a stub into the segment before it and loses it ("Joining path ... because
of short-edged begin or end segments"), so the GDS then lacks a piece of metal
that the database has. This script ends the path at the point before the stub,
with no extension, and adds the stub as the rectangle it covers:
'( 276450 * 0 ) RECT ( 0 -9 3 9 )'. The metal is the same; only its
description changes. Every other line is copied as it is.

usage: def_end_rects.py TECH_LEF IN_DEF OUT_DEF
"""

import re
import sys


def layer_widths(tech_lef):
    """Routing layer widths in microns, from the technology LEF."""
    widths = {}
    layer = None
    routing = False
    with open(tech_lef) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2:
                layer = words[1]
                routing = False
            elif words[0] == "TYPE" and layer:
                routing = words[1] == "ROUTING"
            elif words[0] == "WIDTH" and layer and routing and layer not in widths:
                widths[layer] = float(words[1])
            elif words[0] == "END" and len(words) == 2 and words[1] == layer:
                layer = None
    if not widths:
        raise SystemExit("def_end_rects: no routing layer widths in " + tech_lef)
    return widths


VIA = re.compile(r"^VIA(\d)(\d)")


def tokens_of(text):
    return re.findall(r"\(|\)|[^\s()]+", text)


def parse_path(tokens, units, widths):
    """Split one path (the tokens after NEW or ROUTED) into elements.

    Returns the layer and a list of elements: ('point', [x, y, ext]),
    ('via', name), ('rect', [four numbers]), ('other', tokens), or None when
    the path holds anything this script does not know, which is then left alone.
    """
    layer = tokens[0]
    elements = []
    i = 1
    while i < len(tokens):
        token = tokens[i]
        if token == "(":
            end = tokens.index(")", i)
            elements.append(("point", tokens[i + 1:end]))
            i = end + 1
        elif token == "RECT":
            if tokens[i + 1] != "(":
                return None
            end = tokens.index(")", i)
            elements.append(("rect", tokens[i + 2:end]))
            i = end + 1
        elif token in ("MASK", "VIRTUAL", "TAPER", "TAPERRULE", "STYLE"):
            return None
        else:
            elements.append(("via", token))
            i += 1
    return layer, elements


def fix_path(tokens, units, widths):
    """Return the path's tokens, with a short end stub rewritten, and whether it was."""
    parsed = parse_path(tokens, units, widths)
    if parsed is None:
        return tokens, False
    layer, elements = parsed
    # Follow the layer and the coordinates through the path
    points = []
    current = layer
    x = y = None
    for kind, value in elements:
        if kind == "point":
            if len(value) not in (2, 3):
                return tokens, False
            x = x if value[0] == "*" else int(value[0])
            y = y if value[1] == "*" else int(value[1])
            points.append((x, y, current))
        elif kind == "via":
            match = VIA.match(value)
            if not match:
                return tokens, False
            low, high = "M" + match.group(1), "M" + match.group(2)
            if current == low:
                current = high
            elif current == high:
                current = low
            else:
                return tokens, False
            points.append(None)
        else:
            points.append(None)
    if len(elements) < 2 or elements[-1][0] != "point" or elements[-2][0] != "point":
        return tokens, False
    last = elements[-1][1]
    if len(last) != 3 or last[2] != "0":
        return tokens, False
    (xp, yp, layer_p), (xl, yl, layer_l) = points[-2], points[-1]
    if layer_p != layer_l or layer_l not in widths:
        return tokens, False
    width = round(widths[layer_l] * units)
    length = abs(xl - xp) + abs(yl - yp)
    if length == 0 or length >= width or (xl != xp and yl != yp):
        return tokens, False
    half = width // 2
    if yl == yp:
        rect = (min(xl - xp, 0), -half, max(xl - xp, 0), half)
    else:
        rect = (-half, min(yl - yp, 0), half, max(yl - yp, 0))
    # Rebuild: every element as before, the point before the stub with no
    # extension, then the stub as a rectangle
    out = [layer]
    for index, (kind, value) in enumerate(elements[:-1]):
        if kind == "point":
            coords = list(value)
            if index == len(elements) - 2:
                coords = coords[:2] + ["0"]
            out += ["("] + coords + [")"]
        elif kind == "rect":
            out += ["RECT", "("] + value + [")"]
        else:
            out.append(value)
    out += ["RECT", "("] + [str(v) for v in rect] + [")"]
    return out, True


def main():
    if len(sys.argv) != 4:
        raise SystemExit(__doc__.strip().splitlines()[-1])
    widths = layer_widths(sys.argv[1])
    with open(sys.argv[2]) as source:
        lines = source.read().split("\n")
    units = None
    out = []
    fixed = 0
    i = 0
    in_nets = False
    while i < len(lines):
        line = lines[i]
        words = line.split()
        if words[:2] == ["UNITS", "DISTANCE"]:
            units = int(words[3])
        if words[:1] == ["NETS"]:
            in_nets = True
        elif words[:2] == ["END", "NETS"]:
            in_nets = False
        if not in_nets or not words or words[0] not in ("+", "NEW") or \
                (words[0] == "+" and words[1:2] != ["ROUTED"]):
            out.append(line)
            i += 1
            continue
        if units is None:
            raise SystemExit("def_end_rects: no UNITS DISTANCE before the nets")
        # Gather the path: this line and its continuation lines
        text = line
        j = i + 1
        while j < len(lines) and not text.rstrip().endswith(";") and lines[j].split() \
                and lines[j].split()[0] not in ("NEW", "+", "-", "END") \
                and not lines[j].split()[0].startswith(";"):
            text += "\n" + lines[j]
            j += 1
        body = text.strip()
        closing = body.endswith(";")
        if closing:
            body = body[:-1].rstrip()
        tokens = tokens_of(body)
        lead = tokens[:2] if tokens[0] == "+" else tokens[:1]
        path = tokens[len(lead):]
        new_path, changed = fix_path(path, units, widths) if path else (path, False)
        if changed:
            fixed += 1
            indent = line[:len(line) - len(line.lstrip())]
            out.append(indent + " ".join(lead + new_path) + (" ;" if closing else ""))
        else:
            out.extend(lines[i:j])
        i = j
    with open(sys.argv[3], "w") as target:
        target.write("\n".join(out))
    print(f"def_end_rects: {fixed} wire ends rewritten as rectangles")


if __name__ == "__main__":
    main()
