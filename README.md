# Easterly-NTT

Easterly-NTT is one tile of a 32-tile FHE accelerator. It computes forward and
inverse negacyclic number-theoretic transforms of RNS residue polynomials, 4,096
coefficients as a 16x16x16 transform or 1,024 as a 32x32 transform, with 28-bit
coefficients modulo six sparse primes. It is built in ASAP7 at 1.067 GHz (937.5
ps). Eight instances of one hardened lane partition (`ntt_lane`, six 256x64
SRAMs each, 48 in all) stand in a ring around the top (`ntt_tile`), which holds
the transpose crossbar, the pass sequencer, the control registers on the AHB-Lite
fabric clock and the 512-bit key-stream pass-through.

<img src="runs/images/ntt_tile_rev2.png" width="360" alt="routed tile">

The picture shows the routed tile of release 1.2 after the revision 2 ECO,
with the lanes as abstracts and the supply straps hidden.

## Release 2.0, in progress

Release 2.0 is the next base layout of both levels, laid out again from the
revision 2 sources. Revision 2 of the register map, which release 1.2 carried
as patches on the frozen release 1.1 sources, now stands in `rtl/` and `tb/`
themselves, and the RTL is frozen again at the commit of that change. The
ECO's stages, configuration and targets have left this branch. The sources'
sign-off on the revision 2 RTL is listed under *Open items*. The figures
below are still those of releases 1.2 and 1.1. Release 1.2 rebuilds from a
clean checkout of `bce2c7a` and release 1.1 from one of `bfb107a`, each with
`make signoff`.

## Release 1.2

Release 1.2 is revision 2 of the tile's register map. `STATUS` bit 6,
`IDLE`, reads 1 when the tile holds no coefficient work, so that firmware
can reset the core or stop its clock without losing a transform, and `ID`
reads 0x4E545402 (interface description, sections 5.5 and 5.6). The tile
had been handed off, so the change is a functional ECO on the routed tile
of release 1.1. The frozen RTL and testbench stayed as they were, and the
RTL and testbench changes were patches in `eco/` that make applied to
copies. The lanes, ports, pins, outline and clock tree stayed as they were,
and no placed cell of the tile moved.

At commit `bce2c7a` the ECO (`mk/eco.mk`, `flow/scripts/eco_revision.tcl`)
synthesizes the patched RTL with the release's settings and finds the registers whose next
state changed (`read_data[0]`, `[1]` and `[6]` of the register block) and
the five new ones. It copies their cones into the release 1.1 final
database by register name, with 53 nets of the routed netlist reused,
removes the nine gates left dead, places the 41 new cells on fill sites
beside their loads, stitches each new register into a chain of its clock
leaf, routes the touched nets and repairs them on sign-off's extraction with
the release ECO's margins. It writes the database, DEF, GDS, netlist and
SPEF of the tile's flow variant `rev2`. The ECO's sign-off configuration,
`signoff/ntt_tile_eco.toml`, has the tile's locked limits, the patched
sources, a `[frozen]` table whose start is the release 1.1 final tile and
the ECO's own targets.

