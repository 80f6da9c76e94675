import argparse
import re
import sys
from collections import Counter

parser = argparse.ArgumentParser(description="Overflow map of a global-route congestion report")
parser.add_argument("report")
parser.add_argument("--window", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"))
parser.add_argument("--bin", type=float, default=14.4)
arguments = parser.parse_args()

ENTRY = re.compile(r"violation type: (\w+) congestion\s*\n\s*srcs: .*\n\s*comment: capacity:(\d+) usage:(\d+) "
                   r"overflow:(\d+)\s*\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")
try:
    text = open(arguments.report).read()
except OSError as error:
    sys.exit(f"congestion_map.py: {error}")
entries = ENTRY.findall(text)
if text.count("violation type:") != len(entries):
    sys.exit(f"congestion_map.py: {text.count('violation type:') - len(entries)} entries not parsed")

# OVERFLOW BY BIN
x0, y0, x1, y1 = arguments.window
columns = int((x1 - x0) / arguments.bin)
rows = int((y1 - y0) / arguments.bin)
overflow = Counter()
total = 0
for _, capacity, usage, amount, left, bottom, right, top in entries:
    total += int(amount)
    x = (float(left) + float(right)) / 2
    y = (float(bottom) + float(top)) / 2
    if x0 <= x < x1 and y0 <= y < y1:
        overflow[(int((x - x0) / arguments.bin), int((y - y0) / arguments.bin))] += int(amount)

print(f"overflow in {len(entries)} gcell edges, {total} in all, {sum(overflow.values())} inside the window")
print(f"window x {x0:g} to {x1:g} um, y {y0:g} to {y1:g} um, {arguments.bin:g} um a character, north up")
for row in reversed(range(rows)):
    line = "".join("." if not overflow[(column, row)] else str(min(9, overflow[(column, row)]))
                   for column in range(columns))
    print(f"{y0 + row * arguments.bin:8.1f} {line}")
