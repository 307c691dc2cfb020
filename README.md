# Mullion-T1

Mullion-T1 is the HTJ2K code-block decoder array of a broadcast and cinema
decoder chip, in sky130hd at 83.3 MHz. Four decoder partitions
(`mullion_dec`, hardened once and placed four times) each decode a 32x32
code-block every 512 cycles, so the array delivers 8 samples per cycle
(667 Msample/s). The top (`mullion_t1`) holds the dispatcher, the output
merger, the memory BIST, the register block and eight 512x32 1RW+1R SRAMs.

![Routed top level with its four partitions and eight SRAMs, run R21](runs/img/r21_mullion_t1_final.png)

The design is **not signed off**. The RTL is frozen. The partition
`mullion_dec` is signed off: rebuilt from this repository, its whole
sign-off run gives SIGNOFF PASS with setup +0.121 ns at ss_100C_1v60 and
hold +0.102 ns at ff_n40C_1v95 (R21). The top `mullion_t1` has been routed
and streamed to GDS and run whole through the sign-off for the first time
(R21), and fails it: global routing left 1,717 edges over, mostly where
eight nets from coefmem2's port 0 capture flops to its collar cross the
macro, and the detailed route ended with 242 violations, 240 of them
shorts in that bundle. Its ECO rounds did not run in R21, so its setup
misses by 3.39 ns and its slews are unrepaired. The misses are listed in
`signoff/pending`.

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
| Mutants caught by the bench | 26 of 30, and 14 of 20 in control logic | partition 30 of 30 and 17 of 20, top 27 of 30 and 19 of 20; seven survivors, each shown to change no output that the bench can give (listed below) | R21, 977c1d9 |
| Coverage of lines and branches | 90% each | partition 100% of lines and branches, strip 99.6% of lines and 99.5% of branches, CxtVLC table left out | R21, 63748c4 |
| Partition cells | about 17,000 (ceiling 34,000) | 30,635 | R10, ea350e9 |
| Top cells of its own | about 12,000 (ceiling 24,000) | 9,969 | R11, 07aad2b |
| Flops per partition, per top | at most 4,400 each | 4,319 and 2,715 | R10, ea350e9; R11, 07aad2b |
| Scan chains | ten of at most 2,200 flops | 2,160 and 2,159 in each partition, 1,360 and 1,355 at the top; the shift simulation passes through all ten on the final top netlist with the final partition netlists, and fails on a cut chain | R21, 63748c4 |
| Control outputs known after reset (four-state) | no unknown | pass on the final top netlist (348 samples), fails with a planted unknown | R21, 63748c4 |
| Partition utilization | 50% at RTL freeze | 50% set, 55.2% placed, 60.4% routed | R21, 8fce7ba |
| Channels between hard objects | at most 80 um | 78.2 um, column gaps 73.4 um | R20, ca7f153 |
| Capture flops beside their SRAM pins | within the pin's 27.6 fF | placed by script, at most 13.1 um from their pins on the final top (floorplan check) | R21, 63748c4 |
| Partition clock insertion, plan budget | 1.5 ns | 2.72 ns at ss_100C_1v60 by the sign-off (miss) | R21, 8fce7ba |
| Clock insertion through the hierarchy | at most 6.0 ns | 8.45 ns at ss_100C_1v60, 3.09 ns at ff_n40C_1v95, flat on the routed strip (miss) | R21, 63748c4 |
| Clock skew | at most 0.7 ns | 1.62 ns at ss_100C_1v60, 0.61 ns at ff_n40C_1v95, flat; SRAM capture skew 0.25 ns (miss) | R21, 63748c4 |
| Partition setup and hold, ss and ff, func and shift | met | setup +0.121 ns, hold +0.102 ns (SIGNOFF PASS) | R21, 8fce7ba |
| Partition clock skew | 0.3 ns of the 0.7 ns | 1.260 ns after two rounds of useful skew (miss) | R21, 8fce7ba |
| Top global routing | no overflow | 1,717 edges over, 828 of them over coefmem2 (miss) | R21, 9626f16 |
| Core clock 12.0 ns, three modes, flat | met after routing | setup -3.388 ns (func, bist), hold -0.054 ns (func, bist) and -4.836 ns (shift), on the route without ECO rounds (miss) | R21, 63748c4 |
| Static IR drop | partition 1.0%, top 2.0%, 3% per rail | partition 0.010%, top 0.736%, sum 0.746% (IR split check passes) | R21, 63748c4 |
| DRC, LVS, antennas | clean | partition: DRC 0, LVS pass, no antenna net; top: DRC 0 by the kit's deck (partitions and SRAMs as black boxes), LVS 2 shorts and 1 edge fault, 29 router-rule shorts, 110 antenna nets (miss) | R21, 63748c4 |
| Partition power, workload at tt | reported | 25.24 mW | R21, 8fce7ba |
| Strip power, workload at tt | reported | 227.3 mW, of which 201.9 mW in the partitions and the SRAMs at 8 mW each | R21, 63748c4 |

