import argparse
import os
import sys
from pathlib import Path

from design_cells import read_design
from kit_cells import KitError

LIMIT_PCT = 5.0

parser = argparse.ArgumentParser(description="share of instances that an ECO changed")
parser.add_argument("start", help="database or flat netlist before the ECO")
parser.add_argument("final", help="the same level after the ECO")
args = parser.parse_args()

try:
    if Path(args.start).suffix != Path(args.final).suffix:
        raise KitError("compare two databases or two netlists, not one of each")
    start_top, start = read_design(args.start)
    final_top, final = read_design(args.final)
except KitError as error:
    print(f"FAIL {error}")
    sys.exit(1)
if start_top != final_top:
    print(f"FAIL {args.start} holds {start_top} and {args.final} holds {final_top}")
    sys.exit(1)

# fill and decap are removed and put back by every ECO round
start = {name: inst for name, inst in start.items() if inst["class"] != "CORE_SPACER"}
final = {name: inst for name, inst in final.items() if inst["class"] != "CORE_SPACER"}
kept = start.keys() & final.keys()
changes = {
    "added": len(final.keys() - start.keys()),
    "removed": len(start.keys() - final.keys()),
    "resized": sum(start[name]["master"] != final[name]["master"] for name in kept),
    "moved": sum(start[name]["master"] == final[name]["master"] and start[name]["place"] is not None
                 and start[name]["place"] != final[name]["place"] for name in kept),
}
share = 100.0 * sum(changes.values()) / len(start) if start else 100.0
print(f"{start_top}: {len(start)} instances before, {len(final)} after, fill and decap aside")
for label, count in changes.items():
    print(f"  {label:8s} {count}")
passed = bool(start) and share <= LIMIT_PCT
print(f"{'PASS' if passed else 'FAIL'} instances changed: {share:.2f}% (limit {LIMIT_PCT:g}%)", flush=True)
os._exit(0 if passed else 1)
