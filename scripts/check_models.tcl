# The block and its model read the same constraints, so they differ only by
# the model's table lookup and by the load of the clock port's driver, which
# sees the model's clock pin in place of the tree's root net. That came to
# 2.8 ps at most on the closed layout, so 5 ps leaves room for it and stays
# well below the 21 ps of setup uncertainty.
set tolerance 5.0

if {[llength $argv] < 2} {
  puts "usage: tclsh scripts/check_models.tcl FOLDER LABEL..."
  exit 2
}
set folder [lindex $argv 0]
set labels [lrange $argv 1 end]
set groups {cls n6 tun acc prb ahb}

set failures 0
set passes 0
proc fail {text} {
  puts "FAIL models $text"
  incr ::failures
}

# worst setup and hold of each group over its inputs and outputs
proc read_table {file} {
  set worst {}
  set channel [open $file]
  gets $channel header
  if {$header ne "group\tside\tsetup\thold"} {
    close $channel
    error "$file does not start with a slack table header"
  }
  while {[gets $channel line] >= 0} {
    lassign [split $line \t] group side setup hold
    foreach check {setup hold} {
      set value [set $check]
      if {![string is double -strict $value]} {
        continue
      }
      if {![dict exists $worst $group $check] || $value < [dict get $worst $group $check]} {
        dict set worst $group $check $value
      }
    }
  }
  close $channel
  return $worst
}

puts [format "%-14s %-5s %-6s %9s %9s %7s" label group check block model diff]
foreach label $labels {
  set tables {}
  foreach view {block model} {
    set file $folder/${label}_$view.tsv
    if {![file isfile $file]} {
      fail "$label: cannot run, no $file"
      continue
    }
    if {[catch {dict set tables $view [read_table $file]} message]} {
      fail "$label: cannot run, $message"
    }
  }
  if {[dict size $tables] != 2} {
    continue
  }
  foreach group $groups {
    foreach check {setup hold} {
      set values {}
      foreach view {block model} {
        if {[dict exists $tables $view $group $check]} {
          lappend values [dict get $tables $view $group $check]
        }
      }
      if {[llength $values] != 2} {
        fail "$label $group $check: cannot run, a timed path is missing in the block or the model"
        continue
      }
      lassign $values block model
      set difference [expr {$model - $block}]
      puts [format "%-14s %-5s %-6s %9.1f %9.1f %+7.1f" $label $group $check $block $model $difference]
      if {abs($difference) > $tolerance} {
        fail [format "%s %s %s: model %.1f ps against the block's %.1f ps, %+.1f ps, beyond %.1f ps" \
          $label $group $check $model $block $difference $tolerance]
      } else {
        incr passes
      }
    }
  }
}

puts "models: $passes within $tolerance ps, $failures failed"
exit [expr {$failures > 0 || $passes == 0 ? 1 : 0}]
