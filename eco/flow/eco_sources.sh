#!/bin/bash
# Patched copy of the sources for the functional ECO
set -euo pipefail
patch_file=$1
target=$2

# The slice is not rebuilt, so the patch may not touch its sources
echo "eco sources: checking the files that $patch_file touches"
files=$(grep -E '^(\+\+\+|---) ' "$patch_file" | awk '{print $2}' | grep -v '^/dev/null$' | sed -E 's#^[ab]/##' | sort -u)
[ -n "$files" ] || { echo "eco sources: $patch_file touches no file"; exit 1; }
for file in $files; do
    case "$file" in
        rtl/slice/*|rtl/common/*)
            echo "eco sources: $patch_file touches $file, and the slice is not rebuilt"
            exit 1 ;;
        rtl/top/*|model/*|tb/*) ;;
        *)
            echo "eco sources: $patch_file touches $file, outside rtl/top, model and tb"
            exit 1 ;;
    esac
done

# Copy the sources and apply the patch
rm -rf "$target"
mkdir -p "$target"
cp -r rtl model tb "$target/"
if ! patch -p1 -d "$target" --batch --forward --no-backup-if-mismatch < "$patch_file"; then
    echo "eco sources: $patch_file does not apply"
    exit 1
fi
if [ -n "$(find "$target" -name '*.rej' -o -name '*.orig')" ]; then
    echo "eco sources: $patch_file left rejects"
    exit 1
fi
echo "eco sources: $(echo "$files" | wc -w) files patched in $target"
