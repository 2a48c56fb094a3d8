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

**Status: both revisions are signed off (run 34).** `make signoff` from a
clean clone gave SIGNOFF PASS for the slice (28 checks), the top (29,
`levels` included), the b0 slice (29, `frozen` included) and the b0 top
(30, `frozen` and `levels` included), and the project's own checks passed
on that build (`make signoff` exit 0). The clone was made at 0a80e26 and
brought by `git pull` to c594477 (the b0 top's frozen list) during the
slice's run and to faf9c80 (the top's layout identity) during the top's;
no layout input differs between these commits. The slice's layout is the one of release
1.0; the top is laid out from the RTL of 8a17cb7 with the flow
of e3d4f28. Revision b0 is made from the a0 layouts by metal-only changes
(6 gates in the slice, 24 at the top; the XOR of both levels differs on V1
and above only). The figures below come from run 34 unless a row names
another run; each run is in [runs/runs.rst](runs/runs.rst), the APB
crossing's runs in [runs/apb_crossing.rst](runs/apb_crossing.rst), release
1.0's in [runs/release.rst](runs/release.rst) and the closure of a0 in
[runs/a0_closure.rst](runs/a0_closure.rst). Open: the throughput target on
a workload whose stacks spill to memory (b0) and on a heap spread over 2 MB
(a0 and b0), and the items below.

