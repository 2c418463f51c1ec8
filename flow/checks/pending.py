# ===========================================================================
# pending.py : rows of signoff/pending for the project's own checks
# ===========================================================================

import os

PENDING = "signoff/pending"


def pending_reason(key, path=PENDING):
    """Reason of the row whose key is exactly key, or None."""
    if not os.path.exists(path):
        return None
    with open(path) as handle:
        for line in handle:
            fields = line.strip().split(None, 1)
            if fields and not fields[0].startswith("#") and fields[0] == key:
                return fields[1] if len(fields) > 1 else ""
    return None
