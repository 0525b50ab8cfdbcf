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

The block is delivered in three steppings. A0 is the frozen design. B0
changes two bank-arbiter rules by metal-only ECO stages on A0's routed
block. C0 adds a register whose two bits switch each B0 rule back to A0's,
by one metal-only ECO stage on B0's routed block.

The 875 MHz grade (`bachata_ifu_875`) is the C0 design laid out anew for a
core clock of 875 MHz (1,142 ps), in the same outline, for the next
product. Its port budgets keep their shares of the cycle, and every other
target of the specification applies (specification, section 12). Its
register file has a reset handshake that the steppings lack, so that a
core reset of any length leaves every register at its reset value and
services no access pending across it (interface specification, section
8.1). It meets timing with LVT and SLVT cells on its late paths.

![Routed 875 MHz grade, layout p875-17](runs/images/p875_17_route_small.png)

## Toward release 2.1

Release 2.1 is not cut yet: its clean whole run (one `make signoff` of the
four levels from an empty build folder, then `signoff run --release` on
each) has not been made, so the grade is **not signed off** yet. The
commits since release 2.0 change the grade, the C0 testbench and two
shared layout scripts, whose new steps only the grade's settings switch
on: A0's clock tree and routing stages rebuilt byte-identically with them,
and no RTL or layout setting of A0, B0 or C0 changed. What they bring,
with the runs that measured it:

- **C0 testbench.** The `ARBITRATION` service prediction of run
  `arbitration_bits` counts the clk cycle at the next `pclk` edge from the
  clocks' edge times, which holds for any ratio of the two clocks
  (`eco/c0_bench.patch`; nothing else in the patch changed). On commit
  d313418's sources, C0's 31 runs pass at 1,250 ps and `make c0-bench-bad`
  catches 8 of 8 faults, and the same runs pass on the grade's RTL at
  1,142 ps.
- **The grade's reset handshake** (`grade/g875_reset_rtl.patch`, applied
  by `make g875-sources` to a copy of the C0 sources). It was specified
  first (interface specification, sections 8.1, 8.2 and 9.1), and the text
  was reviewed before the RTL by a reviewer with no part in the fix: nine
  faults of the text were fixed, rows RST-01 to RST-16 in
  `doc/design_review.rst`. The patch adds 8 registers (8,697 against C0's
  8,689 at the grade's constraints; 23,421 cells synthesized against
  23,428) and keeps the read data through a core reset.
- **Tests of the fix.** `make apb-reset-sweep` runs about 48,000 accesses
  across core resets of 1 to 60 clk cycles at eight phases against `pclk`,
  close pairs of resets and APB resets: it passes on the grade's RTL and on
  its final netlist of p875-17 at 1,142 and 1,250 ps, fails on the old
  handshake (`make apb-reset-sweep-bad`), and fails on A0, B0 and C0 as
  their erratum says (`make apb-reset-sweep-steppings`, a listed miss; the
  RTL and bad-input runs also on commit 3230988, and in the local
  clean-clone CI run of commit 9351c17).
  The grade's run `reset_handshake` (`grade/g875_bench.patch`, an extra
  bench of the grade's sign-off configuration, since the design's bench
  holds the twelve runs that sign-off allows) catches the two mutants of the
  handshake that the sign-off bench left.
- **Layout p875-17** (record `runs/g875_grade.rst`, section 5): the feeds
  of the clock tree that carry SRAM leaves are resized before the
  port-register leaves, spare flops hang on full leaves within 25 um, and
  the routed hold step moves hold chains off late endpoints onto the short
  branches that need them (review row G875-06). Its sign-off, on a
  development build of commit 9351c17's inputs, passed 28 checks, the
  bench, coverage, mutants and gate-level simulation at 1,142 ps among
  them: setup +33.4 ps at SS, hold +17.1 ps at FF. It failed only the
  record check, because `runs/signoff.csv` still held release 2.0's
  figures (excepted endpoints 824 against 816). The same sign-off with
  `--record` on the same build then gave **SIGNOFF PASS**
  `bachata_ifu_875` (28 checks; the record check, which writes the figures,
  not applicable) and renewed `runs/signoff.csv`. Every own check passed.
  This is a development build: the grade counts as signed off only once the
  clean whole run passes.
