import argparse
import json
import re
import shutil
import sys
import time
from pathlib import Path

from kit_cells import KitError
from scan_shift import CellModels, Failure, run

LEVELS = {
    "fdeq": {"design": "design.json", "outputs": ("out_valid", "out_first", "out_frame", "scan_out", "pready",
                                                   "pslverr", "prdata")},
    "fdeq_part": {"design": "designs/fdeq_part.json", "outputs": ("out_valid", "err_drop", "tap_done", "scan_out")},
}
MACROS = ("fakeregfile_64x64", "fakeregfile_128x64")
BENCH = Path(__file__).resolve().parent / "reset_bench.sv"


def rtl_files(level, root):
    design = Path(LEVELS[level]["design"])
    if not design.is_file():
        raise Failure(f"{design} is missing")
    files = [root / name for name in json.loads(design.read_text()).get("files", [])]
    if not files:
        raise Failure(f"{design} lists no files")
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        raise Failure(f"missing RTL: {', '.join(missing)}")
    return files


def kit_stubs(files, models):
    cells = set()
    for path in files:
        cells |= set(re.findall(r"\b(\w+_ASAP7_75t_[A-Z]+)\b", path.read_text()))
    stubs = []
    for cell in sorted(cells):
        model = models.find(cell)
        if not model:
            raise Failure(f"no kit model for {cell}")
        pins = model["pins"]
        declarations = "".join(f" {direction} {pin};" for pin, direction in pins.items())
        stubs.append(f"(* blackbox *) module {cell} ({', '.join(pins)});{declarations} endmodule")
    return cells, "\n".join(stubs) + "\n"


def convert(level, files, root, work, deadline, limit):
    models = CellModels()
    cells, stubs = kit_stubs(files, models)
    (work / "kit_stubs.v").write_text(stubs)
    macros = [root / "rtl/macros" / f"{name}.sv" for name in MACROS]
    missing = [str(path) for path in macros if not path.is_file()]
    if missing:
        raise Failure(f"missing macro model: {', '.join(missing)}")
    blackboxes = " ".join(f"--blackboxed-module {name}" for name in MACROS)
    script = "\n".join([
        f"read_verilog -lib {work / 'kit_stubs.v'}",
        f"read_slang --top {level} --keep-hierarchy --ignore-assertions {blackboxes} "
        + " ".join(str(path) for path in files + macros),
        f"hierarchy -check -top {level}",
        "proc",
        "simplemap t:$bwmux",
        f"write_verilog -noattr {work / 'rtl.v'}",
    ]) + "\n"
    (work / "convert.ys").write_text(script)
    run(["yosys", "-q", "-s", str(work / "convert.ys")], deadline, limit, work / "yosys.log")
    text = (work / "rtl.v").read_text()
    left = sorted(set(re.findall(r"^\s*\\?(\$\w+)\s", text, re.M)))
    if left:
        raise Failure(f"yosys left cells that Icarus cannot read: {', '.join(left)}")
    (work / "rtl.v").write_text("`timescale 1ns/1ps\n" + text)
    models.write(cells, work / "cells.v")
    return [work / "rtl.v"] + macros + [work / "cells.v"]


def read_log(path):
    if not path.is_file():
        raise Failure(f"the bench wrote no {path}")
    lines = path.read_text().splitlines()
    if not lines or lines[-1] != "done":
        raise Failure(f"the bench stopped early, see {path}")
    unknown = {}
    accesses, stuck, samples, releases = [], [], {}, []
    for line in lines:
        words = line.split() or [""]
        if words[0] == "unknown":
            unknown.setdefault(words[1], []).append((words[2], int(words[3]), words[4], words[5]))
        elif words[0] == "access":
            accesses.append(words[1:])
        elif words[0] == "stuck":
            stuck.append(" ".join(words[1:]))
        elif words[0] == "samples":
            samples = {"clk": int(words[2]), "pclk": int(words[4]), "out_valid": int(words[6])}
        elif words[0] == "release":
            releases.append(f"{words[1]} at {words[2]} edge {words[3]} ({words[4]})")
    if not samples:
        raise Failure(f"{path} holds no sample count")
    return unknown, accesses, stuck, samples, releases


