#!/usr/bin/env python3
"""Scan shift through every chain of a level's netlist, against the stitch record."""
import argparse
import re
import sys
from pathlib import Path

import gate_sim

HEADER = re.compile(r"chain (\d+) (\S+) (\d+)$")
RESULT = re.compile(r"scan shift: chain (\d+) (PASS|FAIL) (.*)$")
SUMMARY = re.compile(r"scan shift: (\d+) passed, (\d+) failed$")


def read_record(path):
    chains = {}
    current = None
    for number, line in enumerate(gate_sim.need(path).read_text().splitlines(), 1):
        header = HEADER.match(line)
        if header:
            current = int(header.group(1))
            if current in chains:
                raise gate_sim.CannotRun(f"{path}:{number}: chain {current} listed twice")
            chains[current] = {"clock": header.group(2), "length": int(header.group(3)), "flops": 0, "names": []}
        elif line.startswith("  ") and line.strip() and current is not None:
            chains[current]["flops"] += 1
            chains[current]["names"].append(line.strip())
        else:
            raise gate_sim.CannotRun(f"{path}:{number}: unparsed line: {line!r}")
    if not chains:
        raise gate_sim.CannotRun(f"{path}: no chains")
    for index, chain in chains.items():
        if chain["flops"] != chain["length"]:
            raise gate_sim.CannotRun(f"{path}: chain {index} gives {chain['length']} flops and lists {chain['flops']}")
    return chains


def unchained_flops(netlist, record, chains, spare_prefix=None):
    """Every scan flop of the netlist must be on one of the record's chains, but the spare flops that no fix
    has stitched, which are tied off."""
    text = gate_sim.need(netlist).read_text()
    flops = len(re.findall(r"\.SCD\s*\(", text))
    spares = 0
    if spare_prefix:
        stitched = {name for chain in chains.values() for name in chain["names"]}
        names = re.findall(rf"^\s*\S+\s+({re.escape(spare_prefix)}\S*)\s*\([^;]*?\.SCD\s*\(", text, re.M)
        spares = len([name for name in names if name not in stitched])
        flops -= spares
    chained = sum(chain["length"] for chain in chains.values())
    if flops != chained:
        return [f"{netlist} holds {flops} scan flops besides {spares} unstitched spares, and the chains of {record} "
                f"{chained}"]
    return []


INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+\s|\S+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
OUTPUTS = {"Q", "X", "Y"}


def plain(name):
    """A netlist or record name without the escapes of either."""
    return name.strip().lstrip("\\").replace("\\[", "[").replace("\\]", "]")


def hop_problems(netlist, record, chains):
    """Every member of a recorded chain must take its scan input from the member before it, through buffers,
    delay cells and inverters alone, so that a chain in the wrong order fails even at the right length."""
    cells = {}
    drivers = {}
    for cell, name, body in INSTANCE.findall(gate_sim.need(netlist).read_text()):
        pins = {pin: plain(net) for pin, net in PIN.findall(body)}
        cells[plain(name)] = (cell, pins)
        for pin, net in pins.items():
            if pin in OUTPUTS:
                drivers[net] = plain(name)
    problems = []
    for index, chain in sorted(chains.items()):
        members = [plain(name) for name in chain["names"]]
        for before, member in zip(members, members[1:]):
            if member not in cells or "SCD" not in cells[member][1]:
                problems.append(f"{record}: chain {index} names {member}, which is no scan flop of {netlist}")
                break
            net = cells[member][1]["SCD"]
            source = None
            for _ in range(64):
                source = drivers.get(net)
                cell = cells[source][0] if source else ""
                if source and re.match(r"sg13g2_(buf|inv|dlygate)", cell):
                    net = cells[source][1]["A"]
                    continue
                break
            if source != before:
                problems.append(f"{record}: chain {index} has {before} before {member}, whose scan input comes "
                                f"from {source or 'no cell'}")
                break
    return problems