- **A metal-only fix for the steppings, costed and not built** (integration
  notes, section 9.1): 18 gates and 8 flops, three on `pclk`, where no
  spare flop hangs; within the spares' 20 um reach of the register file
  only 12 gates and 3 flops are free.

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
layouts of the steppings. The grade's column is layout p875-17, on the
grade's RTL with its reset handshake (development build of commit 9351c17's
inputs, record `runs/g875_grade.rst`, section 5); release 2.0's grade
figures (p875-7) are in that record. The grade's limits are the same
but for the clock, the port budgets as shares of the cycle, and the SRAM
power for the drop.

| Target | Limit | A0 | B0 | C0 | Grade, 875 MHz | Run |
|---|---|---|---|---|---|---|
| Throughput, sequential all-hit windows | 2.0 blocks/cycle | 2.0 | 2.0 | 2.0 | 2.0 | r25 bench; p875-17 bench |
| Window-to-packet latency, no conflict or miss | at most 9 cycles | 8 | 8 | 8 | 8 | r25 bench; p875-17 bench |
| Throughput at DELIVERY_DEPTH 3 and 6 | 2.0 | 2.000 and 2.000 | .. | .. | .. | make bench-depths, 8d999c0 |
| Setup at SS 0.63 V 100 C, 5% OCV, 40 ps uncertainty | >= 0 at 1,250 ps (grade 1,142 ps) | +71.6 ps | +53.2 ps | +48.6 ps | +33.4 ps | r25; p875-17 |
| Hold at FF, 10 ps uncertainty | >= 10 ps hand-off (section 8.6) | +17.0 ps | +17.0 ps | +17.0 ps | +17.1 ps | r25; p875-17 |
| Arbitrate stage, B0 reserve | >= 100 ps at SS in A0 | 233.0 ps (flow's timer) | 108.7 ps (flow's timer) | 83.0 ps (flow's timer) | 157.4 ps (flow's timer) | r25; p875-17 |
| Port registers' arrival | within 30 ps of the mean | 22.8 ps at SS, 17.7 at TT | 23.1 ps at SS, 17.7 at TT | 23.2 ps at SS, 17.7 at TT | 20.0 ps at SS, 23.3 at TT | r25; p875-17 |
| Clock-pin slew at TT, SRAM pins included | at most 60 ps | 37.8 ps | 37.8 ps | 37.8 ps | 40.8 ps | r25; p875-17 |
| Bank conflict (B0) | the pipeline whose buffer holds fewer packets | .. | compared in the conflict's cycle; cases that differ from release 1.0's rule pass | as B0 with `occupancy_rule` set, the older block with it clear | as C0 | r25 bench; make c0-bench, g875-bench |
| Fill beat's longest wait behind fetch reads | 4 cycles (B0) | .. | 4 | 4 with `fill_priority` set | 4 | r25 bench; p875-17 bench |
| SLVT share | at most 25% of cells | 0% | 0% | 0% | 3.42% | r25; p875-17 (own check) |
| Utilization at floorplan, spares included | 46% | 45.86% | same placement | same placement | 45.91% in the same outline | r25; p875-17 (own check) |
| Spare cells | 3% of cell area, a group within 20 um of every point, spare flops on existing clock leaves and scan chains | 3.39%, 18.81 um worst reach, 93 spare flops on leaves that clock working flops and on the chains (26 ungated, 67 behind a clock gate) | 39 spare cells connected (3 flops, 36 gates); nothing placed, moved or resized | 32 more spare cells connected (2 flops, 30 gates), 2 of B0's gates reconnected and 1 returned; nothing placed, moved or resized | 3.41%, 18.82 um worst reach, 82 spare flops on working leaves and the chains, all free | r25 (own check, record c0_eco); p875-17 |
| Static IR drop | at most 3% per rail | 0.67% (VDD), 0.62% (VSS) | 0.67% (VDD), 0.62% (VSS) | 0.67% (VDD), 0.62% (VSS) | 0.79% (VDD), 0.73% (VSS), SRAMs at 3.3 and 1.65 mW | r25; p875-17 |
| Signals on M1 to M7, every third M7 track free | no shape on a reserved track | 0 shapes on reserved tracks | 0 shapes on reserved tracks | 0 shapes on reserved tracks | 0 shapes on reserved tracks | r25; p875-17 |
| Global-route overflow before detailed routing | none (flow rule) | 5 tracks | .. | .. | none with M7's reserve dropped; 1 track at the kit's M7 reserve | r25; p875-17; p875-17 at the kit's reserve |
| Identical to A0 below M1 | no difference | .. | no layer below M1 changed (M1 too is unchanged; M2 to M7 changed); 0 of 193,740 cell placements differ; only the kit's layers | the same, against A0; against B0, 69 nets rewired on M2 to M7 | not a stepping | r25 (make layer-compare, layer-compare-c0, wiring-compare-c0) |
| Standard cells (estimate) | about 50,000 | 23,255 synthesized, 40,438 placed with spares and hold buffers | 23,075 synthesized (B0 RTL), 40,438 placed (A0's) | 23,106 synthesized (C0 RTL), 40,438 placed (A0's) | 23,421 synthesized (the grade's RTL), 37,651 placed, 6,053 of them hold cells (A0: 9,123) | r25; p875-17 |
| Power at the workload, TT | none, recorded | 121.6 mW at 800 MHz | 121.6 mW | 121.6 mW | 133.2 mW at 875 MHz | r25; p875-17 |
| Coverage, lines and branches | 90% | 551/551, 248/248 | 558/558, 252/252 | 566/566, 258/258 | 100%, 100% | r25; make bench-signoff-875 |
| Mutants caught | 26 of 30, 14 of 20 in control | 30 of 30, 16 of 20 | 29 of 30, 16 of 20 | 30 of 30, 16 of 20 | 28 of 30, 16 of 20 (by the design's bench) | r25; make bench-signoff-875 |

The grade's worst path at sign-off (p875-17, +33.4 ps) runs from the
ready input `c0_pkt_ready` through the load logic of cluster 0's packet
output registers to `u_deliver0.pkt_data[196]`: the ready inputs, which
enable the output registers directly within the 60% of the cycle that
their budget leaves, limit its speed. It ends in two hold cells (57 ps)
behind a one-input inverter, which the routed hold step does not move,
since the short path that needs them enters two gates earlier
(specification, section 12.8).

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

Closed for the 875 MHz grade on layout p875-7 in release 2.0 (run r28),
and again on layout p875-17 with the grade's own RTL (development build of
commit 9351c17's inputs; the clean whole run of release 2.1 is still to be
made):

- Timing at 1,142 ps in both modes at SS, TT and FF, clocks, electrical
  limits, constraints and exceptions, crossings (the handshake's new pair
  of synchronizers included), structure, placement, macros, supply grid,
  static IR drop, power, routing, DRC, LVS and the goals, as the command
  runs them; the bench, coverage, mutants and gate-level simulation of the
  synthesized and final netlists; equivalence of the final netlist with
  the synthesized one and of that with the grade's RTL. On p875-17 all of
  these passed, and the record check failed on release 2.0's recorded
  figures, as above.
- The own checks, as A0's, on p875-17 (`make signoff-checks-875`, all
  passed): 16 of 16 chains shift 8,779 flops, four-state reset, SLVT 3.42%
  of 37,651 cells, spares 3.41% with 18.82 um of reach and 82 spare flops
  on working leaves and the chains, utilization 45.91%, no shape on a
  reserved M7 track, the clock report (port registers within +20.0 ps of
  their mean at SS, +23.3 at TT and +24.5 at FF; clock-pin slew 40.8 ps at
  TT), the hold cells by class (6,053 against A0's 9,123), the views with
  their bad input, and the reset sweep on the RTL, on its bad input and on
  the final netlist.
- The grade's function: its bench (the C0 testbench's twelve sign-off runs
  at 1,142 ps and run `reset_handshake`), coverage (100% of lines and
  branches) and mutants (28 of 30, and 16 of 20 in control, by the
  design's own bench) in `make bench-signoff-875`, which CI runs (local
  clean-clone CI run of commit 9351c17, and the sign-off of p875-17).
