#!/bin/bash
# Patched copy of the sources for one ECO, rebuilt when a patch or a copied file changes
# Usage: eco/eco_src.sh eco1|eco2
set -euo pipefail
cd "$(dirname "$0")/.."

eco=${1:-}
case $eco in
  eco1) patches=(eco/eco1.patch) ;;
  eco2) patches=(eco/eco1.patch eco/eco2.patch) ;;
  *) echo "eco_src.sh: ECO must be eco1 or eco2, not '$eco'" >&2; exit 1 ;;
esac
sources=(rtl tb model tests design.json)
dest=build/eco/$eco/src

# Content, not dates, decides whether the copy is current
sum=$({ find "${sources[@]}" -type f -not -path '*/__pycache__/*' -print0 | LC_ALL=C sort -z | xargs -0 sha256sum
        sha256sum "${patches[@]}"; } | sha256sum | cut -d' ' -f1)
if [ -d "$dest" ] && [ -f "$dest.sum" ] && [ "$(cat "$dest.sum")" = "$sum" ]; then
  echo "$dest is current"
  exit 0
fi

rm -rf "$dest" "$dest.sum"
mkdir -p "$dest"
tar -c --exclude=__pycache__ "${sources[@]}" | tar -x -C "$dest"
for file in "${patches[@]}"; do
  if ! patch -d "$dest" -p1 -F0 --dry-run -s < "$file" > /dev/null; then
    echo "eco_src.sh: $file does not apply without fuzz to $dest" >&2
    patch -d "$dest" -p1 -F0 --dry-run < "$file" | grep -v '^patching file' >&2 || true
    rm -rf "$dest"
    exit 1
  fi
  patch -d "$dest" -p1 -F0 -s --no-backup-if-mismatch < "$file"
done
echo "$sum" > "$dest.sum"
echo "$dest built from ${patches[*]}"
