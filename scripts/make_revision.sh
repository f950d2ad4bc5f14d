#!/usr/bin/env bash
# Usage: scripts/make_revision.sh REVISION OUTDIR
# Copies the committed files into OUTDIR and applies eco/REVISION/*.patch there.
set -euo pipefail

if [[ $# -ne 2 ]]; then
  echo "usage: $0 REVISION OUTDIR" >&2
  exit 2
fi
revision=$1
out=$2
root=$(cd "$(dirname "$0")/.." && pwd)
if [[ $(realpath -m "$out") == "$root" ]]; then
  echo "OUTDIR must not be the repository itself" >&2
  exit 2
fi

shopt -s nullglob
patches=("$root"/eco/"$revision"/*.patch)
if [[ ${#patches[@]} -eq 0 ]]; then
  echo "no patches in eco/$revision" >&2
  exit 1
fi

# COPY
# The committed content of the tracked files, so that edits in the work tree
# do not leak into the revision.
rm -rf "$out"
mkdir -p "$out"
git -C "$root" archive --format=tar HEAD | tar -x -C "$out"
# The work tree's build is a link into a shared cache, so the copy gets a
# plain folder of its own for the bench and the flow.
mkdir -p "$out/build"

# PATCH
# Each patch is tried in a dry run first, so that one with a rejected hunk is
# not applied in part.
for file in "${patches[@]}"; do
  if ! patch -p1 -d "$out" --dry-run --batch --fuzz=0 < "$file" > "$out/.patch.log" 2>&1; then
    cat "$out/.patch.log" >&2
    echo "$(basename "$file") does not apply" >&2
    exit 1
  fi
  patch -p1 -d "$out" --batch --fuzz=0 --no-backup-if-mismatch < "$file" > /dev/null
  echo "applied eco/$revision/$(basename "$file")"
done
rm -f "$out/.patch.log"
