# Easterly-NTT

Easterly-NTT is one tile of a 32-tile FHE accelerator. It computes forward and
inverse negacyclic number-theoretic transforms of RNS residue polynomials, 4,096
coefficients as a 16x16x16 transform or 1,024 as a 32x32 transform, with 28-bit
coefficients modulo six sparse primes. It is built in ASAP7 at 1.067 GHz (937.5
ps). Eight instances of one hardened lane partition (`ntt_lane`, six 256x64
SRAMs each, 48 in all) stand in a ring around the top (`ntt_tile`), which holds
the transpose crossbar, the pass sequencer, the control registers on the AHB-Lite
fabric clock and the 512-bit key-stream pass-through.

<img src="runs/images/ntt_tile_place.png" width="360" alt="placed tile">

The picture shows the placed tile of run `tile_ports`, with the lanes as abstracts.

## Targets and results

The design is **not signed off**. The lane partition is: its whole run of
the sign-off command gave SIGNOFF PASS (run `lane_signoff`, third run). The tile is placed
around the routed lanes and has a first clock tree and global route (runs
`tile_channels` and `tile_clock_tree`), but it is not routed, and its sign-off
timing, layout and deck checks have not been run. The testbench, coverage and
mutant figures come from the sign-off runs of the sources at commit `5c3c3ee`,
the lane's layout figures from run `lane_signoff` at commit `4583f8a`, and the
tile's from the runs named, recorded at commit `0683176`. Each record in
`runs/` names the RTL commit that its run took.

| target | limit | measured | source |
|---|---|---|---|
| transform throughput, 4,096 points | at most 800 cycles | 768 cycles | testbench run `workload` |
| key stream, edge to edge | exactly 2 cycles | 2 cycles | testbench run `keystream` |
| lone 4,096-point transform | 678 cycles (specification 5.9) | 678 cycles | testbench run `lone` |
| bank latency | at most 6 cycles | 5 edges by construction, shown by run `lone` | specification 4.6, 5.9 |
| testbench runs on RTL and lane netlists | all pass | 12 on the RTL, 24 on the lane netlists | sign-off bench and gatesim |
| RTL lines, branches covered | 90%, 90% | tile 98.5%, 98.3%; lane 99.1%, 99.0% | sign-off coverage |
| mutants caught | 85% of 30, 70% of 20 | tile 96.7%, 85%; lane 96.7%, 90% | sign-off mutants |
| lane cells (synthesized) | ceiling 56,000; planned 28,000 | 38,390 (5,591 flops) | run `lane_signoff` |
| top's own cells (synthesized) | ceiling 34,000; planned 17,000 | 21,256 (8,587 flops) | run `tile_ports` |
| lane setup, slow corner, extracted | 0 ps | +38.6 ps | run `lane_signoff` |
| lane hold, fast corner, extracted | 0 ps | +5.6 ps | run `lane_signoff` |
| lane clock-pin slew, typical | at most 60 ps | 36.4 ps | run `lane_signoff` |
| lane static IR drop | at most 1.0% | 0.71% (SRAMs at 3 mW, an estimate) | run `lane_signoff` |
| lane DRC, LVS, routing | clean | clean (stock-rule markers not judged) | run `lane_signoff` |
| lane utilization | 52% at the outline | 52% from synthesis, 57% routed | runs `lane_place`, `lane_route` |
| SLVT share | at most 25% of cells | lane 8.7%, tile 6.8% | runs `lane_route`, `tile_channels` |
| tile setup, placed, slow corner | WNS no worse than -47 ps at placement | -1.9 ps, TNS -1.9 ps | run `tile_channels` with routed lane views |
| tile after its clock tree | 0 ps setup and hold | -44.4 ps setup, -5.6 ps hold | run `tile_clock_tree` (open) |
| tile global route | no overflow | 119 tracks over | run `tile_clock_tree` (open) |
| tile clock skew at port registers | within 30 ps | 248 ps spread | run `tile_clock_tree` (open) |
| lane, tile outline | square | 137.448 um, 460.392 um | runs `lane_place`, `tile_place` |
| scan shift through every chain | every chain | 12 lane and 108 tile chains pass | `make check-scan-lane check-scan-tile`, placed netlists |
| control outputs known after reset | no X | none | `make check-xreset`, four-state simulation of the RTL |
| tile setup and hold, extracted, flat | 0 ps | not run | open |
| tile static IR drop | at most 2.0% | not run | open |
| tile DRC, LVS | clean | not run | open |

## Status

Closed: the specification and its reference model, the full RTL of both levels,
the self-checking testbench with coverage and mutants, the constraints of both
modes at both levels, both levels placed with timing met at placement, scan
chains stitched and shifted, the four-state reset check, and the lane routed to
GDS and signed off (SIGNOFF PASS, run `lane_signoff`).

Open (each item stands in `signoff/pending` with its reason): the tile's clock
tree (its spread and slew, the key-stream stations' branch), its routing
(global route still overflows), GDS and sign-off, flat timing across the
levels, the lane budgets in every placement, the summed IR drop, and RTL
freeze with the outlines taken from the frozen RTL.

## Use

The test command, which CI runs on every landing, is

    make ci

It runs the sign-off command on the sources of both levels (lock, design,
testbench, coverage, mutants), the lane flow through global placement, the
equivalence of that netlist with the RTL, the early sign-off of both levels'
constraints and the project's own floorplan, scan and placement rules. Other
targets: `make synth-lane`, `make place-lane`, `make place-tile`, `make
picture-lane`, `make picture-tile`, `make model`, `make check-scan-lane`, `make
check-scan-tile` and `make check-xreset`.

The project needs the machine's sign-off command `signoff` (only its
SIGNOFF PASS counts as signed off), OpenROAD-flow-scripts with the ASAP7
platform, OpenROAD, Verilator and Python 3. The implementation tools, their
versions and the step each runs are listed in `tools/README.rst`.

## Contents

| folder | content |
|---|---|
| `doc/` | specification, interface, floorplan note, design review |
| `model/` | reference transforms, schedule model, prime search, generators |
| `rtl/` | SystemVerilog of the lane and the tile |
| `tb/` | testbench and simulation models |
| `tests/cases/` | reference cases and a bad lane for the rule checks |
| `constraints/` | SDC of both levels by mode |
| `flow/` | flow settings and layout scripts |
| `scripts/` | the project's own rule checks |
| `signoff/` | sign-off configurations, locked limits, open items |
| `designs/` | design descriptions for the sign-off command |
| `runs/` | run table, run records and layout pictures |
| `tools/` | synthesis script, tool settings, tool notes |
