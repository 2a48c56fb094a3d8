Throughput when the stacks spill to memory
==========================================

Run 31 measures a sustained workload whose stacks spill to memory on both
revisions: the top bench's ``spill_workload`` run (tests/README.rst), with
the b0 patch for b0. Heaps 1 to 4 ran on the RTL of 960f435 (``make
bench-own``); heaps 5 to 16 ran on 5f012af's, which differs from it only in
the APB crossing, and heaps 1 to 4 gave the same figures on both. Each heap (``spill_workload_N``,
tests/gen_cases.py) holds 12,000 objects with 2, 3 or 4 references (drawn
evenly) and 0 to 9 primitive words, packed from HEAP_BASE in a 2 MB heap (0.7
to 0.9 MB used); each reference goes to a random object, 2% are unmarkable;
eight types four apart, so that each has a type beat and type-layout cache
entries of its own; 64 roots; CTX_LIMIT 16 and DRAIN with START; every read
and write due 200 cycles after its address handshake, with no jitter and no
back-pressure. Every slice marks about 1,400 objects and spills.

The figure is CYCLES over MARKED. Heaps 1 to 8 are the committed cases; heaps 9
to 16 came from the same generator with seeds 9 to 16, written outside the
repository for this measurement only.

====  ======  =========================  =========================
heap  MARKED  a0: CYCLES, per object,    b0: CYCLES, per object,
              spill writes               spill writes
====  ======  =========================  =========================
1     11,257  41,009  3.64  816          48,025  4.27  784
2     11,218  40,874  3.64  800          47,078  4.20  760
3     11,287  40,252  3.57  800          47,259  4.19  792
4     11,199  41,140  3.67  792          46,701  4.17  776
5     11,239  40,438  3.60  784          48,433  4.31  808
6     11,269  40,247  3.57  824          47,360  4.20  800
7     11,251  40,443  3.59  768          46,744  4.15  800
8     11,292  40,939  3.63  832          48,698  4.31  808
9     11,199  39,325  3.51  768          45,676  4.08  768
10    11,188  39,388  3.52  776          46,133  4.12  792
11    11,222  40,639  3.62  768          47,468  4.23  792
12    11,192  40,567  3.62  792          47,272  4.22  784
13    11,267  40,670  3.61  792          46,604  4.14  816
14    11,215  40,188  3.58  808          46,202  4.12  792
15    11,203  40,551  3.62  768          46,570  4.16  784
16    11,249  40,711  3.62  816          47,667  4.24  768
====  ======  =========================  =========================

a0 gives 3.51 to 3.67 cycles per object, b0 4.08 to 4.31: b0 misses the
requirement's 4.0 on all 16 heaps. The README and signoff/pending give the
figures as bounds for heaps of this description, a0 up to 3.7 and b0 up to
4.4, since other draws of such heaps can exceed the worst of these 16. The bench's default run (heaps 1 to 4,
``make bench-own``) prints ``FIGURE spill_cycles_per_object`` as the worst of
them: 3.67 on a0, 4.27 on b0. On the same build the ``workload`` run still
gives 3.58 on both revisions: it spills too little for b0's change to show.

Cause: in b0 no header read is granted while any slice spills its stack to
memory, and ``sts_spilling`` lasts from a spill's first write request to its
last write response, at least one memory latency. With the eight slices
spilling in turn, header reads are held for a large share of the run. The
hold is the requirements' b0 change itself (respin, change 1), so b0 keeps
it; the miss is listed in signoff/pending and in the README.

How the heap is filled moves both figures. Without primitive words (0.37 MB
used) a0 gave 3.38 to 3.44 and b0 3.95 to 4.03 on four heaps; with 4 to 14
primitive words (1.1 to 1.3 MB) a0 3.73 to 3.85 and b0 4.33 to 4.59; with
objects spread over the whole 2 MB a0 4.19 to 4.30 and b0 4.82 to 4.89 on
four heaps, so a0 too misses 4.0 there. Sixteen further heaps with the
objects placed at random over the whole 2 MB without overlap (0 to 7
primitive words, otherwise as above), measured on the RTL of 5ba9419
outside the numbered runs and not kept, gave a0 3.95 to 4.44 and b0 4.37 to
5.23. The README and signoff/pending therefore give bounds for objects placed
at random over the whole 2 MB: a0 up to 4.5, b0 up to 5.3. The committed
heaps follow the ``workload`` run's 0 to 9 primitive words. The cause of the
rise with the heap's extent, most likely the first fills of more bitmap
lines, was not measured.
