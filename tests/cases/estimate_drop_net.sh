#!/bin/bash
# Copies the slow and fast SPEF of $1 into $2 without the first net's parasitics.
set -eo pipefail
for corner in slow fast; do
  test -f "$1/$corner.spef" || { echo "$1/$corner.spef not found"; exit 1; }
  awk 'dropped == 0 && /^\*D_NET/ { skipping = 1; print "dropped " $0 > "/dev/stderr" }
       skipping { if (/^\*END/) { skipping = 0; dropped = 1 } next }
       { print }' "$1/$corner.spef" > "$2/$corner.spef"
done
