# Mullion-T1

Mullion-T1 is the HTJ2K code-block decoder array of a broadcast and cinema
decoder chip, in sky130hd at 83.3 MHz. Four decoder partitions
(`mullion_dec`, hardened once and placed four times) each decode a 32x32
code-block every 512 cycles, so the array delivers 8 samples per cycle
(667 Msample/s). The top (`mullion_t1`) holds the dispatcher, the output
merger, the memory BIST, the register block and eight 512x32 1RW+1R SRAMs.

![Placed top level with its four partitions and eight SRAMs; red marks the global-route overflow in the gap of column 0, run R23](runs/img/r23_mullion_t1_congestion.png)

The design is **not signed off** at either level on the RTL after the
closure changes (R22). The partition `mullion_dec`, rebuilt with its new
clock tree, routes with no violation but misses setup by 0.61 ns on
extracted wires, and its ECO round, which repairs that to +0.11 ns on
estimated wires, leaves 297 router violations on the nets that it routes
again (R23). Its SIGNOFF PASS of R21 belongs to the older RTL. The top
`mullion_t1` has been placed and routed globally on the new RTL (R23) but
not routed in detail, because global routing still leaves 409 edges over,
all of those that the router's report lists in the gap of column 0. The
misses are listed in `signoff/pending`.

## RTL freeze

The RTL was frozen at commit ea350e9. Later RTL changes need a reason from
a report, a review or a failing test. Four were made after the first full
pass, each with its reason, and the bench, coverage and mutants ran again
after them (R22).

| Commit | Change | Reason |
|---|---|---|
| 87d0eb4 | the CxtVLC table read for every context that the left quad can give, the left rho selecting late | R12 sign-off slack -0.325 ns on the quad context loop without useful skew |
| d3bc87a | the core reset through one register stage per partition and one for the top, each with a test-mode bypass, released at the third edge | R21 flat timing: 226 recovery endpoints in u_dec3 missing by up to 0.50 ns |
| fc32a05 | a compare and MISR for each SRAM port beside its capture flops, byte-wide read-back lanes, SIGNATURE0 and SIGNATURE1 per SRAM | R21 congestion: 828 of 1,717 global-route edges over coefmem2, where port 0 read data ran to the collar in the gap |
| f89ce96 | the lanes' byte select and capture as case statements | mutant run baseline: Yosys read bytes 1 and 2 of each signature as zero |

The partition's outline stays at its size at freeze, 548.32 x 897.60 um,
set from 50% of its synthesized cell area then (241,836 um2); after the
loop change the same area holds 244,068 um2 (50.4%). With the top's
margins of 150 um, channels of 78 um and column gaps of 73.36 um the die
is 5,727.00 x 1,218.56 um (6.979 mm2, 4.70:1), within both die-area goals
of the limits (492,200 and 6,980,000 um2).

## Targets and results

