First placement of the slice
============================

The first synthesis gave 33,657 cells (11,974 registers, 8,561 um2 of cell
area). The outline was set from it at 53%: 101.52 um by 192.24 um. The
first detailed placement (run 1) missed setup by 107.8 ps, with a TNS of
-188 ns:

::

   Startpoint: rst_n (input port clocked by clk)
   Endpoint: u_extract.alloc[14]$_SDFF_PP0_
     700.0  700.0 v input external delay
   ...   1053.9 v u_extract.alloc[14]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)
                             -107.8   slack (VIOLATED)

The slice's ``rst_n`` went from its pin straight into the synchronous reset
logic of some 12,000 flops, after 700 ps outside the slice. Every other port
meets a flop at its pin, and the reset should too. ``mte_slice`` now
registers ``rst_n`` in one flop and drives every unit from it; the slice
leaves reset one cycle later, which the interface specification states.

Run 2, with the reset register, met setup with +65.4 ps and no failing
endpoint.

=======  =========  ========  =============
run      WNS (ps)   TNS (ns)  area (um2)
=======  =========  ========  =============
1        -107.8     -188.1    10,076
2        +65.4      0         10,042
=======  =========  ========  =============
