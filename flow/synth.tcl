# ============================================================================
# synth.tcl
# Yosys synthesis of one level to sky130hd scan flops
# ============================================================================

yosys -import

set level     $::env(LEVEL)
set out_dir   $::env(LEVEL_DIR)
set liberty   $::env(SYNTH_LIB)
set sram_lib  $::env(SRAM_LIB)

# ----------------------------------------------------------------------------
# Read
# ----------------------------------------------------------------------------

read_liberty -lib $liberty
read_liberty -lib $sram_lib

foreach file $::env(RTL_FILES) {
    read_verilog -defer -sv $file
}

# A hardened partition is seen through its ports only.
foreach file [expr {[info exists ::env(BLACKBOX_FILES)] ? $::env(BLACKBOX_FILES) : ""}] {
    read_verilog -sv -lib $file
}

hierarchy -check -top $level

# ----------------------------------------------------------------------------
# Coarse and fine synthesis
# ----------------------------------------------------------------------------

chformal -remove
synth -top $level -flatten -run :fine
synth -top $level -noabc -run fine:check
tee -o $out_dir/reports/synth_check.txt check

# Flip-flops take the name of the register they hold, so that equivalence
# can match them.
splitnets
yosys rename -wire -suffix _reg t:*DFF*
opt -purge

# ----------------------------------------------------------------------------
# Flip-flops
# ----------------------------------------------------------------------------

# dfflibmap may use only these flops, each of which has a scan twin.
set plain_flops {
    dfxtp_1  sdfxtp_1
    dfrtp_1  sdfrtp_1
    dfstp_1  sdfstp_1
    dfrtn_1  sdfrtn_1
    dfbbp_1  sdfbbp_1
    dfbbn_1  sdfbbn_1
}
set dont_use {}
foreach cell {dfxtp_2 dfxtp_4 dfrtp_2 dfrtp_4 dfstp_2 dfstp_4 dfbbn_2
              dfxbp_1 dfxbp_2 dfrbp_1 dfrbp_2 dfsbp_1 dfsbp_2
              edfxtp_1 edfxbp_1 sdf* sedf*} {
    lappend dont_use -dont_use sky130_fd_sc_hd__$cell
}

dfflibmap -liberty $liberty {*}$dont_use
opt

# Every flop becomes its mux-D scan twin. SCD is looped to the flop's own Q
# until the chains are stitched, and SCE is test_se, so that a flop holds
# its value in shift and behaves as before in functional mode.
set map_file $out_dir/scan_map.v
set channel [open $map_file w]
dict for {plain scan} $plain_flops {
    set ports [dict get {
        dfxtp_1 {CLK D Q}
        dfrtp_1 {CLK D RESET_B Q}
        dfstp_1 {CLK D SET_B Q}
        dfrtn_1 {CLK_N D RESET_B Q}
        dfbbp_1 {CLK D RESET_B SET_B Q Q_N}
        dfbbn_1 {CLK_N D RESET_B SET_B Q Q_N}
    } $plain]
    set declarations {}
    set connections {}
    foreach port $ports {
        set direction [expr {[string match Q* $port] ? "output" : "input"}]
        lappend declarations "$direction $port"
        lappend connections ".$port\($port\)"
    }
    lappend connections ".SCD(Q)" ".SCE(1'b0)"
    puts $channel "module sky130_fd_sc_hd__$plain ([join $declarations {, }]);"
    puts $channel "  sky130_fd_sc_hd__$scan _TECHMAP_REPLACE_ ([join $connections {, }]);"
    puts $channel "endmodule"
}
close $channel
techmap -map $map_file
opt_clean

set scan_flops [tee -q -s result.string select -list t:sky130_fd_sc_hd__sdf*]
yosys cd $level
foreach path $scan_flops {
    set cell [string range $path [expr {[string first / $path] + 1}] end]
    connect -nomap -port $cell SCE test_se
}
yosys cd ..

# ----------------------------------------------------------------------------
# Logic mapping
# ----------------------------------------------------------------------------

# A delay-oriented map straight from the fine-grained gates, with no
# full-adder extraction, met the period where the default ABC script missed
# it by more than 2 ns, for 3% more area. The load is in fF.
set constraint_file $out_dir/abc.constr
set channel [open $constraint_file w]
puts $channel "set_driving_cell sky130_fd_sc_hd__buf_1"
puts $channel "set_load 5"
close $channel

setundef -zero
abc -liberty $liberty -constr $constraint_file \
    -dont_use sky130_fd_sc_hd__probe_p_8 -dont_use sky130_fd_sc_hd__probec_p_8 \
    -dont_use sky130_fd_sc_hd__lpflow_* -dont_use sky130_fd_sc_hd__clkbuf_* \
    -dont_use sky130_fd_sc_hd__clkinv_* -dont_use sky130_fd_sc_hd__dlygate* \
    -dont_use sky130_fd_sc_hd__dlymetal* \
    -script "+strash;dch;map -B 0.9;topo;stime -c;buffer -c;upsize -c;dnsize -c"

splitnets
opt_clean -purge
hilomap -singleton -hicell sky130_fd_sc_hd__conb_1 HI -locell sky130_fd_sc_hd__conb_1 LO
insbuf -buf sky130_fd_sc_hd__buf_4 A X

# ----------------------------------------------------------------------------
# Checks and reports
# ----------------------------------------------------------------------------

check -assert -mapped

tee -o $out_dir/reports/synth_stat.txt stat -liberty $liberty -liberty $sram_lib

set flops   [llength [tee -q -s result.string select -list t:sky130_fd_sc_hd__sdf*]]
set gates   [llength [tee -q -s result.string select -list t:sky130_fd_sc_hd__*lclkp*]]
set cells   [llength [tee -q -s result.string select -list t:sky130_fd_sc_hd__*]]
set macros  [llength [tee -q -s result.string select -list t:sky130_sram_* t:mullion_dec]]
set channel [open $out_dir/reports/synth_summary.txt w]
puts $channel "level         $level"
puts $channel "cells         $cells"
puts $channel "scan_flops    $flops"
puts $channel "clock_gates   $gates"
puts $channel "macros        $macros"
close $channel
puts "synth: $level cells $cells flops $flops clock gates $gates macros $macros"

write_verilog -noattr -noexpr -nohex -nodec $out_dir/synth.v
