// Chooses a link for each chunk by credit view less congestion weight and debits it.
module link_select (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             sel_valid,
  input  logic [6:0]       sel_flits,
  output logic             sel_ready,
  output logic [3:0]       grant,              // one-hot, record write for the chosen link
  output logic [15:0]      grant_end,          // flit end count of the granted chunk
  input  logic [3:0]       link_run,
  input  logic [3:0]       list_full,
  input  logic [3:0]       tx_room,
  input  logic [3:0][15:0] acked,
  input  logic [3:0][7:0]  mark_gray,
  input  logic [7:0]       cfg_mark_weight,
  input  logic [3:0]       cfg_link_enable,
  input  logic [3:0]       rebase_valid,
  input  logic [3:0][15:0] rebase_debited
);

  localparam int LINKS = ce_pkg::LINKS;
  localparam int INIT_CYCLES = 7;   // mark counts settle after reset
  localparam int SETTLE_CYCLES = 3;

  logic [15:0] debited [LINKS];
  logic [9:0]  outstanding [LINKS];  // debited less acked, clamped
  logic [7:0]  weight [LINKS];
  logic [10:0] cost [LINKS];
  logic [3:0]  eligible;
  logic [3:0]  rebase_seen;                 // rebased in the cycle before
  logic [7:0]  mark_count [LINKS];
  logic [7:0]  mark_seen [LINKS];
  logic [3:0]  decay_count;
  logic [2:0]  init_count;
  logic [1:0]  settle_count;
  logic [1:0]  last_winner;

  logic        request_fire;
  logic [3:0]  winner;
  logic [1:0]  winner_index;
  logic        choice_valid;
  logic [1:0]  choice_link;
  logic [6:0]  choice_flits;
  logic [3:0]  debit;
  logic [15:0] debit_sum [LINKS];

  // COST VIEW
  // Costs are two register stages behind the debit, so a new request waits until
  // the previous debit has reached them.
  // A rebased count reaches the cost two cycles later, so the link stays out of the choice until
  // then. Its first choice after a retrain would otherwise see the flits sent before the retrain.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eligible <= '0;
      rebase_seen <= '0;
      decay_count <= '0;
      for (int i = 0; i < LINKS; i++) begin
        outstanding[i] <= '0;
        weight[i] <= '0;
        mark_count[i] <= '0;
        mark_seen[i] <= '0;
      end
    end else begin
      rebase_seen <= rebase_valid;
      decay_count <= decay_count + 4'd1;
      for (int i = 0; i < LINKS; i++) begin
        logic [15:0] difference;
        logic [8:0]  weight_sum;
        logic        mark_new;

        difference = debited[i] - acked[i];
        if (difference[15]) begin
          outstanding[i] <= '0;
        end else if (difference[14:10] != 5'd0) begin
          outstanding[i] <= '1;
        end else begin
          outstanding[i] <= difference[9:0];
        end
        eligible[i] <= cfg_link_enable[i] && link_run[i] && !list_full[i] && tx_room[i] && !rebase_valid[i] &&
                       !rebase_seen[i];

        mark_count[i] <= ce_pkg::gray_to_binary8(mark_gray[i]);
        // One mark is taken per cycle, and a decay step that meets a mark is skipped
        mark_new = (mark_seen[i] != mark_count[i]) && (init_count == 3'(INIT_CYCLES)) && link_run[i];
        weight_sum = {1'b0, weight[i]} + {1'b0, cfg_mark_weight};
        if (mark_new) begin
          weight[i] <= weight_sum[8] ? 8'hFF : weight_sum[7:0];
        end else if ((decay_count == 4'hF) && (weight[i] != 8'd0)) begin
          weight[i] <= weight[i] - 8'd1;
        end

        // The link side restarts its mark count at a link reset, so the baseline is taken
        // again while the link is stopped rather than counting the jump as marks.
        if ((init_count != 3'(INIT_CYCLES)) || !link_run[i]) begin
          mark_seen[i] <= mark_count[i];
        end else if (mark_new) begin
          mark_seen[i] <= mark_seen[i] + 8'd1;
        end
      end
    end
  end

  // Costs are held per link, not in an array, which synthesis would merge as memory words.
  for (genvar i = 0; i < LINKS; i++) begin : g_cost
    logic [10:0] cost_value;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        cost_value <= '0;
      end else begin
        cost_value <= {1'b0, outstanding[i]} + {3'd0, weight[i]};
      end
    end

    assign cost[i] = cost_value;
  end

  // CHOICE
  // Lowest cost wins, and a tie goes to the first link after the last winner.
  always_comb begin
    for (int i = 0; i < LINKS; i++) begin
      logic [1:0] rank_i;

      rank_i = 2'(i) - last_winner - 2'd1;
      winner[i] = eligible[i];
      for (int j = 0; j < LINKS; j++) begin
        logic [1:0] rank_j;

        rank_j = 2'(j) - last_winner - 2'd1;
        if ((j != i) && eligible[j]) begin
          if ((cost[j] < cost[i]) || ((cost[j] == cost[i]) && (rank_j < rank_i))) begin
            winner[i] = 1'b0;
          end
        end
      end
    end
  end

  always_comb begin
    winner_index = '0;
    for (int i = 0; i < LINKS; i++) begin
      if (winner[i]) begin
        winner_index = 2'(i);
      end
    end
  end

  assign sel_ready = (init_count == 3'(INIT_CYCLES)) && (settle_count == 2'd0) && (eligible != 4'd0);
  assign request_fire = sel_valid && sel_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      choice_valid <= 1'b0;
      choice_link <= '0;
      choice_flits <= '0;
      last_winner <= 2'(LINKS - 1);
      settle_count <= '0;
      init_count <= '0;
    end else begin
      choice_valid <= request_fire;
      if (request_fire) begin
        choice_link <= winner_index;
        choice_flits <= sel_flits;
        last_winner <= winner_index;
        settle_count <= 2'(SETTLE_CYCLES);
      end else if (settle_count != 2'd0) begin
        settle_count <= settle_count - 2'd1;
      end
      if (init_count != 3'(INIT_CYCLES)) begin
        init_count <= init_count + 3'd1;
      end
    end
  end

  // DEBIT
  // Each debited count is rebased to zero after reset, with the acked count, once the TX
  // FIFO flush of the reset has passed.
  always_comb begin
    debit = '0;
    debit[choice_link] = choice_valid;
  end

  // The record is written a cycle after the debit, to keep the end count off the adder path.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant <= '0;
    end else begin
      grant <= debit;
    end
  end

  always_ff @(posedge clk) begin
    grant_end <= debit_sum[choice_link];
  end

  for (genvar i = 0; i < LINKS; i++) begin : g_debit
    logic        debit_clk;
    logic [15:0] count;

    assign debit_sum[i] = count + {9'd0, choice_flits};

    clock_gate u_debit_gate (
      .clk(clk),
      .enable(!rst_n || rebase_valid[i] || debit[i]),
      .test_en(scan_en),
      .gclk(debit_clk)
    );

    always_ff @(posedge debit_clk) begin
      if (!rst_n) begin
        count <= '0;
      end else if (rebase_valid[i]) begin
        count <= rebase_debited[i];
      end else begin
        count <= debit_sum[i];
      end
    end

    assign debited[i] = count;
  end

  // ASSERTIONS
  // The debit of a choice in cycle R is in the count by R+2. A cost is two stages behind the
  // count, so a choice may read it only once the count of that link has held for two cycles.
  for (genvar i = 0; i < LINKS; i++) begin : g_check
    assert property (@(posedge clk) disable iff (!rst_n)
      !($past(request_fire, 2) && ($past(winner_index, 2) == 2'(i)))
      || (debited[i] == $past(debited[i], 2) + {9'd0, $past(sel_flits, 2)}))
      else $error("link_select: link %0d not debited within two cycles of its choice", i);

    assert property (@(posedge clk) disable iff (!rst_n)
      !(request_fire && eligible[i]) || (!debit[i] && (debited[i] == $past(debited[i], 2))))
      else $error("link_select: link %0d cost read before its debited count reached it", i);
  end

endmodule
