# usage: python3 scripts/checks/check_ir_sum.py SLICE_IR_DIR TOP_IR_DIR [BOUND_REPORT]
# Adds the slice's worst static drop on each rail, from its sign-off run, to the top's bound from ir_bound.py
# (BOUND_REPORT, by default ir_bound.rpt in TOP_IR_DIR), and scales the sum to 1.25 times the virus power.
# Static drop is linear in the load current. Sign-off's own top figure and the top under the slice's exported
# currents are printed and never judged: the first loads each slice as one lump, and the second reads low.
import math
import os
import re
import sys
import traceback

LIMIT_PCT = 3.0
SCALE = 1.25
RAILS = ("VDD", "VSS")
BOUND_KEYS = ("feed_points", "largest_ma", "mean_ma", "supply_v", "bound_mv", "exported_mv")

if len(sys.argv) not in (3, 4):
    sys.exit("usage: check_ir_sum.py SLICE_IR_DIR TOP_IR_DIR [BOUND_REPORT]")
slice_ir, top_ir = sys.argv[1:3]
bound_report = sys.argv[3] if len(sys.argv) == 4 else os.path.join(top_ir, "ir_bound.rpt")


def fail(message):
    print(f"FAIL  check-ir-sum  {message}")
    sys.exit(1)


def crash(kind, error, trace):
    traceback.print_exception(kind, error, trace)
    print(f"FAIL  check-ir-sum  crashed on {kind.__name__}: {error}")


sys.excepthook = crash


def solver_figures(path):
    if not os.path.isfile(path):
        fail(f"missing file {path}")
    text = open(path).read()
    figures = {}
    for key, label in (("supply", "Supply voltage"), ("worst", "Worstcase IR drop"), ("power", "Total power")):
        found = re.findall(rf"^{label}\s*:\s*([0-9.eE+-]+)\s*[VW]\s*$", text, re.MULTILINE)
        if len(found) != 1:
            fail(f"{path} has {len(found)} lines '{label}', wanted one")
        figures[key] = float(found[0])
    return figures


def share(folder, rail):
    # a ground's drop counts against the supply of the power rail
    supply = solver_figures(os.path.join(folder, "VDD.log"))["supply"]
    if supply <= 0:
        fail(f"{folder}/VDD.log gives a supply of {supply} V")
    figures = solver_figures(os.path.join(folder, f"{rail}.log"))
    return 100.0 * figures["worst"] / supply, figures, supply


def bound_figures(path):
    if not os.path.isfile(path):
        fail(f"missing file {path}")
    rails = {}
    for line, text in enumerate(open(path), 1):
        words = text.split()
        if not words:
            continue
        figures = dict(zip(words[1::2], words[2::2]))
        if words[0] not in RAILS or words[0] in rails or len(words) % 2 == 0 or any(key not in figures for key in BOUND_KEYS):
            fail(f"{path} line {line} unparsed")
        try:
            values = {key: float(figures[key]) for key in BOUND_KEYS}
        except ValueError:
            fail(f"{path} line {line} unparsed")
        if not all(math.isfinite(value) and value >= 0 for value in values.values()) or min(values["mean_ma"], values["supply_v"]) <= 0:
            fail(f"{path} line {line} gives figures out of range")
        rails[words[0]] = values
    missing = [rail for rail in RAILS if rail not in rails]
    if missing:
        fail(f"{path} gives no line for {' and '.join(missing)}")
    return rails


levels = {rail: (share(slice_ir, rail), share(top_ir, rail)) for rail in RAILS}
bounds = bound_figures(bound_report)
results = []
for rail in RAILS:
    (slice_pct, slice_figures, _), (signoff_pct, _, top_supply) = levels[rail]
    bound = bounds[rail]
    if abs(bound["supply_v"] - top_supply) > 0.01 * top_supply:
        fail(f"{bound_report} takes a supply of {bound['supply_v']:g} V, and {top_ir}/VDD.log {top_supply:g} V")
    bound_pct = 100.0 * 1e-3 * bound["bound_mv"] / bound["supply_v"]
    exported_pct = 100.0 * 1e-3 * bound["exported_mv"] / bound["supply_v"]
    total_pct = slice_pct + bound_pct
    scaled = SCALE * total_pct
    print(f"rail  {rail}  acp_slice {slice_pct:.3f}% ({1000 * slice_figures['worst']:.2f} mV at {1000 * slice_figures['power']:.1f} mW)"
          f" + acp bound {bound_pct:.3f}% ({bound['bound_mv']:.2f} mV) = {total_pct:.3f}%, x {SCALE} = {scaled:.3f}%")
    print(f"info  {rail}  feed current largest/mean {bound['largest_ma'] / bound['mean_ma']:.2f} "
          f"({bound['largest_ma']:.4f} / {bound['mean_ma']:.4f} mA); not judged: acp with exported currents {exported_pct:.3f}%, "
          f"sign-off's acp {signoff_pct:.3f}%")
    results.append((rail, scaled))

figure = ", ".join(f"{rail} {scaled:.3f}%" for rail, scaled in results)
over = [rail for rail, scaled in results if scaled > LIMIT_PCT]
if over:
    print(f"FAIL  check-ir-sum  {figure} at {SCALE} times virus power, over {LIMIT_PCT}% on {' and '.join(over)}")
    sys.exit(1)
print(f"PASS  check-ir-sum  {figure} at {SCALE} times virus power, limit {LIMIT_PCT}%")
