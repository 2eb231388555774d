#!/usr/bin/env bash
# ==================================================================
#  fingerprint.sh  Record the fingerprint of a stage's result
# ==================================================================
#
#   flow/fingerprint.sh RECORD STAGE FILE...
#
# The fingerprint is the SHA-256 of the files' contents, in the order
# given, taken together. A SPEF's *DATE line is left out, since it
# holds the time of writing; the other results carry no date (the DEF,
# the netlists, the guides, the Liberty and LEF views, and the GDS,
# which flow/stream.py writes without its dates).
#
# RECORD holds one line a stage, "STAGE SHA-256 FILE...", in the order
# the stages first ran; a stage that runs again replaces its line. The
# line is printed as well, so that it stands in the stage's log. Two
# builds are compared stage by stage with diff on their records.

set -euo pipefail

if [ $# -lt 3 ]; then
  echo "usage: $0 RECORD STAGE FILE..." >&2
  exit 2
fi
record=$1
stage=$2
shift 2

for file in "$@"; do
  [ -f "$file" ] || { echo "fingerprint $stage: no file $file" >&2; exit 1; }
done

sum=$(for file in "$@"; do
        case $file in
          *.spef) grep -v '^\*DATE' "$file" ;;
          *)      cat "$file" ;;
        esac
      done | sha256sum | cut -d' ' -f1)

names=$(for file in "$@"; do basename "$file"; done | paste -sd' ')
line="$stage $sum $names"

mkdir -p "$(dirname "$record")"
touch "$record"
awk -v stage="$stage" -v line="$line" '
  $1 == stage { print line; found = 1; next }
  { print }
  END { if (!found) print line }
' "$record" > "$record.new"
mv "$record.new" "$record"
echo "fingerprint $line"
