"""Splice the nets of the scratch route into the edited layout's DEF.

Each touched or released net of the scratch DEF replaces the net of the same name in the edited DEF. The held
nets keep the edited DEF's entries, since the scratch session wrote their wires as special wiring. A net with
regular wiring in the scratch DEF that is neither touched nor released fails the splice.
The result is the layout of release 1.3 before fill.
"""
import argparse
import re
import sys


def net_entries(text, path):
    match = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.S | re.M)
    if not match:
        sys.exit(f"splice: {path} has no NETS section")
    entries = {}
    for entry in re.findall(r"^\s*- .*?;\s*$", match.group(1), re.S | re.M):
        name = entry.split()[1]
        entries[name] = entry
    return match, entries


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--edited", required=True)
    parser.add_argument("--scratch", required=True)
    parser.add_argument("--touched", required=True, help="file with one touched net a line")
    parser.add_argument("--released", nargs="*", default=[], help="nets released and routed again")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    edited = open(args.edited).read()
    scratch = open(args.scratch).read()
    section, edited_nets = net_entries(edited, args.edited)
    _, scratch_nets = net_entries(scratch, args.scratch)
    touched = set(open(args.touched).read().split())

    missing = sorted(touched - set(scratch_nets))
    if missing:
        sys.exit(f"splice: {len(missing)} touched nets are not regular nets of {args.scratch}, first {missing[0]}")
    unrouted = []
    for name in sorted(touched):
        connections = scratch_nets[name].split("+", 1)[0]
        if len(re.findall(r"\(\s*\S+\s+\S+\s*\)", connections)) > 1 and "ROUTED" not in scratch_nets[name]:
            unrouted.append(name)
    released = {re.sub(r"([\[\]])", r"\\\1", name) for name in args.released}
    routed = touched | released
    strays = sorted(name for name, entry in scratch_nets.items() if " ROUTED " in entry and name not in routed)
    if strays:
        sys.exit(f"splice: {len(strays)} nets of {args.scratch} have regular wiring outside the edit, first {strays[0]}")
    replaced = 0
    body = section.group(1)
    for name in sorted(routed):
        if name not in scratch_nets or name not in edited_nets:
            sys.exit(f"splice: {name} is missing from one of the DEFs")
        if scratch_nets[name] != edited_nets[name]:
            body = body.replace(edited_nets[name], scratch_nets[name], 1)
            replaced += 1
    out = edited[:section.start(1)] + body + edited[section.end(1):]
    open(args.out, "w").write(out)
    print(f"splice: {replaced} nets replaced, {len(touched)} touched, {len(unrouted)} touched nets with several pins "
          f"and no wire {unrouted[:5]}")
    if unrouted:
        sys.exit(1)


if __name__ == "__main__":
    main()
