#!/usr/bin/env python3
# ============================================================================
# cell_census.py : cells of a layout by function, hold buffer ceiling
# ============================================================================
import argparse
import glob
import os
import re
import sys
from collections import OrderedDict

# Kinds by instance name (the repair and the flow's hooks name what they
# add) and then by cell
KINDS = [
    ("tap", None, r"^TAPCELL"),
    ("fill", None, r"^(FILLER|DECAP)"),
    ("hold buffer", r"^hold\d+$", None),
    ("setup repair buffer", r"^rebuffer\d+$", r"^(BUF|HB)"),
    ("setup repair inverter", r"^rebuffer\d+$", r"^INV"),
    ("setup repair split", r"^split\d+$", None),
    ("slew and load repair", r"^(load_slew|max_cap|max_fanout|wire|max_length)\d*", None),
    ("port buffer", r"^(input|output)\d+$", None),
    ("inverter remap", r"^remap\d+$", None),
    ("clock tree buffer", r"^clkbuf", None),
    ("clock tree inverter", r"^clkinv", None),
    ("SRAM clock tap", r"^sram_(tap|leaf|stage|driver)", None),
    ("scan output buffer", r"^scan_out_buffer", None),
    ("tie cell", None, r"^TIE"),
    ("clock gate", None, r"^ICG"),
    ("scan flop", None, r"^SDF"),
    ("other register", None, r"^(DFF|ASYNC_DFF|DHL|DLL)"),
    ("SRAM", None, r"^fake"),
]
OTHER = "logic from synthesis"


def kind_of(name, master):
    for kind, name_pattern, cell_pattern in KINDS:
        if name_pattern and not re.match(name_pattern, name):
            continue
        if cell_pattern and not re.match(cell_pattern, master):
            continue
        if name_pattern or cell_pattern:
            return kind
    return OTHER


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = float(words[1]) * float(words[3])
                elif macro and len(words) >= 2 and words[0] == "END" and words[1] == macro:
                    macro = None
    return sizes


def components(def_path):
    cells = []
    inside = False
    pending = ""
    with open(def_path) as def_file:
        for line in def_file:
            stripped = line.strip()
            if stripped.startswith("COMPONENTS"):
                inside = True
                continue
            if stripped.startswith("END COMPONENTS"):
                break
            if not inside:
                continue
            pending += " " + stripped
            if not stripped.endswith(";"):
                continue
            words = pending.split()
            pending = ""
            if len(words) < 3 or words[0] != "-":
                raise SystemExit(f"CELL CENSUS FAIL: unread component line in {def_path}: {' '.join(words)[:80]}")
            cells.append((words[1], words[2]))
    if not inside:
        raise SystemExit(f"CELL CENSUS FAIL: {def_path} has no COMPONENTS section")
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="*", help="LEF files with the cells' sizes (default: the kit's)")
    parser.add_argument("--hold-limit", type=int, help="fail above this many hold buffers")
    args = parser.parse_args()

    lefs = args.lef
    if not lefs:
        platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
        lefs = sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_*.lef")) +
                      glob.glob(os.path.join(platform, "fake*.lef")))
    sizes = lef_sizes(lefs)

    table = OrderedDict((kind, [0, 0.0]) for kind, _, _ in KINDS)
    table[OTHER] = [0, 0.0]
    missing = set()
    for name, master in components(args.def_file):
        if master not in sizes:
            missing.add(master)
            continue
        kind = kind_of(name, master)
        table[kind][0] += 1
        table[kind][1] += sizes[master]
    if missing:
        print(f"CELL CENSUS FAIL: no size for {len(missing)} cells, such as {sorted(missing)[0]}")
        return 1

    standard = [kind for kind in table if kind not in ("tap", "fill", "SRAM")]
    print(f"{'kind':<24} {'cells':>9} {'area um2':>10}")
    for kind, (count, area) in table.items():
        print(f"{kind:<24} {count:>9} {area:>10.1f}")
    total_count = sum(table[kind][0] for kind in standard)
    total_area = sum(table[kind][1] for kind in standard)
    print(f"{'standard cells':<24} {total_count:>9} {total_area:>10.1f}")

    if args.hold_limit is not None:
        holds = table["hold buffer"][0]
        verdict = "PASS" if holds <= args.hold_limit else "FAIL"
        print(f"HOLD BUFFERS {verdict}: {holds} hold buffers (limit {args.hold_limit})")
        return 0 if verdict == "PASS" else 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
