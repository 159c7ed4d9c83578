#!/usr/bin/env python3
# ============================================================================
# route_check.py : router violations and slack against the open items
# ============================================================================
"""Fails on a router violation, an unrouted net or a negative slack of the
routed layout, unless signoff/pending lists it (routing:rules/*, slack:*)."""
import argparse
import fnmatch
import re
import sys


def pending_keys(path):
    keys = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line and not line.startswith("#"):
                keys.append(line.split()[0])
    return keys


def listed(keys, item):
    return any(fnmatch.fnmatchcase(item, key) or fnmatch.fnmatchcase(item, key.split(":", 1)[-1])
               for key in keys)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--drc", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--pending", default="signoff/pending")
    arguments = parser.parse_args()

    try:
        keys = pending_keys(arguments.pending)
    except FileNotFoundError:
        keys = []

    try:
        drc = open(arguments.drc).read()
        report = open(arguments.report).read()
    except OSError as error:
        print(f"ROUTE CHECK ERROR: {error}")
        return 2

    failures = []
    violations = drc.count("violation type:")
    if violations and not listed(keys, "csu:routing:rules/*"):
        failures.append(f"{violations} router violations")

    figures = {}
    for line in report.splitlines():
        match = re.fullmatch(r"(\w+)\s+(-?[\d.]+)", line.strip())
        if not match:
            print(f"ROUTE CHECK ERROR: unparsed line '{line}'")
            return 2
        figures[match.group(1)] = float(match.group(2))
    expected = ["setup_wns_ps_slow", "hold_wns_ps_slow", "setup_wns_ps_fast", "hold_wns_ps_fast", "unrouted_nets"]
    for name in expected:
        if name not in figures:
            print(f"ROUTE CHECK ERROR: {name} missing from the report")
            return 2

    if figures["unrouted_nets"] > 0:
        failures.append(f"{int(figures['unrouted_nets'])} unrouted nets")
    for corner, role in (("slow", "SS"), ("fast", "FF")):
        for kind, item in (("setup", "setup"), ("hold", "hold")):
            slack = figures[f"{kind}_wns_ps_{corner}"]
            if slack < 0 and not listed(keys, f"csu:slack:{item}/func/{role}"):
                failures.append(f"{kind} slack {slack} ps at the {corner} corner")

    for name in expected:
        print(f"{name:24s} {figures[name]:10.1f}")
    print(f"router_violations        {violations:10d}")
    if failures:
        print("ROUTE CHECK FAIL: " + "; ".join(failures))
        return 1
    print("ROUTE CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
