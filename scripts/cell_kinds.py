import argparse
import re
import sys
from collections import Counter
from pathlib import Path

import odb

from design_cells import is_physical, read_design
from kit_cells import KitError, vt_of

KINDS = ("logic", "scan", "clock tree", "port buffers", "long-wire repeaters", "hold buffers",
         "slew and timing repair", "tie cells")
BUFFER = r"(BUF|INV|HB)"

# kind, instance name and master of the cells that the flow adds
INSERTED = [
    ("scan", r"scan_inverter_\w+", r"INV"),
    ("scan", r"scan_en_buffer\d+", BUFFER),
    ("clock tree", r"clkbuf_\S+|clkload\d+|delaybuf_\d+_\S+", BUFFER),
    ("clock tree", r"clock_(tap|delay)_[a-z]+(_\d+)?|clock_delay_\d+_\d+|clock_leaf_\d+|clock_root_buffer",
     BUFFER),
    ("clock tree", r"memory_clock_buffer_\d+|\S+_clock_buffer|\S+_clock_delay_\d+", BUFFER),
    ("port buffers", r"(input|output)\d+", BUFFER),
    ("long-wire repeaters", r"wire\d+", BUFFER),
    ("hold buffers", r"hold\d+", BUFFER),
    ("slew and timing repair", r"(load_slew|fanout|place|rebuffer|split|gate_clone)\d*", BUFFER),
    ("slew and timing repair", r"clone\d+", r"\w+"),
    ("slew and timing repair", r"(?!scan_en_)\S+_buffer\d+", BUFFER),
]

parser = argparse.ArgumentParser(description="placed cells of a level by the kind of step that put them there")
parser.add_argument("database", help="placed or routed .odb (under openroad -python)")
parser.add_argument("--synth", help="synthesized netlist (default: 1_synth.v beside the database)")
args = parser.parse_args()
synth_path = Path(args.synth) if args.synth else Path(args.database).parent / "1_synth.v"


def function_of(master):
    match = re.match(r"(.+?)x(p?\d+)\w*_ASAP7_75t_(R|L|SL)$", master)
    return match.group(1) if match else master


def clock_network(block):
    members = set()
    seen = set()
    nets = [bterm.getNet() for bterm in block.getBTerms()
            if bterm.getNet() is not None and bterm.getNet().getSigType() == "CLOCK"]
    while nets:
        net = nets.pop()
        if net.getName() in seen:
            continue
        seen.add(net.getName())
        for iterm in net.getITerms():
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            through = re.match(BUFFER, master) or (master.startswith("ICG") and iterm.getMTerm().getName() == "CLK")
            if not iterm.isInputSignal() or not through:
                continue
            members.add(inst.getName())
            for output in inst.getITerms():
                if output.isOutputSignal() and output.getNet() is not None:
                    nets.append(output.getNet())
    return members


def inserted_kind(name, master, clocked):
    kinds = {kind for kind, name_pattern, master_pattern in INSERTED
             if re.fullmatch(name_pattern, name) and re.match(master_pattern, master)}
    # repair_clock_nets names its repeaters on the clock trunk like those of signal wires
    if kinds == {"long-wire repeaters"} and clocked:
        kinds = {"clock tree"}
    if master.startswith("TIE"):
        kinds.add("tie cells")
    return kinds


def synthesized_kind(master, synth_master):
    if master.startswith("TIE"):
        return {"tie cells"}
    if master.startswith("ICG"):
        return {"clock tree"}
    if master.startswith("SDF") and function_of(synth_master) in ("DFFHQN", "SDFH"):
        return {"scan"}
    if function_of(master) != function_of(synth_master):
        return set()
    return {"logic"} if master == synth_master else {"slew and timing repair"}


try:
    top, synthesized = read_design(synth_path)
    if not Path(args.database).is_file() or Path(args.database).stat().st_size == 0:
        raise KitError(f"{args.database} is missing or empty")
    if Path(args.database).suffix != ".odb":
        raise KitError(f"{args.database}: only a database is read")
except KitError as error:
    print(f"FAIL {error}")
    sys.exit(1)

database = odb.dbDatabase.create()
odb.read_db(database, args.database)
chip = database.getChip()
if chip is None or chip.getBlock() is None:
    print(f"FAIL {args.database} holds no design")
    sys.exit(1)
block = chip.getBlock()
if block.getName() != top:
    print(f"FAIL {args.database} holds {block.getName()}, {synth_path} holds {top}")
    sys.exit(1)

# bracket escapes differ between the netlist and the database
synthesized = {name.replace("\\", ""): cell for name, cell in synthesized.items() if vt_of(cell["master"])}
clocked = clock_network(block)

final = Counter()
origin = Counter()
area = Counter()
set_aside = Counter()
unclassified = []
clock_outside = []
present = set()
for inst in block.getInsts():
    master = inst.getMaster()
    master_name = master.getName()
    if master.isBlock():
        set_aside[master_name] += 1
        continue
    if is_physical(master.getType()):
        if master.getType() == "CORE_SPACER":
            set_aside["decap" if master_name.startswith("DECAP") else "fill"] += 1
        else:
            set_aside["taps" if "WELLTAP" in master.getType() or "ENDCAP" in master.getType() else "antenna"] += 1
        continue
    raw_name = inst.getName()
    name = raw_name.replace("\\", "")
    if name in synthesized:
        present.add(name)
        kinds = synthesized_kind(master_name, synthesized[name]["master"])
        if len(kinds) == 1:
            origin[next(iter(kinds))] += 1
    else:
        kinds = inserted_kind(name, master_name, raw_name in clocked)
    if len(kinds) != 1:
        unclassified.append(f"{name} ({master_name}{', ' + ' or '.join(sorted(kinds)) if kinds else ''})")
        continue
    kind = next(iter(kinds))
    final[kind] += 1
    area[kind] += master.getWidth() * master.getHeight() / block.getDbUnitsPerMicron() ** 2
    if raw_name in clocked and kind != "clock tree":
        clock_outside.append(f"{name} ({kind})")

removed = len(synthesized) - len(present)
total = sum(final.values()) + len(unclassified)
print(f"design {top} from {args.database}, synthesis {synth_path}")
print(f"{'kind':24s} {'synthesis':>10s} {'final':>10s} {'added':>10s} {'area um2':>10s}")
for kind in KINDS:
    print(f"{kind:24s} {origin[kind]:10,d} {final[kind]:10,d} {final[kind] - origin[kind]:+10,d} "
          f"{area[kind]:10.1f}")
if unclassified:
    print(f"{'unclassified':24s} {'':10s} {len(unclassified):10,d}")
print(f"{'removed':24s} {removed:10,d} {0:10,d} {-removed:+10,d}")
print(f"{'total':24s} {len(synthesized):10,d} {total:10,d} {total - len(synthesized):+10,d} "
      f"{sum(area.values()):10.1f}")
print("not counted: " + ", ".join(f"{count:,d} {label}" for label, count in sorted(set_aside.items())))

failures = 0


def item(label, figure, limit, passed):
    global failures
    failures += not passed
    print(f"{'PASS' if passed else 'FAIL'} {label}: {figure} (limit {limit})")


item("cells", f"{total:,d}", "more than 0", total > 0)
item("cells of exactly one kind", f"{total - len(unclassified):,d} of {total:,d}"
     + (f", not {', '.join(unclassified[:5])}" if unclassified else ""), "every cell", not unclassified)
item("clock network cells outside the clock tree", len(clock_outside)
     and ", ".join(clock_outside[:5]), 0, not clock_outside)
sys.exit(1 if failures else 0)
