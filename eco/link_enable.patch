diff --git a/rtl/copy_engine.sv b/rtl/copy_engine.sv
index 4d556bf..498384d 100644
--- a/rtl/copy_engine.sv
+++ b/rtl/copy_engine.sv
@@ -277,6 +277,7 @@ module copy_engine #(
 
   // CONFIGURATION AND EVENTS
   logic [7:0] cfg_mark_weight;
+  logic [3:0] cfg_link_enable;
   logic       retire_valid;
   logic [5:0] retire_id;
   logic       retire_gen;
@@ -322,6 +323,7 @@ module copy_engine #(
     .lnk_mark_gray(lnk_mark_gray),
     .lnk_retrain(lnk_retrain),
     .cfg_mark_weight(cfg_mark_weight),
+    .cfg_link_enable(cfg_link_enable),
     .stat_chunk_sent(stat_chunk_sent),
     .stat_chunk_resent(stat_chunk_resent)
   );
@@ -407,6 +409,7 @@ module copy_engine #(
     .ring_rdata(ring_rdata),
     .ring_error(ring_error),
     .cfg_mark_weight(cfg_mark_weight),
+    .cfg_link_enable(cfg_link_enable),
     .retire_valid(retire_valid),
     .retire_id(retire_id),
     .retire_gen(retire_gen),
diff --git a/rtl/csr_bank.sv b/rtl/csr_bank.sv
index cb47385..3aac4d6 100644
--- a/rtl/csr_bank.sv
+++ b/rtl/csr_bank.sv
@@ -13,6 +13,7 @@ module csr_bank #(
   output logic [31:0] ring_rdata,
   output logic        ring_error,
   output logic [7:0]  cfg_mark_weight,
+  output logic [3:0]  cfg_link_enable,
   output logic        retire_valid,
   output logic [5:0]  retire_id,
   output logic        retire_gen,
@@ -32,9 +33,11 @@ module csr_bank #(
   localparam int ADDR_RETIRE = 3;
   localparam int FIRST_COUNTER = 4;
   localparam int COUNTERS = 11;
-  localparam int REGISTERS = 15;
+  localparam int ADDR_LINK_ENABLE = 15;
+  localparam int REGISTERS = 16;
   localparam logic [31:0] ID_VALUE = 32'hCE00_0000 + 32'(GATHER_DEPTH);
   localparam logic [7:0] MARK_WEIGHT_RESET = 8'd8;
