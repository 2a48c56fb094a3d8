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

======================  =====  =====  ==========================================
signal                  width  from   meaning
======================  =====  =====  ==========================================
push_valid              1      bank   push ``push_ref``; never refused
push_ref                48     bank
stk_push_ok             1      stack  registered; at least four more pushes
                                      will be accepted from the next cycle on,
                                      with no pop
stk_pop_valid           1      stack  the top of the stack is offered
stk_pop_ref             48     stack
stk_pop_ready           1      oot    taken in a cycle with valid
======================  =====  =====  ==========================================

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
SRAM, direct mapped on ``ref[20:13]``. The tag SRAM word holds ``ref[47:21]``
in bits 26:0 and ``ref[12:10]`` in bits 29:27, so a victim's memory address
needs no other storage. Valid and dirty bits are flops in eight clock-gated
groups of 32. The bitmap bit of a reference is ``ref[9:3]``. A line's memory
address is ``16 * (line_base + ref[47:10])`` with
``line_base = BITMAP_BASE[47:4] - 8 * HEAP_BASE[47:13]``, registered once.

============  ================================================================
stage         work
============  ================================================================
input queue   four entries from ``bi_*``; a reference leaves for B0 only
              while ``stk_push_ok`` is 1 and fewer than eight references are
              in B0 to B2 or parked
B0            index and tag formed, SRAM read issued; the index compared with
              the busy miss slots, with B1 and with B2; match flags registered
B1            SRAM data (218 ps after the edge, 10% derated); tag compare;
              word = SRAM data OR B2's set bit when B2 holds the same index;
              bit test
B2            a clear bit is set and the merged line is written back to the
              data SRAM; the reference is pushed; ``bank_tested`` pulses, and
              ``bank_marked`` if the bit was clear
============  ================================================================

There is no write buffer. A test that sets a bit writes the line in B2, so the
only set bit not yet in the SRAM is the one in B2, and B1 holds only an OR and
a bit select after the SRAM read (after Kayaalp et al., the comparison
circuitry of the rename logic, Fig. 1). The SRAM port serves, in order, the
B2 write, a waiting fill and the B0 read. B0 holds its reference while the
port is taken; B1 and B2 never stall. A test that sets a bit therefore costs
two cycles and one that finds the bit set one cycle, against about 0.03 marks
per cycle per bank at the throughput target.

Forwarding is by index, not by line: if both references hit they hold the
same line, and if B1 misses, B2's bit belongs to the victim and is merged
into its write-back. A miss allocates one of four miss slots at the end of B2.
The victim's data come from the missing reference's own read plus forwarding.
The slot holds the index pending until the fill is written and the victim's
write response is back, so a read never overtakes the write-back of its line
and at most one request per index is in flight. A reference to a pending
index parks in the eight-entry miss queue, whatever its tag. The reference
that allocated a slot retries first and its slot stays held until it has,
since two lines of one index could otherwise evict each other's fresh fill in
turn.

