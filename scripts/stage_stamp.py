#!/usr/bin/env python3
"""Rewrite a stage's stamp only when the content of its inputs changes.

usage: stage_stamp.py STAMP [--setting TEXT] -- INPUT...

The stamp lists the SHA-256 of every input and the setting text. A rule that
takes the stamp as its prerequisite runs again exactly when an input's content
or the setting changes, whatever the files' dates. The hashes of large inputs
are kept in STAMP.cache, keyed by size, date and inode, so that a database that
has not been written again is not read again.
"""

import hashlib
import json
import os
import sys


def file_hash(path, cache):
    status = os.stat(path)
    key = [status.st_size, status.st_mtime_ns, status.st_ino]
    entry = cache.get(path)
    if entry and entry[0] == key:
        return entry[1]
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 22), b""):
            digest.update(block)
    cache[path] = [key, digest.hexdigest()]
    return cache[path][1]


def main():
    arguments = sys.argv[1:]
    if "--" not in arguments or arguments.index("--") < 1:
        sys.exit(__doc__)
    split = arguments.index("--")
    head, inputs = arguments[:split], arguments[split + 1:]
    stamp, options = head[0], head[1:]
    settings = []
    while options:
        if options[0] != "--setting" or len(options) < 2:
            sys.exit(__doc__)
        settings.append(" ".join(options[1].split()))
        options = options[2:]

    cache_path = stamp + ".cache"
    try:
        with open(cache_path) as handle:
            cache = json.load(handle)
    except (OSError, ValueError):
        cache = {}

    lines = []
    for path in sorted(set(inputs)):
        if not os.path.isfile(path):
            sys.exit(f"stage_stamp: {stamp}: input {path} is missing")
        lines.append(f"{file_hash(path, cache)}  {path}")
    lines += [f"setting  {text}" for text in settings]
    text = "\n".join(lines) + "\n"

    old = ""
    if os.path.exists(stamp):
        with open(stamp) as handle:
            old = handle.read()
    os.makedirs(os.path.dirname(os.path.abspath(stamp)), exist_ok=True)
    temporary = f"{cache_path}.{os.getpid()}"
    with open(temporary, "w") as handle:
        json.dump({path: cache[path] for path in inputs if path in cache}, handle)
    os.replace(temporary, cache_path)

    name = os.path.basename(stamp)
    if old == text:
        print(f"stamp {name}: unchanged")
        return
    changed = sorted(set(text.splitlines()) - set(old.splitlines()))
    with open(f"{stamp}.{os.getpid()}", "w") as handle:
        handle.write(text)
    os.replace(f"{stamp}.{os.getpid()}", stamp)
    what = "new" if not old else ", ".join(line.split("  ", 1)[1] for line in changed)
    print(f"stamp {name}: changed ({what})")


if __name__ == "__main__":
    main()
