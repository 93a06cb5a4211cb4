#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/.."

# The ECO's sources are release 1.0's, with the patches of eco/series applied, in build/eco1. Only
# files whose contents change are written, so that the copy's own content stamps hold.
tree=build/eco1
staging=$(mktemp -d)
trap 'rm -rf "$staging"' EXIT

cp -r rtl tb model tests scripts constraints flow design.json "$staging"/
mkdir -p "$staging/signoff"
cp signoff/pending "$staging/signoff/"
while read -r patch; do
    [ -n "$patch" ] || continue
    patch -p1 --quiet --forward --no-backup-if-mismatch -d "$staging" <"eco/$patch"
done <eco/series

mkdir -p "$tree"
rsync -rc --delete --exclude /build --exclude '__pycache__' "$staging"/ "$tree"/
echo "eco_tree.sh: $tree holds the sources of ECO 1"
