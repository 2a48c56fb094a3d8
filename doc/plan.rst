Imandra-MTE plan
================

Imandra-MTE is the heap mark traversal engine of a server processor's
garbage-collection offload. It is built in ASAP7 at 1.0 GHz as eight
identical hardened slices (``mte_slice``, instances ``u_slice0`` to
``u_slice7``, four SRAMs each) under a shared top (``mte_top``). Ports,
registers and memory formats are specified in the interface specification
(doc/interface.rst); this document gives the units, their pipelines, the
floorplan and the clocking.

Names and parameters
--------------------

===================  =========================================================
item                 value
===================  =========================================================
levels               ``mte_slice`` (hardened, eight instances), ``mte_top``
clocks               ``clk`` 1.0 ns in ``func``; ``pclk`` 10 ns in ``func``,
                     asynchronous to ``clk``; both 10 ns in ``shift``
resets               ``rst_n`` (core), ``presetn`` (APB), active low
modes                ``func``; ``shift`` (``scan_en`` = 1, ``test_mode`` = 1)
revisions            ``a0`` (tape-out), ``b0`` (metal-only respin of a0)
NUM_CTX              contexts per slice, 16 to 24 (the RTL accepts 8 to 24)
read tags            32 per slice (5 bits); AXI ID ``{source, tag}``
write tags           32 per slice (5 bits)
===================  =========================================================

Slice
-----

Data flow: a reference arrives from the crossbar on ``bi_*`` and is tested
by the bank. A newly set bit pushes the reference on the mark stack. The
outstanding-object table pops it into a context and prefetches the header
beat. The header parser reads the type index, looks up the type-layout cache
and forms the range of reference words. The extractor reads the reference
words from the header beat and from field beats, drops unmarkable words and
sends each markable one on ``xo_*`` to the crossbar, which routes it to the
owning slice's bank.

Unit interfaces
~~~~~~~~~~~~~~~

All signals are on ``clk``. ``start``, ``abort`` and ``drain`` are the
registered ``ctl_*`` pulses, delivered to every unit in the same cycle by
``mte_slice_regs``; ``aborting`` is a level from ``abort`` until the next
``start``. Configuration values (``cfg_*``) are registered in
``mte_slice_regs`` and never change while the engine is busy.

Configuration outputs of ``mte_slice_regs``:

======================  =====  ==============================================
signal                  width  meaning
======================  =====  ==============================================
cfg_heap_base           35     HEAP_BASE[47:13]
cfg_heap_limit          35     HEAP_LIMIT[47:13]
cfg_bitmap_base         44     BITMAP_BASE[47:4]
cfg_type_base           45     TYPE_BASE[47:3]
cfg_spill_base          44     SPILL_BASE[47:4], already offset by
                               slice_id * SPILL_SIZE
cfg_spill_size          28     SPILL_SIZE[31:4]
cfg_ctx_limit           5      CTX_LIMIT
======================  =====  ==============================================

Bank and stack:

======================  =====  ====  ==========================================
signal                  width  from  meaning
======================  =====  ====  ==========================================
push_valid              1      bank  push ``push_ref``; never refused
push_ref                48     bank
stk_push_ok             1      stack registered; at least four more pushes
                                     will be accepted from the next cycle on,
                                     with no pop
stk_pop_valid           1      stack the top of the stack is offered
stk_pop_ref             48     stack
stk_pop_ready           1      oot   taken in a cycle with valid
======================  =====  ====  ==========================================

Memory interface (``mte_mif``) requester side. Each read class has its own
request port; ``rq_ready`` takes the request into the class's holding
register in the same cycle. Responses come back on one shared bus with a
one-hot class valid; a requester must take every beat of its response in the
cycle it comes, since it reserved room before asking.

======================  =====  ====  ==========================================
signal                  width  from  meaning
======================  =====  ====  ==========================================
rq_valid[c]             1      req   read request of class *c*: 0 header,
                                     1 field, 2 type, 3 stack fill,
                                     4 bitmap fill
rq_addr[c]              48     req   32-byte aligned
rq_len[c]               4      req   beats - 1; no 4 KB crossing
rq_id[c]                8      req   the requester's own id, returned
rq_ready[c]             1      mif
rs_valid                5      mif   one-hot class of the beat
rs_id                   8      mif
rs_data                 256    mif
rs_last                 1      mif
rs_err                  1      mif
wq_valid[w]             1      req   one-beat write of class *w*: 0 stack
                                     spill, 1 bitmap write-back
wq_addr[w]              48     req   16-byte aligned
wq_data[w]              128    req
wq_id[w]                8      req
wq_ready[w]             1      mif
wb_valid                2      mif   one-hot class of the write response
wb_id                   8      mif
wb_err                  1      mif
mif_idle                1      mif   no held request, no outstanding read or
                                     write
======================  =====  ====  ==========================================

Status into ``mte_slice_regs`` (each unit's own, registered there into the
``sts_*`` ports with equal latency): ``bank_idle``, ``bank_drained``,
``bank_marked``, ``bank_tested``, ``stack_empty``, ``stack_spilling``,
``stack_overflow``, ``trav_idle`` (no context, no beat, extractor output
register empty), ``trav_dropped[2:0]``, ``mif_idle``, ``mif_err``.

