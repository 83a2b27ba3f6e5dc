# channel A is placed in the left half beside ADC A and channel B in the right half,
# each with its own block RAMs and multipliers; host and control are left free

import os
import sys

sys.path.insert(0, os.path.join(os.getcwd(), "flow"))
from partition import assign_groups

# the two regions share a band in the middle, where the placer balances the halves
band = int(os.environ.get("FLOORPLAN_BAND", "8"))
halves = {
    "a": ("channel_a_half", 0, 0, 63 + band, 95),
    "b": ("channel_b_half", 64 - band, 0, 126, 95),
}

for region, x0, y0, x1, y1 in halves.values():
    ctx.createRectangularRegion(region, x0, y0, x1, y1)

groups = assign_groups(ctx)
counts = {}
for name, group in groups.items():
    key = "%s %s" % (group, ctx.cells[name].type)
    counts[key] = counts.get(key, 0) + 1
    if group in halves:
        ctx.constrainCellToRegion(name, halves[group][0])

for group, count in sorted(counts.items()):
    print("floorplan: %d cells of group and type %s" % (count, group))

if os.environ.get("FLOORPLAN_COUNT_ONLY"):
    os._exit(0)
