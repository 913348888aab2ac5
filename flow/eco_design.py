#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# eco_design.py : patched design description pointing into the ECO sources
# ------------------------------------------------------------------------------

import argparse
import json

parser = argparse.ArgumentParser()
parser.add_argument("--source", required=True, help="patched design description")
parser.add_argument("--root", required=True, help="folder of the patched sources")
parser.add_argument("--folders", required=True, help="folders copied into the root")
parser.add_argument("--out", required=True)
args = parser.parse_args()

folders = set(args.folders.split())
root = args.root.rstrip("/")


# A path whose first folder was copied is read from the copy; any other
# string (a top name, a document kept at the project root) is left alone
def rewrite(value):
    if isinstance(value, dict):
        return {key: rewrite(item) for key, item in value.items()}
    if isinstance(value, list):
        return [rewrite(item) for item in value]
    if isinstance(value, str) and "/" in value and value.split("/")[0] in folders:
        return root + "/" + value
    return value


design = json.load(open(args.source))
with open(args.out, "w") as stream:
    json.dump(rewrite(design), stream, indent=2)
    stream.write("\n")
