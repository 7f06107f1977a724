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

The design is **not signed off**. Both levels are synthesized at full size and
placed on their floorplans, but clock trees, routing, extraction and the
sign-off timing, layout and deck checks have not been run yet. The testbench,
coverage and mutant figures come from the sign-off runs of the sources at
commit `6e30b96`. The layout figures come from runs `lane_repair` and
`tile_ports`, recorded at commit `f1bead4`, whose records in `runs/` name the
RTL commit that each run took.

| target | limit | measured | source |
|---|---|---|---|
| transform throughput, 4,096 points | at most 800 cycles | 768 cycles | testbench run `workload` |
| key stream, edge to edge | exactly 2 cycles | 2 cycles | testbench run `keystream` |
| lone 4,096-point transform | 678 cycles (specification 5.9) | 678 cycles | testbench run `lone` |
| bank latency | at most 6 cycles | 5 edges by construction, shown by run `lone` | specification 4.6, 5.9 |
| testbench runs on the RTL | 12 pass | 12 pass | `signoff run --only bench` |
| RTL lines, branches covered | 90%, 90% | tile 98.5%, 98.3%; lane 99.1%, 99.0% | `signoff run --only coverage` |
| mutants caught | 85% of 30, 70% of 20 | tile 96.7%, 85%; lane 96.7%, 90% | `signoff run --only mutants` |
| lane cells (synthesized) | ceiling 56,000; planned 28,000 | 38,396 (5,591 flops) | run `lane_repair` |
| top's own cells (synthesized) | ceiling 34,000; planned 17,000 | 21,256 (8,587 flops) | run `tile_ports` |
| core clock setup, placed, slow corner | WNS no worse than -47 ps at this stage | lane +48.4 ps, tile +9.9 ps, TNS 0 | runs `lane_repair`, `tile_ports` |
| hold, placed, fast corner | 0 ps | lane +0.8 ps, tile +0.8 ps | same runs |
| SLVT share | at most 25% of cells | lane 9.7%, tile 3.7% | same runs |
| lane utilization | 52% at the outline | 52% from synthesis, 55% placed | runs `lane_place`, `lane_repair` |
| lane, tile outline | square | 137.448 um, 460.392 um | runs `lane_place`, `tile_place` |
| trial global route of the placed tile | no overflow | 2,231 tracks over | run `tile_ports` (open) |
| scan shift through every chain | every chain | 12 lane and 108 tile chains pass | `make check-scan-lane check-scan-tile`, placed netlists |
| control outputs known after reset | no X | none | `make check-xreset`, four-state simulation of the RTL |
| setup and hold with extracted parasitics, both corners | 0 ps | not run | open |
| static IR drop | 1.0% lane, 2.0% top | not run | open |
| DRC, LVS | clean | not run | open |

## Status

Closed: the specification and its reference model, the full RTL of both levels,
the self-checking testbench with coverage and mutants, the constraints of both
modes at both levels, and the flow through detailed placement at both levels
with scan chains stitched and placed timing met. The scan shift simulation and
the four-state reset check pass on the placed netlists and the RTL.

Open (each item stands in `signoff/pending` with its reason): clock trees,
routing, GDS, extraction, sign-off timing in both modes at both corners, flat
timing across the levels, the lane budgets checked in every placement, power and
IR drop, DRC and LVS, and RTL freeze with the outlines taken from the frozen RTL.
The tile's trial global route still overflows at the tops of the vertical
channels.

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
