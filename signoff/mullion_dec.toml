# ============================================================================
# mullion_dec.toml
# Sign-off configuration of the decoder partition
# ============================================================================

include = "signoff/mullion_dec.limits.toml"
design  = "designs/mullion_dec.json"

# The layout checks read the final database. A run with -D stage=3_place
# judges the placed one, which continuous integration does for the
# partition, and -D dir=FOLDER a build kept elsewhere.
[vars]
stage = "final"
dir   = "build/mullion_dec"

[files]
synth = "$dir/synth.v"
odb   = "$dir/$stage.odb"
gds   = "$dir/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/mullion_dec.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mullion_dec.shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The partition holds no SRAM, but its testbench models both of its SRAMs
# with this macro model.
[[macro]]
name  = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# The top's share of each path across the channel is 5.0 ns: a capture flop
# to the input register, or the address register through the collar mux to
# the SRAM pin. Shift gives every port the scan pins' 20 ns.
[[timing.port]]
name      = "clk_core"
driver    = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name      = "rst_core_n"
driver    = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name      = "test_*"
driver    = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver    = "sky130_fd_sc_hd__buf_4"
load_ff   = 10

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver    = "sky130_fd_sc_hd__buf_4"
load_ff   = 10

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

# The partition has one clock. Its reset comes from the top's synchronizer,
# whose release the flat run times, and is bounded here as an asynchronous
# input that reaches every register. In test mode the top passes its reset
# pin straight through.
[[crossing]]
scheme = "other"
modes  = ["shift"]
from   = ["rst_core_n"]
reason = "in test mode the top's reset pin reaches every register directly, and the tester changes it only between loads"

[[crossing]]
scheme = "other"
modes  = ["func"]
from   = ["rst_core_n"]
reason = "released on clk_core by the top's two-stage synchronizer, and timed from it in the flat run"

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
reason = "generated CxtVLC table: one case item per entry of the standard's table, checked entry by entry through the model tests, not reachable in full by the testbench"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# The top bypasses the reset synchronizer in test mode, so the partition
# reads nothing of its test_mode pin, which the plan keeps among the test
# pins that every level has.
[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "the partition's reset comes through the top, which applies the test-mode bypass; the pin stays as part of the plan's test interface"

[[inserted]]
hold   = { test_se = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are mapped in synthesis and their chains stitched after placement"

# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------

# Each patch breaks one rule that the partition's testbench checks at the
# ports, and names the run that must fail on it.
[[fault]]
patch = "tests/faults/dec_hold_broken.patch"
fails = "bench:run/test=stalls,seed=1"

[[fault]]
patch = "tests/faults/dec_tag_parity.patch"
fails = "bench:run/test=workload"

[[fault]]
patch = "tests/faults/dec_valid_in_reset.patch"
fails = "bench:run/test=resets,seed=1"

[[fault]]
patch = "tests/faults/dec_read_other_half.patch"
fails = "bench:run/test=stalls,seed=1"

[[fault]]
patch = "tests/faults/dec_read_late.patch"
fails = "bench:run/test=workload"

[[fault]]
patch = "tests/faults/dec_coefficient_read_late.patch"
fails = "bench:run/test=workload"

[[fault]]
patch = "tests/faults/dec_write_repeat.patch"
fails = "bench:run/test=workload"

[[fault]]
patch = "tests/faults/dec_release_half.patch"
fails = "bench:run/test=workload"

[[fault]]
patch = "tests/faults/dec_release_early.patch"
fails = "bench:run/test=workload"

[[fault]]
patch = "tests/faults/dec_error_lost.patch"
fails = "bench:run/test=malformed"

[[fault]]
patch = "tests/faults/dec_error_spurious.patch"
fails = "bench:run/test=workload"

[[fault]]
patch = "tests/faults/dec_prefetch_shallow.patch"
fails = "bench:run/test=dense"

[[fault]]
patch = "tests/faults/dec_refine_stuck.patch"
fails = "bench:run/test=workload"
