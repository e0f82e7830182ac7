# the design description of a patched copy: sign-off reads paths from the project's root, so the
# copy's sources, bench, data and model get its folder in front; flow and constraints stay the project's
import json
import sys

design_file, copy_dir = sys.argv[1], sys.argv[2].rstrip("/")
with open(design_file) as source:
    design = json.load(source)


def moved(path):
    return f"{copy_dir}/{path}"


design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["bench"]["inc"] = [moved(path) for path in design["bench"]["inc"]]
design["bench"]["data"] = [moved(path) for path in design["bench"]["data"]]
design["model"] = moved(design["model"])
json.dump(design, sys.stdout, indent=2)
print()
