source [file join [file dirname [info script]] pending.tcl]

set usage "usage: check_slack.tcl REPORT KEY, or check_slack.tcl -corners REPORT STEM"
set corners_mode [expr {[lindex $argv 0] eq "-corners"}]
if {$corners_mode} {
  set argv [lrange $argv 1 end]
}
lassign $argv report key
if {[llength $argv] != 2 || $report eq "" || $key eq ""} {
  puts "FAIL slack, $usage"
  exit 1
}
proc stop {message} {
  puts "FAIL slack, cannot run: $message"
  exit 1
}
if {[catch {open $report} channel]} {
  stop "no report $report"
}
set lines [split [read $channel] "\n"]
close $channel

# summary lines of the timer, in ps
set number 0
foreach line $lines {
  incr number
  foreach name {{wns max} {tns max} {tns min}} {
    if {[string match "$name *" $line]} {
      if {![regexp "^$name (-?\[0-9\]+(\\.\[0-9\]+)?)\$" $line -> value]} {
        stop "line $number of $report not understood: $line"
      }
      set summary([string map {" " _} $name]) $value
    }
  }
}
foreach name {{wns max} {tns max}} {
  if {![info exists summary([string map {" " _} $name])]} {
    stop "no '$name' line in $report"
  }
}

# placement: setup only, under one key
if {!$corners_mode} {
  set passed [judge $key [expr {$summary(wns_max) >= 0.0}] "slack $key WNS $summary(wns_max) ps, TNS $summary(tns_max) ps"]
  exit [expr {!$passed}]
}

# Each corner's table lists the worst slack of every path group, hold groups
# first and then setup groups, which begin with the path delay group when
# there is one. The split is checked against the summary lines below.
set tables {}
set corner ""
set state outside
set number 0
foreach line $lines {
  incr number
  switch $state {
    outside {
      if {[regexp {^corner (\S+)$} $line -> corner]} {
        if {[dict exists $tables $corner]} {
          stop "corner $corner twice in $report"
        }
        dict set tables $corner {}
        set state heading
      }
    }
    heading {
      if {![regexp {^Group\s+Slack$} $line]} {
        stop "line $number of $report is no table heading: $line"
      }
      set state rule
    }
    rule {
      if {![regexp {^-+$} $line]} {
        stop "line $number of $report is no table rule: $line"
      }
      set state rows
    }
    rows {
      if {[string trim $line] eq ""} {
        set state outside
      } elseif {[regexp {^(\S.*\S|\S)\s+(-?[0-9]+(\.[0-9]+)?)$} $line -> group slack]} {
        dict lappend tables $corner [list $group $slack]
      } else {
        stop "line $number of $report not understood: $line"
      }
    }
  }
}
if {$state ni {outside rows}} {
  stop "$report ends inside the table of corner $corner"
}
foreach needed {slow fast} {
  if {![dict exists $tables $needed]} {
    stop "no table for corner $needed in $report"
  }
}
if {![info exists summary(tns_min)]} {
  stop "no 'tns min' line in $report"
}

set worst_setup ""
set any_hold_negative 0
dict for {corner rows} $tables {
  set hold_groups {}
  set setup_groups {}
  set part hold
  set index 0
  foreach row $rows {
    lassign $row group slack
    if {$part eq "hold" && (($group eq "path delay" && $index > 0) || [dict exists $hold_groups $group])} {
      set part setup
    }
    if {$part eq "hold"} {
      dict set hold_groups $group $slack
    } elseif {[dict exists $setup_groups $group]} {
      stop "group $group twice among the setup groups of corner $corner"
    } else {
      dict set setup_groups $group $slack
    }
    incr index
  }
  if {[dict size $hold_groups] == 0 || [dict size $setup_groups] == 0} {
    stop "corner $corner has no hold or no setup groups in $report"
  }
  foreach group [dict keys $hold_groups] {
    if {![dict exists $setup_groups $group]} {
      stop "corner $corner times $group for hold but not for setup"
    }
  }
  set setup($corner) [tcl::mathfunc::min {*}[dict values $setup_groups]]
  set hold($corner) [tcl::mathfunc::min {*}[dict values $hold_groups]]
  set setup_detail($corner) [join [lmap {group slack} $setup_groups {format "%s %s" $group $slack}] ", "]
  set hold_detail($corner) [join [lmap {group slack} $hold_groups {format "%s %s" $group $slack}] ", "]
  if {$worst_setup eq "" || $setup($corner) < $worst_setup} {
    set worst_setup $setup($corner)
  }
  if {$hold($corner) < 0.0} {
    set any_hold_negative 1
  }
}
# the summary's WNS is the worst slack, or zero when every path meets
if {abs($worst_setup - $summary(wns_max)) > 0.05 && abs(min($worst_setup, 0.0) - $summary(wns_max)) > 0.05} {
  stop "the corner tables give a worst setup slack of $worst_setup ps, the summary $summary(wns_max) ps"
}
if {$any_hold_negative != ($summary(tns_min) < 0.0)} {
  stop "the corner tables and the summary's hold TNS of $summary(tns_min) ps disagree"
}

set failed 0
foreach corner [lsort -decreasing [dict keys $tables]] {
  foreach check {setup hold} {
    set slack [set ${check}($corner)]
    set detail [set ${check}_detail($corner)]
    if {![judge ${key}_${check}_$corner [expr {$slack >= 0.0}] "slack ${key}_${check}_$corner $slack ps ($detail)"]} {
      set failed 1
    }
  }
}
exit $failed
