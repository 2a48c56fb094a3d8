Imandra-MTE interface specification
===================================

Imandra-MTE marks the live objects of a heap. Software gives it the heap
bounds, the type table and a root list over APB, sets START, and the engine
writes one mark bit per heap word into the bitmap in memory. This document
gives everything that can be seen at the ports of ``mte_top`` and of the
hardened slice ``mte_slice``: the ports, the register map, the memory formats
and the outcome wherever two requests meet on one address or resource.
Cycle numbers count ``clk`` edges. A "pulse" is high for exactly one cycle.

Memory formats
--------------

References are 48-bit byte addresses held in 64-bit words. Bits 63:48 of a
word in memory are ignored. A reference is *markable* when
``ref != 0``, ``ref[2:0] == 0`` and ``HEAP_BASE <= ref < HEAP_LIMIT``.
Every other word read from a reference slot, a root list or the barrier feed
is *dropped* and counted in DROPPED.

=================  ====================================================
item               format
=================  ====================================================
heap offset        ``ref - HEAP_BASE``; HEAP_BASE and HEAP_LIMIT are
                   multiples of 8 KB (bits 12:0 are ignored)
owner slice        ``ref[12:10]``: slice *s* owns every kilobyte *k* of
                   the heap with ``k mod 8 == s``
bitmap             one bit per 8-byte word; the 128-bit line of heap
                   kilobyte *k* (offset[47:10]) is at BITMAP_BASE + 16*k,
                   bit *i* of the line marks the word at offset
                   1024*k + 8*i. Software clears the bitmap before START.
