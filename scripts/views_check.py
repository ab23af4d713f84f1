import argparse
import os
import re
import shutil
import signal
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).absolute().parent.parent
VTS = "LVT RVT SLVT"
MACROS = ("fakeregfile_64x64", "fakeregfile_128x64")
CORNERS = ("slow", "typical", "fast")
MODES = ("func", "shift")
FILES = (["fdeq.gds", "fdeq.lef", "fdeq.v", "fdeq_part.v", "fdeq_part.lef"]
         + [f"fdeq_{corner}.lib" for corner in CORNERS] + [f"fdeq_part_{corner}.lib" for corner in CORNERS]
         + [f"fdeq_{corner}.spef" for corner in CORNERS] + [f"fdeq_part_{corner}.spef" for corner in CORNERS]
         + [f"fdeq_{mode}.sdc" for mode in MODES])
ROUTING = [f"M{index}" for index in range(1, 10)]
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
# the kit's Liberty files hold timing groups from output ports
ALLOWED = {"STA-1212"}
# timing checked at each corner, as the constraints resolve their port delays
SIDES = {"slow": "setup", "fast": "hold"}


class Failure(Exception):
    pass


def tcl_word(text):
    if re.search(r"[{}\\\s\[\]]", str(text)):
        raise Failure(f"path not usable in Tcl: {text}")
    return str(text)


def checked(path):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise Failure(f"{path} is missing or empty")
    return path


def read_manifest(folder):
    path = checked(folder / "MANIFEST.tsv")
    lines = path.read_text().splitlines()
    if lines[0].split("\t") != ["file", "level", "database", "commit"]:
        raise Failure(f"{path}: header not understood: {lines[0]}")
    rows = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 4 or not all(fields):
            raise Failure(f"{path}:{number}: line not understood: {line}")
        rows[fields[0]] = fields[1:]
    return rows


