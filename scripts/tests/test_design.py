import argparse

PART_PORTS = [
    ("input", "clk", 1), ("input", "rst_n", 1), ("input", "in_valid", 1), ("input", "in_first", 1),
    ("input", "in_frame", 4), ("input", "in_shift", 4), ("input", "in_data", 32),
    ("input", "err_valid", 1), ("input", "err_first", 1), ("input", "err_buffer", 1),
    ("input", "err_frame", 4), ("input", "err_shift", 4), ("input", "err_group", 3),
    ("input", "err_data", 32), ("output", "err_drop", 1), ("output", "out_valid", 1),
    ("output", "out_data", 40), ("input", "cfg_step", 4), ("input", "tap_valid", 1),
    ("input", "tap_write", 1), ("input", "tap_preset", 1), ("input", "tap_index", 9),
    ("input", "tap_wdata", 32), ("output", "tap_done", 1), ("output", "tap_rdata", 32),
    ("input", "scan_en", 1), ("input", "test_mode", 1), ("input", "scan_in", 2),
    ("output", "scan_out", 2),
]

TOP_PORTS = [
    ("input", "clk", 1), ("input", "rst_n", 1), ("input", "in_valid", 1), ("input", "in_first", 1),
    ("input", "in_exponent", 4), ("input", "in_data", 256), ("input", "err_valid", 1),
    ("input", "err_first", 1), ("input", "err_frame", 4), ("input", "err_data", 256),
    ("output", "out_valid", 1), ("output", "out_first", 1), ("output", "out_frame", 4),
    ("output", "out_data", 320), ("input", "pclk", 1), ("input", "presetn", 1), ("input", "psel", 1),
    ("input", "penable", 1), ("input", "pwrite", 1), ("input", "paddr", 12), ("input", "pwdata", 32),
    ("output", "prdata", 32), ("output", "pready", 1), ("output", "pslverr", 1),
    ("input", "scan_en", 1), ("input", "test_mode", 1), ("input", "scan_in", 19),
    ("output", "scan_out", 19),
]


def bits(ports, direction, skip=()):
    names = []
    for port_direction, name, width in ports:
        if port_direction == direction and name not in skip:
            names += [name] if width == 1 else [f"{name}[{i}]" for i in range(width)]
    return names


def header(module, ports):
    lines = [f"module {module} ("]
    lines.append(",\n".join(f"  {name}" for _, name, _ in ports))
    lines.append(");")
    for direction, name, width in ports:
        lines.append(f"  {direction} {'' if width == 1 else f'[{width - 1}:0] '}{name};")
    return lines


def esc(name):
    return f"\\{name} "


def flop_chain(lines, prefix, count, scan_in, scan_out, clocks, data, cell, first_index=0):
    previous = scan_in
    for i in range(count):
        name = f"{prefix}_{first_index + i}"
        out = f"{prefix.replace('.', '_')}_q_{i}"
        lines.append(f"  wire {out};")
        lines.append(f"  {cell} {esc(name)}(.CLK({clocks[i % len(clocks)]}), .D({data[i % len(data)]}), "
                     f".SE(scan_en), .SI({previous}), .QN({out}));")
        previous = out
    lines.append(f"  BUFx2_ASAP7_75t_R {esc(prefix + '_so')}(.A({previous}), .Y({scan_out}));")
    return previous


