#!/usr/bin/env python3
"""Design description of a patched copy of the sources"""

import json
import pathlib
import sys

# Keys whose files come from the copy
# The bench still runs from the project's root and reads its cases there, so
# the data folders, the specification, the model and the flow stay the root's.
COPIED = [("files",), ("inc",), ("bench", "files"), ("bench", "inc")]


def main(argv):
    if len(argv) != 3:
        sys.exit("usage: copy_design.py COPY_DIR OUTPUT")
    copy_dir, output = pathlib.Path(argv[1]), pathlib.Path(argv[2])
    design = json.loads((copy_dir / "design.json").read_text())

    # Point the sources at the copy
    for keys in COPIED:
        holder = design
        for key in keys[:-1]:
            holder = holder[key]
        paths = holder[keys[-1]]
        for path in paths:
            if not (copy_dir / path).exists():
                sys.exit(f"copy_design: {path} is not in {copy_dir}")
        holder[keys[-1]] = [str(copy_dir / path) for path in paths]

    output.write_text(json.dumps(design, indent=2) + "\n")
    print(f"copy_design: wrote {output} with {len(design['files'])} RTL files from {copy_dir}")


if __name__ == "__main__":
    main(sys.argv)
