#!/usr/bin/env python3
# Patched design file

import argparse
import json
import pathlib
import re
import sys


def patched_files(patches):
    files = []
    for patch in patches:
        for line in pathlib.Path(patch).read_text().splitlines():
            match = re.match(r"^\+\+\+ b/(\S+)", line)
            if match:
                files.append(match.group(1))
    return files


def main():
    parser = argparse.ArgumentParser(description="Write a design file that names the patched copies")
    parser.add_argument("--design", required=True)
    parser.add_argument("--copy", required=True, help="folder of the patched copy")
    parser.add_argument("--out", required=True)
    parser.add_argument("patches", nargs="+")
    args = parser.parse_args()

    # Map each patched file to its copy
    changed = patched_files(args.patches)
    if not changed:
        sys.exit("patched design: FAIL, the patches name no file")
    design = json.loads(pathlib.Path(args.design).read_text())
    copy = pathlib.Path(args.copy)

    def moved(path):
        return str(copy / path) if path in changed else path

    used = set()
    design["files"] = [moved(path) for path in design["files"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    if design.get("model") in changed:
        design["model"] = moved(design["model"])
    for path in changed:
        if str(copy / path) in json.dumps(design):
            used.add(path)
    data_changed = [path for path in changed if any(path.startswith(folder + "/") for folder in design["bench"]["data"])]
    if data_changed:
        design["bench"]["data"] = [str(copy / folder) for folder in design["bench"]["data"]]
        used.update(data_changed)

    # Report what the design file names
    for path in changed:
        state = "named" if path in used else "not in the design file"
        print(f"patched design: {path} {state}")
    pathlib.Path(args.out).write_text(json.dumps(design, indent=1) + "\n")
    print(f"patched design: wrote {args.out}")


if __name__ == "__main__":
    main()
