// Round-robin reader of the descriptor queues.
module dsc_sched (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic [7:0]          queue_nonempty,
  output logic                read_req,
  output logic [7:0]          read_row,
  input  logic                read_grant,
  input  logic [127:0]        read_data,
  output logic                dsc_valid,
  output ce_pkg::descriptor_t dsc_out,
  input  logic                dsc_take
);

  localparam int QUEUES = 8;

  logic       data_due;            // SRAM output valid this cycle
  logic [2:0] read_queue;
  logic [2:0] last_queue;
  logic [4:0] read_slot [QUEUES];
  logic       start;
  logic       pick_found;
  logic [2:0] pick_queue;
  logic       held_clk;

  // QUEUE CHOICE
  always_comb begin
    pick_found = 1'b0;
    pick_queue = last_queue;
    for (int step = 1; step <= QUEUES; step++) begin
      if (!pick_found && queue_nonempty[3'(last_queue + 3'(step))]) begin
        pick_found = 1'b1;
        pick_queue = 3'(last_queue + 3'(step));
      end
    end
  end

  assign start = pick_found && !read_req && !data_due && (!dsc_valid || dsc_take);

  // READ REQUEST
  // The row is formed after the queue register, since a queue's read slot moves only when
  // its read is granted.
  assign read_row = {read_queue, read_slot[read_queue]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_req <= 1'b0;
      read_queue <= '0;
      data_due <= 1'b0;
      last_queue <= 3'(QUEUES - 1);
      for (int q = 0; q < QUEUES; q++) begin
        read_slot[q] <= '0;
      end
    end else begin
      data_due <= read_grant;
      if (start) begin
        read_req <= 1'b1;
        read_queue <= pick_queue;
        last_queue <= pick_queue;
      end else if (read_grant) begin
        read_req <= 1'b0;
        read_slot[read_queue] <= read_slot[read_queue] + 5'd1;
      end
    end
  end

  // HELD DESCRIPTOR
  // The SRAM output is unknown one cycle after the read, so it is captured exactly then.
  clock_gate u_held_gate (
    .clk(clk),
    .enable(data_due),
    .test_en(scan_en),
    .gclk(held_clk)
  );

  always_ff @(posedge held_clk) begin
    dsc_out <= ce_pkg::unpack_descriptor(read_data);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dsc_valid <= 1'b0;
    end else if (data_due) begin
      dsc_valid <= 1'b1;
    end else if (dsc_take) begin
      dsc_valid <= 1'b0;
    end
  end

endmodule
