# usage: openroad -python -exit scripts/check_floorplan.py PLACED.odb CONFIG.mk [PENDING]
# A failing check whose key (acp_slice_ and its name in lower case, words
# joined by _) has a row in PENDING is reported open and does not fail.
import re
import sys

import odb

OUTLINE_UM = (200.0, 100.0)
UTILIZATION_TARGET_PCT = 53.0
UTILIZATION_TOLERANCE_PCT = 1.0
SLVT_MAX_PCT = 25.0
EMPTY_CHANNEL_MAX_UM = 12.0
HALO_UM = 2.0
OPEN_STRIP_UM = 15.0
SCAN_CHAINS = 4
RESERVED_M6_SHARE = 1.0 / 3.0
PIN_LAYERS = {"M4"}
ROUTING_LAYERS = {"MIN_ROUTING_LAYER": "M2", "MAX_ROUTING_LAYER": "M6", "SUPPLY_PIN_LAYER": "M7"}

# west to east, with the side the pins face
SRAMS = [
    ("context bank 0", "fakeram_256x128", "u_context_pipeline.u_bank0.u_ram", "MY"),
    ("context bank 1", "fakeram_256x128", "u_context_pipeline.u_bank1.u_ram", "R0"),
    ("event SRAM", "fakeram_256x128", "u_event_ram.u_ram", "MY"),
    ("link SRAM", "fakeram7_256x32", "u_link_ram.u_ram", "R0"),
]

results = []


def check(name, passed, figure):
    results.append((name, passed, figure))


def um(value):
    return value / dbu


def read_settings(path):
    settings = {}
    with open(path) as config:
        for line in config:
            match = re.match(r"\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def is_cell(inst):
    return not inst.getMaster().isBlock()


def is_filler(inst):
    name = inst.getMaster().getName()
    return name.startswith(("FILLER", "DECAP"))


def driver_through_buffers(net):
    """The output pin or input port that drives net, looking back through buffers."""
    for _ in range(64):
        if net is None:
            return None
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm
        source = None
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                source = iterm
        if source is None:
            return None
        if not source.getInst().getMaster().getName().startswith("BUF"):
            return source
        net = source.getInst().findITerm("A").getNet()
    return None


if len(sys.argv) not in (3, 4):
    sys.exit("usage: check_floorplan.py PLACED.odb CONFIG.mk [PENDING]")
odb_path, config_path = sys.argv[1:3]
pending_path = sys.argv[3] if len(sys.argv) == 4 else None

db = odb.dbDatabase.create()
odb.read_db(db, odb_path)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()
insts = list(block.getInsts())
cells = [inst for inst in insts if is_cell(inst) and not is_filler(inst)]
macros = [inst for inst in insts if inst.getMaster().isBlock()]

outline = (die.dx() / dbu, die.dy() / dbu)
check("outline", outline == OUTLINE_UM, f"{outline[0]:g} x {outline[1]:g} um, wants {OUTLINE_UM[0]:g} x {OUTLINE_UM[1]:g}")

# utilization: cells, taps and SRAMs over the core
cell_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in cells)
macro_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in macros)
core_area = core.dx() * core.dy()
utilization = 100.0 * (cell_area + macro_area) / core_area
check("utilization", abs(utilization - UTILIZATION_TARGET_PCT) <= UTILIZATION_TOLERANCE_PCT,
      f"{utilization:.1f}% (cells {cell_area / dbu**2:.0f} um2, SRAMs {macro_area / dbu**2:.0f} um2, "
      f"core {core_area / dbu**2:.0f} um2), target {UTILIZATION_TARGET_PCT}% +/- {UTILIZATION_TOLERANCE_PCT}")

logic = [inst for inst in cells if inst.getMaster().getType() != "CORE_WELLTAP"]
slvt = sum(1 for inst in logic if inst.getMaster().getName().endswith("_SL"))
slvt_pct = 100.0 * slvt / max(len(logic), 1)
check("SLVT share", slvt_pct <= SLVT_MAX_PCT,
      f"{slvt_pct:.1f}% ({slvt} of {len(logic)} cells), at most {SLVT_MAX_PCT}%")

unplaced = [inst.getName() for inst in insts if not inst.isPlaced()]
check("every instance placed", not unplaced, f"{len(unplaced)} unplaced")

# SRAMs: order, orientation, south edge
found = []
for label, master, path, orient in SRAMS:
    matches = [inst for inst in macros if inst.getMaster().getName() == master and inst.getName().endswith(path)]
    if len(matches) != 1:
        check(f"{label} present", False, f"{len(matches)} instances of {master} at {path}")
        continue
    inst = matches[0]
    box = inst.getBBox()
    found.append((label, inst))
    check(f"{label} orientation", inst.getOrient() == orient, f"{inst.getOrient()}, wants {orient}")
    on_edge = abs(box.yMin() - core.yMin()) <= dbu
    check(f"{label} on the south edge", on_edge, f"bottom at {um(box.yMin()):.2f} um")
    upright = box.getDY() > box.getDX()
    check(f"{label} upright", upright, f"{um(box.getDX()):.2f} x {um(box.getDY()):.2f} um")
