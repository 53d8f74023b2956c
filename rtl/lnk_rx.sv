// Link receiver that writes arriving flits into the RX FIFO and returns their credits.
module lnk_rx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rx_valid,
  input  logic        rx_head,
  input  logic [63:0] rx_flit,
  input  logic        rx_retrain,
  output logic        rx_credit,
  output logic        fifo_valid,
  output logic        fifo_head,
  output logic [63:0] fifo_data,
  input  logic        fifo_ready,
  input  logic [6:0]  fifo_free,
  input  logic        fifo_flush_busy
);

  localparam logic [63:0] CUT_MARKER = 64'(1) << ce_pkg::HDR_CUT_BIT;

  logic        flit_valid;
  logic        flit_head;
  logic [63:0] flit_data;
  logic        retrain_in;
  logic        arriving;
  logic        header;
  logic        cut;
  logic [3:0]  beats_less_one;
  logic [6:0]  remaining;                     // flits still due in the open chunk
  logic        marker_pending;
  logic        credit_give;
  logic [6:0]  outstanding;                   // credits given and not yet used

  // PIN REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flit_valid <= 1'b0;
      flit_head <= 1'b0;
      retrain_in <= 1'b0;
    end else begin
      flit_valid <= rx_valid;
      flit_head <= rx_head;
      retrain_in <= rx_retrain;
    end
  end

  always_ff @(posedge clk) begin
    flit_data <= rx_flit;
  end

  // CHUNK TRACKING
  // The count follows the flit stream even while the FIFO is flushed and flits are dropped.
  assign arriving = flit_valid && !retrain_in;
  assign header = arriving && flit_head && !flit_data[ce_pkg::HDR_CUT_BIT];
  assign cut = arriving && flit_head && flit_data[ce_pkg::HDR_CUT_BIT];
  assign beats_less_one = flit_data[ce_pkg::HDR_BEATS_LSB +: 4];

  always_ff @(posedge clk) begin
    if (!rst_n || retrain_in || cut) begin
      remaining <= '0;
    end else if (header) begin
      remaining <= ce_pkg::chunk_flits(beats_less_one) - 7'd1;
    end else if (arriving && (remaining != 7'd0)) begin
      remaining <= remaining - 7'd1;
    end
  end

  // CUT MARKER
  // A flush empties the FIFO on both sides, so a marker still waiting is no longer needed.
  always_ff @(posedge clk) begin
    if (!rst_n || fifo_flush_busy) begin
      marker_pending <= 1'b0;
    end else if (retrain_in && (remaining != 7'd0)) begin
      marker_pending <= 1'b1;
    end else if (fifo_ready) begin
      marker_pending <= 1'b0;
    end
  end

  // FIFO WRITE
  // A flit that finds the FIFO flushing is dropped here and its credit returns below.
  assign fifo_valid = marker_pending || arriving;
  assign fifo_head = marker_pending || flit_head;
  assign fifo_data = marker_pending ? CUT_MARKER : flit_data;

  // CREDIT RETURN
  // A flit that arrives without credit leaves the count at zero rather than wrapping it.
  assign credit_give = !retrain_in && !marker_pending && (fifo_free > outstanding);

  always_ff @(posedge clk) begin
    if (!rst_n || retrain_in) begin
      outstanding <= '0;
    end else if (flit_valid && !credit_give && (outstanding == 7'd0)) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding + 7'(credit_give) - 7'(flit_valid);
    end
  end

  // The pin itself holds back a credit decided as rx_retrain rises, because after a one-cycle
  // retrain that credit would leave while outstanding forgets it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_credit <= 1'b0;
    end else begin
      rx_credit <= credit_give && !rx_retrain;
    end
  end

endmodule
