# Mullion-T1

Mullion-T1 is the HTJ2K code-block decoder array of a broadcast and cinema
decoder chip, in sky130hd at 83.3 MHz. Four decoder partitions
(`mullion_dec`, hardened once and placed four times) each decode a 32x32
code-block every 512 cycles, so the array delivers 8 samples per cycle
(667 Msample/s). The top (`mullion_t1`) holds the dispatcher, the output
merger, the memory BIST, the register block and eight 512x32 1RW+1R SRAMs.

![Placed top level, run R16](runs/img/r16_mullion_t1_place.png)

The design is **not signed off**. The RTL is frozen. The partition is
routed, streamed to GDS and run whole through the sign-off. After an ECO
with useful skew on its own corner extraction, which now reads the
sign-off's slack to the picosecond, it misses setup at the slow corner by
0.202 ns on the quad context loop, and one net breaks the antenna rule
(R17). The run before it missed by 0.090 ns and failed the clock slew
limit behind the skew buffers (R15), which the last change mended. The top is placed with its
scan chains and clock trunk, and its global route still overflows by
1,599 to 2,049 edges over the SRAMs of column 1 (R16). Its detailed route
on that result ended its first pass at 182 violations, with 943 nets over
the antenna rule, and its second pass had not ended when this was written.
The top has no routed database, ECO, GDS or sign-off run, and flat timing
across both levels has not run.

## RTL freeze

The RTL is frozen at commit ea350e9. Later RTL changes need a reason from a
report, a review or a failing test, and are made as ECOs. At freeze the
partition's outline is 548.32 x 897.60 um, set from 50% of its synthesized
cell area (241,836 um2). With the top's margins of 150 um and channels of
78 um the die is 5,727.00 x 1,204.96 um (6.901 mm2, 4.75:1) (R16), against
5,601.88 x 1,079.84 um with the plan's margins and 60 um channels, which do
not route (R11).

## Targets and results

Each figure names the run record in `runs/` and the commit it was made on.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Array throughput | at least 8.0 samples per cycle | 8.000 | R10, ea350e9 |
| Read request to input register | at most 4 cycles | 4, held by assertion on segment reads | R10, ea350e9 |
| BIST run | at most 12,000 cycles | 5,150 | R10, ea350e9 |
| Dense block, last word to last beat | reported; at most 1,024 cycles (plan 2.7) | 800 | R10, ea350e9 |
| Mutants caught by the bench | 85% of all, 70% of control | 86.7% (26 of 30), 95% (19 of 20) | R10, ea350e9 |
| Coverage of lines and branches | 90% each | pass, CxtVLC table left out | R10, ea350e9 |
| Partition cells | about 17,000 (ceiling 34,000) | 30,635 | R10, ea350e9 |
| Top cells of its own | about 12,000 (ceiling 24,000) | 9,969 | R11, 07aad2b |
| Flops per partition, per top | at most 4,400 each | 4,319 and 2,715 | R10, ea350e9; R11, 07aad2b |
| Scan chains | ten of at most 2,200 flops | 2,160 and 2,159 in each partition, 1,360 and 1,355 at the top; shift simulation passes on the routed partition (R17) and on the placed top of R11; the top of R16 did not elaborate | R17, 7e743b9; R11, 07aad2b |
| Partition utilization | 50% at RTL freeze | 50% set, 55.0% placed, 60.3% routed | R12, ea350e9 |
| Channels between hard objects | at most 80 um | 78.2 um, column gaps 59.6 um | R16, e2807b0 |
| Partition clock insertion, plan budget | 1.5 ns | 2.64 ns at ss_100C_1v60 by the sign-off, with the delayed registers later still (miss) | R17, 7e743b9 |
| Clock insertion through the hierarchy | at most 6.0 ns | 6.91 ns on placement estimates, with the partition view's 3.22 ns after useful skew (miss) | R16, e2807b0 |
| Clock skew | at most 0.7 ns | not measured on a routed design | |
| Partition setup and hold, ss and ff, func and shift | met | setup -0.202 ns at ss in func after the ECO with useful skew (miss; -0.090 ns in R15, -0.325 ns before any ECO), hold +0.070 ns | R17, 7e743b9 |
| Partition clock skew | 0.3 ns of the 0.7 ns | 0.975 ns after the useful skew, 0.665 ns before (miss) | R17, 7e743b9 |
| Top global routing | no overflow | 1,599 and 2,049 edges over in two runs of one route, over column 1 (miss); 44,496 with the plan's margins (R11) | R16, e2807b0 |
| Core clock 12.0 ns, three modes, flat | met after routing | not run: the top is not routed | |
| Static IR drop | partition 1.0%, top 2.0%, 3% per rail | partition 0.008% fed over its strap pins; top not run | R17, 7e743b9 |
| DRC, LVS, antennas | clean | partition: DRC 0, LVS pass, one net over the antenna rule (miss); top: 182 router violations and 943 antenna nets after the first routing pass (miss) | R17, 7e743b9; R16, 38a3eb1 |
| Partition power, workload at tt | reported | 24.99 mW | R17, 7e743b9 |

