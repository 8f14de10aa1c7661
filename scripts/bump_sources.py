"""Feed points of the static drop analysis under the block's bumps, run with openroad -python."""

import argparse
import os
import sys

import odb

# Bump map of the integration notes
BUMP_PITCH_UM = 50.0
PAD_UM = 16.0
ROWS = 6
SUPPLY_LAYER = "M9"
NETS = ("VDD", "VSS")
OFFSET_STEP_UM = 0.01


def fail(message):
    sys.exit(f"bump_sources: FAIL: {message}")


def load(path):
    if not os.path.isfile(path):
        fail(f"{path} does not exist")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        fail(f"{path} holds no block")
    return chip.getBlock()


def straps(block, net_name):
    """The net's straps on the supply layer, as (x centre, width, y low, y high) in um."""
    net = block.findNet(net_name)
    if net is None:
        fail(f"the database has no net {net_name}")
    units = block.getDbUnitsPerMicron()
    found = []
    for swire in net.getSWires():
        for wire in swire.getWires():
            if wire.isVia() or wire.getTechLayer().getName() != SUPPLY_LAYER:
                continue
            if wire.getDX() >= wire.getDY():
                fail(f"{net_name} has a {SUPPLY_LAYER} wire that is not upright at x = {wire.xMin() / units:.3f} um")
            found.append(((wire.xMin() + wire.xMax()) / 2 / units, wire.getDX() / units,
                          wire.yMin() / units, wire.yMax() / units))
    if not found:
        fail(f"{net_name} has no straps on {SUPPLY_LAYER}")
    return sorted(found)


def covered(pad_x, net_straps):
    """Straps that lie wholly under a pad centred at pad_x."""
    return [strap for strap in net_straps if abs(strap[0] - pad_x) <= (PAD_UM - strap[1]) / 2 + 1e-6]


