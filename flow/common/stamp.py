#!/usr/bin/env python3
# ----------------------------------------------------------------------
# stamp.py    Content stamp of a flow stage's inputs
# ----------------------------------------------------------------------
"""Write STAMP only when the sha256 of the inputs differs from its content.

Usage: stamp.py STAMP [NAME=VALUE ...] [--] FILE ...

Make rules depend on the stamp, and the stamp rule always runs, so a stage
is redone when its inputs' content or settings change and never for a date.
"""

import hashlib
import pathlib
import sys


def main(argv):
    if len(argv) < 2:
        sys.exit("usage: stamp.py STAMP [NAME=VALUE ...] [--] FILE ...")
    stamp = pathlib.Path(argv[1])
    settings = []
    files = []
    in_files = False
    for word in argv[2:]:
        if word == "--":
            in_files = True
        elif not in_files and "=" in word:
            settings.append(word)
        else:
            files.append(word)

    digest = hashlib.sha256()
    for setting in settings:
        digest.update(f"setting {setting}\n".encode())
    for name in files:
        path = pathlib.Path(name)
        if not path.is_file():
            sys.exit(f"stamp.py: missing input {name}")
        digest.update(f"file {name} {hashlib.sha256(path.read_bytes()).hexdigest()}\n".encode())
    text = digest.hexdigest() + "\n"

    if stamp.is_file() and stamp.read_text() == text:
        return
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(text)
    print(f"stamp.py: {stamp} changed")


if __name__ == "__main__":
    main(sys.argv)
