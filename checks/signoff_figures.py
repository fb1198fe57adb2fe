# ============================================================================
# signoff_figures.py : figures of a sign-off report and its inputs
# ============================================================================

import hashlib
import json
import os
from pathlib import Path


# Returns the report's figures and the inputs that have changed on disk
# since it was run, so that a comparison can say whether it still holds.
# The inputs are named from the checkout's root, which SOURCE_ROOT gives
# where a speed grade runs the checks in a tree of its own.
def read_signoff(report):
    data = json.loads(Path(report).read_text())
    root = Path(os.environ.get("SOURCE_ROOT") or ".")
    changed = []
    for name, digest in sorted(data.get("inputs", {}).items()):
        path = root / name
        if not path.exists() or hashlib.sha256(path.read_bytes()).hexdigest() != digest:
            changed.append(name)
    return data.get("figures", {}), changed