object             header word at the object's reference A; its *n*
                   reference words at A-8, A-16 ... A-8n; primitive
                   words at A+8 upward (the bidirectional layout of
                   'An Embedded GC Module with Support for Multiple
                   Mutators', section 3.3)
header             bits 31:0 are the type index; other bits are ignored
type entry         64-bit word at TYPE_BASE + 8*type: bits 15:0 are the
                   number of reference words *n*, bits 47:32 the number
                   of primitive words; other bits are ignored
root list          ROOT_COUNT 64-bit words from ROOT_BASE
spill area         slice *s* uses SPILL_SIZE bytes from
                   SPILL_BASE + s*SPILL_SIZE, 16 bytes per two entries.
                   How deep a stack grows depends on the order in which
                   reads return; since each object is pushed at most
                   once, 8 bytes for every object that the slice can
                   mark always suffice
=================  ====================================================

An object is marked when its bit goes from 0 to 1. Only then are its
reference words read and each markable one is tested in turn, so every object
reachable from the roots and the barrier feed ends marked exactly once and
no other bit is written to 1. Reference words of an object are read with the
layout above whether or not they lie inside the heap bounds. A reference to
an address that holds no object header is the caller's fault and gives
unspecified marks, never a hang. Each object's reference words are read
once, after its bit is set; a reference stored into an object after that is
marked only if software sends it on the barrier feed.

Top-level ports (``mte_top``)
-----------------------------

Clocks, resets and test (west edge)

==============  ====  =====  ===============================================
port            dir   width  description
==============  ====  =====  ===============================================
clk             in    1      core clock, 1.0 GHz
rst_n           in    1      core-domain reset, active low, asynchronous;
                             also resets the mesh stop's side of the AXI
                             and barrier ports; low for at least three
                             ``clk`` cycles (see "Resets")
pclk            in    1      APB clock, 100 MHz, asynchronous to ``clk``
presetn         in    1      APB-domain reset, active low, asynchronous
scan_en         in    1      scan shift enable
test_mode       in    1      test mode: clock gates open, reset
                             synchronizers bypassed
scan_in         in    17     chains 0-15: ``clk`` domain, chain 2s and 2s+1
                             pass through slice *s*; chain 16: ``pclk``
scan_out        out   17     scan outputs, 0 while ``scan_en`` is 0
==============  ====  =====  ===============================================

APB4 completer on ``pclk`` (west edge)

==============  ====  =====  ===============================================
port            dir   width  description
==============  ====  =====  ===============================================
psel            in    1
penable         in    1
pwrite          in    1
paddr           in    12     byte address; bits 1:0 ignored
pwdata          in    32
pstrb           in    4      byte strobes; a write with a strobe of 0 in a
                             field's bytes leaves those bytes unchanged
pprot           in    3      ignored
prdata          out   32
pready          out   1      low while the access crosses to ``clk``
pslverr         out   1      see "Errors and refusals"
irq             out   1      level, on ``pclk``: CTRL.IRQ_EN and
                             (STATUS.DONE or STATUS.ERROR); follows IRQ_EN,
                             DONE and ERROR one ``clk`` cycle and two
                             ``pclk`` edges later
==============  ====  =====  ===============================================

AXI4 manager on ``clk`` (south edge). Data is 256 bits, addresses 48 bits,
IDs 9 bits: ``{source[3:0], tag[4:0]}``, source 0 to 7 for the slices and 8
for the root fetch. Optional AXI4 signals that are absent take the
protocol's defaults (full-width size, INCR bursts, normal access).

===================  ====  =====  ==========================================
port                 dir   width  description
===================  ====  =====  ==========================================
m_axi_arvalid        out   1
m_axi_arready        in    1
m_axi_arid           out   9
m_axi_araddr         out   48     32-byte aligned
m_axi_arlen          out   8      beats - 1, at most 15; bits 7:4 are 0
m_axi_rvalid         in    1
m_axi_rready         out   1      0 in core reset, 1 otherwise
m_axi_rid            in    9
m_axi_rdata          in    256
m_axi_rresp          in    2      SLVERR or DECERR sets STATUS.ERROR
m_axi_rlast          in    1
m_axi_awvalid        out   1
m_axi_awready        in    1
m_axi_awid           out   9
m_axi_awaddr         out   48     16-byte aligned; every write is one beat
m_axi_wvalid         out   1
m_axi_wready         in    1
m_axi_wdata          out   256    the 128-bit payload on both halves
m_axi_wstrb          out   32     ``awaddr[4] ? 32'hffff0000 : 32'h0000ffff``
m_axi_wlast          out   1      always 1
m_axi_bvalid         in    1
m_axi_bready         out   1      0 in core reset, 1 otherwise
m_axi_bid            in    9
m_axi_bresp          in    2      SLVERR or DECERR sets STATUS.ERROR
===================  ====  =====  ==========================================

No burst crosses a 4 KB boundary. Reads and writes of one address are not
ordered by AXI, so the engine itself never has a read and a write of the
same bitmap line outstanding together (see "Ordering").

Barrier feed on ``clk`` (south edge)

==============  ====  =====  ===============================================
port            dir   width  description
==============  ====  =====  ===============================================
bar_valid       in    1      a beat of four references is offered
bar_ready       out   1      the beat is taken in a cycle with both high
bar_ref         in    192    lane *i* is bits 48i+47:48i; a zero lane is
                             empty, any other unmarkable lane is dropped
==============  ====  =====  ===============================================

``bar_ready`` is 0 in core reset, from reset until the first START has
finished invalidating the slices' caches, from the end of each run (DONE,
ABORT or an error stop) until the next START has finished invalidating,
while a root beat waits for the lanes, and while any lane is full. A
reference offered between runs is therefore held by the mesh stop and marked
in the next run; it is never tested against the last run's cache lines.

South-edge pin order
--------------------

West to east: ``bar_*``, ``m_axi_ar*``, ``m_axi_r*``, ``m_axi_w*``,
``m_axi_aw*``, ``m_axi_b*``. Inside a group the ports follow the tables
above, and each bus is in bit order from bit 0 (west). The order is frozen
from revision a0.

Registers
---------

Byte addresses on ``paddr``. Unlisted addresses read 0 and ignore writes
without error. Bits outside a register's fields read 0 and ignore writes.
48-bit addresses are split into a low word (bits 31:0) and a high word
(bits 47:32 in bits 15:0). Reset values are 0 except CTX_LIMIT.

