import re
import sys

source, target, fault = sys.argv[1:4]
lines = open(source).read().split("\n")


def edit(name, pattern, replacement):
    marker = f"\\{name} "
    for index, line in enumerate(lines):
        if marker in line:
            changed = re.sub(pattern, replacement, line)
            if changed == line:
                sys.exit(f"{fault}: {pattern} not found on {name}")
            lines[index] = changed
            return
    sys.exit(f"{fault}: no instance {name}")


def si_of(name):
    line = next(line for line in lines if f"\\{name} " in line)
    return re.search(r"\.SI\(([^)]*)\)", line).group(1)


if fault == "cut":
    edit("u_core.chain1_reg_7", r"\.SI\([^)]*\)", ".SI(1'b0)")
elif fault == "off_chain":
    # stage 3 feeds itself and stage 4 takes stage 2, so one flip-flop leaves the chain
    edit("u_core.chain0_reg_4", r"\.SI\([^)]*\)", f".SI({si_of('u_core.chain0_reg_3')})")
    edit("u_core.chain0_reg_3", r"\.SI\([^)]*\)", ".SI(u_core_chain0_reg_q_3)")
elif fault == "outputs_swapped":
    edit("u_core.chain0_reg_so", r"scan_out\[0\]", "scan_out[1]")
    edit("u_core.chain1_reg_so", r"scan_out\[1\]", "scan_out[0]")
elif fault == "falling_edge":
    edit("u_core.chain0_reg_5", r"^\s*SDFHx1_ASAP7_75t_L", "  SDFLx1_ASAP7_75t_L")
elif fault == "enable_low":
    edit("u_core.chain1_reg_5", r"\.SE\(scan_en\)", ".SE(1'b0)")
elif fault == "unknown_pin":
    edit("u_core.chain0_reg_so", r"\.Y\(", ".Z(clk), .Y(")
elif fault == "top_cut":
    edit("u_spine.chain17_reg_3", r"\.SI\([^)]*\)", ".SI(1'b0)")
else:
    sys.exit(f"unknown fault {fault}")
open(target, "w").write("\n".join(lines))
