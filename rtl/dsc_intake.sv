// Descriptor port registers and the eight descriptor queues held in two SRAMs.
module dsc_intake (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         dsc_valid,
  input  logic [2:0]   dsc_queue,
  input  logic [127:0] dsc_data,
  output logic [7:0]   dsc_ready,
  input  logic         read_req,
  input  logic [7:0]   read_row,
  output logic         read_grant,
  output logic [127:0] read_data,
  output logic [7:0]   queue_nonempty
);

  localparam int QUEUES = 8;
  localparam int DEPTH = 32;

  logic         port_clk;
  logic         port_valid;
  logic [2:0]   port_queue;
  logic [127:0] port_data;
  logic [7:0]   ready_seen;        // dsc_ready as the source saw it

  logic         accept;
  logic [7:0]   write_row;
  logic [4:0]   write_slot [QUEUES];
  logic [5:0]   count [QUEUES];
  logic [5:0]   count_next [QUEUES];
  logic         read_refused;

  logic         ram_ce;
  logic         ram_we;
  logic [7:0]   ram_addr;

  // PORT REGISTERS
  clock_gate u_port_gate (
    .clk(clk),
    .enable(dsc_valid),
    .test_en(scan_en),
    .gclk(port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_queue <= dsc_queue;
    port_data <= dsc_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      ready_seen <= '0;
    end else begin
      port_valid <= dsc_valid;
      ready_seen <= dsc_ready;
    end
  end

  // SRAM ACCESS
  // A write always wins the single port, so a refused read pulls every ready low
  // for one cycle to open a free slot two cycles later.
  assign accept = port_valid && ready_seen[port_queue];
  assign write_row = {port_queue, write_slot[port_queue]};
  assign read_grant = read_req && !accept;

  assign ram_ce = accept || read_req;
  assign ram_we = accept;
  assign ram_addr = accept ? write_row : read_row;

  sram_256x64 u_dq_word0 (
    .clk(clk),
    .ce(ram_ce),
    .we(ram_we),
    .addr(ram_addr),
    .wdata(port_data[63:0]),
    .rdata(read_data[63:0])
  );

  sram_256x64 u_dq_word1 (
    .clk(clk),
    .ce(ram_ce),
    .we(ram_we),
    .addr(ram_addr),
    .wdata(port_data[127:64]),
    .rdata(read_data[127:64])
  );

  // QUEUE OCCUPANCY
  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      count_next[q] = count[q];
      if (accept && (port_queue == 3'(q))) begin
        count_next[q] = count_next[q] + 6'd1;
      end
      if (read_grant && (read_row[7:5] == 3'(q))) begin
        count_next[q] = count_next[q] - 6'd1;
      end
    end
  end

  // Each count is held in a block of its own. The front end reads an unpacked array of
  // registers as a memory, and synthesis merges its words into wider ones that the
  // comparison of the netlist with the RTL cannot pair.
  for (genvar q = 0; q < QUEUES; q++) begin : g_count
    logic [5:0] count_value;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count_value <= '0;
      end else begin
        count_value <= count_next[q];
      end
    end

    assign count[q] = count_value;
  end

  // dsc_ready is one cycle ahead of the accept it allows, so a queue keeps room for
  // the transfer that the current ready may still bring.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_refused <= 1'b0;
      dsc_ready <= '0;
      queue_nonempty <= '0;
      for (int q = 0; q < QUEUES; q++) begin
        write_slot[q] <= '0;
      end
    end else begin
      read_refused <= read_req && accept;
      for (int q = 0; q < QUEUES; q++) begin
        dsc_ready[q] <= !read_refused && (({1'b0, count_next[q]} + {6'd0, dsc_ready[q]}) < 7'(DEPTH));
        queue_nonempty[q] <= (count_next[q] != 6'd0);
        if (accept && (port_queue == 3'(q))) begin
          write_slot[q] <= write_slot[q] + 5'd1;
        end
      end
    end
  end

endmodule
