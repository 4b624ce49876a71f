#!/usr/bin/env python3
"""Content key of a flow stage."""

import hashlib
import os
import sys


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: stamp.py KEY_FILE [FILE ...] [-- WORD ...]")
    key_file = sys.argv[1]
    args = sys.argv[2:]
    words = []
    if "--" in args:
        split = args.index("--")
        words = args[split + 1:]
        args = args[:split]

    # List each input with its content hash
    lines = []
    for path in args:
        if not os.path.isfile(path):
            sys.exit(f"stamp.py: missing input {path}")
        lines.append(f"{digest(path)}  {path}")
    lines.extend(f"word  {word}" for word in words)
    text = "\n".join(lines) + "\n"

    # Rewrite the key only when the content changed, so make sees the old date
    old = None
    if os.path.isfile(key_file):
        with open(key_file) as handle:
            old = handle.read()
    if old != text:
        os.makedirs(os.path.dirname(key_file) or ".", exist_ok=True)
        with open(key_file + ".new", "w") as handle:
            handle.write(text)
        os.replace(key_file + ".new", key_file)
        print(f"stamp: {os.path.basename(key_file)} changed")


if __name__ == "__main__":
    main()
