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
