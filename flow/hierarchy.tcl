# The netlist is flat, so module boundaries are recovered from the RTL: each
# instance path becomes a name pattern that matches the cells synthesis made
# inside it. Generate blocks add an index, hence the wildcard after a label.

proc rtl_read_modules {directory} {
  set modules [dict create]
  foreach file [glob -nocomplain -directory $directory *.v *.sv] {
    set channel [open $file]
    set text [read $channel]
    close $channel
    regsub -all {/\*.*?\*/} $text " " text
    regsub -all {//[^\n]*} $text "" text
    foreach chunk [split [regsub -all {\mendmodule\M} $text "\x01"] "\x01"] {
      if {[regexp {\mmodule\s+(\w+)(.*)$} $chunk -> name body]} {
        dict set modules $name $body
      }
    }
  }
  return $modules
}

proc rtl_skip_parens {text position} {
  set depth 0
  set length [string length $text]
  for {set i $position} {$i < $length} {incr i} {
    set char [string index $text $i]
    if {$char eq "("} {
      incr depth
    } elseif {$char eq ")"} {
      incr depth -1
      if {$depth == 0} {
        return [expr {$i + 1}]
      }
    }
  }
  return $length
}

proc rtl_block_labels {body position} {
  set stack {}
  foreach {match label} [regexp -all -inline {\m(?:begin|end)\M(?:\s*:\s*(\w+))?} [string range $body 0 $position]] {
    if {[string match begin* $match]} {
      lappend stack $label
    } else {
      set stack [lrange $stack 0 end-1]
    }
  }
  set labels {}
  foreach label $stack {
    if {$label ne ""} {
      lappend labels "$label*"
    }
  }
  return $labels
}

proc rtl_instances {modules parent} {
  set body [dict get $modules $parent]
  set instances {}
  foreach child [dict keys $modules] {
    foreach range [regexp -all -inline -indices "\\m$child\\M" $body] {
      set position [expr {[lindex $range 1] + 1}]
      set rest [string range $body $position end]
      if {[regexp {^\s*#\s*\(} $rest]} {
        set position [rtl_skip_parens $body [expr {$position + [string first "(" $rest]}]]
        set rest [string range $body $position end]
      }
      if {[regexp {^\s*(\w+)\s*(?:\[[^\]]*\]\s*)?\(} $rest -> instance]} {
        set labels [rtl_block_labels $body [lindex $range 0]]
        lappend instances $child [join [concat $labels [list $instance]] .]
      }
    }
  }
  return $instances
}

proc rtl_instance_patterns {modules top target {prefix ""}} {
  set patterns {}
  foreach {child instance} [rtl_instances $modules $top] {
    set path [expr {$prefix eq "" ? $instance : "$prefix.$instance"}]
    if {$child eq $target} {
      lappend patterns $path
    } else {
      lappend patterns {*}[rtl_instance_patterns $modules $child $target $path]
    }
  }
  return $patterns
}

proc plain_name {name} {
  return [string map {/ . \\ ""} $name]
}

proc name_in_patterns {name patterns} {
  set name [plain_name $name]
  foreach pattern $patterns {
    if {[string match "$pattern.*" $name]} {
      return 1
    }
  }
  return 0
}

# Synthesis names registers only, so a unit's logic is taken to be the cone
# that feeds its registers back to the nearest registers.
proc unit_cells {block module} {
  set patterns [rtl_instance_patterns [rtl_read_modules $::rtl_dir] $::design $module]
  set cells {}
  set nets {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set data [$inst findITerm D]
    if {$data ne "NULL" && [$master isSequential] && [name_in_patterns [$inst getName] $patterns]} {
      lappend cells $inst
      lappend nets [$data getNet]
    }
  }
  set seen {}
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {$inst in $seen || [[$inst getMaster] isBlock] || [[$inst getMaster] isSequential]} {
        continue
      }
      lappend seen $inst
      lappend cells $inst
      foreach pin [$inst getITerms] {
        if {[$pin isInputSignal]} {
          lappend nets [$pin getNet]
        }
      }
    }
  }
  return $cells
}
