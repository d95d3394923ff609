# Edeleny-Raster

The area-coverage rasterizer of a multi-beam mask writer. It takes a sorted
stream of straight edge records for one 128-pixel sub-stripe, finds the exact
dose-weighted area of every edge in every pixel, and sends 32-level gray rows
to a serializer PHY at 32 bits a cycle. The block is built for sky130
(sky130hd cells and the kit's SRAM macros) at 75 MHz: a top level
(`rasterizer`) with eight SRAMs and the PHY black box, and one hardened
partition (`edge_unit`) placed four times, one for each row of a four-row band.

![Routed top level](runs/rasterizer/final.png)

The picture shows the routed top (layout r9c): the bucket and table SRAMs on the west, the
four partitions stacked in the middle, their row buffer SRAMs east of them,
and the PHY on the east edge. Blue marks the top's own cells.

The design is described in `doc/`: the specification (formats, arithmetic,
sequencing, floorplan and clocking), the interface (ports, registers and the
outcome of every collision), the constraints, and the design review table.

## Test command

    make test

It runs the reference model's self-checks, checks that the committed test
cases are what the generator writes, and runs `signoff run
signoff/rasterizer.toml --only lock,design,bench,mutants,coverage`. Continuous
integration (`.ci/run`) adds `make ci-flow`: the partition's flow through
global placement with its constraint and supply checks, early sign-off of both
levels, and the floorplan and scan target check.

`make signoff` rebuilds both levels to GDS and runs sign-off on each and the
project's own checks: `scan-shift` and `reset-xcheck` (gate-level scan shift
through every chain and the four-state reset run in Icarus), `flat-timing` and
`flat-clock` (both levels flat with extracted parasitics), `phy-window`,
`workload-sim`, `utilization` and `ir`. It takes about three hours on 8 threads. `make handoff` collects
GDS, LEF, Liberty, netlist, SPEF and SDC of both levels under `build/handoff`.
Each stage of a level's flow reruns only when the content of its inputs
changes (`make edge_unit-final`, `make rasterizer-final` and the stages before
them).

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

Release 1.0 is declared at the commit that carries this statement, whose
flow, constraints and RTL are those of commit 7409241, at which the release
run was made. Its layouts are the partition's r4 and the top's r9c, and every figure below comes from one `make signoff` run in a
clean clone (run r9c, `runs/rasterizer/route_r9.rst`), unless the Run column
names another run. The RTL of both levels is frozen at commit 1c3f0c4 (the
specification, RTL freeze).

Both levels are signed off, and every own check passes:

- `signoff run signoff/edge_unit.toml --record`: SIGNOFF PASS edge_unit, 27
  checks; `--release`: SIGNOFF PASS edge_unit, 29 checks (the
  faults and the comparison with the record among them).
- `signoff run signoff/rasterizer.toml --record`: SIGNOFF PASS rasterizer,
  29 checks; `--release`: SIGNOFF PASS rasterizer, 31 checks.
- `make signoff`'s own checks: scan shift, four-state reset, workload
  simulation, flat timing, flat clock, PHY window, starting utilization, IR
  and the design review runs, all pass.

How the run was made, plainly: a clean clone of commit eead49a built the
partition (final stage and views) and the top through detailed routing; the
top's routed database was identical byte for byte to the one in the working
build. The clone was then fast-forwarded to commit 7409241, which changed
only the top's final-stage clock ECO, the sign-off make file and a run
record, and `make signoff SIGNOFF_FLAGS="--release --record"` ran there: the
top's final stage, both sign-off runs and every own check. The two sign-off
runs stopped at once with SIGNOFF ERROR, because the command refuses
`--release` and `--record` together, so both were run again by hand on the
same build, first with `--record`, then with `--release`. Commits after
7409241 change only documents, run records, `runs/signoff.csv` (written by
that `--record` run), the picture, `signoff/pending` and the comment on
`SIGNOFF_FLAGS`; no flow, constraint or RTL file. The lock check is not
applicable in the clone, which has no copy of the specification's locked
limits beside it; in the working checkout `signoff lock` compares them.
After the release commit (1b498ec) was pulled into the same clone, with the
layouts up to date, a plain `make signoff` ran once more and ended with
`signoff: every level and every own check passed` (SIGNOFF PASS edge_unit,
28 checks, and rasterizer, 30 checks, each compared with the record).
`make handoff` had run in the same clone before and collected 46 files under
`build/handoff`; its `MANIFEST` names commit 7409241 with the working tree
modified by the record run's `runs/signoff.csv` and the picture.

One item of the plan is missed by a hair and stays in `signoff/pending`:
the top's flops spread 0.252 ns without derates against their 0.25 ns share
of the skew budget, while the skew that the share serves passes (0.681 ns
against 0.7 ns).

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
| Clock spread without derates: partition, top | 0.2 ns, 0.25 ns shares | 0.182 ns; **0.252 ns** (listed in `signoff/pending`) | `make flat-clock`, r9c on r4 |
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
sign-off of both levels with the release bars, flat timing and the flat
clock limits, the PHY's pin timing and IR in both modes, the integration
notes and `make handoff`.

Open: the top's flops spread 0.252 ns against their 0.25 ns share (the skew
limit passes). Metal density fill is not done, and density was not checked,
because the flow's fill shapes are not streamed into the GDS; fill is left
to the chip.
