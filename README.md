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

The picture shows the routed tile of release 2.1, with the lanes as
abstracts and the supply straps hidden.

## Release 2.1

Release 2.1 mends a read of the control registers across a core reset and
holds three checks to the specification. Both levels are laid out again and
signed off in one recorded `make signoff SIGNOFF_ARGS=--record` in a new
clone of commit `b719cd6` (run `release_2_1`, `runs/release_2_1.rst`),
followed by `make handoff` in the same clone.

- **Read data through a core reset.** The register block loads its read
  data only outside its reset, and the AHB-Lite slave loads its held
  transfer only outside the fabric reset (`rtl/ntt_registers.sv`,
  `rtl/ntt_ahb_slave.sv`). A read that ends with OKAY therefore returns the
  values from before a core reset (interface description, section 6.2), and
  the held-read and held-transfer exceptions of the tile constraints and
  crossings hold through a reset of either domain. The bench's run
  `reset_read` drops `rst_core_n` at 700 points 20 ps apart over a
  descriptor read; on the RTL before the mend it fails with 32 wrong reads
  of 277 that end with OKAY, and it passes now.
- **Channels at most 12 um.** The tile's channels are 11.976 um, the widest
  within the specification's 12 um that keeps the lane origins on the 48 nm
  track grid, and the die is 460.296 um square. The floorplan rule fails a
  channel over 12.0 um and holds the tile's placed design in `make signoff`.
  Every pin keeps its place along its edge from release 1.2, and the north
  and east pins move in with their edges by 96 nm (`make handoff`).
- **Unread inputs.** The tile's unread-input allowance names AHB-Lite bits
  10 to 31 one by one, since the sign-off command reads brackets literally.
- **SLVT share.** The SLVT check judges the share of cells, as the target
  is set, and prints the share of area beside it.

The RTL changed at commit `562020e`. The lane's sources and flow are
unchanged, and its sign-off figures equal release 2.0's. The figures of
release 2.1 against release 2.0 are given in the following table.

| figure | release 2.0 | release 2.1 | target |
|---|---|---|---|
| die side, channels | 460.392 um, 12.024 um | 460.296 um, 11.976 um | channels at most 12 um |
| top registers, mean arrival from `clk_core`, slow / fast | 368.8 / 247.6 ps | 373.2 / 250.6 ps | at most 380 ps slow |
| tile `clock_power_mw` | 5.032 mW | 5.148 mW (-11.9% against release 1.2) | 10% below release 1.2 |
| top's own cells, power | 41.03 mW | 41.17 mW | below release 1.2 (42.04 mW) |
| tile hold buffers | 782 | 922 (a 71, d 530, e 321) | at most 1,104 |
| port registers from the mean, tile | 36.6 ps | 31.1 ps | at most 46.9 ps |
| tile setup slow / hold fast | +141.5 / +8.2 ps | +120.1 / +6.3 ps | margins 10 / 5 ps |
| flat ports, setup slow / hold fast | +104.4 / +8.8 ps | +82.9 / +6.3 ps | margins 10 / 5 ps |
| SLVT share of cells, lane / tile | 9.2% / 0.7% | 9.2% / 3.2% | at most 25% |
| verdicts | lane PASS, tile OPEN on `ir` | lane PASS, tile OPEN on `ir` | no worse |

The run ended with 16 steps passed and 1 failed, in 61 minutes. The tile's
sign-off step failed because its verdict is SIGNOFF OPEN on the static IR
drop (`ir`) alone, a fault of the command listed under *Open*, with 27
checks passed. Every other step passed, the tile's floorplan rules among
them. **The tile is not signed off**, because of the command's IR row. The
lane is: its sign-off gave SIGNOFF PASS with 27 checks passed. The tile's
hold and the flat port hold keep 1.3 ps over their 5 ps margin, the least
of any margin of the floorplan note (section 10).

## Release 2.0

