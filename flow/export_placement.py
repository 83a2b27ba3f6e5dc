# run by nextpnr after placement: every placed cell's tile and group, for the placement picture

import os
import sys

sys.path.insert(0, os.path.join(os.getcwd(), "flow"))
from partition import assign_groups, entries

groups = assign_groups(ctx)
with open(os.environ["SDA_PLACEMENT"], "w") as out:
    out.write("x,y,type,group\n")
    for name, cell in entries(ctx.cells):
        if name not in groups or cell.bel is None:
            continue
        location = ctx.getBelLocation(cell.bel)
        out.write("%d,%d,%s,%s\n" % (location.x, location.y, cell.type, groups[name]))
