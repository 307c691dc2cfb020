# Mullion-T1

Mullion-T1 is the HTJ2K code-block decoder array of a broadcast and cinema
decoder chip, in sky130hd at 83.3 MHz. Four decoder partitions
(`mullion_dec`, hardened once and placed four times) each decode a 32x32
code-block every 512 cycles, so the array delivers 8 samples per cycle
(667 Msample/s). The top (`mullion_t1`) holds the dispatcher, the output
merger, the memory BIST, the register block and eight 512x32 1RW+1R SRAMs.

![Placed top level](runs/img/r3_mullion_t1_place.png)

The design is **not signed off**. Both levels are synthesized at full size
and placed. The clock trees, routing, GDS and the whole sign-off run have
not been done yet.

## Targets and results

Each figure names the run record in `runs/` and the commit it was made on.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Array throughput | at least 8.0 samples per cycle | 7.997 (miss) | R6, b6ac1ff |
| Read request to input register | at most 4 cycles | 4, held by assertion | R6, b6ac1ff |
| BIST run | at most 12,000 cycles | 5,150 | R6, b6ac1ff |
| Partition cells | about 17,000 (ceiling 34,000) | 30,975 | R1, b6ac1ff |
| Top cells of its own | about 12,000 (ceiling 24,000) | 9,969 | R1, 4feff87 |
| Partition flops | at most 4,400 | 4,409 (miss) | R1, b6ac1ff |
| Partition utilization | 50% at RTL freeze | 50% set, 54.7% placed | R2, aadc5b8 |
| Partition placed slack, ss_100C_1v60 | goal of this stage -0.6 ns | -0.24 ns | R6, b6ac1ff |
| Top placed slack, ss_100C_1v60 | goal of this stage -0.6 ns | +1.67 ns | R3, aadc5b8 |
| Channels between hard objects | at most 80 um | 59.6 to 60.3 um | R3, aadc5b8 |
| Core clock 12.0 ns, setup and hold in three modes, flat | met after routing | not run | |
| Clock skew 0.7 ns, insertion 6.0 ns | met | not run | |
| Static IR drop | 3% per rail | not run | |
| DRC, LVS, antennas | clean | not run | |
| Scan | ten chains of at most 2,200 flops | not stitched | |
| Mutants caught by the bench | 85% of all, 70% of control | 83.3% (miss), control passes | R7, b6ac1ff |

At commit aadc5b8 the die is 5,572.44 x 1,079.84 um (6.02 mm2, 5.16:1) and
the partition 540.96 x 897.60 um (R2, R3). The partition's outline follows
its synthesized area, which grew at b6ac1ff (a core of 490,831 um2 against
478,519 um2), so the strip will widen by a few micrometres.

## Open items

- Throughput is 0.04% short (R6). The hand-over after three-pass blocks,
  which cost 0.24% (R4), is mended; the last four lost slots are not traced.
- The partition is 1.8 times its estimated size at the floor of the
  prefetch depth, and its 4,409 flops are nine over what two chains of
  2,200 hold since the refinement buffer grew (R1, R6).
- The mutant run on the RTL misses its bar for the draw over all modules
  (R7 and `signoff/pending`).
- Scan chains are not stitched, and no clock tree, routing or GDS exists.
- The read-latency and arbitration figures rest on assertions, and no
  assertion yet covers coefficient reads or the arbitration wait.

## Using the repository

| Command | Does |
|---|---|
| `make test` | the test command: model tests, the sign-off function group on the RTL (bench and mutants), the partition's flow through placement with its early, placement and floorplan checks |
| `make place-dec`, `make place-top` | the flow of one level through placement |
| `make views-dec` | the partition's abstract LEF and a Liberty view per corner |
| `make cases` | regenerates the test vectors in `tests/cases/` from the model |

Tools used: Yosys with its built-in read_slang, OpenROAD, OpenSTA,
Verilator, KLayout's Python module, the sky130A PDK with the sky130 SRAM
macros, and the `signoff` command, which is the project's sign-off. The
model's cross-check imports `jp15` from PyPI, which binds OpenJPH and
served to encode cleanup passes (it writes no refinement passes, so
SigProp and MagRef are checked against the project's own encoder only).
`.ci/run` installs the Debian and Python packages that the tests use.

## Documents

- `doc/plan.rst`: the specification, with the partition's units, the
  floorplan, the clocking and the derived margins.
- `doc/interface.rst`: ports, formats, registers and reset behaviour.
- `doc/design_review.rst`: faults found in the plan and their fixes.
- `runs/runs.rst`: the table of runs, with a record of each.
