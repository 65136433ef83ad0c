# nextpnr pre-place script: regions, global clock order and the fabric RXC paths
import heapq
import re


# The range objects of the Python API have no __iter__ on their iterators
def each(items):
    iterator = items.__iter__()
    while True:
        try:
            yield iterator.__next__()
        except StopIteration:
            return


# Link units beside their pins
ctx.createRectangularRegion("link_right", 96, 16, 125, 82)

for name, cell in ctx.cells:
    if name.startswith("main.tx_link.") or name.startswith("main.fc_rx."):
        ctx.constrainCellToRegion(name, "link_right")


# Core reset synchroniser in the middle
#
# When core_rst reset about 4,300 flops over the whole device, the placer put
# its driver in the top right corner and router1 spent most of its time on the
# long arcs to the far left (seed 4 of run 05 never converged). The units now
# have release stages of their own, but the synchroniser that feeds them is
# still held near the middle, so that no stage is far from it.
ctx.createRectangularRegion("reset_centre", 50, 49, 61, 56)

reset_flops = []
net = ctx.nets["main.core_rst"]
while net is not None and net.driver.cell is not None and len(reset_flops) < 3:
    flop = net.driver.cell
    if flop.type != "TRELLIS_FF":
        raise RuntimeError(f"core reset stage {flop.name} is a {flop.type}, not a flop")
    reset_flops.append(flop.name)
    net = None
    for port in ("M", "DI"):
        try:
            net = net or flop.ports[port].net
        except KeyError:
            pass
if len(reset_flops) != 3:
    raise RuntimeError(f"core reset synchroniser has {len(reset_flops)} flops, 3 expected")
for name in reset_flops:
    ctx.constrainCellToRegion(name, "reset_centre")


# Global clock networks
#
# nextpnr gives a global network whose loads include anything but flop and
# LUT RAM clocks (block RAM clock pins, for one) only one of networks 0 to 7,
# and hands networks out in the order in which it stores the DCCs, so a clock
# with only flop loads can take one of 0 to 7 before a block RAM clock comes
# up. A clock that finds none left is skipped by the global router and by
# router1 alike and drives nothing in the bitstream. We therefore move the
# clocks that need one of networks 0 to 7 onto the DCCs that the global router
# visits first, largest first. Every DCC keeps its site, but the cell names no
# longer match the clocks they carry.
CLOCK_PINS = {("TRELLIS_FF", "CLK"), ("TRELLIS_COMB", "WCK"), ("IOLOGIC", "CLK"), ("SIOLOGIC", "CLK")}

buffers = []
for name, cell in ctx.cells:
    if cell.type == "DCCA":
        buffers.append(cell)

networks = []
for cell in buffers:
    clock = cell.ports["CLKO"].net
    fabric = False
    count = 0
    for user in each(clock.users):
        fabric = fabric or (user.cell.type, user.port) not in CLOCK_PINS
        count += 1
    networks.append((not fabric, -count, clock.name, cell.ports["CLKI"].net.name, cell.bel))
networks.sort()

for cell in buffers:
    ctx.unbindBel(cell.bel)
    ctx.disconnectPort(cell.name, "CLKI")
    ctx.disconnectPort(cell.name, "CLKO")
for cell, (_, _, clock, source, bel) in zip(buffers, networks):
    ctx.connectPort(source, cell.name, "CLKI")
    ctx.connectPort(clock, cell.name, "CLKO")
    ctx.bindBel(bel, cell, STRENGTH_LOCKED)


# Receive clock routes
#
# The capture taps in the RTL assume one fixed delay from each RXC pin to its
# DCC, so we bind every port's DCC here and lock its route before anything else
# is placed or routed. Ports 0 to 2 are on PCLK pins and take the pin's own wire
# into the centre mux. nextpnr found those routes itself in release 1.1, but
# only because the DCCs it placed while promoting the clocks happened to leave
# each of these ports a site that its pin reaches. The flow-control taps rest on
# the same kind of route from PCLKT2_0, so fc_rx_clk is locked in the same way,
# on the right-side DCC that nextpnr chose for it.
#
# Bank 4 has no clock pin, so RXC of ports 4 to 7 reaches its DCC through
# fabric. Port 3 is on PCLKT1_1, but nextpnr's device database has no wire
# from that pad into the pin's clock input, so it crosses fabric too. For these
# ports we lock the fastest route from the pin to an entry into the centre mux.
# The DCCs and the entries are the ones nextpnr chose itself in earlier runs.
# The mid-side entries are faster to reach from ports 4 and 5, but ecppack has
# no setting for them on a bottom DCC's input and stops.
RXC_CLOCKS = {
    0: ("X67/Y0/TDCC2", None),
    1: ("X67/Y0/TDCC4", None),
    2: ("X67/Y0/TDCC1", None),
    3: ("X67/Y0/TDCC3", "X60/Y1/JD7"),
    4: ("X67/Y95/BDCC3", "X75/Y94/JD7"),
    5: ("X67/Y95/BDCC0", "X61/Y94/JD7"),
    6: ("X67/Y95/BDCC1", "X60/Y94/JD7"),
    7: ("X67/Y95/BDCC2", "X74/Y94/JD7"),
}
LOCKED_CLOCKS = {f"rgmii_rxc[{port}]": route for port, route in RXC_CLOCKS.items()}
LOCKED_CLOCKS["fc_rx_clk"] = ("X123/Y46/RDCC0", None)


