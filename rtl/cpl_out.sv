// Completion port with a short queue behind its output register.
module cpl_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        push,
  input  logic [31:0] push_word,
  output logic        space,
  output logic        cpl_valid,
  output logic [31:0] cpl_data,
  input  logic        cpl_ready,
  output logic        stat_cpl,
  output logic        stat_read_error,
  output logic        stat_write_error
);

  import ce_pkg::*;

  localparam int WORD_BITS = CPL_CHUNKS_LSB + 8;  // completion bits above are zero

  // QUEUE
  logic [1:0][WORD_BITS-1:0] queue_word;
  logic                      queue_head;
  logic                      queue_tail;
  logic [1:0]                queue_count;
  logic                      load;

  assign load = (queue_count != 2'd0) & (!cpl_valid | cpl_ready);

  for (genvar entry = 0; entry < 2; entry++) begin : g_entry
    logic entry_clock;

    clock_gate u_entry_gate (
      .clk(clk),
      .enable(push & (queue_tail == 1'(entry))),
      .test_en(scan_en),
      .gclk(entry_clock)
    );

    logic [WORD_BITS-1:0] entry_word;

    always_ff @(posedge entry_clock) begin
      entry_word <= push_word[WORD_BITS-1:0];
    end

    assign queue_word[entry] = entry_word;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head <= 1'b0;
      queue_tail <= 1'b0;
      queue_count <= '0;
      space <= 1'b0;
    end else begin
      if (push) begin
        queue_tail <= !queue_tail;
      end

      if (load) begin
        queue_head <= !queue_head;
      end

      queue_count <= queue_count + 2'(push) - 2'(load);
      space <= (queue_count + 2'(push) - 2'(load)) < 2'd2;
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cpl_valid <= 1'b0;
    end else if (load) begin
      cpl_valid <= 1'b1;
    end else if (cpl_ready) begin
      cpl_valid <= 1'b0;
    end
  end

  logic                 data_clock;
  logic [WORD_BITS-1:0] data_word;

  clock_gate u_data_gate (
    .clk(clk),
    .enable(load),
    .test_en(scan_en),
    .gclk(data_clock)
  );

  always_ff @(posedge data_clock) begin
    data_word <= queue_word[queue_head];
  end

  // The zero bits are tied off rather than registered. Flops that only ever load zero start
  // at random in the netlist but are folded to zero in the RTL, so the two differ at power-up.
  assign cpl_data = {{(32 - WORD_BITS){1'b0}}, data_word};

  // STATISTICS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stat_cpl <= 1'b0;
      stat_read_error <= 1'b0;
      stat_write_error <= 1'b0;
    end else begin
      stat_cpl <= cpl_valid & cpl_ready;
      stat_read_error <= cpl_valid & cpl_ready & cpl_data[CPL_READ_ERROR_BIT];
      stat_write_error <= cpl_valid & cpl_ready & cpl_data[CPL_WRITE_ERROR_BIT];
    end
  end

endmodule
