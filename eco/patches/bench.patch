--- a/tb/README.rst
+++ b/tb/README.rst
@@ -55,6 +55,13 @@
 the unit must take and drop: a repeat of a beat already taken, beat number 3,
 and beats for lines that are not pending.
 
+For the cache disable cases the model can hold back one beat number while it
+sends the others, and it can alternate the tables. While it alternates, the
+requests for one instance return that instance's record of table a and of
+table b in turn, starting with the table at the base in force, so that each
+request for an instance carries another version of its record than the one
+before it.
+
 Checks
 ------
 
@@ -82,6 +89,20 @@
 every later ray, and a completed INVALIDATE write narrows the set of later
 rays to the records at the current base.
 
+CACHE_DISABLE (CONTROL bit 0) changes which fill a ray reads, never its
+result, so the expected results stay those of the reference model. While the
+bit is known to be set, a ray accepted from then on is looked up with the bit
+set and reads a fill requested after its lookup. It must therefore be served
+from the records at the current base as the L1 holds them when the ray is
+accepted, and later rewrites are added as for every ray held. The bit is
+known to be set from the completing edge of a write with bit 0 set up to the
+setup edge of a write with bit 0 clear, or to a core reset. From that setup
+edge on, every ray held may again be served from any record since the last
+invalidate, because a ray still in the input registers or waiting for a lock
+can be looked up after the write takes effect. While the L1 alternates, the
+k-th ray accepted on an instance must be served from the k-th request for
+that instance.
+
 The hit latency is counted from the accepting edge as edge 0 to the first
 edge with ``res_valid`` high, for rays accepted with nothing else held. These
 port rules are checked in every run:
@@ -136,25 +157,38 @@
 conflict       conflict      Twelve instances on three cache indices, first
                              in file order with a slow L1 so that lines are
                              pending or have readers, then in runs of one to
-                             three rays per instance. Then two sweeps on an
-                             index with three instances (see Release
-                             sweeps).
+                             three rays per instance. The runs are repeated
+                             with CACHE_DISABLE set and a slow L1, where
+                             every ray must count as a miss and every
+                             instance must get exactly one line request per
+                             ray. Then two sweeps on an index with three
+                             instances (see Release sweeps).
 apb            workload      Every register after reset, PSLVERR for unmapped
-                             and unaligned addresses and STATUS writes, with
-                             no effect, a ray held back until RECORD_BASE is
-                             written, exact hit and miss counts for one ray at
-                             a time, INVALIDATE bit 0, counter writes and
-                             wrap, a counter read and write in a stream of
-                             hits, and accesses during a core reset (PSLVERR,
-                             at most one wait state, reads of 0, no effect).
+                             and unaligned addresses (0x015 to 0x017 among
+                             them) and STATUS writes, with no effect, CONTROL
+                             after writes of six patterns (bit 0 read back,
+                             bits 31:1 read 0), a ray held back until
+                             RECORD_BASE is written, exact hit and miss
+                             counts for one ray at a time, then 40 rays on
+                             four instances with CACHE_DISABLE set (each a
+                             miss with its own request, in order) and 16 with
+                             it clear again (the lines left valid hit),
+                             INVALIDATE bit 0, counter writes and wrap, a
+                             counter read and write in a stream of hits, and
+                             accesses during a core reset (PSLVERR, at most
+                             one wait state, reads of 0, no effect), which
+                             also clears CONTROL.
 invalidate     tables        Base switches and invalidates in mid-traffic
-                             between two tables. Then, with the table
+                             between two tables, with CACHE_DISABLE set and
+                             cleared among them. Then, with the table
                              rewritten in place before each invalidate, an
                              invalidate over a pending line held by the L1,
                              over a valid line with 60 readers, over lines
                              with some beats written, and within a full-rate
                              burst of hits on lines with no readers and takes
-                             of empty lines.
+                             of empty lines. Then the cache disable cases
+                             over valid, pending and stale lines (see Cache
+                             disable).
 base_barrier   tables        The case of a ray parked on a locked index at a
                              base write, twice. Instance 5 is pending with
                              its beats held by the L1 and a ray on instance
@@ -168,48 +202,62 @@
                              invalidate, the second time not. A third write
                              is dropped by an APB reset during its wait (see
                              Dropped base write), and a fourth repeats the
-                             case. Then all rays
-                             and a copy of each on a second instance of its
-                             index, shuffled, with a slow L1, back-pressure
-                             and a base write every 100 to 500 cycles. Rays
-                             on instances 5 and 69 and the second instances
-                             are copies of rays of the set under another
-                             number.
+                             case. Then all rays and a copy of each on a
+                             second instance of its index, shuffled, with a
+                             slow L1, back-pressure and a base write every
+                             100 to 500 cycles, with CACHE_DISABLE toggled
+                             after about a third of them. Rays on instances 5
+                             and 69 and the second instances are copies of
+                             rays of the set under another number.
 core_reset     workload      Three core resets in mid-traffic at a random
-                             phase, one long enough for APB accesses to fail,
+                             phase, with CACHE_DISABLE set shortly before
+                             each, one long enough for APB accesses to fail,
                              one with a base write in progress. A ray is held
-                             on the port throughout and must wait for the base
-                             write. A beat offered from the release must be
-                             taken at edge R + 3 or R + 4 and dropped. An APB
-                             read is started in the first cycle after the
-                             reset.
+                             on the port throughout and must wait for the
+                             base write. A beat offered from the release must
+                             be taken at edge R + 3 or R + 4 and dropped. An
+                             APB read, of STATUS after the first reset and of
+                             CONTROL after the others, is started in the
+                             first cycle after the reset, and CONTROL must
+                             read 0. Two more copies of the held ray must
+                             then hit, with exact counts. After the second
+                             reset CACHE_DISABLE is set again before
+                             RECORD_BASE, and the held ray and both copies
+                             must each miss with a request of their own.
 short_reset    workload      Short core resets during an APB write, with rays
                              in flight and one on the port. ``rst_n`` falls
                              0.5 ns after the setup edge, or after the edge
                              that follows it, and rises 6.1 ns later, so the
                              core leaves reset near 9 ns. Then lengths from
                              0.5 to 40 ns at eight phases from 0.5 to 13.5 ns
