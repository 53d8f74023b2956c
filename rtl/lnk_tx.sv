// Link transmitter that sends TX FIFO flits under flit credits and runs the retrain sequence.
module lnk_tx (
  input  logic        clk,
  input  logic        rst_n,
  output logic        tx_valid,
  output logic        tx_head,
  output logic [63:0] tx_flit,
  input  logic        tx_credit,
  input  logic        tx_mark,
  input  logic        tx_retrain,
  input  logic        fifo_valid,
  input  logic        fifo_head,
  input  logic [63:0] fifo_data,
  output logic        fifo_ready,
  input  logic        fifo_flush_busy,
  input  logic        fifo_flush_echo,
  output logic [15:0] acked_gray,
  output logic [7:0]  mark_gray,
  output logic        retrain_req,
  output logic        retrain_toggle
);

  logic        credit_in;
  logic        mark_in;
  logic        retrain_in;
  logic        credit_taken;
  logic        send;
  logic        flush_seen;                    // core side flushed the TX FIFO for this request
  logic [6:0]  pool;
  logic [6:0]  pool_next;
  logic [6:0]  initial_left;                  // credits still due to refill the pool
  logic [15:0] acked;
  logic [7:0]  marks;

  // PIN REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_in <= 1'b0;
      mark_in <= 1'b0;
      retrain_in <= 1'b0;
    end else begin
      credit_in <= tx_credit;
      mark_in <= tx_mark;
      retrain_in <= tx_retrain;
    end
  end

  // SEND
  assign fifo_ready = !retrain_req && !retrain_in && (pool != 7'd0);
  assign send = fifo_valid && fifo_ready;

  // A flit popped as tx_retrain rises is dropped at the pin, because after a one-cycle retrain
  // it would leave on a credit that the retrain took away. Its chunk is resent.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_valid <= 1'b0;
      tx_head <= 1'b0;
    end else begin
      tx_valid <= send && !tx_retrain;
      tx_head <= send && fifo_head && !tx_retrain;
    end
  end

  always_ff @(posedge clk) begin
    tx_flit <= fifo_data;
  end

  // RETRAIN SEQUENCE
  // Only a flush whose request from the core side is seen here after retrain_req rose ends
  // the retrain. An earlier flush may be followed by writes that have not yet crossed the
  // pointer synchronizer. Every new request flips retrain_toggle, so the core side flushes
  // again for a request that follows the last one too closely to show retrain_req low.
  // The reset's own flush covers the retrain that the reset starts.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retrain_req <= 1'b1;
      retrain_toggle <= 1'b0;
      flush_seen <= 1'b1;
    end else if (!retrain_req) begin
      if (retrain_in) begin
        retrain_req <= 1'b1;
        retrain_toggle <= !retrain_toggle;
        flush_seen <= fifo_flush_echo;
      end
    end else begin
      if (fifo_flush_echo) begin
        flush_seen <= 1'b1;
      end
      if (flush_seen && !fifo_flush_busy && !retrain_in) begin
        retrain_req <= 1'b0;
      end
    end
  end

  // CREDIT POOL
  assign credit_taken = credit_in && !retrain_in;
  assign pool_next = pool + 7'(credit_taken) - 7'(send);

  always_ff @(posedge clk) begin
    if (!rst_n || retrain_in) begin
      pool <= '0;
    end else begin
      pool <= pool_next;
    end
  end

  // ACKNOWLEDGED FLITS
  // Every TX FIFO flush restarts the count, so a core reset alone leaves no count from before.
  // Credits for flits already sent then refill the pool first (64 less the pool) and are not
  // counted. No flit is sent while the FIFO is busy, so only arriving credits move the pool.
  always_ff @(posedge clk) begin
    if (!rst_n || retrain_in) begin
      initial_left <= 7'd64;
      acked <= '0;
    end else if (fifo_flush_busy) begin
      initial_left <= 7'd64 - pool - 7'(credit_taken);
      acked <= '0;
    end else if (credit_taken) begin
      if (initial_left != 7'd0) begin
        initial_left <= initial_left - 7'd1;
      end else begin
        acked <= acked + 16'd1;
      end
    end
  end

  // CONGESTION MARKS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      marks <= '0;
    end else begin
      marks <= marks + 8'(mark_in);
    end
  end

  // GRAY COUNTS FOR THE CORE SIDE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acked_gray <= '0;
      mark_gray <= '0;
    end else begin
      acked_gray <= ce_pkg::binary_to_gray16(acked);
      mark_gray <= ce_pkg::binary_to_gray8(marks);
    end
  end

endmodule
