"""Write the route session's DEF, in which every net but the ECO's is held as a special net."""
import argparse
import re
import sys

ENTRY = re.compile(r"^\s*- (\S+)")


def sections(lines, name):
    """Index of the header and END lines of a DEF section."""
    start = next((i for i, line in enumerate(lines) if re.match(rf"^{name} \d+ ;", line)), None)
    if start is None:
        return None, None
    end = next(i for i in range(start, len(lines)) if lines[i].strip() == f"END {name}")
    return start, end


def entries(lines, start, end):
    """Entries of a section by name, each as its list of lines."""
    found = {}
    order = []
    current = None
    for line in lines[start + 1:end]:
        match = ENTRY.match(line)
        if current is None and match:
            current = match.group(1)
            found[current] = []
            order.append(current)
        if current is None:
            continue
        found[current].append(line)
        if line.rstrip().endswith(";"):
            current = None
    return found, order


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


# The router does not hold a special net's shapes to the corner spacing of M2 to M7 (20 nm, two
# more than the plain spacing), and the first route of the ECO left corner spacing faults on M3
# against held nets. A held shape near a fault that the check after the route found is grown by
# the difference, so that the next route keeps clear of it. Growing every held shape closes the
# tracks beside them, and the router then cannot reach the pins (24 faults left).
GROW = 2
NEAR = 100


def grown(rect, faults):
    """The rectangle, grown where it lies near a fault."""
    left, bottom, right, top = rect
    for x1, y1, x2, y2 in faults:
        if left < x2 + NEAR and right > x1 - NEAR and bottom < y2 + NEAR and top > y1 - NEAR:
            return left - GROW, bottom - GROW, right + GROW, top + GROW
    return rect


def path(layer, rect):
    """Special wiring of one rectangle, along its longer side."""
    left, bottom, right, top = rect
    if right - left >= top - bottom:
        thickness = top - bottom + (top - bottom) % 2
        middle = (bottom + top + 1) // 2
        return f"{layer} {thickness} ( {left} {middle} ) ( {right} {middle} )"
    thickness = right - left + (right - left) % 2
    middle = (left + right + 1) // 2
    return f"{layer} {thickness} ( {middle} {bottom} ) ( {middle} {top} )"


def special_routing(statements, widths, units, faults):
    """Special wiring with the shapes of regular wiring, whose ends extend by half a width."""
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
            rect = (x + numbers[0], y + numbers[1], x + numbers[2], y + numbers[3])
            lines.append(path(layer, grown(rect, faults)))
        elif len(points) == 1 and tail:
            x, y, _ = points[0]
            lines.append(f"{layer} {width} ( {x} {y} ) {tail[0]}")
        elif len(points) == 2:
            (x1, y1, e1), (x2, y2, e2) = points
            if (x1, y1) > (x2, y2):
                (x1, y1, e1), (x2, y2, e2) = (x2, y2, e2), (x1, y1, e1)
            if y1 == y2:
                rect = (x1 - e1, y1 - half, x2 + e2, y2 + half)
            else:
                rect = (x1 - half, y1 - e1, x2 + half, y2 + e2)
            lines.append(path(layer, grown(rect, faults)))
            if tail:
                raise ValueError(f"unexpected words after a segment: {statement}")
        else:
            raise ValueError(f"routing statement not understood: {statement}")
    return lines


def held_entry(entry, widths, units, faults):
    """A regular net's entry as a special net with its own shapes."""
    text = " ".join(line.strip() for line in entry).rstrip(";").strip()
    head, _, routing = text.partition("+ ROUTED")
    head = re.sub(r"\+ NONDEFAULTRULE \S+", "", head).strip()
    if not routing:
        return [f"    {head} ;"]
    statements = [part.strip() for part in routing.split(" NEW ")]
    shapes = special_routing(statements, widths, units, faults)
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
    parser.add_argument("--faults", help="boxes of earlier faults, x1 y1 x2 y2 a line, in DEF units")
    args = parser.parse_args()

    lines = open(args.edit).read().split("\n")
    routed = set(open(args.nets).read().split())
    widths = layer_widths(args.tech_lef)
    faults = []
    if args.faults:
        faults = [tuple(int(value) for value in line.split()) for line in open(args.faults) if line.strip()]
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
            held.extend(held_entry(nets[name], widths, units, faults))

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
    print(f"hold_nets: {len(order) - len(kept)} nets held, {len(kept)} to route, "
          f"shapes grown near {len(faults)} earlier faults")


if __name__ == "__main__":
    main()