Test-and-set bank (``mte_bank``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bank owns the bitmap cache: 256 lines of 128 bits in the 256x128 data
SRAM, direct mapped on ``ref[20:13]``, with the tag ``ref[47:21]`` in the
256x32 tag SRAM and the valid and dirty bits in flops. The bitmap bit of a
reference is ``ref[9:3]``; its memory line is
``BITMAP_BASE + 16 * ((ref - HEAP_BASE) >> 10)``.

============  ================================================================
stage         work
============  ================================================================
input queue   four entries, filled from ``bi_*``; a reference leaves it for
              B0 only when a stack push and a miss-queue slot are reserved
              for it and for every reference in B0 to B2
B0            index and tag formed; SRAM read issued; the line compared with
              the references in B1 and B2, the write buffer and the pending
              misses (by index); match flags registered
B1            SRAM data (218 ps after the edge, 10% derated); tag compare;
              word = SRAM data OR set bits of matching B1/B2 references OR
              matching write-buffer line; bit test
B2            a clear bit is set: the write buffer merges the line, the
              reference is pushed; ``bank_tested`` pulses, and
              ``bank_marked`` if the bit was clear
============  ================================================================

Only address compares happen before B1, so B1 holds an OR and a bit select
after the SRAM read (after Kayaalp et al., the comparison circuitry of the
rename logic, Fig. 1). The SRAMs are single-port: a write (write-buffer
drain, line fill) takes the cycle and no test enters B0 in it. A miss parks
the reference in the miss queue; the first miss to an index requests the
line, and later references to a pending index wait on that request whatever
their tag. A dirty victim leaves with its write-buffer entry merged, which is
retired before the fill. A pending index is released only when both the fill
and the victim's write response have arrived. ``start`` clears the valid
bits; ``drain`` writes back every dirty line.

Mark stack (``mte_stack``)
~~~~~~~~~~~~~~~~~~~~~~~~~~

Sixteen entries in flops over the 256x64 SRAM, over the spill area in
memory. Above a high mark the flops spill to the SRAM in blocks, with
priority over memory traffic on the SRAM port, so a push is never refused;
below a low mark they refill from the SRAM. When the SRAM is full it spills
its oldest block to memory (two entries per 16-byte write) and fills back from
memory once it has room. A fill from memory waits for the write responses of
the spill it reads back. Exceeding SPILL_SIZE stops the run with an error.

Outstanding-object table, header parser and extractor
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``mte_oot`` holds NUM_CTX contexts, of which CTX_LIMIT are used. A free
context pops a reference, reserves a slot in the beat buffer and queues the
header read (the beat that holds the header) in the header-prefetch queue.
``mte_hdr`` takes the header word, looks up the type-layout cache (128x64
SRAM on ``type[6:0]``, tag ``type[31:7]``, valid bits in flops that
``start`` clears), reads a missing type entry from memory, and forms the
reference range. References that lie in the header beat below the header are
taken from it; only the beats below it are read again, each burst with beat
buffer room reserved before it is issued. ``mte_extract`` takes the beats in
order, selects the words in the object's range, drops unmarkable ones and
sends one reference per cycle on ``xo_*``.

Memory interface (``mte_mif``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The mif holds one request per class, gives it a free tag and presents the
requests on ``mrd_*`` and ``mwr_*`` in turn, replacing one that is not
granted by the next class after one cycle. A grant frees the class's holding
register. Read beats are steered by tag to their class, with the requester's
id. The engine never deasserts RREADY outside reset, so no consumer of read
data may wait: every read has room reserved for its whole response.

Top
---

============  ================================================================
unit          function
============  ================================================================
mte_xbar      12 sources (eight ``xo_*``, four barrier/root lanes) to eight
              banks: a four-entry input queue per source beside it, a
              round-robin arbiter and an output register per bank, credits
              to each bank
mte_barrier   the ``bar_*`` input register and four lanes, each drained on
              its own; root beats share the lanes
mte_roots     reads ROOT_COUNT words from ROOT_BASE in bursts into its own
              beat buffer, issuing a read only with room for its whole burst
mte_arb       round-robin over eight slices and the root fetch for AR, over
              eight slices for AW/W; request registers (valid, ``mrd_hdr``)
              and ``spill_any`` beside it; counts of outstanding AR and AW;
              read data broadcast and write gather
mte_term      in-flight count and the termination rule; drain and DONE
mte_regs      registers in ``clk``
mte_apb       APB4 completer in ``pclk``, request/acknowledge to ``mte_regs``
============  ================================================================

Wrappers
--------

Every SRAM (``mte_sram_256x128``, ``mte_sram_256x32``, ``mte_sram_256x64``,
``mte_sram_128x64``), clock gate (``mte_clk_gate``, ICG with its test enable
on ``test_mode``) and synchronizer (``mte_sync``, ``mte_rst_sync``) is a
wrapper module. SRAM read data are valid in the cycle after the read and
only then; a read in the same cycle as a write to the same address returns
the old word.
