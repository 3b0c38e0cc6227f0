# ---------------------------------------------------------------------------
# promote_resets.py
# Large reset nets moved onto the global network
# ---------------------------------------------------------------------------
#
# Run by nextpnr-ecp5 with --pre-pack. nextpnr-ecp5 promotes a net to a
# global only for its clock pins, so a reset that drives the LSR pins of
# thousands of flip-flops is routed through the fabric to every tile. Each
# reset driven by a flip-flop with at least MIN_LSR_USERS LSR pins gets a
# DCCA, which then drives those LSR pins over a global. Its other users stay
# on the fabric net. A global that drives anything but clock pins must be
# one of the eight lower ones, and the clocks may take them first, so at most
# MAX_GLOBALS resets are moved.

MIN_LSR_USERS = 1000
MAX_GLOBALS   = 2

candidates = []
for name, net in list(ctx.nets):
    driver = net.driver
    if driver.cell is None or str(driver.cell.type) != "TRELLIS_FF" or str(driver.port) != "Q":
        continue
    resets = [(str(user.cell.name), str(user.port)) for user in list(net.users)
              if user.cell is not None and str(user.cell.type) == "TRELLIS_FF" and str(user.port) == "LSR"]
    if len(resets) >= MIN_LSR_USERS:
        candidates.append((len(resets), str(name), resets))
if not candidates:
    raise RuntimeError(f"promote_resets: no reset net with {MIN_LSR_USERS} or more LSR pins")

for count, name, resets in sorted(candidates, reverse=True)[:MAX_GLOBALS]:
    buffer = f"{name}$reset_dcc"
    ctx.createCell(buffer, "DCCA")
    cell = ctx.cells[buffer]
    cell.addInput("CLKI")
    cell.addInput("CE")
    cell.addOutput("CLKO")
    ctx.createNet(f"{name}$reset_global")
    ctx.connectPort(name, buffer, "CLKI")
    ctx.connectPort(f"{name}$reset_global", buffer, "CLKO")
    for user, port in resets:
        ctx.disconnectPort(user, port)
        ctx.connectPort(f"{name}$reset_global", user, port)
    print(f"promote_resets: {name} drives {count} LSR pins over a global")
