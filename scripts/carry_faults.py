#!/usr/bin/env python3
"""Carries the lost-block faults of release 1.1 onto the sources of release 1.3, for release 2.0's faults check.

Each fault of tests/faults/lost_*.patch changes a few lines of 1.1's patched sources in one hunk. The hunk's
lines are found in 1.3's patched source (the file that make erased-source writes), with their context or, where
1.3 changed the context, as the changed lines alone, or, for a one-line change whose line 1.3 itself changed, as
the changed part of that line, the same change is made there, and the result is written as
a patch of its own, with the fault's description, into tests/faults/release-2.0/. Lines that are not found
exactly once fail the run.

    carry_faults.py --source build/release-1.3/markhor_idm/src --out tests/faults/release-2.0 [--check]
"""
import argparse
import difflib
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FAULTS = ["lost_w1c_wins", "lost_block_check", "lost_run_endless", "lost_irq_sync", "lost_irq_mask"]
OLD = "build/release-1.1/markhor_idm/src/"
NEW = "build/release-1.3/markhor_idm/src/"


def carry(name, source):
    text = (ROOT / "tests" / "faults" / (name + ".patch")).read_text()
    head, _, body = text.partition("--- a/")
    path = re.match(re.escape(OLD) + r"(\S+)", body).group(1)
    hunk = body.split("\n@@")[1].split("\n", 1)[1].splitlines()
    if "\n@@" in body.split("\n@@", 2)[-1] and body.count("\n@@") > 1:
        sys.exit("faults: %s has more than one hunk" % name)
    old = [line[1:] for line in hunk if line[:1] in " -"]
    new = [line[1:] for line in hunk if line[:1] in " +"]
    marks = [i for i, line in enumerate(hunk) if line[:1] in "-+"]
    core = hunk[marks[0]:marks[-1] + 1]
    old_core = [line[1:] for line in core if line[:1] in " -"]
    new_core = [line[1:] for line in core if line[:1] in " +"]
    original = (source / path).read_text().splitlines(keepends=True)
    lines = [line.rstrip("\n") for line in original]
    changed = None
    for before, after in ((old, new), (old_core, new_core)):
        found = [i for i in range(len(lines) - len(before) + 1) if lines[i:i + len(before)] == before]
        if len(found) == 1:
            i = found[0]
            changed = original[:i] + [line + "\n" for line in after] + original[i + len(before):]
            break
    removed = [line[1:] for line in core if line[:1] == "-"]
    added = [line[1:] for line in core if line[:1] == "+"]
    if changed is None and len(removed) == 1 and len(added) == 1:
        a, b = removed[0], added[0]
        start = 0
        while start < min(len(a), len(b)) and a[start] == b[start]:
            start += 1
        end = 0
        while end < min(len(a), len(b)) - start and a[len(a) - 1 - end] == b[len(b) - 1 - end]:
            end += 1
        part, replacement = a[start:len(a) - end], b[start:len(b) - end]
        found = [i for i, line in enumerate(lines) if line.count(part) == 1]
        if part and len(found) == 1:
            changed = list(original)
            changed[found[0]] = original[found[0]].replace(part, replacement)
    if changed is None:
        sys.exit("faults: %s: the changed lines are not found once in %s" % (name, path))
    diff = difflib.unified_diff(original, changed, "a/" + NEW + path, "b/" + NEW + path, n=3)
    header = head.rstrip("\n") + "\nCarried onto release 1.3's sources by scripts/carry_faults.py from tests/faults/%s.patch.\n" % name
    return header + "".join(diff)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--source", required=True, type=Path)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--check", action="store_true")
    args = parser.parse_args()
    status = 0
    for name in FAULTS:
        text = carry(name, args.source)
        target = args.out / (name + ".patch")
        if args.check:
            if not target.exists() or target.read_text() != text:
                print("faults: %s differs from the carried fault" % target)
                status = 1
            else:
                print("faults: %s equals the carried fault" % target)
        else:
            args.out.mkdir(parents=True, exist_ok=True)
            target.write_text(text)
            print("faults: %s written" % target)
    return status


if __name__ == "__main__":
    sys.exit(main())
