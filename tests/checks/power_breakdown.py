#!/usr/bin/env python3
# ============================================================================
# power_breakdown.py : standard-cell power by function and by unit
# ============================================================================
import argparse
import glob
import math
import os
import re
import sys
from collections import OrderedDict, defaultdict

from cell_census import KINDS, OTHER, components, kind_of, lef_sizes

GROUPS = OrderedDict([
    ("clock network", ["clock tree buffer", "clock tree inverter", "SRAM clock tap", "clock gate"]),
    ("scan flops", ["scan flop"]),
    ("other flops", ["other register"]),
    ("logic from synthesis", [OTHER]),
    ("repair buffers", ["setup repair buffer", "setup repair inverter", "setup repair split",
                        "slew and load repair", "port buffer", "inverter remap", "scan output buffer"]),
    ("hold buffers", ["hold buffer"]),
    ("tie cells", ["tie cell"]),
    ("fill and tap", ["fill", "tap"]),
])
GROUP_OF = {kind: group for group, kinds in GROUPS.items() for kind in kinds}

UNITS = [
    ("intake", r"u_intake\."),
    ("classifier", r"u_classifier\."),
    ("clip engine", r"u_clip_engine\."),
    ("reorder", r"u_reorder\."),
    ("setup pipe", r"g_pipe\[\d+\]\."),
    ("output queue", r"u_output_queue\."),
    ("APB registers", r"u_apb_regs\."),
    ("memory BIST", r"u_mbist\."),
    ("reset synchronizers", r"u_(core|apb)_reset\."),
    ("unit clock gates", r"(u_cg_\w+\.|g_pipe_gate\[\d+\]\.|en_\w+_q\$)"),
    ("SRAM wrappers", r"g_(pcache|clipstore|desc|pktq)\["),
]
ADDED = "added by the layout"
UNREACHED = "synthesis, no unit reached"
COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")


def fail(message):
    raise SystemExit(f"POWER BREAKDOWN FAIL: {message}")


def named_unit(name):
    for unit, pattern in UNITS:
        if re.match(pattern, name):
            return unit
    return None


def lef_pins(paths):
    pins = defaultdict(set)
    outputs = defaultdict(set)
    macro = pin = None
    for path in paths:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro, pin = words[1], None
                elif macro and len(words) >= 2 and words[0] == "PIN":
                    pin = words[1]
                    pins[macro].add(pin)
                elif macro and pin and words[:2] == ["DIRECTION", "OUTPUT"]:
                    outputs[macro].add(pin)
    return pins, outputs


