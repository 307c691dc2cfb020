# ============================================================================
# sram_views.tcl
# Run-time copies of the SRAM Liberty and LEF
# ============================================================================

lassign $argv source_lib source_lef out_lib out_lef

# Liberty without the pin slew limit
# The macro's 0.04 ns limit on addr, wmask and the like lies below what any
# driver meets at the slow corner, so repair_design stops on it (RSZ-0090).
# The SDC sets a max transition for these pins instead.
set channel [open $source_lib r]
set lines {}
set removed 0
foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*max_transition\s*:\s*0\.04\s*;\s*$} $line]} {
        incr removed
        continue
    }
    lappend lines $line
}
close $channel
if {$removed == 0} {
    error "sram_views: no 0.04 ns max_transition found in $source_lib"
}

file mkdir [file dirname $out_lib]
set channel [open $out_lib.tmp w]
puts -nonewline $channel [join $lines "\n"]
close $channel
file rename -force $out_lib.tmp $out_lib
puts "sram_views: $removed max_transition lines removed"

# LEF with gate area on every input pin
source [file join [file dirname [info script]] antenna.tcl]
add_gate_area $source_lef $out_lef
