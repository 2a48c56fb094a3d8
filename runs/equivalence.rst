Equivalence of the placed netlists
==================================

The first equivalence runs of the placed slice against the RTL ended with no
answer: after 3,600 s on the placed netlist and after 1,800 s on the
synthesized one, with no difference found.

The reference lists x values: the memory channel reads its five-entry class
tables with a three-bit index, which the RTL leaves undefined past the end.
With those x taken as free, the netlist has to agree for every value they
could take, so the proof must first show that the index never passes the end,
and it did not find that proof. The design never produces such an index
(``current`` and ``chosen`` only take class numbers). With the reference's x
taken as don't-care, as the synthesis tool's reference documentation asks
when it lists x values, the placed slice is proved equal in about 18 s. The
top has only case defaults that no select reaches and is proved with x free,
in about 12 s. Spare cells are cut from the netlist copy (their outputs feed
only scan inputs, held by ``scan_en`` = 0), with a guard that stops if a spare
net reaches any other pin.

The check was seen to fail on bad netlists: an AND2 turned OR2 in front of a
configuration flop gave a 22-cycle trace to ``mrd_addr[29]``; an inverter
turned buffer at ``sts_error`` gave a difference there; a NAND2 turned NOR2
in the memory interface gave no answer within the budget, which fails too.

=========================  ==============  =========
run                        x treatment     result
=========================  ==============  =========
slice, placed, first       free            no answer after 3,600 s
slice, synthesized         free            no answer after 1,800 s
slice, placed              don't-care      proved, 18 s
top, placed                free            proved, 12 s
=========================  ==============  =========

A bounded index in the memory channel's RTL would let the slice be proved
with x free as well; that change is not made.

Equivalence of the routed netlists
----------------------------------

The routed netlists first stopped at the guard that the spare cells' nets
reach only scan inputs: hold repair had put buffers between spare flops and
the next scan inputs (``hold4412`` after ``spare_c0100_SDFH_4``). The netlist
copy is now made by ``scripts/eq_netlist.py``, which cuts a spare or a buffer
only when every load of its output is a scan input, the gate of a scan
output or another cut cell, and keeps every driver of an output port, a
macro pin or an assignment (a first version that did not read the SRAM
instances' pins cut the buffers in front of them, and eqcheck found 7,076
differing points; keeping a cell can hide nothing). With it
(``make equivalence-routed``, on the final a0 layouts of the flow at
b161ad3):

==========================  ==============  ===============================
run                         x treatment     result
==========================  ==============  ===============================
slice, placed               don't-care      proved, 15 s (2,145 cells cut)
top, placed                 free            proved, 15 s
slice, routed               don't-care      proved, 17 s (2,330 cells cut)
top, routed                 free            proved, 13 s (3,275 cells cut)
slice, routed, AND2 to OR2  don't-care      no answer in 294 s: fails
slice b0, routed            don't-care      no answer (300 s, 600 s with
                                            a0's or b0's hints or none)
==========================  ==============  ===============================

The b0 netlists keep a0's synthesis names, while the reference built from
the b0 RTL numbers its nets anew, so neither synthesis's hints fit both
sides, and the search found no relation between the registers within
600 s, with or without a named reset. The b0 netlists rest on sign-off's
equiv check.
