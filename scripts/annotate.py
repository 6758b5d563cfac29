#!/usr/bin/env python3
import argparse
import subprocess

# The labels file holds one label a line: x and y in pixels, then the text. A text of "@" marks the point with a
# ring instead.
parser = argparse.ArgumentParser(description="Name the strips and channels on a layout picture.")
parser.add_argument("picture")
parser.add_argument("labels")
parser.add_argument("output")
parser.add_argument("--font", default="/usr/share/fonts/truetype/dejavu/DejaVuSans-Bold.ttf")
arguments = parser.parse_args()

command = ["convert", arguments.picture, "-font", arguments.font, "-pointsize", "26", "-fill", "white",
           "-stroke", "black", "-strokewidth", "1"]
with open(arguments.labels) as file:
    for line in file:
        x, y, text = line.split(None, 2)
        if text.strip() == "@":
            command += ["-fill", "none", "-stroke", "yellow", "-strokewidth", "3",
                        "-draw", f"circle {x},{y} {int(x) + 9},{y}", "-fill", "white", "-stroke", "black", "-strokewidth", "1"]
        else:
            command += ["-annotate", f"+{int(x) - 40}+{int(y) + 9}", text.strip()]
# Kept to 64 colours, which leaves a picture at a fraction of its size.
command += ["-colors", "64", "PNG8:" + arguments.output]
subprocess.run(command, check=True)