-                             after the setup edge, to RECORD_BASE, HIT_COUNT
-                             and MISS_COUNT in turn. The later phases let a
-                             counter write be performed before the reset.
-                             The write must end with PSLVERR when ``rst_n``
-                             fell less than three ``clk`` edges after its
-                             setup edge, and no write may leave a trace. Reads fail until the APB side sees
-                             the core's reset notice end, and a read started
-                             36 ``clk`` cycles plus 20 ns after ``rst_n``
-                             rose must succeed. RECORD_BASE, STATUS and both
-                             counters must read 0, and ``ray_ready`` must
+                             after the setup edge, to RECORD_BASE, HIT_COUNT,
+                             MISS_COUNT and CONTROL (bit 0 set) in turn. The
+                             later phases let a write be performed before the
+                             reset. The write must end with PSLVERR when
+                             ``rst_n`` fell less than three ``clk`` edges
+                             after its setup edge, and no write may leave a
+                             trace. Reads fail until the APB side sees the
+                             core's reset notice end, and a read started 36
+                             ``clk`` cycles plus 20 ns after ``rst_n`` rose
+                             must succeed. RECORD_BASE, STATUS, both counters
+                             and CONTROL must read 0, and ``ray_ready`` must
                              stay low until a good base write. Rays must then
                              be served and counted.
-apb_reset      workload      Four APB resets in mid-traffic, each during an
-                             access, at a random phase. Rays must keep flowing,
-                             and an access in the first cycle after each
-                             reset must complete normally with the base and
-                             STATUS unchanged. Then two resets that fall
-                             after the setup cycle of an access which the
-                             master keeps on the bus: a read of the unmapped
-                             address 0x014 must end with PSLVERR, and a read
-                             of STATUS must return 1.
+apb_reset      workload      Four APB resets in mid-traffic on the rays in
+                             shuffled order, each during an access, at a
+                             random phase. CACHE_DISABLE is set before the
+                             third reset, with a fast L1, and must be kept
+                             through the third and fourth. Rays must keep
+                             flowing, and an access in the first cycle after
+                             each reset (a read of CONTROL after the second
+                             and fourth, else a HIT_COUNT write) must
+                             complete normally with the base, STATUS and
+                             CONTROL unchanged. With the cache disabled,
+                             HIT_COUNT must not move after the write. Then
+                             two resets that fall after the setup cycle of an
+                             access which the master keeps on the bus: a read
+                             of the unmapped address 0x018 must end with
+                             PSLVERR, and a read of STATUS must return 1.
 special        special       Every directed case, on a cold cache and again
                              on a warm one. Then the set five times more, one
                              ray at a time, with exact hit and miss counts
@@ -228,12 +276,15 @@
                              time, gaps on both L1 ports and the ray port,
                              and the unit must hold exactly 66 rays at some
                              point. Third, all rays in order and then
-                             shuffled, with random gaps on every port,
-                             invalidates and counter reads in mid-traffic.
+                             shuffled, with random gaps on every port, and
+                             invalidates, counter reads and CACHE_DISABLE
+                             writes in mid-traffic, from CACHE_DISABLE set.
                              The base wraps at 2^40 throughout.
 stale_beat     random        Repeated beats and beat number 3 during traffic,
                              and beats for lines that are not pending while
-                             nothing is held, followed by hits on those lines.
+                             nothing is held, followed by hits on those
+                             lines. The second of three rounds runs with
+                             CACHE_DISABLE set.
 =============  ============  ================================================
 
 Dropped base write
@@ -296,6 +347,65 @@
 the burst at the end of the invalidate run, in which every cycle of the
 invalidate's possible landing has a lookup.
 
+Cache disable
+-------------
+
+The invalidate run ends with the cases of CACHE_DISABLE over each line state,
+on one instance of the tables set. Before each write of CONTROL the table is
+rewritten in place, so a ray that reads a fill requested before its lookup
+gets the records of the other table. The unit is drained between cases, and
+the L1 holds the first ray's line, or only its beat 2, where the case needs a
+pending line.
+
+==========================  =====================================================
+case                        sequence and checks
+==========================  =====================================================
+set over a valid line with  24 rays on the instance, with CACHE_DISABLE set
+readers                     after the 12th is accepted, then 24 more. Every ray
+                            accepted after the write completes must read the
+                            new table and make its own request, and HIT_COUNT
+                            must not move from the second of them on.
+set over a pending line     Ray A takes the line and the L1 holds it. The bit
+                            is set, which must complete while the line is
+                            pending, and ray B on the same instance follows.
+                            B makes no request while A's line is held, then
+                            exactly one, and reads the new table.
+two rays on one instance    As above with the bit already set, but the L1 sends
+                            beats 0 and 1 of A's line and holds beat 2 before
+                            B is offered. B must not read the two beats
+                            written before its lookup.
+set over a stale line       A's line is held and invalidated, then the bit is
+                            set. B waits for the stale line and makes one
+                            request.
+cleared over a pending      With the bit set, A's line is held and the bit is
+line                        cleared. B attaches to the pending line and makes
+                            no request.
+cleared over a stale line   With the bit set, A's line is held and
+                            invalidated, then the bit is cleared. B still
+                            makes one request and reads the new table.
+alternating versions        With the bit set and the L1 alternating, 8 rounds
+                            of runs of one to three rays on the instance, on a
+                            second instance of its index and on a third
+                            index. Each ray must be served from its own
+                            request, the requests per instance must equal its
+                            rays, and every ray counts as a miss.
+==========================  =====================================================
+
+The third case is the one of the design review of change 1, in which ray B
+would read beats 0 and 1 written before its lookup. The alternating case
+would also catch two rays served from one request when no rewrite falls
+between them.
+
+Where the unit is drained before a write of CONTROL and after the traffic
+that follows it (apb, conflict and the alternating case), every ray is looked
+up and retried with the bit in the written state, so the requests for each
+instance and both counters are checked exactly. In mid-traffic the bench
+takes the write to act somewhere between its setup edge and its completing
+edge. The number of requests for the rays accepted after a setting write
+completes is then only a lower bound, and HIT_COUNT is held still only from
+the second ray accepted after the completing edge, because up to two
+accepted rays can still wait in the input registers for their lookup.
+
 Checks seen to fail
 -------------------
 
