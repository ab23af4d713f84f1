import argparse
import os
import re
import sys
from pathlib import Path

import odb

from kit_cells import KitError, sequential_cells

PLAN = {
    "fdeq_part": {"layer": "M6", "chains": 2, "macros": 6},
    "fdeq": {"layer": "M7", "chains": 19, "partitions": 8},
}
UTILIZATION = (54.0, 50.0, 58.0)
CHANNEL_LIMIT_UM = 12.0
SYNC_NAMES = ("stage_first", "stage_last")
EDGE_TOLERANCE_UM = 0.01

parser = argparse.ArgumentParser(description="floorplan and scan targets of one level")
parser.add_argument("level", choices=sorted(PLAN))
parser.add_argument("database")
parser.add_argument("--no-chains", action="store_true", help="the stage has no scan chains yet")
parser.add_argument("--halo", type=float, help="least clearance around macros in um (default: above 0)")
parser.add_argument("--flow-setup", help="the level's flow settings (default: flow/LEVEL/setup.tcl)")
parser.add_argument("--sync-list", help="synchronizer registers kept off scan "
                    "(default: 1_synth_scan_exclude.txt beside the database)")
parser.add_argument("--listed-miss", action="append", default=[], metavar="ITEM",
                    help="an item known to fail and listed as open (utilization); it is reported "
                    "as MISS, and the check fails if it passes")
args = parser.parse_args()
plan = PLAN[args.level]
failures = 0
for name in args.listed_miss:
    if name != "utilization" or args.level != "fdeq_part":
        print(f"FAIL listed miss '{name}' is not an item of {args.level}")
        sys.exit(1)


def item(label, figure, limit, passed):
    global failures
    failures += not passed
    print(f"{'PASS' if passed else 'FAIL'} {label}: {figure} (limit {limit})")


def stop(message):
    print(f"FAIL {message}")
    sys.exit(1)


path = Path(args.database)
if not path.is_file() or path.stat().st_size == 0:
    stop(f"{path} is missing or empty")
try:
    sequential = sequential_cells()
except KitError as error:
    stop(str(error))
database = odb.dbDatabase.create()
odb.read_db(database, str(path))
block = database.getChip().getBlock()
if block.getName() != args.level:
    stop(f"{path} holds {block.getName()}, not {args.level}")
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()


def um(value):
    return value / dbu


def box_um(box):
    return f"({um(box.xMin()):.1f}, {um(box.yMin()):.1f})-({um(box.xMax()):.1f}, {um(box.yMax()):.1f})"


def overlaps(a, b):
    return a.xMin() < b[2] and b[0] < a.xMax() and a.yMin() < b[3] and b[1] < a.yMax()


def is_buffer(master):
    if master.isBlock() or master.getName() in sequential:
        return False
    signals = [m for m in master.getMTerms() if m.getSigType() in ("SIGNAL", "CLOCK")]
    directions = sorted(m.getIoType() for m in signals)
    return directions == ["INPUT", "OUTPUT"]


instances = list(block.getInsts())
macros = [inst for inst in instances if inst.getMaster().isBlock()]
cells = [inst for inst in instances if not inst.getMaster().isBlock()]
placed = [inst for inst in cells if inst.isPlaced()]
print(f"{args.level} from {path}: die {box_um(die)} um, core {box_um(core)} um, "
      f"{len(cells)} cells ({len(placed)} placed), {len(macros)} macros")

# utilization
if args.level == "fdeq_part":
    area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in instances
               if inst.getMaster().getType() != "CORE_SPACER")
    share = 100.0 * area / core.area() if core.area() else 0.0
    target, low, high = UTILIZATION
    label = "utilization (cells, taps and macros over the core)"
    limit = f"{low:.0f} to {high:.0f}% around {target:.0f}%"
    passed = low <= share <= high
    if "utilization" not in args.listed_miss:
        item(label, f"{share:.1f}%", limit, passed)
    elif passed:
        item(label, f"{share:.1f}%", f"{limit}; listed as a miss but met, so take it off the list", False)
    else:
        print(f"MISS {label}: {share:.1f}% (limit {limit}, listed as open)")

# routing layers
tech = database.getTech()
top_level = tech.findLayer(plan["layer"]).getRoutingLevel()
setup = Path(args.flow_setup or f"flow/{args.level}/setup.tcl")
setting = re.search(r"^\s*set\s+top_routing_layer\s+(\S+)", setup.read_text(), re.M) if setup.is_file() else None
sources = []
if block.getMaxRoutingLayer() > 0:
    sources.append(("signal", "database", tech.findRoutingLayer(block.getMaxRoutingLayer())))