def read_power(path):
    power = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if tuple(header) != COLUMNS:
            fail(f"{path} has the columns {header}, expected {list(COLUMNS)}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                power[fields[0]] = (fields[1], *(float(value) for value in fields[2:5]))
            except (ValueError, IndexError):
                fail(f"{path} line {number} unread: {line.strip()[:80]}")
            if len(fields) != len(COLUMNS) or not all(math.isfinite(value) for value in power[fields[0]][1:]):
                fail(f"{path} line {number} unread: {line.strip()[:80]}")
    if not power:
        fail(f"{path} holds no instance")
    return power


# Drivers of each instance's inputs, from the connections of every net
def feeders_of(def_path, masters, pins_of, outputs):
    feeders = defaultdict(list)
    inside = False
    pending = ""
    with open(def_path) as def_file:
        for line in def_file:
            if not inside:
                inside = line.startswith("NETS ")
                continue
            if line.startswith("END NETS"):
                break
            stripped = line.strip()
            if stripped.startswith("- "):
                pending = stripped
            elif pending:
                pending += " " + stripped
            if not pending or not re.search(r"(\s\+\s|\s\+$|;$)", pending):
                continue
            head = re.split(r"\s\+(\s|$)|;$", pending)[0]
            pending = ""
            pins = [(instance.replace("\\", ""), pin) for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
            pins = [(instance, pin) for instance, pin in pins if instance != "PIN"]
            for instance, pin in pins:
                if instance not in masters or pin not in pins_of[masters[instance]]:
                    fail(f"{def_path} net {head.split()[1]} names an unknown pin {instance}/{pin}")
            drivers = [instance for instance, pin in pins if pin in outputs[masters[instance]]]
            if len(drivers) > 1:
                fail(f"{def_path} net {head.split()[1]} has {len(drivers)} drivers")
            for instance, pin in pins:
                if pin not in outputs[masters[instance]]:
                    feeders[instance].extend(drivers)
    if not inside:
        fail(f"{def_path} has no NETS section")
    return feeders


# A gate from synthesis carries no unit in its name, so it takes the unit of
# the nearest named cell in its fanout
def units_by_fanout(units, feeders):
    traced = {name: unit for name, unit in units.items() if unit}
    frontier = list(traced)
    while frontier:
        following = []
        for name in frontier:
            for driver in feeders.get(name, ()):
                if driver not in traced:
                    traced[driver] = traced[name]
                    following.append(driver)
        frontier = following
    return traced


def print_table(title, label, table, total):
    print(f"\n{title}")
    print(f"{label:<28} {'cells':>8} {'area um2':>10} {'internal':>9} {'switching':>9} "
          f"{'leakage':>9} {'total mW':>9} {'share %':>8}")
    for key, (count, area, internal, switching, leakage) in table.items():
        watts = internal + switching + leakage
        print(f"{key:<28} {count:>8} {area:>10.1f} {internal * 1e3:>9.3f} {switching * 1e3:>9.3f} "
              f"{leakage * 1e3:>9.4f} {watts * 1e3:>9.3f} {100.0 * watts / total:>8.1f}")


def add(table, key, area, internal, switching, leakage):
    row = table.setdefault(key, [0, 0.0, 0.0, 0.0, 0.0])
    for index, value in enumerate((1, area, internal, switching, leakage)):
        row[index] += value


def main():
    parser = argparse.ArgumentParser(description="standard-cell power by function and by unit")
    parser.add_argument("instances", help="instances.tsv of the power check")
    parser.add_argument("def_file", help="routed DEF")
    parser.add_argument("--lef", nargs="*", help="LEF files of the cells (default: the kit's)")
    args = parser.parse_args()

    lefs = args.lef
    if not lefs:
        platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
        lefs = sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_*.lef")) +
                      glob.glob(os.path.join(platform, "fake*.lef")))
    if not lefs:
        fail("no LEF file found")
    sizes = lef_sizes(lefs)
    pins_of, outputs = lef_pins(lefs)

    masters = {name.replace("\\", ""): master for name, master in components(args.def_file)}
    power = read_power(args.instances)
    if power.keys() != masters.keys():
        only_tsv = sorted(power.keys() - masters.keys())
        only_def = sorted(masters.keys() - power.keys())
        fail(f"instances differ: {len(only_tsv)} only in the table (such as {only_tsv[:1]}), "
             f"{len(only_def)} only in the DEF (such as {only_def[:1]})")
    for name, master in masters.items():
        if power[name][0] != master:
            fail(f"{name} is {master} in the DEF and {power[name][0]} in the table")
        if master not in sizes:
            fail(f"no LEF size for {master}")

    kinds = {name: kind_of(name, master) for name, master in masters.items()}
    for kind in set(kinds.values()) - set(GROUP_OF) - {"SRAM"}:
        fail(f"the kind {kind} belongs to no group")
    units = {name: named_unit(name) for name in masters}
    traced = units_by_fanout(units, feeders_of(args.def_file, masters, pins_of, outputs))

    by_kind = OrderedDict()
    by_group = OrderedDict()
    by_unit = OrderedDict()
    macros = OrderedDict()
    for name, master in masters.items():
        _, internal, switching, leakage = power[name]
        kind = kinds[name]
        if kind == "SRAM":
            add(macros, "SRAM macros", sizes[master], internal, switching, leakage)
            continue
        add(by_kind, kind, sizes[master], internal, switching, leakage)
        add(by_group, GROUP_OF[kind], sizes[master], internal, switching, leakage)
        if kind in ("fill", "tap"):
            unit = "fill and tap"
        elif units[name]:
            unit = units[name]
        elif kind == OTHER:
            unit = traced.get(name) or UNREACHED
        else:
            unit = ADDED
        add(by_unit, unit, sizes[master], internal, switching, leakage)

    by_kind = OrderedDict((kind, by_kind[kind]) for kind, _, _ in KINDS + [(OTHER, None, None)] if kind in by_kind)
    by_group = OrderedDict((group, by_group[group]) for group in GROUPS if group in by_group)
    order = [unit for unit, _ in UNITS] + [UNREACHED, ADDED, "fill and tap"]
    by_unit = OrderedDict((unit, by_unit[unit]) for unit in order if unit in by_unit)
    total = sum(sum(row[2:]) for row in by_group.values())
    if total <= 0:
        fail("the standard cells draw no power")

    print(f"power of {args.instances}: internal, switching and leakage in mW")
    print_table("standard cells by kind", "kind", by_kind, total)
    print_table("standard cells by group", "group", by_group, total)
    print_table("standard cells by unit", "unit", by_unit, total)
    standard = [sum(row[index] for row in by_group.values()) for index in range(5)]
    whole = total + sum(sum(row[2:]) for row in macros.values())
    print_table("totals, SRAMs by their Liberty power alone", "part",
                OrderedDict([("standard cells", standard), *macros.items()]), whole)
    cell_area = sum(row[1] for kind, row in by_kind.items() if kind not in ("fill", "tap"))
    print(f"\nstandard-cell area without fill and tap: {cell_area:.1f} um2")
    return 0


if __name__ == "__main__":
    sys.exit(main())
