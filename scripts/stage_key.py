#!/usr/bin/env python3
"""Content key of a flow stage."""

import argparse
import hashlib
import os
import sys


def digest(path):
    sha = hashlib.sha256()
    if os.path.isdir(path):
        for root, dirs, files in os.walk(path):
            dirs.sort()
            for name in sorted(files):
                member = os.path.join(root, name)
                sha.update(os.path.relpath(member, path).encode())
                with open(member, "rb") as handle:
                    sha.update(hashlib.sha256(handle.read()).digest())
    else:
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                sha.update(block)
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("key", help="key file to write")
    parser.add_argument("--files", nargs="*", default=[], help="input files or folders")
    parser.add_argument("--vars", help="file of 'NAME: value' lines; files named in a value count too")
    parser.add_argument("--text", action="append", default=[], help="a setting that the stage reads")
    args = parser.parse_args()

    entries = []
    for path in args.files:
        if not os.path.exists(path):
            sys.exit(f"stage_key: input {path} is missing")
        entries.append(f"file {path} {digest(path)}")
    if args.vars:
        with open(args.vars) as handle:
            for line in handle:
                line = line.rstrip("\n")
                if ":" not in line:
                    continue
                entries.append(f"var {line}")
                for word in line.split(":", 1)[1].split():
                    if os.path.isfile(word):
                        entries.append(f"file {word} {digest(word)}")
    for text in args.text:
        entries.append(f"text {text}")
    listing = "".join(entry + "\n" for entry in entries)

    # Rewrite the key only when the listing changes, so that its date moves,
    # and make reruns the stage, only on a change of content.
    old = ""
    if os.path.exists(args.key):
        with open(args.key) as handle:
            old = handle.read()
    name = os.path.basename(args.key)
    if old == listing:
        print(f"stage_key: {name} unchanged")
        return
    changed = sorted(set(listing.splitlines()) - set(old.splitlines()))
    print(f"stage_key: {name} changed in {len(changed)} entries")
    for entry in changed[:10]:
        print(f"  {entry[:160]}")
    os.makedirs(os.path.dirname(os.path.abspath(args.key)), exist_ok=True)
    with open(args.key + ".tmp", "w") as handle:
        handle.write(listing)
    os.replace(args.key + ".tmp", args.key)


if __name__ == "__main__":
    main()
