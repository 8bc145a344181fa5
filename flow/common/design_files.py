import json
import sys

with open(sys.argv[1]) as design:
    entries = json.load(design).get(sys.argv[2] if len(sys.argv) > 2 else "files") or []
print(" ".join(entries))