check("no other macro", len(macros) == len(SRAMS), f"{len(macros)} macros")

xs = [inst.getBBox().xMin() for _, inst in found]
check("SRAM order west to east", xs == sorted(xs) and len(found) == len(SRAMS),
      " < ".join(label for label, _ in sorted(found, key=lambda f: f[1].getBBox().xMin())))

top = max((inst.getBBox().yMax() for _, inst in found), default=die.yMax())
strip = um(die.yMax() - top)
check("open strip above the SRAMs", strip >= OPEN_STRIP_UM, f"{strip:.1f} um, at least {OPEN_STRIP_UM}")

for i, (label_a, a) in enumerate(found):
    for label_b, b in found[i + 1:]:
        box_a, box_b = a.getBBox(), b.getBBox()
        overlap = min(box_a.xMax(), box_b.xMax()) > max(box_a.xMin(), box_b.xMin()) and \
            min(box_a.yMax(), box_b.yMax()) > max(box_a.yMin(), box_b.yMin())
        check(f"{label_a} clear of {label_b}", not overlap, "overlap" if overlap else "apart")

# keep-outs and channels
boxes = [(label, inst.getBBox()) for label, inst in found]
intruders = 0
for inst in cells:
    cell = inst.getBBox()
    for _, box in boxes:
        if cell.xMax() > box.xMin() - HALO_UM * dbu + 1 and cell.xMin() < box.xMax() + HALO_UM * dbu - 1 and \
                cell.yMax() > box.yMin() - HALO_UM * dbu + 1 and cell.yMin() < box.yMax() + HALO_UM * dbu - 1:
            intruders += 1
check("keep-out around the SRAMs", intruders == 0, f"{intruders} cells within {HALO_UM} um of an SRAM")

by_x = sorted(boxes, key=lambda item: item[1].xMin())
for (label_a, a), (label_b, b) in zip(by_x, by_x[1:]):
    width = um(b.xMin() - a.xMax())
    low, high = max(a.yMin(), b.yMin()), min(a.yMax(), b.yMax())
    held = sum(1 for inst in cells
               if inst.getBBox().xMin() >= a.xMax() and inst.getBBox().xMax() <= b.xMin()
               and inst.getBBox().yMin() >= low and inst.getBBox().yMax() <= high
               and inst.getMaster().getType() != "CORE_WELLTAP")
    if held:
        check(f"channel {label_a} to {label_b}", True, f"{width:.1f} um, holds {held} cells")
    else:
        check(f"channel {label_a} to {label_b}", width <= EMPTY_CHANNEL_MAX_UM,
              f"{width:.1f} um and empty, at most {EMPTY_CHANNEL_MAX_UM}")

# pins
settings = read_settings(config_path)
supply_layer = settings.get("SUPPLY_PIN_LAYER")
m6_bands = [obs.getBBox() for obs in block.getObstructions()
            if obs.getBBox().getTechLayer() is not None and obs.getBBox().getTechLayer().getName() == "M6"]
wrong_side, wrong_layer, supply_wrong = [], [], []
signal_pins = 0
for bterm in block.getBTerms():
    supply = bterm.getSigType() in ("POWER", "GROUND")
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            layer = box.getTechLayer().getName()
            if supply:
                if layer != supply_layer:
                    supply_wrong.append(bterm.getName())
                continue
            signal_pins += 1
            if box.xMax() != die.xMax():
                wrong_side.append(bterm.getName())
            if layer not in PIN_LAYERS:
                wrong_layer.append(f"{bterm.getName()} on {layer}")
check("signal pins on the spine (east) edge", not wrong_side and signal_pins > 0,
      f"{signal_pins} pins, {len(wrong_side)} elsewhere {wrong_side[:3]}")
check("signal pin layers", not wrong_layer, f"{len(wrong_layer)} off {sorted(PIN_LAYERS)} {wrong_layer[:3]}")
check("supply pins", not supply_wrong and supply_layer is not None,
      f"on {supply_layer}, {len(supply_wrong)} shapes elsewhere")

# routing layers and the reserved M6 bands
for key, wanted in ROUTING_LAYERS.items():
    check(f"setting {key}", settings.get(key) == wanted, f"{settings.get(key)}, wants {wanted}")
