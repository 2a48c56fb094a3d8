Closure of revision a0
======================

Runs 20 to 25: what a reader of sign-off runs 18 and 19 would still question,
the fault in the respin hook that the b0 change found, and the sign-off of
both levels from a clean checkout. RTL at 7b9fdd8 throughout.

Frozen outlines
---------------

The locked limits bound ``die_area_um2`` at each level: 20,513 um2 for the
slice (106.704 x 192.24 um) and 238,782 um2 for the top (952.992 x
250.56 um). Both goals pass in the sign-off runs below (slice 20,512.8 um2,
run 22).

The top's functional setup figure (run 21)
------------------------------------------

Run 19 recorded a setup slack of 0.0 ps at the top: in ``func`` the slices'
``scan_out`` pins reach the DLLx1 lockup latches, which borrow. The slice
gates its scan outputs with ``scan_en``, but its timing view keeps their
arcs for shift. The top's functional constraints now hold
``u_slice*/scan_out[*]`` at 0 by case analysis; the slice bench checks
``scan_out`` = 0 in every cycle, also on the routed slice netlist in
sign-off's gate-level runs, and the scan flush check finds the ``scan_en``
gate at the end of every slice chain (c612633).

On that top, sign-off's slack check (``--only``) passed with a worst
functional setup at a flop of +44.3 ps at SS (``m_axi_wready`` into the
write stage), but its electrical check failed: held in the flow as well,
the slices' scan output nets got no slew repair (331.8 ps and 326.5 ps at
SS against 320 ps) and three of the top's scan outputs lost their port
buffers. The flow now frees those pins for repair, as it frees the top's
test ports (e764de4); electrical then passed. With the pins free, the
lockup latches' D paths came back into the flow's own setup view, the worst
slack read 0.0 again and the last repair did not see two AXI read-data
inputs that sign-off read 3.0 ps short (``m_axi_rdata[179]``: +8.1 ps in the
flow's report). The flow therefore gives setup through those pins a false
path (they carry data only in shift, and hold is still repaired) and aims
the last repair 15 ps over (b161ad3): worst setup +33.8 ps in the flow's
report.

The respin hook (run 21)
------------------------

The b0 change of the top takes a NOR2 and an OR2 per slice from the spare
clusters beside the arbiter. Its first trial on the routed top of c612633
left 169 routing violations (111 of them M6 shorts where all 35 nets met)
and estimated the request-to-grant path at -959 ps: ``hdr_request_q`` and
``spill_any_q`` have no load in a0, so placement put each header flag
beside its slice, up to 486 um from the arbiter, and the clusters stood at
the centre of all arbiter cells, 175 um from the read requests. The hook
report had timed only from ``read_request_q``.

The spares stage now puts each header flag beside its slice's read request
and ``spill_any_q`` at their centre after global placement; detailed
placement holds them there with the spares, and the arbiter clusters are
centred on the read requests (e764de4). The hook report also checks the
distances: the old layout fails it (486 um and 175 um), the new one passes
(0.5 um and 7.3 um). On the routed top of e764de4 the b0 change routed
clean once the east cluster's third NOR2 was passed over (its output pin
and the AND2's tied input beside it left three end-of-line markers on M2
in every routing call) and an AOI22 with its pairs joined took its place:
request to grant at least +117.2 ps at SS through the spares, 24 gates.

Clock latency
-------------

The top's insertion delay is set by the way from the west edge to the
eastern slices and by the slices' own trees (plan, clocking). Three trials
of the clock-tree stage on the placed top of c612633, in the tree
builder's estimate of the latency to the slices' pins and to the top's
registers:

=====================================================  ==================
trial                                                  latency (ps)
=====================================================  ==================
as built (non-default rule on the root net)            408.0 to 709.7
non-default rule on the upper half of the levels       408.0 to 709.7
BUFx24 among the trunk's cells                         426.5 to 702.9
BUFx24 at up to 180 um apart                           415.8 to 751.8
=====================================================  ==================

None lowers the slices' pins' latency, so the stage is unchanged. The
integration notes give the insertion delay and spread of the port
registers at SS, TT and FF.

DRC beyond the first draw (run 20)
----------------------------------

Three more draws of the slice's DRC windows (``--seed`` 11, 12 and 13, 44 of
220 windows each, -j 3) all pass with no judged marker (22,715, 22,821 and
22,022 markers in the rules that stock blocks break too), in 1,644 s,
1,339 s and 1,680 s. The windows are listed in ``drc_windows_slice.txt``
(``scripts/drc_windows.py``); by their places the three draws cover about 91
distinct windows. The slice's layout is the same in every commit from
0f3c669 on. A further draw at the top (seed 21) was started twice and
stopped both times when the top's layout changed (the second time after
158 of its 500 windows).

