# Edeleny-Raster

The area-coverage rasterizer of a multi-beam mask writer. It takes a sorted
stream of straight edge records for one 128-pixel sub-stripe, finds the exact
dose-weighted area of every edge in every pixel, and sends 32-level gray rows
to a serializer PHY at 32 bits a cycle. The block is built for sky130
(sky130hd cells and the kit's SRAM macros) at 75 MHz: a top level
(`rasterizer`) with eight SRAMs and the PHY black box, and one hardened
partition (`edge_unit`) placed four times, one for each row of a four-row band.

![Routed top level](runs/rasterizer/eco.png)

The picture shows the routed top of release 1.1 (layout p7, release 1.0's
r9c with the status patch): the bucket and table SRAMs on the west, the four
partitions stacked in the middle, their row buffer SRAMs east of them, and
the PHY on the east edge. Blue marks the top's own cells and red the 128
cells that the patch added.

The design is described in `doc/`: the specification (formats, arithmetic,
sequencing, floorplan and clocking), the interface (ports, registers and the
outcome of every collision), the constraints, and the design review table.

## Test command

    make test

It runs the reference model's self-checks, checks that the committed test
cases are what the generator writes, and runs `signoff run
signoff/rasterizer.toml --only lock,design,bench,mutants,coverage`. It does
the same for release 1.1 on the patched copy of the sources (`make eco-src`
lays `eco/*.patch` onto a copy in `build/eco/src`): the copy's model test,
`signoff run signoff/rasterizer_eco.toml --only
design,bench,mutants,coverage`, the bench with its assertions and the
`config_ready` proof (`make eco-formal`, which also runs its cover task and
must see the property fail on a broken copy of the band sequencer).
Continuous integration (`.ci/run`) adds `make ci-flow`: the partition's flow
through global placement with its constraint and supply checks, early
sign-off of both levels, and the floorplan and scan target check.

`make signoff` builds release 1.1 from a clean checkout: the partition, the
1.0 top, and the status patch on the routed 1.0 top (`make eco-layout`), then
signs off the partition (`signoff/edge_unit.toml`) and the patched top
(`signoff/rasterizer_eco.toml`), and runs every own check on the patched
top's layout (`make eco-checks`): `scan-shift` and `reset-xcheck` (gate-level
scan shift through every chain and the four-state reset run in Icarus),
`workload-sim`, `flat-timing` and `flat-clock` (both levels flat with
extracted parasitics), `phy-window`, `utilization`, `ir`, and the top's
timing views with their check against flat timing (`top-views`), then the
design review runs. The partition's sign-off runs beside the top's flow and
the patched top's sign-off beside the own checks. `make signoff-1.0` runs
release 1.0's sign-off and checks instead. `make handoff` collects GDS, LEF,
Liberty, netlist, SPEF and SDC of both levels of release 1.1 under
`build/handoff` (`make handoff-1.0` those of release 1.0). Each stage of a
level's flow reruns only when the content of its inputs changes.

Other targets: `make bench` (the twelve testbench runs with Verilator),
`make lanes-sim` (the full-width edge at 6 and 10 lanes), `make cases`,
`make gate-sim-faults` (the own gate-level checks on bad netlists).

## Required tools

- `signoff` (version 1.6d on the build machine), the project's sign-off
  command. Only its SIGNOFF PASS counts as signed off.
- OpenROAD-flow-scripts with OpenROAD, OpenSTA and Yosys (read_slang),
  KLayout, Verilator 5, Icarus Verilog 13 (the gate-level checks), Python 3.11
  with its standard library, and the sky130A kit under `$PDK_ROOT`
  (sky130_fd_sc_hd, sky130_sram_macros and the OpenRCX rules in libs.tech).

## Status

Release 1.0 is signed off and declared at commit 1b498ec (flow, constraints
and RTL of commit 7409241, partition r4, top r9c): SIGNOFF PASS at both
levels with `--record` and `--release`, and every own check passed, in one
`make signoff` in a clean clone, made as `runs/rasterizer/route_r9.rst` and
this file's history at 5131455 describe (the clone was fast-forwarded before
the top's final stage, and the two sign-off runs were repeated by hand after
a flag error). A clean checkout of 5131455 was reported to run `make signoff` end
to end with the same verdict in 4 h 42 min on 8 threads (not recorded in
`runs/`). `make signoff-1.0`
still builds and signs off that release: its RTL, constraints and flow are
unchanged.

