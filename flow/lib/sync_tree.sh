#!/bin/bash
# sync_tree.sh STAGE DEST: make DEST hold STAGE's files, copying only those
# whose content differs and deleting those that STAGE no longer has, so that a
# file whose content is unchanged keeps its date and what is built from it is
# not built again.
set -euo pipefail
stage=$1
dest=$2
test -d "$stage" || { echo "sync_tree: no folder $stage" >&2; exit 1; }
mkdir -p "$dest"
(cd "$stage" && find . -type f) | while read -r file; do
  if ! cmp -s "$stage/$file" "$dest/$file"; then
    mkdir -p "$(dirname "$dest/$file")"
    cp "$stage/$file" "$dest/$file"
  fi
done
(cd "$dest" && find . -type f) | while read -r file; do
  test -f "$stage/$file" || rm -f "$dest/$file"
done
