import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

from kit_cells import KitError, banned_cells, kit_roots, write_banned

CAP_SCALE = {"M1": 1.12, "M2": 1.12, "M3": 1.12, "M4": 1.08, "M5": 1.08, "M6": 1.08, "M7": 1.08}

# the averages for unrouted wires take the larger factor, so that estimates stay pessimistic
WIRE_RC_SCALE = max(CAP_SCALE.values())
CAP_TABLES = ("OVER", "UNDER", "OVERUNDER", "DIAGUNDER")


def scale_set_rc(source, target):
    lines, changes = [], {}
    for number, line in enumerate(source.read_text().splitlines(), 1):
        layer = re.fullmatch(r"(set_layer_rc -layer (\S+) -resistance \S+ -capacitance )(\S+)\s*", line)
        wire = re.fullmatch(r"(set_wire_rc -(signal|clock) -resistance \S+ -capacitance )(\S+)\s*", line)
        if layer and layer.group(2) in CAP_SCALE:
            factor, key = CAP_SCALE[layer.group(2)], layer.group(2)
        elif wire:
            factor, key = WIRE_RC_SCALE, f"wire {wire.group(2)}"
        elif not line.strip() or line.startswith("#") or re.match(r"set_layer_rc -(via|layer) \S+ -resistance \S+\s*$", line):
            lines.append(line)
            continue
        else:
            raise KitError(f"{source}:{number}: line not understood")
        match = layer or wire
        old = float(match.group(3))
        lines.append(f"{match.group(1)}{old * factor:.5E}")
        changes[key] = (old, old * factor)
    missing = sorted(set(CAP_SCALE) - set(changes))
    if missing:
        raise KitError(f"{source}: no set_layer_rc for {' '.join(missing)}")
    target.write_text("\n".join(lines) + "\n")
    return changes


def scale_rules(source, target):
    lines, sums = [], defaultdict(lambda: [0, 0.0, 0.0])
    layer, table, rows, expected = None, None, 0, None
    known = re.compile(r"Extraction Rules for OpenRCX|DIAGMODEL \w+|LayerCount \d+|DensityRate [\d. ]+|"
                       r"(END )?DensityModel \d+|WIDTH Table \d+ entries:[\d.e\- ]*")
    for number, line in enumerate(source.read_text().splitlines(), 1):
        words = line.split()
        header = re.fullmatch(r"Metal (\d+) (RESOVER|OVER|UNDER|OVERUNDER|DIAGUNDER)\b.*", line.strip())
        if header:
            layer, table = f"M{header.group(1)}", header.group(2)
        elif line.startswith("DIST count"):
            expected, rows = int(words[2]), 0
        elif line.startswith("END DIST"):
            if expected != rows:
                raise KitError(f"{source}:{number}: table holds {rows} rows, its header says {expected}")
            expected = None
        elif expected is not None:
            try:
                distance, coupling, fringe, resistance = (float(word) for word in words)
            except ValueError:
                raise KitError(f"{source}:{number}: table row not understood")
            rows += 1
            factor = CAP_SCALE.get(layer, 1.0) if table in CAP_TABLES else 1.0
            if factor != 1.0:
                line = f"{words[0]} {coupling * factor:g} {fringe * factor:g} {words[3]}"
                sums[layer][0] += 1
                sums[layer][1] += coupling + fringe
                sums[layer][2] += (coupling + fringe) * factor
        elif line.strip() and not known.fullmatch(line.strip()):
            raise KitError(f"{source}:{number}: line not understood")
        lines.append(line)
    missing = sorted(set(CAP_SCALE) - set(sums))
    if missing:
        raise KitError(f"{source}: no capacitance table for {' '.join(missing)}")
    target.write_text("\n".join(lines) + "\n")
    return sums


parser = argparse.ArgumentParser(description="the updated kit of the late kit update")
parser.add_argument("--output", default="build/kit_eco")
parser.add_argument("--set-rc", help="default: the platform's setRC.tcl")
parser.add_argument("--rules", help="default: the platform's rcx_patterns.rules")
args = parser.parse_args()
output = Path(args.output)
output.mkdir(parents=True, exist_ok=True)

try:
    platform = kit_roots()[1]
    banned = banned_cells()
    set_rc = scale_set_rc(Path(args.set_rc or platform / "setRC.tcl"), output / "setRC.tcl")
    rules = scale_rules(Path(args.rules or platform / "rcx_patterns.rules"), output / "rcx_patterns.rules")
except (KitError, OSError) as error:
    print(f"FAIL {error}")
    sys.exit(1)

# banned cells
write_banned(output / "dont_use.txt", banned)
(output / "dont_use.tcl").write_text("set_dont_use [get_lib_cells {\n"
                                     + "".join(f"  {name}\n" for name in sorted(banned)) + "}]\n")
kinds = defaultdict(int)
for reason in banned.values():
    kinds[reason if reason.startswith("SLVT") else "AOI/OAI with a three-high stack"] += 1
print(f"dont-use list {output / 'dont_use.txt'}: {len(banned)} cells")
for reason, count in sorted(kinds.items()):
    print(f"  {count:4d} {reason}")

# wire capacitance
print(f"{'layer':12s} {'setRC.tcl capacitance':>33s} {'rcx rows':>9s} {'rcx capacitance':>16s}")
for key in list(CAP_SCALE) + ["wire signal", "wire clock"]:
    old, new = set_rc.get(key, (None, None))
    if old is None:
        raise SystemExit(f"FAIL setRC.tcl has no {key}")
    row, old_sum, new_sum = rules.get(key, [0, 0.0, 0.0])
    rcx = f"{100 * (new_sum / old_sum - 1):+.1f}%" if old_sum else "-"
    print(f"{key:12s} {old:.5E} -> {new:.5E} {100 * (new / old - 1):+5.1f}% {row or '-':>9} {rcx:>16s}")
print(f"resistance unchanged; written {output / 'setRC.tcl'} and {output / 'rcx_patterns.rules'}")
