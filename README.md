# Mullion-T1

Mullion-T1 is the HTJ2K code-block decoder array of a broadcast and cinema
decoder chip, in sky130hd at 83.3 MHz. Four decoder partitions
(`mullion_dec`, hardened once and placed four times) each decode a 32x32
code-block every 512 cycles, so the array delivers 8 samples per cycle
(667 Msample/s). The top (`mullion_t1`) holds the dispatcher, the output
merger, the memory BIST, the register block and eight 512x32 1RW+1R SRAMs.

![Routed top level with its four partitions and eight SRAMs, run R28](runs/img/r28_mullion_t1_final.png)

The partition is **signed off**: its whole sign-off run gives SIGNOFF
PASS with 29 checks, setup +0.0225 ns at ss and hold +0.104 ns at ff
(R28, commit 4d91604). The top is **not signed off**: its whole run
(R28, flow of commit 8efd520) passes 27 checks, among them setup
(+0.2055 ns), hold, DRC, LVS, IR drop and the gate-level runs, and misses
on port skew (1.070 ns
against 0.5 ns), clock-pin slew at tt (188 ps on 26 pins), slew on 230
pins at ss and 7 antenna nets. Flat through both levels, setup is met in
every mode; hold misses by 0.083 ns at ff on 35 input ports, the
insertion delay is 7.063 ns against 6.0 and the skew 1.715 ns against 0.7
at ss (R28). The misses are listed in `signoff/pending`.

## Release 1.0

Release 1.0 is run R29 (`runs/r29_release.rst`): `make signoff` on a
clean clone whose build folder began empty, at commit 1c2864d (the
partition was built in that folder at 4d91604; the commits between them
change only records, this README and `signoff/pending`). Both levels came
out byte-identical to R28's. Verdicts of `signoff run ... --release`:

- `mullion_dec`: **SIGNOFF PASS**, 30 checks.
- `mullion_t1`: **SIGNOFF FAIL**, 27 checks passed; antenna (7 nets),
  clocks (port skew 1.070 ns, clock-pin slew 188.11 ps at tt), electrical
  (230 slew pins at ss) and record (the top's figures of R21 in
  `runs/signoff.csv` at that commit, renewed since) failed.

`make signoff` ended with an error because the flat timing fails (hold
-0.083 ns at ff, insertion 7.063 ns and skew 1.715 ns at ss); the
hand-off, the floorplan checks, the IR split, and the scan shift, capture
and reset runs passed, and their fault runs failed as required.

## RTL freeze

The RTL was frozen at commit ea350e9. Later RTL changes need a reason from
a report, a review or a failing test. Five were made after the first full
pass, each with its reason; the bench, coverage and mutants ran again
after the first four (R22), and the partition's bench and coverage after
the fifth.

