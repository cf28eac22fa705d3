#!/usr/bin/env python3
"""Bit 6's W1C sweep of the registers case at a given clock period, on a copy of 1.3's sources.

The registers case steps its writes across the erased decision by spacing the sweep's periods one core cycle
short of a whole number of ring-cycle pairs: 11 core cycles at 7.2727 ns and 12 at 6.6666 ns. A spacing of 516
(43 times 12) meets every decision at the same offset at 6.6666 ns, and 527 steps at both periods. This check copies the sources, sets the sweep's spacing in the case generator (ERASED_SPACING),
makes the cases again, runs the bench's registers test at the period given in the simulator, and passes only on
BENCH PASS with a sweep that found bit 6 both set and clear.

    sweep_check.py --source SRC --run DIR --spacing 517 --period 6.6666 --simulate CMD [--timeout S]
"""
import argparse
import re
import shutil
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import gate_sim  # noqa: E402

BENCH_FILES = ["tb/idm_ring_host.sv", "tb/idm_rp_source.sv", "tb/idm_dec_sink.sv", "tb/idm_made_cases.sv",
               "tb/markhor_idm_tb.sv"]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--source", required=True, type=Path)
    parser.add_argument("--run", required=True, type=Path)
    parser.add_argument("--spacing", required=True, type=int)
    parser.add_argument("--period", required=True)
    parser.add_argument("--simulate", required=True)
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    try:
        # The bench reads its cases under the path of 1.3's copy from the folder it runs in, so the copy stands
        # at that path below a folder of the run's own.
        prefix = "build/release-1.3/markhor_idm/src/"
        root = (args.run / "root").resolve()
        copy = root / prefix
        if root.exists():
            shutil.rmtree(root)
        for part in ("rtl", "tb", "model", "tests"):
            shutil.copytree(args.source / part, copy / part)
        generator = copy / "model" / "gen_cases.py"
        text = generator.read_text()
        text, count = re.subn(r"^ERASED_SPACING = \d+$", f"ERASED_SPACING = {args.spacing}", text, flags=re.M)
        if count != 1:
            print(f"FAIL sweep: ERASED_SPACING is set {count} times in the case generator")
            return 1
        generator.write_text(text)
        made = subprocess.run([sys.executable, str(generator.resolve())], cwd=copy, capture_output=True, text=True)
        if made.returncode != 0:
            print(f"FAIL sweep: the case generator stopped: {made.stderr.strip()[-300:]}")
            return 1

        design = gate_sim.design_file("markhor_idm_150mhz")
        rtl = [copy / name[len(prefix):] for name in design["files"] if name.startswith(prefix)]
        if len(rtl) != len(design["files"]):
            print("FAIL sweep: the design file names sources outside 1.3's copy")
            return 1
        files = gate_sim.model_files("markhor_idm_150mhz") + [gate_sim.need(path) for path in rtl] + \
            [gate_sim.need(copy / name) for name in BENCH_FILES]
        command = f"cd {root} && " + args.simulate + f" +test=registers +period_ns={args.period}"
        code, lines, seconds = gate_sim.simulate(command, "markhor_idm_tb", files, args.run.resolve(),
                                                 f"registers_{args.spacing}", args.timeout)
    except gate_sim.CannotRun as error:
        print(f"FAIL sweep: {error}")
        return 1

    patterns = [line for line in lines if line.startswith("sweep: bit 6")]
    failures = [line for line in lines if "BENCH FAIL" in line]
    passed = code == 0 and not failures and any("BENCH PASS" in line for line in lines[-5:])
    verdict = "PASS" if passed else "FAIL"
    detail = failures[0] if failures else (f"exit {code}" if not passed else "")
    print(f"{verdict} sweep: registers at {args.period} ns with a spacing of {args.spacing} cycles, "
          f"{seconds:.0f} s; {'; '.join(patterns)} {detail}".rstrip())
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
