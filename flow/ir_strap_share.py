#!/usr/bin/env python3
"""Static IR drop of the top's M7 supply straps of one net, with each partition's current spread over them.

Each M7 strap of the net runs the die's height and is held at the supply where the chip's M8 straps cross
it. A partition draws its current evenly over its area through the crossings of its M6 straps with the M7
straps above it, and the top's strip draws its own. The drop along each strap is solved on a line of
resistors, and the cut array of the worst crossing adds its own current times its resistance.
"""

import argparse
import sys

STEP_UM = 0.1


def load(text):
    name, x0, x1, y0, y1, power = text.split(":")
    return name, float(x0), float(x1), float(y0), float(y1), float(power)


def solve_line(currents, fixed, ohms_per_step):
    """Drop at each node of a line of equal resistors, with the fixed nodes at zero and free ends open."""
    count = len(currents)
    drop = [0.0] * count
    bounds = [-1] + sorted(fixed) + [count]
    for left, right in zip(bounds, bounds[1:]):
        first, last = left + 1, right - 1
        if first > last:
            continue
        # Thomas algorithm on nodes first..last; a neighbour at -1 or count is an open end
        size = last - first + 1
        lower = [0.0] * size
        diagonal = [0.0] * size
        upper = [0.0] * size
        rhs = [currents[first + index] * ohms_per_step for index in range(size)]
        for index in range(size):
            node = first + index
            if node - 1 >= 0:
                diagonal[index] += 1.0
                if index > 0:
                    lower[index] = -1.0
            if node + 1 < count:
                diagonal[index] += 1.0
                if index < size - 1:
                    upper[index] = -1.0
        for index in range(1, size):
            factor = lower[index] / diagonal[index - 1]
            diagonal[index] -= factor * upper[index - 1]
            rhs[index] -= factor * rhs[index - 1]
        values = [0.0] * size
        values[-1] = rhs[-1] / diagonal[-1]
        for index in range(size - 2, -1, -1):
            values[index] = (rhs[index] - upper[index] * values[index + 1]) / diagonal[index]
        drop[first:last + 1] = values
    return drop


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--net", required=True)
    parser.add_argument("--die", required=True, help="WIDTH:HEIGHT, um")
    parser.add_argument("--strap-offset", type=float, required=True, help="x of the net's first M7 strap centre, um")
    parser.add_argument("--strap-pitch", type=float, required=True, help="pitch of the net's M7 straps, um")
    parser.add_argument("--width", type=float, required=True, help="M7 strap width, um")
    parser.add_argument("--feed-offset", type=float, required=True, help="y of the net's first M8 strap, um")
    parser.add_argument("--feed-pitch", type=float, required=True, help="pitch of the net's M8 straps, um")
    parser.add_argument("--ohms", type=float, required=True, help="M7 sheet resistance, ohm per square")
    parser.add_argument("--via-ohms", type=float, required=True, help="resistance of one M6-M7 cut, ohm")
    parser.add_argument("--cuts", type=int, required=True, help="cuts at each crossing of an M7 and an M6 strap")
    parser.add_argument("--m6-pitch", type=float, required=True, help="pitch of the net's M6 straps, um")
    parser.add_argument("--volts", type=float, required=True)
    parser.add_argument("--limit", type=float, required=True, help="the top's share of the drop, % of the supply")
    parser.add_argument("--load", type=load, action="append", required=True,
                        help="NAME:X0:X1:Y0:Y1:POWER_MW, a partition or the top's strip")
    args = parser.parse_args()
    die_width, die_height = (float(value) for value in args.die.split(":"))
    sizes = [die_width, die_height, args.strap_pitch, args.width, args.feed_pitch, args.ohms, args.via_ohms,
             args.m6_pitch, args.volts] + [y1 - y0 for _, _, _, y0, y1, _ in args.load] \
        + [x1 - x0 for _, x0, x1, _, _, _ in args.load]
    if min(sizes) <= 0 or args.cuts < 1 or min(power for *_, power in args.load) < 0:
        print("ir_strap_share: FAIL: every size, resistance and voltage must be positive")
        return 1

    straps = []
    x = args.strap_offset
    while x < die_width:
        straps.append(x)
        x += args.strap_pitch
    nodes = int(die_height / STEP_UM) + 1
    feeds = []
    y = args.feed_offset
    while y <= die_height:
        feeds.append(int(round(y / STEP_UM)))
        y += args.feed_pitch
    if not feeds:
        print("ir_strap_share: FAIL: no M8 strap crosses the die")
        return 1
    ohms_per_step = args.ohms / args.width * STEP_UM

    worst = (0.0, None, 0.0)
    for strap in straps:
        currents = [0.0] * nodes
        crossing_amps = 0.0
        for name, x0, x1, y0, y1, power in args.load:
            over = [candidate for candidate in straps if x0 <= candidate <= x1]
            if strap not in over:
                continue
            amps_per_um = power / 1000.0 / args.volts / len(over) / (y1 - y0)
            crossing_amps = max(crossing_amps, amps_per_um * args.m6_pitch)
            for node in range(int(y0 / STEP_UM), min(nodes, int(y1 / STEP_UM) + 1)):
                currents[node] += amps_per_um * STEP_UM
        drops = solve_line(currents, feeds, ohms_per_step)
        total = max(drops) + crossing_amps * args.via_ohms / args.cuts
        if total > worst[0]:
            worst = (total, strap, STEP_UM * drops.index(max(drops)))
    for name, x0, x1, y0, y1, power in args.load:
        count = sum(1 for strap in straps if x0 <= strap <= x1)
        print(f"ir_strap_share: {args.net}: {name} draws {power:.1f} mW through {count} straps")
    percent = 100.0 * worst[0] / args.volts
    verdict = "PASS" if percent <= args.limit else "FAIL"
    print(f"ir_strap_share: {args.net}: worst {1000 * worst[0]:.2f} mV ({percent:.2f}%) on the strap at x = "
          f"{worst[1]:.3f} um, y = {worst[2]:.1f} um")
    print(f"ir_strap_share: {verdict}: {args.net} {percent:.2f}% against {args.limit}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
