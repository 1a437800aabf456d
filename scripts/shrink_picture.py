#!/usr/bin/env python3
# Picture reduction for the README

import argparse
import sys

from PIL import Image


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--width", type=int, default=720)
    arguments = parser.parse_args()

    # Scale by area averaging, so that dense cell rows stay visible as grey
    picture = Image.open(arguments.source).convert("RGB")
    height = round(picture.height * arguments.width / picture.width)
    small = picture.resize((arguments.width, height), Image.Resampling.BOX)

    # Store with a reduced palette to keep the file small
    small.quantize(colors=64).save(arguments.target, optimize=True)
    print("wrote %s, %d x %d" % (arguments.target, arguments.width, height))
    return 0


if __name__ == "__main__":
    sys.exit(main())
