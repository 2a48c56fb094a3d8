APB crossing under short resets
===============================

The fault
---------

Both revisions of release 1.0 let an APB access lie when a reset of one
domain was short. The reset synchronizers assert their outputs two plain
flops after the asynchronously cleared pair, and two places of the crossing
acted on that late output:

- ``u_apb.u_core_flag``, the ``pclk`` side's core-reset flag, fell two
  ``pclk`` edges after ``rst_n`` fell. A core reset shorter than about two
  ``pclk`` periods was over on the ``clk`` side by then: ``mte_apb`` took an
  access with the flag still up, ``mte_regs``, armed again after its reset,
  performed it, and ``mte_apb`` answered PSLVERR once the flag fell.
- ``apb_rst_n`` cleared ``mte_apb`` two ``pclk`` edges after ``presetn``
  fell. After a pulse shorter than a ``pclk`` period, ``mte_apb`` took the
  cut access's acknowledge, held PREADY into the requester's next setup
  phase, completed that transfer with the old reply, and was then reset,
  so the new transfer never reached the core.

Run 30: the top bench's ``apb_resets``
--------------------------------------

``apb_resets`` (tests/README.rst) sweeps ``rst_n`` pulses of 0.15 to 30.13
ns over a ROOT_COUNT write and a START (308 points) and ``presetn`` pulses
of 0.15 to 9.08 ns over a ROOT_COUNT write followed at once by a write and
a read (420 points). Built with Verilator from the bench of e0a24bc:

==========================  ===========================  ======================
RTL                         ``rst_n`` points             ``presetn`` points
==========================  ===========================  ======================
5f012af (release 1.0's)     29 violations: 14 refused    147 violations: 49
                            writes in effect, 15         writes OKAY but not
                            refused STARTs that ran      performed, 98 reads
                            (pulses of 0.15 to 3.03 ns   OKAY with 0 (pulses of
                            falling up to 5.6 ns after   0.15 to 5.06 ns, three
                            the setup phase began)       of 9.08 ns, falling 21
                                                         to 48 ns after the
                                                         setup phase began)
960f435, a0                 0 violations (105 PSLVERR    0 violations
                            with no effect, 49 OKAY
                            undone by the reset, for
                            each kind)
960f435, b0 (patched copy)  0 violations                 0 violations
==========================  ===========================  ======================

The repair (960f435): ``mte_regs`` takes a request after a core reset only
once it has seen the flag fall and rise again, then the request low;
``mte_apb``'s state, request, PREADY and PSLVERR have asynchronous clears
from ``presetn`` through ``mte_rst_async``. Directed runs on the repaired
RTL gave the figures of the interface specification: an access whose setup
phase ends at the first to fourth ``pclk`` edge after ``rst_n`` rises gets
PSLVERR, from the fifth on it is performed (480 points over 20 phases and
three reset lengths); after ``presetn`` an access completes at the eleventh
``pclk`` edge after the rise.

Run 29: layout and sign-off
---------------------------

The top was laid out again from 960f435 with the flow unchanged (b161ad3's
stages); the slice's synthesis and layout came out identical to release
1.0's. The b0 stages (eco/top_b0.tcl) ran unchanged on the new a0 top.

=================================  =============================================
step                               result
=================================  =============================================
top flow, final stage              setup +58.6 ps, hold +9.2 ps, 0 router
                                   markers
b0 top, metal-only change          16 spare gates and 8 rewired inputs as
                                   before; level setup +58.8 ps, hold +9.2 ps;
                                   through the new logic +108.2 ps (SS), +30.4
                                   ps (FF); 0 router markers
b0 top, frozen check               the list of rewired nets follows the new
                                   netlist's names (two new, four gone); 10 of
                                   10 items pass
respin hook (``make hook-top``)    17 of 17 flops; request to grant +175.0 ps
                                   (needs 150)
clock (``make clock-report``)      port registers 640.3 / 492.2 / 408.4 ps at
                                   SS / TT / FF
=================================  =============================================

``make signoff SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record`` from a clean clone
of 960f435 judged the slice, the top and the b0 slice (runs/signoff.csv
holds the recorded figures):

=============  =============================  =================================
configuration  verdict                        figures
=============  =============================  =================================
mte_slice      SIGNOFF PASS, 28 checks, 632   as in run 28: setup +24.9 ps,
               s (record written, not         hold +9.2 ps, IR 0.18%
               compared)
mte_top        SIGNOFF PASS, 29 checks        setup +74.7 ps (SS, in the root
               (``levels`` included), 4,661   fetch), hold +1.9 ps (SS,
               s                              ``bar_ref`` into the barrier's
                                              input register); shift setup
                                              +778.6 ps; removal into the new
                                              clears +23.4 ps (FF); IR 0.94%
                                              VDD, 1.29% VSS; port skew 16.0
                                              ps; coverage 99.5% / 99.1%;
                                              mutants 28 of 30, control 20 of
                                              20; workload 3.58, CTX_LIMIT 8
                                              5.95
mte_slice_b0   SIGNOFF PASS, 29 checks        setup +21.9 ps, hold +9.2 ps
               (``frozen`` included)
=============  =============================  =================================

The b0 top's run was stopped at its start: the project's scan flush of the
same build (``make scan-flush-b0``) failed on chain 3, since the b0 ECO had
put the mask into two scan paths of the new a0 top (a hold buffer in front
of an SI, and the repeater chain from chain 3's last flop to its scan-out
gate). 9a1a479 mends the ECO's test for scan loads (the b0 slice's layout
is unchanged by it, the b0 top's scan flush passes, 24 gates as before) and
adds the test-mode ``presetn`` pulses to the ``resets`` run for a mutant
that the top's draw left (runs/mutants.rst). The clone of run 29 was
brought to 9a1a479 by ``git pull`` and ``make signoff
SIGNOFF_LEVELS=top_b0 SIGNOFF_JOBS=14 SIGNOFF_FLAGS=--record`` rebuilt what
changed (the b0 stages and sources) and judged the b0 top:

=============  =============================  =================================
configuration  verdict                        figures
=============  =============================  =================================
mte_top_b0     SIGNOFF PASS, 30 checks        setup +74.7 ps, hold +1.7 ps
               (``frozen``, ``levels``,       (SS); frozen 10 of 10 and the
               goals 6 of 6), 4,498 s         four cell goals at 0; coverage
                                              99.6% / 99.1%; mutants 28 of 30
                                              (the survivor slice 5's
                                              spill-seen flag; runs/mutants.rst)
=============  =============================  =================================

The project's own checks then ran on the same build (``final-checks``,
``make signoff`` ended with exit status 0): target checks, hook +175.0 ps,
SLVT 6.3% and 11.2%, pin order, four-state reset check of the netlists of
a0 and b0, clock report, flat timing (+44.3 ps setup func SS, +778.6 ps
shift, +9.0 ps hold FF between registers; -11.3 ps with the port budgets
counted flat), scan flush 19 of 19 on a0 and b0, equivalence of the routed
a0 netlists, layout identity (slice and the renewed top), ECO gates (slice
6, top 24), XOR (8 of 32 and 12 of 40 layers differ, on V1 and above).


