# channel A is placed in the left half beside ADC A and channel B in the right half,
# each with its own block RAMs and multipliers; host and control are left free

import os
import sys

sys.path.insert(0, os.path.join(os.getcwd(), "flow"))
from partition import assign_groups

# the two halves share a band in the middle, where the placer balances them;
# capture and its record buffers sit against the ADC pins (rows 47 to 89 of each
# edge), in a box that holds the 24 block RAMs of the buffers in EBR rows 46, 70, 82
# at about a third of its logic
band = int(os.environ.get("FLOORPLAN_BAND", "8"))
regions = {
    "a": ("channel_a_half", 0, 0, 63 + band, 95),
    "b": ("channel_b_half", 64 - band, 0, 126, 95),
    "a_capture": ("capture_a", 0, 40, 30, 95),
    "b_capture": ("capture_b", 96, 40, 126, 95),
}

for region, x0, y0, x1, y1 in regions.values():
    ctx.createRectangularRegion(region, x0, y0, x1, y1)

groups = assign_groups(ctx)
counts = {}
for name, group in groups.items():
    if group in regions:
        ctx.constrainCellToRegion(name, regions[group][0])
    key = "%s %s" % (group, ctx.cells[name].type)
    counts[key] = counts.get(key, 0) + 1

for key, count in sorted(counts.items()):
    print("floorplan: %d cells of group and type %s" % (count, key))

if os.environ.get("FLOORPLAN_COUNT_ONLY"):
    os._exit(0)
