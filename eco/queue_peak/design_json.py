#!/usr/bin/env python3
import argparse
import json

parser = argparse.ArgumentParser()
parser.add_argument("design", help="design description of the release")
parser.add_argument("copy", help="folder of the patched copy, relative to the project's root")
parser.add_argument("--out", required=True)
args = parser.parse_args()

design = json.load(open(args.design))
prefix = args.copy.rstrip("/") + "/"
design["files"] = [prefix + path for path in design["files"]]
design["model"] = prefix + design["model"]
bench = design["bench"]
bench["files"] = [prefix + path for path in bench["files"]]
bench["data"] = [prefix + path for path in bench["data"]]
bench["plusargs"] = [f"{run} +cases={prefix}tests/cases" for run in bench["plusargs"]]
with open(args.out, "w") as out:
    json.dump(design, out, indent=2)
    out.write("\n")