def tile(wire):
    match = re.match(r"X(\d+)/Y(\d+)/", wire)
    return int(match.group(1)), int(match.group(2))


def fastest_route(source, target, allowed):
    """Pips of the lowest-delay route between two wires, through allowed wires only."""
    delay = {source: 0}
    came_by = {}
    queue = [(0, source)]
    while queue:
        reached, wire = heapq.heappop(queue)
        if wire == target:
            break
        if reached > delay[wire]:
            continue
        for pip in each(ctx.getPipsDownhill(wire)):
            after = ctx.getPipDstWire(pip)
            if not allowed(after) or not ctx.checkWireAvail(after):
                continue
            total = reached + ctx.getPipDelay(pip).maxDelay()
            if total < delay.get(after, float("inf")):
                delay[after] = total
                came_by[after] = pip
                heapq.heappush(queue, (total, after))
    if target not in came_by:
        raise RuntimeError(f"no route from {source} to {target}")
    pips = []
    wire = target
    while wire != source:
        pips.append(came_by[wire])
        wire = ctx.getPipSrcWire(came_by[wire])
    return pips[::-1]


def pin_edge(source):
    """Wires of the pad's own edge and of the centre mux, so a search cannot fall back to fabric."""
    column, row = tile(source)
    if row == 0:
        return lambda wire: tile(wire)[1] == 0
    return lambda wire: tile(wire)[0] == column or wire.startswith("X0/Y0/G_")


def inside_box(source, target):
    (x0, y0), (x1, y1) = tile(source), tile(target)
    left, right = min(x0, x1) - 3, max(x0, x1) + 3
    top, bottom = min(y0, y1) - 6, max(y0, y1) + 6
    return lambda wire: left <= tile(wire)[0] <= right and top <= tile(wire)[1] <= bottom


def entry_to_dcc(entry, dcc_input):
    """The fixed pips from a fabric entry wire through the centre mux to a DCC."""
    for first in each(ctx.getPipsUphill(dcc_input)):
        for second in each(ctx.getPipsUphill(ctx.getPipSrcWire(first))):
            for third in each(ctx.getPipsUphill(ctx.getPipSrcWire(second))):
                if ctx.getPipSrcWire(third) == entry:
                    return [third, second, first]
    raise RuntimeError(f"{entry} does not reach {dcc_input}")


dccs = {clock: ctx.nets[f"$glbnet${clock}$TRELLIS_IO_IN"].driver.cell for clock in LOCKED_CLOCKS}
vacated = []
for cell in dccs.values():
    vacated.append(str(cell.bel))
    ctx.unbindBel(cell.bel)

for clock, (bel, entry) in LOCKED_CLOCKS.items():
    # A clock whose DCC nextpnr placed on this site moves to a site that ours
    # left free, so every clock keeps a DCC that nextpnr chose
    if not ctx.checkBelAvail(bel):
        other = ctx.getBoundBelCell(bel)
        targets = {site for site, _ in LOCKED_CLOCKS.values()}
        spare = [site for site in vacated if ctx.checkBelAvail(site) and site not in targets]
        if not spare:
            raise RuntimeError(f"{bel} for {clock} is taken by {other.name}")
        ctx.unbindBel(bel)
        ctx.bindBel(spare[0], other, STRENGTH_LOCKED)
        print(f"{other.name} moved from {bel} to {spare[0]}")
    ctx.bindBel(bel, dccs[clock], STRENGTH_LOCKED)

    net = ctx.nets[f"{clock}$TRELLIS_IO_IN"]
    pad = net.driver.cell.bel or net.driver.cell.attrs["BEL"]
    source = ctx.getBelPinWire(pad, net.driver.port)
    dcc_input = ctx.getBelPinWire(bel, "CLKI")
    if entry is None:
        pips = fastest_route(source, dcc_input, pin_edge(source))
        if not any("_JPCLK" in ctx.getPipDstWire(pip) for pip in pips):
            raise RuntimeError(f"{clock} reaches {bel} only through fabric")
        path = "dedicated"
    else:
        pips = fastest_route(source, entry, inside_box(source, entry)) + entry_to_dcc(entry, dcc_input)
        path = f"through {entry}"

    ctx.bindWire(source, net, STRENGTH_LOCKED)
    for pip in pips:
        ctx.bindPip(pip, net, STRENGTH_LOCKED)
    route_delay = sum(ctx.getPipDelay(pip).maxDelay() for pip in pips)
    print(f"{clock}: {bel} {path}, {len(pips)} pips, {route_delay / 1000:.3f} ns")
    if entry is None:
        for pip in pips:
            print(f"    {pip}")
