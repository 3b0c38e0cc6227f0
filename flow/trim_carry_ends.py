# ---------------------------------------------------------------------------
# trim_carry_ends.py
# Unused carry ends unconnected before packing
# ---------------------------------------------------------------------------
#
# Run by nextpnr-ecp5 with --pre-pack. The packer puts a whole CCU2C (two
# logic cells) in front of every chain whose carry-in is connected and
# behind every chain whose last carry-out is connected, even to a constant
# or to a net that nothing reads. Two kinds of carry end are unconnected
# here so that neither costs a cell:
#
#   * a COUT whose net has no user;
#   * a constant CIN of a cell whose first half ignores it (INJECT1_0 "NO",
#     a LUT4 that is 0 for every value of its non-constant inputs, and an
#     S0 that nothing reads), which is how flow/ccu2c_alu_map.v starts a
#     chain.
#
# A netlist without CCU2C cells stops the run, because the script would
# then be checking nothing.

CONSTANTS = {"GND": 0, "VCC": 1}

cells = {str(kv.first): kv.second for kv in list(ctx.cells)}


def port_net(cell, port):
    for entry in list(cell.ports):
        if str(entry.first) == port:
            return entry.second.net
    return None


def constant_of(net):
    if net is None or net.driver.cell is None:
        return None
    return CONSTANTS.get(str(net.driver.cell.type))


def unread(net):
    return net is None or len(list(net.users)) == 0


def half_ignores_carry(cell):
    params = {str(kv.first): str(kv.second) for kv in list(cell.params)}
    if params.get("INJECT1_0", "YES") != "NO":
        return False
    init = params.get("INIT0", "")
    if len(init) != 16 or set(init) - {"0", "1"}:
        return False
    fixed = [constant_of(port_net(cell, port)) for port in ("A0", "B0", "C0", "D0")]
    for index in range(16):
        fits = all(value is None or value == (index >> position) & 1
                   for position, value in enumerate(fixed))
        if fits and init[15 - index] == "1":
            return False
    return True


# Carry ends
carry_cells = carry_outs = carry_ins = 0
for name, cell in cells.items():
    if str(cell.type) != "CCU2C":
        continue
    carry_cells += 1

    carry_out = port_net(cell, "COUT")
    if carry_out is not None and unread(carry_out):
        ctx.disconnectPort(name, "COUT")
        carry_outs += 1

    carry_in = port_net(cell, "CIN")
    if constant_of(carry_in) is not None and unread(port_net(cell, "S0")) \
            and half_ignores_carry(cell):
        ctx.disconnectPort(name, "CIN")
        carry_ins += 1

if carry_cells == 0:
    raise RuntimeError("trim_carry_ends: no CCU2C cell in the netlist")
print(f"trim_carry_ends: {carry_cells} CCU2C, {carry_outs} carry-outs and "
      f"{carry_ins} carry-ins unconnected")
