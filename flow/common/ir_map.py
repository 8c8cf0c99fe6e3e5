# usage: python3 flow/common/ir_map.py OUT.png SUPPLY_V VDD.voltage.csv VSS.voltage.csv [FULL_SCALE_MV]
# Draws each rail's static drop as a map (1 um bins, worst node of each bin), VDD left and
# VSS right, white for no drop and dark red for the worst drop of either rail, and prints the
# worst instances of each rail. A full scale given in mV is shared by the maps of a before-and-after
# pair, so that their colours compare.
import csv
import struct
import sys
import zlib

if len(sys.argv) not in (5, 6):
    sys.exit("usage: ir_map.py OUT.png SUPPLY_V VDD.voltage.csv VSS.voltage.csv [FULL_SCALE_MV]")
png, supply = sys.argv[1], float(sys.argv[2])
BIN = 1.0
SCALE = 4

maps = []
for path, ground in ((sys.argv[3], False), (sys.argv[4], True)):
    drops = {}
    worst = {}
    with open(path) as text:
        for row in csv.DictReader(text):
            voltage = float(row["Voltage"])
            drop = voltage if ground else supply - voltage
            key = (int(float(row["X location"]) / BIN), int(float(row["Y location"]) / BIN))
            drops[key] = max(drops.get(key, 0.0), drop)
            worst[row["Instance"]] = max(worst.get(row["Instance"], 0.0), drop)
    if not drops:
        sys.exit(f"no nodes in {path}")
    maps.append(drops)
    name = "VSS" if ground else "VDD"
    print(f"{name}: worst drop {1000 * max(drops.values()):.2f} mV ({100 * max(drops.values()) / supply:.2f}%)")
    for instance, drop in sorted(worst.items(), key=lambda item: -item[1])[:5]:
        print(f"  {instance:40s} {1000 * drop:.2f} mV")

width = max(x for drops in maps for x, _ in drops) + 1
height = max(y for drops in maps for _, y in drops) + 1
peak = max(max(drops.values()) for drops in maps)
if len(sys.argv) == 6:
    scale = float(sys.argv[5]) / 1000
    if scale < peak:
        sys.exit(f"full scale {sys.argv[5]} mV is below the worst drop, {1000 * peak:.2f} mV")
    peak = scale
gap = 4
rows = []
for y in reversed(range(height)):
    row = bytearray()
    for index, drops in enumerate(maps):
        for x in range(width):
            level = drops.get((x, y), 0.0) / peak
            colour = (255, int(255 * (1 - level)), int(255 * (1 - level))) if level < 0.5 else \
                     (int(255 * (1.5 - level)), int(255 * (1 - level)), int(255 * (1 - level)))
            row += bytes(colour) * SCALE
        if index == 0:
            row += bytes((128, 128, 128)) * gap * SCALE
    for _ in range(SCALE):
        rows.append(b"\0" + bytes(row))
image_width = (2 * width + gap) * SCALE


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))


with open(png, "wb") as out:
    out.write(b"\x89PNG\r\n\x1a\n")
    out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", image_width, len(rows), 8, 2, 0, 0, 0)))
    out.write(chunk(b"IDAT", zlib.compress(b"".join(rows), 9)))
    out.write(chunk(b"IEND", b""))
print(f"wrote {png}, full scale {1000 * peak:.2f} mV")
