#!/usr/bin/env python3
"""Writes design.json (markhor_idm), designs/idm_channel.json, release 1.1's designs/markhor_idm_lost_blocks.json,
release 2.0's designs/idm_channel_150mhz.json and designs/markhor_idm_150mhz.json and release 2.1's
designs/idm_channel_stale_profiles.json and designs/markhor_idm_stale_profiles.json, release 2.2's
designs/idm_channel_profile_periods.json and designs/markhor_idm_profile_periods.json and release 2.3's
designs/idm_channel_cut_profiles.json and designs/markhor_idm_cut_profiles.json, and the last two at 137.5 MHz
(designs/idm_channel_cut_profiles_137mhz.json and designs/markhor_idm_cut_profiles_137mhz.json), from the RTL's
module hierarchy."""
import json
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT_MACROS = {"RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist"}
KIT_CELLS = re.compile(r"sg13g2_\w+")

BENCH_FILES = ["tb/idm_ring_host.sv", "tb/idm_rp_source.sv", "tb/idm_dec_sink.sv", "tb/idm_made_cases.sv",
               "tb/markhor_idm_tb.sv"]
BENCH_RUNS = ["+test=workload", "+test=lag_sweep", "+test=core_reset", "+test=ring_reset",
              "+test=resets_together", "+test=noise_step", "+test=scheduler", "+test=stalls",
              "+test=registers", "+test=decoder", "+test=threshold", "+test=burst"]
BENCH_SECONDS = 40

# Release 2.1's runs of a Doppler output held low for 20 and 36 periods, and its RTL patch
STALE_RUNS = ["+test=long_hold", "+test=late_edge", "+test=hold_past_32"]
STALE_RTL_PATCH = "eco/stale_profiles/rtl.patch"

# Release 2.2's runs of a compressor that pauses, repeats or reorders a profile, or keeps one through a core
# reset, after a Doppler hold
PERIODS_RUNS = ["+test=pause_after_hold", "+test=repeat_after_hold", "+test=reset_after_hold"]

# Release 2.3's run of a profile cut by a core reset, whose rest comes after the release. It judges the top's
# range-profile slices, so it takes lag_sweep's place in the top's list; lag_sweep stays in the partition's.
CUT_RUN = "+test=cut_by_reset"
CUT_REPLACES = "+test=lag_sweep"

# The partition is judged by the runs that drive its correlator and profile store hardest. The others add little
# there and would lengthen its gate-level simulations.
CHANNEL_RUNS = ["+test=workload", "+test=lag_sweep", "+test=core_reset", "+test=stalls", "+test=decoder",
                "+test=burst"]


def modules():
    found = {}
    for path in sorted((ROOT / "rtl").glob("*.sv")):
        text = path.read_text()
        for name in re.findall(r"^\s*module\s+(\w+)", text, re.M):
            found[name] = path
    return found


def children(path, known):
    text = re.sub(r"//.*", "", path.read_text())
    used = set(re.findall(r"^\s*(\w+)\s*(?:#\s*\(.*?\))?\s+u_\w+", text, re.M | re.S))
    return sorted(name for name in used if name in known)


def files_under(top, known):
    order, seen, stack = [], set(), [top]
    while stack:
        name = stack.pop()
        if name in seen:
            continue
        seen.add(name)
        order.append(known[name])
        stack.extend(children(known[name], known))
    paths = sorted({str(p.relative_to(ROOT)) for p in order})
    package = "rtl/idm_pkg.sv"
    return [package] + [p for p in paths if p != package]


def macros_under(files):
    text = "\n".join((ROOT / f).read_text() for f in files)
    return sorted(m for m in KIT_MACROS if m in text)