- The reset handshake, specified and reviewed before its RTL (RST-01 to
  RST-16), with the sweep above.
- The budget and plan (specification, section 12), reviewed before the
  layout was judged: G875-01 to G875-08 in `doc/design_review.rst`.

Open for the grade:

- The worst setup path's hold cells (review row G875-06): 57 ps at its
  end, behind a one-input inverter, stay in place, since the short path
  that needs them enters two gates earlier and the routed hold step looks
  only at the gate ahead of a chain (specification, section 12.8). The
  hold chains of 40 other late endpoints were moved onto their short
  branches.
- Global-route overflow at the kit's M7 reserve (in `signoff/pending`):
  p875-17 ends with none by
  the grade's settings, which drop M7's reserve in the global router, and 1
  track over at the kit's 25% reserve (p875-8: 2 and none). Dropping the
  reserve changes the measure, not the demand (review row G875-04). The
  lever that the map points at, a keep-out under bank 7's corner, is the
  one that broke the port-register spread before, and no layout change was
  made for it (runs/g875_grade.rst, section 5.4).
- The flow's judge point after the clock tree (listed here, since it is not
  a target of the specification): on the grade's RTL the clock
  report reads a leaf of `u_pipe1.lookup_tag` 61 ps from the mean on the
  tree's estimated wires, and the routed, extracted block 20.0 ps. The
  layout was kept on the routed figure, and the gap between the two
  estimates was not traced.

