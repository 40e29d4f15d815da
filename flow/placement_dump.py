# Placement dump, run by nextpnr-ecp5 --pre-route
# Writes every cell's type and tile and every net's driver and users to the file named by
# PLACE_DUMP, then stops nextpnr before routing unless PLACE_DUMP_ROUTE is 1. nextpnr writes
# critical paths only after routing, so this is the way to look at a placement that does not
# route.
import json
import os

out = os.environ.get("PLACE_DUMP", "placement.json")

# the users of a net iterate only through __next__
def each(vector):
    it = vector.__iter__()
    while True:
        try:
            yield it.__next__()
        except StopIteration:
            return

cells = {}
for name, cell in ctx.cells:
    loc = ctx.getBelLocation(cell.bel) if cell.bel is not None else None
    cells[name] = [cell.type, loc.x if loc else -1, loc.y if loc else -1]
nets = []
for name, net in ctx.nets:
    if net.driver.cell is None:
        continue
    users = [[u.cell.name, u.port] for u in each(net.users)]
    if not users:
        continue
    nets.append([name, net.driver.cell.name, net.driver.port, users])
json.dump({"cells": cells, "nets": nets}, open(out, "w"))
print("dump: wrote", out, len(cells), "cells", len(nets), "nets")

# Stop before routing unless asked to go on
if os.environ.get("PLACE_DUMP_ROUTE") != "1":
    raise SystemExit("dump: stop after placement")
