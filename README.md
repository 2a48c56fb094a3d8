# Imandra-MTE

Imandra-MTE is the heap mark traversal engine of a server processor's
garbage-collection offload. Software gives it the heap bounds, a type table
and a root list over APB; the engine follows every reference from the roots
and from the mutators' barrier feed, and sets one mark bit per heap word in
the bitmap in memory over a 256-bit AXI4 port. It is built in ASAP7 at
1.0 GHz as eight identical hardened slices (`mte_slice`, four SRAMs each,
each owning every eighth kilobyte of the heap) under a shared top
(`mte_top`) that holds the crossbar, the memory arbiter, the root fetch, the
termination logic and the registers.

![Placed top: eight slices over the south logic strip](doc/images/mte_top_placed.png)

**Status: not signed off.** The design is at full size through detailed
placement at both levels; no clock tree, routing or GDS exists yet. The
figures below come from commit a8bd0ca (RTL as at 3e628bb) unless a row names
another; each names its run in [runs/runs.rst](runs/runs.rst).

| target | limit | measured | run |
|---|---|---|---|
| core clock, SS 0.63 V 100 C, 5% OCV | 1.0 ns | slice +27.1 ps, top -27.9 ps worst setup slack after placement, ideal clocks | runs 3, 4 |
| throughput, workload at CTX_LIMIT 16 | at most 4.0 cycles per object | 3.58 (CTX_LIMIT 8: 5.95) | run 6, top bench `workload` |
| slice utilization | 53% | 53.5% (101.52 x 192.24 um, aspect 1.89) | run 3 |
| top outline | rectangle, long edge south | 911.52 x 233.28 um | run 4 |
| channels between slices | at most 12 um | 10.37 um | run 4, `make check` |
| SLVT share | at most 32% of cells | slice 3.2%, top 5.1% | runs 3, 4, `make vt-share` |
| spares | 3% of cell area, each type within 25 um | slice 3.5%, 21.3 um; top 3.6%, 21.9 um | runs 3, 4 |
| cells per slice | 28,000 planned | 33,638 at synthesis (NUM_CTX 16, the lowest allowed) | run 3 |
| cells at the top | 17,000 planned | 29,492 at synthesis | run 4 |
| b0 request-to-grant slack | at least 150 ps | +263.4 ps, all 17 hook flops kept | run 4, `make hook-top` |
| bench, coverage | 90% lines and branches | both benches pass; slice 99.3% lines, 98.6% branches; top 99.2%, 98.5% | sign-off `--only` runs at 45404ce |
| equivalence, placed netlists against RTL | proved | slice (reference x as don't-care) and top, each under 20 s | `make eqcheck` |
| mutants | 85% of 30, 70% of 20 control | slice 28/30, 18/20; top 29/30, 20/20 | runs 8, 10 |
| scan chains shift | every chain | 19 of 19 (slice 2 x 6,269 flops; top 16 through the slices, 1 on pclk) | `make scan-flush` |
| no control output unknown after reset | four-state simulation | both levels, RTL and placed netlists | `make xcheck` |
| static IR drop | 1.0% slice, 1.9% top | not measured | — |
| hold, DRC, LVS, routing | sign-off | not run | — |

## What is open

- Clock trees, routing, GDS, extraction, the full sign-off run and flat
  timing at both levels. The slices are 20% over their planned cell count
  with NUM_CTX at its lowest legal value (16); the registers of the beat
  buffer, the stack's landing buffer and the memory interface's tag table are
  most of it. The top is 73% over its plan, mostly in the per-slice request
  and read-broadcast registers of the arbiter and the crossbar's queues.
- The top's 28 ps setup miss after placement (fan-out of one arbiter flop;
  the placement stage runs no timing repair yet).
- No whole sign-off run has been made, so nothing is listed in
  `signoff/pending` yet; every check that CI runs passes.
- The b0 respin, the hand-off views and the A0/B0 XOR.

## Building and testing

The test command is

    make ci

which `.ci/run` calls. It lints the RTL, runs the sign-off command's
function checks (bench, coverage, mutants) at both levels, takes the slice
through synthesis and placement with its target check and equivalence check,
and runs the early sign-off of both levels. Other targets: `make place-slice
place-top` (the layout stages, each saving a database under `build/`), `make
check` (floorplan and scan targets), `make hook-top`, `make vt-share`, `make xcheck`,
`make scan-flush` (about 7 minutes, outside CI), `make pictures`, `make
early`, `make eqcheck`.

The project needs the `signoff` command (its sign-off: only SIGNOFF PASS is
signed off), the synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), Verilator, OpenROAD (pictures),
Python 3 and the ASAP7 platform in `$FLOW_HOME`. Build results go to
`build/`.

## Where things are

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog: `common/` wrappers, `slice/` and `top/` units |
| `tb/`, `tests/`, `model/` | slice and top benches, generated cases with their generators, the reference model |
| `constraints/` | SDC per level and mode |
| `flow/`, `scripts/` | layout stages, target checks, reports |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/`, `designs/` | sign-off configurations, locked limits, pending items |
| `doc/` | [plan](doc/plan.rst) (specification, floorplan, clocking), [interface](doc/interface.rst) (ports and registers), [design review](doc/design_review.rst) |
| `runs/` | table and records of the runs |
