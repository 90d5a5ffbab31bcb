"""Writes the design description of a patched copy: RTL and bench from the copy.

The bench reads its vectors from tests/cases/ in the project's root, where
the simulations run, so the data folder stays where it is."""
import json
import sys

source, target, prefix = sys.argv[1:4]
design = json.load(open(source))
design["files"] = [f"{prefix}/{path}" for path in design["files"]]
design["inc"] = [f"{prefix}/{path}" for path in design["inc"]]
bench = design["bench"]
for key in ("files", "inc"):
    bench[key] = [f"{prefix}/{path}" for path in bench[key]]
with open(target, "w") as out:
    json.dump(design, out, indent=2)
    out.write("\n")
