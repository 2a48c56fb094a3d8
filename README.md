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

**Status: release 1.0 is commit 445916a. In run 28, `make signoff
SIGNOFF_FLAGS=--release` from a clean clone of that commit built both
levels of a0 to GDS, made b0 from them by its metal-only changes, and gave
SIGNOFF PASS with `--release` on all four configurations against the
specification's lock and the recorded figures: the slice 29 checks, the top
30 (`levels` included), the b0 slice 30 and the b0 top 31 (`frozen`
against the a0 layouts); the project's own checks passed on the same
build.** Revision b0 is made from the a0 layouts by metal-only changes (6
gates in the slice, 24 at the top; the XOR of both levels differs on V1
and above only). **RTL freeze: commit 70c9e53**, with one change since,
named with its reason in its commit (7b9fdd8). The figures below come from
run 28 (flow, constraints and RTL as at 445916a; the layouts match the a0
identities recorded in runs/) unless a row names another run; each run is
in [runs/runs.rst](runs/runs.rst), the release run's record is
[runs/release.rst](runs/release.rst), and the closure of a0 is in
[runs/a0_closure.rst](runs/a0_closure.rst).

| target | limit | measured | run |
|---|---|---|---|
| core clock, SS 0.63 V 100 C, 5% OCV, both modes | 1.0 ns | slice: setup +24.9 ps, hold +9.2 ps; top: setup +42.9 ps, hold +10.6 ps (shift: +748.7 ps, +10.6 ps) (sign-off, every mode and corner) | run 28 |
| flat timing across both levels (own script) | met | between registers: setup +42.7 ps (func, SS), +748.5 ps (shift, SS); hold +9.2 ps (FF, both modes); across the slice boundary +106.2 ps (slice to top), +127.9 ps (top to slice) | `make flat-timing`, run 28 |
| throughput, workload at CTX_LIMIT 16 | at most 4.0 cycles per object | 3.58 (CTX_LIMIT 8: 5.95); the same on b0 | top bench `workload`, run 28 |
| outlines (locked goals) | slice 20,513 um2, top 238,782 um2 | slice 106.704 x 192.24 um (20,512.8 um2, 53.1% utilization); top 952.992 x 250.56 um | run 28 |
| channels between slices | at most 12 um | 10.368 um | `make check-top` |
| south pin order | frozen order of the integration notes | 894 pins in order | `make pin-order` |
| routing layers | slice M1 to M5, top M1 to M7 | no wire above; 0 router markers at both levels | run 28 |
| SLVT share | at most 32% of cells | slice 6.3%, top 11.0% (routed) | `make vt-share` |
| spares | 3% of cell area, each type within 25 um | slice 3.2%, 21.5 um; top 3.5%, 21.0 um | `make check` |
| static IR drop | 1.0% slice, 1.9% top | slice 0.18%; top 0.94% VDD, 1.29% VSS with the slices' currents | run 28 |
| clock skew at port registers | within 5% of the period of the mean | slice 22.4 ps, top 18.2 ps at SS (sign-off clocks check) | run 28 |
| top clock latency (plan's aim) | near 500 ps at SS | 665.9 ps at the port registers (TT 513.7, FF 427.6); sign-off's clocks check reads a mean of 692.1 ps at SS: open | `make clock-report`, run 28 |
| b0 request-to-grant slack | at least 150 ps kept in a0 | +263.1 ps in a0, header flags 0.5 um and arbiter spares 7.3 um from the read requests; after b0's change at least +117.2 ps | `make hook-top`, run 23 |
| b0 changes | at most 30 gates each, metal only | slice 6 cells, top 24; XOR differs on V1 and above only (slice 8 of 32 layers, top 12 of 40); both b0 levels SIGNOFF PASS with `frozen` | `make eco-gates xor-slice xor-top`, runs 23, 28 |
| cells | 28,000 per slice and 17,000 at the top first planned; about 34,000 and 29,500 corrected | 33,875 and 29,429 at synthesis; 43,990 and 66,031 routed (plan, cell counts) | `make cell-counts` |
| bench, coverage | 90% lines and branches | both benches pass, and the gate-level runs from random power-up states; slice 99.3% lines, 98.6% branches; top 99.5%, 99.1% | run 28 |
| mutants | 85% of 30, 70% of 20 control | both levels pass (slice 93.3%, control 90%; top 96.7%, 100%) | run 28 |
| scan chains shift (own simulation) | every chain | 19 of 19 on the routed netlists of a0 and of b0 | `make scan-flush`, `make b0-checks` |
| no control output unknown after reset | four-state simulation | both levels, RTL and routed netlists of a0 and b0 | `make xcheck`, `make b0-checks` |
| CI from a clean checkout | aim of 20 minutes | 1,125 s on the CI machine | `.ci/run` at 69bd278 |
| DRC, LVS | no class of error beyond a stock block's | both levels pass; the slice's DRC ran on the command's sample and three more draws (44 of 220 windows each, about 91 distinct); the top's on the command's draw and a second (seed 21), 500 of 2,496 windows each, 714 distinct | runs 20, 25, 28 |

The top's first sign-off run (run 17) failed gate-level simulation,
crossings, electrical, three shift-mode timing items and static drop. The
causes (a bench that created associative-array entries from a conditional
expression, the reset bypass folded into an OA222, the scan enable held
out of slew repair, no hold window on the scan inputs, and M6 straps too
sparse over the slices for the drop analysis's model of a slice's current)
and their fixes are in [runs/second_route.rst](runs/second_route.rst).

The top's functional setup had read 0.0 ps in run 19, at the scan lockup
latches; its constraints now hold the slices' scan outputs in the
functional mode, and what that uncovered (slew repair, port buffers, two
read-data inputs), the respin hook that a0 had not placed for b0, the clock
latency trials and the DRC draws are in
[runs/a0_closure.rst](runs/a0_closure.rst).

## What is open

- The top's clock latency at SS is 666 ps at the port registers, above the
  plan's aim of about 500 ps, set by the way from the west edge to the
  eastern slices and by the slices' own trees (plan, clocking).
- The project's own equivalence step proves the routed a0 netlists of
  both levels (`make equivalence-routed`), but gives no answer on the b0
  netlists, also with a budget of 2,400 s, with a0's synthesis stages as
  hints, or compared after the reset (runs/release.rst); those rest on
  sign-off's equivalence check, which proves both.
- Cells: the slices are 21% over the first estimate with NUM_CTX at its
  lowest legal value (16), the top 73% (plan, cell counts).

## Building and testing

The test command is

    make ci

which `.ci/run` calls. It lints the RTL, runs the sign-off command's
function checks (bench, coverage, mutants) at both levels, takes both levels
through placement with their target checks, equivalence checks, the respin
hook, the SLVT share and the south pin order, runs the four-state reset
check, and the early sign-off of both levels.

`make signoff` builds both levels of a0 from a clean checkout to GDS (slice
first, its routed views for the top), makes b0 from them by its metal-only
changes, runs the sign-off command on each configuration in
`SIGNOFF_LEVELS` (`slice top slice_b0 top_b0` by default), and then the
project's own checks on the routed layouts (`final-checks`: target checks,
respin hook, SLVT share, pin order, reset check, clock report, flat timing,
scan flush, a0 identity, b0 gate count, XOR, b0 scan flush and reset
check). `make handoff` writes the hand-off of both revisions and levels
under `build/handoff/REV/LEVEL` (GDS, LEF, Liberty at SS, TT and FF,
netlist, SPEF, stand-alone SDC per mode, pins, spare map, reports). Other
targets: `make route-slice route-top gds-slice gds-top views-slice`, `make
b0-sources b0-synth eco-slice views-slice-b0 eco-top eco-gates b0-checks`,
`make xor-slice xor-top`, `make layout-identity-check`, `make check`
(`LAYOUT_STAGE=5_3_final` for the routed layouts), `make clock-report`,
`make flat-timing`, `make cell-counts`, `make pictures`, `make early`, `make
equivalence`, `make scan-flush`, `make xcheck`.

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
| `flow/`, `scripts/` | layout stages from floorplan to GDS, target checks, clock report, flat timing, pictures, hand-off views, cell counts, layout identity, XOR, spare map |
| `eco/`, `mk/` | revision b0: RTL and bench patches, the metal-only ECO stages; make rules of b0 and the hand-off |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/`, `designs/` | sign-off configurations of both revisions and locked limits |
| `doc/` | [plan](doc/plan.rst) (specification, floorplan, clocking, layout stages), [interface](doc/interface.rst) (ports and registers), [integration notes](doc/integration.rst), [design review](doc/design_review.rst) |
| `runs/` | table and records of the runs, sign-off figures (`signoff.csv`) |
