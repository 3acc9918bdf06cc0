# nextpnr --pre-route script: write the tile of every placed cell to $PLACED_CELLS,
# so that a run that never finishes routing still leaves its placement behind
import os

with open(os.environ["PLACED_CELLS"], "w") as out:
    for name, cell in ctx.cells:
        loc = ctx.getBelLocation(cell.bel)
        out.write(f"{name}\t{cell.type}\t{loc.x}\t{loc.y}\n")
