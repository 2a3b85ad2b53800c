"""Splice the wiring of the ECO's routed nets into the DEF of the edit."""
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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("edit")
    parser.add_argument("routed")
    parser.add_argument("nets")
    parser.add_argument("output")
    args = parser.parse_args()

    edit = open(args.edit).read().split("\n")
    routed = open(args.routed).read().split("\n")
    names = [name for name in open(args.nets).read().split() if name]
    errors = []

    # ROUTED NETS
    routed_start, routed_end = sections(routed, "NETS")
    routed_nets, _ = entries(routed, routed_start, routed_end)
    replacement = {}
    for name in names:
        entry = routed_nets.get(name)
        if entry is None:
            errors.append(f"net {name} missing from the routed DEF")
        elif not any("+ ROUTED" in line for line in entry):
            errors.append(f"net {name} has no wiring in the routed DEF")
        else:
            replacement[name] = entry

    # VIAS THAT THE ROUTER MADE
    edit_vias_start, edit_vias_end = sections(edit, "VIAS")
    routed_vias_start, routed_vias_end = sections(routed, "VIAS")
    new_vias = []
    if routed_vias_start is not None:
        routed_vias, routed_order = entries(routed, routed_vias_start, routed_vias_end)
        edit_vias = {}
        if edit_vias_start is not None:
            edit_vias, _ = entries(edit, edit_vias_start, edit_vias_end)
        for name in routed_order:
            if name not in edit_vias:
                new_vias.append(routed_vias[name])
            elif edit_vias[name] != routed_vias[name]:
                errors.append(f"via {name} differs between the DEFs")

    if errors:
        for error in errors:
            print(f"splice_def: {error}", file=sys.stderr)
        sys.exit(1)

    # SPLICE
    output = []
    index = 0
    nets_start, nets_end = sections(edit, "NETS")
    found = set()
    while index < len(edit):
        line = edit[index]
        if index == edit_vias_start and new_vias:
            count = int(line.split()[1]) + len(new_vias)
            output.append(f"VIAS {count} ;")
        elif index == edit_vias_end and new_vias:
            for via in new_vias:
                output.extend(via)
            output.append(line)
        elif nets_start < index < nets_end and ENTRY.match(line) and ENTRY.match(line).group(1) in replacement:
            name = ENTRY.match(line).group(1)
            found.add(name)
            output.extend(replacement[name])
            while not edit[index].rstrip().endswith(";"):
                index += 1
        else:
            output.append(line)
        index += 1
    if edit_vias_start is None and new_vias:
        print("splice_def: the edit DEF has no VIAS section for the router's vias", file=sys.stderr)
        sys.exit(1)
    missing = set(replacement) - found
    if missing:
        print(f"splice_def: nets missing from the edit DEF: {sorted(missing)}", file=sys.stderr)
        sys.exit(1)
    open(args.output, "w").write("\n".join(output))
    print(f"splice_def: {len(found)} nets and {len(new_vias)} vias spliced")


if __name__ == "__main__":
    main()
