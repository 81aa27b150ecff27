#!/usr/bin/env bash
set -euo pipefail

record=$1
shift
mkdir -p "$(dirname "$record")"
exec 9> "$record.lock"
flock 9

declare -A recorded_sum recorded_date
if [ -f "$record" ]; then
    while read -r path sum date; do
        recorded_sum[$path]=$sum
        recorded_date[$path]=$date
    done < "$record"
fi

for file in "$@"; do
    [ -f "$file" ] || { echo "keep_dates: no file $file"; exit 1; }
    sum=$(md5sum < "$file" | cut -d ' ' -f 1)
    if [ "${recorded_sum[$file]:-}" = "$sum" ]; then
        touch -m -d "@${recorded_date[$file]}" "$file"
    else
        recorded_sum[$file]=$sum
        recorded_date[$file]=$(stat -c %Y "$file")
    fi
done

for path in "${!recorded_sum[@]}"; do
    echo "$path ${recorded_sum[$path]} ${recorded_date[$path]}"
done | sort > "$record.new"
mv "$record.new" "$record"