Each figure names the run record in `runs/` and the commit it was made on.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Array throughput | at least 8.0 samples per cycle | 8.000 | R22, 4e046d4 |
| Read request to input register | at most 4 cycles | 4, held by assertion on segment reads | R22, 4e046d4 |
| BIST run | at most 12,000 cycles | 5,150 | R22, 4e046d4 |
| Dense block, last word to last beat | reported; at most 1,024 cycles (plan 2.7) | 800 | R22, 4e046d4 |
| Mutants caught by the bench | 26 of 30, and 14 of 20 in control logic | top 28 of 30 and 19 of 20 (R22); each survivor shown to change no output that the bench can give (listed below); the partition's own draw has not run on the RTL of R22 (30 of 30 and 17 of 20 on the RTL of R21) | R22, 4e046d4 |
| Coverage of lines and branches | 90% each | partition 100% of lines and branches, strip 99.6% of lines and 99.5% of branches, CxtVLC table left out | R22, 4e046d4 |
| Partition cells | about 17,000 (ceiling 34,000) | 30,951 | R22, 87d0eb4 |
| Top cells of its own | about 12,000 (ceiling 24,000) | 10,841 | R23, 4e046d4 |
| Flops per partition, per top | at most 4,400 each | 4,328 and 2,988 | R23, 4e046d4 |
| Scan chains | ten of at most 2,200 flops | 2,164 and 2,164 in each partition, 1,496 and 1,492 at the top; the shift simulation passes through all ten on the top's clock-tree netlist with the partition's (R23), and fails on a cut chain (R21) | R23, dad34f6 |
| Control outputs known after reset (four-state) | no unknown | pass on the top's clock-tree netlist (348 samples); fails with a planted unknown (R21) | R23, dad34f6 |
| Partition utilization | 50% at RTL freeze | 50% set at freeze, 50.4% of the core synthesized, 53.9% placed, 58% routed | R23, dad34f6 |
| Channels between hard objects | at most 80 um | 78.2 um, column gaps 73.4 um | R20, ca7f153 |
| Capture flops beside their SRAM pins | within the pin's 27.6 fF | placed by script beside their pins; at most 13.1 um on the routed top of R21 | R21, 63748c4 |
| Partition clock insertion, plan budget | 2.4 ns to its latest register | 2.164 to 2.378 ns at ss at the clock-tree stage, on placement estimates; not yet measured on extracted wires | R23, 34c54d7 |
| Partition clock skew | 0.3 ns, useful skew included | 0.214 ns at the clock-tree stage, on placement estimates; the ECO adds no useful skew | R23, 34c54d7 |
| Top trunk to the partition pins | 3.2 ns, the four pins within 0.1 ns | 2.333 to 2.338 ns on placement estimates; 3.04 to 3.25 ns in a trial on global routes (miss) | R23, 9cb18aa |
| Clock insertion through the hierarchy | at most 6.0 ns | not measured on the RTL of R22 (the top is not routed); 8.45 ns on the strip of R21 | R21, 63748c4 |
| Clock skew | at most 0.7 ns | not measured on the RTL of R22; 1.62 ns on the strip of R21 | R21, 63748c4 |
| Partition setup and hold, ss and ff, func and shift | met | setup -0.61 ns at ss on extracted wires after routing, +0.11 ns on estimates after the ECO's repair, whose route leaves 297 violations; not signed off on the RTL of R22 (+0.121 and +0.102 ns on the RTL of R21) (miss) | R23, 1a619a3 |
| Top global routing | no overflow | 409 edges over after repair on the routes (305 before), all listed ones in the gap of column 0 (miss) | R23, dad34f6 |
| Core clock 12.0 ns, three modes, flat | met after routing | not run on the RTL of R22; the strip of R21 missed setup by 3.388 ns | R21, 63748c4 |
| Static IR drop | partition 1.0%, top 2.0%, 3% per rail | not run on the RTL of R22; partition 0.010%, top 0.736% on the strip of R21 | R21, 63748c4 |
| DRC, LVS, antennas | clean | partition: router clean after detailed routing (R23), 297 router violations after its ECO round (miss), the kit's deck not run on the RTL of R22; top not routed in detail on the RTL of R22 | R23, 1a619a3 |
| Partition power, workload at tt | reported | not run on the RTL of R22; 25.24 mW on the RTL of R21 | R21, 8fce7ba |
| Strip power, workload at tt | reported | 227.3 mW on the strip of R21 | R21, 63748c4 |

## Open items

- The partition's ECO round routes again the nets of the cells that it
  repairs and leaves 297 violations, mostly shorts between signal nets on
  met1 to met4, that 64 iterations and a second route of the named nets
  do not remove (R23); its detailed route before the ECO had none. The
  repair itself stops on RSZ-0074 at one net (net2675, whose global route
  reaches one of its five pins), and the router stops on DRT-1231 at
  u_refine.refine_patch[0]_reg until that cell's nets are routed again.
  The cause of the shorts is not found, and a round that removes every
  wire after the repair and routes the partition again from its guides
  has not been tried. The partition is therefore not signed off on the
  RTL of R22, and the top has no routed partition view of it.
- The top's global route leaves 409 edges over after repair (R23). Every
  cell that the router's report lists lies in the gap of column 0, where
  the slice's own clock nets, its port 1 checkers and the signature lanes
  meet the traffic from the west region; the other three gaps hold the
  same logic without overflow. A trial with the trunk's wide rule on met5
  alone changed nothing. The cause is not yet found, so the top has not
  been routed in detail on the RTL of R22, and its ECO rounds, which run
  by make, have not run on a routed top.
- The top's clock trunk routes on met3 and met4 around the partitions
  instead of over them on met5, and a trial on global routes read the
  partition pins at 3.04 to 3.25 ns against 3.2 ns and 0.1 ns of spread.
- The worst path at the top's global route is the crossing from the far
  checker's MISR through the byte-wide read-back lane into the register
  block, -0.40 ns against its 12.0 ns bound; the lane turns into a gap and
  back at every column.