+  localparam logic [3:0] LINK_ENABLE_RESET = 4'hF;
 
   typedef enum logic [1:0] {
     ACCESS_IDLE,
@@ -89,6 +92,8 @@ module csr_bank #(
     assign register_value[FIRST_COUNTER + i] = stat_count[i];
   end
 
+  assign register_value[ADDR_LINK_ENABLE] = {28'd0, cfg_link_enable};
+
   always_comb begin
     read_value = '0;
     for (int k = 0; k < REGISTERS; k++) begin
@@ -157,6 +162,7 @@ module csr_bank #(
       status_sticky <= '0;
       status_set <= '0;
       cfg_mark_weight <= MARK_WEIGHT_RESET;
+      cfg_link_enable <= LINK_ENABLE_RESET;
       retire_valid <= 1'b0;
       retire_id <= '0;
       retire_gen <= 1'b0;
@@ -172,6 +178,10 @@ module csr_bank #(
         cfg_mark_weight <= access_wdata[7:0];
       end
 
+      if (write_enable[ADDR_LINK_ENABLE]) begin
+        cfg_link_enable <= access_wdata[3:0];
+      end
+
       if (write_enable[ADDR_RETIRE] && !retire_valid) begin
         retire_valid <= 1'b1;
         retire_id <= access_wdata[5:0];
diff --git a/rtl/link_select.sv b/rtl/link_select.sv
index 7528110..94fbc28 100644
--- a/rtl/link_select.sv
+++ b/rtl/link_select.sv
@@ -14,6 +14,7 @@ module link_select (
   input  logic [3:0][15:0] acked,
   input  logic [3:0][7:0]  mark_gray,
   input  logic [7:0]       cfg_mark_weight,
+  input  logic [3:0]       cfg_link_enable,
   input  logic [3:0]       rebase_valid,
   input  logic [3:0][15:0] rebase_debited
 );
@@ -76,7 +77,8 @@ module link_select (
         end else begin
           outstanding[i] <= difference[9:0];
         end
-        eligible[i] <= link_run[i] && !list_full[i] && tx_room[i] && !rebase_valid[i] && !rebase_seen[i];
+        eligible[i] <= cfg_link_enable[i] && link_run[i] && !list_full[i] && tx_room[i] && !rebase_valid[i] &&
+                       !rebase_seen[i];
 
         mark_count[i] <= ce_pkg::gray_to_binary8(mark_gray[i]);
         // One mark is taken per cycle, and a decay step that meets a mark is skipped
diff --git a/rtl/tx_path.sv b/rtl/tx_path.sv
index 838f495..241b224 100644
--- a/rtl/tx_path.sv
+++ b/rtl/tx_path.sv
@@ -31,6 +31,7 @@ module tx_path (
   input  logic [3:0][7:0]  lnk_mark_gray,
   input  logic [3:0]       lnk_retrain,
   input  logic [7:0]       cfg_mark_weight,
+  input  logic [3:0]       cfg_link_enable,
   output logic [3:0]       stat_chunk_sent,     // one-cycle pulse per chunk first sent on link i
   output logic [3:0]       stat_chunk_resent    // one-cycle pulse per chunk resent on link i
 );
@@ -145,6 +146,7 @@ module tx_path (
     .acked(acked),
     .mark_gray(lnk_mark_gray),
     .cfg_mark_weight(cfg_mark_weight),
+    .cfg_link_enable(cfg_link_enable),
     .rebase_valid(rebase_done),
     .rebase_debited(rebase_debited)
   );
diff --git a/tb/copy_engine_tb.sv b/tb/copy_engine_tb.sv
index 8861739..6e57ba5 100644
--- a/tb/copy_engine_tb.sv
+++ b/tb/copy_engine_tb.sv
@@ -1333,6 +1333,7 @@ module copy_engine_tb;
     ring_expect(REG_STATUS, 0, "STATUS");
     ring_expect(REG_MARK_WEIGHT, 8, "MARK_WEIGHT");
     ring_expect(REG_RETIRE, 0, "RETIRE");
+    ring_link_enable();
     ring_write(REG_MARK_WEIGHT, 32'h15A);
     ring_expect(REG_MARK_WEIGHT, 32'h5A, "MARK_WEIGHT");
     ring_write(REG_ID, 32'h1234_5678);
@@ -1342,7 +1343,7 @@ module copy_engine_tb;
     retire_rows(0, sb.descriptor_count - 1);
 
     // unknown addresses
-    ring_access(RING_READ, 8'h0F, '0, RING_UNKNOWN, value);
+    ring_access(RING_READ, 8'h10, '0, RING_UNKNOWN, value);
     ring_access(RING_WRITE, 8'h80, 32'h5, RING_UNKNOWN, value);
     ring_access(RING_READ, 8'hFF, '0, RING_UNKNOWN, value);
 
@@ -1873,6 +1874,7 @@ module copy_engine_tb;
       fail($sformatf("%0.2f lnk_clk cycles per chunk after a retrain, at most 17 allowed", real'(start) / 80.0));
     wait_quiet();
     check_counters(0, sb.completed_count);
+    run_link_enable();
   endtask
 
   task automatic core_reset_pulse();
@@ -1992,6 +1994,300 @@ module copy_engine_tb;
     check_counters(1, sb.completed_count);
   endtask
 
+  // LINK ENABLE
+  // A bound on a link whose bit was cleared runs from the response of the access that showed the clear. The ring
+  // monitor below notes the first word of every packet on ring_out and how many chunks had been first sent by then.
+  typedef struct {
+    int          link;
+    realtime     start;
+    int          first_sends;    // entries of the scoreboard's first-send log before the response
+    logic [31:0] counted;        // TX_CHUNKSi read right after the response
+  } bound_t;
+
+  realtime ring_out_start = 0;
+  int      ring_out_first_sends = 0;
+  logic    ring_out_seen = 0;
+  int      link_enable_latency = 10;     // ring cycles from a write's first word to its response
+
+  always @(posedge ring_clk) begin
+    if (ring_out_valid && !ring_out_seen) begin
+      ring_out_start = $realtime;
+      ring_out_first_sends = sb.first_link.size();
+    end
+    ring_out_seen = ring_out_valid;
+  end
+
+  task automatic write_link_enable(logic [3:0] value);
+    logic [47:0] packet;
+    ring_request(RING_WRITE, 4'd0, REG_LINK_ENABLE, 32'(value), packet, link_enable_latency);
+    if (packet != {RING_RESPONSE, RING_OK, 4'd0, REG_LINK_ENABLE, 12'd0, value, 16'd0})
+      fail($sformatf("response %h to a LINK_ENABLE write of %h", packet, value));
+  endtask
+
+  task automatic open_bound(int link, output bound_t bound);
+    bound.link = link;
+    bound.start = ring_out_start;
+    bound.first_sends = ring_out_first_sends;
+    ring_read(REG_TX_CHUNKS + 8'(link), bound.counted);
+  endtask
+
+  // Called on an idle engine before the bit is set again, so every chunk chosen for the link has been sent.
+  task automatic close_bound(bound_t bound, string what);
+    int          fresh = 0;
+    int          reported = -1;
+    logic [31:0] counted;
+
+    for (int n = bound.first_sends; n < sb.first_link.size(); n++)
+      if (sb.first_link[n] == bound.link) begin
+        int index = sb.first_descriptor[n];
+        fresh++;
+        if (sb.taken_time[index] > bound.start && index != reported) begin
+          fail($sformatf("%s: link %0d sent a chunk of descriptor %0d, taken %0.1f ns after the response", what,
+                         bound.link, index, sb.taken_time[index] - bound.start));
+          reported = index;
+        end
+      end
+    if (fresh > 4)
+      fail($sformatf("%s: link %0d sent %0d new chunks after the response, at most 4 allowed", what, bound.link,
+                     fresh));
+    ring_read(REG_TX_CHUNKS + 8'(bound.link), counted);
+    if (counted - bound.counted > 4)
+      fail($sformatf("%s: TX_CHUNKS%0d grew from %0d to %0d, by at most 4 allowed", what, bound.link, bound.counted,
+                     counted));
+    $display("%s: link %0d sent %0d new chunks after the response, TX_CHUNKS%0d grew by %0d", what, bound.link,
+             fresh, bound.link, counted - bound.counted);
+  endtask
+
+  // Rows that an earlier case has used are retired once their resend window has passed.
+  task automatic prepare_rows(int first, int last);
+    logic [6:0] rows [$];
+    for (int k = first; k <= last; k++) begin
+      logic [6:0] row = descriptor_row(sb.descriptor_file[k][127:0]);
+      if (!sb.row_retired[row] && !(row inside {rows})) begin
+        wait_resend_window(row);
+        rows.push_back(row);
+      end
+    end
+    foreach (rows[n])
+      ring_write(REG_RETIRE, 32'(rows[n]));
+    if (rows.size() != 0)
+      wait_retired(rows[rows.size() - 1]);
+    foreach (rows[n])
+      sb.mark_retired(rows[n]);
+  endtask
+
+  task automatic ring_link_enable();
+    ring_expect(REG_LINK_ENABLE, 32'hF, "LINK_ENABLE at reset");
+    ring_write(REG_LINK_ENABLE, 32'hFFFF_FFFA);
+    ring_expect(REG_LINK_ENABLE, 32'hA, "LINK_ENABLE after a write of FFFFFFFA");
+    ring_write(REG_LINK_ENABLE, 32'h5);
+    ring_expect(REG_LINK_ENABLE, 32'h5, "LINK_ENABLE after a write of 5");
+    ring_write(REG_LINK_ENABLE, 32'h8000_FFFF);
+    ring_expect(REG_LINK_ENABLE, 32'hF, "LINK_ENABLE after a write of 8000FFFF");
+  endtask
+
+  // Link 2 is taken out in mid-chunk and the descriptors taken after the response run on the other three links,
+  // which gives the three-link figure. Link 2 then carries chunks again.
+  task automatic disable_in_traffic(int first);
+    bound_t bound;
+    int     base = sb.tx_chunks_done;
+    int     sent;
+    longint cycles = 0;
+
+    submit(first, first + 3);
+    while (!(sb.tx_chunks_done >= base + 12 && sb.tx_open[2] && sb.tx_position[2] >= 10))
+      @(posedge lnk_clk);
+    write_link_enable(4'hB);
+    open_bound(2, bound);
+
+    submit(first + 4, first + 7);
+    base = sb.tx_chunks_done;
+    while (sb.tx_chunks_done < base + 24)
+      @(posedge lnk_clk);
+    while (sb.tx_chunks_done < base + 144) begin
+      @(posedge lnk_clk);
+      cycles++;
+    end
+    $display("FIGURE tx_three_links_lnk_cycles_per_chunk %0.2f", real'(cycles) / 120.0);
+    wait_quiet();
+    close_bound(bound, "link 2 cleared in mid-traffic");
+
+    sent = sb.tx_first[2];
+    write_link_enable(4'hF);
+    submit(first + 8, first + 11);
+    wait_quiet();
+    if (sb.tx_first[2] == sent)
+      fail("link 2 took no chunk after its LINK_ENABLE bit was set again");
+  endtask
+
+  // With every bit clear the waiting request stops the pipeline and queue 6 fills. It may take its 32 entries and
+  // the three one-chunk descriptors that the pipeline holds (the one whose chunk waits, the one in the cut and the
+  // one read ahead).
+  task automatic all_links_off(int first, int last);
+    int taken = sb.queue_accepted[6];
+    int sent [4] = sb.tx_first;
+
+    write_link_enable(4'h0);
+    submit(first, last);
+    #1500;
+    taken = sb.queue_accepted[6] - taken;
+    if (taken < 32 || taken > 35)
+      fail($sformatf("queue 6 took %0d descriptors with every link disabled, 32 to 35 allowed", taken));
+    if (dsc_ready[6])
+      fail("dsc_ready[6] high with every link disabled and queue 6 full");
+    for (int k = first; k <= last; k++)
+      if (sb.first_read_time[k] != 0)
+        fail($sformatf("descriptor %0d read with every link disabled", k));
+    if (sb.tx_first != sent)
+      fail("chunk sent with every LINK_ENABLE bit clear");
+
+    write_link_enable(4'h2);
+    wait_quiet();
+    for (int i = 0; i < 4; i++)
+      if (i != 1 && sb.tx_first[i] != sent[i])
+        fail($sformatf("link %0d sent %0d chunks with only link 1 enabled", i, sb.tx_first[i] - sent[i]));
+    write_link_enable(4'hF);
+  endtask
+
+  // Link 0 runs alone with its credits held, so the first of four chunks on its resend list stops after 64 flits
+  // and two more descriptors wait. Its bit is cleared while it retrains. The waiting descriptors go to the other
+  // links, the four chunks wait while link 0 is down, and after the retrain they are sent on link 0 and complete.
+  task automatic retrain_disabled_link(int first);
+    bound_t bound;
+    int     sent = sb.tx_first[0];
+
+    write_link_enable(4'h1);
+    credit_mode[0] = HOLD;
+    submit(first, first + 5);
+    while (!(sb.tx_open[0] && sb.tx_position[0] >= 63))
+      @(posedge lnk_clk);
+    repeat (300) @(posedge lnk_clk);
+    if (sb.tx_first[0] - sent != 1 || sb.sent_link[first + 4][0] >= 0)
+      fail($sformatf("%0d chunks sent on link 0 alone and descriptor %0d sent on link %0d, 1 chunk expected and no link",
+                     sb.tx_first[0] - sent, first + 4, sb.sent_link[first + 4][0]));
+
+    fork
+      pulse_retrain(0, 2000);
+      begin
+        repeat (100) @(posedge lnk_clk);
+        write_link_enable(4'hE);
+        open_bound(0, bound);
+        credit_mode[0] = PASS;
+      end
+    join
+    for (int k = first; k < first + 4; k++)
+      if (sb.completed[k])
+        fail($sformatf("descriptor %0d completed while its link was down", k));
+    for (int k = first + 4; k <= first + 5; k++)
+      if (!sb.completed[k])
+        fail($sformatf("descriptor %0d, chosen after link 0 was disabled, not complete after 2 us", k));
+    wait_quiet();
+    close_bound(bound, "link 0 cleared in its retrain");
+    for (int k = first; k <= first + 5; k++)
+      if ((sb.sent_link[k][0] == 0) != (k < first + 4))
+        fail($sformatf("descriptor %0d sent on link %0d", k, sb.sent_link[k][0]));
+    write_link_enable(4'hF);
+  endtask
+
+  // A ring reset meets a write that clears link 1, and a write in the first cycle after the reset is lost. The
+  // read-back shows whether the first write took effect, and the bound runs from the response that shows the clear.
+  task automatic ring_reset_in_write(int first);
+    bound_t      bound;
+    logic [31:0] value;
+    int          sent_cycle;
+    int          base = sb.tx_chunks_done;
+
+    submit(first, first + 1);
+    while (!(sb.tx_chunks_done >= base + 12 && sb.tx_open[1] && sb.tx_position[1] >= 10))
+      @(posedge lnk_clk);
+    ring_send({RING_WRITE, 2'b00, 4'd0, REG_LINK_ENABLE}, 32'hD, sent_cycle);
+    while (ring_cycle < sent_cycle + link_enable_latency - 3)
+      @(posedge ring_clk);
+    @(negedge ring_clk);
+    ring_rst_n <= 0;
+    repeat (5) @(negedge ring_clk);
+    if (ring_packets.size() != 0)
+      fail($sformatf("response %h to a LINK_ENABLE write met by a ring reset", ring_packets[0]));
+    ring_packets.delete();
+    fork
+      begin
+        @(negedge ring_clk);
+        ring_rst_n <= 1;
+      end
+      ring_send({RING_WRITE, 2'b00, 4'd0, REG_LINK_ENABLE}, 32'h0, sent_cycle);
+    join
+    repeat (40) @(posedge ring_clk);
+    if (ring_packets.size() != 0)
+      fail($sformatf("response %h to a LINK_ENABLE write in the first cycle after a ring reset", ring_packets[0]));
+
+    ring_read(REG_LINK_ENABLE, value);
+    if (value == 32'hD) begin
+      $display("LINK_ENABLE write met by a ring reset %0d ring cycles after its first word took effect",
+               link_enable_latency - 3);
+      open_bound(1, bound);
+    end else begin
+      if (value != 32'hF)
+        fail($sformatf("LINK_ENABLE reads %h after a ring reset met a write of D, which either took effect or was lost", value));
+      $display("LINK_ENABLE write met by a ring reset %0d ring cycles after its first word was lost",
+               link_enable_latency - 3);
+      write_link_enable(4'hD);
+      open_bound(1, bound);
+    end
+    submit(first + 2, first + 3);
+    wait_quiet();
+    close_bound(bound, "link 1 cleared by a write met by a ring reset");
+    write_link_enable(4'hF);
+  endtask
+
+  // The bits are cleared when the core is reset, and a read in the first ring cycle after the reset sees either the
+  // reset status or 0xF. Software then writes the register again before it offers a descriptor.
+  task automatic core_reset_links_off(int first);
+    logic [47:0] packet;
+    int          latency;
+    int          sent [4];
+
+    write_link_enable(4'h0);
+    ring_expect(REG_LINK_ENABLE, 0, "LINK_ENABLE with every bit cleared");
+    @(negedge core_clk);
+    core_rst_n <= 0;
+    #50;
+    fork
+      ring_request(RING_READ, 4'd0, REG_LINK_ENABLE, '0, packet, latency);
+      begin
+        @(negedge ring_clk);
+        @(negedge core_clk);
+        core_rst_n <= 1;
+      end
+    join
+    if (packet[47:32] != {RING_RESPONSE, RING_CORE_RESET, 4'd0, REG_LINK_ENABLE} &&
+        packet != {RING_RESPONSE, RING_OK, 4'd0, REG_LINK_ENABLE, 16'hF, 16'h0})
+      fail($sformatf("ring packet %h for a read of LINK_ENABLE in the first cycle after a core reset", packet));
+    ring_expect(REG_LINK_ENABLE, 32'hF, "LINK_ENABLE after a core reset");
+    sent = sb.tx_first;
+
+    write_link_enable(4'h9);
+    prepare_rows(first, first + 3);
+    submit(first, first + 3);
+    wait_quiet();
+    for (int i = 1; i <= 2; i++)
+      if (sb.tx_first[i] != sent[i])
+        fail($sformatf("link %0d sent %0d chunks after a core reset and a write that disabled it", i,
+                       sb.tx_first[i] - sent[i]));
+    write_link_enable(4'hF);
+  endtask
+
+  task automatic run_link_enable();
+    int first = sb.link_enable_first;
+
+    prepare_rows(first, first + 58);
+    disable_in_traffic(first);
+    all_links_off(first + 12, first + 48);
+    retrain_disabled_link(first + 49);
+    ring_reset_in_write(first + 55);
+    check_counters(0, sb.completed_count);
+    core_reset_links_off(first + 59);
+  endtask
+
   // VERDICT
   task automatic conclude();
     $display("test %s: %0d descriptors taken, %0d completions, %0d chunks sent, %0d sent again, %0d headers received, %0d copies cut, %0d replays, %0d beats written",
diff --git a/tb/copy_engine_tb_pkg.sv b/tb/copy_engine_tb_pkg.sv
index 3c1d813..bccf0b8 100644
--- a/tb/copy_engine_tb_pkg.sv
+++ b/tb/copy_engine_tb_pkg.sv
@@ -1,7 +1,7 @@
 package copy_engine_tb_pkg;
 
-  localparam int MAX_DESCRIPTORS = 128;
-  localparam int MAX_HEADERS = 1024;
+  localparam int MAX_DESCRIPTORS = 256;
+  localparam int MAX_HEADERS = 4096;
 
   int    failures = 0;
   string first_failure = "";
@@ -84,5 +84,6 @@ package copy_engine_tb_pkg;
   localparam logic [7:0] REG_RX_ACCEPTED = 8'h0C;
   localparam logic [7:0] REG_RX_DROPPED = 8'h0D;
   localparam logic [7:0] REG_COMPLETIONS = 8'h0E;
+  localparam logic [7:0] REG_LINK_ENABLE = 8'h0F;
 
 endpackage
diff --git a/tb/scoreboard.sv b/tb/scoreboard.sv
index 5d98727..2afbfb0 100644
--- a/tb/scoreboard.sv
+++ b/tb/scoreboard.sv
@@ -46,6 +46,7 @@ module scoreboard (
   logic [31:0]  completion_file [MAX_DESCRIPTORS];
   int           descriptor_count = 0;
   int           first_header [MAX_DESCRIPTORS];
+  int           link_enable_first = 0;    // first descriptor of the LINK_ENABLE cases
 
   // TRANSFER STATE
   int           active [128];
@@ -202,6 +203,20 @@ module scoreboard (
       header_index += chunk_total(descriptor_beats(descriptor(descriptor_count)));
       descriptor_count++;
     end
+
+    // The LINK_ENABLE cases of release 1.2 are appended from their own files, so that the released bench reads
+    // the files of test=select unchanged.
+    link_enable_first = descriptor_count;
+    if (test == "select") begin
+      $readmemh("tests/cases/link_enable_descriptors.hex", descriptor_file, descriptor_count);
+      $readmemh("tests/cases/link_enable_headers.hex", header_file, header_index);
+      $readmemh("tests/cases/link_enable_completions.hex", completion_file, descriptor_count);
+      while (descriptor_count < MAX_DESCRIPTORS && descriptor_file[descriptor_count] != '1) begin
+        first_header[descriptor_count] = header_index;
+        header_index += chunk_total(descriptor_beats(descriptor(descriptor_count)));
+        descriptor_count++;
+      end
+    end
     if (descriptor_count == 0)
       fail($sformatf("no descriptors in tests/cases/%s_descriptors.hex", test));
     for (int r = 0; r < 128; r++)
