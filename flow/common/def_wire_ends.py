"""Rewrites wire ends in a routed DEF that the GDS stream would draw shorter than the database holds.

usage: def_wire_ends.py TECH_LEF DEF

The detailed router ends some wires with a step shorter than half the wire width and no extension, such as
'( 9120 * ) ( 9117 * 0 )'. The database draws the step's first point with its default extension of half a width,
so the wire reaches 9111; KLayout's DEF reader ends the path at 9117 and loses the 6 nm between them. Dropping the
short last point leaves the path ending at the first one with its default extension, which is the database's
shape. A path that starts with such a step, '( 82642 197580 0 ) ( 82650 * ) ( 94653 * )', loses its first point
in the same way. A path of one step, '( 187530 137277 ) ( 187533 * 0 )', is kept: both draw it from half a width
before its first point to its last, and dropping the last point left a path of one point, which KLayout does not
draw (sign-off's gds/wires found that wire missing from the top's GDS in the release build of c5c5366). The DEF is
rewritten in place, and the number of ends rewritten is printed. Any other shape is kept.
"""
import re
import sys


def half_widths(lef_path):
    widths = {}
    layer = None
    for line in open(lef_path):
        words = line.split()
        if len(words) >= 2 and words[0] == "LAYER":
            layer = words[1]
        elif layer and len(words) >= 2 and words[0] == "WIDTH" and layer not in widths:
            widths[layer] = float(words[1]) / 2
        elif len(words) >= 2 and words[0] == "END" and words[1] == layer:
            layer = None
    return widths


def next_word(tokens, index):
    while index < len(tokens) and tokens[index].isspace():
        index += 1
    return tokens[index] if index < len(tokens) else None


def leading_step(tokens, close, values, layer, limits):
    """The mirror of a short last step, at a path's start: '( 82642 197580 0 ) ( 82650 * ) ( 94653 * )'. The
    database draws the second point with half a width of extension, past the first; KLayout starts the path at the
    first. Returns the second point's closing index and coordinates if the path starts so and goes on to a third
    point, else None."""
    if layer not in limits or len(values) != 3 or values[2] != "0" or "*" in values[:2]:
        return None
    first_x, first_y = int(values[0]), int(values[1])
    index = close + 1
    while index < len(tokens) and tokens[index].isspace():
        index += 1
    if index >= len(tokens) or tokens[index] != "(":
        return None
    second_close = tokens.index(")", index)
    second = [t for t in tokens[index + 1:second_close] if not t.isspace()]
    if len(second) != 2:
        return None
    second_x = first_x if second[0] == "*" else int(second[0])
    second_y = first_y if second[1] == "*" else int(second[1])
    if not ((second_x == first_x or second_y == first_y)
            and 0 < abs(second_x - first_x) + abs(second_y - first_y) < limits[layer]
            and next_word(tokens, second_close + 1) == "("):
        return None
    return second_close, second_x, second_y


def main():
    lef_path, def_path = sys.argv[1:3]
    text = open(def_path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    begin = text.find("\nNETS ")
    end = text.find("\nEND NETS", begin)
    if not units or begin < 0 or end < 0:
        sys.exit(f"def_wire_ends: {def_path} has no units or no NETS section")
    dbu = int(units.group(1))
    limits = {layer: round(width * dbu) for layer, width in half_widths(lef_path).items()}
    if not limits:
        sys.exit(f"def_wire_ends: no layer widths in {lef_path}")

    tokens = re.findall(r"\(|\)|[^\s()]+|\s+", text[begin:end])
    out = []
    layer = None
    x = y = None
    previous_point = None
    # points of the current path on its layer, a via's location counted
    points = 0
    rewritten = 0
    index = 0
    expect_layer = False
    while index < len(tokens):
        token = tokens[index]
        if token == "(":
            close = tokens.index(")", index)
            values = [t for t in tokens[index + 1:close] if not t.isspace()]
            if layer is None or len(values) not in (2, 3):
                out.extend(tokens[index:close + 1])
                index = close + 1
                continue
            new_x = x if values[0] == "*" else int(values[0])
            new_y = y if values[1] == "*" else int(values[1])
            lead = leading_step(tokens, close, values, layer, limits) if previous_point is None and x is None else None
            if lead:
                # the path starts at the step's second point, written out in full, with its default extension
                lead_close, x, y = lead
                out.append(f"( {x} {y} )")
                points = 1
                previous_point = "default"
                rewritten += 1
                index = lead_close + 1
                continue
            short = (previous_point == "default" and points >= 2 and len(values) == 3 and values[2] == "0" and layer in limits
                     and None not in (x, y, new_x, new_y)
                     and 0 < abs(new_x - x) + abs(new_y - y) < limits[layer]
                     and (new_x == x or new_y == y)
                     and next_word(tokens, close + 1) in (";", "NEW", "+"))
            if short:
                while out and out[-1].isspace():
                    out.pop()
                rewritten += 1
            else:
                out.extend(tokens[index:close + 1])
                x, y = new_x, new_y
                points += 1
                previous_point = "default" if len(values) == 2 else "extended"
            index = close + 1
            continue
        if not token.isspace():
            if expect_layer:
                layer = token
                expect_layer = False
                points = 0
                previous_point = None
                x = y = None
            elif token in ("ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD"):
                expect_layer = True
            elif token in (";", "-", "+"):
                layer = None
                previous_point = None
            elif token not in ("TAPER", "TAPERRULE", "STYLE", "MASK"):
                previous_point = None
                # a via moves the path to its other layer, such as VIA34 from M4 to M3
                via = re.match(r"VIA(\d)(\d)", token)
                if via and layer in (f"M{via.group(1)}", f"M{via.group(2)}"):
                    layer = f"M{via.group(2)}" if layer == f"M{via.group(1)}" else f"M{via.group(1)}"
                    points = 1
                elif layer is not None:
                    layer = "unknown"
        out.append(token)
        index += 1
    open(def_path, "w").write(text[:begin] + "".join(out) + text[end:])
    print(f"def_wire_ends: {rewritten} short wire ends rewritten in {def_path}")


if __name__ == "__main__":
    main()
