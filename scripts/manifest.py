#!/usr/bin/env python3
# Manifest of a views folder: size, SHA-256 and the commit that built each file
import argparse
import hashlib
import pathlib
import subprocess
import sys


def commit():
    head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
    changed = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True,
                             text=True, check=True).stdout.strip()
    return head + ("-dirty" if changed else "")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="write the manifest of a views folder")
    parser.add_argument("folder")
    parser.add_argument("--out", default="manifest.txt", help="name of the manifest inside the folder")
    parser.add_argument("--skip", nargs="*", default=[], help="names inside the folder to leave out")
    args = parser.parse_args()

    folder = pathlib.Path(args.folder)
    try:
        built_by = commit()
    except (OSError, subprocess.CalledProcessError) as error:
        print(f"MANIFEST FAIL no git commit: {error}")
        return 1
    skipped = set(args.skip) | {args.out}
    files = sorted(path for path in folder.rglob("*")
                   if path.is_file() and path.relative_to(folder).as_posix() not in skipped)
    if not files:
        print(f"MANIFEST FAIL {folder} holds no file")
        return 1

    width = max(len(path.relative_to(folder).as_posix()) for path in files)
    lines = [f"commit {built_by}", "", f"{'file':<{width}} {'bytes':>12}  sha256"]
    for path in files:
        lines.append(f"{path.relative_to(folder).as_posix():<{width}} {path.stat().st_size:>12}  {sha256(path)}")
    (folder / args.out).write_text("\n".join(lines) + "\n")
    print(f"MANIFEST PASS {len(files)} files, commit {built_by}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
