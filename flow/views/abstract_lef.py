import argparse
import re
import sys
from pathlib import Path

SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}


class Failure(Exception):
    pass


def die_outline(definition):
    for line in open(definition):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            points = [(int(x), int(y)) for x, y in re.findall(r"\( (-?\d+) (-?\d+) \)", line)]
            return [(x / units, y / units) for x, y in points]
    raise Failure(f"{definition}: no DIEAREA")


# horizontal slabs of a rectilinear polygon
def slabs(points):
    if len(points) < 4:
        raise Failure(f"die area with {len(points)} points")
    edges = [(points[index], points[(index + 1) % len(points)]) for index in range(len(points))]
    levels = sorted({y for x, y in points})
    rectangles = []
    for bottom, top in zip(levels, levels[1:]):
        middle = (bottom + top) / 2
        crossings = sorted(a[0] for a, b in edges if a[0] == b[0] and min(a[1], b[1]) < middle < max(a[1], b[1]))
        for left, right in zip(crossings[::2], crossings[1::2]):
            rectangles.append((left, bottom, right, top))
    return rectangles


# M9 stripes of each supply net, as rectangles in microns
def supply_straps(definition, layer):
    straps = {net: set() for net in SUPPLIES}
    units = None
    net = None
    inside = False
    for line in open(definition):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("SPECIALNETS"):
            inside = True
        elif line.startswith("END SPECIALNETS"):
            break
        elif inside:
            if found := re.match(r"\s*- (\S+)", line):
                net = found.group(1)
            found = re.search(rf"(?:ROUTED|NEW) {layer} (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)", line)
            if found and net in straps:
                width, x0, y0, x1, y1 = found.groups()
                half = int(width) / 2
                x1 = x0 if x1 == "*" else x1
                y1 = y0 if y1 == "*" else y1
                x0, y0, x1, y1 = int(x0), int(y0), int(x1), int(y1)
                if x0 == x1:
                    box = (x0 - half, min(y0, y1), x0 + half, max(y0, y1))
                else:
                    box = (min(x0, x1), y0 - half, max(x0, x1), y0 + half)
                straps[net].add(tuple(round(value / units, 4) for value in box))
    if not all(straps.values()):
        raise Failure(f"{definition}: no {layer} stripe of {', '.join(net for net in straps if not straps[net])}")
    return straps


def number(value):
    return f"{value:.4f}".rstrip("0").rstrip(".")


def main(args):
    lines = Path(args.lef).read_text().splitlines()
    outline = slabs(die_outline(args.definition))
    straps = supply_straps(args.definition, args.strap_layer)

    # supply pins: every strap of the layer that the chip connects to
    output = []
    pin = None
    layer = None
    found_straps = {net: set() for net in SUPPLIES}
    index = 0
    while index < len(lines):
        line = lines[index]
        text = line.strip()
        if found := re.fullmatch(r"PIN (\S+)", text):
            pin = found.group(1)
        elif text == f"END {pin}":
            pin = None
        elif pin in SUPPLIES and (found := re.fullmatch(r"LAYER (\S+) ;", text)):
            layer = found.group(1)
        elif pin in SUPPLIES and layer == args.strap_layer and (found := re.fullmatch(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", text)):
            found_straps[pin].add(tuple(round(float(value), 4) for value in found.groups()))
        elif pin in SUPPLIES and text == "END" and layer is not None:
            missing = sorted(straps[pin] - found_straps[pin])
            if missing:
                output.append(f"      LAYER {args.strap_layer} ;")
                for box in missing:
                    output.append("        RECT  " + " ".join(number(value) for value in box) + " ;")
            print(f"{pin}: {len(found_straps[pin] & straps[pin])} {args.strap_layer} straps written by OpenROAD, "
                  f"{len(missing)} added")
            layer = None
        elif pin in SUPPLIES and (found := re.fullmatch(r"USE (\S+) ;", text)) and found.group(1) != SUPPLIES[pin]:
            raise Failure(f"{args.lef}: {pin} is USE {found.group(1)}")
        elif text == "OBS":
            break
        output.append(line)
        index += 1
    if index == len(lines):
        raise Failure(f"{args.lef}: no OBS")
    for net in SUPPLIES:
        if not found_straps[net] and not straps[net]:
            raise Failure(f"{args.lef}: no supply pin {net}")

    # Obstructions follow the outline rather than its box. Nothing of the
    # block lies on Pad, where the chip's supply reaches the M9 straps.
    output.append("  OBS")
    index += 1
    layers = []
    box = None
    while not lines[index].strip() == "END":
        text = lines[index].strip()
        if found := re.fullmatch(r"LAYER (\S+) ;", text):
            layers.append(found.group(1))
        elif found := re.fullmatch(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", text):
            rectangle = tuple(float(value) for value in found.groups())
            if box and rectangle != box:
                raise Failure(f"{args.lef}: obstruction {text} is not the bounding box")
            box = rectangle
        else:
            raise Failure(f"{args.lef}: line not understood: {text}")
        index += 1
    for layer in layers:
        if layer in args.open_layer:
            continue
        output.append(f"    LAYER {layer} ;")
        for rectangle in outline:
            output.append("     RECT  " + " ".join(number(value) for value in rectangle) + " ;")
    output.extend(lines[index:])
    Path(args.output).write_text("\n".join(output) + "\n")
    print(f"{args.output}: obstructions on {len(layers) - len(set(layers) & set(args.open_layer))} layers in "
          f"{len(outline)} rectangles of the outline")


if __name__ == "__main__":
    parser = argparse.ArgumentParser(description="abstract LEF of the top with its supply straps as pins and "
                                     "obstructions over its outline")
    parser.add_argument("--lef", required=True, help="output of write_abstract_lef -bloat_occupied_layers")
    parser.add_argument("--def", dest="definition", required=True, help="DEF of the same database")
    parser.add_argument("--strap-layer", default="M9")
    parser.add_argument("--open-layer", action="append", default=["Pad"])
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()
    try:
        main(arguments)
    except (Failure, OSError, IndexError) as error:
        print(f"abstract_lef: {error}")
        sys.exit(1)
