import argparse
import os
import sys

import odb

SLVT_LIMIT = 0.32
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb")
    options = parser.parse_args()
    if not os.path.exists(options.odb):
        sys.exit(f"check_vt_mix: {options.odb} is missing")
    db = odb.dbDatabase.create()
    odb.read_db(db, options.odb)

    counts = {}
    for inst in db.getChip().getBlock().getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getName().startswith(PHYSICAL):
            continue
        flavour = master.getName().rsplit("_", 1)[-1]
        counts[flavour] = counts.get(flavour, 0) + 1
    total = sum(counts.values())
    if not total:
        sys.exit(f"check_vt_mix: no cells in {options.odb}")
    unknown = set(counts) - {"R", "L", "SL"}
    if unknown:
        sys.exit(f"check_vt_mix: cells of unknown threshold {', '.join(sorted(unknown))}")

    for flavour, label in (("L", "LVT"), ("R", "RVT"), ("SL", "SLVT")):
        print(f"{label:5s} {counts.get(flavour, 0):7d}  {100 * counts.get(flavour, 0) / total:5.1f}%")
    share = counts.get("SL", 0) / total
    verdict = "pass" if share <= SLVT_LIMIT else "FAIL"
    print(f"{verdict}  SLVT share: {100 * share:.1f}% of {total} cells, limit {100 * SLVT_LIMIT:.0f}%")
    if verdict != "pass":
        sys.exit(1)


main()
