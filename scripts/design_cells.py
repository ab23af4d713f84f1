import re
from pathlib import Path

from kit_cells import KitError, kit_roots

PHYSICAL_CLASSES = ("CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL", "ENDCAP")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0",
            "supply1", "tri", "parameter", "localparam", "logic"}


def lef_classes():
    classes = {}
    for path in sorted((kit_roots()[1] / "lef").glob("*.lef")):
        master = None
        for line in path.read_text(errors="replace").splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 2 and words[0] == "CLASS":
                classes[master] = "_".join(w for w in words[1:] if w != ";")
                master = None
    if not classes:
        raise KitError("no cell classes read from the kit's LEF files")
    return classes


def is_physical(cell_class):
    return cell_class.startswith(PHYSICAL_CLASSES)


def read_odb(path):
    import odb
    database = odb.dbDatabase.create()
    odb.read_db(database, str(path))
    block = database.getChip().getBlock()
    instances = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        x, y = inst.getLocation()
        instances[inst.getName()] = {"master": master.getName(), "class": master.getType(),
                                     "place": (x, y, inst.getOrient())}
    return block.getName(), instances


def read_verilog(path):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
    modules = re.findall(r"\bmodule\s+(\\\S+|[\w$]+)", text)
    if len(modules) != 1:
        raise KitError(f"{path}: {len(modules)} modules, only a flat netlist is read")
    classes = lef_classes()
    instances = {}
    for statement in text.split(";"):
        match = re.match(r"\s*([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\(",
                         statement, flags=re.S)
        if not match or match.group(1) in KEYWORDS:
            continue
        master, name = match.group(1), match.group(2).lstrip("\\")
        instances[name] = {"master": master, "class": classes.get(master, "UNKNOWN"), "place": None}
    return modules[0].lstrip("\\"), instances


def read_design(path):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise KitError(f"{path} is missing or empty")
    if path.suffix == ".odb":
        top, instances = read_odb(path)
    elif path.suffix == ".v":
        top, instances = read_verilog(path)
    else:
        raise KitError(f"{path}: only .odb and .v are read")
    if not instances:
        raise KitError(f"{path} holds no instance")
    return top, instances
