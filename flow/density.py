import re
import sys

import klayout.rdb as rdb

LOG, REPORT = sys.argv[1:3]
LAYERS = ("Activ", "GatPoly", "Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2", "LBE")

# global densities from the deck's closing table
densities = {}
with open(LOG) as text:
    for line in text:
        match = re.search(r"(\w+)\s+Density % =\s*([\d.]+)%\s*\[(.*)\]", line)
        if match:
            limits = dict(re.findall(r"(Min|Max) = ([\d.]+)%", match.group(3)))
            densities[match.group(1)] = (float(match.group(2)), limits.get("Min", ""), limits.get("Max", ""))
missing = [name for name in LAYERS if name not in densities]
if missing:
    sys.exit(f"density: no figure for {' '.join(missing)} in {LOG}")

print(f"{'layer':10} {'density %':>10} {'min %':>7} {'max %':>7}")
for name in LAYERS:
    value, low, high = densities[name]
    print(f"{name:10} {value:10.2f} {low:>7} {high:>7}")

# every marker of the deck is a miss, global or in an 800 um window
report = rdb.ReportDatabase("density")
report.load(REPORT)
misses = 0
for category in report.each_category():
    if category.num_items() > 0:
        print(f"density: {category.name()} missed in {category.num_items()} places: {category.description}")
        misses += category.num_items()
if misses:
    sys.exit(f"density: {misses} markers")
print("density: every rule met")
