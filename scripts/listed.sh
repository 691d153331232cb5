#!/usr/bin/env bash
# ============================================================================
# listed.sh  An own check whose miss may stand in the open items
# ============================================================================

# A miss of an own check may stand in signoff/pending under a key without a
# colon, with its figure, and work may land with it. The check's own output
# and status are kept; only a listed miss is let through, and said so.
set -u
key=$1
shift

if "$@"; then
    exit 0
fi

reason=$(awk -v key="$key" '$1 == key { $1 = ""; sub(/^ +/, ""); print; exit }' signoff/pending 2>/dev/null)
if [ -n "$reason" ]; then
    echo "OPEN  $key: the check failed and signoff/pending lists it: $reason"
    exit 0
fi
exit 1
