#!/usr/bin/env bash
# Hand-off views of aphidel_hs: the frozen design and its kit-update ECO
set -euo pipefail
cd "$(dirname "$0")/.."

# views NAME TOP_DIR BANK_DIR
# Copies one design's views from the build folders of its two levels into build/handoff/NAME.
views() {
  local out=build/handoff/$1 top=$2 bank=$3
  mkdir -p "$out/lib" "$out/netlist" "$out/spef" "$out/sdc"

  cp "$top/results/6_final.gds" "$out/aphidel_hs.gds"
  cp "$top/abstract/aphidel_hs.lef" "$out/aphidel_hs.lef"
  for corner in SS TT FF; do
    cp "$top/abstract/aphidel_hs_$corner.lib" "$out/lib/"
  done

  cp "$top/results/6_final.v" "$out/netlist/aphidel_hs.v"
  cp "$bank/results/6_final.v" "$out/netlist/tag_bank.v"
  python3 scripts/check_liberty_arcs.py --netlist "$out/netlist/aphidel_hs.v" "$out"/lib/aphidel_hs_{SS,TT,FF}.lib

  # One extraction serves SS, TT and FF: the kit has one set of RC rules for every corner.
  for corner in SS TT FF; do
    cp "$top/results/6_final.spef" "$out/spef/aphidel_hs_$corner.spef"
    cp "$bank/results/6_final.spef" "$out/spef/tag_bank_$corner.spef"
  done

  # Each mode's SDC sources the common aphidel_hs.sdc from its own folder.
  cp constraints/aphidel_hs.sdc constraints/aphidel_hs_func.sdc constraints/aphidel_hs_shift.sdc "$out/sdc/"
  (cd "$out" && find . -type f ! -name sha256.txt | sort | xargs sha256sum > sha256.txt)
}

rm -rf build/handoff
views frozen build/aphidel_hs build/tag_bank
views eco build/eco/aphidel_hs build/eco/tag_bank
ls -lR build/handoff
