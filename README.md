# Mullion-T1

Mullion-T1 is the HTJ2K code-block decoder array of a broadcast and cinema
decoder chip, in sky130hd at 83.3 MHz. Four decoder partitions
(`mullion_dec`, hardened once and placed four times) each decode a 32x32
code-block every 512 cycles, so the array delivers 8 samples per cycle
(667 Msample/s). The top (`mullion_t1`) holds the dispatcher, the output
merger, the memory BIST, the register block and eight 512x32 1RW+1R SRAMs.

![Placed top level, run R16](runs/img/r16_mullion_t1_place.png)

The design is **not signed off**. The RTL is frozen. The partition
`mullion_dec` is signed off: after two ECO rounds with useful skew on its
own corner extraction, the whole sign-off run gives SIGNOFF PASS, with
setup +0.104 ns at ss_100C_1v60 and hold +0.104 ns at ff_n40C_1v95 (R19).
The top `mullion_t1` is not. With the read-data capture flops fixed beside
their SRAM pins, its column gaps of 59.56 um ran out of horizontal
capacity and global routing left 3,092 edges over (R20); with the top's
gap raised to 73.36 um a trial left 764 (R20).
The top has no routed database, ECO, GDS or sign-off run, and flat timing
across both levels has not run.

## RTL freeze

The RTL is frozen at commit ea350e9. Later RTL changes need a reason from a
report, a review or a failing test, and are made as ECOs. At freeze the
partition's outline is 548.32 x 897.60 um, set from 50% of its synthesized
cell area (241,836 um2). With the top's margins of 150 um, channels of
78 um and column gaps of 73.36 um the die is 5,727.00 x 1,218.56 um
(6.979 mm2, 4.70:1) (R20), against 5,601.88 x 1,079.84 um with the plan's
margins, channels and gap, which do not route (R11, R16, R20).

## Targets and results

Each figure names the run record in `runs/` and the commit it was made on.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Array throughput | at least 8.0 samples per cycle | 8.000 | R10, ea350e9 |
| Read request to input register | at most 4 cycles | 4, held by assertion on segment reads | R10, ea350e9 |
| BIST run | at most 12,000 cycles | 5,150 | R10, ea350e9 |
| Dense block, last word to last beat | reported; at most 1,024 cycles (plan 2.7) | 800 | R10, ea350e9 |
| Mutants caught by the bench | 85% of all, 70% of control | 93.3% of all, 85% of control, five survivors (listed below) | R19, be8e2ce |
| Coverage of lines and branches | 90% each | pass, CxtVLC table left out | R19, be8e2ce |
| Partition cells | about 17,000 (ceiling 34,000) | 30,635 | R10, ea350e9 |
| Top cells of its own | about 12,000 (ceiling 24,000) | 9,969 | R11, 07aad2b |
| Flops per partition, per top | at most 4,400 each | 4,319 and 2,715 | R10, ea350e9; R11, 07aad2b |
| Scan chains | ten of at most 2,200 flops | 2,160 and 2,159 in each partition, 1,360 and 1,355 at the top; shift simulation passes through all ten on the top's clock-tree netlist with the final partition netlists | R20, be8e2ce |
| Control outputs known after reset (four-state) | no unknown | pass on the top's clock-tree netlist | R20, be8e2ce |
| Partition utilization | 50% at RTL freeze | 50% set, 55.0% placed, 60.5% routed | R12, ea350e9; R19, be8e2ce |
| Channels between hard objects | at most 80 um | 78.2 um, column gaps 73.4 um | R20, ca7f153 |
| Capture flops beside their SRAM pins | within the pin's 27.6 fF | placed by script, at most 13.1 um from their pins (floorplan check) | R20 trial, be8e2ce |
| Partition clock insertion, plan budget | 1.5 ns | 2.64 ns at ss_100C_1v60 by the sign-off (miss) | R19, be8e2ce |
| Clock insertion through the hierarchy | at most 6.0 ns | 6.77 ns on placement estimates (miss) | R20, be8e2ce |
| Clock skew | at most 0.7 ns | not measured on a routed strip | |
| Partition setup and hold, ss and ff, func and shift | met | setup +0.104 ns, hold +0.104 ns (SIGNOFF PASS) | R19, be8e2ce |
| Partition clock skew | 0.3 ns of the 0.7 ns | 1.346 ns after two rounds of useful skew, 0.665 ns before (miss) | R19, be8e2ce |
| Top global routing | no overflow | 764 edges over with the 73.36 um gap (miss), 3,092 with 59.56 um | R20, be8e2ce |
| Core clock 12.0 ns, three modes, flat | met after routing | not run: the top is not routed | |
| Static IR drop | partition 1.0%, top 2.0%, 3% per rail | partition 0.008% fed over its strap pins; top not run | R19, be8e2ce |
| DRC, LVS, antennas | clean | partition: DRC 0, LVS pass, no antenna net; top not routed | R19, be8e2ce |
| Partition power, workload at tt | reported | 25.10 mW | R19, be8e2ce |

## Open items

- The top's global route with the 73.36 um gaps leaves 764 edges over,
  306 of them over the SRAMs of column 0 beside the west region (R20
  trial). With the 59.56 um gaps the router sent about 60 nets from the
  collar logic in the gaps across the SRAMs to the margins; a buffer in a
  channel on each such net, or more capacity in the channels, did not move
  them (R20). Global routing is not repeatable at four threads at the top
  (1,599 and 2,049 edges for one route in R16).
- At the top, repair under incremental global routing did not finish
  within 35 minutes (R16) or 9 (R20), so the top repairs in its ECO stage,
  which reads the extracted wires over a placement estimate and needs no
  global routing during the repair. Before any repair the top reads WNS
  -4.52 ns at global route (R20 trial).
- The partition's internal clock insertion is 2.64 ns by the sign-off
  (R19) against the plan's 1.5 ns, and the top's trunk, matched to the
  partition's view, puts the latest top registers at 6.77 ns against 6.0 ns
  (R20, on placement estimates).
- The partition's clock skew is 1.346 ns after its useful skew (0.665 ns
  before, R12) against its 0.3 ns share of the 0.7 ns, so the strip's skew
  target cannot hold with this tree.
- The partition signed off with its outline from the 59.56 um column; in
  the 73.36 um column of the top it stands 4.4 um clear at each end.
- Five mutants survive the bench (R19): two in the stream fetch's padding
  and Scup logic and three in clock-gate enables of the fetch and the
  refinement. They need better tests.
- Flat timing, the clock insertion and skew through the hierarchy, the
  IR split and the whole sign-off run of the top need the routed top, and
  have not run. The scripts for them exist (`make own-checks`).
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