======  ==============  ====  ===================================================
offset  name            type  fields
======  ==============  ====  ===================================================
0x000   CTRL            RW    [0] START (write 1 starts a run, reads 0);
                              [1] DRAIN (the mutators have stopped: the run may
                              end once no work is left);
                              [2] ABORT (write 1 stops a run, reads 0;
                              with no run it has no effect);
                              [3] IRQ_EN
0x004   STATUS          RO,   [0] BUSY; [1] DONE (W1C); [2] ERROR (W1C);
                        W1C   [3] SPILL_ACTIVE (some slice is spilling its stack
                              to memory); [4] SPILL_SEEN (revision b0: some slice
                              has spilled to memory since START; reads 0 in
                              revision a0);
                              [8] read error response; [9] write error
                              response; [10] spill area overflow; [10:8]
                              are read-only, and only START clears them
0x010   HEAP_BASE_LO    RW    bits 31:13 (12:0 read 0)
0x014   HEAP_BASE_HI    RW    bits 47:32
0x018   HEAP_LIMIT_LO   RW    bits 31:13
0x01C   HEAP_LIMIT_HI   RW    bits 47:32
0x020   BITMAP_BASE_LO  RW    bits 31:4
0x024   BITMAP_BASE_HI  RW    bits 47:32
0x028   TYPE_BASE_LO    RW    bits 31:3
0x02C   TYPE_BASE_HI    RW    bits 47:32
0x030   ROOT_BASE_LO    RW    bits 31:5
0x034   ROOT_BASE_HI    RW    bits 47:32
0x038   ROOT_COUNT      RW    number of root words, bits 31:0
0x040   SPILL_BASE_LO   RW    bits 31:4
0x044   SPILL_BASE_HI   RW    bits 47:32
0x048   SPILL_SIZE      RW    bytes per slice, bits 31:4
0x04C   CTX_LIMIT       RW    bits 4:0, contexts used per slice, 8 to NUM_CTX;
                              reset 16
0x050   MARKED          RO    objects marked in this run
0x054   CYCLES          RO    cycles from START taking effect to DONE
0x058   DROPPED         RO    words dropped as unmarkable in this run
======  ==============  ====  ===================================================

The configuration registers are the RW registers from 0x010 to 0x04C.
START clears DONE, ERROR, the error causes, MARKED, CYCLES and DROPPED. IRQ
follows DONE and ERROR, so writing 1 to them clears it.

SPILL_ACTIVE is the OR of the slices' ``sts_spilling`` after three register
stages. In revision b0, SPILL_SEEN is set in the cycle that SPILL_ACTIVE is
first set in a run and stays set after the spill has ended, through DONE, an
ABORT or an error stop, until the next START clears it. A STATUS read that
follows the START write reads it 0 until a slice spills again. Writes to it
have no effect, and a core reset clears it. Revision a0 reads it as 0.

Errors and refusals
~~~~~~~~~~~~~~~~~~~

=================================================  =========================
access                                             outcome
=================================================  =========================
any access while the core domain is in reset       PSLVERR, PRDATA 0, no
                                                   effect
write of CTRL with START = 1 while BUSY            PSLVERR, nothing changes
                                                   (DRAIN, ABORT and IRQ_EN
                                                   of the same write too)
write of a configuration register while BUSY       PSLVERR, nothing changes
write of CTX_LIMIT whose 32-bit value after the    PSLVERR, nothing changes
strobes lies outside 8 to NUM_CTX
other writes of CTRL while BUSY (DRAIN, ABORT,     accepted
IRQ_EN)
=================================================  =========================

An access is complete or absent: a reset of either domain in the middle of an
access never lets part of it take effect.

Run sequence
~~~~~~~~~~~~

1. START takes effect in ``clk``: BUSY is set, the slices' bitmap lines and
   type-layout cache entries are invalidated, the counters are cleared.
2. The root fetch reads ROOT_COUNT words. Roots and barrier references go
   through four lanes to the owning slice's bank.
