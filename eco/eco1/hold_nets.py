"""Write the route session's DEF, in which every net but the ECO's is held as a special net."""
import argparse
import re
import sys

from splice_def import ENTRY, entries, sections

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+(\S+))?\s*\)")


def layer_widths(tech_lef):
    """Default routing width of each layer from the technology LEF."""
    widths = {}
    layer = None
    for line in open(tech_lef):
        words = line.split()
        if words[:1] == ["LAYER"] and len(words) > 1:
            layer = words[1]
        elif words[:1] == ["WIDTH"] and layer and layer not in widths:
            widths[layer] = words[1].rstrip(";")
        elif words[:1] == ["END"] and len(words) > 1 and words[1] == layer:
            layer = None
    return widths


def special_routing(statements, widths, units):
    """Special wiring with the exact shapes of regular wiring, whose ends extend by half a width."""
    lines = []
    for statement in statements:
        words = statement.split()
        layer = words[0]
        width = round(float(widths[layer]) * units)
        half = width // 2
        body = " ".join(word for word in words[1:] if word != "TAPER")
        points = []
        last = None
        for match in POINT.finditer(body.split("RECT")[0]):
            x = last[0] if match.group(1) == "*" else int(match.group(1))
            y = last[1] if match.group(2) == "*" else int(match.group(2))
            extension = half if match.group(3) is None else int(match.group(3))
            points.append((x, y, extension))
            last = (x, y)
        tail = POINT.sub("", body).split()
        if "RECT" in body:
            x, y, _ = points[0]
            numbers = [int(value) for value in re.findall(r"-?\d+", body.split("RECT")[1])]
            left, bottom, right, top = x + numbers[0], y + numbers[1], x + numbers[2], y + numbers[3]
            if right - left >= top - bottom:
                thickness = top - bottom + (top - bottom) % 2
                middle = (bottom + top + 1) // 2
                lines.append(f"{layer} {thickness} ( {left} {middle} ) ( {right} {middle} )")
            else:
                thickness = right - left + (right - left) % 2
                middle = (left + right + 1) // 2
                lines.append(f"{layer} {thickness} ( {middle} {bottom} ) ( {middle} {top} )")
        elif len(points) == 1 and tail:
            x, y, _ = points[0]
            lines.append(f"{layer} {width} ( {x} {y} ) {tail[0]}")
        elif len(points) == 2:
            (x1, y1, e1), (x2, y2, e2) = points
            if (x1, y1) > (x2, y2):
                (x1, y1, e1), (x2, y2, e2) = (x2, y2, e2), (x1, y1, e1)
            if y1 == y2:
                lines.append(f"{layer} {width} ( {x1 - e1} {y1} ) ( {x2 + e2} {y2} )")
            else:
                lines.append(f"{layer} {width} ( {x1} {y1 - e1} ) ( {x2} {y2 + e2} )")
            if tail:
                raise ValueError(f"unexpected words after a segment: {statement}")
        else:
            raise ValueError(f"routing statement not understood: {statement}")
    return lines


def held_entry(entry, widths, units):
    """A regular net's entry as a special net with its own shapes."""
    text = " ".join(line.strip() for line in entry).rstrip(";").strip()
    head, _, routing = text.partition("+ ROUTED")
    head = re.sub(r"\+ NONDEFAULTRULE \S+", "", head).strip()
    if not routing:
        return [f"    {head} ;"]
    statements = [part.strip() for part in routing.split(" NEW ")]
    shapes = special_routing(statements, widths, units)
    lines = [f"    {head}", f"      + ROUTED {shapes[0]}"]
    lines.extend(f"      NEW {shape}" for shape in shapes[1:])
    lines[-1] += " ;"
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("edit")
    parser.add_argument("nets")
    parser.add_argument("tech_lef")
    parser.add_argument("output")
    args = parser.parse_args()

    lines = open(args.edit).read().split("\n")
    routed = set(open(args.nets).read().split())
    widths = layer_widths(args.tech_lef)
    units_line = next(line for line in lines if line.startswith("UNITS DISTANCE MICRONS"))
    units = int(units_line.split()[3])

    nets_start, nets_end = sections(lines, "NETS")
    nets, order = entries(lines, nets_start, nets_end)
    kept = [name for name in order if name in routed]
    if set(kept) != routed:
        print(f"hold_nets: nets missing from the DEF: {sorted(routed - set(kept))}", file=sys.stderr)
        sys.exit(1)
    held = []
    for name in order:
        if name not in routed:
            held.extend(held_entry(nets[name], widths, units))

    special_start, special_end = sections(lines, "SPECIALNETS")
    special_count = int(lines[special_start].split()[1])
    output = lines[:special_start]
    output.append(f"SPECIALNETS {special_count + len(order) - len(kept)} ;")
    output.extend(lines[special_start + 1:special_end])
    output.extend(held)
    output.extend(lines[special_end:nets_start])
    output.append(f"NETS {len(kept)} ;")
    for name in kept:
        output.extend(nets[name])
    output.extend(lines[nets_end:])
    open(args.output, "w").write("\n".join(output))
    print(f"hold_nets: {len(order) - len(kept)} nets held, {len(kept)} to route")


if __name__ == "__main__":
    main()
