#!/bin/bash
# Spoiled copies of two sign-off run folders for make flat-timing-bad, under OUT:
#   missing/  the slice's SS parasitics are gone
#   broken/   every 20th net of the slice's SS parasitics is cut out
#   stale/    the slice's SS parasitics name a net that the netlist does not have
# Files that are not spoiled are links to the originals.
set -euo pipefail
top_run=$1
slice_run=$2
out=$3

rm -rf "$out"
for case in missing broken stale; do
  for level in top slice; do
    source_run=$([ $level = top ] && echo "$top_run" || echo "$slice_run")
    mkdir -p "$out/$case/$level/layout" "$out/$case/$level/parasitics"
    ln -s "$(realpath "$source_run/layout/final.v")" "$out/$case/$level/layout/final.v"
    for spef in "$source_run"/parasitics/*.spef; do
      ln -s "$(realpath "$spef")" "$out/$case/$level/parasitics/$(basename "$spef")"
    done
  done
done

rm "$out/missing/slice/parasitics/SS.spef"

rm "$out/broken/slice/parasitics/SS.spef"
awk '/^\*D_NET/ { count++; skip = (count % 20 == 0) } !skip { print } /^\*END/ { skip = 0 }' \
  "$slice_run/parasitics/SS.spef" > "$out/broken/slice/parasitics/SS.spef"

rm "$out/stale/slice/parasitics/SS.spef"
{ cat "$slice_run/parasitics/SS.spef"
  printf '\n*D_NET flat_timing_bad_net 1.0\n*CONN\n*I flat_timing_bad_cell:A I\n*CAP\n1 flat_timing_bad_net:1 1.0\n*END\n'
} > "$out/stale/slice/parasitics/SS.spef"

echo "flat_timing_bad: $(grep -c '^\*D_NET' "$out/broken/slice/parasitics/SS.spef") of" \
  "$(grep -c '^\*D_NET' "$slice_run/parasitics/SS.spef") nets left in the broken SPEF"