def part(flops, slvt_share, stacks):
    lines = header("fdeq_part", PART_PORTS)
    lines += ["  wire gated_clk;", "  wire sync_mid;", "  wire sync_out;"]
    lines.append("  ICGx1_ASAP7_75t_R \\u_gate.u_icg (.CLK(clk), .ENA(in_valid), .SE(scan_en), .GCLK(gated_clk));")
    lines.append("  DFFHQNx1_ASAP7_75t_R \\u_sync.stage_first (.CLK(clk), .D(test_mode), .QN(sync_mid));")
    lines.append("  DFFHQNx1_ASAP7_75t_R \\u_sync.stage_last (.CLK(clk), .D(sync_mid), .QN(sync_out));")
    inputs = bits(PART_PORTS, "input", ("clk", "scan_in", "scan_en"))
    outputs = bits(PART_PORTS, "output", ("scan_out",))
    slvt_flops = int(flops * slvt_share)
    ends = []
    for chain in range(2):
        cell = "SDFHx1_ASAP7_75t_L"
        ends.append(flop_chain(lines, f"u_core.chain{chain}_reg", flops // 2, f"scan_in[{chain}]",
                               f"scan_out[{chain}]", ["clk", "gated_clk"], inputs, cell))
    # plain logic carries the SLVT share
    for i in range(slvt_flops):
        lines.append(f"  wire logic_{i};")
        lines.append(f"  AND2x2_ASAP7_75t_SL \\u_core.and_{i} (.A({inputs[i % len(inputs)]}), "
                     f".B({inputs[(i + 7) % len(inputs)]}), .Y(logic_{i}));")
    for i in range(stacks):
        lines.append(f"  AOI333xp33_ASAP7_75t_R \\u_core.aoi_{i} (.A1(in_valid), .A2(in_first), .A3(err_valid), "
                     f".B1(err_first), .B2(tap_valid), .B3(tap_write), .C1(in_data[0]), .C2(in_data[1]), "
                     f".C3(in_data[2]), .Y());")
    for i, out in enumerate(outputs):
        lines.append(f"  BUFx2_ASAP7_75t_R \\u_core.out_{i} (.A(u_core_chain{i % 2}_reg_q_{i // 2}), .Y({out}));")
    for index, (master, name) in enumerate([("fakeregfile_64x64", "u_bank.u_tap_0"),
                                            ("fakeregfile_64x64", "u_bank.u_tap_1"),
                                            ("fakeregfile_64x64", "u_bank.u_tap_2"),
                                            ("fakeregfile_64x64", "u_bank.u_tap_3"),
                                            ("fakeregfile_64x64", "u_error_store.u_ram"),
                                            ("fakeregfile_128x64", "u_input_store.u_ram")]):
        lines.append(f"  {master} {esc(name)}(.rclk(clk), .wclk(clk));")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def top(flops):
    lines = header("fdeq", TOP_PORTS)
    part_inputs = bits(PART_PORTS, "input", ("clk", "scan_in"))
    for p in range(8):
        connections = [".clk(clk)", ".scan_en(scan_en)"]
        connections += [f".scan_in({{scan_in[{2 * p + 1}], scan_in[{2 * p}]}})",
                        f".scan_out({{scan_out[{2 * p + 1}], scan_out[{2 * p}]}})"]
        connections += [f".in_data(in_data[{32 * p + 31}:{32 * p}])", f".err_data(err_data[{32 * p + 31}:{32 * p}])",
                        f".out_data(out_data[{40 * p + 39}:{40 * p}])"]
        lines.append(f"  fdeq_part u_part_{p} ({', '.join(connections)});")
    lines += ["  wire reset_mid;", "  wire reset_out;"]
    lines.append("  DFFHQNx1_ASAP7_75t_R \\u_apb_reset.stage_first (.CLK(pclk), .D(presetn), .QN(reset_mid));")
    lines.append("  DFFHQNx1_ASAP7_75t_R \\u_apb_reset.stage_last (.CLK(pclk), .D(reset_mid), .QN(reset_out));")
    inputs = bits(TOP_PORTS, "input", ("clk", "pclk", "scan_in", "scan_en", "in_data", "err_data"))
    for chain, clock in ((16, "clk"), (17, "clk"), (18, "pclk")):
        flop_chain(lines, f"u_spine.chain{chain}_reg", flops, f"scan_in[{chain}]", f"scan_out[{chain}]",
                   [clock], inputs, "SDFHx1_ASAP7_75t_R")
    for i, out in enumerate(bits(TOP_PORTS, "output", ("scan_out", "out_data"))):
        lines.append(f"  BUFx2_ASAP7_75t_R \\u_spine.out_{i} (.A(u_spine_chain{16 + i % 2}_reg_q_{i // 2}), .Y({out}));")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


parser = argparse.ArgumentParser()
parser.add_argument("level", choices=("fdeq_part", "fdeq"))
parser.add_argument("output")
parser.add_argument("--flops", type=int, default=8000)
parser.add_argument("--slvt-share", type=float, default=0.1)
parser.add_argument("--stacks", type=int, default=0)
args = parser.parse_args()
text = part(args.flops, args.slvt_share, args.stacks) if args.level == "fdeq_part" else top(args.flops)
with open(args.output, "w") as handle:
    handle.write(text)