Found while closing the grade, and open for the steppings:

- A0, B0 and C0 keep the short-reset erratum (integration notes, section
  3; `apb-reset-sweep-steppings` in `signoff/pending`, a listed miss): a
  core reset shorter than five `pclk` cycles can leave the register
  handshake out of phase, so that the last MODE or `ARBITRATION` write is
  taken again after the reset, or an access that the reset ended with
  `apb_pslverr` is serviced after it; and a read serviced just before a
  core reset of any length can complete after it with data 0. `make
  apb-reset-sweep-steppings` fails 4 of 4 runs (A0 and B0 at 1,250 ps, C0
  at 1,250 and 1,142 ps, commit 3230988). The steppings are frozen and their RTL is not
  changed; a metal-only fix is costed in the integration notes, section
  9.1.
- Gate-level run `core_reset` of the testbench fails on A0's and C0's r25
  netlists at 1,200 ps and on C0's at 1,142 ps, below their 1,250 ps
  period, on the same erratum. These were probe simulations on r25's
  netlists, with no record in `runs/`.

Open, each in `signoff/pending` or listed here with its figure and cause:

- Global-route overflow before detailed routing: 5 tracks on 5 edges at the
  lower ends of the middle bank channels (runs/r21_congestion). Four
  floorplan and keep-out changes moved the hot spot without removing it;
  the best, one track, broke the port-register spread.
- Spare flops behind clock gates: of the 93 spare flops, 26 sit on ungated
  clock leaves, which an ECO stage can take, and 67 on leaves behind a
  clock gate, which it cannot. B0 takes 3 and C0 takes 2, so 21 remain for
  a further respin (integration notes, section 9).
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
  not change.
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
| `make apb-reset-sweep`, `make apb-reset-sweep-bad`, `make apb-reset-sweep-netlist`, `make apb-reset-sweep-steppings` | The sweep of register accesses across core and APB resets on the grade's RTL at 1,142 and 1,250 ps; on the grade's RTL with the old handshake, which must fail; on a netlist (the grade's final one unless `SWEEP_NETLIST` is given); and on A0's, B0's and C0's RTL, which fail today (a listed miss) |
| `make regs-cells`, `make regs-patch-cells`, `make spare-reach` | The register file of C0 and of the grade synthesized alone, by cell type; a patch module mapped onto the spare types; the free spares by type within 20 and 40 um of C0's register file (integration notes, section 9.1) |
| `make b0-sources`, `make b0-bench`, `make b0-eco` | B0's patched sources, its testbench runs, and its ECO stages on the routed A0 block |
| `make b0-bench-bad`, `make b0-bound-bad` | The B0 bench on the A0 RTL and on release 1.0's B0 RTL, and with the 11-cycle bound lowered to 10; each must fail |
| `make b0-equiv`, `make b0-equiv-bad` | The own proof of the routed B0 netlist, through the B0 synthesized netlist, and its bad input |
| `make c0-sources`, `make c0-bench`, `make c0-bench-bad` | C0's patched sources, its 31 testbench runs, and its eight faults, each of which run `arbitration_bits` must catch |
| `make c0-synth`, `make c0-eco`, `make c0-equiv`, `make c0-equiv-bad` | C0's synthesis, its ECO stage on the routed B0 block, the own two-proof equivalence job and its bad input |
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
