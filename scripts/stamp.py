#!/usr/bin/env python3
"""Write a content hash of files and settings, touching the file only when the hash changes."""

import argparse
import hashlib
import pathlib
import sys


def digest(paths, texts):
    total = hashlib.sha256()
    for text in texts:
        total.update(b"text\0" + text.encode() + b"\0")
    for name in paths:
        path = pathlib.Path(name)
        if path.is_dir():
            members = sorted(p for p in path.rglob("*") if p.is_file())
        else:
            members = [path]
        for member in members:
            total.update(b"file\0" + str(member).encode() + b"\0")
            with open(member, "rb") as stream:
                for block in iter(lambda: stream.read(1 << 20), b""):
                    total.update(block)
    return total.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("stamp", help="hash file to write")
    parser.add_argument("inputs", nargs="*", help="files or folders whose content counts")
    parser.add_argument("--text", action="append", default=[], help="a setting that counts too")
    args = parser.parse_args()

    missing = [name for name in args.inputs if not pathlib.Path(name).exists()]
    if missing:
        sys.exit(f"stamp: missing input {' '.join(missing)}")

    stamp = pathlib.Path(args.stamp)
    line = digest(args.inputs, args.text) + "\n"
    if stamp.exists() and stamp.read_text() == line:
        return
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(line)


if __name__ == "__main__":
    main()
