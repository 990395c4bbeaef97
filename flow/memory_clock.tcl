# Memory clock pins against the registers of the same clock. The skew that the
# specification bounds counts the memories' clock pins too, so each memory must
# arrive inside the window that the registers leave: no earlier than the latest
# register less the limit, no later than the earliest register plus the limit.
# Arrivals are taken midway between early and late at one scene, as the clock
# check takes them, so that the OCV derates on top of the tree do not count.

proc clock_arrival {pin scene} {
  sta::redirect_string_begin
  report_arrival -scene $scene $pin
  set text [sta::redirect_string_end]
  foreach line [split $text "\n"] {
    if {[regexp {^\([^)]* \^\) r ([-0-9.]+):([-0-9.]+)} $line -> early late]} {
      return [expr {($early + $late) / 2.0}]
    }
  }
  error "no rising clock arrival at [get_full_name $pin] at $scene"
}

proc box_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc iterm_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc buffer_input {buffer} {
  foreach pin [$buffer getITerms] {
    if {[$pin isInputSignal]} {
      return $pin
    }
  }
  return NULL
}

# register clock pins of a clock, without clock gates and memories
proc register_clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {![string match ICG* $cell] && $cell ni $::macro_masters && !([info exists ::bank_master] && $cell eq $::bank_master)} {
      lappend pins $pin
    }
  }
  return $pins
}

# memory clock pins as {iterm pin} pairs
proc memory_clock_pins {block} {
  set pins {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set port [get_lib_pins -quiet */[$master getName]/[[$iterm getMTerm] getName]]
      if {[llength $port] > 0 && [get_property [lindex $port 0] is_clock]} {
        lappend pins $iterm
      }
    }
  }
  return $pins
}

# earliest, latest and mean register arrival, and the window left to the memories
proc memory_window {register_pins scene limit margin} {
  set earliest ""
  set latest ""
  set total 0.0
  foreach pin $register_pins {
    set arrival [clock_arrival $pin $scene]
    set total [expr {$total + $arrival}]
    if {$earliest eq "" || $arrival < $earliest} {
      set earliest $arrival
    }
    if {$latest eq "" || $arrival > $latest} {
      set latest $arrival
    }
  }
  set mean [expr {$total / [llength $register_pins]}]
  return [dict create earliest $earliest latest $latest mean $mean \
    low [expr {$latest - $limit + $margin}] high [expr {$earliest + $limit - $margin}]]
}

# nets of the free tree, reached from the port through buffers alone and so
# never behind a clock gate, without the port's own net and without the nets
# of a register cluster
proc free_tree {block port} {
  set tree {}
  set nets [list [[$block findBTerm $port] getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      # the buffers of a register cluster serve its registers alone and are no taps
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]] &&
          ![string match register_cluster_* [$inst getName]]} {
        set driven [[$inst getFirstOutput] getNet]
        lappend tree $driven
        lappend nets $driven
      }
    }
  }
  return $tree
}

# Each memory's place in the window at each scene, one line a memory, into a
# report. Returns the memories outside the window less the margin.
proc report_memory_window {block clock scenes limit margin file title} {
  set register_pins [register_clock_pins $clock]
  set outside {}
  set report [open $file a]
  puts $report $title
  foreach scene $scenes {
    set window [memory_window $register_pins $scene $limit 0.0]
    set low [dict get $window low]
    set high [dict get $window high]
    puts $report [format "scene %s: registers %.1f to %.1f ps (mean %.1f), memories allowed %.1f to %.1f ps, margin %.1f ps" \
      $scene [dict get $window earliest] [dict get $window latest] [dict get $window mean] $low $high $margin]
    set skew_earliest [dict get $window earliest]
    set skew_latest [dict get $window latest]
    foreach iterm [memory_clock_pins $block] {
      set pin [iterm_pin $iterm]
      set arrival [expr {[clock_arrival $pin $scene] + [pin_insertion $iterm $scene]}]
      set skew_earliest [expr {min($skew_earliest, $arrival)}]
      set skew_latest [expr {max($skew_latest, $arrival)}]
      set state inside
      if {$arrival < $low + $margin || $arrival > $high - $margin} {
        set state OUTSIDE
        lappend outside "[get_full_name $pin] at $scene"
      }
      puts $report [format "  %-60s %7.1f ps  %6.1f above the low edge  %6.1f below the high edge  %s" \
        [get_full_name $pin] $arrival [expr {$arrival - $low}] [expr {$high - $arrival}] $state]
    }
    puts $report [format "scene %s: skew %.1f ps with the memories counted (limit %.0f)" $scene [expr {$skew_latest - $skew_earliest}] $limit]
  }
  close $report
  return $outside
}

# A hardened block's own clock insertion at a scene, midway between the early
# and the late clock tree path of its model at the smallest input slew. Its
# clock pin is placed that much ahead of the registers, so that the block's
# registers land among the top's.
proc block_clock_insertion {liberty pin} {
  set channel [open $liberty]
  set text [read $channel]
  close $channel
  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0} {
    set start [string first "pin($pin)" $text]
  }
  if {$start < 0} {
    error "no pin $pin in $liberty"
  }
  set values {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set at [string first "timing_type : $kind" $text $start]
    if {$at < 0 || ![regexp -start $at {cell_rise\([^)]*\)\s*\{\s*values\("([-0-9.]+)} $text -> value]} {
      error "no $kind of pin $pin in $liberty"
    }
    lappend values $value
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}

# the insertion that each clock pin of a block adds at a scene, zero for memories
proc pin_insertion {iterm scene} {
  if {![info exists ::bank_master] || [[[$iterm getInst] getMaster] getName] ne $::bank_master} {
    return 0.0
  }
  if {![info exists ::block_insertion($scene)]} {
    set liberty [expr {$scene eq "slow" ? $::bank_liberty : [file join [file dirname $::bank_liberty] atsss_bank_ff.lib]}]
    set ::block_insertion($scene) [block_clock_insertion $liberty [[$iterm getMTerm] getName]]
  }
  return $::block_insertion($scene)
}