# port bits of the top module, with their directions
def verilog_ports(path, module):
    text = checked(path).read_text()
    found = re.search(rf"^module {module} \((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not found:
        raise Failure(f"{path}: no module {module}")
    ports = {}
    for direction, high, low, name in re.findall(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(\S+);",
                                                 found.group(2), re.M):
        if high:
            for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    if not ports:
        raise Failure(f"{path}: no ports in {module}")
    return ports


def read_lef(path, macro):
    text = checked(path).read_text()
    found = re.search(rf"^MACRO {re.escape(macro)}\n(.*?)^END {re.escape(macro)}\n", text, re.S | re.M)
    if not found:
        raise Failure(f"{path}: no macro {macro}")
    pins = {}
    obstructions = {}
    size = None
    current = None
    layer = None
    for line in found.group(1).splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            current = pins.setdefault(words[1], {"direction": None, "use": None, "shapes": []})
        elif words[0] == "OBS":
            current = "OBS"
        elif words[0] == "DIRECTION" and isinstance(current, dict):
            current["direction"] = words[1].lower()
        elif words[0] == "USE" and isinstance(current, dict):
            current["use"] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            box = tuple(float(value) for value in words[1:5])
            if current == "OBS":
                obstructions.setdefault(layer, []).append(box)
            elif isinstance(current, dict):
                current["shapes"].append((layer, box))
    if size is None:
        raise Failure(f"{path}: {macro} has no SIZE")
    return size, pins, obstructions


def area(boxes):
    xs = sorted({x for box in boxes for x in (box[0], box[2])})
    total = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered, reach = 0.0, None
        for bottom, top in spans:
            if reach is None or bottom > reach:
                covered += top - bottom
                reach = top
            elif top > reach:
                covered += top - reach
                reach = top
        total += covered * (right - left)
    return total


def inside(box, boxes):
    overlaps = []
    for other in boxes:
        left, bottom = max(box[0], other[0]), max(box[1], other[1])
        right, top = min(box[2], other[2]), min(box[3], other[3])
        if left < right and bottom < top:
            overlaps.append((left, bottom, right, top))
    return abs(area(overlaps) - (box[2] - box[0]) * (box[3] - box[1])) < 1e-6


def check_lef(folder, ports):
    results = []
    size, pins, obstructions = read_lef(folder / "fdeq.lef", "fdeq")
    signals = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    missing = sorted(set(ports) - set(signals))
    extra = sorted(set(signals) - set(ports))
    wrong = sorted(name for name in set(ports) & set(signals) if signals[name]["direction"] != ports[name])
    bare = sorted(name for name, pin in signals.items() if not pin["shapes"])
    results.append((not (missing or extra or wrong or bare),
                    f"LEF signal pins: {len(signals)} for {len(ports)} ports, {len(missing)} missing, {len(extra)} "
                    f"extra, {len(wrong)} of another direction, {len(bare)} without shapes"
                    + (f" ({', '.join((missing + extra + wrong + bare)[:3])})" if missing or extra or wrong or bare else "")))
    layers = {}
    for pin in signals.values():
        for layer, box in pin["shapes"]:
            layers[layer] = layers.get(layer, 0) + 1
    results.append((bool(layers), "LEF signal pin shapes by layer: "
                    + ", ".join(f"{layer} {count}" for layer, count in sorted(layers.items()))))
    for net, use in SUPPLIES.items():
        pin = pins.get(net)
        straps = [box for layer, box in pin["shapes"] if layer == "M9"] if pin else []
        results.append((bool(pin) and pin["use"] == use and len(straps) > 0,
                        f"LEF supply pin {net}: USE {pin['use'] if pin else 'none'}, {len(straps)} M9 straps"))
    routing = [layer for layer in ROUTING if layer in obstructions]
    first = sorted(obstructions.get("M1", []))
    same = all(sorted(obstructions[layer]) == first for layer in routing)
    covered = area(first)
    box_area = size[0] * size[1]
    outside = sorted({name for name, pin in pins.items() for layer, box in pin["shapes"] if not inside(box, first)})
    results.append((routing == ROUTING and same and 0 < covered < box_area and not outside,
                    f"LEF obstructions: M1 to M9 {'alike' if same else 'not alike'} ({len(routing)} layers), "
                    f"{covered:.0f} um2 of the {box_area:.0f} um2 box, {len(outside)} pins outside them"
                    + (f" ({', '.join(outside[:3])})" if outside else "")))
    return results


# the partition's netlist against its abstract, and the design named in each SPEF
def check_partition(folder):
    results = []
    ports = verilog_ports(folder / "fdeq_part.v", "fdeq_part")
    size, pins, obstructions = read_lef(folder / "fdeq_part.lef", "fdeq_part")
    signals = {name for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    results.append((signals == set(ports), f"partition netlist and LEF: {len(ports)} ports, {len(signals)} signal pins, "
                    f"{len(signals ^ set(ports))} in one only"))
    for level in ("fdeq", "fdeq_part"):
        for corner in CORNERS:
            path = folder / f"{level}_{corner}.spef"
            with open(path) as handle:
                head = handle.read(4096)
            found = re.search(r'^\*DESIGN "(\S+)"', head, re.M)
            results.append((bool(found) and found.group(1) == level,
                            f"{path.name}: design {found.group(1) if found else 'not named'}"))
    return results


def exceptions(sdc):
    text = checked(sdc).read_text().replace("\\\n", " ")
    ports = set()
    for line in text.splitlines():
        if re.match(r"set_(max_delay|min_delay|false_path|multicycle_path)\b", line):
            ports.update(re.findall(r"get_ports \{(\S+?)\}", line))
    return ports


def wrapper(ports, path):
    names = sorted({re.sub(r"\[\d+\]$", "", name) for name in ports})
    widths = {}
    for name in ports:
        found = re.fullmatch(r"(\S+)\[(\d+)\]", name)
        if found:
            widths[found.group(1)] = max(widths.get(found.group(1), 0), int(found.group(2)))
    lines = [f"module fdeq_chip ({', '.join(names)});"]
    for name in names:
        direction = next(ports[bit] for bit in ports if re.sub(r"\[\d+\]$", "", bit) == name)
        lines.append(f"  {direction} {f'[{widths[name]}:0] ' if name in widths else ''}{name};")
    lines.append(f"  fdeq u_fdeq ({', '.join(f'.{name}({name})' for name in names)});")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


# worst slack of the paths from each input and to each output
def port_slacks(side):
    side = "max" if side == "setup" else "min"
    return [
        f"foreach port [all_inputs -no_clocks] {{",
        f"  foreach end [find_timing_paths -from $port -path_delay {side} -group_path_count 1 -endpoint_path_count 1] {{",
        "    puts [format \"views_check port %s %.4f %s\" [get_full_name $port] [sta::time_sta_ui [$end slack]] \\",
        "      [get_full_name [[[$end path] start_path] pin]]]",
        "  }",
        "}",
        f"foreach port [all_outputs] {{",
        f"  foreach end [find_timing_paths -to $port -path_delay {side} -group_path_count 1 -endpoint_path_count 1] {{",
        "    puts [format \"views_check port %s %.4f %s\" [get_full_name $port] [sta::time_sta_ui [$end slack]] \\",
        "      [get_full_name [[[$end path] start_path] pin]]]",
        "  }",
        "}",
    ]


# drivers without a load are listed apart, though they have no wire to extract
def unloaded(report):
    return [
        f"set handle [open {tcl_word(report)}]",
        "foreach line [split [read $handle] \\n] {",
        "  if {![regexp {^ (\\S+)$} $line -> driver]} continue",
        "  set pin [sta::find_pin $driver]",
        "  if {$pin eq \"NULL\"} { set pin [sta::get_port_pin [get_ports $driver]] }",
        "  set loads 0",
        "  foreach vertex [$pin vertices] {",
        "    set edges [$vertex out_edge_iterator]",
        "    while {[$edges has_next]} {",
        "      if {[[$edges next] role] eq \"wire\"} { incr loads }",
        "    }",
        "    $edges finish",
        "  }",
        "  if {!$loads} { puts \"views_check unloaded $driver\" }",
        "}",
        "close $handle",
    ]


def liberty(corner, extra):
    return [f"foreach file [kit_liberty {corner} {{{VTS}}}] {{", "  read_liberty $file", "}"] + \
        [f"read_liberty {tcl_word(path)}" for path in extra]


def readback_script(folder, corner, mode, work, name):
    lines = [
        f"source {tcl_word(ROOT / 'flow/lib/kit.tcl')}",
        "suppress_message STA 1212",
        "read_lef [kit_tech_lef]",
        f"foreach lef [kit_cell_lefs {{{VTS}}}] {{", "  read_lef $lef", "}",
        f"foreach macro {{{' '.join(MACROS)}}} {{", "  read_lef [kit_macro_lef $macro]", "}",
        f"read_lef {tcl_word(folder / 'fdeq_part.lef')}",
        f"read_lef {tcl_word(folder / 'fdeq.lef')}",
    ] + liberty(corner, [folder / f"fdeq_part_{corner}.lib"]) + [
        f"read_verilog {tcl_word(folder / 'fdeq.v')}",
        "link_design fdeq",
        f"read_spef {tcl_word(folder / f'fdeq_{corner}.spef')}",
        f"read_sdc {tcl_word(folder / f'fdeq_{mode}.sdc')}",
        f"report_parasitic_annotation -report_unannotated > {tcl_word(work / (name + '_parasitics.rpt'))}",
    ] + unloaded(work / (name + "_parasitics.rpt")) + [
        "set master [[ord::get_db] findMaster fdeq]",
        "set blocks 0",
        "foreach inst [[ord::get_db_block] getInsts] {",
        "  if {[[$inst getMaster] isBlock]} { incr blocks }",
        "}",
        "puts \"views_check master [expr {$master eq {NULL} ? 0 : [llength [$master getMTerms]]}] blocks $blocks\"",
    ] + (port_slacks(SIDES[corner]) if mode == "func" and corner in SIDES else []) + ["puts \"views_check done\""]
    return "\n".join(lines) + "\n"


def reference_script(folder, corner, work):
    lines = [
        f"source {tcl_word(ROOT / 'flow/lib/kit.tcl')}",
        "suppress_msg 1212",
    ] + liberty(corner, [folder / f"fdeq_part_{corner}.lib"]) + [
        f"read_verilog {tcl_word(folder / 'fdeq.v')}",
        "link_design fdeq",
        f"read_spef {tcl_word(folder / f'fdeq_{corner}.spef')}",
        "set ::clock_tree_built 1",
        f"read_sdc {tcl_word(ROOT / 'constraints/fdeq_func.sdc')}",
    ] + port_slacks(SIDES[corner]) + ["puts \"views_check done\""]
    return "\n".join(lines) + "\n"


def model_script(folder, corner, work):
    sdc = work / "wrapper_func.sdc"
    lines = [
        f"source {tcl_word(ROOT / 'flow/lib/kit.tcl')}",
        "suppress_msg 1212",
    ] + liberty(corner, [folder / f"fdeq_{corner}.lib"]) + [
        f"read_verilog {tcl_word(work / 'wrapper.v')}",
        "link_design fdeq_chip",
        f"read_sdc {tcl_word(sdc)}",
    ] + port_slacks(SIDES[corner]) + ["puts \"views_check done\""]
    return "\n".join(lines) + "\n"


def run(tool, script, work, name, args):
    path = work / f"{name}.tcl"
    log = work / f"{name}.log"
    path.write_text(script)
    command = [tool, "-no_init", "-no_splash", "-exit", str(path)]
    if Path(tool).name == "openroad":
        command[1:1] = ["-threads", str(args.threads)]
    started = time.monotonic()
    with open(log, "w") as handle:
        # a process group of its own, so that a time-out stops the whole session
        process = subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT,
                                   start_new_session=True)
        try:
            process.wait(timeout=args.timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise Failure(f"{name}: timed out (limit {args.timeout:g} s), see {log}")
    text = log.read_text(errors="replace")
    lines = text.splitlines()
    if process.returncode != 0 or "views_check done" not in lines:
        errors = [line.strip() for line in lines if re.search(r"error", line, re.IGNORECASE)][:3]
        raise Failure(f"{name}: {Path(tool).name} exited with {process.returncode}, see {log}: "
                      + (" | ".join(errors) or "no error line"))
    findings = []
    for line in lines:
        if line.startswith("views_check "):
            continue
        found = re.search(r"(WARNING|ERROR) (\w+-\d+)", line) or re.match(r"(Warning|Error):", line)
        if found and not (found.lastindex == 2 and found.group(2) in ALLOWED):
            findings.append(line.strip())
    return {"log": log, "lines": lines, "findings": findings, "seconds": time.monotonic() - started}


def parse_log(result):
    found = {"slacks": {}, "unloaded": set(), "master": None}
    for line in result["lines"]:
        if not line.startswith("views_check "):
            continue
        words = line.split()
        if words[1] == "port" and len(words) == 5:
            try:
                found["slacks"][words[2]] = (float(words[3]), words[4])
                continue
            except ValueError:
                pass
        elif words[1] == "unloaded" and len(words) == 3:
            found["unloaded"].add(words[2])
            continue
        elif words[1] == "master" and len(words) == 5 and words[2].isdigit() and words[4].isdigit():
            found["master"] = (int(words[2]), int(words[4]))
            continue
        elif line == "views_check done":
            continue
        raise Failure(f"{result['log']}: line not understood: {line}")
    return found


# drivers without parasitics, or with loads missing from theirs
def annotation(path):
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
            raise Failure(f"{path}: line not understood: {line.strip()}")
    if set(counts) != set(names) or any(counts[key] != len(names[key]) for key in names):
        raise Failure(f"{path}: the driver counts do not match the lists")
    return names


def worst(slacks, names):
    timed = [(slacks[name][0], name) for name in names if name in slacks]
    return min(timed) if timed else (None, None)


def main(args):
    folder = Path(args.folder)
    for tool in ("openroad", "sta"):
        if not shutil.which(tool):
            raise Failure(f"{tool} is not on PATH")
    os.environ.setdefault("FLOW_HOME", "/opt/orfs/flow")
    rows = read_manifest(folder)
    items = []
    listed = sorted(set(FILES) - set(rows))
    absent = [name for name in rows if not (folder / name).is_file() or (folder / name).stat().st_size == 0]
    items.append((not listed and not absent, f"manifest: {len(rows)} files, {len(listed)} views not listed, "
                  f"{len(absent)} listed but missing or empty" + (f" ({', '.join((listed + absent)[:3])})" if listed or absent else "")))
    for name in FILES:
        checked(folder / name)
    ports = verilog_ports(folder / "fdeq.v", "fdeq")
    items.extend(check_lef(folder, ports))
    items.extend(check_partition(folder))

    work = Path(args.work or folder.parent / "work" / folder.name / "check").absolute()
    work.mkdir(parents=True, exist_ok=True)
    folder = folder.absolute()
    wrapper(ports, work / "wrapper.v")
    text = (folder / "fdeq_func.sdc").read_text()
    if "source " in text or "-reference_pin" in text:
        raise Failure(f"{folder / 'fdeq_func.sdc'} holds a source line or a reference pin")
    (work / "wrapper_func.sdc").write_text(re.sub(r"^current_design fdeq$", "current_design fdeq_chip", text, flags=re.M))
    skipped = exceptions(folder / "fdeq_func.sdc") | {"clk", "pclk"}

    openroad, sta = shutil.which("openroad"), shutil.which("sta")
    table = []
    for corner in args.corners:
        for mode in MODES:
            name = f"readback_{mode}_{corner}"
            result = run(openroad, readback_script(folder, corner, mode, work, name), work, name, args)
            found = parse_log(result)
            mterms, blocks = found["master"] or (0, 0)
            names = annotation(work / f"{name}_parasitics.rpt")
            names["unannotated"] = [driver for driver in names["unannotated"] if driver not in found["unloaded"]]
            items.append((not result["findings"], f"read-back {mode} {corner}: {len(result['findings'])} errors or "
                          f"warnings, {result['seconds']:.0f} s, {result['log']}"
                          + (f" ({' | '.join(result['findings'][:3])})" if result["findings"] else "")))
            items.append((mterms == len(ports) + len(SUPPLIES) and blocks > 0,
                          f"read-back {mode} {corner}: LEF master fdeq with {mterms} pins for {len(ports)} ports "
                          f"and {len(SUPPLIES)} supplies, {blocks} partition and macro instances linked"))
            items.append((not names["unannotated"] and not names["partially"],
                          f"read-back {mode} {corner}: {len(names['unannotated'])} drivers unannotated, "
                          f"{len(names['partially'])} partially annotated, {len(found['unloaded'])} without loads left out"
                          + (f" ({', '.join((names['unannotated'] + names['partially'])[:3])})"
                             if names["unannotated"] or names["partially"] else "")))
            if mode == "func":
                views_slacks = found["slacks"]

        if corner not in SIDES:
            continue
        reference = run(sta, reference_script(folder, corner, work), work, f"reference_{corner}", args)
        model = run(sta, model_script(folder, corner, work), work, f"model_{corner}", args)
        for result in (reference, model):
            items.append((not result["findings"], f"{result['log'].stem}: {len(result['findings'])} errors or warnings, "
                          f"{result['seconds']:.0f} s" + (f" ({' | '.join(result['findings'][:3])})" if result["findings"] else "")))
        reference_slacks = parse_log(reference)["slacks"]
        model_slacks = parse_log(model)["slacks"]
        side = SIDES[corner]
        for direction in ("input", "output"):
            names = [name for name, kind in ports.items() if kind == direction and name not in skipped]
            timed = [set(name for name in names if name in slacks) for slacks in (reference_slacks, views_slacks, model_slacks)]
            items.append((timed[0] == timed[1] == timed[2] and timed[0],
                          f"{direction}s timed for {side} at {corner}: {len(timed[0])} in the database, "
                          f"{len(timed[1])} on the netlist with the views SDC, {len(timed[2])} through the Liberty"
                          + (f" (differ: {', '.join(sorted((timed[0] | timed[1] | timed[2]) - (timed[0] & timed[1] & timed[2]))[:3])})"
                             if not timed[0] == timed[1] == timed[2] else "")))
            table.append((corner, side, direction, worst(reference_slacks, names),
                          worst(views_slacks, names), worst(model_slacks, names)))
            differences = [(abs(model_slacks[name][0] - reference_slacks[name][0]), name)
                           for name in timed[0] & timed[2]]
            if differences:
                largest = max(differences)
                print(f"{corner} {side} {direction}s: largest difference of one port between the Liberty and "
                      f"the database {largest[0]:.2f} ps at {largest[1]} "
                      f"(database from {reference_slacks[largest[1]][1]}, Liberty from {model_slacks[largest[1]][1]})")

    print(f"{'corner':<8}{'check':<7}{'ports':<8}{'database, sign-off SDC':>34}{'netlist, views SDC':>30}"
          f"{'wrapper, Liberty':>30}{'difference':>12}")
    for corner, side, direction, reference, views, model in table:
        cells = [f"{value:+9.2f} {name:<20}" if value is not None else f"{'no path':>30}"
                 for value, name in (reference, views, model)]
        difference = max(abs(model[0] - reference[0]), abs(views[0] - reference[0])) \
            if None not in (reference[0], views[0], model[0]) else None
        print(f"{corner:<8}{side:<7}{direction + 's':<8}{cells[0]:>34}{cells[1]:>30}{cells[2]:>30}"
              f"{'' if difference is None else f'{difference:12.2f}'}")
        items.append((difference is not None and difference <= args.tolerance,
                      f"worst {direction} port {side} at {corner}: Liberty and views SDC within "
                      + (f"{difference:.2f} ps" if difference is not None else "no path")
                      + f" of the database (limit {args.tolerance:g} ps)"))
    print(f"ports left out: {', '.join(sorted(skipped))} (clocks, and ports under a path exception)")
    return items


if __name__ == "__main__":
    parser = argparse.ArgumentParser(description="read a set of hand-off views back in fresh OpenROAD and OpenSTA "
                                     "sessions and compare the Liberty's port slacks with the database's")
    parser.add_argument("folder", help="a set of views, such as build/views/final")
    parser.add_argument("--work", help="default: FOLDER/../work/SET/check")
    parser.add_argument("--corners", nargs="+", default=list(CORNERS), choices=CORNERS,
                        help="corners read back; port slacks are compared at slow and fast")
    parser.add_argument("--tolerance", type=float, default=3.0, help="ps between the worst port slacks")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=float, default=1800.0, help="seconds for each session")
    arguments = parser.parse_args()
    try:
        results = main(arguments)
    except Failure as error:
        print(f"FAIL {error}")
        print(f"FAIL views_check {arguments.folder}: not checked", flush=True)
        sys.exit(1)
    failed = 0
    for passed, text in results:
        failed += not passed
        print(f"{'PASS' if passed else 'FAIL'} {text}")
    print(f"{'PASS' if not failed else 'FAIL'} views_check {arguments.folder}: {failed} of {len(results)} items failed",
          flush=True)
    sys.exit(1 if failed else 0)
