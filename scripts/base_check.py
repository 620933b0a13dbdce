#!/usr/bin/env python3
"""The rebuilt base layout's final DEF against the checksum of release 1.0 in the release notes."""

import argparse
import hashlib
import re
import sys
from pathlib import Path

# the release notes give the checksum in this sentence, wrapped over two lines
SENTENCE = re.compile(r"In (R\d+) the final DEF had the SHA-256 sum\s+``([0-9a-f]{64})``")


class Failure(Exception):
    pass


def release_checksum(notes):
    path = Path(notes)
    if not path.is_file():
        raise Failure(f"no release notes {notes}")
    found = SENTENCE.findall(path.read_text())
    if len(found) != 1:
        raise Failure(f"{notes}: {len(found)} sentences give the final DEF's checksum, expected one")
    return found[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--notes", required=True)
    parser.add_argument("definition", metavar="DEF")
    parser.add_argument("--out", help="writes 'same' or 'differs' with both sums")
    arguments = parser.parse_args()
    try:
        run, expected = release_checksum(arguments.notes)
        path = Path(arguments.definition)
        if not path.is_file():
            raise Failure(f"no DEF {arguments.definition}")
        actual = hashlib.sha256(path.read_bytes()).hexdigest()
    except Failure as failure:
        print(f"base check: FAIL {failure}")
        return 2
    verdict = "same" if actual == expected else "differs"
    line = (f"{verdict}: {arguments.definition} has sha256 {actual}, "
            f"the final DEF of {run} had {expected}")
    if arguments.out:
        Path(arguments.out).write_text(line + "\n")
    print(f"base check: {line}")
    return 0 if verdict == "same" else 1


if __name__ == "__main__":
    sys.exit(main())
