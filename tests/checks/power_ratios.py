#!/usr/bin/env python3
# ============================================================================
# power_ratios.py : idle and partial-load power against full load
# ============================================================================
import argparse
import json
import math
import re
import sys

RUNS    = ("full", "partial", "idle")
FIGURES = ("power_mw", "macro_power_mw", "pad_power_mw", "workload_ns")


class ReportError(Exception):
    pass


def read_power(run, path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except OSError as error:
        raise ReportError(f"{run} report {path} can't be read ({error.strerror})")
    except ValueError as error:
        raise ReportError(f"{run} report {path} is not JSON ({error})")

    check = (report.get("checks") or {}).get("power")
    if not isinstance(check, dict):
        raise ReportError(f"{run} report {path} has no power check")
    if check.get("status") != "pass":
        raise ReportError(f"{run} report {path}: the power check is '{check.get('status')}', not pass")

    figures = {}
    for name in FIGURES:
        value = ((check.get("figures") or {}).get(name) or {}).get("value")
        if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
            raise ReportError(f"{run} report {path} has no figure {name}")
        figures[name] = float(value)

    # the sign-off run names its workload in the total's text
    total = next((item for item in check.get("items") or [] if item.get("name") == "total"), {})
    match = re.search(r"on the run (\S+?),", total.get("text") or "")
    figures["workload"] = match.group(1) if match else "?"
    figures["cells_mw"] = figures["power_mw"] - figures["macro_power_mw"] - figures["pad_power_mw"]

    inputs = report.get("inputs")
    if not isinstance(inputs, dict) or not inputs:
        raise ReportError(f"{run} report {path} names no inputs")
    figures["inputs"] = inputs
    return figures


def differing_input(runs):
    first = runs[RUNS[0]]["inputs"]
    for run in RUNS[1:]:
        other = runs[run]["inputs"]
        for name in sorted(set(first) | set(other)):
            if first.get(name) != other.get(name):
                return run, name
    return None


def main():
    parser = argparse.ArgumentParser(description="Hold idle and partial-load standard-cell power to shares of full load.")
    parser.add_argument("full", help="report.json of the full-load power run")
    parser.add_argument("partial", help="report.json of the partial-load power run")
    parser.add_argument("idle", help="report.json of the idle power run")
    parser.add_argument("--partial-limit", type=float, default=45.0, help="percent of full-load standard-cell power")
    parser.add_argument("--idle-limit", type=float, default=15.0, help="percent of full-load standard-cell power")
    parser.add_argument("--full-limit-mw", type=float, help="ceiling of full-load standard-cell power, in mW")
    arguments = parser.parse_args()

    paths  = dict(zip(RUNS, (arguments.full, arguments.partial, arguments.idle)))
    limits = {"full": None, "partial": arguments.partial_limit, "idle": arguments.idle_limit}

    # reports
    runs = {}
    errors = []
    for run in RUNS:
        try:
            runs[run] = read_power(run, paths[run])
        except ReportError as error:
            errors.append(str(error))
    # the three runs must judge one layout and one bench
    mismatch = None if errors else differing_input(runs)
    if mismatch:
        errors.append(f"the {mismatch[0]} and {RUNS[0]} reports were made from different versions of {mismatch[1]}")
    if not errors and runs["full"]["cells_mw"] <= 0.0:
        errors.append(f"full-load standard-cell power is {runs['full']['cells_mw']:.3f} mW, nothing to divide by")
    if errors:
        for error in errors:
            print(f"POWER RATIOS FAIL: {error}")
        return 1

    # table
    full = runs["full"]["cells_mw"]
    print(f"{'run':<9}{'workload':<15}{'window ns':>11}{'total mW':>11}{'macro mW':>11}"
          f"{'cells mW':>11}{'of full':>9}{'limit':>8}  verdict")
    over = []
    for run in RUNS:
        figures = runs[run]
        ratio = 100.0 * figures["cells_mw"] / full
        limit = limits[run]
        if limit is None:
            limit_text, verdict = "-", "-"
        else:
            limit_text = f"{limit:.1f}%"
            verdict = "PASS" if ratio <= limit else "FAIL"
            if verdict == "FAIL":
                over.append(f"{run} standard-cell power is {ratio:.1f}% of full load, over {limit:.1f}%")
        print(f"{run:<9}{figures['workload']:<15}{figures['workload_ns']:>11.1f}{figures['power_mw']:>11.3f}"
              f"{figures['macro_power_mw']:>11.3f}{figures['cells_mw']:>11.3f}{ratio:>8.1f}%{limit_text:>8}  {verdict}")
    print("cells = total - macro - pad; each run's window is its own workload_ns")

    # verdict
    if arguments.full_limit_mw is not None and full > arguments.full_limit_mw:
        over.append(f"full-load standard-cell power is {full:.1f} mW, over {arguments.full_limit_mw:.1f} mW")
    if over:
        for text in over:
            print(f"POWER RATIOS FAIL: {text}")
        return 1
    print(f"POWER RATIOS PASS: partial {100.0 * runs['partial']['cells_mw'] / full:.1f}% "
          f"(limit {arguments.partial_limit:.1f}%), idle {100.0 * runs['idle']['cells_mw'] / full:.1f}% "
          f"(limit {arguments.idle_limit:.1f}%) of full-load standard-cell power")
    if arguments.full_limit_mw is not None:
        print(f"POWER RATIOS PASS: full-load standard-cell power {full:.1f} mW (limit {arguments.full_limit_mw:.1f} mW)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
