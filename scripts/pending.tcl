# rows of the open-items list under the project's own keys
proc pending_reason {key} {
  set file [expr {[info exists ::env(CHECK_PENDING)] ? $::env(CHECK_PENDING) : "signoff/pending"}]
  if {![file isfile $file]} {
    return ""
  }
  set channel [open $file]
  set lines [split [read $channel] "\n"]
  close $channel
  foreach line $lines {
    if {[regexp {^(\S+)\s*(.*)$} $line -> name reason] && $name eq $key} {
      return [expr {$reason eq "" ? "(no reason given)" : $reason}]
    }
  }
  return ""
}

# A miss that the list carries is open, and a row under which nothing fails
# is stale and fails. Returns 1 when the result does not fail the check.
proc judge {key passed text} {
  set reason [pending_reason $key]
  if {$passed && $reason ne ""} {
    puts "FAIL $text, but signoff/pending still lists $key"
    return 0
  }
  if {$passed} {
    puts "PASS $text"
    return 1
  }
  if {$reason ne ""} {
    puts "OPEN $text, listed in signoff/pending as $key: $reason"
    return 1
  }
  puts "FAIL $text"
  return 0
}
