#!/bin/bash
# Patched sources of a functional change

set -eu
cd "$(dirname "$0")/.."
out=${OUT:-build/eco/src}
patches=${PATCHES:-eco/*.patch}

# Copy the frozen sources
rm -rf "$out.new"
mkdir -p "$out.new"
cp -r rtl tb "$out.new"/

# Apply each patch in the order given
for patch in $patches; do
    echo "eco_sources: applying $patch"
    patch -s -d "$out.new" -p1 --no-backup-if-mismatch < "$patch"
done

rm -rf "$out"
mv "$out.new" "$out"
echo "eco_sources: patched sources in $out"
