#!/bin/sh
# Usage: digest.sh STAMP SETTINGS FILE...
# Rewrites STAMP only when the settings or the content of a file change, so that make
# reruns a stage on content and never on the dates of a fresh checkout.
set -eu

stamp=$1
settings=$2
shift 2
trap 'rm -f "$stamp.new"' EXIT

{
  printf 'settings %s\n' "$settings"
  sha256sum "$@"
} > "$stamp.new"

if cmp -s "$stamp.new" "$stamp"; then
  rm -f "$stamp.new"
else
  if [ -f "$stamp" ]; then
    echo "$(basename "$stamp" .sha256): changed inputs"
    diff "$stamp" "$stamp.new" | awk '/^> settings/ { print "  settings"; next } /^> / { print "  " $3 }'
  fi
  mv "$stamp.new" "$stamp"
fi
