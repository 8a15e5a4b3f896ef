set views $::env(VIEWS_DIR)
set work $::env(VIEWS_CHECK_DIR)
set corners $::env(VIEW_CORNERS)
set problems {}

proc warnings_in {messages} {
  regexp -all -inline -line {^\[(?:WARNING|ERROR) [A-Z]+-\d+\].*$} $messages
}

# NETLIST PORTS
set ports {}
set declarations {}
set file [open $views/solent_prd.v]
while {[gets $file line] >= 0} {
  if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);} $line -> direction msb lsb name]} {
    lappend declarations [list $direction $msb $lsb $name]
    if {$msb eq ""} {
      dict set ports $name $direction
    } else {
      for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
        dict set ports "$name\[$bit\]" $direction
      }
    }
  } elseif {[regexp {^\s*(wire|endmodule)\y} $line]} {
    break
  }
}
close $file
if {![dict size $ports]} {
  puts "FAIL: no port declarations found in $views/solent_prd.v"
  exit 1
}

# ABSTRACT
read_lef $::env(TECH_LEF)
utl::teeStringBegin
read_lef $views/solent_prd.lef
foreach warning [warnings_in [utl::teeStringEnd]] {
  lappend problems "LEF read: $warning"
}
set master [[ord::get_db] findMaster solent_prd]
if {$master eq "NULL"} {
  puts "FAIL: $views/solent_prd.lef holds no macro solent_prd"
  exit 1
}
set width [$master getWidth]
set height [$master getHeight]
set units [[[ord::get_db] getTech] getDbUnitsPerMicron]
if {[$master getType] ne "BLOCK"} {
  lappend problems "solent_prd is of class [$master getType], not BLOCK"
}

set lef_ports {}
set pins_at {}
set taps {VDD {} VSS {}}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set boxes {}
  foreach mpin [$mterm getMPins] {
    lappend boxes {*}[$mpin getGeometry]
  }
  if {[$mterm getSigType] in {POWER GROUND}} {
    set expected [expr {$name eq "VDD" ? "POWER" : "GROUND"}]
    if {![dict exists $taps $name] || [$mterm getSigType] ne $expected} {
      lappend problems "supply pin $name has USE [$mterm getSigType]"
      continue
    }
    foreach box $boxes {
      dict lappend taps $name [[$box getTechLayer] getName]
    }
    continue
  }
  dict set lef_ports $name [string tolower [$mterm getIoType]]
  if {![llength $boxes]} {
    lappend problems "pin $name has no shape"
  }
  foreach box $boxes {
    set edges {}
    if {[$box yMax] == $height} { lappend edges north }
    if {[$box xMax] == $width} { lappend edges east }
    if {[$box yMin] == 0} { lappend edges south }
    if {[$box xMin] == 0} { lappend edges west }
    if {[llength $edges] != 1} {
      lappend problems "pin $name at ([expr {[$box xMin] / double($units)}], [expr {[$box yMin] / double($units)}]) is not on one edge of the outline"
      continue
    }
    set key "[lindex $edges 0] [[$box getTechLayer] getName]"
    dict incr pins_at $key
  }
}
dict for {name layers} $taps {
  set top [lsearch -all -exact $layers TopMetal2]
  if {[llength $layers] != 5 || [llength $top] != 5} {
    lappend problems "supply pin $name has [llength $layers] shapes, [llength $top] of them on TopMetal2, not five taps on TopMetal2"
  }
}
dict for {key count} $pins_at {
  puts "LEF: $count pins on the $key"
}
dict for {name direction} $ports {
  if {![dict exists $lef_ports $name]} {
    lappend problems "port $name of the netlist has no LEF pin"
  } elseif {[dict get $lef_ports $name] ne $direction} {
    lappend problems "LEF pin $name is [dict get $lef_ports $name], the netlist's port is $direction"
  }
}
dict for {name direction} $lef_ports {
  if {![dict exists $ports $name]} {
    lappend problems "LEF pin $name is not a port of the netlist"
  }
}

# OBSTRUCTIONS
# Metal1 to Metal5 must be closed to the chip's router over the block, tested
# on a 25 um grid inside the core margin.
set step [expr {25 * $units}]
set margin [expr {12 * $units}]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  set boxes {}
  foreach box [$master getObstructions] {
    if {[[$box getTechLayer] getName] eq $layer} {
      lappend boxes $box
    }
  }
  set open {}
  for {set x $margin} {$x <= $width - $margin && ![llength $open]} {incr x $step} {
    for {set y $margin} {$y <= $height - $margin} {incr y $step} {
      set covered 0
      foreach box $boxes {
        if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
          set covered 1
          break
        }
      }
      if {!$covered} {
        set open [list [expr {$x / double($units)}] [expr {$y / double($units)}]]
        break
      }
    }
  }
  if {[llength $open]} {
    lappend problems "$layer is not obstructed at ([lindex $open 0], [lindex $open 1]) um"
  }
}