Release 2.0 is the next base layout of both levels, laid out again from the
revision 2 sources, with both clock trees designed for insertion delay and
clock power and spare cells for metal-only ECOs at both levels. Revision 2
of the register map, which release 1.2 carried as patches on the frozen
release 1.1 sources, now stands in `rtl/` and `tb/`, and the RTL is frozen
again at commit `1cc90c3`. The pins, pin order and outline of both levels
are those of release 1.2, shown equal by `make handoff`.

- **Clock analysis first.** Run `clock_budget` (`runs/clock_budget.rst`)
  measured release 1.2's trees on sign-off's extraction: the lane's gate sat
  behind two root buffers and its registers 229.2 ps after the pin, and the
  top's registers 477.0 ps after the port, behind twelve stages of fanout 1
  to 2 that only matched the lanes, with leaves of 11.4 registers.
- **Lane tree** (`flow/scripts/lane_clock_tree.tcl`): the clock gate held at
  the pin, a root beside it, eight group buffers on wide wires and 88 leaves
  of at most 64 registers cut by recursive bisection (floorplan note,
  section 5.1).
- **Top tree** (`flow/scripts/tile_clock_trunk.tcl`, `tile_clock_lanes.tcl`):
  a spine of SLVT buffers from the port with a hub at each channel, register
  groups by place and role built alike down to leaves of about 40, balanced
  over the corners by wire detours, the lane pins on drivers of their own,
  and the input stations clocked a share early, their leaves first trimmed
  to their group's latest leaf (section 5.2).
- **Hold repair in two rounds** (`mk/backend_tile.mk`,
  `flow/scripts/eco.tcl`): the tile's ECO repairs hold to 6 ps on the
  extraction of the routed base, then to 8 ps on the extraction of the
  first round's layout, which reads the round's own wires (section 10).
- **Spare cells** (`flow/scripts/spare_cells.tcl`): groups of two NAND2, two
  NOR2, two inverters, a buffer, AO21, OA21, AO22 (the multiplexer) and a
  plain flop, tied low, every 16 um in the lane and 32 um in the top;
  `make spare-list-lane` and `make spare-list-tile` list them and hold the
  40 um and 1% rules (hand-off notes, section 8).

The trials that led to the kept trees are in `runs/clock_trees.rst` and
`runs/eco_rounds.rst`. The release is declared from one recorded `make
signoff SIGNOFF_ARGS=--record` in a new clone of commit `7a4a026` (run
`release_2_0_final`, `runs/release_2_0_final.rst`), followed by `make
handoff` in the same clone. The first run of the release (run
`release_2_0`, commit `2d300c5`, `runs/release_2_0.rst`) missed the hold
buffer target and moved 292 south-edge pins of the tile; both were mended
since (run `eco_rounds`).

The figures of release 2.0 against release 1.2 are given in the following
table. Release 1.2 is run `release_1_2` (commit `2ae2e30`), release 2.0 run
`release_2_0_final` (commit `7a4a026`).

