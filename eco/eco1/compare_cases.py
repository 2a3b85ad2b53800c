#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

OLD_LOW = 0x80
NEW_LOW = 0x81


def read_results(path):
    results = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("//"):
            continue
        if len(line) != 128:
            raise ValueError(f"{path}:{number}: a pixel line has 128 digits, this one {len(line)}")
        results.append(bytes.fromhex(line))
    if not results:
        raise ValueError(f"{path}: no results")
    return results


def compare_case(name, old_folder, new_folder, errors):
    old = read_results(old_folder / "expected.hex")
    new = read_results(new_folder / "expected.hex")
    if len(old) != len(new):
        errors.append(f"{name}: {len(old)} pixels in release 1.0, {len(new)} in release 1.1")
        return 0

    changed = 0
    for pixel, (old_line, new_line) in enumerate(zip(old, new)):
        for index, (old_byte, new_byte) in enumerate(zip(old_line, new_line)):
            # The line prints point 7 first and each point's group 7 first.
            point = 7 - index // 8
            group = 7 - index % 8
            place = f"{name}: pixel {pixel} point {point} group {group}"
            if new_byte == OLD_LOW:
                errors.append(f"{place}: -128 remains")
            if old_byte == new_byte:
                continue
            if old_byte == OLD_LOW and new_byte == NEW_LOW:
                changed += 1
            else:
                errors.append(f"{place}: {old_byte:02x} became {new_byte:02x}")
    return changed


def main():
    parser = argparse.ArgumentParser(description="Compare release 1.1 cases with release 1.0 cases.")
    parser.add_argument("old", type=Path, help="release 1.0 cases folder")
    parser.add_argument("new", type=Path, help="release 1.1 cases folder")
    arguments = parser.parse_args()

    # CASE LISTS
    old_cases = sorted(p.parent.name for p in arguments.old.glob("*/expected.hex"))
    new_cases = sorted(p.parent.name for p in arguments.new.glob("*/expected.hex"))
    if not old_cases:
        print(f"compare_cases: FAIL, no cases in {arguments.old}")
        return 1
    if old_cases != new_cases:
        print(f"compare_cases: FAIL, cases differ: {old_cases} against {new_cases}")
        return 1

    # INPUT FILES
    # Only the results may change, so every other generated file must be equal.
    errors = []
    old_inputs = sorted(p.relative_to(arguments.old) for p in arguments.old.rglob("*.hex") if p.name != "expected.hex")
    for relative in old_inputs:
        new_path = arguments.new / relative
        if not new_path.is_file():
            errors.append(f"{relative}: missing in release 1.1")
        elif new_path.read_bytes() != (arguments.old / relative).read_bytes():
            errors.append(f"{relative}: differs")

    # RESULTS
    total = 0
    for name in old_cases:
        try:
            changed = compare_case(name, arguments.old / name, arguments.new / name, errors)
        except ValueError as error:
            errors.append(str(error))
            continue
        print(f"{name:14} {changed:6} results from -128 to -127")
        total += changed

    if total == 0:
        errors.append("no result changed from -128 to -127")
    for error in errors[:20]:
        print(error)
    if len(errors) > 20:
        print(f"... {len(errors) - 20} more")
    if errors:
        print(f"compare_cases: FAIL, {len(errors)} errors")
        return 1
    print(f"compare_cases: PASS, {total} results from -128 to -127")
    return 0


if __name__ == "__main__":
    sys.exit(main())