The reply under a core reset
----------------------------

After the repair of 960f435 one case of the same cause was left. The
``pclk`` side learns of a core reset two ``pclk`` edges after the core does;
``mte_regs`` cleared its reply, ``apb_rdata`` and ``apb_error``, with the
core reset, so in those two edges ``mte_apb`` could take the reply of an
access that the core had performed from the reset values: a read returned 0
without PSLVERR, and a refused write (CTX_LIMIT out of range, a
configuration write while BUSY) got OKAY. 8a17cb7 loads the reply when an
access executes and gives it no reset; no access executes again until the
``pclk`` side has seen the reset.

Run 33: the sweep ``reply`` of ``apb_resets``
---------------------------------------------

``rst_n`` pulses of 3.03, 6.07, 12.11 and 30.13 ns fall at 37 points, 0.137
to 49.45 ns after the ``pclk`` edge before the setup phase, over a read of
ROOT_COUNT holding a nonzero value, a write of CTX_LIMIT out of range (0x1F,
0x7 or 0x10010) and a write of SPILL_SIZE while BUSY (444 points). Built
with Verilator from the bench of 8a17cb7:

============================  ================================================
RTL                           outcome
============================  ================================================
960f435 (the RTL before)      156 violations, all from pulses falling 20.7 to
                              37.1 ns after that edge, at every width: 54
                              reads OKAY with PRDATA 0, 52 CTX_LIMIT writes
                              and 52 SPILL_SIZE writes OKAY
8a17cb7, a0                   0 violations: reads OKAY with the value 88,
                              PSLVERR with 0 60; every refused write PSLVERR
                              (148 and 148)
8a17cb7, a0, whole run        the sweeps ``rst`` and ``preset`` as in run 30
                              (0 violations); BENCH PASS
