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

![Routed top: eight slices over the south logic strip](doc/images/mte_top_routed.png)

**Status: revision a0 signed off at both levels.** The sign-off command
gives SIGNOFF PASS for the slice (run 18) and for the top (run 19).
Revision b0 is not started, so the design as a whole (both revisions and
their XOR) is not done. **RTL freeze: commit 70c9e53**, with one change
since, named with its reason in its commit (7b9fdd8: the reset
synchronizer's test bypass from kit cells, for sign-off's crossing check).
The figures below come from the flow, constraints and RTL at commit 0f3c669:
slice sign-off run 4 (run 18) and top sign-off run 2 (run 19), each a whole
run of the sign-off command. Each figure names its run in
[runs/runs.rst](runs/runs.rst).

| target | limit | measured | run |
|---|---|---|---|
| core clock, SS 0.63 V 100 C, 5% OCV, both modes | 1.0 ns | slice: setup +24.9 ps, hold +9.2 ps; top: setup 0.0 ps at the scan lockup latches, where the latch borrows, and +32.1 ps at the flops, hold +9.1 ps (sign-off, every mode and corner) | runs 18, 19 |
| flat timing across both levels (own script) | met | between registers: setup +44.3 ps (func, SS), +771.2 ps (shift, SS); hold +6.5 ps (FF, both modes); across the slice boundary +95.7 ps (top to slice), +119.0 ps (slice to top) | `make flat-timing`, run 19 |
| throughput, workload at CTX_LIMIT 16 | at most 4.0 cycles per object | 3.58 (CTX_LIMIT 8: 5.95) | top bench `workload` |
| slice utilization (cells, taps, SRAMs over the core) | 53% | 53.1% routed (106.704 x 192.24 um, aspect 1.80) | run 18, `make check-slice` |
| top outline | rectangle, long edge south | 952.992 x 250.56 um | run 19 |
| channels between slices | at most 12 um | 10.368 um | `make check-top` |
| south pin order | frozen order of the integration notes | 894 pins in order | `make pin-order` |
| routing layers | slice M1 to M5, top M1 to M7 | no wire above; 0 router markers at both levels | `make check`, runs 18, 19 |
| SLVT share | at most 32% of cells | slice 6.3%, top 15.0% (routed) | `make vt-share` |
| spares | 3% of cell area, each type within 25 um | slice 3.2%, 21.5 um; top 3.7%, 21.0 um | `make check` |
| static IR drop | 1.0% slice, 1.9% top | slice 0.18%; top 0.94% VDD, 1.29% VSS | runs 18, 19 |
| clock skew at port registers | within 5% of the period of the mean | slice 22.4 ps, top 15.6 ps at SS (sign-off clocks check; clock pin slew at TT 55.9 ps and 28.5 ps) | runs 18, 19, `make clock-report` |
| b0 request-to-grant slack | at least 150 ps | +178.6 ps routed, all 17 hook flops kept | `make hook-top` |
| cells per slice | 28,000 planned | 33,875 at synthesis (NUM_CTX 16, the lowest allowed) | run 18 |
| cells at the top | 17,000 planned | 29,429 at synthesis | run 19 |
| bench, coverage | 90% lines and branches | both benches pass, and the gate-level runs from random power-up states; slice 99.3% lines, 98.6% branches; top 99.5%, 99.1% | sign-off |
| mutants | 85% of 30, 70% of 20 control | both levels pass | sign-off |
| scan chains shift (own simulation) | every chain | 19 of 19 on the routed netlists | `make scan-flush` |
| no control output unknown after reset | four-state simulation | both levels, RTL and routed netlists | `make xcheck` |
| DRC, LVS | no class of error beyond a stock block's | both levels pass; the command's DRC sample was 44 of 220 windows (slice) and 500 of 2,496 (top) | runs 18, 19 |

The top's first sign-off run (run 17) failed gate-level simulation,
crossings, electrical, three shift-mode timing items and static drop. The
causes (a bench that created associative-array entries from a conditional
expression, the reset bypass folded into an OA222, the scan enable held
out of slew repair, no hold window on the scan inputs, and M6 straps too
sparse over the slices for the drop analysis's model of a slice's current)
and their fixes are in [runs/second_route.rst](runs/second_route.rst).

## What is open

- The top's clock latency at SS is 656 ps, above the 500 ps that the plan
  aims at; it is not charged to the port budgets, and the clocks check
  passes.
- The slices are 21% over their planned cell count with NUM_CTX at its
  lowest legal value (16), and the top is over its plan as well.
- DRC is judged on the sign-off command's sample of windows (44 of 220 in
  the slice, 500 of 2,496 at the top); the other windows were not run.
- Revision b0 (DR-8's gate count and bench run), the A0/B0 XOR and the
  hand-off of both revisions.

## Building and testing

The test command is

    make ci

which `.ci/run` calls. It lints the RTL, runs the sign-off command's
function checks (bench, coverage, mutants) at both levels, takes both levels
through placement with their target checks, equivalence checks, the respin
hook, the SLVT share and the south pin order, runs the four-state reset
check, and the early sign-off of both levels.

`make signoff` builds both levels from a clean checkout to GDS (slice first,
its routed views for the top), runs the sign-off command on the slice and
then on the top, and then the project's own checks on the routed layouts
(`final-checks`: target checks, respin hook, SLVT share, pin order, reset
check of the routed netlists, clock report, flat timing, scan flush). `make
handoff` collects the hand-off views (GDS, LEF, Liberty per corner,
netlists, SPEF, SDC) under `build/handoff`. Other targets: `make route-slice
route-top gds-slice gds-top views-slice`, `make check` (`LAYOUT_STAGE=5_3_final`
for the routed layouts), `make clock-report`, `make flat-timing`, `make
pictures`, `make early`, `make equivalence`, `make scan-flush`, `make xcheck`.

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
| `flow/`, `scripts/` | layout stages from floorplan to GDS, target checks, clock report, flat timing, pictures |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/`, `designs/` | sign-off configurations and locked limits |
| `doc/` | [plan](doc/plan.rst) (specification, floorplan, clocking, layout stages), [interface](doc/interface.rst) (ports and registers), [integration notes](doc/integration.rst), [design review](doc/design_review.rst) |
| `runs/` | table and records of the runs, sign-off figures (`signoff.csv`) |
