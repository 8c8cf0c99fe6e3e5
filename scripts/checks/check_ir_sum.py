# usage: python3 scripts/checks/check_ir_sum.py SLICE_IR_DIR TOP_IR_DIR
# Adds the slice's and the top's worst static drop on each rail, from sign-off's ir/ folders,
# and scales the sum to 1.25 times the virus power. Static drop is linear in the load current.
import os
import re
import sys

LIMIT_PCT = 3.0
SCALE = 1.25
RAILS = ("VDD", "VSS")

if len(sys.argv) != 3:
    sys.exit("usage: check_ir_sum.py SLICE_IR_DIR TOP_IR_DIR")
levels = {"acp_slice": sys.argv[1], "acp": sys.argv[2]}


def fail(message):
    print(f"FAIL  check-ir-sum  {message}")
    sys.exit(1)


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


results = []
for rail in RAILS:
    parts = []
    total_pct = 0.0
    for level, folder in levels.items():
        # a ground's drop counts against the supply of the power rail
        supply = solver_figures(os.path.join(folder, "VDD.log"))["supply"]
        if supply <= 0:
            fail(f"{folder}/VDD.log gives a supply of {supply} V")
        figures = solver_figures(os.path.join(folder, f"{rail}.log"))
        pct = 100.0 * figures["worst"] / supply
        total_pct += pct
        parts.append(f"{level} {pct:.3f}% ({1000 * figures['worst']:.2f} mV at {1000 * figures['power']:.1f} mW)")
    scaled = SCALE * total_pct
    print(f"rail  {rail}  {' + '.join(parts)} = {total_pct:.3f}%, x {SCALE} = {scaled:.3f}%")
    results.append((rail, scaled))

figure = ", ".join(f"{rail} {scaled:.3f}%" for rail, scaled in results)
over = [rail for rail, scaled in results if scaled > LIMIT_PCT]
if over:
    print(f"FAIL  check-ir-sum  {figure} at {SCALE} times virus power, over {LIMIT_PCT}% on {' and '.join(over)}")
    sys.exit(1)
print(f"PASS  check-ir-sum  {figure} at {SCALE} times virus power, limit {LIMIT_PCT}%")
