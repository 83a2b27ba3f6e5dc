# channel A is placed in the left half beside ADC A and channel B in the right half,
# each with its own block RAMs and multipliers; host and control are left free

import os
import sys

sys.path.insert(0, os.path.join(os.getcwd(), "flow"))
from partition import assign_groups

LOGIC = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW")
BLOCKS = ("DP16KD", "MULT18X18D")

# the two halves share a band in the middle, where the placer balances them;
# capture and its record buffers sit against the ADC pins (rows 53 to 89 of each
# edge) at about a third of the box's logic; each engine front sits beside its
# capture, over the nine multiplier pairs of row 58 nearest its edge, which lie three
# columns further in on the right than on the left
band = int(os.environ.get("FLOORPLAN_BAND", "8"))
boxes = {
    "a": ("channel_a_half", 0, 0, 63 + band, 95),
    "b": ("channel_b_half", 64 - band, 0, 126, 95),
    "a_capture": ("capture_a", 0, 40, 30, 95),
    "b_capture": ("capture_b", 96, 40, 126, 95),
    "a_front": ("front_a", 0, 28, 41, 79),
    "b_front": ("front_b", 82, 28, 126, 79),
}
for region, x0, y0, x1, y1 in boxes.values():
    ctx.createRectangularRegion(region, x0, y0, x1, y1)


# block RAM and multiplier sites each belong to exactly one group. The refinement
# swaps a cell with the one on the site it picks whatever that cell's region, and a
# block left outside its region with no site of its region in reach makes the
# refinement loop for ever.
def site_owner(kind, x, y):
    if kind == "DP16KD":
        if y in (70, 82) and x <= 30:
            return "a_capture"
        if y in (70, 82) and x >= 96:
            return "b_capture"
        if (y == 22 and 58 <= x <= 71) or (y == 46 and x in (62, 64)):
            return "rest"
        if x >= 69 or (y in (70, 82) and x >= 60):
            return "b"
        return "a"
    if y == 58 and x <= 41:
        return "a_front"
    if y == 58 and x >= 82:
        return "b_front"
    return "a" if x <= 63 else "b"


# the fronts' two block RAMs each share their channel's sites
SITE_GROUP = {("DP16KD", "a_front"): "a", ("DP16KD", "b_front"): "b"}

sites = {}
for bel in ctx.getBels():
    kind = ctx.getBelType(bel)
    if kind in BLOCKS:
        location = ctx.getBelLocation(bel)
        sites.setdefault((kind, site_owner(kind, location.x, location.y)), []).append(bel)
for (kind, owner), bels in sites.items():
    region = "%s_%s" % (kind, owner)
    ctx.createRectangularRegion(region, 1, 1, 0, 0)
    for bel in bels:
        ctx.addBelToRegion(region, bel)

groups = assign_groups(ctx)
owners = {}
counts = {}
for name, group in groups.items():
    kind = ctx.cells[name].type
    owners[name] = group if kind in LOGIC else SITE_GROUP.get((kind, group), group)
    counts[(owners[name], kind)] = counts.get((owners[name], kind), 0) + 1
for (owner, kind), count in sorted(counts.items()):
    print("floorplan: %d cells of group and type %s %s" % (count, owner, kind))
for (kind, owner), bels in sorted(sites.items()):
    print("floorplan: %d sites of group and type %s %s" % (len(bels), owner, kind))

# logic of each front and its capture against the sites of their two boxes; the final
# legalisation of the static placer did not end at 80 % (run 22)
logic_sites = {}
for bel in ctx.getBels():
    if ctx.getBelType(bel) == "TRELLIS_COMB":
        location = ctx.getBelLocation(bel)
        for channel in "ab":
            inside = [name for name in (channel + "_capture", channel + "_front")
                      if boxes[name][1] <= location.x <= boxes[name][3] and boxes[name][2] <= location.y <= boxes[name][4]]
            if inside:
                logic_sites[channel] = logic_sites.get(channel, 0) + 1
for channel in "ab":
    used = counts.get((channel + "_capture", "TRELLIS_COMB"), 0) + counts.get((channel + "_front", "TRELLIS_COMB"), 0)
    print("floorplan: capture and front %s, %d logic cells on %d sites (%.0f %%)"
          % (channel, used, logic_sites[channel], 100.0 * used / logic_sites[channel]))

# a group with more blocks than sites would only stop the legaliser
short = ["%s %s, %d cells and %d sites" % (owner, kind, count, len(sites.get((kind, owner), [])))
         for (owner, kind), count in sorted(counts.items())
         if kind in BLOCKS and count > len(sites.get((kind, owner), []))]
for line in short:
    print("floorplan: ERROR: too few sites for " + line)
sys.stdout.flush()
if short:
    os._exit(1)
if os.environ.get("FLOORPLAN_COUNT_ONLY"):
    os._exit(0)

for name, owner in owners.items():
    kind = ctx.cells[name].type
    if kind in BLOCKS:
        ctx.constrainCellToRegion(name, "%s_%s" % (kind, owner))
    elif owner in boxes:
        ctx.constrainCellToRegion(name, boxes[owner][0])
