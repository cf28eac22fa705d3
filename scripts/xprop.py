#!/usr/bin/env python3
"""Control outputs after reset from an unknown start, on a level's RTL and netlist."""
import argparse
import re
import sys
from pathlib import Path

import gate_sim

RESULT = re.compile(r"xprop: (\w+) (known in all \d+ samples, high in \d+"
                    r"|unknown in \d+ of \d+ samples, first \S+ at [\d.]+ ns)$")
SUMMARY = re.compile(r"xprop: (\d+) passed, (\d+) failed$")


def judge(code, lines):
    problems = []
    outputs = {}
    summary = None
    for line in lines:
        if "error" in line.lower() and not SUMMARY.search(line):
            problems.append(f"simulator: {line.strip()}")
        if "xprop:" not in line:
            continue
        text = line[line.index("xprop:"):].strip()
        result = RESULT.match(text)
        totals = SUMMARY.match(text)
        if result:
            outputs[result.group(1)] = result.group(2)
        elif totals:
            summary = (int(totals.group(1)), int(totals.group(2)))
        else:
            problems.append(f"unparsed line: {line.strip()}")
    if code is None:
        problems.append("the simulation timed out")
    elif code != 0:
        problems.append(f"the simulator exited with {code}")
    unknown = sorted(name for name, text in outputs.items() if not text.startswith("known"))
    if not outputs:
        problems.append("no output was judged")
    if summary != (len(outputs) - len(unknown), len(unknown)):
        problems.append(f"the bench counted {summary} passed and failed, against {len(outputs)} outputs listed")
    return outputs, unknown, problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--partition-netlist")
    parser.add_argument("--replace", nargs="*", default=[],
                        help="RTL files that stand in for the design's own of the same name")
    parser.add_argument("--design", help="design file whose RTL files are the level's, in place of its own")
    parser.add_argument("--run", required=True, type=Path)
    parser.add_argument("--simulate", required=True, help="command of one run, with {top} and {files}")
    parser.add_argument("--timeout", type=float, default=600)
    args = parser.parse_args()

    report = []
    failed = 0
    for view in ("rtl", "netlist"):
        try:
            if view == "rtl":
                replacements = {Path(name).name: gate_sim.need(name) for name in args.replace}
                design = gate_sim.rtl_files(args.level, args.design)
                unused = set(replacements) - {path.name for path in design}
                if unused:
                    raise gate_sim.CannotRun(f"no RTL file of {args.level} is named {', '.join(sorted(unused))}")
                design = [replacements.get(path.name, path) for path in design]
                source = "RTL" + (f" of {args.design}" if args.design else "") + "".join(
                    f", {name} from {path}" for name, path in replacements.items())
            else:
                design = gate_sim.netlist_files(args.level, args.netlist, args.partition_netlist)
                source = args.netlist
            files = (gate_sim.model_files(args.level) + design
                     + [gate_sim.harness(args.level), gate_sim.need(gate_sim.BENCH / "xprop_tb.sv")])
            code, lines, seconds = gate_sim.simulate(args.simulate, "xprop_tb", files, args.run, f"xprop_{view}",
                                                     args.timeout)
        except gate_sim.CannotRun as reason:
            report += [f"xprop {view}: FAIL, cannot run: {reason}", ""]
            failed += 1
            continue

        outputs, unknown, problems = judge(code, lines)
        verdict = "PASS" if not unknown and not problems else "FAIL"
        failed += verdict == "FAIL"
        report.append(f"xprop {view} of {source} ({args.level}), {seconds:.1f} s")
        report += [f"  {name:<16} {outputs[name]}" for name in outputs]
        report += [f"  {problem}" for problem in problems]
        report += [f"xprop {view}: {verdict}, {len(outputs) - len(unknown)} outputs known, {len(unknown)} unknown, "
                   f"log in {args.run / f'xprop_{view}.log'}", ""]

    report.append(f"xprop: {2 - failed} passed, {failed} failed")
    args.run.mkdir(parents=True, exist_ok=True)
    (args.run / "report.txt").write_text("\n".join(report) + "\n")
    print("\n".join(report))
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
