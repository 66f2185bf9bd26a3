#!/usr/bin/env bash
# Full sign-off from a clean checkout
#
# Both levels are rebuilt to GDS, the partition first since the top reads its views. Then the
# sign-off command judges each level whole, and the project's own checks cover what it does not
# measure. The kit-update ECO of both levels follows, judged the same way. Every step runs, and the
# script fails when any step fails.
set -u
cd "$(dirname "$0")/.."

out=build/signoff_own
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
}

# Layout
run_step build_tag_bank make tag_bank-final tag_bank-abstract
run_step build_aphidel_hs make aphidel_hs-final

# Sign-off command, each level whole. SIGNOFF_ARGS adds options to both runs, such as
# '--record -j 10' for a run whose figures are to be written to runs/signoff.csv.
run_step signoff_tag_bank signoff run signoff/tag_bank.toml ${SIGNOFF_ARGS:-}
run_step signoff_aphidel_hs signoff run signoff/aphidel_hs.toml ${SIGNOFF_ARGS:-}

# Own checks
run_step xcheck_reset scripts/xcheck_reset.sh
run_step scan_shift_tag_bank env SCAN_OUT=build/own/scan_tag_bank \
  scripts/scan_shift.sh tag_bank build/tag_bank/results/6_final.v
run_step scan_shift_aphidel_hs env SCAN_OUT=build/own/scan_aphidel_hs \
  scripts/scan_shift.sh aphidel_hs build/aphidel_hs/results/6_final.v build/tag_bank/results/6_final.v
for mode in func shift; do
  for corner in ss ff; do
    run_step "flat_timing_${mode}_$corner" env MODE=$mode CORNER=$corner FLAT_OUT=build/own/flat_$mode \
      sta -no_init -no_splash -exit -threads 2 scripts/flat_timing.tcl
  done
done
run_step ir_sum scripts/ir_sum.py build/signoff/tag_bank/report.json build/signoff/aphidel_hs/report.json
for level in tag_bank aphidel_hs; do
  run_step "floorplan_$level" env DESIGN=$level ODB=build/$level/results/6_final.odb \
    CONFIG=flow/$level/config.mk CHAINS=1 openroad -exit -no_init -no_splash scripts/check_floorplan.tcl
  run_step "slvt_$level" env ODB=build/$level/results/6_final.odb \
    openroad -exit -no_init -no_splash scripts/check_slvt.tcl
done

# Kit-update ECO of both levels, on frozen copies of the final databases
run_step kit_update make kit-update
run_step eco_tag_bank make tag_bank-eco-abstract
run_step eco_aphidel_hs make aphidel_hs-eco-check
run_step signoff_tag_bank_eco signoff run signoff/tag_bank_eco.toml ${SIGNOFF_ARGS:-}
run_step signoff_aphidel_hs_eco signoff run signoff/aphidel_hs_eco.toml ${SIGNOFF_ARGS:-}

eco=build/eco
run_step scan_shift_tag_bank_eco env SCAN_OUT=build/own/scan_tag_bank_eco \
  scripts/scan_shift.sh tag_bank $eco/tag_bank/results/6_final.v
run_step scan_shift_aphidel_hs_eco env SCAN_OUT=build/own/scan_aphidel_hs_eco \
  scripts/scan_shift.sh aphidel_hs $eco/aphidel_hs/results/6_final.v $eco/tag_bank/results/6_final.v
for mode in func shift; do
  for corner in ss ff; do
    run_step "flat_timing_eco_${mode}_$corner" env MODE=$mode CORNER=$corner FLAT_OUT=build/own/flat_eco_$mode \
      TOP_NETLIST=$eco/aphidel_hs/results/6_final.v PARTITION_NETLIST=$eco/tag_bank/results/6_final.v \
      TOP_SPEF=$eco/aphidel_hs/results/6_final.spef PARTITION_SPEF=$eco/tag_bank/results/6_final.spef \
      PARTITION_VIEW=$eco/tag_bank/abstract/tag_bank_${corner^^}.lib \
      sta -no_init -no_splash -exit -threads 2 scripts/flat_timing.tcl
  done
done
run_step ir_sum_eco scripts/ir_sum.py build/signoff/tag_bank_eco/report.json build/signoff/aphidel_hs_eco/report.json
for level in tag_bank aphidel_hs; do
  run_step "floorplan_${level}_eco" env DESIGN=$level ODB=$eco/$level/results/6_final.odb \
    CONFIG=flow/$level/config.mk CHAINS=1 openroad -exit -no_init -no_splash scripts/check_floorplan.tcl
  run_step "slvt_${level}_eco" env ODB=$eco/$level/results/6_final.odb \
    openroad -exit -no_init -no_splash scripts/check_slvt.tcl
done

echo "signoff: ${#passed[@]} passed, ${#failed[@]} failed${failed:+: ${failed[*]}}"
[ "${#failed[@]}" -eq 0 ]
