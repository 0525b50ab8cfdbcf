<!-- ======================================================================= -->
<!-- README.md : what the block is, its status and how to build it            -->
<!-- ======================================================================= -->

# Bachata-IFU

Bachata-IFU (`bachata_ifu`) is the dual-cluster instruction fetch unit of a
wide x86 server core. It takes one 64-byte prediction window a cycle, splits
it into fetch blocks of up to 32 bytes, fetches two blocks a cycle from a
64 KB, 4-way, physically indexed instruction cache (16 data banks and two
copies of the tags, 24 SRAM macros), and delivers 32-byte packets to two
decode clusters with an order stream for allocation. It is built in ASAP7 at
800 MHz as one hard block, instantiated 64 times on the die.

![Routed A0 block, run r24](runs/images/r24_route_small.png)

The block is delivered in four steppings. A0 is the frozen design. B0
changes two bank-arbiter rules by metal-only ECO stages on A0's routed
block. C0 adds a register whose two bits switch each B0 rule back to A0's,
by one metal-only ECO stage on B0's routed block. D0 gives the register
file a reset handshake, so that a core or APB reset of any length keeps
the register handshake in phase, by one metal-only ECO stage on C0's
routed block. A0, B0 and C0 keep the reset faults that D0 mends
(integration notes, section 3).

The 875 MHz grade (`bachata_ifu_875`) is the D0 design laid out anew for a
core clock of 875 MHz (1,142 ps), in the same outline, for the next
product. Its port budgets keep their shares of the cycle, and every other
target of the specification applies (specification, section 12). It meets
timing with LVT and SLVT cells on its late paths.

![Routed 875 MHz grade, layout p875-19](runs/images/p875_19_route_small.png)

## Since release 2.0

Release 2.1 is not cut yet, and the clean whole run of all levels from an
empty build folder has not been made on these commits. What they bring,
with the runs that measured it (record `runs/r29_reset_mend.rst`):

- **The register file's reset mend** (`eco/d0_rtl.patch`, interface
  specification, sections 8.1, 8.2 and 9.1). Each side's reset reached the
  other through a synchronizer of its own, so a short reset of either side
  could leave the request and acknowledgement toggles out of phase: an
  access was serviced twice, a read returned 0, or an access never got
  `apb_pready`. The mend adds a four-phase handshake for each core reset,
  holds the core's service after an APB reset until the cleared request
  toggle has arrived, clears the acknowledgement only on the handshake's
  answer, starts an access that finds the toggles out of phase in its
  access phase, ends an access phase that was never taken with
  `apb_pslverr`, and keeps the read data through a core reset. Ten
  registers more than C0. Its text and RTL were reviewed by a reviewer with
  no part in it (rows RST-17 to RST-21 in `doc/design_review.rst`).
- **Tests.** `make apb-reset-sweep` gained one-edge APB resets, core resets
  shorter than a pclk cycle with accesses back to back, reads set up just
  before a core reset, core resets within APB resets and APB resets that
  the master does not see, and runs in which a synchronizer resolves a
  cycle late. It passes on D0's RTL, which the grade shares, in five runs
  and on D0's and the grade's final netlists, and six bad inputs, each a part of the mend undone, are caught
  (`make apb-reset-sweep-bad`). A0, B0 and C0 fail it on their RTL and
  final netlists, as listed below. Run `reset_handshake` of D0's and the
  grade's testbench (`eco/d0_bench.patch`) gained one-edge APB resets.
- **875 MHz grade, layout p875-19** (record `runs/g875_grade.rst`, sections
  8 and 9): **SIGNOFF PASS** `bachata_ifu_875` with `--release` (29
  checks, the record check included), setup +41.6 ps at SS and hold +16.8
  ps at FF at 1,142 ps, on a development build of commit 3f8a3ae; every
  own check passed.
