#!/usr/bin/env python3
# ============================================================================
# stamp.py : content digest of a stage's inputs
# ============================================================================
# Usage: stamp.py STAMP FILE... [-- TEXT...]
# The stamp is rewritten only when the digest changes, so make reruns a stage
# on a change of content and never on a date alone.

import hashlib
import sys
from pathlib import Path

stamp = Path(sys.argv[1])
args = sys.argv[2:]
files, texts = (args[:args.index("--")], args[args.index("--") + 1:]) if "--" in args else (args, [])

digest = hashlib.sha256()
for name in files:
    digest.update(name.encode())
    with open(name, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
for text in texts:
    digest.update(b"\0" + text.encode())

line = digest.hexdigest() + "\n"
if not stamp.exists() or stamp.read_text() != line:
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(line)