3. Marking runs. When DRAIN is 1, the root fetch has finished, the lanes are
   empty, no reference is in flight and every slice is idle, for eight
   consecutive cycles, every slice writes back its dirty bitmap lines.
4. After the last write response, DONE is set (and IRQ if enabled). BUSY
   clears once no AR or AW is outstanding. DONE is set only after a whole
   drain, so the bitmap is complete whenever DONE is read, even with an
   ABORT around the end.

ABORT stops issuing work: outstanding reads and writes complete and their
data are discarded, dirty lines are dropped, and the bitmap in memory is
undefined. A read or write error response, or a slice's spill area overflow,
stops the run in the same way and sets ERROR. An error stop never sets DONE,
also during the drain. An error response to a transaction that ABORT left
outstanding still sets ERROR and its cause. With AR and AW ready at once, no
AR or AW is presented after the ABORT write completes, nor later than 6
``clk`` cycles after the error response that stops the run; under
back-pressure the requests that the arbiter had already taken are still
presented, each until its handshake. BUSY stays 1 after DONE, ABORT or an
error until no AR or AW is outstanding.

Where requests meet
~~~~~~~~~~~~~~~~~~~

===========================================  ================================
case                                         outcome
===========================================  ================================
one bitmap word tested on consecutive        each test sees every earlier
cycles (A, A; A, B, A; A, X, A' in a line)   set: the first sets and pushes,
                                             the later ones find the bit set
two sources to one bank in one cycle         round-robin over the 12
                                             sources; the loser waits, order
                                             between sources is free
two references to one uncached line          one fill; the second waits for
                                             it and sees the first's bit
two lines of one cache index in flight       the later reference waits until
                                             the fill and the victim's write
                                             response have both arrived
read after a write-back of the same line     the read is not issued until the
                                             write response has arrived
APB access during core reset                 PSLVERR, PRDATA 0
START while busy                             PSLVERR, nothing changes
configuration write while busy               PSLVERR, nothing changes
barrier references before START              held (``bar_ready`` = 0) until
                                             START has invalidated the caches
barrier and root references at once          lanes interleave them; order is
                                             free
header read while a slice spills its stack   revision a0: independent
                                             request classes, order is free.
                                             Revision b0: no header read is
                                             granted while any slice spills;
                                             one granted before completes
                                             (see "Revisions")
===========================================  ================================

Resets
~~~~~~

=====================  ========================================================
reset                  effect
=====================  ========================================================
``rst_n`` alone        all ``clk`` registers, the slices and the AXI and
                       barrier sides reset; RREADY, BREADY, ``bar_ready``
                       and the AXI valids go low at the third ``clk`` edge
                       after ``rst_n`` falls, and RREADY and BREADY return
                       to 1 at the fifth ``clk`` edge after it rises;
                       outstanding AXI transactions are abandoned (the mesh
                       stop resets with ``rst_n``). ``rst_n`` must stay low
                       for at least three ``clk`` cycles; the mesh stop
                       ignores the AXI and barrier ports while ``rst_n`` is
                       low. An APB access while ``rst_n`` is low, or within
                       four ``pclk`` cycles after it rises, gets PSLVERR and
                       has no effect. An access in flight when ``rst_n``
                       falls completes with PSLVERR, or with its reply if
                       the core performed it before the reset reached the
                       core; the reset undoes it either way
``presetn`` alone      the APB interface and its side of the crossing reset;
                       a run in progress goes on; the configuration and
                       status registers keep their values; an access in
                       flight is abandoned whole (its write is either done
                       or not done)
both                   everything resets; the first access after release
                       behaves as after power-up
=====================  ========================================================

The reset synchronizers of the ``clk`` registers, of the APB side's
synchronizers and of the APB side's core-reset flag assert and release on
clock edges: the raw reset passes through two flops with asynchronous clear
and then two plain flops, so no register that they reset sees a reset edge
inside its setup window. The APB completer's state, request and reply are
cleared by ``presetn`` at once and released on a ``pclk`` edge, so an access
cut by ``presetn`` is abandoned whole and its reply never completes a later
transfer. The core performs an APB request only after it has seen the APB
side's core-reset flag fall and rise again since its own reset, so an access
that gets PSLVERR is never performed. The core keeps its reply to an access
through its reset, so an access that the core performed before ``rst_n``
reached it completes with its own reply: a read with the value read, a
refused write with PSLVERR. The first APB access may start in the
first ``pclk`` cycle after ``presetn`` rises; after ``presetn`` rises an
access waits (PREADY low) until the APB side is out of reset, and completes
at the eleventh ``pclk`` edge after the rise at the earliest.

Slice ports (``mte_slice``)
---------------------------

All ports are on the south edge and every one is registered inside the slice
(an input enters a flop, an output leaves a flop). ``clk`` and the top's
synchronized ``rst_n`` are shared by all slices. ``rst_n`` enters a flop too,
so the slice leaves reset one cycle after its ``rst_n`` rises and its inputs
are taken from the second cycle after the rise. The top sends nothing to the
slices that early, since every transfer starts from an APB access.

Control and status

==============  ====  =====  ==================================================
port            dir   width  description
==============  ====  =====  ==================================================
clk             in    1
rst_n           in    1      synchronous, from the top's reset synchronizer
slice_id        in    3      tied at the top
scan_en         in    1
test_mode       in    1
scan_in         in    2
scan_out        out   2      0 while ``scan_en`` is 0
cfg_we          in    1      configuration write, one word
cfg_addr        in    4      0/1 HEAP_BASE lo/hi, 2/3 HEAP_LIMIT, 4/5
                             BITMAP_BASE, 6/7 TYPE_BASE, 8/9 SPILL_BASE, 10
                             SPILL_SIZE, 11 CTX_LIMIT
cfg_wdata       in    32
ctl_start       in    1      pulse: invalidate, clear state, start
ctl_abort       in    1      pulse: stop, discard work
ctl_drain       in    1      pulse: write back every dirty line
sts_idle        out   1      no reference, object, read or write in the slice
sts_drained     out   1      a drain since the last start has finished: no
                             dirty line, no outstanding write
sts_spilling    out   1      from a memory spill's request to its last write
                             response, or to ``ctl_abort``
sts_spill_seen  out   1      revision a0: tied low; revision b0: set by
                             ``sts_spilling``, cleared by ``ctl_start``
sts_error       out   1      sticky until start: spill area overflow or an
                             error response to one of this slice's requests
sts_marked      out   1      pulse per object marked by this slice's bank
sts_tested      out   1      pulse per reference whose test completed
sts_dropped     out   3      words dropped by this slice's extractor this cycle
==============  ====  =====  ==================================================

``sts_idle`` and ``sts_tested`` have the same latency from the bank, so a
test that pushes an object is never seen as a completed test of an idle
slice. A configuration write takes effect within three cycles of the cycle
it is taken, and ``ctl_start`` must follow the last configuration write by
at least four cycles; at the top an APB access and START are always further
apart than that. ``sts_spilling`` falls with ``ctl_abort`` even while spill
writes are still outstanding, since an aborted run issues no header read that
it could hold back.

In revision b0, ``sts_spill_seen`` is 1 from the cycle after ``sts_spilling``
is first 1 until the second cycle after the next ``ctl_start``, and 0 from
then on until ``sts_spilling`` is 1 again. It is 0 in reset. A slice that
spills in a run therefore shows the flag from its first spill to the next
start, whatever happens in between (the drain, an abort or an error).

Memory requests

==============  ====  =====  ==================================================
port            dir   width  description
==============  ====  =====  ==================================================
mrd_valid       out   1      a read request is presented
mrd_hdr         out   1      it is a header read
mrd_addr        out   48     32-byte aligned
mrd_len         out   4      beats - 1
mrd_tag         out   5      the slice's tag, unique among its outstanding reads
mrd_gnt         in    1      pulse: the request with ``mrd_gnt_tag`` was issued
mrd_gnt_tag     in    5
mwr_valid       out   1      a one-beat write request is presented
mwr_addr        out   48     16-byte aligned; bit 4 selects the beat half
mwr_data        out   128
mwr_tag         out   5
mwr_gnt         in    1      pulse: the write with ``mwr_gnt_tag`` was issued
mwr_gnt_tag     in    5
mrs_valid       in    1      a read beat for this slice
mrs_tag         in    5
mrs_data        in    256
mrs_last        in    1
mrs_err         in    1
mwb_valid       in    1      a write response for this slice
mwb_tag         in    5
mwb_err         in    1
==============  ====  =====  ==================================================

A request is held until granted; while it is not granted the slice may
replace it by another (of any class) from one cycle to the next. The grant
names the tag that was issued, so both sides agree on which request went out.
The top grants a slice's read at most once in four cycles and its write at
most once in four cycles, and the slice no longer presents a granted tag from
the second cycle after the grant appears at its port. In revision b0 the top
grants no read with ``mrd_hdr`` = 1 while any slice spills to memory, so a
header read can wait for the length of a spill while the slice's other reads
are granted. Read data are never refused: a slice issues a read only with
room reserved for all its beats.

References

==============  ====  =====  ==================================================
port            dir   width  description
==============  ====  =====  ==================================================
xo_valid        out   1      a markable reference leaves the extractor
xo_ref          out   48
xo_credit       in    1      pulse: one entry of the top's queue for this
                             source was freed
bi_valid        in    1      a reference for this slice's bank
bi_ref          in    48
bi_credit       out   1      pulse: one entry of the bank's input queue was
                             freed
==============  ====  =====  ==================================================

Both reference ports are credit based with four credits after reset: a side
sends only while it holds a credit. The path from ``xo_valid`` to the
bank's result is seven cycles at most without contention: extractor output
register, top input register, crossbar output register, bank input queue,
B0, B1, and the result in B2.

Ordering
--------

- A bank keeps at most one request per cache index in flight: a later
  reference to a line of that index waits until the earlier fill and its
  victim's write response have both arrived.
- A stack fill from memory waits for the write responses of the spill it
  reads back.
- DONE follows the last write response of the drain.
- A bitmap fill reads 32 bytes and keeps only the slice's own line; its
  owner may write the other half meanwhile.

Revisions
---------

Revision b0 is a metal-only respin of a0. It differs from a0 in two places
that can be seen at the ports, and nowhere else:

==========================  ========================  ==============================
item                        revision a0               revision b0
==========================  ========================  ==============================
STATUS.SPILL_SEEN           reads 0                   set with the run's first
                                                      SPILL_ACTIVE, kept until START
slice ``sts_spill_seen``    0                         set by ``sts_spilling``,
                                                      cleared by ``ctl_start``
header reads on AR          granted in round robin    none granted while any slice
                            with every other read     spills to memory
==========================  ========================  ==============================

Header reads while a slice spills. The arbiter registers each slice's
``mrd_valid`` and ``mrd_hdr`` beside it, and the OR of the eight
``sts_spilling`` (``spill_any``) after two register stages. In revision b0 a
slice's read request enters the round robin only when it is not a header
read or ``spill_any`` is 0. STATUS.SPILL_ACTIVE is that register one cycle
later, so header reads of every slice are held from one cycle before
SPILL_ACTIVE is set until one cycle before it clears. Field, type, stack
fill and bitmap fill reads, root reads and every write go on. A slice's
memory interface presents its next waiting class after eight cycles without
a grant, so a held header read never holds back the slice's stack fills or
field reads, and a spill, which ends with its own write responses, never
waits on a header read.

A header read that was granted before ``spill_any`` was set is issued and
completes normally: its beat is returned, steered and used as in a0. With AR
not back-pressured, no header read is therefore issued on AR while a spill
write is outstanding (from its AW handshake to its B handshake). Once the
spill's last write response has reached the slice and ``spill_any`` has
fallen, header reads are granted again in round robin.

The marks, MARKED, DROPPED and the bitmap in memory are the same in both
revisions when neither run overflows its spill area; only the order of the
reads, CYCLES and the depth that the stacks reach can differ.
