"""Make the patched copy of the sources for the release 1.2 change.

Copies rtl/, tb/, model/, tests/, designs/ and constraints/ into the copy's
folder, applies every patch of eco/ to it in name order, and points the
copy's design file at the copied files, so that sign-off reads the patched
RTL and bench. Run from the project root:

    python3 eco/scripts/sources.py build/change/src
"""

import json
import shutil
import subprocess
import sys
from pathlib import Path

FOLDERS = ["rtl", "tb", "model", "tests", "designs", "constraints"]
PATCHES = sorted(Path("eco").glob("*.patch"))


def relocate(value, copy):
    """Give a path the copy's prefix when the copy holds it."""
    if isinstance(value, list):
        return [relocate(item, copy) for item in value]
    if isinstance(value, str) and value.split("/")[0] in FOLDERS:
        return f"{copy}/{value}"
    return value


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: sources.py COPY")
    copy = Path(sys.argv[1])
    if not PATCHES:
        sys.exit("no patch in eco/")
    shutil.rmtree(copy, ignore_errors=True)
    copy.mkdir(parents=True)
    for folder in FOLDERS:
        shutil.copytree(folder, copy / folder, symlinks=True)
    for patch in PATCHES:
        print(f"applying {patch}")
        subprocess.run(["patch", "-p1", "--forward", "--no-backup-if-mismatch", "-d", str(copy),
                        "-i", str(patch.resolve())], check=True)
    design_file = copy / "designs" / "aldeburgh_corr.json"
    design = json.loads(design_file.read_text())
    for key in ["files", "inc", "model"]:
        design[key] = relocate(design[key], copy)
    for key in ["files", "inc", "data"]:
        design["bench"][key] = relocate(design["bench"][key], copy)
    design["flow"]["sdc"] = relocate(design["flow"]["sdc"], copy)
    design_file.write_text(json.dumps(design, indent=2) + "\n")
    print(f"{copy}: {len(PATCHES)} patches applied")


if __name__ == "__main__":
    main()
