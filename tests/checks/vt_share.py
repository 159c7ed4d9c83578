#!/usr/bin/env python3
# ============================================================================
# vt_share.py : threshold-voltage mix of a netlist, SLVT ceiling
# ============================================================================
import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT", "SRAM": "SRAM"}
PHYSICAL = [("tap", r"^TAPCELL"), ("fill", r"^FILLER"), ("decap", r"^DECAP")]
STANDARD = re.compile(r"_ASAP7_75t_(SL|L|R|SRAM)$")


def classify(counts, macros):
    flavours = {name: 0 for name in FLAVOURS.values()}
    apart = {"macro": 0, "tap": 0, "fill": 0, "decap": 0}
    unknown = []
    for cell, count in counts.items():
        physical = next((kind for kind, pattern in PHYSICAL if re.match(pattern, cell)), None)
        match = STANDARD.search(cell)
        if physical:
            apart[physical] += count
        elif match:
            flavours[FLAVOURS[match.group(1)]] += count
        elif cell in macros:
            apart["macro"] += count
        else:
            unknown.append(cell)
    return flavours, apart, unknown


def main():
    parser = argparse.ArgumentParser(description="Count cells by Vt flavour and hold SLVT to a ceiling.")
    parser.add_argument("netlist", help="flat Verilog netlist or DEF")
    parser.add_argument("--limit", type=float, default=32.0, help="SLVT ceiling, percent of standard cells")
    parser.add_argument("--design", help="design.json, whose macros are counted apart")
    parser.add_argument("--macro", action="append", default=[], help="another macro cell name")
    arguments = parser.parse_args()

    macros = set(arguments.macro)
    try:
        if arguments.design:
            with open(arguments.design) as handle:
                macros |= set(json.load(handle).get("macros") or [])
        design = netlist.read(arguments.netlist, cells_only=True)
    except (OSError, ValueError, netlist.NetlistError) as error:
        print(f"VT SHARE ERROR: {error}")
        return 2

    flavours, apart, unknown = classify(design.cell_counts(), macros)
    if unknown:
        print(f"VT SHARE ERROR: {len(unknown)} cells are neither kit cells nor known macros, "
              f"such as {', '.join(sorted(unknown)[:5])}")
        return 2
    standard = sum(flavours.values())
    if standard == 0:
        print(f"VT SHARE ERROR: {arguments.netlist} holds no standard cell")
        return 2

    source = "DEF COMPONENTS" if design.kind == "def" else "Verilog instances"
    print(f"Vt mix of {arguments.netlist} ({source})")
    print(f"  {'flavour':<10}{'cells':>9}{'share':>9}")
    for name, count in flavours.items():
        if count or name != "SRAM":
            print(f"  {name:<10}{count:>9}{100.0 * count / standard:>8.1f}%")
    print(f"  {'standard':<10}{standard:>9}{100.0:>8.1f}%")
    print("  counted apart, not in the shares: " +
          ", ".join(f"{kind} {count}" for kind, count in apart.items()))

    share = 100.0 * flavours["SLVT"] / standard
    if share > arguments.limit:
        print(f"VT SHARE FAIL: SLVT is {share:.1f}% of standard cells, over the ceiling of {arguments.limit:.1f}%")
        return 1
    print(f"VT SHARE PASS: SLVT is {share:.1f}% of standard cells, ceiling {arguments.limit:.1f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
