#!/usr/bin/env python3
"""Carries the planted faults of earlier releases onto the sources of a later one, for its faults check.

Each fault of tests/faults/lost_*.patch (on 1.1's patched sources) and erased_*.patch (on 1.3's) changes a few
lines in one or more hunks. Each hunk's lines are found in the later release's patched source, with their context or,
where that release changed the context, as the changed lines alone, or, for a one-line change whose line it
changed itself, as the changed part of that line, the same change is made there, and the result is written as
a patch of its own, with the fault's description, into the folder given. Lines that are not found exactly once
fail the run. Release 2.0 (on 1.3's sources) carries the lost-block faults; releases 2.1 to 2.3 carry all ten.

    carry_faults.py --release 1.3 --source build/release-1.3/markhor_idm/src --out tests/faults/release-2.0 [--check]
    carry_faults.py --release 2.1 --source build/release-2.1/src --out tests/faults/release-2.1 [--check]
    carry_faults.py --release 2.2 --source build/release-2.2/src --out tests/faults/release-2.2 [--check]
    carry_faults.py --release 2.3 --source build/release-2.3/src --out tests/faults/release-2.3 [--check]
"""
import argparse
import difflib
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LOST = ["lost_w1c_wins", "lost_block_check", "lost_run_endless", "lost_irq_sync", "lost_irq_mask"]
ERASED = ["erased_w1c_wins", "erased_irq_mask", "erased_status_bit", "erased_sticky", "erased_ring_reset"]
ORIGIN = {"lost": "build/release-1.1/markhor_idm/src/", "erased": "build/release-1.3/markhor_idm/src/"}
RELEASES = {"1.3": ("build/release-1.3/markhor_idm/src/", LOST), "2.1": ("build/release-2.1/src/", LOST + ERASED),
            "2.2": ("build/release-2.2/src/", LOST + ERASED), "2.3": ("build/release-2.3/src/", LOST + ERASED)}


def apply_hunk(name, path, original, hunk):
    """The file's lines with one hunk's change made where its lines are found once."""
    old = [line[1:] for line in hunk if line[:1] in " -"]
    new = [line[1:] for line in hunk if line[:1] in " +"]
    marks = [i for i, line in enumerate(hunk) if line[:1] in "-+"]
    core = hunk[marks[0]:marks[-1] + 1]
    old_core = [line[1:] for line in core if line[:1] in " -"]
    new_core = [line[1:] for line in core if line[:1] in " +"]
    lines = [line.rstrip("\n") for line in original]
    for before, after in ((old, new), (old_core, new_core)):
        found = [i for i in range(len(lines) - len(before) + 1) if lines[i:i + len(before)] == before]
        if len(found) == 1:
            i = found[0]
            return original[:i] + [line + "\n" for line in after] + original[i + len(before):]
    removed = [line[1:] for line in core if line[:1] == "-"]
    added = [line[1:] for line in core if line[:1] == "+"]
    if len(removed) == 1 and len(added) == 1:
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
            return changed
    sys.exit("faults: %s: the changed lines are not found once in %s" % (name, path))


def carry(name, source, release):
    new_root = RELEASES[release][0]
    old_root = ORIGIN[name.split("_")[0]]
    text = (ROOT / "tests" / "faults" / (name + ".patch")).read_text()
    head, _, body = text.partition("--- a/")
    diff = []
    for part in ("--- a/" + body).split("\n--- a/")[0:]:
        part = part if part.startswith("--- a/") else "--- a/" + part
        path = re.match(r"--- a/" + re.escape(old_root) + r"(\S+)", part).group(1)
        hunks = [chunk.split("\n", 1)[1].splitlines() for chunk in part.split("\n@@")[1:]]
        original = (source / path).read_text().splitlines(keepends=True)
        changed = original
        for hunk in hunks:
            changed = apply_hunk(name, path, changed, hunk)
        diff += difflib.unified_diff(original, changed, "a/" + new_root + path, "b/" + new_root + path, n=3)
    header = head.rstrip("\n") + "\nCarried onto release %s's sources by scripts/carry_faults.py from tests/faults/%s.patch.\n" % (
        release, name)
    return header + "".join(diff)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--release", required=True, choices=sorted(RELEASES))
    parser.add_argument("--source", required=True, type=Path)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--check", action="store_true")
    args = parser.parse_args()
    status = 0
    for name in RELEASES[args.release][1]:
        text = carry(name, args.source, args.release)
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