In a new clone of commit `2ae2e30`, `make signoff SIGNOFF_ARGS=--record`
built both levels from synthesis, rebuilt the release 1.1 tile and the ECO
on it, and ran the sign-off command on the lane and the ECO tile and every
check of the project in 114 minutes (run `release_1_2`,
`runs/release_1_2.rst`). The lane and the release 1.1 tile came out byte
for byte as in release 1.1. The run gave 10 steps passed and 3 failed: the
tile's step on its open IR row, and the own checks and their rejects on a
fault of the own IR check, which compared the power table's run with the
ECO's frozen start DEF as well as with its layout. That check was fixed
(commit `9c3dc64`), and `make own-checks` and `make own-checks-rejects` then
passed in the same clone on the run's layouts and sign-off reports. `make
handoff` there wrote and read back the views of the ECO tile, whose LEF and
pin order equal release 1.1's.

**The tile is not signed off.** The lane is: its whole sign-off run gave
SIGNOFF PASS. The ECO tile's run gave SIGNOFF OPEN with 28 checks passed,
every check but the static IR drop (`ir`), which stands in `signoff/pending`
as a fault of the command, as for release 1.1. The project's own check
stands in and passes.

The ECO's frozen figures and the tile's against release 1.1 are given in the
following table. Release 1.1 is run `release_1_1_final` (commit `bfb107a`),
release 1.2 run `release_1_2` (commit `2ae2e30`).

| figure | release 1.1 | release 1.2 | target |
|---|---|---|---|
| cells added / removed / resized / moved | -- | 42 / 9 / 0 / 0 | added at most 200, moved 0 |
| nets rerouted | -- | 145 of 38,861 (0.37%) | at most 1% (388) |
| frozen pins, pin order, outline, placement, clock tree | -- | unchanged but the listed cells | unchanged |
| tile setup slow / hold fast | +71.3 / +6.5 ps | +71.3 / +6.4 ps | margins 10 / 5 ps |
| tile hold slow / typical | +10.7 / +7.9 ps | +10.8 / +8.0 ps | margin 5 ps |
| tile worst signal slew | 249.4 of 320 ps | 249.4 of 320 ps | 10% below |
| port registers from the mean arrival / clock-pin slew | 27.1 / 26.2 ps | 27.2 / 31.6 ps | 46.9 / 60 ps |
| flat registers, setup slow / hold fast | +28.8 / +6.6 ps | +28.8 / +6.4 ps | margins 10 / 5 ps |
| flat ports, setup slow / hold fast | +71.4 / +7.0 ps | +71.4 / +6.4 ps | margins 10 / 5 ps |
| lane budgets, worst input | 435.9 of 515.6 ps (margin 79.7) | 452.7 of 515.6 ps (margin 62.9, `cmd_tw_write`) | margin 20 ps |
| tile standard-cell area / power of the top's own cells | 6,547.9 um2 / 42.02 mW | 6,552.7 um2 / 42.04 mW | -- |
| hold buffers | 2,208 | 2,208 | at most 3,430 |
| verdicts | lane PASS, tile OPEN on `ir` | lane PASS, ECO tile OPEN on `ir` | no worse |

The new register on `cmd_tw_write`, the copy of the last twiddle write,
loads that net's tree to the eight lanes, so it reaches every lane later
and keeps the least budget margin. The new first-mark registers load the
clock leaves they joined, which took 2.1 ps of hold from one capture on the
leaf of `first_marks[0]` and puts the worst clock-pin slew at
`first_marks[1]`. Every margin of the floorplan note (section 10) is kept.

Release 1.2 rebuilds from a clean checkout of `bce2c7a` with `make signoff`,
which builds release 1.1's layouts first, and release 1.1 rebuilds from
`bfb107a`.

## Release 1.1

Release 1.1 took back the tile's hold buffers at their causes (run
`hold_recovery`): one set of lane views written on sign-off's extraction
for the tile's build and the hand-off, the lane clock pins buffered to the
top's mean arrival, the scan chains stitched again by clock leaf after the
tree, the kit's delay cells for the tree stage's hold repair, and the ECO
timed on sign-off's extraction with a 6 ps margin. The RTL stays frozen at
`5c3c3ee` and the lane's layout is that of release 1.0.

In a new clone of commit `bfb107a`, the build targets built both levels
from synthesis in 13 minutes, `make signoff SIGNOFF_ARGS=--record` then ran
the sign-off command on both levels and every check of the project in 81
minutes, and `make handoff` built and read back the hand-off views. The
runs are recorded in `runs/release_1_1.rst` (run `release_1_1_final`,
section 7). The layouts are those of the first recorded run of release 1.1
at commit `a437367` (run `release_1_1`), byte for byte, and every figure of
the sign-off reports is the same. That run had missed two of the project's
own steps, which were fixed before the final run. Two calls before it
failed, the first on the tile's equivalence, which a fault of the scan
restitch broke, and the second on a full disk (section 1 of that record).

**The tile is not signed off.** The lane is: its whole sign-off run gave
SIGNOFF PASS. The tile's run gave SIGNOFF OPEN, with every check passed but
the static IR drop (`ir`), which stands in `signoff/pending` as a fault of
the command: the command draws each lane's whole power at one node of its
straps, although the tile lands all 625 vias of each rail on every lane.
The project's own check, which draws each lane's current where its cells
are, stands in and passes. Every one of the project's own steps passed.

The specification's bank latency bound (6 cycles) is not a figure of the
sign-off command, whose bench stays outside the design. The project's probe
check carries it, and `make signoff` runs it as a step of its own on the
RTL and on both levels' final netlists: 5 cycles over all 64 lane pairs.

Release 1.0.1 kept the layouts of release 1.0 and renewed its checks (the
probe step, flat timing of the port paths from sign-off's reference, the own
IR check with each lane's current where its cells are). Its one recorded
run, `make signoff SIGNOFF_ARGS=--record` in a clean checkout of commit
`0b50cb2` (run `release_1_0_1`, `runs/release_1_0_1.rst`), gave the same
verdicts as release 1.1 and passed every other step.

The two releases are compared in the following table. Release 1.0.1 is run
`release_1_0_1` (commit `0b50cb2`, the layouts of release 1.0), release 1.1
is run `release_1_1_final` (commit `bfb107a`, the layouts of commit
`a437367`).

| figure | release 1.0.1 | release 1.1 | target |
|---|---|---|---|
| tile hold buffers, placement / tree / ECO | 156 / 5,654 / 1,204 | 191 / 1,996 / 21 | -- |
| tile hold buffers, all | 7,014 | 2,208 | at most 3,430 |
| power of the top's own cells | 43.27 mW (hold buffers 1.82) | 42.02 mW (hold buffers 0.44) | lower |
| tile standard-cell area | 6,841.4 um2 | 6,547.9 um2 | lower |
| lane setup slow / hold fast | +26.2 / +7.8 ps | +26.2 / +7.8 ps | margins 10 / 5 ps |
| tile setup slow / hold fast | +62.7 / +7.2 ps | +71.3 / +6.5 ps | margins 10 / 5 ps |
| tile worst signal slew | 286.2 of 320 ps | 249.4 of 320 ps | 10% below |
| flat registers, setup slow / hold fast | +22.0 / +14.0 ps | +28.8 / +6.6 ps | margins 10 / 5 ps |
| flat ports, setup slow / hold fast | +53.5 / +17.0 ps | +71.4 / +7.0 ps | margins 10 / 5 ps |
| lane budgets, worst input | 492.5 of 515.6 ps (margin 23.1) | 435.9 of 515.6 ps (margin 79.7) | margin 20 ps |
| top's mean clock after the lanes', slow / fast | +39.1 / +21.3 ps | -6.3 / -8.8 ps | -- |
| verdicts | lane PASS, tile OPEN on `ir` | lane PASS, tile OPEN on `ir` | no worse |

Flat timing read the router's extraction in release 1.0.1 and reads
sign-off's in release 1.1, which puts the registers' flat hold 6 to 8 ps
lower on the same paths.

Each release rebuilds from a clean checkout of its commit with `make
signoff`: release 1.0 from `dffdbee`, release 1.0.1 from `0b50cb2`, release
1.1 from `bfb107a` (or `a437367`, which builds the same layouts).

## Targets and results

The targets are set against the release's figures in the following table.
Every figure comes from run `release_1_2` (commit `2ae2e30`, the own checks
at `9c3dc64` on that run's layouts) unless another run is named, and the
tile is the ECO tile of revision 2; `runs/release_1_2.rst` holds the
sign-off reports' lines.

| target | limit | measured | source |
|---|---|---|---|
| transform throughput, 4,096 points | at most 800 cycles | 768 cycles | testbench run `workload` |
| key stream, edge to edge | exactly 2 cycles | 2 cycles | testbench run `keystream` |
| lone 4,096-point transform | 678 cycles (specification 5.9) | 678 cycles | testbench run `lone` |
| bank latency | at most 6 cycles | 5 cycles over all 64 lane pairs, on the patched RTL and on the ECO tile's netlist | probe step of `make signoff` (`make check-eco-probes`) |
| revision 2 registers | `IDLE` and `ID` as the interface description gives them | every `STATUS` read of every run judged against the port record; on the ECO netlist the idle run judged 315 reads as 0, 90 as 1 and 8 as either; the bench fails on the release 1.1 RTL (61 and 15 failing lines) | sign-off bench and gatesim, `make check-eco-bench-netlist`, `make check-eco-bench-release` |
| ECO cells moved / added, nets rerouted | 0 / at most 200, at most 388 (1%) | 0 / 42 (9 removed, 0 resized), 145 of 38,861 | tile sign-off, `frozen` |
| testbench runs on RTL and netlists | all pass | 12 on the RTL, 24 on each level's netlists | sign-off bench and gatesim |
| RTL lines, branches covered | 90%, 90% | tile 98.5%, 98.4%; lane 99.1%, 99.0% | sign-off coverage |
| mutants caught | 85% of 30, 70% of 20 | tile 93.3%, 85%; lane 96.7%, 90% | sign-off mutants |
| lane cells (synthesized) | ceiling 56,000; planned 28,000 | 38,390 (5,591 flops) | lane sign-off |
| top's own cells (synthesized) | ceiling 34,000; planned 17,000 | 21,695 (8,592 flops), the patched RTL | tile sign-off |
| lane setup, slow / hold, fast | 0 ps (margins 10 and 5 ps) | +26.2 ps / +7.8 ps | lane sign-off |
| tile setup, slow / hold, fast | 0 ps (margins 10 and 5 ps) | +71.3 ps / +6.4 ps | tile sign-off |
| flat setup, slow / hold, fast, between registers | 0 ps (margins 10 and 5 ps) | +28.8 ps / +6.4 ps, on sign-off's extraction of both levels | `make own-flat-timing` |
| flat port paths, setup slow / hold fast | 0 ps (margins 10 and 5 ps) | +71.4 ps / +6.4 ps, budgets counted from the top's own registers as in sign-off (run `flat_ports`) | `make own-flat-timing` |
| lane budgets in all eight placements | 55% in, 75% scan in, 75% out (margin 20 ps) | worst 452.7 of 515.6 ps in (`u_lane2/cmd_tw_write`), 536.5 of 703.1 scan, 583.3 of 703.1 out | `make own-lane-budgets` |
| port registers from the mean clock arrival | at most 46.9 ps | lane 11.5 ps, tile 27.2 ps | both sign-off runs |
| clock-pin slew, typical | at most 60 ps | lane 32.1 ps, tile 31.6 ps | both sign-off runs |
| top registers against lane registers, mean arrival | within 46.9 ps | top 6.3, 7.7 and 8.8 ps before the lanes at the slow, typical and fast corners | `make own-clock-report` |
| lane static IR drop | at most 1.0% | VDD 0.51%, VSS 0.67% (SRAMs an estimate) | lane sign-off |
| tile static IR drop | at most 2.0% | sign-off 6.17% VDD, 5.40% VSS at the lanes' single draw nodes (open, tool); own check 1.36% VDD, 1.45% VSS (1.33% and 1.41% at the lane pins) with each lane cell drawn at the tile vias of its straps and each SRAM over its outline, within 0.4% and 4.2% of the command's top-only reading on the release 1.0 layout (run `tile_ir_release`) | tile sign-off, `make own-ir-top` |
| lane and tile IR drop summed | at most 3% a rail | VDD 1.84%, VSS 2.08% (lane 0.51% and 0.67%, top at the lane pins 1.33% and 1.41%) | `make own-ir-sum` |
| signal slew and capacitance | cells' limits (margin 10%) | lane worst slew 260.3 ps, tile 249.4 ps, of 320 ps at the slow corner | both sign-off runs |
| DRC, LVS, routing | clean | clean at both levels | both sign-off runs |
| power, workload | none | lane 64.2 mW, tile 555.6 mW with its lanes (42.0 mW in the top's own cells) | both sign-off runs |
| lane utilization | 52% at the outline | 52% from synthesis, 57% routed | runs `lane_place`, `lane_scan_budget` |
| SLVT share | at most 25% | lane 6.0% of area (8.5% of cells), tile 0.5% (0.7%) | `make own-slvt-share` |
| outlines, fixed at RTL freeze | lane 18,892 um2, tile 211,961 um2 | lane 137.448 um (18,891.95 um2), tile 460.392 um (211,960.79 um2) | both sign-off runs |
| scan shift through every chain | every chain | 12 lane and 108 tile chains pass on the final netlists | `make check-scan-tile SCAN_STAGE=6_final` |
| control outputs known after reset | no X | none | `make check-xreset`, four-state simulation of the patched RTL |
| hand-off views read back | every view | 37 files; the tile timed from the views alone reads setup +69.0 ps slow and hold +6.4 ps fast, against sign-off's +71.3 and +6.4; the tile's LEF (18,356 lines) and pin order (2,277 pins) equal release 1.1's | `make handoff` |
| hold buffers of the tile | at most 3,430 (half of release 1.0's) | 2,208 (191 placement, 1,996 tree, 21 release ECO, none from the revision 2 ECO); the step's session agrees with sign-off within 0.5 ps on 1,189 of 1,190 hold paths | `make own-hold-classes` |

## Status

Closed: the specification and its reference model, the RTL of both levels
(frozen at `5c3c3ee`), the self-checking testbench with coverage and mutants,
the probe checks that the sign-off bench may not hold (bank latency, the
DONE_COUNT wrap, an ERROR write in the cycle of a new error, stalls by pass
and position), run by `make signoff`, the constraints of both modes at both
levels, both levels taken to GDS with scan chains stitched and shifted, the
lane signed off, the tile's clock tree, routing, ECO and GDS with setup,
hold, slew, DRC and LVS met, the margins of the floorplan note (section 10)
met at both levels, flat timing with the tile's port paths judged from
sign-off's reference (run `flat_ports`), the tile grid and its own IR check
calibrated on the release 1.0 layout with each lane's current drawn where its
cells are (runs `tile_ir` and `tile_ir_release`), the bump plan generated
from one script, the tile's hold buffers counted by class (run
`hold_classes`) and cut from 7,014 to 2,208 at their causes (runs
`hold_recovery` and `release_1_1`), one set of lane views for the tile's
build and the hand-off, the hand-off views and their readback, the
integration notes and the floorplan note on the routed design, and
revision 2 of the register map as a functional ECO on the release 1.1
tile (run `release_1_2`), reviewed before the change (design review,
section 3), with its testbench patch, its probes on the ECO netlist and its
frozen targets met.

Open (the item stands in `signoff/pending` with its figure):

- `ntt_tile:ir`, a fault of the command: its static solver ties each lane to
  one node joined to the middle of each of its 25 M5 straps and draws the
  lane's whole 64.2 mW there, although the lane's LEF has all 25 pin shapes a
  rail and the tile lands 625 M5-M6 vias a rail on every lane (run
  `tile_ir`). It reads 6.17% (VDD) and 5.40% (VSS) against 2.0%, unchanged
  with command version 1.6d when read again on the ECO tile in run
  `release_1_2`. The project's own check, within 0.4% and 4.2% of the
  command's top-only reading on the release 1.0 layout, draws each SRAM's
  power over the tile vias inside its outline, stands in and reads 1.36%
  and 1.45% (run `release_1_2`).

In run `release_1_2` the own checks and their rejects failed on a fault of
the own IR check, which required every DEF among the sign-off run's inputs
to be the layout, so the ECO's frozen start failed it. It now requires the
layout's own path to match, and both steps passed on the run's layouts
(`runs/release_1_2.rst`, section 6).

Weaknesses: the tile's hold and flat hold keep 1.4 ps over their 5 ps
margins. The revision 2 registers took 2.1 ps of hold from a capture on the
clock leaf of `first_marks[0]`, and the lane budget margin from 79.7 to
62.9 ps, now at `cmd_tw_write` of every lane. The ECO's repair round reads its new ends on the
router's timer, which read one new scan hop 30 ps better than sign-off
before the registers were stitched within one leaf. Mutant 13 of the
revision 2 draw (the output station's beat register left out of the work
term) survives: whenever that register holds a word, another word of the
same transform is held too, so no test at the ports can tell. The input ports keep most of the tile's hold buffers
(1,866), because a port's budget counts from the early arrival at its
reference register and the capturing register is timed late with nothing
credited back. The SRAM is
an abstract, typical-only model, and the sign-off command adds the
specification's 3 mW a bank to the model's own power, so each lane carries
36 mW of SRAM power and the IR figures are estimates. The router's timer
takes a gate's inputs on one net as switching together where sign-off's
takes them one by one. The own timing sessions set it to sign-off's way,
but the flow's hold repairs keep the default, which read one hold path of
the release tile 6.7 ps shorter than sign-off does, so they may pad such
paths more than needed.

## Use

The test command, which CI runs on every landing, is

    make ci

It runs the sign-off command on the sources of both levels (lock, design,
testbench, coverage, mutants), the lane flow through global placement, the
equivalence of that netlist with the RTL, the early sign-off of both levels'
constraints, the bump plan's generated files and the project's own floorplan,
scan and placement rules. On commit `bce2c7a`, which also ran the revision 2
configuration's design and testbench checks on the patched sources, it gave
14 passed, 0 failed in 12 minutes 22 seconds with an empty home folder.

    make signoff

rebuilds both levels from a clean checkout to GDS (each with its ECO stage),
runs the sign-off command on both levels, the scan, reset and probe checks
on the final netlists and the RTL, the project's own checks with their
rejects and the count of the tile's hold buffers. For release 1.2, which also
built the revision 2 ECO, it took 114 minutes, of which the builds took
about 25, and the two sign-off runs about 20 and 68.
With `SIGNOFF_ARGS=--record` it renews `runs/signoff.csv`.

    make handoff

builds the hand-off views of both levels from their final databases into
`build/handoff/`, with a manifest of checksums, and reads them back in
KLayout and in one OpenSTA session (the tile hand-off notes). The lane's
views are copied from its build, so the tile is built on the views that
chip integration gets. For release 1.1 it took about 6 minutes.

Other targets: `make check-probes` and `make check-probes-rejects` (the
probe checks on the RTL and the final netlists), `make own-hold-classes` (the tile's hold buffers by class),
`make own-path-classes` (the worst flat paths by class),
`make bump-plan` (the bump plan regenerated and compared), `make own-checks`,
`make own-checks-rejects`, `make check-scan-lane`, `make check-scan-tile`,
`make check-xreset`, `make gds-lane`, `make views-lane`, `make gds-tile`,
`make eco-tile` and the pictures (`make picture-lane`,
`make picture-tile-route`).

The project needs the machine's sign-off command `signoff` (only its
SIGNOFF PASS counts as signed off), OpenROAD-flow-scripts with the ASAP7
platform, OpenROAD, OpenSTA, KLayout, Verilator and Python 3. The
implementation tools, their versions and the step each runs are listed in
`tools/README.rst`.

## Contents

| folder | content |
|---|---|
| `doc/` | specification, interface, floorplan note, integration notes, hand-off notes, design review |
| `model/` | reference transforms, schedule model, prime search, generators |
| `rtl/` | SystemVerilog of the lane and the tile |
| `tb/` | testbench, probe checks and simulation models |
| `tests/` | reference cases, a bad lane for the rule checks, scan and check inputs |
| `constraints/` | SDC of both levels by mode, and the views' constraints |
| `flow/` | flow settings, the generated mesh settings and layout scripts, the ECO stage among them |
| `scripts/` | the project's own checks, the bump plan generator and the hand-off scripts |
| `mk/` | make includes for CI, checks, both back ends, the revision 2 ECO and its probes, sign-off, own checks, probes, path classes and the hand-off |
| `signoff/` | sign-off configurations, locked limits, the generated bump plan, open items |
| `designs/` | design descriptions for the sign-off command |
| `runs/` | run table, run records and layout pictures |
| `tools/` | synthesis script, tool settings and hooks, tool notes |
