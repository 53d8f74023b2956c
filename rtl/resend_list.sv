// Records of the chunks on one link that are not yet fully credited.
module resend_list (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       push_valid,
  input  logic [34:0]                push_source,
  input  ce_pkg::header_t            push_header,
  input  logic [15:0]                push_end,
  input  logic [15:0]                acked_gray,
  output logic [15:0]                acked,
  input  logic                       hold,          // no retirement during a retrain
  input  logic                       rebase_start,
  output logic                       rebase_done,
  output logic [15:0]                rebase_debited,
  input  logic                       mark_sent,
  input  logic [1:0]                 mark_slot,
  output logic [3:0][34:0]           record_source,
  output ce_pkg::header_t [3:0]      record_header,
  output logic [3:0]                 record_sent,
  output logic [2:0]                 head,
  output logic [2:0]                 tail,
  output logic                       full
);

  localparam int SLOTS = 4;

  logic [15:0] acked_binary;
  logic [15:0] record_end [SLOTS];
  logic [3:0]  reached;            // acked has passed the record's end count
  logic [3:0]  end_write;
  logic [15:0] end_value [SLOTS];
  logic        retire;

  logic        walking;
  logic [2:0]  walk_slot;
  logic [8:0]  walk_total;         // four full chunks at most
  logic [8:0]  walk_next;

  assign full = (tail[1:0] == head[1:0]) && (tail[2] != head[2]);

  // ACKED COUNT
  // The count is decoded and then held one more cycle so that the retrain flag, which
  // crosses on its own synchronizer, always blocks retirement before the count restarts.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acked_binary <= '0;
      acked <= '0;
    end else begin
      acked_binary <= ce_pkg::gray_to_binary16(acked_gray);
      acked <= acked_binary;
    end
  end

  // RECORD STORAGE
  assign walk_next = walk_total + {2'd0, ce_pkg::chunk_flits(record_header[walk_slot[1:0]].beats_less_one)};

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic            record_clk;
    logic            end_clk;
    logic            push_here;
    logic            walk_here;
    logic [34:0]     source;
    ce_pkg::header_t header;
    logic [15:0]     end_count;

    assign push_here = push_valid && (tail[1:0] == 2'(s));
    assign walk_here = walking && (walk_slot != tail) && (walk_slot[1:0] == 2'(s));
    assign end_write[s] = push_here || walk_here;
    assign end_value[s] = push_here ? push_end : {7'd0, walk_next};

    clock_gate u_record_gate (
      .clk(clk),
      .enable(push_here),
      .test_en(scan_en),
      .gclk(record_clk)
    );

    clock_gate u_end_gate (
      .clk(clk),
      .enable(end_write[s]),
      .test_en(scan_en),
      .gclk(end_clk)
    );

    always_ff @(posedge record_clk) begin
      source <= push_source;
      header <= push_header;
    end

    always_ff @(posedge end_clk) begin
      end_count <= end_value[s];
    end

    assign record_source[s] = source;
    assign record_header[s] = header;
    assign record_end[s] = end_count;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        record_sent[s] <= 1'b0;
        reached[s] <= 1'b0;
      end else begin
        logic [15:0] margin;

        margin = acked - record_end[s];
        reached[s] <= !end_write[s] && !margin[15];
        if (push_here) begin
          record_sent[s] <= 1'b0;
        end else if (mark_sent && (mark_slot == 2'(s))) begin
          record_sent[s] <= 1'b1;
        end
      end
    end
  end

  // RETIREMENT
  assign retire = (head != tail) && reached[head[1:0]] && !hold && !walking;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
    end else begin
      if (push_valid) begin
        tail <= tail + 3'd1;
      end
      if (retire) begin
        head <= head + 3'd1;
      end
    end
  end

  // REBASE AFTER RETRAIN
  // End counts restart from zero in list order, since flits are numbered again from one.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walking <= 1'b0;
      walk_slot <= '0;
      walk_total <= '0;
      rebase_done <= 1'b0;
    end else begin
      rebase_done <= 1'b0;
      if (rebase_start) begin
        walking <= 1'b1;
        walk_slot <= head;
        walk_total <= '0;
      end else if (walking) begin
        if (walk_slot == tail) begin
          walking <= 1'b0;
          rebase_done <= 1'b1;
        end else begin
          walk_slot <= walk_slot + 3'd1;
          walk_total <= walk_next;
        end
      end
    end
  end

  assign rebase_debited = {7'd0, walk_total};

endmodule
