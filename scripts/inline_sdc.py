#!/usr/bin/env python3
"""Print an SDC file with the project's own sourced files written in place."""

import pathlib
import re
import sys


def inline(path):
    lines = []
    for line in pathlib.Path(path).read_text().splitlines():
        found = re.match(r"\s*source\s+(constraints/\S+)\s*$", line)
        if found:
            lines.extend(inline(found.group(1)))
        else:
            lines.append(line)
    return lines


if __name__ == "__main__":
    print("\n".join(inline(sys.argv[1])))
