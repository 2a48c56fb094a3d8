Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. Each finding below gives its failing case, the
fix now in the specification, and the test or run that shows the fix. A
finding is closed only when that test or run passes; the status column says
where each stands at the commit named in the README.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - DR-1
     - Two references to one uncached line both miss and both request it; the
       second fill drops the first set. A hit on a line already read out as
       the dirty victim, or a write-back draining over the new line, loses a
       set.
     - high
     - Pending compare by cache index at B0; later references to a pending
       index wait for the first request; the victim leaves with its updates
       merged before the fill.
     - slice bench ``miss_under_miss``, ``evict_hit``; top bench
       ``bank_hazards``
   * - DR-2
     - A, B, A on consecutive cycles reads a stale word and sets A twice; A, X,
       A' in one line loses A's bit when the line is written whole.
     - high
     - B0 compares the line with the references in B1 and B2 and the pending
       misses; B1 ORs in their set bits.
     - slice bench ``same_word``; assertion that no reference is pushed twice
   * - DR-3
     - 4,096 cold roots: a root beat with nowhere to go either blocks RREADY
       (deadlock) or is dropped.
     - high
     - Root fetch has its own beat buffer and reads only with room for the
       whole burst; ``bar_ready`` is low while a root beat waits.
     - top bench ``roots_4096``
   * - DR-4
     - The miss queue or the stack push refuses after B0 while SRAM data last
       one cycle.
     - high
     - A reference enters B0 only with a miss-queue slot and a stack push
       reserved for it and every reference in B0 to B2; the stack never
       refuses a push.
     - slice bench ``queue_full``; assertion that B1 and B2 never stall
   * - DR-5
     - AXI does not order AR against AW: a re-read of an evicted line
       overtakes its write-back. DONE before the last write-back lands.
     - high
     - An index stays pending until its fill and its victim's write response
       are in; DONE follows the last write response.
     - slice bench ``evict_reread``; top bench assertion on line reads
       against outstanding writes
   * - DR-6
     - A second run with another TYPE_BASE uses old type sizes; barrier
       references before START meet the last run's lines.
     - medium
     - START clears the type cache's valid bits with the bitmap lines;
       ``bar_ready`` is low until both are done.
     - top bench ``second_run``; ``barrier``
   * - DR-7
     - Transactions in flight at ``rst_n``, ABORT, an error or START while
       busy are steered into the next run.
     - high
     - RREADY and BREADY are 0 in core reset and ``rst_n`` resets the mesh
       stop's side; BUSY stays 1 until no AR or AW is outstanding; START while
       busy gets PSLVERR.
     - top bench ``resets``, ``abort``, ``refusals``
   * - DR-8
     - The b0 arbiter change had no hooks: about 39 gates over 360 um.
     - medium
     - a0 registers each slice's read valid and ``mrd_hdr`` and ``spill_any``
       beside the arbiter and keeps 150 ps of slack on request-to-grant.
     - a0 timing report of the request-to-grant path; b0 gate count (later)
   * - DR-9
     - NUM_CTX below 16; CTX_LIMIT 0 never ends; configuration rewritten
       while busy.
     - medium
     - NUM_CTX within 16 to 24; CTX_LIMIT 8 to NUM_CTX else PSLVERR;
       configuration writes while busy get PSLVERR.
     - top bench ``workload`` and ``workload_ctx8``; ``refusals``
   * - DR-10
     - A 90 x 150 um slice cannot hold the cells at 53%.
     - medium
     - Outline from the first synthesis's area at 53%.
     - the flow's utilization check on the placed slice
   * - DR-11
     - Clock latency from a west root could eat the port budgets; slice
       flops must see the top registers' latency.
     - medium
     - One balanced tree for the top's registers with the slices' clock pins
       early by their insertion delay; port registers within 50 ps of the
       mean.
     - sign-off's clocks check at the top; flat timing (not yet run)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - R2-1
     - Lines P and Q 2 MB apart share an index. P is dirty, Q misses and P's
       write-back leaves; a reference to P that matches no pending line
       address either hits the stale tag or re-reads P ahead of its
       write-back.
     - high
     - Pending misses are matched by index, including misses still in B1 and
       B2; a reference to a pending index waits for the fill and the victim's
       write response.
     - slice bench ``same_index``; top bench ``bank_hazards``
   * - R2-2
     - The ``mrd_hdr`` registers have no load in a0 and are removed, leaving
       b0 to bring eight nets across the strip.
     - high
     - The registers are kept through synthesis and layout by name.
     - check of the routed a0 netlist (later pass)
   * - R2-3
     - A slice replaces a read request that the top has already granted, so
       the slice counts the wrong request as issued.
     - high
     - The grant names the tag that was issued; the top grants a slice at
       most once in four cycles, and the slice drops a granted tag within two
       cycles.
     - slice bench grant-protocol assertions; top bench ``workload``
   * - R2-4
     - A barrier reference accepted while idle, before START, is marked in a
       line that START then invalidates.
     - high
     - ``bar_ready`` is 0 from reset and from the end of each run until the
       next START has finished invalidation.
     - top bench ``barrier``
   * - R2-5
     - A reference enters the pipeline without a write-buffer line while a
       fill holds the SRAM port.
     - high
     - See the bank's section of the plan for the storage each reference
       reserves before B0.
     - slice bench ``queue_full``
   * - R2-6
     - An asynchronous reset assertion changes a reset synchronizer's output
       inside the setup window of the functional flops, so a crossing write
       lands partly.
     - medium
     - Each reset synchronizer's output passes two plain flops, so assertion
       is synchronous too.
     - top bench ``resets`` (``presetn`` during a write)