Release 1.1 is signed off and declared at commit 1e2c29b. It adds status
bits 13:8 (the feeder's band count and a sticky `underrun`, interface
document, Band count and underrun) as an ECO on the routed 1.0 top, layout
p7 on r9c and r4. One `make signoff SIGNOFF_FLAGS=--record` in a clean clone
of 1e2c29b built every layout and passed every check in 2 h 26 min
(`runs/rasterizer/release_1_1.rst`):

- the partition, the 1.0 top and the patched top came out byte for byte as
  in the working build (r4, r9c, p7);
- the patch: 128 cells added (7 registers, 23 copied gates, 6 port buffers,
  1 chain buffer, 13 buffers beside far 1.0 nets, 78 repair buffers), 6 tie
  cells removed, 0 cells moved or resized, 252 nets routed again; 7 min 22 s
  on 8 threads in the release run;
- SIGNOFF PASS edge_unit (28 checks) and rasterizer_eco (31 checks) with
  `--record`, and every own check on the patched top (scan shift, four-state
  reset, workload simulation, flat timing, flat clock, PHY window,
  utilization, IR in both modes, the top's views against flat timing, the
  design review runs);
- then, on the same build, `signoff run --release`: SIGNOFF PASS edge_unit,
  30 checks, and rasterizer_eco, 33 checks (the three own-check
  faults and the comparison with the record among them);
- `make handoff` from the same clone: 46 files, the MANIFEST's first line
  `commit 1e2c29b66cc1225708d820ed40421609a763e809` with a clean tree, the
  patched top's GDS among them.

Commit 7dca4fa, after the release, adds tests for two mutants of the
patched bench that had survived (the `idle` case checks `busy` in every
cycle, the `bucket` case makes a stripe end wait for the full edge bucket)
and a k-induction proof for a third (`make eco-formal`). They change no
layout input. With them `make test` passes and the patched bench's mutants
are 29 of 30 and 20 of 20 (18 of 20 at the release commit). The third
mutant survives: the proof shows it unreachable only under an assumption on
`band_written` that is checked in simulation, not proved. A plain
`signoff run signoff/rasterizer_eco.toml` at 1a39ba4, on the working build
whose layouts are byte for byte the released ones, gave SIGNOFF PASS with 32
checks (faults run only with `--release`), mutants 29 of 30 and 20 of 20.

Release 1.1 (p7, release run at 1e2c29b) beside release 1.0 (r9c), same partition r4:

| Figure | Release 1.0 (r9c) | Release 1.1 (p7) |
|---|---|---|
| Cells added, removed, moved by the patch | | 128, 6, 0 (252 nets routed again) |
| Patch run time, 8 threads | | 7 min 22 s |
| Top setup, hold in sign-off (estimates: partition abstract, typical-only SRAM view) | +1.041 ns, +0.068 ns | +1.009 ns, +0.068 ns |
| Flat timing setup, hold | +0.415 ns, +0.068 ns | +0.415 ns, +0.068 ns |
| Clock insertion, skew (flat, ss with OCV) | 5.813 ns, 0.681 ns | 5.813 ns, 0.654 ns |
| Top's flops spread without derates (0.25 ns share) | 0.252 ns | 0.236 ns |
| Clock-pin slew at tt, port-register skew in `func` at ss, tt, ff | 104.32 ps; 0.066, 0.114, 0.081 ns | 104.32 ps; 0.072, 0.079, 0.061 ns |
| PHY hold at ff | +0.183 ns | +0.186 ns |
| IR func: top, PHY pins, summed | 0.606%, 0.118%, 0.692% | 0.606%, 0.118%, 0.692% |
| Top view's clock tree path at ss against flat sinks | 4.994 ns and 2.247 ns (unusable) | 5.160 + 0.108 and 5.433 + 0.108 ns against 5.268 to 5.536 ns |
| Scan flops, top chains | 26,014; 497, 497, 497, 495 | 26,021; 497, 497, 504, 495 |

Release 1.0's figures, from its release run:

