Design review
=============

The plan was reviewed before design work, from the requirements and the plan
alone, and a second time later by the same method. Each finding gives its
failing case, the fix in the specification, the test or run that shows the
fix, and its status at the commit named in the README. A finding is closed
only when its test or run passes.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 28 7 27 24 8

   * - id
     - failing case
     - severity
     - fix
     - test or run
     - status
   * - DR-1
     - Two references to one uncached line both miss and both request it;
       the second fill drops the first set. A hit on a line already read
       out as the dirty victim, or a write-back draining over the new line,
       loses a set.
     - high
     - Misses are matched by cache index; later references to a pending
       index wait for the first request; the victim's write-back takes B2's
       forwarded bit.
     - slice bench ``bank_order`` (miss under miss with exactly one fill,
       hit to a line being evicted); top bench ``cache``
     - passes
   * - DR-2
     - A, B, A on consecutive cycles reads a stale word and sets A twice;
       A, X, A' in one line loses A's bit when the line is written whole.
     - high
     - No write buffer: B2 writes the merged line to the SRAM, and B1 ORs
       in B2's bit when B2 holds the same index.
     - slice bench ``bank_order`` (A,A; A,B,A; A,X,A' on hot and cold
       lines) with its one-header-read-per-object check; top bench
       ``bank``; bank assertion against a second push
     - passes
   * - DR-3
     - 4,096 cold roots: a root beat with nowhere to go either blocks
       RREADY (deadlock) or is dropped.
     - high
     - The root fetch reads only with room for the whole burst in its own
       eight-beat buffer; ``bar_ready`` is low while a root beat waits.
     - top bench ``roots`` (4,096 roots in distinct cold lines)
     - passes
   * - DR-4
     - The miss queue or the stack push refuses after B0 while SRAM data
       last one cycle.
     - high
     - A reference enters B0 only while the stack promises four pushes and
       fewer than eight references are in B0 to B2 or parked; the stack
       never refuses a push.
     - slice bench ``bank_pressure``; top bench ``spill``; bank assertions
       that B1 and B2 never stall
     - passes
   * - DR-5
     - AXI does not order AR against AW: a re-read of an evicted line
       overtakes its write-back. DONE before the last write-back lands.
     - high
     - An index stays pending until its fill and its victim's write
       response are in; every test waits behind drain write-backs; DONE
       follows the last write response.
     - slice bench ``bank_order`` (victim re-read with its write response
       at 700 cycles); top bench ``cache`` and the memory model's poisoned
       reads in every run
     - passes
   * - DR-6
     - A second run with another TYPE_BASE uses old type sizes; barrier
       references before START meet the last run's lines.
     - medium
     - START clears the type cache's valid bits with the bitmap lines;
       ``bar_ready`` is low until both are done.
     - top bench ``registers`` (second run, other TYPE_BASE) and
       ``barrier``; slice bench ``traverse``
     - passes
   * - DR-7
     - Transactions in flight at ``rst_n``, ABORT, an error or START while
       busy are steered into the next run.
     - high
     - RREADY and BREADY are 0 in core reset and ``rst_n`` resets the mesh
       stop's side; BUSY stays 1 until no AR or AW is outstanding; START
       while busy gets PSLVERR.
     - top bench ``resets``, ``errors``, ``registers``; slice bench
       ``abort``, ``reset``
     - passes
   * - DR-8
     - The b0 arbiter change had no hooks: about 39 gates over 360 um.
     - medium
     - a0 registers each slice's read valid and ``mrd_hdr`` and
       ``spill_any`` beside the arbiter (kept by name), places the header
       flags and ``spill_any_q`` beside the read requests and the arbiter's
       spare clusters beside them, and keeps 150 ps of slack on
       request-to-grant.
     - routed top (``make hook-top LAYOUT_STAGE=5_3_final``): all 17 hook
       flops present, request-to-grant slack and the distances of the
       header flags and spares (run 23); the b0 change itself routed on the
       a0 top with 24 gates, request to grant at least +117 ps at SS
       (``make eco-top eco-gates``, run 23); the b0 bench passes on the b0
       RTL (sign-off bench and coverage checks on the b0 configurations).
       The first b0 trial found the header flags up to 486 um from the
       arbiter (records, a0 closure).
     - passes on the a0 layout; b0's whole sign-off open
   * - DR-9
     - NUM_CTX below 16; CTX_LIMIT 0 never ends; configuration rewritten
       while busy.
     - medium
     - NUM_CTX is 16; CTX_LIMIT 8 to NUM_CTX else PSLVERR; configuration
       writes while busy get PSLVERR.
     - top bench ``workload`` (3.58 cycles per object) and
       ``workload_ctx8`` (5.95); ``registers`` (CTX_LIMIT 0, 7, 17 refused,
       8 and 16 taken)
     - passes
   * - DR-10
     - A 90 x 150 um slice cannot hold the cells at 53%.
     - medium
     - Outline from the routed slice's area at 53%: 106.7 x 192.2 um.
     - the flow's target check on the routed slice (53.2%)
     - passes
   * - DR-11
     - Clock latency from a west root could eat the port budgets; slice
       flops must see the top registers' latency.
     - medium
     - One balanced tree for the top's registers with the slices' clock
       pins early by their insertion delay; port registers within 50 ps of
       the mean.
     - flat timing of the routed levels (``make flat-timing``): at SS the
       slices' flops see the clock 9.1 ps after the top's registers on
       average, and the worst paths across the boundary have +95.7 ps (top
       to slice) and +119.0 ps (slice to top) of setup slack; the top's
       clock report puts its port registers within 15.1 ps of the mean.
       Sign-off's clocks check at the top passes (run 19: port skew
       15.6 ps at SS). The top's latency at SS is 656 ps, above the plan's
       aim of 500 ps.
     - passes

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 28 7 27 24 8

   * - id
     - failing case
     - severity
     - fix
     - test or run
     - status
   * - R2-1
     - Lines P and Q 2 MB apart share an index. P is dirty, Q misses and
       P's write-back leaves; a reference to P that matches no pending line
       address either hits the stale tag or re-reads P ahead of its write-
       back.
     - high
     - Pending misses are matched by index, including misses still in B1
       and B2; a reference to a pending index waits for the fill and the
       victim's write response.
     - slice bench ``bank_order`` (two lines 2 MB apart, interleaved while
       the miss and write-back are in flight); top bench ``cache``
     - passes
   * - R2-2
     - The ``mrd_hdr`` registers have no load in a0 and are removed,
       leaving b0 to bring eight nets across the strip.
     - high
     - The 17 hook flops are kept by name through synthesis
       (``set_dont_touch``).
     - synthesized, placed and routed top netlists hold all 17
       (``make hook-top``, also with ``LAYOUT_STAGE=5_3_final``)
     - passes
   * - R2-3
     - A slice replaces a read request that the top has already granted, so
       the slice counts the wrong request as issued.
     - high
     - The grant names the tag that was issued; the top grants a slice at
       most once in four cycles and the slice drops a granted tag from the
       second cycle after the grant.
     - slice bench grant checks (no tag granted twice or lost, granted tag
       gone in two cycles, grants refused at random so requests are
       replaced); top bench ``workload``
     - passes
   * - R2-4
     - A barrier reference accepted while idle, before START, is marked in
       a line that START then invalidates.
     - high
     - ``bar_ready`` is 0 from reset and from the end of each run until the
       next START has finished invalidation.
     - top bench ``barrier``
     - passes
   * - R2-5
     - A reference enters the pipeline without a write-buffer line while a
       fill holds the SRAM port.
     - high
     - The bank has no write buffer; B2 writes the SRAM itself, and a fill
       waits for B2's write.
     - slice bench ``bank_pressure``
     - passes
   * - R2-6
     - An asynchronous reset assertion changes a reset synchronizer's
       output inside the setup window of the functional flops, so a
       crossing write lands partly. Where one side of the APB crossing must
       learn of a reset at once, a synchronously asserted output comes two
       edges late: a core reset shorter than two ``pclk`` periods is over
       before the APB side's core-reset flag falls, so the core performs an
       access that then gets PSLVERR; a short ``presetn`` leaves the
       completer waiting, so the reply of the cut access completes the
       requester's next transfer. In the two ``pclk`` edges before the flag
       falls, the APB side can still take the reply of an access that the
       core performed, after the core reset has cleared it.
     - medium
     - The synchronizers of the registers that reset synchronously pass
       two plain flops, so their assertion is synchronous too. The APB
       completer's state, request and reply have asynchronous clears from
       ``presetn`` (``mte_rst_async``), released on a ``pclk`` edge; after a
       core reset the core performs a request only after it has seen the
       APB side's core-reset flag fall and rise again; the core's reply has
       no reset and holds until the next access executes.
     - top bench ``resets`` (``presetn`` during a write in 12 phases: the
       register holds the old or the new value); top bench ``apb_resets``
       (``rst_n`` and ``presetn`` pulses swept over an access, and ``rst_n``
       pulses over the reply of a read and of refused writes)
     - passes
