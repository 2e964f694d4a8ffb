#!/usr/bin/env python3
# ============================================================================
# handoff_manifest.py : manifest of one level's hand-off views
# ============================================================================
"""Usage: handoff_manifest.py --level LEVEL --folder HANDOFF [--build DIR]
                           [--source FILE ...]

Writes HANDOFF/LEVEL/MANIFEST.csv with one row a view: its kind, corner,
mode, the stage and build file it came from, its size and its sha256, and
the commit of the tree that made it. Each --source names the build file of
the view of the same name, in place of the final stage's, and the stage is
the folder of the layout's source. A missing or empty view fails, and the
file is rewritten only when its content changes.
"""

import argparse
import csv
import hashlib
import io
import os
import subprocess
import sys

LEVELS = ("tpe_slice", "tpe_top")
CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")
# Suffix of each speed grade's constraints, 800 MHz first
GRADES = ("", "_1ghz")
READBACK_MODES = tuple(f"{mode}{grade}" for grade in GRADES for mode in MODES)
MANIFEST = "MANIFEST.csv"
COLUMNS = ("file", "kind", "corner", "mode", "stage", "source", "bytes", "sha256", "commit")


class ManifestError(Exception):
    pass


# ----------------------------------------------------------------------------
# Views of a level
# ----------------------------------------------------------------------------
# Every view comes from the routed stage, the final one unless the sources
# name another. The layout, SPEF and the slice's netlist are its own files.
# The abstract, Liberty, the top's netlist without fill and the mode SDCs are
# written from its database, at SS where a corner applies. The kit has one RC
# set, so the SPEF holds no corner.
def expected_views(level):
    """(file, kind, corner, mode, source) of each view, source under build/"""
    netlist_folder = "final" if level == "tpe_slice" else "views"
    views = [
        (f"{level}.gds", "layout", "-", "-", f"{level}/final/{level}.gds"),
        (f"{level}.lef", "abstract", "-", "-", f"{level}/views/{level}.lef"),
    ]
    for corner in CORNERS:
        views.append((f"{level}_{corner}.lib", "timing", corner, "-", f"{level}/views/{level}_{corner}.lib"))
    views.append((f"{level}.v", "netlist", "-", "-", f"{level}/{netlist_folder}/{level}.v"))
    views.append((f"{level}.spef", "parasitics", "-", "-", f"{level}/final/{level}.spef"))
    for grade in GRADES:
        for mode in MODES:
            name = f"{level}{grade}.{mode}.sdc"
            views.append((name, "constraints", "SS", f"{mode}{grade}", f"{level}/views/{name}"))
    return views


def sha256_of(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# A tree with any change, untracked files included, is marked dirty
def commit_of(root):
    def git(*words):
        result = subprocess.run(["git", "-C", root, *words], capture_output=True, text=True)
        if result.returncode != 0:
            raise ManifestError(f"git {' '.join(words)} failed: {result.stderr.strip()}")
        return result.stdout.strip()

    head = git("rev-parse", "HEAD")
    return f"{head}-dirty" if git("status", "--porcelain") else head


def read_manifest(path):
    """Rows of a written manifest, keyed by file name"""
    if not os.path.isfile(path):
        raise ManifestError(f"no manifest {path}")
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle))
    if not rows or tuple(rows[0].keys()) != COLUMNS:
        raise ManifestError(f"{path} does not have the columns {','.join(COLUMNS)}")
    return {row["file"]: row for row in rows}


def given_sources(level, build, paths):
    """Sources under build/ by view name, from the build files given"""
    names = [view[0] for view in expected_views(level)]
    sources = {}
    for path in paths:
        name = os.path.basename(path)
        if name not in names:
            raise ManifestError(f"{path} is no view of {level}")
        relative = os.path.relpath(path, build)
        if relative.startswith(".."):
            raise ManifestError(f"{path} is not in the build folder {build}")
        sources[name] = relative
    return sources


def manifest_text(level, folder, commit, sources=None):
    views = expected_views(level)
    layout = (sources or {}).get(views[0][0], views[0][4])
    stage = os.path.basename(os.path.dirname(layout))
    buffer = io.StringIO()
    writer = csv.writer(buffer, lineterminator="\n")
    writer.writerow(COLUMNS)
    for name, kind, corner, mode, source in views:
        path = os.path.join(folder, level, name)
        if not os.path.isfile(path):
            raise ManifestError(f"no view {path}")
        size = os.path.getsize(path)
        if size == 0:
            raise ManifestError(f"empty view {path}")
        source = (sources or {}).get(name, source)
        writer.writerow((name, kind, corner, mode, stage, source, size, sha256_of(path), commit))
    return buffer.getvalue()


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--level", required=True, choices=LEVELS)
    parser.add_argument("--folder", required=True, help="hand-off folder that holds one folder a level")
    parser.add_argument("--build", default="build", help="build folder that the sources are named in")
    parser.add_argument("--source", action="append", default=[], help="build file of a view (repeatable)")
    args = parser.parse_args()

    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    try:
        sources = given_sources(args.level, args.build, args.source)
        text = manifest_text(args.level, args.folder, commit_of(root), sources)
    except (ManifestError, OSError) as error:
        print(f"handoff_manifest: {error}", file=sys.stderr)
        return 1

    path = os.path.join(args.folder, args.level, MANIFEST)
    old = open(path).read() if os.path.isfile(path) else None
    if text != old:
        with open(path + ".new", "w") as handle:
            handle.write(text)
        os.replace(path + ".new", path)
    print(text, end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
