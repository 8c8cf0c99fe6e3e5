# usage: openroad -python -exit scripts/checks/ir_bound.py FEED_POINTS SLICE_IR_DIR TOP_IR_DIR TOP.odb SLICE_MASTER REPORT
# The top's static drop with every feed point of every slice instance drawing the largest current that any
# feed point takes in the slice's own sign-off run. Equal currents no smaller than the real ones bound the
# drop at every node, since the grid is linear and its transfer resistances are not negative.
import csv
import math
import os
import re
import subprocess
import sys
import time
import tomllib
import traceback

import odb

RAILS = ("VDD", "VSS")
THREADS = os.environ.get("CHECK_THREADS", "4")
TIMEOUT_S = float(os.environ.get("IR_BOUND_TIMEOUT", "1800"))
# The solver's log gives its total power to three figures.
TOTAL_TOLERANCE = 0.01
CSV_HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
              "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]

if len(sys.argv) != 7:
    sys.exit("usage: ir_bound.py FEED_POINTS SLICE_IR_DIR TOP_IR_DIR TOP.odb SLICE_MASTER REPORT")
feed_path, slice_ir, top_ir, top_odb, slice_master, report = sys.argv[1:]
scratch = os.path.splitext(report)[0]
tcl = os.path.join(os.path.dirname(os.path.abspath(__file__)), "ir_bound.tcl")
started = time.time()
if os.path.exists(report):
    os.remove(report)


def fail(message):
    print(f"FAIL  check-ir-bound  {message}")
    sys.exit(1)


def crash(kind, error, trace):
    traceback.print_exception(kind, error, trace)
    print(f"FAIL  check-ir-bound  crashed on {kind.__name__}: {error}")


sys.excepthook = crash


def need(path):
    if not os.path.isfile(path):
        fail(f"missing file {path}")
    return path


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        value = math.nan
    if not math.isfinite(value):
        fail(f"{where}: '{text}' is not a number")
    return value


def solver_figures(text, where):
    figures = {}
    for key, label in (("supply", "Supply voltage"), ("worst", "Worstcase IR drop"), ("power", "Total power")):
        found = re.findall(rf"^{label}\s*:\s*(\S+)\s*[VW]\s*$", text, re.MULTILINE)
        if len(found) != 1:
            fail(f"{where} has {len(found)} lines '{label}', wanted one")
        figures[key] = number(found[0], f"{where}, {label}")
    return figures


def source_boxes(path):
    text = open(need(path)).read()
    found = re.findall(r"^set ::so::sources (.*)$", text, re.MULTILINE)
    box = r'\[list "(\w+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]'
    if len(found) != 1 or not re.fullmatch(rf"\[list( {box})+\]", found[0]):
        fail(f"{path} has no line 'set ::so::sources' of boxes")
    return [(layer, tuple(int(value) for value in corners)) for layer, *corners in re.findall(box, found[0])]


def edges(path):
    with open(need(path), newline="") as stream:
        rows = csv.reader(stream)
        if next(rows, None) != CSV_HEADER:
            fail(f"{path} does not start with psm's header")
        for line, row in enumerate(rows, 2):
            if len(row) != 7:
                fail(f"{path} line {line} unparsed")
            where = f"{path} line {line}"
            ends = ((row[0], number(row[1], where), number(row[2], where)),
                    (row[3], number(row[4], where), number(row[5], where)))
            current = number(row[6], where)
            if current < 0:
                fail(f"{where}: negative current {current}")
            yield ends, current


# feed points
if not os.path.isfile(feed_path):
    fail(f"missing file {feed_path}")
try:
    with open(feed_path, "rb") as stream:
        sources = tomllib.load(stream)["power"]["sources"]
except (tomllib.TOMLDecodeError, KeyError, TypeError) as error:
    fail(f"{feed_path} gives no power.sources ({error})")
points = {}
for rail in RAILS:
    listed = sources.get(rail) if isinstance(sources, dict) else None
    if not listed or not all(isinstance(point, list) and len(point) == 3 and isinstance(point[0], str)
                             and all(isinstance(value, (int, float)) for value in point[1:]) for point in listed):
        fail(f'{feed_path}: power.sources.{rail} is not a list of ["layer", x, y]')
    points[rail] = listed

