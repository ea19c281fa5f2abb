#!/bin/sh
# Usage: flow/scan_logs.sh LOG...
# Fails when a constraint named an object that does not exist.
if grep -E '\[WARNING STA-[0-9]+\] .*(not found|no valid objects)' "$@"; then
  echo "Constraints name objects that do not exist"
  exit 1
fi
