#!/usr/bin/env python3
"""Point the design description of a copy of the sources at the copy's own files and at its layout settings."""
import argparse
import json
import os
import sys

parser = argparse.ArgumentParser()
parser.add_argument("design", help="design.json inside the patched copy, rewritten in place")
parser.add_argument("--prefix", required=True, help="the copy's folder, relative to the project's root")
parser.add_argument("--flow-config", help="the layout settings that the copy's release is built with")
args = parser.parse_args()

with open(args.design) as file:
    design = json.load(file)


def moved(path):
    copied = os.path.join(args.prefix, path)
    if not os.path.exists(copied):
        sys.exit(f"eco_design: {copied} is missing from the patched copy")
    return copied


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["model"] = moved(design["model"])
if args.flow_config:
    if not os.path.exists(args.flow_config):
        sys.exit(f"eco_design: {args.flow_config} is missing")
    design["flow"]["config"] = args.flow_config

with open(args.design, "w") as file:
    json.dump(design, file, indent=2)
    file.write("\n")
