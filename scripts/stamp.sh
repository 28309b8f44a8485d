#!/usr/bin/env bash
set -euo pipefail

stamp=$1
shift
mkdir -p "$(dirname "$stamp")"

# The stamp is rewritten only when the content of the files changes, so that make goes by
# content and not by dates.
digest=$(sha256sum -- "$@" | sha256sum | cut -d' ' -f1)
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$digest" ]; then
  echo "$digest" > "$stamp"
fi