- The merger's lane registers stand in bands over the east half, so each
  partition output bit reaches registers up to 2.8 mm apart (2.27 ns of
  slew at global route before the ECO rounds).
- The flat timing, the flat insertion and skew and the IR split have not
  run on the RTL of R22; their last figures (R21) belong to the old RTL
  and tree.
- The flow's repairs run in func with the mode controls free, which times
  the scan and BIST paths at the core clock, and each other mode is then
  read with its own SDC for a hold repair after the second ECO round
  (`flow/mode_hold.tcl`). Setup in the other modes is left to the
  sign-off. That stage has run once, on the partition's route of R21
  (shift hold +0.103 ns, so no repair), and its repair path has not run.
- Without placement regions, which made global placement diverge, a few
  cells of some port 0 checkers (u_coefmem0's, u_segmem2's) land in the
  column gap instead of beside their capture flops (R23).
- Three mutants survive the top's bench (R22). Each was traced by a probe
  in a copy of the RTL over all thirteen runs: bit 52 of the SigProp
  reader's valid mask, which no append reaches at a count of 52 (top 23);
  the fetch unit's slot release two blocks back, which no stream reaches
  (top 30); and bit 7 of the refinement's lead, which never exceeds 6
  (top 105). The partition's own draw has not run on the RTL of R22.
- Of the 28 BIST fault runs (a fault on each port and a stuck cell in
  every SRAM, three coupling faults, one transition fault), the design's
  bench holds one and the extra bench twenty, which the coverage and
  mutant checks run but the bench check does not. All 28 run only in
  `test-bist`. A cell that never falls, and coupling within one word, are
  not modelled.
- Read round trips of both SRAM kinds are measured at the partitions' pins
  (4 cycles on every read) only in `test-reads`, because the probe reaches
  inside the design, which the sign-off's bench may not. In the
  sign-off the workload still prints the bound of 4, and the arbitration
  wait of segment reads is a stated figure that no run measures.
- Capture has been simulated with random patterns only (8 on the
  partition, 4 at the top, R23), and no ATPG pattern set exists, so
  stuck-at coverage is unknown. Fault (fault-dft 0.9.4) detected 55.0% of
  the partition's stuck-at faults with eight random vectors in 17
  minutes, and is too slow for more.

## Using the repository

| Command | Does |
|---|---|
| `make test` | the test command: model tests, the sign-off function group on the RTL (design, bench, coverage, mutants), the BIST fault campaign and the read round-trip runs, the partition's flow through placement with its early, placement and floorplan checks |
| `make test-bist`, `make test-reads` | every BIST fault record in a run of its own, and the workload, stalls and dense runs with the read probe bound in, each followed by its run on a bad input that must fail |
| `make place-dec`, `make route-dec`, `make final-dec`, `make gds-dec` | the partition's flow through a stage (likewise `-top`); each stage is redone when the content of its inputs changes |
| `make views-dec` | the partition's abstract LEF and a Liberty view per corner, from the routed partition (`VIEW_STAGE=3_place` or `4_cts` for an earlier stage) |
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF at each corner and SDC of both levels, the SRAM's views and `read_strip.tcl`, an OpenSTA script that reads the strip flat, in `build/handoff/`, then `make handoff-sdc` and `make handoff-check` |
| `make handoff-sdc` | `read_strip.tcl` in every mode and corner, each writing the strip's constraints with their reference pins resolved |
| `make handoff-check` | the resolved func constraints at ss against the SDC that they came from, then a copy with the core clock at 11 ns and a script that reads the partition's Liberty view beside its netlist, both of which must fail |
| `make pin-tables PIN_RUN=R24` | the pin tables of the integration note (`doc/pins.rst`) from the top's final database and the partition's abstract (`PIN_TOP_ODB`, `PIN_DEC_LEF` for others), then a run without the partition's clock pin, which must fail |
| `make signoff` | every level from its sources to GDS, the sign-off command on both levels, then the project's own checks |
| `make own-checks` | floorplan and scan targets on the final databases, IR split, flat timing, scan shift, capture and reset simulations |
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
- `doc/integration.rst`: the hand-off, pins, clocks, port budgets, reset,
  supply pins and IR shares, abutment and flat timing, for chip
  integration, with its pin tables generated in `doc/pins.rst`.
- `runs/runs.rst`: the table of runs, with a record of each.
