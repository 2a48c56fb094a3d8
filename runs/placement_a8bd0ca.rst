Placement of both levels at a8bd0ca
===================================

Both levels were built from a clean build folder at a8bd0ca (RTL as at
3e628bb) through detailed placement with ``make place-slice place-top
check``. Slack is setup at SS with ideal clocks and placement parasitics;
the placement stage runs no timing repair.

=====================  ==================  ===================
figure                 slice               top
=====================  ==================  ===================
cells at synthesis     33,638              29,492
registers              12,310              11,015
cells after placement  37,106              46,673
SLVT share             3.2%                5.1%
die                    101.52 x 192.24 um  911.52 x 233.28 um
utilization            53.5%               78.1% (slices incl.)
scan flops stitched    12,538              11,269
spares                 3.5%, 21.3 um       3.6%, 21.9 um
worst setup slack      +27.1 ps            -27.9 ps
total negative slack   0                   -314.7 ps
=====================  ==================  ===================

Slice, three worst endpoints:

::

   bi_valid (input)               -> u_bank.u_inq.count[2]      +27.1
   slice_id[1] (input)            -> u_regs.spill_offset[29]    +49.6
   u_bank.u_mshr.request_slot[1]  -> u_bank.u_mshr.rd_addr[46]  +56.2

Top, three worst endpoints, all from one flop:

::

   u_arb.grant_enable -> u_arb.w_issue_addr[15]   -27.9
   u_arb.grant_enable -> u_arb.w_issue_addr[38]   -24.8
   u_arb.grant_enable -> u_arb.w_issue_addr[22]   -23.1

The top's misses are the fan-out of ``u_arb.grant_enable`` into the write
issue register's 48 address flops, driven by SDFHx1 flops from the scan swap
with no repair yet. They lie within the 50 ps that the trial netlist allows
and are left to timing repair after the clock tree.

The respin hook (``make hook-top``): all 17 hook flops are in the placed
netlist, and the worst path from the registered read requests to the
arbiter's issue register has +263.4 ps of setup slack, against the 150 ps
that the b0 change needs.
