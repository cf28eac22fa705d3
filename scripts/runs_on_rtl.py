#!/usr/bin/env python3
"""Writes a sign-off configuration that runs some of a configuration's bench runs on another release's RTL.

The design file of the configuration is copied with its RTL files taken from another folder (files that the
other release lacks are left out) and its runs cut to those named, and the configuration is copied without its
faults, under a name of its own. With it, `signoff run CONFIG --only bench` shows whether the runs tell the two
RTLs apart: release 2.1's runs of long Doppler holds must fail on 1.3's RTL.

    runs_on_rtl.py --config signoff/idm_channel_stale_profiles.toml --rtl build/release-1.3/markhor_idm/src/rtl \
        --runs long_hold late_edge --name rtl_1.3 --out build/release-2.1/runs_on_1.3
"""
import argparse
import json
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--config", required=True, type=Path)
    parser.add_argument("--rtl", required=True, help="folder of the other release's RTL, from the project's root")
    parser.add_argument("--runs", required=True, nargs="+")
    parser.add_argument("--name", required=True)
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    text = (ROOT / args.config).read_text()
    found = re.search(r'^design = "([^"]+)"$', text, re.M)
    if not found or not re.search(r'^name = "[^"]+"$', text, re.M):
        sys.exit(f"runs on RTL: {args.config} names no design file or no name")
    design = json.loads((ROOT / found.group(1)).read_text())
    rtl = (ROOT / args.rtl)

    def moved(files):
        kept = []
        for name in files:
            if "/rtl/" not in name:
                kept.append(name)
            elif (rtl / Path(name).name).exists():
                kept.append(f"{args.rtl}/{Path(name).name}")
        return kept

    design["files"] = moved(design["files"])
    bench = design["bench"]
    bench["files"] = moved(bench["files"])
    missing = [run for run in args.runs if f"+test={run}" not in bench["plusargs"]]
    if missing:
        sys.exit(f"runs on RTL: {args.config} has no run {', '.join(missing)}")
    bench["plusargs"] = [f"+test={run}" for run in args.runs]

    args.out.mkdir(parents=True, exist_ok=True)
    design_path = args.out / "design.json"
    design_path.write_text(json.dumps(design, indent=2) + "\n")
    text = text.replace(found.group(0), f'design = "{design_path.resolve()}"')
    text = re.sub(r'^name = "[^"]+"$', f'name = "{args.name}"', text, count=1, flags=re.M)
    text = re.split(r"^(?:#[^\n]*\n)*\[\[fault\]\]", text, flags=re.M)[0]
    (args.out / "config.toml").write_text(
        f"# Written by scripts/runs_on_rtl.py from {args.config}: runs {' '.join(args.runs)} on {args.rtl}\n" + text)
    print(f"runs on RTL: {args.out / 'config.toml'} written")
    return 0


if __name__ == "__main__":
    sys.exit(main())
