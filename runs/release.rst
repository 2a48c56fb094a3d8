Release 1.0
===========

Run 28 is the release run: ``make signoff SIGNOFF_JOBS=14
SIGNOFF_FLAGS=--release`` from a clean clone of 445916a, with an empty
build folder, beside the specification's lock. It built both a0 levels to
GDS, made b0 from them by its metal-only changes, and ran the sign-off
command with ``--release`` on the four configurations in turn. With
``--release`` nothing may be open, and the ``record`` check holds the main
figures of each run within 2% of ``signoff.csv`` (a slack within 2% of the
period).

=========================  ================================  ================================
configuration              verdict                           record
=========================  ================================  ================================
mte_slice                  SIGNOFF PASS, 29 checks, 1,316 s  14 of 14 figures as recorded
mte_top                    SIGNOFF PASS, 30 checks, 8,166 s  17 of 17
mte_slice_b0               SIGNOFF PASS, 30 checks, 1,012 s  14 of 14
mte_top_b0                 SIGNOFF PASS, 31 checks, 8,602 s  17 of 17
=========================  ================================  ================================

Worst slack in sign-off's slack check (ps):

=========================  ==========  ==========  ==========  ==========
                           slice       top         slice b0    top b0
=========================  ==========  ==========  ==========  ==========
setup, func, SS            +24.9       +42.9       +21.9       +42.9
setup, func, FF            +123.7      +273.6      +123.9      +273.4
hold, func, SS             +21.6       +31.7       +20.2       +31.7
hold, func, FF             +9.2        +10.6       +9.2        +10.6
setup, shift, SS           +4,142.2    +748.7      +4,139.2    +748.7
hold, shift, FF            +9.2        +10.6       +9.2        +10.6
=========================  ==========  ==========  ==========  ==========

The figures equal those of runs 26 and 27: the build repeats exactly at a
fixed thread count, and the a0 layouts match the recorded identities. The
top's worst setup path is again ``bar_in_valid`` into a barrier lane. Static
drop is 0.18% in the slice and 0.94% (VDD) and 1.29% (VSS) at the top with
the slices' currents; power 30.2 mW and 260.2 mW. The workload gives 3.58
cycles per object (CTX_LIMIT 8: 5.95) on a0 and on b0.

Sign-off's notes that are not failures, for the record: the top's ``rtl``
check proves all but 4 of 36,623 compare points (36,647 on b0) and holds
those four
(``u_regs.dropped_sum[2]`` and three more) over 20,000 random cycles; the
DRC deck runs on a sample of windows (44 of 220 in the slice, 500 of 2,496
at the top) and does not judge markers in the rules that stock blocks break
too; the SRAM timing and power views are typical only, so paths and power
that touch them are estimates.

The project's own checks on the same build (``final-checks``, run beside
the sign-off runs once the layouts were built; flat timing once the top's
run had written its netlist and parasitics, and again by the target after
the four runs, where ``make signoff`` ended with exit status 0) all pass: target checks (utilization 53.1% and 73.1%), respin hook,
SLVT share (6.3% and 11.0%), 894 south pins in order, four-state reset check
of RTL and routed netlists of a0 and b0, clock report, flat timing (+42.7 ps
setup func SS, +748.5 ps shift, +9.2 ps hold FF between registers), scan
flush 19 of 19 chains on the a0 and b0 netlists, equivalence of the routed a0
netlists, a0 identity (35 and 43 lines as recorded), b0 gates (slice 6, top
24) and the XOR (slice 8 of 32 layers, top 12 of 40, all on V1 and above).
``make handoff`` on the same build wrote, for a0 and b0 and both levels,
GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF per corner, stand-alone
SDC per mode (read back alone with equal slack), pins, spare map and
reports; each sign-off excerpt names the GDS handed off as the one that the
release run judged, and the top's pin order passes (894 pins).


Own equivalence of the b0 netlists
----------------------------------

The project's own equivalence step proves the routed a0 netlists in under
20 s with a0's synthesis stages as hints, but found no answer on the b0
slice in 300 to 968 s before. Beside run 28 it was tried three more ways on
the b0 slice, each with no answer (exit 2):

=====================================  ========  ==========================================
job                                    time      result
=====================================  ========  ==========================================
b0 stages as hints, budget 2,400 s     851 s     no relation between the registers found;
                                                 7,094 points differ with registers paired
                                                 by name
a0 stages as hints                     1,420 s   the same, 7,072 points
b0 stages, both designs after a reset  1,383 s   budget used up; 7,082 points, and no run
of ``rst_n``                                     reaches a case in which the designs part
=====================================  ========  ==========================================

The b0 netlists keep a0's synthesis names, and neither synthesis's stages
relate them to the b0 reference. The b0 netlists therefore rest on
sign-off's ``equiv`` check, which proves each level's b0 netlist equal to
its b0 synthesis, and its ``rtl`` check, which matches the netlist against
the b0 RTL (a full proof in the slice; at the top all but 4 of 36,647 compare points, and those four, ``u_regs.dropped_sum[2]`` and three more, over 20,000 random cycles).

``release_signoff.txt`` holds the check lines, figures and verdict of the
four runs, taken from the run's log with
``grep -E '^(signoff 1\.|PASS  |N/A   |FAIL  |figures:|SIGNOFF )'``.
