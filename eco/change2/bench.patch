--- a/tb/README.rst
+++ b/tb/README.rst
@@ -203 +203,3 @@
-                             be served and counted.
+                             be served and counted. Last, short core resets
+                             near the end of reads and counter writes (see
+                             Answer at a core reset).
@@ -263,6 +265,85 @@
 ``presetn`` in the base_barrier runs with seeds 1 to 12, in Verilator and
 in the four-state simulator.
 
+Answer at a core reset
+----------------------
+
+The short_reset run ends with a sweep of core resets near the ``pclk`` edge
+that raises ``apb_pready``, at which the APB side takes the core's answer. A
+read with no reset first measures that edge from the setup edge. Reads of
+RECORD_BASE, which holds the base of table a, then alternate with writes of
+HIT_COUNT and MISS_COUNT. ``rst_n`` falls at 20 points from one ``clk``
+period after the edge to five periods before it, and at 8 more points every
+two periods up to 20 periods before it, once for a read and once for a
+write. It stays low for 0.5 to 3.1 ns. Each access starts after the notice
+of the previous reset has ended. The run checks that:
+
+- a read ends with PSLVERR and data 0, or without PSLVERR and with the base;
+- PSLVERR comes no earlier than the third ``pclk`` edge after the first
+  ``clk`` edge of the reset, counting the edge that raises ``apb_pready``;
+- the register of the access reads 0 once reads succeed again.
+
+The core raises its reset notice at the first ``clk`` edge of the reset, and
+loads an error answer, with its acknowledge, no earlier than the next one.
+Either passes two ``pclk`` synchronizer stages before the response flop takes
+it. An earlier PSLVERR therefore means that the answer words were loaded
+again after the APB side had taken their acknowledge.
+
+The bench cannot see the answer words themselves. ``tests/answer_watch.sv``
+is bound into the register block by ``make eco2-answer-watch``, which runs
+every run with it on both copies of change 2. At every ``pclk`` edge at
+which the APB side takes the answer words, the words must not have changed
+within one ``clk`` period before it, the bound that the constraints keep on
+paths between the clocks. A change in the time step of the edge counts as
+0 ns. The watch prints the completions it saw and the least time from a
+change of the words to such an edge. A zero-delay simulation cannot show a
+mixed answer or a metastable flop, so the watch stands in for the timing.
+The watch is not part of the signed-off bench, which does not reach inside
+the unit.
+
+One run of each target with seed 1 gave the figures below. In both copies
+the edge that raises ``apb_pready`` came 20 ns after the setup edge, and the
+earliest PSLVERR of the sweep was taken at the third ``pclk`` edge. The sweep
+adds 8 µs of simulated time to the short_reset run.
+
+=====================  =========================  =========================
+figure                 1.0 with change 2          1.1 with change 2
+=====================  =========================  =========================
+reads with PSLVERR     3 of 28                    4 of 28
+writes with PSLVERR    3 of 28                    3 of 28
+watch, completions     881 in all runs, 715 in    1,688 in all runs, 793 in
+                       short_reset                short_reset
+watch, least time      10.118 ns (short_reset)    10.103 ns (short_reset)
+=====================  =========================  =========================
+
+Both checks were seen to fail on the RTL from before change 2, which ``make
+eco2-bench-fails`` makes by taking the change back from each copy. It runs
+short_reset with seed 1 on the bench alone and with the watch, and it fails
+unless the first error of the bench alone comes from the PSLVERR rule and
+the watch reports a violation. Without the change, nearly every trial from
+1.4 ns before the edge on ended with PSLVERR at the first ``pclk`` edge after
+the reset's first ``clk`` edge, until the run stopped at its 20th error, 4.1
+ns before the edge. The watch fails in fewer trials, only where the error
+answer was loaded within a core period of the edge. The PSLVERR rule also
+fails where the words had settled, because answer words must not change
+between the acknowledge that announces them and the edge that takes them
+(specification, Crossings at a reset).
+
+=====  ===============  ====================================================
+RTL    build            first error
+=====  ===============  ====================================================
+1.0    bench            read of RECORD_BASE with ``rst_n`` falling 1.439 ns
+                        before the edge, PSLVERR taken at ``pclk`` edge 1,
+                        1.429 ns after the reset's first ``clk`` edge
+1.0    bench and watch  answer words changed 0.486 ns before a completing
+                        edge (7 such edges, the closest 0.168 ns)
+1.1    bench            write of HIT_COUNT with ``rst_n`` falling 1.439 ns
+                        before the edge, PSLVERR taken at ``pclk`` edge 1,
+                        1.377 ns after the reset's first ``clk`` edge
+1.1    bench and watch  answer words changed 0.434 ns before a completing
+                        edge (6 such edges, the closest 0.250 ns)
+=====  ===============  ====================================================
+
 Release sweeps
 --------------
 
--- a/tb/solleret_itu_tb.sv
+++ b/tb/solleret_itu_tb.sv
@@ -2116,6 +2116,154 @@
       end
     $display("%0d short resets during a write: %0d ended with PSLVERR, %0d without; first clk edge %.3f to %.3f ns after the setup edge",
              short_trials, short_errors, short_trials - short_errors, short_phase_min, short_phase_max);
