# Partition view against flat timing on a sample of partition pins, at one corner
# Usage: LINK=view|flat CORNER=ss|ff OUT=FILE sta -no_init -no_splash -exit scripts/view_compare.tcl
# With LINK=view the partitions are their timing views, as the top's sign-off reads them; with
# LINK=flat their netlists and parasitics are linked in. Each line of OUT gives a pin, the kind of
# check (setup or hold) and the worst slack of the paths through it, in ps. The sample is every data
# pin of u_bank0 (nearest the head) and u_bank7 (farthest).
set link $::env(LINK)
set corner $::env(CORNER)
set tag [string toupper $corner]
set nldm /opt/orfs/flow/platforms/asap7/lib/NLDM

define_corners $corner
foreach flavour {RVT LVT SLVT} {
  foreach {group version} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    read_liberty -corner $corner [glob $nldm/asap7sc7p5t_${group}_${flavour}_${tag}_nldm_${version}.lib*]
  }
}
read_liberty -corner $corner $nldm/fakeram_256x64.lib
if {$link eq "view"} {
  read_liberty -corner $corner build/tag_bank/abstract/tag_bank_$tag.lib
} else {
  read_verilog build/tag_bank/results/6_final.v
}
read_verilog build/aphidel_hs/results/6_final.v
link_design aphidel_hs
read_spef build/aphidel_hs/results/6_final.spef
if {$link eq "flat"} {
  for {set bank 0} {$bank < 8} {incr bank} {
    read_spef -path u_bank$bank build/tag_bank/results/6_final.spef
  }
}
set ::clock_tree_built 1
read_sdc constraints/aphidel_hs_func.sdc
if {$link eq "flat"} {
  set_false_path -through [get_pins u_bank*/scan_in*]
}
set_propagated_clock [all_clocks]

set file [open $::env(OUT) w]
set count 0
foreach bank {u_bank0 u_bank7} {
  foreach pin [get_pins -of_objects [get_cells $bank]] {
    set name [get_full_name $pin]
    if {[string match */clk $name] || [string match */scan_* $name] || [string match */V* $name]} continue
    foreach {delay kind} {max setup min hold} {
      set paths [find_timing_paths -through $pin -path_delay $delay -group_path_count 1]
      if {![llength $paths]} continue
      puts $file [format "%s\t%s\t%.1f" $name $kind [get_property [lindex $paths 0] slack]]
      incr count
    }
  }
}
close $file
if {$count == 0} {
  puts "FAIL view_compare $link $corner: no path through the sampled pins"
  exit 1
}
puts "view_compare $link $corner: $count slacks written to $::env(OUT)"
