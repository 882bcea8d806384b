#!/usr/bin/env python3
# ------------------------------------------------------------------
# l2_design.py    design description of the derivative's copy
# ------------------------------------------------------------------
"""Points the copied design description of the two-lane derivative at its
copy of the sources, and defines TSYNC_LANES = 2 for the bench."""

import json
import sys
from pathlib import Path


def main():
    source = Path(sys.argv[1])
    path = source / "design.json"
    design = json.loads(path.read_text())
    prefix = f"{source}/"

    def moved(name):
        return prefix + name if name.split("/")[0] in {"rtl", "tb", "model", "tests"} else name

    design["files"] = [moved(name) for name in design["files"]]
    design["model"] = moved(design["model"])
    bench = design["bench"]
    bench["files"] = [moved(name) for name in bench["files"]]
    bench["data"] = [moved(name) for name in bench["data"]]
    bench["plusargs"] = [arguments.replace("+cases=", f"+cases={prefix}") for arguments in bench["plusargs"]]
    bench["defines"] = {"TSYNC_LANES": "2"}
    path.write_text(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main()
