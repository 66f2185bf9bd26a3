# Cells that the kit update bans, found in the flow's Liberty files
# Usage: LIBERTY_FILES="..." DONT_USE_OUT=FILE sta -no_init -no_splash -exit eco/dont_use.tcl

proc fail {text} {
  puts "FAIL dont_use $text"
  exit 1
}

# Truth table of a Liberty function over the given inputs, as a string of 0 and 1
# The function comes as OpenSTA prints it, with !, *, ^, + and parentheses. Tcl's bitwise
# operators have the same precedence, so the expression is evaluated as it stands.
proc truth_table {function inputs} {
  set expression $function
  foreach token [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*|[^A-Za-z_\s]} $function] {
    if {[regexp {^[A-Za-z_]} $token] && $token ni $inputs} {
      error "pin $token is not an input"
    }
    if {![regexp {^([A-Za-z_][A-Za-z0-9_]*|[!*+^()01])$} $token]} {
      error "token $token"
    }
  }
  set expression [string map {* & + |} $expression]
  set expression [regsub -all {[A-Za-z_][A-Za-z0-9_]*} $expression {$value(&)}]
  set table ""
  set count [llength $inputs]
  for {set row 0} {$row < (1 << $count)} {incr row} {
    for {set bit 0} {$bit < $count} {incr bit} {
      set value([lindex $inputs $bit]) [expr {($row >> $bit) & 1}]
    }
    append table [expr {[expr $expression] & 1}]
  }
  return $table
}

# The AND-OR-invert function of three inputs, !((a & b) | c), with each input as c
proc aoi21_tables {inputs} {
  set tables {}
  foreach single $inputs {
    set pair [lsearch -all -inline -not -exact $inputs $single]
    lappend tables [truth_table "!(([lindex $pair 0]*[lindex $pair 1])+$single)" $inputs]
  }
  return $tables
}

# Drive strength from the name (xp33 is 0.33, x1p5 is 1.5, x2 is 2)
proc drive {name} {
  if {![regexp {x(\d*)(?:p(\d+))?f?_ASAP7_75t_[A-Z]+$} $name -> whole fraction] || "$whole$fraction" eq ""} {
    error "no drive strength in $name"
  }
  if {$whole eq ""} {
    set whole 0
  }
  return [expr {$whole + ($fraction eq "" ? 0.0 : "0.$fraction")}]
}

proc flavour {name} {
  if {![regexp {_ASAP7_75t_([A-Z]+)$} $name -> tag]} {
    error "no flavour in $name"
  }
  return $tag
}

set libraries [expr {[info exists ::env(LIBERTY_FILES)] ? $::env(LIBERTY_FILES) : ""}]
set out [expr {[info exists ::env(DONT_USE_OUT)] ? $::env(DONT_USE_OUT) : ""}]
if {[llength $libraries] == 0} {
  fail "no Liberty files given (LIBERTY_FILES)"
}
if {$out eq ""} {
  fail "no output file given (DONT_USE_OUT)"
}

if {[catch {
  # Libraries, one at a time
  # Each file must bring exactly one new library with cells, so that a file that reads as empty
  # or repeats another library's name stops the query.
  set seen {}
  set cells_read 0
  foreach file $libraries {
    if {![file readable $file]} {
      error "missing $file"
    }
    read_liberty $file
    set added {}
    set iterator [sta::liberty_library_iterator]
    while {[$iterator has_next]} {
      set library [$iterator next]
      if {[$library name] ni $seen} {
        lappend added $library
      }
    }
    $iterator finish
    if {[llength $added] != 1} {
      error "$file added [llength $added] libraries"
    }
    set library [lindex $added 0]
    lappend seen [$library name]
    set cells [$library find_liberty_cells_matching * 0 0]
    if {[llength $cells] == 0} {
      error "$file holds no cells"
    }
    incr cells_read [llength $cells]

    # Classes by function and input count
    foreach cell $cells {
      set name [$cell name]
      set inputs {}
      set outputs {}
      set iterator [$cell liberty_port_iterator]
      while {[$iterator has_next]} {
        set port [$iterator next]
        switch [sta::liberty_port_direction $port] {
          input { lappend inputs [$port name] }
          output { lappend outputs $port }
        }
      }
      $iterator finish
      set count [llength $inputs]
      if {[llength $outputs] != 1 || $count ni {1 3}} {
        continue
      }
      set function [[lindex $outputs 0] function]
      if {$function eq ""} {
        continue
      }
      if {[catch {truth_table $function $inputs} table]} {
        error "$name in $file: function '$function' not read ($table)"
      }
      set class ""
      if {$count == 1 && $table eq "10"} {
        set class inverter
        if {[drive $name] >= 2} {
          set class ""
        }
      }
      if {$count == 3 && $table in [aoi21_tables $inputs]} {
        set class aoi3
      }

      # Name family against function
      # A cell named AOI with three inputs must have the function, and the function only those cells.
      set named [expr {$count == 3 && [string match AOI* $name]}]
      if {$named != ($class eq "aoi3")} {
        error "$name in $file: name and function disagree ('$function')"
      }
      if {$class ne ""} {
        dict set found $class $name [flavour $name] 1
        dict lappend where $name [file tail $file]
      }
    }
  }
} message]} {
  fail $message
}

# Every class, in every flavour and every file's corner
if {![info exists found]} {
  fail "no banned cell found in [llength $libraries] files ($cells_read cells)"
}
set flavours {}
foreach file $libraries {
  if {[regexp {_(L|R|SL)VT_} [file tail $file] -> tag]} {
    dict set flavours $tag 1
  }
}
set flavours [lsort [dict keys $flavours]]
foreach class {inverter aoi3} {
  if {![dict exists $found $class]} {
    fail "no $class cell found"
  }
  set by_flavour {}
  dict for {name tags} [dict get $found $class] {
    dict for {tag _} $tags {
      dict lappend by_flavour $tag $name
    }
  }
  foreach tag $flavours {
    if {![dict exists $by_flavour $tag]} {
      fail "no $class cell found in flavour $tag"
    }
  }
  set stems [lsort -unique [lmap name [dict keys [dict get $found $class]] {regsub {_ASAP7_75t_[A-Z]+$} $name {}}]]
  foreach tag $flavours {
    set here [lsort [lmap name [dict get $by_flavour $tag] {regsub {_ASAP7_75t_[A-Z]+$} $name {}}]]
    if {$here ne $stems} {
      fail "$class cells differ by flavour: $tag has $here, all have $stems"
    }
  }
}
set corners {}
foreach file $libraries {
  if {[regexp {_(SS|TT|FF)_} [file tail $file] -> corner]} {
    dict set corners $corner 1
  }
}
dict for {name files} $where {
  if {[llength $files] != [dict size $corners]} {
    fail "$name found in [llength $files] files, one for each of [dict size $corners] corners expected"
  }
}

# List
set names {}
puts "Banned cells, from [llength $libraries] Liberty files ($cells_read cells, flavours [join $flavours {, }])"
foreach class {inverter aoi3} {
  set members [lsort -dictionary [dict keys [dict get $found $class]]]
  puts [format "  %-8s %2d  %s" $class [llength $members] [join $members " "]]
  lappend names {*}$members
}
set channel [open $out.new w]
puts $channel [join $names "\n"]
close $channel
file rename -force $out.new $out
puts "wrote $out ([llength $names] cells)"
