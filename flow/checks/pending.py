# ===========================================================================
# pending.py : rows of signoff/pending for the project's own checks
# ===========================================================================

import os
import re

PENDING = "signoff/pending"

# A row of the project's own has a key without a colon. A row that stands
# for a measured miss opens its reason with the figure that the check may
# reach, its unit and a full stop, as in
#
#     route_overflow_trf_top  8 tracks. The top's global route ...
#
# The check fails when the measured figure is worse than the row's, and
# also when the row's figure cannot be read.
FIGURE = re.compile(r"^([-+]?\d+(?:\.\d+)?)\s+(\S+?)\.(?:\s|$)")


class PendingError(ValueError):
    pass


def pending_rows(key, path=PENDING):
    """Reasons of every row whose key is exactly key."""
    if not os.path.exists(path):
        return []
    reasons = []
    with open(path) as handle:
        for line in handle:
            fields = line.strip().split(None, 1)
            if fields and not fields[0].startswith("#") and fields[0] == key:
                reasons.append(fields[1] if len(fields) > 1 else "")
    return reasons


def pending_reason(key, path=PENDING):
    """Reason of the row whose key is exactly key, or None."""
    reasons = pending_rows(key, path)
    return reasons[0] if reasons else None


def pending_figure(key, unit, path=PENDING):
    """Figure of the row whose key is exactly key, or None if it is not listed."""
    reasons = pending_rows(key, path)
    if not reasons:
        return None
    if len(reasons) > 1:
        raise PendingError("%s lists %s %d times" % (path, key, len(reasons)))
    match = FIGURE.match(reasons[0])
    if match is None:
        raise PendingError("%s: the row %s does not open with its figure (%s. Reason)" % (
            path, key, "FIGURE %s" % unit))
    if match.group(2) != unit:
        raise PendingError("%s: the row %s gives its figure in %s, not in %s" % (
            path, key, match.group(2), unit))
    return float(match.group(1))
