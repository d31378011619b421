# Out of context there are no pads, so each register that will sit in an I/O
# cell is held in a small region beside where its pin would be: bank A's 60
# pins spread over the top edge and bank B's over the right edge. The core
# side's flip-flops go into the middle of the die, where the DMAs sit.
import re

signals = ["clk", "ce_n", "we_n", "adv_ld_n", "oe_n"]
signals += ["addr[%d]" % i for i in range(19)]
signals += ["bw_n[%d]" % i for i in range(4)]
signals += ["dq[%d]" % i for i in range(32)]

def pin_region(bank, index):
    step = index * 117 // len(signals)
    if bank == "a":
        x = 4 + step
        return (max(1, x - 2), 1, min(124, x + 2), 4)
    y = 11 + index * 81 // len(signals)
    return (121, max(1, y - 2), 124, min(93, y + 2))

pattern = re.compile(r"^sram_([ab])_(clk|ce_n|we_n|adv_ld_n|oe_n|addr|bw_n|dq)(?:_[oti])?(\[\d+\])?$")
regions = {}
pinned = set()
for name, cell in ctx.cells:
    if cell.type != "TRELLIS_FF":
        continue
    for port_name, port in cell.ports:
        if port.net is None:
            continue
        match = pattern.match(port.net.name)
        if match is None:
            continue
        bank, signal, bit = match.group(1), match.group(2), match.group(3) or ""
        key = (bank, signals.index(signal + bit))
        if key not in regions:
            region = "pin_%s_%d" % key
            ctx.createRectangularRegion(region, *pin_region(*key))
            regions[key] = region
        ctx.constrainCellToRegion(name, regions[key])
        pinned.add(name)
        break
print("pin regions:", len(regions))

# core side
# The bank pipelines are left free. With the full image's bank regions added
# here the static placer did not leave strict legalisation in 15 minutes.
ctx.createRectangularRegion("core_side", 48, 36, 78, 60)
count = 0
for name, cell in ctx.cells:
    if name in pinned or cell.type != "TRELLIS_FF" or cell.bel is not None:
        continue
    for port_name, port in cell.ports:
        if port_name == "CLK" and port.net is not None and port.net.name == "core_clk":
            ctx.constrainCellToRegion(name, "core_side")
            count += 1
if count == 0:
    raise RuntimeError("no core_clk flip-flop for the core side region")
print("core side flip-flops:", count)
