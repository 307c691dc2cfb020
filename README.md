# Mullion-T1

Mullion-T1 is the HTJ2K code-block decoder array of a broadcast and cinema
decoder chip, in sky130hd at 83.3 MHz. Four decoder partitions
(`mullion_dec`, hardened once and placed four times) each decode a 32x32
code-block every 512 cycles, so the array delivers 8 samples per cycle
(667 Msample/s). The top (`mullion_t1`) holds the dispatcher, the output
merger, the memory BIST, the register block and eight 512x32 1RW+1R SRAMs.

![Routed top level with its four partitions and eight SRAMs, run R50](runs/img/r50_mullion_t1_final.png)

The RTL was changed after its freeze to mend five faults and to take the
context unit's row registers out of the quad context loop (below). Both
levels were then laid out again with each partition output buffer fixed
beside its pin, so that the top's antenna check and repair see the whole
of every partition output net (R47 to R49, `runs/r47_output_buffers.rst`).
The top was laid out again from its global route with its clock trunk on
met5 over the blocks, its port stage's hold repair held to the strip's
flat clock reference, and repeaters on long nets whose drivers cannot
grow (R50, fa96a49, `runs/r50_trunk_on_met5.rst`). The partition is signed off.
The top is not, because of slew.

The partition's sign-off run (R48, f55b7aa, run again on the tree of R50) gives
SIGNOFF PASS with 29 checks passed: setup +0.023 ns at ss, hold +0.104 ns at ff, no slew or
capacitance pin over the library's limits, DRC and LVS clean. The top's
run on R50 (fa96a49) gives SIGNOFF OPEN with 29 checks passed, among them setup
(+0.222 ns at ss) and hold (+0.099 ns at ff) in every mode, DRC, LVS,
antennas, the levels and the gate-level runs, and one open check: slew
over 0.5 ns on 87 pins at ss, worst 0.706 ns. Flat through both levels
(`make flat-timing`, R50) every mode meets setup and hold at ss and ff
(+0.023 ns setup at ss in func and bist, +1.591 ns in shift, hold
+0.099 ns at ff). The clock's insertion is 4.880 ns at ss against
6.0 ns, and its skew 0.503 ns.

The top's GDS, with the partitions' and SRAMs' own metal and gates merged
in, has no net over the technology LEF's antenna ratios
(`make antenna-gds`, R50); the net closest to the rule stands at 90% of
its limit. The sign-off's antenna check reads the macros only through
their LEF, so this check of the project's own stands in for what it
cannot see.

The partition is still held to the library's 1.5 ns slew and not to the
specification's 0.5 ns (open items). R40 (`runs/r40_met5_over_macros.rst`)
found that the global router counts every layer over a partition or an
SRAM as full, so the top's long nets go round the partitions on met1 and
met2. The clock trunk now takes guides of its own on met5 over them
(R50).

## Targets and results

Each figure names the run record in `runs/` and the commit it was made on.

