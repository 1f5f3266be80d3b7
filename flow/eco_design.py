import json
import sys

# the patched copy's design description: every source, bench file, case folder and the model are read from the
# copy, and the rest (specification, flow, clocks) stays the project's
root = sys.argv[1].rstrip("/")
with open(f"{root}/design.json") as handle:
    design = json.load(handle)


def moved(path):
    if not path.startswith(("rtl/", "tb/", "model/", "tests/")):
        sys.exit(f"eco_design: {path} is not in the copied folders")
    return f"{root}/{path}"


design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["bench"]["inc"] = [moved(path) for path in design["bench"]["inc"]]
design["bench"]["data"] = [moved(path) for path in design["bench"]["data"]]
design["model"] = moved(design["model"])
json.dump(design, sys.stdout, indent=2)
print()
