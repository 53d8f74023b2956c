// Transmit path from the descriptor port to the four TX FIFOs.
module tx_path (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             dsc_valid,
  input  logic [2:0]       dsc_queue,
  input  logic [127:0]     dsc_data,
  output logic [7:0]       dsc_ready,
  output logic             axi_arvalid,
  input  logic             axi_arready,
  output logic [39:0]      axi_araddr,
  output logic [7:0]       axi_arlen,
  output logic [2:0]       axi_arsize,
  output logic [1:0]       axi_arburst,
  output logic [3:0]       axi_arid,
  input  logic             axi_rvalid,
  output logic             axi_rready,
  input  logic [255:0]     axi_rdata,
  input  logic [3:0]       axi_rid,
  input  logic [1:0]       axi_rresp,
  input  logic             axi_rlast,
  output logic [3:0]       txf_wr_valid,
  output logic [3:0]       txf_wr_head,
  output logic [3:0][63:0] txf_wr_data,
  input  logic [3:0]       txf_wr_ready,
  input  logic [3:0][6:0]  txf_wr_free,
  output logic [3:0]       txf_flush_req,
  input  logic [3:0]       txf_flush_busy,
  input  logic [3:0][15:0] lnk_acked_gray,
  input  logic [3:0][7:0]  lnk_mark_gray,
  input  logic [3:0]       lnk_retrain,
  input  logic [3:0]       lnk_retrain_toggle,
  input  logic [7:0]       cfg_mark_weight,
  input  logic [3:0]       cfg_link_enable,
  output logic [3:0]       stat_chunk_sent,     // one-cycle pulse per chunk first sent on link i
  output logic [3:0]       stat_chunk_resent    // one-cycle pulse per chunk resent on link i
);

  localparam int LINKS = ce_pkg::LINKS;

  // DESCRIPTOR QUEUES
  logic                read_req;
  logic [7:0]          read_row;
  logic                read_grant;
  logic [127:0]        read_data;
  logic [7:0]          queue_nonempty;
  logic                descriptor_valid;
  ce_pkg::descriptor_t descriptor;
  logic                descriptor_take;

  // CHUNKS AND LINK CHOICE
  logic                sel_valid;
  logic [6:0]          sel_flits;
  logic                sel_ready;
  logic [3:0]          grant;
  logic [15:0]         grant_end;
  logic [34:0]         chunk_source;
  ce_pkg::header_t     chunk_header;

  // PER-LINK STATE
  logic [3:0][15:0]             acked;
  logic [3:0]                   list_full;
  logic [3:0][2:0]              list_head;
  logic [3:0][2:0]              list_tail;
  logic [3:0][3:0][34:0]        record_source;
  ce_pkg::header_t [3:0][3:0]   record_header;
  logic [3:0][3:0][3:0]         record_beats;
  logic [3:0][3:0]              record_sent;
  logic [3:0]                   mark_sent;
  logic [3:0][1:0]              mark_slot;
  logic [3:0]                   rebase_start;
  logic [3:0]                   rebase_done;
  logic [3:0][15:0]             rebase_debited;
  logic [3:0]                   link_stop;
  logic [3:0]                   link_drop;
  logic [3:0]                   link_clear;
  logic [3:0]                   link_rewind;
  logic [3:0]                   list_hold;
  logic [3:0]                   flit_written;
  logic [3:0]                   tx_room;
  logic [3:0]                   reads_idle;
  logic [3:0]                   stage_room;
  logic [3:0]                   stage_empty;

  // R BEATS
  logic                beat_valid;
  logic [1:0]          beat_link;
  logic [255:0]        beat_data;
  logic                beat_error;

  dsc_intake u_dsc_intake (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .dsc_valid(dsc_valid),
    .dsc_queue(dsc_queue),
    .dsc_data(dsc_data),
    .dsc_ready(dsc_ready),
    .read_req(read_req),
    .read_row(read_row),
    .read_grant(read_grant),
    .read_data(read_data),
    .queue_nonempty(queue_nonempty)
  );

  dsc_sched u_dsc_sched (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .queue_nonempty(queue_nonempty),
    .read_req(read_req),
    .read_row(read_row),
    .read_grant(read_grant),
    .read_data(read_data),
    .dsc_valid(descriptor_valid),
    .dsc_out(descriptor),
    .dsc_take(descriptor_take)
  );

  chunker u_chunker (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .dsc_valid(descriptor_valid),
    .dsc_in(descriptor),
    .dsc_take(descriptor_take),
    .sel_valid(sel_valid),
    .sel_flits(sel_flits),
    .sel_ready(sel_ready),
    .grant_valid(grant != 4'd0),
    .chunk_source(chunk_source),
    .chunk_header(chunk_header)
  );

  link_select u_link_select (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .sel_valid(sel_valid),
    .sel_flits(sel_flits),
    .sel_ready(sel_ready),
    .grant(grant),
    .grant_end(grant_end),
    .link_run(~link_stop & ~lnk_retrain),
    .list_full(list_full),
    .tx_room(tx_room),
    .acked(acked),
    .mark_gray(lnk_mark_gray),
    .cfg_mark_weight(cfg_mark_weight),
    .cfg_link_enable(cfg_link_enable),
    .rebase_valid(rebase_done),
    .rebase_debited(rebase_debited)
  );

  rd_issue u_rd_issue (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_arlen(axi_arlen),
    .axi_arsize(axi_arsize),
    .axi_arburst(axi_arburst),
    .axi_arid(axi_arid),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rid(axi_rid),
    .axi_rresp(axi_rresp),
    .axi_rlast(axi_rlast),
    .link_stop(link_stop),
    .link_drop(link_drop),
    .link_clear(link_clear),
    .link_rewind(link_rewind),
    .list_head(list_head),
    .list_tail(list_tail),
    .record_source(record_source),
    .record_beats(record_beats),
    .flit_written(flit_written),
    .txf_wr_free(txf_wr_free),
    .tx_room(tx_room),
    .reads_idle(reads_idle),
    .beat_valid(beat_valid),
    .beat_link(beat_link),
    .beat_data(beat_data),
    .beat_error(beat_error),
    .stage_room(stage_room),
    .stage_empty(stage_empty)
  );

  // LINKS
  for (genvar i = 0; i < LINKS; i++) begin : g_link
    assign list_hold[i] = lnk_retrain[i] || link_stop[i];

    for (genvar s = 0; s < 4; s++) begin : g_record
      assign record_beats[i][s] = record_header[i][s].beats_less_one;
    end

    resend_list u_resend_list (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .push_valid(grant[i]),
      .push_source(chunk_source),
      .push_header(chunk_header),
      .push_end(grant_end),
      .acked_gray(lnk_acked_gray[i]),
      .acked(acked[i]),
      .hold(list_hold[i]),
      .rebase_start(rebase_start[i]),
      .rebase_done(rebase_done[i]),
      .rebase_debited(rebase_debited[i]),
      .mark_sent(mark_sent[i]),
      .mark_slot(mark_slot[i]),
      .record_source(record_source[i]),
      .record_header(record_header[i]),
      .record_sent(record_sent[i]),
      .head(list_head[i]),
      .tail(list_tail[i]),
      .full(list_full[i])
    );

    tx_stage #(
      .LINK(i)
    ) u_tx_stage (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .beat_valid(beat_valid),
      .beat_link(beat_link),
      .beat_data(beat_data),
      .beat_error(beat_error),
      .stage_room(stage_room[i]),
      .stage_empty(stage_empty[i]),
      .list_head(list_head[i]),
      .record_header(record_header[i]),
      .record_sent(record_sent[i]),
      .mark_sent(mark_sent[i]),
      .mark_slot(mark_slot[i]),
      .txf_wr_valid(txf_wr_valid[i]),
      .txf_wr_head(txf_wr_head[i]),
      .txf_wr_data(txf_wr_data[i]),
      .txf_wr_ready(txf_wr_ready[i]),
      .txf_flush_req(txf_flush_req[i]),
      .txf_flush_busy(txf_flush_busy[i]),
      .flit_written(flit_written[i]),
      .retrain(lnk_retrain[i]),
      .retrain_toggle(lnk_retrain_toggle[i]),
      .reads_idle(reads_idle[i]),
      .link_stop(link_stop[i]),
      .link_drop(link_drop[i]),
      .link_clear(link_clear[i]),
      .link_rewind(link_rewind[i]),
      .rebase_start(rebase_start[i]),
      .rebase_done(rebase_done[i]),
      .stat_sent(stat_chunk_sent[i]),
      .stat_resent(stat_chunk_resent[i])
    );
  end

endmodule
