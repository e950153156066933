import re
import sys

text = open(sys.argv[1]).read()
hierarchy = text.split("=== design hierarchy ===")[1]
counts = re.search(r"((?:\s+\d+\s+\S+\s+\S+\n)+)", hierarchy.split("|", 3)[-1]).group(1)

# UNITS
rows = []
for line in counts.strip().splitlines():
    cells, area, name = line.split()
    unit = name.split("$")[0]
    rows.append((unit, int(cells), area))
total = rows[0][1]
print(f"{'unit':<12}{'cells':>9}{'share':>8}")
for unit, cells, area in rows[1:]:
    print(f"{unit:<12}{cells:>9}{100 * cells / total:>7.1f}%")
print(f"{'lichen_eq':<12}{total:>9}")

# THRESHOLD FLAVOURS AND REGISTERS
body = hierarchy.split("cells\n", 1)[1]
cells = {name: int(count) for count, _, name in re.findall(r"^\s+(\d+)\s+(\S+)\s+(\S+_ASAP7_75t_\S+)$", body, re.M)}
flavour = {"R": 0, "L": 0, "SL": 0}
for name, count in cells.items():
    flavour[name.rsplit("_", 1)[1]] += count
standard = sum(flavour.values())
flops = sum(count for name, count in cells.items() if name.startswith("DFF"))
buffers = sum(count for name, count in cells.items() if re.match(r"(BUF|TIE)", name))
print(f"standard cells {standard}, flops {flops}, buffers and ties {buffers}, logic cells {standard - buffers}")
print("Vt share: " + ", ".join(f"{vt}VT {100 * count / standard:.1f}%" for vt, count in flavour.items()))
