# nextpnr --pre-place script: bind the proc_clk gate flops inside their region
# The static placer legalises a region-bound cell by random search around
# its solved position, and the gate region is small and full of downconverter
# logic on another clock. On seeds 2 to 4 of the twenty-second run that search
# never ended, so we bind the three flops to free slices next to the gate
# DCCA (X3/Y46) before placement, and the placer keeps them there.
CENTRE_X, CENTRE_Y = 3, 46
X0, Y0, X1, Y1 = 2, 43, 7, 50

gate_flops = []
for name, cell in ctx.cells:
    gate_cell = name.startswith("clocks.gate_sync") or name.startswith("clocks.gate_open")
    if gate_cell and cell.type == "TRELLIS_FF":
        gate_flops.append(name)
gate_flops.sort()
if len(gate_flops) != 3:
    raise RuntimeError(f"gate placement: expected 3 gate flops, found {len(gate_flops)}")

sites = []
for bel in ctx.getBels():
    if ctx.getBelType(bel) != "TRELLIS_FF" or not ctx.checkBelAvail(bel):
        continue
    location = ctx.getBelLocation(bel)
    if X0 <= location.x <= X1 and Y0 <= location.y <= Y1:
        distance = abs(location.x - CENTRE_X) + abs(location.y - CENTRE_Y)
        sites.append((distance, location.x, location.y, location.z, bel))
sites.sort()

for name in gate_flops:
    cell = ctx.cells[name]
    for site in sites:
        bel = site[-1]
        if not ctx.checkBelAvail(bel):
            continue
        ctx.bindBel(bel, cell, STRENGTH_WEAK)
        if ctx.isBelLocationValid(bel, False):
            print(f"gate placement: {name} at X{site[1]}/Y{site[2]}")
            break
        ctx.unbindBel(bel)
    else:
        raise RuntimeError(f"gate placement: no valid site for {name}")
