# Scan flop swap

# Find the cell that a clock net comes from, through clock gates and buffers
proc clock_root {net} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match BUF* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return $inst
    }
  }
  return ""
}

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# Swap every flop behind a test mux; flops on raw clocks and those with an asynchronous reset stay plain
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master -> size vt]} continue
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {$root eq "" || ![string match *u_or_out [$root getName]]} {
    lappend kept [$inst getName]
    continue
  }
  set name [$inst getName]
  set nets [lmap pin {D CLK QN} {[$inst findITerm $pin] getNet}]
  set location [$inst getLocation]
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$vt] $name]
  $inst setLocation {*}$location
  foreach pin {D CLK QN} net $nets {
    if {$net ne "NULL"} { [$inst findITerm $pin] connect $net }
  }
  [$inst findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan: $swapped flops swapped, [llength $kept] left plain"
foreach name $kept { puts "scan: plain $name" }
