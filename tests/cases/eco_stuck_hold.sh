#!/bin/bash
# -----------------------------------------------------------------------------
# eco_stuck_hold.sh : OpenROAD session whose timing result keeps a hold miss
# -----------------------------------------------------------------------------
# Given to the rev A1 ECO as OPENROAD_COMMAND, it runs each child session
# and then sets the hold slack of every check that ends at STUCK_PIN
# (spare_526_sdfrbpq_1/D unless set) to -0.5 ns in the session's timing
# result (OUT), so that no spare the ECO puts in front of that pin closes
# it, and the ECO must stop when its rounds of fixes run out.
openroad -no_init -exit "$@"
status=$?
pin=${STUCK_PIN:-spare_526_sdfrbpq_1/D}
if [ -n "$OUT" ] && [ -f "$OUT" ]; then
    awk -v pin="$pin" '$5 == "hold" && $NF == pin { $6 = "-0.5000"; changed++ } { print }
        END { if (!changed) exit 1 }' "$OUT" > "$OUT.stuck" || { echo "eco_stuck_hold: no hold check ends at $pin" >&2; exit 1; }
    mv "$OUT.stuck" "$OUT"
fi
exit $status
