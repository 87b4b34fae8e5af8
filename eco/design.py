import argparse
import json

parser = argparse.ArgumentParser(description="design description of the patched copy")
parser.add_argument("design")
parser.add_argument("--prefix", required=True)
parser.add_argument("--runs", required=True)
args = parser.parse_args()

design = json.load(open(args.design))
runs = json.load(open(args.runs))
if not isinstance(runs, list) or not runs or len(runs) > 12:
    raise SystemExit(f"{args.runs}: a list of one to twelve runs is needed")

# sources, bench and model come from the patched copy, everything else from the base
design["files"] = [f"{args.prefix}/{name}" for name in design["files"]]
design["inc"] = [f"{args.prefix}/{name}" for name in design["inc"]]
bench = design["bench"]
bench["files"] = [f"{args.prefix}/{name}" for name in bench["files"]]
bench["inc"] = [f"{args.prefix}/{name}" for name in bench["inc"]]
bench["plusargs"] = runs
design["model"] = f"{args.prefix}/{design['model']}"
print(json.dumps(design, indent=2))
