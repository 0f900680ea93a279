#!/bin/sh
# Compares a synthesized netlist with the digest of the same kind in a digest file.
# Usage: netlist_digest.sh NETLIST KIND DIGESTS
set -eu
netlist=$1
kind=$2
digests=$3

test -s "$netlist" || { echo "netlist digest: FAIL, no netlist $netlist"; exit 1; }
test -s "$digests" || { echo "netlist digest: FAIL, no digest file $digests"; exit 1; }
expected=$(awk -v kind="$kind" '$1 !~ /^#/ && $2 == kind { print $1 }' "$digests")
test -n "$expected" || { echo "netlist digest: FAIL, no digest of kind '$kind' in $digests"; exit 1; }

actual=$(sha256sum "$netlist" | cut -c1-64)
if [ "$actual" = "$expected" ]; then
  echo "netlist digest: PASS, $kind netlist equals its digest in $digests ($actual)"
else
  echo "netlist digest: FAIL, $kind netlist $netlist is $actual, $digests holds $expected"
  exit 1
fi
