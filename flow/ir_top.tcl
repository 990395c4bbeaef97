source flow/settings.tcl
source flow/settings_back.tcl
set_thread_count $threads
file mkdir $report_dir

# Static drop of the 8-bank top at the typical corner, at which the drop limit
# is read, by the same convention as the bank's own check (flow/ir_bank.tcl):
# every top strap is a source, each macro draws the power that the
# specification states for it, and the other cells toggle in a fifth of the
# cycles. Each bank draws its whole power at its supply pins, the 42.7 mW that
# the bank's own check reads for itself at the same activity (make bank_ir on
# the bank signed off at commit 98c9929), so the drop here is the top's share,
# above the banks' pins.
#
# The bank's abstract gives, beside its M5 straps, the ends of its M1 and M2
# rails at its edge as pieces of its supply pins. No top wire reaches them, and
# the analysis hangs each bank's whole current on such a piece: the check read
# 97.9 % that way on run t21. It therefore reads a copy of the abstract whose
# supply pins keep only the layer at which the top's grid joins them, written
# beside the reports, and the layout from the final DEF, since the database
# carries the abstract within it.
set supply_pin_layer [lindex $bank_pdn_layers 0]
set trimmed_lef $report_dir/6_ir_[file tail $bank_lef]
set channel [open $bank_lef]
set lines [split [read $channel] "\n"]
close $channel
set kept {}
set supply_pin ""
set keep_shapes 1
set dropped 0
foreach line $lines {
  set words [regexp -all -inline {\S+} $line]
  if {[lindex $words 0] eq "PIN" && [lindex $words 1] in [list $power_net $ground_net]} {
    set supply_pin [lindex $words 1]
  } elseif {$supply_pin ne "" && [lindex $words 0] eq "END" && [lindex $words 1] eq $supply_pin} {
    set supply_pin ""
    set keep_shapes 1
  } elseif {$supply_pin ne "" && [lindex $words 0] eq "LAYER"} {
    set keep_shapes [expr {[lindex $words 1] eq $supply_pin_layer}]
    if {!$keep_shapes} {
      continue
    }
  } elseif {$supply_pin ne "" && !$keep_shapes && [lindex $words 0] in {RECT POLYGON VIA}} {
    incr dropped
    continue
  }
  lappend kept $line
}
if {$dropped == 0} {
  error "ir_top: $bank_lef has no supply pin shape off $supply_pin_layer to leave out; the check expects the abstract's rail ends"
}
set channel [open $trimmed_lef w]
puts -nonewline $channel [join $kept "\n"]
close $channel
puts "ir_top: $dropped supply pin shapes off $supply_pin_layer left out of $trimmed_lef"

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef [expr {$lef eq $bank_lef ? $trimmed_lef : $lef}]
}
foreach lib $slow_libs {
  if {$lib eq $bank_liberty} {
    read_liberty [file join [file dirname $bank_liberty] atsss_bank_tt.lib]
  } else {
    read_liberty [string map {_SS_ _TT_} $lib]
  }
}
read_def $final_def
read_sdc $sdc_file
set_propagated_clock [all_clocks]
read_spef $final_spef

set activity 0.2
set_power_activity -global -activity $activity
set_power_activity -input -activity $activity
array set macro_power {fakeram_256x128 1.6e-3 fakeram_256x64 1.0e-3 fakeregfile_128x64 0.8e-3 atsss_bank 42.7e-3}
set block [ord::get_db_block]
set banks 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[info exists macro_power($master)]} {
    set_pdnsim_inst_power -inst [$inst getName] -power $macro_power($master)
    if {$master eq $bank_master} {
      incr banks
    }
  }
}
if {$banks != $num_banks} {
  error "ir_top: $banks banks given their power, expected $num_banks"
}
set ir_report $report_dir/6_ir_drop.rpt
report_power > $ir_report

set supply 0.7
# the top's share of the block's 2 % per rail
set drop_limit 1.0
set over {}
set report [open $ir_report a]
foreach net [list $power_net $ground_net] {
  set voltages $report_dir/6_ir_$net.csv
  analyze_power_grid -net $net -source_type FULL -voltage_file $voltages
  set channel [open $voltages]
  gets $channel
  set worst 0.0
  set place ""
  set points 0
  while {[gets $channel line] >= 0} {
    lassign [split $line ,] instance terminal layer x y voltage
    if {![string is double -strict $voltage]} {
      error "ir_top: unparsed line in $voltages: $line"
    }
    incr points
    set drop [expr {$net eq $power_net ? $supply - $voltage : $voltage}]
    if {$drop > $worst} {
      set worst $drop
      set place "$instance at $x $y um"
    }
  }
  close $channel
  if {$points == 0} {
    error "ir_top: no voltages in $voltages"
  }
  puts $report [format "%s: worst static drop %.2f mV, %.2f %% of %.2f V (limit %.1f %%), at %s, %d points" \
    $net [expr {1000 * $worst}] [expr {100 * $worst / $supply}] $supply $drop_limit $place $points]
  if {100 * $worst / $supply > $drop_limit} {
    lappend over $net
  }
}
close $report
puts "wrote $ir_report"
if {[llength $over] > 0} {
  error "static drop over $drop_limit % on $over, see $ir_report"
}
