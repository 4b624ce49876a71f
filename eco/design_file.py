#!/usr/bin/env python3
"""Design file of the patched copy, with paths from the project's root."""

import json
import os
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: design_file.py COPY_DIR OUT_JSON")
    copy_dir, out_path = sys.argv[1], sys.argv[2]
    with open(os.path.join(copy_dir, "design.json")) as handle:
        design = json.load(handle)

    # Point the RTL, bench and constraints into the copy
    def moved(paths):
        return [os.path.join(copy_dir, path) for path in paths]

    design["files"] = moved(design["files"])
    design["inc"] = moved(design["inc"])
    for key in ("files", "inc", "data"):
        design["bench"][key] = moved(design["bench"][key])
    design["flow"]["sdc"] = moved(design["flow"]["sdc"])

    # Check that every named file is in the copy
    missing = [path for path in design["files"] + design["bench"]["files"] + design["flow"]["sdc"]
               if not os.path.isfile(path)]
    if missing:
        sys.exit("design_file.py: missing in the copy: " + " ".join(missing))

    with open(out_path, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"eco: design file {out_path}, {len(design['files'])} sources")


if __name__ == "__main__":
    main()