# TIMING MODELS
define_corners {*}$corners
foreach corner $corners {
  set model $views/solent_prd_$corner.lib
  utl::teeStringBegin
  read_liberty -corner $corner $model
  foreach warning [warnings_in [utl::teeStringEnd]] {
    lappend problems "$corner model: $warning"
  }
  dict for {name direction} $ports {
    set pin [get_lib_pins -quiet solent_prd_$corner/solent_prd/$name]
    if {![llength $pin]} {
      lappend problems "$corner model has no pin $name"
    } elseif {[get_property $pin direction] ne $direction} {
      lappend problems "$corner model's pin $name is [get_property $pin direction], not $direction"
    }
  }
  set file [open $model]
  set text [read $file]
  close $file
  foreach supply {VDD VSS} {
    if {![regexp "pg_pin\\(\"$supply\"\\)" $text]} {
      lappend problems "$corner model has no pg_pin $supply"
    }
  }
  foreach clock {clk ring_clk} {
    set insertion {}
    foreach side {min max} {
      set pattern [format {pin\("%s"\).*?%s_clock_tree_path;\s*cell_rise\(scalar\) \x7b\s*values\("([-0-9.]+)"\)} $clock $side]
      if {[regexp $pattern $text -> value]} {
        lappend insertion $value
      }
    }
    if {[llength $insertion] == 2} {
      puts [format "model %s: %s insertion delay %.3f to %.3f ns (rise)" $corner $clock {*}$insertion]
    } else {
      lappend problems "$corner model gives no insertion delay for $clock"
    }
  }
}

# WRAPPER
# The block alone inside a top level, each port wired straight through.
set wrapper $work/solent_prd_wrapper.v
set file [open $wrapper w]
puts $file "module solent_prd_wrapper ([join [lmap item $declarations {lindex $item 3}] {, }]);"
foreach item $declarations {
  lassign $item direction msb lsb name
  puts $file [expr {$msb eq "" ? "  $direction $name;" : "  $direction \[$msb:$lsb\] $name;"}]
}
puts $file "  solent_prd u_block ([join [lmap item $declarations {format ".%s(%s)" [lindex $item 3] [lindex $item 3]}] {, }]);"
puts $file "endmodule"
close $file
utl::teeStringBegin
read_verilog $wrapper
link_design solent_prd_wrapper
foreach warning [warnings_in [utl::teeStringEnd]] {
  lappend problems "wrapper link: $warning"
}
set block_cell [get_property [get_cells u_block] ref_name]
puts "Wrapper: u_block is $block_cell"

# THROUGH THE MODEL
# The clocks and the clock of each port come from the functional SDC view.
# With no external delay, a port's setup need and clock-to-output are read
# from the slack against the period.
set file [open $views/solent_prd_func.sdc]
set sdc [read $file]
close $file
set port_clock {}
foreach line [split $sdc \n] {
  if {[string match "create_clock *" $line]} {
    eval $line
  }
  if {[regexp {^set_(?:input|output)_delay .*-clock \[get_clocks \{(\S+)\}\].*\[get_ports \{(\S+)\}\]$} $line -> clock port]} {
    dict set port_clock $port $clock
  }
}
if {![llength [all_clocks]]} {
  lappend problems "the functional SDC view defines no clock"
}
# With ideal clocks the timer takes the model's clock tree delay back out, so
# the clocks are propagated as the chip will have them.
set_propagated_clock [all_clocks]
set interfaces {}
dict for {port clock} $port_clock {
  regsub {\[\d+\]$} $port {} base
  set direction [dict get $ports $port]
  if {$direction eq "input"} {
    set_input_delay 0 -clock $clock [get_ports $port]
  } else {
    set_output_delay 0 -clock $clock [get_ports $port]
  }
  dict lappend interfaces "$base $direction $clock" $port
}
foreach corner $corners {
  dict for {interface members} $interfaces {
    lassign $interface base direction clock
    set period [get_property [get_clocks $clock] period]
    set side [expr {$direction eq "input" ? "-from" : "-to"}]
    set targets [get_ports $members]
    set figures {}
    foreach delay {max min} {
      set ends [find_timing_paths $side $targets -path_delay $delay -scenes $corner -group_path_count 1]
      if {![llength $ends]} {
        break
      }
      set slack [get_property [lindex $ends 0] slack]
      if {$direction eq "input"} {
        lappend figures [expr {$delay eq "max" ? $period - $slack : -$slack}]
      } else {
        lappend figures [expr {$delay eq "max" ? $period - $slack : $slack}]
      }
    }
    if {[llength $figures] != 2} {
      lappend problems "$corner model: no timed path [expr {$direction eq "input" ? "from" : "to"}] $base on $clock"
      continue
    }
    if {$direction eq "input"} {
      puts [format "model %-16s %-14s %-8s setup %6.3f ns, hold %6.3f ns" $corner $base $clock {*}$figures]
    } else {
      puts [format "model %-16s %-14s %-8s clock to output %6.3f ns max, %6.3f ns min" $corner $base $clock {*}$figures]
    }
  }
}

foreach problem $problems {
  puts $problem
}
if {[llength $problems]} {
  puts "FAIL: [llength $problems] problem[expr {[llength $problems] > 1 ? "s" : ""}] with the abstract and the timing models"
  exit 1
}
puts "PASS: abstract and [llength $corners] timing models read back, every port on one edge, five taps a rail on TopMetal2, Metal1 to Metal5 obstructed, every interface timed at every corner"
