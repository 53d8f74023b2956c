// Register ring node that forwards packets and serves requests addressed to this block.
module ring_node (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_rst_n,
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,
  output logic        ring_req,
  output logic [7:0]  ring_addr,
  output logic        ring_write,
  output logic [31:0] ring_wdata,
  input  logic        ring_ack,
  input  logic [31:0] ring_rdata,
  input  logic        ring_error
);

  localparam logic [1:0] TYPE_READ = 2'b01;
  localparam logic [1:0] TYPE_WRITE = 2'b10;
  localparam logic [1:0] TYPE_RESPONSE = 2'b11;
  localparam logic [1:0] STATUS_OK = 2'b00;
  localparam logic [1:0] STATUS_CORE_RESET = 2'b01;
  localparam logic [1:0] STATUS_UNKNOWN_ADDRESS = 2'b10;

  typedef enum logic [1:0] {
    PACKET_PASS,
    PACKET_TAKE,
    PACKET_ANSWER,
    PACKET_DROP
  } packet_action_t;

  typedef enum logic [2:0] {
    NODE_IDLE,
    NODE_COLLECT,
    NODE_ISSUE,
    NODE_LAUNCH,
    NODE_WAIT,
    NODE_REPLY
  } node_state_t;

  logic           core_ready;                  // core_rst_n high, seen in ring_clk
  logic           ack_sync;
  logic           in_valid;
  logic [15:0]    in_data;
  logic [1:0]     in_index;                    // word of the packet now in the input stage
  logic [1:0]     next_index;
  logic           in_discard;                  // word of a packet dropped whole
  logic           line_framed;                 // packet boundaries known again
  logic [1:0]     head_type;
  logic [3:0]     head_hop;
  logic [7:0]     head_addr;
  logic           head_request;
  packet_action_t head_action;
  packet_action_t packet_action;
  packet_action_t word_action;
  logic           forward_valid;
  logic [15:0]    forward_data;
  node_state_t    node_state;
  logic [7:0]     packet_addr;
  logic           packet_write;
  logic [31:0]    packet_data;
  logic [1:0]     reply_status;
  logic [1:0]     reply_index;
  logic           reply_active;
  logic [15:0]    reply_word;
  logic           handshake_idle;
  logic           core_abort;

  // SYNCHRONIZERS
  sync_2ff #(
    .WIDTH(1),
    .RESET_VALUE(1'b0)
  ) u_core_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(core_rst_n),
    .q(core_ready)
  );

  // The acknowledge keeps being synchronized through a ring reset, for the request toggle below
  sync_2ff #(
    .WIDTH(1),
    .RESET_VALUE(1'b0)
  ) u_ack_sync (
    .clk(clk),
    .rst_n(1'b1),
    .d(ring_ack),
    .q(ack_sync)
  );

  // PACKET FRAMING
  // The node flops leave reset in the third cycle after the pin is released, when a packet may already
  // be arriving. Its start cannot be found, so every word up to the first idle cycle is dropped.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_framed <= 1'b0;
    end else if (!ring_in_valid) begin
      line_framed <= 1'b1;
    end
  end

  // INPUT STAGE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_data <= '0;
      in_index <= '0;
      in_discard <= 1'b0;
      next_index <= '0;
    end else begin
      in_valid <= ring_in_valid;
      in_data <= ring_in_data;
      in_index <= next_index;
      in_discard <= !line_framed;
      if (!ring_in_valid || (next_index == 2'd2)) begin
        next_index <= '0;
      end else begin
        next_index <= next_index + 2'd1;
      end
    end
  end

  // PACKET DECISION
  assign head_type = in_data[15:14];
  assign head_hop = in_data[11:8];
  assign head_addr = in_data[7:0];
  assign head_request = (head_type == TYPE_READ) || (head_type == TYPE_WRITE);

  // A packet that arrives while a response is leaving would lose the words that meet it, and its
  // remainder would be framed as a new packet downstream, so it is dropped whole.
  always_comb begin
    head_action = PACKET_PASS;
    if (reply_active) begin
      head_action = PACKET_DROP;
    end else if (head_request && (head_hop == 4'd0)) begin
      if (node_state != NODE_IDLE) begin
        head_action = PACKET_DROP;
      end else if (!core_ready) begin
        head_action = PACKET_ANSWER;
      end else begin
        head_action = PACKET_TAKE;
      end
    end
  end

  always_comb begin
    if (in_discard) begin
      word_action = PACKET_DROP;
    end else if (in_index == 2'd0) begin
      word_action = head_action;
    end else begin
      word_action = packet_action;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet_action <= PACKET_PASS;
    end else if (in_valid && (in_index == 2'd0)) begin
      packet_action <= word_action;
    end
  end

  // FORWARDED WORD
  // A request for this node during a core reset is turned into its response on the way through.
  always_comb begin
    forward_valid = in_valid;
    forward_data = in_data;
    case (word_action)
      PACKET_PASS: begin
        if ((in_index == 2'd0) && head_request) begin
          forward_data[11:8] = head_hop - 4'd1;
        end
      end
      PACKET_ANSWER: begin
        if (in_index == 2'd0) begin
          forward_data = {TYPE_RESPONSE, STATUS_CORE_RESET, 4'd0, head_addr};
        end else if (!packet_write) begin
          forward_data = '0;
        end
      end
      default: begin
        forward_valid = 1'b0;
      end
    endcase
  end

  // HANDSHAKE GUARD
  // Issue only while the acknowledge matches the toggle. After a ring reset csr_bank can still
  // finish an access and toggle ring_ack once or twice, which takes about ten core cycles.
  assign handshake_idle = (ack_sync == ring_req);

  // REQUEST SEQUENCE
  // A core reset clears ring_ack at the third core_clk edge after core_rst_n falls, so core_ready
  // falls no later than that acknowledge is seen, and the abort wins over the wait below.
  assign core_abort = !core_ready && ((node_state == NODE_ISSUE) || (node_state == NODE_LAUNCH) || (node_state == NODE_WAIT));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      node_state <= NODE_IDLE;
      packet_addr <= '0;
      packet_write <= 1'b0;
      packet_data <= '0;
      reply_status <= STATUS_OK;
      ring_addr <= '0;
      ring_write <= 1'b0;
      ring_wdata <= '0;
    end else if (core_abort) begin
      reply_status <= STATUS_CORE_RESET;
      if (!packet_write) begin
        packet_data <= '0;
      end
      node_state <= NODE_REPLY;
    end else begin
      case (node_state)
        NODE_IDLE: begin
          if (in_valid && (in_index == 2'd0) && ((word_action == PACKET_TAKE) || (word_action == PACKET_ANSWER))) begin
            packet_addr <= head_addr;
            packet_write <= (head_type == TYPE_WRITE);
          end
          if (in_valid && (in_index == 2'd0) && (word_action == PACKET_TAKE)) begin
            node_state <= NODE_COLLECT;
          end
        end
        NODE_COLLECT: begin
          if (!in_valid) begin
            node_state <= NODE_IDLE;
          end else if (in_index == 2'd1) begin
            packet_data[15:0] <= in_data;
          end else if (in_index == 2'd2) begin
            packet_data[31:16] <= in_data;
            node_state <= NODE_ISSUE;
          end
        end
        NODE_ISSUE: begin
          if (handshake_idle) begin
            ring_addr <= packet_addr;
            ring_write <= packet_write;
            ring_wdata <= packet_data;
            node_state <= NODE_LAUNCH;
          end
        end
        NODE_LAUNCH: begin
          node_state <= NODE_WAIT;
        end
        NODE_WAIT: begin
          if (ack_sync == ring_req) begin
            if (!packet_write) begin
              packet_data <= ring_rdata;
            end
            reply_status <= ring_error ? STATUS_UNKNOWN_ADDRESS : STATUS_OK;
            node_state <= NODE_REPLY;
          end
        end
        NODE_REPLY: begin
          if (reply_active && (reply_index == 2'd2)) begin
            node_state <= NODE_IDLE;
          end
        end
        default: begin
          node_state <= NODE_IDLE;
        end
      endcase
    end
  end

  // REQUEST TOGGLE
  // A ring reset sets the toggle equal to the acknowledge, so that a RETIRE write waiting for
  // busy in csr_bank sees its request withdrawn after any number of earlier accesses. Cleared to
  // 0, it matched the acknowledge only after an even number. The toggle is cleared while the core
  // is in reset, to match the cleared ring_ack of csr_bank.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_req <= ack_sync;
    end else if (!core_ready) begin
      ring_req <= 1'b0;
    end else if (node_state == NODE_LAUNCH) begin
      ring_req <= !ring_req;
    end
  end

  // RESPONSE WORDS
  // A response starts only in a cycle with the input stage empty, and its three words then leave
  // back to back.
  assign reply_active = (node_state == NODE_REPLY) && ((reply_index != 2'd0) || !in_valid);

  always_comb begin
    case (reply_index)
      2'd0: reply_word = {TYPE_RESPONSE, reply_status, 4'd0, packet_addr};
      2'd1: reply_word = packet_data[15:0];
      default: reply_word = packet_data[31:16];
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reply_index <= '0;
    end else if (reply_active) begin
      reply_index <= (reply_index == 2'd2) ? 2'd0 : reply_index + 2'd1;
    end
  end

  // OUTPUT STAGE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= '0;
    end else if (reply_active) begin
      ring_out_valid <= 1'b1;
      ring_out_data <= reply_word;
    end else begin
      ring_out_valid <= forward_valid;
      ring_out_data <= forward_valid ? forward_data : '0;
    end
  end

endmodule
