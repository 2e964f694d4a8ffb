#!/usr/bin/env python3
# ============================================================================
# compare_docs.py : a run's generated documents against the committed copies
# ============================================================================
"""Usage: compare_docs.py --generated DIR --committed DIR --commit SHA
                       [--run NAME ...] DOCUMENT ...

Compares each generated document with its committed copy word by word,
with every commit that either names and every given run name set aside.
The committed copies come from a recorded run, whose checkout held its own
new figures when it wrote them, so a commit there may be marked as having
uncommitted changes, and the mark and the comment markers that its longer
line moved are set aside too. A commit that only the generated copy names
must be the run's, and the generated copy must come from a clean checkout.
Exits 1 on any other difference, or on a missing copy.
"""

import argparse
import difflib
import functools
import os
import re
import subprocess
import sys

HEX = re.compile(r"\b[0-9a-f]{7,40}\b")
COMMIT = "<commit>"
RUN = "<run>"
DIRTY = re.compile(r"<commit> with uncommitted changes")


class CompareError(Exception):
    pass


@functools.lru_cache(maxsize=None)
def is_commit(token):
    result = subprocess.run(["git", "rev-parse", "--verify", "--quiet", f"{token}^{{commit}}"],
                            capture_output=True, text=True)
    return result.returncode == 0


def normalized(text, runs):
    """Words of a document with its commits, their marks of uncommitted
    changes, run names and comment markers set aside, the commits found,
    the lines that named them and whether a mark was found"""
    commits, marked = set(), []
    lines = []
    for number, line in enumerate(text.splitlines(), start=1):
        found = [token for token in HEX.findall(line) if is_commit(token)]
        for token in found:
            line = re.sub(rf"\b{token}\b", COMMIT, line)
        commits.update(found)
        if found:
            marked.append(number)
        lines.append(line)
    joined = " ".join(" ".join(lines).split())
    joined, dirty = DIRTY.subn(COMMIT, joined)
    joined = " ".join(word for word in joined.split() if word != "..")
    for run in runs:
        phrase = " ".join(run.split())
        if phrase and phrase in joined:
            joined = joined.replace(phrase, RUN)
    return joined.split(), lines, commits, marked, dirty > 0


def compare(name, generated_dir, committed_dir, commit, runs, log):
    paths = [os.path.join(generated_dir, name), os.path.join(committed_dir, name)]
    for path in paths:
        if not os.path.isfile(path):
            raise CompareError(f"{name}: no copy {path}")
    texts = [open(path).read() for path in paths]
    (new_words, new_lines, new_commits, new_marked, new_dirty), \
        (old_words, old_lines, old_commits, old_marked, old_dirty) = (normalized(text, runs) for text in texts)

    # A commit that only the generated copy names must be the run's own
    problems = []
    for token in sorted(new_commits - old_commits):
        if not (token.startswith(commit) or commit.startswith(token)):
            problems.append(f"names {token}, not the run's commit {commit}")
    if new_dirty:
        problems.append("was written in a checkout with uncommitted changes")
    if new_words != old_words:
        problems.append("differs beyond its run and commit")

    log.append(f"{name}: {len(new_lines)} lines against {len(old_lines)} committed; "
               f"commits {', '.join(sorted(new_commits)) or 'none'} against "
               f"{', '.join(sorted(old_commits)) or 'none'}, on lines {new_marked or '-'} and {old_marked or '-'}"
               f"{'; the committed copy marks uncommitted changes' if old_dirty else ''}")
    if problems:
        for problem in problems:
            log.append(f"FAIL {name}: {problem}")
        diff = list(difflib.unified_diff(old_lines, new_lines, f"committed/{name}", f"generated/{name}",
                                         n=1, lineterm=""))
        log.extend(diff[:40])
        if len(diff) > 40:
            log.append(f"... {len(diff) - 40} more diff lines")
    else:
        log.append(f"same  {name}")
    return not problems


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--generated", required=True, help="folder of the run's copies")
    parser.add_argument("--committed", required=True, help="folder of the committed copies")
    parser.add_argument("--commit", required=True, help="commit of the run")
    parser.add_argument("--run", action="append", default=[], help="a run name to set aside (repeatable)")
    parser.add_argument("documents", nargs="+")
    args = parser.parse_args()
    runs = list(dict.fromkeys(run for run in args.run if run.strip()))

    log = [f"generated: {args.generated}", f"committed: {args.committed}", f"commit: {args.commit}"]
    log += [f"run name: {run}" for run in runs]
    passed = True
    for name in args.documents:
        try:
            passed = compare(name, args.generated, args.committed, args.commit, runs, log) and passed
        except (CompareError, OSError) as error:
            log.append(f"FAIL {error}")
            passed = False
    log.append(f"documents {'PASS' if passed else 'FAIL'}: {len(args.documents)} compared")
    print("\n".join(log))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
