# Edeleny-Raster

The area-coverage rasterizer of a multi-beam mask writer. It takes a sorted
stream of straight edge records for one 128-pixel sub-stripe, finds the exact
dose-weighted area of every edge in every pixel, and sends 32-level gray rows
to a serializer PHY at 32 bits a cycle. The block is built for sky130
(sky130hd cells and the kit's SRAM macros) at 75 MHz: a top level
(`rasterizer`) with eight SRAMs and the PHY black box, and one hardened
partition (`edge_unit`) placed four times, one for each row of a four-row band.

![Routed top level](runs/rasterizer/final.png)

The picture shows the routed top (layout r8b): the bucket and table SRAMs on the west, the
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

The RTL of both levels is frozen at commit 1c3f0c4 (the specification,
RTL freeze). The block is not signed off, and release 1.0 is not declared.

The partition's layout r4 (flow of commit f09ab9a, flow-built clock tree)
is signed off: SIGNOFF PASS edge_unit, 28 checks, recorded in
`runs/signoff.csv` (`runs/edge_unit/route_r4.rst`). A clean clone of
commit 51469c2, later fast-forwarded to 45cc555 between its stages, rebuilt
the partition to the same ECO figures and gave SIGNOFF PASS edge_unit again,
with the same views.

The top is not signed off. Its layout r8 (ABC synthesis, the `phy_lock`
clock for the lock bound, a two-stage stem and the routed-database clock
ECO) was taken through the final stage four times in this session, each run
fixing what the one before showed (`runs/rasterizer/route_r8.rst`):

- r8b (commit 999181b) passed flat timing in both modes at ss and ff with no
  unconstrained endpoint, met the flat insertion limit (5.962 ns against
  6.0 ns with OCV) and the partition's spread (0.182 ns against 0.2 ns), and
  its partition view matched the flat run within 0.024 ns. Sign-off failed
  on one antenna net and on clock-pin slew at tt (384.82 ps against 150 ps on
  57 row buffer flops, whose leaf buffers the tree builder placed 430 um
  away). The flat skew was 0.872 ns against 0.7 ns.
- r8c added buffers at the centroid of those flops and a buffer halfway on
  the antenna net; its third ECO round put a buffer on a clock rib net
  (2.4 ns of slew), fixed in 45cc555.
- r8d (commit 45cc555) ended its third ECO round with every slew and
  capacitance within limits and the antenna net mended, but its fourth
  round stopped with RSZ-0074 (a global route that the third round's diodes
  had made stale). Commit 4d06d13 limits the top's ECO to three rounds, and
  that run (r8e) completed. A sign-off subset on r8e passes antenna and
  electrical, and fails hold at two PHY `data` pins at ff (-0.021 ns) and
  clock-pin slew at tt (337.43 ps on 47 row buffer flops). The relocated row
  buffer leaves also raised the balance's target from 5.416 to 5.627 ns,
  which takes insertion back towards its limit; `make flat` was not run on
  r8e.

The figures for the top in the table are from r8b, the last top layout that
was measured in full (`make flat`, `signoff run`), and the RTL and bench
figures are from the current commit.

`make signoff` from a clean checkout was not completed: the clean clone
reproduced r8d's ECO figures to the last digit through three rounds and was
stopped there, since r8d's hold misses showed that its layout would not pass. Release 1.0 is not declared. `signoff/pending` lists
each miss with its figure.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Testbench on RTL and netlists | every run passes | 12 of 12 on RTL, gate-level runs pass at both levels | sign-off bench, gatesim |
| Issue rate (`bench_issue_rate_pct`) | at least 95 | 99.4 | workload run |
| Mutants | 26 of 30, 14 of 20 in control | 26 of 30, 19 of 20 | sign-off mutants |
| Line and branch coverage | 90% | 100%, 100% | sign-off coverage, in `make test` |
| Partition setup and hold, ss and ff, both modes | 0 or better | setup +0.415 ns (func, ss), hold +0.082 ns (ff) | sign-off r4, `runs/edge_unit/route_r4.rst` |
| Partition slew and capacitance | Liberty and 1.0 ns | none over at any corner | sign-off r4 |
| Partition DRC, LVS, antennas, routing | clean | clean (density not checked) | sign-off r4 |
| Top setup and hold, ss and ff, both modes | 0 or better | all 48 items pass: setup +0.888 ns, hold +0.015 ns (ff) | sign-off r8b, `runs/rasterizer/route_r8.rst` |
| Top slew and capacitance | Liberty and 1.0 ns | pass | sign-off r8b |
| Top LVS, routing, DRC | clean | clean (density not checked) | sign-off r8b |
| Top antennas | clean | **fail**: one scan net on met5, ratio 12118 against 11133 | sign-off r8b |
| Clock-pin slew at tt, port-register skew | 150 ps; 0.5 ns | **fail**: 384.82 ps on 57 row buffer flops; port skew 0.183 ns (ss) | sign-off r8b |
| Flat timing, both levels, ss and ff, both modes | 0 or better, no unconstrained endpoint | setup +0.415 ns (func, ss), hold +0.015 ns (ff), no unconstrained endpoint | `make flat`, r8b on r4 |
| Table write path, placed (R11) | about 5 ns of slack | +10.298 ns at ss over 84 pins | `make review-runs` |
| PHY pin slack at ff, both modes (R9) | 0 or better | hold +0.021 ns, setup +10.629 ns (func) | `make flat`, r8b on r4 |
| Clock insertion, flat, ss with OCV | 6.0 ns | 5.962 ns | `make flat-clock`, r8b on r4 |
| Clock skew, flat, PHY at pin + 0.9 ns, common path removed | 0.7 ns | **fail**: 0.872 ns (0.503 ns without derates) | `make flat-clock`, r8b on r4 |
| Partition clock spread, and view against flat run | 0.2 ns share; 0.1 ns | 0.182 ns without derates; 0.024 ns | `make flat-clock`, r8b on r4 |
| Scan shift, every chain | every chain shifts its traced length | 2 chains (3,004 and 3,003) and 12 chains at the top, pass | `make scan-shift`, r7 and r3 (not run on r8b) |
| Four-state reset | no control output unknown | pass | `make reset-xcheck`, r7 and r3 (not run on r8b) |
| Starting utilization | 50% partition, 44% top | 50.39%, 44.04% | `make utilization` |
| Static IR drop, sign-off (func activity) | 3% per rail | pass | sign-off ir, r4 and r8b |
| Own IR, func and shift | 1.0% partition, 2.0% top, 2% at the PHY | on r3 and r7 (top func 0.628%, PHY pins 0.119%); not run on r8b | `make ir` |
| Partition outline | 2:1 at 50% | 1187.905 x 595.955 um (0.708 mm2), frozen netlist | r4 |
| Top outline | 3:2 at 44% | 4263.60 x 2842.40 um (12.119 mm2), frozen netlist | r8 |
| Partition cells, synthesized | planned 47,000 (the requirements' first estimate was 16,000) | 47,067 at 8 lanes | sign-off size |
| Die area goal | partition 714,000 um2, top 12,130,000 um2 | 707,937 um2, 12,118,857 um2 | r4, r8b |

Closed: the specification and reference model, the full RTL of both levels
(frozen), the testbench with mutants and coverage, the PHY's views, the
constraints (with the lock synchronizer's bound now applied through the
`phy_lock` clock), both floorplans, scan at both levels, the partition's
flow-built clock tree and its sign-off (r4), the top's ABC synthesis, the
flat insertion limit and the partition's spread on r8b, and flat timing with
no unconstrained endpoint on r8b.

Open: the top's sign-off (clock-pin slew at tt on r8b and r8e, hold at two
PHY `data` pins at ff on r8e), the flat clock skew (0.872 ns
against 0.7 ns with OCV, the top's flops spread 0.503 ns against their
0.25 ns share), the own checks
on the current layouts, `make signoff` from a clean checkout and release
1.0. Metal density fill is not done, because the flow's fill shapes are not
streamed into the GDS.
