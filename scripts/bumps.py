#!/usr/bin/env python3
# Prints the top's [power] sources: the chip's bumps over our die, each rail every 50 um in
# both directions. M9 runs north to south, so each bump stands on a strap of its rail: the
# top's grid puts VDD straps at x = 10.36 + 25k and VSS straps at x = 7.16 + 25k, and the
# bumps take VDD at x = 10.36 + 50k and VSS at x = 32.16 + 50k, VSS half a pitch up in y.
# The straps end at the core's edge, so feed points beyond it, in x and in y, are left out.
import argparse


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--width", type=float, default=561.168)
    parser.add_argument("--height", type=float, default=280.8)
    parser.add_argument("--vdd-x", type=float, default=10.36, help="first VDD strap under a bump")
    parser.add_argument("--vss-x", type=float, default=32.16, help="first VSS strap under a bump")
    parser.add_argument("--pitch", type=int, default=50)
    parser.add_argument("--pad", type=int, default=16, help="bump pad size in um")
    parser.add_argument("--margin", type=float, default=2.16, help="die edge to the ends of the straps")
    args = parser.parse_args()

    # A bump feeds its strap over the whole pad, and M9 is too thin to treat it as one
    # point, so each bump becomes a feed point every 4 um along the strap under its pad.
    half_pad = args.pad // 2
    offsets = range(-half_pad, half_pad + 1, 4)

    rails = {"VDD": (args.vdd_x, args.pitch // 2), "VSS": (args.vss_x, args.pitch)}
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
