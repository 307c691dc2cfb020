# ============================================================================
# mullion_t1.toml
# Sign-off configuration of the decoder array top
# ============================================================================

include = "signoff/mullion_t1.limits.toml"
design  = "design.json"

# The strip is read flat with four partitions and eight SRAMs, about five
# times the partition's layout, so every tool gets four times its time.
patience = 4

# The layout checks read the final database. A run with -D stage=3_place
# judges the placed one, which continuous integration does for the
# partition.
[vars]
stage = "final"
dec   = "build/mullion_dec"

[files]
synth = "build/mullion_t1/synth.v"
odb   = "build/mullion_t1/$stage.odb"
gds   = "build/mullion_t1/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/mullion_t1.func.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/mullion_t1.bist.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mullion_t1.shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The flow's run-time copy of the LEF gives every input pin a gate area,
# which the shipped view lacks, so that antenna repair sees these nets.
[[macro]]
name  = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef   = "build/sram/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name = "mullion_dec"
lef  = "$dec/mullion_dec.lef"
gds  = "$dec/final.gds"
lib  = { slow = "$dec/mullion_dec_slow.lib", typical = "$dec/mullion_dec_typical.lib", fast = "$dec/mullion_dec_fast.lib" }

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

# The view limits these SRAM inputs to 0.04 ns, the edge of its own tables,
# which no driver meets at the slow corner. They are held to the SDC's
# max transition instead.
[[timing.macro_pin]]
name   = ["u_segmem*/addr0*", "u_segmem*/addr1*", "u_segmem*/wmask0*",
          "u_coefmem*/addr0*", "u_coefmem*/addr1*", "u_coefmem*/wmask0*"]
reason = "the SRAM view's 40 ps input slew limit lies below what any driver reaches at ss_100C_1v60"

# Ports that the specification gives no budget: clocks, resets and test
# pins in every mode, the scan pins outside shift, which are bounded with
# 1 ns outside the strip, and the functional ports in shift, which take the
# scan pins' 20 ns.
[[timing.port]]
name      = "clk_*"
driver    = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name      = "rst_*"
driver    = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name      = "test_*"
driver    = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name      = "scan_*"
modes     = ["func", "bist"]
input_ns  = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver    = "sky130_fd_sc_hd__buf_4"
load_ff   = 10

[[timing.port]]
name      = "seg_*"
modes     = ["shift"]
input_ns  = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver    = "sky130_fd_sc_hd__buf_4"
load_ff   = 10

[[timing.port]]
name      = "coef_*"
modes     = ["shift"]
input_ns  = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver    = "sky130_fd_sc_hd__buf_4"
load_ff   = 10

[[timing.port]]
name      = "reg_*"
modes     = ["shift"]
input_ns  = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver    = "sky130_fd_sc_hd__buf_4"
load_ff   = 10

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

# The test mode entry comes first. In shift both reset pins bypass their
# synchronizers and reach every register.
[[crossing]]
scheme = "other"
modes  = ["shift"]
from   = ["rst_core_n", "rst_reg_n"]
reason = "in test mode the reset pins drive every register directly, and the tester changes them only between loads"

# resets
[[crossing]]
scheme = "reset"
modes  = ["func", "bist"]
from   = ["rst_core_n"]
to     = ["u_core_reset_sync.stage1_reg", "u_core_reset_sync.stage2_reg"]
reason = "core reset, asserted asynchronously and released through its two-stage synchronizer"

[[crossing]]
scheme = "reset"
modes  = ["func", "bist"]
from   = ["rst_reg_n"]
to     = ["u_reg_reset_sync.stage1_reg", "u_reg_reset_sync.stage2_reg"]
reason = "register reset, asserted asynchronously and released through its two-stage synchronizer"

