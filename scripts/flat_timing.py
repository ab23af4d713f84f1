import argparse
import os
import re
import shutil
import signal
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).absolute().parent.parent
VTS = "LVT RVT SLVT"
MACROS = ("fakeregfile_64x64", "fakeregfile_128x64")
INFINITE = 1e20


class Failure(Exception):
    pass


def tcl_word(text):
    if re.search(r"[{}\\\s]", str(text)):
        raise Failure(f"path not usable in Tcl: {text}")
    return str(text)


def checked(path):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise Failure(f"{path} is missing or empty")
    return path


def session_script(args, corner, sdc, output, name):
    lines = [
        f"source {tcl_word(ROOT / 'flow/lib/kit.tcl')}",
        "# the kit's liberty_suppressions.tcl, in the spelling of sta",
        "suppress_msg 1212",
        f"foreach file [kit_liberty {corner} {{{VTS}}}] {{",
        "  read_liberty $file",
        "}",
        "# the register files have a typical view only",
        f"foreach macro {{{' '.join(MACROS)}}} {{",
        "  read_liberty [kit_macro_liberty $macro]",
        "}",
        "",
        "# netlists",
        f"read_verilog {tcl_word(args.top_netlist)}",
    ]
    if args.block:
        lines += [
            "# the block comes second, as a later module replaces an empty one of the same name",
            f"read_verilog {tcl_word(args.block_netlist)}",
        ]
    lines += [
        f"link_design {tcl_word(args.top)}",
        "set instances {}",
    ]
    if args.block:
        lines += [
            f"foreach cell [get_cells -hierarchical -filter {{ref_name == {args.block}}} *] {{",
            "  lappend instances [get_full_name $cell]",
            "}",
            "if {![llength $instances]} {",
            f"  error \"no instance of {args.block} in {args.top}\"",
            "}",
        ]
    lines += [
        "puts \"flat_timing instances [llength $instances]\"",
        "",
        "# parasitics, each instance with its own copy of the block's",
        f"read_spef {tcl_word(args.top_spef.format(corner=corner))}",
    ]
    if args.block:
        lines += [
            "foreach instance $instances {",
            f"  read_spef -path $instance {tcl_word(args.block_spef.format(corner=corner))}",
            "}",
        ]
    lines += [
        "",
        "# constraints, with the clocks propagated",
        "set ::clock_tree_built 1",
        f"read_sdc {tcl_word(sdc)}",
        "set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_*]",
        "set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_*]",
        "",
        "# reports",
        f"report_parasitic_annotation -report_unannotated > {tcl_word(output / (name + '_parasitics.rpt'))}",
        "",
        "# drivers without a load are listed too, though they have no wire to extract",
        f"set handle [open {tcl_word(output / (name + '_parasitics.rpt'))}]",
        "foreach line [split [read $handle] \\n] {",
        "  if {![regexp {^ (\\S+)$} $line -> driver]} continue",
        "  set pin [sta::find_pin $driver]",
        "  if {$pin eq \"NULL\"} continue",
        "  set loads 0",
        "  foreach vertex [$pin vertices] {",
        "    set edges [$vertex out_edge_iterator]",
        "    while {[$edges has_next]} {",
        "      if {[[$edges next] role] eq \"wire\"} { incr loads }",
        "    }",
        "    $edges finish",
        "  }",
        "  if {!$loads} { puts \"flat_timing unloaded $driver\" }",
        "}",
        "close $handle",
        "",
        "foreach {side label} {max setup min hold} {",
        f"  report_checks -path_delay $side -group_path_count {args.paths} -format full_clock_expanded \\",
        f"    -fields {{slew cap input_pins fanout}} -digits 1 > {tcl_word(output)}/{name}_$label.rpt",
        "  puts [format \"flat_timing %s %.6f %.6f %d\" $label [worst_slack -$side] \\",
        "    [total_negative_slack -$side] [sta::endpoint_violation_count $side]]",
        "}",
        "puts \"flat_timing done\"",
    ]
    return "\n".join(lines) + "\n"


