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
  input  logic [3:0]                 stage_room,
  input  logic [3:0]                 stage_empty
);

  localparam int LINKS = ce_pkg::LINKS;
  localparam int READ_FLITS_MAX = 10;  // two beats, header and status
  localparam int STAGE_FLITS = 8;
  localparam int QUEUE_BEATS = 6;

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
  logic [3:0]  issue_ready;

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
  logic [2:0]             beat_count;
  logic [2:0]             beat_count_next;
  logic                   r_push;
  logic                   beat_pop;
  logic                   beat_last;
  logic [3:0]             offered;         // link of the beat on offer
  logic [3:0]             room_next;       // link sure to take a beat in the next cycle
  logic [QUEUE_BEATS-1:0] entry_valid;
  logic [QUEUE_BEATS-1:0] entry_write;
  logic [QUEUE_BEATS-1:0] entry_pop;
  logic [QUEUE_BEATS-1:0] entry_ready;
  logic [QUEUE_BEATS-1:0] entry_offer;
  logic [QUEUE_BEATS-1:0] entry_offer_next;
  logic [QUEUE_BEATS-1:0] entry_before [QUEUE_BEATS];   // entries that arrived earlier
  logic [255:0]           entry_data [QUEUE_BEATS];
  logic [1:0]             entry_link [QUEUE_BEATS];
  logic                   entry_error [QUEUE_BEATS];
  logic                   entry_last [QUEUE_BEATS];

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

    // A link is not ready in the cycle after its issue, while the cursor moves on.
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
  // ready is a cycle old, so link_stop masks it here. A read issued in the first cycle of a
  // stop would be missed by the drain's idle test and its beats staged after the retrain.
  assign issue_ready = ready & ~link_stop;

  always_comb begin
    issue_found = 1'b0;
    issue_link = last_issue;
    for (int step = 1; step <= LINKS; step++) begin
      if (!issue_found && issue_ready[2'(last_issue + 2'(step))]) begin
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
  // One entry at a time is offered to the staging buffers, chosen in the cycle before from
  // registers, so the 256-bit select stays a registered one. The choice is the oldest entry
  // whose link is sure to have room, so a beat for a full staging buffer holds up no other
  // link, and the beats of one link keep their order. An entry becomes eligible in the cycle
  // after its beat arrives.
  assign r_push = axi_rvalid && axi_rready;

  always_comb begin
    entry_write = '0;
    for (int e = QUEUE_BEATS - 1; e >= 0; e--) begin
      if (!entry_valid[e]) begin
        entry_write = '0;
        entry_write[e] = r_push;
      end
    end
  end

  always_comb begin
    beat_link = '0;
    beat_data = '0;
    beat_error = 1'b0;
    beat_last = 1'b0;
    for (int e = 0; e < QUEUE_BEATS; e++) begin
      beat_link = beat_link | ({2{entry_offer[e]}} & entry_link[e]);
      beat_data = beat_data | ({256{entry_offer[e]}} & entry_data[e]);
      beat_error = beat_error | (entry_offer[e] && entry_error[e]);
      beat_last = beat_last | (entry_offer[e] && entry_last[e]);
    end
  end

  assign beat_valid = |entry_offer;
  assign beat_pop = beat_valid && (link_drop[beat_link] || stage_room[beat_link]);
  assign entry_pop = beat_pop ? entry_offer : '0;
  assign beat_count_next = beat_count + {2'd0, r_push} - {2'd0, beat_pop};

  // A link that is offered a beat now may be full after it, so it needs an empty buffer.
  always_comb begin
    offered = '0;
    offered[beat_link] = beat_valid;
  end

  assign room_next = link_drop | (offered & stage_empty) | (~offered & stage_room);

  for (genvar e = 0; e < QUEUE_BEATS; e++) begin : g_entry
    logic         entry_clk;
    logic [255:0] data;
    logic [1:0]   link;
    logic         error;
    logic         last;

    clock_gate u_entry_gate (
      .clk(clk),
      .enable(entry_write[e]),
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
    assign entry_ready[e] = entry_valid[e] && !entry_pop[e] && room_next[link];
    assign entry_offer_next[e] = entry_ready[e] && !(|(entry_ready & entry_before[e]));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_valid[e] <= 1'b0;
        entry_offer[e] <= 1'b0;
        entry_before[e] <= '0;
      end else begin
        entry_offer[e] <= entry_offer_next[e];
        if (entry_write[e]) begin
          entry_valid[e] <= 1'b1;
        end else if (entry_pop[e]) begin
          entry_valid[e] <= 1'b0;
        end
        for (int f = 0; f < QUEUE_BEATS; f++) begin
          if (entry_write[e]) begin
            entry_before[e][f] <= entry_valid[f];
          end else if (entry_write[f]) begin
            entry_before[e][f] <= 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_count <= '0;
      axi_rready <= 1'b0;
    end else begin
      beat_count <= beat_count_next;
      axi_rready <= (beat_count_next != 3'(QUEUE_BEATS));
    end
  end

endmodule
