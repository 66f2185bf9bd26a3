#!/usr/bin/env bash
# Hand-off views of aphidel_hs, from the final databases of both levels
set -euo pipefail
cd "$(dirname "$0")/.."

out=build/handoff
top=build/aphidel_hs
bank=build/tag_bank
rm -rf "$out"
mkdir -p "$out/lib" "$out/netlist" "$out/spef" "$out/sdc"

# Layout and abstract
cp "$top/results/6_final.gds" "$out/aphidel_hs.gds"
cp "$top/abstract/aphidel_hs.lef" "$out/aphidel_hs.lef"
for corner in SS TT FF; do
  cp "$top/abstract/aphidel_hs_$corner.lib" "$out/lib/"
done

# Netlists, parasitics and constraints of both levels
cp "$top/results/6_final.v" "$out/netlist/aphidel_hs.v"
cp "$bank/results/6_final.v" "$out/netlist/tag_bank.v"
cp "$top/results/6_final.spef" "$out/spef/aphidel_hs.spef"
cp "$bank/results/6_final.spef" "$out/spef/tag_bank.spef"
# Each mode's SDC sources the common aphidel_hs.sdc from its own folder, so all three go together.
cp constraints/aphidel_hs.sdc constraints/aphidel_hs_func.sdc constraints/aphidel_hs_shift.sdc "$out/sdc/"

ls -lR "$out"
