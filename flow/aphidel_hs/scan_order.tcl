# Scan chain order by clock leaf
# The chains were stitched by location before the tree. Once the tree is built, the top's scan flops
# are dealt to the chains again by clock leaf, so that neighbours share a leaf wherever they can. In
# run T16 every one of the 183 scan inputs that missed hold at FF took its data from a flop on another
# leaf, while those fed from their own leaf kept at least 10.7 ps; 11,314 of the 13,810 scan inputs
# were then fed from another leaf. The leaves are sorted south to north by their mean y and dealt in
# whole to the chains in the order of their bands (chain 0 southmost, as scan.tcl dealt the flops).
# In a chain the leaves follow each other east to west by their mean x, and the flops of a leaf east
# to west. Each chain keeps its two ends: the net that the partition's scan output drives, and the
# sink that leads to its scan_out port.
set block [ord::get_db_block]
# The scan input behind a net, through the buffers that repair put on it, or the chain's end
proc next_in_chain {net} {
  set queue [list $net]
  set buffers {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        return [list end $bterm $buffers]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* [$master getName]] && $pin eq "SI"} {
        return [list flop $iterm $buffers]
      }
      if {[string match BUF* [$master getName]] && $pin eq "A"} {
        set output [[[$iterm getInst] findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend queue $output
          lappend buffers [$iterm getInst]
        }
      }
    }
  }
  error "scan order: chain from net [$net getName] ends nowhere"
}

proc centre_x {inst} {
  set box [$inst getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

proc centre_y {inst} {
  set box [$inst getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc leaf {flop} {
  return [[[$flop findITerm CLK] getNet] getName]
}

# Chains as stitched
set chains {}
set flops {}
set dropped {}
set before 0
foreach bank [lsort [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]}}]] {
  foreach iterm [[$block findInst $bank] getITerms] {
    if {![string match scan_out* [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    set inputs {}
    set previous ""
    while 1 {
      lassign [next_in_chain $net] kind target buffers
      if {$kind eq "end"} break
      lappend dropped {*}$buffers
      set flop [$target getInst]
      lappend flops $flop
      lappend inputs $target
      if {$previous ne "" && [leaf $flop] ne [leaf $previous]} {
        incr before
      }
      set previous $flop
      set net [[$flop findITerm QN] getNet]
    }
    if {![regexp {\[(\d+)\]} [$target getName] -> k]} {
      error "scan order: chain from $bank ends at [$target getName]"
    }

    # The end: the sink on the last flop's net that leads to the port, back through buffers that
    # drive nothing else
    set sink $target
    set net [$target getNet]
    while 1 {
      set driver NULL
      foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
          set driver $pin
        }
      }
      if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] != 2} break
      set sink [[$driver getInst] findITerm A]
      set net [$sink getNet]
    }
    if {![llength $inputs]} {
      error "scan order: chain $k has no flop at the top"
    }
    dict set chains $k [list [[lindex $inputs 0] getNet] $sink $inputs [llength $inputs]]
  }
}
if {[dict size $chains] == 0} {
  error "scan order: no chain found"
}

# Leaves dealt to the chains
set leaves {}
foreach flop $flops {
  dict lappend leaves [leaf $flop] $flop
}
set ranked {}
dict for {name members} $leaves {
  set x 0
  set y 0
  foreach flop $members {
    incr x [centre_x $flop]
    incr y [centre_y $flop]
  }
  lappend ranked [list [expr {double($y) / [llength $members]}] [expr {double($x) / [llength $members]}] $members]
}
set ranked [lsort -real -index 0 $ranked]
set total [llength $flops]
set count [dict size $chains]
set dealt {}
set taken 0
set k 0
foreach entry $ranked {
  set size [llength [lindex $entry 2]]
  # Move on to the next chain where this leaf would end further past the chain's share than short of it
  set share [expr {($k + 1) * $total / $count}]
  if {$k < $count - 1 && $taken + $size - $share > $share - $taken} {
    incr k
  }
  dict lappend dealt $k $entry
  incr taken $size
}

# Stitch again
set after 0
foreach k [lsort -integer [dict keys $chains]] {
  lassign [dict get $chains $k] start sink inputs old_length
  foreach input $inputs {
    $input disconnect
  }
}
foreach k [lsort -integer [dict keys $chains]] {
  lassign [dict get $chains $k] start sink inputs old_length
  set order {}
  foreach entry [lsort -real -decreasing -index 1 [dict get $dealt $k]] {
    lappend order {*}[lsort -decreasing -command {apply {{a b} {expr {[centre_x $a] - [centre_x $b]}}}} [lindex $entry 2]]
  }
  set net $start
  set previous ""
  foreach flop $order {
    [$flop findITerm SI] connect $net
    if {$previous ne "" && [leaf $flop] ne [leaf $previous]} {
      incr after
    }
    set previous $flop
    set net [[$flop findITerm QN] getNet]
  }
  if {[[$sink getNet] getName] ne [$net getName]} {
    $sink disconnect
    $sink connect $net
  }
  puts [format "Scan chain %d: %d flops on %d leaves (was %d flops)" $k [llength $order] \
    [llength [dict get $dealt $k]] $old_length]
}

# Buffers that fed only scan inputs, now left without a load
set removed 0
foreach inst [lreverse $dropped] {
  set output [[$inst findITerm Y] getNet]
  if {$output ne "NULL" && ![llength [$output getBTerms]] && [llength [$output getITerms]] == 1} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed
  }
}
# Every chain walked again: from its partition to its own port, every flop once
set seen {}
foreach k [lsort -integer [dict keys $chains]] {
  set net [lindex [dict get $chains $k] 0]
  set length 0
  while 1 {
    lassign [next_in_chain $net] kind target
    if {$kind eq "end"} break
    set flop [$target getInst]
    if {[dict exists $seen [$flop getName]]} {
      error "scan order: [$flop getName] twice on the chains"
    }
    dict set seen [$flop getName] $k
    incr length
    set net [[$flop findITerm QN] getNet]
  }
  if {[$target getName] ne "scan_out\[$k\]"} {
    error "scan order: chain $k ends at [$target getName]"
  }
}
if {[dict size $seen] != [llength $flops]} {
  error "scan order: [dict size $seen] flops on the chains after, [llength $flops] before"
}

utl::info FLW 920 "Scan order: $after scan inputs fed from another clock leaf (was $before), $removed unloaded buffers removed."
