#!/usr/bin/env python3
# ============================================================================
# route_log.py : figures of a laypnr global route log
# ============================================================================
"""Usage: route_log.py LOG

Prints the figures of the log's first global_route call, one a line. Exits 1
when the log lacks one of them.
"""
import re
import sys

# Messages of the first global_route call, ahead of any incremental one
PATTERNS = {
    "wire": r"GRT-0018\] Total wirelength: (\d+) um",
    "tightest": r"GRT-9011\] Tightest area \(([-0-9.]+), ([-0-9.]+)\) \(([-0-9.]+), ([-0-9.]+)\) um: "
                r"(\d+)% of what detailed routing can fill; ([0-9.]+)% of the die is above 100%",
    "total": r"^Total\s+(\d+)\s+(\d+)\s+([0-9.]+)%\s+(\d+) /\s*(\d+) /\s*(\d+)",
    "first": r"GRT-9038\] Overflow of the first routes: (\d+) tracks",
}


def read_figures(path):
    with open(path) as handle:
        text = handle.read()
    found = {}
    for name, pattern in PATTERNS.items():
        match = re.search(pattern, text, re.M)
        if not match:
            raise ValueError(f"{path} has no {name} figure of the global route")
        found[name] = match
    tightest = found["tightest"]
    return {
        "wire_um": int(found["wire"].group(1)),
        "tightest_pct": int(tightest.group(5)),
        "tightest_at": "({}, {}) ({}, {})".format(*tightest.groups()[:4]),
        "die_over_100_pct": float(tightest.group(6)),
        "usage_pct": float(found["total"].group(3)),
        "overflow_tracks": int(found["total"].group(6)),
        "first_overflow_tracks": int(found["first"].group(1)),
    }


def main():
    if len(sys.argv) != 2:
        print(__doc__.strip())
        return 2
    try:
        figures = read_figures(sys.argv[1])
    except (OSError, ValueError) as error:
        print(f"FAIL  {error}")
        return 1
    for name, value in figures.items():
        print(f"{name} {value}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