# slice's sign-off run
slice_runs = {}
for rail in RAILS:
    figures = solver_figures(open(need(os.path.join(slice_ir, f"{rail}.log"))).read(), os.path.join(slice_ir, f"{rail}.log"))
    boxes = source_boxes(os.path.join(slice_ir, f"{rail}.tcl"))
    layers = {layer for layer, _ in boxes}
    run = list(edges(os.path.join(slice_ir, f"{rail}.current.csv")))
    slice_runs[rail] = figures, boxes, layers, run
supply = slice_runs["VDD"][0]["supply"]
if supply <= 0:
    fail(f"{slice_ir}/VDD.log gives a supply of {supply} V")

# top
if not os.path.isfile(top_odb):
    fail(f"missing file {top_odb}")
db = odb.dbDatabase.create()
try:
    odb.read_db(db, top_odb)
except Exception as error:
    fail(f"cannot read {top_odb} ({error})")
block = db.getChip().getBlock() if db.getChip() else None
if block is None:
    fail(f"{top_odb} holds no block")
dbu = block.getDbUnitsPerMicron()
slices = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == slice_master), key=lambda inst: inst.getName())
if not slices:
    fail(f"{top_odb} has no instance of {slice_master}")
unplaced = [inst.getName() for inst in slices if not inst.isPlaced()]
if unplaced:
    fail(f"{', '.join(unplaced)} not placed in {top_odb}")

# feed-point currents of the slice run
# psm writes each edge's current without its sign. Every node under a source box is held at the supply,
# so all current at the box's edge flows outward, and its sum is what the box supplies.
currents = {}
for rail in RAILS:
    figures, boxes, layers, run = slice_runs[rail]
    nodes = {}
    for ends, _ in run:
        for layer, x, y in ends:
            if layer in layers:
                nodes[(layer, x, y)] = (round(x * dbu), round(y * dbu))
    owner = {}
    for index, (layer, (x_min, y_min, x_max, y_max)) in enumerate(boxes):
        under = [node for node, (x, y) in nodes.items() if node[0] == layer and x_min <= x <= x_max and y_min <= y <= y_max]
        if not under:
            fail(f"{slice_ir}/{rail}.tcl: the source {layer} {x_min} {y_min} {x_max} {y_max} covers no node of the run")
        owner.update((node, index) for node in under)
    leaving = [0.0] * len(boxes)
    for (first, second), current in run:
        one, other = owner.get(first), owner.get(second)
        if one is not None and other is None:
            leaving[one] += current
        elif other is not None and one is None:
            leaving[other] += current
    # feed points onto the run's sources, one to one
    feed = []
    used = set()
    for layer, x, y in points[rail]:
        point = (round(x * dbu), round(y * dbu))
        holding = [index for index, (on, box) in enumerate(boxes)
                   if on == layer and box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]]
        if len(holding) != 1 or holding[0] in used:
            fail(f"the feed point {layer} ({x:g}, {y:g}) is in {len(holding)} source boxes of {slice_ir}/{rail}.tcl, wanted one of its own")
        used.add(holding[0])
        feed.append(leaving[holding[0]])
    if len(used) != len(boxes):
        fail(f"{slice_ir}/{rail}.tcl has {len(boxes)} sources for {len(points[rail])} feed points")
    drawn = figures["power"] / supply
    if abs(sum(feed) - drawn) > TOTAL_TOLERANCE * drawn:
        fail(f"the {rail} feed points pass {1e3 * sum(feed):.3f} mA in {slice_ir}, but the slice draws {1e3 * drawn:.3f} mA")
    currents[rail] = feed
    largest, mean = max(feed), sum(feed) / len(feed)
    print(f"feed  {rail}  {len(feed)} points a slice carry {1e3 * sum(feed):.3f} mA; largest {1e3 * largest:.4f} mA, "
          f"mean {1e3 * mean:.4f} mA, largest/mean {largest / mean:.2f}")
    ranked = sorted(zip(feed, points[rail]), key=lambda item: -item[0])[:5]
    print(f"feed  {rail}  largest at " + ", ".join(f"({x:g}, {y:g}) {1e3 * current:.3f} mA" for current, (_, x, y) in ranked))

