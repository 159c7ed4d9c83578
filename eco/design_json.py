#!/usr/bin/env python3
# ============================================================================
# design_json.py : design description of the patched source copy
# ============================================================================
"""Prints design.json with its RTL and testbench files taken from a copy."""

import json
import sys


def main():
    source, copy = sys.argv[1], sys.argv[2].rstrip("/")
    design = json.load(open(source))
    design["files"] = [f"{copy}/{name}" for name in design["files"]]
    design["bench"]["files"] = [f"{copy}/{name}" for name in design["bench"]["files"]]
    json.dump(design, sys.stdout, indent=2)
    print()


if __name__ == "__main__":
    main()
