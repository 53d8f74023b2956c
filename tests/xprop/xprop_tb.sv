`timescale 1ns/1ps

module xprop_tb;

  localparam int LINKS = 4;
  localparam real RESET_NS = 200.0;
  localparam int SETTLE_CORE_CYCLES = 600;      // covers the 256-cycle table clear of rx_check
  localparam int SETTLE_LINK_CYCLES = 600;
  localparam int SETTLE_RING_CYCLES = 40;
  localparam int CHECK_CYCLES = 64;
  localparam real TIMEOUT_NS = 20000.0;

  // CLOCKS AND RESETS
  logic core_clk = 1'b0;
  logic lnk_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic lnk_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  always #0.444 core_clk = !core_clk;
  always #0.5 lnk_clk = !lnk_clk;
  always #5.0 ring_clk = !ring_clk;
  always #5.0 scan_clk = !scan_clk;

  // LINK PINS
  logic [LINKS-1:0]       tx_valid;
  logic [LINKS-1:0]       tx_head;
  logic [LINKS-1:0][63:0] tx_flit;
  logic [LINKS-1:0]       rx_credit;
  logic [LINKS-1:0]       tx_credit = '0;
  logic [LINKS-1:0]       tx_mark = '0;
  logic [LINKS-1:0]       tx_retrain = '0;
  logic [LINKS-1:0]       rx_valid = '0;
  logic [LINKS-1:0]       rx_head = '0;
  logic [63:0]            rx_flit = '0;
  logic [LINKS-1:0]       rx_retrain = '0;

  // AXI, DESCRIPTOR, COMPLETION, RING AND SCAN PINS
  // Slaves and sinks are idle but ready, so a valid that is unknown would be taken.
  logic         axi_arvalid;
  logic         axi_arready = 1'b1;
  logic [39:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic [3:0]   axi_arid;
  logic         axi_rvalid = 1'b0;
  logic         axi_rready;
  logic [255:0] axi_rdata = '0;
  logic [3:0]   axi_rid = '0;
  logic [1:0]   axi_rresp = '0;
  logic         axi_rlast = 1'b0;
  logic         axi_awvalid;
  logic         axi_awready = 1'b1;
  logic [39:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic [2:0]   axi_awsize;
  logic [1:0]   axi_awburst;
  logic [3:0]   axi_awid;
  logic         axi_wvalid;
  logic         axi_wready = 1'b1;
  logic [255:0] axi_wdata;
  logic [31:0]  axi_wstrb;
  logic         axi_wlast;
  logic         axi_bvalid = 1'b0;
  logic         axi_bready;
  logic [3:0]   axi_bid = '0;
  logic [1:0]   axi_bresp = '0;
  logic         dsc_valid = 1'b0;
  logic [2:0]   dsc_queue = '0;
  logic [127:0] dsc_data = '0;
  logic [7:0]   dsc_ready;
  logic         cpl_valid;
  logic [31:0]  cpl_data;
  logic         cpl_ready = 1'b1;
  logic         ring_in_valid = 1'b0;
  logic [15:0]  ring_in_data = '0;
  logic         ring_out_valid;
  logic [15:0]  ring_out_data;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  copy_engine u_dut (
    .core_clk(core_clk),
    .lnk_clk(lnk_clk),
    .ring_clk(ring_clk),
    .scan_clk(scan_clk),
    .core_rst_n(core_rst_n),
    .lnk_rst_n(lnk_rst_n),
    .ring_rst_n(ring_rst_n),
    .lnk0_tx_valid(tx_valid[0]),
    .lnk0_tx_head(tx_head[0]),
    .lnk0_tx_flit(tx_flit[0]),
    .lnk0_tx_credit(tx_credit[0]),
    .lnk0_tx_mark(tx_mark[0]),
    .lnk0_tx_retrain(tx_retrain[0]),
    .lnk0_rx_valid(rx_valid[0]),
    .lnk0_rx_head(rx_head[0]),
    .lnk0_rx_flit(rx_flit),
    .lnk0_rx_retrain(rx_retrain[0]),
    .lnk0_rx_credit(rx_credit[0]),
    .lnk1_tx_valid(tx_valid[1]),
    .lnk1_tx_head(tx_head[1]),
    .lnk1_tx_flit(tx_flit[1]),
    .lnk1_tx_credit(tx_credit[1]),
    .lnk1_tx_mark(tx_mark[1]),
    .lnk1_tx_retrain(tx_retrain[1]),
    .lnk1_rx_valid(rx_valid[1]),
    .lnk1_rx_head(rx_head[1]),
    .lnk1_rx_flit(rx_flit),
    .lnk1_rx_retrain(rx_retrain[1]),
    .lnk1_rx_credit(rx_credit[1]),
    .lnk2_tx_valid(tx_valid[2]),
    .lnk2_tx_head(tx_head[2]),
    .lnk2_tx_flit(tx_flit[2]),
    .lnk2_tx_credit(tx_credit[2]),
    .lnk2_tx_mark(tx_mark[2]),
    .lnk2_tx_retrain(tx_retrain[2]),
    .lnk2_rx_valid(rx_valid[2]),
    .lnk2_rx_head(rx_head[2]),
    .lnk2_rx_flit(rx_flit),
    .lnk2_rx_retrain(rx_retrain[2]),
    .lnk2_rx_credit(rx_credit[2]),
    .lnk3_tx_valid(tx_valid[3]),
    .lnk3_tx_head(tx_head[3]),
    .lnk3_tx_flit(tx_flit[3]),
    .lnk3_tx_credit(tx_credit[3]),
    .lnk3_tx_mark(tx_mark[3]),
    .lnk3_tx_retrain(tx_retrain[3]),
    .lnk3_rx_valid(rx_valid[3]),
    .lnk3_rx_head(rx_head[3]),
    .lnk3_rx_flit(rx_flit),
    .lnk3_rx_retrain(rx_retrain[3]),
    .lnk3_rx_credit(rx_credit[3]),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_arlen(axi_arlen),
    .axi_arsize(axi_arsize),
    .axi_arburst(axi_arburst),
    .axi_arid(axi_arid),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rid(axi_rid),
    .axi_rresp(axi_rresp),
    .axi_rlast(axi_rlast),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_awlen(axi_awlen),
    .axi_awsize(axi_awsize),
    .axi_awburst(axi_awburst),
    .axi_awid(axi_awid),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_wlast(axi_wlast),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bid(axi_bid),
    .axi_bresp(axi_bresp),
    .dsc_valid(dsc_valid),
    .dsc_queue(dsc_queue),
    .dsc_data(dsc_data),
    .dsc_ready(dsc_ready),
    .cpl_valid(cpl_valid),
    .cpl_data(cpl_data),
    .cpl_ready(cpl_ready),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // CHECKER
  int  unknown_count = 0;
  int  core_samples = 0;
  int  link_samples = 0;
  int  ring_samples = 0;
  logic core_check = 1'b0;
  logic link_check = 1'b0;
  logic ring_check = 1'b0;

  logic [31:0] reported = '0;                   // one bit per checked output

  task automatic expect_known(input int index, input string name, input logic [7:0] value);
    if ($isunknown(value)) begin
      unknown_count++;
      if (!reported[index]) begin
        reported[index] = 1'b1;
        $display("XPROP unknown %s = %b first at %t", name, value, $realtime);
      end
    end
  endtask

  // Samples are taken on the falling edge, half a cycle after the outputs change.
  always @(negedge core_clk) begin
    if (core_check) begin
      core_samples++;
      expect_known(0, "axi_arvalid", axi_arvalid);
      expect_known(1, "axi_rready", axi_rready);
      expect_known(2, "axi_awvalid", axi_awvalid);
      expect_known(3, "axi_wvalid", axi_wvalid);
      expect_known(4, "axi_wlast", axi_wlast);
      expect_known(5, "axi_bready", axi_bready);
      expect_known(6, "dsc_ready", dsc_ready);
      expect_known(7, "cpl_valid", cpl_valid);
    end
  end

  always @(negedge lnk_clk) begin
    if (link_check) begin
      link_samples++;
      for (int link = 0; link < LINKS; link++) begin
        expect_known(8 + 3 * link, $sformatf("lnk%0d_tx_valid", link), tx_valid[link]);
        expect_known(9 + 3 * link, $sformatf("lnk%0d_tx_head", link), tx_head[link]);
        expect_known(10 + 3 * link, $sformatf("lnk%0d_rx_credit", link), rx_credit[link]);
      end
    end
  end

  always @(negedge ring_clk) begin
    if (ring_check) begin
      ring_samples++;
      expect_known(20, "ring_out_valid", ring_out_valid);
    end
  end

  // SEQUENCE
  initial begin
    $timeformat(-9, 3, " ns", 0);
    #(RESET_NS);
    core_rst_n = 1'b1;
    lnk_rst_n = 1'b1;
    ring_rst_n = 1'b1;

    fork
      begin
        repeat (SETTLE_CORE_CYCLES) @(posedge core_clk);
        core_check = 1'b1;
        repeat (CHECK_CYCLES) @(posedge core_clk);
        core_check = 1'b0;
      end
      begin
        repeat (SETTLE_LINK_CYCLES) @(posedge lnk_clk);
        link_check = 1'b1;
        repeat (CHECK_CYCLES) @(posedge lnk_clk);
        link_check = 1'b0;
      end
      begin
        repeat (SETTLE_RING_CYCLES) @(posedge ring_clk);
        ring_check = 1'b1;
        repeat (CHECK_CYCLES) @(posedge ring_clk);
        ring_check = 1'b0;
      end
    join

    if ((unknown_count == 0) && (core_samples > 0) && (link_samples > 0) && (ring_samples > 0)) begin
      $display("XPROP PASS: 21 control outputs known over %0d core, %0d lnk and %0d ring cycles, from %0d, %0d and %0d cycles after reset",
               core_samples, link_samples, ring_samples, SETTLE_CORE_CYCLES, SETTLE_LINK_CYCLES, SETTLE_RING_CYCLES);
      $finish;
    end
    $display("XPROP FAIL: %0d outputs unknown in %0d samples", $countones(reported), unknown_count);
    $fatal(1, "control output unknown after reset");
  end

  initial begin
    #(TIMEOUT_NS);
    $display("XPROP FAIL: time-out at %t", $realtime);
    $fatal(1, "time-out");
  end

endmodule
