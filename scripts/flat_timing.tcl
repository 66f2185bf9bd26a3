# Flat timing of the top with the eight partitions linked in, at one corner
# Usage: MODE=func|shift CORNER=ss|ff [PARASITICS=none] sta -no_init -no_splash -exit scripts/flat_timing.tcl
# One corner a session: with both loaded, OpenSTA gives the generated cfg_clk the slow corner's latency
# at the fast corner too, and hold into and out of it reads wrong.
# PARASITICS=none times placed netlists with ideal clocks and no wires. Its figures are labelled and are
# never sign-off figures.
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "ss"}]
set parasitics [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : "spef"}]
set label [expr {$parasitics eq "none" ? " (no parasitics, ideal clocks)" : ""}]

proc input {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}

proc fail {text} {
  puts "FAIL flat_timing $::mode $::corner$::label $text"
  exit 1
}

set top_netlist [input TOP_NETLIST build/aphidel_hs/results/6_final.v]
set partition_netlist [input PARTITION_NETLIST build/tag_bank/results/6_final.v]
set top_spef [input TOP_SPEF build/aphidel_hs/results/6_final.spef]
set partition_spef [input PARTITION_SPEF build/tag_bank/results/6_final.spef]
set sdc constraints/aphidel_hs_$mode.sdc
set out [input FLAT_OUT build/own/flat_timing]

set needed [list $top_netlist $partition_netlist $sdc]
if {$parasitics ne "none"} {
  lappend needed $top_spef $partition_spef
}
foreach file $needed {
  if {![file readable $file]} {
    fail "missing $file"
  }
}
if {$corner ni {ss ff}} {
  fail "unknown corner $corner"
}
file mkdir $out

# Parasitic annotation
# Every driver whose net has a load must carry the SPEF's parasitics. Drivers of nets without a load
# (the clock tree's dummy loads, unused outputs, unread input ports) have no wire to annotate.
proc check_annotation {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set report [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $report -> count]} {
    error "no parasitic annotation report"
  }
  if {[regexp {Found (\d+) partially unannotated drivers} $report -> partial] && $partial > 0} {
    error "$partial drivers with partial parasitics"
  }
  set loaded {}
  foreach line [lrange [split $report "\n"] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      set net [get_nets -quiet -of_objects $pin]
    } elseif {[get_ports -quiet $name] ne ""} {
      set net [get_nets -quiet $name]
    } else {
      error "unannotated driver $name not found in the netlist"
    }
    if {$net eq ""} {
      continue
    }
    set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
      [get_ports -quiet -of_objects $net -filter "direction == output"]]
    if {[llength $loads] > 0} {
      lappend loaded $name
    }
  }
  puts "parasitics: $count drivers without parasitics, [llength $loaded] of them with a load"
  if {[llength $loaded] > 0} {
    error "[llength $loaded] loaded drivers without parasitics, first [lrange $loaded 0 4]"
  }
}

