source flow/settings.tcl
set output [lindex $argv 0]

# ports of the bank in RTL order, buses from bit 0
set channel [open $rtl_dir/$design.v]
set text [read $channel]
close $channel
regexp "module\\s+$design\\s*\\((.*?)\\);" $text -> header
set ports {}
foreach {match direction msb lsb name} [regexp -all -inline {(input|output)\s+wire\s*(?:\[(\d+):(\d+)\])?\s*(\w+)} $header] {
  if {$msb eq ""} {
    lappend ports $name
  } else {
    for {set bit $lsb} {$bit <= $msb} {incr bit} {
      lappend ports "$name\[$bit\]"
    }
  }
}

# every port in exactly one group, groups west to east
set ordered {}
set left_over $ports
foreach {group patterns} $pin_groups {
  foreach port $ports {
    foreach pattern $patterns {
      if {[string match $pattern $port]} {
        if {$port ni $left_over} {
          error "port $port falls in two groups"
        }
        set left_over [lsearch -all -inline -not -exact $left_over $port]
        lappend ordered [list $port $group]
        break
      }
    }
  }
}
if {[llength $left_over] > 0} {
  error "ports in no group: $left_over"
}

# A group listed with another is spread among the other's pins, evenly, where
# the first of the two stands.
foreach {group other} $pin_interleave {
  set first {}
  set second {}
  set rest {}
  set at ""
  foreach entry $ordered {
    if {[lindex $entry 1] eq $group} {
      if {$at eq ""} {
        set at [llength $rest]
      }
      lappend first $entry
    } elseif {[lindex $entry 1] eq $other} {
      if {$at eq ""} {
        set at [llength $rest]
      }
      lappend second $entry
    } else {
      lappend rest $entry
    }
  }
  if {[llength $first] == 0 || [llength $second] == 0} {
    error "pin groups $group and $other to interleave: [llength $first] and [llength $second] ports"
  }
  set merged {}
  set taken 0
  foreach entry $first {
    lappend merged $entry
    set due [expr {round(double([llength $merged]) * [llength $second] / ([llength $first] + [llength $second]))}]
    while {$taken < [llength $second] && $taken < $due} {
      lappend merged [lindex $second $taken]
      incr taken
    }
  }
  lappend merged {*}[lrange $second $taken end]
  set ordered [linsert $rest $at {*}$merged]
}

# M4 tracks along the pin edge
set channel [open $track_script]
set tracks [read $channel]
close $channel
if {![regexp {make_tracks M4 -x_offset [0-9.]+ -x_pitch [0-9.]+ -y_offset ([0-9.]+) -y_pitch ([0-9.]+)} $tracks -> track_offset track_pitch]} {
  error "no M4 tracks in $track_script"
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
set free {}
lassign $pin_span span_south span_north
for {set track 0} {$track_offset + $track * $track_pitch < $core_margin + $core_height} {incr track} {
  set y [expr {$track_offset + $track * $track_pitch}]
  if {$y < $core_margin + max($track_pitch, $span_south) || $y > $core_margin + min($span_north, $core_height - $track_pitch)} {
    continue
  }
  lappend free $y
}
set count [llength $ordered]
if {[llength $free] < $count} {
  error "[llength $free] free M4 tracks on the $pin_edge edge for $count pins"
}

# Pins are spread evenly over the tracks, north to south, their centre half a
# pin length inside the die. The tracks are counted from the south edge, which
# a copy mirrored about the y axis keeps, so the pins stay on the top's tracks.
set x [expr {$die_width - 0.084 / 2}]
set channel [open $output w]
puts $channel "# pin table of the context bank, an input of its floorplan, written by flow/pins_bank.tcl"
puts $channel port,interface,edge,layer,x_um,y_um
set index 0
foreach entry $ordered {
  lassign $entry port group
  set track [expr {$count == 1 ? 0 : round(double($index) * ([llength $free] - 1) / ($count - 1))}]
  puts $channel [format "%s,%s,%s,%s,%.4f,%.4f" $port $group $pin_edge $pin_layer $x [lindex $free end-$track]]
  incr index
}
close $channel
puts "$count pins on [llength $free] free M4 tracks of the $pin_edge edge written to $output"
