import json
import os
import sys

design, root = sys.argv[1], sys.argv[2]
with open(design) as handle:
    files = json.load(handle)["files"]
print(" ".join(os.path.join(root, name) for name in files))