Rows that name R39 or an earlier run were not measured again on the
layouts of R45 to R50, on which the sign-off's clocks check passed at
both levels.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Array throughput | at least 8.0 samples per cycle | 8 on the workload and 8 on the stream of blocks with MagSgn bands of 9 and 10 bits (the sign-off bench on the RTL); the workload and dense runs also pass on the final netlists, which print no figure | R50, fa96a49 |
| Read request to input register | at most 4 cycles | 4 on every segment and coefficient read, measured at the partitions' pins by a probe that the sign-off's bench may not hold (9,449 and 22,631 reads in the workload); the sign-off's workload prints the bound | R24, 0488fa0 |
| BIST run | at most 12,000 cycles | 5,150 | R22, 4e046d4 |
| Block with a MagSgn band within 0.8 words per cycle, first to last beat | 508 cycles (full rate) | 508 at 6 to 12 magnitude bits in rows 8 to 15, on the RTL | R50, fa96a49 |
| Dense block, last word to last beat | reported; at most 1,024 cycles (plan 2.7) | 659 in the strip, 654 at the partition's own ports | R50, fa96a49; R48, f55b7aa |
| Mutants caught by the bench | 26 of 30, and 14 of 20 in control logic | top 28 of 30 and 19 of 20; partition 30 of 30 and 18 of 20 on its own testbench; each survivor traced (below) | R24, 0488fa0 and fbb6cbb |
| Coverage of lines and branches | 90% each | partition 100% and 100% on its own testbench, strip 99.63% and 99.50%, CxtVLC table left out | R24, fbb6cbb |
| Partition cells | about 17,000 (ceiling 34,000) | 32,101 after synthesis | R48, f55b7aa |
| Top cells of its own | about 12,000 (ceiling 24,000) | 11,057 after synthesis | R49, 1482ecc |
| Flops per partition, per top | at most 4,400 each | 4,394 and 2,993 on the final netlists (the scan chains' lengths) | R50, fa96a49; R48, f55b7aa |
| Scan chains | ten of at most 2,200 flops | 2,197 and 2,197 in each partition, 1,499 and 1,494 at the top; the shift simulation passes through all ten on the final netlists, and fails on a cut chain | R50, fa96a49; R48, f55b7aa |
| Scan capture | patterns through all chains, one capture | 8 random patterns on the partition and 4 on the strip (10 chains, 2,572 outputs) match a zero-delay evaluation of the synthesized netlists, on the final netlists; fails on a flipped bit or a held net | R50, fa96a49; R48, f55b7aa |
| Control outputs known after reset (four-state) | no unknown | pass on the final netlists (348 samples); fails with a planted unknown | R50, fa96a49 |
| Partition utilization | 50% at RTL freeze | 50% set at freeze, 51.9% of the core synthesized, 61.0% routed | R48, f55b7aa |
| Channels between hard objects | at most 80 um | 78.2 um, column gaps 73.4 um | R20, ca7f153 |
| Capture flops beside their SRAM pins | within the pin's 27.6 fF | placed by script beside their pins; at most 13.1 um on the routed top of R21 | R21, 63748c4 |
| Partition clock insertion, plan budget | 2.4 ns to its latest register | port registers at 2.401 ns on average at ss and the latest port register at 2.561 ns, at sign-off; the latest of all registers is not reported (miss on the port registers) | R28, 4d91604 |
| Partition clock skew | 0.3 ns, useful skew included | port registers within 0.160 ns of their mean at sign-off; 0.249 ns over all registers; no useful skew (the window registers of the context loop share one leaf, R28) | R28, 4d91604 |
| Clock insertion through the hierarchy | at most 6.0 ns | 4.880 ns at ss and 1.866 ns at ff, flat on the routed strip, with the trunk on met5; the partitions' latest registers at 4.700 to 4.809 ns at ss (R49, trunk round the partitions: 6.048 ns) | R50, fa96a49; R48, f55b7aa |
| Clock skew | at most 0.7 ns | 0.503 ns at ss and 0.228 ns at ff, nominal; 0.943 and 0.394 ns with the derates; partition clock pins within 0.08 ns on the flow's extraction (R49: 0.597 ns, pins 0.26 ns apart) | R50, fa96a49; R48, f55b7aa |
| Partition setup and hold, ss and ff, func and shift | met | setup +0.023 ns at ss in func (the context loop's window registers), hold +0.104 ns at ff, at sign-off (R47, one drive pass: -0.212 ns on 7 endpoints; R43: -0.541 ns on 58) | R48, f55b7aa |
| Partition clock-pin slew at tt | 150 ps (sign-off) | 112.46 ps, no pin over (315.88 ps on 1,425 pins in R24) | R28, 4d91604 |
| Top global routing | no overflow | 125 overflows after repair, 89 before, all in and round column 0's gap (R45: 106, R43: 149, R39: 39); no router violation after detailed routing (miss); 25 and 16 with the blocks read as core cells, whose detailed routes did not converge (R50 trial) | R47, 43fb928; R50 trial, bdae281 |
| Top setup and hold at sign-off | met | setup +0.222 ns at ss, hold +0.099 ns at ff, every mode (R49: +0.467 and +0.012 ns) | R50, fa96a49 |
| Top port skew and clock-pin slew at sign-off | 0.5 ns; 150 ps at tt | clk_core 0.144 ns at ss, 0.104 ns at tt, 0.071 ns at ff; 137.96 ps, no pin over (R28: 1.070 ns; 188.11 ps on 26 pins) | R50, fa96a49 |
| Core clock 12.0 ns, three modes, flat | met after routing | func and bist: setup +0.023 ns at ss, +4.277 ns at ff; shift: setup +1.591 ns at ss, no endpoint unconstrained; hold +0.515 ns at ss and +0.099 ns at ff in every mode (R49: -0.032 ns at ff from coef_ready) | R50, fa96a49; R48, f55b7aa |
| Static IR drop | partition 1.0%, top 2.0%, 3% per rail | partition 0.010%, top 0.783%, sum 0.793% | R50, fa96a49; R48, f55b7aa |
| DRC, LVS, antennas | clean | partition and top: DRC and LVS clean and no antenna net over the rule at sign-off; on the merged GDS with the macros' own metal and gates (`make antenna-gds`) no net over the rule, the closest at 90% of its limit (R46's GDS: 15 partition output nets over, worst 6,549 against 2,956 on met4) | R50, fa96a49; R48, f55b7aa |
| Slew at sign-off | 0.5 ns (SDC) | partition: not held to 0.5 ns, repaired and signed off against the library's 1.5 ns, with no pin over that, worst 1.448 ns (miss); top 87 pins over at ss and none at tt or ff, worst 0.706 ns, within the 163 pins and 1.611 ns listed for R37 and R39 (miss; R49 161 pins, worst 1.877 ns) | R50, fa96a49; R48, f55b7aa; R41 |
| Partition power, workload at tt | reported | 28.69 mW | R48, f55b7aa |
| Strip power, workload at tt | reported | 241.54 mW | R50, fa96a49 |

## Changes after the RTL freeze

The changes below were made to the frozen RTL and constraints. The first
five mend a fault each, with its failing case (plan review DR-30 to
DR-34). The last takes the context unit's row registers out of the quad
context loop, whose setup the partition missed. Runs R45 to R50 laid
both levels out on all of them. The partition is signed off and the top
is not (open items below).

| Change | Reason | Test |
|---|---|---|
| BIST sequencer: a START request is armed whenever it is seen low and starts a check when high and armed, in any state (d1f12e2) | a START raised at once after a register reset of 2 to 32 ns that stopped a run rose while the run drained, and IDLE waited for an edge that had passed, so BUSY stayed set | bench run resets_reg |
| Register block: core reset caught by its assertion in `u_regs.u_core_reset_catch`, released through two clk_reg stages and synchronized (d1f12e2) | a core reset of 1 ns could fall between two clk_reg samples of the core-active level, leaving DONE, PASS and the signatures set | bench run bist |
| BIST outcome held through core reset and cleared only while the request is seen low; an answer that met a core reset is taken as REFUSED (d1f12e2) | a core reset during the answer cleared the outcome 50 ps before the register block took it into two flops | `make test-outcome` |
| MagSgn reader window 64 to 120 bits (65e4f91) | the window emptied above about 16 bits per cycle, so a band within the stream's 0.8 words per cycle took up to 574 cycles and a stream of such blocks gave 7.77 samples per cycle | bench run dense, band case |
| Partition SDCs holding every net to 0.5 ns: tried in e7a951d and taken out again | the partition's repair and sign-off use the library's 1.5 ns, and its outputs reached the top at up to 0.73 ns; held to 0.5 ns the placed partition filled 62.8% of its core against the floorplan check's 60% and kept 8 global-route overflows (R41), so the limit waits for a layout that meets it (miss) | none yet |
| Context unit: the decoded rho is registered and written into the rows and the ring one cycle after the quad (84a1d56) | the partition missed setup by 0.541 ns at ss on the quad context loop, whose worst endpoints were the row registers and the ring entries 300 to 600 um from the VLC decoder (R43) | every bench run of both levels, with unchanged cycle counts; the change's review is in the design review, section 4 |

## Open items

- The top is not signed off: 87 pins exceed the SDC's 0.5 ns slew at
  ss (R50), worst 0.706 ns at the clock pins of six clock gates in column
  3's gap, which one clkbuf_16 drives; 60 of the pins lie on five buf_16
  nets that took 12 antenna diodes each in the port stage's own antenna
  passes, after its repeaters had run. The partition is signed off (R48).
  R50 took R47's stages up to the top's global route, whose stamps
  matched, and ran the trunk step on that route (R50 record). No clean
  clone rebuilt R48 and R50 in one run.
- The sign-off's antenna check reads the partitions and SRAMs only through
  their LEF. `make antenna-gds` stands in for the rest on the merged GDS;
  it is the project's own check. On a routed partition it counted 42
  nets over the rule where `check_antennas` counted 41, the only
  comparison made.
- The first stage of `u_regs.u_core_reset_seen_sync` is bounded in shift
  by the reset pins' set_max_delay, and the flat run counts it so since
  c1607d0.
- The clock matching of the top's ECO rounds can pad a leaf driver with
  clkbuf_2 cells and split the same driver's leaf net in one round, so
  that the last pad buffer drives the driver and its far copy (R45:
  1.31 ns of slew, two registers 0.56 ns late). The port stage now sizes
  such a buffer up (a clkbuf_8 in R46); the matching itself is unchanged.
- Stages outside the chain stay in the tree and run by their own
  targets: the top's last repair stage (`make touch-top`, R33 to R35) and
  the partition's third ECO round (`make build/mullion_dec/5_4_eco3.odb`,
  left out at 9408ba9).
