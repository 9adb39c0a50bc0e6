#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# stage_digest.sh : content digest of a stage's outputs
# -----------------------------------------------------------------------------
# Usage: scripts/stage_digest.sh REPORT FILE...
set -euo pipefail

report=$1
shift
mkdir -p "$(dirname "$report")"
: > "$report.new"
for file in "$@"; do
    test -s "$file" || { echo "stage digest: no file $file" >&2; rm -f "$report.new"; exit 1; }
    # A SPEF header carries the date of its writing. A database file differs
    # between two writes of one design, so its DEF and routing guides are
    # taken instead.
    case $file in
        *.spef) sum=$(grep -v '^\*DATE' "$file" | sha256sum) ;;
        *.odb)
            dump=$(mktemp -d)
            printf 'read_db %s\nwrite_def %s/design.def\nwrite_guides %s/design.guide\n' \
                "$file" "$dump" "$dump" > "$dump/dump.tcl"
            openroad -no_init -exit "$dump/dump.tcl" > "$dump/dump.log" 2>&1 \
                || { echo "stage digest: cannot read $file" >&2; tail -5 "$dump/dump.log" >&2; rm -rf "$dump"; exit 1; }
            test -s "$dump/design.def" || { echo "stage digest: no DEF from $file" >&2; rm -rf "$dump"; exit 1; }
            sum=$(cat "$dump/design.def" "$dump/design.guide" | sha256sum)
            rm -rf "$dump" ;;
        *)      sum=$(sha256sum < "$file") ;;
    esac
    printf '%s  %s\n' "${sum%% *}" "$(basename "$file")" >> "$report.new"
done
mv "$report.new" "$report"
