"""Hold the ECO's wiring to release 1.0's: only the routed nets may differ, and exactly as routed."""
import argparse
import re
import sys

from hold_nets import entries, sections


def nets(path):
    lines = open(path).read().split("\n")
    start, end = sections(lines, "NETS")
    found, _ = entries(lines, start, end)
    return found


def wiring(entry):
    text = " ".join(line.strip() for line in entry)
    return re.sub(r"\s+", " ", text.partition("+ ROUTED")[2]).strip()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start", help="DEF of release 1.0")
    parser.add_argument("routed", help="DEF of the route session")
    parser.add_argument("nets", help="the nets that the ECO routes")
    parser.add_argument("final", help="DEF of the ECO")
    args = parser.parse_args()

    start = nets(args.start)
    routed = nets(args.routed)
    final = nets(args.final)
    names = set(open(args.nets).read().split())
    errors = []

    for name, entry in start.items():
        if name in names:
            continue
        if name not in final:
            errors.append(f"net {name} of 1.0 is missing")
        elif final[name] != entry:
            errors.append(f"net {name} differs from 1.0")
    for name in names:
        if name not in final or name not in routed:
            errors.append(f"routed net {name} is missing")
        elif wiring(final[name]) != wiring(routed[name]) or not wiring(final[name]):
            errors.append(f"net {name} is not wired as routed")
    extra = set(final) - set(start) - names
    if extra:
        errors.append(f"nets neither in 1.0 nor routed: {sorted(extra)[:10]}")

    for error in errors[:20]:
        print(f"check_wires: {error}")
    kept = len(set(start) - names)
    if errors:
        print(f"CHECK WIRES FAIL: {len(errors)} problems")
        sys.exit(1)
    print(f"CHECK WIRES PASS: {kept} nets of 1.0 unchanged, {len(names)} nets as routed "
          f"({len(names & set(start))} of 1.0, {len(names - set(start))} new)")


if __name__ == "__main__":
    main()
