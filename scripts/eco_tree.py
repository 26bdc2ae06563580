#!/usr/bin/env python3
"""Copy the RTL, benches and design file into a folder and apply patches to the copy."""
import argparse
import filecmp
import json
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

COPIED = ["rtl", "tb", "design.json"]


def same_tree(left, right):
    compare = filecmp.dircmp(left, right)
    if compare.left_only or compare.right_only or compare.funny_files:
        return False
    _, mismatch, errors = filecmp.cmpfiles(left, right, compare.common_files, shallow=False)
    if mismatch or errors:
        return False
    return all(same_tree(Path(left) / name, Path(right) / name) for name in compare.common_dirs)


def relocate(path, folder):
    return f"{folder}/{path}" if path.split("/")[0] in ("rtl", "tb") else path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="tree to write, relative to the project root")
    parser.add_argument("--patch", action="append", default=[], help="patch to apply with -p1, in order")
    parser.add_argument("--stamp", required=True, help="file touched when the tree changes")
    args = parser.parse_args()

    folder = Path(args.folder)
    folder.parent.mkdir(parents=True, exist_ok=True)
    work = Path(tempfile.mkdtemp(prefix=folder.name + ".", dir=folder.parent))
    try:
        for name in COPIED:
            if Path(name).is_dir():
                shutil.copytree(name, work / name)
            else:
                shutil.copy2(name, work / name)
        for patch in args.patch:
            with open(patch) as handle:
                result = subprocess.run(["patch", "-p1", "-d", str(work), "--no-backup-if-mismatch", "-s", "-f"],
                                        stdin=handle, capture_output=True, text=True)
            if result.returncode:
                sys.exit(f"eco_tree: {patch} does not apply:\n{result.stdout}{result.stderr}")
            print(f"eco_tree: applied {patch}")

        design = json.loads((work / "design.json").read_text())
        design["files"] = [relocate(path, folder) for path in design["files"]]
        design["bench"]["files"] = [relocate(path, folder) for path in design["bench"]["files"]]
        design["model"] = relocate(design["model"], folder)
        (work / "design.json").write_text(json.dumps(design, indent=2) + "\n")

        stamp = Path(args.stamp)
        if folder.is_dir() and stamp.exists() and same_tree(work, folder):
            print(f"eco_tree: {folder} unchanged")
            shutil.rmtree(work)
            return
        if folder.exists():
            shutil.rmtree(folder)
        work.rename(folder)
        stamp.touch()
        print(f"eco_tree: {folder} written")
    finally:
        if work.exists():
            shutil.rmtree(work)


if __name__ == "__main__":
    main()
