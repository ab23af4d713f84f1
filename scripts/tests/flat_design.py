import argparse
from pathlib import Path

BUF = "BUFx2_ASAP7_75t_R"
CLOCK_BUF = "BUFx4_ASAP7_75t_R"
INV = "INVx1_ASAP7_75t_R"
FLOP = "DFFHQNx1_ASAP7_75t_R"
OUTPUT_PINS = {"Y", "QN"}

SDC = """# clocks
create_clock -name clk -period {period} [get_ports clk]
set_clock_uncertainty -setup 29 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set_input_delay {{*}}$core -max {budget} [get_ports din]
set_input_delay {{*}}$core -min {early} [get_ports din]
set_output_delay {{*}}$core -max {budget} [get_ports dout]
set_output_delay {{*}}$core -min 0 [get_ports dout]
"""


# each instance is (cell, name, {pin: net})
def part_cells(chain):
    cells = [(CLOCK_BUF, "clock_buffer", {"A": "clk", "Y": "clk_local"}),
             (FLOP, "first_reg", {"CLK": "clk_local", "D": "din", "QN": "first_q"})]
    previous = "first_q"
    for stage in range(chain):
        cells.append((INV, f"stage_{stage}", {"A": previous, "Y": f"stage_{stage}_y"}))
        previous = f"stage_{stage}_y"
    cells.append((FLOP, "last_reg", {"CLK": "clk_local", "D": previous, "QN": "last_q"}))
    cells.append((BUF, "out_buffer", {"A": "last_q", "Y": "dout"}))
    return cells


def top_cells(part):
    return [(CLOCK_BUF, "clock_buffer", {"A": "clk", "Y": "clk_tree"}),
            (BUF, "in_buffer", {"A": "din", "Y": "din_buffered"}),
            (part, "u_part_0", {"clk": "clk_tree", "din": "din_buffered", "dout": "link_0"}),
            (FLOP, "middle_reg", {"CLK": "clk_tree", "D": "link_0", "QN": "middle_q"}),
            (INV, "middle_inverter", {"A": "middle_q", "Y": "link_1"}),
            (part, "u_part_1", {"clk": "clk_tree", "din": "link_1", "dout": "link_2"}),
            (BUF, "out_buffer", {"A": "link_2", "Y": "dout"})]


PORTS = {"clk": "I", "din": "I", "dout": "O"}


def verilog(module, cells):
    nets = sorted({net for _, _, pins in cells for net in pins.values()} - set(PORTS))
    lines = [f"module {module} (clk, din, dout);", "  input clk;", "  input din;", "  output dout;"]
    lines += [f"  wire {net};" for net in nets]
    for cell, name, pins in cells:
        connections = ", ".join(f".{pin}({net})" for pin, net in pins.items())
        lines.append(f"  {cell} {name} ({connections});")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


# a star of one resistor per pin around a middle node, in ps, fF and ohm
def spef(module, cells, part):
    connections = {}
    for cell, name, pins in cells:
        for pin, net in pins.items():
            if cell == part:
                direction = "O" if pin == "dout" else "I"
            else:
                direction = "O" if pin in OUTPUT_PINS else "I"
            connections.setdefault(net, []).append((f"*I {name}:{pin} {direction}", f"{name}:{pin}"))
    for port, direction in PORTS.items():
        connections.setdefault(port, []).insert(0, (f"*P {port} {direction}", port))
    lines = ['*SPEF "ieee 1481-1999"', f'*DESIGN "{module}"', '*DATE "0"', '*VENDOR "fdeq checks"',
             '*PROGRAM "flat_design.py"', '*VERSION "1"', '*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"',
             "*DIVIDER /", "*DELIMITER :", "*BUS_DELIMITER []", "*T_UNIT 1 PS", "*C_UNIT 1 FF",
             "*R_UNIT 1 OHM", "*L_UNIT 1 HENRY", "", "*PORTS"]
    lines += [f"{port} {direction}" for port, direction in PORTS.items()]
    for net, pins in sorted(connections.items()):
        middle = f"{net}:1"
        total = 0.4 + 0.3 * len(pins)
        lines += ["", f"*D_NET {net} {total:.2f}", "*CONN"]
        lines += [conn for conn, _ in pins]
        lines += ["*CAP", f"1 {middle} 0.40"]
        lines += [f"{index + 2} {node} 0.30" for index, (_, node) in enumerate(pins)]
        lines.append("*RES")
        lines += [f"{index + 1} {middle} {node} 40.0" for index, (_, node) in enumerate(pins)]
        lines.append("*END")
    return "\n".join(lines) + "\n"


parser = argparse.ArgumentParser()
parser.add_argument("output")
parser.add_argument("--top", default="tiny")
parser.add_argument("--part", default="tiny_part")
parser.add_argument("--chain", type=int, default=6)
args = parser.parse_args()

folder = Path(args.output)
for level in (args.top, args.part):
    (folder / level).mkdir(parents=True, exist_ok=True)
levels = {args.top: top_cells(args.part), args.part: part_cells(args.chain)}
for module, cells in levels.items():
    (folder / module / "6_final.v").write_text(verilog(module, cells))
    for corner in ("slow", "fast"):
        (folder / module / f"6_final_{corner}.spef").write_text(spef(module, cells, args.part))
# tight fails setup, and early brings din ahead of the hold of the first register
for name, period, early in (("func", 500, 20), ("shift", 2000, 20), ("tight", 60, 20), ("early", 500, -100)):
    (folder / f"{name}.sdc").write_text(SDC.format(period=period, budget=0.2 * period, early=early))
