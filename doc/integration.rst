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

Software
--------

Software clears the bitmap before START and reads it after DONE. Barrier
references offered between runs are held (``bar_ready`` low) and marked in
the next run.
