"""Writes the design description of a patched copy: sources, bench and vectors from the copy."""
import json
import sys

source, target, prefix = sys.argv[1:4]
design = json.load(open(source))
design["files"] = [f"{prefix}/{path}" for path in design["files"]]
design["inc"] = [f"{prefix}/{path}" for path in design["inc"]]
bench = design["bench"]
for key in ("files", "inc", "data"):
    bench[key] = [f"{prefix}/{path}" for path in bench[key]]
with open(target, "w") as out:
    json.dump(design, out, indent=2)
    out.write("\n")
