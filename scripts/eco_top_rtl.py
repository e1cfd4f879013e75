#!/usr/bin/env python3
"""Check that a patched copy of the sources leaves the top's own RTL unchanged.

Usage: eco_top_rtl.py DESIGN LANE_DESIGN PATCHED_DIR

The files of DESIGN (design.json) that LANE_DESIGN (designs/tfm_lane.json) does not list
are the top's own. Each must be equal, byte for byte, to its copy under PATCHED_DIR.
Exits 1 and lists the files that differ or are missing.
"""
import filecmp
import json
import os
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    design, lane_design, patched = sys.argv[1:]
    top = json.load(open(design))["files"]
    lane = set(json.load(open(lane_design))["files"])
    own = [name for name in top if name not in lane]
    if not own:
        sys.exit(f"eco_top_rtl: {design} lists no file outside {lane_design}")
    changed = []
    for name in own:
        copy = os.path.join(patched, name)
        if not os.path.isfile(copy):
            changed.append(f"{name} (missing from {patched})")
        elif not filecmp.cmp(name, copy, shallow=False):
            changed.append(name)
    for name in changed:
        print(f"eco_top_rtl: changed {name}")
    if changed:
        print(f"eco_top_rtl: the patches change {len(changed)} of the top's {len(own)} own RTL files: FAIL")
        return 1
    print(f"eco_top_rtl: the top's {len(own)} own RTL files are unchanged by the patches: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