Run 25 made that draw on the final a0 top (flow b161ad3; the layout is the
one of the recorded a0 identity): ``signoff run signoff/mte_top.toml --only
drc --seed 21 -j 10`` passed with no judged marker (314,521 markers in the
15 rules that stock blocks break too) on 500 of 2,496 windows, in 7,255 s.
Put beside the windows of the command's own draw of the same layout, the
two draws covered 714 distinct windows, 286 of them in both. The listing
of the seed-21 windows was not kept: its folder was lost with the build
cache before it was written into this folder, so only the count and the
verdict above stand for it.

Continuous integration
----------------------

``make ci`` runs its parts side by side (be7c3e1): 1,567 s from a clean
clone with an empty HOME, on a machine that other runs loaded (load 7 to
32), against 1,905 s before; at f7736b0, again beside a whole sign-off run
(load about 15 to 18), 1,423 s inside ``make ci`` and 23 min 53 s in all.
In the first, the queue beside the top's function checks (the flow, the reset check, both
early sign-offs at -j 2 and -j 3, then the slice's function checks) set the
pace at 1,553 s; the top's function checks took 1,386 s, their mutants check
starting with a single-threaded step of about 9 minutes. On the CI
machine, from a clean checkout of 69bd278, ``.ci/run`` passed in 1,125 s,
inside the aim of 20 minutes.

Sign-off from a clean checkout (runs 22 and 24)
-----------------------------------------------

Run 22: ``make signoff`` from a clean clone of e764de4, beside the
specification's lock. The slice: SIGNOFF PASS, 28 checks (lock and goals
included). The top's run was stopped once its layout was known to change
(the read-data inputs above).

Run 24: ``make signoff SIGNOFF_LEVELS=top`` from a clean clone of b161ad3.
The slice's layout is byte-identical to run 22's (its recorded identity
matches), so its verdict there stands.

Run 24 passed 28 checks of the top, lock and goals included, and failed
one: ``levels``, because it judged the top without a run of the slice in
its build folder (SIGNOFF_LEVELS named the top alone, to save the slice's
25 minutes). Put beside it, the slice's report of run 22 (the same GDS and
RTL) makes that check pass (``signoff run signoff/mte_top.toml --only
levels``). The top's figures: setup +42.9 ps (func, SS, from
``bar_in_valid`` into a barrier lane), hold +10.6 ps (FF); shift setup
+748.7 ps; TT setup +196.3 ps, hold +17.2 ps; port registers within
18.2 ps of their mean at SS; clock pin slew 31.9 ps at TT; DRC on 500 of
2,496 windows, no judged marker; LVS, parasitics, electrical, crossings,
exceptions, SDC and routing pass; coverage 99.5% lines, 99.1% branches;
mutants 96.7%, control 100%; workload 3.58 cycles per object (CTX_LIMIT 8:
5.95). Without the slice's run its power (18.9 mW) and static drop (0.33%
on VDD and VSS) leave out the slices' currents, which run 19 counted
(260.1 mW, 0.94% and 1.29%).

The project's own checks on the same layouts (the clean-checkout build is
byte for byte the one that these ran on): flat timing between registers
+42.7 ps setup (func, SS), +748.5 ps (shift, SS), +9.2 ps hold (FF, both
modes); across the slice boundary +106.2 ps slice to top and +127.9 ps top
to slice; the slices' flops see the clock 5.7 ps after the top's on
average. With the ports counted flat, hold reads -11.0 ps (total
-55.1 ps): read flat, the port budgets count from the mean of every flop,
the slices' included, where sign-off's top run counts them from the top's
registers. Scan flush 19 of 19 chains in 7,224 shift cycles; four-state
reset check of both routed netlists; hook +263.1 ps (header flags 0.5 um,
arbiter spares 7.3 um from the read requests); SLVT share slice 6.3%, top
11.0%; spares slice 3.2% (21.5 um), top 3.5% (21.0 um); channels 10.368 um;
894 south pins in order.

Revision b0 on the final a0 (run 23)
------------------------------------

``make eco-slice views-slice-b0 eco-top`` on the layouts of b161ad3:

=========================  ==================================  ==================================
                           slice                               top
=========================  ==================================  ==================================
cells used                 6: SDFH, NAND2, 2 AND2, INV, TIELO  24: 8 OR2, 7 NOR2, an AOI22 as
                           cut                                 NOR2, 8 arbiter OR3 inputs moved
nets changed / held        10 / 40,932                         35 / 64,222
new logic, setup SS        +118.7 ps                           +143.5 ps (request to grant at
                                                               least +117.2 ps)
new logic, hold FF         +20.6 ps                            +38.9 ps
XOR with a0                8 of 32 layers, V1 and above        12 of 40 layers, V1 and above
=========================  ==================================  ==================================

Sign-off's checks on b0 (``--only``): structure, equiv (against the b0
synthesis), slack, routing and electrical pass at both levels (slice
setup +21.9 ps SS, hold +9.2 ps FF); frozen passes at both levels (10 of
10) once the nets that each change rewires are excepted for their V1 vias,
which the check counts on M1 (the XOR shows M1 unchanged); the b0 top reads
setup +42.9 ps at SS and hold +10.6 ps at FF. Scan flush of
the b0 netlists 19 of 19, four-state reset check of both b0 netlists
passes. The whole sign-off runs of b0 are open.

