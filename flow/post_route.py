# Routed delays that nextpnr leaves out of its timing report, written beside the log
import os

out = os.environ.get("ASSEMBLER_PNR_OUT", ".")
lines = []


# A fault here must not cost the routed design, so it is written to the file instead
def collect():
    # Clock inputs into their global buffers. The primary network after the DCCA is
    # routed with placeholder pip delays and counts as 0 ns in nextpnr's analysis.
    for name, cell in ctx.cells:
        if cell.type != "DCCA":
            continue
        net = cell.ports["CLKI"].net
        if net is None or net.driver.cell is None:
            continue
        for user in net.users:
            if user.cell.name == name:
                delay = ctx.getNetinfoRouteDelay(net, user)
                lines.append("clock into DCCA %s from %s: %.3f ns" % (name, net.driver.cell.name, ctx.getDelayNS(delay)))

    # RGMII receive pins into their input logic
    for name, net in ctx.nets:
        if not name.startswith(("eth_rxd", "eth_rx_ctl")) or net.driver.cell is None:
            continue
        for user in net.users:
            delay = ctx.getNetinfoRouteDelay(net, user)
            lines.append("pin %s to %s.%s: %.3f ns" % (name, user.cell.name, user.port, ctx.getDelayNS(delay)))


try:
    collect()
except Exception as error:
    lines.append("post-route script failed: %r" % (error,))

with open(os.path.join(out, "routed_delays.txt"), "w") as handle:
    handle.write("\n".join(sorted(lines)) + "\n")
