# ============================================================================
# views.tcl
# Abstract LEF and one-corner Liberty view of a level
# ============================================================================

source $::env(FLOW_DIR)/load.tcl
load_design $level_dir/$::env(STAGE).odb 0
set view_dir $level_dir
if {[info exists ::env(VIEW_DIR)]} {
    set view_dir $::env(VIEW_DIR)
}
file mkdir $view_dir

# The routed partition is timed with the wires extracted for the view's
# corner, a placed one with estimates.
if {$::env(STAGE) eq "final"} {
    set spef [dict get {slow final_slow.spef fast final_fast.spef typical final.spef} $::env(CORNERS)]
    read_spef $level_dir/$spef
} else {
    estimate_parasitics -placement
}

# The model would count the clock port's driving cell into every arc, so
# the inputs are driven ideally. The source latency is the top's to add.
set_drive 0 [all_inputs]
set_clock_latency -source 0 [all_clocks]

if {$::env(VIEW) eq "lef"} {
    source $::env(FLOW_DIR)/antenna.tcl
    write_abstract_lef -bloat_occupied_layers $view_dir/$level.abstract.lef

    # The obstructions end where the stage's shapes end, 545.56 um wide on
    # the clock tree and 548.05 um once filled, and sign-off compares the
    # top's abstract with the one it was laid out on (R21). Each is widened
    # to the whole outline, so that the abstract is the same at every stage.
    set channel [open $view_dir/$level.abstract.lef r]
    set text [read $channel]
    close $channel
    if {![regexp {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;} $text -> width height]} {
        error "views: no SIZE in $view_dir/$level.abstract.lef"
    }
    set start [string first "  OBS" $text]
    if {$start < 0} {
        error "views: no OBS in $view_dir/$level.abstract.lef"
    }
    set obstructions [regsub -all {RECT\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s*;} \
                          [string range $text $start end] "RECT  0 0 $width $height ;"]
    set channel [open $view_dir/$level.abstract.lef w]
    puts -nonewline $channel "[string range $text 0 [expr {$start - 1}]]$obstructions"
    close $channel

    add_gate_area $view_dir/$level.abstract.lef $view_dir/$level.lef
} else {
    set corner $::env(CORNERS)
    set view   $view_dir/${level}_$corner.lib
    write_timing_model -library_name ${level}_$corner -cell_name $level $view

    # Before the tree is built, this OpenSTA still writes the delay of the
    # unbuffered clock net (about 17 ns at the slow corner) as the block's
    # clock tree path, which the top would take as insertion delay. Views
    # of stages before the tree leave those arcs out.
    if {[scan $::env(STAGE) %d] < 4} {
        set channel [open $view r]
        set lines [split [read $channel] "\n"]
        close $channel
        set kept {}
        set group {}
        set depth 0
        foreach line $lines {
            if {$depth == 0 && ![regexp {^\s*timing\(\)\s*\{} $line]} {
                lappend kept $line
                continue
            }
            lappend group $line
            incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
            if {$depth == 0} {
                if {![string match *_clock_tree_path* [join $group]]} {
                    lappend kept {*}$group
                }
                set group {}
            }
        }
        set channel [open $view w]
        puts -nonewline $channel [join $kept "\n"]
        close $channel
    }
}
