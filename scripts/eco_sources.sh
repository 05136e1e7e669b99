#!/bin/bash
# Patched sources of the ECO

set -eu
cd "$(dirname "$0")/.."
out=${OUT:-build/eco/src}

# Copy the frozen sources
rm -rf "$out.new"
mkdir -p "$out.new"
cp -r rtl tb "$out.new"/

# Apply each patch in name order
for patch in eco/*.patch; do
    echo "eco_sources: applying $patch"
    patch -s -d "$out.new" -p1 --no-backup-if-mismatch < "$patch"
done

rm -rf "$out"
mv "$out.new" "$out"
echo "eco_sources: patched sources in $out"
