# nextpnr-ecp5 pre-place script: block RAMs and multipliers of the 24 lanes at
# fixed sites, so that each lane's logic gathers around its own hard blocks.
# Lanes sit in a grid of 6 columns by 4 rows in the upper left of the die
# (x 1 to 84, y 0 to 69). Each branch of 6 lanes (one sample tree and command
# branch) takes a block of 3 by 2, and the collection chain snakes through the
# blocks so that it ends next to the right half of the die.
import re

COLUMN_WIDTH = 14
FIRST_COLUMN = 1
MULT_ROW = {0: 10, 1: 34, 2: 34, 3: 58}
BRAM_ROW = {0: 22, 1: 22, 2: 46, 3: 70}
ORDER = [
    (0, 0), (1, 0), (2, 0), (2, 1), (1, 1), (0, 1),
    (0, 2), (0, 3), (1, 3), (1, 2), (2, 2), (2, 3),
    (3, 3), (3, 2), (4, 2), (4, 3), (5, 3), (5, 2),
    (3, 1), (3, 0), (4, 0), (4, 1), (5, 1), (5, 0),
]

sites = {"DP16KD": {}, "MULT18X18D": {}}
for bel in ctx.getBels():
    kind = ctx.getBelType(bel)
    if kind in sites:
        loc = ctx.getBelLocation(bel)
        sites[kind].setdefault(loc.y, []).append((loc.x, bel))

blocks = {}
for name, cell in ctx.cells:
    match = re.match(r"corr\.lanes\[(\d+)\]\.u_lane\.", name)
    if match and cell.type in sites:
        blocks.setdefault((int(match.group(1)), cell.type), []).append(name)

used = set()
for lane, (column, row) in enumerate(ORDER):
    centre = FIRST_COLUMN + COLUMN_WIDTH * column + COLUMN_WIDTH / 2
    for kind, site_row in (("DP16KD", BRAM_ROW[row]), ("MULT18X18D", MULT_ROW[row])):
        names = sorted(blocks.get((lane, kind), []))
        if len(names) != 2:
            raise RuntimeError("lane %d has %d %s cells, expected 2" % (lane, len(names), kind))
        free = sorted((abs(x - centre), x, bel) for x, bel in sites[kind][site_row] if str(bel) not in used)
        for name, (_, x, bel) in zip(names, free):
            ctx.bindBel(bel, ctx.cells[name], STRENGTH_USER)
            used.add(str(bel))
print("anchor_lanes: %d hard blocks of 24 lanes placed" % len(used))
