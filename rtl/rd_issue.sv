// AXI4 read issue into reserved TX space and the R beat queue in front of the staging buffers.
module rd_issue (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  output logic                       axi_arvalid,
  input  logic                       axi_arready,
  output logic [39:0]                axi_araddr,
  output logic [7:0]                 axi_arlen,
  output logic [2:0]                 axi_arsize,
  output logic [1:0]                 axi_arburst,
  output logic [3:0]                 axi_arid,
  input  logic                       axi_rvalid,
  output logic                       axi_rready,
  input  logic [255:0]               axi_rdata,
  input  logic [3:0]                 axi_rid,
  input  logic [1:0]                 axi_rresp,
  input  logic                       axi_rlast,
  input  logic [3:0]                 link_stop,
  input  logic [3:0]                 link_drop,
  input  logic [3:0]                 link_clear,
  input  logic [3:0]                 link_rewind,
  input  logic [3:0][2:0]            list_head,
  input  logic [3:0][2:0]            list_tail,
  input  logic [3:0][3:0][34:0]      record_source,
  input  logic [3:0][3:0][3:0]       record_beats,   // beats less one
  input  logic [3:0]                 flit_written,
  input  logic [3:0][6:0]            txf_wr_free,
  output logic [3:0]                 tx_room,
  output logic [3:0]                 reads_idle,
  output logic                       beat_valid,
  output logic [1:0]                 beat_link,
  output logic [255:0]               beat_data,
  output logic                       beat_error,
  input  logic [3:0]                 stage_room
);

  localparam int LINKS = ce_pkg::LINKS;
  localparam int READ_FLITS_MAX = 10;  // two beats, header and status
  localparam int STAGE_FLITS = 8;

  // READ CURSOR PER LINK
  // The beat address is kept as a 4 KB page and a beat offset in it. The next page is
  // prepared over two cycles after each load, so a read that ends a page takes no long carry.
  // A new chunk's first read waits one extra cycle for it.
  logic [2:0]  cursor [LINKS];
  logic        loaded [LINKS];
  logic [27:0] page [LINKS];
  logic [27:0] next_page [LINKS];
  logic [13:0] next_page_low [LINKS];
  logic        page_carry [LINKS];
  logic        fresh [LINKS];
  logic [6:0]  offset [LINKS];
  logic [3:0]  beats_left [LINKS];   // beats left in the chunk less one
  logic        first [LINKS];
  logic        split [LINKS];        // second beat of a pair split at 4 KB is next
  logic        load [LINKS];

  // CANDIDATE READ PER LINK
  logic        candidate_single [LINKS];
  logic        candidate_last [LINKS];
  logic        candidate_split [LINKS];
  logic [3:0]  candidate_flits [LINKS];

  // Reservations and their use are counted apart, so the issue decision feeds a plain
  // increment and the difference is taken a cycle later from registers only.
  logic [7:0]  reserved [LINKS];     // flits reserved by reads
  logic [7:0]  released [LINKS];     // flits written into the FIFO or never needed
  logic [3:0]  in_burst;             // first beat of a two-beat burst delivered
  logic [3:0]  single_returned;      // beat of a one-beat burst delivered
  logic [7:0]  committed [LINKS];
  logic [4:0]  beats_returned [LINKS];
  logic [3:0]  room;
  logic [3:0]  ready;

  // ISSUE
  logic        skid_valid;
  logic [39:0] skid_addr;
  logic [7:0]  skid_len;
  logic [3:0]  skid_id;
  logic [1:0]  last_issue;
  logic        issue_found;
  logic [1:0]  issue_link;
  logic        push;
  logic [3:0]  issue;
  logic [39:0] push_addr;
  logic [7:0]  push_len;
  logic [3:0]  push_id;
  logic        ar_load;
  logic        ar_clk;
  logic        skid_clk;

  // BEAT QUEUE
  logic         beat_write_ptr;
  logic         beat_read_ptr;
  logic [1:0]   beat_count;
  logic [1:0]   beat_count_next;
  logic         r_push;
  logic         beat_pop;
  logic         beat_last;
  logic [255:0] entry_data [2];
  logic [1:0]   entry_link [2];
  logic         entry_error [2];
  logic         entry_last [2];

  // CURSORS
  for (genvar i = 0; i < LINKS; i++) begin : g_cursor
    logic        address_clk;
    logic [4:0]  beats_issued;    // a block register, not an array that synthesis would merge
    logic [27:0] page_value;
    logic [6:0]  offset_value;
    logic [7:0]  offset_sum;
    logic [34:0] load_source;

    assign load_source = record_source[i][cursor[i][1:0]];
    assign offset_sum = {1'b0, offset_value} + (candidate_single[i] ? 8'd1 : 8'd2);

    assign load[i] = !loaded[i] && (cursor[i] != list_tail[i]) && !link_stop[i];

    clock_gate u_address_gate (
      .clk(clk),
      .enable(load[i] || issue[i]),
      .test_en(scan_en),
      .gclk(address_clk)
    );

    always_ff @(posedge address_clk) begin
      if (load[i]) begin
        page_value <= load_source[34:7];
        offset_value <= load_source[6:0];
      end else begin
        offset_value <= offset_sum[6:0];
        if (offset_sum[7]) begin
          page_value <= next_page[i];
        end
      end
    end

    assign page[i] = page_value;
    assign offset[i] = offset_value;

    always_ff @(posedge clk) begin
      next_page_low[i] <= page_value[13:0] + 14'd1;
      page_carry[i] <= &page_value[13:0];
      next_page[i] <= {page_value[27:14] + {13'd0, page_carry[i]}, next_page_low[i]};
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        cursor[i] <= '0;
        loaded[i] <= 1'b0;
        fresh[i] <= 1'b0;
        beats_left[i] <= '0;
        first[i] <= 1'b0;
        split[i] <= 1'b0;
      end else begin
        fresh[i] <= load[i];
        if (link_rewind[i]) begin
          cursor[i] <= list_head[i];
          loaded[i] <= 1'b0;
        end else if (load[i]) begin
          loaded[i] <= 1'b1;
          beats_left[i] <= record_beats[i][cursor[i][1:0]];
          first[i] <= 1'b1;
          split[i] <= 1'b0;
        end else if (issue[i]) begin
          beats_left[i] <= beats_left[i] - (candidate_single[i] ? 4'd1 : 4'd2);
          first[i] <= 1'b0;
          split[i] <= candidate_split[i];
          if (candidate_last[i]) begin
            cursor[i] <= cursor[i] + 3'd1;
            loaded[i] <= 1'b0;
          end
        end
      end
    end

    // A link is not ready in the cycle after its issue, while the cursor moves on. A read
    // may still go out in the first cycle of a stop, and its beats are drained like the rest.
    // Pairs start at even beats of the chunk. A pair at a 4 KB boundary (beat address ending
    // in 0x7F) goes out as two single beats, and pairing resumes after the second one.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ready[i] <= 1'b0;
        candidate_single[i] <= 1'b0;
        candidate_last[i] <= 1'b0;
        candidate_split[i] <= 1'b0;
        candidate_flits[i] <= '0;
      end else begin
        logic crossing;
        logic single;
        logic final_read;

        crossing = (offset[i] == 7'h7F) && !split[i];
        single = (beats_left[i] == 4'd0) || crossing || split[i];
        final_read = (beats_left[i] == 4'd0) || ((beats_left[i] == 4'd1) && !single);
        ready[i] <= loaded[i] && !fresh[i] && !issue[i] && !link_rewind[i] && !link_stop[i] && room[i];
        candidate_single[i] <= single;
        candidate_last[i] <= final_read;
        candidate_split[i] <= crossing && (beats_left[i] != 4'd0);
        candidate_flits[i] <= 4'd8 + {3'd0, first[i]} + {3'd0, final_read};
      end
    end

    // TX SPACE
    assign committed[i] = reserved[i] - released[i];
    // A read goes out only if its flits, with all others reserved, fit in the FIFO and the
    // staging buffer, so a full staging buffer always drains into the FIFO without the link.
    assign room[i] = (committed[i] + 8'(READ_FLITS_MAX)) <= ({1'b0, txf_wr_free[i]} + 8'(STAGE_FLITS));

    // Every burst reserves two beats, so nine of them fill the TX space. A one-beat burst
    // gives its second beat back once its only beat has been delivered.
    always_ff @(posedge clk) begin
      if (!rst_n || link_clear[i]) begin
        reserved[i] <= '0;
        released[i] <= '0;
      end else begin
        if (issue[i]) begin
          reserved[i] <= reserved[i] + {4'd0, candidate_flits[i]};
        end
        released[i] <= released[i] + {7'd0, flit_written[i]} + {5'd0, single_returned[i], 2'd0};
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        beats_issued <= '0;
        beats_returned[i] <= '0;
        tx_room[i] <= 1'b0;
      end else begin
        if (issue[i]) begin
          beats_issued <= beats_issued + (candidate_single[i] ? 5'd1 : 5'd2);
        end
        if (beat_pop && (beat_link == 2'(i))) begin
          beats_returned[i] <= beats_returned[i] + 5'd1;
        end
        tx_room[i] <= room[i];
      end
    end

    // Bursts of one link return in order, so a last beat with no first beat before it
    // ends a one-beat burst.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        in_burst[i] <= 1'b0;
        single_returned[i] <= 1'b0;
      end else begin
        single_returned[i] <= beat_pop && (beat_link == 2'(i)) && beat_last && !in_burst[i];
        if (beat_pop && (beat_link == 2'(i))) begin
          in_burst[i] <= !beat_last;
        end
      end
    end

    assign reads_idle[i] = (beats_issued == beats_returned[i]);
  end

  // LINK ROUND ROBIN
  always_comb begin
    issue_found = 1'b0;
    issue_link = last_issue;
    for (int step = 1; step <= LINKS; step++) begin
      if (!issue_found && ready[2'(last_issue + 2'(step))]) begin
        issue_found = 1'b1;
        issue_link = 2'(last_issue + 2'(step));
      end
    end
  end

  assign push = issue_found && !skid_valid;

  always_comb begin
    issue = '0;
    issue[issue_link] = push;
  end

  assign push_addr = {page[issue_link], offset[issue_link], 5'd0};
  assign push_len = candidate_single[issue_link] ? 8'd0 : 8'd1;
  assign push_id = {2'b00, issue_link};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_issue <= 2'(LINKS - 1);
    end else if (push) begin
      last_issue <= issue_link;
    end
  end

  // AR REGISTERS
  // The skid register lets the issue decision use only registered state, not arready.
  assign ar_load = !axi_arvalid || axi_arready;
  assign axi_arsize = 3'd5;
  assign axi_arburst = 2'b01;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_arvalid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (ar_load) begin
      axi_arvalid <= skid_valid || push;
      skid_valid <= 1'b0;
    end else if (push) begin
      skid_valid <= 1'b1;
    end
  end

  clock_gate u_ar_gate (
    .clk(clk),
    .enable(ar_load && (skid_valid || push)),
    .test_en(scan_en),
    .gclk(ar_clk)
  );

  always_ff @(posedge ar_clk) begin
    axi_araddr <= skid_valid ? skid_addr : push_addr;
    axi_arlen <= skid_valid ? skid_len : push_len;
    axi_arid <= skid_valid ? skid_id : push_id;
  end

  clock_gate u_skid_gate (
    .clk(clk),
    .enable(!ar_load && push),
    .test_en(scan_en),
    .gclk(skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_addr <= push_addr;
    skid_len <= push_len;
    skid_id <= push_id;
  end

  // BEAT QUEUE
  // rready is registered, so the queue has two entries and asks for a beat only when
  // one entry is sure to be free in the next cycle.
  assign r_push = axi_rvalid && axi_rready;
  assign beat_valid = (beat_count != 2'd0);
  assign beat_link = entry_link[beat_read_ptr];
  assign beat_data = entry_data[beat_read_ptr];
  assign beat_error = entry_error[beat_read_ptr];
  assign beat_last = entry_last[beat_read_ptr];
  assign beat_pop = beat_valid && (link_drop[beat_link] || stage_room[beat_link]);
  assign beat_count_next = beat_count + {1'b0, r_push} - {1'b0, beat_pop};

  for (genvar e = 0; e < 2; e++) begin : g_entry
    logic         entry_clk;
    logic [255:0] data;
    logic [1:0]   link;
    logic         error;
    logic         last;

    clock_gate u_entry_gate (
      .clk(clk),
      .enable(r_push && (beat_write_ptr == 1'(e))),
      .test_en(scan_en),
      .gclk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= axi_rdata;
      link <= axi_rid[1:0];
      error <= axi_rresp[1];
      last <= axi_rlast;
    end

    assign entry_data[e] = data;
    assign entry_link[e] = link;
    assign entry_error[e] = error;
    assign entry_last[e] = last;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_write_ptr <= 1'b0;
      beat_read_ptr <= 1'b0;
      beat_count <= '0;
      axi_rready <= 1'b0;
    end else begin
      if (r_push) begin
        beat_write_ptr <= !beat_write_ptr;
      end
      if (beat_pop) begin
        beat_read_ptr <= !beat_read_ptr;
      end
      beat_count <= beat_count_next;
      axi_rready <= (beat_count_next != 2'd2);
    end
  end

endmodule
