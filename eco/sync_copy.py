#!/usr/bin/env python3
"""Brings the ECO's patched copy up to date by content.

Usage: sync_copy.py NEW COPY

Copies each file of the freshly patched tree NEW into COPY only where its content differs, and
removes the files of COPY that NEW does not have, leaving COPY/build (the copy's own build)
alone. Files whose content is unchanged keep their dates, so that the copy's stages, and the
ECO's stages that depend on its synthesis, are not redone after a change that leaves the copy's
content as it was. Prints how many files were written and removed.
"""
import filecmp
import os
import shutil
import sys


def main():
    new, copy = sys.argv[1:3]
    written = removed = 0
    wanted = set()
    for root, dirs, files in os.walk(new):
        relative = os.path.relpath(root, new)
        for name in files:
            path = os.path.normpath(os.path.join(relative, name))
            wanted.add(path)
            source, target = os.path.join(new, path), os.path.join(copy, path)
            if os.path.isfile(target) and filecmp.cmp(source, target, shallow=False):
                continue
            os.makedirs(os.path.dirname(target), exist_ok=True)
            shutil.copy2(source, target)
            written += 1
    for root, dirs, files in os.walk(copy):
        relative = os.path.relpath(root, copy)
        if relative == ".":
            dirs[:] = [d for d in dirs if d != "build"]
        for name in files:
            path = os.path.normpath(os.path.join(relative, name))
            if path not in wanted:
                os.remove(os.path.join(copy, path))
                removed += 1
    print("ECO copy: %d files written, %d removed" % (written, removed))


if __name__ == "__main__":
    main()
