# Cell locations after placement, for the unit-coloured placement picture (run by nextpnr --pre-route)
import os

path = os.environ.get("ASSEMBLER_PLACEMENT")
if path:
    with open(path, "w") as handle:
        for name, cell in ctx.cells:
            if cell.bel is None:
                continue
            loc = ctx.getBelLocation(cell.bel)
            handle.write("%d\t%d\t%s\t%s\n" % (loc.x, loc.y, cell.type, name))
