# usage: openroad -python -exit scripts/checks/make_bad_inputs.py slvt|channel|thin SLICE.odb OUT.odb
import sys

import odb

SLVT_GOAL = 0.40

mode, source, target = sys.argv[1:4]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
logic = [inst for inst in block.getInsts()
         if not inst.getMaster().isBlock() and inst.getMaster().getType() == "CORE"
         and not inst.getMaster().getName().startswith(("FILLER", "DECAP"))]

# logic cells swapped to their SLVT twins until 40% are SLVT
if mode == "slvt":
    swapped = sum(1 for inst in logic if inst.getMaster().getName().endswith("_SL"))
    for inst in logic:
        if swapped >= SLVT_GOAL * len(logic):
            break
        name = inst.getMaster().getName()
        base, flavour = name.rsplit("_", 1)
        twin = db.findMaster(f"{base}_SL")
        if flavour != "SL" and twin is not None and twin.getWidth() == inst.getMaster().getWidth():
            inst.swapMaster(twin)
            swapped += 1
    print(f"{swapped} of {len(logic)} logic cells are SLVT")

# the filing logic between the event SRAM and the link SRAM removed, which leaves a wide plain channel
elif mode == "channel":
    macros = {inst.getName(): inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()}
    west = macros["u_event_ram.u_ram"]
    east = macros["u_link_ram.u_ram"]
    low, high = max(west.yMin(), east.yMin()), min(west.yMax(), east.yMax())
    removed = 0
    for inst in logic:
        box = inst.getBBox()
        if box.xMax() > west.xMax() and box.xMin() < east.xMin() and box.yMax() > low and box.yMin() < high:
            odb.dbInst.destroy(inst)
            removed += 1
    print(f"{removed} cells removed between the event SRAM and the link SRAM")

# every third logic cell removed, which brings utilization under 53%
elif mode == "thin":
    for inst in logic[::3]:
        odb.dbInst.destroy(inst)
    print(f"{len(logic[::3])} of {len(logic)} logic cells removed")

# the core narrowed until cells, taps and SRAMs fill 53% of it
elif mode == "fit":
    core = block.getCoreArea()
    used = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in block.getInsts()
               if not inst.getMaster().getName().startswith(("FILLER", "DECAP")))
    width = int(used / 0.53 / core.dy())
    block.setCoreArea(odb.Rect(core.xMin(), core.yMin(), core.xMin() + width, core.yMax()))
    print(f"core narrowed from {core.dx()} to {width} dbu")

else:
    sys.exit(f"unknown mode {mode}")

odb.write_db(db, target)
