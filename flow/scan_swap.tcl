# ----------------------------------------------------------------------------
# scan_swap.tcl  Scan flip-flops in place of the plain ones
# ----------------------------------------------------------------------------

set block   [ord::get_db_block]
set db      [ord::get_db]
set scan_en [$block findNet scan_en]

# DFFHQNx<n> becomes SDFHx<n> of the same threshold, with SE on scan_en.
# The twin has two more pins, so each flop is built anew under its own name.
# The flops with an asynchronous reset have no scan twin and stay.
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive flavor]} {
    continue
  }
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
  if {$twin eq "NULL"} {
    error "no scan twin for $master"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_en
  incr swapped
}

# Clock gates that synthesis inferred come with SE tied low
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set se [$inst findITerm SE]
  if {[$se getNet] ne "NULL" && [[$se getNet] getName] eq "scan_en"} {
    continue
  }
  $se disconnect
  $se connect $scan_en
  incr gates
}

puts "scan: $swapped flip-flops swapped, $gates clock gates joined to scan_en"
