#!/usr/bin/env python3
# Prints the top's [power] sources: the chip's bumps over our die, each rail every 50 um in
# both directions. M9 runs north to south, so each bump stands on a strap of its rail: the
# top's grid puts VDD straps at x = 10.36 + 12.5k and VSS straps at x = 7.16 + 12.5k. The
# bumps take VDD at x = 35.36 + 50k, y = 25 + 50k and VSS at x = 7.16 + 50k, y = 15 + 50k, so
# that no edge of the 561.2 x 280.8 um die lies more than 36 um from a bump of either rail.
# With VDD at x = 10.36 + 50k and VSS at y = 50 + 50k, the east 51 um had no VDD column and the
# south 50 um no VSS row, and the top's own IR check read VDD 4.41% and VSS 3.23% there.
# The straps end at the core's edge, so feed points beyond it, in x and in y, are left out.
import argparse


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--width", type=float, default=561.168)
    parser.add_argument("--height", type=float, default=280.8)
    parser.add_argument("--vdd-x", type=float, default=35.36, help="first VDD strap under a bump")
    parser.add_argument("--vss-x", type=float, default=7.16, help="first VSS strap under a bump")
    parser.add_argument("--vdd-y", type=int, default=25, help="first row of VDD bumps")
    parser.add_argument("--vss-y", type=int, default=15, help="first row of VSS bumps")
    parser.add_argument("--pitch", type=int, default=50)
    parser.add_argument("--pad", type=int, default=16, help="bump pad size in um")
    parser.add_argument("--margin", type=float, default=2.16, help="die edge to the ends of the straps")
    args = parser.parse_args()

    # A bump feeds its strap over the whole pad, and M9 is too thin to treat it as one
    # point, so each bump becomes a feed point every 4 um along the strap under its pad.
    half_pad = args.pad // 2
    offsets = range(-half_pad, half_pad + 1, 4)

    rails = {"VDD": (args.vdd_x, args.vdd_y), "VSS": (args.vss_x, args.vss_y)}
    print("[power]")
    for net, (first_x, first_y) in rails.items():
        points = []
        x = first_x
        while x < args.width - args.margin:
            for y in range(first_y, int(args.height), args.pitch):
                points += [(x, y + offset) for offset in offsets
                           if args.margin < y + offset < args.height - args.margin]
            x += args.pitch
        print(f"sources.{net} = [")
        for start in range(0, len(points), 5):
            row = points[start:start + 5]
            print("  " + ", ".join(f'["M9", {x:.2f}, {y}.0]' for x, y in row) + ",")
        print("]")


if __name__ == "__main__":
    main()
