# Edeleny-Raster

The area-coverage rasterizer of a multi-beam mask writer. It takes a sorted
stream of straight edge records for one 128-pixel sub-stripe, finds the exact
dose-weighted area of every edge in every pixel, and sends 32-level gray rows
to a serializer PHY at 32 bits a cycle. The block is built for sky130
(sky130hd cells and the kit's SRAM macros) at 75 MHz: a top level
(`rasterizer`) with eight SRAMs and the PHY black box, and one hardened
partition (`edge_unit`) placed four times, one for each row of a four-row band.

![Routed top level](runs/rasterizer/final.png)

The picture shows the routed top: the bucket and table SRAMs on the west, the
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
`flat-clock` (both levels flat with extracted parasitics), `utilization` and
`shift-ir`. It takes about three hours on 8 threads. `make handoff` collects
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

The RTL of both levels is frozen at commit 1c3f0c4 (the specification,
RTL freeze). The block is not signed off, and release 1.0 is not declared.

The measured figures in the table below are from the partition's layout r3
(flow of commit bd6c8b5) and the top's layout r7 (flow of commit ad1d75f),
both signed off at their own level (SIGNOFF PASS edge_unit, 27 checks, and
SIGNOFF PASS rasterizer, 30 checks, recorded in `runs/signoff.csv`). The flow
has changed since then, and the layouts that the current commit builds have
not been taken through sign-off:

- the partition's clock tree is now built by the flow
  (`flow/edge_unit/clock_tree.tcl`). Its flops spread 0.109 ns placed and
  0.177 ns at global route (stock tree 0.418 and 0.414), but its insertion
  from the pin is about 3.15 ns at ss, not the planned 2.0 ns. The first
  routed run (r4) passed its first ECO round at setup +0.415 ns and hold
  +0.087 ns with one reset net at 1.31 ns of slew, and its second ECO round
  stopped with RSZ-0074 (a global route that reaches one of two pins).
- the top is now synthesized with ABC and the lookahead adders (12,291 cells
  and 97,377 um2 for 13,543 and 102,548 with `-noabc`, placed WNS +2.148 ns
  for +1.603 ns, same die), its partition pins have buffers of their own, and
  its final stage balances every clock group on the extracted routed database
  (`flow/rasterizer/clock_eco.tcl`). On a trial top with the partition's r3
  views that ECO predicted the routed group arrivals within 0.05 ns (mean
  error +0.056 ns), where the first version, splicing ahead of each driver,
  was up to 1.2 ns off.
- the PHY's `lock` pin now carries a clock of its own, so that the 5 ns bound
  to its synchronizer applies; with the current constraints flat timing on
  r3 and r7 has no unconstrained endpoint.

Open: a full build and sign-off of both levels from the current commit, the
partition's second ECO round (RSZ-0074), the flat clock insertion (the
partition's 3.15 ns tree and the top's 2.56 ns to the partition pins leave no
room under 5.71 ns without derates) and skew, and `make signoff` from a clean
checkout, which was started but stopped with the first DRT-1231 failure of
the partition's ECO. `signoff/pending` lists each miss with its figure.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Testbench on RTL and netlists | every run passes | 12 of 12 on RTL, gate-level runs pass at both levels | sign-off bench, gatesim |
| Issue rate (`bench_issue_rate_pct`) | at least 95 | 99.4 | workload run |
| Mutants | 26 of 30, 14 of 20 in control | 26 of 30, 19 of 20 | sign-off mutants |
| Line and branch coverage | 90% | 100%, 100% | sign-off coverage, in `make test` |
| Partition setup and hold, ss and ff, both modes | 0 or better | setup +0.383 ns (func, ss), hold +0.103 ns (ff) | `runs/edge_unit/route_r3.rst` |
| Partition slew and capacitance | Liberty and 1.0 ns | none over at any corner | r3 |
| Partition DRC, LVS, antennas, routing | clean | clean (density not checked) | r3 |
| Top setup and hold, ss and ff, both modes | 0 or better | all 48 items pass: setup +1.397 ns (func, ss); hold +0.082 ns (ff) | `runs/rasterizer/route_r5.rst` r7 |
| Top slew and capacitance | Liberty and 1.0 ns | pass | r7 |
| Top LVS, routing, DRC | clean | clean (density not checked) | r7 |
| Top antennas | clean | clean | r7 |
| Clock-pin slew at tt, port-register skew | 150 ps; 0.5 ns | pass | r7 |
| Flat timing, both levels, ss and ff, both modes | 0 or better, no unconstrained endpoint | setup +0.502 ns, hold +0.082 ns; 1 unconstrained endpoint (lock synchronizer) | `make flat-timing` |
| Table write path, placed (R11) | about 5 ns of slack | +10.298 ns at ss over 84 pins | `make review-runs` |
| PHY pin slack at ff, both modes (R9) | 0 or better | hold +0.082 ns, setup +10.601 ns | `make flat-timing` |
| Clock insertion, flat, ss with OCV | 6.0 ns | 6.273 ns | `make flat-clock` |
| Clock skew, flat, PHY at pin + 0.9 ns, common path removed | 0.7 ns | 1.266 ns (0.903 ns without derates) | `make flat-clock` |
| Partition clock spread | 0.2 ns share | 0.376 ns without derates, flat | `make flat-clock` |
| Scan shift, every chain | every chain shifts its traced length | 2 chains (3,004 and 3,003) and 12 chains at the top, pass | `make scan-shift` |
| Four-state reset | no control output unknown | pass | `make reset-xcheck` |
| Starting utilization | 50% partition, 44% top | 50.39%, 44.04% | `make utilization` |
| Shift-mode IR drop | 1.0% partition, 2.0% top, 2% at the PHY | partition 0.054%, top 0.459%, PHY pins 0.110% | `make shift-ir` |
| Partition outline | 2:1 at 50% | 1187.905 x 595.955 um (0.708 mm2), frozen netlist | r3 |
| Top outline | 3:2 at 44% | 4263.60 x 2842.40 um (12.119 mm2), frozen netlist | r7 |
| Partition cells, synthesized | planned 47,000 (the requirements' first estimate was 16,000) | 47,067 at 8 lanes | sign-off size |
| Die area goal | partition 714,000 um2, top 12,130,000 um2 | 707,937 um2, 12,118,857 um2 | r3, r7 |

Closed: the specification and reference model, the full RTL of both levels
(frozen), the testbench with mutants and coverage, the PHY's views, the
constraints, both floorplans, scan at both levels, the partition's clock tree
and its routed-database ECO (`flow/edge_unit/eco.tcl`, run by the final
stage), the top's clock trunk, routing and GDS of both levels, the full
sign-off runs of both levels (SIGNOFF PASS) and the project's own checks.

Open: the lock synchronizer's unbounded input (the PHY's view gives `lock`
no arc, so the bound in the constraints matches no path), and the flat clock
insertion (0.27 ns over) and skew (0.57 ns over with OCV), to which the
partition's own spread of 0.376 ns (against its 0.2 ns share), the top's
flop spread of 0.88 ns and the PHY's registers, 0.44 ns ahead of the top's
flops, contribute. Metal density fill is not done, because the flow's fill shapes are not
streamed into the GDS.