[[crossing]]
scheme = "reset"
modes  = ["func", "bist"]
from   = ["u_core_reset_sync.stage2_reg"]
to     = ["u_regs.u_core_reset_catch.stage1_reg", "u_regs.u_core_reset_catch.stage2_reg"]
reason = "core reset caught in the register block by its assertion, however short, and released through two clk_reg stages"

# BIST start handshake
[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.start_request_reg"]
reason = "four-phase start request, a level held until acknowledged, through mullion_sync into the sequencer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_bist.start_acknowledge_reg"]
reason = "four-phase acknowledge, a level held until the request falls, through mullion_sync into the register block"

[[crossing]]
scheme = "qualified"
from   = ["u_bist.start_completed_reg"]
to     = ["u_regs.done_reg", "u_regs.refused_reg"]
reason = "run outcome, held through core reset, cleared only while the synchronized request is low and set only at the end of a run; the register block samples it only while its own request is up, which it raises only after seeing the acknowledge low, so the outcome cannot change then"

# status into the register block
[[crossing]]
scheme = "synchroniser"
from   = ["u_dispatch.error_flags[*]_reg"]
reason = "sticky ERROR bits, each through its own synchronizer, each rising at most once until core reset"

[[crossing]]
scheme = "synchroniser"
from   = ["u_bist.startup[0]_reg"]
reason = "core-active level, which holds CORE_RESET until the core's registers have left reset; the reset's assertion reaches CORE_RESET through u_regs.u_core_reset_catch, so a low phase missed between two clk_reg edges loses nothing"

# The lane select and byte index leave clk_reg registers and return, through
# the lanes, to clk_reg registers, so they form no crossing.
[[crossing]]
scheme = "qualified"
from   = ["u_segmem*.u_check*.misr[*]_reg", "u_segmem*.u_check*.pass_reg",
          "u_coefmem*.u_check*.misr[*]_reg", "u_coefmem*.u_check*.pass_reg"]
to     = ["u_regs.reg_rdata[*]_reg"]
reason = "checker results, changed only during a run and taken from the pass flags and the read-back lanes only while DONE, which follows the synchronized acknowledge, is set"

# ----------------------------------------------------------------------------
# Benches
# ----------------------------------------------------------------------------

