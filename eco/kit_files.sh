#!/bin/sh
# Usage: kit_files.sh FLOW_HOME CONFIG... (prints "VARIABLE PATH" for the kit files each level's flow reads)
set -eu

flow_home=$1
shift
variables="WC_NLDM_LIB_FILES TC_NLDM_LIB_FILES BC_NLDM_LIB_FILES SET_RC_TCL RCX_RULES TECH_LEF"
list=$(mktemp)
trap 'rm -f "$list"' EXIT

# ORFS's own values
# The outer make's flags and overrides are dropped, so that ORFS reads each level's config alone.
for config in "$@"; do
  env -u MAKEFLAGS -u MAKELEVEL -u MFLAGS make --no-print-directory -f "$flow_home/Makefile" \
    FLOW_HOME="$flow_home" DESIGN_CONFIG="$config" $(printf 'print-%s ' $variables) > "$list.level" \
    || { echo "FAIL kit_files: ORFS could not read $config" >&2; exit 1; }
  awk '{ name = $1; sub(/:$/, "", name); for (i = 2; i <= NF; i++) print name, $i }' "$list.level" >> "$list"
  rm -f "$list.level"
done
sort -u "$list" > "$list.sorted"
mv "$list.sorted" "$list"

# Every variable set, each file present, one RC file and one LEF for all levels
for variable in $variables; do
  count=$(awk -v name="$variable" '$1 == name' "$list" | wc -l)
  if [ "$count" -eq 0 ]; then
    echo "FAIL kit_files: $variable is empty" >&2
    exit 1
  fi
  case $variable in
    *_LIB_FILES) ;;
    *) if [ "$count" -ne 1 ]; then
         echo "FAIL kit_files: the levels read $count different $variable" >&2
         exit 1
       fi ;;
  esac
done
while read -r variable path; do
  if [ ! -r "$path" ]; then
    echo "FAIL kit_files: $variable names $path, which cannot be read" >&2
    exit 1
  fi
done < "$list"
cat "$list"