if block.getMaxLayerForClock() > 0:
    sources.append(("clock", "database", tech.findRoutingLayer(block.getMaxLayerForClock())))
if setting:
    sources.append(("signal", str(setup), tech.findLayer(setting.group(1))))
if not any(label == "signal" for label, _, _ in sources):
    item("top signal routing layer", f"set neither in the database nor in {setup}", plan["layer"], False)
for label, source, layer in sources:
    level = layer.getRoutingLevel() if layer else 0
    item(f"top {label} routing layer ({source})", layer.getName() if layer else "unknown layer", plan["layer"],
         level == top_level if label == "signal" else 0 < level <= top_level)

# halos
def clearance(a, b):
    return max(a.xMin() - b.xMax(), b.xMin() - a.xMax(), a.yMin() - b.yMax(), b.yMin() - a.yMax())


if not macros:
    item("macros", 0, "more than 0", False)
else:
    neighbours = [(row.getName(), row.getBBox()) for row in block.getRows()]
    neighbours += [(inst.getName(), inst.getBBox()) for inst in placed]
    if not neighbours:
        item("rows and placed cells", 0, "more than 0", False)
    else:
        gap, near, macro = min((clearance(box, m.getBBox()), name, m.getName())
                               for m in macros for name, box in neighbours)
        limit = f"at least {args.halo:g} um" if args.halo else "above 0"
        item("least clearance between a macro and a row or cell", f"{um(gap):.3f} um ({near} at {macro})",
             limit, um(gap) >= args.halo - 1e-6 if args.halo else gap > 0)

# macros of the partition
if args.level == "fdeq_part":
    item("macros", len(macros), plan["macros"], len(macros) == plan["macros"])
    middle = (core.xMin() + core.xMax()) / 2
    for macro in sorted(macros, key=lambda inst: inst.getName()):
        box = macro.getBBox()
        pins = [it.getBBox() for it in macro.getITerms() if it.getSigType() == "SIGNAL"]
        if not pins:
            item(f"{macro.getName()} pin side", "no signal pins", "pins face the datapath", False)
            continue
        pin_x = sum((pin.xMin() + pin.xMax()) / 2 for pin in pins) / len(pins)
        pin_y = sum((pin.yMin() + pin.yMax()) / 2 for pin in pins) / len(pins)
        dx = (pin_x - (box.xMin() + box.xMax()) / 2) / box.getDX()
        dy = (pin_y - (box.yMin() + box.yMax()) / 2) / box.getDY()
        side = ("east" if dx > 0 else "west") if abs(dx) >= abs(dy) else ("north" if dy > 0 else "south")
        west = (box.xMin() + box.xMax()) / 2 < middle
        wanted = ("MY", "east") if west else ("R0", "west")
        item(f"{macro.getName()} in the {'west' if west else 'east'} column",
             f"{macro.getOrient()}, pins {side}", f"{wanted[0]}, pins {wanted[1]}",
             (macro.getOrient(), side) == wanted)