# The design's bench already has the twelve runs that it may have, so the
# other BIST fault runs stand here: a fault on the read data of each port of
# every SRAM, and the faults between cells. A pass flag held high in one
# checker is masked by the other port's checker under a stuck cell, so only
# a fault on one port finds it. The stuck cells of fault.hex run in the
# project's own campaign (test.mk, test-bist). Such a bench is run by the
# coverage and mutants checks, not by the bench check, and does not count
# at a release.
[[extra_bench]]
top      = "mullion_t1_tb"
files    = ["tb/mullion_t1_tb.sv", "tb/sky130_sram_2kbyte_1rw1r_32x512_8.v"]
plusargs = ["+test=bist_resets +sram_fault_instance=u_coefmem2 +sram_fault_address=197 +sram_fault_bit=14 +sram_fault_value=0 +sram_fault_port=0",
            "+test=bist_fault +sram_fault_instance=u_segmem0 +sram_fault_port=0 +sram_fault_address=363 +sram_fault_bit=21 +sram_fault_value=0",
            "+test=bist_fault +sram_fault_instance=u_segmem0 +sram_fault_port=1 +sram_fault_address=218 +sram_fault_bit=31 +sram_fault_value=0",
            "+test=bist_fault +sram_fault_instance=u_segmem1 +sram_fault_port=0 +sram_fault_address=414 +sram_fault_bit=15 +sram_fault_value=1",
            "+test=bist_fault +sram_fault_instance=u_segmem1 +sram_fault_port=1 +sram_fault_address=93 +sram_fault_bit=16 +sram_fault_value=0",
            "+test=bist_fault +sram_fault_instance=u_segmem2 +sram_fault_port=0 +sram_fault_address=490 +sram_fault_bit=27 +sram_fault_value=1",
            "+test=bist_fault +sram_fault_instance=u_segmem2 +sram_fault_port=1 +sram_fault_address=157 +sram_fault_bit=22 +sram_fault_value=0",
            "+test=bist_fault +sram_fault_instance=u_segmem3 +sram_fault_port=0 +sram_fault_address=467 +sram_fault_bit=12 +sram_fault_value=0",
            "+test=bist_fault +sram_fault_instance=u_segmem3 +sram_fault_port=1 +sram_fault_address=453 +sram_fault_bit=25 +sram_fault_value=0",
            "+test=bist_fault +sram_fault_instance=u_coefmem0 +sram_fault_port=0 +sram_fault_address=59 +sram_fault_bit=31 +sram_fault_value=0",
            "+test=bist_fault +sram_fault_instance=u_coefmem0 +sram_fault_port=1 +sram_fault_address=398 +sram_fault_bit=13 +sram_fault_value=0",
            "+test=bist_fault +sram_fault_instance=u_coefmem1 +sram_fault_port=0 +sram_fault_address=64 +sram_fault_bit=19 +sram_fault_value=1",
            "+test=bist_fault +sram_fault_instance=u_coefmem1 +sram_fault_port=1 +sram_fault_address=289 +sram_fault_bit=9 +sram_fault_value=0",
            "+test=bist_fault +sram_fault_instance=u_coefmem2 +sram_fault_port=1 +sram_fault_address=411 +sram_fault_bit=15 +sram_fault_value=0",
            "+test=bist_fault +sram_fault_instance=u_coefmem3 +sram_fault_port=0 +sram_fault_address=305 +sram_fault_bit=2 +sram_fault_value=0",
            "+test=bist_fault +sram_fault_instance=u_coefmem3 +sram_fault_port=1 +sram_fault_address=226 +sram_fault_bit=9 +sram_fault_value=1",
            "+test=bist_fault +sram_fault_instance=u_segmem1 +sram_fault_kind=coupling_rise +sram_fault_aggressor=64 +sram_fault_address=315 +sram_fault_bit=5 +sram_fault_value=1",
            "+test=bist_fault +sram_fault_instance=u_coefmem3 +sram_fault_kind=coupling_rise +sram_fault_aggressor=496 +sram_fault_address=34 +sram_fault_bit=30 +sram_fault_value=0",
            "+test=bist_fault +sram_fault_instance=u_coefmem0 +sram_fault_kind=coupling_fall +sram_fault_aggressor=256 +sram_fault_address=255 +sram_fault_bit=0 +sram_fault_value=0",
            "+test=bist_fault +sram_fault_instance=u_segmem2 +sram_fault_kind=transition +sram_fault_address=169 +sram_fault_bit=17 +sram_fault_value=1"]

# ----------------------------------------------------------------------------
# Coverage
# ----------------------------------------------------------------------------

# Each case item of the CxtVLC table is one entry of the standard's table,
# reached only by a quad whose context and codeword select it. The table is
# written by model/gen_vlc_rom.py from the model's table, whose 802 entries
# the model tests decode against the standard's reference encoder. The
# model tests also hold this file to the generator's output.
[[coverage.exclude]]
module = "mullion_dec_vlc_table"
reason = "generated CxtVLC table: one case item per entry of the standard's table, checked entry by entry through the model tests, not reachable in full by the testbench's twelve runs"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# A chain that passes from one clock or trunk branch to the next does so
# through a latch that opens while the first clock is low, so that the
# shift hold across the strip does not rest on the clock skew.
# The one writable field of the register map is START, bit 0 of CONTROL.
[[allow]]
what   = "unread_input"
names  = ["reg_wdata*"]
reason = "the register map's only writable field is CONTROL bit 0 (START); the write port keeps the plan's 32 bits, and bits 31 to 1 are ignored on every write"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "scan lock-up latches where a chain changes clock or trunk branch"

[[inserted]]
hold   = { test_se = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are mapped in synthesis and their chains stitched after placement"
