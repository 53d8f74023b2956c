// Receive gather of one link, from RX FIFO flits to beats and write groups.
module rx_gather #(
  parameter int GATHER_DEPTH = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         fifo_valid,
  input  logic         fifo_head,
  input  logic [63:0]  fifo_data,
  output logic         fifo_ready,
  output logic         op_valid,
  output logic         op_next,        // op_valid of the next cycle
  output logic         op_abort,
  output logic [5:0]   op_id,
  output logic         op_gen,
  output logic [7:0]   op_index,
  output logic         op_last,
  input  logic         op_grant,
  input  logic         dec_valid,
  input  logic         dec_accept,
  output logic         group_valid,
  output logic         group_cross,    // two beats across a 4 KB boundary
  input  logic         group_take,
  output logic [34:0]  group_address,  // fields of the group taken last
  output logic         group_pair,     // two beats
  output logic         group_first,    // first group of its chunk
  output logic         group_last,     // ends its chunk
  output logic         group_poison,
  output logic [6:0]   group_row,
  output logic [255:0] beat_data,
  input  logic         beat_take,
  input  logic         retire_close,
  input  logic [6:0]   retire_row
);

  import ce_pkg::*;

  localparam int GROUP_BEATS = (GATHER_DEPTH >= 4) ? 2 : 1;
  localparam int GROUPS = GATHER_DEPTH / GROUP_BEATS;
  localparam int SLOT_BITS = (GROUPS > 2) ? 2 : 1;
  localparam logic [1:0] SLOT_FREE = 2'd0;
  localparam logic [1:0] SLOT_FILL = 2'd1;
  localparam logic [1:0] SLOT_READY = 2'd2;
  localparam logic [1:0] SLOT_ISSUED = 2'd3;

  function automatic logic [SLOT_BITS-1:0] next_slot(input logic [SLOT_BITS-1:0] slot);
    if (slot == SLOT_BITS'(GROUPS - 1)) begin
      return '0;
    end
    return slot + SLOT_BITS'(1);
  endfunction

  // CHUNK STATE
  logic        chunk_open;
  logic        chunk_pending;        // decision not yet returned
  logic        chunk_accepted;
  logic        header_held;          // header popped, not yet issued to rx_check
  logic        abort_request;
  logic [5:0]  chunk_id;
  logic        chunk_gen;
  logic [7:0]  chunk_index;
  logic        chunk_last;
  logic [3:0]  chunk_beats_less_one;
  logic [6:0]  address_low;          // beat address within its 4 KB page
  logic [27:0] address_page;
  logic [27:0] address_next_page;
  logic [1:0]  lane;
  logic [3:0]  beat_count;
  logic        data_done;            // next flit of the chunk is its status flit
  logic        beat_in_group;

  // RING POINTERS
  logic [SLOT_BITS-1:0] fill_slot;
  logic [SLOT_BITS-1:0] chunk_start_slot;
  logic [SLOT_BITS-1:0] offer_slot;
  logic [SLOT_BITS-1:0] write_slot;
  logic [SLOT_BITS-1:0] taken_slot;
  logic        write_beat;
  logic        slot_freeing;         // slot at fill_slot freed by this cycle's beat take

  // SLOTS
  logic [GROUPS-1:0][1:0]  slot_state;
  logic [GROUPS-1:0][1:0]  slot_state_next;
  logic [GROUPS-1:0]       slot_complete;
  logic [GROUPS-1:0]       slot_complete_next;
  logic [GROUPS-1:0][34:0] slot_address;
  logic [GROUPS-1:0]       slot_first;
  logic [GROUPS-1:0][6:0]  slot_row;
  logic [GROUPS-1:0]       slot_pair;
  logic [GROUPS-1:0]       slot_last;
  logic [GROUPS-1:0]       slot_poison;
  logic [GROUPS-1:0]       slot_cross;

  // INPUT REGISTER
  logic        held_valid;
  logic        held_head;
  logic [63:0] held_data;
  logic        flit_valid;
  logic        flit_head;
  logic [63:0] flit_data;
  logic        flit_take;

  // FLIT CLASSES
  logic flit_cut;
  logic decided_accept;
  logic decided_drop;
  logic still_pending;
  logic fill_writable;
  logic header_fresh;
  logic discard_idle;
  logic data_flit;
  logic status_flit;
  logic write_flit;
  logic skip_flit;
  logic take_status;
  logic head_in_chunk;
  logic abort_now;
  logic end_dropped;
  logic decision_accept;
  logic decision_drop;
  logic group_start;
  logic beat_end;
  logic chunk_beat_end;
  logic group_end;
  logic [1:0] storage_beat;
  logic retire_match;
  logic retire_hit;
  logic abort_cancel;

  // The FIFO is popped whenever the input register is empty, so its ready comes from a flop
  // and not from the flit decode below. A flit that cannot be taken at once waits in the
  // register, and the FIFO output is used directly while the register is empty.
  assign flit_valid = held_valid | (fifo_valid & fifo_ready);
  assign flit_head = held_valid ? held_head : fifo_head;
  assign flit_data = held_valid ? held_data : fifo_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      fifo_ready <= 1'b0;
    end else begin
      held_valid <= flit_valid & !flit_take;
      fifo_ready <= !(flit_valid & !flit_take);
    end
  end

  logic held_clock;

  clock_gate u_held_gate (
    .clk(clk),
    .enable(fifo_valid & fifo_ready),
    .test_en(scan_en),
    .gclk(held_clock)
  );

  always_ff @(posedge held_clock) begin
    held_head <= fifo_head;
    held_data <= fifo_data;
  end

  assign flit_cut = flit_data[HDR_CUT_BIT];
  assign decision_accept = chunk_pending & dec_valid & dec_accept;
  assign decision_drop = chunk_pending & dec_valid & !dec_accept;
  assign decided_accept = chunk_accepted | decision_accept;
  assign decided_drop = (chunk_open & !chunk_pending & !chunk_accepted) | decision_drop;
  assign still_pending = chunk_pending & !dec_valid;

  // A slot takes flits again in the cycle in which its last beat leaves for W. Waiting for the
  // registered state adds a cycle to the ring loop, which then outlasts the other slot's fill.
  assign slot_freeing = beat_take & (write_beat == slot_pair[write_slot]) & (write_slot == fill_slot);
  assign fill_writable = (slot_state[fill_slot] == SLOT_FREE) | ((slot_state[fill_slot] == SLOT_FILL) & !slot_complete[fill_slot]) |
                         slot_freeing;

  assign header_fresh = flit_valid & flit_head & !flit_cut & !chunk_open & !abort_request;
  assign discard_idle = flit_valid & !chunk_open & (!flit_head | flit_cut);
  assign data_flit = flit_valid & chunk_open & !flit_head & !data_done;
  assign status_flit = flit_valid & chunk_open & !flit_head & data_done;
  assign write_flit = data_flit & !decided_drop & fill_writable;
  assign skip_flit = data_flit & decided_drop;
  assign take_status = status_flit & !still_pending;
  assign head_in_chunk = flit_valid & chunk_open & flit_head;
  assign abort_now = head_in_chunk & decided_accept;
  assign end_dropped = head_in_chunk & decided_drop;

  assign flit_take = header_fresh | discard_idle | write_flit | skip_flit | take_status;

  // A retire closes a decided chunk of its row without an abort op, because the abort
  // would clear a bit that may already belong to the next use of the transfer id.
  assign retire_match = retire_close & ({chunk_gen, chunk_id} == retire_row);
  assign retire_hit = retire_match & chunk_open & !chunk_pending;
  assign abort_cancel = retire_match & abort_request;

  assign group_start = write_flit & (lane == 2'd0) & !beat_in_group;
  assign beat_end = (write_flit | skip_flit) & (lane == 2'd3);
  assign chunk_beat_end = beat_end & (beat_count == chunk_beats_less_one);
  assign group_end = write_flit & (lane == 2'd3) & !chunk_beat_end & (beat_in_group == 1'(GROUP_BEATS - 1));
  assign storage_beat = 2'(2'(fill_slot) * 2'(GROUP_BEATS)) + 2'(beat_in_group);

  // OPERATION TO RX_CHECK
  assign op_valid = abort_request | header_held;
  assign op_next = header_fresh | abort_now | (op_valid & !op_grant);
  assign op_abort = abort_request;
  assign op_id = chunk_id;
  assign op_gen = chunk_gen;
  assign op_index = chunk_index;
  assign op_last = chunk_last;

  // CHUNK CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chunk_open <= 1'b0;
      chunk_pending <= 1'b0;
      chunk_accepted <= 1'b0;
      header_held <= 1'b0;
      abort_request <= 1'b0;
      lane <= '0;
      beat_count <= '0;
      data_done <= 1'b0;
      beat_in_group <= 1'b0;
      fill_slot <= '0;
      chunk_start_slot <= '0;
    end else if (header_fresh) begin
      chunk_open <= 1'b1;
      chunk_pending <= 1'b1;
      chunk_accepted <= 1'b0;
      header_held <= 1'b1;
      lane <= '0;
      beat_count <= '0;
      data_done <= 1'b0;
      beat_in_group <= 1'b0;
      chunk_start_slot <= fill_slot;
    end else begin
      if (op_grant) begin
        header_held <= 1'b0;
        abort_request <= 1'b0;
      end

      if (chunk_pending & dec_valid) begin
        chunk_pending <= 1'b0;
        chunk_accepted <= dec_accept;
      end

      if (abort_now) begin
        chunk_open <= 1'b0;
        chunk_accepted <= 1'b0;
        abort_request <= !retire_hit;
      end

      if (abort_cancel) begin
        abort_request <= 1'b0;
      end

      if (end_dropped | take_status | retire_hit) begin
        chunk_open <= 1'b0;
        chunk_accepted <= 1'b0;
      end

      if (write_flit | skip_flit) begin
        lane <= lane + 2'd1;
      end

      if (beat_end) begin
        beat_count <= beat_count + 4'd1;
      end

      if (chunk_beat_end) begin
        data_done <= 1'b1;
      end

      // Ring position
      if (decision_drop) begin
        fill_slot <= chunk_start_slot;
        beat_in_group <= 1'b0;
      end else if (group_end) begin
        fill_slot <= next_slot(fill_slot);
        beat_in_group <= 1'b0;
      end else if (write_flit & (lane == 2'd3) & !chunk_beat_end) begin
        beat_in_group <= 1'b1;
      end else if (take_status & decided_accept) begin
        fill_slot <= next_slot(fill_slot);
      end
    end
  end

  // Header fields stay in place while an abort is pending, so they name the aborted chunk.
  logic header_clock;

  clock_gate u_header_gate (
    .clk(clk),
    .enable(header_fresh),
    .test_en(scan_en),
    .gclk(header_clock)
  );

  always_ff @(posedge header_clock) begin
    chunk_id <= flit_data[HDR_ID_LSB +: 6];
    chunk_gen <= flit_data[HDR_GEN_BIT];
    chunk_index <= flit_data[HDR_INDEX_LSB +: 8];
    chunk_last <= flit_data[HDR_LAST_BIT];
    chunk_beats_less_one <= flit_data[HDR_BEATS_LSB +: 4];
  end

  // A chunk crosses at most one page boundary, and its first beat ends at least four cycles
  // after the header, so the next page is prepared from the registered page in the meantime.
  logic address_clock;

  clock_gate u_address_gate (
    .clk(clk),
    .enable(header_fresh | beat_end),
    .test_en(scan_en),
    .gclk(address_clock)
  );

  always_ff @(posedge address_clock) begin
    if (header_fresh) begin
      address_low <= flit_data[HDR_ADDR_LSB +: 7];
      address_page <= flit_data[HDR_ADDR_LSB + 7 +: 28];
    end else begin
      address_low <= address_low + 7'd1;
      if (address_low == 7'h7F) begin
        address_page <= address_next_page;
      end
    end
  end

  always_ff @(posedge clk) begin
    address_next_page <= address_page + 28'd1;
  end

  // SLOT STATE
  always_comb begin
    slot_state_next = slot_state;
    slot_complete_next = slot_complete;
    for (int g = 0; g < GROUPS; g++) begin
      if (beat_take & (write_slot == SLOT_BITS'(g)) & (write_beat == slot_pair[g])) begin
        slot_state_next[g] = SLOT_FREE;
      end

      if (group_take & (offer_slot == SLOT_BITS'(g))) begin
        slot_state_next[g] = SLOT_ISSUED;
      end

      if (decision_accept & (slot_state[g] == SLOT_FILL) & slot_complete[g]) begin
        slot_state_next[g] = SLOT_READY;
      end

      if ((decision_drop | (abort_now & (fill_slot == SLOT_BITS'(g)))) & (slot_state[g] == SLOT_FILL)) begin
        slot_state_next[g] = SLOT_FREE;
      end

      if (fill_slot == SLOT_BITS'(g)) begin
        if (group_start) begin
          slot_state_next[g] = SLOT_FILL;
          slot_complete_next[g] = 1'b0;
        end

        if (group_end | (take_status & decided_accept)) begin
          slot_state_next[g] = decided_accept ? SLOT_READY : SLOT_FILL;
          slot_complete_next[g] = 1'b1;
        end

        if (retire_hit & (slot_state_next[g] == SLOT_FILL)) begin
          slot_state_next[g] = SLOT_FREE;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_state <= '0;
      slot_complete <= '0;
      offer_slot <= '0;
      taken_slot <= '0;
      write_slot <= '0;
      write_beat <= 1'b0;
    end else begin
      slot_state <= slot_state_next;
      slot_complete <= slot_complete_next;

      if (group_take) begin
        offer_slot <= next_slot(offer_slot);
        taken_slot <= offer_slot;
      end

      if (beat_take) begin
        if (write_beat == slot_pair[write_slot]) begin
          write_slot <= next_slot(write_slot);
          write_beat <= 1'b0;
        end else begin
          write_beat <= 1'b1;
        end
      end
    end
  end

  // SLOT FIELDS
  for (genvar g = 0; g < GROUPS; g++) begin : g_slot
    logic slot_clock;

    clock_gate u_slot_gate (
      .clk(clk),
      .enable(group_start & (fill_slot == SLOT_BITS'(g))),
      .test_en(scan_en),
      .gclk(slot_clock)
    );

    logic [34:0] entry_address;
    logic        entry_first;
    logic [6:0]  entry_row;

    always_ff @(posedge slot_clock) begin
      entry_address <= {address_page, address_low};
      entry_first <= (beat_count == 4'd0);
      entry_row <= {chunk_gen, chunk_id};
    end

    assign slot_address[g] = entry_address;
    assign slot_first[g] = entry_first;
    assign slot_row[g] = entry_row;

    always_ff @(posedge clk) begin
      if (fill_slot == SLOT_BITS'(g)) begin
        if (group_start) begin
          slot_last[g] <= 1'b0;
          slot_pair[g] <= 1'b0;
          slot_poison[g] <= 1'b0;
          slot_cross[g] <= 1'b0;
        end

        if (write_flit & (lane == 2'd3)) begin
          slot_pair[g] <= beat_in_group;
        end

        if (write_flit & (lane == 2'd3) & !chunk_beat_end & !beat_in_group & (GROUP_BEATS == 2)) begin
          slot_cross[g] <= (entry_address[6:0] == 7'h7F);
        end

        if (take_status & decided_accept) begin
          slot_last[g] <= 1'b1;
          slot_poison[g] <= flit_data[STATUS_POISON_BIT];
        end
      end
    end
  end

  // BEAT STORAGE
  logic [GATHER_DEPTH-1:0][255:0] storage;

  for (genvar b = 0; b < GATHER_DEPTH; b++) begin : g_beat
    for (genvar j = 0; j < 4; j++) begin : g_lane
      logic lane_clock;
      logic [63:0] lane_data;

      clock_gate u_lane_gate (
        .clk(clk),
        .enable(write_flit & (storage_beat == 2'(b)) & (lane == 2'(j))),
        .test_en(scan_en),
        .gclk(lane_clock)
      );

      always_ff @(posedge lane_clock) begin
        lane_data <= flit_data;
      end

      assign storage[b][64*j +: 64] = lane_data;
    end
  end

  // GROUP AND BEAT OUTPUTS
  assign group_valid = (slot_state[offer_slot] == SLOT_READY);
  assign group_cross = slot_cross[offer_slot];
  assign group_address = slot_address[taken_slot];
  assign group_pair = slot_pair[taken_slot];
  assign group_first = slot_first[taken_slot];
  assign group_last = slot_last[taken_slot];
  assign group_poison = slot_poison[taken_slot];
  assign group_row = slot_row[taken_slot];
  assign beat_data = storage[2'(2'(write_slot) * 2'(GROUP_BEATS)) + 2'(write_beat)];

endmodule
