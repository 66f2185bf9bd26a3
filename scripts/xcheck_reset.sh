#!/usr/bin/env bash
# Four-state reset check of the top RTL in Icarus
# Usage: scripts/xcheck_reset.sh [SOURCE_ROOT]   (default: this checkout; output in build/own/xcheck)
set -u
cd "$(dirname "$0")/.."
root=$(realpath "${1:-.}")
out=${XCHECK_OUT:-build/own/xcheck}
kit=/opt/orfs/flow/platforms/asap7/verilog

fail() {
  echo "FAIL xcheck_reset $*"
  exit 1
}

for tool in iverilog vvp python3; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
rm -rf "$out"
mkdir -p "$out"

# RTL file list
files=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' \
  designs/aphidel_hs.json) || fail "cannot read designs/aphidel_hs.json"
# The simulation checks (*_checks.sv) are left out: they hold only assertions, bound to their
# modules, and Icarus has no bind.
sources=()
for file in $files; do
  [ -f "$root/$file" ] || fail "missing $root/$file"
  case $file in
    *_checks.sv) continue ;;
  esac
  sources+=("$root/$file")
done

# Kit models without their specify blocks
# Icarus rejects the edge-sensitive ifnone paths and the SRAM's path syntax. The flops read their
# inputs through delayed_* nets that only the timing checks drive, so those are tied to the pins.
for model in "$kit/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" "$kit/fakeram_256x64.v"; do
  [ -f "$model" ] || fail "missing $model"
  sed '/^\s*specify/,/endspecify/d' "$model" |
    perl -pe 'if (/^\s*wire\s+(delayed_\w+(\s*,\s*delayed_\w+)*)\s*;/) {
      $_ .= join("", map { (my $pin = $_) =~ s/^delayed_//; "\tassign $_ = $pin;\n" }
        grep { !/__bar$/ } split(/\s*,\s*/, $1)) }' > "$out/$(basename "$model")"
done

# Compile and run
if ! timeout 900 iverilog -g2012 -gsupported-assertions -s xcheck_tb -o "$out/xcheck.vvp" \
    tb/xcheck_tb.sv "${sources[@]}" "$out"/*.v > "$out/compile.log" 2>&1 \
    || [ ! -s "$out/xcheck.vvp" ]; then
  grep -v 'sorry: constant selects' "$out/compile.log" | head -n 20
  fail "Icarus could not compile the RTL, see $out/compile.log"
fi
timeout 600 vvp -n "$out/xcheck.vvp" > "$out/sim.log" 2>&1
status=$?
cat "$out/sim.log"
[ "$status" -eq 0 ] || fail "simulation ended with status $status"

summary=$(grep -E '^xcheck_tb: [0-9]+ cycles checked' "$out/sim.log") || fail "no summary line in $out/sim.log"
if ! grep -qE ' 0 unknown or missing' <<< "$summary"; then
  fail "${summary#xcheck_tb: }"
fi
echo "pass xcheck_reset ${summary#xcheck_tb: }"
