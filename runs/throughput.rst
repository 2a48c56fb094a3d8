Throughput of the workload
==========================

The top bench's ``workload`` run (8,192 objects in 512 KB, 32 types, 0 to 6
references, 64 roots, CTX_LIMIT 16, DRAIN with START, 200-cycle memory) gave
4.24 cycles per object at 029a157 (CYCLES 30,905, MARKED 7,288), against the
target of 4.0; at CTX_LIMIT 8 it gave 6.75.

A per-cycle probe in a copy of the bench split the run:

==============================  ==================  ==================
phase                           before              after
==============================  ==================  ==================
START to first mark             445                 445
ramp to full rate               7,000 (823 marked)  3,750 (479 marked)
steady state                    17,500 (2.87 each)  18,500 (2.84 each)
tail                            2,348 (267 marked)  3,078 (239 marked)
drain to DONE                   4,056               732
CYCLES                          30,904 (4.24)       26,060 (3.58)
==============================  ==================  ==================

Diagnosis:

- In the ramp each slice fetched all 32 types one after the other, about 230
  cycles each, while headers of unfetched types held beat-buffer slots.
- The drain wrote back 64 lines per bank, but each flush held one of the four
  miss slots until its write response, so four write-backs per bank per
  round trip.
- The steady state is bound by the 16-slot beat buffer, as the unit bench's
  measurement of 23.7 cycles per object per slice predicted.

Fixes (4e31a7f): a type miss fills every entry of its 32-byte beat that shares
``type[31:7]``, so the workload needs eight type fetches per slice; drain
write-backs use 32 ids of their own instead of miss slots, with every test
waiting behind them so the DR-5 ordering holds. Cost: about 650 cells per
slice. After: 3.58 cycles per object (CTX_LIMIT 8: 5.95).

Not adopted: installing an all-zero line on the first miss of an index after
START (measured 3.34) relies on software having cleared the bitmap and
removes the fill read that the slice bench expects once per cold line; a
two-beat header read would cost beat-buffer room in the steady state, which
is the bound.
