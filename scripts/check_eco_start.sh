#!/usr/bin/env bash
# Start check of the ECO
# Usage: scripts/check_eco_start.sh DEF CHECKSUM_FILE
set -u
def=$1
recorded=$2
if [ ! -r "$def" ] || [ ! -r "$recorded" ]; then
  echo "FAIL ECO start: $def or $recorded is missing"
  exit 1
fi
expected=$(awk 'NF && $1 !~ /^#/ { print $1; exit }' "$recorded")
actual=$(sha256sum "$def" | cut -d ' ' -f 1)
echo "ECO start $def: sha256 $actual"
if [ "$actual" != "$expected" ]; then
  echo "FAIL ECO start: the final engine DEF differs from release 1.3's ($expected)"
  exit 1
fi
echo "ECO start is release 1.3's final engine"