- The partition's SDCs set no slew limit, so its repair and sign-off use
  the library's 1.5 ns (miss). Held to 0.5 ns in R41, the placed
  partition filled 62.8% of its core against the floorplan check's 60%
  (met1 to met4 last routed clean at 68%), its first global route kept 8
  edges over in the context loop's region, and its context loop read
  -0.57 ns on routed estimates in the 96-bit trial, where the slew repair
  put four buffers in a row on the window nets. The limit was taken out
  again so that the placement stays within the check. Meeting it needs a
  larger partition outline or a context loop built for the limit.
- The partition's context loop meets setup by only 0.023 ns at ss
  (R48), after the row write left it and the drive stage's two passes
  sized up 17 cells on its paths; after one pass it missed by 0.212 ns (R47). Its nets stay long, because the VLC decoder, the MEL
  reader and the context unit spread over about 300 um. Fences that held
  the loop together in placement overflowed the first global route by
  1,793 to 18,793 edges (R43), and ECO rounds beyond the second lost
  0.4 to 0.7 ns on the routes in place of the nets that they changed
  (R27, R42), so a third round stays out of the chain.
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
- The top's clock sinks are matched in each ECO round on the extracted
  wires (R31): on R28's layout they had arrived up to 1.26 ns after the
  partitions' latest register, because the tree stage balanced them on
  placement estimates.