## Open items

- The top's global route overflows over the SRAMs of column 1 (R16). No
  wire can cross a column from north to south (met1 to met4 are blocked
  there and met5 runs east and west), and the collars' port 0 read data
  and some capture-flop nets of slice 1, between the margins and the gap,
  were left across both macros, where the dispatcher and the merger make
  the detours through the channels dearest. Channels of 78 um and spread
  coefficient pins removed the overflow under the merger. Two runs of the
  same global route gave 1,599 and 2,049 edges.
- At the top, repair and antenna repair under incremental global routing
  did not finish within 35 and 20 minutes, so the top repairs in its ECO
  stage and takes its diodes in the detailed router's pass (R16). Before
  any repair the top reads WNS -4.12 ns at global route, on the merger's
  lane 3 ready path to the east end.
- The partition misses setup at ss_100C_1v60 by 0.202 ns (8 endpoints,
  TNS -1.12 ns) after the ECO with useful skew (R17, `signoff/pending`),
  and by 0.090 ns in the run before it (R15). The registers that fail
  passed before the ECO, so the skew step did not choose them, and their
  slack moved by 0.11 ns between the two runs through the routing of the
  changed nets. Choosing registers within a margin of failing was not
  tried. One net breaks the antenna rule after the ECO's antenna pass
  (R17).
- The partition's internal clock insertion is 3.22 ns in its view after
  the useful skew (2.14 to 2.76 ns before), against the plan's 1.5 ns, and
  the top's trunk, matched to it, puts the latest top registers at 6.91 ns
  against 6.0 ns (R16, on placement estimates).
- The partition's clock skew is 0.975 ns after the useful skew (0.665 ns
  before, R12) against its 0.3 ns share of the 0.7 ns, so the strip's skew
  target cannot hold with this tree.
- The scan shift and reset simulations of the R16 top netlist stopped at
  elaboration, on a delay buffer of the clock trunk that shares its name
  with a net. The trunk script now names them apart, which takes effect
  when the top's clock tree is built again (R16).
- Flat timing, the clock insertion and skew through the hierarchy, the
  IR split and the whole sign-off run of the top need the routed top, and
  have not run. The scripts for them exist (`make own-checks`).
- The top's stages of R16 from global routing on were run by their make
  recipes' commands, not by make, on the views of the R14 partition. The
  partition's global and detailed route were made before the top's changes
  to the shared global-route script, which do not reach the partition. A
  make run now redoes the top from its floorplan, on the views of R17.
- The read-latency and arbitration figures rest on assertions, and no
  assertion yet covers coefficient reads.
- No capture patterns have been generated, so fault coverage is unknown.

## Using the repository

| Command | Does |
|---|---|
| `make test` | the test command: model tests, the sign-off function group on the RTL (design, bench, coverage, mutants), the partition's flow through placement with its early, placement and floorplan checks |
| `make place-dec`, `make route-dec`, `make final-dec`, `make gds-dec` | the partition's flow through a stage (likewise `-top`); each stage is redone when the content of its inputs changes |
| `make views-dec` | the partition's abstract LEF and a Liberty view per corner, from the routed partition (`VIEW_STAGE=3_place` or `4_cts` for an earlier stage) |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels in `build/handoff/` |
| `make signoff` | every level from its sources to GDS, the sign-off command on both levels, then the project's own checks |
| `make own-checks` | floorplan and scan targets on the final databases, IR split, flat timing, scan shift and reset simulations |
| `make cases` | regenerates the test vectors in `tests/cases/` from the model |

Tools used: Yosys with its built-in read_slang, OpenROAD, OpenSTA,
Verilator, Icarus Verilog, KLayout's Python module, the sky130A PDK with
the sky130 SRAM macros, and the `signoff` command, which is the project's
sign-off. The model's cross-check imports `jp15` from PyPI, which binds
OpenJPH and served to encode cleanup passes (it writes no refinement
passes, so SigProp and MagRef are checked against the project's own
encoder only). `.ci/run` installs the Debian and Python packages that the
tests use.

Branch coverage leaves out the generated CxtVLC table, one case item per
entry of the standard's table. The model tests hold that file to its
generator's output and decode the generator's table against the
standard's reference encoder (run R10, and the exclusion in the sign-off
configurations).

## Documents

- `doc/plan.rst`: the specification, with the partition's units, the
  floorplan, the clocking and the derived margins.
- `doc/interface.rst`: ports, formats, registers and reset behaviour.
- `doc/test_note.rst`: scan chains, test modes, the BIST register map and
  the expected signatures.
- `doc/design_review.rst`: faults found in the plan, their fixes and the
  runs that cover them.
- `runs/runs.rst`: the table of runs, with a record of each.