| target | limit | measured | run |
|---|---|---|---|
| core clock, SS 0.63 V 100 C, 5% OCV, both modes | 1.0 ns | slice: setup +24.9 ps, hold +9.2 ps; top: setup +50.9 ps (in the crossbar's queues), hold +5.3 ps (FF, `m_axi_bid` into its input register); shift: +781.7 ps, +5.3 ps (sign-off, every mode and corner); b0 slice: +21.9 ps, +9.2 ps; b0 top: setup +50.9 ps, hold +5.3 ps | run 34 |
| flat timing across both levels (own script) | met | between registers: setup +44.3 ps (func, SS), +781.7 ps (shift, SS); hold +9.2 ps (FF, both modes), +5.0 ps with the port budgets counted flat | `make flat-timing`, run 34 |
| throughput: the workload (8,192 objects in a 512 KB heap, 32 consecutive types, mean 2.5 references, 64 roots, 200-cycle memory, CTX_LIMIT 16) | at most 4.0 cycles per object | 3.58 (CTX_LIMIT 8: 5.95), on a0 and on b0; the figure holds while the frequently used types keep their own entries in the type-layout cache | top bench `workload`, run 34 |
| throughput: a workload whose stacks spill to memory (12,000 objects of 2 to 4 references and 0 to 9 primitive words, packed in a 2 MB heap, 8 types, 64 roots, 200-cycle memory, CTX_LIMIT 16) | at most 4.0 cycles per object | a0 up to 3.7; **b0 up to 4.4: missed** (heaps 1 to 4: a0 3.67, b0 4.27 at worst; 16 heaps: a0 3.51 to 3.67, b0 4.08 to 4.31) | top bench `spill_workload` (`make bench-own`), run 31 |
| throughput: such objects (0 to 9 primitive words) placed at random over the whole 2 MB heap | at most 4.0 cycles per object | **a0 up to 4.5, b0 up to 5.3: missed** (not committed cases) | runs/spill_workload.rst |
| outlines (locked goals) | slice 20,513 um2, top 238,782 um2 | slice 106.704 x 192.24 um (20,512.8 um2, 53.1% utilization); top 952.992 x 250.56 um (73.2%) | run 34 |
| channels between slices | at most 12 um | 10.368 um | `make check-top` |
| south pin order | frozen order of the integration notes | 894 pins in order | `make pin-order` |
| routing layers | slice M1 to M5, top M1 to M7 | no wire above; 0 router markers at both levels and in b0 | run 34 |
| SLVT share | at most 32% of cells | slice 6.3%, top 12.8% (routed) | `make vt-share`, run 34 |
| spares | 3% of cell area, each type within 25 um | slice 3.2%, 21.5 um; top 3.5%, 21.0 um | `make check`, run 34 |
| static IR drop | 1.0% slice, 1.9% top | slice 0.18%; top 0.94% VDD, 1.29% VSS with the slices' currents | run 34 |
| clock skew at port registers | within 5% of the period of the mean | slice 22.4 ps, top 12.9 ps at SS (sign-off clocks check) | run 34 |
| top clock latency (plan's aim) | near 500 ps at SS | 661.7 ps at the port registers (TT 510.1, FF 424.8); sign-off's clocks check reads a mean of 692.8 ps at SS: open | `make clock-report`, run 34 |
| b0 request-to-grant slack | at least 150 ps kept in a0 | +255.8 ps in a0, header flags 0.5 um and arbiter spares 7.0 um from the read requests; after b0's change at least +125.5 ps | `make hook-top`, run 34 |
| b0 changes | at most 30 gates each, metal only | slice 6 cells, top 24; XOR differs on V1 and above only (slice 8 of 32 layers, top 12 of 40); both b0 levels SIGNOFF PASS with `frozen` | `make eco-gates xor-slice xor-top`, run 34 |
| cells | 28,000 per slice and 17,000 at the top first planned; about 34,000 and 29,500 corrected | 33,875 and 28,762 at synthesis; 43,990 and 66,603 routed (plan, cell counts) | `make cell-counts`, run 34 |
| bench, coverage | 90% lines and branches | both benches pass, and the gate-level runs from random power-up states; slice 99.3% lines, 98.6% branches; top 99.6%, 99.1% | run 34 |
| mutants | 85% of 30, 70% of 20 control | all four pass (slice 93.3%, control 90%; top 96.7%, 100%; b0 top 96.7%, 100%); the one top survivor is the header-parse pointer bit that changes no port (runs/mutants.rst) | run 34 |
| APB accesses cut by short resets (own bench run) | an access that gets PSLVERR has no effect; every transfer gets its own reply | 0 violations in 308 `rst_n`, 420 `presetn` and 444 `rst_n`-over-reply points on a0 and b0 | top bench `apb_resets` (`make bench-own`), runs 30, 33 |
| scan chains shift (own simulation) | every chain | 19 of 19 on the routed netlists of a0 and of b0 | `make scan-flush`, `make b0-checks`, run 34 |
| no control output unknown after reset | four-state simulation | both levels, RTL and routed netlists of a0 and b0 | `make xcheck`, `make b0-checks`, run 34 |
| CI from a clean checkout | aim of 20 minutes | 891 s on the CI machine at ff21ee6; here, from a clean clone of 827519d with an empty HOME, every part passed in 926 s | `.ci/run` at ff21ee6; local run at 827519d |
| DRC, LVS | no class of error beyond a stock block's | both levels pass; the slice's DRC ran on the command's sample and three more draws (44 of 220 windows each, about 91 distinct); the top's on the command's draw (run 34) and, on the layout of runs 24 to 28, a second (seed 21) | runs 20, 25, 34 |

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

- Throughput of b0 on a workload whose stacks spill to memory: up to 4.4
  cycles per object against at most 4.0 (a0: up to 3.7), because b0 holds
  every slice's header reads from a spill's first write request to its last
  write response, which is the requirements' b0 change itself
  (runs/spill_workload.rst; signoff/pending,
  `b0_spill_workload_cycles_per_object`).
- Throughput with such objects placed at random over the whole 2 MB heap:
  up to 4.5 cycles per object on a0 and up to 5.3 on b0 against at most
  4.0; the cause, most likely the first fills of the many more bitmap
  lines, was not measured (runs/spill_workload.rst; signoff/pending,
  `spread_heap_cycles_per_object`).
- The top's clock latency at SS is 662 ps at the port registers, above the
  plan's aim of about 500 ps, set by the way from the west edge to the
  eastern slices and by the slices' own trees (plan, clocking).
- The project's own equivalence step proves the routed a0 netlists of
  both levels (`make equivalence-routed`), but gave no answer on the b0
  netlists of run 28, also with a budget of 2,400 s, with a0's synthesis
  stages as hints, or compared after the reset (runs/release.rst); it was
  not tried again on the b0 of runs 29 and 34. b0 rests on sign-off's equivalence
  check, which proves both levels.
- The top's second DRC draw (seed 21) was made on the layout of runs 24 to
  28, not on run 34's.
- Cells: the slices are 21% over the first estimate with NUM_CTX at its
  lowest legal value (16), the top 69% (plan, cell counts).
- The hand-off views (`make handoff`) were written from the build of
  e3d4f28, whose layouts equal run 34's byte for byte, not from run 34's
  own build.

## Building and testing

The test command is

    make ci

which `.ci/run` calls. It lints the RTL, runs the sign-off command's
function checks (bench, coverage, mutants) at both levels, takes both levels
through placement with their target checks, equivalence checks, the respin
hook, the SLVT share and the south pin order, runs the four-state reset
check, the top bench's own runs on both revisions, and the early sign-off
of both levels.

`make bench-own` (part of `make ci`) runs the top bench's own runs beyond
the sign-off command's twelve, `apb_resets` and `spill_workload`, on both
revisions; it fails on a functional mismatch, not on the spill workload's
figure.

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