- Flat in shift, the test-mode reset from rst_core_n reached u_dec3's
  registers 0.116 ns after the SDC's 12.0 ns bound in R31. Since R36 the
  reset runs as a lane along the south margin, and flat shift meets
  setup by 1.225 ns (R37, R39).
- Slew at the top: 87 pins over the SDC's 0.5 ns at ss in R50, worst
  0.706 ns, none at tt or ff (161 in R49, worst 1.877 ns; 155 in R46, 201
  in R45, 236 in R44, 163 in R37 and R39, 787 in R31).
  Attempts, each in its run record: a 50% slew margin (R30,
  segmentation fault in repair_design), wires cut at 500 um (R32, setup
  -1.82 ns), a last stage on the extracted wires (`make touch-top`; R33
  99 pins with setup -0.256 ns, R34 and R35 opened six trunk nets, so it
  stays out of the chain), slow-corner estimates from the maximum
  extraction rules (R38, 104 pins with setup and hold misses, not kept),
  global routes over the partitions and SRAMs on met5 (R40), sizing
  in the port stage (R46, 37 drivers, kept), the partitions' output
  buffers beside their pins (R47, kept, for the antenna rule in the first
  place), and repeaters in the port stage on nets whose drivers are the
  strongest of their kind (R50, kept). The port stage runs once, and its
  own antenna passes put diodes on long nets after its repeaters; a
  second pass and the splitting of slow clock-gate nets were tried with
  R50 and stopped in their first ECO round's routes (R50 record).
- The top's global route keeps 125 overflows after its repair, 89 before,
  in and round column 0's gap (R47, whose route R50 keeps; 106 in R45, 149
  in R43, 39 in R37 and R39), after four attempts: the trunk's rule on
  met5, the test pins level with the south margin and the merger's word
  gates cloned (on R37's layout), and global routes that read the blocks
  as core cells with met5 over them open (R50 trial: 16 before the repair
  and 25 after, but the detailed routes after the antenna pass kept four
  met5 shorts on one net, or stalled at 35 violations with met5 held to
  its direction, and the run was stopped). Its detailed route ends
  without violations and no antenna net is left (R50).
- An ECO round routes a repair of at most 200 cells in place and a larger
  one whole on kept guides. The top's rounds of R31 changed 505 and 386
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
  partition, 4 at the top, last on R48's and R50's netlists), and no ATPG pattern set
  exists, so stuck-at coverage is unknown. Fault (fault-dft 0.9.4)
  detected 55.0% of the partition's stuck-at faults with eight random
  vectors in 17 minutes, and is too slow for more.
