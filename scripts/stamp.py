#!/usr/bin/env python3
import argparse
import hashlib
import pathlib
import sys


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stamp", type=pathlib.Path)
    parser.add_argument("inputs", nargs="*")
    parser.add_argument("--value", action="append", default=[],
                        metavar="NAME=TEXT", help="a setting that the stage depends on")
    args = parser.parse_args()

    lines = []
    missing = []
    for name in args.inputs:
        if not pathlib.Path(name).is_file():
            missing.append(name)
            continue
        lines.append(f"{digest(name)}  {name}")
    for value in args.value:
        lines.append(f"value  {value}")
    if missing:
        sys.exit("stamp.py: missing input: " + " ".join(missing))

    # Keep the old date when nothing changed, so make skips the stage.
    text = "\n".join(lines) + "\n"
    if args.stamp.is_file() and args.stamp.read_text() == text:
        return
    args.stamp.parent.mkdir(parents=True, exist_ok=True)
    args.stamp.write_text(text)
    print(f"stamp.py: {args.stamp} renewed")


if __name__ == "__main__":
    main()