Both levels from one clean checkout (run 26)
--------------------------------------------

``make signoff SIGNOFF_JOBS=14`` from a clean clone of 311aeeb, beside the
specification's lock, built both levels of a0 to GDS (the layouts match
the recorded a0 identities) and ran the sign-off command on each level in
turn, with ``--record``:

=========================  ==================================  ==================================
                           slice                               top
=========================  ==================================  ==================================
verdict                    SIGNOFF PASS, 28 checks, 1,337 s    SIGNOFF PASS, 29 checks (levels
                                                               with the slice's run beside it),
                                                               8,828 s
setup, func               +24.9 ps SS, +88.8 TT, +123.7 FF    +42.9 ps SS (``bar_in_valid`` into
                                                               a barrier lane), +196.3 TT,
                                                               +273.6 FF
hold, func                 +21.6 ps SS, +9.2 FF                +31.7 ps SS, +10.6 FF
setup, shift               +4,142.2 ps SS, +4,482.2 FF         +748.7 ps SS, +867.1 FF
hold, shift                +21.6 ps SS, +9.2 FF                +31.7 ps SS, +10.6 FF
static drop                0.18% VDD, 0.17% VSS                0.94% VDD, 1.29% VSS (with the
                                                               slices' currents)
power (TT)                 30.2 mW                             260.2 mW (the slices' included)
clock                      port registers within 22.4 ps of    within 18.2 ps of their mean at
                           their mean at SS                    SS; mean 692.1 ps at SS, 537.6 TT,
                                                               449.8 FF; slew 31.9 ps at TT
DRC                        44 windows, no judged marker        500 of 2,496 windows, no judged
                                                               marker (listed in
                                                               ``drc_windows_top.txt``)
coverage, mutants          99.3% lines, 98.6% branches;        99.5% lines, 99.1% branches;
                           93.3%, control 90%                  96.7%, control 100%
=========================  ==================================  ==================================

The workload gives 3.58 cycles per object (CTX_LIMIT 8: 5.95). Both
outlines pass their locked goals. The record (``signoff.csv``) is that of
runs 22 and 24 but for the top's power, which now counts the slices'
currents (260.2 mW for 18.9 mW).

The same ``make signoff`` then stopped at the b0 configurations: their
patched sources and b0 synthesis were not among the target's
prerequisites, so the command found no RTL, bench or synthesized netlist
(``size``, ``design``, ``bench`` and eight more checks in error). The target
now builds them (6354a44); the b0 configurations ran from the same clone and
build, below.

Revision b0 from the same clean checkout (run 27)
-------------------------------------------------

``make signoff SIGNOFF_JOBS=14 SIGNOFF_LEVELS="slice_b0 top_b0"`` in the
clone and build of run 26, at 6354a44: nothing of a0 was rebuilt; the
target made the b0 sources and synthesis and ran the command on both b0
configurations with ``--record``, then the project's own checks.

=========================  ==================================  ==================================
                           slice b0                            top b0
=========================  ==================================  ==================================
verdict                    SIGNOFF PASS, 29 checks (frozen     SIGNOFF PASS, 30 checks (frozen
                           included)                           and levels included), 8,041 s
setup, func                +21.9 ps SS, +89.3 TT               +42.9 ps SS, +196.3 TT, +273.4 FF
hold, func                 +20.2 ps SS, +9.2 FF                +31.7 ps SS, +10.6 FF
setup, shift               +4,139.2 ps SS                      +748.7 ps SS, +867.1 FF
frozen                     10 of 10: ports, placement, base    10 of 10, the same
                           layers, clock tree, pins, pin
                           order, outline, V0, M1
goals                      no cell added, removed, resized     the same, and the workload
                           or moved; outline
static drop, power         0.18%; 30.2 mW                      0.94% VDD, 1.29% VSS; 260.2 mW
coverage, mutants          99.3% lines, 98.6% branches;        99.5%, 99.1%; 93.3%, control
                           93.3%, control 90%                  100%
=========================  ==================================  ==================================

The b0 workload gives 3.58 cycles per object (CTX_LIMIT 8: 5.95), as a0.
The record now holds all four configurations.

The project's own checks on this build (``make final-checks``, run beside
the b0 sign-off runs, all pass): target checks, respin hook (17 of 17 flops,
request to grant +263.1 ps), SLVT share, 894 south pins in order, four-state
reset check of both routed netlists of a0 and of b0, clock report (top port
registers 665.9 ps at SS), flat timing (+42.7 ps setup func SS, +748.5 ps
shift, +9.2 ps hold FF between registers), scan flush 19 of 19 chains in
7,224 shift cycles on the a0 and the b0 netlists, equivalence of the routed
a0 netlists (slice 18 s, top 14 s), a0 identity (35 and 43 lines as
recorded), b0 gates (slice 6 cells, top 24) and the XOR (slice 8 of 32
layers, top 12 of 40, all on V1 and above). ``make handoff`` on the same
build wrote all four levels; each sign-off excerpt names the GDS handed off
as the one judged.
