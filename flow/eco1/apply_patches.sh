#!/usr/bin/env bash
# Patched copy of the sources
set -euo pipefail

if [ $# -lt 2 ]; then
    echo "usage: apply_patches.sh TARGET PATCH..." >&2
    exit 2
fi
root=$(cd "$(dirname "$0")/../.." && pwd)
target=$1
shift
command -v patch > /dev/null || { echo "apply_patches: patch is not installed" >&2; exit 1; }

# Patch a fresh copy
scratch=$(mktemp -d "${TMPDIR:-/tmp}/eco_src.XXXXXX")
trap 'rm -rf "$scratch"' EXIT
for folder in rtl tb model tests; do
    cp -r "$root/$folder" "$scratch/"
done
for file in "$@"; do
    echo "apply_patches: $(basename "$file")"
    patch -d "$scratch" -p1 --no-backup-if-mismatch --forward --batch -s < "$file" \
        || { echo "apply_patches: $(basename "$file") does not apply" >&2; exit 1; }
done

# Update only the files whose content changed, so that later stages see no new input
# Stale files in the target are removed.
mkdir -p "$target"
changed=0
while IFS= read -r -d '' file; do
    relative=${file#"$scratch"/}
    if ! cmp -s "$file" "$target/$relative"; then
        mkdir -p "$(dirname "$target/$relative")"
        cp "$file" "$target/$relative"
        changed=$((changed + 1))
    fi
done < <(find "$scratch" -type f -print0)
while IFS= read -r -d '' file; do
    relative=${file#"$target"/}
    if [ ! -e "$scratch/$relative" ]; then
        rm "$file"
        changed=$((changed + 1))
    fi
done < <(find "$target" -type f -print0)
echo "apply_patches: $target has $changed changed files"