# partitions, channels and the notch of the top
if args.level == "fdeq":
    notch = ((die.xMin() + die.xMax()) // 2, (die.yMin() + die.yMax()) // 2, die.xMax(), die.yMax())
    notch_text = f"x {um(notch[0]):g}-{um(notch[2]):g}, y {um(notch[1]):g}-{um(notch[3]):g} um"
    intruders = [inst.getName() for inst in instances if inst.isPlaced() and overlaps(inst.getBBox(), notch)]
    intruders += sorted({t.getName() for t in block.getBTerms() for pin in t.getBPins() for box in pin.getBoxes()
                         if overlaps(box, notch)})
    intruders += [row.getName() for row in block.getRows() if overlaps(row.getBBox(), notch)]
    item(f"instances, pins and rows in the notch {notch_text}", len(intruders), 0, not intruders)
    for name in intruders[:5]:
        print(f"  {name}")

    partitions = {}
    for inst in macros:
        match = re.fullmatch(r"u_part_(\d)", inst.getName())
        if match and inst.getMaster().getName() == "fdeq_part":
            partitions[int(match.group(1))] = inst
    others = [inst.getName() for inst in macros if inst not in partitions.values()]
    item("partitions u_part_0 to u_part_7", len(partitions), plan["partitions"],
         sorted(partitions) == list(range(plan["partitions"])) and not others)
    lower = [partitions[p] for p in range(5) if p in partitions]
    upper = [partitions[p] for p in range(5, 8) if p in partitions]
    for row, members in (("lower", lower), ("upper", upper)):
        for inst in members:
            box = inst.getBBox()
            in_row = box.yMax() <= notch[1] if row == "lower" else box.yMin() >= notch[1]
            item(f"{inst.getName()} at {box_um(box)}", f"{'lower' if box.yMax() <= notch[1] else 'upper'} row, "
                 f"{inst.getOrient()}", f"{row} row, R0", in_row and inst.getOrient() == "R0")
        order = [inst.getName() for inst in sorted(members, key=lambda inst: inst.getBBox().xMin())]
        item(f"{row} row west to east", " ".join(order), " ".join(inst.getName() for inst in members),
             order == [inst.getName() for inst in members])

    # channels
    pairs = list(zip(lower, lower[1:])) + list(zip(upper, upper[1:]))
    for west, east in pairs:
        width = um(east.getBBox().xMin() - west.getBBox().xMax())
        item(f"channel {west.getName()} to {east.getName()}", f"{width:.2f} um",
             f"above 0, at most {CHANNEL_LIMIT_UM:g} um", 0 < width <= CHANNEL_LIMIT_UM)
    for below in lower:
        for above in upper:
            a, b = below.getBBox(), above.getBBox()
            if a.xMin() < b.xMax() and b.xMin() < a.xMax():
                width = um(b.yMin() - a.yMax())
                item(f"channel {below.getName()} to {above.getName()}", f"{width:.2f} um",
                     f"above 0, at most {CHANNEL_LIMIT_UM:g} um", 0 < width <= CHANNEL_LIMIT_UM)

# pins
tolerance = EDGE_TOLERANCE_UM * dbu
lower_leg_top = (die.yMin() + die.yMax()) // 2


def pin_side(box):
    sides = []
    if box.yMin() <= die.yMin() + tolerance:
        sides.append("south")
    if box.yMax() >= die.yMax() - tolerance:
        sides.append("north")
    if box.xMin() <= die.xMin() + tolerance:
        sides.append("west" if args.level == "fdeq_part" or box.yMax() <= lower_leg_top else "west upper")
    if box.xMax() >= die.xMax() - tolerance:
        sides.append("east" if args.level == "fdeq_part" or box.yMax() <= lower_leg_top else "east upper")
    return sides


if args.level == "fdeq_part":
    groups = [("signal pins", r".*", "south")]
else:
    groups = [("in_* and err_* pins", r"(in|err)_.*", "west"), ("out_* pins", r"out_.*", "east"),
              ("APB pins", r"p.*", "north")]
terms = [t for t in block.getBTerms() if t.getSigType() not in ("POWER", "GROUND")]
for label, pattern, side in groups:
    members = [t for t in terms if re.fullmatch(pattern, t.getName())]
    wrong = [t.getName() for t in members if not t.getBPins() or side not in pin_side(t.getBBox())]
    where = "" if args.level == "fdeq_part" or side == "north" else " of the lower leg"
    item(f"{label} on the {side} edge{where}", f"{len(members) - len(wrong)} of {len(members)}",
         "all", members and not wrong)
    for name in wrong[:5]:
        print(f"  {name}")

# scan chains


def scan_pin(master, pin):
    kind = sequential.get(master.getName())
    return (kind == "flip-flop" and pin == "SI") or (kind == "latch" and pin == "D")


def successors(net, seen):
    found = []
    for term in net.getBTerms():
        if term.getIoType() == "OUTPUT" and term.getName().startswith("scan_out"):
            found.append(term)
    for it in net.getITerms():
        inst, pin = it.getInst(), it.getMTerm().getName()
        if it.getIoType() != "INPUT" or inst in seen:
            continue
        master = inst.getMaster()
        if master.isBlock() and re.fullmatch(r"scan_in(\[\d+\])?", pin):
            found.append((inst, pin.replace("scan_in", "scan_out")))
        elif scan_pin(master, pin):
            found.append((inst, None))
        elif is_buffer(master):
            seen.add(inst)
            for out in inst.getITerms():
                if out.getIoType() == "OUTPUT" and out.getNet():
                    found += successors(out.getNet(), seen)
    return found


def clock_root(net):
    for _ in range(1000):
        if net is None:
            return "unconnected"
        for term in net.getBTerms():
            if term.getIoType() == "INPUT":
                return term.getName()
        drivers = [it for it in net.getITerms() if it.getIoType() == "OUTPUT"]
        if len(drivers) != 1:
            return f"{net.getName()} ({len(drivers)} drivers)"
        inst = drivers[0].getInst()
        master = inst.getMaster()
        if sequential.get(master.getName()) == "clock gate":
            inputs = [it for it in inst.getITerms() if it.getIoType() == "INPUT"
                      and (it.getSigType() == "CLOCK" or it.getMTerm().getName() == "CLK")]
        elif is_buffer(master):
            inputs = [it for it in inst.getITerms() if it.getIoType() == "INPUT" and it.getSigType() != "POWER"]
        else:
            return f"{inst.getName()}/{drivers[0].getMTerm().getName()}"
        net = inputs[0].getNet() if inputs else None
    return "clock trace too deep"


def element_clock(inst):
    clocks = [it for it in inst.getITerms() if it.getSigType() == "CLOCK" or it.getMTerm().getName() in ("CLK", "clk")]
    return clock_root(clocks[0].getNet()) if clocks else "no clock pin"


def walk(index):
    start = block.findBTerm(f"scan_in[{index}]")
    if start is None or start.getNet() is None:
        return None, "scan_in port missing or unconnected"
    net, chain, seen = start.getNet(), [], set()
    while True:
        found = successors(net, seen)
        if not found:
            return chain, "ends before scan_out" if chain else "not stitched"
        if len(found) > 1:
            return chain, f"forks into {len(found)} loads"
        step = found[0]
        if isinstance(step, odb.dbBTerm) and not chain:
            return chain, "not stitched"
        if isinstance(step, odb.dbBTerm):
            wanted = start.getName().replace("scan_in", "scan_out")
            return chain, None if step.getName() == wanted else f"ends at {step.getName()}"
        inst, out_pin = step
        if inst in seen:
            return chain, f"loops at {inst.getName()}"
        seen.add(inst)
        chain.append(inst)
        outputs = [it for it in inst.getITerms() if it.getIoType() == "OUTPUT" and it.getSigType() == "SIGNAL"
                   and (out_pin is None or it.getMTerm().getName() == out_pin)]
        nets = [it.getNet() for it in outputs if it.getNet()]
        if len(nets) != 1:
            return chain, f"{inst.getName()} has {len(nets)} connected scan outputs"
        net = nets[0]


# synchronizer registers, by the synthesis list and by the wrappers' register names
sync_list = Path(args.sync_list or path.parent / "1_synth_scan_exclude.txt")
listed = set()
if not sync_list.is_file():
    item("synchronizer list", f"{sync_list} missing", "present", False)
else:
    listed = {line.strip().replace("\\", "") for line in sync_list.read_text().splitlines() if line.strip()}
    # the partition has no synchronizer, the top has several
    item(f"synchronizer registers listed in {sync_list}", len(listed),
         "0 or more" if args.level == "fdeq_part" else "more than 0", listed or args.level == "fdeq_part")


# The wrappers' stages are single registers, so an indexed register of the
# same name (a pipeline stage) is not one.
def is_sync(inst):
    name = inst.getName().replace("\\", "")
    last = name.rsplit(".", 1)[-1]
    return name in listed or (last.startswith(SYNC_NAMES) and "[" not in last)


chains = [walk(index) for index in range(plan["chains"])]
on_chain = set()
for index, (chain, problem) in enumerate(chains):
    chain = chain or []
    on_chain.update(chain)
    if problem == "not stitched":
        item(f"chain {index}", "not stitched", "stitched" + (", waived at this stage" if args.no_chains else ""),
             args.no_chains)
        continue
    clocks = sorted({element_clock(inst) for inst in chain})
    syncs = [inst.getName() for inst in chain if is_sync(inst)]
    item(f"chain {index}", f"{len(chain)} elements, {problem or 'reaches its scan_out'}, clocks "
         f"{' '.join(clocks) or 'none'}, synchronizer stages {len(syncs)}",
         "scan_in to scan_out, one clock, no synchronizer stage",
         problem is None and len(clocks) == 1 and not syncs)
    for name in syncs[:3]:
        print(f"  {name}")
if not any(problem == "not stitched" for _, problem in chains):
    loose = [inst.getName() for inst in cells if sequential.get(inst.getMaster().getName()) == "flip-flop"
             and inst not in on_chain and not is_sync(inst)]
    item("flip-flops off every chain, synchronizer stages aside", len(loose), 0, not loose)
    for name in loose[:5]:
        print(f"  {name}")

missed = f", {len(args.listed_miss)} listed miss" if args.listed_miss and not failures else ""
print(f"{'FAIL' if failures else 'PASS'} check_floorplan {args.level}: {failures} failed{missed}", flush=True)

# skip the interpreter's teardown, where swig reports every pin box it could not free
os._exit(1 if failures else 0)
