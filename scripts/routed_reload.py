# nextpnr --run script: time a routed design again without changing it.
# The synthesized netlist is packed again and takes the placement and routing of
# $ROUTED_JSON. Loading the routed json itself loses what only the packer sets: the PLL
# output constraints, and the slice position of every carry cell, without which the
# upper half of each carry slice is timed as the lower one (0.06 ns more per slice).
import json
import os

routed = json.load(open(os.environ["ROUTED_JSON"]))
ctx.pack()

cells = {}
for item in ctx.cells:
    cells[item.first] = item.second
nets = {}
for item in ctx.nets:
    nets[item.first] = item.second

# same cells as the routed design, or it came from another netlist
stored = next(iter(routed["modules"].values()))
missing = [name for name in stored["cells"] if name not in cells]
extra = [name for name in cells if name not in stored["cells"]]
if missing or extra:
    raise RuntimeError(f"routed_reload: {len(missing)} cells of the routed design not packed "
                       f"({missing[:3]}), {len(extra)} packed cells not in it ({extra[:3]})")

# placement
for name, cell in stored["cells"].items():
    bel = cell["attributes"].get("NEXTPNR_BEL")
    if not bel:
        raise RuntimeError(f"routed_reload: {name} has no placement in the routed design")
    if cells[name].bel:
        if str(cells[name].bel) != bel:
            raise RuntimeError(f"routed_reload: packer placed {name} at {cells[name].bel}, routed design at {bel}")
        continue
    ctx.bindBel(bel, cells[name], STRENGTH_USER)

# With RELOAD_PLACEMENT_ONLY set the design is routed again from scratch on the stored
# placement, by whatever router the command line names (a router2 congestion diagnostic).
placement_only = os.environ.get("RELOAD_PLACEMENT_ONLY") == "1"

# Nets leaving a DCCA are left to the global router, which fails on their stored routes
# but routes them on the global network as before. Every other net gets its stored route.
global_nets = 0
for name, entry in ([] if placement_only else stored["netnames"].items()):
    routing = entry.get("attributes", {}).get("ROUTING")
    if not routing:
        continue
    if name not in nets:
        raise RuntimeError(f"routed_reload: routed net {name} not in the packed design")
    net = nets[name]
    if net.driver.cell is not None and net.driver.cell.type == "DCCA":
        global_nets += 1
        continue
    steps = routing.split(";")
    for index in range(0, len(steps) - 2, 3):
        wire, pip = steps[index], steps[index + 1]
        if pip:
            ctx.bindPip(pip, net, STRENGTH_STRONG)
        else:
            ctx.bindWire(wire, net, STRENGTH_STRONG)

print(f"routed_reload: {len(stored['cells'])} cells placed, "
      f"{'every net' if placement_only else f'{global_nets} global nets'} routed again")
ctx.route()
