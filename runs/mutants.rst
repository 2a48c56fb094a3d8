Mutation checks
===============

Sign-off draws 30 mutants over all modules and 20 more in control logic; the
benches must catch 85% and 70%.

Slice (run 7, 4ceb637): 24 of 30 and 15 of 20, so the first bar failed. The
survivors included a miss-slot fill bit stuck (9), a tag SRAM address bit
stuck (14), a write tag never freed (23), a dirty bit cleared with the wrong
mask (25), the read port not holding its request (97), ``bank_idle``
ignoring the drain (100) and dirty bits not cleared by reset (110). The slice
bench gained four checks (reads only for marked objects, requests held on the
port until a grant or eight cycles, classes served in turn, no idle during a
drain) and three kinds of stimulus (a sweep over all 256 cache indices in
both halves of 4 MB, a reset with every line dirty, aborts with a drain write
waiting at the port). Run 8 (3e628bb): 28 of 30 and 18 of 20, passing.

The four survivors of run 8 change nothing at the ports under legal inputs:
read tags 24 and 27 are never used (at most 22 reads are outstanding and tags
are taken lowest first), the ``inflight`` term of ``trav_idle`` is implied by
its ``busy`` term, and the spill-sum clock gate with ``test_mode`` inverted
loads the same value one cycle earlier, outside any run.

Top (run 9, 4ceb637): 24 of 30, control passing. The survivors were an
extractor slot state that lost its reset, a lane data bit stuck, a miss-queue
entry's wait slot loading on its own, a bank arbiter mask bit stuck, a type
cache address bit stuck, the write channel's abort window, the header
parser's retry ignored, and a stack landing slot loading every cycle. The
top bench gained read-area, single-fill, type-beat, progress and per-slice
spill checks, and cases for each (roots across 2^47, aliasing type indices
with different sizes, ABORT during the drain, a reset while headers wait for
their types, a flooded bank). Run 10: 29 of 30 and 20 of 20, passing.

The one survivor of run 10 (a header-parse arbiter pointer bit stuck) only
delays one slot's parse by a pass over the other slots; the specification
fixes no parse order or latency, so no port shows it.

Top, run 29 (960f435, the APB crossing repaired): 28 of 30, control 20 of
20, passing. Besides the header-parse pointer bit above, the survivor was
the test bypass of the new reset synchronizer (``u_rst_apb_clear.u_bypass``
with its ``presetn`` input stuck at 1), which only test mode selects, while
every run held ``test_mode`` at 0. The ``resets`` run gained ten short
``presetn`` pulses in test mode while a write's acknowledge returns, each
followed by a read of MARKED; the mutant answers that read with the cut
write's reply. Run 32 (``--only mutants`` at 9a1a479, the same draw): 29 of
30 and 20 of 20, the mutant caught by ``resets``.

b0 top, run 29 (9a1a479): 28 of 30, control 20 of 20, passing. Besides the
header-parse pointer bit, the survivor was slice 5's spill-seen flag stuck
at 0: STATUS.SPILL_SEEN is the OR of the eight slices' flags, and in every
run slice 5 spilled, if at all, together with others. The ``spill`` run
gained the heaps ``spill_slice_0`` to ``_7``, in each of which one slice
alone spills to memory, so that each slice's flag reaches STATUS on its
own.
