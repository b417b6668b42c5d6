#!/bin/sh
# usage: content_stamp.sh STAMP FILE...
# rewrites STAMP only when the content of the files changes, so make can
# order a stage after it and redo the stage on content, not on dates
set -eu
stamp=$1
shift
for f in "$@"; do
  if [ ! -f "$f" ]; then
    echo "content_stamp: missing input $f" >&2
    exit 1
  fi
done
mkdir -p "$(dirname "$stamp")"
new=$(sha256sum "$@" | sha256sum | cut -d' ' -f1)
if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$new" ]; then
  exit 0
fi
echo "$new" > "$stamp"
