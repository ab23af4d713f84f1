import argparse
import re
import sys
from pathlib import Path

# supply pins, which write_timing_model gives as inputs without a load
SUPPLIES = {"VDD", "VSS", None}
CHECKS = {"setup_rising": "setup", "recovery_rising": "setup", "hold_rising": "hold", "removal_rising": "hold"}


class Failure(Exception):
    pass


def read_checks(path):
    checks = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if len(words) != 5 or words[2] not in ("setup", "hold") or words[3] not in ("rise", "fall"):
            raise Failure(f"{path}:{number}: line not understood: {line}")
        checks[tuple(words[:4])] = float(words[4])
    if not checks:
        raise Failure(f"{path}: no check")
    return checks


def read_offsets(path):
    offsets = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if len(words) != 4 or words[2] not in ("rise", "fall"):
            raise Failure(f"{path}:{number}: line not understood: {line}")
        offsets[tuple(words[:3])] = float(words[3])
    if not offsets:
        raise Failure(f"{path}: no output")
    return offsets


def read_capacitances(path):
    capacitances = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        try:
            low, high = float(words[1]), float(words[2])
        except (IndexError, ValueError):
            raise Failure(f"{path}:{number}: line not understood: {line}")
        if len(words) != 3 or not 0 <= low <= high:
            raise Failure(f"{path}:{number}: line not understood: {line}")
        capacitances[words[0]] = (low, high)
    if not capacitances:
        raise Failure(f"{path}: no input")
    return capacitances


def main(args):
    checks = read_checks(args.checks)
    offsets = read_offsets(args.early_outputs) if args.early_outputs else {}
    capacitances = read_capacitances(args.capacitances)
    ranged = set()
    lines = Path(args.model).read_text().splitlines()
    pin = related = check = edge = table = direction = None
    delay = False
    used = set()
    shifted = set()
    nominal = []
    output = []
    for number, line in enumerate(lines, 1):
        text = line.strip()
        if found := re.fullmatch(r'pin\("(\S+)"\) \{', text):
            pin = found.group(1)
            direction = None
        elif re.fullmatch(r'bus\("\S+"\) \{', text):
            pin = direction = None
        elif found := re.fullmatch(r"direction : (\w+);", text):
            direction = found.group(1)
        elif pin not in SUPPLIES and direction == "input" and (found := re.fullmatch(r"capacitance : ([0-9.]+);", text)):
            # The model gives each input the larger of its net's load
            # capacitances; the cells' pins have a range, and the database
            # times early paths (the capturing clock for setup, the data
            # for hold) with the smaller. The range keeps both for the top.
            if pin not in capacitances:
                raise Failure(f"{args.capacitances}: no capacitance of input {pin}")
            low, high = capacitances[pin]
            if abs(float(found.group(1)) - high) > 0.001:
                raise Failure(f"{args.model}:{number}: capacitance of {pin} {found.group(1)}, "
                              f"but its net's largest load in {args.capacitances} is {high}")
            indent = line[:len(line) - len(line.lstrip())]
            line += "".join(f"\n{indent}{edge}_capacitance_range ({low:.4f}, {high:.4f});" for edge in ("rise", "fall"))
            ranged.add(pin)
        elif text == "timing() {":
            related = check = table = None
            delay = False
        elif found := re.fullmatch(r'related_pin : "(\S+)";', text):
            related = found.group(1)
        elif found := re.fullmatch(r"timing_type : (\w+);", text):
            check = CHECKS.get(found.group(1))
            delay = found.group(1) == "rising_edge"
        elif offsets and delay and (found := re.fullmatch(r"cell_(rise|fall)\((\w+)\) \{", text)):
            table = (pin, related, found.group(1))
        elif table and (found := re.fullmatch(r'values\("([-0-9., ]+)"\);', text)):
            if table in offsets:
                values = [float(value) - offsets[table] for value in found.group(1).split(",")]
                line = line.replace(found.group(0), 'values("' + ",".join(f"{value:.5f}" for value in values) + '");')
                shifted.add(table)
            table = None
        elif found := re.fullmatch(r"(rise|fall)_constraint\((\w+)\) \{", text):
            if found.group(2) != "scalar":
                raise Failure(f"{args.model}:{number}: constraint table {found.group(2)} not understood")
            if not check:
                raise Failure(f"{args.model}:{number}: constraint outside a setup or hold arc")
            edge = found.group(1)
        elif edge and (found := re.fullmatch(r'values\("(-?[0-9.]+)"\);', text)):
            key = (pin, related, check, edge)
            if key in checks:
                line = line.replace(found.group(0), f'values("{checks[key]:.5f}");')
                used.add(key)
            else:
                nominal.append(" ".join(key))
            edge = None
        elif text == 'comment                        : "";':
            line = line.replace('""', f'"written by flow/views from {args.database}; setup and hold with the '
                                      f'derates of the functional constraints; output delays of the '
                                      f'{"early paths, for hold" if offsets else "late paths"}"')
        output.append(line)

    unused = sorted(" ".join(key) for key in set(checks) - used)
    if unused:
        raise Failure(f"{args.checks}: {len(unused)} checks without an arc in the model, first {unused[0]}")
    unused = sorted(" ".join(key) for key in set(offsets) - shifted)
    if unused:
        raise Failure(f"{args.early_outputs}: {len(unused)} outputs without an arc in the model, first {unused[0]}")
    unused = sorted(set(capacitances) - ranged)
    if unused:
        raise Failure(f"{args.capacitances}: {len(unused)} inputs without a pin in the model, first {unused[0]}")
    Path(args.output).write_text("\n".join(output) + "\n")
    print(f"{args.output}: {len(used)} constraints derated, {len(ranged)} inputs with a range of load capacitance, "
          f"{len(shifted)} output delays of the early paths, "
          f"{len(nominal)} constraints left as written"
          + (f" ({', '.join(nominal[:4])})" if nominal else ""))


if __name__ == "__main__":
    parser = argparse.ArgumentParser(description="the timing model with its setup and hold constraints "
                                     "taken from the derated timing of the same session")
    parser.add_argument("--model", required=True, help="output of write_timing_model")
    parser.add_argument("--checks", required=True, help="port clock setup|hold rise|fall value, one a line")
    parser.add_argument("--early-outputs", help="port clock rise|fall offset of the early paths, one a line")
    parser.add_argument("--capacitances", required=True,
                        help="input smallest largest load capacitance of its net, one a line")
    parser.add_argument("--database", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()
    try:
        main(arguments)
    except (Failure, OSError) as error:
        print(f"derate_model: {error}")
        sys.exit(1)
