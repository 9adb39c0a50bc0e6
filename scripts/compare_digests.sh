#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# compare_digests.sh : stage digests of two builds side by side
# -----------------------------------------------------------------------------
# Usage: scripts/compare_digests.sh BUILD_A BUILD_B  (each a build/REV folder)
set -uo pipefail

stages=(1_synth 2_floorplan 3_place 4_cts 5_1_global_route 5_2_detail_route 5_3_extracted
        5_route 5_4_repair 5_5_closing 5_6_eco 6_final)
status=0
first=
printf '%-18s %-16s %-16s %s\n' stage "build A" "build B" verdict
for stage in "${stages[@]}"; do
    a=$1/reports/$stage.digest
    b=$2/reports/$stage.digest
    if [ ! -s "$a" ] || [ ! -s "$b" ]; then
        printf '%-18s %-16s %-16s %s\n' "$stage" "$(test -s "$a" && echo present || echo missing)" \
            "$(test -s "$b" && echo present || echo missing)" missing
        status=1
        continue
    fi
    if cmp -s "$a" "$b"; then verdict=same; else verdict=differs; status=1; first=${first:-$stage}; fi
    printf '%-18s %-16s %-16s %s\n' "$stage" "$(sha256sum < "$a" | cut -c1-12)" "$(sha256sum < "$b" | cut -c1-12)" "$verdict"
    if [ $verdict = differs ]; then
        diff <(sort -k2 "$a") <(sort -k2 "$b") | sed 's/^/    /'
    fi
done
if [ $status -eq 0 ]; then
    echo "STAGE DIGESTS SAME"
else
    echo "STAGE DIGESTS DIFFER${first:+, first at $first}"
fi
exit $status
