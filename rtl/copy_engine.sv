// Top level of the copy engine, with clock selection, reset synchronizers and the four link ports.
module copy_engine #(
  parameter int GATHER_DEPTH = 2
) (
  // CLOCKS AND RESETS
  input  logic         core_clk,
  input  logic         lnk_clk,
  input  logic         ring_clk,
  input  logic         scan_clk,
  input  logic         core_rst_n,
  input  logic         lnk_rst_n,
  input  logic         ring_rst_n,

  // LINKS
  output logic         lnk0_tx_valid,
  output logic         lnk0_tx_head,
  output logic [63:0]  lnk0_tx_flit,
  input  logic         lnk0_tx_credit,
  input  logic         lnk0_tx_mark,
  input  logic         lnk0_tx_retrain,
  input  logic         lnk0_rx_valid,
  input  logic         lnk0_rx_head,
  input  logic [63:0]  lnk0_rx_flit,
  input  logic         lnk0_rx_retrain,
  output logic         lnk0_rx_credit,
  output logic         lnk1_tx_valid,
  output logic         lnk1_tx_head,
  output logic [63:0]  lnk1_tx_flit,
  input  logic         lnk1_tx_credit,
  input  logic         lnk1_tx_mark,
  input  logic         lnk1_tx_retrain,
  input  logic         lnk1_rx_valid,
  input  logic         lnk1_rx_head,
  input  logic [63:0]  lnk1_rx_flit,
  input  logic         lnk1_rx_retrain,
  output logic         lnk1_rx_credit,
  output logic         lnk2_tx_valid,
  output logic         lnk2_tx_head,
  output logic [63:0]  lnk2_tx_flit,
  input  logic         lnk2_tx_credit,
  input  logic         lnk2_tx_mark,
  input  logic         lnk2_tx_retrain,
  input  logic         lnk2_rx_valid,
  input  logic         lnk2_rx_head,
  input  logic [63:0]  lnk2_rx_flit,
  input  logic         lnk2_rx_retrain,
  output logic         lnk2_rx_credit,
  output logic         lnk3_tx_valid,
  output logic         lnk3_tx_head,
  output logic [63:0]  lnk3_tx_flit,
  input  logic         lnk3_tx_credit,
  input  logic         lnk3_tx_mark,
  input  logic         lnk3_tx_retrain,
  input  logic         lnk3_rx_valid,
  input  logic         lnk3_rx_head,
  input  logic [63:0]  lnk3_rx_flit,
  input  logic         lnk3_rx_retrain,
  output logic         lnk3_rx_credit,

  // AXI4 READ
  output logic         axi_arvalid,
  input  logic         axi_arready,
  output logic [39:0]  axi_araddr,
  output logic [7:0]   axi_arlen,
  output logic [2:0]   axi_arsize,
  output logic [1:0]   axi_arburst,
  output logic [3:0]   axi_arid,
  input  logic         axi_rvalid,
  output logic         axi_rready,
  input  logic [255:0] axi_rdata,
  input  logic [3:0]   axi_rid,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,

  // AXI4 WRITE
  output logic         axi_awvalid,
  input  logic         axi_awready,
  output logic [39:0]  axi_awaddr,
  output logic [7:0]   axi_awlen,
  output logic [2:0]   axi_awsize,
  output logic [1:0]   axi_awburst,
  output logic [3:0]   axi_awid,
  output logic         axi_wvalid,
  input  logic         axi_wready,
  output logic [255:0] axi_wdata,
  output logic [31:0]  axi_wstrb,
  output logic         axi_wlast,
  input  logic         axi_bvalid,
  output logic         axi_bready,
  input  logic [3:0]   axi_bid,
  input  logic [1:0]   axi_bresp,

  // DESCRIPTORS AND COMPLETIONS
  input  logic         dsc_valid,
  input  logic [2:0]   dsc_queue,
  input  logic [127:0] dsc_data,
  output logic [7:0]   dsc_ready,
  output logic         cpl_valid,
  output logic [31:0]  cpl_data,
  input  logic         cpl_ready,

  // REGISTER RING
  input  logic         ring_in_valid,
  input  logic [15:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [15:0]  ring_out_data,

  // SCAN
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  import ce_pkg::*;

  // CLOCK SELECTION
  logic core_clock;
  logic lnk_clock;
  logic ring_clock;

  clock_mux u_core_clock_mux (
    .clk_func(core_clk),
    .clk_test(scan_clk),
    .test_mode(test_mode),
    .clk_out(core_clock)
  );

  clock_mux u_lnk_clock_mux (
    .clk_func(lnk_clk),
    .clk_test(scan_clk),
    .test_mode(test_mode),
    .clk_out(lnk_clock)
  );

  clock_mux u_ring_clock_mux (
    .clk_func(ring_clk),
    .clk_test(scan_clk),
    .test_mode(test_mode),
    .clk_out(ring_clock)
  );

  // RESET SYNCHRONIZERS
  logic core_reset_n;
  logic lnk_reset_n;
  logic ring_reset_n;

  reset_sync u_core_reset_sync (
    .clk(core_clock),
    .rst_n_in(core_rst_n),
    .rst_n_out(core_reset_n)
  );

  reset_sync u_lnk_reset_sync (
    .clk(lnk_clock),
    .rst_n_in(lnk_rst_n),
    .rst_n_out(lnk_reset_n)
  );

  reset_sync u_ring_reset_sync (
    .clk(ring_clock),
    .rst_n_in(ring_rst_n),
    .rst_n_out(ring_reset_n)
  );

  // LINK PINS AS ARRAYS
  logic [3:0]       tx_valid;
  logic [3:0]       tx_head;
  logic [3:0][63:0] tx_flit;
  logic [3:0]       tx_credit;
  logic [3:0]       tx_mark;
  logic [3:0]       tx_retrain;
  logic [3:0]       rx_valid;
  logic [3:0]       rx_head;
  logic [3:0][63:0] rx_flit;
  logic [3:0]       rx_retrain;
  logic [3:0]       rx_credit;

  assign lnk0_tx_valid = tx_valid[0];
  assign lnk0_tx_head = tx_head[0];
  assign lnk0_tx_flit = tx_flit[0];
  assign lnk0_rx_credit = rx_credit[0];
  assign tx_credit[0] = lnk0_tx_credit;
  assign tx_mark[0] = lnk0_tx_mark;
  assign tx_retrain[0] = lnk0_tx_retrain;
  assign rx_valid[0] = lnk0_rx_valid;
  assign rx_head[0] = lnk0_rx_head;
  assign rx_flit[0] = lnk0_rx_flit;
  assign rx_retrain[0] = lnk0_rx_retrain;

  assign lnk1_tx_valid = tx_valid[1];
  assign lnk1_tx_head = tx_head[1];
  assign lnk1_tx_flit = tx_flit[1];
  assign lnk1_rx_credit = rx_credit[1];
  assign tx_credit[1] = lnk1_tx_credit;
  assign tx_mark[1] = lnk1_tx_mark;
  assign tx_retrain[1] = lnk1_tx_retrain;
  assign rx_valid[1] = lnk1_rx_valid;
  assign rx_head[1] = lnk1_rx_head;
  assign rx_flit[1] = lnk1_rx_flit;
  assign rx_retrain[1] = lnk1_rx_retrain;

  assign lnk2_tx_valid = tx_valid[2];
  assign lnk2_tx_head = tx_head[2];
  assign lnk2_tx_flit = tx_flit[2];
  assign lnk2_rx_credit = rx_credit[2];
  assign tx_credit[2] = lnk2_tx_credit;
  assign tx_mark[2] = lnk2_tx_mark;
  assign tx_retrain[2] = lnk2_tx_retrain;
  assign rx_valid[2] = lnk2_rx_valid;
  assign rx_head[2] = lnk2_rx_head;
  assign rx_flit[2] = lnk2_rx_flit;
  assign rx_retrain[2] = lnk2_rx_retrain;

  assign lnk3_tx_valid = tx_valid[3];
  assign lnk3_tx_head = tx_head[3];
  assign lnk3_tx_flit = tx_flit[3];
  assign lnk3_rx_credit = rx_credit[3];
  assign tx_credit[3] = lnk3_tx_credit;
  assign tx_mark[3] = lnk3_tx_mark;
  assign tx_retrain[3] = lnk3_tx_retrain;
  assign rx_valid[3] = lnk3_rx_valid;
  assign rx_head[3] = lnk3_rx_head;
  assign rx_flit[3] = lnk3_rx_flit;
  assign rx_retrain[3] = lnk3_rx_retrain;

  // CORE SIDE OF THE LINKS
  logic [3:0]       txf_wr_valid;
  logic [3:0]       txf_wr_head;
  logic [3:0][63:0] txf_wr_data;
  logic [3:0]       txf_wr_ready;
  logic [3:0][6:0]  txf_wr_free;
  logic [3:0]       txf_flush_req;
  logic [3:0]       txf_flush_busy;
  logic [3:0]       rxf_rd_valid;
  logic [3:0]       rxf_rd_head;
  logic [3:0][63:0] rxf_rd_data;
  logic [3:0]       rxf_rd_ready;
  logic [3:0][15:0] lnk_acked_gray;
  logic [3:0][7:0]  lnk_mark_gray;
  logic [3:0]       lnk_retrain;
  logic [3:0]       lnk_retrain_toggle;

  // LINK PORTS
  for (genvar link = 0; link < LINKS; link++) begin : g_link
    link_port u_link (
      .core_clk(core_clock),
      .core_rst_n(core_reset_n),
      .lnk_clk(lnk_clock),
      .lnk_rst_n(lnk_reset_n),
      .tx_valid(tx_valid[link]),
      .tx_head(tx_head[link]),
      .tx_flit(tx_flit[link]),
      .tx_credit(tx_credit[link]),
      .tx_mark(tx_mark[link]),
      .tx_retrain(tx_retrain[link]),
      .rx_valid(rx_valid[link]),
      .rx_head(rx_head[link]),
      .rx_flit(rx_flit[link]),
      .rx_retrain(rx_retrain[link]),
      .rx_credit(rx_credit[link]),
      .txf_wr_valid(txf_wr_valid[link]),
      .txf_wr_head(txf_wr_head[link]),
      .txf_wr_data(txf_wr_data[link]),
      .txf_wr_ready(txf_wr_ready[link]),
      .txf_wr_free(txf_wr_free[link]),
      .txf_flush_req(txf_flush_req[link]),
      .txf_flush_busy(txf_flush_busy[link]),
      .rxf_rd_valid(rxf_rd_valid[link]),
      .rxf_rd_head(rxf_rd_head[link]),
      .rxf_rd_data(rxf_rd_data[link]),
      .rxf_rd_ready(rxf_rd_ready[link]),
      .acked_gray(lnk_acked_gray[link]),
      .mark_gray(lnk_mark_gray[link]),
      .retrain(lnk_retrain[link]),
      .retrain_toggle(lnk_retrain_toggle[link])
    );
  end

  // CONFIGURATION AND EVENTS
  logic [7:0] cfg_mark_weight;
  logic [3:0] cfg_link_enable;
  logic       retire_valid;
  logic [5:0] retire_id;
  logic       retire_gen;
  logic       retire_ready;
  logic [3:0] stat_chunk_sent;
  logic [3:0] stat_chunk_resent;
  logic       stat_accept;
  logic       stat_drop;
  logic       stat_cpl;
  logic       stat_read_error;
  logic       stat_write_error;

  // TRANSMIT PATH
  tx_path u_tx_path (
    .clk(core_clock),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .dsc_valid(dsc_valid),
    .dsc_queue(dsc_queue),
    .dsc_data(dsc_data),
    .dsc_ready(dsc_ready),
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
    .txf_wr_valid(txf_wr_valid),
    .txf_wr_head(txf_wr_head),
    .txf_wr_data(txf_wr_data),
    .txf_wr_ready(txf_wr_ready),
    .txf_wr_free(txf_wr_free),
    .txf_flush_req(txf_flush_req),
    .txf_flush_busy(txf_flush_busy),
    .lnk_acked_gray(lnk_acked_gray),
    .lnk_mark_gray(lnk_mark_gray),
    .lnk_retrain(lnk_retrain),
    .lnk_retrain_toggle(lnk_retrain_toggle),
    .cfg_mark_weight(cfg_mark_weight),
    .cfg_link_enable(cfg_link_enable),
    .stat_chunk_sent(stat_chunk_sent),
    .stat_chunk_resent(stat_chunk_resent)
  );

  // RECEIVE PATH
  rx_path #(
    .GATHER_DEPTH(GATHER_DEPTH)
  ) u_rx_path (
    .clk(core_clock),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .rxf_rd_valid(rxf_rd_valid),
    .rxf_rd_head(rxf_rd_head),
    .rxf_rd_data(rxf_rd_data),
    .rxf_rd_ready(rxf_rd_ready),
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
    .cpl_valid(cpl_valid),
    .cpl_data(cpl_data),
    .cpl_ready(cpl_ready),
    .retire_valid(retire_valid),
    .retire_id(retire_id),
    .retire_gen(retire_gen),
    .retire_ready(retire_ready),
    .stat_accept(stat_accept),
    .stat_drop(stat_drop),
    .stat_cpl(stat_cpl),
    .stat_read_error(stat_read_error),
    .stat_write_error(stat_write_error)
  );

  // REGISTER RING
  logic        ring_req;
  logic [7:0]  ring_addr;
  logic        ring_write;
  logic [31:0] ring_wdata;
  logic        ring_ack;
  logic [31:0] ring_rdata;
  logic        ring_error;

  ring_node u_ring_node (
    .clk(ring_clock),
    .rst_n(ring_reset_n),
    .core_rst_n(core_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .ring_req(ring_req),
    .ring_addr(ring_addr),
    .ring_write(ring_write),
    .ring_wdata(ring_wdata),
    .ring_ack(ring_ack),
    .ring_rdata(ring_rdata),
    .ring_error(ring_error)
  );

  csr_bank #(
    .GATHER_DEPTH(GATHER_DEPTH)
  ) u_csr_bank (
    .clk(core_clock),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .ring_req(ring_req),
    .ring_addr(ring_addr),
    .ring_write(ring_write),
    .ring_wdata(ring_wdata),
    .ring_ack(ring_ack),
    .ring_rdata(ring_rdata),
    .ring_error(ring_error),
    .cfg_mark_weight(cfg_mark_weight),
    .cfg_link_enable(cfg_link_enable),
    .retire_valid(retire_valid),
    .retire_id(retire_id),
    .retire_gen(retire_gen),
    .retire_ready(retire_ready),
    .stat_chunk_sent(stat_chunk_sent),
    .stat_chunk_resent(stat_chunk_resent),
    .stat_accept(stat_accept),
    .stat_drop(stat_drop),
    .stat_cpl(stat_cpl),
    .stat_read_error(stat_read_error),
    .stat_write_error(stat_write_error)
  );

  // SCAN
  // Chains are stitched after placement, so the outputs stay low until then.
  assign scan_out = '0;

endmodule
