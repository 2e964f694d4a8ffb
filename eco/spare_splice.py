#!/usr/bin/env python3
# ============================================================================
# spare_splice.py : routes of the changed nets into the patched DEF
# ============================================================================
"""Usage: spare_splice.py --patched DEF --routed DEF --nets FILE --out DEF

Replaces the NETS entry of each changed net of the patched DEF with the one
of the routing session's DEF, and keeps every other line. Exits 1 on a
changed net missing from either DEF, or one that the session left without
a route although it joins two pins or more."""

import argparse
import re
import sys


def entries(text, path):
    section = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS\n", text, re.S | re.M)
    if not section:
        raise SystemExit(f"{path} has no NETS section")
    found = {}
    for entry in re.finditer(r"^ *- (\S+) .*?;\n", section.group(2), re.S | re.M):
        found[entry.group(1).replace("\\", "")] = entry.group(0)
    if len(found) != int(section.group(1)):
        raise SystemExit(f"{path}: {len(found)} net entries read against {section.group(1)} declared")
    return section, found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--patched", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    patched = open(args.patched).read()
    routed = open(args.routed).read()
    names = [line.strip() for line in open(args.nets) if line.strip()]
    section, patched_nets = entries(patched, args.patched)
    _, routed_nets = entries(routed, args.routed)

    replaced = 0
    body = section.group(2)
    for name in names:
        if name not in patched_nets or name not in routed_nets:
            raise SystemExit(f"changed net {name} is missing from the patched or the routed DEF")
        new = routed_nets[name]
        pins = len(re.findall(r"\( \S+ \S+ \)", new.split("+")[0]))
        if pins > 1 and "ROUTED" not in new:
            raise SystemExit(f"changed net {name} has {pins} pins and no route")
        body = body.replace(patched_nets[name], new, 1)
        replaced += 1
    text = patched[:section.start(2)] + body + patched[section.end(2):]
    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"spliced {replaced} routed nets into {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
