import sys

import odb

source, target, variant = sys.argv[1:4]
database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()
clock = block.findNet("clk")
clock.setSigType("CLOCK")


def add(name, master_name, input_net=None):
    inst = odb.dbInst_create(block, database.findMaster(master_name), name)
    if input_net is not None:
        inst.findITerm("A").connect(input_net)
    return inst


# cells of each kind that the flow inserts, one synthesized buffer resized and one removed
if variant == "grown":
    add("scan_inverter_scan_out_1", "INVx2_ASAP7_75t_L")
    add("clkbuf_0_clk", "BUFx12_ASAP7_75t_L")
    add("clock_delay_west_0", "BUFx4f_ASAP7_75t_L")
    add("u_gate.u_icg_clock_delay_3", "BUFx4f_ASAP7_75t_L")
    add("wire12", "BUFx16f_ASAP7_75t_L", clock)
    add("input5", "BUFx2_ASAP7_75t_L")
    add("output6", "BUFx2_ASAP7_75t_L")
    add("wire7", "BUFx4f_ASAP7_75t_L")
    add("hold1", "BUFx2_ASAP7_75t_R")
    add("hold2", "BUFx2_ASAP7_75t_R")
    add("rebuffer3", "BUFx4f_ASAP7_75t_L")
    add("place4", "BUFx2_ASAP7_75t_L")
    add("clone9", "AND2x2_ASAP7_75t_SL")
    add("u_bank.u_tap_0_12", "TIEHIx1_ASAP7_75t_L")
    block.findInst("u_core.out_0").swapMaster(database.findMaster("BUFx4f_ASAP7_75t_R"))
    odb.dbInst_destroy(block.findInst("u_core.out_1"))
elif variant == "unknown":
    add("mystery_0", "BUFx2_ASAP7_75t_R")
elif variant == "refunctioned":
    block.findInst("u_core.out_0").swapMaster(database.findMaster("INVx2_ASAP7_75t_R"))
elif variant == "clock_hold":
    add("hold8", "BUFx2_ASAP7_75t_R", clock)

odb.write_db(database, target)
