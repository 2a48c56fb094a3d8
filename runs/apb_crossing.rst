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

