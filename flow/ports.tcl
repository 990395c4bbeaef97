# Every port that switches gets a buffer of its own between the pin and the
# logic: inputs feed only buffers, and outputs are driven by a buffer that
# drives nothing else. Clock inputs and ports that drive nothing or are tied
# are left out.

proc is_port_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

proc clock_port_names {} {
  set names {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend names [get_full_name $source]
    }
  }
  return $names
}

proc is_tie {inst} {
  return [string match TIE* [[$inst getMaster] getName]]
}

# ports whose net reaches logic without a buffer, with the reason
proc unbuffered_ports {block} {
  set clocks [clock_port_names]
  set gaps {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK} || $name in $clocks} {
      continue
    }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$iterm isInputSignal]} {
        lappend loads [$iterm getInst]
      }
    }
    if {[$bterm getIoType] eq "INPUT"} {
      foreach inst $loads {
        if {![is_port_buffer $inst]} {
          lappend gaps [list $name "feeds [$inst getName]"]
          break
        }
      }
    } elseif {[$bterm getIoType] eq "OUTPUT"} {
      if {$driver eq "" || [is_tie $driver]} {
        continue
      }
      if {![is_port_buffer $driver]} {
        lappend gaps [list $name "driven by [$driver getName]"]
      } elseif {[llength $loads] > 0 || [llength [$net getBTerms]] > 1} {
        lappend gaps [list $name "shares its buffer with [llength $loads] loads"]
      }
    } else {
      lappend gaps [list $name "is [$bterm getIoType]"]
    }
  }
  return $gaps
}

# A port buffer joins the region of the port stage that it serves, so that it
# stays in the port's strip. Buffer and port net are kept from later repair,
# which would otherwise take the buffer out again or put hold cells between
# it and the pin.
# With skip_supplies the supply ports are passed over: their nets reach
# every buffer of the block, which would all be marked do-not-touch and kept
# from every later repair. The 4-bank block's flow, released so, keeps them.
proc keep_port_buffers {block {skip_supplies 0}} {
  set joined 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {$skip_supplies && [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set buffered 0
    foreach iterm [$net getITerms] {
      if {[is_port_buffer [$iterm getInst]]} {
        set buffered 1
      }
    }
    if {$buffered && [$net getSigType] eq "SIGNAL"} {
      $net setDoNotTouch 1
    }
    foreach iterm [$net getITerms] {
      set buffer [$iterm getInst]
      if {![is_port_buffer $buffer]} {
        continue
      }
      $buffer setDoNotTouch 1
      if {[$buffer getRegion] ne "NULL"} {
        continue
      }
      set inner [expr {[$bterm getIoType] eq "INPUT" ? [[$buffer getFirstOutput] getNet] : [[buffer_input $buffer] getNet]}]
      if {$inner eq "NULL"} {
        continue
      }
      foreach other [$inner getITerms] {
        set region [[$other getInst] getRegion]
        if {$region ne "NULL"} {
          $region addInst $buffer
          incr joined
          break
        }
      }
    }
  }
  return $joined
}

proc buffer_input {buffer} {
  foreach pin [$buffer getITerms] {
    if {[$pin isInputSignal]} {
      return $pin
    }
  }
  return NULL
}

# buffer_ports leaves out some ports (ports under case analysis, for one), and
# repair may change others: each is given its own buffer by hand
proc mend_port_buffers {block cell} {
  set mended 0
  foreach gap [unbuffered_ports $block] {
    set name [lindex $gap 0]
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    set safe [regsub -all {[^A-Za-z0-9_]} $name _]
    if {[$bterm getIoType] eq "INPUT"} {
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        }
      }
      insert_buffer -buffer_cell $cell -load_pins $loads -buffer_name port_buffer_$safe -net_name port_net_$safe
    } else {
      # the new buffer drives the port alone: other loads go back to the driver
      set buffer [insert_buffer -buffer_cell $cell -net [$net getName] -buffer_name port_buffer_$safe -net_name port_net_$safe]
      set buffer [[ord::get_db_block] findInst [get_full_name $buffer]]
      set inner [[buffer_input $buffer] getNet]
      set outer [[$buffer getFirstOutput] getNet]
      foreach iterm [$outer getITerms] {
        if {[$iterm getInst] ne $buffer} {
          $iterm disconnect
          $iterm connect $inner
        }
      }
    }
    incr mended
  }
  return $mended
}

proc report_port_buffers {block file stage} {
  set gaps [unbuffered_ports $block]
  set buffers 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[is_port_buffer [$iterm getInst]]} {
        incr buffers
        break
      }
    }
  }
  set report [open $file w]
  puts $report "$stage: $buffers ports with a buffer, [llength $gaps] ports that switch without one"
  foreach gap $gaps {
    puts $report [join $gap " "]
  }
  close $report
  puts "ports: $buffers with a buffer, [llength $gaps] without"
  return [llength $gaps]
}