def run_session(args, mode, corner, sdc, output, shown, tool):
    name = f"{mode}_{corner}"
    script = output / f"{name}.tcl"
    log = output / f"{name}.log"
    named = shown / f"{name}.log"
    script.write_text(session_script(args, corner, sdc, output, name))
    started = time.monotonic()
    with open(log, "w") as handle:
        # a process group of its own, so that a time-out stops the whole session
        process = subprocess.Popen([tool, "-no_init", "-no_splash", "-threads", "1", "-exit", str(script)],
                                   stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT, start_new_session=True)
        try:
            process.wait(timeout=args.timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            return {"error": f"timed out (limit {args.timeout:g} s), see {named}"}
    seconds = time.monotonic() - started
    text = log.read_text(errors="replace")
    if process.returncode != 0 or "flat_timing done" not in text.splitlines():
        errors = [line.strip() for line in text.splitlines() if re.search(r"error", line, re.IGNORECASE)][:3]
        return {"error": f"{Path(tool).name} exited with {process.returncode}, see {named}: "
                + (" | ".join(errors) or "no error line")}
    result = parse_log(text, named)
    result["annotation"] = parse_annotation(output / f"{name}_parasitics.rpt", shown / f"{name}_parasitics.rpt")
    result["seconds"] = seconds
    result["warnings"] = sum(line.startswith("Warning") for line in text.splitlines())
    return result


def parse_log(text, log):
    result = {}
    for line in text.splitlines():
        if not line.startswith("flat_timing "):
            continue
        words = line.split()
        if line == "flat_timing done":
            continue
        if len(words) == 3 and words[1] == "unloaded":
            result.setdefault("unloaded", set()).add(words[2])
            continue
        if len(words) == 3 and words[1] == "instances" and words[2].isdigit():
            result["instances"] = int(words[2])
            continue
        if len(words) == 5 and words[1] in ("setup", "hold"):
            try:
                result[words[1]] = (float(words[2]), float(words[3]), int(words[4]))
                continue
            except ValueError:
                pass
        raise Failure(f"{log}: line not understood: {line}")
    for key in ("instances", "setup", "hold"):
        if key not in result:
            raise Failure(f"{log}: no {key} line")
    return result


# drivers with no parasitics, and drivers with loads missing from theirs
def parse_annotation(path, named):
    text = checked(path).read_text()
    counts = {}
    names = {"unannotated": [], "partially": []}
    current = None
    for line in text.splitlines():
        found = re.fullmatch(r"Found (\d+) (unannotated|partially unannotated) drivers\.", line.strip())
        if found:
            current = found.group(2).split()[0]
            counts[current] = int(found.group(1))
        elif current and re.fullmatch(r" \S+", line):
            names[current].append(line.strip())
        elif line.strip() and not (current == "partially" and re.fullmatch(r"  \S+", line)):
            raise Failure(f"{named}: line not understood: {line.strip()}")
    if set(counts) != set(names) or any(counts[key] != len(names[key]) for key in names):
        raise Failure(f"{named}: the driver counts do not match the lists")
    return names


def mode_files(args):
    modes = {}
    for entry in args.sdc:
        mode, _, path = entry.partition("=")
        if not mode or not path:
            raise Failure(f"--sdc {entry}: give MODE=FILE")
        modes[mode] = checked(path).absolute()
    return modes


def main(args):
    tool = shutil.which("sta")
    if not tool:
        raise Failure("sta is not on PATH")
    os.environ.setdefault("FLOW_HOME", "/opt/orfs/flow")
    build = Path(args.build)
    args.top_netlist = checked(args.top_netlist or build / args.top / "6_final.v").absolute()
    args.top_spef = args.top_spef or str(build / args.top / "6_final_{corner}.spef")
    if args.block:
        args.block_netlist = checked(args.block_netlist or build / args.block / "6_final.v").absolute()
        args.block_spef = args.block_spef or str(build / args.block / "6_final_{corner}.spef")
    patterns = [args.top_spef] + ([args.block_spef] if args.block else [])
    for index, pattern in enumerate(patterns):
        if "{corner}" not in pattern:
            raise Failure(f"SPEF pattern {pattern} does not hold {{corner}}")
        for corner in args.corners:
            checked(pattern.format(corner=corner))
        patterns[index] = str(Path(pattern).absolute())
    args.top_spef = patterns[0]
    args.block_spef = patterns[1] if args.block else None
    if not args.sdc:
        args.sdc = [f"{mode}={ROOT / 'constraints' / f'{args.top}_{mode}.sdc'}" for mode in ("func", "shift")]
    modes = mode_files(args)
    for macro in MACROS:
        checked(Path(os.environ["FLOW_HOME"]) / "platforms/asap7/lib/NLDM" / f"{macro}.lib")
    shown = Path(args.output or build / "flat_timing")
    output = shown.absolute()
    output.mkdir(parents=True, exist_ok=True)

    sessions = [(mode, corner) for mode in modes for corner in args.corners]
    failed = 0
    items = 0
    with ThreadPoolExecutor(max_workers=max(1, args.threads)) as pool:
        futures = [pool.submit(run_session, args, mode, corner, modes[mode], output, shown, tool)
                   for mode, corner in sessions]
        for (mode, corner), future in zip(sessions, futures):
            label = f"{mode} {corner}"
            items += 3
            try:
                result = future.result()
            except Failure as error:
                result = {"error": str(error)}
            if "error" in result:
                print(f"FAIL {label}: {result['error']}", flush=True)
                failed += 3
                continue
            what = f"{result['instances']} instances of {args.block}" if args.block else "no block"
            print(f"{label}: {what}, {result['warnings']} warnings, {result['seconds']:.0f} s, "
                  f"{shown / (mode + '_' + corner)}.log")
            for side in ("setup", "hold"):
                worst, total, count = result[side]
                if abs(worst) > INFINITE:
                    print(f"FAIL {label} {side}: no path timed (limit {args.limit:g} ps)")
                    failed += 1
                    continue
                verdict = "PASS" if worst >= args.limit else "FAIL"
                failed += verdict == "FAIL"
                print(f"{verdict} {label} {side}: worst slack {worst:+.1f} ps, tns {total:.1f} ps, "
                      f"{count} failing endpoints (limit {args.limit:g} ps)")
            names = result["annotation"]
            unloaded = result.get("unloaded", set())
            unannotated = [name for name in names["unannotated"] if name not in unloaded]
            partial = names["partially"]
            verdict = "FAIL" if unannotated or partial else "PASS"
            failed += verdict == "FAIL"
            listed = unannotated[:3] + partial[:3]
            example = f" ({', '.join(listed)})" if listed else ""
            print(f"{verdict} {label} parasitics: {len(unannotated)} loaded nets unannotated, {len(partial)} partially "
                  f"annotated{example}, {len(unloaded)} without loads left out (limit 0)", flush=True)
    return failed, items


if __name__ == "__main__":
    parser = argparse.ArgumentParser(description="setup and hold of the flat design, every instance of the block "
                                     "with its own parasitics, one sta session for each mode and corner")
    parser.add_argument("build", nargs="?", default="build", help="build folder (default: build)")
    parser.add_argument("--top", default="fdeq")
    parser.add_argument("--block", default="fdeq_part", help="module of the hardened block")
    parser.add_argument("--no-block", dest="block", action="store_const", const="",
                        help="time the top netlist alone, for a partition on its own")
    parser.add_argument("--top-netlist", help="default: BUILD/TOP/6_final.v")
    parser.add_argument("--top-spef", help="with {corner} (default: BUILD/TOP/6_final_{corner}.spef)")
    parser.add_argument("--block-netlist", help="default: BUILD/BLOCK/6_final.v")
    parser.add_argument("--block-spef", help="with {corner} (default: BUILD/BLOCK/6_final_{corner}.spef)")
    parser.add_argument("--sdc", action="append", metavar="MODE=FILE",
                        help="constraints of a mode, repeated (default: constraints/TOP_func.sdc and TOP_shift.sdc)")
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--output", help="default: BUILD/flat_timing")
    parser.add_argument("--limit", type=float, default=0.0, help="least setup and hold slack in ps")
    parser.add_argument("--paths", type=int, default=5, help="paths in each report")
    parser.add_argument("--threads", type=int, default=2, help="sessions at once, one thread each")
    parser.add_argument("--timeout", type=float, default=7200.0, help="seconds for each session")
    arguments = parser.parse_args()
    try:
        failed, items = main(arguments)
    except Failure as error:
        print(f"FAIL {error}")
        print(f"FAIL flat_timing {arguments.top}: not timed", flush=True)
        sys.exit(1)
    print(f"{'FAIL' if failed else 'PASS'} flat_timing {arguments.top}: {failed} of {items} items failed", flush=True)
    sys.exit(1 if failed else 0)
