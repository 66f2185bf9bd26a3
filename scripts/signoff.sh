#!/usr/bin/env bash
# Full sign-off from a clean checkout
#
# Both levels are rebuilt to GDS, the partition first since the top reads its views. Then the
# sign-off command judges each level whole, and the project's own checks cover what it does not
# measure. The kit-update ECO of both levels follows, judged the same way. Every step runs, and the
# script fails when any step fails.
#
# Steps that read only finished layouts run side by side, in three lanes whose threads add up to
# the machine's 15 cores: the top's sign-off run (10 threads), the partition's (3 threads), and the
# own checks one after another (2 threads each). The summed IR drop reads both sign-off reports, so
# it waits for all three lanes.
set -u
cd "$(dirname "$0")/.."

out=build/signoff_own
mkdir -p "$out"
export TMPDIR=/tmp
steps=$out/steps.txt
: > "$steps"

# run_step NAME COMMAND...: runs one step into $out/NAME.log and appends its outcome to $steps.
run_step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$out/$name.log" 2>&1; then
    echo "pass $name" >> "$steps"
    echo "pass  $name ($((SECONDS - start)) s)"
  else
    echo "FAIL $name" >> "$steps"
    # One write, so that lanes running side by side don't interleave their lines
    local message
    message="FAIL  $name ($((SECONDS - start)) s), last lines of $out/$name.log:
$(tail -n 25 "$out/$name.log" | sed 's/^/      /')"
    printf '%s\n' "$message"
  fi
}

# Sign-off command, each level whole. SIGNOFF_ARGS adds options to every run, such as '--record'
# for a run whose figures are to be written to runs/signoff.csv; the thread counts are set here.
signoff_level() {
  local name=$1 config=$2 threads=$3
  run_step "$name" signoff run "$config" -j "$threads" ${SIGNOFF_ARGS:-}
}

# Own checks of the frozen design
own_checks_frozen() {
  run_step xcheck_reset scripts/xcheck_reset.sh
  run_step scan_shift_tag_bank env SCAN_OUT=build/own/scan_tag_bank \
    scripts/scan_shift.sh tag_bank build/tag_bank/results/6_final.v
  run_step scan_shift_aphidel_hs env SCAN_OUT=build/own/scan_aphidel_hs \
    scripts/scan_shift.sh aphidel_hs build/aphidel_hs/results/6_final.v build/tag_bank/results/6_final.v
  local mode corner level
  for mode in func shift; do
    for corner in ss ff; do
      run_step "flat_timing_${mode}_$corner" env MODE=$mode CORNER=$corner FLAT_OUT=build/own/flat_$mode \
        sta -no_init -no_splash -exit -threads 2 scripts/flat_timing.tcl
    done
  done
  for level in tag_bank aphidel_hs; do
    run_step "floorplan_$level" env DESIGN=$level ODB=build/$level/results/6_final.odb \
      CONFIG=flow/$level/config.mk CHAINS=1 openroad -exit -no_init -no_splash scripts/check_floorplan.tcl
    run_step "slvt_$level" env ODB=build/$level/results/6_final.odb \
      openroad -exit -no_init -no_splash scripts/check_slvt.tcl
  done
}

# Own checks of the kit-update ECO
eco=build/eco
own_checks_eco() {
  run_step scan_shift_tag_bank_eco env SCAN_OUT=build/own/scan_tag_bank_eco \
    scripts/scan_shift.sh tag_bank $eco/tag_bank/results/6_final.v
  run_step scan_shift_aphidel_hs_eco env SCAN_OUT=build/own/scan_aphidel_hs_eco \
    scripts/scan_shift.sh aphidel_hs $eco/aphidel_hs/results/6_final.v $eco/tag_bank/results/6_final.v
  local mode corner level
  for mode in func shift; do
    for corner in ss ff; do
      run_step "flat_timing_eco_${mode}_$corner" env MODE=$mode CORNER=$corner FLAT_OUT=build/own/flat_eco_$mode \
        TOP_NETLIST=$eco/aphidel_hs/results/6_final.v PARTITION_NETLIST=$eco/tag_bank/results/6_final.v \
        TOP_SPEF=$eco/aphidel_hs/results/6_final.spef PARTITION_SPEF=$eco/tag_bank/results/6_final.spef \
        PARTITION_VIEW=$eco/tag_bank/abstract/tag_bank_${corner^^}.lib \
        sta -no_init -no_splash -exit -threads 2 scripts/flat_timing.tcl
    done
  done
  for level in tag_bank aphidel_hs; do
    run_step "floorplan_${level}_eco" env DESIGN=$level ODB=$eco/$level/results/6_final.odb \
      CONFIG=flow/$level/config.mk CHAINS=1 openroad -exit -no_init -no_splash scripts/check_floorplan.tcl
    run_step "slvt_${level}_eco" env ODB=$eco/$level/results/6_final.odb \
      openroad -exit -no_init -no_splash scripts/check_slvt.tcl
  done
}

# Layout
run_step build_tag_bank make tag_bank-final tag_bank-abstract
run_step build_aphidel_hs make aphidel_hs-final

# Frozen design: sign-off runs and own checks side by side
signoff_level signoff_aphidel_hs signoff/aphidel_hs.toml 10 &
signoff_level signoff_tag_bank signoff/tag_bank.toml 3 &
own_checks_frozen &
wait
run_step ir_sum scripts/ir_sum.py build/signoff/tag_bank/report.json build/signoff/aphidel_hs/report.json

# Kit-update ECO of both levels, on frozen copies of the final databases
run_step kit_update make kit-update
run_step eco_tag_bank make tag_bank-eco-abstract
run_step eco_aphidel_hs make aphidel_hs-eco-check
signoff_level signoff_aphidel_hs_eco signoff/aphidel_hs_eco.toml 10 &
signoff_level signoff_tag_bank_eco signoff/tag_bank_eco.toml 3 &
own_checks_eco &
wait
run_step ir_sum_eco scripts/ir_sum.py build/signoff/tag_bank_eco/report.json build/signoff/aphidel_hs_eco/report.json

passed=$(grep -c '^pass ' "$steps")
failed=$(grep '^FAIL ' "$steps" | cut -d' ' -f2 | tr '\n' ' ')
echo "signoff: $passed passed, $(grep -c '^FAIL ' "$steps") failed${failed:+: ${failed% }}"
[ -z "$failed" ]
