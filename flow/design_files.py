#!/usr/bin/env python3
"""Synthesis file list of one level, from its design description.

design_files.py DESIGN.json ROOT [--stub NAME FOLDER STUBS]...

A hardened partition named by --stub is replaced by a stub with its ports alone, written into STUBS, and
the rest of its folder's sources are left out: the level above takes it from its timing view.
"""

import json
import re
import sys
from pathlib import Path


def stub(source, name, stubs):
    """A module with the partition's ports and no body, rewritten only when it changes.

    The parameters go too: the level above overrides none, and its timing view has none."""
    text = source.read_text()
    header = re.search(rf"^module\s+{name}\b.*?\)\s*;", text, re.S | re.M)
    if header is None:
        raise SystemExit(f"design_files: no module {name} in {source}")
    ports = re.sub(r"#\s*\((?:[^()]|\([^()]*\))*\)\s*(?=\()", "", header.group(0), count=1)
    body = f"// Ports of {name} for the level above\n\n{ports}\n\nendmodule\n"
    path = stubs / f"{name}_ports.sv"
    stubs.mkdir(parents=True, exist_ok=True)
    if not path.exists() or path.read_text() != body:
        path.write_text(body)
    return path


def main():
    args = sys.argv[1:]
    description, root = Path(args[0]), Path(args[1])
    stubs = {}
    rest = args[2:]
    while rest:
        if rest[0] != "--stub" or len(rest) < 4:
            raise SystemExit(__doc__)
        stubs[rest[1]] = (rest[2], Path(rest[3]))
        rest = rest[4:]
    if not description.exists():
        print(f"design_files: {description} does not exist", file=sys.stderr)
        return 1
    files = json.loads(description.read_text())["files"]
    kept = []
    for name in files:
        # macro models are simulation views; synthesis takes the Liberty cells
        if name.startswith("rtl/macros/"):
            continue
        replaced = False
        for module, (folder, stub_folder) in stubs.items():
            if name.startswith(folder + "/") and not name.endswith("_pkg.sv"):
                replaced = True
                if Path(name).stem == module:
                    kept.append(str(stub(root / name, module, stub_folder)))
        if not replaced:
            kept.append(str(root / name))
    print(" ".join(kept))
    return 0


if __name__ == "__main__":
    sys.exit(main())
