// Transfer tracking, which counts written chunks and finishes each complete transfer.
module xfer_track (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        count_valid,
  input  logic [6:0]  count_row,
  input  logic        count_poison,
  input  logic        count_write_error,
  output logic        count_space,          // room for the events still on their way
  output logic        op_valid,
  output logic        op_count,
  output logic [6:0]  op_row,
  output logic [7:0]  op_bitmap_row,
  output logic        op_poison,
  output logic        op_write_error,
  input  logic        op_grant,
  input  logic        row_valid,
  input  logic [6:0]  row_address,
  input  logic [63:0] row_data,
  input  logic        row_whole,
  input  logic        row_poison,
  input  logic        row_write_error,
  output logic [63:0] row_update,
  input  logic        clear_written,
  output logic        cpl_push,
  output logic [31:0] cpl_word,
  input  logic        cpl_space
);

  import ce_pkg::*;

  localparam int EVENTS = 8;
  localparam int FINISHED = 2;

  // CHUNK EVENT QUEUE
  logic [EVENTS-1:0][6:0] event_row;
  logic [EVENTS-1:0]      event_poison;
  logic [EVENTS-1:0]      event_write_error;
  logic [2:0]             event_head;
  logic [2:0]             event_tail;
  logic [3:0]             event_count;
  logic                   event_pop;

  always_ff @(posedge clk) begin
    if (count_valid) begin
      event_row[event_tail] <= count_row;
      event_poison[event_tail] <= count_poison;
      event_write_error[event_tail] <= count_write_error;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_head <= '0;
      event_tail <= '0;
      event_count <= '0;
      count_space <= 1'b0;
    end else begin
      if (count_valid) begin
        event_tail <= event_tail + 3'd1;
      end

      if (event_pop) begin
        event_head <= event_head + 3'd1;
      end

      // Five events can be on their way behind this count: bready is registered once more in
      // wr_issue, and a response takes three cycles from the port to this queue.
      event_count <= event_count + 4'(count_valid) - 4'(event_pop);
      count_space <= (event_count + 4'(count_valid) - 4'(event_pop)) <= 4'(EVENTS - 5);
    end
  end

  // FINISHED TRANSFERS
  logic [FINISHED-1:0][6:0] finish_row;
  logic [FINISHED-1:0]      finish_read_error;
  logic [FINISHED-1:0]      finish_write_error;
  logic [FINISHED-1:0][7:0] finish_last;
  logic                     finish_head;
  logic                     finish_tail;
  logic [1:0]               finish_count;
  logic                     finish_push;
  logic                     finish_pop;
  logic [2:0]               clear_step;
  logic [2:0]               clears_written;
  logic [1:0]               counts_in_flight;

  // Row update
  logic [8:0] row_chunks;
  logic [7:0] row_last;
  logic       row_read_error;
  logic       row_write_error_next;

  assign row_chunks = row_data[ROW_COUNT_LSB +: 9];
  assign row_last = row_data[ROW_LAST_LSB +: 8];
  assign row_read_error = row_data[ROW_READ_ERROR_BIT] | row_poison;
  assign row_write_error_next = row_data[ROW_WRITE_ERROR_BIT] | row_write_error;

  always_comb begin
    row_update = row_data;
    row_update[ROW_COUNT_LSB +: 9] = row_chunks + 9'd1;
    row_update[ROW_READ_ERROR_BIT] = row_read_error;
    row_update[ROW_WRITE_ERROR_BIT] = row_write_error_next;
    if (row_whole) begin
      row_update[ROW_STATE_LSB +: 2] = ROW_DONE;
    end
  end

  // The count op that completes a transfer writes the row done before the bitmap rows are
  // cleared, so a late resend between the two finds the row done rather than a clear bit.
  assign finish_push = row_valid & row_whole;

  for (genvar entry = 0; entry < FINISHED; entry++) begin : g_finish
    logic entry_clock;
    logic [6:0] entry_row;
    logic entry_read_error;
    logic entry_write_error;
    logic [7:0] entry_last;

    clock_gate u_finish_gate (
      .clk(clk),
      .enable(finish_push & (finish_tail == 1'(entry))),
      .test_en(scan_en),
      .gclk(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_row <= row_address;
      entry_read_error <= row_read_error;
      entry_write_error <= row_write_error_next;
      entry_last <= row_last;
    end

    assign finish_row[entry] = entry_row;
    assign finish_read_error[entry] = entry_read_error;
    assign finish_write_error[entry] = entry_write_error;
    assign finish_last[entry] = entry_last;
  end

  // OPERATION REQUEST
  logic [6:0] head_row;
  logic clear_wanted;
  logic count_wanted;

  // A count op may finish its transfer, so one finish entry is kept free for every count in flight.
  assign clear_wanted = (finish_count != 2'd0) & (clear_step != 3'd4);
  assign count_wanted = (event_count != 4'd0) & ((3'(finish_count) + 3'(counts_in_flight)) < 3'(FINISHED));

  assign op_valid = clear_wanted | count_wanted;
  assign op_count = !clear_wanted;
  assign op_row = event_row[event_head];
  assign head_row = finish_row[finish_head];
  assign op_bitmap_row = {head_row[5:0], clear_step[1:0]};
  assign op_poison = event_poison[event_head];
  assign op_write_error = event_write_error[event_head];
  assign event_pop = op_grant & !clear_wanted;

  // COMPLETION
  assign finish_pop = (finish_count != 2'd0) & (clears_written == 3'd4) & cpl_space;
  assign cpl_push = finish_pop;

  always_comb begin
    cpl_word = '0;
    cpl_word[CPL_ID_LSB +: 6] = head_row[5:0];
    cpl_word[CPL_GEN_BIT] = head_row[6];
    cpl_word[CPL_READ_ERROR_BIT] = finish_read_error[finish_head];
    cpl_word[CPL_WRITE_ERROR_BIT] = finish_write_error[finish_head];
    cpl_word[CPL_CHUNKS_LSB +: 8] = finish_last[finish_head];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      finish_head <= 1'b0;
      finish_tail <= 1'b0;
      finish_count <= '0;
      clear_step <= '0;
      clears_written <= '0;
      counts_in_flight <= '0;
    end else begin
      if (finish_push) begin
        finish_tail <= !finish_tail;
      end

      if (finish_pop) begin
        finish_head <= !finish_head;
      end

      finish_count <= finish_count + 2'(finish_push) - 2'(finish_pop);
      counts_in_flight <= counts_in_flight + 2'(event_pop) - 2'(row_valid);

      if (finish_pop) begin
        clear_step <= '0;
        clears_written <= '0;
      end else begin
        if (op_grant & clear_wanted) begin
          clear_step <= clear_step + 3'd1;
        end

        if (clear_written) begin
          clears_written <= clears_written + 3'd1;
        end
      end
    end
  end

  // ASSERTIONS
  assert property (@(posedge clk) disable iff (!rst_n) !(count_valid && event_count == 4'(EVENTS)))
    else $error("xfer_track: chunk event queue overflow");

  assert property (@(posedge clk) disable iff (!rst_n) !(finish_push && finish_count == 2'(FINISHED)))
    else $error("xfer_track: finish queue overflow");

endmodule
