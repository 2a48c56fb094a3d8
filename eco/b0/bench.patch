--- a/tb/mte_top_tb.sv
+++ b/tb/mte_top_tb.sv
@@ -265,6 +265,9 @@
   logic [47:0] progress_first = '0;
   logic [47:0] progress_low = '0;
   logic [47:0] progress_high = '0;
+  logic [8:0]  spill_model = '0;       // bit 8: the model's mask of slices that may spill is given
+  logic [47:0] header_low = '0;
+  logic [47:0] header_high = '0;
 
   // run state
   bit          run_irq_en = 0;
@@ -307,6 +310,9 @@
     progress_first = cfg[21][47:0];
     progress_low = cfg[22][47:0];
     progress_high = cfg[23][47:0];
+    spill_model = cfg[24][8:0];
+    header_low = cfg[25][47:0];
+    header_high = cfg[26][47:0];
     if (heap_limit <= heap_base || bitmap_line_count == 0)
       bench_fail($sformatf("case %s: configuration file missing or empty", name));
     if (image_count > IMAGE_DEPTH || line_count > LINE_DEPTH || beat_count > BEAT_DEPTH)
@@ -332,6 +338,7 @@
     check_spill_size = {spill_size[31:4], 4'h0};
     axi_check.set_layout(heap_base, heap_limit, type_base, root_base, root_count, type_once_low, type_once_high,
                          progress_first, progress_low, progress_high);
+    axi_check.set_header_window(header_low, header_high);
     $display("CASE %s: %0d words, %0d objects expected marked, %0d dropped, %0d barrier beats",
              name, image_count, expected_marked, expected_dropped, beat_count);
   endtask
@@ -415,6 +422,7 @@
       irq_before = irq;
       read_start = cycle;
       apb.read(STATUS, status);
+      check_spill_flags(status);
       status_seen |= status;
       if ((status & (STATUS_DONE | STATUS_ERROR)) != 0) break;
       last_busy_cycle = read_start;
@@ -431,6 +439,7 @@
     // BUSY stays until no AR or AW is outstanding
     while ((status & STATUS_BUSY) != 0) begin
       apb.read(STATUS, status);
+      check_spill_flags(status);
       status_seen |= status;
       if (cycle - done_seen_cycle > 100000) bench_fail("BUSY still set 100000 cycles after the run ended");
     end
@@ -441,6 +450,14 @@
     if (run_irq_en) serve_expect_irq(1'b1, "after the run ended");
   endtask
 
+  // SPILL_SEEN is set with the first SPILL_ACTIVE of a run and kept until START
+  function automatic void check_spill_flags(input logic [31:0] status);
+    if ((status & STATUS_SPILL_ACTIVE) != 0 && (status & STATUS_SPILL_SEEN) == 0)
+      bench_fail($sformatf("case %s: STATUS 0x%03h has SPILL_ACTIVE without SPILL_SEEN", case_name, status));
+    if ((status_seen & STATUS_SPILL_SEEN) != 0 && (status & STATUS_SPILL_SEEN) == 0)
+      bench_fail($sformatf("case %s: SPILL_SEEN fell during the run (STATUS 0x%03h)", case_name, status));
+  endfunction
+
   task automatic serve_expect_irq(input logic level, input string what);
     int waited;
     waited = 0;
@@ -471,6 +488,25 @@
     end
   endfunction
 
+  // SPILL_SEEN after a run: 1 exactly when some slice wrote its spill area.
+  // The model gives the slices that mark enough objects to spill at all.
+  task automatic check_spill_seen(input logic [31:0] status, input string what);
+    logic [7:0] spilled;
+    spilled = '0;
+    for (int s = 0; s < 8; s++) spilled[s] = axi_check.spill_writes_by[s] != 0;
+    $display("SPILL %s: SPILL_SEEN %0d, spill writes %0d, slices 0x%02h; the model's slices that may spill %s",
+             case_name, (status & STATUS_SPILL_SEEN) != 0, axi_check.spill_writes, spilled,
+             spill_model[8] ? $sformatf("0x%02h", spill_model[7:0]) : "not given");
+    if (((status & STATUS_SPILL_SEEN) != 0) != (spilled != 0))
+      bench_fail($sformatf("case %s: SPILL_SEEN %0d %s with %0d spill writes", case_name,
+                           (status & STATUS_SPILL_SEEN) != 0, what, axi_check.spill_writes));
+    if (spill_model[8] && (spilled & ~spill_model[7:0]) != 0)
+      bench_fail($sformatf("case %s: slices 0x%02h spilled, the model allows 0x%02h", case_name, spilled,
+                           spill_model[7:0]));
+    if (spilled == 0 && (status_seen & STATUS_SPILL_SEEN) != 0)
+      bench_fail($sformatf("case %s: SPILL_SEEN read 1 in a run without a spill write", case_name));
+  endtask
+
   // After DONE: STATUS, counters, the bitmap in memory and the fills per line.
   task automatic serve_check_results(input bit clear = 1);
     logic [31:0]  status;
@@ -483,9 +519,9 @@
     if ((status & (STATUS_DONE | STATUS_ERROR | STATUS_READ_ERROR | STATUS_WRITE_ERROR | STATUS_OVERFLOW | STATUS_BUSY))
         != STATUS_DONE)
       bench_fail($sformatf("case %s: STATUS 0x%03h after the run, expected DONE alone", case_name, status));
-    if ((status & (STATUS_SPILL_ACTIVE | STATUS_SPILL_SEEN)) != 0 || (status & ~STATUS_DEFINED) != 0)
-      bench_fail($sformatf("case %s: STATUS 0x%08h has spill or undefined bits after the run", case_name, status));
-    if ((status_seen & STATUS_SPILL_SEEN) != 0) bench_fail("STATUS.SPILL_SEEN read 1 in revision a0");
+    if ((status & STATUS_SPILL_ACTIVE) != 0 || (status & ~STATUS_DEFINED) != 0)
+      bench_fail($sformatf("case %s: STATUS 0x%08h has SPILL_ACTIVE or undefined bits after the run", case_name, status));
+    check_spill_seen(status, "after the run");
 
     apb.read(MARKED, read_marked);
     apb.read(DROPPED, read_dropped);
@@ -945,12 +981,45 @@
     logic [31:0] data;
     watchdog_cycles = 300000;
 
-    // spill to memory and fill back
-    run_case("spill_memory", 0, 4);
+    // spill to memory and fill back; header reads wait while any slice
+    // spills, and every read below the hubs is a header read
+    load_case("spill_hold");
+    if (header_high == 0) bench_fail("spill_hold: no header window in the case");
+    program_case();
+    clear_bitmap();
+    start_run(1'b1, 1'b1);
+    wait_end(400000, 4);
+    $display("spill_hold: %0d header reads, %0d while spill writes were outstanding, %0d after the first spill; %0d spill windows of %0d cycles in all",
+             axi_check.header_reads, axi_check.header_reads_in_spill, axi_check.header_reads_after_spill,
+             axi_check.spill_windows, axi_check.spill_window_cycles);
+    check_results(1'b0);
     if (axi_check.spill_writes_by[0] == 0 || axi_check.spill_writes_by[3] == 0 || axi_check.spill_reads == 0)
-      bench_fail($sformatf("spill_memory: %0d and %0d spill writes by slices 0 and 3 and %0d reads, expected all",
+      bench_fail($sformatf("spill_hold: %0d and %0d spill writes by slices 0 and 3 and %0d reads, expected all",
                            axi_check.spill_writes_by[0], axi_check.spill_writes_by[3], axi_check.spill_reads));
     if ((status_seen & STATUS_SPILL_ACTIVE) == 0) bench_fail("STATUS.SPILL_ACTIVE never read 1 during a memory spill");
+    if (axi_check.header_reads_in_spill != 0)
+      bench_fail($sformatf("spill_hold: %0d header reads issued while a slice spilled, the first at %s",
+                           axi_check.header_reads_in_spill, axi_check.first_held_read));
+    if (axi_check.spill_windows == 0 || axi_check.header_reads_after_spill == 0)
+      bench_fail("spill_hold: no header read after a spill window: the test is not testing");
+
+    // SPILL_SEEN stays after DONE is cleared and ignores writes
+    clear_done();
+    apb.read(STATUS, data);
+    if ((data & STATUS_SPILL_SEEN) == 0) bench_fail("SPILL_SEEN cleared with DONE");
+    apb.write(STATUS, STATUS_SPILL_SEEN);
+    apb.read(STATUS, data);
+    if ((data & STATUS_SPILL_SEEN) == 0) bench_fail("SPILL_SEEN cleared by a write of 1");
+
+    // START clears it, and a run that cannot spill leaves it clear
+    load_case("errors");
+    program_case();
+    clear_bitmap();
+    start_run(1'b1, 1'b1);
+    apb.read(STATUS, data);
+    if ((data & STATUS_SPILL_SEEN) != 0) bench_fail($sformatf("STATUS 0x%03h after START: SPILL_SEEN not cleared", data));
+    wait_end(100000);
+    check_results();
 
     // spill area overflow stops the run with an error
     load_case("spill_overflow");
@@ -962,6 +1031,8 @@
         != (STATUS_ERROR | STATUS_OVERFLOW))
       bench_fail($sformatf("STATUS 0x%03h after a spill area overflow", final_status));
     if (axi_check.spill_writes == 0) bench_fail("spill_overflow: no spill write before the overflow");
+    if ((final_status & STATUS_SPILL_SEEN) == 0)
+      bench_fail($sformatf("STATUS 0x%03h after a spill area overflow: SPILL_SEEN clear", final_status));
     repeat (300) @(posedge clk);
     apb.write(STATUS, STATUS_ERROR);
     apb.read(STATUS, data);
--- a/tb/mte_top_tb_axi_checker.sv
+++ b/tb/mte_top_tb_axi_checker.sv
@@ -61,6 +61,7 @@
   int unsigned  read_ids [logic [8:0]];
   read_record_t read_records [logic [8:0]][$];
   logic [43:0]  write_records [logic [8:0]][$];
+  bit           write_to_spill [logic [8:0]][$];
   logic [47:0]  unpaired_addresses [$];
   logic [255:0] unpaired_data [$];
   logic [31:0]  unpaired_strobes [$];
@@ -76,6 +77,8 @@
   logic [47:0]  progress_first = '0;     // read before the last read of the progress area
   logic [47:0]  progress_low = '0;
   logic [47:0]  progress_high = '0;
+  logic [47:0]  header_low = '0;         // every read in this window is a header read
+  logic [47:0]  header_high = '0;
 
   // per-run statistics, cleared by new_run
   longint       cycle = 0;
@@ -90,6 +93,16 @@
   longint       progress_first_cycle = 0;
   longint       progress_last_cycle = 0;
 
+  // spill windows: from a spill write's AW until no spill write is outstanding
+  int unsigned  spill_outstanding = 0;
+  int unsigned  spill_windows = 0;
+  longint       spill_window_start = 0;
+  longint       spill_window_cycles = 0;
+  int unsigned  header_reads = 0;
+  int unsigned  header_reads_in_spill = 0;
+  int unsigned  header_reads_after_spill = 0;
+  string        first_held_read = "";
+
   function automatic void new_run();
     fills.delete();
     type_reads.delete();
@@ -101,6 +114,17 @@
     spill_writes_by = '{default: 0};
     progress_first_cycle = 0;
     progress_last_cycle = 0;
+    spill_windows = 0;
+    spill_window_cycles = 0;
+    header_reads = 0;
+    header_reads_in_spill = 0;
+    header_reads_after_spill = 0;
+    first_held_read = "";
+  endfunction
+
+  function automatic void set_header_window(logic [47:0] low, logic [47:0] high);
+    header_low = low;
+    header_high = high;
   endfunction
 
   // Objects lie in the heap with up to 65,535 reference words below them;
@@ -170,6 +194,8 @@
     read_ids.delete();
     read_records.delete();
     write_records.delete();
+    write_to_spill.delete();
+    spill_outstanding = 0;
     unpaired_addresses.delete();
     unpaired_data.delete();
     unpaired_strobes.delete();
@@ -199,6 +225,17 @@
       else type_reads[{source, araddr[47:5]}] = 1;
     end
     if (progress_first != 0 && araddr == progress_first && progress_first_cycle == 0) progress_first_cycle = cycle;
+    if (araddr >= header_low && araddr < header_high) begin
+      header_reads++;
+      if (spill_outstanding > 0) begin
+        if (header_reads_in_spill == 0)
+          first_held_read = $sformatf("%s from source %0d at cycle %0d, spill writes outstanding since cycle %0d",
+                                      hex48(araddr), source, cycle, spill_window_start);
+        header_reads_in_spill++;
+      end else if (spill_windows > 0) begin
+        header_reads_after_spill++;
+      end
+    end
     if (progress_first != 0 && araddr < progress_high && araddr + 48'(32 * (int'(arlen) + 1)) > progress_low)
       progress_last_cycle = cycle;
 
@@ -255,10 +292,16 @@
     end else if (spill_size != 0 && awaddr >= area && awaddr < area + 48'(spill_size)) begin
       spill_writes++;
       spill_writes_by[source[2:0]]++;
+      if (spill_outstanding == 0) begin
+        spill_windows++;
+        spill_window_start = cycle;
+      end
+      spill_outstanding++;
     end else begin
       bench_fail($sformatf("slice %0d writes %s outside the bitmap and its spill area", source, hex48(awaddr)));
     end
     write_records[awid].push_back(awaddr[47:4]);
+    write_to_spill[awid].push_back(!in_bitmap(awaddr));
     unpaired_addresses.push_back(awaddr);
   endfunction
 
@@ -283,6 +326,10 @@
       bench_fail($sformatf("write response with bid 0x%03h and no write outstanding", bid));
     line = write_records[bid].pop_front();
     if (writes_out.exists(line) && writes_out[line] > 0) writes_out[line]--;
+    if (write_to_spill[bid].pop_front() && spill_outstanding > 0) begin
+      spill_outstanding--;
+      if (spill_outstanding == 0) spill_window_cycles += cycle - spill_window_start;
+    end
   endfunction
 
   // CHECKS EACH CYCLE
--- a/tb/mte_slice_tb.sv
+++ b/tb/mte_slice_tb.sv
@@ -322,6 +322,11 @@
   int     spill_fall_min;
   int     spill_fall_max;
 
+  // spill-seen flag: set in the cycle after sts_spilling, clear from the
+  // second cycle after ctl_start
+  bit     spill_seen_expected;
+  bit     start_last;
+
   // FUNCTIONS
   task automatic fail(input string message);
     failures++;
@@ -814,8 +819,11 @@
     int offset;
     if (scan_out != 2'b00)
       fail($sformatf("scan_out %b while scan_en is 0", scan_out));
-    if (sts_spill_seen)
-      fail("sts_spill_seen is 1 in revision a0");
+    if (sts_spill_seen !== spill_seen_expected)
+      fail($sformatf("sts_spill_seen %b, expected %b from sts_spilling and ctl_start", sts_spill_seen,
+                     spill_seen_expected));
+    spill_seen_expected = !start_last && (spill_seen_expected || sts_spilling);
+    start_last = ctl_start;
     if (sts_marked) begin
       phase_marked++;
       if (sts_idle)
@@ -903,10 +911,10 @@
 
   task automatic check_reset_outputs();
     if (mrd_valid || mwr_valid || xo_valid || bi_credit || sts_marked || sts_tested ||
-        sts_dropped != 3'd0 || sts_spilling || sts_error || scan_out != 2'b00)
-      fail($sformatf("an output is active in reset cycle %0d (read %b write %b xo %b bi_credit %b marked %b tested %b dropped %0d spilling %b error %b scan_out %b)",
+        sts_dropped != 3'd0 || sts_spilling || sts_spill_seen || sts_error || scan_out != 2'b00)
+      fail($sformatf("an output is active in reset cycle %0d (read %b write %b xo %b bi_credit %b marked %b tested %b dropped %0d spilling %b spill seen %b error %b scan_out %b)",
                      reset_cycles, mrd_valid, mwr_valid, xo_valid, bi_credit, sts_marked, sts_tested, sts_dropped,
-                     sts_spilling, sts_error, scan_out));
+                     sts_spilling, sts_spill_seen, sts_error, scan_out));
   endtask
 
   task automatic clear_transfers();
@@ -960,6 +968,8 @@
       spill_window_fall = -1000;
       spill_status_rise = -1000;
       spill_status_fall = -1000;
+      spill_seen_expected = 1'b0;
+      start_last = 1'b0;
       mrd_gnt <= 1'b0;
       mwr_gnt <= 1'b0;
       mrs_valid <= 1'b0;
@@ -1215,10 +1225,12 @@
       fail("no stack spill to memory in a case built to spill");
     if (expect_spill == 0 && phase_spill_writes != 0)
       fail($sformatf("%0d spill writes in a case that must not spill", phase_spill_writes));
+    if (sts_spill_seen != (phase_spill_writes != 0))
+      fail($sformatf("sts_spill_seen %b at the end of a run with %0d spill writes", sts_spill_seen, phase_spill_writes));
 
-    $display("phase %0d %s: %0d cycles, marked %0d, tested %0d, dropped %0d, foreign %0d, lines %0d, reads %0d, writes %0d, spill writes %0d",
+    $display("phase %0d %s: %0d cycles, marked %0d, tested %0d, dropped %0d, foreign %0d, lines %0d, reads %0d, writes %0d, spill writes %0d, spill seen %b",
              phase, step_name, cycle - phase_start_cycle, phase_marked, phase_tested, phase_dropped,
-             expect_foreign.size(), lines_checked, phase_reads, phase_writes, phase_spill_writes);
+             expect_foreign.size(), lines_checked, phase_reads, phase_writes, phase_spill_writes, sts_spill_seen);
     if (phase_spill_writes != 0)
       $display("phase %0d sts_spilling offsets from the port window: rise %0d..%0d, fall %0d..%0d cycles",
                phase, spill_rise_min, spill_rise_max, spill_fall_min, spill_fall_max);
--- a/tests/README.rst
+++ b/tests/README.rst
@@ -53,9 +53,14 @@
   number of reachable objects and DROPPED the model's count.
 - CYCLES lies within the window that the bench saw from the START write to
   the STATUS read that found DONE.
-- STATUS after DONE holds DONE alone; BUSY clears only with no AXI
-  transaction outstanding; SPILL_SEEN reads 0 (revision a0); ``irq`` follows
-  IRQ_EN and DONE or ERROR, and falls when they are cleared.
+- STATUS after DONE holds DONE and SPILL_SEEN alone; BUSY clears only with
+  no AXI transaction outstanding; ``irq`` follows IRQ_EN and DONE or ERROR,
+  and falls when they are cleared.
+- SPILL_SEEN (revision b0) after the run is 1 exactly when some slice wrote
+  its spill area in the run, and every slice that did is one that the
+  model allows to spill (where the case gives the model's mask). No STATUS
+  read of the run has SPILL_ACTIVE without SPILL_SEEN, and none reads
+  SPILL_SEEN 0 after one has read it 1.
 - AXI: no burst crosses 4 KB, ``arlen`` at most 15, addresses aligned,
   valid held with a stable payload until ready, ``wstrb`` and both halves of
   ``wdata`` as specified, RREADY and BREADY 0 in core reset and 1 outside it,
@@ -130,10 +135,18 @@
                            and misses and evictions run while the stacks are
                            deep (DR-4); one packed target in three leads to a
                            leaf of its own, so a stack entry lost or corrupted
-                           leaves a leaf unmarked; the same with a 64-byte
-                           spill area: overflow, ERROR, STATUS bit 10, IRQ;
-                           then heaps ``spill_slice_0`` to ``_7``, in each of
-                           which one slice alone spills to memory
+                           leaves a leaf unmarked. Revision b0 (DR-8): no
+                           header read is issued while a spill write is
+                           outstanding, and header reads go on after the
+                           spill (case ``spill_hold``, whose reads below the
+                           hubs are all header reads); SPILL_SEEN stays 1
+                           after DONE is cleared and after a write of 1; the
+                           next START clears it and a run without a spill
+                           leaves it 0; the same heap with a 64-byte spill
+                           area: overflow, ERROR, STATUS bit 10, IRQ, and
+                           SPILL_SEEN; then heaps ``spill_slice_0`` to
+                           ``_7``, in each of which one slice alone spills to
+                           memory and SPILL_SEEN shows its flag
 ``+test=bank``             barrier beats that put A,A; A,B,A; A,X,A' (B and X
                            near and far, cold and cached lines, across lanes
                            and in consecutive beats) on one bank (DR-2);
@@ -183,5 +196,5 @@
                            response order
 =========================  ====================================================
 
-The design review's findings DR-8 (the b0 arbiter change), DR-10 (slice area)
-and DR-11 (clock skew) are not covered by these runs.
+The design review's findings DR-10 (slice area) and DR-11 (clock skew) are
+not covered by these runs.
