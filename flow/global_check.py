# Global clock check for nextpnr-ecp5 (run from flow/pre_place.py)
#
# nextpnr routes the DCCAs in the order in which it keeps its cells. A clock that
# reaches anything but flop, distributed RAM or I/O clock pins can only use
# networks 0 to 7, and one that finds them taken is left to general routing
# without an error. We repeat that assignment here and stop the run if any clock
# would be left out.

import os

CLOCK_PINS = {("TRELLIS_FF", "CLK"), ("TRELLIS_COMB", "WCK"), ("IOLOGIC", "CLK"), ("SIOLOGIC", "CLK")}

free_all = list(range(16))
free_fabric = list(range(8))
left_out = []
for name, cell in ctx.cells:
    if str(cell.type) not in ("DCCA", "DCSC"):
        continue
    port = "DCSOUT" if str(cell.type) == "DCSC" else "CLKO"
    net = cell.ports[port].net
    fabric = set()
    users = 0
    for user in net.users:
        users += 1
        if (str(user.cell.type), str(user.port)) not in CLOCK_PINS:
            fabric.add("%s.%s" % (user.cell.type, user.port))
    fabric = sorted(fabric)
    if fabric:
        if not free_fabric:
            left_out.append(net.name)
            print("global_check: %-40s left on general routing (reaches %s)" % (net.name, ", ".join(fabric)))
            continue
        network = free_fabric[0]
    else:
        network = free_all[0]
    free_all.remove(network)
    if network in free_fabric:
        free_fabric.remove(network)
    print("global_check: %-40s network %2d  users %6d  %s" % (
        net.name, network, users, "fabric: " + ", ".join(fabric) if fabric else "clock pins only"))

if left_out:
    raise RuntimeError("global_check: clocks without a global network: " + ", ".join(left_out))

print("global_check: PASS, every promoted clock has a global network")
if os.environ.get("GLOBAL_CHECK_ONLY") == "1":
    raise SystemExit("global_check: stopping after the check")
