#!/bin/sh
# Content stamp: rewrite STAMP only when the hash of the listed files changes
set -eu
stamp=$1
shift
mkdir -p "$(dirname "$stamp")"
for file in "$@"; do
  [ -f "$file" ] || { echo "stamp.sh: missing input $file" >&2; exit 1; }
done
hash=$(sha256sum "$@" | sha256sum | cut -d' ' -f1)
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$hash" ]; then
  echo "$hash" > "$stamp"
fi