def main():
    known = modules()
    top_files = files_under("markhor_idm", known)
    channel_files = files_under("idm_channel", known)
    clock = {"port": "clk", "period_ns": 7.2727, "target_ns": 7.2727}
    ring = {"port": "ring_clk", "period_ns": 40.0, "target_ns": 40.0}
    reset = {"port": "rst_n", "active": "low", "sync": False}
    top = {
        "top": "markhor_idm",
        "files": top_files,
        "inc": [],
        "clocks": [clock, ring],
        "reset": reset,
        "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": False}],
        "bench": {
            "top": "markhor_idm_tb",
            "files": BENCH_FILES,
            "inc": [],
            "data": ["tests/cases"],
            "seconds": BENCH_SECONDS,
            "plusargs": BENCH_RUNS,
        },
        "spec": "doc/plan.rst",
        "model": "model/idm_model.py",
        "macros": macros_under(top_files) + ["idm_channel"],
        "platform": "ihp-sg13g2",
        "flow": {"config": "flow/markhor_idm.tcl",
                 "sdc": ["constraints/markhor_idm.func.sdc", "constraints/markhor_idm.shift.sdc"]},
        "goal": {"figure": "bench_block_cycles", "claimed": None},
        "lineage": {"kind": "own", "documents": []},
    }
    rest = [f for f in top_files if f not in channel_files or f == "rtl/idm_pkg.sv"]
    channel = dict(top)
    channel.update({
        "top": "idm_channel",
        "files": channel_files,
        "clocks": [clock],
        "more_resets": None,
        "bench": {
            "top": "markhor_idm_tb",
            "files": [f for f in rest if f != "rtl/idm_pkg.sv"] + BENCH_FILES,
            "inc": [],
            "data": ["tests/cases"],
            "seconds": BENCH_SECONDS,
            "instance": "dut.u_chan0",
            "plusargs": CHANNEL_RUNS,
        },
        "macros": macros_under(channel_files),
        "flow": {"config": "flow/idm_channel.tcl",
                 "sdc": ["constraints/idm_channel.func.sdc", "constraints/idm_channel.shift.sdc"]},
        "goal": {"figure": None, "claimed": None},
    })
    (ROOT / "design.json").write_text(json.dumps(top, indent=2) + "\n")
    (ROOT / "designs").mkdir(exist_ok=True)
    (ROOT / "designs" / "idm_channel.json").write_text(json.dumps(channel, indent=2) + "\n")

    # Release 1.1's top: the same design on the patched copy of the sources that make eco-source writes
    patched = "build/release-1.1/markhor_idm/src/"
    eco = dict(top)
    eco.update({
        "files": [patched + f for f in top_files],
        "bench": dict(top["bench"], files=[patched + f for f in BENCH_FILES], data=[patched + "tests/cases"]),
        "model": patched + "model/idm_model.py",
    })
    (ROOT / "designs" / "markhor_idm_lost_blocks.json").write_text(json.dumps(eco, indent=2) + "\n")

    # Release 2.0, the 150 MHz speed grade: both levels on the patched copy of 1.3's sources that make
    # erased-source writes, with 1.3's bench, all of its runs at the top and the partition's runs as before
    patched = "build/release-1.3/markhor_idm/src/"
    grade = {"port": "clk", "period_ns": 6.6666, "target_ns": 6.6666}
    bench = dict(top["bench"], files=[patched + f for f in BENCH_FILES], data=[patched + "tests/cases"])
    top_20 = dict(top)
    top_20.update({
        "files": [patched + f for f in top_files],
        "clocks": [grade, ring],
        "bench": bench,
        "model": patched + "model/idm_model.py",
        "flow": {"config": "flow/grade_150mhz/markhor_idm.tcl",
                 "sdc": ["constraints/markhor_idm_150mhz.func.sdc", "constraints/markhor_idm.shift.sdc"]},
    })
    channel_20 = dict(channel)
    channel_20.update({
        "files": [patched + f for f in channel_files],
        "clocks": [grade],
        "bench": dict(bench, files=[patched + f for f in rest if f != "rtl/idm_pkg.sv"] + bench["files"],
                      instance="dut.u_chan0", plusargs=CHANNEL_RUNS),
        "model": patched + "model/idm_model.py",
        "flow": {"config": "flow/grade_150mhz/idm_channel.tcl",
                 "sdc": ["constraints/idm_channel_150mhz.func.sdc", "constraints/idm_channel.shift.sdc"]},
    })
    (ROOT / "designs" / "markhor_idm_150mhz.json").write_text(json.dumps(top_20, indent=2) + "\n")
    (ROOT / "designs" / "idm_channel_150mhz.json").write_text(json.dumps(channel_20, indent=2) + "\n")

    # Release 2.1, the range-profile age mend of 2.0: both levels on the patched copy of 2.1's sources that make
    # stale-source writes, with the top's new range-profile slice. The two runs of long Doppler holds go into
    # the partition's list, since the top's holds the twelve runs that the sign-off allows.
    patched = "build/release-2.1/src/"
    added = sorted(set(re.findall(r"^\+\+\+ b/(rtl/\S+\.sv)", (ROOT / STALE_RTL_PATCH).read_text(), re.M))
                   - set(top_files))
    bench = dict(top["bench"], files=[patched + f for f in BENCH_FILES], data=[patched + "tests/cases"])
    top_21 = dict(top_20)
    top_21.update({
        "files": [patched + f for f in top_files + added],
        "bench": bench,
        "model": patched + "model/idm_model.py",
    })
    channel_21 = dict(channel_20)
    channel_21.update({
        "files": [patched + f for f in channel_files],
        "bench": dict(bench, files=[patched + f for f in rest + added if f != "rtl/idm_pkg.sv"] + bench["files"],
                      instance="dut.u_chan0", plusargs=CHANNEL_RUNS + STALE_RUNS),
        "model": patched + "model/idm_model.py",
    })
    (ROOT / "designs" / "markhor_idm_stale_profiles.json").write_text(json.dumps(top_21, indent=2) + "\n")
    (ROOT / "designs" / "idm_channel_stale_profiles.json").write_text(json.dumps(channel_21, indent=2) + "\n")

    # Release 2.2, the range-profile period mend of 2.1: the same files on the patched copy of 2.2's sources that
    # make periods-source writes
    moved = lambda files: [name.replace(patched, "build/release-2.2/src/") for name in files]
    top_22 = dict(top_21)
    top_22.update({
        "files": moved(top_21["files"]),
        "bench": dict(bench, files=moved(bench["files"]), data=moved(bench["data"])),
        "model": "build/release-2.2/src/model/idm_model.py",
    })
    channel_bench = channel_21["bench"]
    channel_22 = dict(channel_21)
    channel_22.update({
        "files": moved(channel_21["files"]),
        "bench": dict(channel_bench, files=moved(channel_bench["files"]), data=moved(channel_bench["data"]),
                      plusargs=channel_bench["plusargs"] + PERIODS_RUNS),
        "model": "build/release-2.2/src/model/idm_model.py",
    })
    (ROOT / "designs" / "markhor_idm_profile_periods.json").write_text(json.dumps(top_22, indent=2) + "\n")
    (ROOT / "designs" / "idm_channel_profile_periods.json").write_text(json.dumps(channel_22, indent=2) + "\n")

    # Release 2.3, the mend of profiles cut by a core reset: the same files on the patched copy of 2.3's sources
    # that make cut-source writes
    moved = lambda files: [name.replace("build/release-2.2/src/", "build/release-2.3/src/") for name in files]
    top_bench = top_22["bench"]
    top_23 = dict(top_22)
    top_23.update({
        "files": moved(top_22["files"]),
        "bench": dict(top_bench, files=moved(top_bench["files"]), data=moved(top_bench["data"]),
                      plusargs=[CUT_RUN if run == CUT_REPLACES else run for run in top_bench["plusargs"]]),
        "model": "build/release-2.3/src/model/idm_model.py",
    })
    channel_bench = channel_22["bench"]
    channel_23 = dict(channel_22)
    channel_23.update({
        "files": moved(channel_22["files"]),
        "bench": dict(channel_bench, files=moved(channel_bench["files"]), data=moved(channel_bench["data"])),
        "model": "build/release-2.3/src/model/idm_model.py",
    })
    (ROOT / "designs" / "markhor_idm_cut_profiles.json").write_text(json.dumps(top_23, indent=2) + "\n")
    (ROOT / "designs" / "idm_channel_cut_profiles.json").write_text(json.dumps(channel_23, indent=2) + "\n")

    # Release 2.3 at 137.5 MHz: the same layouts and runs, with the bench and the constraints at the 137.5 MHz
    # clock. The flow that laid them out stays the grade's.
    top_23_137 = dict(top_23)
    top_23_137.update({
        "clocks": [clock, ring],
        "flow": dict(top_23["flow"], sdc=top["flow"]["sdc"]),
    })
    channel_23_137 = dict(channel_23)
    channel_23_137.update({
        "clocks": [clock],
        "flow": dict(channel_23["flow"], sdc=channel["flow"]["sdc"]),
    })
    (ROOT / "designs" / "markhor_idm_cut_profiles_137mhz.json").write_text(json.dumps(top_23_137, indent=2) + "\n")
    (ROOT / "designs" / "idm_channel_cut_profiles_137mhz.json").write_text(
        json.dumps(channel_23_137, indent=2) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
