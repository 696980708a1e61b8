# Hand-off netlist and SPEF timed flat, against sign-off's worst slack

source flow/settings.tcl

proc setting {name {default ""}} {
  expr {[info exists ::env($name)] ? $::env($name) : $default}
}

proc fail {message} {
  puts stderr "CHECK SPEF ERROR: $message"
  exit 1
}

set step [setting CHECK_STEP]
if {$step ni {flat compare}} {
  fail "give CHECK_STEP=flat or compare"
}
set modes {func shift}
set corners {SS TT FF}

# one mode at one corner
if {$step eq "flat"} {
  set mode [setting SPEF_MODE]
  set corner [setting SPEF_CORNER]
  if {$mode ni $modes || $corner ni $corners} {
    fail "give SPEF_MODE=[join $modes |] and SPEF_CORNER=[join $corners |]"
  }
  set netlist [setting NETLIST_FILE $build_dir/handoff/$design.v]
  set spef_file [setting SPEF_FILE $build_dir/handoff/$design.spef]
  set result_file [setting RESULT_FILE]
  set_thread_count [setting THREADS 4]

  # The LEFs mark the RAMs as macros, which the port budgets' mean clock
  # arrival leaves out only where the timer holds a database.
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $ram_lefs] {
    read_lef $lef
  }
  # The timer passes no clock edge through the kit's clock gate while its SE
  # is held high, because of the when condition on the gate's clock arcs. In
  # shift mode the registers behind every gate would drop out of the port
  # budgets' mean arrival and input paths moved by up to 7 ps, so we read
  # copies without the condition, as sign-off does.
  set liberty_dir [file dirname $result_file]/liberty
  file mkdir $liberty_dir
  foreach library $liberty_files {
    set library [string map [list _SS_ _${corner}_] $library]
    if {[string match *_SEQ_* $library]} {
      set channel [open $library]
      set text [read $channel]
      close $channel
      set count [regsub -all {\n\s*when : "\(ENA\) \+ \(!ENA \* SE\)";} $text "" text]
      if {$count == 0} {
        fail "$library: no clock gate arc with a when condition"
      }
      set library $liberty_dir/[file tail $library]
      set channel [open $library.[pid] w]
      puts -nonewline $channel $text
      close $channel
      file rename -force $library.[pid] $library
    }
    read_liberty $library
  }
  read_verilog $netlist
  link_design $design

  # The port budgets need the extracted clock tree while the constraints are
  # read, and a load set after the first arrival reaches the timer only once
  # the SPEF is read again.
  read_spef $spef_file
  set ::clock_tree_built 1
  read_sdc [setting CONSTRAINTS constraints]/$mode.sdc
  set_propagated_clock [all_clocks]
  set_operating_conditions -analysis_type on_chip_variation
  set sta_recovery_removal_checks_enabled 1
  set sta_gated_clock_checks_enabled 1
  read_spef $spef_file

  set_cmd_units -time ns
  set reference [lmap key [array names ::clock_arrival::chosen] { lindex [split $key ,] 1 }]
  set figures [list mode $mode corner $corner netlist $netlist parasitics $spef_file reference $reference]
  # The path is read before the next search, which frees it.
  foreach {side check} {max setup min hold} {
    set slack [worst_slack -$side]
    set paths [find_timing_paths -path_delay $side]
    if {![llength $paths]} {
      fail "$mode $corner: no $check path"
    }
    set path [lindex $paths 0]
    set ends [list [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    lappend figures $check $slack ${check}_path $ends
  }
  set channel [open $result_file.new w]
  puts $channel $figures
  close $channel
  file rename -force $result_file.new $result_file
  exit
}

# every mode and corner against report.json
package require json
set report_file [setting SIGNOFF_REPORT build/signoff/$design/report.json]
set result_dir [setting RESULT_DIR]
set tolerance [setting SPEF_TOLERANCE_PS 1.0]
if {![file exists $report_file]} {
  fail "no sign-off report $report_file"
}
set channel [open $report_file]
set report [json::json2dict [read $channel]]
close $channel
if {![dict exists $report figures]} {
  fail "$report_file holds no figures"
}
set signoff [dict get $report figures]

# The figures count only for the layout and constraints that sign-off judged.
set rows {}
set failures {}
set def_file [setting DEF_FILE $build_dir/6_final.def]
set constraints [setting CONSTRAINTS constraints]
foreach file [list $def_file $constraints/func.sdc $constraints/shift.sdc] {
  if {![dict exists $report inputs $file]} {
    lappend failures "$file is not among the inputs of $report_file"
  } elseif {![file exists $file]} {
    lappend failures "no file $file"
  } elseif {[lindex [exec sha256sum $file] 0] ne [dict get $report inputs $file]} {
    lappend failures "$file is not the one that sign-off judged"
  }
}

foreach mode $modes {
  foreach corner $corners {
    set result_file $result_dir/${mode}_$corner.tcl
    set flat {}
    if {[file exists $result_file]} {
      set channel [open $result_file]
      set flat [read $channel]
      close $channel
    }
    foreach check {setup hold} {
      set figure ${check}_slack_${mode}_${corner}_ns
      if {![dict exists $signoff $figure]} {
        lappend failures "$mode $corner $check: no figure $figure in $report_file"
        continue
      }
      if {![dict exists $flat $check]} {
        lappend failures "$mode $corner $check: no flat result in $result_file"
        continue
      }
      set reference [expr {1000.0 * [dict get $signoff $figure]}]
      set handoff [expr {1000.0 * [dict get $flat $check]}]
      set difference [expr {$handoff - $reference}]
      lappend rows [list $mode $corner $check $reference $handoff $difference]
      if {abs($difference) > $tolerance} {
        lappend failures [format "%s %s %s: sign-off %.3f ps, hand-off %.3f ps, %+.3f ps against %.1f (worst path %s)" \
          $mode $corner $check $reference $handoff $difference $tolerance [join [dict get $flat ${check}_path] " to "]]
      }
    }
  }
}

puts "sign-off $report_file ([dict get $report version], verdict [dict get $report verdict])"
puts [format "%-6s %-6s %-6s %12s %12s %11s" mode corner check sign-off hand-off difference]
foreach row $rows {
  puts [format "%-6s %-6s %-6s %12.3f %12.3f %+11.3f" {*}$row]
}
foreach failure $failures {
  puts "FAIL: $failure"
}
if {[llength $failures]} {
  puts "CHECK SPEF FAIL: [llength $failures] above, tolerance $tolerance ps"
  exit 1
}
puts "CHECK SPEF PASS: 12 figures within $tolerance ps"
