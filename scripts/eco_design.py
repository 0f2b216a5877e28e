"""Write the ECO's design file: the patched copy's design.json with every
path taken into the copy, and each bench run reading the copy's vectors."""
import json
import sys

source, output, prefix = sys.argv[1:4]
with open(source) as file:
    design = json.load(file)


def inside(path):
    return f"{prefix}/{path}"


design["files"] = [inside(path) for path in design["files"]]
design["inc"] = [inside(path) for path in design["inc"]]
bench = design["bench"]
bench["files"] = [inside(path) for path in bench["files"]]
bench["inc"] = [inside(path) for path in bench["inc"]]
bench["data"] = [inside(path) for path in bench["data"]]
bench["plusargs"] = [f"{run} +cases={prefix}/tests/cases" for run in bench["plusargs"]]
design["spec"] = inside(design["spec"])
design["model"] = inside(design["model"])

with open(output, "w") as file:
    json.dump(design, file, indent=1)
    file.write("\n")