| figure | release 1.2 | release 2.0 | target |
|---|---|---|---|
| top registers, mean arrival from `clk_core`, slow / typical / fast | 477.0 / 363.9 / 300.3 ps | 368.8 / 291.0 / 247.6 ps | at most 380 ps slow |
| lane registers, mean arrival from the lane pin, slow / typical / fast | 229.2 / 173.7 / 142.3 ps | 163.5 / 128.1 / 109.2 ps | at most 170 ps slow |
| lane `clock_power_mw` | 2.971 mW | 2.622 mW (-11.7%) | 10% lower |
| tile `clock_power_mw` | 5.844 mW | 5.032 mW (-13.9%) | 10% lower |
| lane power / top's own cells | 64.19 / 42.04 mW | 63.89 / 41.03 mW | lower |
| tile hold buffers, all classes | 2,208 | 782 | at most 1,104 |
| top mean against the lanes', slow / typical / fast | -6.3 / -7.7 / -8.8 ps | -4.7 / -3.5 / -5.3 ps | within 46.9 ps |
| port registers from the mean, lane / tile | 11.5 / 27.2 ps | 27.1 / 36.6 ps | at most 46.9 ps |
| clock-pin slew, typical, lane / tile | 32.1 / 31.6 ps | 50.6 / 46.5 ps | at most 60 ps |
| lane setup slow / hold fast | +26.2 / +7.8 ps | +28.5 / +10.0 ps | margins 10 / 5 ps |
| tile setup slow / hold fast | +71.3 / +6.4 ps | +141.5 / +8.2 ps | margins 10 / 5 ps |
| flat registers, setup slow / hold fast | +28.8 / +6.4 ps | +28.4 / +8.2 ps | margins 10 / 5 ps |
| flat ports, setup slow / hold fast | +71.4 / +6.4 ps | +104.4 / +8.8 ps | margins 10 / 5 ps |
| lane budgets, worst input | 452.7 of 515.6 ps | 416.6 of 515.6 ps (margin 99.0) | margin 20 ps |
| clock buffers, lane / top | 155 / 902 | 109 / 327 | -- |
| spare cells, lane / top | none | 528 (1.21%, every site within 25.1 um) / 1,232 (3.45%, 37.8 um) | 1%, 40 um |
| SLVT share, lane / tile (cells) | 8.5% / 0.7% | 9.2% / 0.7% | at most 25% |
| pins, pin order, outline against release 1.2 | -- | equal at both levels | equal |
| verdicts | lane PASS, tile OPEN on `ir` | lane PASS, tile OPEN on `ir` | no worse |

The run ended with 15 steps passed and 1 failed, in 110 minutes. The
tile's sign-off step failed because the tile's verdict is SIGNOFF OPEN on
the static IR drop (`ir`) alone, a fault of the command listed under
*Open*, with 27 checks passed. Every other step passed: the scan, reset
and probe checks, the own checks and their rejects, the count of hold
buffers, the spare lists and the clock budget. `make handoff` then wrote
the views, read every one back, timed the tile from its views within
0.9 ps of sign-off and found the pins, pin order and die of both levels
equal to release 1.2's. **The tile is not signed off**, because of the
command's IR row. The lane is: its whole sign-off run gave SIGNOFF PASS
with 27 checks passed.

The top's whole power with its lanes is 552.2 mW (555.6 mW in release
1.2). The lanes' registers spread over 42 ps, where release 1.2's spread
over 18 ps, and the lane's clock-pin slew rose to 50.6 ps, because fewer
and larger leaves carry the clock. Every margin of the floorplan note
(section 10) is kept.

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
`bfb107a`. The ECO's patches, make includes, scripts and sign-off
configuration are kept in `eco/release_1_2/` under the paths at which they
run at `bce2c7a`, outside the build and CI.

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
Every figure comes from run `release_2_1` (commit `b719cd6`, the hand-off
in the same clone) unless another run is named; `runs/release_2_1.rst`
holds the sign-off reports' lines.