def main(args):
    deadline = time.monotonic() + args.timeout
    root = Path(args.root)
    work = Path(args.work or f"build/reset_sim/{args.level}")
    work.mkdir(parents=True, exist_ok=True)
    for tool in ("yosys", "iverilog", "vvp"):
        if not shutil.which(tool):
            raise Failure(f"{tool} is not on PATH")
    if not BENCH.is_file():
        raise Failure(f"{BENCH} is missing")

    started = time.monotonic()
    files = rtl_files(args.level, root)
    sources = convert(args.level, files, root, work, deadline, args.timeout)
    converted = time.monotonic()
    log = work / "bench.log"
    if log.exists():
        log.unlink()
    run(["iverilog", "-g2012", "-o", str(work / "bench.vvp"), "-s", f"{args.level}_reset_bench", str(BENCH)]
        + [str(path) for path in sources], deadline, args.timeout, work / "iverilog.log")
    compiled = time.monotonic()
    run(["vvp", "-n", str(work / "bench.vvp"), f"+log={log}"], deadline, args.timeout, work / "vvp.log")
    finished = time.monotonic()

    unknown, accesses, stuck, samples, releases = read_log(log)
    print(f"{args.level} from {root / 'rtl'}: converted in {converted - started:.1f} s, compiled in "
          f"{compiled - converted:.1f} s, ran in {finished - compiled:.1f} s")
    print(f"  {', '.join(releases)}")
    print(f"  samples: clk {samples['clk']}, pclk {samples['pclk']}, out_valid high in {samples['out_valid']}")
    failures = 0
    for access in accesses:
        name, kind, address, data, error = access[:5]
        passed = "x" not in data.lower() and "z" not in data.lower() and error == "0"
        failures += not passed
        print(f"{'PASS' if passed else 'FAIL'} {name} {kind} at {address}: data {data}, error {error} "
              f"({' '.join(access[5:])}) (limit known data, no error)")
    for what in stuck:
        failures += 1
        print(f"FAIL access {what}: no answer")
    if len(accesses) + len(stuck) == 0:
        failures += 1
        print("FAIL no access made")
    for name in LEVELS[args.level]["outputs"]:
        clock = "pclk" if name in ("pready", "pslverr", "prdata") else "clk"
        found = unknown.get(name, [])
        if found:
            first_clock, cycle, at, value = found[0]
            print(f"FAIL {name}: unknown in {len(found)} of {samples[clock]} {clock} samples, first after "
                  f"{first_clock} edge {cycle} at {at} as {value} (limit 0)")
        else:
            print(f"PASS {name}: unknown in 0 of {samples[clock]} {clock} samples (limit 0)")
        failures += bool(found)
    return failures


if __name__ == "__main__":
    parser = argparse.ArgumentParser(description="four-state reset simulation of the RTL with Icarus Verilog, "
                                     "through yosys read_slang, proc and write_verilog")
    parser.add_argument("level", choices=sorted(LEVELS))
    parser.add_argument("--root", default=".", help="folder that holds the rtl/ tree (default: the repository)")
    parser.add_argument("--work", help="folder for the converted RTL and logs (default: build/reset_sim/LEVEL)")
    parser.add_argument("--timeout", type=float, default=600.0, help="seconds for all steps together")
    arguments = parser.parse_args()
    try:
        failed = main(arguments)
    except (Failure, KitError) as error:
        print(f"FAIL {error}")
        print(f"FAIL reset_sim {arguments.level}: not simulated", flush=True)
        sys.exit(1)
    print(f"{'FAIL' if failed else 'PASS'} reset_sim {arguments.level}: {failed} failed", flush=True)
    sys.exit(1 if failed else 0)
