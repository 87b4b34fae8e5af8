import argparse
import re
import sys

parser = argparse.ArgumentParser(description="cells of each unit from a cell usage report with kept units")
parser.add_argument("report")
args = parser.parse_args()

text = open(args.report).read()
sections = re.findall(r"^=== (\S+) ===\n(.*?)(?=^=== |\Z)", text, re.M | re.S)
if not sections:
    sys.exit(f"unit_cells: no module sections in {args.report}")

units = {}
for module, body in sections:
    found = re.search(r"^\s*(\d+)\s+([\d.]+) cells$", body, re.M)
    if not found:
        sys.exit(f"unit_cells: no cell count for {module}")
    buffers = sum(int(count) for count, name in re.findall(r"^\s*(\d+)\s+[\d.]+\s+(sg13g2_(?:buf|tie)\w*)$", body, re.M))
    macros = sum(int(count) for count in re.findall(r"^\s*(\d+)\s+[\d.]+\s+RM_\w+$", body, re.M))
    unit = module.lstrip("\\").split("$")[0]
    cells, logic, instances = units.get(unit, (0, 0, 0))
    units[unit] = (cells + int(found[1]) - macros, logic + int(found[1]) - macros - buffers, instances + 1)

print(f"{'unit':28s} {'instances':>9s} {'cells':>8s} {'logic':>8s}")
total = total_logic = 0
for unit, (cells, logic, instances) in sorted(units.items(), key=lambda item: -item[1][0]):
    print(f"{unit:28s} {instances:9d} {cells:8d} {logic:8d}")
    total += cells
    total_logic += logic
print(f"{'total':28s} {'':9s} {total:8d} {total_logic:8d}")
