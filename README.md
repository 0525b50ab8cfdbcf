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

![Routed block, run r6](runs/images/r6_route_small.png)

The sign-off command gives **SIGNOFF PASS** on run r6 (28 checks passed).
The block is **not signed off** as a whole, because three of its own checks
still fail on r6 and stand in `signoff/pending`: port registers within the
specification's 30 ps of the mean, a 60 ps slew on every clock pin (SRAM
pins included), and spare flops on leaves that also clock working flops.
The B0 stepping and the release run are not started.

## Targets and results

The targets are the specification's. Each measured figure names the run
that made it (records in `runs/`) and the commit of its inputs.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Throughput, sequential all-hit windows | 2.0 blocks/cycle | 2.0 | bench workload, 8d999c0 |
| Window-to-packet latency, no conflict or miss | at most 9 cycles | 8 (7 for a window's first two blocks) | bench, every run, 8d999c0 |
| Throughput at DELIVERY_DEPTH 3 and 6 | 2.0 | 2.000 and 2.000 | make bench-depths, 8d999c0 |
| Setup at SS 0.63 V 100 C, 5% OCV, 40 ps uncertainty | >= 0 | +56.8 ps | r6, f4962c9 |
| Hold at FF, 10 ps uncertainty | >= 0 | +2.5 ps (scan input path) | r6, f4962c9 |
| Arbitrate stage, B0 reserve | >= 100 ps at SS | 179.3 ps (79.3 over the reserve) | r6 (flow timer), f4962c9 |
| Port registers' arrival | within 30 ps of the mean | 58.6 ps at SS after extraction (sign-off's limit 62.5 passes; the specification's 30 is open) | r6, f4962c9 |
| Clock-pin slew at TT | at most 60 ps | 57.4 ps on register pins; 84.4 ps on an SRAM clock pin (open) | r6, f4962c9 |
| SLVT share | at most 25% of cells | 0% | r6 (own check), f4962c9 |
| Utilization at floorplan, spares included | 46% | 45.86% | r6 (own check), f4962c9 |
| Spare cells | 3% of cell area, a group within 20 um of every point, spare flops on existing clock leaves and scan chains | 3.32%, 19.52 um worst reach, 178 spare flops on the chains; 105 of them on leaves of their own (open) | r6 (own check), f4962c9 |
| Static IR drop | at most 3% per rail | 0.73% (VDD), 0.61% (VSS) | r6, f4962c9 |
| Signals on M1 to M7, every third M7 track free | no shape on a reserved track | 0 shapes on reserved tracks, no signal above M7 | r6, f4962c9 |
| Standard cells (estimate) | about 50,000 | 23,279 synthesized, 42,616 routed with spares and hold buffers | r6, f4962c9 |
| Power at the workload, TT | none, recorded | 121.8 mW | r6, f4962c9 |
| Coverage, lines and branches | 90% | 551/551 lines, 248/248 branches | r6 sign-off, 8d999c0 |
| Mutants caught | 26 of 30, 14 of 20 in control | 30 of 30, 16 of 20 in control | r6 sign-off, 8d999c0 |

## What is closed and what is open

Closed, with the run that shows it:

- Function: the testbench's twelve runs, coverage, mutants, gate-level
  simulation of the synthesized and final netlists, equivalence of the
  final netlist with the synthesized one and with the RTL, and each
  design-review fault caught by its run (r6, and `make bench-faults`, 16 of
  16 caught).
- The six cases of the second design review (DR-12 to DR-17): the
  predictor kill and restart, `kill_all` on back-end kills, the three-cycle
  resteer window and the corrected holding limit were fixed in the
  specification and RTL; a block without room and the tag-stage marking
  were already handled and are now tested.
- Timing in both modes at the slow, typical and fast corners, clocks,
  electrical limits, constraints and exceptions, crossings, structure,
  placement, macros, the supply grid, static IR drop, power, routing, DRC
  and LVS as the command runs them for ASAP7 (r6).
- The block's own checks: 16 of 16 scan chains shift, no control output is
  unknown after reset, SLVT share, spare area and reach, utilization and
  the reserved M7 tracks (r6).

Open on run r6 (RTL 25ca3a3, hooks f4962c9), each in `signoff/pending` with
its figure and cause:

- Port registers lie up to 58.6 ps from the mean at the slow corner in
  sign-off (its limit 62.5 passes) and -32.2 ps in the block's own report on
  the final layout, against the specification's 30 ps. The worst is the
  spare flop spare_85, which ends a scan chain 113 um from its leaf.
- SRAM clock pins see up to 84.4 ps of slew at the typical corner, against
  the 60 ps that the block holds every clock pin to. Sign-off's slew item
  counts register pins only and reads 57.4 ps.
- 105 of the 178 spare flops hang on buffer pairs of their own, fed beside a
  working leaf, because the working leaves within reach would raise their
  clock-pin slew over 60 ps. The requirements ask for spare flops on
  existing clock leaves.
- The margins of r6 are thin: hold +2.5 ps on a scan input path, port skew
  58.6 of 62.5 ps and clock-pin slew 57.4 of 60 ps.
- Run r7 (on r6's netlist, hooks not committed, not taken) put every spare
  flop on a working leaf, kept spare flops off the chain ends and sized the
  SRAM leaves for slew. Port skew fell to 17.0 ps, hold rose to +15.5 ps,
  and the SRAM pin slew and the spare check passed, but one to nine spare
  flops along the east edge, 100 to 137 um from a suitable leaf, went over
  60 ps of clock slew (60.44 ps at best), so sign-off's clocks check
  failed.
- Four mutants survive in control logic. Mutant 99 changes only how blocks
  of two queued windows are grouped at issue, which the interface leaves
  free. Mutant 100 forces an age compare that is always true when a cluster
  names a block it holds. Mutant 107 changes `ord_seq` only during core
  reset, while `ord_valid` is low and the value is not specified. Mutant
  109 loads a sequence register in cycles where its valid bit is low.
- The B0 stepping and the release run are not started.

Weaknesses found and not mended: a back-end redirect that names a block
removed by a cluster kill one cycle earlier would open a second ignore
window (the interface forbids such a redirect, section 6.1); the SRAM
clock leaves arrive from 118 ps before to 53 ps after the mean clock arrival at
the slow corner in the block's own report on r6, which hold buffers absorb.

The RTL was frozen at commit c5e4232 and changed after it for the second
design review (DR-13, DR-14 and DR-16, commit 25ca3a3), which is the RTL of
run r6. An RTL change needs a reason from a report, a review or a failing
test.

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
| `make ci` | The test command: lock, design, testbench, coverage and mutants; synthesis and equivalence with the RTL; floorplan and placement; the floorplan and scan check; early sign-off and macro and supply checks on the placed block; the own checks' bad inputs |
| `make bench`, `make bench-depths`, `make bench-faults` | The testbench's twelve runs in Verilator; throughput at DELIVERY_DEPTH 3 and 6; each design-review fault caught |
| `make synth`, `make place`, `make final-def` | Synthesis, placement, and the whole layout to GDS under `build/` |
| `make signoff` | Everything from a clean checkout to GDS, then the whole sign-off and the block's own checks |
| `make views`, `make views-check` | The hand-off views in `build/views/`: GDS, netlist, abstract LEF (M1 to M6 closed, M7 and up obstructed by shape, so the reserved M7 tracks stay free), Liberty and SPEF at SS and FF (each corner in a session of its own), and SDC; then read back and compared with the netlist |

`.ci/run` runs `make ci` from a clean clone. Build results go to `build/`,
which may be a link to a cache folder; nothing built is committed.

## Documents

- [doc/bachata_ifu.rst](doc/bachata_ifu.rst): the specification, with the
  floorplan, clocking and the derivation of the main sizes and margins
- [doc/interface.rst](doc/interface.rst): ports, cycle rules and registers
- [doc/integration.rst](doc/integration.rst): notes for chip integration
- [doc/design_review.rst](doc/design_review.rst): the design review
- [runs/](runs/runs.rst): the table of runs and a record of each
