#!/usr/bin/env bash
# CI checks of every landing
#
# The sign-off groups that need only the sources run beside the partition flow through global
# placement and the top's synthesis. The early constraint checks and the floorplan check then read
# what the flow placed. Every step runs, and the script fails when any step fails.
set -u
cd "$(dirname "$0")/.."

out=build/ci
rm -rf "$out"
mkdir -p "$out"
export TMPDIR=/tmp

passed=()
failed=()

run_step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$out/$name.log" 2>&1; then
    passed+=("$name")
    echo "pass  $name ($((SECONDS - start)) s)"
  else
    failed+=("$name")
    echo "FAIL  $name ($((SECONDS - start)) s), last lines of $out/$name.log:"
    tail -n 25 "$out/$name.log" | sed 's/^/      /'
  fi
  grep -E '^(PASS|FAIL|OPEN|N/A|SIGNOFF)' "$out/$name.log" | sed 's/^/      /' || true
}

# Source checks
source_checks() {
  run_step signoff_aphidel_hs signoff run signoff/aphidel_hs.toml --only lock,design,bench,mutants,coverage \
    --out "$out/signoff_aphidel_hs"
  run_step signoff_tag_bank signoff run signoff/tag_bank.toml --only lock,design,bench,mutants,coverage \
    --out "$out/signoff_tag_bank"
}

# Flow
# The partition goes through global placement and the flow check; the top is synthesized with the
# partitions as black boxes.
flow_checks() {
  run_step flow_tag_bank make ci-flow
  run_step synth_aphidel_hs make aphidel_hs-netlist
}

source_checks > "$out/source_checks.txt" 2>&1 &
source_pid=$!
flow_checks > "$out/flow_checks.txt" 2>&1 &
flow_pid=$!
wait "$source_pid"
wait "$flow_pid"
cat "$out/source_checks.txt" "$out/flow_checks.txt"
while read -r line; do
  case $line in
    pass*) name=${line#pass  } ; passed+=("${name%% *}") ;;
    FAIL*) name=${line#FAIL  } ; failed+=("${name%% *}") ;;
  esac
done < <(cat "$out/source_checks.txt" "$out/flow_checks.txt" | grep -E '^(pass|FAIL)  ')

# Early sign-off on what was placed and synthesized
placed=build/tag_bank/results/3_3_place_gp.odb
netlist=build/aphidel_hs/results/1_2_yosys.v
run_step early_tag_bank signoff run signoff/tag_bank.toml --early "$placed" --out "$out/early_tag_bank"
run_step early_aphidel_hs signoff run signoff/aphidel_hs.toml --early "$netlist" --out "$out/early_aphidel_hs"

# Floorplan, scan and threshold-voltage targets of the placed partition
run_step floorplan_tag_bank env DESIGN=tag_bank ODB="$placed" CONFIG=flow/tag_bank/config.mk CHAINS=1 \
  openroad -exit -no_init -no_splash scripts/check_floorplan.tcl
run_step slvt_tag_bank env ODB="$placed" openroad -exit -no_init -no_splash scripts/check_slvt.tcl

echo "CI: ${#passed[@]} passed, ${#failed[@]} failed${failed:+: ${failed[*]}}"
[ "${#failed[@]}" -eq 0 ]
