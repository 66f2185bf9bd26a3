#!/usr/bin/env bash
# Scan shift simulation of a placed level through every chain
# Usage: scripts/scan_shift.sh LEVEL NETLIST [PARTITION_NETLIST]
# A netlist may be given as a database (.odb), which is written out as Verilog first. At the top the
# partition is a black box, so its own netlist is needed to follow the chains through it.
set -u
cd "$(dirname "$0")/.."
level=${1:-}
out=${SCAN_OUT:-build/own/scan_$level}
platform=/opt/orfs/flow/platforms/asap7

fail() {
  echo "FAIL scan_shift $level $*"
  exit 1
}

[ $# -ge 2 ] || fail "usage: scripts/scan_shift.sh LEVEL NETLIST [PARTITION_NETLIST]"
for tool in openroad iverilog vvp; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
rm -rf "$out"
mkdir -p "$out/models"

# Netlists
netlists=()
for source in "${@:2}"; do
  [ -f "$source" ] || fail "missing $source"
  case $source in
    *.odb)
      netlist=$out/$(basename "$source" .odb).v
      echo "read_db $source
write_verilog $netlist" > "$out/write_verilog.tcl"
      timeout 600 openroad -exit -no_init -no_splash "$out/write_verilog.tcl" > "$out/write_verilog.log" 2>&1 \
        && [ -s "$netlist" ] || fail "could not write $netlist from $source"
      netlists+=("$netlist") ;;
    *) netlists+=("$source") ;;
  esac
done

# Chains as the netlist connects them
# From scan_in[k] each step goes to the one SI pin behind the net, through buffers and inverters,
# and then on from that flop's QN. The chain must end at scan_out[k], and every scan flop must be on
# exactly one chain.
cat > "$out/chains.tcl" << 'EOF'
read_lef $::env(PLATFORM)/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $::env(PLATFORM)/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $::env(PLATFORM)/lef/fakeram_256x64.lef
foreach netlist $::env(NETLISTS) {
  read_verilog $netlist
}
link_design $::env(LEVEL)
set block [ord::get_db_block]

proc sinks {net} {
  set found {}
  set queue [list [list $net 0]]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net inverted
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName] $inverted]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDF* [$master getName]] && $pin eq "SI"} {
        lappend found [list flop [$iterm getInst] $inverted]
      } elseif {[regexp {^(BUF|HB)} [$master getName]] && $pin eq "A"} {
        lappend queue [list [[[$iterm getInst] findITerm Y] getNet] $inverted]
      } elseif {[string match INV* [$master getName]] && $pin eq "A"} {
        lappend queue [list [[[$iterm getInst] findITerm Y] getNet] [expr {!$inverted}]]
      }
    }
  }
  return $found
}

# Only the reset synchronizers may stay plain, because ASAP7 has no scan flop with an asynchronous reset
set scan_flops 0
set plain_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    incr scan_flops
  } elseif {[string match DFF* $master] && ![string match DFFASR* $master]} {
    incr plain_flops
  }
}

set chains 0
while {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} {
  incr chains
}
if {$chains == 0} {
  puts "error: no scan_in port"
  exit 1
}

set table [open $::env(CHAIN_TABLE) w]
set on_chains {}
set errors 0
for {set k 0} {$k < $chains} {incr k} {
  set net [[$block findBTerm "scan_in\[$k\]"] getNet]
  set flops 0
  set inverted 0
  while {1} {
    set next {}
    if {$net ne "NULL"} {
      set next [sinks $net]
    }
    if {[llength $next] != 1} {
      puts "error: chain $k after $flops flops reaches [llength $next] scan inputs or outputs"
      incr errors
      break
    }
    lassign [lindex $next 0] kind object step
    set inverted [expr {$inverted ^ $step}]
    if {$kind eq "port"} {
      if {$object ne "scan_out\[$k\]"} {
        puts "error: chain $k ends at $object"
        incr errors
      }
      break
    }
    if {[dict exists $on_chains [$object getName]]} {
      puts "error: chain $k meets [$object getName] a second time"
      incr errors
      break
    }
    dict set on_chains [$object getName] $k
    incr flops
    set inverted [expr {!$inverted}]
    set net [[$object findITerm QN] getNet]
  }
  puts "chain $k: $flops flops[expr {$inverted ? ", inverted" : ""}]"
  puts $table "$k $flops $inverted"
}
close $table

