# Scan flop swap
# Every plain flop becomes the scan flop of the same drive and flavour under the same name, with its
# scan enable on the scan_en port. ASAP7 has no scan flop with an asynchronous reset, so the reset
# synchronizers' flops stay plain and off the chains. Scan inputs stay open until the chains are
# stitched after global placement.
set block [ord::get_db_block]
set db [ord::get_db]

set enable_port [$block findBTerm scan_en]
set enable [$enable_port getNet]
if {$enable eq "NULL"} {
  set enable [odb::dbNet_create $block scan_en]
  $enable_port connect $enable
}

set swapped 0
set plain {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_([A-Z]+)$} $name -> drive flavour]} {
    if {[string match DFF* $name]} {
      lappend plain [$inst getName]
    }
    continue
  }

  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_${flavour}]
  set inst_name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }

  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $scan_master $inst_name]
  dict for {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $enable
  incr swapped
}

puts "Scan flops: $swapped swapped, [llength $plain] plain"
foreach name $plain {
  puts "  plain flop $name"
}
