module copy_engine_tb;
  import copy_engine_tb_pkg::*;

  localparam logic [1:0] PASS = 2'd0;
  localparam logic [1:0] HOLD = 2'd1;
  localparam logic [1:0] SINGLE = 2'd2;

  // CLOCKS AND RESETS
  // The scan clock run holds every functional clock pin low, so the engine and the bench run on scan_clk alone.
  string test = test_name();
  logic  scan_clocked = 0;
  real   core_period = 0.888;
  logic  core_tick = 0;
  logic  lnk_tick = 0;
  logic  ring_tick = 0;
  logic  scan_clk = 0;
  logic  core_clk;
  logic  lnk_clk;
  logic  ring_clk;
  logic  core_rst_n = 0;
  logic  lnk_rst_n = 0;
  logic  ring_rst_n = 0;

  initial begin
    scan_clocked = test == "scan_clock";
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 0.888;
    forever #(core_period / 2.0) core_tick = ~core_tick;
  end

  always #0.5 lnk_tick = ~lnk_tick;
  always #5 ring_tick = ~ring_tick;
  always #5 scan_clk = ~scan_clk;

  assign core_clk = scan_clocked ? scan_clk : core_tick;
  assign lnk_clk = scan_clocked ? scan_clk : lnk_tick;
  assign ring_clk = scan_clocked ? scan_clk : ring_tick;

  // ENGINE PORTS
  logic [3:0]   tx_valid;
  logic [3:0]   tx_head;
  logic [63:0]  tx_flit [4];
  logic [3:0]   tx_credit;
  logic [3:0]   tx_mark;
  logic [3:0]   tx_retrain;
  logic [3:0]   rx_valid;
  logic [3:0]   rx_head;
  logic [63:0]  rx_flit [4];
  logic [3:0]   rx_retrain;
  logic [3:0]   rx_credit;

  logic         axi_arvalid;
  logic         axi_arready;
  logic [39:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic [3:0]   axi_arid;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [255:0] axi_rdata;
  logic [3:0]   axi_rid;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [39:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic [2:0]   axi_awsize;
  logic [1:0]   axi_awburst;
  logic [3:0]   axi_awid;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [255:0] axi_wdata;
  logic [31:0]  axi_wstrb;
  logic         axi_wlast;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [3:0]   axi_bid;
  logic [1:0]   axi_bresp;

  logic         dsc_valid = 0;
  logic [2:0]   dsc_queue = '0;
  logic [127:0] dsc_data = '0;
  logic [7:0]   dsc_ready;
  logic         cpl_valid;
  logic [31:0]  cpl_data;
  logic         cpl_ready = 1;

  logic         ring_in_valid = 0;
  logic [15:0]  ring_in_data = '0;
  logic         ring_out_valid;
  logic [15:0]  ring_out_data;

  logic [15:0]  scan_out;

  copy_engine dut (
    .core_clk        (scan_clocked ? 1'b0 : core_tick),
    .lnk_clk         (scan_clocked ? 1'b0 : lnk_tick),
    .ring_clk        (scan_clocked ? 1'b0 : ring_tick),
    .scan_clk        (scan_clk),
    .core_rst_n      (core_rst_n),
    .lnk_rst_n       (lnk_rst_n),
    .ring_rst_n      (ring_rst_n),
    .lnk0_tx_valid   (tx_valid[0]),
    .lnk0_tx_head    (tx_head[0]),
    .lnk0_tx_flit    (tx_flit[0]),
    .lnk0_tx_credit  (tx_credit[0]),
    .lnk0_tx_mark    (tx_mark[0]),
    .lnk0_tx_retrain (tx_retrain[0]),
    .lnk0_rx_valid   (rx_valid[0]),
    .lnk0_rx_head    (rx_head[0]),
    .lnk0_rx_flit    (rx_flit[0]),
    .lnk0_rx_retrain (rx_retrain[0]),
    .lnk0_rx_credit  (rx_credit[0]),
    .lnk1_tx_valid   (tx_valid[1]),
    .lnk1_tx_head    (tx_head[1]),
    .lnk1_tx_flit    (tx_flit[1]),
    .lnk1_tx_credit  (tx_credit[1]),
    .lnk1_tx_mark    (tx_mark[1]),
    .lnk1_tx_retrain (tx_retrain[1]),
    .lnk1_rx_valid   (rx_valid[1]),
    .lnk1_rx_head    (rx_head[1]),
    .lnk1_rx_flit    (rx_flit[1]),
    .lnk1_rx_retrain (rx_retrain[1]),
    .lnk1_rx_credit  (rx_credit[1]),
    .lnk2_tx_valid   (tx_valid[2]),
    .lnk2_tx_head    (tx_head[2]),
    .lnk2_tx_flit    (tx_flit[2]),
    .lnk2_tx_credit  (tx_credit[2]),
    .lnk2_tx_mark    (tx_mark[2]),
    .lnk2_tx_retrain (tx_retrain[2]),
    .lnk2_rx_valid   (rx_valid[2]),
    .lnk2_rx_head    (rx_head[2]),
    .lnk2_rx_flit    (rx_flit[2]),
    .lnk2_rx_retrain (rx_retrain[2]),
    .lnk2_rx_credit  (rx_credit[2]),
    .lnk3_tx_valid   (tx_valid[3]),
    .lnk3_tx_head    (tx_head[3]),
    .lnk3_tx_flit    (tx_flit[3]),
    .lnk3_tx_credit  (tx_credit[3]),
    .lnk3_tx_mark    (tx_mark[3]),
    .lnk3_tx_retrain (tx_retrain[3]),
    .lnk3_rx_valid   (rx_valid[3]),
    .lnk3_rx_head    (rx_head[3]),
    .lnk3_rx_flit    (rx_flit[3]),
    .lnk3_rx_retrain (rx_retrain[3]),
    .lnk3_rx_credit  (rx_credit[3]),
    .axi_arvalid     (axi_arvalid),
    .axi_arready     (axi_arready),
    .axi_araddr      (axi_araddr),
    .axi_arlen       (axi_arlen),
    .axi_arsize      (axi_arsize),
    .axi_arburst     (axi_arburst),
    .axi_arid        (axi_arid),
    .axi_rvalid      (axi_rvalid),
    .axi_rready      (axi_rready),
    .axi_rdata       (axi_rdata),
    .axi_rid         (axi_rid),
    .axi_rresp       (axi_rresp),
    .axi_rlast       (axi_rlast),
    .axi_awvalid     (axi_awvalid),
    .axi_awready     (axi_awready),
    .axi_awaddr      (axi_awaddr),
    .axi_awlen       (axi_awlen),
    .axi_awsize      (axi_awsize),
    .axi_awburst     (axi_awburst),
    .axi_awid        (axi_awid),
    .axi_wvalid      (axi_wvalid),
    .axi_wready      (axi_wready),
    .axi_wdata       (axi_wdata),
    .axi_wstrb       (axi_wstrb),
    .axi_wlast       (axi_wlast),
    .axi_bvalid      (axi_bvalid),
    .axi_bready      (axi_bready),
    .axi_bid         (axi_bid),
    .axi_bresp       (axi_bresp),
    .dsc_valid       (dsc_valid),
    .dsc_queue       (dsc_queue),
    .dsc_data        (dsc_data),
    .dsc_ready       (dsc_ready),
    .cpl_valid       (cpl_valid),
    .cpl_data        (cpl_data),
    .cpl_ready       (cpl_ready),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .scan_en         (1'b0),
    .test_mode       (scan_clocked),
    .scan_in         (16'd0),
    .scan_out        (scan_out)
  );

  // FAULT WINDOWS
  logic [39:0] fault_file [6];
  logic [39:0] poison_low [2];
  logic [39:0] poison_high [2];

  initial begin
    fault_file = '{default: '0};
    $readmemh($sformatf("tests/cases/%s_faults.hex", test), fault_file);
  end

  always_comb begin
    poison_low[0] = fault_file[0];
    poison_high[0] = fault_file[1];
    poison_low[1] = fault_file[2];
    poison_high[1] = fault_file[3];
  end

  // MEMORY
  logic         write_seen;
  logic [39:0]  write_address;
  logic [255:0] write_data;
  logic         response_seen;
  logic [39:0]  response_address;
  int           response_beats;

  logic        read_stall = 0;
  logic [39:0] late_low = '0;
  logic [39:0] late_high = '0;
  int          late_cycles = 0;
  logic        late_error = 0;
  int          beat_gap = 0;
  logic        reorder = 0;

  axi_memory memory (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .read_stall        (read_stall),
    .arvalid           (axi_arvalid),
    .arready           (axi_arready),
    .araddr            (axi_araddr),
    .arlen             (axi_arlen),
    .arsize            (axi_arsize),
    .arburst           (axi_arburst),
    .arid              (axi_arid),
    .rvalid            (axi_rvalid),
    .rready            (axi_rready),
    .rdata             (axi_rdata),
    .rid               (axi_rid),
    .rresp             (axi_rresp),
    .rlast             (axi_rlast),
    .awvalid           (axi_awvalid),
    .awready           (axi_awready),
    .awaddr            (axi_awaddr),
    .awlen             (axi_awlen),
    .awsize            (axi_awsize),
    .awburst           (axi_awburst),
    .awid              (axi_awid),
    .wvalid            (axi_wvalid),
    .wready            (axi_wready),
    .wdata             (axi_wdata),
    .wstrb             (axi_wstrb),
    .wlast             (axi_wlast),
    .bvalid            (axi_bvalid),
    .bready            (axi_bready),
    .bid               (axi_bid),
    .bresp             (axi_bresp),
    .slave_error_low   (fault_file[0]),
    .slave_error_high  (fault_file[1]),
    .decode_error_low  (fault_file[2]),
    .decode_error_high (fault_file[3]),
    .write_error_low   (fault_file[4]),
    .write_error_high  (fault_file[5]),
    .late_low          (late_low),
    .late_high         (late_high),
    .late_cycles       (late_cycles),
    .late_error        (late_error),
    .beat_gap          (beat_gap),
    .reorder           (reorder),
    .write_seen        (write_seen),
    .write_address     (write_address),
    .write_data        (write_data),
    .response_seen     (response_seen),
    .response_address  (response_address),
    .response_beats    (response_beats)
  );

  // LINK PARTNERS
  logic [3:0]  retrain = '1;
  logic [1:0]  credit_mode [4] = '{default: PASS};
  logic [3:0]  marking = '0;
  int          reserve [4] = '{default: 0};
  logic        inject_valid [4] = '{default: 0};
  logic        inject_head [4] = '{default: 0};
  logic        inject_last [4] = '{default: 0};
  logic [63:0] inject_flit [4] = '{default: '0};
  int          injected_chunks [4];
  int          replays_requested [4] = '{default: 0};
  logic        credit_audit = 0;
  logic        far_sender = 0;

  for (genvar i = 0; i < 4; i++) begin : link
    link_partner #(.LINK(i)) partner (
      .clk             (lnk_clk),
      .rst_n           (lnk_rst_n),
      .tx_valid        (tx_valid[i]),
      .tx_head         (tx_head[i]),
      .tx_flit         (tx_flit[i]),
      .tx_credit       (tx_credit[i]),
      .tx_mark         (tx_mark[i]),
      .tx_retrain      (tx_retrain[i]),
      .rx_valid        (rx_valid[i]),
      .rx_head         (rx_head[i]),
      .rx_flit         (rx_flit[i]),
      .rx_retrain      (rx_retrain[i]),
      .rx_credit       (rx_credit[i]),
      .retrain         (retrain[i]),
      .forget          (!core_rst_n),
      .credit_mode     (credit_mode[i]),
      .marking         (marking[i]),
      .reserve         (reserve[i]),
      .inject_valid    (inject_valid[i]),
      .inject_head     (inject_head[i]),
      .inject_last     (inject_last[i]),
      .inject_flit     (inject_flit[i]),
      .audit           (credit_audit),
      .far_sender      (far_sender),
      .injected_chunks (injected_chunks[i])
    );
  end

  // A transfer sent again as new after its row was retired, so the partners forget its earlier copies.
  task automatic renew_transfer(int index);
    logic [6:0] row = descriptor_row(sb.descriptor_file[index][127:0]);
    sb.forget_transfer(index);
    link[0].partner.forget_transfer(row);
    link[1].partner.forget_transfer(row);
    link[2].partner.forget_transfer(row);
    link[3].partner.forget_transfer(row);
  endtask

  // SCOREBOARD
  logic flush_cut = 0;
  logic final_check = 0;

  scoreboard sb (
    .core_clk         (core_clk),
    .lnk_clk          (lnk_clk),
    .core_rst_n       (core_rst_n),
    .lnk_rst_n        (lnk_rst_n),
    .dsc_valid        (dsc_valid),
    .dsc_queue        (dsc_queue),
    .dsc_data         (dsc_data),
    .dsc_ready        (dsc_ready),
    .read_valid       (axi_arvalid && axi_arready),
    .read_address     (axi_araddr),
    .read_length      (axi_arlen),
    .tx_valid         (tx_valid),
    .tx_head          (tx_head),
    .tx_flit          (tx_flit),
    .tx_retrain       (tx_retrain),
    .rx_valid         (rx_valid),
    .rx_head          (rx_head),
    .rx_flit          (rx_flit),
    .rx_retrain       (rx_retrain),
    .write_seen       (write_seen),
    .write_address    (write_address),
    .write_data       (write_data),
    .response_seen    (response_seen),
    .response_address (response_address),
    .response_beats   (response_beats),
    .cpl_valid        (cpl_valid),
    .cpl_ready        (cpl_ready),
    .cpl_data         (cpl_data),
    .poison_low       (poison_low),
    .poison_high      (poison_high),
    .flush_cut        (flush_cut),
    .final_check      (final_check)
  );

  // PORT RULES IN RESET
  int core_reset_age = 0;

  always @(posedge core_clk) begin
    core_reset_age = core_rst_n ? 0 : core_reset_age + 1;
    if (core_reset_age > 4 && (dsc_ready != '0 || cpl_valid || axi_arvalid || axi_awvalid || axi_wvalid ||
                               axi_rready || axi_bready))
      fail($sformatf("core port active in core reset: dsc_ready %b cpl_valid %b arvalid %b awvalid %b wvalid %b rready %b bready %b",
                     dsc_ready, cpl_valid, axi_arvalid, axi_awvalid, axi_wvalid, axi_rready, axi_bready));
  end

  // DESCRIPTOR DRIVER
  // Every bench input changes on a falling edge, so none races the rising edge behind the engine's clock muxes.
  int submit_queue [$];
  int presented = -1;

  function automatic logic [2:0] queue_of(int index);
    return sb.descriptor_file[index][130:128];
  endfunction

  always @(negedge core_clk) begin
    automatic int choice = -1;
    for (int n = 0; n < submit_queue.size(); n++)
      if (choice < 0 && dsc_ready[queue_of(submit_queue[n])])
        choice = n;
    if (choice < 0 && submit_queue.size() != 0)
      choice = 0;
    if (choice >= 0) begin
      presented = submit_queue[choice];
      dsc_valid <= 1;
      dsc_queue <= queue_of(presented);
      dsc_data <= sb.descriptor_file[presented][127:0];
    end else begin
      presented = -1;
      dsc_valid <= 0;
    end
  end

  always @(posedge core_clk)
    if (core_rst_n && dsc_valid && dsc_ready[dsc_queue] && presented >= 0) begin
      automatic int position = -1;
      for (int n = 0; n < submit_queue.size(); n++)
        if (position < 0 && submit_queue[n] == presented)
          position = n;
      if (position >= 0)
        submit_queue.delete(position);
      presented = -1;
    end

  task automatic submit(int first, int last);
    for (int k = first; k <= last; k++)
      submit_queue.push_back(k);
  endtask

  task automatic wait_quiet();
    while (submit_queue.size() != 0 || sb.open_transfers != 0)
      @(posedge core_clk);
    repeat (300) @(posedge lnk_clk);
  endtask

  // RING MASTER
  logic [15:0] ring_words [$];
  logic [47:0] ring_packets [$];
  int          ring_packet_cycle [$];
  int          ring_cycle = 0;
  int          ring_reset_age = 0;
  int          ring_accesses = 0;       // requests for this node that were answered
  int          ring_out_words = 0;      // every word seen on ring_out, whole packet or not

  always @(posedge ring_clk) begin
    ring_cycle++;
    ring_reset_age = ring_rst_n ? 0 : ring_reset_age + 1;
    if (!ring_rst_n) begin
      if (ring_reset_age > 3 && ring_out_valid)
        fail("ring_out_valid high in ring reset");
      ring_words.delete();
    end else if (ring_out_valid) begin
      ring_out_words++;
      ring_words.push_back(ring_out_data);
      if (ring_words.size() == 3) begin
        ring_packets.push_back({ring_words[0], ring_words[1], ring_words[2]});
        ring_packet_cycle.push_back(ring_cycle - 2);
        ring_words.delete();
      end
    end else if (ring_words.size() != 0) begin
      fail($sformatf("ring packet ended after %0d of 3 words", ring_words.size()));
      ring_words.delete();
    end
  end

  task automatic ring_send(logic [15:0] word0, logic [31:0] data, output int sent_cycle);
    @(negedge ring_clk);
    ring_in_valid <= 1;
    ring_in_data <= word0;
    sent_cycle = ring_cycle + 1;
    @(negedge ring_clk);
    ring_in_data <= data[15:0];
    @(negedge ring_clk);
    ring_in_data <= data[31:16];
    @(negedge ring_clk);
    ring_in_valid <= 0;
    ring_in_data <= '0;
  endtask

  task automatic ring_request(logic [1:0] kind, logic [3:0] hops, logic [7:0] address, logic [31:0] data,
                              output logic [47:0] packet, output int latency);
    int sent_cycle;
    ring_packets.delete();
    ring_packet_cycle.delete();
    ring_send({kind, 2'b00, hops, address}, data, sent_cycle);
    for (int n = 0; n < 500 && ring_packets.size() == 0; n++)
      @(posedge ring_clk);
    if (ring_packets.size() == 0) begin
      fail($sformatf("no ring packet after request %b for register %h", kind, address));
      packet = '0;
      latency = -1;
    end else begin
      packet = ring_packets.pop_front();
      latency = ring_packet_cycle.pop_front() - sent_cycle;
      if (hops == 0 && kind != RING_RESPONSE)
        ring_accesses++;
    end
  endtask

  task automatic ring_access(logic [1:0] kind, logic [7:0] address, logic [31:0] data, logic [1:0] status,
                             output logic [31:0] value);
    logic [47:0] packet;
    int          latency;
    ring_request(kind, 4'd0, address, data, packet, latency);
    value = {packet[15:0], packet[31:16]};
    if (latency >= 0 && packet[47:32] != {RING_RESPONSE, status, 4'd0, address})
      fail($sformatf("ring response word %h to request %b for register %h, expected status %b", packet[47:32], kind,
                     address, status));
    if (latency >= 0 && kind == RING_WRITE && status == RING_OK && value != data)
      fail($sformatf("ring write response carries %h, expected the written %h", value, data));
  endtask

  task automatic ring_read(logic [7:0] address, output logic [31:0] value);
    ring_access(RING_READ, address, '0, RING_OK, value);
  endtask

  task automatic ring_expect(logic [7:0] address, logic [31:0] expected, string what);
    logic [31:0] value;
    ring_read(address, value);
    if (value != expected)
      fail($sformatf("%s reads %h, expected %h", what, value, expected));
  endtask

  task automatic ring_write(logic [7:0] address, logic [31:0] data);
    logic [31:0] value;
    ring_access(RING_WRITE, address, data, RING_OK, value);
  endtask

  task automatic wait_retired(logic [6:0] row);
    logic [31:0] value = 32'h8000_0000;
    for (int n = 0; n < 100 && value[31]; n++)
      ring_read(REG_RETIRE, value);
    if (value[31])
      fail($sformatf("retire of id %0d generation %0d still busy", row[5:0], row[6]));
    if (value[6:0] != row)
      fail($sformatf("RETIRE reads %h after retiring id %0d generation %0d", value, row[5:0], row[6]));
  endtask

  task automatic retire(int id, int generation);
    logic [6:0] row = 7'(generation * 64 + id);
    ring_write(REG_RETIRE, 32'(row));
    wait_retired(row);
    sb.mark_retired(row);
  endtask

  // A row is retired only once the resend window of its last completion has passed.
  task automatic wait_resend_window(logic [6:0] row);
    for (int k = 0; k < sb.descriptor_count; k++)
      if (descriptor_row(sb.descriptor_file[k][127:0]) == row && sb.completed[k])
        while ($realtime - sb.completion_time[k] < 2000.0)
          @(posedge lnk_clk);
  endtask

  // Every row is done after a core reset. The writes go back to back, because each response waits for the
  // retire before it, so one busy poll at the end covers them all.
  task automatic retire_rows(int first, int last);
    logic [6:0] rows [$];
    for (int k = first; k <= last; k++) begin
      logic [6:0] row = descriptor_row(sb.descriptor_file[k][127:0]);
      if (!(row inside {rows}))
        rows.push_back(row);
    end
    foreach (rows[n])
      ring_write(REG_RETIRE, 32'(rows[n]));
    if (rows.size() != 0)
      wait_retired(rows[rows.size() - 1]);
    foreach (rows[n])
      sb.mark_retired(rows[n]);
  endtask

  // COUNTER CHECK
  task automatic audit_credits();
    @(negedge lnk_clk);
    credit_audit <= 1;
    repeat (2) @(negedge lnk_clk);
    credit_audit <= 0;
  endtask

  task automatic check_counters(bit exact, int completions);
    int          distinct = 0;
    logic [31:0] accepted;
    logic [31:0] dropped;
    logic [31:0] value;

    audit_credits();
    for (int k = 0; k < sb.descriptor_count; k++)
      if (sb.accepted[k] && !sb.abandoned[k])
        distinct += chunk_total(descriptor_beats(sb.descriptor_file[k][127:0]));
    for (int i = 0; i < 4; i++) begin
      ring_expect(REG_TX_CHUNKS + 8'(i), sb.tx_first[i], $sformatf("TX_CHUNKS%0d", i));
      ring_read(REG_RESENT + 8'(i), value);
      if (exact ? value != 0 : (value < sb.tx_repeat[i] || value > 4 * sb.epoch[i]))
        fail($sformatf("RESENT%0d reads %0d with %0d chunks seen twice and %0d retrains", i, value, sb.tx_repeat[i],
                       sb.epoch[i]));
    end
    ring_read(REG_RX_ACCEPTED, accepted);
    ring_read(REG_RX_DROPPED, dropped);
    if (exact ? accepted != distinct : (accepted < distinct || accepted > distinct + sb.rx_cut_copies))
      fail($sformatf("RX_ACCEPTED reads %0d for %0d chunks with %0d cut copies", accepted, distinct,
                     sb.rx_cut_copies));
    if (exact ? accepted + dropped != sb.rx_headers : accepted + dropped > sb.rx_headers)
      fail($sformatf("RX_ACCEPTED %0d and RX_DROPPED %0d for %0d headers delivered", accepted, dropped,
                     sb.rx_headers));
    ring_expect(REG_COMPLETIONS, completions, "COMPLETIONS");
  endtask

  // CHUNK REPLAY
  // A copy cut short stops after its first data flits, with no status flit.
  task automatic replay(int link, int index, int chunk, int data_flits = -1);
    logic [127:0] entry = sb.descriptor_file[index][127:0];
    logic [34:0]  source = descriptor_source(entry) + 35'(16 * chunk);
    int           total = data_flits < 0 ? 4 * chunk_beats(entry, chunk) : data_flits;

    replays_requested[link]++;
    @(negedge lnk_clk);
    inject_valid[link] <= 1;
    inject_head[link] <= 1;
    inject_last[link] <= total == 0;
    inject_flit[link] <= sb.header_file[sb.first_header[index] + chunk];
    for (int f = 0; f < total; f++) begin
      logic [255:0] data = beat_pattern(source + 35'(f / 4));
      @(negedge lnk_clk);
      inject_head[link] <= 0;
      inject_last[link] <= data_flits >= 0 && f == total - 1;
      inject_flit[link] <= data[64*(f%4) +: 64];
    end
    if (data_flits < 0) begin
      @(negedge lnk_clk);
      inject_last[link] <= 1;
      inject_flit[link] <= {63'd0, chunk_poison(entry, chunk, poison_low, poison_high)};
    end
    @(negedge lnk_clk);
    inject_valid[link] <= 0;
    inject_last[link] <= 0;
  endtask

  task automatic wait_replays();
    for (int i = 0; i < 4; i++)
      while (injected_chunks[i] < replays_requested[i])
        @(posedge lnk_clk);
  endtask

  task automatic wait_all_sent(int index);
    int link;
    for (int c = 0; c < chunk_total(descriptor_beats(sb.descriptor_file[index][127:0])); c++)
      wait_sent(index, c, link);
    for (int i = 0; i < 4; i++)
      while (sb.tx_open[i] && sb.tx_descriptor[i] == index)
        @(posedge lnk_clk);
  endtask

  // FAR ENGINE
  // A far sending engine stripes the chunks of a transfer over the four links in chunk order. Each link queues at
  // most two chunks ahead of its wire, so the count of chunks sent follows the wire.
  realtime far_last_sent = 0;

  task automatic far_link(int link, int index, int first, int last);
    for (int c = first; c <= last; c++)
      if (c % 4 == link) begin
        while (replays_requested[link] - injected_chunks[link] >= 2)
          @(posedge lnk_clk);
        replay(link, index, c);
      end
  endtask

  task automatic far_send(int index, int first = 0, int last = -1);
    if (last < 0)
      last = chunk_total(descriptor_beats(sb.descriptor_file[index][127:0])) - 1;
    fork
      far_link(0, index, first, last);
      far_link(1, index, first, last);
      far_link(2, index, first, last);
      far_link(3, index, first, last);
    join
    wait_replays();
    far_last_sent = $realtime;
  endtask

  // Copies of finished one-beat chunks, one transfer per link, sent back to back within their resend window. Every
  // issue slot then carries a link operation, which goes ahead of a retire step, so a retire stays busy until the
  // copies stop.
  logic flooding = 0;

  task automatic flood_link(int link, int index);
    while (flooding) begin
      while (flooding && replays_requested[link] - injected_chunks[link] >= 2)
        @(posedge lnk_clk);
      if (flooding)
        replay(link, index, 0);
    end
  endtask

  task automatic flood(int first);
    flooding = 1;
    fork
      flood_link(0, first);
      flood_link(1, first + 1);
      flood_link(2, first + 2);
      flood_link(3, first + 3);
    join_none
  endtask

  task automatic end_flood();
    flooding = 0;
    wait_replays();
    far_last_sent = $realtime;
  endtask

  function automatic int far_chunks_sent();
    return injected_chunks[0] + injected_chunks[1] + injected_chunks[2] + injected_chunks[3];
  endfunction

  task automatic wait_sent(int index, int chunk, output int link);
    while (sb.sent_link[index][chunk] < 0)
      @(posedge lnk_clk);
    link = sb.sent_link[index][chunk];
  endtask

  task automatic wait_position(int i, int position);
    for (int n = 0; n < 2000 && !(sb.tx_open[i] && sb.tx_position[i] >= position); n++)
      @(posedge lnk_clk);
  endtask

  task automatic pulse_retrain(int i, int cycles);
    @(negedge lnk_clk);
    retrain[i] <= 1;
    repeat (cycles) @(negedge lnk_clk);
    retrain[i] <= 0;
  endtask

  // TESTS
  task automatic run_workload();
    longint tx_start = 0;
    longint tx_end = 0;
    longint rx_start = 0;
    longint rx_end = 0;
    longint cycle = 0;
    int     total = 0;

    for (int k = 0; k < sb.loopback_first; k++)
      total += chunk_total(descriptor_beats(sb.descriptor_file[k][127:0]));
    submit(0, sb.loopback_first - 1);
    while (rx_end == 0 && sb.open_transfers + submit_queue.size() != 0) begin
      @(posedge lnk_clk);
      cycle++;
      if (tx_start == 0 && sb.tx_chunks_done >= total / 8)
        tx_start = cycle;
      if (tx_end == 0 && sb.tx_chunks_done >= total * 7 / 8)
        tx_end = cycle;
      if (rx_start == 0 && sb.beats_written >= 16 * (total / 8))
        rx_start = cycle;
      if (rx_end == 0 && sb.beats_written >= 16 * (total * 7 / 8))
        rx_end = cycle;
    end
    wait_quiet();
    if (tx_end == 0 || rx_end == 0)
      fail("workload ended before its measurement window closed");
    else begin
      real tx_rate = real'(tx_end - tx_start) / real'(total * 7 / 8 - total / 8);
      real rx_rate = real'(rx_end - rx_start) / real'(total * 7 / 8 - total / 8);
      $display("FIGURE tx_lnk_cycles_per_chunk %0.2f", tx_rate);
      $display("FIGURE rx_lnk_cycles_per_chunk %0.2f", rx_rate);
      if (tx_rate > 17.0 || rx_rate > 17.0)
        fail($sformatf("%0.2f lnk_clk cycles per chunk sent and %0.2f received, at most 17 allowed", tx_rate, rx_rate));
    end
    check_counters(1, sb.completed_count);
    run_loopback();
  endtask

  task automatic set_link_delay(int delay);
    link[0].partner.flit_delay = delay;
    link[0].partner.credit_delay = delay;
    link[1].partner.flit_delay = delay;
    link[1].partner.credit_delay = delay;
    link[2].partner.flit_delay = delay;
    link[2].partner.credit_delay = delay;
    link[3].partner.flit_delay = delay;
    link[3].partner.credit_delay = delay;
  endtask

  // Eight long transfers in eight queues at each link delay, read in AR order and with every write response 20
  // cycles after its last beat. Each link's own receive side returns the credits that its transmit side spends.
  task automatic run_loopback();
    int  delays [4] = '{10, 12, 14, 16};
    real worst = 0;

    memory.ar_order = 1;
    late_low = '0;
    late_high = '1;
    late_cycles = 20;
    foreach (delays[d]) begin
      int     first = sb.loopback_first + 8 * d;
      int     sent_base = sb.tx_chunks_done;
      int     written_base = sb.beats_written;
      longint tx_start = 0;
      longint tx_end = 0;
      longint rx_start = 0;
      longint rx_end = 0;
      longint cycle = 0;

      set_link_delay(delays[d]);
      submit(first, first + 7);
      while (rx_end == 0 && sb.open_transfers + submit_queue.size() != 0) begin
        int sent;
        int received;

        @(posedge lnk_clk);
        cycle++;
        sent = sb.tx_chunks_done - sent_base;
        received = (sb.beats_written - written_base) / 16;
        if (tx_start == 0 && sent >= 64)
          tx_start = cycle;
        if (tx_end == 0 && sent >= 704)
          tx_end = cycle;
        if (rx_start == 0 && received >= 64)
          rx_start = cycle;
        if (rx_end == 0 && received >= 704)
          rx_end = cycle;
      end
      wait_quiet();

      if (tx_end == 0 || rx_end == 0)
        fail($sformatf("loopback at delay %0d ended before its measurement window closed", delays[d]));
      else begin
        real tx_rate = real'(tx_end - tx_start) / 640.0;
        real rx_rate = real'(rx_end - rx_start) / 640.0;
        $display("loopback at link delay %0d: %0.2f lnk_clk cycles per chunk sent, %0.2f received", delays[d],
                 tx_rate, rx_rate);
        if (tx_rate > worst)
          worst = tx_rate;
        if (rx_rate > worst)
          worst = rx_rate;
      end
    end

    $display("FIGURE loopback_lnk_cycles_per_chunk %0.2f", worst);
    if (worst > 17.0)
      fail($sformatf("%0.2f lnk_clk cycles per chunk in loopback, at most 17 allowed", worst));
    check_counters(1, sb.completed_count);
  endtask

  // One link alone takes a one-chunk descriptor, and a short retrain starts a few lnk_clk cycles after the offer. An
  // idle retrain of the link comes first, so the last flush of its TX FIFO lies well before the offer. With a gap, a
  // second retrain follows the first.
  task automatic retrain_at_chunk_start(int link, int index, int read_latency, int offset, int cycles, int gap = 0);
    memory.read_latency = read_latency;
    pulse_retrain(link, 2);
    repeat (300) @(posedge lnk_clk);

    submit(index, index);
    wait (dsc_valid);
    repeat (offset) @(posedge lnk_clk);
    pulse_retrain(link, cycles);
    if (gap > 0) begin
      repeat (gap) @(posedge lnk_clk);
      pulse_retrain(link, cycles);
    end
    wait_quiet();
    if (sb.sent_link[index][0] != link)
      fail($sformatf("descriptor %0d sent on link %0d with link %0d alone enabled", index, sb.sent_link[index][0], link));
  endtask

  task automatic run_retrain();
    int link;
    int short_first = 16;    // one-chunk descriptors for the short retrains
    int double_first = 30;   // and for two retrains close together on every link

    submit(0, short_first - 1);

    // duplicates on the same and on another link
    wait_sent(0, 1, link);
    repeat (300) @(posedge lnk_clk);
    replay(link, 0, 1);
    wait_sent(1, 2, link);
    repeat (300) @(posedge lnk_clk);
    replay((link + 1) % 4, 1, 2);
    wait_replays();

    // full resend lists, credits held back until a retrain of every link
    credit_mode = '{default: HOLD};
    #500;
    fork
      pulse_retrain(0, 60);
      pulse_retrain(1, 60);
      pulse_retrain(2, 60);
      pulse_retrain(3, 60);
    join
    credit_mode = '{default: PASS};
    repeat (100) @(posedge lnk_clk);

    // retrain while both directions are in mid-chunk
    for (int i = 0; i < 4; i++) begin
      wait_position(i, 20);
      pulse_retrain(i, 60);
      repeat (100) @(posedge lnk_clk);
    end

    // retrain after the transmit side finished a chunk, while its tail is still on the wire
    for (int i = 3; i >= 0; i--) begin
      wait_position(i, 64);
      repeat (2) @(posedge lnk_clk);
      pulse_retrain(i, 60);
      repeat (100) @(posedge lnk_clk);
    end

    // all links at once
    wait_position(0, 30);
    fork
      pulse_retrain(0, 40);
      pulse_retrain(1, 50);
      pulse_retrain(2, 60);
      pulse_retrain(3, 70);
    join

    wait_quiet();
    reserve = '{default: 0};
    repeat (200) @(posedge lnk_clk);

    // short retrains of link 1 as a new chunk starts
    write_link_enable(4'h2);
    for (int n = 0; n < 3; n++)
      retrain_at_chunk_start(1, short_first + n, 32, 5 + n, 2);
    for (int n = 0; n < 3; n++)
      retrain_at_chunk_start(1, short_first + 3 + n, 60, 6, 8 + 2 * n);
    for (int n = 0; n < 3; n++)
      retrain_at_chunk_start(1, short_first + 6 + n, 150, 6, 18 + 2 * n);

    // as the chunk's first flits reach the TX FIFO, and two retrains seen as one
    for (int n = 0; n < 3; n++)
      retrain_at_chunk_start(1, short_first + 9 + n, 32, 41 + 2 * n, 2);
    retrain_at_chunk_start(1, short_first + 12, 32, 1, 2, 40);
    retrain_at_chunk_start(1, short_first + 13, 32, 43, 2, 40);

    // two retrains on every link
    // The second starts 26 to 33 lnk_clk cycles after the first ends. On each link this range spans the gap at which
    // the core side sees the two as one and must flush again for the second.
    for (int i = 0; i < 4; i++) begin
      write_link_enable(4'(1 << i));
      for (int gap = 26; gap <= 33; gap++)
        retrain_at_chunk_start(i, double_first + 8 * i + gap - 26, 32, 1, 2, gap);
    end
    memory.read_latency = 32;
    write_link_enable(4'hF);

    check_counters(0, sb.completed_count);
  endtask

  task automatic run_backtoback();
    int link;

    // four chunks of one transfer finishing together, with traffic on every link
    submit(0, 3);
    submit(10, 13);
    wait_quiet();

    // a short chunk repeated right behind itself and on two other links
    submit(4, 4);
    wait_sent(4, 0, link);
    fork
      replay(link, 4, 0);
      replay((link + 1) % 4, 4, 0);
      replay((link + 2) % 4, 4, 0);
    join
    submit(5, 5);
    wait_sent(5, 2, link);
    fork
      replay(link, 5, 2);
      replay((link + 3) % 4, 5, 2);
    join
    wait_quiet();
    wait_replays();

    // resends after completion
    replay(sb.sent_link[0][2], 0, 2);
    replay((sb.sent_link[1][3] + 2) % 4, 1, 3);
    wait_replays();

    // one id, both generations, retired after the resend window
    submit(6, 6);
    wait_quiet();
    submit(7, 7);
    wait_quiet();
    replay(1, 6, 0);
    wait_replays();
    #2000;
    retire(34, 0);
    submit(8, 8);
    wait_quiet();
    replay(2, 7, 1);
    wait_replays();
    #2000;
    retire(34, 1);
    submit(9, 9);
    wait_quiet();

    split_reads_outstanding(14);

    reserve = '{default: 0};
    repeat (200) @(posedge lnk_clk);
    check_counters(1, sb.completed_count);

    // the far receivers stay to the end of the run
    reorder_throughput(18);
    for (int i = 0; i < 4; i++)
      receive_backlog(i, 26 + i);
    late_high = '0;
  endtask

  // A chunk from beat 123 of a page is read in nine bursts, two of them single beats at the 4 KB split. Slow second
  // beats keep all nine outstanding on link 0 while the next chunk waits for its first read.
  task automatic split_reads_outstanding(int first);
    write_link_enable(4'h1);
    @(negedge core_clk);
    memory.read_latency = 30;
    beat_gap = 60;
    submit(first, first + 3);
    wait_quiet();
    @(negedge core_clk);
    memory.read_latency = 32;
    beat_gap = 0;
    write_link_enable(4'hF);
  endtask

  // Transmit alone, to far receivers 12 lnk_clk cycles away, from a memory that returns the beats of all links in
  // random order.
  task automatic reorder_throughput(int first);
    int     base = sb.tx_chunks_done;
    int     total = 0;
    longint cycles = 0;
    real    rate;

    for (int k = first; k < first + 8; k++) begin
      sb.expect_sent(k);
      total += chunk_total(descriptor_beats(sb.descriptor_file[k][127:0]));
    end
    @(negedge core_clk);
    reorder = 1;
    set_link_delay(12);
    far_sender = 1;
    submit(first, first + 7);

    while (sb.tx_chunks_done < base + total / 8)
      @(posedge lnk_clk);
    while (sb.tx_chunks_done < base + total * 7 / 8) begin
      @(posedge lnk_clk);
      cycles++;
    end
    rate = real'(cycles) / real'(total * 7 / 8 - total / 8);
    $display("FIGURE tx_reorder_lnk_cycles_per_chunk %0.2f", rate);
    if (rate > 17.0)
      fail($sformatf("%0.2f lnk_clk cycles per chunk sent with reordered reads, at most 17 allowed", rate));

    while (sb.tx_chunks_done < base + total)
      @(posedge lnk_clk);
    @(negedge core_clk);
    reorder = 0;
  endtask

  // A far engine sends six chunks on one link, and the write responses of chunk 0 come 300 core cycles after their
  // last beat, so the link stalls with its RX FIFO full. From the first chunk that starts after those responses,
  // the FIFO is popped at one flit per core cycle, so three full chunks are written in 3 x 66 core cycles. Each end of
  // the window is the first beat of a chunk, which waits for its header decision in C4 or C5, so 2 cycles are allowed.
  task automatic receive_backlog(int link, int index);
    logic [127:0] entry = sb.descriptor_file[index][127:0];
    logic [34:0]  destination = descriptor_destination(entry);
    int           chunks = chunk_total(descriptor_beats(entry));
    int           first = 1;
    int           cycles = 0;

    late_low = {destination, 5'd0};
    late_high = {destination + 35'(16), 5'd0};
    late_cycles = 300;
    sb.expect_received(index);
    fork
      for (int c = 0; c < chunks; c++) begin
        while (replays_requested[link] - injected_chunks[link] >= 2)
          @(posedge lnk_clk);
        replay(link, index, c);
      end
      begin
        for (int b = 0; b < 16; b++)
          while (!sb.writes.exists(destination + 35'(b)) || sb.pending[destination + 35'(b)] != 0)
            @(posedge core_clk);
        while (sb.writes.exists(destination + 35'(16 * first)))
          first++;
        if (first + 3 < chunks) begin
          while (!sb.writes.exists(destination + 35'(16 * first)))
            @(posedge core_clk);
          while (!sb.writes.exists(destination + 35'(16 * (first + 3)))) begin
            @(posedge core_clk);
            cycles++;
          end
        end
      end
    join
    wait_quiet();

    if (first + 3 >= chunks)
      fail($sformatf("link %0d: chunk %0d started before the late write responses of chunk 0 returned", link,
                     chunks - 3));
    else begin
      $display("link %0d: chunks %0d to %0d written in %0d core cycles from a full RX FIFO", link, first, first + 2,
               cycles);
      if (cycles > 3 * 66 + 2)
        fail($sformatf("link %0d: 3 chunks written in %0d core cycles from a full RX FIFO, at most %0d allowed", link,
                       cycles, 3 * 66 + 2));
    end
  endtask

  task automatic run_core_reset();
    int          completions_before;
    logic [47:0] packet;
    int          latency;
    logic [31:0] value;

    submit(0, 15);
    while (!(sb.tx_chunks_done >= 40 && sb.tx_open[0] && sb.tx_position[0] >= 10))
      @(posedge lnk_clk);

    // reset in mid-chunk while a ring read is in progress, then a ring write that must have no effect
    fork
      begin
        ring_request(RING_READ, 4'd0, REG_ID, '0, packet, latency);
        if (packet[47:32] != {RING_RESPONSE, RING_CORE_RESET, 4'd0, REG_ID} &&
            packet != {RING_RESPONSE, RING_OK, 4'd0, REG_ID, 16'h0002, 16'hCE00})
          fail($sformatf("ring packet %h for a read of ID overtaken by a core reset", packet));
      end
      begin
        repeat (3) @(negedge ring_clk);
        @(negedge core_clk);
        core_rst_n <= 0;
      end
    join
    fork
      begin
        #40;
        ring_access(RING_WRITE, REG_MARK_WEIGHT, 32'h33, RING_CORE_RESET, value);
      end
      begin
        // Offered from the first cycle after the reset, so it is taken while its row is still done.
        #200;
        sb.refusal_expected[16] = 1;
        submit(16, 16);
        repeat (10) @(negedge core_clk);
      end
    join
    completions_before = sb.completed_count;
    core_rst_n <= 1;

    repeat (4) @(posedge ring_clk);
    retire_rows(17, 23);
    submit(17, 23);
    wait_quiet();
    ring_expect(REG_MARK_WEIGHT, 8, "MARK_WEIGHT after a core reset");
    ring_expect(REG_ID, 32'hCE00_0002, "ID");
    ring_expect(REG_COMPLETIONS, sb.completed_count - completions_before, "COMPLETIONS after a core reset");

    // every chunk of the transfer taken before its retire is dropped
    wait_all_sent(16);
    repeat (300) @(posedge lnk_clk);
    ring_expect(REG_RX_DROPPED, chunk_total(descriptor_beats(sb.descriptor_file[16][127:0])),
                "RX_DROPPED for a transfer taken while its row was done");

    // abandoned and refused transfers retired after the resend window, the refused one sent again
    #2000;
    for (int k = 0; k < 17; k++)
      if ((sb.abandoned[k] || sb.refused[k]) && !sb.completed[k])
        retire(int'(sb.descriptor_file[k][91:86]), int'(sb.descriptor_file[k][92]));
    renew_transfer(16);
    submit(16, 16);
    wait_quiet();
    if (!sb.completed[16])
      fail("descriptor 16 never completed after its row was retired");
    ring_expect(REG_COMPLETIONS, sb.completed_count - completions_before, "COMPLETIONS after a retire");

    run_receiver_reset(24, 25);
    run_reads_cut_by_core_reset();
  endtask

  // A far engine keeps sending {5, 0} through a core reset of this engine alone. Chunks after the reset meet a done
  // row, and software retires the row only after the far engine has sent its last chunk and the resend window has
  // passed. A new use of {5, 0} then gets every chunk written before its completion.
  task automatic run_receiver_reset(int old_use, int new_use);
    int          headers_at_reset;
    int          flushed [4];
    logic [3:0]  credited = '0;
    int          after_flush = 0;
    int          sent_before = far_chunks_sent();
    int          total = chunk_total(descriptor_beats(sb.descriptor_file[old_use][127:0]));
    logic [31:0] dropped;
    logic [6:0]  row = descriptor_row(sb.descriptor_file[old_use][127:0]);

    far_sender = 1;
    repeat (20) @(posedge lnk_clk);
    retire_rows(old_use, old_use);
    sb.expect_received(old_use);
    fork
      far_send(old_use);
      begin
        while (far_chunks_sent() < sent_before + 60)
          @(posedge lnk_clk);
        headers_at_reset = sb.rx_headers;
        @(negedge core_clk);
        core_rst_n <= 0;
        #50;
        @(negedge core_clk);
        core_rst_n <= 1;

        // flits that arrive after a link's first credit are decided, earlier ones may be discarded
        for (int n = 0; n < 3000 && credited != '1; n++) begin
          @(posedge lnk_clk);
          for (int i = 0; i < 4; i++)
            if (!credited[i] && rx_credit[i]) begin
              credited[i] = 1;
              @(posedge lnk_clk);
              flushed[i] = sb.rx_link_headers[i];
            end
        end
      end
    join
    for (int i = 0; i < 4; i++)
      if (!credited[i])
        fail($sformatf("link %0d returned no credit after the receiver's core reset", i));
      else
        after_flush += sb.rx_link_headers[i] - flushed[i];
    if (after_flush < total - 80)
      fail($sformatf("only %0d headers delivered after the flush of the receiver's reset", after_flush));

    // counters restart at the reset, and every decided header met the done row
    repeat (300) @(posedge core_clk);
    ring_expect(REG_RX_ACCEPTED, 0, "RX_ACCEPTED after a receiver-only reset");
    ring_read(REG_RX_DROPPED, dropped);
    if (dropped < after_flush || dropped > sb.rx_headers - headers_at_reset)
      fail($sformatf("RX_DROPPED reads %0d with %0d headers delivered after the flush and %0d since the reset",
                     dropped, after_flush, sb.rx_headers - headers_at_reset));
    $display("receiver-only reset at chunk 60 of %0d: %0d headers after the flush, RX_DROPPED %0d", total, after_flush,
             dropped);

    // software rule of a receiver-only reset
    while ($realtime - far_last_sent < 2000.0)
      @(posedge lnk_clk);
    if (far_chunks_sent() != replays_requested[0] + replays_requested[1] + replays_requested[2] + replays_requested[3])
      fail("row retired before the far engine sent its last chunk");
    retire(int'(row[5:0]), int'(row[6]));

    sb.expect_received(new_use);
    far_send(new_use);
    wait_quiet();
    if (!sb.completed[new_use])
      fail($sformatf("new use of id %0d generation %0d never completed after the receiver-only reset", row[5:0],
                     row[6]));
    ring_expect(REG_RX_ACCEPTED, total, "RX_ACCEPTED after the new use");
    ring_expect(REG_RX_DROPPED, dropped, "RX_DROPPED after the new use");
  endtask

  // CORE RESET ACROSS A RING READ
  // A read for this node with core_rst_n falling at a position given in ring cycles after the edge that takes its
  // first word. A response with status 00 was served, so it carries the register's content before the reset or its
  // reset value, and one with status 01 may carry any data. The node sees the release through a two-flop
  // synchronizer, so the next request goes four ring edges after it.
  task automatic read_cut_by_core_reset(logic [7:0] address, logic [31:0] content, logic [31:0] reset_value,
                                        real position, real hold, inout int refused, inout int served_after_fall);
    int          sent_cycle;
    realtime     first_edge;
    real         fall;
    string       timing;
    logic [47:0] packet;
    logic [31:0] value;
    int          latency;

    if (address != REG_ID)
      ring_write(address, content);
    ring_packets.delete();
    ring_packet_cycle.delete();
    fork
      ring_send({RING_READ, 2'b00, 4'd0, address}, '0, sent_cycle);
      begin
        @(negedge ring_clk);
        @(posedge ring_clk);
        first_edge = $realtime;
        #(10.0 * position);
        @(negedge core_clk);
        core_rst_n <= 0;
        fall = ($realtime - first_edge) / 10.0;
        #(hold);
        @(negedge core_clk);
        core_rst_n <= 1;
        repeat (4) @(posedge ring_clk);
      end
    join
    for (int n = 0; n < 100 && ring_packets.size() == 0; n++)
      @(posedge ring_clk);

    timing = $sformatf("core_rst_n falling %0.2f ring cycles after its first word and held %0.0f ns", fall, hold);
    if (ring_packets.size() == 0) begin
      fail($sformatf("no response to a read of register %h with %s", address, timing));
      return;
    end
    ring_accesses++;
    packet = ring_packets[0];
    latency = ring_packet_cycle[0] - sent_cycle;
    value = {packet[15:0], packet[31:16]};
    if (ring_packets.size() != 1)
      fail($sformatf("%0d packets left for one read of register %h with %s", ring_packets.size(), address, timing));
    if (packet[47:32] == {RING_RESPONSE, RING_CORE_RESET, 4'd0, address})
      refused++;
    else if (packet[47:32] != {RING_RESPONSE, RING_OK, 4'd0, address})
      fail($sformatf("response word %h at ring edge %0d to a read of register %h with %s", packet[47:32], latency,
                     address, timing));
    else if (value != content && value != reset_value)
      fail($sformatf("read of register %h answered with status 00 and %h at ring edge %0d, with %s, expected %s",
                     address, value, latency, timing, content == reset_value ? $sformatf("%h", content) :
                     $sformatf("%h or %h", content, reset_value)));
    else if (latency - 1 > fall)
      served_after_fall++;
  endtask

  // Falls from 5.1 to 10.05 ring cycles into the read, each at its own sub-cycle offset, around a lone read's
  // response at ring edge 10. Both statuses must be seen, and a status 00 response whose first word left after the
  // fall. The last reset leaves both written registers at their reset values.
  task automatic run_reads_cut_by_core_reset();
    logic [7:0]  addresses [3] = '{REG_ID, REG_MARK_WEIGHT, REG_LINK_ENABLE};
    logic [31:0] contents [3] = '{32'hCE00_0002, 32'hDD, 32'h3};
    logic [31:0] reset_values [3] = '{32'hCE00_0002, 32'h8, 32'hF};
    real         holds [12] = '{40.0, 110.0, 60.0, 130.0, 80.0, 150.0, 100.0, 50.0, 120.0, 70.0, 140.0, 90.0};
    int          refused = 0;
    int          served_after_fall = 0;
    realtime     start = $realtime;

    for (int k = 0; k < 12; k++)
      read_cut_by_core_reset(addresses[k % 3], contents[k % 3], reset_values[k % 3], 5.1 + 0.45 * k, holds[k],
                             refused, served_after_fall);
    ring_expect(REG_MARK_WEIGHT, 8, "MARK_WEIGHT after core resets across ring reads");
    ring_expect(REG_LINK_ENABLE, 32'hF, "LINK_ENABLE after core resets across ring reads");
    if (refused == 0 || served_after_fall == 0)
      fail($sformatf("sweep of core resets across ring reads missed a case: %0d answered 01, %0d answered 00 %s",
                     refused, served_after_fall, "after the fall"));
    $display("core reset across 12 ring reads: %0d answered 01, %0d answered 00 after the fall, %0.0f ns", refused,
             served_after_fall, $realtime - start);
  endtask

  task automatic run_lnk_reset();
    submit(0, 11);
    while (!(sb.tx_chunks_done >= 24 && sb.tx_open[1] && sb.tx_position[1] >= 10))
      @(posedge lnk_clk);

    // the reset leads the retrain, so only the reset stops the links at first
    @(negedge lnk_clk);
    lnk_rst_n <= 0;
    flush_cut <= 1;
    repeat (8) @(negedge lnk_clk);
    retrain <= '1;
    repeat (42) @(negedge lnk_clk);
    marking <= '1;
    @(negedge lnk_clk);
    lnk_rst_n <= 1;
    repeat (8) @(negedge lnk_clk);
    retrain <= '0;
    repeat (30) @(negedge lnk_clk);
    marking <= '0;

    submit(12, 15);
    wait_quiet();
    check_counters(0, sb.completed_count);
  endtask

  task automatic run_ring_reset();
    int sent_cycle;

    submit(0, 11);
    ring_write(REG_MARK_WEIGHT, 32'h21);
    for (int n = 0; n < 3; n++)
      ring_expect(REG_ID, 32'hCE00_0002, "ID");

    // reset in mid-packet
    ring_packets.delete();
    @(negedge ring_clk);
    ring_in_valid <= 1;
    ring_in_data <= {RING_READ, 2'b00, 4'd0, REG_ID};
    @(negedge ring_clk);
    ring_in_data <= '0;
    @(negedge ring_clk);
    ring_rst_n <= 0;
    ring_in_valid <= 0;
    repeat (5) @(negedge ring_clk);

    // a write in the first cycle after the reset is lost whole, a read right behind it is served
    fork
      begin
        @(negedge ring_clk);
        ring_rst_n <= 1;
      end
      ring_send({RING_WRITE, 2'b00, 4'd0, REG_MARK_WEIGHT}, 32'h44, sent_cycle);
    join
    ring_expect(REG_MARK_WEIGHT, 32'h21, "MARK_WEIGHT after a ring reset");
    repeat (40) @(posedge ring_clk);
    if (ring_packets.size() != 0)
      fail($sformatf("ring packet %h after the response to the first read behind a ring reset", ring_packets[0]));

    // reset while a read waits for its response
    ring_send({RING_READ, 2'b00, 4'd0, REG_ID}, '0, sent_cycle);
    @(negedge ring_clk);
    ring_rst_n <= 0;
    repeat (6) @(negedge ring_clk);
    ring_rst_n <= 1;
    repeat (4) @(negedge ring_clk);
    ring_expect(REG_MARK_WEIGHT, 32'h21, "MARK_WEIGHT after a ring reset during a read");

    wait_quiet();
    far_sender = 1;
    repeat (20) @(posedge lnk_clk);
    retire_cut_by_ring_reset(0, 12, 16, 1);
    retire_cut_by_ring_reset(1, 18, 17, 3);
    check_counters(1, sb.completed_count);
  endtask

  // A RETIRE write that waits for busy when the ring is reset is dropped, with no effect and no response. The write
  // before it stands and is checked by a new use of its row, and a late copy of a chunk of the dropped write's row
  // must still meet a done row. Run once after an even and once after an odd number of ring accesses.
  task automatic retire_cut_by_ring_reset(int parity, int flood_first, int kept_use, int dropped_use);
    logic [6:0]  kept_row = descriptor_row(sb.descriptor_file[kept_use][127:0]);
    logic [6:0]  dropped_row = descriptor_row(sb.descriptor_file[dropped_use][127:0]);
    logic [47:0] packet;
    logic [31:0] value;
    logic [31:0] dropped_before;
    int          quick_latency;
    int          sent_cycle;
    int          written;

    for (int k = flood_first; k < flood_first + 4; k++) begin
      sb.expect_received(k);
      far_send(k);
    end
    wait_quiet();
    if (ring_accesses % 2 != parity)
      ring_expect(REG_ID, 32'hCE00_0002, "ID");
    $display("RETIRE write cut by a ring reset after %0d ring accesses", ring_accesses);

    wait_resend_window(kept_row);
    flood(flood_first);
    repeat (100) @(posedge lnk_clk);
    ring_request(RING_WRITE, 4'd0, REG_RETIRE, 32'(kept_row), packet, quick_latency);
    ring_read(REG_RETIRE, value);
    if (value != {1'b1, 24'd0, kept_row})
      fail($sformatf("RETIRE reads %h under header traffic, %h expected with busy", value, {1'b1, 24'd0, kept_row}));
    ring_packets.delete();
    ring_send({RING_WRITE, 2'b00, 4'd0, REG_RETIRE}, 32'(dropped_row), sent_cycle);
    repeat (3 * quick_latency) @(posedge ring_clk);
    if (ring_packets.size() != 0)
      fail($sformatf("response %h to a RETIRE write while the retire before it was held busy", ring_packets[0]));
    @(negedge ring_clk);
    ring_rst_n <= 0;
    repeat (5) @(negedge ring_clk);
    ring_rst_n <= 1;
    repeat (4) @(negedge ring_clk);
    repeat (100) @(posedge lnk_clk);
    end_flood();
    repeat (60) @(posedge ring_clk);
    if (ring_packets.size() != 0)
      fail($sformatf("response %h to a RETIRE write dropped by a ring reset", ring_packets[0]));
    value = 32'h8000_0000;
    for (int n = 0; n < 100 && value[31]; n++)
      ring_read(REG_RETIRE, value);
    if (value[6:0] == dropped_row)
      fail($sformatf("RETIRE write of row %h, waiting for busy when the ring was reset, took effect (RETIRE reads %h)",
                     dropped_row, value));
    wait_retired(kept_row);
    sb.mark_retired(kept_row);

    // the dropped write left its row done
    ring_read(REG_RX_DROPPED, dropped_before);
    written = sb.beats_written;
    replay(0, dropped_use, 0);
    wait_replays();
    repeat (200) @(posedge core_clk);
    ring_expect(REG_RX_DROPPED, dropped_before + 1, "RX_DROPPED after a copy for the row of a dropped RETIRE write");
    if (sb.beats_written != written)
      fail($sformatf("%0d beats written for a copy into the row of a dropped RETIRE write", sb.beats_written - written));

    sb.expect_received(kept_use);
    far_send(kept_use);
    wait_quiet();
  endtask

  task automatic run_limits();
    read_stall = 1;

    // full queue with no link credit
    // Queue 5 gets 44 descriptors of three chunks, of which it may take 39: 32 entries, the ones chosen whole into
    // the 16 records and those the pipeline holds.
    submit(4, 47);
    submit(0, 0);
    #2000;
    if (sb.queue_accepted[5] < 32 || sb.queue_accepted[5] > 39)
      fail($sformatf("queue 5 took %0d descriptors with the links stopped, 32 to 39 allowed", sb.queue_accepted[5]));
    if (dsc_ready[5])
      fail("dsc_ready[5] high with queue 5 full");
    if (!sb.accepted[0])
      fail("queue 0 refused a descriptor while queue 5 was full");
    credit_mode = '{default: PASS};
    wait_quiet();

    // one credit at a time from a fresh retrain
    credit_mode = '{default: SINGLE};
    fork
      pulse_retrain(0, 60);
      pulse_retrain(1, 60);
      pulse_retrain(2, 60);
      pulse_retrain(3, 60);
    join
    submit(48, 53);
    wait_quiet();
    credit_mode = '{default: PASS};

    // longest and shortest transfers, page ends and address wrap, completions held back
    @(negedge core_clk);
    cpl_ready <= 0;
    submit(2, 3);
    submit(54, 62);
    #2000;
    if (!cpl_valid)
      fail("no completion waiting after 2 us of cpl_ready low");
    submit(1, 1);
    #1000;
    @(negedge core_clk);
    cpl_ready <= 1;
    wait_quiet();

    // one-cycle retrains while a chunk arrives, each link idle and audited after it
    for (int k = 63; k <= 70; k++) begin
      int link;
      submit(k, k);
      wait_sent(k, 0, link);
      wait_position(link, 4 + 5 * (k - 63));
      pulse_retrain(link, 1);
      wait_quiet();
      audit_credits();
    end
    check_counters(0, sb.completed_count);
  endtask

  task automatic run_errors();
    read_stall = 1;

    // The clearing write is the last ring access before the ring reset, so a repeat of it would show.
    ring_write(REG_STATUS, 32'h3);
    submit(0, 5);
    wait_quiet();
    @(negedge ring_clk);
    ring_rst_n <= 0;
    repeat (5) @(negedge ring_clk);
    ring_rst_n <= 1;
    repeat (4) @(negedge ring_clk);
    ring_expect(REG_STATUS, 32'h3, "STATUS after read and write errors and a ring reset");
    ring_write(REG_STATUS, 32'h1);
    ring_expect(REG_STATUS, 32'h2, "STATUS after clearing bit 0");
    ring_write(REG_STATUS, 32'h2);
    ring_expect(REG_STATUS, 32'h0, "STATUS after clearing bit 1");
    check_counters(1, sb.completed_count);

    far_sender = 1;
    repeat (20) @(posedge lnk_clk);
    late_within_rule(6, 7, 8);
    late_against_rule(9, 10);
    for (int k = 11; k <= 15; k++)
      dropped_behind_first(k, k - 11);
  endtask

  // LATE WRITE RESPONSES
  // The resend window does not run while a completion is held back, because axi_bready can then fall.
  task automatic wait_resend_window_paused();
    int running = 0;
    while (running < 2000) begin
      @(posedge lnk_clk);
      if (!(cpl_valid && !cpl_ready))
        running++;
    end
  endtask

  // A far engine abandons a transfer when its core is reset after chunk 5, while the write responses of chunks 4 and
  // 5 come 900 ns after their last W beat. A retire after the window, which a held-back completion pauses for 1 us,
  // leaves the next use of the row whole.
  task automatic late_within_rule(int old_use, int new_use, int held_use);
    logic [127:0] entry = sb.descriptor_file[old_use][127:0];
    logic [6:0]   row = descriptor_row(entry);
    realtime      window_start;

    late_low = {descriptor_destination(entry) + 35'(64), 5'd0};
    late_high = {descriptor_destination(entry) + 35'(96), 5'd0};
    late_cycles = int'(900.0 / core_period);
    sb.expect_received(old_use);
    far_send(old_use, 0, 5);
    window_start = $realtime;
    fork
      wait_resend_window_paused();
      begin
        sb.expect_received(held_use);
        @(negedge core_clk);
        cpl_ready <= 0;
        far_send(held_use);
        while (!cpl_valid)
          @(posedge core_clk);
        #1000;
        @(negedge core_clk);
        cpl_ready <= 1;
      end
    join
    if (sb.responses_due(old_use))
      fail($sformatf("write responses of descriptor %0d outstanding %0.0f ns after its far engine stopped",
                     old_use, $realtime - window_start));
    retire(int'(row[5:0]), int'(row[6]));
    sb.abandon(old_use);
    late_high = '0;

    sb.expect_received(new_use);
    far_send(new_use);
    wait_quiet();
  endtask

  // Against the software rules, the row is retired while a counted chunk still waits 1 us for its write response,
  // which is SLVERR. The chunk is then counted into the idle row, so the next use completes after its last chunk
  // alone and carries the write error, and its first chunk then meets the done row.
  task automatic late_against_rule(int old_use, int new_use);
    logic [127:0] entry = sb.descriptor_file[old_use][127:0];
    logic [6:0]   row = descriptor_row(entry);
    logic [31:0]  dropped_before;
    int           written;

    late_low = {descriptor_destination(entry), 5'd0};
    late_high = {descriptor_destination(entry) + 35'(16), 5'd0};
    late_cycles = int'(1000.0 / core_period);
    late_error = 1;
    sb.expect_received(old_use);
    far_send(old_use, 0, 0);
    for (int b = 0; b < 16; b++)
      while (!sb.writes.exists(descriptor_destination(entry) + 35'(b)))
        @(posedge core_clk);
    repeat (50) @(posedge core_clk);
    if (!sb.responses_due(old_use))
      fail($sformatf("write response of descriptor %0d returned before the early retire", old_use));
    retire(int'(row[5:0]), int'(row[6]));
    sb.abandon(old_use);
    while (sb.responses_due(old_use))
      @(posedge core_clk);
    late_high = '0;
    late_error = 0;
    repeat (100) @(posedge core_clk);

    sb.early_completion[new_use] = 1;
    sb.completion_file[new_use] |= 32'h100;
    sb.expect_received(new_use);
    far_send(new_use, 1, 1);
    wait_quiet();
    ring_read(REG_RX_DROPPED, dropped_before);
    written = sb.beats_written;
    far_send(new_use, 0, 0);
    repeat (300) @(posedge core_clk);
    ring_expect(REG_RX_DROPPED, dropped_before + 1, "RX_DROPPED after the first chunk of a use completed early");
    if (sb.beats_written != written)
      fail($sformatf("%0d beats written into a row completed by a stale chunk", sb.beats_written - written));
  endtask

  // DROPPED COPY BEHIND AN ACCEPTED CHUNK
  // The last chunk arrives first on link 1. Chunk 0 follows on link 0 with a poisoned copy of a chunk of
  // descriptor 1, whose row is done, right behind it. Write responses of chunk 0 from beat late_from to beat 13
  // come 300 cycles late, which for some start holds its beat 14 in the gather ring while the copy is dropped.
  // Chunk 1 is held back until the responses have returned, and the transfer must not complete before it.
  task automatic dropped_behind_first(int index, int late_from);
    logic [127:0] entry = sb.descriptor_file[index][127:0];

    late_low = {descriptor_destination(entry) + 35'(late_from), 5'd0};
    late_high = {descriptor_destination(entry) + 35'(14), 5'd0};
    late_cycles = 300;
    sb.expect_received(index);
    replay(1, index, 2);
    wait_replays();
    replay(0, index, 0);
    replay(0, 1, 1);
    wait_replays();
    for (int b = 0; b < 16; b++)
      while (!sb.writes.exists(descriptor_destination(entry) + 35'(b)))
        @(posedge core_clk);
    while (sb.responses_due(index))
      @(posedge core_clk);
    repeat (200) @(posedge core_clk);
    late_high = '0;
    if (sb.completed[index])
      fail($sformatf("descriptor %0d completed with chunk 1 never sent", index));
    replay(2, index, 1);
    wait_quiet();
  endtask

  task automatic run_ring();
    logic [47:0] packet;
    logic [31:0] value;
    int          latency;
    int          fewest;

    // registers
    ring_expect(REG_ID, 32'hCE00_0002, "ID");
    ring_expect(REG_STATUS, 0, "STATUS");
    ring_expect(REG_MARK_WEIGHT, 8, "MARK_WEIGHT");
    ring_expect(REG_RETIRE, 0, "RETIRE");
    ring_link_enable();
    ring_write(REG_MARK_WEIGHT, 32'h15A);
    ring_expect(REG_MARK_WEIGHT, 32'h5A, "MARK_WEIGHT");
    ring_write(REG_ID, 32'h1234_5678);
    ring_expect(REG_ID, 32'hCE00_0002, "ID after a write");
    for (int r = REG_TX_CHUNKS; r <= REG_COMPLETIONS; r++)
      ring_expect(8'(r), 0, $sformatf("counter %h", r));
    retire_rows(0, sb.descriptor_count - 1);

    // unknown addresses
    ring_access(RING_READ, 8'h10, '0, RING_UNKNOWN, value);
    ring_access(RING_WRITE, 8'h80, 32'h5, RING_UNKNOWN, value);
    ring_access(RING_READ, 8'hFF, '0, RING_UNKNOWN, value);

    // packets for other nodes, two cycles from the edge that takes a word to the edge that sees it leave
    ring_request(RING_READ, 4'd2, REG_ID, 32'hABCD_0123, packet, latency);
    if (packet != {RING_READ, 2'b00, 4'd1, REG_ID, 16'h0123, 16'hABCD} || latency != 2)
      fail($sformatf("forwarded request %h after %0d cycles", packet, latency));
    ring_request(RING_RESPONSE, 4'd5, 8'h42, 32'h0F0F_1234, packet, latency);
    if (packet != {RING_RESPONSE, 2'b00, 4'd5, 8'h42, 16'h1234, 16'h0F0F} || latency != 2)
      fail($sformatf("forwarded response %h after %0d cycles", packet, latency));

    // a second packet at every offset across an access
    ring_request(RING_READ, 4'd0, REG_MARK_WEIGHT, '0, packet, latency);
    if (packet != {RING_RESPONSE, RING_OK, 4'd0, REG_MARK_WEIGHT, 16'h005A, 16'h0000})
      fail($sformatf("response %h to a read of MARK_WEIGHT", packet));
    $display("second packet swept over %0d offsets behind a ring access answered after %0d cycles", latency + 2,
             latency);
    ring_meet_request(latency, 32'h5A);
    ring_meet_forward(latency);

    // a retire written while another is busy
    ring_write(REG_RETIRE, 32'h05);
    ring_write(REG_RETIRE, 32'h46);
    retire(6, 1);

    // congestion marks steer chunks away from link 0
    ring_write(REG_MARK_WEIGHT, 32'hFF);
    marking[0] = 1;
    for (int k = 0; k < 8; k++) begin
      submit(k, k);
      wait_quiet();
    end
    marking[0] = 0;
    fewest = sb.tx_first[1];
    for (int i = 2; i < 4; i++)
      if (sb.tx_first[i] < fewest)
        fewest = sb.tx_first[i];
    if (sb.tx_first[0] >= fewest)
      fail($sformatf("link 0 took %0d chunks under congestion marks, the others at least %0d", sb.tx_first[0],
                     fewest));

    ring_write(REG_MARK_WEIGHT, 32'h0);
    submit(8, 15);
    wait_quiet();
    retire_held_busy(16, 20, 21);
    check_counters(1, sb.completed_count);
  endtask

  // A second RETIRE write while the first retire is held busy by header traffic. Its response must wait until the
  // first retire has taken effect, and then the second retire runs. New uses of both rows show both took effect.
  task automatic retire_held_busy(int flood_first, int first_use, int second_use);
    logic [6:0]  first_row = descriptor_row(sb.descriptor_file[first_use][127:0]);
    logic [6:0]  second_row = descriptor_row(sb.descriptor_file[second_use][127:0]);
    logic [47:0] packet;
    logic [31:0] value;
    int          quick_latency;
    int          held_latency;
    realtime     sent;
    realtime     flood_end;

    submit(flood_first, flood_first + 3);
    wait_quiet();
    far_sender = 1;
    repeat (20) @(posedge lnk_clk);
    wait_resend_window(first_row);
    wait_resend_window(second_row);

    flood(flood_first);
    repeat (100) @(posedge lnk_clk);
    ring_request(RING_WRITE, 4'd0, REG_RETIRE, 32'(first_row), packet, quick_latency);
    ring_read(REG_RETIRE, value);
    if (value != {1'b1, 24'd0, first_row})
      fail($sformatf("RETIRE reads %h under header traffic, %h expected with busy", value, {1'b1, 24'd0, first_row}));
    sent = $realtime;
    fork
      ring_request(RING_WRITE, 4'd0, REG_RETIRE, 32'(second_row), packet, held_latency);
      begin
        #400;
        end_flood();
        flood_end = $realtime;
      end
    join
    $display("RETIRE written while busy: answered %0d ring cycles after the request, %0d for the first, %0.1f ns after the last copy",
             held_latency, quick_latency, $realtime - flood_end);
    if ($realtime < flood_end)
      fail($sformatf("RETIRE write answered %0d ring cycles after the request, while the retire before it was held busy",
                     held_latency));
    if (packet[47:32] != {RING_RESPONSE, RING_OK, 4'd0, REG_RETIRE} || {packet[15:0], packet[31:16]} != 32'(second_row))
      fail($sformatf("response %h to a RETIRE write while busy", packet));
    wait_retired(second_row);
    sb.mark_retired(first_row);
    sb.mark_retired(second_row);

    sb.expect_received(first_use);
    sb.expect_received(second_use);
    far_send(first_use);
    far_send(second_use);
    wait_quiet();
  endtask

  // SECOND PACKET ACROSS AN ACCESS
  // One sender drives both packets, so gap 0 puts the second packet right behind the first with no idle cycle.
  task automatic ring_send_pair(logic [15:0] first_word0, logic [31:0] first_data, int gap,
                                logic [15:0] second_word0, logic [31:0] second_data,
                                output int first_cycle, output int second_cycle);
    logic [15:0] words [6];
    words = '{first_word0, first_data[15:0], first_data[31:16], second_word0, second_data[15:0], second_data[31:16]};
    for (int n = 0; n < 6; n++) begin
      if (n == 3)
        repeat (gap) begin
          @(negedge ring_clk);
          ring_in_valid <= 0;
          ring_in_data <= '0;
        end
      @(negedge ring_clk);
      ring_in_valid <= 1;
      ring_in_data <= words[n];
      if (n == 0)
        first_cycle = ring_cycle + 1;
      if (n == 3)
        second_cycle = ring_cycle + 1;
    end
    @(negedge ring_clk);
    ring_in_valid <= 0;
    ring_in_data <= '0;
  endtask

  function automatic string ring_left(int second_cycle);
    string text = "";
    foreach (ring_packets[n])
      text = {text, $sformatf(" %h at %0d", ring_packets[n], ring_packet_cycle[n] - second_cycle)};
    return ring_packets.size() == 0 ? " nothing" : text;
  endfunction

  function automatic void ring_clear(string what);
    if (ring_packets.size() != 0)
      fail($sformatf("ring packet %h left %s", ring_packets[0], what));
    ring_packets.delete();
    ring_packet_cycle.delete();
  endfunction

  // Sends an access for this node and a second packet gap cycles behind it, and gathers what leaves until an answer
  // to the second would have been seen. The access's response is the first packet to leave with its word 0. Its
  // first word must take the slot of a cycle in which no word arrived. It may leave one cycle later than a lone
  // access for synchronizer phase, and later still only behind a second packet that arrived in the lone access's
  // slot.
  task automatic ring_overlap(logic [15:0] word0, logic [31:0] data, logic [47:0] response, int latency, int gap,
                              logic [15:0] second_word0, logic [31:0] second_data, output int second_cycle,
                              output int response_cycle, output int response_index);
    int first_cycle;
    int slot;
    int words_before;

    ring_clear("with no request in flight");
    words_before = ring_out_words;
    ring_send_pair(word0, data, gap, second_word0, second_data, first_cycle, second_cycle);
    while (ring_cycle < second_cycle + latency + 4 || ring_words.size() != 0)
      @(negedge ring_clk);
    if (ring_out_words - words_before != 3 * ring_packets.size())
      fail($sformatf("%0d words left outside whole packets with a second packet %0d cycles behind %h, left:%s",
                     ring_out_words - words_before - 3 * ring_packets.size(), gap, word0, ring_left(second_cycle)));

    response_cycle = -1;
    response_index = -1;
    foreach (ring_packets[n])
      if (response_index < 0 && ring_packets[n][47:32] == response[47:32]) begin
        response_index = n;
        response_cycle = ring_packet_cycle[n];
      end
    if (response_index < 0) begin
      fail($sformatf("no response to %h with a second packet %0d cycles behind it, left:%s", word0, gap,
                     ring_left(second_cycle)));
      ring_packets.delete();
      ring_packet_cycle.delete();
      return;
    end
    ring_accesses++;
    if (ring_packets[response_index] != response)
      fail($sformatf("response %h to %h with a second packet %0d cycles behind it, expected %h",
                     ring_packets[response_index], word0, gap, response));
    slot = response_cycle - 2;
    if ((slot >= first_cycle && slot < first_cycle + 3) || (slot >= second_cycle && slot < second_cycle + 3))
      fail($sformatf("response to %h took the slot of an arriving word, %0d cycles after a second packet %0d %s",
                     word0, slot - second_cycle, gap, "cycles behind it"));
    if (response_cycle > first_cycle + latency + 1 &&
        !(response_cycle == second_cycle + 5 && second_cycle <= first_cycle + latency - 1))
      fail($sformatf("response to %h waited %0d cycles with a second packet %0d cycles behind it, %0d when alone",
                     word0, response_cycle - first_cycle, gap, latency));
  endtask

  // Write requests for this node behind a read of MARK_WEIGHT. Each read also shows whether the write before it
  // took effect. The read is in progress until its response's first word leaves, so a write that arrives while
  // the later words are leaving is served.
  task automatic ring_meet_request(int latency, logic [31:0] weight);
    logic [47:0] read_response;
    logic [47:0] write_response;
    logic [31:0] other;
    int          second_cycle;
    int          response_cycle;
    int          response_index;
    int          offset;
    bit          dropped_late = 0;
    bit          served = 0;

    for (int gap = 0; gap <= latency + 1; gap++) begin
      other = 32'(8'hA0 + gap);
      read_response = {RING_RESPONSE, RING_OK, 4'd0, REG_MARK_WEIGHT, weight[15:0], weight[31:16]};
      write_response = {RING_RESPONSE, RING_OK, 4'd0, REG_MARK_WEIGHT, other[15:0], other[31:16]};
      ring_overlap({RING_READ, 2'b00, 4'd0, REG_MARK_WEIGHT}, '0, read_response, latency, gap,
                   {RING_WRITE, 2'b00, 4'd0, REG_MARK_WEIGHT}, other, second_cycle, response_cycle, response_index);
      if (response_index < 0)
        continue;
      offset = second_cycle - response_cycle;
      if (response_index != 0 || ring_packets.size() > 2 ||
          (ring_packets.size() == 2 && ring_packets[1] != write_response))
        fail($sformatf("write %0d cycles after the read's response, left:%s", offset,
                       ring_left(second_cycle)));
      else if (offset <= 0 && ring_packets.size() != 1)
        fail($sformatf("write for this node answered, %0d cycles after the read's response", offset));
      else if (offset >= 1 && ring_packets.size() != 2)
        fail($sformatf("no response to a write for this node %0d cycles after the read's response", offset));
      if (ring_packets.size() == 2) begin
        weight = other;
        ring_accesses++;
      end
      dropped_late |= offset == -1 || offset == 0;
      served |= offset >= 1;
      ring_packets.delete();
      ring_packet_cycle.delete();
    end
    ring_clear("after the writes behind a read");
    if (!dropped_late || !served)
      fail("sweep of writes behind a read missed the cycles of the response's later words or the cycles after it");
    ring_expect(REG_MARK_WEIGHT, weight, "MARK_WEIGHT after writes behind a read");
  endtask

  // Requests for a node down the ring behind a write of MARK_WEIGHT. Each leaves two cycles after it arrives with
  // its hop count less one, unless its first word arrives in the slot of one of the response's later words, and
  // then nothing of it leaves.
  task automatic ring_meet_forward(int latency);
    logic [47:0] response;
    logic [47:0] forwarded;
    logic [31:0] weight;
    logic [31:0] passing;
    int          second_cycle;
    int          response_cycle;
    int          response_index;
    int          offset;
    bit          dropped;
    bit          forward_first;
    bit [1:0]    dropped_at = '0;
    bit          held = 0;
    bit          after = 0;

    for (int gap = 0; gap <= latency + 1; gap++) begin
      weight = 32'(8'h60 + gap);
      passing = {16'hC0DE, 16'(gap)};
      response = {RING_RESPONSE, RING_OK, 4'd0, REG_MARK_WEIGHT, weight[15:0], weight[31:16]};
      forwarded = {RING_READ, 2'b00, 4'd2, 8'h3C, passing[15:0], passing[31:16]};
      ring_overlap({RING_WRITE, 2'b00, 4'd0, REG_MARK_WEIGHT}, weight, response, latency, gap,
                   {RING_READ, 2'b00, 4'd3, 8'h3C}, passing, second_cycle, response_cycle, response_index);
      if (response_index < 0)
        continue;
      offset = second_cycle - response_cycle;
      dropped = offset == -1 || offset == 0;
      forward_first = second_cycle + 2 < response_cycle;
      if (dropped && ring_packets.size() != 1)
        fail($sformatf("forwarded request not dropped whole, first word %0d cycles after the response, left:%s",
                       offset, ring_left(second_cycle)));
      else if (!dropped && (ring_packets.size() != 2 || ring_packets[forward_first ? 0 : 1] != forwarded ||
                            ring_packet_cycle[forward_first ? 0 : 1] != second_cycle + 2))
        fail($sformatf("forwarded request %h, first word %0d cycles after the response, expected at 2, left:%s",
                       forwarded, offset, ring_left(second_cycle)));
      if (dropped)
        dropped_at[offset + 1] = 1;
      held |= response_cycle == second_cycle + 5;
      after |= offset > 0;
      ring_packets.delete();
      ring_packet_cycle.delete();
    end
    ring_clear("after the requests for a node down the ring");
    if (dropped_at != 2'b11 || !held || !after)
      fail($sformatf("sweep of forwarded requests behind a write missed a case: dropped at %b, held %b, after %b",
                     dropped_at, held, after));
  endtask

  // Spaced single chunks see equal credit views, so each goes to the first link after the last winner that
  // carries no congestion weight. On an idle engine the pipeline to the first read has a fixed length, give or
  // take the two-cycle slot of the descriptor read.
  int first_latency = -1;

  task automatic send_alone(int index, output int link);
    submit(index, index);
    wait_sent(index, 0, link);
    while (sb.open_transfers != 0)
      @(posedge core_clk);
    repeat (150) @(posedge lnk_clk);
  endtask

  task automatic expect_rotation(int first, int last, int weighted, inout int previous);
    for (int k = first; k <= last; k++) begin
      int link;
      int latency;
      int expected = (previous + 1) % 4;
      if (expected == weighted)
        expected = (expected + 1) % 4;
      send_alone(k, link);
      if (previous < 0)
        expected = link;
      latency = int'((sb.first_read_time[k] - sb.taken_time[k]) / core_period);
      if (first_latency < 0)
        first_latency = latency;
      else if (latency < first_latency - 1 || latency > first_latency + 1)
        fail($sformatf("first read of descriptor %0d came %0d core cycles after it was taken, %0d for the first alone",
                       k, latency, first_latency));
      if (link != expected)
        fail($sformatf("descriptor %0d went to link %0d after a choice of link %0d, link %0d expected", k, link,
                       previous, expected));
      previous = link;
    end
  endtask

  task automatic lnk_reset_idle();
    @(negedge lnk_clk);
    lnk_rst_n <= 0;
    repeat (8) @(negedge lnk_clk);
    retrain <= '1;
    repeat (42) @(negedge lnk_clk);
    lnk_rst_n <= 1;
    repeat (8) @(negedge lnk_clk);
    retrain <= '0;
  endtask

  // Links other than the heavy one hold their credits and stop at four records, and the heavy link carries the
  // rest of the long transfer. Three chunks then place the last winner just before it. The retrain zeroes every
  // debited count, which makes the one-beat transfer offered during the retrain a tie between all four links.
  logic [3:0] retrain_answers = '0;     // links expected after a retrain

  task automatic choice_after_retrain(int first, int heavy, int offset);
    int long_chunks = chunk_total(descriptor_beats(sb.descriptor_file[first][127:0]));
    int carried [4];
    int last;
    int link;
    int expected;

    // unequal debits
    carried = sb.tx_first;
    for (int i = 0; i < 4; i++)
      credit_mode[i] = i == heavy ? PASS : HOLD;
    submit(first, first);
    while (sb.tx_first[heavy] - carried[heavy] < 16)
      @(posedge lnk_clk);
    credit_mode = '{default: PASS};
    wait_quiet();
    for (int i = 0; i < 4; i++)
      carried[i] = sb.tx_first[i] - carried[i];

    // last winner
    last = sb.sent_link[first][long_chunks - 1];
    submit(first + 1, first + 1);
    for (int c = 0; c < 3; c++) begin
      wait_sent(first + 1, c, link);
      if (link != (last + 1) % 4)
        fail($sformatf("chunk %0d of descriptor %0d went to link %0d after a choice of link %0d, link %0d expected",
                       c, first + 1, link, last, (last + 1) % 4));
      last = link;
    end
    wait_quiet();

    // retrain of idle links, descriptor offered during it
    fork
      pulse_retrain(0, 60);
      pulse_retrain(1, 60);
      pulse_retrain(2, 60);
      pulse_retrain(3, 60);
      begin
        repeat (offset) @(negedge lnk_clk);
        submit(first + 2, first + 2);
      end
    join
    wait_sent(first + 2, 0, link);
    expected = (last + 1) % 4;
    retrain_answers[expected] = 1;
    $display("descriptor %0d offered %0d lnk_clk cycles into a retrain after %0d %0d %0d %0d chunks on links 0 to 3: link %0d",
             first + 2, offset, carried[0], carried[1], carried[2], carried[3], link);
    if (link != expected)
      fail($sformatf("descriptor %0d went to link %0d after a retrain of idle links and a choice of link %0d, link %0d expected",
                     first + 2, link, last, expected));
    wait_quiet();
  endtask

  task automatic run_select();
    int      observed [$];
    int      expected [$];
    int      queue_of_slot [30];
    int      previous = 0;
    int      first_sends [4];
    longint  start;
    longint  base;
    bit      matched = 0;
    int      offsets [3] = '{52, 60, 68};

    // queue service order
    // Links 1 to 3 get no credit and fill their resend lists, so once link 0 runs, every later chunk takes link 0
    // in the order of the scheduler.
    submit(0, 19);
    #1000;
    submit(20, 29);
    #300;
    credit_mode[0] = PASS;
    for (int k = 20; k < 30; k++)
      while (sb.sent_link[k][0] < 0)
        @(posedge lnk_clk);
    #500;
    credit_mode = '{default: PASS};
    wait_quiet();
    foreach (sb.first_descriptor[n])
      if (sb.first_link[n] == 0 && sb.first_descriptor[n] < 30)
        observed.push_back(sb.first_descriptor[n]);
    while (observed.size() != 0 && observed[0] < 20)
      void'(observed.pop_front());
    for (int k = 0; k < 30; k++)
      queue_of_slot[k] = int'(queue_of(k));
    for (int held = 0; held <= 20 && !matched; held++) begin
      int last = 7;
      bit served [30] = '{default: 0};
      for (int k = 0; k < held; k++)
        served[k] = 1;
      expected.delete();
      for (int n = 0; n < 30 - held; n++) begin
        int pick = -1;
        for (int step = 1; step <= 8 && pick < 0; step++)
          for (int k = 0; k < 30 && pick < 0; k++)
            if (!served[k] && queue_of_slot[k] == (last + step) % 8)
              pick = k;
        served[pick] = 1;
        last = queue_of_slot[pick];
        expected.push_back(pick);
      end
      matched = observed == expected;
    end
    if (!matched) begin
      fail("descriptors of queues 0 to 7 left in an order that no round robin gives");
      foreach (observed[n])
        $display("link 0 chunk %0d: descriptor %0d of queue %0d", n, observed[n], queue_of_slot[observed[n]]);
    end

    // equal credit
    expect_rotation(30, 37, -1, previous);

    // marks counted before an lnk reset add no weight after it
    marking[3] = 1;
    repeat (40) @(posedge lnk_clk);
    marking[3] = 0;
    repeat (1000) @(posedge core_clk);
    lnk_reset_idle();
    repeat (200) @(posedge lnk_clk);
    expect_rotation(38, 45, -1, previous);

    // every slot of every resend list, resent after a retrain
    credit_mode = '{default: HOLD};
    first_sends = sb.tx_first;
    submit(46, 61);
    for (int k = 46; k <= 61; k++)
      while (sb.sent_link[k][0] < 0)
        @(posedge lnk_clk);
    #300;
    for (int i = 0; i < 4; i++)
      if (sb.tx_first[i] - first_sends[i] != 4)
        fail($sformatf("link %0d took %0d of 16 short chunks with its credits held, 4 expected", i,
                       sb.tx_first[i] - first_sends[i]));
    fork
      pulse_retrain(0, 60);
      pulse_retrain(1, 60);
      pulse_retrain(2, 60);
      pulse_retrain(3, 60);
    join
    credit_mode = '{default: PASS};
    wait_quiet();

    // equal resends leave equal credit, then marks on link 2
    previous = -1;
    expect_rotation(62, 69, -1, previous);
    ring_write(REG_MARK_WEIGHT, 32'hFF);
    marking[2] = 1;
    repeat (100) @(posedge lnk_clk);
    expect_rotation(70, 73, 2, previous);
    marking[2] = 0;
    ring_write(REG_MARK_WEIGHT, 32'h8);

    // long traffic, then a retrain of idle links resends nothing
    submit(74, 77);
    wait_quiet();
    fork
      pulse_retrain(0, 60);
      pulse_retrain(1, 60);
      pulse_retrain(2, 60);
      pulse_retrain(3, 60);
    join
    repeat (300) @(posedge lnk_clk);

    // first choice after a retrain of idle links with unequal debits
    for (int trial = 0; trial < 12; trial++)
      choice_after_retrain(82 + 3 * trial, trial % 4, offsets[trial / 4]);
    if (retrain_answers != '1)
      fail($sformatf("first choices after a retrain reached links %b only", retrain_answers));

    // full rate after a retrain in mid-traffic
    base = sb.tx_chunks_done;
    submit(78, 81);
    while (sb.tx_chunks_done < base + 60)
      @(posedge lnk_clk);
    fork
      pulse_retrain(0, 60);
      pulse_retrain(1, 60);
      pulse_retrain(2, 60);
      pulse_retrain(3, 60);
    join
    repeat (150) @(posedge lnk_clk);
    base = sb.tx_chunks_done;
    start = 0;
    while (sb.tx_chunks_done < base + 80) begin
      @(posedge lnk_clk);
      start++;
    end
    $display("%0.2f lnk_clk cycles per chunk after a retrain", real'(start) / 80.0);
    if (start > 17 * 80)
      fail($sformatf("%0.2f lnk_clk cycles per chunk after a retrain, at most 17 allowed", real'(start) / 80.0));
    wait_quiet();
    check_counters(0, sb.completed_count);
    run_link_enable();
  endtask

  task automatic core_reset_pulse();
    @(negedge core_clk);
    core_rst_n <= 0;
    #50;
    @(negedge core_clk);
    core_rst_n <= 1;
    repeat (300) @(posedge core_clk);
  endtask

  task automatic retire_abandoned(int first, int last);
    #2000;
    for (int k = first; k <= last; k++)
      if (sb.abandoned[k] && !sb.completed[k]) begin
        retire(int'(sb.descriptor_file[k][91:86]), int'(sb.descriptor_file[k][92]));
        renew_transfer(k);
        submit(k, k);
      end
  endtask

  task automatic run_reset_cases();
    int          link = -1;
    int          written;
    int          sent;
    int          completions_before;
    logic [31:0] accepted_before;
    logic [31:0] dropped_before;

    // chunk left open by the sender's reset, its id retired and used again, then a head flit on the first link
    sb.expect_received(5);
    replay(0, 5, 0, 3);
    wait_replays();
    #2000;
    retire(5, 0);
    replay(1, 5, 0);
    wait_replays();
    repeat (200) @(posedge core_clk);
    ring_read(REG_RX_DROPPED, dropped_before);
    written = sb.beats_written;
    replay(0, 5, 0);
    wait_replays();
    repeat (200) @(posedge core_clk);
    ring_expect(REG_RX_DROPPED, dropped_before + 1, "RX_DROPPED after a copy of a chunk of the new use");
    if (sb.beats_written != written)
      fail($sformatf("%0d beats written for a copy that the new use had already taken", sb.beats_written - written));
    if (sb.completed[5])
      fail("completion of descriptor 5 before its last chunk arrived");
    replay(2, 5, 1);
    wait_replays();
    wait_quiet();

    // copies of a finished chunk, arriving around its last write response
    ring_read(REG_RX_ACCEPTED, accepted_before);
    ring_read(REG_RX_DROPPED, dropped_before);
    for (int t = 0; t < 24; t++) begin
      sb.expect_received(6 + t);
      fork
        replay(t % 4, 6 + t, 0);
        begin
          repeat (82 + t) @(negedge lnk_clk);
          replay((t + 1) % 4, 6 + t, 0);
        end
      join
      wait_replays();
      while (sb.open_transfers != 0)
        @(posedge core_clk);
      $display("late copy of descriptor %0d: header at the pins %0.0f core cycles after the last write response",
               6 + t, (sb.rx_header_time[(t + 1) % 4] - sb.last_response[6 + t]) / core_period);
    end
    repeat (200) @(posedge core_clk);
    ring_expect(REG_RX_ACCEPTED, accepted_before + 24, "RX_ACCEPTED after 24 late copies");
    ring_expect(REG_RX_DROPPED, dropped_before + 24, "RX_DROPPED after 24 late copies");

    // chunk cut short, then resent whole on the same link while the other links are idle
    // The resend's head flit aborts the open copy, so its header must find the bit cleared.
    sb.expect_received(30);
    replay(1, 30, 0, 6);
    wait_replays();
    repeat (100) @(posedge core_clk);
    replay(1, 30, 0);
    wait_replays();
    wait_quiet();
    reserve = '{default: 0};

    // sender reset in mid-chunk with credits out, then a retrain of that link before the new credits return
    submit(0, 3);
    while (link < 0) begin
      @(posedge lnk_clk);
      for (int i = 0; i < 4; i++)
        if (link < 0 && sb.tx_chunks_done >= 4 && sb.tx_open[i] && sb.tx_position[i] >= 10)
          link = i;
    end
    core_reset_pulse();
    credit_mode[link] = HOLD;
    sent = sb.tx_first[link];
    retire_abandoned(0, 3);
    for (int n = 0; n < 3000 && sb.tx_first[link] == sent; n++)
      @(posedge lnk_clk);
    repeat (20) @(posedge lnk_clk);
    pulse_retrain(link, 60);
    credit_mode[link] = PASS;
    wait_quiet();

    // sender reset just after the last flit of a transfer left
    retire_rows(4, 4);
    submit(4, 4);
    wait_sent(4, 0, link);
    while (sb.tx_open[link])
      @(posedge lnk_clk);
    core_reset_pulse();
    completions_before = sb.completed_count;
    retire_abandoned(4, 4);
    wait_quiet();
    if (!sb.completed[4])
      fail("descriptor 4 never completed after the sender's reset");
    ring_expect(REG_COMPLETIONS, sb.completed_count - completions_before, "COMPLETIONS after the last reset");
    audit_credits();
  endtask

  task automatic run_scan_clock();
    submit(0, 1);
    wait_quiet();
    ring_expect(REG_ID, 32'hCE00_0002, "ID on scan_clk");
    ring_write(REG_MARK_WEIGHT, 32'h21);
    ring_expect(REG_MARK_WEIGHT, 32'h21, "MARK_WEIGHT on scan_clk");
    check_counters(1, sb.completed_count);
  endtask

  // LINK ENABLE
  // A bound on a link whose bit was cleared runs from the response of the access that showed the clear. The ring
  // monitor below notes the first word of every packet on ring_out and how many chunks had been first sent by then.
  typedef struct {
    int          link;
    realtime     start;
    int          first_sends;    // entries of the scoreboard's first-send log before the response
    logic [31:0] counted;        // TX_CHUNKSi read right after the response
  } bound_t;

  realtime ring_out_start = 0;
  int      ring_out_first_sends = 0;
  logic    ring_out_seen = 0;
  int      link_enable_latency = 10;     // ring cycles from a write's first word to its response

  always @(posedge ring_clk) begin
    if (ring_out_valid && !ring_out_seen) begin
      ring_out_start = $realtime;
      ring_out_first_sends = sb.first_link.size();
    end
    ring_out_seen = ring_out_valid;
  end

  task automatic write_link_enable(logic [3:0] value);
    logic [47:0] packet;
    ring_request(RING_WRITE, 4'd0, REG_LINK_ENABLE, 32'(value), packet, link_enable_latency);
    if (packet != {RING_RESPONSE, RING_OK, 4'd0, REG_LINK_ENABLE, 12'd0, value, 16'd0})
      fail($sformatf("response %h to a LINK_ENABLE write of %h", packet, value));
  endtask

  task automatic open_bound(int link, output bound_t bound);
    bound.link = link;
    bound.start = ring_out_start;
    bound.first_sends = ring_out_first_sends;
    ring_read(REG_TX_CHUNKS + 8'(link), bound.counted);
  endtask

  // Called on an idle engine before the bit is set again, so every chunk chosen for the link has been sent.
  task automatic close_bound(bound_t bound, string what);
    int          fresh = 0;
    int          reported = -1;
    logic [31:0] counted;

    for (int n = bound.first_sends; n < sb.first_link.size(); n++)
      if (sb.first_link[n] == bound.link) begin
        int index = sb.first_descriptor[n];
        fresh++;
        if (sb.taken_time[index] > bound.start && index != reported) begin
          fail($sformatf("%s: link %0d sent a chunk of descriptor %0d, taken %0.1f ns after the response", what,
                         bound.link, index, sb.taken_time[index] - bound.start));
          reported = index;
        end
      end
    if (fresh > 4)
      fail($sformatf("%s: link %0d sent %0d new chunks after the response, at most 4 allowed", what, bound.link,
                     fresh));
    ring_read(REG_TX_CHUNKS + 8'(bound.link), counted);
    if (counted - bound.counted > 4)
      fail($sformatf("%s: TX_CHUNKS%0d grew from %0d to %0d, by at most 4 allowed", what, bound.link, bound.counted,
                     counted));
    $display("%s: link %0d sent %0d new chunks after the response, TX_CHUNKS%0d grew by %0d", what, bound.link,
             fresh, bound.link, counted - bound.counted);
  endtask

  // Rows that an earlier case has used are retired once their resend window has passed.
  task automatic prepare_rows(int first, int last);
    logic [6:0] rows [$];
    for (int k = first; k <= last; k++) begin
      logic [6:0] row = descriptor_row(sb.descriptor_file[k][127:0]);
      if (!sb.row_retired[row] && !(row inside {rows})) begin
        wait_resend_window(row);
        rows.push_back(row);
      end
    end
    foreach (rows[n])
      ring_write(REG_RETIRE, 32'(rows[n]));
    if (rows.size() != 0)
      wait_retired(rows[rows.size() - 1]);
    foreach (rows[n])
      sb.mark_retired(rows[n]);
  endtask

  task automatic ring_link_enable();
    ring_expect(REG_LINK_ENABLE, 32'hF, "LINK_ENABLE at reset");
    ring_write(REG_LINK_ENABLE, 32'hFFFF_FFFA);
    ring_expect(REG_LINK_ENABLE, 32'hA, "LINK_ENABLE after a write of FFFFFFFA");
    ring_write(REG_LINK_ENABLE, 32'h5);
    ring_expect(REG_LINK_ENABLE, 32'h5, "LINK_ENABLE after a write of 5");
    ring_write(REG_LINK_ENABLE, 32'h8000_FFFF);
    ring_expect(REG_LINK_ENABLE, 32'hF, "LINK_ENABLE after a write of 8000FFFF");
  endtask

  // Link 2 is taken out in mid-chunk and the descriptors taken after the response run on the other three links,
  // which gives the three-link figure. Link 2 then carries chunks again.
  task automatic disable_in_traffic(int first);
    bound_t bound;
    int     base = sb.tx_chunks_done;
    int     sent;
    longint cycles = 0;

    submit(first, first + 3);
    while (!(sb.tx_chunks_done >= base + 12 && sb.tx_open[2] && sb.tx_position[2] >= 10))
      @(posedge lnk_clk);
    write_link_enable(4'hB);
    open_bound(2, bound);

    submit(first + 4, first + 7);
    base = sb.tx_chunks_done;
    while (sb.tx_chunks_done < base + 24)
      @(posedge lnk_clk);
    while (sb.tx_chunks_done < base + 144) begin
      @(posedge lnk_clk);
      cycles++;
    end
    $display("FIGURE tx_three_links_lnk_cycles_per_chunk %0.2f", real'(cycles) / 120.0);
    wait_quiet();
    close_bound(bound, "link 2 cleared in mid-traffic");

    sent = sb.tx_first[2];
    write_link_enable(4'hF);
    submit(first + 8, first + 11);
    wait_quiet();
    if (sb.tx_first[2] == sent)
      fail("link 2 took no chunk after its LINK_ENABLE bit was set again");
  endtask

  // With every bit clear the waiting request stops the pipeline and queue 6 fills. It may take its 32 entries and
  // the three one-chunk descriptors that the pipeline holds (the one whose chunk waits, the one in the cut and the
  // one read ahead).
  task automatic all_links_off(int first, int last);
    int taken = sb.queue_accepted[6];
    int sent [4] = sb.tx_first;

    write_link_enable(4'h0);
    submit(first, last);
    #1500;
    taken = sb.queue_accepted[6] - taken;
    if (taken < 32 || taken > 35)
      fail($sformatf("queue 6 took %0d descriptors with every link disabled, 32 to 35 allowed", taken));
    if (dsc_ready[6])
      fail("dsc_ready[6] high with every link disabled and queue 6 full");
    for (int k = first; k <= last; k++)
      if (sb.first_read_time[k] != 0)
        fail($sformatf("descriptor %0d read with every link disabled", k));
    if (sb.tx_first != sent)
      fail("chunk sent with every LINK_ENABLE bit clear");

    write_link_enable(4'h2);
    wait_quiet();
    for (int i = 0; i < 4; i++)
      if (i != 1 && sb.tx_first[i] != sent[i])
        fail($sformatf("link %0d sent %0d chunks with only link 1 enabled", i, sb.tx_first[i] - sent[i]));
    write_link_enable(4'hF);
  endtask

  // Link 0 runs alone with its credits held, so the first of four chunks on its resend list stops after 64 flits
  // and two more descriptors wait. Its bit is cleared while it retrains. The waiting descriptors go to the other
  // links, the four chunks wait while link 0 is down, and after the retrain they are sent on link 0 and complete.
  task automatic retrain_disabled_link(int first);
    bound_t bound;
    int     sent = sb.tx_first[0];

    write_link_enable(4'h1);
    credit_mode[0] = HOLD;
    submit(first, first + 5);
    while (!(sb.tx_open[0] && sb.tx_position[0] >= 63))
      @(posedge lnk_clk);
    repeat (300) @(posedge lnk_clk);
    if (sb.tx_first[0] - sent != 1 || sb.sent_link[first + 4][0] >= 0)
      fail($sformatf("%0d chunks sent on link 0 alone and descriptor %0d sent on link %0d, 1 chunk expected and no link",
                     sb.tx_first[0] - sent, first + 4, sb.sent_link[first + 4][0]));

    fork
      pulse_retrain(0, 2000);
      begin
        repeat (100) @(posedge lnk_clk);
        write_link_enable(4'hE);
        open_bound(0, bound);
        credit_mode[0] = PASS;
      end
    join
    for (int k = first; k < first + 4; k++)
      if (sb.completed[k])
        fail($sformatf("descriptor %0d completed while its link was down", k));
    for (int k = first + 4; k <= first + 5; k++)
      if (!sb.completed[k])
        fail($sformatf("descriptor %0d, chosen after link 0 was disabled, not complete after 2 us", k));
    wait_quiet();
    close_bound(bound, "link 0 cleared in its retrain");
    for (int k = first; k <= first + 5; k++)
      if ((sb.sent_link[k][0] == 0) != (k < first + 4))
        fail($sformatf("descriptor %0d sent on link %0d", k, sb.sent_link[k][0]));
    write_link_enable(4'hF);
  endtask

  // A ring reset meets a write that clears link 1, and a write in the first cycle after the reset is lost. The
  // read-back shows whether the first write took effect, and the bound runs from the response that shows the clear.
  task automatic ring_reset_in_write(int first);
    bound_t      bound;
    logic [31:0] value;
    int          sent_cycle;
    int          base = sb.tx_chunks_done;

    submit(first, first + 1);
    while (!(sb.tx_chunks_done >= base + 12 && sb.tx_open[1] && sb.tx_position[1] >= 10))
      @(posedge lnk_clk);
    ring_send({RING_WRITE, 2'b00, 4'd0, REG_LINK_ENABLE}, 32'hD, sent_cycle);
    while (ring_cycle < sent_cycle + link_enable_latency - 3)
      @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n <= 0;
    repeat (5) @(negedge ring_clk);
    if (ring_packets.size() != 0)
      fail($sformatf("response %h to a LINK_ENABLE write met by a ring reset", ring_packets[0]));
    ring_packets.delete();
    fork
      begin
        @(negedge ring_clk);
        ring_rst_n <= 1;
      end
      ring_send({RING_WRITE, 2'b00, 4'd0, REG_LINK_ENABLE}, 32'h0, sent_cycle);
    join
    repeat (40) @(posedge ring_clk);
    if (ring_packets.size() != 0)
      fail($sformatf("response %h to a LINK_ENABLE write in the first cycle after a ring reset", ring_packets[0]));

    ring_read(REG_LINK_ENABLE, value);
    if (value == 32'hD) begin
      $display("LINK_ENABLE write met by a ring reset %0d ring cycles after its first word took effect",
               link_enable_latency - 3);
      open_bound(1, bound);
    end else begin
      if (value != 32'hF)
        fail($sformatf("LINK_ENABLE reads %h after a ring reset met a write of D, which either took effect or was lost", value));
      $display("LINK_ENABLE write met by a ring reset %0d ring cycles after its first word was lost",
               link_enable_latency - 3);
      write_link_enable(4'hD);
      open_bound(1, bound);
    end
    submit(first + 2, first + 3);
    wait_quiet();
    close_bound(bound, "link 1 cleared by a write met by a ring reset");
    write_link_enable(4'hF);
  endtask

  // The bits are cleared when the core is reset, and a read in the first ring cycle after the reset sees either the
  // reset status or 0xF. Software then writes the register again before it offers a descriptor.
  task automatic core_reset_links_off(int first);
    logic [47:0] packet;
    int          latency;
    int          sent [4];

    write_link_enable(4'h0);
    ring_expect(REG_LINK_ENABLE, 0, "LINK_ENABLE with every bit cleared");
    @(negedge core_clk);
    core_rst_n <= 0;
    #50;
    fork
      ring_request(RING_READ, 4'd0, REG_LINK_ENABLE, '0, packet, latency);
      begin
        @(negedge ring_clk);
        @(negedge core_clk);
        core_rst_n <= 1;
      end
    join
    if (packet[47:32] != {RING_RESPONSE, RING_CORE_RESET, 4'd0, REG_LINK_ENABLE} &&
        packet != {RING_RESPONSE, RING_OK, 4'd0, REG_LINK_ENABLE, 16'hF, 16'h0})
      fail($sformatf("ring packet %h for a read of LINK_ENABLE in the first cycle after a core reset", packet));
    ring_expect(REG_LINK_ENABLE, 32'hF, "LINK_ENABLE after a core reset");
    sent = sb.tx_first;

    write_link_enable(4'h9);
    prepare_rows(first, first + 3);
    submit(first, first + 3);
    wait_quiet();
    for (int i = 1; i <= 2; i++)
      if (sb.tx_first[i] != sent[i])
        fail($sformatf("link %0d sent %0d chunks after a core reset and a write that disabled it", i,
                       sb.tx_first[i] - sent[i]));
    write_link_enable(4'hF);
  endtask

  task automatic run_link_enable();
    int first = sb.link_enable_first;

    prepare_rows(first, first + 58);
    disable_in_traffic(first);
    all_links_off(first + 12, first + 48);
    retrain_disabled_link(first + 49);
    ring_reset_in_write(first + 55);
    check_counters(0, sb.completed_count);
    core_reset_links_off(first + 59);
  endtask

  // VERDICT
  task automatic conclude();
    $display("test %s: %0d descriptors taken, %0d completions, %0d chunks sent, %0d sent again, %0d headers received, %0d copies cut, %0d replays, %0d beats written",
             test, sb.accepted_count, sb.completed_count, sb.tx_first[0] + sb.tx_first[1] + sb.tx_first[2] + sb.tx_first[3],
             sb.tx_repeat[0] + sb.tx_repeat[1] + sb.tx_repeat[2] + sb.tx_repeat[3], sb.rx_headers, sb.rx_cut_copies,
             injected_chunks[0] + injected_chunks[1] + injected_chunks[2] + injected_chunks[3], sb.beats_written);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %s (%0d failures)", first_failure, failures);
    $finish;
  endtask

  initial begin
    real limit_ns;
    limit_ns = test == "select" ? 100000.0 : test == "workload" ? 120000.0 : test == "limits" ? 60000.0 :
               test == "retrain" ? 100000.0 : 40000.0;
    #(limit_ns);
    fail($sformatf("watchdog: test %s still running after %0.0f ns", test, limit_ns));
    conclude();
  end

  initial begin
    while (failures == 0)
      #200;
    conclude();
  end

  // Every deliberate stall of a test is shorter than this, so a longer one is a hang.
  realtime last_activity = 0;

  always @(posedge lnk_clk)
    if (tx_valid != '0 || rx_valid != '0 || write_seen || (cpl_valid && cpl_ready) ||
        (submit_queue.size() == 0 && sb.open_transfers == 0))
      last_activity = $realtime;

  initial begin
    forever begin
      #1000;
      if ($realtime - last_activity > 8000.0) begin
        fail($sformatf("no progress for 8 us with %0d transfers open and %0d descriptors not taken", sb.open_transfers,
                       submit_queue.size()));
        for (int k = 0; k < sb.descriptor_count; k++)
          if (sb.accepted[k] && !sb.completed[k] && !sb.abandoned[k])
            $display("descriptor %0d open", k);
        conclude();
      end
    end
  end

  // SEQUENCE
  // Replays borrow credits as the engine first gives them out, so the reserve is set before the reset ends.
  initial begin
    if (test == "limits" || test == "select")
      credit_mode = '{default: HOLD};
    if (test inside {"retrain", "backtoback", "reset_cases"})
      reserve = '{default: 16};
    #60;
    @(negedge ring_clk);
    ring_rst_n <= 1;
    @(negedge core_clk);
    core_rst_n <= 1;
    @(negedge lnk_clk);
    lnk_rst_n <= 1;
    repeat (8) @(negedge lnk_clk);
    retrain <= '0;
    repeat (20) @(negedge core_clk);

    // every row is done after power-on, and test=ring reads RETIRE at its reset value first
    if (test != "ring")
      retire_rows(0, sb.descriptor_count - 1);

    case (test)
      "workload":   run_workload();
      "retrain":    run_retrain();
      "backtoback": run_backtoback();
      "core_reset": run_core_reset();
      "lnk_reset":  run_lnk_reset();
      "ring_reset": run_ring_reset();
      "limits":     run_limits();
      "errors":     run_errors();
      "ring":       run_ring();
      "select":     run_select();
      "reset_cases": run_reset_cases();
      "scan_clock": run_scan_clock();
      default:      fail($sformatf("unknown test %s", test));
    endcase

    @(negedge core_clk);
    final_check <= 1;
    repeat (4) @(posedge core_clk);
    conclude();
  end

endmodule