| Target | Limit | Measured | Run |
|---|---|---|---|
| Testbench on RTL and netlists | every run passes | 12 of 12 on RTL, gate-level runs pass at both levels | sign-off bench, gatesim, r9c |
| Issue rate (`bench_issue_rate_pct`) | at least 95 | 99.4 | sign-off goals, r9c |
| Mutants | 85% of all, 70% in control | partition 26 of 30, 19 of 20; top 27 of 30, 19 of 20 | sign-off mutants, r9c |
| Line and branch coverage | 90% | 100%, 100% at both levels | sign-off coverage, r9c |
| Partition setup and hold, ss and ff, both modes | 0 or better | setup +0.415 ns (func, ss), hold +0.082 ns (ff) | sign-off, r4 in r9c |
| Partition slew, capacitance, DRC, LVS, antennas, routing | Liberty, 1.0 ns; clean | pass (density not checked) | sign-off, r4 in r9c |
| Top setup and hold, ss and ff, both modes (estimates: partition abstract, typical-only SRAM view) | 0 or better | all 48 items pass: setup +1.041 ns (func, ss), hold +0.068 ns (ff) | sign-off r9c |
| Top slew, capacitance, LVS, routing, DRC, antennas | Liberty, 1.0 ns; clean | pass (density not checked) | sign-off r9c |
| Clock-pin slew at tt; port-register skew | 150 ps; 0.5 ns | 104.32 ps; 0.066 ns (ss), 0.114 ns (tt), 0.081 ns (ff) | sign-off r9c |
| Flat timing, both levels, ss and ff, both modes | 0 or better, no unconstrained endpoint | setup +0.415 ns (func, ss), hold +0.068 ns (ff), no unconstrained endpoint | `make flat-timing`, r9c on r4 |
| PHY pin slack, both modes (R9) | 0 or better | hold +0.183 ns (ff), setup +6.390 ns (func, ss) | `make phy-window`, r9c on r4 |
| Table write path, placed (R11) | about 5 ns of slack | +10.305 ns at ss over 84 pins | `make review-runs`, r9c |
| Clock insertion, flat, ss with OCV | 6.0 ns | 5.813 ns | `make flat-clock`, r9c on r4 |
| Clock skew, flat, PHY at pin + 0.9 ns, common path removed | 0.7 ns | 0.681 ns (0.297 ns without derates) | `make flat-clock`, r9c on r4 |
| Clock spread without derates: partition, top | 0.2 ns, 0.25 ns shares | 0.182 ns; **0.252 ns**, 2 ps over the share (release 1.1's p7: 0.236 ns) | `make flat-clock`, r9c on r4 |
| Partition view against the flat run | 0.1 ns | 0.024 ns | `make flat-clock`, r9c on r4 |
| Scan shift, every chain | every chain shifts its traced length | 2 partition chains (3,004 and 3,003 flops) and 12 top chains, pass | `make scan-shift`, r9c and r4 |
| Four-state reset | no control output unknown | pass | `make reset-xcheck`, r9c |
| Starting utilization | 50% partition, 44% top | 50.39%, 44.00% | `make utilization` |
| Static IR drop, sign-off (func activity) | 3% per rail | pass | sign-off ir, r4 and r9c |
| Own IR, func and shift | 1.0% partition, 2.0% top, 2% at the PHY, 3% summed | func: top 0.606%, partition 0.085%, PHY pins 0.118%, summed 0.692%; shift: top 0.411%, partition 0.042%, PHY pins 0.107% | `make ir`, r9c and r4 |
| Partition outline | 2:1 at 50% | 1187.905 x 595.955 um (0.708 mm2), frozen netlist | r4 |
| Top outline | 3:2 at 44% | 4263.60 x 2842.40 um (12.119 mm2), frozen netlist | r8, r9c |
| Partition cells, synthesized | planned 47,000 (the requirements' first estimate was 16,000) | 47,067 at 8 lanes | sign-off size |
| Die area goal | partition 714,000 um2, top 12,130,000 um2 | 707,937 um2, 12,118,900 um2 | sign-off goals, r9c |

Closed: the specification and reference model, the full RTL of both levels
(frozen), the testbench with mutants and coverage, the PHY's views, the
constraints (with the lock synchronizer's bound applied through the
`phy_lock` clock), both floorplans, scan at both levels, both clock trees
(the partition's flow-built tree, the top's trunk with the routed clock ECO),
sign-off of release 1.0 at both levels with the release bars, flat timing and
the flat clock limits, the PHY's pin timing and IR in both modes, the
integration notes and `make handoff`; release 1.1 with its RTL and test
patches, the routed-database patch, its sign-off configuration, the top's
timing views, its release run and its hand-off.

Open: the surviving mutant of the patched bench rests on an unproved
assumption (above), and the mutants of release 1.0's own draws that survive
are listed in the specification's Test plan. Release 1.0's top keeps its
0.252 ns flop spread, 2 ps over the share; release 1.1's is 0.236 ns. Metal
density fill is not done, and density was not checked, because the flow's
fill shapes are not streamed into the GDS; fill is left to the chip.