def expected_chains(args):
    """Each chain's clock, length and origin, and any flop left off the chains. At the top, chain 4k + j is
    chain j of the partition's copy k."""
    own = read_record(args.record)
    problems = unchained_flops(args.netlist, args.record, own, args.spare_prefix)
    problems += hop_problems(args.netlist, args.record, own)
    chains = {index: dict(chain, source=args.level) for index, chain in own.items()}

    if args.level != gate_sim.PARTITION:
        if not args.partition_netlist or not args.partition_record:
            raise gate_sim.CannotRun(f"{args.level} needs the netlist and stitch record of {gate_sim.PARTITION}")
        inner = read_record(args.partition_record)
        if sorted(inner) != list(range(len(inner))):
            raise gate_sim.CannotRun(f"{args.partition_record}: chains are not numbered from 0")
        problems += unchained_flops(args.partition_netlist, args.partition_record, inner, args.spare_prefix)
        problems += hop_problems(args.partition_netlist, args.partition_record, inner)
        copies = re.findall(rf"^\s*{gate_sim.PARTITION}\s+\S+\s*\(", gate_sim.need(args.netlist).read_text(), re.M)
        for copy in range(len(copies)):
            for index, chain in inner.items():
                outer = copy * len(inner) + index
                if outer in chains:
                    raise gate_sim.CannotRun(f"chain {outer} is both the top's and a partition's")
                chains[outer] = dict(chain, source=f"{gate_sim.PARTITION} copy {copy} chain {index}")

    if sorted(chains) != list(range(len(chains))):
        raise gate_sim.CannotRun(f"chains {sorted(chains)} are not numbered from 0")
    return chains, problems


def write_record_package(path, chains):
    lengths = ", ".join(str(chains[index]["length"]) for index in sorted(chains))
    path.write_text(
        "// Generated by scripts/scan_shift.py from the stitch records\n"
        "package scan_record;\n"
        f"  localparam int RECORDED_CHAINS = {len(chains)};\n"
        f"  localparam int LENGTHS[RECORDED_CHAINS] = '{{{lengths}}};\n"
        "endpackage\n")


def judge(code, lines, chains):
    problems = []
    measured = {}
    summary = None
    for line in lines:
        if "error" in line.lower() and not SUMMARY.search(line):
            problems.append(f"simulator: {line.strip()}")
        if "scan shift:" not in line:
            continue
        text = line[line.index("scan shift:"):].strip()
        result = RESULT.match(text)
        totals = SUMMARY.match(text)
        if result:
            measured[int(result.group(1))] = (result.group(2), result.group(3))
        elif totals:
            summary = (int(totals.group(1)), int(totals.group(2)))
        else:
            problems.append(f"unparsed line: {line.strip()}")
    if code is None:
        problems.append("the simulation timed out")
    elif code != 0:
        problems.append(f"the simulator exited with {code}")
    missing = sorted(set(chains) - set(measured))
    if missing:
        problems.append(f"no result for chains {missing}")
    if summary != (len(chains), 0):
        problems.append(f"the bench counted {summary} passed and failed, not ({len(chains)}, 0)")
    return measured, problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--record", required=True)
    parser.add_argument("--partition-netlist")
    parser.add_argument("--partition-record")
    parser.add_argument("--run", required=True, type=Path)
    parser.add_argument("--simulate", required=True, help="command of one run, with {top} and {files}")
    parser.add_argument("--timeout", type=float, default=600)
    parser.add_argument("--spare-prefix", help="instance names of spare flops, which stand on no chain")
    args = parser.parse_args()

    try:
        chains, problems = expected_chains(args)
        args.run.mkdir(parents=True, exist_ok=True)
        package = args.run / "scan_record.sv"
        write_record_package(package, chains)
        files = (gate_sim.model_files(args.level)
                 + gate_sim.netlist_files(args.level, args.netlist, args.partition_netlist)
                 + [gate_sim.harness(args.level), package, gate_sim.need(gate_sim.BENCH / "scan_shift_tb.sv")])
        code, lines, seconds = gate_sim.simulate(args.simulate, "scan_shift_tb", files, args.run, "scan_shift",
                                                 args.timeout)
    except gate_sim.CannotRun as reason:
        print(f"scan shift: FAIL, cannot run: {reason}")
        return 1

    measured, found = judge(code, lines, chains)
    problems += found
    report = [f"scan shift of {args.netlist} ({args.level}), {seconds:.1f} s", "",
              f"{'chain':>5}  {'clock':<9}  {'recorded':>8}  {'measured':>8}  result  source"]
    for index in sorted(chains):
        chain = chains[index]
        verdict, detail = measured.get(index, ("FAIL", "no result"))
        length = re.match(r"length (\d+)", detail)
        shown = length.group(1) if length else "-"
        note = "" if verdict == "PASS" else f", {detail}"
        report.append(f"{index:>5}  {chain['clock']:<9}  {chain['length']:>8}  {shown:>8}  {verdict:<6}  "
                      f"{chain['source']}{note}")
    report.append("")
    report += problems
    failed = sum(1 for index in chains if measured.get(index, ("FAIL",))[0] != "PASS")
    verdict = "PASS" if not problems and failed == 0 else "FAIL"
    report.append(f"scan shift: {len(chains) - failed} passed, {failed} failed")
    report.append(f"scan shift: {verdict}, log in {args.run / 'scan_shift.log'}")
    (args.run / "report.txt").write_text("\n".join(report) + "\n")
    print("\n".join(report))
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
