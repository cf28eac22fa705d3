"""File lists and simulator runs shared by the gate-level checks."""
import json
import os
import shlex
import signal
import subprocess
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tests" / "gate"
PARTITION = "idm_channel"


class CannotRun(Exception):
    pass


def kit():
    if not os.environ.get("PDK_ROOT"):
        raise CannotRun("PDK_ROOT is not set")
    return Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref"


def need(path):
    path = Path(path)
    if not path.is_file():
        raise CannotRun(f"missing {path}")
    return path.resolve()


def design_file(level, path=None):
    own = ROOT / "designs" / f"{level}.json"
    return json.loads(need(Path(path) if path else own if own.exists() else ROOT / "design.json").read_text())


def rtl_files(level, path=None):
    design = design_file(level, path)
    if design["top"] != level:
        raise CannotRun(f"the design file of {level} names the top {design['top']}")
    return [need(ROOT / name) for name in design["files"]]


def model_files(level):
    """The kit's cell models, and the functional model of each SRAM that the level holds."""
    cells = kit() / "sg13g2_stdcell" / "verilog"
    srams = kit() / "sg13g2_sram" / "verilog"
    files = [need(cells / "sg13g2_udp.v"), need(cells / "sg13g2_stdcell.v")]
    cores = {
        "1P": "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
        "2P": "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
    }
    macros = [name for name in design_file(level)["macros"] if name.startswith("RM_IHPSG13_")]
    for port_kind in sorted({name.split("_")[2] for name in macros}):
        files.append(need(srams / cores[port_kind]))
    files += [need(srams / f"{name}.v") for name in macros]
    return files


def netlist_files(level, netlist, partition_netlist):
    files = []
    if level != PARTITION:
        if not partition_netlist:
            raise CannotRun(f"{level} needs the netlist of {PARTITION}")
        files.append(need(partition_netlist))
    files.append(need(netlist))
    return files


def harness(level):
    return need(BENCH / f"harness_{level}.sv")


def simulate(command, top, files, run, name, timeout):
    """Writes the file list and runs one bench; returns the exit code, the log lines and the seconds taken."""
    run.mkdir(parents=True, exist_ok=True)
    file_list = run / f"{name}.f"
    file_list.write_text("".join(f"{Path(path).resolve()}\n" for path in files))
    log = run / f"{name}.log"
    line = command.format(top=top, files=shlex.quote(str(file_list)))
    start = time.monotonic()
    with log.open("w") as out:
        process = subprocess.Popen(line, shell=True, stdout=out, stderr=subprocess.STDOUT, start_new_session=True)
        try:
            code = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            code = None
    seconds = time.monotonic() - start
    return code, log.read_text(errors="replace").splitlines(), seconds
