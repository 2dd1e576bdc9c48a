#!/bin/bash
# content_stamp.sh STAMP FILE...
# Writes the checksums of the files into STAMP, and leaves STAMP untouched
# when they are the same as last time, so that make reruns a step when the
# content of its inputs changes and not when only their dates do.
set -euo pipefail
stamp=$1
shift
for file in "$@"; do
  if [ ! -f "$file" ]; then
    echo "content_stamp: $file is missing" >&2
    exit 1
  fi
done
mkdir -p "$(dirname "$stamp")"
sha256sum "$@" > "$stamp.new"
if cmp -s "$stamp.new" "$stamp"; then
  rm -f "$stamp.new"
else
  mv -f "$stamp.new" "$stamp"
fi
