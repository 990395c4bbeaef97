# usage: tclsh scripts/check_slack.tcl REPORT KEY
# fails on negative setup slack in a stage's timing report unless signoff/pending lists KEY
lassign $argv report key
if {$report eq "" || $key eq ""} {
  puts "slack: FAIL, usage: check_slack.tcl REPORT KEY"
  exit 1
}
if {[catch {open $report} channel]} {
  puts "slack: FAIL, no report $report"
  exit 1
}
set text [read $channel]
close $channel

if {![regexp -line {^wns max (-?[0-9.]+)$} $text -> wns] || ![regexp -line {^tns max (-?[0-9.]+)$} $text -> tns]} {
  puts "slack: FAIL, no 'wns max' and 'tns max' lines in $report"
  exit 1
}

set listed ""
if {[file exists signoff/pending]} {
  set channel [open signoff/pending]
  foreach line [split [read $channel] "\n"] {
    if {[lindex $line 0] eq $key} {
      set listed [string trim [string range $line [string length $key] end]]
    }
  }
  close $channel
}

if {$wns >= 0.0} {
  puts "slack: PASS, $key WNS $wns ps, TNS $tns ps"
  if {$listed ne ""} {
    puts "slack: FAIL, signoff/pending still lists $key, which no longer fails"
    exit 1
  }
  exit 0
}
if {$listed ne ""} {
  puts "slack: OPEN, $key WNS $wns ps, TNS $tns ps, listed in signoff/pending: $listed"
  exit 0
}
puts "slack: FAIL, $key WNS $wns ps, TNS $tns ps, and signoff/pending does not list $key"
exit 1
