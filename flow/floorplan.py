# nextpnr pre-place script: keep the transmit link and the flow-control
# receiver beside their pins on the right edge, so the 150 MHz paths into the
# gearing cells stay short.
ctx.createRectangularRegion("link_right", 96, 16, 125, 82)

for name, cell in ctx.cells:
    if name.startswith("main.tx_link.") or name.startswith("main.fc_rx."):
        ctx.constrainCellToRegion(name, "link_right")