## Open items

- The top's global route leaves 1,717 edges over (R21), 828 of them over
  coefmem2: eight nets from its port 0 capture flops in the south margin
  to the collar in the gap cross the macro, because the merger fills the
  south margin beside the coefficient pins and the detour to a channel is
  full too. A hundred rounds instead of forty left 1,600. The detailed
  route ends with 240 shorts in that bundle, and sign-off finds 6 shorts
  of signal wires to the met5 supply straps and 2 LVS shorts. Global
  routing is not repeatable at the top (622 to 1,717 edges for the same
  scripts on slightly different views in R21).
- The top's ECO rounds have not run on a routed top. The first one in R21
  rerouted 4,387 nets and was stopped at 3,557 router violations after 14
  of 16 iterations, so the top's final database of R21 was made by hand
  from the detailed route. Without repair, setup misses by 3.39 ns on
  the merger's tag and ready paths, 2,912 pins are over the slew limit,
  the far partition's reset recovery misses by up to 0.50 ns, and the
  clk_reg tree's pins reach 795 ps of slew.
- In shift mode the functional start request crossing from the register
  block into the BIST synchronizer is timed, since both clocks run at
  50 ns there, and misses hold by 4.84 ns; the flow repairs only func.
- The partition's internal clock insertion is 2.72 ns by the sign-off
  (R21) against the plan's 1.5 ns, and its skew 1.260 ns after useful
  skew against its 0.3 ns share. Through both levels the strip reads
  8.45 ns of insertion and 1.62 ns of skew at the slow corner (R21), so
  neither the 6.0 ns nor the 0.7 ns target can hold with this tree.
- The partition signed off with its outline from the 59.56 um column; in
  the 73.36 um column of the top it stands 4.4 um clear at each end.
- The top was laid out on the partition's clock-tree abstract, whose
  obstructions were 2.5 um narrower than the routed one's, which the
  top's macro check reports. Both abstracts are now the same file, and
  the next layout of the top will use it.
- Seven mutants survive the bench (R21). Each was traced by a probe in a
  copy of the RTL over all twelve runs, and none changes an output that a
  legal stimulus can reach: the fetch's data-gate enable on flushed
  entries, which never read the data (partition 93); the refinement's
  word-10 gate, which only matters when the merger stalls inside a beat,
  which the top's merger never does (partition 97, reachable only by a
  partition-level bench, which the project does not have); the MagRef
  offset recomputed while its slot cannot change (partition 108); bit 52
  of the SigProp buffer's mask, which no run reaches (top 21); a slot
  release that only the block number comparison would see (top 28); the
  unpacker's phase-B bit count outside a pending block end (top 29); and
  bit 7 of the refinement's lead, which never exceeds 6 (top 105).
- The failing BIST path is tested on one SRAM only (a stuck-at cell in
  SRAM 3 in the bist_resets run), so compare and pass-flag faults in the
  other seven collars would pass the bench, and no write or coupling
  fault is modelled.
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
