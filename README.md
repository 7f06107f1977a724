# Easterly-NTT

Easterly-NTT is one tile of a 32-tile FHE accelerator. It computes forward and
inverse negacyclic number-theoretic transforms of RNS residue polynomials, 4,096
coefficients as a 16x16x16 transform or 1,024 as a 32x32 transform, with 28-bit
coefficients modulo six sparse primes. It is built in ASAP7 at 1.067 GHz (937.5
ps). Eight instances of one hardened lane partition (`ntt_lane`, six 256x64
SRAMs each, 48 in all) stand in a ring around the top (`ntt_tile`), which holds
the transpose crossbar, the pass sequencer, the control registers on the AHB-Lite
fabric clock and the 512-bit key-stream pass-through.

<img src="runs/images/ntt_tile_route.png" width="360" alt="routed tile">

The picture shows the routed tile after its ECO stage (run `tile_signoff`,
recorded row), with the lanes as abstracts and the supply straps hidden.

## Targets and results

The design is **not signed off**. The lane partition is: its whole run of
the sign-off command gave SIGNOFF PASS (run `lane_scan_budget`, and again
in the recorded `make signoff` below). The tile passed every check of its
whole sign-off run but one, the static IR drop, where the command draws
each lane's power at one node of its supply pins, a fault of the command
(see Status). Both figures come from one `make signoff
SIGNOFF_ARGS=--record` in a clean checkout of commit `b947b98` (run
`tile_signoff`, section 6), which rebuilt both levels from the frozen RTL
(commit `5c3c3ee`) byte for byte equal to the build folder, recorded
`runs/signoff.csv` and ran the project's own checks on the same layouts.
The lane's layout is also that of commit `f4fe336`.