- `make handoff` ran last on R50's layouts, in the build folder of R50,
  with `make handoff-sdc` and `make handoff-check` passing; the release
  from a clean checkout (R39) built it on the layouts of R37.

## Using the repository

| Command | Does |
|---|---|
| `make test` | the test command: model tests, the sign-off function group on the RTL (design, bench, coverage, mutants), the BIST fault campaign and the read round-trip runs, the partition's flow through placement with its early, placement and floorplan checks |
| `make test-bist`, `make test-reads` | every BIST fault record in a run of its own, and the workload, stalls and dense runs with the read probe bound in, each followed by its run on a bad input that must fail |
| `make place-dec`, `make route-dec`, `make final-dec`, `make gds-dec` | the partition's flow through a stage (likewise `-top`, whose global-route stage also writes the clock trunk's met5 guides, `flow/mullion_t1/trunk_routes.tcl`); each stage is redone when the content of its inputs changes |
| `make eco-dec` | the partition's ECO rounds on its routed database, the stage that puts the context loop's window registers on one clock leaf (`5_4_leaf`), and the stage that sizes up drivers over their slew or capacitance limit and cells on setup misses on the extracted wires, in two passes, the second on the first one's routes (`5_4_drive`) |
| `make eco-top` | the top's two ECO rounds on its routed database, each first matching the clock sinks to the partitions' registers on the extracted wires (`flow/mullion_t1/clock_match.tcl`), then the hold stage of each test mode |
| `make build/mullion_t1/5_6_ports.odb` | the top's port-path stage after its ECO rounds (`flow/mullion_t1/ports.tcl`): hold repair against both the top's and the strip's flat clock reference (the partition's mean register latency from `flow/mullion_t1/partition_latency.tcl`), repeaters on long nets whose drivers are the strongest of their kind, drivers over the slew limit sized up, delay cells on setup misses replaced by faster ones of the same width, the top routed again whole; `make final-top` runs it |
| `make touch-top` | the trial stage `5_4_touch` (the test-mode reset bound with its setup and hold repair and one antenna pass, routed in place; `TOUCH_SLEW=1` adds the slew repair of R33 and R34), outside the chain: its routes opened six trunk nets (R34, R35) |
| `make views-dec` | the partition's abstract LEF and a Liberty view per corner, from the routed partition (`VIEW_STAGE=3_place` or `4_cts` for an earlier stage) |
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF at each corner and SDC of both levels, the SRAM's views and `read_strip.tcl`, an OpenSTA script that reads the strip flat, in `build/handoff/`, then `make handoff-sdc` and `make handoff-check` |
| `make handoff-sdc` | `read_strip.tcl` in every mode and corner, each writing the strip's constraints with their reference pins resolved |
| `make handoff-check` | the resolved func constraints at ss against the SDC that they came from, then a copy with the core clock at 11 ns and a script that reads the partition's Liberty view beside its netlist, both of which must fail |
| `make pin-tables PIN_RUN=R50` | the pin tables of the integration note (`doc/pins.rst`) from the top's final database and the partition's abstract (`PIN_TOP_ODB`, `PIN_DEC_LEF` for others), then a run without the partition's clock pin, which must fail |
| `make signoff` | every level from its sources to GDS, the sign-off command on both levels, then the project's own checks |
| `make own-checks` | floorplan and scan targets on the final databases, IR split, the GDS antenna check, flat timing, scan shift, capture and reset simulations |
| `make antenna-gds` | antenna ratios of each level's merged GDS with the partitions' and SRAMs' own metal and gates, which the sign-off's check reads only from their LEF, then four small layouts, two of which must fail |
| `make cases` | regenerates the test vectors in `tests/cases/` from the model |

Tools used: Yosys with its built-in read_slang, OpenROAD, OpenSTA,
Verilator, Icarus Verilog, KLayout (its Python module, and in batch mode
for the GDS antenna check), the sky130A PDK with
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
