# Grid trial: static drop of a power-grid script at the partitions' nodes
# Reads a floorplan database before its grid (2_3_floorplan_tapcell.odb), builds the grid of the
# script named by PDN, adds the bumps (bumps.tcl), gives each partition the power of the partition's
# own sign-off run, and solves VDD with the bumps as the only sources and the sign-off command's
# layer resistances, as its ir check does. The top's own cells draw nothing here, so the figure is
# the partitions' share of the drop. Not a sign-off figure.
#
#   DB=.../2_3_floorplan_tapcell.odb PDN=flow/aphidel_hs/pdn.tcl OUT=drop \
#   PARTITION_WATTS=0.0514 LIBS="..." openroad -exit flow/aphidel_hs/trials/grid_drop.tcl
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(DB)
source $::env(PDN)
pdngen
source [file join [file dirname [info script]] .. bumps.tcl]

set block [ord::get_db_block]
set tech [ord::get_db_tech]
# Ohms a square and a cut, as the sign-off command sets them for its ir check
set ohms {V0 0.0 M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8 M5 0.463
  V5 11.8 M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401 V9 6.3}
dict for {layer value} $ohms {
  [$tech findLayer $layer] setResistance $value
}
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0
set partitions 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    psm::set_inst_power $inst [sta::cmd_scene] $::env(PARTITION_WATTS)
    incr partitions
  }
}
if {!$partitions} {
  error "grid trial: no partition in $::env(DB)"
}

# The bumps are the sources: the port's pins become plain wires, and a new pin holds the bumps.
set net [$block findNet VDD]
set bumps {}
foreach port [$net getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      lappend bumps [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
if {![llength $bumps]} {
  error "grid trial: VDD has no bump"
}
set wire [odb::dbSWire_create $net ROUTED]
foreach port [$net getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
    }
    odb::dbBPin_destroy $pin
  }
}
set pin [odb::dbBPin_create [lindex [$net getBTerms] 0]]
foreach bump $bumps {
  odb::dbBox_create $pin {*}$bump
}
$pin setPlacementStatus FIRM
analyze_power_grid -net VDD -voltage_file $::env(OUT).csv
