#!/bin/bash
set -euo pipefail

stamp=$1
shift
project=$(cd "$(dirname "$0")/.." && pwd)
listing=$(mktemp)
trap 'rm -f "$listing"' EXIT

# INPUT DIGESTS
for input in "$@"; do
    if [ ! -f "$input" ]; then
        echo "stamp.sh: $input does not exist" >&2
        exit 1
    fi
    path=$(realpath -s --relative-to="$project" "$input")
    printf '%s  %s\n' "$(sha256sum <"$input" | cut -d' ' -f1)" "$path" >>"$listing"
done
printf '%s  stage\n' "$(sha256sum <"$listing" | cut -d' ' -f1)" >>"$listing"

# The stamp keeps its date while the contents stay the same, so that make compares contents.
mkdir -p "$(dirname "$stamp")"
if ! cmp -s "$listing" "$stamp"; then
    cat "$listing" >"$stamp"
    echo "stamp.sh: $(basename "$stamp") changed"
fi
