#!/usr/bin/env python3
import argparse
import hashlib
import subprocess
import sys
from pathlib import Path


def sha256(path):
    digest = hashlib.sha256()
    with path.open("rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*arguments):
    return subprocess.run(["git", *arguments], capture_output=True, text=True, check=True).stdout.strip()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--output", type=Path, required=True)
    parser.add_argument("views", nargs="+", type=Path)
    args = parser.parse_args()

    folder = args.output.parent
    faults = []
    for view in args.views:
        if view.parent != folder:
            faults.append(f"{view} is not in {folder}")
        elif not view.is_file() or view.stat().st_size == 0:
            faults.append(f"{view} is missing or empty")

    # A file left from an earlier hand-off would travel with the folder
    # unlisted, so it stops the manifest.
    listed = {view.name for view in args.views} | {args.output.name}
    for path in sorted(folder.iterdir()):
        if path.is_file() and path.name not in listed:
            faults.append(f"{path} is no hand-off view (make clean-handoff empties the folder)")
    if faults:
        for fault in faults:
            print(f"manifest: fail, {fault}")
        sys.exit(1)

    commit = git("rev-parse", "HEAD")
    if git("status", "--porcelain", "--untracked-files=no"):
        commit += ", with uncommitted changes in the checkout"
    width = max(len(view.name) for view in args.views)
    lines = [f"commit {commit}", "", f"{'file':<{width}}  {'bytes':>12}  sha256"]
    for view in args.views:
        lines.append(f"{view.name:<{width}}  {view.stat().st_size:>12}  {sha256(view)}")
    args.output.write_text("\n".join(lines) + "\n")
    print(f"manifest: {len(args.views)} views in {args.output}")


if __name__ == "__main__":
    main()
