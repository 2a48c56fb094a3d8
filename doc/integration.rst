Integration notes
=================

These notes are for the chip team that places ``mte_top`` next to the mesh
stop. Ports, registers and protocols are in the interface specification.

Pins
----

The top is a rectangle with its long edge on the south, 952.992 um by
250.56 um in revision a0's layout.

=====  ======  ==============================================================
edge   layer   pins, in order
=====  ======  ==============================================================
south  M5      west to east: ``bar_valid``, ``bar_ready``, ``bar_ref``;
               ``m_axi_arvalid``, ``m_axi_arready``, ``m_axi_arid``,
               ``m_axi_araddr``, ``m_axi_arlen``; ``m_axi_rvalid``,
               ``m_axi_rready``, ``m_axi_rid``, ``m_axi_rdata``,
               ``m_axi_rresp``, ``m_axi_rlast``; ``m_axi_wvalid``,
               ``m_axi_wready``, ``m_axi_wdata``, ``m_axi_wstrb``,
               ``m_axi_wlast``; ``m_axi_awvalid``, ``m_axi_awready``,
               ``m_axi_awid``, ``m_axi_awaddr``; ``m_axi_bvalid``,
               ``m_axi_bready``, ``m_axi_bid``, ``m_axi_bresp``. Each bus
               runs from bit 0 at the west.
west   M4      south to north: ``clk``, ``rst_n``, ``scan_en``,
               ``test_mode``, ``scan_in``, ``scan_out``, ``pclk``,
               ``presetn``, ``psel``, ``penable``, ``pwrite``, ``paddr``,
               ``pwdata``, ``pstrb``, ``pprot``, ``prdata``, ``pready``,
               ``pslverr``, ``irq``
=====  ======  ==============================================================

The south order is frozen from revision a0: b0 and later steppings keep it,
and the flow's target check fails a layout that breaks it. Supply pins are
the M7 straps over the whole die.

Timing at the boundary
----------------------

The AXI ports have 400 ps outside the block and the barrier feed 450 ps,
both counted from the mean clock arrival at the top's registers; APB has
5 ns against ``pclk``. Every AXI and barrier port meets a flop at the pin,
except the AXI ready inputs, which drive only the hold multiplexers of the
output registers.

Resets and clocks
-----------------

``rst_n`` also resets the mesh stop's side of the AXI and barrier ports: the
engine abandons outstanding transactions in reset and keeps RREADY, BREADY
and ``bar_ready`` low. ``clk`` is the DDR5-8000 controller clock at 1:4,
synchronous with the mesh stop; ``pclk`` is asynchronous to it. In shift mode
both run at 100 MHz with ``scan_en`` and ``test_mode`` high; there are 17
chains, 0 to 15 on ``clk`` through the slices and 16 on ``pclk``.

Clock insertion delay
---------------------

``clk`` enters at the west edge and one tree feeds the top's registers and
the eight slices, whose own trees the top's tree balances (the slice's
timing view carries its insertion delay), so that every register of the
engine sees one latency. The mesh stop's clock is to be balanced to the
mean arrival at the top's port registers, from which the port budgets
count. Latency from the ``clk`` pin, midway between the early and late
arrival, on the routed layout's extracted wires (``make clock-report``,
figures from run 34, the layout of the clean-checkout sign-off):

======  ===============  ===============================  =================
corner  port registers,  port registers, below and above  all registers,
        mean (ps)        the mean (ps)                    mean (ps)
======  ===============  ===============================  =================
SS      661.7            17.3 / 6.9                       666.7
TT      510.1            12.0 / 5.7                       513.8
FF      424.8            9.6 / 5.5                        427.9
======  ===============  ===============================  =================

At SS the 713 registers at the AXI and barrier ports lie within 25 ps of
each other, and all 11,192 registers of the top on ``clk`` within 73 ps.
``pclk`` has a tree of its own at the APB block: its 35 port registers see
157.8 ps at SS, 122.3 ps at TT and 101.7 ps at FF, within 1 ps. The SS figure is above the 500 ps that the plan aimed at; the
plan's clocking section gives the cause (the way from the west edge to the
eastern slices, and the slices' own trees).

Revisions a0 and b0
-------------------

b0 is a metal-only respin of a0: the outline, the pins and their order, the
power pins and straps, the clock tree, the scan chains and every cell's
place are a0's, and the GDS of the two differ only on V1 and above. What an
integrator sees differ (interface specification, Revisions): STATUS.SPILL_SEEN
is set by a run's first memory spill and cleared by START (0 in a0), and no
header read is issued on AR while any slice spills its stack to memory. In
the timing views the slice's ``sts_spill_seen`` is a register output in b0
(a constant in a0). ``make handoff`` writes each revision's views under
``build/handoff/a0`` and ``build/handoff/b0``.

Software
--------

Software clears the bitmap before START and reads it after DONE. Barrier
references offered between runs are held (``bar_ready`` low) and marked in
the next run.
