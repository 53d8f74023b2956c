// One link of the copy engine: its two FIFOs, transmitter, receiver and status synchronizers.
module link_port (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        lnk_clk,
  input  logic        lnk_rst_n,
  output logic        tx_valid,
  output logic        tx_head,
  output logic [63:0] tx_flit,
  input  logic        tx_credit,
  input  logic        tx_mark,
  input  logic        tx_retrain,
  input  logic        rx_valid,
  input  logic        rx_head,
  input  logic [63:0] rx_flit,
  input  logic        rx_retrain,
  output logic        rx_credit,
  input  logic        txf_wr_valid,
  input  logic        txf_wr_head,
  input  logic [63:0] txf_wr_data,
  output logic        txf_wr_ready,
  output logic [6:0]  txf_wr_free,
  input  logic        txf_flush_req,
  output logic        txf_flush_busy,
  output logic        rxf_rd_valid,
  output logic        rxf_rd_head,
  output logic [63:0] rxf_rd_data,
  input  logic        rxf_rd_ready,
  output logic [15:0] acked_gray,
  output logic [7:0]  mark_gray,
  output logic        retrain,
  output logic        retrain_toggle
);

  localparam logic [2:0] RETRAIN_TAIL = 3'd6;

  logic        txf_rd_valid;
  logic        txf_rd_head;
  logic [63:0] txf_rd_data;
  logic        txf_rd_ready;
  logic        txf_rd_flush_busy;
  logic        txf_rd_flush_echo;
  logic        rxf_wr_valid;
  logic        rxf_wr_head;
  logic [63:0] rxf_wr_data;
  logic        rxf_wr_ready;
  logic [6:0]  rxf_wr_free;
  logic        rxf_wr_flush_busy;
  logic [15:0] lnk_acked_gray;
  logic [7:0]  lnk_mark_gray;
  logic        lnk_retrain_req;
  logic        lnk_retrain_toggle;
  logic [15:0] acked_sync;
  logic [15:0] acked_hold;
  logic [7:0]  mark_sync;
  logic [7:0]  mark_hold;
  logic        retrain_sync;
  logic [2:0]  retrain_tail;

  // TRANSMIT
  cdc_fifo_64x64 u_tx_fifo (
    .wclk(core_clk),
    .wrst_n(core_rst_n),
    .wr_valid(txf_wr_valid),
    .wr_head(txf_wr_head),
    .wr_data(txf_wr_data),
    .wr_ready(txf_wr_ready),
    .wr_free(txf_wr_free),
    .wr_flush_req(txf_flush_req),
    .wr_flush_busy(txf_flush_busy),
    .rclk(lnk_clk),
    .rrst_n(lnk_rst_n),
    .rd_valid(txf_rd_valid),
    .rd_head(txf_rd_head),
    .rd_data(txf_rd_data),
    .rd_ready(txf_rd_ready),
    .rd_flush_busy(txf_rd_flush_busy),
    .rd_flush_echo(txf_rd_flush_echo)
  );

  lnk_tx u_lnk_tx (
    .clk(lnk_clk),
    .rst_n(lnk_rst_n),
    .tx_valid(tx_valid),
    .tx_head(tx_head),
    .tx_flit(tx_flit),
    .tx_credit(tx_credit),
    .tx_mark(tx_mark),
    .tx_retrain(tx_retrain),
    .fifo_valid(txf_rd_valid),
    .fifo_head(txf_rd_head),
    .fifo_data(txf_rd_data),
    .fifo_ready(txf_rd_ready),
    .fifo_flush_busy(txf_rd_flush_busy),
    .fifo_flush_echo(txf_rd_flush_echo),
    .acked_gray(lnk_acked_gray),
    .mark_gray(lnk_mark_gray),
    .retrain_req(lnk_retrain_req),
    .retrain_toggle(lnk_retrain_toggle)
  );

  // RECEIVE
  lnk_rx u_lnk_rx (
    .clk(lnk_clk),
    .rst_n(lnk_rst_n),
    .rx_valid(rx_valid),
    .rx_head(rx_head),
    .rx_flit(rx_flit),
    .rx_retrain(rx_retrain),
    .rx_credit(rx_credit),
    .fifo_valid(rxf_wr_valid),
    .fifo_head(rxf_wr_head),
    .fifo_data(rxf_wr_data),
    .fifo_ready(rxf_wr_ready),
    .fifo_free(rxf_wr_free),
    .fifo_flush_busy(rxf_wr_flush_busy)
  );

  cdc_fifo_64x64 u_rx_fifo (
    .wclk(lnk_clk),
    .wrst_n(lnk_rst_n),
    .wr_valid(rxf_wr_valid),
    .wr_head(rxf_wr_head),
    .wr_data(rxf_wr_data),
    .wr_ready(rxf_wr_ready),
    .wr_free(rxf_wr_free),
    .wr_flush_req(1'b0),
    .wr_flush_busy(rxf_wr_flush_busy),
    .rclk(core_clk),
    .rrst_n(core_rst_n),
    .rd_valid(rxf_rd_valid),
    .rd_head(rxf_rd_head),
    .rd_data(rxf_rd_data),
    .rd_ready(rxf_rd_ready),
    .rd_flush_busy(),
    .rd_flush_echo()
  );

  // STATUS INTO CORE CLOCK
  sync_2ff #(.WIDTH(16), .RESET_VALUE(16'd0)) u_sync_acked (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .d(lnk_acked_gray),
    .q(acked_sync)
  );

  sync_2ff #(.WIDTH(8), .RESET_VALUE(8'd0)) u_sync_mark (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .d(lnk_mark_gray),
    .q(mark_sync)
  );

  sync_2ff #(.WIDTH(1), .RESET_VALUE(1'b1)) u_sync_retrain (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .d(lnk_retrain_req),
    .q(retrain_sync)
  );

  // No reset, so the first flush after a core reset already sees the lnk side's toggle
  sync_2ff #(.WIDTH(1), .RESET_VALUE(1'b0)) u_sync_retrain_toggle (
    .clk(core_clk),
    .rst_n(1'b1),
    .d(lnk_retrain_toggle),
    .q(retrain_toggle)
  );

  // The counts take one register more than retrain, because a reset or a retrain on the lnk
  // side clears them on the edge that raises retrain_req. The core then sees retrain no later
  // than the jump and must take neither count as valid while retrain is high.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      acked_hold <= '0;
      acked_gray <= '0;
      mark_hold <= '0;
      mark_gray <= '0;
    end else begin
      acked_hold <= acked_sync;
      acked_gray <= acked_hold;
      mark_hold <= mark_sync;
      mark_gray <= mark_hold;
    end
  end

  // RETRAIN FOR THE CORE SIDE
  // Retrain also covers every TX FIFO flush and falls only after six quiet cycles. A flush
  // clears the acked count on the lnk side, and the tail lets the cleared count arrive before
  // the core side resumes. The tail must exceed the lnk_clk period in core cycles plus the
  // registers that the core side adds when it decodes the count (two in resend_list).
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      retrain <= 1'b1;
      retrain_tail <= RETRAIN_TAIL;
    end else if (retrain_sync || txf_flush_busy) begin
      retrain <= 1'b1;
      retrain_tail <= RETRAIN_TAIL;
    end else if (retrain_tail != 3'd0) begin
      retrain <= 1'b1;
      retrain_tail <= retrain_tail - 3'd1;
    end else begin
      retrain <= 1'b0;
    end
  end

endmodule
