# usage: openroad -python -exit scripts/checks/check_utilization.py [--placed] SLICE.odb PENDING
# The target is taken at the routed database, so an unrouted one fails unless --placed is given.
import os
import sys

import odb

TARGET_PCT = 53.0
# a floorplan target is met to about a point either way
TOLERANCE_PCT = 1.0
PITCH_UM = 50
PENDING_KEY = "acp_slice_utilization"

args = sys.argv[1:]
placed_ok = "--placed" in args
args = [arg for arg in args if arg != "--placed"]
if len(args) != 2:
    sys.exit("usage: check_utilization.py [--placed] SLICE.odb PENDING")
odb_path, pending_path = args
missing = [path for path in args if not os.path.isfile(path)]
if missing:
    print(f"FAIL  check-utilization  missing file {' '.join(missing)}")
    sys.exit(1)

db = odb.dbDatabase.create()
odb.read_db(db, odb_path)
block = db.getChip().getBlock()
if block.getName() != "acp_slice":
    print(f"FAIL  check-utilization  {odb_path} holds {block.getName()}, not acp_slice")
    sys.exit(1)
dbu = block.getDbUnitsPerMicron()


def area(master):
    return master.getWidth() * master.getHeight() / dbu**2


# area by kind
logic = taps = srams = left_out = 0.0
counts = {"logic": 0, "taps": 0, "SRAMs": 0, "left out": 0}
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        srams += area(master)
        counts["SRAMs"] += 1
    elif master.getName().startswith(("FILLER", "DECAP")):
        left_out += area(master)
        counts["left out"] += 1
    elif master.getType() == "CORE_WELLTAP":
        taps += area(master)
        counts["taps"] += 1
    else:
        logic += area(master)
        counts["logic"] += 1

# read the boxes at once, since odb.Rect has no destructor in Python and warns when freed
core_w, core_h = block.getCoreArea().dx() / dbu, block.getCoreArea().dy() / dbu
die_w, die_h = block.getDieArea().dx() / dbu, block.getDieArea().dy() / dbu
core_area = core_w * core_h
cells = logic + taps
utilization = 100.0 * (cells + srams) / core_area

signal_nets = [net for net in block.getNets() if net.getSigType() not in ("POWER", "GROUND")]
wired = sum(1 for net in signal_nets if net.getWire() is not None)
routed = wired > 0
stage = f"routed, {wired:,} of {len(signal_nets):,} signal nets wired" if routed else "not routed, no signal net has wires"

print(f"database     {odb_path} ({stage})")
print(f"counted      {counts['logic']:,} logic cells {logic:,.1f} um2 (tie cells included), "
      f"{counts['taps']:,} taps {taps:,.1f} um2, {counts['SRAMs']} SRAMs {srams:,.1f} um2")
print(f"left out     {counts['left out']:,} FILLER and DECAP cells {left_out:,.1f} um2")
print(f"core         {core_w:.3f} x {core_h:.3f} um = {core_area:,.1f} um2 "
      f"(die {die_w:.0f} x {die_h:.0f} um)")
print(f"utilization  ({logic:,.1f} + {taps:,.1f} + {srams:,.1f}) / {core_area:,.1f} = {utilization:.1f}%")

# whole-pitch outlines
# Each outline keeps the present core margins. Taps are placed by area, so their share
# is scaled with the core, while logic and SRAMs stay as they are.
margin_w = die_w - core_w
margin_h = die_h - core_h
sram_w = sum(inst.getMaster().getWidth() for inst in block.getInsts() if inst.getMaster().isBlock()) / dbu
sram_h = max((inst.getMaster().getHeight() for inst in block.getInsts() if inst.getMaster().isBlock()), default=0) / dbu
goal = (logic + srams) / (TARGET_PCT / 100.0 - taps / core_area)
print(f"goal         core for {TARGET_PCT:.0f}%: ({logic:,.1f} + {srams:,.1f}) / "
      f"({TARGET_PCT / 100:.2f} - {taps:,.1f} / {core_area:,.1f}) = {goal:,.0f} um2")
outlines = []
for width in range(PITCH_UM, 8 * PITCH_UM + 1, PITCH_UM):
    for height in range(PITCH_UM, 8 * PITCH_UM + 1, PITCH_UM):
        w, h = width - margin_w, height - margin_h
        if w < sram_w or h < sram_h:
            continue
        scaled_taps = taps * w * h / core_area
        percent = 100.0 * (logic + scaled_taps + srams) / (w * h)
        arithmetic = (f"({logic:,.1f} + {scaled_taps:,.1f} + {srams:,.1f}) / "
                      f"({w:.3f} x {h:.3f}) = {percent:.1f}%")
        # equal areas rank by the present aspect first
        aspect = abs(width / height - die_w / die_h)
        outlines.append((round(abs(percent - TARGET_PCT), 1), width * height, aspect, width, height, percent, arithmetic))
outlines.sort()
above = [item for item in outlines if item[5] > TARGET_PCT]
below = [item for item in outlines if item[5] <= TARGET_PCT]
for label, choice in (("above", above[:1]), ("below", below[:1])):
    for *_, width, height, percent, arithmetic in choice:
        print(f"outline      nearest {label} {TARGET_PCT:.0f}%: {width} x {height} um, {arithmetic}")
if outlines:
    *_, width, height, percent, _ = outlines[0]
    same = [f"{w} x {h}" for *_, w, h, p, _ in outlines if w * h == width * height and (w, h) != (width, height)]
    print(f"outline      nearest {TARGET_PCT:.0f}%: {width} x {height} um at {percent:.1f}%"
          + (f" (equal area: {', '.join(same)})" if same else ""))
else:
    print("FAIL  check-utilization  no whole-pitch outline holds the SRAMs")
    sys.exit(1)

# verdict
with open(pending_path) as rows:
    pending = {line.split()[0] for line in rows if line.strip() and not line.startswith("#")}
figure = (f"{utilization:.1f}% of the core, target {TARGET_PCT:.0f}% +/- {TOLERANCE_PCT:.0f}, "
          "fill and decap left out, taps counted")
if not routed and not placed_ok:
    print(f"FAIL  check-utilization  {figure}; {odb_path} is not routed and the target is at the routed database")
    sys.exit(1)
if not routed:
    figure += ", at placement"
if abs(utilization - TARGET_PCT) <= TOLERANCE_PCT:
    note = f"; the row {PENDING_KEY} in {pending_path} can close" if PENDING_KEY in pending else ""
    print(f"PASS  check-utilization  {figure}{note}")
    sys.exit(0)
if PENDING_KEY in pending:
    print(f"OPEN  check-utilization  {figure}; open (pending) as {PENDING_KEY} in {pending_path}")
    sys.exit(0)
print(f"FAIL  check-utilization  {figure}; {PENDING_KEY} is not in {pending_path}")
sys.exit(1)