def place_columns(left, right, net_straps):
    """Column centres at the bump pitch, VDD first, with a strap of the column's net under every pad.

    The M9 strap pitch is no divisor of the bump pitch, so the first column is searched for, and of
    the offsets that fit, the one that centres the columns best on the die is kept.
    """
    count = int((right - left - PAD_UM) // BUMP_PITCH_UM) + 1
    span = (count - 1) * BUMP_PITCH_UM
    middle = (left + right) / 2
    best = None
    steps = int((right - left - PAD_UM - span) / OFFSET_STEP_UM)
    for step in range(steps + 1):
        first = left + PAD_UM / 2 + step * OFFSET_STEP_UM
        columns = [first + index * BUMP_PITCH_UM for index in range(count)]
        if all(covered(x, net_straps[NETS[index % 2]]) for index, x in enumerate(columns)):
            error = abs(first + span / 2 - middle)
            if best is None or error < best[0]:
                best = (error, columns)
    if best is None:
        fail(f"no column offset puts a {PAD_UM:g} um pad over a strap of its net in every one of {count} columns")
    return best[1]


def place_rows(bottom, top):
    rows = [bottom + (top - bottom) / 2 + (index - (ROWS - 1) / 2) * BUMP_PITCH_UM for index in range(ROWS)]
    if rows[0] - PAD_UM / 2 < bottom or rows[-1] + PAD_UM / 2 > top:
        fail(f"{ROWS} rows at {BUMP_PITCH_UM:g} um do not fit between y = {bottom:.3f} and {top:.3f} um")
    return rows


def place_phase_rows(bottom, top, phase, cut_pads, strap_span):
    """Rows of a chip-wide array, phase + 50 um * j, over the die's height.

    With cut_pads = "leave", a row counts only when its pad lies wholly inside the die. With "keep",
    a pad cut by the north or south edge counts when at least one strap width of strap lies under it.
    """
    low, high, width = strap_span
    rows = []
    y = bottom + (phase - bottom) % BUMP_PITCH_UM - BUMP_PITCH_UM
    while y - PAD_UM / 2 < top:
        inside = y - PAD_UM / 2 >= bottom - 1e-6 and y + PAD_UM / 2 <= top + 1e-6
        under = min(y + PAD_UM / 2, high) - max(y - PAD_UM / 2, low)
        if inside or (cut_pads == "keep" and under >= width - 1e-6):
            rows.append(y)
        y += BUMP_PITCH_UM
    if not rows:
        fail(f"no row of the phase {phase:.3f} um lies on the die")
    return rows


def points_under(pad_x, pad_y, net_straps):
    """Points that tile each strap under one pad, one strap width apart."""
    points = []
    for x, width, low, high in covered(pad_x, net_straps):
        bottom = max(pad_y - PAD_UM / 2, low) + width / 2
        top = min(pad_y + PAD_UM / 2, high) - width / 2
        steps = int((top - bottom) // width)
        for step in range(steps + 1):
            points.append((x, bottom + step * width))
        if top - (bottom + steps * width) > 1e-3:
            points.append((x, top))
    return points


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", default="build/flow/final/fhgw.odb")
    parser.add_argument("--out", default="signoff/fhgw.bumps.toml")
    parser.add_argument("--row-phase", type=float,
                        help="y of the first row in um, for a chip-wide array in place of the block's own rows")
    parser.add_argument("--cut-pads", choices=("leave", "keep"), default="leave",
                        help="with --row-phase, whether a pad cut by the north or south edge feeds the straps under it")
    args = parser.parse_args()

    block = load(args.odb)
    units = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    left, bottom = die.xMin() / units, die.yMin() / units
    right, top = die.xMax() / units, die.yMax() / units
    net_straps = {net: straps(block, net) for net in NETS}
    columns = place_columns(left, right, net_straps)
    if args.row_phase is None:
        rows = place_rows(bottom, top)
    else:
        all_straps = [strap for net in NETS for strap in net_straps[net]]
        strap_span = (max(strap[2] for strap in all_straps), min(strap[3] for strap in all_straps),
                      max(strap[1] for strap in all_straps))
        rows = place_phase_rows(bottom, top, args.row_phase, args.cut_pads, strap_span)

        # The chip-wide array repeats the columns at the bump pitch, so the next column out on either
        # side must stay off the die, or it would feed straps that the block's map leaves alone.
        if columns[0] - BUMP_PITCH_UM + PAD_UM / 2 > left or columns[-1] + BUMP_PITCH_UM - PAD_UM / 2 < right:
            fail(f"a column of the array at {BUMP_PITCH_UM:g} um beside x = {columns[0]:.3f} to"
                 f" {columns[-1]:.3f} um lands on the die")

    # Columns alternate between VDD and VSS
    sources = {net: [] for net in NETS}
    sites = []
    for column, x in enumerate(columns):
        net = NETS[column % 2]
        for y in rows:
            points = points_under(x, y, net_straps[net])
            if not points:
                fail(f"the {net} bump at ({x:.3f}, {y:.3f}) um lies over no {net} strap")
            sources[net] += points
            sites.append((net, x, y))

    lines = [
        f"# Generated by scripts/bump_sources.py from {args.odb}; do not edit.",
        f"# Die {right - left:.3f} x {top - bottom:.3f} um, bumps at a {BUMP_PITCH_UM:g} um pitch with"
        f" {PAD_UM:g} um pads, {len(columns)} columns by {len(rows)} rows.",
    ]
    if args.row_phase is not None:
        rule = "left out" if args.cut_pads == "leave" else "kept where a strap width of strap lies under them"
        lines += [
            f"# Rows of a chip-wide array at the phase {args.row_phase % BUMP_PITCH_UM:.3f} um, every"
            f" {BUMP_PITCH_UM:g} um; pads cut by the north or south edge are {rule}.",
            "# Columns as in the block's own map.",
        ]
    lines += ["# Bump centres (net, x, y in um):"]
    lines += [f"#   {net} {x:.3f} {y:.3f}" for net, x, y in sites]
    lines += ["", "[power]"]
    for net in NETS:
        lines.append(f"sources.{net} = [")
        lines += [f'  ["{SUPPLY_LAYER}", {x:.3f}, {y:.3f}],' for x, y in sources[net]]
        lines.append("]")
    with open(args.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"bump_sources: {len(columns)} x {len(rows)} bumps, "
          + ", ".join(f"{len(sources[net])} points on {net}" for net in NETS) + f", written to {args.out}")


main()