# loads on the top
os.makedirs(scratch, exist_ok=True)
loads = {}
for rail in RAILS:
    largest = max(currents[rail])
    rows = []
    for inst in slices:
        pins = [box for iterm in inst.getITerms() if iterm.getNet() is not None and iterm.getNet().getName() == rail
                for pin in iterm.getMTerm().getMPins() for box in pin.getGeometry()]
        transform = inst.getTransform()
        for (layer, x, y), current in zip(points[rail], currents[rail]):
            at = (round(x * dbu), round(y * dbu))
            widths = [min(box.getDX(), box.getDY()) for box in pins
                      if box.getTechLayer() is not None and box.getTechLayer().getName() == layer
                      and box.xMin() <= at[0] <= box.xMax() and box.yMin() <= at[1] <= box.yMax()]
            if not widths:
                fail(f"the feed point {layer} ({x:g}, {y:g}) lies on no {rail} pin of {inst.getName()}")
            centre = odb.Point(*at)
            transform.apply(centre)
            width = max(widths)
            rows.append(f"{layer} {centre.x() - width // 2} {centre.y() - width // 2} {width} {largest:.6e} {current:.6e}")
    loads[rail] = os.path.join(scratch, f"{rail}.loads")
    with open(loads[rail], "w") as stream:
        stream.write("\n".join(rows) + "\n")

# one session a rail
results = {}
for rail in RAILS:
    log = os.path.join(scratch, f"{rail}.log")
    environment = dict(os.environ, IR_ODB=os.path.abspath(top_odb), IR_SLICE_MASTER=slice_master,
                       IR_SIGNOFF=os.path.abspath(need(os.path.join(top_ir, f"{rail}.tcl"))), IR_LOADS=os.path.abspath(loads[rail]))
    with open(log, "w") as stream:
        try:
            status = subprocess.run(["openroad", "-no_splash", "-no_init", "-threads", THREADS, "-exit", tcl],
                                    cwd=scratch, env=environment, stdout=stream, stderr=subprocess.STDOUT,
                                    timeout=TIMEOUT_S).returncode
        except subprocess.TimeoutExpired:
            fail(f"the {rail} run went past {TIMEOUT_S:g} s; see {log}")
    text = open(log).read()
    if status != 0 or not re.search(r"^IR_BOUND done$", text, re.MULTILINE):
        said = re.findall(r"^(?:Error: |\[ERROR ).*$", text, re.MULTILINE)
        fail(f"the {rail} run ended with status {status} before it was done{': ' + said[-1] if said else ''}; see {log}")
    spine = re.findall(r"^IR_BOUND spine (\d+) (\S+)$", text, re.MULTILINE)
    parts = re.split(r"^IR_BOUND case (\w+) (\d+) (\S+) (\S+)$", text, flags=re.MULTILINE)
    if len(spine) != 1 or len(parts) != 11 or parts[1::5] != ["bound", "exported"]:
        fail(f"{log} does not hold one spine line and the two cases")
    spine_watts = number(spine[0][1], log)
    for case, count, amps, volts, body in zip(*[iter(parts[1:])] * 5):
        figures = solver_figures(body, f"{log} ({case})")
        figures["volts"] = number(volts, log)
        meant = spine_watts + number(amps, log) * figures["volts"]
        if int(count) != len(slices) * len(points[rail]) or abs(figures["power"] - meant) > TOTAL_TOLERANCE * meant:
            fail(f"the {rail} {case} run drew {figures['power']:.4g} W on {count} loads, not {meant:.4g} W on "
                 f"{len(slices) * len(points[rail])}; see {log}")
        results[(rail, case)] = figures
    print(f"top   {rail}  {len(slices)} slices x {len(points[rail])} feed points: worst drop {1e3 * results[(rail, 'bound')]['worst']:.2f} mV "
          f"with each at the largest current, {1e3 * results[(rail, 'exported')]['worst']:.2f} mV with each at its own")

# report
lines = []
for rail in RAILS:
    feed = currents[rail]
    bound, exported = results[(rail, "bound")], results[(rail, "exported")]
    lines.append(f"{rail} slices {len(slices)} feed_points {len(feed)} largest_ma {1e3 * max(feed):.6g} mean_ma {1e3 * sum(feed) / len(feed):.6g} "
                 f"supply_v {bound['volts']:.6g} bound_mv {1e3 * bound['worst']:.6g} exported_mv {1e3 * exported['worst']:.6g}")
with open(report + ".new", "w") as stream:
    stream.write("\n".join(lines) + "\n")
os.replace(report + ".new", report)
print(f"wrote {report} in {time.time() - started:.0f} s")