- **D0** (record `runs/d0_eco.rst`): C0 with the mend, made by one
  metal-only ECO stage on C0's routed block (`make d0-sources d0-synth
  d0-eco`). It connects 71 spare cells (10 flops and 61 gates), moves the
  clock pins of four spare flops from `clk` leaves to `pclk` leaves and
  their scan links into chain 15, moves 27 of C0's pins, and routes 144
  nets again with no violation; nothing below M1 changes. **SIGNOFF PASS**
  `bachata_ifu_d0` (29 checks, `--record`, run r29, commit 076f41b's
  inputs): setup +46.4 ps at SS and hold +16.8 ps at FF at 1,250 ps,
  frozen against A0 with only the four clock pins excepted, equivalence
  with D0's RTL. Every own check passed (`make signoff-checks-d0`: scan,
  four-state reset, clocks, layer comparison against A0, wiring comparison
  against C0, the own two-job proof and its bad input, and the reset sweep
  on its final netlist). `signoff run --release` on the same build: **SIGNOFF
  PASS** `bachata_ifu_d0`, 30 checks, the record check included.
- **Four-state check.** It now samples `bp_kill_valid` too, and fails on a
  bad input that leaves that output unknown after reset.
- **Specifications.** Eight rules of the interface specification and the
  specification were stated or corrected (the room count, parity counting,
  the re-lookups after a tag write, held requests, end0, `bp_ready`, the
  delivered depth and the credit release).

## Release 2.0

Release 2.0 is commit 4eb2648. It adds the 875 MHz grade to the three
steppings, and **the grade is not signed off** (below). One `make
signoff` from a clean clone of that commit with an empty build folder
(run r28, record `runs/r28_whole_signoff.rst`, 128 minutes, exit 0)
reached all four verdicts, and `signoff run --release` then ran on each
level's build:

- **A0**: **SIGNOFF PASS** `bachata_ifu` (29 checks, the record check
  included), **B0**: **SIGNOFF PASS** `bachata_ifu_b0` (30 checks, frozen
  and record included), **C0**: **SIGNOFF PASS** `bachata_ifu_c0` (30
  checks). Every own check passed. Their final DEFs are byte-identical to
  run r25's, the whole run of release 1.2's build inputs, although four
  shared layout scripts changed.
- **875 MHz grade**: **SIGNOFF OPEN** `bachata_ifu_875`, so the grade is
  **not signed off**. 25 checks pass, the record check included: setup
  +31.0 ps at SS and hold +17.0 ps at FF at 1,142 ps, electrical limits,
  clocks, DRC, LVS, IR drop, equivalence with the C0 RTL and the goals.
  The bench, coverage, mutants and gate-level simulation are open,
  because the C0 testbench, which the grade runs unchanged, fails two runs
  at its period (below). Every own check passed, the views and the bench
  with the exact service prediction included.
- **Release runs** (`signoff run --release` on r28's build): A0 **SIGNOFF
  PASS**, B0 **SIGNOFF PASS**, C0 **SIGNOFF PASS**; the grade **SIGNOFF FAIL**,
  since a release run accepts no open item (25 checks pass; bench,
  coverage, mutants and gate-level simulation fail as above).

The commits after 4eb2648 up to 0e170ae added records, documents and a
directed probe of short core resets, which the reset sweep has since
replaced, and changed no build input of the four levels.

What the grade is, and what changed since release 1.2 (commit b018e01):

- **The C0 design at 875 MHz** (specification, section 12), from the C0
  sources of `make c0-sources` with no RTL change, in the outline of the
  800 MHz block. The budget was derived from run r25's stage slacks, and
  the plan was reviewed by a reviewer with no part in it (G875-01 to
  G875-08 in `doc/design_review.rst`).
- **Physical levers only.** Repair swaps late paths to LVT and SLVT (6.4%
  SLVT), flops keep their flavour from synthesis, the chain reordering
  passes the inverter pairs that repair puts on scan hops, and the routed
  block's slew is repaired on extracted wires. Seven layouts were judged
  (`runs/g875_grade.rst`).
- **Shared scripts.** `flow/outline.tcl`, `flow/global_route_start.tcl`,
  `flow/scan_restitch.tcl` and `flow/detail_route_done.tcl` gained
  settings that only the grade sets; A0's, B0's and C0's final DEFs of
  run r28 are byte-identical to run r25's.

## Earlier releases

Release 2.0 is commit 4eb2648, release 1.2 commit b018e01, release 1.1
commit fd09493 and release 1.0 commit 25ff0a3. Each stays buildable: `git
checkout` the commit and then `make signoff` rebuilds and signs off its
levels (release 2.0's grade is SIGNOFF OPEN, as above). Release 1.2 added C0
to A0 and B0 (run r25, record `runs/r25_whole_signoff.rst`), with SIGNOFF
PASS for all three in one run and with `--release`.

What C0 is:

- **A disable path for each B0 rule.** `ARBITRATION` at offset 0x01C
  (interface specification, sections 7.5 and 9.2) holds `occupancy_rule`
  (bit 0) and `fill_priority` (bit 1), both 1 after a core reset, so C0 is
  B0 until software writes it. A clear bit returns its case to A0 from the
  cycle after the write's service (the fill priority from the one after
  that, since a priority already registered keeps its cycle). In A0 and B0
  the offset stays unmapped. The sections were reviewed before the RTL
  patch was written, by a reviewer who had no part in C0: 16 faults, C0-01
  to C0-16 in `doc/design_review.rst`, each answered in the
  specifications.
- **One ECO stage on B0's routed block.** It connects 32 spare cells that
  B0 left free (2 flops and 30 gates) and reconnects two of B0's gates.
  Nothing below M1 changes. Of five recorded attempts (`runs/c0_eco.rst`),
  the fifth meets timing: +48.6 ps of setup at sign-off against B0's
  +53.2 ps.
- **The C0 testbench** (specification, section 10.3): 31 runs. `make
  c0-bench-bad` catches eight faults.

## Targets and results

The targets are the specification's. Each measured figure names the run
that made it (records in `runs/`). Run r25 is the whole sign-off run of
release 1.2's build inputs (commit 40d8051); its A0 and B0 layouts equal
those of run r24, the whole run of release 1.1. Run r28, the whole run of
release 2.0 (commit 4eb2648), gave the same figures on byte-identical
layouts of the steppings. The grade's column is layout p875-19, on D0's
register file (development build of commit 3f8a3ae, record
`runs/g875_grade.rst`, section 9, release run in `runs/r29_reset_mend.rst`);
earlier grade figures are in that record. The D0 column is run r29's
(record `runs/d0_eco.rst`). The grade's limits are the same
but for the clock, the port budgets as shares of the cycle, and the SRAM
power for the drop.

| Target | Limit | A0 | B0 | C0 | D0 | Grade, 875 MHz | Run |
|---|---|---|---|---|---|---|---|
| Throughput, sequential all-hit windows | 2.0 blocks/cycle | 2.0 | 2.0 | 2.0 | 2.0 | 2.0 | r25 bench; p875-19 bench |
| Window-to-packet latency, no conflict or miss | at most 9 cycles | 8 | 8 | 8 | 8 | 8 | r25 bench; p875-19 bench |
| Throughput at DELIVERY_DEPTH 3 and 6 | 2.0 | 2.000 and 2.000 | .. | .. | .. | .. | make bench-depths, 8d999c0 |
| Setup at SS 0.63 V 100 C, 5% OCV, 40 ps uncertainty | >= 0 at 1,250 ps (grade 1,142 ps) | +71.6 ps | +53.2 ps | +48.6 ps | +46.4 ps | +41.6 ps | r25; p875-19 |
| Hold at FF, 10 ps uncertainty | >= 10 ps hand-off (section 8.6) | +17.0 ps | +17.0 ps | +17.0 ps | +16.8 ps | +16.8 ps | r25; p875-19 |
| Arbitrate stage, B0 reserve | >= 100 ps at SS in A0 | 233.0 ps (flow's timer) | 108.7 ps (flow's timer) | 83.0 ps (flow's timer) | .. | 137.0 ps (flow's timer) | r25; p875-19 |
| Port registers' arrival | within 30 ps of the mean | 22.8 ps at SS, 17.7 at TT | 23.1 ps at SS, 17.7 at TT | 23.2 ps at SS, 17.7 at TT | 23.5 ps at SS, 17.7 at TT (sign-off's clocks check) | 29.1 ps at SS, 12.5 at TT | r25; p875-19 |
| Clock-pin slew at TT, SRAM pins included | at most 60 ps | 37.8 ps | 37.8 ps | 37.8 ps | 37.8 ps | 37.0 ps | r25; p875-19 |
| Bank conflict (B0) | the pipeline whose buffer holds fewer packets | .. | compared in the conflict's cycle; cases that differ from release 1.0's rule pass | as B0 with `occupancy_rule` set, the older block with it clear | as C0 | as C0 | r25 bench; make c0-bench, g875-bench |
| Fill beat's longest wait behind fetch reads | 4 cycles (B0) | .. | 4 | 4 with `fill_priority` set | 4 with `fill_priority` set | 4 | r25 bench; p875-19 bench |
| SLVT share | at most 25% of cells | 0% | 0% | 0% | 0% | 3.90% | r25; p875-19 (own check) |
| Utilization at floorplan, spares included | 46% | 45.86% | same placement | same placement | same placement | 45.92% in the same outline | r25; p875-19 (own check) |
| Spare cells | 3% of cell area, a group within 20 um of every point, spare flops on existing clock leaves and scan chains | 3.39%, 18.81 um worst reach, 93 spare flops on leaves that clock working flops and on the chains (26 ungated, 67 behind a clock gate) | 39 spare cells connected (3 flops, 36 gates); nothing placed, moved or resized | 32 more spare cells connected (2 flops, 30 gates), 2 of B0's gates reconnected and 1 returned; nothing placed, moved or resized | 71 more spare cells connected (10 flops, 61 gates), 4 of the flops moved to `pclk` leaves by metal; nothing placed, moved or resized | 3.47%, 18.81 um worst reach, 92 spare flops on working leaves and the chains, all free | r25 (own check, record c0_eco); p875-19 |
| Static IR drop | at most 3% per rail | 0.67% (VDD), 0.62% (VSS) | 0.67% (VDD), 0.62% (VSS) | 0.67% (VDD), 0.62% (VSS) | 0.67% (VDD), 0.62% (VSS) | 0.70% (VDD), 0.68% (VSS), SRAMs at 3.3 and 1.65 mW | r25; p875-19 |
| Signals on M1 to M7, every third M7 track free | no shape on a reserved track | 0 shapes on reserved tracks | 0 shapes on reserved tracks | 0 shapes on reserved tracks | 0 shapes on reserved tracks | 0 shapes on reserved tracks | r25; p875-19 |
| Global-route overflow before detailed routing | none (flow rule) | 5 tracks | .. | .. | .. | 1 track with M7's reserve dropped; 3 tracks at the kit's M7 reserve | r25; p875-19; p875-19 at the kit's reserve |
| Identical to A0 below M1 | no difference | .. | no layer below M1 changed (M1 too is unchanged; M2 to M7 changed); 0 of 193,740 cell placements differ; only the kit's layers | the same, against A0; against B0, 69 nets rewired on M2 to M7 | the same, against A0; against C0, 144 nets rewired on M1 to M7 | not a stepping | r25 (make layer-compare, layer-compare-c0, wiring-compare-c0) |
| Standard cells (estimate) | about 50,000 | 23,255 synthesized, 40,438 placed with spares and hold buffers | 23,075 synthesized (B0 RTL), 40,438 placed (A0's) | 23,106 synthesized (C0 RTL), 40,438 placed (A0's) | 23,111 synthesized (D0 RTL), 40,438 placed (A0's) | 23,296 synthesized (the grade's RTL), 37,908 placed, 6,069 of them hold cells (A0: 9,123) | r25; p875-19 |
| Power at the workload, TT | none, recorded | 121.6 mW at 800 MHz | 121.6 mW | 121.6 mW | 121.6 mW | 133.2 mW at 875 MHz | r25; p875-19 |
| Coverage, lines and branches | 90% | 551/551, 248/248 | 558/558, 252/252 | 566/566, 258/258 | 596/600, 274/275 | 596/600, 274/275 (99.3%, 99.6%) | r25; p875-19 release run |
| Mutants caught | 26 of 30, 14 of 20 in control | 30 of 30, 16 of 20 | 29 of 30, 16 of 20 | 30 of 30, 16 of 20 | 29 of 30, 15 of 20 | 28 of 30, 16 of 20 (by the design's bench) | r25; p875-19 release run |

The grade's worst path at sign-off (p875-19, +41.6 ps) runs from an
entry's sequence number in cluster 0's delivery buffer through the kill's
age comparison to the enable of another entry's clock gate, and carries no
hold cell.

## What is closed and what is open

Closed on run r25 and again on run r28, the whole run of release 2.0, in all three steppings unless stated:

- Function: the testbench (twelve runs in A0, with B0's run arbitration,
  and with C0's runs arbitration and arbitration_bits), coverage, mutants,
  gate-level simulation of the synthesized and final netlists, and
  equivalence of the final netlist with the synthesized one and with the
  RTL, by sign-off and, for B0 and C0, by the own proof.
- Timing in both modes at SS, TT and FF with extracted parasitics, clocks,
  electrical limits, constraints and exceptions, crossings, structure,
  placement, macros, supply grid, static IR drop, power, routing, DRC and
  LVS as the command runs them for ASAP7.
- The block's own checks: 16 of 16 scan chains shift, no control output is
  unknown after reset, SLVT share, spare area, reach and spare flops on
  working leaves, utilization, the reserved M7 tracks, and the clock report
  (port registers within 30 ps, every clock pin within 60 ps of slew).
- B0 (record `runs/b0_eco.rst`, design review B0-01 to B0-16): both rules
  as the requirement words them, specified and reviewed twice, tested from
  a patched copy of the sources, and built by two ECO stages on spare cells.
- C0 (record `runs/c0_eco.rst`, design review C0-01 to C0-16): a register
  bit for each B0 rule, specified and reviewed before its RTL, tested from a
  patched copy of the sources (`make c0-bench`, 31 runs), and built by one
  ECO stage on spare cells on B0's routed block. B0-10's case is in the C0
  bench.
- D0 (record `runs/d0_eco.rst`, run r29, design review RST-01 to RST-21):
  the register file's reset handshake, specified and reviewed, tested by
  the reset sweep on its RTL and by run `reset_handshake`, built by one
  ECO stage on spare cells on C0's routed block, proved equal to its RTL
  by sign-off and by the own two-job proof, and signed off (SIGNOFF PASS,
  29 checks) with every own check passing.

Closed for the 875 MHz grade on layout p875-19, with D0's register file
(development build of commit 3f8a3ae, `signoff run --release`; run r29):

- Timing at 1,142 ps in both modes at SS, TT and FF, clocks, electrical
  limits, constraints and exceptions, crossings (the handshake's pairs of
  synchronizers included), structure, placement, macros, supply grid,
  static IR drop, power, routing, DRC, LVS, the goals and the record, as
  the command runs them; the bench, coverage, mutants and gate-level
  simulation of the synthesized and final netlists; equivalence of the
  final netlist with the synthesized one and of that with the grade's RTL.
- The own checks, as A0's, on p875-19 (`make signoff-checks-875`, all
  passed): 16 of 16 chains shift 8,791 flops, four-state reset, SLVT 3.90%
  of 37,908 cells, spares 3.47% with 18.81 um of reach and 92 spare flops
  on working leaves and the chains, utilization 45.92%, no shape on a
  reserved M7 track, the clock report (port registers within 29.1 ps of
  their mean at SS, 12.5 at TT and 8.9 at FF; clock-pin slew 37.0 ps at
  TT), the hold cells by class (6,069), the views with their bad inputs,
  and the reset sweep on the RTL, on its six bad inputs and on the final
  netlist.
- The grade's function: its bench (the C0 testbench's twelve sign-off runs
  at 1,142 ps and run `reset_handshake`), coverage (596 of 600 lines and
  274 of 275 branches by the design's bench, the four lines of the
  never-taken access phase being reached by the sweep alone) and mutants
  (28 of 30, and 16 of 20 in control, by the design's own bench).
  Survivors 26 (the access-phase start of a deferred access) and 93
  (`flush_wanted` never set) lie in the reset handshake; run
  `reset_handshake`, an extra bench outside the release count, catches
  both. Survivors 7 (bit 0 of cluster 1's age in the stale-resteer
  compare), 101, 109 and 111 lie outside it and match A0's 100, 107 and
  109, with 7 a weakness of the bench that is listed and not mended.
- The reset handshake, specified and reviewed before its RTL (RST-01 to
  RST-16), with the faults found later fixed in text and RTL (RST-07 and
  RST-17 to RST-21), and the sweep above.
- The budget and plan (specification, section 12), reviewed before the
  layout was judged: G875-01 to G875-08 in `doc/design_review.rst`.

Open for the grade:

- Global-route overflow (in `signoff/pending`): p875-19 ends 1 track over
  on one M4 edge by the grade's settings, which drop M7's reserve in the
  global router, and 3 tracks over at the kit's 25% reserve. Detailed
  routing ends with no violation. The lever that the map points at, a
  keep-out under bank 7's corner, is the one that broke the port-register
  spread before, and no layout change was made for it.
- The port registers' worst arrival at SS, 29.1 ps from the mean against a
  limit of 30, passes with 0.9 ps to spare and was not improved.
- The flow's judge point after the clock tree (not a target of the
  specification) was not measured on p875-19; on p875-17 it failed on the
  tree's estimated wires (61 ps) and passed on the routed block.

Open for the steppings A0, B0 and C0, which cannot take the mend because
they are frozen (integration notes, section 3; `apb-reset-sweep-steppings`
in `signoff/pending`, a listed miss):

- A core reset shorter than five `pclk` cycles can leave the register
  handshake out of phase: the last MODE or `ARBITRATION` write is serviced
  again after the reset, and the next access can wait for ever.
- An APB reset seen on one `pclk` edge with both toggles at 1 leaves the
  first access after it without `apb_pready`.
- A read serviced just before a core reset of any length can complete with
  data 0.
- `make apb-reset-sweep-steppings` and `make
  apb-reset-sweep-steppings-netlist` fail 4 of 4 runs each (A0 and B0 at
  1,250 ps, C0 at 1,250 and 1,142 ps, on RTL and final netlists, run r29).

Open, each in `signoff/pending` or listed here with its figure and cause:

- Global-route overflow before detailed routing: 5 tracks on 5 edges at the
  lower ends of the middle bank channels (runs/r21_congestion). Four
  floorplan and keep-out changes moved the hot spot without removing it;
  the best, one track, broke the port-register spread.
- Spare flops behind clock gates: of the 93 spare flops, 26 sit on ungated
  clock leaves, which an ECO stage can take, and 67 on leaves behind a
  clock gate, which it cannot. B0 takes 3, C0 takes 2 and D0 takes 10, so
  11 remain for a further respin (integration notes, section 9.1).
- B0's wait count belongs to the fill buffer, not to a beat (design review
  B0-09): an upper half that has waited four cycles is written one cycle
  after a lower half that arrived later and took the priority cycle, both
  ahead of both pipelines. This is specified, not changed.
- B0 bench gaps: the B0 bench itself still has no case with a lower half at
  the pins five cycles after a waiting upper half (B0-10), which the C0
  bench now runs with the bits at reset; the 11-cycle bound is asserted on
  every run but not derived for blocks refetched after a cluster resteer
  (B0-12); the bound and the priority's cost are measured by a monitor that
  only the make builds include, and the cost rests on one starved beat in
  the default runs (2.00 packet cycles).
- C0 bench gaps (specification, section 10.4): no case sweeps an APB reset
  over the cycles of a write (C0-02); a core reset shorter than five `pclk`
  cycles can let a pending write land after it, which is specified and not
  asserted (C0-01, C0-04); the bound across a change of the bits rests on
  the monitor, with no formal proof (C0-07); the clock-ratio condition and
  the boot write's cycle are not simulated (C0-10, C0-11); no equivalence
  proof with the bits tied was run (C0-16). Only two of the eight rule
  changes meet a conflict in the write's cycle that the two rules decide
  differently.
- Mutants that survive in control logic: four in A0 (99, 100, 107, 109):
  99 changes only how blocks of two queued windows are grouped at issue,
  which the interface leaves free; 100 forces an age compare that is always
  true when a cluster names a block it holds; 107 changes `ord_seq` only
  during core reset, while `ord_valid` is low; 109 loads a sequence
  register in cycles where its valid bit is low. B0's draw leaves five
  survivors and C0's the same four as A0, all in logic that the respins do
  not change. D0's draw (run r29) leaves the same four, as 100, 101, 109
  and 111. The grade's draw (run r29, release run of p875-19) leaves 101,
  109 and 111 of those four, 93 and 26 in the reset handshake, which run
  `reset_handshake` catches outside the release count, and 7 (bit 0 of
  cluster 1's age inverted in the stale-resteer compare), which no run
  catches and which stays as a listed weakness of the bench.
- Weakness found and not mended: a back-end redirect that names a block
  removed by a cluster kill one cycle earlier would open a second ignore
  window (the interface forbids such a redirect, section 6.1).
- The SRAM figures (setup and hold at the banks and tags, the arbitrate
  stage, macro power) rest on typical-only timing views and are estimates.

The RTL was frozen at commit c5e4232 and changed after it for the second
design review (commit 25ca3a3). B0's and C0's changes are patches in `eco/`,
applied to copies by `make b0-sources` and `make c0-sources`; the A0
sources stay as they are, so that the build recreates the A0 database on
which the ECO stages run.

The block is one level, with no hardened partition, so there is no flat
timing across a hierarchy to check.

## Building and checking

The project needs the `signoff` command (the project's sign-off; only its
SIGNOFF PASS signs the block off), OpenROAD-flow-scripts with the ASAP7
platform in `$FLOW_HOME`, Verilator, OpenROAD and KLayout. The synthesis,
place-and-route, simulation and equivalence tools, their versions and the
step each runs are listed in [tools/README.rst](tools/README.rst).

| Command | What it does |
|---|---|
| `make ci` | The test command: lock, design, testbench, coverage and mutants; the B0 and C0 testbench runs on their patched sources; synthesis of A0 and C0, and equivalence of A0 with the RTL; floorplan and placement; the floorplan and scan check; early sign-off and macro and supply checks on the placed block; the own checks' bad inputs. Beside these, in a make of its own: the grade's lock, design, sign-off bench, coverage and mutants, its reset sweep and the sweep's bad input, its synthesis and placement, its floorplan and scan check, and its early sign-off |
| `make bench`, `make bench-depths`, `make bench-faults` | The testbench's twelve runs in Verilator; throughput at DELIVERY_DEPTH 3 and 6; each design-review fault caught |
| `make synth`, `make place`, `make final-def` | Synthesis, placement, and the whole layout to GDS under `build/` |
| `make signoff` | The three steppings and the 875 MHz grade from a clean checkout: the grade to GDS, its sign-off and own checks beside A0's; A0 to GDS, its sign-off and own checks, then B0's ECO stages; then B0's sign-off and own checks beside C0's ECO stage, sign-off and own checks, each sign-off on 7 threads |
| `make g875-sources`, `make g875-synth`, `make g875-place`, `make g875-grt`, `make g875-final-def` | The grade's sources (the C0 sources with its reset handshake and its bench run), its synthesis with its constraints, and its layout to placement, global routing or GDS, in `build/g875/` |
| `make g875-bench`, `make bench-signoff-875`, `make early-875` | The C0 testbench's 31 runs and run `reset_handshake` on the grade's RTL at its period; the grade's lock, design, sign-off bench, coverage and mutants; its early sign-off on the placed block |
| `make signoff-checks-875`, `make g875-hold-classes`, `make views-875` | The grade's own checks (as A0's, with hold cells by class, spare capacity, the views with their bad input, and the reset sweep on the RTL, on its bad input and on the final netlist); the views alone, in `build/views-875/` |
| `make apb-reset-sweep`, `make apb-reset-sweep-bad`, `make apb-reset-sweep-netlist`, `make apb-reset-sweep-steppings`, `make apb-reset-sweep-steppings-netlist` | The sweep of register accesses across core and APB resets on D0's and the grade's RTL at 1,142 and 1,250 ps and with the request, the flush or every synchronizer resolving a cycle late; on six copies of that RTL, each with a part of the handshake undone, each of which must fail; on a netlist (the grade's final one unless `SWEEP_NETLIST` is given); and on A0's, B0's and C0's RTL and final netlists, which fail (a listed miss) |
| `make regs-cells`, `make regs-patch-cells`, `make spare-reach` | The register file of C0 and of the grade synthesized alone, by cell type; a patch module mapped onto the spare types; the free spares by type within 20 and 40 um of C0's register file, with which the fix was costed before D0 was built. The costing's patch module, `eco/c0_reset_fix_patch.v`, is not D0's and is kept outside the build and CI; it was run at commit 19ac1e4 |
| `make b0-sources`, `make b0-bench`, `make b0-eco` | B0's patched sources, its testbench runs, and its ECO stages on the routed A0 block |
| `make b0-bench-bad`, `make b0-bound-bad` | The B0 bench on the A0 RTL and on release 1.0's B0 RTL, and with the 11-cycle bound lowered to 10; each must fail |
| `make b0-equiv`, `make b0-equiv-bad` | The own proof of the routed B0 netlist, through the B0 synthesized netlist, and its bad input |
| `make c0-sources`, `make c0-bench`, `make c0-bench-bad` | C0's patched sources, its 31 testbench runs, and its eight faults, each of which run `arbitration_bits` must catch |
| `make c0-synth`, `make c0-eco`, `make c0-equiv`, `make c0-equiv-bad` | C0's synthesis, its ECO stage on the routed B0 block, the own two-proof equivalence job and its bad input |
| `make d0-sources`, `make d0-bench`, `make d0-synth`, `make d0-eco`, `make d0-equiv`, `make d0-equiv-bad`, `make signoff-checks-d0` | D0's patched sources, its C0 runs and run `reset_handshake` at 1,250 ps, its synthesis, its ECO stage on the routed C0 block, the own two-job equivalence proof and its bad input, and A0's own checks on D0 with the layer comparison against A0 and the wiring comparison against C0. `make signoff` does not build D0 yet: its sign-off is `signoff run signoff/bachata_ifu_d0.toml` after `make d0-eco` |
| `make layer-compare`, `make layer-compare-c0`, `make hold-classes` | The layer comparison of B0 and of C0 against A0's GDS; hold buffers by the class of endpoint they serve |
| `make wiring-compare-c0`, `make layer-compare-bad`, `make wiring-compare-bad` | C0's final DEF against B0's, net by net for each metal and cut layer, in `build/layers-c0/`; the two comparisons on damaged layouts, each of which must fail |
| `make eco-capacity`, `make eco-picture` | The spare cells still free for a later ECO, by cell type and by region, for the layout in `CAPACITY_DB` (C0's final DEF unless given); a picture of the C0 ECO area with the stage's cells marked |
| `make views`, `make views-check`, `make views-b0`, `make views-c0` | The hand-off views in `build/views/`: GDS, netlist, abstract LEF (M1 to M6 closed, M7 and up obstructed by shape, so the reserved M7 tracks stay free), Liberty and SPEF at SS and FF (each corner in a session of its own), and the functional and shift SDC written by the timer; then read back and compared with the netlist and the constraints. The same for B0 and C0 in `build/views-b0/` and `build/views-c0/` |

`make signoff` writes about 19 GB to `build/` for the four levels, and
each `signoff run --release` about 2 GB more (run r28).

`.ci/run` runs `make ci` from a clean clone. Build results go to `build/`,
which may be a link to a cache folder; nothing built is committed. With the
grade's coverage and mutants added, a local clean-clone run of `.ci/run` on
commit 9351c17 passed in 43.5 minutes, on a machine that ran two sign-offs
of the grade beside it; the grade's side is the longer one, its bench build
alone about half an hour there. It has not been timed on an idle machine.
Running the grade's side two items at a time stopped the stock flow's
floorplan on a missing rule, so it stays serial.

## Documents

- [doc/bachata_ifu.rst](doc/bachata_ifu.rst): the specification, with the
  floorplan, clocking and the derivation of the main sizes and margins
- [doc/interface.rst](doc/interface.rst): ports, cycle rules and registers
- [doc/integration.rst](doc/integration.rst): notes for chip integration
- [doc/design_review.rst](doc/design_review.rst): the design review
- [runs/](runs/runs.rst): the table of runs and a record of each
