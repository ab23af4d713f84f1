"""Runs the bench of partition 0 built with UPDATE_FRAMES = 2 and 8 (tb/fdeq_sizes_tb.sv).

The bench runs the top's testbench on a case and, beside it, a copy of partition 0 for each of
the other sizes, judged against the reference model run with that size. This script builds it
with Verilator, runs the cases, and reads each run's verdicts: the top's bench must end with
BENCH PASS, each size must print one SIZE U PASS line, and no line may report a failure.
"""
import argparse
import hashlib
import json
import os
import re
import shutil
import sys
import time
from pathlib import Path

from scan_shift import Failure, run

BENCH = "tb/fdeq_sizes_tb.sv"
TOP_BENCH = "tb/fdeq_tb.sv"
MACROS = ("rtl/macros/fakeregfile_64x64.sv", "rtl/macros/fakeregfile_128x64.sv")
# the kit's model of the clock-gate cell that the RTL instantiates
CELL_MODELS = ("platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v",)
SIZES = (2, 8)
# the cases without tap accesses during traffic, which have size files
CASES = ("workload", "gaps", "stop", "late", "phase", "exponent", "cut", "extremes")
SIZE_LINE = re.compile(r"^SIZE (\d+) (PASS|FAIL)\b(.*)$")
PASS_FIGURES = re.compile(r"^ (\d+) lines, (\d+) output beats, (\d+) tap reads, (\d+) tap words, (\d+) drops$")


def sources(rtl_root, bench_root, flow_home):
    design = rtl_root / "design.json"
    if not design.is_file():
        raise Failure(f"{design} is missing")
    files = [rtl_root / name for name in json.loads(design.read_text()).get("files", [])]
    if not files:
        raise Failure(f"{design} lists no files")
    files += [rtl_root / name for name in MACROS]
    files += [flow_home / name for name in CELL_MODELS]
    files += [bench_root / TOP_BENCH, bench_root / BENCH]
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        raise Failure(f"missing: {', '.join(missing)}")
    return files


def period(rtl_root):
    clocks = json.loads((rtl_root / "design.json").read_text()).get("clocks", [])
    if not clocks or "period_ns" not in clocks[0]:
        raise Failure("design.json gives no clock period")
    return float(clocks[0]["period_ns"])


def judge(case, output):
    """Failures of one run, from its printed lines."""
    lines = output.splitlines()
    problems = []
    if sum(line == "BENCH PASS" for line in lines) != 1:
        problems.append("the top's bench did not print BENCH PASS once")
    problems += [line for line in lines if line.startswith("BENCH FAIL")][:5]
    verdicts = {}
    for line in lines:
        match = SIZE_LINE.match(line)
        if match:
            size = int(match.group(1))
            if match.group(2) == "FAIL":
                problems.append(line)
            else:
                figures = PASS_FIGURES.match(match.group(3))
                if not figures:
                    problems.append(f"line not understood: {line}")
                elif int(figures.group(1)) == 0 or int(figures.group(2)) == 0 or int(figures.group(4)) != 512:
                    problems.append(f"nothing compared: {line}")
                verdicts.setdefault(size, []).append(line)
        elif line.startswith("SIZE"):
            problems.append(f"line not understood: {line}")
    for size in SIZES:
        if len(verdicts.get(size, [])) != 1:
            problems.append(f"UPDATE_FRAMES = {size}: {len(verdicts.get(size, []))} PASS lines, wanted 1")
    return problems, [verdicts[size][0] for size in SIZES if len(verdicts.get(size, [])) == 1]


def main(args):
    deadline = time.monotonic() + args.timeout
    rtl_root = Path(args.rtl_root).resolve()
    cases_root = Path(args.cases_root).resolve()
    bench_root = Path(__file__).resolve().parent.parent
    work = Path(args.work).resolve()
    flow_home = Path(args.flow_home)
    tool = shutil.which("verilator")
    if not tool:
        raise Failure("verilator is not on PATH")
    files = sources(rtl_root, bench_root, flow_home)
    clock = period(rtl_root)
    cases = args.cases.split(",") if args.cases else list(CASES)
    if not cases or "" in cases:
        raise Failure("no case given")

    # the build is kept while the sources, the tool and its options are the same
    command = [tool, "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", "fdeq_sizes_tb",
               "-Mdir", str(work / "obj"), "-j", str(args.threads)] + [str(path) for path in files]
    work.mkdir(parents=True, exist_ok=True)
    version = run([tool, "--version"], deadline, args.timeout, work / "version.log")
    digest = hashlib.sha256(version.encode() + b"\0")
    for part in command[:-len(files)]:
        if part != str(args.threads):
            digest.update(part.encode() + b"\0")
    for path in files:
        digest.update(str(path).encode() + b"\0" + path.read_bytes() + b"\0")
    stamp = work / "sources.sha256"
    binary = work / "obj" / "Vfdeq_sizes_tb"
    started = time.monotonic()
    if stamp.is_file() and stamp.read_text() == digest.hexdigest() and binary.is_file():
        print(f"build of {rtl_root} kept from {binary}")
    else:
        if stamp.exists():
            stamp.unlink()
        if (work / "obj").exists():
            shutil.rmtree(work / "obj")
        run(command, deadline, args.timeout, work / "verilator.log")
        if not binary.is_file():
            raise Failure(f"Verilator wrote no {binary}")
        stamp.write_text(digest.hexdigest())
        print(f"built from {rtl_root} in {time.monotonic() - started:.1f} s")

    failed = 0
    for case in cases:
        began = time.monotonic()
        log = work / f"{case}.log"
        try:
            output = run([str(binary), f"+test={case}", f"+period_ns={clock:g}"], deadline, args.timeout, log,
                         cwd=cases_root)
            problems, verdicts = judge(case, output)
        except Failure as error:
            problems, verdicts = [str(error)], []
        seconds = time.monotonic() - began
        if problems:
            failed += 1
            print(f"FAIL {case} ({seconds:.1f} s, see {log})")
            for problem in problems:
                print(f"  {problem}")
        else:
            print(f"PASS {case} ({seconds:.1f} s)")
            for verdict in verdicts:
                print(f"  {verdict}")
    return failed, len(cases)


if __name__ == "__main__":
    parser = argparse.ArgumentParser(description="bench of partition 0 built with UPDATE_FRAMES = 2 and 8, "
                                     "beside the top's testbench, against the reference model")
    parser.add_argument("--rtl-root", default=".", help="folder that holds design.json and rtl/ (default: .)")
    parser.add_argument("--cases-root", default=".", help="folder that holds tests/cases/ (default: .)")
    parser.add_argument("--cases", help="comma-separated cases (default: %s)" % ",".join(CASES))
    parser.add_argument("--work", default="build/sizes", help="build folder (default: build/sizes)")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                        help="OpenROAD-flow-scripts' flow folder (default: $FLOW_HOME)")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=float, default=900.0, help="seconds for building and all runs together")
    arguments = parser.parse_args()
    try:
        failed, total = main(arguments)
    except Failure as error:
        print(f"FAIL {error}")
        print("FAIL sizes_bench: not run", flush=True)
        sys.exit(1)
    print(f"{'FAIL' if failed else 'PASS'} sizes_bench: {total - failed} of {total} cases passed", flush=True)
    sys.exit(1 if failed else 0)