| target | limit | measured | source |
|---|---|---|---|
| transform throughput, 4,096 points | at most 800 cycles | 768 cycles | testbench run `workload` |
| key stream, edge to edge | exactly 2 cycles | 2 cycles | testbench run `keystream` |
| lone 4,096-point transform | 678 cycles (specification 5.9) | 678 cycles | testbench run `lone` |
| bank latency | at most 6 cycles | 5 edges by construction, shown by run `lone` | specification 4.6, 5.9 |
| testbench runs on RTL and netlists | all pass | 12 on the RTL, 24 on each level's netlists | sign-off bench and gatesim |
| RTL lines, branches covered | 90%, 90% | tile 98.5%, 98.4%; lane 99.1%, 99.0% | sign-off coverage |
| mutants caught | 85% of 30, 70% of 20 | tile 96.7%, 85%; lane 96.7%, 90% | sign-off mutants |
| lane cells (synthesized) | ceiling 56,000; planned 28,000 | 38,390 (5,591 flops) | run `lane_scan_budget` |
| top's own cells (synthesized) | ceiling 34,000; planned 17,000 | 21,266 (8,587 flops) | run `tile_signoff` |
| lane setup, slow / hold, fast | 0 ps | +26.2 ps / +2.3 ps | run `lane_scan_budget` |
| tile setup, slow / hold, fast | 0 ps | +93.9 ps / +9.9 ps | run `tile_signoff`, section 6 |
| flat setup, slow / hold, fast (both levels) | 0 ps | +22.0 ps / +10.5 ps | `make own-flat-timing`, run `tile_signoff`, section 6 |
| lane budgets in all eight placements | 55% in, 75% scan in, 75% out | worst 514.2 of 515.6 ps in (`u_lane6/rst_n`), 549.3 of 703.1 scan, 600.1 of 703.1 out | `make own-lane-budgets`, run `tile_signoff`, section 6 |
| port registers from the mean clock arrival | at most 46.9 ps | lane 11.6 ps, tile 16.7 ps | runs `lane_scan_budget`, `tile_signoff` |
| clock-pin slew, typical | at most 60 ps | lane 32.1 ps, tile 25.6 ps | runs `lane_scan_budget`, `tile_signoff` |
| top registers against lane registers, mean arrival | within 46.9 ps | top 17.1, 7.0 and 0.6 ps after the lanes at the slow, typical and fast corners | `make own-clock-report` |
| lane static IR drop | at most 1.0% | 0.67% (SRAMs at 3 mW, an estimate) | run `lane_scan_budget` |
| tile static IR drop | at most 2.0% | sign-off 9.13% VDD, 7.97% VSS at the lanes' single draw nodes (open, tool, command versions 1.6 and 1.6d); own check 1.16% VDD, 0.72% VSS with the lanes' power on their straps | run `tile_signoff`, `make own-ir-top` |
| lane and tile IR drop summed | at most 3% a rail | VDD 1.07%, VSS 1.07% (top's share at the lane pins from the own check) | `make own-ir-sum` |
| signal slew and capacitance | cells' limits | lane clean; tile clean, worst slew 286.9 of 320 ps at the slow corner | runs `lane_scan_budget`, `tile_signoff` |
| DRC, LVS, routing | clean | clean at both levels (stock-rule markers not judged) | runs `lane_scan_budget`, `tile_signoff` |
| lane utilization | 52% at the outline | 52% from synthesis, 57% routed | runs `lane_place`, `lane_scan_budget` |
| SLVT share | at most 25% | lane 6.0% of area (8.5% of cells), tile 0.4% (0.6%) | `make own-slvt-share` |
| outlines, fixed at RTL freeze | square | lane 137.448 um (18,891.95 um2), tile 460.392 um (211,960.79 um2) | floorplan rules, both sign-off runs |
| scan shift through every chain | every chain | 12 lane and 108 tile chains pass on the final netlists | `make check-scan-lane check-scan-tile SCAN_STAGE=6_final` |
| control outputs known after reset | no X | none | `make check-xreset`, four-state simulation of the RTL |

## Status

Closed: the specification and its reference model, the RTL of both levels
(frozen at `5c3c3ee`), the self-checking testbench with coverage and
mutants, the constraints of both modes at both levels, both levels taken to
GDS with scan chains stitched and shifted, the lane signed off (SIGNOFF
PASS), the tile's clock tree with every port register within the spread and
every clock pin within the slew limit, the tile's routing, ECO and GDS with
setup, hold and signal slew met, `make signoff` run whole from a clean
checkout, and the project's own checks of flat timing, lane budgets, clock
latencies, IR drop and SLVT share.

Open (each item stands in `signoff/pending` with its figure):

- `ntt_tile:ir`, a fault of the command: its static solver draws each lane's
  whole 64.2 mW at one node of its supply pins, while the lane's own run
  feeds the lane over all 25 of its M5 straps. The tile therefore reads
  9.13% (VDD) and 7.97% (VSS) at those nodes, against 2.0%. Version 1.6d
  of the command reads the same. The project's own check (`make
  own-ir-top`) stands in. It spreads each lane's power over the 625 points
  of each rail where the tile's grid meets the lane's straps and reads
  1.16% (VDD) and 0.72% (VSS), and the two levels' drops sum to 1.07% at
  most. Until the command's reading passes, the tile is not signed off, and
  the tile's step of `make signoff` fails.
- The lane budget check passes with 1.4 ps to spare at `u_lane6/rst_n`, and
  the lane's hold at the fast corner with 2.3 ps.
- Three testbench checks that no short run can reach (`ntt_tile_tb/*`).
  The testbench now reads `STATUS` through a table reload (run `tables`),
  a check added after the recorded run, which CI runs.

## Use

The test command, which CI runs on every landing, is

    make ci

It runs the sign-off command on the sources of both levels (lock, design,
testbench, coverage, mutants), the lane flow through global placement, the
equivalence of that netlist with the RTL, the early sign-off of both levels'
constraints and the project's own floorplan, scan and placement rules.

    make signoff

rebuilds both levels from a clean checkout to GDS (the tile with its ECO
stage), runs the sign-off command on each, the scan and reset checks on the
final netlists and the project's own checks with their rejects. In a clean
checkout of commit `b947b98` it took 1 hour 38 minutes, of which the two
sign-off runs took 23 and 62 (run `tile_signoff`, section 6). With
`SIGNOFF_ARGS=--record` it renews `runs/signoff.csv`. Other targets:
`make gds-lane`, `make views-lane`, `make gds-tile`, `make eco-tile`, `make
own-checks`, `make own-checks-rejects`, `make check-scan-lane`, `make
check-scan-tile`, `make check-xreset` and the pictures (`make picture-lane`,
`make picture-tile-route`).

The project needs the machine's sign-off command `signoff` (only its
SIGNOFF PASS counts as signed off), OpenROAD-flow-scripts with the ASAP7
platform, OpenROAD, KLayout, Verilator and Python 3. The implementation
tools, their versions and the step each runs are listed in
`tools/README.rst`.

## Contents

| folder | content |
|---|---|
| `doc/` | specification, interface, floorplan note, design review |
| `model/` | reference transforms, schedule model, prime search, generators |
| `rtl/` | SystemVerilog of the lane and the tile |
| `tb/` | testbench and simulation models |
| `tests/` | reference cases, a bad lane for the rule checks, scan and check inputs |
| `constraints/` | SDC of both levels by mode |
| `flow/` | flow settings and layout scripts, the tile's ECO stage among them |
| `scripts/` | the project's own rule checks, flat timing and clock, budget, IR and SLVT checks |
| `mk/` | make includes for CI, checks, both back ends, sign-off and the own checks |
| `signoff/` | sign-off configurations, locked limits, open items |
| `designs/` | design descriptions for the sign-off command |
| `runs/` | run table, run records and layout pictures |
| `tools/` | synthesis script, tool settings, tool notes |