0a80e26, a0 and b0 (``make    all three sweeps 0 violations, the same
ci-bench-own``, clean clone)  outcome counts on both revisions; BENCH PASS;
                              ``spill_workload`` 3.67 and 4.27 as in run 31
============================  ================================================

Run 34: layout and sign-off
---------------------------

The top was laid out again from 8a17cb7. A first layout with the flow
unchanged left up to nine buffers between slice 7's ``sts_spill_seen`` and
``spill_seen_q1`` (770 ps: a0 ties the port and its view has no arc, so
nothing timed the way), and b0's change then missed setup there by 80.1
ps. e3d4f28 gives the top's flow a budget for those paths (450 ps from the
pin, applied where the slice's view has no arc). On the layout with it the
b0 ECO's changed nets left 7 end-of-line and spacing markers at the west
cluster's first NOR2 in every routing call, where M2 ran full over the
spares; the ECO now routes again, with its changed nets, the a0 signal nets
that cross the spares in use on M2 or M3 within 0.3 um (121 nets, of which
27 changed nets differ from a0 in the end). The slice and the b0 slice came
out identical to release 1.0's.

=================================  =============================================
step                               result
=================================  =============================================
top flow, final stage              setup +44.0 ps, 0 router markers; 66,603
                                   cells
b0 top, metal-only change          16 spare gates and 8 rewired inputs; routed
                                   in two calls, 0 markers; level setup +44.0
                                   ps, hold +11.3 ps; through the new logic
                                   +125.5 ps (SS), +20.0 ps (FF); slices'
                                   ``sts_spill_seen`` to the status register
                                   +427.3 ps at least
b0 top, frozen check               two nets gain V1 vias and three of the old
                                   list have none (c594477); 10 of 10 items
respin hook (``make hook-top``)    17 of 17 flops; request to grant +255.8 ps
                                   (needs 150)
=================================  =============================================

``make signoff SIGNOFF_JOBS=14 SIGNOFF_FLAGS=--record`` from a clean clone
of 0a80e26, brought by ``git pull`` to c594477 (the b0 top's frozen list)
during the slice's run and to faf9c80 (the top's layout identity) during the
top's; no layout input differs between these commits:

=============  =============================  =================================
configuration  verdict                        figures
=============  =============================  =================================
mte_slice      SIGNOFF PASS, 28 checks        as in run 29: setup +24.9 ps,
                                              hold +9.2 ps, IR 0.18%
mte_top        SIGNOFF PASS, 29 checks        setup +50.9 ps (SS, in the
               (``levels`` included)          crossbar's queues), hold +5.3
                                              ps (FF, ``m_axi_bid`` into its
                                              input register); shift setup
                                              +781.7 ps; IR 0.94% VDD, 1.29%
                                              VSS; port skew 12.9 ps;
                                              coverage 99.6% / 99.1%; mutants
                                              29 of 30 (the header-parse
                                              pointer bit), control 20 of 20;
                                              workload 3.58, CTX_LIMIT 8 5.95
mte_slice_b0   SIGNOFF PASS, 29 checks        setup +21.9 ps, hold +9.2 ps;
               (``frozen`` included)          frozen 10 of 10
mte_top_b0     SIGNOFF PASS, 30 checks        setup +50.9 ps, hold +5.3 ps;
               (``frozen``, ``levels``,       frozen 10 of 10, the four cell
               goals 6 of 6)                  goals at 0; mutants 29 of 30
=============  =============================  =================================

The whole run took 13,700 s. The project's own checks then passed on the
same build (``make signoff`` ended with exit status 0): target checks (top
utilization 73.2%, spares 3.5%, 21.0 um), hook +255.8 ps, SLVT 6.3% and
12.8%, pin order, four-state reset check of a0 and b0, clock report (port
registers 661.7 / 510.1 / 424.8 ps at SS / TT / FF), flat timing (+44.3 ps
setup func SS, +781.7 ps shift, +9.2 ps hold FF between registers, +5.0 ps
with the port budgets counted flat), scan flush 19 of 19 on a0 and b0,
equivalence of the routed a0 netlists, layout identity (the slice as
recorded, the top as renewed at faf9c80), ECO gates (slice 6, top 24), XOR
(8 of 32 and 12 of 40 layers differ, on V1 and above). ``make handoff`` on
the build of e3d4f28 (same layouts) wrote both revisions' views, with
PIN ORDER and XOR passing.
