# Flow check after global placement
# Fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro placement
# or an unconnected supply. The committed SDC is read afresh, not the copy that the flow wrote,
# because write_sdc drops what matched nothing.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(CHECK_STAGE).odb
set block [ord::get_db_block]
set failures {}

# Constraints
utl::teeStringBegin
read_sdc $::env(SDC_FILE)
set messages [utl::teeStringEnd]
foreach line [split $messages \n] {
  if {[regexp {^\[(WARNING|ERROR) STA} $line]} {
    lappend failures "constraint: $line"
  }
}

# Endpoints
utl::teeStringBegin
check_setup -verbose
set messages [utl::teeStringEnd]
foreach line [split [string trim $messages] \n] {
  if {[string trim $line] ne ""} {
    lappend failures "timing check: $line"
  }
}

# Macros
# Every macro is fixed, inside the core, on the manufacturing grid, and its halo is clear of every
# other macro's.
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set halo [ord::microns_to_dbu $::env(MACRO_ROWS_HALO_X)]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    lappend failures "macro $name: not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name: outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend failures "macro $name: off the manufacturing grid"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set near [$other getBBox]
    if {[$box xMin] < [$near xMax] + 2 * $halo && [$near xMin] < [$box xMax] + 2 * $halo &&
        [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
      lappend failures "macro $name: within the halo of [$other getName]"
    }
  }
}

# Supplies
# Every supply pin is on a supply net, and each supply net is one connected grid that reaches
# every fixed instance. Cells are not legal yet after global placement, so only fixed ones count.
foreach inst [$block getInsts] {
  foreach pin [$inst getITerms] {
    set type [[$pin getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend failures "supply: [$inst getName]/[[$pin getMTerm] getName] is not on a $type net"
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  if {[catch {check_power_grid -net [$net getName] -floorplanning} message]} {
    lappend failures "supply: [$net getName]: $message"
  }
}

puts "Flow check: [llength $failures] failures"
foreach failure $failures {
  puts "  $failure"
}
if {[llength $failures]} {
  exit 1
}
