#!/bin/sh
# Usage: flow/key.sh KEY FILE... [-- SETTING...]
# Rewrites KEY only when the contents of the files or the settings changed, so that
# make reruns a stage on what went into it and not on file dates.
key=$1
shift
mkdir -p "$(dirname "$key")"
{
  while [ $# -gt 0 ] && [ "$1" != "--" ]; do
    sha256sum "$1" || exit 1
    shift
  done
  [ "$1" = "--" ] && shift
  for setting in "$@"; do
    printf '%s\n' "$setting"
  done
} > "$key.new" || { rm -f "$key.new"; exit 1; }
if cmp -s "$key.new" "$key"; then
  rm -f "$key.new"
else
  mv "$key.new" "$key"
fi