@@ -482,6 +592,13 @@
 - Two dot-product units. The bench does not override parameters, so the
   6-cycle interval and the ``l1_rsp_ready`` rule are checked for one unit only.
 - Scan shift. ``scan_en`` stays low.
+- The cycle in which a CONTROL write takes effect. It is not visible at the
+  ports, so it is bounded by the access as described under Cache disable. A
+  unit that applied the write only at the completing edge would pass.
+- A CONTROL write abandoned by an APB reset. No run has one, and the bench
+  would take the bit as unknown after it.
+- With the cache disabled in mid-traffic, the exact number of requests for
+  each ray. Only the drained cases count them exactly.
 
 Surviving mutants
 -----------------
--- a/tb/l1_model.sv
+++ b/tb/l1_model.sv
@@ -32,6 +32,12 @@
   bit          checking = 0;
   int          known_table = -1;
   bit          silent = 0;
+  logic [2:0]  held_beats = 3'b000;
+
+  // with alternate set, the requests for one instance return its records of
+  // tables a and b in turn, so a ray served from an older request shows
+  bit          alternate = 0;
+  int          versions[int];
 
   // record table held at the addresses of each base, changed by an in-place
   // rewrite of the table
@@ -153,6 +159,7 @@
     line_t line;
     int instance_index;
     int table_index;
+    int record_table;
     table_index = decode(address, instance_index);
     requests++;
     if (table_index < 0) begin
@@ -181,9 +188,16 @@
                       table_name(table_index), id));
     if (find_line(id) >= 0)
       error($sformatf("second request for line %0d while its beats are still due", id));
+    record_table = content[table_index];
+    if (alternate) begin
+      if (!versions.exists(instance_index))
+        versions[instance_index] = 0;
+      record_table = (record_table + versions[instance_index]) % 2;
+      versions[instance_index]++;
+    end
     line.id = id;
     line.table_index = table_index;
-    line.record = content[table_index] == TABLE_A ? records_a[instance_index] : records_b[instance_index];
+    line.record = record_table == TABLE_A ? records_a[instance_index] : records_b[instance_index];
     for (int b = 0; b < 3; b++) begin
       line.ready_at[b] = cycle + random_range(delay_min, delay_max) + random_range(0, beat_spread);
     end
@@ -191,6 +205,13 @@
     open_lines.push_back(line);
   endfunction
 
+  // beats of a line taken so far, or 0 when none is due
+  function automatic logic [2:0] beats_taken(logic [5:0] id);
+    int position;
+    position = find_line(id);
+    return position < 0 ? 3'b000 : open_lines[position].delivered;
+  endfunction
+
   function automatic void beat_taken();
     int position;
     line_t line;
@@ -244,7 +265,7 @@
     int pick;
     foreach (open_lines[i])
       for (int b = 0; b < 3; b++)
-        if (!open_lines[i].delivered[b] && open_lines[i].ready_at[b] <= cycle) begin
+        if (!open_lines[i].delivered[b] && !held_beats[b] && open_lines[i].ready_at[b] <= cycle) begin
           line_choice.push_back(i);
           beat_choice.push_back(b);
         end
--- a/tb/solleret_itu_tb.sv
+++ b/tb/solleret_itu_tb.sv
@@ -22,6 +22,7 @@
   localparam logic [11:0] HIT_COUNT = 12'h008;
   localparam logic [11:0] MISS_COUNT = 12'h00C;
   localparam logic [11:0] STATUS = 12'h010;
+  localparam logic [11:0] CONTROL = 12'h014;
 
   // the high base wraps the 40-bit address for instances above 10922
   localparam logic [31:0] BASE_LOW = 32'h0012_3400;
@@ -201,6 +202,14 @@
   bit base_write_access = 0;
   int apb_edges_since_release = 0;
 
+  // CACHE_DISABLE as the bench knows it, -1 after an abandoned write. A ray
+  // accepted while disabled_sure is set must be served from a request made
+  // after its lookup, so it reads the records at the base as they are now
+  int control_value = 0;
+  bit disabled_sure = 0;
+  int core_resets = 0;
+  int alternate_rays[int];
+
   // hit or miss of each ray, for serialized traffic only
   int line_owner[64];
   int expected_hits = 0;
