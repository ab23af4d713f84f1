import argparse
import re
import sys
from pathlib import Path

REFERENCED = re.compile(r"set_(input|output)_delay (-?[0-9.]+) (-clock \[get_clocks \{\S+\}\]) -(min|max) -add_delay "
                        r"-reference_pin \[get_pins \{([^}]+)\}\] (\[get_ports \{[^}]+\}\])")


class Failure(Exception):
    pass


def read_arrivals(path):
    arrivals = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if len(words) != 3:
            raise Failure(f"{path}:{number}: line not understood: {line}")
        arrivals[words[0]] = {"max": float(words[1]), "min": float(words[2])}
    if not arrivals:
        raise Failure(f"{path}: no reference pin")
    return arrivals


def body(path):
    lines = Path(path).read_text().splitlines()
    if not any(line.startswith("create_clock") for line in lines):
        raise Failure(f"{path}: no clock")
    return [line for line in lines if not line.startswith("#")]


# A delay against a reference pin counts from that pin's clock arrival, late
# on max paths and early on min paths. The arrival is added to an input delay
# and taken from an output delay, so both count from the ideal edge at the
# clock port.
def resolve(line, arrivals, side, source):
    found = REFERENCED.fullmatch(line)
    if not found:
        raise Failure(f"{source}: reference pin in a line not understood: {line}")
    direction, value, clock, line_side, pin, ports = found.groups()
    if line_side != side:
        return None
    if pin not in arrivals:
        raise Failure(f"{source}: no arrival for {pin}")
    arrival = arrivals[pin][side]
    value = float(value) + arrival if direction == "input" else float(value) - arrival
    return f"set_{direction}_delay {value:.2f} {clock} -{side} -add_delay {ports}"


def key(line):
    found = REFERENCED.fullmatch(line)
    direction, value, clock, side, pin, ports = found.groups()
    return direction, clock, side, ports


# The model is written without driving cells, because write_timing_model
# counts a port's driver into its arcs and the chip adds its own. The
# slew that the driver gave each port is kept as its input transition.
def model_constraints(args):
    slews = {}
    for number, line in enumerate(Path(args.slews).read_text().splitlines(), 1):
        words = line.split()
        if len(words) != 5:
            raise Failure(f"{args.slews}:{number}: line not understood: {line}")
        slews[words[0]] = [float(word) for word in words[1:]]
    kept = []
    drivers = 0
    for line in body(args.sdc):
        found = re.fullmatch(r"set_driving_cell .* \[get_ports \{(\S+)\}\]", line)
        if not found:
            kept.append(line)
            continue
        port = found.group(1)
        if port not in slews:
            raise Failure(f"{args.slews}: no slew for {port}")
        for (side, edge), slew in zip([("max", "rise"), ("max", "fall"), ("min", "rise"), ("min", "fall")], slews[port]):
            kept.append(f"set_input_transition -{edge} -{side} {slew:.4f} [get_ports {{{port}}}]")
        drivers += 1
    if not drivers:
        raise Failure(f"{args.sdc}: no driving cell")
    Path(args.output).write_text("\n".join(kept) + "\n")
    print(f"{args.output}: {drivers} driving cells replaced by their slews")


def main(args):
    slow = body(args.slow)
    fast = body(args.fast)
    arrivals = {"max": read_arrivals(args.slow_arrivals), "min": read_arrivals(args.fast_arrivals)}
    plain_slow = [line for line in slow if "-reference_pin" not in line]
    plain_fast = [line for line in fast if "-reference_pin" not in line]
    if plain_slow != plain_fast:
        raise Failure(f"{args.slow} and {args.fast} differ in lines without a reference pin")

    # each min delay at the place of its SS line, from the FF file
    fast_min = {}
    for line in fast:
        if "-reference_pin" in line:
            kept = resolve(line, arrivals["min"], "min", args.fast)
            if kept:
                fast_min[key(line)] = kept
    resolved = []
    count = 0
    for line in slow:
        if "-reference_pin" not in line:
            resolved.append(line)
            continue
        kept = resolve(line, arrivals["max"], "max", args.slow) or fast_min.pop(key(line), None)
        if not kept:
            raise Failure(f"{args.fast}: no min delay matching {line}")
        resolved.append(kept)
        count += 1
    if fast_min:
        raise Failure(f"{args.fast}: {len(fast_min)} min delays without a line at SS")
    if not count:
        raise Failure(f"{args.slow}: no port delay against a reference pin")
    if any("source " in line or "-reference_pin" in line for line in resolved):
        raise Failure("a source line or a reference pin is left in the result")

    header = [
        f"# {args.mode} mode of fdeq, written by flow/views from {args.database}",
        "# port delays count from the ideal clock edge at the clock port: the reference",
        "# registers' clock arrival is added, late at SS for -max and early at FF for -min",
    ]
    Path(args.output).write_text("\n".join(header + resolved) + "\n")
    print(f"{args.output}: {count} port delays resolved")


if __name__ == "__main__":
    parser = argparse.ArgumentParser(description="SDC of one mode with the port delays against reference pins "
                                     "turned into delays against the clock port, and the constraints of the timing model")
    commands = parser.add_subparsers(dest="command", required=True)
    resolving = commands.add_parser("resolve")
    resolving.add_argument("--slow", required=True, help="write_sdc output at SS")
    resolving.add_argument("--fast", required=True, help="write_sdc output at FF")
    resolving.add_argument("--slow-arrivals", required=True)
    resolving.add_argument("--fast-arrivals", required=True)
    resolving.add_argument("--mode", required=True)
    resolving.add_argument("--database", required=True)
    resolving.add_argument("--output", required=True)
    model = commands.add_parser("model", help="the resolved SDC with input transitions in place of driving cells")
    model.add_argument("--sdc", required=True)
    model.add_argument("--slews", required=True)
    model.add_argument("--output", required=True)
    arguments = parser.parse_args()
    try:
        model_constraints(arguments) if arguments.command == "model" else main(arguments)
    except (Failure, OSError) as error:
        print(f"resolve_sdc: {error}")
        sys.exit(1)
