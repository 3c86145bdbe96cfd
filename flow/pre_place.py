# Checks and region constraints run by nextpnr before placement (from the repository root)
import os

exec(open("flow/global_check.py").read())

if os.environ.get("ASSEMBLER_FLOORPLAN", "none") != "none":
    exec(open("flow/floorplan.py").read())
