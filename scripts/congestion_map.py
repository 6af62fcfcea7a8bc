#!/usr/bin/env python3
import argparse
import collections
import sys

# Track pitches (um) of the ASAP7 routing layers
PITCH = {"M2": 0.039, "M3": 0.036, "M4": 0.048, "M5": 0.048, "M6": 0.064, "M7": 0.064}


def read_guides(path, dbu):
    rects = []
    with open(path) as guides:
        for line in guides:
            fields = line.split()
            if len(fields) != 5:
                continue
            x0, y0, x1, y1 = (int(value) / dbu for value in fields[:4])
            rects.append((x0, y0, x1, y1, fields[4]))
    if not rects:
        sys.exit(f"FAIL: no guides in {path}")
    return rects


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("guides")
    parser.add_argument("--window", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--bin", type=float, default=10.0)
    parser.add_argument("--dbu", type=int, default=1000)
    parser.add_argument("--adjustment", type=float, default=0.25)
    args = parser.parse_args()

    rects = read_guides(args.guides, args.dbu)
    gcell = min(min(x1 - x0, y1 - y0) for x0, y0, x1, y1, layer in rects)
    wx0, wy0, wx1, wy1 = args.window
    columns = int(round((wx1 - wx0) / args.bin))
    rows = int(round((wy1 - wy0) / args.bin))

    # Demand: guide gcells of each layer in each bin, one track each
    demand = collections.defaultdict(float)
    for x0, y0, x1, y1, layer in rects:
        if layer not in PITCH:
            continue
        for column in range(columns):
            bx0 = wx0 + column * args.bin
            overlap_x = min(x1, bx0 + args.bin) - max(x0, bx0)
            if overlap_x <= 0:
                continue
            for row in range(rows):
                by0 = wy0 + row * args.bin
                overlap_y = min(y1, by0 + args.bin) - max(y0, by0)
                if overlap_y > 0:
                    demand[(column, row, layer)] += overlap_x * overlap_y / (gcell * gcell)

    # Capacity: tracks a gcell, times gcells in a bin, after the router's adjustment
    gcells = (args.bin / gcell) ** 2
    print(f"gcell {gcell:.3f} um, bins of {args.bin:g} um, demand over {1 - args.adjustment:.0%} of tracks, "
          "busiest layer of each bin, north at the top")
    print("  y \\ x  " + "".join(f"{wx0 + column * args.bin:>7.0f}" for column in range(columns)))
    peak = 0.0
    for row in reversed(range(rows)):
        cells = []
        for column in range(columns):
            usage = max(demand[(column, row, layer)] / (gcells * gcell / pitch * (1 - args.adjustment))
                        for layer, pitch in PITCH.items())
            peak = max(peak, usage)
            cells.append(f"{100 * usage:6.0f}%")
        print(f"{wy0 + row * args.bin:7.0f}  " + "".join(cells))
    print(f"peak {100 * peak:.0f}%")


if __name__ == "__main__":
    main()
