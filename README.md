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

**Status: not signed off.** Both levels are routed to GDS at full size.
The slice gives SIGNOFF PASS; the top's first sign-off run fails the checks
listed in [signoff/pending](signoff/pending). **RTL freeze: commit 70c9e53.**
The layout figures below come from the flow at commit da99ca6 (RTL
70c9e53); the commits after it change the flow, the top's constraints and
configuration and its bench for the next sign-off round, and have not been
through a whole sign-off run. Each figure names its run in
[runs/runs.rst](runs/runs.rst).

| target | limit | measured | run |
|---|---|---|---|
| core clock, SS 0.63 V 100 C, 5% OCV, both modes | 1.0 ns | slice: setup +17.2 ps, hold +6.4 ps (sign-off); top, functional mode: setup +144.9 ps, hold +10.5 ps; shift mode misses (below) | runs 16, 17 |
| flat timing across both levels (own script) | met | between registers: setup +27.3 ps (func, SS), +785.9 ps (shift, SS); hold +9.9 ps (FF, both modes) | `make flat-timing`, run 17 |
| throughput, workload at CTX_LIMIT 16 | at most 4.0 cycles per object | 3.58 (CTX_LIMIT 8: 5.95) | top bench `workload` |
| slice utilization (cells, taps, SRAMs over the core) | 53% | 53.2% routed (106.704 x 192.24 um, aspect 1.80) | run 16, `make check-slice` |
| top outline | rectangle, long edge south | 952.992 x 250.56 um | run 17 |
| channels between slices | at most 12 um | 10.368 um | `make check-top` |
| south pin order | frozen order of the integration notes | 894 pins in order | `make pin-order` |
| routing layers | slice M1 to M5, top M1 to M7 | no wire above; 0 router markers at both levels | `make check`, runs 16, 17 |
| SLVT share | at most 32% of cells | slice 5.6%, top 14.9% (routed) | `make vt-share` |
| spares | 3% of cell area, each type within 25 um | slice 3.2%, 21.5 um; top 3.6%, 21.7 um | `make check` |
| static IR drop | 1.0% slice, 1.9% top | slice 0.18% VDD, 0.17% VSS; top 2.20% VDD, 2.31% VSS (misses) | runs 16, 17 |
| clock skew at port registers | within 5% of the period of the mean | slice 22.2 ps at SS (sign-off, clock pin slew 54.2 ps at TT); top port flops within 15 ps at SS | run 16, `make clock-report` |
| b0 request-to-grant slack | at least 150 ps | +213.4 ps routed, all 17 hook flops kept | `make hook-top` |
| cells per slice | 28,000 planned | 33,875 at synthesis (NUM_CTX 16, the lowest allowed) | run 16 |
| cells at the top | 17,000 planned | 29,492 at synthesis | run 17 |
| bench, coverage | 90% lines and branches | both benches pass; slice 99.3% lines, 98.6% branches; top 99.2%, 98.5% | sign-off |
| mutants | 85% of 30, 70% of 20 control | both levels pass | sign-off |
| scan chains shift (own simulation) | every chain | 19 of 19 on the routed netlists | `make scan-flush` |
| no control output unknown after reset | four-state simulation | both levels, RTL, placed and routed netlists | `make xcheck` |
| DRC, LVS | no class of error beyond a stock block's | slice passes; top LVS passes, DRC not finished (below) | runs 16, 17 |

The top's first sign-off run (run 17, flow da99ca6) passed structure,
design, bench, coverage, mutants, equivalence, the RTL check, placement,
grid, LVS, power, parasitics and corners, and setup and hold in the
functional mode at every corner (setup +144.9 ps at SS, hold +10.5 ps at
FF, by the slice's timing view). It failed gate-level simulation (from a random power-up state), crossings
(missing entries,
and the reset bypass below), electrical (the scan enable tree at 326 ps
against 320 ps; one scan output without a port buffer) and three shift-mode
timing items (the core reset into the APB side, -5.2 ns, and a 7.4 ps hold
miss at a slice's scan input), and static drop (2.20% and 2.31% against
1.9%). Each is in `signoff/pending` with its cause and fix; the record in
[runs/first_route.rst](runs/first_route.rst) has the report lines. Its DRC
(over 200 windows of the GDS), the clock, constraint and routing checks and
the levels check had not finished when these figures were written, so the
top has no recorded figures in `runs/signoff.csv` yet.

## What is open

- The top is not signed off: each failing check has a row in
  `signoff/pending` with its figure and cause. The fixes for the top's
  scan-enable slew, spare placement and the shift mode's reset bound are
  in the flow and constraints; they change both levels' layouts, so the
  slice needs a new sign-off run before the top's next one.
- Gate-level simulation of the top fails from a random power-up state,
  and so does the top's RTL bench under Verilator with random initial values
  (`+verilator+rand+reset+2`, test `registers`: 176 bitmap lines read as 0);
  from a zero state both pass. Some register or bench variable that the
  power-up reset does not set is at fault; it is not found yet.
- The top's static drop is 2.20% (VDD) and 2.31% (VSS) against its 1.9%
  share, worst over the middle slices: the M6 and M7 straps over the slices
  need widening.
- The core reset's test bypass (a multiplexer in `mte_rst_sync`) is
  synthesised into a form in which sign-off's crossing search sees the raw
  reset reach 1,329 registers with `test_mode` at 0. It needs the bypass
  kept as a multiplexer; this is an RTL change after the freeze, with that
  report as its reason.
- The top's clock latency at SS is about 650 ps, above the 500 ps that the
  plan aims at (see [runs/first_route.rst](runs/first_route.rst)).
- The slices are 21% over their planned cell count with NUM_CTX at its
  lowest legal value (16), and the top 73% over its plan.
- Revision b0, the A0/B0 XOR and the hand-off of both revisions.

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
pictures`, `make early`, `make eqcheck`, `make scan-flush`, `make xcheck`.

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
| `signoff/`, `designs/` | sign-off configurations, locked limits, pending items |
| `doc/` | [plan](doc/plan.rst) (specification, floorplan, clocking, layout stages), [interface](doc/interface.rst) (ports and registers), [integration notes](doc/integration.rst), [design review](doc/design_review.rst) |
| `runs/` | table and records of the runs, sign-off figures (`signoff.csv`) |
