#!/bin/sh
# ----------------------------------------------------------------
# eco_again.sh  a further pass of the ECO script on an ECO stage's database
# ----------------------------------------------------------------
#
#   eco_again.sh BUILD LEVEL FROM TO
#
# Runs flow/8_eco.tcl on BUILD/LEVEL/FROM.odb, timed with FROM.spef (the
# extraction that the earlier pass wrote of that same database), and writes
# BUILD/LEVEL/TO.odb, TO.spef and reports/TO.*. The ECO script reads the
# routed SPEF as OUT_DIR/7_route.spef and writes 8_eco.*, so it runs in a
# work folder BUILD/TO/LEVEL of its own, beside links to the other levels'
# folders, whose views it reads. The settings of the pass (THREADS,
# DROUTE_END_ITER, ECO_REROUTE, BLOCK_VIEWS and the rest) come in the
# environment, as for the first pass.

set -eu

if [ $# -ne 4 ]; then
  echo "usage: eco_again.sh BUILD LEVEL FROM TO" >&2
  exit 2
fi
build=$1
level=$2
from=$3
to=$4

for input in "$build/$level/$from.odb" "$build/$level/$from.spef"; do
  if [ ! -f "$input" ]; then
    echo "eco_again.sh: no $input" >&2
    exit 1
  fi
done

work=$build/$to
rm -rf "$work"
mkdir -p "$work/$level"
for other in "$build"/txs_*; do
  name=$(basename "$other")
  if [ "$name" != "$level" ] && [ -d "$other" ]; then
    ln -s "../$name" "$work/$name"
  fi
done
cp "$build/$level/$from.spef" "$work/$level/7_route.spef"

env LEVEL="$level" OUT_DIR="$work/$level" IN_DB="$build/$level/$from.odb" \
  openroad -no_splash -exit flow/8_eco.tcl

# The pass's results take the stage's name; a pass that met timing before
# any repair writes the database alone, and then the earlier extraction
# stands for it.
rm -f "$build/$level/$to.odb" "$build/$level/$to.spef"
if [ -f "$work/$level/8_eco.spef" ]; then
  mv "$work/$level/8_eco.spef" "$build/$level/$to.spef"
else
  cp "$build/$level/$from.spef" "$build/$level/$to.spef"
fi
mkdir -p "$build/$level/reports"
for report in "$work/$level"/reports/8_eco*; do
  [ -f "$report" ] || continue
  suffix=${report##*/8_eco}
  mv "$report" "$build/$level/reports/$to$suffix"
done
mv "$work/$level/8_eco.odb" "$build/$level/$to.odb"
rm -rf "$work"