full_width = all(band.xMin() <= die.xMin() and band.xMax() >= die.xMax() for band in m6_bands)
reserved = sum(band.getDY() for band in m6_bands) / die.dy()
check("reserved M6 bands", len(m6_bands) == 3 and full_width and reserved >= RESERVED_M6_SHARE - 0.001,
      f"{len(m6_bands)} bands, {100 * reserved:.1f}% of the height, full width {full_width}")
m6_supply = 0
for net in block.getNets():
    for swire in net.getSWires():
        for box in swire.getWires():
            layer = box.getTechLayer()
            if layer is None or layer.getName() != "M6":
                continue
            for band in m6_bands:
                if box.yMax() > band.yMin() and box.yMin() < band.yMax():
                    m6_supply += 1
check("M6 straps clear of the bands", m6_supply == 0, f"{m6_supply} supply shapes in a band")

# scan chains
flops = [inst for inst in insts if inst.getMaster().getName().startswith("SDFH")]
plain = [inst.getName() for inst in insts if inst.getMaster().getName().startswith("DFF")]
check("every flop scanned", not plain and flops, f"{len(flops)} scan flops, {len(plain)} plain {plain[:3]}")

previous = {}
bad_links = []
for inst in flops:
    source = driver_through_buffers(inst.findITerm("SI").getNet())
    if source is None:
        bad_links.append(inst.getName())
    elif isinstance(source, odb.dbBTerm):
        previous[inst.getName()] = source.getName()
    elif source.getMTerm().getName() == "QN" and source.getInst().getMaster().getName().startswith("SDFH"):
        previous[inst.getName()] = source.getInst().getName()
    else:
        bad_links.append(inst.getName())
following = {}
for name, source in previous.items():
    following.setdefault(source, []).append(name)
forks = [source for source, names in following.items() if len(names) > 1]
lengths = []
ends_ok = 0
for chain in range(SCAN_CHAINS):
    name = f"scan_in[{chain}]"
    length = 0
    seen = set()
    while name in following and len(following[name]) == 1 and name not in seen:
        seen.add(name)
        name = following[name][0]
        length += 1
    lengths.append(length)
    out = block.findBTerm(f"scan_out[{chain}]")
    end = driver_through_buffers(out.getNet()) if out else None
    if length and end is not None and not isinstance(end, odb.dbBTerm) and end.getInst().getName() == name:
        ends_ok += 1
stitched = sum(lengths)
check("scan chains", stitched == len(flops) and not bad_links and not forks and ends_ok == SCAN_CHAINS,
      f"{SCAN_CHAINS} chains of {lengths}, {stitched} of {len(flops)} flops, {ends_ok} reach scan_out, "
      f"{len(bad_links)} unlinked, {len(forks)} forks")
if lengths and min(lengths):
    check("scan chain balance", max(lengths) - min(lengths) <= max(lengths) // 20 + 1,
          f"{min(lengths)} to {max(lengths)} flops")

def port_name(source):
    return source.getName() if isinstance(source, odb.dbBTerm) else None


other_clock = []
off_enable = []
for inst in flops:
    source = driver_through_buffers(inst.findITerm("CLK").getNet())
    if source is not None and not isinstance(source, odb.dbBTerm) and \
            source.getInst().getMaster().getName().startswith("ICG"):
        source = driver_through_buffers(source.getInst().findITerm("CLK").getNet())
    if port_name(source) != "clk":
        other_clock.append(inst.getName())
    if port_name(driver_through_buffers(inst.findITerm("SE").getNet())) != "scan_en":
        off_enable.append(inst.getName())
check("one clock domain on the chains", not other_clock, f"{len(other_clock)} flops off clk {other_clock[:3]}")
check("scan enable", not off_enable, f"{len(off_enable)} flops with SE off scan_en {off_enable[:3]}")

def key(name):
    return "acp_slice_" + re.sub(r"[^a-z0-9]+", "_", name.lower()).strip("_")


pending = set()
if pending_path:
    with open(pending_path) as rows:
        pending = {line.split()[0] for line in rows if line.strip() and line.split()[0].startswith("acp_slice_")}

width = max(len(name) for name, _, _ in results)
failed = opened = 0
for name, passed, figure in results:
    if passed and key(name) in pending:
        print(f"FAIL  {name:<{width}}  {figure}; passes, so the row {key(name)} must leave the pending list")
        failed += 1
    elif passed:
        print(f"pass  {name:<{width}}  {figure}")
    elif key(name) in pending:
        print(f"open  {name:<{width}}  {figure} (pending as {key(name)})")
        opened += 1
    else:
        print(f"FAIL  {name:<{width}}  {figure}")
        failed += 1
unknown = pending - {key(name) for name, _, _ in results}
for row in sorted(unknown):
    print(f"FAIL  pending row {row} names no check")
    failed += 1
print(f"check_floorplan: {len(results) - failed - opened} passed, {opened} open, {failed} failed")
sys.exit(1 if failed else 0)