| Commit | Change | Reason |
|---|---|---|
| 87d0eb4 | the CxtVLC table read for every context that the left quad can give, the left rho selecting late | R12 sign-off slack -0.325 ns on the quad context loop without useful skew |
| d3bc87a | the core reset through one register stage per partition and one for the top, each with a test-mode bypass, released at the third edge | R21 flat timing: 226 recovery endpoints in u_dec3 missing by up to 0.50 ns |
| fc32a05 | a compare and MISR for each SRAM port beside its capture flops, byte-wide read-back lanes, SIGNATURE0 and SIGNATURE1 per SRAM | R21 congestion: 828 of 1,717 global-route edges over coefmem2, where port 0 read data ran to the collar in the gap |
| f89ce96 | the lanes' byte select and capture as case statements | mutant run baseline: Yosys read bytes 1 and 2 of each signature as zero |
| 5449328 | the RTL assertions of the unpacker, fetch, refinement and dispatcher judged only after a first reset (a flag that feeds the assertions alone; synthesis removes both) | R25 top gate-level runs, 0 of 24: `mullion_dec_unpack.v:651: Assertion failed` at 6 ns under random initial state, before the testbench asserts the core reset |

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
| Read request to input register | at most 4 cycles | 4 on every segment and coefficient read, measured at the partitions' pins by a probe that the sign-off's bench may not hold (9,449 and 22,631 reads in the workload); the sign-off's workload prints the bound | R24, 0488fa0 |
| BIST run | at most 12,000 cycles | 5,150 | R22, 4e046d4 |
| Dense block, last word to last beat | reported; at most 1,024 cycles (plan 2.7) | 800 in the strip, 740 at the partition's own ports | R22, R24 |
| Mutants caught by the bench | 26 of 30, and 14 of 20 in control logic | top 28 of 30 and 19 of 20; partition 30 of 30 and 18 of 20 on its own testbench; each survivor traced (below) | R24, 0488fa0 and fbb6cbb |
| Coverage of lines and branches | 90% each | partition 100% and 100% on its own testbench, strip 99.63% and 99.50%, CxtVLC table left out | R24, fbb6cbb |
| Partition cells | about 17,000 (ceiling 34,000) | 30,951 | R22, 87d0eb4 |
| Top cells of its own | about 12,000 (ceiling 24,000) | 10,841 | R23, 4e046d4 |
| Flops per partition, per top | at most 4,400 each | 4,328 and 2,988 | R23, 4e046d4 |
| Scan chains | ten of at most 2,200 flops | 2,164 and 2,164 in each partition, 1,496 and 1,492 at the top; the shift simulation passes through all ten on the final netlists, and fails on a cut chain | R28, 8efd520 |
| Scan capture | patterns through all chains, one capture | 8 random patterns on the partition and 4 on the strip match a zero-delay evaluation of the synthesized netlists, on the final netlists; fails on a flipped bit or a held net | R28, 8efd520 |
| Control outputs known after reset (four-state) | no unknown | pass on the final netlists (348 samples); fails with a planted unknown | R28, 8efd520 |
| Partition utilization | 50% at RTL freeze | 50% set at freeze, 50.4% of the core synthesized, 58% routed | R24, fbb6cbb |
| Channels between hard objects | at most 80 um | 78.2 um, column gaps 73.4 um | R20, ca7f153 |
| Capture flops beside their SRAM pins | within the pin's 27.6 fF | placed by script beside their pins; at most 13.1 um on the routed top of R21 | R21, 63748c4 |
| Partition clock insertion, plan budget | 2.4 ns to its latest register | port registers at 2.401 ns on average at ss and the latest port register at 2.561 ns, at sign-off; the latest of all registers is not reported (miss on the port registers) | R28, 4d91604 |
| Partition clock skew | 0.3 ns, useful skew included | port registers within 0.160 ns of their mean at sign-off; 0.249 ns over all registers; no useful skew (the window registers of the context loop share one leaf, R28) | R28, 4d91604 |
| Clock insertion through the hierarchy | at most 6.0 ns | 7.063 ns at ss (a merger tag register; the partitions' registers end at 5.805 ns), 2.716 ns at ff, flat on the routed strip (miss) | R28, 8efd520 |
| Clock skew | at most 0.7 ns | 1.715 ns at ss and 0.628 ns at ff, nominal; 2.302 and 0.856 ns with the derates (miss at ss) | R28, 8efd520 |
| Partition setup and hold, ss and ff, func and shift | met | setup +0.0225 ns (u_vlc.window[1] to u_context.g_ring[0].entry[24]), hold +0.104 ns at sign-off | R28, 4d91604 |
| Partition clock-pin slew at tt | 150 ps (sign-off) | 112.46 ps, no pin over (315.88 ps on 1,425 pins in R24) | R28, 4d91604 |
| Top global routing | no overflow | 34 overflows by layer after repair (187 in R25); detailed route with no violation (miss) | R28, 8efd520 |
| Top setup and hold at sign-off | met | setup +0.2055 ns, hold +0.0963 ns, with the read-back lane at its 12 ns bound | R28, 8efd520 |
| Core clock 12.0 ns, three modes, flat | met after routing | setup met in every mode at ss (+0.023 ns func and bist, +0.052 ns shift); hold -0.083 ns at ff on 35 input ports into the dispatcher (miss) | R28, 8efd520 |
| Static IR drop | partition 1.0%, top 2.0%, 3% per rail | partition 0.011%, top 0.756%, sum 0.767% | R28 |
| DRC, LVS, antennas | clean | partition clean; top DRC and LVS clean, 7 antenna nets (miss) | R28 |
| Partition power, workload at tt | reported | 26.78 mW | R28, 4d91604 |
| Strip power, workload at tt | reported | 234.12 mW | R28, 8efd520 |

## Open items

- The partition meets setup by only 0.0225 ns (R28). Its context loop's
  region (x 400 to 540 um, y 300 to 700 um) is crowded, and the global
  router removes its overflow by routing nets round it (155 nets more
  than 300 um beyond their half perimeter in R27); each ECO round met its
  margin on estimates and lost 0.1 to 0.7 ns on the nets that its routes
  touched. The last 0.06 ns came from putting the window registers on one
  clock leaf (R28), not from shorter wires. Every ECO round's setup repair
  still stops on RSZ-0074 at one net (`net3723`, a route to 1 of 16 pins)
  and falls back to sizing; holding that net dont_touch did not avoid the
  stop (R28 trial).
- The partition's databases of R28 were built by make on the flow of
  commit 9332140, and the top's build held them with `make -o` after
  8efd520 changed the routing script. A clean clone of 4d91604 built the
  partition from its sources in an empty build folder, and its
  `5_4_leaf.odb`, `final.odb` and `final.def` are byte-identical to the
  held ones (R28).
- The top's first ECO round stopped at its placement check in R27 and
  again in R28 (DPL-0033), because the antenna repair puts diodes against
  tie cells even with their padding set; the repair's cells are now
  legalized again (8efd520).
- The top's clock tree misses (R28): its port registers spread from
  5.011 ns (u_merge.coef_valid_reg) to 6.43 ns at ss around a mean of
  6.081 ns (port skew 1.070 ns against 0.5 ns; R25 met it at 0.196 ns),
  and its gated merger branches and SRAM collars arrive up to 1.26 ns
  after the partitions' latest register, so that the flat insertion is
  7.063 ns and the skew 1.715 ns. The same spread gives the 35 flat hold
  misses at ff, at input ports into the dispatcher. The tree changed in
  R26 (far groups buffered at their centre, clock gates grouped by six);
  which change moved the merger's branches was not measured. 26 clock
  pins exceed 150 ps at tt (188.11 ps).
- 230 pins exceed the SDC's 0.5 ns slew limit at ss on long top-level
  nets routed round the macros (worst 1.096 ns); the ECO's repair found
  114 and left none on its own estimates (R28).
- 7 antenna nets remain at the top after the second ECO round's three
  passes (28, 7, 10 nets), on partition input pins (R28).
- The top's global route keeps 34 overflows by layer after its repair,
  after three attempts (the trunk's rule on met5, the test pins level
  with the south margin, the merger's word gates cloned). Its detailed
  route has no violation (R28).
- An ECO round routes a repair of at most 200 cells in place and a larger
  one whole on kept guides. The top's rounds of R28 changed 519 and 738
  cells and so routed the level whole, about 15 minutes each on 8
  threads with their antenna passes; the partition's rounds routed in
  place.
- Three mutants survive the top's bench (R22). Each was traced by a probe
  in a copy of the RTL over all thirteen runs: bit 52 of the SigProp
  reader's valid mask, which no append reaches at a count of 52 (top 23);
  the fetch unit's slot release two blocks back, which no stream reaches
  (top 30); and bit 7 of the refinement's lead, which never exceeds 6
  (top 105). Two survive the partition's own testbench (R24): an entry
  that has taken padding also loads data (93), and a stream offset
  reloaded with the value that it holds (108). The unpacker's ring gate
  never holds the unpacker in any run.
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
  partition, 4 at the top, on R23's netlists), and no ATPG pattern set
  exists, so stuck-at coverage is unknown. Fault (fault-dft 0.9.4)
  detected 55.0% of the partition's stuck-at faults with eight random
  vectors in 17 minutes, and is too slow for more.
- `make handoff` ran on the final databases of R28 with the partition's
  stages held by `make -o`, and from a clean checkout in release 1.0
  (R29).

## Using the repository

| Command | Does |
|---|---|
| `make test` | the test command: model tests, the sign-off function group on the RTL (design, bench, coverage, mutants), the BIST fault campaign and the read round-trip runs, the partition's flow through placement with its early, placement and floorplan checks |
| `make test-bist`, `make test-reads` | every BIST fault record in a run of its own, and the workload, stalls and dense runs with the read probe bound in, each followed by its run on a bad input that must fail |
| `make place-dec`, `make route-dec`, `make final-dec`, `make gds-dec` | the partition's flow through a stage (likewise `-top`); each stage is redone when the content of its inputs changes |
| `make eco-dec` | the partition's ECO rounds on its routed database and the stage that puts the context loop's window registers on one clock leaf (`5_4_leaf`) |
| `make views-dec` | the partition's abstract LEF and a Liberty view per corner, from the routed partition (`VIEW_STAGE=3_place` or `4_cts` for an earlier stage) |
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF at each corner and SDC of both levels, the SRAM's views and `read_strip.tcl`, an OpenSTA script that reads the strip flat, in `build/handoff/`, then `make handoff-sdc` and `make handoff-check` |
| `make handoff-sdc` | `read_strip.tcl` in every mode and corner, each writing the strip's constraints with their reference pins resolved |
| `make handoff-check` | the resolved func constraints at ss against the SDC that they came from, then a copy with the core clock at 11 ns and a script that reads the partition's Liberty view beside its netlist, both of which must fail |
| `make pin-tables PIN_RUN=R28` | the pin tables of the integration note (`doc/pins.rst`) from the top's final database and the partition's abstract (`PIN_TOP_ODB`, `PIN_DEC_LEF` for others), then a run without the partition's clock pin, which must fail |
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
