"""Design description of the patched copy, with its sources named from the project's root.

    python3 design_json.py COPY/design.json COPY_FROM_ROOT OUT
"""
import json
import sys

source, copy, output = sys.argv[1:4]
with open(source) as stream:
    design = json.load(stream)


def moved(path):
    if path.startswith(("rtl/", "tb/")):
        return f"{copy}/{path}"
    return path


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["model"] = moved(design["model"])
for path in design["files"] + design["bench"]["files"]:
    if not path.startswith(copy):
        sys.exit(f"design_json: {path} is not in the patched copy")

with open(output, "w") as stream:
    json.dump(design, stream, indent=2)
    stream.write("\n")
