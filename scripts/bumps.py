#!/usr/bin/env python3
# Prints the top's [power] sources: the chip's bumps over our die, each rail every 50 um in
# both directions, VSS offset from VDD by half a pitch in x and in y. M9 runs north to south,
# so each rail's M9 straps must pass under its bumps: VDD at x = 25 + 50k, VSS at x = 50 + 50k.
import argparse


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--width", type=float, default=540.0)
    parser.add_argument("--height", type=float, default=270.0)
    parser.add_argument("--pitch", type=int, default=50)
    parser.add_argument("--pad", type=int, default=16, help="bump pad size in um")
    args = parser.parse_args()

    # A bump feeds its strap over the whole pad, and M9 is too thin to treat it as one
    # point, so each bump becomes a feed point every 4 um along the strap under its pad.
    half_pad = args.pad // 2
    offsets = range(-half_pad, half_pad + 1, 4)

    rails = {"VDD": args.pitch // 2, "VSS": args.pitch}
    print("[power]")
    for net, first in rails.items():
        points = []
        for x in range(first, int(args.width), args.pitch):
            for y in range(first, int(args.height), args.pitch):
                points += [(x, y + offset) for offset in offsets
                           if 0 < y + offset < args.height]
        print(f"sources.{net} = [")
        for start in range(0, len(points), 5):
            row = points[start:start + 5]
            print("  " + ", ".join(f'["M9", {x}.0, {y}.0]' for x, y in row) + ",")
        print("]")


if __name__ == "__main__":
    main()
