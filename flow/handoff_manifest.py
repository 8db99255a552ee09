#!/usr/bin/env python3
"""Manifest of the hand-off folder: python3 flow/handoff_manifest.py DIR FILE:KIND:CORNER:MODE:SOURCE ..."""
import hashlib
import os
import sys

COLUMNS = ["file", "level", "kind", "corner", "mode", "source", "source_sha256", "size", "sha256"]


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    folder = sys.argv[1]
    hashes = {}
    rows = []
    for entry in sys.argv[2:]:
        name, kind, corner, mode, source = entry.split(":")
        path = os.path.join(folder, name)
        if not os.path.isfile(path):
            sys.exit("handoff_manifest: %s is missing" % path)
        if not os.path.isfile(source):
            sys.exit("handoff_manifest: source %s of %s is missing" % (source, name))
        real = os.path.realpath(source)
        if real not in hashes:
            hashes[real] = sha256(real)
        rows.append([name, name.split("/")[0], kind, corner, mode, real, hashes[real],
                     str(os.path.getsize(path)), sha256(path)])

    # Written under a temporary name, so that a stopped run leaves no manifest
    target = os.path.join(folder, "manifest.tsv")
    with open(target + ".tmp", "w") as stream:
        stream.write("\t".join(COLUMNS) + "\n")
        for row in rows:
            stream.write("\t".join(row) + "\n")
    os.replace(target + ".tmp", target)
    print("handoff_manifest: %d views in %s" % (len(rows), target))


main()
