# ============================================================================
# flat_load.tcl
# Both levels linked flat with parasitics and constraints
# ============================================================================

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set mode       [setting MODE func]
set corner     [setting CORNER slow]
set dec_run    [setting DEC_RUN build/signoff/mullion_dec]
set top_run    [setting TOP_RUN build/signoff/mullion_t1]
set pdk_root   [setting PDK_ROOT /opt/pdk]
set sram_lib   [setting SRAM_LIB build/sram/sky130_sram_2kbyte_1rw1r_32x512_8.lib]
set report_dir [setting REPORT_DIR build/flat/${mode}_$corner]

if {$mode ni {func bist shift}} {
    error "unknown mode $mode, expected func, bist or shift"
}
set corner_names {slow ss_100C_1v60 fast ff_n40C_1v95}
if {![dict exists $corner_names $corner]} {
    error "unknown corner $corner, expected slow or fast"
}
set corner_name [dict get $corner_names $corner]

set cell_lib    $pdk_root/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner_name.lib
set dec_netlist $dec_run/layout/final.v
set top_netlist $top_run/layout/final.v
set dec_spef    $dec_run/parasitics/$corner_name.spef
set top_spef    $top_run/parasitics/$corner_name.spef
set sdc_file    [setting SDC_FILE constraints/mullion_t1.$mode.sdc]

foreach file [list $cell_lib $sram_lib $dec_netlist $top_netlist $dec_spef $top_spef $sdc_file] {
    if {![file readable $file]} {
        error "missing input $file"
    }
}
file mkdir $report_dir

# ----------------------------------------------------------------------------
# Views and netlists
# ----------------------------------------------------------------------------

# The partition is read as its netlist, never as its Liberty view, so that
# paths inside it are timed.
read_liberty $cell_lib
read_liberty $sram_lib
read_verilog $dec_netlist
read_verilog $top_netlist
link_design mullion_t1

foreach index {0 1 2 3} {
    set partition [get_cells -quiet u_dec$index]
    if {[llength $partition] != 1
        || [get_property $partition ref_name] ne "mullion_dec"
        || ![get_property $partition is_hierarchical]} {
        error "u_dec$index is not linked to the partition netlist $dec_netlist"
    }
}

# Tap and fill cells have no timing view. Any other cell that the link
# left as a black box would drop its paths without a word.
set references {}
foreach instance [get_cells -hierarchical *] {
    if {![get_property $instance is_hierarchical]} {
        dict incr references [get_property $instance ref_name]
    }
}
set black_boxes {}
dict for {reference count} $references {
    if {[string match sky130_fd_sc_hd__tapvpwrvgnd_* $reference]
        || [string match sky130_fd_sc_hd__fill_* $reference]} {
        continue
    }
    if {[llength [get_lib_cells -quiet */$reference]] == 0} {
        lappend black_boxes "$reference ($count)"
    }
}
if {[llength $black_boxes]} {
    error "cells without a timing view: [join $black_boxes {, }]"
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The top is read first. Each partition port net then joins the network of
# the top net above it, so the boundary nets are whole.
proc read_parasitics {} {
    sta::redirect_string_begin
    set failed [catch {
        read_spef $::top_spef
        foreach index {0 1 2 3} {
            read_spef -path u_dec$index $::dec_spef
        }
    } message]
    set messages [sta::redirect_string_end]
    if {$failed} {
        error "read_spef: $message"
    }
    if {[regexp -line {^(Warning|Error).*$} $messages line]} {
        error "parasitics do not match the netlists: $line"
    }
}

read_parasitics

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The SDC measures port budgets from the propagated clock once the tree
# exists, as at sign-off.
set ::clock_tree_built 1
read_sdc $sdc_file
foreach clock [all_clocks] {
    if {![get_property $clock is_virtual]} {
        set_propagated_clock $clock
    }
}

# The timer keeps the reduced nets from the SDC's first arrival query on, and
# a port load set after that query would not reach them. Reading the
# parasitics again rebuilds them.
read_parasitics

# ----------------------------------------------------------------------------
# Annotation
# ----------------------------------------------------------------------------

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]

set annotation_file [open $report_dir/parasitics.rpt w]
puts $annotation_file $annotation
close $annotation_file

if {![regexp {Found \d+ unannotated drivers} $annotation]
    || ![regexp {Found \d+ partially unannotated drivers} $annotation]} {
    error "cannot read report_parasitic_annotation"
}

# A driver without a load (a tie cell's unused output, an unread port) has
# nothing to annotate. Every other listed driver fails the run.
set unannotated {}
set section ""
foreach line [split $annotation \n] {
    if {[regexp {^Found} $line]} {
        set section $line
        continue
    }
    set name [string trim $line]
    if {$name eq ""} {
        continue
    }
    # A partly annotated driver is followed by its missing loads, indented
    # one step further.
    if {[string match "*partially*" $section]} {
        if {![string match "  *" $line]} {
            lappend unannotated "$name (partly)"
        }
        continue
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin]} {
        set net [get_nets -quiet -of_objects $pin]
    } elseif {[llength [get_ports -quiet $name]]} {
        set net [get_nets -quiet $name]
    } else {
        error "report_parasitic_annotation lists $name, which is not in the netlist"
    }
    if {[llength $net] == 0 || $net eq "NULL"} {
        continue
    }
    set loads 0
    foreach connected [sta::net_connected_pins_sorted $net] {
        if {[$connected is_load]} {
            incr loads
        }
    }
    if {$loads > 0} {
        lappend unannotated $name
    }
}
if {[llength $unannotated]} {
    error "[llength $unannotated] loaded nets without parasitics, first [lindex $unannotated 0]"
}
