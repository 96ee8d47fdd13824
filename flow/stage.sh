#!/bin/sh
# ----------------------------------------------------------------
# stage.sh  runs a flow stage unless its inputs are unchanged
# ----------------------------------------------------------------

set -eu

output=$1
inputs=$2
settings=$3
shift 3

log_dir=$(dirname "$output")/logs
log=$log_dir/$(basename "$output").log
manifest=$output.inputs
mkdir -p "$log_dir"

# Inputs count by content, so a touched but unchanged file reruns nothing.
fresh=$(mktemp)
trap 'rm -f "$fresh"' EXIT
sha256sum $inputs >"$fresh"
for setting in $settings; do
  echo "setting $setting" >>"$fresh"
done

if [ -f "$output" ] && [ -f "$manifest" ] && cmp -s "$fresh" "$manifest"; then
  echo "$output: inputs unchanged"
  exit 0
fi
if [ -f "$manifest" ]; then
  echo "$output: changed inputs"
  diff "$manifest" "$fresh" | sed -n 's/^> [0-9a-f]* */  /p; s/^> setting /  /p'
fi

rm -f "$output" "$manifest"
started=$(date +%s)
if ! "$@" >"$log" 2>&1; then
  echo "$output: failed, see $log"
  tail -n 30 "$log"
  exit 1
fi
if [ ! -f "$output" ]; then
  echo "$output: the stage wrote no output, see $log"
  exit 1
fi
cp "$fresh" "$manifest"
echo "$output: done in $(( $(date +%s) - started )) s"
