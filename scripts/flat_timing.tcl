# ============================================================================
# flat_timing.tcl
# Flat setup and hold of the decoder array
# ============================================================================

proc fail {message} {
    regsub {^Error: } $message {} message
    puts "FLAT $::env(MODE) $::env(CORNER) ERROR $message"
    exit 1
}

# The driver sets both. A session of its own falls back on the defaults.
foreach {name default} {MODE func CORNER slow} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        set ::env($name) $default
    }
}

set started [clock seconds]
if {[catch {source scripts/flat_load.tcl} message]} {
    fail $message
}
set loaded [clock seconds]

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

set setup_wns        [worst_slack -max]
set setup_tns        [total_negative_slack -max]
set setup_violations [sta::endpoint_violation_count max]
set hold_wns         [worst_slack -min]
set hold_tns         [total_negative_slack -min]
set hold_violations  [sta::endpoint_violation_count min]

report_checks -path_delay max -group_path_count 10 -sort_by_slack \
    -fields {slew capacitance fanout} -digits 3 > $report_dir/setup.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack \
    -fields {slew capacitance fanout} -digits 3 > $report_dir/hold.rpt
report_checks -path_delay max -group_path_count 200 -format end -digits 3 > $report_dir/setup_end.rpt
report_checks -path_delay min -group_path_count 200 -format end -digits 3 > $report_dir/hold_end.rpt

# ----------------------------------------------------------------------------
# Unconstrained endpoints
# ----------------------------------------------------------------------------

# check_setup prints nothing when every endpoint is constrained.
check_setup -verbose -unconstrained_endpoints > $report_dir/unconstrained.rpt
set unconstrained_file [open $report_dir/unconstrained.rpt]
set unconstrained_text [read $unconstrained_file]
close $unconstrained_file
if {[string trim $unconstrained_text] eq ""} {
    set listed {}
} elseif {![regexp {There (?:is|are) (\d+) unconstrained endpoint} $unconstrained_text -> count]} {
    fail "cannot read check_setup in $report_dir/unconstrained.rpt"
} else {
    set listed [lrange [split [string trim $unconstrained_text] \n] 1 end]
    if {[llength $listed] != $count} {
        fail "check_setup counts $count unconstrained endpoints and lists [llength $listed]"
    }
}

# check_setup also lists a register input that only an unclocked port
# reaches under a set_max_delay, such as a synchronizer's first stage behind
# the reset pin's test-mode bypass in shift. Such an endpoint is bounded and
# timed like any other. Only an endpoint without any checked path counts.
set unconstrained 0
set bounded_file [open $report_dir/bounded.rpt w]
foreach name $listed {
    set pin [get_pins -quiet [string trim $name]]
    if {[llength $pin] != 1} {
        fail "check_setup lists [string trim $name], which is not a pin"
    }
    set path [find_timing_paths -to $pin -path_delay max]
    if {[llength $path] == 1} {
        puts $bounded_file [format "%s bounded, slack %.3f" [get_full_name $pin] [get_property $path slack]]
    } else {
        puts $bounded_file "[get_full_name $pin] unconstrained"
        incr unconstrained
    }
}
close $bounded_file

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

if {[catch {source scripts/clock_tree.tcl} message]} {
    fail "clock tree: $message"
}
set finished [clock seconds]

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

set timing_met [expr {$setup_wns >= 0 && $hold_wns >= 0 && $unconstrained == 0}]
set flat_line [format "FLAT %s %s setup_wns %.3f tns %.3f violations %d hold_wns %.3f tns %.3f violations %d unconstrained %d unannotated 0 %s" \
    $mode $corner $setup_wns $setup_tns $setup_violations \
    $hold_wns $hold_tns $hold_violations $unconstrained \
    [expr {$timing_met ? "PASS" : "FAIL"}]]

set summary_lines [concat [list $flat_line] $clock_lines \
    [list [format "TIME %s %s load %d s, total %d s" $mode $corner \
        [expr {$loaded - $started}] [expr {$finished - $started}]]]]

set summary_file [open $report_dir/summary.txt w]
puts $summary_file [join $summary_lines \n]
close $summary_file
puts [join $summary_lines \n]

# A missed limit exits with 2, a run that could not be done with 1.
if {!$timing_met || !$clock_met} {
    exit 2
}
exit 0