+    answer_sweep();
+  endtask
+
+  // short core resets near the pclk edge that raises apb_pready, at which the
+  // APB side takes the core's answer
+  localparam int ANSWER_FINE = 20;
+  localparam int ANSWER_COARSE = 8;
+
+  realtime pclk_edge_times[$];
+  realtime ready_time = -1;
+  real     answer_offset = -1.0;
+  int      answer_reads = 0;
+  int      answer_read_errors = 0;
+  int      answer_writes = 0;
+  int      answer_write_errors = 0;
+  int      answer_least_edges = -1;
+
+  always @(posedge pclk) begin
+    pclk_edge_times.push_back($realtime);
+    if (pclk_edge_times.size() > 32)
+      void'(pclk_edge_times.pop_front());
+  end
+
+  always @(posedge apb_pready)
+    ready_time = $realtime;
+
+  function automatic realtime first_clk_edge_after(realtime moment);
+    foreach (clk_edge_times[i])
+      if (clk_edge_times[i] > moment)
+        return clk_edge_times[i];
+    return -1.0;
+  endfunction
+
+  function automatic int pclk_edges_between(realtime first, realtime last);
+    int count;
+    count = 0;
+    foreach (pclk_edge_times[i])
+      if (pclk_edge_times[i] > first && pclk_edge_times[i] <= last)
+        count++;
+    return count;
+  endfunction
+
+  // without a reset the trial measures the edge from the setup edge
+  task automatic answer_trial(bit write, logic [11:0] address, bit with_reset, real lead, real length);
+    logic [31:0] data;
+    logic [31:0] value;
+    bit error;
+    bit abandoned;
+    realtime setup;
+    realtime fall;
+    realtime first_edge;
+    int edges;
+    int polls;
+    string what;
+
+    if (!write && current_table < 0)
+      write_base(TABLE_A);
+    repeat (4) @(posedge pclk);
+    data = 32'hC3C3_0000 + 32'(answer_reads + answer_writes);
+    what = $sformatf("%s %h with rst_n falling %.3f ns before the edge that raises apb_pready, low for %.1f ns",
+                     write ? $sformatf("write of %h to", data) : "read of", address, lead, length);
+    fork
+      apb_access(write, address, data, value, error, abandoned);
+    join_none
+    @(apb_setup_edge);
+    setup = $realtime;
+    fall = -1.0;
+    if (with_reset) begin
+      #(answer_offset - lead);
+      set_rst_n(0);
+      fall = $realtime;
+      #(length);
+      set_rst_n(1);
+    end
+    wait (!apb_busy);
+    #0.001;
+
+    if (abandoned || ready_time <= setup) begin
+      fail({what, ": the access did not complete"});
+      return;
+    end
+    if (!with_reset) begin
+      answer_offset = ready_time - setup;
+      if (error || value !== table_base[TABLE_A])
+        fail($sformatf("read of %h with no reset: PSLVERR %0d with %h", address, error, value));
+      return;
+    end
+
+    // a read ends with PSLVERR and 0, or normally with the base
+    if (write) begin
+      answer_writes++;
+      answer_write_errors += int'(error);
+    end
+    else begin
+      answer_reads++;
+      answer_read_errors += int'(error);
+      if (error ? value !== 32'h0 : value !== table_base[TABLE_A])
+        fail($sformatf("%s: PSLVERR %0d with %h, expected PSLVERR with 0 or %h without", what, error, value,
+                       table_base[TABLE_A]));
+    end
+
+    // the reset notice rises at the reset's first clk edge and an error
+    // answer's acknowledge later. Each crosses two pclk stages before the
+    // response flop takes it, at the third pclk edge after that clk edge
+    if (error) begin
+      first_edge = first_clk_edge_after(fall);
+      edges = pclk_edges_between(first_edge, ready_time);
+      if (answer_least_edges < 0 || edges < answer_least_edges)
+        answer_least_edges = edges;
+      if (first_edge < 0.0 || edges < 3)
+        fail($sformatf("%s: PSLVERR taken at pclk edge %0d from the reset's first clk edge, %.3f ns after it, so the error did not cross a synchronizer",
+                       what, edges, ready_time - first_edge));
+    end
+
+    // the APB side answers with PSLVERR until it sees the notice end
+    polls = 0;
+    do begin
+      apb_access(0, address, 0, value, error, abandoned);
+      polls++;
+    end while (error && polls < 40);
+    if (error)
+      fail($sformatf("%s: %0d reads after the reset ended with PSLVERR", what, polls));
+    else if (value !== 32'h0)
+      fail($sformatf("%s: %h reads %h after the reset", what, address, value));
+  endtask
+
+  task automatic answer_sweep();
+    real lengths[4] = '{0.5, 0.9, 1.7, 3.1};
+    logic [11:0] counters[2] = '{HIT_COUNT, MISS_COUNT};
+    int round;
+    bit write;
+    real lead;
+
+    // rst_n falls from 1 clk period after the edge to 5 periods before it in
+    // fine steps, then every 2 periods up to 20 periods before it
+    for (int step = -1; step < 2 * (ANSWER_FINE + ANSWER_COARSE); step++) begin
+      round = step < 0 ? 0 : step / 2;
+      write = step >= 0 && step % 2 == 1;
+      if (round < ANSWER_FINE)
+        lead = period_ns * (-1.0 + 6.0 * real'(round) / real'(ANSWER_FINE - 1));
+      else
+        lead = period_ns * (6.0 + 2.0 * real'(round - ANSWER_FINE));
+      answer_trial(write, write ? counters[round % 2] : RECORD_BASE, step >= 0, lead,
+                   lengths[(round + 2 * int'(write)) % 4]);
+    end
+    $display("%0d short core resets from %.3f ns before to %.3f ns after the pclk edge that raises apb_pready, %.1f ns after the setup edge: %0d reads of RECORD_BASE, %0d with PSLVERR; %0d counter writes, %0d with PSLVERR; PSLVERR at pclk edge %0d at the earliest from the reset's first clk edge",
+             answer_reads + answer_writes, 20.0 * period_ns, period_ns, answer_offset, answer_reads, answer_read_errors,
+             answer_writes, answer_write_errors, answer_least_edges);
   endtask
 
   task automatic run_test(string name);
