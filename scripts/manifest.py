#!/usr/bin/env python3
"""Write the manifest of a hand-off folder: every file with its size, digest, commit and run."""

import argparse
import hashlib
import subprocess
import sys
from pathlib import Path


class Failure(Exception):
    pass


def git(*words):
    result = subprocess.run(["git", *words], capture_output=True, text=True)
    if result.returncode != 0:
        raise Failure(f"git {' '.join(words)}: {result.stderr.strip()}")
    return result.stdout


def commit():
    head = git("rev-parse", "HEAD").strip()
    changed = git("status", "--porcelain", "--untracked-files=normal").strip()
    return f"{head}-dirty" if changed else head


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True)
    parser.add_argument("--run", required=True, help="name of the run that made the views")
    parser.add_argument("--out", required=True)
    parser.add_argument("--require", action="append", default=[], help="file that the folder must hold")
    arguments = parser.parse_args()

    folder = Path(arguments.dir)
    out = Path(arguments.out)
    if not arguments.run.strip() or any(character.isspace() for character in arguments.run):
        raise Failure(f"run name '{arguments.run}' is empty or has blanks")
    missing = [name for name in arguments.require if not (folder / name).is_file()]
    if missing:
        raise Failure(f"{folder} lacks {', '.join(missing)}")
    files = sorted(path for path in folder.rglob("*") if path.is_file() and path.resolve() != out.resolve())
    if not files:
        raise Failure(f"{folder} holds no files")

    revision = commit()
    rows = ["file\tbytes\tsha256\tcommit\trun"]
    for path in files:
        rows.append(f"{path.relative_to(folder)}\t{path.stat().st_size}\t{digest(path)}\t{revision}\t{arguments.run}")
    out.write_text("\n".join(rows) + "\n")
    print(f"{out}: {len(files)} files, commit {revision}, run {arguments.run}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as failure:
        print(f"manifest: {failure}")
        sys.exit(1)