``start`` clears the valid bits. ``drain`` scans the indices, skipping clean
lines at one index a cycle. A dirty line enters the pipeline as a flush when
the write-back register is free and writes its line back under one of 32
drain ids, ``{1'b1, id[4:0], epoch}``, held until its response; slot
write-backs keep ``{4'b0, epoch, slot}``. Drain write-backs hold no index
pending. Instead every test waits while a drain write-back is allocated or
outstanding, so neither a read nor a second write of a line can overtake its
write-back. ``bank_drained`` follows the last response. The drain of the
workload's 512 lines takes about 730 cycles, bound by one AW a cycle and the
memory latency. On abort the bank clears every slot and withdraws what it
presents; read and write ids carry a two-bit epoch that advances at each
abort, so late responses from before it are dropped even after ``start``.
The slice's ``sts_idle`` includes the memory interface's idle, so outstanding
traffic is still covered.

The valid and dirty groups use their clock gate to select the group, so they
behave as in RTL only with ``test_mode`` at 0; scan capture with the clock
gates open loads every group.

Mark stack (``mte_stack``)
~~~~~~~~~~~~~~~~~~~~~~~~~~

The stack is exactly last-in first-out over three layers. The newest entries
are a 16-entry ring in flops, the older ones a 256-entry ring in the 256x64
SRAM, and the oldest a stack of 16-byte pairs in the spill area.

- The flops spill to the SRAM from 10 entries down to 6, one entry a cycle,
  with first claim on the SRAM port. A push every cycle therefore holds the
  flops at 10. They refill from the SRAM below 2 entries up to 6, so a pop
  every cycle finds an entry despite the one-cycle SRAM read.
- ``stk_push_ok`` is 1 when the next cycle's occupancy, counting a refill in
  flight, is at most 11. That leaves room for the push in flight plus the
  four that the bank may have admitted.
- At 240 SRAM entries the stack writes its oldest block of 16 entries to
  memory, eight 16-byte writes of two entries each. At 176 entries or fewer,
  with no spill block running and every write response in, it reads back up
  to four beats (16 entries) into a four-beat landing buffer reserved at
  issue. Spill and fill never overlap, which also keeps a fill behind the
  write responses of the spill it reads back.
- ``stack_spilling`` rises with the first write request of a block and falls
  the cycle after the block's last write response.
- A pair due when the area already holds SPILL_SIZE/16 pairs sets
  ``stack_overflow``; ``stk_push_ok`` then falls and the top stops the run.

A slice that has spilled to memory pops at most one entry in about 14 cycles
while it fills back, since one fill is in flight at a time. A slice's average
need at the target throughput is one in 32 cycles.

Outstanding-object table, header parser and extractor
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``mte_oot`` holds NUM_CTX contexts, of which CTX_LIMIT are used. A free
context pops a reference, reserves a beat-buffer slot and sets its pending
flag; the header-prefetch queue is the set of pending flags, served round
robin. One request engine alternates header reads (class 0, one beat at
``A & ~31``, id = context) and field bursts (class 1) through one read port
of the context table.

``mte_extract`` owns the beat buffer: 16 slots, each holding the four 48-bit
words of a beat with their markable flags, the context and the header word.
The markable test is made on the arriving beat, so it is off the buffer's
read path. A burst is issued only with room reserved for all its beats, and
read data are never refused. Sixteen slots were chosen from the unit
bench's throughput at 200 cycles of latency: 12 slots gave 31.5 cycles per
object per slice, 14 gave 27.0 and 16 gave 23.7, against a target of 32.

``mte_hdr`` reads the 32-bit type back through the buffer's read port and
looks it up in the type-layout cache: 128x64 SRAM on ``type[6:0]``, word
``{23'b0, type[31:7], n[15:0]}``, valid bits in 128 flops that ``start``
clears in one cycle. The lookup is a pipeline of parse, P0, P1 (SRAM data and
tag compare) and P2 (range). A miss reads the type beat (class 2) and writes every
entry of that 32-byte beat that shares ``type[31:7]`` with the missing type,
one a cycle (entries across a multiple of 128 or below type 0 are skipped).
A heap's types are mostly consecutive, so the workload's 32 types cost eight
fetches per slice instead of 32; serial type misses had been the largest loss
while the run ramps up. Headers that miss while a fetch is in flight wait and
are parsed again after the last fill write, and a lookup that read the cache
just before a fill is parsed again rather than fetched twice.

For an object at A with *n* references, the header beat holds
``min(n, A[4:3])`` of them. The rest lie in ``ceil((n - A[4:3]) / 4)`` beats
below it, read upward in bursts of at most 16 beats that stop at every 4 KB
boundary and at the room available. When room is short a burst waits for room
for at least four beats (or fewer if fewer remain); pops hold meanwhile, so
room only grows and no context starves. Large objects therefore stream at
about 16 beats per memory latency.

``mte_extract`` then selects the words inside the object's range and sends
one markable reference per cycle on ``xo_*``, with four credits that only
``rst_n`` resets.

Memory interface (``mte_mif``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The mif holds one request per class in a holding register. A held request
takes the lowest free tag when it is first presented and the tag table keeps
its class and requester id. The port shows one read and one write request at
a time and moves to the next waiting class at each grant, or after eight
cycles without one, so classes are served in turn whatever the phase of the
top's grants. The registered grant frees the class's holding register and
removes the tag from the port at once. Read beats and write responses are
steered by tag; a read tag frees on ``mrs_last``, a write tag on its response.
On abort nothing more is presented; held requests are dropped eight cycles
into the abort, and grants that arrive before then are followed to their
last beat. The top grants at most two cycles after it samples the port, well
inside those eight.

Top
---

============  ================================================================
unit          function
============  ================================================================
mte_xbar      12 sources (eight ``xo_*``, four lanes) to eight banks: a
              four-entry input queue (X1) per source, a round-robin arbiter
              and an output register (X2) per bank, with four credits per
              bank
mte_barrier   the ``bar_*`` input register and four lanes, each a four-entry
              queue drained on its own; root beats share the lanes
mte_roots     reads ROOT_COUNT words from ROOT_BASE into an eight-beat buffer
mte_arb       round-robin over eight slices and the root fetch for AR, over
              eight slices for AW/W; request registers and ``spill_any``
              beside it; outstanding AR and AW counts; read data broadcast
              and write gather
mte_term      in-flight count and the termination rule; drain and DONE
mte_regs      registers in ``clk``
mte_apb       APB4 completer in ``pclk``, request/acknowledge to ``mte_regs``
============  ================================================================

Run start. Counting from the cycle that START takes effect (cycle 0),
``ctl_start`` reaches the slices in cycle 1 and their valid bits are clear by
the end of cycle 3. ``bar_ready`` and the root fetch start in cycle 10 at the
earliest. Configuration writes reach the slices through two register stages
and change only on writes.

Crossbar. The X1 queues sit beside the bank arbiters at the centre of the
strip, since a grant pops the queue head in the same cycle; the wires from the
slices (up to about 380 um) run register to register into the queue entries.
The reference path uses six of its seven cycles: X0, X1, X2, the bank's input
queue, B0, B1 and B2. An assertion in ``mte_xbar`` holds a reference without
contention to that budget.

Arbiter. Each slice's read and write requests are registered beside the
arbiter; a granted slice is masked for three cycles, grants are registered,
and the grant tag is the tag held in the request register. The AXI outputs
leave from an output register with a skid register behind it, so the
``m_axi_*ready`` inputs drive only hold multiplexers. Root reads use source 8
with tag 0, so their beats return in order. The respin hook is the flops
``u_arb.u_hook.read_request_q[7:0]`` (each slice's registered read valid),
``u_arb.u_hook.hdr_request_q[7:0]`` (its ``mrd_hdr``) and
``u_arb.u_hook.spill_any_q``. In b0 a NAND2 and an AND2 per slice go between
``read_request_q`` and the arbiter's request input (see "Revision b0").
``hdr_request_q`` has no load in a0 and is kept by name through synthesis and
layout.

Root fetch. Bursts of at most eight beats stop at 256-byte boundaries, so
none crosses 4 KB; a read is issued only when the buffered beats, the
outstanding beats and the new burst fit in the eight-beat buffer. Each beat
carries a four-bit mask that drops words past ROOT_COUNT.

Stopping a run. On ABORT, an error or DONE the X1 queues drop one reference
per cycle and still return ``xo_credit``, so the slices' credit counts stay
exact across runs, and the lanes are flushed. BUSY clears only when no AR or
AW is outstanding, the arbiter can no longer grant and the X1 queues are
empty. A barrier beat accepted in the cycle that a run stops by ABORT or an
error is dropped. ``bar_ready`` closes after four of the eight quiet cycles of
the termination rule, so no beat is taken after termination is decided.

APB crossing. The core-reset flag in the ``pclk`` domain comes from a second
reset synchronizer fed by the raw ``rst_n`` (``u_apb.u_core_flag``), so a
core reset of any length is seen; it falls at the second ``pclk`` edge after
``rst_n`` falls and rises at the fourth after it rises. A core reset shorter
than about two ``pclk`` periods is therefore over on the ``clk`` side before
the flag falls, and in that time the ``pclk`` side may take an access that
it will refuse once the flag is down. So after a core reset the ``clk`` side
accepts a request only after it has seen, through a synchronizer of its own,
the flag fall and rise again, and then the request low; a fall of the flag
also disarms it. The ``pclk`` side raises no request while the flag is down
and answers on its own only with that refusal, so every access that gets
PSLVERR is one that the core never performs. The ``clk`` side's reply, read
data and error (``apb_rdata``, ``apb_error``), has no reset: in the two
``pclk`` edges before the flag falls, the ``pclk`` side may still take the
reply of an access that the core performed before the reset, and that reply
is still the access's own, since no access executes again until the flag
has fallen and risen. The completer's state, request,
PREADY and PSLVERR are cleared by ``presetn`` at once (``mte_rst_async``, an
asynchronous clear released on a ``pclk`` edge): a reply on its way back
when ``presetn`` falls is dropped and can never complete the requester's
next transfer. Its synchronizers reset two ``pclk`` edges later
(``mte_rst_sync``), and after ``presetn`` an access waits until they have
settled. The ``pclk``-side held fields have no reset, so ``presetn`` in
mid-access cannot change them while the ``clk`` side may still read them.

Wide data registers (queue entries, request payloads, the root buffer and
the read broadcast) have no reset; their valid bits do.

Revision b0
-----------

Revision b0 adds two changes to a0, both seen at the ports (interface
specification, Revisions): header reads wait at the arbiter while any slice
spills its stack to memory, and STATUS.SPILL_SEEN is set by the first memory
spill of a run and cleared by START. b0 is made from a0's routed layouts with
the spare cells that a0 already holds and with tie connections cut. No cell
is added, moved or resized, the clock tree is unchanged, and an XOR of the
two revisions' GDS differs only in V1 and above. Each change uses at most 30
spare gates.

=====  ====================  ============================  =====================
level  unit                  b0 RTL                        spare cells
=====  ====================  ============================  =====================
top    ``mte_arb_hook``      ``read_request =              NAND2 and AND2 per
                             read_request_q &              slice: 16
                             ~(hdr_request_q &
                             {8{spill_any_q}})``
slice  ``mte_slice_regs``    ``spill_seen_q <= !start &&   SDFH, two NOR2 and a
                             (spill_seen_q ||              NAND2: 4
                             sts_spilling)``, reset to 0;
                             ``sts_spill_seen =
                             spill_seen_q``
=====  ====================  ============================  =====================

Header-read mask. For slice *s* a NAND2 takes ``hdr_request_q[s]`` and
``spill_any_q``, and an AND2 takes its output and ``read_request_q[s]``. The
AND2 drives the arbiter's request input in place of ``read_request_q[s]``.
The 16 gates come from the two clusters of four sets beside the arbiter
(``arbiter_west`` and ``arbiter_east``), and the request-to-grant path gains
the two gates and their wires within the 150 ps that a0 keeps for them. A
slice whose header read is masked replaces it by its next waiting class
after eight cycles without a grant (``mte_mif``), and root reads are not
masked.

Spill-seen flag. ``start`` is the registered ``ctl_start`` that
``mte_slice_regs`` delivers to every unit, ``sts_spilling`` its registered
status output and ``rst_n`` the slice's registered reset. The flag takes a
spare SDFH of the slice, which a0 already clocks and chains with D tied low,
and three spare gates: NOR2 (flag, ``sts_spilling``), NOR2 (that, ``start``)
and NAND2 (``rst_n``, that) into D. The SDFH has only QN, so it holds the
flag's complement and its QN is the flag. The TIELO that drives
``sts_spill_seen`` in a0 is cut above M1 and the port is driven from the
flop. The flop stays in its scan chain. At the top the flag reaches STATUS
through the path that a0 already has (two register stages and the OR of the
eight slices). a0's view of the slice has no arc to the tied port, so the
top's flow holds the way from each slice's ``sts_spill_seen`` to the first
register stage to 450 ps, setup included, by a budget of its own; in b0 the
flag arrives at the port about 870 ps after the clock edge at SS, which
leaves about 715 ps for that way.

The b0 RTL is a0's with these two changes, kept as a patch with the
benches' patch beside it. The build applies both to a copy of the sources,
so that a0's sources and databases stay as they are. The b0 synthesis of
that copy, by the same script as a0's, is the reference against which the
changed netlists are proved. Each level signs off with a configuration of
its own, which has a0's limits and a frozen table against a0's routed
layout: ports, placement, cells and their places, the clock tree, pins, pin
order and outline, M1 and the contacts below it, with no cell added,
removed, resized or moved.

The benches of b0 check both changes. At the top, the run ``spill`` marks a
heap in which every read below the hubs is a header read. It requires that
none of them is issued while a spill write is outstanding on AXI, that they
go on after the spill, that DONE is reached with the bitmap exact, and that
SPILL_SEEN is read 1 with every SPILL_ACTIVE, kept after DONE and cleared by
the next START. Every run of b0's top bench compares SPILL_SEEN after the
run with the spill writes it saw. The slice
bench checks ``sts_spill_seen`` in every cycle against ``sts_spilling`` and
``ctl_start``. The reference model knows only which slices mark enough
objects to reach the stack's memory spill mark, so it predicts SPILL_SEEN
as 0 for a run where none does and leaves the other runs to the bench's
own observation of the spill writes.

Wrappers
--------

Every SRAM (``mte_sram_256x128``, ``mte_sram_256x32``, ``mte_sram_256x64``,
``mte_sram_128x64``), clock gate (``mte_clk_gate``, ICG with its test enable
on ``test_mode``) and synchronizer (``mte_sync``; the reset synchronizers
``mte_rst_sync``, whose output asserts and releases on clock edges, and
``mte_rst_async``, whose output asserts at once and releases on a clock
edge) is a wrapper module. Each reset synchronizer's test bypass is an
inverter and an AO22 of the kit, instantiated, so that synthesis cannot merge the selection
into the reset's loads and the raw reset stops at that gate while
``test_mode`` is 0. SRAM read data are valid in the cycle after the read and
only then; a read in the same cycle as a write to the same address returns
the old word.

Cell counts
-----------

The first estimate was 28,000 cells per slice and 17,000 at the top, or
241,000 for the engine. At RTL freeze the plan took its figures from the
first synthesis instead, about 34,000 per slice and 29,500 at the top, or
about 299,000 in all. Both estimates are totals per level. No unit had an
estimate of its own, so the tables below give each unit's share of the
synthesized count, and the units that hold the most cells are explained
from their RTL.

The tables are generated by ``scripts/cell_counts.py``
(``python3 scripts/cell_counts.py --output FILE``, under a minute) from the
synthesized netlists, synthesis logs and cell reports, and from the placed
and routed a0 databases of run 34 of the run table (built from a clean
checkout of c594477): the slice's RTL at 7b9fdd8 and its layout the same as
in runs 18 to 29, the top's RTL at 8a17cb7, synthesis at b161ad3 and flow
at e3d4f28. The comment below holds the
first 12 digits of each input's SHA-256. The synthesized netlists and the
routed DEFs are the ones whose hashes the passing sign-off reports of both
levels record. The script stops with an error on a netlist or DEF line that
it cannot parse, on a netlist or DEF cut short, on a cell that falls in no
class or in two, and wherever a sum differs from the level's total.

.. Generated by scripts/cell_counts.py from (first 12 digits of each SHA-256):
   build/slice/synth.v 919818f842c6
   build/slice/synth.log c932117e90df
   build/slice/synth_cells.txt 45fc21eea554
   build/slice/3_4_placed.v 62c410bdae47
   build/slice/5_3_final.v bfaefeadec90
   build/slice/5_3_final.def 196fc96e721b
   build/top/synth.v 16c2c5f59b0c
   build/top/synth.log 3f668da4f22e
   build/top/synth_cells.txt e47da8e659a7
   build/top/3_4_placed.v 2f5e972d6166
   build/top/5_3_final.v c09af26150a2
   build/top/5_3_final.def ba2de897d120

Cells by unit at synthesis
~~~~~~~~~~~~~~~~~~~~~~~~~~

Synthesis flattens each level. Registers, clock gates, SRAMs and the kit
cells of the wrappers keep their hierarchical names (``u_bank.*``), and the
"by name" column counts the standard cells among them. The combinational
cells are numbered without a name, so the script assigns each of them by its
connections through other unnamed cells: to the one unit whose named cells
it drives, else to the one unit that it both drives and is driven by, else
to the one unit that drives it. A cell that reaches only ports and block
pins belongs to the level itself. A gate where two or more units still meet
is counted between units. The "sources first" column applies the same rules
in the opposite order. For the five largest units of each level the two
columns differ by at most 4% (the bank's 303 cells), so the split hardly
depends on the rule. They differ most on the reset fan-out, which the
sources-first order gives to the reset register.

``mte_slice`` at synthesis, by unit:

====================================  ======  =========  =======  =============  ========  ======
unit                                   cells  registers  by name  sources first  area um2   share
====================================  ======  =========  =======  =============  ========  ======
test-and-set bank (``u_bank``)         7,674      2,493    2,532          7,371   1,285.3   22.7%
extractor (``u_extract``)              7,479      3,691    3,707          7,389   1,517.8   22.1%
memory interface (``u_mif``)           6,692      1,969    1,969          6,698   1,033.3   19.8%
mark stack (``u_stack``)               5,042      1,907    1,927          5,033     913.6   14.9%
outstanding-object table (``u_oot``)   4,103      1,419    1,451          4,077     719.0   12.1%
header parser (``u_hdr``)              1,666        467      467          1,711     252.4    4.9%
slice registers (``u_regs``)             961        363      377          1,014     169.0    2.8%
``mte_slice`` itself                      14          1        1            338       1.6    0.0%
between units                            244          0        0            244      22.0    0.7%
total                                 33,875     12,310   12,431         33,875   5,913.9  100.0%
====================================  ======  =========  =======  =============  ========  ======

The synthesis log gives 33,879 cells, 12,310 of them registers, and 8,665.8
um2 with the 4 macros, which the table leaves out. Cells by connection:
18,896 by their loads, 1,739 by loads and sources together, 562 by their
sources, 3 reaching only ports and blocks, 244 between units.

The script also checks that the netlist's cell types and counts equal the
synthesis cell report, and that the cell areas with the SRAMs' added equal
the area in the log.

``mte_slice`` itself holds the reset port register ``rst_q_n``, ten
inverters of its fan-out, and the tie cells of ``scan_out[1:0]`` and
``sts_spill_seen``. Of the 244 cells between units, 192 are AND gates of
the registered read data (four 48-bit words) with the reset, which feed both
the stack's landing buffer and the extractor's beat buffer, and 32 lie
between the extractor and the contexts.

The bank, the extractor, the memory interface and the stack hold 79.4% of
the slice's cells. Most of these follow from storage that the plan sizes:

- The bank keeps the valid and dirty bits of its 256 lines in flops (512
  bits, each read by index for the lookup and for the drain scan), four
  miss slots of a 38-bit line address and a 128-bit line (664 bits), the
  eight-entry miss queue and the four-entry input queue of 45-bit references
  (540 bits), and 128-bit registers for the merged line and for the
  write-back data.
- The extractor's beat buffer has 16 slots of 203 bits (four 48-bit words,
  four markable flags, a 5-bit context and a 2-bit header word index), 3,248
  flops, and its single read port selects 207 bits out of 16 slots for both
  the header parse and the extraction.
- The memory interface holds a request for each of five read classes (53
  bits) and two write classes (176 bits), read and write tag tables of 32
  tags that keep the requester's 8-bit id (512 bits, and a 3-bit class per
  read tag), and the 256-bit register of the arriving read beat.
- The stack holds 16 entries of 48 bits in flops (768 bits) and a landing
  buffer of 16 references for fills from memory (768 bits), read through
  three 16-way selections of 48 bits: the top for a pop, the oldest entry
  for a spill to the SRAM and a landing entry for a fill write.
- The outstanding-object table keeps a 45-bit address, a 17-bit range and a
  5-bit beat count for each of its 16 contexts (1,072 bits).

``mte_top`` at synthesis, by unit:

===================================  ======  =========  =======  =============  ========  ======
unit                                  cells  registers  by name  sources first  area um2   share
===================================  ======  =========  =======  =============  ========  ======
memory arbiter (``u_arb``)           10,365      5,238    5,246         10,334   1,924.2   36.0%
crossbar (``u_xbar``)                 7,523      1,954    1,986          7,515   1,129.0   26.2%
root fetch (``u_roots``)              5,408      1,805    1,813          5,332     826.3   18.8%
barrier feed (``u_barrier``)          2,703      1,128    1,144          2,709     513.3    9.4%
registers (``u_regs``)                1,975        723      738          1,997     336.7    6.9%
APB completer (``u_apb``)               291         94       96            290      43.6    1.0%
termination (``u_term``)                236         68       68            218      37.1    0.8%
reset synchronizer (``u_rst_core``)      13          4        6            118       2.0    0.0%
reset synchronizer (``u_rst_apb``)       10          4        6             11       1.7    0.0%
reset clear (``u_rst_apb_clear``)         6          2        4              6       1.0    0.0%
``mte_top`` itself                       33          0        0             33       2.1    0.1%
between units                           199          0        0            199      17.9    0.7%
total                                28,762     11,020   11,107         28,762   4,835.0  100.0%
===================================  ======  =========  =======  =============  ========  ======

The synthesis log gives 28,770 cells, 11,020 of them registers, and 85,421.9
um2 with the 8 macros, which the table leaves out. Cells by connection:
14,076 by their loads, 561 by loads and sources together, 2,786 by their
sources, 33 reaching only ports and blocks, 199 between units.

``mte_top`` itself holds the 16 AND gates that hold the slices' scan
outputs low outside shift (``scan_out[15:0]``), 16 tie cells on constant
outputs (the aligned AXI address bits, the upper ``m_axi_arlen`` bits,
``m_axi_awid[8]``, ``m_axi_wlast`` and ``scan_out[16]``), and one tie cell
on constant inputs of the slices. The crossbar's arbiters take the barrier
feed's lane heads directly and pop them in the same cycle, so gates between
those two units are counted between units.

The arbiter, the crossbar, the root fetch and the barrier feed hold 90.4%
of the top's cells:

- The arbiter registers the read data beside each slice, eight copies of
  the 256-bit beat (2,048 bits) behind the 256-bit register at the R pins,
  and each slice's write request (128-bit data and 44-bit address) and read
  address (43 bits), 1,720 bits in all, before the write gather's AND-OR of
  eight 128-bit words. These take 4,024 of its 5,238 registers.
- The crossbar has eight four-entry queues of 45-bit references (1,440
  bits) and, for each of the eight banks, a round-robin arbiter over 12
  sources with a 12-way selection of a 45-bit reference into the bank's
  output register, of which 42 bits are kept since the owner bits are
  constant for each bank.
- The root fetch buffers eight beats of 196 bits (four 48-bit words and a
  4-bit mask, 1,568 bits), and each entry loads either the arriving beat or
  the next entry as the buffer shifts toward its head.
- The barrier feed holds the 192-bit input register, a 180-bit stage of four
  45-bit references and four lanes of four 45-bit entries (720 bits).

Against the first estimate the slice is 21% over (33,875 for 28,000) and
the top 69% over (28,762 for 17,000). The top's 11,020 registers alone are
65% of its first estimate, and 7,752 of them are the per-slice read and
write registers, the root buffer and the queues of the crossbar and the
lanes, whose sizes the plan sets (eight slices, eight beats, four entries).

Placed cells by class
~~~~~~~~~~~~~~~~~~~~~

The routed netlists leave out taps and fillers, so the script reads the
cells from the DEF and checks that every cell of the netlist is in the DEF
with the same master. Each class is found by name or master. Taps and row
ends come from the tap stage. ``clkbuf_*`` are the clock tree's buffers.
``input*`` and
``output*`` are the port buffers of global placement, and
``scan_out_buffer_*`` those that the scan stitching adds with its scan-out
gates (``scan_out_gate_*``) and lockup latches (``scan_lockup_*``).
``hold*`` come from hold repair. ``rebuffer*``, ``load_slew*`` and
``max_length*`` are the repair's buffers and inverters for slew,
capacitance, wire length and setup, and the name does not tell which repair
placed a ``rebuffer*`` cell. ``spare_*`` are the spare clusters with their
tie cells. The other tie cells are those of synthesis and those that the
electrical repair adds for each load of a constant, named after that load
(``u_slice0_11138``, ``u_hdr.u_type_cache.u_ram_2950``). Fillers are not
counted, and there are no decap cells.

Placed cells by class, from the routed netlists and DEF:

======================================  ==================================  ======  ======  =========================
class                                   names                                slice     top  engine (8 slices and top)
======================================  ==================================  ======  ======  =========================
logic from synthesis                    synthesis names                     33,704  28,744                    298,376
tie cells                               TIEHI, TIELO                            52      93                        509
taps and row ends                       TAP_TAPCELL_ROW_*, PHY_EDGE_ROW_*    2,534   4,154                     24,426
clock tree                              clkbuf_*                               845     583                      7,343
port buffers                            input*, output*, scan_out_buffer_*     665     726                      6,046
hold repair                             hold*                                2,081   5,079                     21,727
rebuffering                             rebuffer*                            2,235  17,068                     34,948
slew and capacitance repair             load_slew*                              27   7,818                      8,034
wire length repair                      max_length*                              0      11                         11
spares                                  spare_*                              1,845   2,310                     17,070
scan lockup latches and scan-out gates  scan_lockup_*, scan_out_gate_*           2      17                         33
total                                                                       43,990  66,603                    418,523
======================================  ==================================  ======  ======  =========================

Not counted: fillers (slice 305,982, top 1,437,414), decaps (slice 0, top 0)
and macros (slice 4, top 8). Synthesized cells kept by name, macros
included: slice 33,710 of 33,879, top 28,769 of 28,770.

Cells other than the synthesized logic and the taps, by stage: present after
placement (3_4_placed), and the difference to the routed count (5_3_final):

======================================  =============  ============  ===========  ==========
class                                   slice, placed  slice, later  top, placed  top, later
======================================  =============  ============  ===========  ==========
tie cells                                          52             0           93           0
clock tree                                          0           845            0         583
port buffers                                      665             0          726           0
hold repair                                         0         2,081            0       5,079
rebuffering                                     1,802           433        9,432       7,636
slew and capacitance repair                         6            21        2,626       5,192
wire length repair                                  0             0            1          10
spares                                          1,845             0        2,310           0
scan lockup latches and scan-out gates              2             0           17           0
======================================  =============  ============  ===========  ==========

The first row is the synthesized logic as routed, with its flops swapped
for scan flops and many cells resized. The 169 synthesized cells not in
the routed slice are 167 inverters and two tie cells; one is not in the
routed top.

Layout adds 10,286 cells to a slice and removes 169, so that the slice
grows by 29.9% from synthesis to the routed layout. The top grows by
131.6% (66,603 routed for 28,762 synthesized), most of it the repair's
buffers. By the placement log, the 9,432 ``rebuffer*`` cells present after
placement come from the timing-driven global placement's own electrical
repair, which reports 989 um2 (17.6%) of added cell area, and the
electrical repair after it inserted 2,630 buffers, close to the 2,626
``load_slew*`` cells present then. After placement the repair on the
global routes met 982 endpoints that missed setup by up to 282 ps (the
long wires between the slices and the strip) and added 7,636 more
``rebuffer*`` cells; 5,192 ``load_slew*`` cells came after placement. The
top of run 19 (flow at 0f3c669) held 4,726 cells fewer (61,877): its
repair after placement met 496 failing endpoints and added 375
``rebuffer*`` cells. The two netlists differ from synthesis on (the
functional constraints that synthesis reads hold the slices' scan outputs
since c612633), and the difference was not traced further.

The whole engine
~~~~~~~~~~~~~~~~

The whole engine against the plan:

============================  ======  ======  =======  ====================
count                          slice     top   engine  of first / corrected
============================  ======  ======  =======  ====================
first estimate                28,000  17,000  241,000
plan corrected at RTL freeze  34,000  29,500  299,000
synthesis                     33,875  28,762  299,762           124% / 100%
placed, taps aside            41,456  62,449  394,097           164% / 132%
placed                        43,990  66,603  418,523           174% / 140%
============================  ======  ======  =======  ====================

At synthesis the engine holds 300,429 cells, 0.5% above the corrected plan
and 25% above the first estimate. Routed, it holds 417,951 cells with taps
and row ends and 393,525 without, which is 40% (32%) above the corrected
plan and 73% (63%) above the 241,000 placed cells of the first estimate.
The corrected plan counted synthesis only and left taps, the clock tree,
port buffers, hold repair and spares to be added. Fillers (305,982 per slice
and 1,440,268 at the top) are not counted in any of these figures.

Floorplan
---------

Slice
~~~~~

The slice is 106.704 um by 192.24 um (aspect 1.80), with a core of
104.544 um by 190.08 um (19,871 um2). Its outline comes from the first
routed slice: cells and taps took 7,696 um2 once the clock tree, the port
buffers and hold repair were in, and the four SRAMs 2,819 um2, so 10,515 um2
at 53% needs a core of 19,840 um2. The placed slice holds about 52% of its
core and the routed one 53%. A width of 95 um would have needed a height over
2:1. The die is a whole number of 0.432 um steps wide (sites, M3 and M5
tracks) and of 2.16 um steps tall (rows, M4 tracks), so the top can place
every copy on its grid.

The SRAMs stand in two columns along the side edges, from the south:

======  =========  ===============================  =====================
column  rotation   SRAMs, south to north            pins face
======  =========  ===============================  =====================
east    R0         256x128 data, 256x64 stack       west, into the core
west    MY         256x32 tags, 128x64 type cache   east, into the core
======  =========  ===============================  =====================

The bank's logic sits between its data and tag SRAMs next to the south pins,
the stack beside its SRAM and the header parser beside the type cache, with
the contexts and extractor in the middle column. Each column starts on an
M4 track so the SRAM pins land on tracks, and the SRAMs of a column stand
2.16 um apart, since the router left an M4 wire too close to an SRAM's
obstruction where two touched. The keep-out around each SRAM is 2.16 um and
row pieces under 14 um are dropped. Every port is on the south
edge on M3 and M5, ``clk`` at its middle and the other 684 between the two
bottom SRAMs, which block M1 to M4 beneath them. Signal routing uses M2 to
M5.

Top
~~~

The eight slices stand in one row, unrotated, above a 56.16 um logic strip
along the south edge, all with their pins facing it. The channels between
slices are 10.368 um (the limit is 12 um) and hold no rows. The die is
952.992 um by 250.56 um. The strip's height is set by the wires that run
along it: the read broadcast, the write gather, the crossbar and the request
buses all pass under the middle slices, and at 38.88 um global routing
found 4,175 nets crossing the strip there against 4,044 tracks. The strip
holds the AXI and barrier registers under their pins, the per-slice
broadcast and request registers beside each slice, the crossbar and arbiter
at the centre, and the APB block, registers and synchronizers at the west
end beside the APB pins. South pins are placed by the frozen order of the
interface specification, each bus from bit 0 at the west, on M5; APB, scan,
clocks and resets are on the west edge on M4. Signal routing uses M2 to M7,
and every switching port has a buffer of its own beside its pin.

Power grid
~~~~~~~~~~

=====  ===============================  =====================================
level  layers                           role
=====  ===============================  =====================================
slice  M1, M2 rails                     standard-cell rows
slice  M5 straps, 0.12 um at 3.456 um   over the whole core and every SRAM,
                                        joined to the SRAMs' M4 supply pins;
                                        the slice's supply pins
top    M5 straps in the strip           rows of the strip
top    M6 straps, 0.288 um at 8.64 um   over the strip and the channels
top    M6 straps, 0.544 um at 4.32 um   over each slice (its macro grid),
                                        joined to the slices' M5 pins
top    M7 straps, 0.544 um at 17.28 um  the top's supply pins; V6 cuts at a
                                        0.078 um pitch to keep V6 spacing
=====  ===============================  =====================================

The 3.456 um M5 pitch puts at least two straps of each net over the narrowest
SRAM (8.36 um). The static-drop budget of 3% is shared as 1.0% inside the
slice (from its M5 pins) and 1.9% at the top (from its M7 pins), with each
SRAM counted at 2 mW and the 256x128 one at 4 mW.

The sign-off drop analysis feeds each slice's current into its M5 pins at
the slice's middle row. With M6 straps only every 8.64 um over the slices,
that current ran up to 1.8 um along the 0.12 um pins and through two-cut V5
arrays, and the top read 2.2% (VDD) and 2.3% (VSS). The wider and denser
pairs over the slices shorten that run and double the cuts; the strip keeps
the wider pitch, since its east-west wires need the M6 tracks.

Scan and spares
~~~~~~~~~~~~~~~

Synthesis maps every flop to DFFHQN (LVT) and keeps the RTL's clock gates;
after the floorplan each flop is replaced by the SDFH of the same drive and
name, on ``scan_en``. After global placement the chains are stitched by
location: two per slice, and at the top chains 0 to 15 run through the slices
and on through the top's ``clk`` flops of the same stripe, with a DLLx1
lockup latch after each slice; chain 16 takes the ``pclk`` flops. Chains
invert at every flop, since SDFH has only QN. A flop that feeds only another
flop's D, as in a synchronizer, is chained right before it. ``scan_out`` is an
AND of the last flop with ``scan_en``, with a port buffer of its own.

Spare cells take about 3% of the cell area at each level, in clusters on a
grid of under 22 um pitch, placed after global placement. A cluster holds
NAND2, NOR2, INV, AND2, OR2, AOI22, AO22 and SDFH, plus a TIELO; ASAP7 has no
MUX2 cell, so an AO22 with the cluster's inverter stands in for one. The SDFH
spares are clocked and chained with D tied low. Two extra clusters of four
sets sit beside the arbiter at the top. Every constant output has a tie cell
of its own, so ``sts_spill_seen`` is a TIELO that b0 can cut above M1 (see
"Revision b0"). The spares are fixed in place once legally placed, so that
neither the placement's improvement nor repair draws a spare flop towards its
chain neighbours.

Clocking
--------

``clk`` enters each slice at the middle of its south edge and the slice
builds its own tree from that pin, of LVT buffers (BUFx24 at the root,
BUFx8 to BUFx16f below), with its clock gates balanced into it. The tree
aims at 40 ps of slew at the register pins and 30 ps of skew. The SRAMs'
clock pins are taken off the clock before the tree is built and each is
joined afterwards to the nearest leaf that no clock gate lies behind; left
on, the tree builder gave them a tree of their own, clocked well ahead of
the flops beside them. After the tree the scan chains are reordered so that
the flops of one leaf follow each other, which cut the links across leaves
(each one a hold risk in shift) from about 12,000 to about 600.

At the top ``clk`` enters on the west edge; one balanced tree feeds the
top's registers, port registers included, and the eight slice clock pins.
The slice's timing view carries its insertion delay (``min_clock_tree_path``
and ``max_clock_tree_path``), and the tree builder places the slice pins
early by it, so slice flops and top registers see one latency. Sign-off
counts port budgets from the mean clock arrival at the top's registers and
wants each port register within 50 ps (5% of the period) of that mean.
``pclk`` has a tree of its own at the APB block.

The latency at SS comes to about 645 ps (integration notes, clock insertion
delay), above the 500 ps aimed at; the slices' pins see the clock at 384 to
425 ps (run 29), and the slices' own trees add the rest. The tree report of
the layout of runs 24 to 28, on which the trials below were made, shows why.
From the clock pin at the west edge the trunk runs 460 um east to the die's
centre and branches from there to the slices' pins; the farthest, slice 7's,
is about 860 um of trunk from the pin, ten buffers of BUFx12f to BUFx16f
about 115 um apart on M6 and M7, which the router chose. Each stage takes 43
to 47 ps at SS, so the slices' pins see the clock at 410 to 445 ps, and the
slices' own trees add about 250 ps (eight levels for 12,535 sinks). The
top's registers are balanced to the slices' flops and so see the same
latency. Three trials of the clock-tree stage on the placed top tested the
trunk: a non-default rule on the upper half of the levels changed nothing
(409 to 710 ps in the tree builder's estimate, as before); BUFx24 among the
trunk's cells gave 427 to 703 ps, with the slices' pins later; BUFx24 at up
to 180 um apart gave 416 to 752 ps. The trunk is at its best spacing for
these cells, and the latency is set by the distance from the west edge and
by the slices' insertion delay, which only a clock pin nearer the centre or
a shallower slice tree would lower. Neither is in revision a0. The flat
timing of both levels measures the difference between the top's registers
and the slices' flops.

The flow's constraints are the functional mode's, with the scan inputs
free so that the paths from them get their hold repair; the clock is
propagated from the tree onward, and the port budgets are read again after
the tree so that they count from the mean arrival.

Layout stages
-------------

Each level runs the same stages, each saving a database that the next one
reads, and each rerun only when the content of its inputs changes. The
slice is routed first; its views from the placed slice serve the top's
synthesis and placement, and those from the routed slice the top's clock
tree and everything after it.

=================  ==========================================================
stage              work
=================  ==========================================================
2_1_floorplan      outline, macros, pins
2_2_scan           flops swapped for their scan twins
2_3_tapcell        taps and row ends
2_4_pdn            power grid
3_1_global         global placement, port buffers, electrical repair
3_2_spares         spare clusters
3_3_chains         scan chains stitched by location
3_4_placed         legal placement
4_1_cts            clock tree, SRAM clocks joined, chains reordered by leaf
4_2_repair         setup and hold repair on the tree
5_1_groute         global route, antenna repair, repair on the routes
5_2_droute         detailed route
5_3_final          repair on extracted wires in rounds, fillers, DEF,
                   netlist, SPEF
6_final            GDS with the cells' and the slice's layouts
=================  ==========================================================

Setup is repaired at SS and hold at FF with both corners loaded; the repair
aims 20 ps past setup and 10 ps past hold on the estimates, and 5 ps each on
the extracted wires. No repair takes out a buffer, so every port keeps the
buffer next to its pin. The slice's timing views are written one corner per
run, from the routed slice with its extracted parasitics and with the clock
port's drive taken off.
