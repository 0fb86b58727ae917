#!/usr/bin/env python3
"""Rewrite a stamp file only when the content of a step's inputs has changed."""

import hashlib
import sys
from pathlib import Path


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: stamp.py STAMP [NAME=VALUE | FILE]...")
    stamp = Path(sys.argv[1])
    digest = hashlib.sha256()
    for item in sys.argv[2:]:
        path = Path(item)
        if "=" in item and not path.exists():
            digest.update(f"setting {item}\n".encode())
            continue
        if not path.is_file():
            sys.exit(f"error: stamp input {item} does not exist")
        digest.update(f"file {item}\n".encode())
        with path.open("rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
    text = digest.hexdigest() + "\n"
    if stamp.exists() and stamp.read_text() == text:
        return
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(text)
    print(f"{stamp}: inputs changed")


if __name__ == "__main__":
    main()