if {[dict size $on_chains] != $scan_flops} {
  puts "error: [expr {$scan_flops - [dict size $on_chains]}] of $scan_flops scan flops on no chain"
  incr errors
}
if {$plain_flops > 0} {
  puts "error: $plain_flops flops without scan"
  incr errors
}
if {[$block findBTerm test_mode] ne "NULL"} {
  puts "test_mode port"
}
puts "chains $chains, scan flops $scan_flops, errors $errors"
exit [expr {$errors > 0}]
EOF
PLATFORM=$platform LEVEL=$level NETLISTS="${netlists[*]}" CHAIN_TABLE=$out/chains.txt \
  timeout 1200 openroad -exit -no_init -no_splash -threads 2 "$out/chains.tcl" > "$out/chains.log" 2>&1
status=$?
grep -E '^(chain|error|test_mode)' "$out/chains.log"
[ "$status" -eq 0 ] || fail "chains do not trace from scan_in to scan_out, see $out/chains.log"
chains=$(sed -n 's/^chains \([0-9]*\),.*/\1/p' "$out/chains.log")
defines=()
grep -q '^test_mode port' "$out/chains.log" && defines+=(-DTEST_MODE_PORT)

# Cell models for every flavour, without their specify blocks
# Icarus rejects the kit's edge-sensitive ifnone paths. The flops read their inputs through
# delayed_* nets that only the timing checks drive, so those are tied to the pins, and every flop
# output gets 50 ps so that flops behind the clock gates see no race with those ahead of them.
for model in "$platform"/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v "$platform/verilog/stdcell/empty.v"; do
  name=$(basename "$model" .v)
  sed '/^\s*specify/,/endspecify/d' "$model" |
    perl -pe 'if (/^\s*wire\s+(delayed_\w+(\s*,\s*delayed_\w+)*)\s*;/) {
      $_ .= join("", map { (my $pin = $_) =~ s/^delayed_//; "\tassign $_ = $pin;\n" }
        grep { !/__bar$/ } split(/\s*,\s*/, $1)) }
      s/^(\s*buf) (\(QN?, int_fwire_IQN?\))/$1 #0.05 $2/' > "$out/models/$name.v"
  for flavour in L SL; do
    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_${flavour}/g" "$out/models/$name.v" > "$out/models/${name}_$flavour.v"
  done
done
sed '/^\s*specify/,/endspecify/d' "$platform/verilog/fakeram_256x64.v" > "$out/models/fakeram_256x64.v"

# Shift
timeout 3600 iverilog -g2012 -s scan_shift_tb -o "$out/shift.vvp" -DDUT="$level" "${defines[@]}" \
  -Pscan_shift_tb.CHAINS="$chains" tb/scan_shift_tb.sv "$out"/models/*.v "${netlists[@]}" \
  > "$out/compile.log" 2>&1 && [ -s "$out/shift.vvp" ] || fail "Icarus could not compile, see $out/compile.log"
timeout 3600 vvp -n "$out/shift.vvp" +chains="$out/chains.txt" > "$out/shift.log" 2>&1
status=$?
grep -E '^scan_shift_tb' "$out/shift.log"
[ "$status" -eq 0 ] || fail "simulation ended with status $status"

summary=$(grep -E '^scan_shift_tb: [0-9]+ chains' "$out/shift.log") || fail "no summary line in $out/shift.log"
grep -qE ' 0 wrong$' <<< "$summary" || fail "${summary#scan_shift_tb: }"
echo "pass scan_shift $level ${summary#scan_shift_tb: }"
