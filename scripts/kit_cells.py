import bisect
import functools
import gzip
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

VT_SUFFIXES = {"_ASAP7_75t_SL": "SLVT", "_ASAP7_75t_L": "LVT", "_ASAP7_75t_R": "RVT"}


class KitError(Exception):
    pass


def kit_roots():
    roots = []
    for variable, tail in (("PDK_ROOT", "asap7"), ("FLOW_HOME", "platforms/asap7")):
        value = os.environ.get(variable)
        if not value:
            raise KitError(f"${variable} is not set")
        path = Path(value) / tail
        if not path.is_dir():
            raise KitError(f"{path} does not exist")
        roots.append(path)
    return roots


def vt_of(cell):
    for suffix, vt in VT_SUFFIXES.items():
        if cell.endswith(suffix):
            return vt
    return None


# cell netlists

def cell_netlists():
    found = []
    for root in kit_roots():
        found += sorted(root.rglob("*.cdl"))
    if not found:
        for root in kit_roots():
            found += sorted(root.rglob("*.sp"))
    if not found:
        raise KitError("no CDL or SPICE netlist of the standard cells in the kit")
    return found


def read_subckts(path):
    cells = {}
    current = None
    lines = path.read_text(errors="replace").splitlines()
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words or words[0].startswith("*"):
            continue
        keyword = words[0].upper()
        if keyword == ".SUBCKT":
            current = {"pins": words[2:], "devices": []}
            cells[words[1]] = current
        elif keyword == ".ENDS":
            current = None
        elif current is not None and keyword[0] == "M":
            if len(words) < 6:
                raise KitError(f"{path}:{number}: transistor line not understood")
            drain, gate, source, model = words[1], words[2], words[3], words[5].lower()
            if model.startswith("n"):
                kind = "n"
            elif model.startswith("p"):
                kind = "p"
            else:
                raise KitError(f"{path}:{number}: model {words[5]} is neither n nor p")
            current["devices"].append((kind, drain, gate, source))
        elif current is not None and keyword[0] in "+X":
            raise KitError(f"{path}:{number}: continuation lines and subcircuit calls are not read")
    return cells


def longest_series_path(edges, start, rail, blocked):
    neighbours = defaultdict(list)
    for a, b in edges:
        neighbours[a].append(b)
        neighbours[b].append(a)
    best = 0
    stack = [(start, 0, frozenset([start]))]
    while stack:
        node, depth, seen = stack.pop()
        for other in neighbours[node]:
            if other == rail:
                best = max(best, depth + 1)
            elif other not in seen and other not in blocked:
                stack.append((other, depth + 1, seen | {other}))
    return best


def stack_profile(cell):
    pins = cell["pins"]
    devices = cell["devices"]
    channel_nodes = {node for _, drain, _, source in devices for node in (drain, source)}
    outputs = [pin for pin in pins if pin not in ("VDD", "VSS") and pin in channel_nodes]
    inputs = {pin for pin in pins if pin not in ("VDD", "VSS") and pin not in outputs}
    single_stage = all(gate in inputs for _, _, gate, _ in devices)
    height = 0
    mixed = True
    for output in outputs:
        blocked = set(pins) - {output}
        for kind, rail in (("n", "VSS"), ("p", "VDD")):
            edges = [(drain, source) for k, drain, _, source in devices if k == kind]
            depth = longest_series_path(edges, output, rail, blocked)
            gates = {gate for k, _, gate, _ in devices if k == kind}
            height = max(height, depth)
            # plain NAND and NOR networks are all series or all parallel
            if depth <= 1 or depth >= len(gates):
                mixed = False
    return {"outputs": outputs, "single_stage": single_stage, "mixed": mixed and bool(outputs),
            "height": height}


@functools.cache
def tall_stack_gates():
    gates = {}
    for path in cell_netlists():
        for name, cell in read_subckts(path).items():
            if name in gates or vt_of(name) is None:
                continue
            profile = stack_profile(cell)
            if profile["single_stage"] and profile["mixed"] and profile["height"] >= 3:
                gates[name] = profile["height"]
    if not gates:
        raise KitError("no AOI/OAI gate with a three-high stack found in the cell netlists")
    for vt in VT_SUFFIXES.values():
        if not any(vt_of(name) == vt for name in gates):
            raise KitError(f"no {vt} netlist among the cell netlists")
    return gates


# liberty

def liberty_files():
    root = kit_roots()[1] / "lib"
    files = sorted(p for p in root.rglob("*") if re.search(r"_SS_.*\.lib(\.gz)?$", p.name))
    if not files:
        raise KitError(f"no slow-corner Liberty under {root}")
    return files


@functools.cache
def sequential_cells():
    cell = re.compile(rb"\n\s*cell\s*\(\s*\"?([^\s\")]+)")
    marker = re.compile(rb"clock_gating_integrated_cell|\n[ \t]*(ff|latch)(?:_bank)?[ \t]*\(")
    rank = {"clock gate": 3, "flip-flop": 2, "latch": 1}
    kinds = {}
    for path in liberty_files():
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rb") as handle:
            data = handle.read()
        starts = [(m.start(), m.group(1).decode()) for m in cell.finditer(data)]
        positions = [start for start, _ in starts]
        for match in marker.finditer(data):
            index = bisect.bisect(positions, match.start()) - 1
            if index < 0:
                continue
            kind = {b"ff": "flip-flop", b"latch": "latch", None: "clock gate"}[match.group(1)]
            name = starts[index][1]
            if rank[kind] > rank.get(kinds.get(name), 0):
                kinds[name] = kind
    if not any(vt_of(name) == "SLVT" for name in kinds):
        raise KitError("no SLVT sequential cell found in the Liberty files")
    return kinds


def banned_cells():
    banned = {}
    for name, kind in sequential_cells().items():
        if vt_of(name) == "SLVT":
            banned[name] = f"SLVT {kind}"
    for name, height in tall_stack_gates().items():
        banned[name] = f"{height}-high stack"
    return banned


def write_banned(path, banned):
    path = Path(path)
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("".join(f"{name}\n" for name in sorted(banned)))


if __name__ == "__main__":
    try:
        for name, reason in sorted(banned_cells().items()):
            print(name, reason)
    except KitError as error:
        print(f"FAIL {error}")
        sys.exit(1)
