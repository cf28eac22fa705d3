#!/usr/bin/env python3
"""Writes a corner's copy of a SPEF file with every capacitance scaled.

The extraction rules of the kit are nominal only. The slow and fast corners take the nominal wires with their
capacitance, ground and coupling alike, times 1.12 and 0.88; resistance stays nominal.
"""
import argparse
import sys

FACTORS = {"slow": 1.12, "typ": 1.0, "fast": 0.88}


def scale(source, target, factor):
    section = None
    nets = 0
    for line in source:
        words = line.split()
        if words and words[0].startswith("*"):
            keyword = words[0]
            if keyword == "*D_NET":
                if len(words) != 3:
                    raise ValueError(f"unexpected *D_NET line: {line.rstrip()}")
                line = f"*D_NET {words[1]} {float(words[2]) * factor:.6g}\n"
                nets += 1
            if keyword in ("*CAP", "*RES", "*CONN", "*END", "*D_NET"):
                section = keyword
        elif section == "*CAP" and words:
            if len(words) not in (3, 4):
                raise ValueError(f"unexpected capacitance line: {line.rstrip()}")
            words[-1] = f"{float(words[-1]) * factor:.6g}"
            line = " ".join(words) + "\n"
        target.write(line)
    if not nets:
        raise ValueError("no *D_NET in the input")
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("input")
    parser.add_argument("output")
    parser.add_argument("--corner", choices=sorted(FACTORS), required=True)
    args = parser.parse_args()
    factor = FACTORS[args.corner]
    try:
        with open(args.input) as source, open(args.output, "w") as target:
            nets = scale(source, target, factor)
    except (OSError, ValueError) as error:
        sys.exit(f"scale_spef: {error}")
    print(f"scale_spef: {nets} nets, capacitance times {factor} into {args.output}")


if __name__ == "__main__":
    main()