| target | limit | measured | source |
|---|---|---|---|
| transform throughput, 4,096 points | at most 800 cycles | 768 cycles | testbench run `workload` |
| key stream, edge to edge | exactly 2 cycles | 2 cycles | testbench run `keystream` |
| lone 4,096-point transform | 678 cycles (specification 5.9) | 678 cycles | testbench run `lone` |
| bank latency | at most 6 cycles | 5 cycles over all 64 lane pairs, on the RTL, the tile netlist and both netlists | probe step of `make signoff` (`make check-probes`, 12 of 12) |
| revision 2 registers | `IDLE` and `ID` as the interface description gives them | every `STATUS` read of every run judged against the port record, on the RTL and the netlists | sign-off bench and gatesim |
| testbench runs on RTL and netlists | all pass | every run on the RTL, 24 on each level's netlists | sign-off bench and gatesim |
| a read through a core reset | every read that ends with OKAY returns the value from before the reset (interface description, 6.2) | none wrong of 277 OKAY reads over 700 falls 20 ps apart (32 wrong on the RTL before the mend) | testbench run `reset_read` |
| RTL lines, branches covered | 90%, 90% | tile 98.5%, 98.4%; lane 99.1%, 99.0% | sign-off coverage |
| mutants caught | 85% of 30, 70% of 20 | tile 93.3%, 85%; lane 96.7%, 90% | sign-off mutants |
| lane cells (synthesized) | ceiling 56,000; planned 28,000 | 38,390 (5,591 flops) | lane sign-off |
| top's own cells (synthesized) | ceiling 34,000; planned 17,000 | 21,724 (8,592 flops) | tile sign-off |
| core clock insertion, top registers | at most 380 ps slow | 373.2 ps slow, 294.3 typical, 250.6 fast | tile sign-off |
| lane clock insertion, lane registers | at most 170 ps slow | 163.5 ps slow, 128.1 typical, 109.2 fast | lane sign-off |
| clock power | 10% below release 1.2 at each level | lane 2.622 mW (-11.7%), tile 5.148 mW (-11.9%) | both sign-off runs |
| power, workload | lower than release 1.2 | lane 63.89 mW (64.19), tile 552.3 mW with its lanes, 41.17 mW in the top's own cells (42.04) | both sign-off runs |
| hold buffers of the tile | at most 1,104 (half of release 1.2's) | 922: a 71, d 530, e 321 | `make own-hold-classes` |
| lane setup, slow / hold, fast | 0 ps (margins 10 and 5 ps) | +28.5 ps / +10.0 ps | lane sign-off |
| tile setup, slow / hold, fast | 0 ps (margins 10 and 5 ps) | +120.1 ps / +6.3 ps | tile sign-off |
| flat setup, slow / hold, fast, between registers | 0 ps (margins 10 and 5 ps) | +28.4 ps / +9.3 ps, on sign-off's extraction of both levels | `make own-flat-timing` |
| flat port paths, setup slow / hold fast | 0 ps (margins 10 and 5 ps) | +82.9 ps / +6.3 ps, budgets counted from the top's own registers as in sign-off | `make own-flat-timing` |
| lane budgets in all eight placements | 55% in, 75% scan in, 75% out (margin 20 ps) | worst 410.1 of 515.6 ps in (`u_lane6`), 533.3 of 703.1 scan, 578.5 of 703.1 out | `make own-lane-budgets` |
| port registers from the mean clock arrival | at most 46.9 ps | lane 27.1 ps, tile 31.1 ps | both sign-off runs |
| clock-pin slew, typical | at most 60 ps | lane 50.6 ps, tile 44.4 ps | both sign-off runs |
| top registers against lane registers, mean arrival | within 46.9 ps | top 9.4, 6.8 and 7.5 ps before the lanes at the slow, typical and fast corners | `make own-clock-report` |
| lane static IR drop | at most 1.0% | 0.55% (SRAMs an estimate) | lane sign-off |
| tile static IR drop | at most 2.0% | sign-off 6.14% VDD, 5.35% VSS at the lanes' single draw nodes (open, tool); own check 1.33% VDD, 1.51% VSS (1.33% and 1.41% at the lane pins) | tile sign-off, `make own-ir-top` |
| lane and tile IR drop summed | at most 3% a rail | worst rail VSS 1.95% (lane 0.54%, top 1.41%) | `make own-ir-sum` |
| signal slew and capacitance | cells' limits (margin 10%) | lane worst slew 255.5 ps, tile 280.3 ps, of 320 ps at the slow corner | both sign-off runs |
| DRC, LVS, routing | clean | clean at both levels | both sign-off runs |
| spare cells | 1% of each level's cells, every site within 40 um | lane 528 (1.21%, 25.1 um), top 1,232 (3.50%, 38.0 um) | `make spare-list-lane`, `make spare-list-tile` |
| SLVT share | at most 25% of cells | lane 9.2% of cells (6.3% of area), tile 3.2% (1.8%) | `make own-slvt-share` |
| outlines | lane 18,892 um2, tile 211,961 um2 | lane 137.448 um (18,891.95 um2), tile 460.296 um (211,872.41 um2) | both sign-off runs |
| plain channels between lanes | at most 12 um | 8 channels of 11.976 um | floorplan step of `make signoff` |
| pins and pin order against release 1.2 | equal, each pin at its place along its edge | equal at both levels: lane 230 pins with its die, tile 2,277 pins, the tile's north and east pins 96 nm in with their edges | `make handoff` |
| scan shift through every chain | every chain | 12 lane and 108 tile chains (33 to 779 flops, 843 shifts) pass on the final netlists | `make check-scan-tile SCAN_STAGE=6_final` |
| control outputs known after reset | no X | none | `make check-xreset`, four-state simulation of the RTL |
| hand-off views read back | every view | 36 views; the tile timed from the views alone reads setup +120.2 ps slow and hold +6.4 ps fast, against sign-off's +120.1 and +6.3 | `make handoff` |

## Status

Closed: the specification and its reference model, the RTL of both levels
(revision 2 of the register map, last changed at `562020e` for the read
data through a core reset), the self-checking testbench with coverage and
mutants, the probe checks that the sign-off bench may not hold (bank
latency, the DONE_COUNT wrap, an ERROR write in the cycle of a new error,
stalls by pass and position) on the RTL and the final netlists, the
constraints of both modes at both levels, both levels taken to GDS with
scan chains stitched and shifted, the lane signed off, the tile's routing,
ECO and GDS with setup, hold, slew, DRC and LVS met, the margins of the
floorplan note (section 10) at both levels and flat, flat timing with the
tile's port paths judged from sign-off's reference (run `flat_ports`), the
tile grid and its own IR check (runs `tile_ir` and `tile_ir_release`), the
bump plan generated from one script, one set of lane views for the tile's
build and the hand-off, the hand-off views and their readback, the
comparison of both levels' pins and pin order with release 1.2's, the
integration notes and the floorplan note on the routed design, the clock
trees of both levels designed and built by scripts of the flow (runs
`clock_budget` and `clock_trees`) with the insertion delay and clock power
targets met, the tile's hold buffers halved and more by an ECO in two
rounds (run `eco_rounds`), spare cells at both levels with their list and
rules, and in release 2.1 the read data held through a core reset (bench
run `reset_read`), channels within 12 um held by the floorplan rule in
`make signoff`, the unread-input allowance by name and the SLVT share
judged by cells (run `release_2_1`).

Open (the item stands in `signoff/pending` with its figure):

- `ntt_tile:ir`, a fault of the command: its static solver ties each lane to
  one node joined to the middle of each of its 25 M5 straps and draws the
  lane's whole power there, although the lane's LEF has all 25 pin shapes a
  rail and the tile lands 625 M5-M6 vias a rail on every lane (run
  `tile_ir`). Read again in run `release_2_1` with command version 1.6d it
  gives 6.14% (VDD) and 5.35% (VSS) against 2.0%. The project's own check,
  within 0.4% and 4.2% of the command's top-only reading on the release 1.0
  layout, draws each SRAM's power over the tile vias inside its outline,
  stands in and reads 1.33% (VDD) and 1.51% (VSS) (run `release_2_1`).

Weaknesses: the tile's hold at the fast corner and the flat port hold keep
only 1.3 ps over their 5 ps margin (+6.3 ps, at `coef_in_data[13]`). The
input stations' own clock groups depart from the fix of design review S2,
which kept them on the common tree, and no independent review of that
change was run (design review, section 4). The lane's registers spread
over 42 ps at the slow corner, against 18 ps in release 1.2, since the
groups near the gate get the clock first, and its clock-pin slew is 50.6
ps at the typical corner against the limit of 60. Of the tile's 922 hold
buffers, 530 stand on the input ports (330 on `coef_in_data`, 196 on
`ks_in_data`), and the tree stage put 321 between the input buffer's slots
and the feed registers, whose capture the rebuilt tree clocks a median
33.0 ps after the launch; 113 of those loads would hold without their
buffer (`make own-hold-classes`). Routing moves the clock groups fed over
the longest wires up to 25 ps against the balance that the tree stage's
estimate made, and a group's root takes whole buffers, so the input
groups' shares are set from routed trials, not foretold (run
`eco_rounds`). The ECO's second round repairs to 8 ps on the first round's
extraction, and its own few buffers are estimated as the first round's
were. No metal-only ECO has taken a spare yet. The spare flops are plain
flops outside the chains. Mutant 13 of the revision 2 draw (the output
station's beat register left out of the work term) survives: whenever that
register holds a word, another word of the same transform is held too, so
no test at the ports can tell. The bench's `reset_read` sweep runs on the
RTL and in the command's netlist simulation, neither of which models a
synchronizer's metastability, so it shows that the held data stay still
and not what a torn capture would give. The SRAM is an abstract,
typical-only model, and the sign-off command adds the specification's 3 mW
a bank to the model's own power, so each lane carries 36 mW of SRAM power
and the IR figures are estimates. The router's timer takes a gate's inputs
on one net as switching together where sign-off's takes them one by one,
and the flow's hold repairs keep that default.

## Use

The test command, which CI runs on every landing, is

    make ci

It runs the sign-off command on the sources of both levels (lock, design,
testbench, coverage, mutants), the lane flow through global placement, the
equivalence of that netlist with the RTL, the early sign-off of both levels'
constraints, the bump plan's generated files and the project's own floorplan,
scan and placement rules. On commit `4c552c8` it gave 13 passed, 0 failed
in 9 minutes 7 seconds with an empty home folder.

    make signoff

rebuilds both levels from a clean checkout to GDS (each with its ECO stage),
holds the tile's placed design to the floorplan rules, runs the sign-off
command on both levels, the scan, reset and probe checks on the final
netlists and the RTL, the project's own checks with their rejects, the
count of the tile's hold buffers, the spare cell lists and the clock budget
with the tree pictures of the run's layouts. For release 2.1 it took 61
minutes. With `SIGNOFF_ARGS=--record` it renews `runs/signoff.csv`.

    make handoff

builds the hand-off views of both levels from their final databases into
`build/handoff/`, with a manifest of checksums, and reads them back in
KLayout and in one OpenSTA session (the tile hand-off notes). The lane's
views are copied from its build, so the tile is built on the views that chip
integration gets, and it compares both levels' pins with release 1.2's. For
release 2.1 it took about 3 minutes.

Other targets: `make check-probes` and `make check-probes-rejects` (the
probe checks on the RTL and the final netlists), `make clock-budget` and
`make picture-clock` (the trees' stages, loads and power on sign-off's
extraction, and their pictures), `make spare-list-lane` and `make
spare-list-tile`, `make own-hold-classes` (the tile's hold buffers by class),
`make own-path-classes` (the worst flat paths by class),
`make bump-plan` (the bump plan regenerated and compared), `make own-checks`,
`make own-checks-rejects`, `make check-scan-lane`, `make check-scan-tile`,
`make check-xreset`, `make gds-lane`, `make views-lane`, `make gds-tile`,
`make eco-tile`, `make check-floorplan-tile` and the pictures (`make picture-lane`,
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
| `eco/` | the revision 2 ECO of release 1.2, kept for reference and run at its own commit |
| `model/` | reference transforms, schedule model, prime search, generators |
| `rtl/` | SystemVerilog of the lane and the tile |
| `tb/` | testbench, probe checks and simulation models |
| `tests/` | reference cases, a bad lane for the rule checks, scan and check inputs |
| `constraints/` | SDC of both levels by mode, and the views' constraints |
| `flow/` | flow settings, the generated mesh settings and layout scripts, the ECO stage among them |
| `scripts/` | the project's own checks, the bump plan generator and the hand-off scripts |
| `mk/` | make includes for CI, checks, both back ends (the tile's two ECO rounds among them), sign-off, own checks, probes, hold and path classes, spare cells, the clock budget and the hand-off |
| `signoff/` | sign-off configurations, locked limits, the generated bump plan, open items |
| `designs/` | design descriptions for the sign-off command |
| `runs/` | run table, run records and layout pictures |
| `tools/` | synthesis script, tool settings and hooks, tool notes |
