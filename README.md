# Edeleny-Raster

The area-coverage rasterizer of a multi-beam mask writer. It takes a sorted
stream of straight edge records for one 128-pixel sub-stripe, finds the exact
dose-weighted area of every edge in every pixel, and sends 32-level gray rows
to a serializer PHY at 32 bits a cycle. The block is built for sky130
(sky130hd cells and the kit's SRAM macros) at 75 MHz: a top level
(`rasterizer`) with eight SRAMs and the PHY black box, and one hardened
partition (`edge_unit`) placed four times, one for each row of a four-row band.

![Placed top level](runs/rasterizer/place.png)

The design is described in `doc/`: the specification (formats, arithmetic,
sequencing, floorplan and clocking), the interface (ports, registers and the
outcome of every collision), the constraints, and the design review table.

## Test command

    make test

It runs the reference model's self-checks, checks that the committed test
cases are what the generator writes, and runs `signoff run
signoff/rasterizer.toml --only lock,design,bench,mutants`. Continuous
integration (`.ci/run`) adds `make ci-flow`: the partition's flow through
global placement with its constraint and supply checks, early sign-off of both
levels, and the floorplan and scan target check.

Other targets: `make bench` (the twelve testbench runs with Verilator),
`make lanes-sim` (the full-width edge at 6 and 10 lanes), `make edge_unit-place`,
`make edge_unit-abstract`, `make rasterizer-place`, `make cases`.

## Required tools

- `signoff` (version 1.6d on the build machine), the project's sign-off
  command. Only its SIGNOFF PASS counts as signed off.
- OpenROAD-flow-scripts with OpenROAD and Yosys (read_slang), Verilator 5,
  Python 3.11 with its standard library, and the sky130A kit under `$PDK_ROOT`
  (sky130_fd_sc_hd and sky130_sram_macros).

## Status

The design is at its trial netlist: every unit is in at full size, the
testbench passes, and both levels are placed on their designed floorplans at
75 MHz. Nothing is routed and nothing is signed off. The figures below come
from the flow and testbench at commit b3dbca4 (RTL of commit d93ac6c), and
the partition's clock tree trial from commit 56fbcfa; the run
records in `runs/` give the tool's own lines.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Testbench on RTL | every run passes | 12 of 12 pass, 15 to 19 s in all | `make bench`, `signoff --only bench` |
| Issue rate (`bench_issue_rate_pct`) | at least 95 | 99.4 | workload run |
| Mutants | 26 of 30, 14 of 20 in control | 26 of 30, 19 of 20 | `signoff --only mutants` |
| Line and branch coverage | 90% | 100%, 100% (not yet a sign-off bar) | `signoff --only coverage` |
| Partition setup slack, placed, ss | -0.67 ns or better | +0.113 ns, TNS 0 | `runs/edge_unit/place_r1.rst` r7 |
| Top setup slack, placed, ss | -0.67 ns or better | +1.591 ns, TNS 0 | `runs/rasterizer/place_r1.rst` r2 |
| Partition outline | 2:1 at 50% | 1177.98 x 590.99 um, 50.4% | r7 |
| Top outline | 3:2 at 44% over all instances | die 4247.28 x 2831.52 um, 43.98% | r2 |
| Partition cells, synthesized | planned 16,000; locked size allows 48,000 | 46,724 at 8 lanes | `runs/edge_unit/synth_cells.rst` |
| Top's own cells, placed | planned 16,000 | 16,383 (and 89,861 taps) | r2 |
| Table write path (R11) | about 5 ns of slack | +9.993 ns | r2 |
| PHY `data` and `valid` hold at ff (R9) | 0 or better | -1.022 ns with ideal clocks | r2 |
| Early sign-off, both levels | PARTIAL with no failure | PARTIAL, no failure | `make ci-flow` |
| Partition clock tree, ss (trial) | skew share 0.2 ns | 0.354 ns spread, insertion up to 3.72 ns | `runs/edge_unit/cts_r1.rst` |
| Partition setup on global routes, ss (trial) | 0 or better | -0.439 ns, TNS -1.350, no overflow | `runs/edge_unit/cts_r1.rst` |
| Clock insertion and skew, flat | 6.0 ns, 0.7 ns | not measured (no top clock tree) | |
| Static IR drop | 1.0% partition, 2.0% top | not measured | |
| Routing, DRC, LVS, antennas | clean | not run | |
| Full sign-off, both modes | SIGNOFF PASS | not run | |

Closed: the specification and reference model, the full RTL of both levels
with every review finding's fix (R1 to R12 and the second review's three
cases), the testbench with mutants and coverage, the PHY's views, the
constraints of both levels and modes, and both floorplans through placement.

Open: the partition's clock skew and its setup on global routes (a first trial
misses both), the top's clock tree, detailed routing, GDS and the full sign-off of both levels, the
flat timing, skew, scan shift, four-state reset and shift-mode IR scripts, and
hold repair at the PHY pins. The partition is about three times the planned
16,000 cells at every lane count from 6 to 10; the planned size is corrected
in the specification rather than padded or cut. The locked planned size of
both levels is 32,000 cells, which is not the requirements' 16,000 for either
level; no check fails on it at present.
