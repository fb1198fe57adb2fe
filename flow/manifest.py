#!/usr/bin/env python3
# ============================================================================
# manifest.py : sizes, checksums and commits of the hand-off files
# ============================================================================

import argparse
import hashlib
import os
import subprocess
import sys
from pathlib import Path

GENERATOR = "flow/manifest.py"


def fail(message):
    sys.exit(f"manifest: {message}")


# A speed grade runs in a source tree of its own, and SOURCE_ROOT names the
# checkout that it came from.
def git(*words):
    try:
        result = subprocess.run(["git", *words], capture_output=True, text=True, check=True,
                                cwd=os.environ.get("SOURCE_ROOT") or None)
    except (OSError, subprocess.CalledProcessError) as error:
        fail(f"git {' '.join(words)} failed: {error}")
    return result.stdout


# The run records under runs/ are written by the sign-off runs that go with
# a release build, and build nothing, so they leave the commit clean.
def current_commit():
    commit = git("rev-parse", "HEAD").strip()
    if git("status", "--porcelain", "--", ".", ":!runs"):
        commit += "-dirty"
    return commit


def checksum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# A file whose content is unchanged since the last manifest keeps the commit
# recorded then, since that commit built it.
def recorded_commits(manifest):
    commits = {}
    if not manifest.exists():
        return commits
    for line in manifest.read_text().splitlines():
        words = line.split()
        if len(words) == 4 and words[0].isdigit():
            size, digest, commit, name = words
            commits[(name, digest)] = commit
    return commits


def main():
    parser = argparse.ArgumentParser(description="Write the manifest of the hand-off folder.")
    parser.add_argument("--root", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("files", type=Path, nargs="+")
    arguments = parser.parse_args()

    root = arguments.root.resolve()
    commit = current_commit()
    previous = recorded_commits(arguments.out)

    rows = []
    for path in arguments.files:
        if not path.is_file():
            fail(f"{path} is missing")
        full = path.resolve()
        if root not in full.parents:
            fail(f"{path} is not under {arguments.root}")
        name = full.relative_to(root).as_posix()
        digest = checksum(full)
        rows.append((full.stat().st_size, digest, previous.get((name, digest), commit), name))

    # Header
    lines = [
        f"generator  {GENERATOR}",
        f"commit     {commit}",
        f"files      {len(rows)}",
        "",
        f"{'bytes':>12}  {'sha256':<64}  {'commit':<46}  file",
    ]

    # Files
    for size, digest, built_by, name in sorted(rows, key=lambda row: row[3]):
        lines.append(f"{size:>12}  {digest}  {built_by:<46}  {name}")

    partial = arguments.out.with_name(arguments.out.name + ".part")
    partial.write_text("\n".join(lines) + "\n")
    os.replace(partial, arguments.out)
    print(f"manifest: {len(rows)} files in {arguments.out}, commit {commit}")


if __name__ == "__main__":
    main()
