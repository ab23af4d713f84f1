import argparse
import sys
from collections import Counter
from pathlib import Path

from design_cells import is_physical, read_design
from kit_cells import KitError, banned_cells, sequential_cells, tall_stack_gates, vt_of, write_banned

SLVT_SHARE_LIMIT = 35.0

parser = argparse.ArgumentParser(description="Vt mix and banned cells of a netlist or database")
parser.add_argument("design", help=".odb (under openroad -python) or flat .v")
parser.add_argument("--eco", action="store_true", help="banned cells fail (after the kit update)")
parser.add_argument("--banned-list", default="build/kit/banned_cells.txt")
args = parser.parse_args()

try:
    banned = banned_cells()
    write_banned(args.banned_list, banned)
    sequential = sequential_cells()
    tall = tall_stack_gates()
    top, instances = read_design(args.design)
except KitError as error:
    print(f"FAIL {error}")
    sys.exit(1)

# a hardened block in a netlist has no LEF class of the kit
blocks = Counter(inst["master"] for inst in instances.values()
                 if inst["class"] == "BLOCK" or (inst["class"] == "UNKNOWN" and vt_of(inst["master"]) is None))
cells = {name: inst for name, inst in instances.items()
         if inst["master"] not in blocks and not is_physical(inst["class"])}
unknown = sorted({inst["master"] for inst in cells.values() if vt_of(inst["master"]) is None})
slvt = [inst["master"] for inst in cells.values() if vt_of(inst["master"]) == "SLVT"]
share = 100.0 * len(slvt) / len(cells) if cells else 0.0
counts = Counter()
for master in slvt:
    if master in sequential:
        counts[f"SLVT {sequential[master]}s"] += 1
stacks = Counter(inst["master"] for inst in cells.values() if inst["master"] in tall)
banned_used = Counter(inst["master"] for inst in cells.values() if inst["master"] in banned)

failures = 0


def item(label, figure, limit, passed):
    global failures
    failures += not passed
    print(f"{'PASS' if passed else 'FAIL'} {label}: {figure} (limit {limit})")


print(f"design {top} from {args.design}, {len(cells)} cells, banned list {args.banned_list} "
      f"({len(banned)} cells)")
print("macros not counted: " + (", ".join(f"{n} {m}" for m, n in sorted(blocks.items())) or "none"))
item("cells", len(cells), "more than 0", len(cells) > 0)
item("cells of no known Vt", len(unknown) and " ".join(unknown[:5]), 0, not unknown)
item("SLVT share", f"{share:.1f}% ({len(slvt)} cells)", f"{SLVT_SHARE_LIMIT:.0f}%",
     cells and share <= SLVT_SHARE_LIMIT)
after = "0" if args.eco else "0 after the kit update, not binding before it"
for kind in ("SLVT flip-flops", "SLVT latches", "SLVT clock gates"):
    item(kind, counts[kind], after, not args.eco or counts[kind] == 0)
item("AOI/OAI cells with three-high stacks", sum(stacks.values()), after,
     not args.eco or not stacks)
if args.eco:
    item("banned cells", sum(banned_used.values()), 0, not banned_used)
for master, count in banned_used.most_common():
    print(f"  {count:7d} {master}")

sys.exit(1 if failures else 0)
