# Pin placement from an order file

# Ports of a name, bit 0 first; a bus name stands for all its bits
proc port_bits {block name} {
  set bits {}
  foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    if {$port eq $name} { return [list $port] }
    if {[regexp "^[string map {[ \\[ ] \\]} $name]\\\[(\\d+)\\\]$" $port -> index]} {
      lappend bits [list $index $port]
    }
  }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

# Read the order file into groups of side, layer, pitch and ports
proc read_pin_order {file} {
  set block [ord::get_db_block]
  set groups {}
  set side south
  set layer M3
  set pitch fill
  set ports {}
  set channel [open $file]
  foreach line [split [read $channel] "\n"] {
    set line [string trim [regsub {#.*} $line ""]]
    if {$line eq ""} continue
    lassign $line word value
    switch $word {
      side - layer - pitch {
        if {[llength $ports]} { lappend groups [list $side $layer $pitch $ports] }
        set ports {}
        set $word $value
      }
      default {
        set bits [port_bits $block $word]
        if {![llength $bits]} { error "pins: $file names $word, which is no port of [$block getName]" }
        lappend ports {*}$bits
      }
    }
  }
  close $channel
  if {[llength $ports]} { lappend groups [list $side $layer $pitch $ports] }
  return $groups
}

proc place_pins_from_file {file} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set unit [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set die_width [expr {[$die dx] / double($unit)}]
  set die_height [expr {[$die dy] / double($unit)}]
  set placed {}

  foreach group [read_pin_order $file] {
    lassign $group side layer pitch ports
    set count [llength $ports]
    set along [expr {$side in {south north} ? $die_width : $die_height}]
    set grid [expr {[[$tech findLayer $layer] getPitch] / double($unit)}]
    set offset [expr {[[$tech findLayer $layer] getOffset] / double($unit)}]

    # Spread over the edge, or pack at the given pitch around its centre
    if {$pitch eq "fill"} {
      set step [expr {($along - 4.0) / max($count - 1, 1)}]
    } else {
      set step $pitch
    }
    set start [expr {$along / 2.0 - $step * ($count - 1) / 2.0}]
    if {$start < 1.0 || $step < 2 * $grid} { error "pins: $count pins at $step um do not fit the $side edge of $along um" }

    set width [expr {[[$tech findLayer $layer] getWidth] / double($unit)}]
    set length [expr {4 * $width}]
    foreach port $ports {
      if {$port in $placed} { error "pins: $port is listed twice in $file" }
      set position [expr {$offset + round(($start - $offset) / $grid) * $grid}]
      switch $side {
        south { set location [list $position 0] ; set size [list $width $length] }
        north { set location [list $position $die_height] ; set size [list $width $length] }
        west { set location [list 0 $position] ; set size [list $length $width] }
        east { set location [list $die_width $position] ; set size [list $length $width] }
      }
      place_pin -pin_name $port -layer $layer -location $location -pin_size $size -force_to_die_boundary
      lappend placed $port
      set start [expr {$start + $step}]
    }
  }

  # Every port must be listed
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getName] ni $placed} { error "pins: $file leaves out [$bterm getName]" }
  }
  puts "pins: [llength $placed] placed from $file"
}
