#!/usr/bin/env bash
# manifest of a level's hand-off views; fails on a missing or empty view
set -euo pipefail
cd "$(dirname "$0")/.."

level=$1
database=$2
shift 2
folder=build/views/$level

missing=0
for file in "$@"; do
    [ "$file" = "$folder/manifest.tsv" ] && continue
    if [ ! -s "$file" ]; then
        echo "views $level: $file is missing or empty" >&2
        missing=1
    fi
done
[ "$missing" -eq 0 ] || exit 1

# every corner's timing session must have seen every net's parasitics
for log in "$folder"/views_*.log; do
    unannotated=$(sed -n 's/^Found \([0-9]*\) unannotated drivers.*/\1/p' "$log")
    if [ -z "$unannotated" ]; then
        echo "views $level: no parasitic annotation report in $log" >&2
        exit 1
    fi
    if [ "$unannotated" -ne 0 ]; then
        echo "views $level: $unannotated drivers without parasitics in $log" >&2
        exit 1
    fi
done

printf 'level\t%s\n' "$level"
printf 'commit\t%s\n' "$(scripts/commit_name.sh)"
printf 'database\t%s\t%s\n' "$database" "$(sha256sum "$database" | cut -c1-16)"
printf 'made\t%s\n' "$(date -u +%Y-%m-%dT%H:%M:%SZ)"
printf 'file\tbytes\tsha256\n'
for file in "$@"; do
    [ "$file" = "$folder/manifest.tsv" ] && continue
    printf '%s\t%s\t%s\n' "${file#"$folder"/}" "$(stat -c %s "$file")" "$(sha256sum "$file" | cut -c1-16)"
done
