Runs
====

One row per run that decided something. Slack is setup slack at SS: with
ideal clocks and placement parasitics up to run 4, and from run 12 on with
the clock tree and extracted wires, from the flow's own report or, where the
row says so, from the sign-off command. Hold is the worst hold slack at FF.
DRC counts the router's markers. Each run's record is beside this file.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - RTL commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - area (um2)
     - record
   * - 1
     - slice
     - 029a157 without the reset register
     - detailed placement
     - -107.8
     - -188,147
     - not run
     - not run
     - not run
     - 10,076 (53%)
     - first_placement.rst
   * - 2
     - slice
     - 029a157
     - detailed placement
     - +65.4
     - 0
     - not run
     - not run
     - not run
     - 10,042 (53%)
     - first_placement.rst
   * - 3
     - slice
     - a8bd0ca
     - detailed placement
     - +27.1
     - 0
     - not run
     - not run
     - not run
     - 10,104 (53.5%)
     - placement_a8bd0ca.rst
   * - 4
     - top
     - a8bd0ca
     - detailed placement
     - -27.9
     - -314.7
     - not run
     - not run
     - not run
     - 164,233 (78.1%)
     - placement_a8bd0ca.rst
   * - 12
     - slice
     - 3e628bb
     - routed
     - -20.0
     - -73.1
     - 8,773 hold buffers
     - none
     - 1
     - 11,097 (59%)
     - first_route.rst
   * - 13
     - slice
     - 3e628bb
     - sign-off run 1 on run 12
     - -10.9
     - -24.4
     - -71.3 (shift)
     - none
     - 1
     - 11,097 (59%)
     - first_route.rst
   * - 14
     - slice
     - 70c9e53, flow 6da9b6e
     - routed; sign-off run 2
     - +15.1 (sign-off)
     - 0
     - +9.2
     - none
     - 0
     - 10,514 (55.7%)
     - first_route.rst
   * - 15
     - top
     - 70c9e53, strip 38.88 um
     - global route
     - not reached
     - not reached
     - not reached
     - 4,175 nets over 4,044 tracks
     - not reached
     - not reached
     - first_route.rst
   * - 16
     - slice
     - 70c9e53, flow da99ca6
     - routed; sign-off run 3, SIGNOFF PASS
     - +17.2 (sign-off)
     - 0
     - +6.4
     - none
     - 0
     - 10,566 (53.2%)
     - first_route.rst
   * - 17
     - top
     - 70c9e53, flow da99ca6
     - routed; sign-off run 1
     - +11.8
     - 0
     - see record
     - none
     - 0
     - 172,598 (73.1%)
     - first_route.rst
   * - 18
     - slice
     - 7b9fdd8, flow 0f3c669
     - routed; sign-off run 4, SIGNOFF PASS
     - +24.9 (sign-off)
     - 0
     - +9.2 (sign-off)
     - none
     - 0
     - 10,558 (53.1%)
     - second_route.rst
   * - 19
     - top
     - 7b9fdd8, flow 0f3c669
     - routed; sign-off run 2, SIGNOFF PASS
     - 0.0 at the lockup latches, +32.1 at the flops (sign-off)
     - 0
     - +9.1 (sign-off)
     - none
     - 0
     - 172,670 (73.0%)
     - second_route.rst
   * - 20
     - slice
     - 7b9fdd8, flow 0f3c669 (layout unchanged since)
     - sign-off DRC, three more draws (seeds 11, 12, 13)
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 judged markers in 3 x 44 windows
     - 10,558 (53.1%)
     - a0_closure.rst
   * - 21
     - top
     - 7b9fdd8, flow c612633 and e764de4
     - routed; sign-off slack and electrical checks alone; first b0 trial
     - +44.3 at the flops (c612633), -3.0 (e764de4)
     - -4.5 (e764de4)
     - n/a
     - none
     - 0
     - 172,655 (73%)
     - a0_closure.rst
   * - 22
     - slice
     - 7b9fdd8, flow e764de4, clean checkout
     - routed; sign-off run 5, SIGNOFF PASS (lock and goals compared)
     - +24.9 (sign-off)
     - 0
     - +9.2 (sign-off)
     - none
     - 0
     - 10,558 (53.1%)
     - a0_closure.rst
   * - 23
     - both, b0
     - b0 patch on 7b9fdd8, flow b161ad3
     - metal-only ECO on the routed a0 databases
     - new logic +118.7 (slice), +143.5 (top, with the slices' new status pins)
     - 0
     - +20.6 (slice), +38.9 (top), new logic
     - none
     - 0
     - unchanged
     - a0_closure.rst
   * - 24
     - top
     - 7b9fdd8, flow b161ad3, clean checkout
     - routed; sign-off run 3 of the top: 28 checks pass, levels fails (no slice run beside it)
     - +42.9 (sign-off)
     - 0
     - +10.6 (sign-off)
     - none
     - 0
     - 172,748 (73.1%)
     - a0_closure.rst
   * - 25
     - top
     - 7b9fdd8, flow b161ad3
     - sign-off DRC, a second draw (seed 21)
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 judged markers in 500 windows
     - 172,748 (73.1%)
     - a0_closure.rst
   * - 26
     - both, a0
     - 7b9fdd8, flow b161ad3, clean checkout of 311aeeb
     - routed; ``make signoff``: SIGNOFF PASS at both levels
     - +24.9 (slice), +42.9 (top) (sign-off)
     - 0
     - +9.2 (slice), +10.6 (top) (sign-off)
     - none
     - 0
     - 10,558 (53.1%), 172,748 (73.1%)
     - a0_closure.rst
   * - 27
     - both, b0
     - b0 patch on 7b9fdd8, flow b161ad3, build of run 26 at 6354a44
     - metal-only ECO; ``make signoff`` of both b0 levels: SIGNOFF PASS at both
     - +21.9 (slice), +42.9 (top) (sign-off)
     - 0
     - +9.2 (slice), +10.6 (top) (sign-off)
     - none
     - 0
     - unchanged
     - a0_closure.rst
   * - 28
     - both, a0 and b0
     - release commit 445916a (RTL 7b9fdd8, b0 patch, flow b161ad3)
     - release run: ``make signoff`` with ``--release`` from a clean checkout, all four configurations to GDS: SIGNOFF PASS at each
     - +24.9, +42.9, +21.9, +42.9 (slice, top, slice b0, top b0; sign-off)
     - 0
     - +9.2, +10.6, +9.2, +10.6 (sign-off)
     - none
     - 0
     - 10,558 (53.1%), 172,748 (73.1%)
     - release.rst
   * - 29
     - both, a0 and b0
     - 960f435 (the APB crossing repaired; flow b161ad3), clean checkout
     - top laid out again, b0 made from it; ``make signoff``: SIGNOFF PASS for all four (the b0 top at 9a1a479)
     - +24.9, +74.7, +21.9, +74.7 (slice, top, slice b0, top b0; sign-off)
     - 0
     - +9.2, +1.9, +9.2, +1.7 (sign-off)
     - none
     - 0
     - 10,558 (53.1%), 172,770 (73.1%)
     - apb_crossing.rst
   * - 34
     - both, a0 and b0
     - 8a17cb7 (the core's APB reply kept through a core reset; flow e3d4f28), clean checkout of c594477
     - top laid out again, b0 made from it; ``make signoff``: SIGNOFF PASS for all four
     - +24.9, +50.9, +21.9, +50.9 (slice, top, slice b0, top b0; sign-off)
     - 0
     - +9.2, +5.3, +9.2, +5.3 (sign-off)
     - none
     - 0
     - 10,558 (53.1%), 172,834 (73.2%)
     - apb_crossing.rst

Function and throughput runs:

.. list-table::
   :header-rows: 1

   * - run
     - RTL commit
     - what
     - result
     - record
   * - 5
     - 029a157
     - top bench ``workload``
     - 4.24 cycles per object (target 4.0); CTX_LIMIT 8: 6.75
     - throughput.rst
   * - 6
     - 4e31a7f
     - top bench ``workload`` after the type-beat fill and drain ids
     - 3.58 cycles per object; CTX_LIMIT 8: 5.95
     - throughput.rst
   * - 7
     - 4ceb637
     - sign-off mutants, slice
     - 24 of 30 (85% needed), control 15 of 20
     - mutants.rst
   * - 8
     - 3e628bb
     - sign-off mutants, slice, with the new checks
     - 28 of 30, control 18 of 20
     - mutants.rst
   * - 9
     - 4ceb637
     - sign-off mutants, top
     - 24 of 30, control passed
     - mutants.rst
   * - 10
     - 3e628bb, bench at the commit after
     - sign-off mutants, top, with the new checks
     - 29 of 30, control 20 of 20
     - mutants.rst
   * - 11
     - 3e628bb
     - equivalence of both placed netlists against the RTL
     - slice proved with the reference's x as don't-care (18 s); top proved (12 s)
     - equivalence.rst
   * - 30
     - 5f012af and 960f435, bench of e0a24bc
     - top bench ``apb_resets`` (short resets over an APB access)
     - 5f012af: 176 violations (29 ``rst_n``, 147 ``presetn``); 960f435: none on a0 and b0
     - apb_crossing.rst
   * - 31
     - 960f435 and 5f012af, b0 patch
     - top bench ``spill_workload`` (stacks spill to memory), 16 heaps
     - a0 3.51 to 3.67 cycles per object, b0 4.08 to 4.31 (4.0 required)
     - spill_workload.rst
   * - 32
     - 9a1a479
     - sign-off mutants, top, with the test-mode ``presetn`` pulses in ``resets``
     - 29 of 30, control 20 of 20 (run 29's draw: 28 of 30)
     - mutants.rst
   * - 33
     - 960f435 and 8a17cb7, bench of 8a17cb7
     - top bench ``apb_resets``, sweep ``reply`` (``rst_n`` over the reply of a read and of refused writes)
     - 960f435: 156 violations; 8a17cb7 and 0a80e26: none on a0 and b0
     - apb_crossing.rst
