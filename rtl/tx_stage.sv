// Staging buffer and TX FIFO writer of one link, with its retrain sequence.
module tx_stage #(
  parameter int LINK = 0
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       beat_valid,
  input  logic [1:0]                 beat_link,
  input  logic [255:0]               beat_data,
  input  logic                       beat_error,
  output logic                       stage_room,
  output logic                       stage_empty,
  input  logic [2:0]                 list_head,
  input  ce_pkg::header_t [3:0]      record_header,
  input  logic [3:0]                 record_sent,
  output logic                       mark_sent,
  output logic [1:0]                 mark_slot,
  output logic                       txf_wr_valid,
  output logic                       txf_wr_head,
  output logic [63:0]                txf_wr_data,
  input  logic                       txf_wr_ready,
  output logic                       txf_flush_req,
  input  logic                       txf_flush_busy,
  output logic                       flit_written,
  input  logic                       retrain,
  input  logic                       retrain_toggle,
  input  logic                       reads_idle,
  output logic                       link_stop,
  output logic                       link_drop,
  output logic                       link_clear,
  output logic                       link_rewind,
  output logic                       rebase_start,
  input  logic                       rebase_done,
  output logic                       stat_sent,
  output logic                       stat_resent
);

  typedef enum logic [2:0] {
    LINK_RUN,
    LINK_DRAIN,
    LINK_FLUSH,
    LINK_FLUSH_WAIT,
    LINK_RETRAIN_WAIT,
    LINK_REBASE
  } link_state_t;

  typedef enum logic [1:0] {
    SEND_HEADER,
    SEND_DATA,
    SEND_STATUS
  } send_phase_t;

  link_state_t state;
  send_phase_t phase;
  logic        flush_toggle;     // retrain_toggle when the last flush was asked for

  // STAGING SLOTS
  logic [255:0] slot_data [2];
  logic [1:0]   slot_error;
  logic         write_slot;
  logic         read_slot;
  logic [1:0]   slot_count;
  logic         beat_write;
  logic         slot_release;

  // CHUNK SEND
  logic [2:0]   send_cursor;       // record whose flits are being written
  logic [1:0]   flit_index;
  logic [3:0]   beat_index;
  logic [3:0]   chunk_beats;       // beats less one
  logic         poison;
  logic         out_free;
  logic         emit;
  logic         emit_header;
  logic         emit_data;
  logic         emit_status;
  logic [63:0]  data_flit;
  logic [63:0]  next_flit;
  logic         out_clk;
  ce_pkg::header_t send_header;

  assign link_drop = link_stop;
  assign link_clear = (state == LINK_DRAIN) && reads_idle;
  assign link_rewind = (state == LINK_REBASE) && rebase_done;

  // RETRAIN SEQUENCE
  // A reset runs the whole sequence once, so the debited count restarts at zero behind a
  // flush, as the link side's acked count does. A toggle that has moved since the flush
  // request means a new retrain request that retrain alone did not show, and it gets a
  // flush of its own.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= LINK_DRAIN;
      link_stop <= 1'b1;
      txf_flush_req <= 1'b0;
      rebase_start <= 1'b0;
      flush_toggle <= 1'b0;
    end else begin
      txf_flush_req <= 1'b0;
      rebase_start <= 1'b0;
      case (state)
        LINK_RUN: begin
          if (retrain) begin
            link_stop <= 1'b1;
            state <= LINK_DRAIN;
          end
        end
        LINK_DRAIN: begin
          if (reads_idle) begin
            txf_flush_req <= 1'b1;
            flush_toggle <= retrain_toggle;
            state <= LINK_FLUSH;
          end
        end
        LINK_FLUSH: begin
          state <= LINK_FLUSH_WAIT;
        end
        LINK_FLUSH_WAIT: begin
          if (txf_flush_busy) begin
            state <= LINK_RETRAIN_WAIT;
          end
        end
        LINK_RETRAIN_WAIT: begin
          if (!txf_flush_busy && (retrain_toggle != flush_toggle)) begin
            state <= LINK_DRAIN;
          end else if (!txf_flush_busy && !retrain) begin
            rebase_start <= 1'b1;
            state <= LINK_REBASE;
          end
        end
        LINK_REBASE: begin
          if (rebase_done) begin
            link_stop <= 1'b0;
            state <= LINK_RUN;
          end
        end
        default: begin
          link_stop <= 1'b0;
          state <= LINK_RUN;
        end
      endcase
    end
  end

  // STAGING BUFFER
  assign stage_room = (slot_count != 2'd2);
  assign stage_empty = (slot_count == 2'd0);
  assign beat_write = beat_valid && (beat_link == 2'(LINK)) && stage_room && !link_drop;
  assign slot_release = emit_data && (flit_index == 2'd3);

  for (genvar s = 0; s < 2; s++) begin : g_slot
    logic         slot_clk;
    logic [255:0] data;
    logic         error;

    clock_gate u_slot_gate (
      .clk(clk),
      .enable(beat_write && (write_slot == 1'(s))),
      .test_en(scan_en),
      .gclk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      data <= beat_data;
      error <= beat_error;
    end

    assign slot_data[s] = data;
    assign slot_error[s] = error;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || link_clear) begin
      write_slot <= 1'b0;
      read_slot <= 1'b0;
      slot_count <= '0;
    end else begin
      if (beat_write) begin
        write_slot <= !write_slot;
      end
      if (slot_release) begin
        read_slot <= !read_slot;
      end
      slot_count <= slot_count + {1'b0, beat_write} - {1'b0, slot_release};
    end
  end

  // FLIT CHOICE
  // The header goes out only once the chunk's first beat is staged, because its FIFO
  // entry is reserved together with that beat's read.
  assign out_free = !txf_wr_valid || txf_wr_ready;
  assign emit_header = !link_stop && out_free && (phase == SEND_HEADER) && (slot_count != 2'd0);
  assign emit_data = !link_stop && out_free && (phase == SEND_DATA) && (slot_count != 2'd0);
  assign emit_status = !link_stop && out_free && (phase == SEND_STATUS);
  assign emit = emit_header || emit_data || emit_status;

  assign send_header = record_header[send_cursor[1:0]];
  assign data_flit = slot_data[read_slot][64 * flit_index +: 64];

  always_comb begin
    next_flit = data_flit;
    if (phase == SEND_HEADER) begin
      next_flit = ce_pkg::pack_header(send_header);
    end else if (phase == SEND_STATUS) begin
      next_flit = '0;
      next_flit[ce_pkg::STATUS_POISON_BIT] = poison;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || link_clear) begin
      phase <= SEND_HEADER;
      flit_index <= '0;
      beat_index <= '0;
      chunk_beats <= '0;
      poison <= 1'b0;
    end else if (emit_header) begin
      phase <= SEND_DATA;
      flit_index <= '0;
      beat_index <= '0;
      chunk_beats <= send_header.beats_less_one;
      poison <= 1'b0;
    end else if (emit_data) begin
      flit_index <= flit_index + 2'd1;
      if (flit_index == 2'd0) begin
        poison <= poison || slot_error[read_slot];
      end
      if (flit_index == 2'd3) begin
        beat_index <= beat_index + 4'd1;
        if (beat_index == chunk_beats) begin
          phase <= SEND_STATUS;
        end
      end
    end else if (emit_status) begin
      phase <= SEND_HEADER;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_cursor <= '0;
    end else if (link_rewind) begin
      send_cursor <= list_head;
    end else if (emit_status) begin
      send_cursor <= send_cursor + 3'd1;
    end
  end

  // FIFO WRITE REGISTER
  clock_gate u_out_gate (
    .clk(clk),
    .enable(emit),
    .test_en(scan_en),
    .gclk(out_clk)
  );

  always_ff @(posedge out_clk) begin
    txf_wr_data <= next_flit;
    txf_wr_head <= emit_header;
  end

  // A flit still waiting when the link stops is dropped, since the FIFO is flushed next.
  always_ff @(posedge clk) begin
    if (!rst_n || link_stop) begin
      txf_wr_valid <= 1'b0;
    end else if (emit) begin
      txf_wr_valid <= 1'b1;
    end else if (txf_wr_ready) begin
      txf_wr_valid <= 1'b0;
    end
  end

  assign flit_written = txf_wr_valid && txf_wr_ready;

  // CHUNK STATISTICS
  assign mark_sent = emit_header;
  assign mark_slot = send_cursor[1:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stat_sent <= 1'b0;
      stat_resent <= 1'b0;
    end else begin
      stat_sent <= emit_header && !record_sent[send_cursor[1:0]];
      stat_resent <= emit_header && record_sent[send_cursor[1:0]];
    end
  end

endmodule