if {[catch {
  # Libraries
  # The flow's cell libraries in all three flavours. The SRAM has only a typical view, which the SDC
  # derates at both corners.
  source scripts/flat_libraries.tcl
  define_corners $corner
  set tag [string toupper $corner]
  read_cell_libraries $corner
  # Netlists
  read_verilog $partition_netlist
  read_verilog $top_netlist
  link_design aphidel_hs
  set banks [get_cells -quiet u_bank*]
  if {[llength $banks] != 8} {
    error "[llength $banks] partition instances u_bank* linked, expected 8"
  }

  # Parasitics
  # One extraction serves both corners. Each partition copy takes the partition's own SPEF. The
  # session has one corner, so the files are read without -corner: in this OpenSTA, each read with
  # -corner replaced the parasitics of the reads before it, and the timing ran on pin capacitances
  # alone (201,485 drivers without parasitics on run T12).
  if {$parasitics ne "none"} {
    read_spef $top_spef
    for {set bank 0} {$bank < 8} {incr bank} {
      read_spef -path u_bank$bank $partition_spef
    }
    check_annotation
    set ::clock_tree_built 1
  }

  # Port budgets
  # The SDC counts them from the register nearest the mean clock arrival. Flat, that mean would take
  # in the partitions' registers too, which the top's own timing never sees, and move every budget.
  # The top alone, linked with the partition's view, chooses its reference registers first
  # (port_reference.tcl), and the SDC is read here counting from those: a copy of the constraints in
  # which each at_mean_arrival names its register.
  if {$parasitics ne "none"} {
    set reference_file $out/port_reference_${mode}_$corner.txt
    set view [input PARTITION_VIEW build/tag_bank/abstract/tag_bank_$tag.lib]
    if {[catch {exec env MODE=$mode CORNER=$corner TOP_NETLIST=$top_netlist TOP_SPEF=$top_spef \
        PARTITION_VIEW=$view REFERENCE_OUT=$reference_file \
        sta -no_init -no_splash -exit scripts/port_reference.tcl} output]} {
      set reason [lsearch -inline [split $output \n] {FAIL port_reference*}]
      error "port reference: [expr {$reason ne "" ? $reason : [lindex [split $output \n] end]}]"
    }
    set file [open $reference_file]
    set references [split [string trim [read $file]] \n]
    close $file
    set file [open constraints/aphidel_hs.sdc]
    set text [read $file]
    close $file
    set chosen {}
    foreach line $references {
      lassign $line clock pin
      dict set chosen $clock $pin
    }
    # A call that this mode does not reach (cfg_clk's in shift mode) is replaced by an error, so that
    # it can never count from the flat mean unseen.
    foreach clock [lsort -unique [regexp -all -inline {\[at_mean_arrival \S+\]} $text]] {
      regexp {\[at_mean_arrival (\S+)\]} $clock -> name
      if {[dict exists $chosen $name]} {
        set pin [dict get $chosen $name]
        set words "\[list -clock $name -reference_pin \[get_pins {$pin}\]\]"
        puts "$mode $corner: budgets of $name count from $pin, as in the top's own timing"
      } else {
        set words "\[error {flat timing: the top chose no reference register for $name}\]"
      }
      set text [string map [list $clock $words] $text]
    }
    dict for {name pin} $chosen {
      if {[string first "-clock $name -reference_pin" $text] < 0} {
        error "the SDC has no at_mean_arrival $name to count from $pin"
      }
    }
    set sdc_dir $out/sdc_${mode}_$corner
    file mkdir $sdc_dir
    set file [open $sdc_dir/aphidel_hs.sdc w]
    puts -nonewline $file $text
    close $file
    file copy -force $sdc $sdc_dir/aphidel_hs_$mode.sdc
    set sdc $sdc_dir/aphidel_hs_$mode.sdc
  }
  read_sdc $sdc
  # The functional SDC cuts the paths to the partitions' scan inputs with -to their pins, which are
  # endpoints where the partition is its timing view. Linked flat, those pins are hierarchical and
  # the paths end at the first scan flop's SI inside, which -to does not reach, so the same cut is
  # made through the pins. Its reason is the SDC's (chains across the spine): with scan_en held at 0
  # no partition's scan_in is captured.
  if {$mode eq "func"} {
    set chain_pins [get_pins -quiet u_bank*/scan_in*]
    if {[llength $chain_pins] == 0} {
      error "no partition scan input pins u_bank*/scan_in* to cut"
    }
    set_false_path -through $chain_pins
    puts "func: [llength $chain_pins] partition scan input pins cut, as the SDC cuts them"
  }
  # Clock gates in shift (free_scan_enable)
  if {$mode eq "shift"} {
    if {![info exists ::core_clock]} {
      error "the SDC set no core_clock to count the scan_en budget from"
    }
    free_scan_enable $::core_clock
  }
  if {$parasitics ne "none"} {
    set_propagated_clock [all_clocks]
  }

  # Untimed endpoints
  # The SDC cuts hold from the strap and the asynchronous resets, and func cuts the chains across the
  # spine (above). Only the endpoints that those cuts reach may go without a check on the side cut.
  set cut_ports [get_ports {slice_id* rst_n cfg_rst_n}]
  set cuts [list "hold cut from slice_id and the resets" min \
    [sta::get_fanout -from $cut_ports -endpoints_only -flat]]
  if {$mode eq "func"} {
    lappend cuts "chain ends cut" {max min} \
      [concat [get_ports scan_out*] [sta::get_fanout -from $chain_pins -endpoints_only -flat]]
  }
  set untimed [check_endpoints $cuts]
  set file [open $out/${mode}_${corner}_untimed.txt w]
  puts $file [join $untimed \n]
  close $file

  # Slack
  set negative 0
  set setup [sta::time_sta_ui [sta::worst_slack_scene $corner max]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $corner max]]
  set hold [sta::time_sta_ui [sta::worst_slack_scene $corner min]]
  puts [format "%-5s %-2s setup WNS %8.1f ps  TNS %10.1f ps  hold %7.1f ps%s" $mode $corner $setup $tns $hold $label]
  set figures [list [format "%s setup %.1f hold %.1f" $corner $setup $hold]]
  if {$setup < 0 || $hold < 0} {
    incr negative
  }
  report_checks -scenes $corner -path_delay max -group_path_count 10 -fields {slew capacitance fanout} \
    > $out/${mode}_${corner}_setup.rpt
  report_checks -scenes $corner -path_delay min -group_path_count 10 -fields {slew capacitance fanout} \
    > $out/${mode}_${corner}_hold.rpt
} message]} {
  fail "could not run: $message"
}

if {[llength $untimed]} {
  fail "[llength $untimed] endpoint checks untimed, first [join [lrange $untimed 0 4] {, }], all in $out"
}
if {$negative} {
  fail "negative slack: [join $figures {, }] ps, paths in $out"
}
puts "pass flat_timing $mode$label [join $figures {, }] ps"
