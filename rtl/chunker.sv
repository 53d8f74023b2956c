// Cuts each descriptor into chunks of up to sixteen beats and asks for a link per chunk.
module chunker (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                dsc_valid,
  input  ce_pkg::descriptor_t dsc_in,
  output logic                dsc_take,
  output logic                sel_valid,
  output logic [6:0]          sel_flits,
  input  logic                sel_ready,
  input  logic                grant_valid,
  output logic [34:0]         chunk_source,
  output ce_pkg::header_t     chunk_header
);

  localparam int CHUNK_BEATS = ce_pkg::CHUNK_BEATS;

  logic        active;             // descriptor has chunks left
  logic        waiting;            // link chosen, record not yet written
  logic [34:0] source;
  logic [34:0] destination;
  logic [11:0] beats_left;         // beats left in the descriptor less one
  logic [7:0]  index;
  logic [3:0]  endpoint;
  logic [5:0]  transfer_id;
  logic        generation;

  logic        build;
  logic        final_chunk;
  logic [3:0]  chunk_beats;
  logic        source_carry;       // upper address bits step next cycle
  logic        destination_carry;
  logic        walk_clk;
  logic        request_clk;

  assign dsc_take = dsc_valid && !active;
  assign build = active && !sel_valid && !waiting;
  assign final_chunk = (beats_left[11:4] == 8'd0);
  assign chunk_beats = final_chunk ? beats_left[3:0] : 4'(CHUNK_BEATS - 1);

  // DESCRIPTOR WALK
  // Chunk addresses step by sixteen beats in two halves, the upper half one cycle after the
  // lower, to keep a 31-bit carry out of one cycle. No chunk is built in that cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      source_carry <= 1'b0;
      destination_carry <= 1'b0;
    end else begin
      if (dsc_take) begin
        active <= 1'b1;
      end else if (build && final_chunk) begin
        active <= 1'b0;
      end
      source_carry <= build && (&source[19:4]);
      destination_carry <= build && (&destination[19:4]);
    end
  end

  clock_gate u_walk_gate (
    .clk(clk),
    .enable(dsc_take || build || source_carry || destination_carry),
    .test_en(scan_en),
    .gclk(walk_clk)
  );

  always_ff @(posedge walk_clk) begin
    if (dsc_take) begin
      source <= dsc_in.source;
      destination <= dsc_in.destination;
      beats_left <= dsc_in.beats_less_one;
      index <= '0;
      endpoint <= dsc_in.endpoint;
      transfer_id <= dsc_in.id;
      generation <= dsc_in.generation;
    end else if (build) begin
      source[19:4] <= source[19:4] + 16'd1;
      destination[19:4] <= destination[19:4] + 16'd1;
      beats_left <= beats_left - 12'(CHUNK_BEATS);
      index <= index + 8'd1;
    end else begin
      source[34:20] <= source[34:20] + {14'd0, source_carry};
      destination[34:20] <= destination[34:20] + {14'd0, destination_carry};
    end
  end

  // CHUNK REQUEST
  // The request stays in place until the chosen link's record is written.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sel_valid <= 1'b0;
      waiting <= 1'b0;
    end else begin
      if (build) begin
        sel_valid <= 1'b1;
      end else if (sel_ready) begin
        sel_valid <= 1'b0;
      end

      if (sel_valid && sel_ready) begin
        waiting <= 1'b1;
      end else if (grant_valid) begin
        waiting <= 1'b0;
      end
    end
  end

  clock_gate u_request_gate (
    .clk(clk),
    .enable(build),
    .test_en(scan_en),
    .gclk(request_clk)
  );

  always_ff @(posedge request_clk) begin
    sel_flits <= ce_pkg::chunk_flits(chunk_beats);
    chunk_source <= source;
    chunk_header.address <= destination;
    chunk_header.endpoint <= endpoint;
    chunk_header.id <= transfer_id;
    chunk_header.generation <= generation;
    chunk_header.index <= index;
    chunk_header.last <= final_chunk;
    chunk_header.beats_less_one <= chunk_beats;
  end

endmodule
