"""Write the design description of the patched sources: the base's, with every RTL and bench path moved under the
patched copy."""
import json
import sys

base_path, source_root = sys.argv[1], sys.argv[2].rstrip("/")
design = json.load(open(base_path))


def moved(path):
    if path.startswith(("rtl/", "tb/")) or path == "tb":
        return f"{source_root}/{path}"
    return path


design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["bench"]["inc"] = [moved(path) for path in design["bench"]["inc"]]
json.dump(design, sys.stdout, indent=2)
sys.stdout.write("\n")
