# run by nextpnr after routing, for scripts/check_crossings.py

import json
import os
import sys

sys.path.insert(0, os.path.join(os.getcwd(), "flow"))
from partition import entries


cells = {}
for name, cell in ctx.cells:
    ports = {}
    for port_name, port in entries(cell.ports):
        if port.net is not None:
            ports[port_name] = [str(port.type).split(".")[-1], port.net.name]
    cells[name] = {"type": cell.type, "mode": str(cell.params["MODE"]) if "MODE" in cell.params else "",
                   "src": str(cell.attrs["src"]) if "src" in cell.attrs else "", "ports": ports}

nets = {}
for name, net in ctx.nets:
    driver = [net.driver.cell.name, net.driver.port] if net.driver.cell is not None else None
    sinks = [[user.cell.name, user.port, round(ctx.getDelayNS(ctx.getNetinfoRouteDelay(net, user)), 4)]
             for user in entries(net.users)]
    nets[name] = {"driver": driver, "sinks": sinks, "aliases": []}

for alias, net in entries(ctx.net_aliases):
    if net in nets and alias != net:
        nets[net]["aliases"].append(alias)

with open(os.environ["SDA_NETS"], "w") as handle:
    json.dump({"cells": cells, "nets": nets}, handle)
