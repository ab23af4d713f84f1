import sys

import odb

source, target, fault = sys.argv[1:4]
database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
flops = sorted((inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")),
               key=lambda inst: inst.getName())


def move_pin(name, x, y):
    term = block.findBTerm(name)
    pin = term.getBPins()[0]
    box = pin.getBoxes()[0]
    layer = box.getTechLayer()
    width, height = box.getDX(), box.getDY()
    odb.dbBPin_destroy(pin)
    pin = odb.dbBPin_create(term)
    odb.dbBox_create(pin, layer, x, y, x + width, y + height)
    pin.setPlacementStatus("PLACED")


def unfix(name):
    inst = block.findInst(name)
    inst.setPlacementStatus("PLACED")
    return inst


def swap(inst, master_name):
    inst.swapMaster(database.findMaster(master_name))


# partition faults
if fault == "pin_west":
    move_pin("in_data[3]", 0, 40 * dbu)
elif fault == "macro_r0":
    unfix("u_bank.u_tap_0").setOrient("R0")
elif fault == "halo":
    macro = block.findInst("u_bank.u_tap_2").getBBox()
    width = flops[100].getMaster().getWidth()
    flops[100].setLocation(macro.xMin() - dbu - width, macro.yMin() + 2160)
elif fault == "chain_clock":
    flops[10].findITerm("CLK").connect(block.findNet("tap_valid"))
elif fault == "chain_sync":
    flops[20].rename("u_sync.stage_first_copy")
elif fault == "chain_stage":
    flops[20].rename("u_pipe.stage_first[4]_reg")
elif fault == "chain_break":
    flops[30].findITerm("SI").disconnect()
elif fault == "unstitched":
    for index in range(2):
        block.findBTerm(f"scan_in[{index}]").getNet().getITerms()[0].disconnect()
elif fault == "utilization":
    for inst in flops[:2500]:
        odb.dbInst_destroy(inst)
elif fault == "layer":
    block.setMaxRoutingLayer(7)
elif fault == "slvt":
    for inst in flops[:4000]:
        swap(inst, "SDFHx1_ASAP7_75t_SL")
elif fault == "banned":
    swap(flops[0], "SDFHx1_ASAP7_75t_SL")
    gate = odb.dbInst_create(block, database.findMaster("OAI333xp33_ASAP7_75t_L"), "u_core.eco_gate")
    gate.setLocation(*flops[1].getLocation())
    gate.setPlacementStatus("PLACED")
elif fault == "moved":
    for inst in flops[:600]:
        x, y = inst.getLocation()
        inst.setLocation(x + 54, y)
elif fault == "resized":
    for inst in flops[:600]:
        swap(inst, "SDFHx2_ASAP7_75t_L")

# top faults
elif fault == "notch":
    block.findInst("u_spine.chain16_reg_3").setLocation(400 * dbu, 200 * dbu)
elif fault == "channel":
    inst = unfix("u_part_4")
    x, y = inst.getLocation()
    inst.setLocation(x + 6 * dbu, y)
elif fault == "rotated":
    unfix("u_part_6").setOrient("MX")
elif fault == "order":
    first, second = unfix("u_part_1"), unfix("u_part_2")
    a, b = first.getLocation(), second.getLocation()
    first.setLocation(*b)
    second.setLocation(*a)
elif fault == "pin_apb":
    move_pin("psel", 200 * dbu, 0)
elif fault == "chain_mix":
    block.findInst("u_spine.chain18_reg_5").findITerm("CLK").connect(block.findNet("clk"))
else:
    sys.exit(f"unknown fault {fault}")

odb.write_db(database, target)