@@ -419,7 +428,9 @@
 
     if (ray_valid && ray_ready === 1'b1) begin
       entry.index = offer_index;
-      entry.allowed = allowed_now;
+      entry.allowed = disabled_sure ? content_bit(current_table) : allowed_now;
+      if (l1.alternate)
+        entry.allowed = alternate_allowed(int'(rays[offer_index].instance_index));
       entry.accepted_at = cycle;
       entry.first_valid_at = -1;
       entry.barrier = -1;
@@ -509,6 +520,9 @@
   // a core reset loses every ray in flight
   always @(negedge rst_n) begin
     in_flight.delete();
+    control_value = 0;
+    disabled_sure = 0;
+    core_resets++;
     core_edges_since_release = 0;
     current_table = -1;
     allowed_now = 2'b00;
@@ -609,6 +623,8 @@
                             output logic [31:0] read_data, output bit error, output bit abandoned);
     int waited;
     int wait_limit;
+    int resets_at_setup;
+    bit control_write;
     read_data = '0;
     error = 0;
     abandoned = 0;
@@ -635,10 +651,16 @@
     base_write_access = write && address == RECORD_BASE;
     if (base_write_access && base_write_open >= 0)
       begin_barrier();
+    control_write = write && address == CONTROL;
+    resets_at_setup = core_resets;
+    if (control_write && !data[0])
+      clear_disabled();
     #(apb_drive_ns);
     if (apb_abandon) begin
       abandoned = 1;
       base_write_access = 0;
+      if (control_write)
+        control_value = -1;
       apb_busy = 0;
       return;
     end
@@ -649,6 +671,8 @@
       if (apb_abandon) begin
         abandoned = 1;
         base_write_access = 0;
+        if (control_write)
+          control_value = -1;
         apb_busy = 0;
         return;
       end
@@ -686,6 +710,11 @@
       foreach (line_owner[i])
         line_owner[i] = -1;
     end
+    // a write performed before a core reset is lost with the register
+    if (control_write && !error && core_resets == resets_at_setup) begin
+      control_value = int'(data[0]);
+      disabled_sure = data[0];
+    end
     if (base_write_access && !error)
       base_written_cycle = cycle;
     base_write_access = 0;
@@ -719,6 +748,48 @@
       fail($sformatf("%s: read %h from %h, expected %h", what, value, address, expected));
   endtask
 
+  // bits 31:1 of CONTROL are written at random and must be ignored
+  task automatic write_control(bit value);
+    apb_write(CONTROL, {31'($urandom), value});
+  endtask
+
+  task automatic expect_control(string what);
+    if (control_value >= 0)
+      apb_expect(CONTROL, 32'(control_value), what);
+  endtask
+
+  // from the setup edge of a write that may clear CACHE_DISABLE, a ray still
+  // to be looked up or retried may find a line filled before it
+  function automatic void clear_disabled();
+    disabled_sure = 0;
+    foreach (in_flight[i])
+      if (in_flight[i].allowed != 2'b00)
+        in_flight[i].allowed |= allowed_now;
+  endfunction
+
+  // the k-th ray of an instance while the L1 alternates reads the k-th request
+  function automatic logic [1:0] alternate_allowed(int instance_index);
+    int count;
+    count = alternate_rays.exists(instance_index) ? alternate_rays[instance_index] : 0;
+    alternate_rays[instance_index] = count + 1;
+    return 2'b01 << ((l1.content[current_table] + count) % 2);
+  endfunction
+
+  function automatic void alternate_tables(bit on);
+    l1.alternate = on;
+    l1.versions.delete();
+    alternate_rays.delete();
+  endfunction
+
+  function automatic int requests_for(int first, int instance_index);
+    int count;
+    count = 0;
+    for (int k = first; k < l1.request_instances.size(); k++)
+      if (l1.request_instances[k] == instance_index)
+        count++;
+    return count;
+  endfunction
+
   // traffic helpers
 
   task automatic core_cycles(int count);
@@ -748,7 +819,7 @@
     int line;
     target = results_total + 1;
     line = int'(rays[index].instance_index[5:0]);
-    hit = line_owner[line] == int'(rays[index].instance_index);
+    hit = control_value == 0 && line_owner[line] == int'(rays[index].instance_index);
     line_owner[line] = int'(rays[index].instance_index);
     if (hit)
       expected_hits++;
@@ -1153,6 +1224,43 @@
     $display("release sweeps on index %0d: %0d rays accepted", line_instances[0] % 64, accepted_total);
   endtask
 
+  // with the cache disabled every ray counts as a miss and makes exactly one
+  // request for its own instance, which it reads alone when the L1 alternates
+  task automatic disabled_sequence(index_list_t ray_order, bit alternate);
+    int sent[int];
+    int count;
+    int first_request;
+    logic [31:0] hits_before;
+    logic [31:0] misses_before;
+    logic [31:0] hits;
+    logic [31:0] misses;
+    write_control(1);
+    apb_read(HIT_COUNT, hits_before);
+    apb_read(MISS_COUNT, misses_before);
+    first_request = l1.request_instances.size();
+    alternate_tables(alternate);
+    foreach (ray_order[i]) begin
+      send(ray_order[i]);
+      count = sent.exists(int'(rays[ray_order[i]].instance_index)) ? sent[int'(rays[ray_order[i]].instance_index)] : 0;
+      sent[int'(rays[ray_order[i]].instance_index)] = count + 1;
+    end
+    drain();
+    if (alternate) begin
+      alternate_tables(0);
+      allowed_now = 2'b11;
+    end
+    foreach (sent[instance_index])
+      if (requests_for(first_request, instance_index) != sent[instance_index])
+        fail($sformatf("cache disabled: %0d line requests for the %0d rays on instance %h",
+                       requests_for(first_request, instance_index), sent[instance_index], instance_index[15:0]));
+    apb_read(HIT_COUNT, hits);
+    apb_read(MISS_COUNT, misses);
+    if (hits != hits_before || misses - misses_before != 32'(ray_order.size()))
+      fail($sformatf("cache disabled: %0d hits and %0d misses for %0d rays, expected no hit", hits - hits_before,
+                     misses - misses_before, ray_order.size()));
+    write_control(0);
+  endtask
+
   // instances that share a cache index, one after another, with lines
   // pending and locked by readers
   task automatic test_conflict();
@@ -1191,6 +1299,8 @@
     foreach (ray_order[i])
       send(ray_order[i]);
     drain();
+    set_l1(30, 80, 20, 10, 10);
+    disabled_sequence(ray_order, 0);
 
     // lines released in the cycle of a lookup, and the retry order
     for (int index = 0; index < 64; index++)
@@ -1221,6 +1331,10 @@
     logic [31:0] value;
     logic [31:0] count_before;
     logic [11:0] bad_addresses[$];
+    logic [31:0] control_words[$];
+    index_list_t chosen;
+    int sent_instances[$];
+    int first_request;
     int latency;
     int stream_start;
     int read_start;
@@ -1236,10 +1350,12 @@
     apb_expect(HIT_COUNT, 32'h0, "after reset");
     apb_expect(MISS_COUNT, 32'h0, "after reset");
     apb_expect(STATUS, 32'h0, "after reset");
+    apb_expect(CONTROL, 32'h0, "after reset");
 
     // errors have no effect
-    bad_addresses = '{12'h014, 12'h018, 12'h020, 12'h100, 12'h800, 12'hFFC,
-                      12'h001, 12'h002, 12'h003, 12'h005, 12'h00A, 12'h00F, 12'h011};
+    bad_addresses = '{12'h018, 12'h01C, 12'h020, 12'h100, 12'h800, 12'hFFC,
+                      12'h001, 12'h002, 12'h003, 12'h005, 12'h00A, 12'h00F, 12'h011,
+                      12'h015, 12'h016, 12'h017};
     foreach (bad_addresses[i]) begin
       apb_read(bad_addresses[i], value, 1);
       apb_write(bad_addresses[i], 32'hFFFF_FFFF, 1);
@@ -1250,6 +1366,18 @@
     apb_expect(HIT_COUNT, 32'h0, "after accesses with errors");
     apb_expect(MISS_COUNT, 32'h0, "after accesses with errors");
     apb_expect(STATUS, 32'h0, "after accesses with errors");
+    apb_expect(CONTROL, 32'h0, "after accesses with errors");
+
+    // CONTROL keeps bit 0 alone
+    control_words = '{32'hFFFF_FFFF, 32'hFFFF_FFFE, 32'h0000_0001, 32'h8000_0000, 32'h5555_5555, 32'hAAAA_AAAA};
+    foreach (control_words[i]) begin
+      apb_write(CONTROL, control_words[i]);
+      apb_expect(CONTROL, {31'd0, control_words[i][0]}, $sformatf("CONTROL after writing %h", control_words[i]));
+    end
+    apb_expect(RECORD_BASE, 32'h0, "after CONTROL writes");
+    apb_expect(HIT_COUNT, 32'h0, "after CONTROL writes");
+    apb_expect(MISS_COUNT, 32'h0, "after CONTROL writes");
+    apb_expect(STATUS, 32'h0, "after CONTROL writes");
 
     // no ray is taken before the base is written
     send(0);
@@ -1270,6 +1398,33 @@
     end
     check_exact_counters("one ray at a time");
 
+    // with the cache disabled every ray misses and makes its own request,
+    // also when its line holds its instance with no readers
+    for (int k = 0; k < 4; k++)
+      chosen.push_back(k * 37);
+    write_control(1);
+    first_request = l1.request_instances.size();
+    for (int k = 0; k < 40; k++) begin
+      int index;
+      index = chosen[$urandom_range(chosen.size() - 1)];
+      sent_instances.push_back(int'(rays[index].instance_index));
+      send_one(index, latency, hit);
+    end
+    check_exact_counters("cache disabled, one ray at a time");
+    foreach (sent_instances[k])
+      if (first_request + k >= l1.request_instances.size()
+          || l1.request_instances[first_request + k] != sent_instances[k]) begin
+        fail($sformatf("cache disabled: line requests for instances%s, expected one for each ray sent",
+                       instance_list(first_request)));
+        break;
+      end
+    write_control(0);
+    foreach (chosen[k])
+      send_one(chosen[k], latency, hit);
+    for (int k = 0; k < 12; k++)
+      send_one(chosen[$urandom_range(chosen.size() - 1)], latency, hit);
+    check_exact_counters("cache enabled again");
+
     // bit 0 of INVALIDATE decides
     send_one(0, latency, hit);
     apb_write(INVALIDATE, 32'hFFFF_FFFE);
@@ -1323,13 +1478,17 @@
     apb_write(RECORD_BASE, 32'h5A5A_A5A5);
     apb_expect(RECORD_BASE, 32'h5A5A_A5A5, "every bit of RECORD_BASE");
 
-    // accesses while the core is in reset fail at once, read 0 and change nothing
+    // accesses while the core is in reset fail at once, read 0 and change
+    // nothing, and the reset clears CONTROL
+    write_control(1);
     set_rst_n(0);
     repeat (4) @(posedge pclk);
     apb_read(RECORD_BASE, value, 1);
     if (apb_wait_states > 1)
       fail($sformatf("%0d wait states for an access while the core is in reset", apb_wait_states));
     apb_read(STATUS, value, 1);
+    apb_read(CONTROL, value, 1);
+    apb_write(CONTROL, 32'h1, 1);
     apb_write(RECORD_BASE, table_base[TABLE_A], 1);
     if (apb_wait_states > 1)
       fail($sformatf("%0d wait states for an access while the core is in reset", apb_wait_states));
@@ -1342,6 +1501,7 @@
     apb_expect(STATUS, 32'h0, "after a core reset");
     apb_expect(HIT_COUNT, 32'h0, "after a core reset");
     apb_expect(MISS_COUNT, 32'h0, "after a core reset");
+    apb_expect(CONTROL, 32'h0, "after a core reset");
 
     // a base of 0 also opens the ray port
     apb_write(RECORD_BASE, 32'h0);
@@ -1359,18 +1519,23 @@
     set_l1(20, 100, 30, 10, 10);
     write_base(TABLE_A);
 
-    // switches in mid-traffic
+    // switches in mid-traffic, with the cache disabled for a part
     send_all();
     wait_accepted(60);
     write_base(TABLE_B);
     core_cycles($urandom_range(40));
     invalidate();
+    write_control(1);
     wait_accepted(140);
     invalidate();
+    wait_accepted(170);
+    write_control(0);
     wait_accepted(200);
     write_base(TABLE_A);
+    write_control(1);
     core_cycles(150);
     invalidate();
+    write_control(0);
     drain();
 
     // from here on the table is rewritten in place, because a base write
@@ -1433,6 +1598,194 @@
       invalidate();
       drain();
     end
+
+    cache_disable_lines();
+  endtask
+
+  function automatic int other_content();
+    return l1.content[current_table] == TABLE_A ? TABLE_B : TABLE_A;
+  endfunction
+
+  task automatic wait_taken(int count, string what);
+    int cycles;
+    cycles = 0;
+    while (accepted_total < count) begin
+      @(posedge clk);
+      cycles++;
+      if (cycles == 2000) begin
+        fail({"not accepted: ", what});
+        finish_bench();
+      end
+    end
+  endtask
+
+  // a ray on the line's own instance, looked up over a pending or stale line
+  // held by the L1, must make no request until the line is released
+  task automatic hold_second_ray(int requests_before, string what);
+    wait_taken(accepted_total + 1, what);
+    core_cycles(30);
+    if (l1.requests != requests_before)
+      fail($sformatf("%s: %0d line requests while the L1 held the line", what, l1.requests - requests_before));
+  endtask
+
+  // CACHE_DISABLE set and cleared over locked, pending and stale lines. The
+  // table is rewritten in place before each change, so a ray that reads a
+  // fill made before its lookup gets the records of the other table.
+  task automatic cache_disable_lines();
+    index_list_t list;
+    index_list_t pair;
+    index_list_t runs;
+    index_list_t starts;
+    int instance_x;
+    int instance_y;
+    int start;
+    int set_at;
+    int since;
+    int first_request;
+    int requests;
+    logic [31:0] hits_before;
+    logic [31:0] hits;
+
+    list = rays_of_instance(int'(rays[0].instance_index));
+    instance_x = int'(rays[0].instance_index);
+    set_l1(4, 12, 4, 0, 0);
+    invalidate();
+
+    // set over a valid line with readers: rays accepted after the write
+    // completes wait for the lock and then fetch the new records
+    send(list[0]);
+    drain();
+    start = accepted_total;
+    first_request = l1.request_instances.size();
+    for (int k = 0; k < 24; k++)
+      send(list[k % list.size()]);
+    wait_accepted(start + 12);
+    rewrite_table(other_content());
+    write_control(1);
+    set_at = accepted_total;
+    for (int k = 0; k < 24; k++)
+      send(list[k % list.size()]);
+    wait_taken(set_at + 2, "rays after CACHE_DISABLE was set");
+    apb_read(HIT_COUNT, hits_before);
+    drain();
+    apb_read(HIT_COUNT, hits);
+    if (hits != hits_before)
+      fail($sformatf("HIT_COUNT went from %0d to %0d while CACHE_DISABLE was set", hits_before, hits));
+    requests = requests_for(first_request, instance_x);
+    if (requests < accepted_total - set_at)
+      fail($sformatf("CACHE_DISABLE set over a line with readers: %0d line requests for the %0d rays accepted after the write",
+                     requests, accepted_total - set_at));
+
+    // set over a pending line: the write does not wait for the fill, and a
+    // second ray on the instance waits for the lock and makes its own request
+    write_control(0);
+    invalidate();
+    l1.hold = 1;
+    start = l1.requests;
+    send(list[1]);
+    wait_request(start, $sformatf("instance %h", instance_x[15:0]));
+    first_request = l1.request_instances.size();
+    rewrite_table(other_content());
+    write_control(1);
+    send(list[2]);
+    hold_second_ray(start + 1, "CACHE_DISABLE set over a pending line");
+    l1.hold = 0;
+    drain();
+    if (requests_for(first_request, instance_x) != 1)
+      fail($sformatf("CACHE_DISABLE set over a pending line: line requests for instances%s after the first, expected %h once",
+                     instance_list(first_request), instance_x[15:0]));
+
+    // the second ray arrives after beats 0 and 1 of the first ray's line have
+    // been taken, and must not read them
+    l1.held_beats = 3'b100;
+    start = l1.requests;
+    send(list[3]);
+    wait_request(start, $sformatf("instance %h", instance_x[15:0]));
+    first_request = l1.request_instances.size();
+    since = cycle;
+    while (l1.beats_taken(instance_x[5:0]) != 3'b011 && cycle - since < 2000)
+      @(posedge clk);
+    if (l1.beats_taken(instance_x[5:0]) != 3'b011)
+      fail($sformatf("beats 0 and 1 of instance %h were not taken", instance_x[15:0]));
+    core_cycles(4);
+    rewrite_table(other_content());
+    send(list[4]);
+    hold_second_ray(start + 1, "two rays on one instance with CACHE_DISABLE set");
+    l1.held_beats = 3'b000;
+    drain();
+    if (requests_for(first_request, instance_x) != 1)
+      fail($sformatf("two rays on one instance with CACHE_DISABLE set: line requests for instances%s after the first, expected %h once",
+                     instance_list(first_request), instance_x[15:0]));
+
+    // set over a stale line
+    write_control(0);
+    invalidate();
+    l1.hold = 1;
+    start = l1.requests;
+    send(list[5]);
+    wait_request(start, $sformatf("instance %h", instance_x[15:0]));
+    first_request = l1.request_instances.size();
+    invalidate();
+    rewrite_table(other_content());
+    write_control(1);
+    send(list[6]);
+    hold_second_ray(start + 1, "CACHE_DISABLE set over a stale line");
+    l1.hold = 0;
+    drain();
+    if (requests_for(first_request, instance_x) != 1)
+      fail($sformatf("CACHE_DISABLE set over a stale line: line requests for instances%s after the first, expected %h once",
+                     instance_list(first_request), instance_x[15:0]));
+
+    // cleared over a pending line: the second ray attaches again
+    l1.hold = 1;
+    start = l1.requests;
+    send(list[7]);
+    wait_request(start, $sformatf("instance %h", instance_x[15:0]));
+    first_request = l1.request_instances.size();
+    write_control(0);
+    send(list[8]);
+    hold_second_ray(start + 1, "CACHE_DISABLE cleared over a pending line");
+    l1.hold = 0;
+    drain();
+    if (requests_for(first_request, instance_x) != 0)
+      fail($sformatf("CACHE_DISABLE cleared over a pending line: line requests for instances%s, expected none for the attached ray",
+                     instance_list(first_request)));
+
+    // cleared over a stale line: the second ray still fetches afresh
+    write_control(1);
+    l1.hold = 1;
+    start = l1.requests;
+    send(list[9]);
+    wait_request(start, $sformatf("instance %h", instance_x[15:0]));
+    first_request = l1.request_instances.size();
+    rewrite_table(other_content());
+    invalidate();
+    write_control(0);
+    send(list[10]);
+    hold_second_ray(start + 1, "CACHE_DISABLE cleared over a stale line");
+    l1.hold = 0;
+    drain();
+    if (requests_for(first_request, instance_x) != 1)
+      fail($sformatf("CACHE_DISABLE cleared over a stale line: line requests for instances%s after the first, expected %h once",
+                     instance_list(first_request), instance_x[15:0]));
+
+    // one request for every ray, in runs on two instances of one index and a
+    // third elsewhere, while the L1 alternates the tables of each instance
+    instance_y = instance_x ^ 16'h0040;
+    pair.push_back(list[0]);
+    pair.push_back(copy_ray(list[0], instance_y));
+    starts = first_rays();
+    foreach (starts[i])
+      if (pair.size() < 3 && rays[starts[i]].instance_index[5:0] != instance_x[5:0])
+        pair.push_back(starts[i]);
+    for (int round = 0; round < 8; round++)
+      foreach (pair[w])
+        for (int k = 0; k <= (round + w) % 3; k++)
+          runs.push_back(pair[w]);
+    invalidate();
+    set_l1(4, 30, 10, 10, 10);
+    disabled_sequence(runs, 1);
+    invalidate();
   endtask
 
   // core reset alone in mid-traffic
@@ -1445,6 +1798,9 @@
     bit early_abandoned;
     int hold;
     int count_before;
+    int latency;
+    bit hit;
+    logic [11:0] first_read;
     set_l1(20, 80, 20, 10, 10);
     set_results(20, 0, 0);
     write_base(TABLE_A);
@@ -1452,6 +1808,8 @@
       count_before = accepted_total;
       for (int k = 0; k < 200; k++)
         send((round * 200 + k) % rays.size());
+      wait_accepted(count_before + 40);
+      write_control(1);
       wait_accepted(count_before + 80);
       while (l1.open_lines.size() == 0 && l1.requests < 1000)
         @(posedge clk);
@@ -1470,6 +1828,10 @@
       set_rst_n(0);
       l1.beat_after_reset = 1;
       send_queue.delete();
+      // a ray taken at the edge just before the reset leaves the port empty
+      // until the next one is driven
+      if (!offering)
+        send((round * 200) % rays.size());
       hold = round == 2 ? 60 : 2 + $urandom_range(8);
       if (round == 2) begin
         repeat (4) @(posedge pclk);
@@ -1484,9 +1846,10 @@
 
       // an access in the first cycle after the reset ends
       core_cycles(3);
-      apb_access(0, STATUS, 0, value, error, abandoned);
+      first_read = round == 0 ? STATUS : CONTROL;
+      apb_access(0, first_read, 0, value, error, abandoned);
       if (value !== 32'h0)
-        fail($sformatf("read %h from STATUS just after a core reset", value));
+        fail($sformatf("read %h from %h just after a core reset", value, first_read));
       core_cycles(100);
       if (in_flight.size() != 0)
         fail("a ray was taken after a core reset before the base was written");
@@ -1500,12 +1863,27 @@
       apb_expect(RECORD_BASE, 32'h0, "after a core reset");
       apb_expect(HIT_COUNT, 32'h0, "after a core reset");
       apb_expect(MISS_COUNT, 32'h0, "after a core reset");
+      apb_expect(CONTROL, 32'h0, "after a core reset");
       if (!offering)
         fail("the bench lost its offered ray");
+
+      // after the second reset the cache is disabled again ahead of the base
+      // write, so that no ray is looked up with it in use
+      if (round == 1)
+        write_control(1);
       write_base(TABLE_A);
       wait_accepted(accepted_total + 1);
       $display("core reset %0d: the held ray was taken %0d cycles after the base write completed", round,
                first_ray_cycle - base_written_cycle);
+
+      // two more copies of the held ray hit its line, unless CONTROL was
+      // written again
+      drain();
+      line_owner[rays[offer_index].instance_index[5:0]] = int'(rays[offer_index].instance_index);
+      expected_misses = 1;
+      for (int k = 0; k < 2; k++)
+        send_one(offer_index, latency, hit);
+      check_exact_counters($sformatf("after core reset %0d", round));
       for (int k = 0; k < 60; k++)
         send(k);
     end
@@ -1518,12 +1896,25 @@
     logic [31:0] written;
     int before_accepted;
     int before_results;
+    int write_start;
     int write_end;
+    int set_at;
     set_l1(8, 40, 10, 5, 5);
     set_results(10, 0, 0);
     write_base(TABLE_A);
-    send_all();
+    send_shuffled();
+
+    // the cache is disabled for the last two resets, which must keep it so.
+    // Disabled first, parked rays would hold the head of the result stream
+    // for up to 64 issues once it is enabled again, across the next reset.
+    // The L1 is fast while every ray misses, so that results leave within
+    // the shortest reset.
     for (int round = 0; round < 4; round++) begin
+      if (round == 2) begin
+        set_l1(2, 6, 2, 0, 0);
+        write_control(1);
+      end
+      set_at = accepted_total;
       core_cycles(200 + $urandom_range(300));
       fork
         if (round % 2 == 0)
@@ -1544,14 +1935,21 @@
 
       // an access in the first cycle after the reset ends
       repeat (2) @(posedge pclk);
+      if (round % 2 == 1)
+        expect_control("first access after an APB reset");
       written = 32'h1234_0000 + 32'(round);
+      write_start = accepted_total;
       apb_write(HIT_COUNT, written);
       write_end = accepted_total;
       apb_expect(RECORD_BASE, table_base[TABLE_A], "after an APB reset");
       apb_expect(STATUS, 32'h1, "after an APB reset");
+      expect_control("after an APB reset");
       apb_read(HIT_COUNT, value);
       if (value < written || value > written + 32'(accepted_total - write_end) + 32'd8)
         fail($sformatf("HIT_COUNT %h after writing %h just after an APB reset", value, written));
+      // with the cache disabled no ray looked up after the write counts a hit
+      else if (control_value == 1 && write_start >= set_at + 2 && value != written)
+        fail($sformatf("HIT_COUNT %h after writing %h just after an APB reset, with the cache disabled", value, written));
       counters_written = 1;
     end
 
@@ -1561,7 +1959,7 @@
     for (int round = 0; round < 2; round++) begin
       fork
         if (round == 0)
-          apb_read(12'h014, value, 1);
+          apb_read(12'h018, value, 1);
         else
           apb_expect(STATUS, 32'h1, "a read held through an APB reset");
       join_none
@@ -1640,15 +2038,18 @@
     ray_gap_percent = 25;
     use_base(TABLE_A, BASE_HIGH);
     write_base(TABLE_A);
+    write_control(1);
     send_all();
     send_shuffled();
     while (send_queue.size() > 0) begin
       core_cycles(200 + $urandom_range(1200));
-      if ($urandom_range(1) == 0)
-        invalidate();
-      else
-        apb_read(HIT_COUNT, value);
+      case ($urandom_range(2))
+        0: invalidate();
+        1: apb_read(HIT_COUNT, value);
+        default: write_control(control_value != 1);
+      endcase
     end
+    write_control(0);
   endtask
 
   // the random set in three parts, one after another on a cold cache
@@ -1665,6 +2066,7 @@
     l1.stale_percent = 15;
     write_base(TABLE_A);
     for (int round = 0; round < 3; round++) begin
+      write_control(round == 1);
       foreach (last_of_line[i])
         last_of_line[i] = -1;
       for (int k = round * 120; k < (round + 1) * 120 && k < rays.size(); k++) begin
@@ -1979,7 +2381,10 @@
       writes++;
       if ($urandom_range(1) == 0)
         invalidate();
+      if ($urandom_range(2) == 0)
+        write_control(control_value != 1);
     end
+    write_control(0);
     drain();
     $display("%0d base writes in random traffic; rays accepted during base writes: %0d on the old table, %0d on the new",
              writes, barrier_rays_old, barrier_rays_new);
@@ -2019,7 +2424,12 @@
     // the previous access's handshake returns to idle first, so that the
     // write is sent to the core at once
     repeat (4) @(posedge pclk);
-    value = address == RECORD_BASE ? table_base[TABLE_A] : 32'h5A5A_0000 + 32'(short_trials);
+    if (address == RECORD_BASE)
+      value = table_base[TABLE_A];
+    else if (address == CONTROL)
+      value = 32'h5A5A_0001 + 32'(2 * short_trials);
+    else
+      value = 32'h5A5A_0000 + 32'(short_trials);
     what = $sformatf("write of %h to %h with rst_n low %.1f ns after its setup edge for %.1f ns", value, address,
                      offset, length);
     fork
@@ -2076,6 +2486,7 @@
     apb_expect(STATUS, 32'h0, {what, ", then STATUS"});
     apb_expect(HIT_COUNT, 32'h0, {what, ", then HIT_COUNT"});
     apb_expect(MISS_COUNT, 32'h0, {what, ", then MISS_COUNT"});
+    apb_expect(CONTROL, 32'h0, {what, ", then CONTROL"});
     core_cycles(20);
 
     // a good base write opens the port again
@@ -2094,7 +2505,7 @@
   task automatic test_short_reset();
     real offsets[8] = '{0.5, 1.6, 3.2, 5.5, 6.4, 8.3, 11.0, 13.5};
     real lengths[9] = '{0.5, 0.8, 1.6, 3.0, 6.1, 9.5, 15.0, 24.0, 40.0};
-    logic [11:0] targets[3] = '{RECORD_BASE, HIT_COUNT, MISS_COUNT};
+    logic [11:0] targets[4] = '{RECORD_BASE, HIT_COUNT, MISS_COUNT, CONTROL};
     int trial;
     set_l1(4, 20, 6, 5, 5);
     write_base(TABLE_A);
@@ -2111,7 +2522,7 @@
     trial = 0;
     foreach (offsets[i])
       foreach (lengths[j]) begin
-        short_reset_trial(targets[trial % 3], offsets[i], lengths[j]);
+        short_reset_trial(targets[trial % 4], offsets[i], lengths[j]);
         trial++;
       end
     $display("%0d short resets during a write: %0d ended with PSLVERR, %0d without; first clk edge %.3f to %.3f ns after the setup edge",
