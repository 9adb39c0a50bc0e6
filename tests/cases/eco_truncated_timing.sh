#!/bin/bash
# -----------------------------------------------------------------------------
# eco_truncated_timing.sh : OpenROAD session whose timing result loses a line
# -----------------------------------------------------------------------------
# Given to the rev A1 ECO as OPENROAD_COMMAND, it runs each child session
# and then drops the last line of the session's timing result (OUT), so the
# ECO must stop on an incomplete result.
openroad -no_init -exit "$@"
status=$?
if [ -n "$OUT" ] && [ -f "$OUT" ]; then
    sed -i '$d' "$OUT"
fi
exit $status
