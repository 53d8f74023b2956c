// Configuration and statistics registers reached from the register ring.
module csr_bank #(
  parameter int GATHER_DEPTH = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        ring_req,
  input  logic [7:0]  ring_addr,
  input  logic        ring_write,
  input  logic [31:0] ring_wdata,
  output logic        ring_ack,
  output logic [31:0] ring_rdata,
  output logic        ring_error,
  output logic [7:0]  cfg_mark_weight,
  output logic [3:0]  cfg_link_enable,
  output logic        retire_valid,
  output logic [5:0]  retire_id,
  output logic        retire_gen,
  input  logic        retire_ready,
  input  logic [3:0]  stat_chunk_sent,
  input  logic [3:0]  stat_chunk_resent,
  input  logic        stat_accept,
  input  logic        stat_drop,
  input  logic        stat_cpl,
  input  logic        stat_read_error,
  input  logic        stat_write_error
);

  localparam int ADDR_ID = 0;
  localparam int ADDR_STATUS = 1;
  localparam int ADDR_MARK_WEIGHT = 2;
  localparam int ADDR_RETIRE = 3;
  localparam int FIRST_COUNTER = 4;
  localparam int COUNTERS = 11;
  localparam int ADDR_LINK_ENABLE = 15;
  localparam int REGISTERS = 16;
  localparam logic [31:0] ID_VALUE = 32'hCE00_0000 + 32'(GATHER_DEPTH);
  localparam logic [7:0] MARK_WEIGHT_RESET = 8'd8;
  localparam logic [3:0] LINK_ENABLE_RESET = 4'hF;

  typedef enum logic [1:0] {
    ACCESS_IDLE,
    ACCESS_DECODE,
    ACCESS_READ,
    ACCESS_RESPOND
  } access_state_t;

  access_state_t access_state;
  logic          request_sync;
  logic [7:0]    access_addr;
  logic          access_write;
  logic [31:0]   access_wdata;
  logic [REGISTERS-1:0] address_match;
  logic [REGISTERS-1:0] register_select;       // one-hot, registered in decode
  logic [31:0]   register_value [REGISTERS];
  logic [31:0]   read_value;
  logic [REGISTERS-1:0] write_enable;
  logic          retire_blocked;
  logic          request_withdrawn;
  logic [1:0]    status_sticky;                 // [0] read error, [1] write error
  logic [1:0]    status_set;
  logic [COUNTERS-1:0] count_pulse;
  logic [31:0]   stat_count [COUNTERS];

  // REQUEST SYNCHRONIZER
  sync_2ff #(
    .WIDTH(1),
    .RESET_VALUE(1'b0)
  ) u_req_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(ring_req),
    .q(request_sync)
  );

  // ADDRESS DECODE
  always_comb begin
    for (int k = 0; k < REGISTERS; k++) begin
      address_match[k] = (access_addr == 8'(k));
    end
  end

  // READ MULTIPLEXER
  // The select is one-hot, so the words are merged with an AND-OR tree.
  assign register_value[ADDR_ID] = ID_VALUE;
  assign register_value[ADDR_STATUS] = {30'd0, status_sticky};
  assign register_value[ADDR_MARK_WEIGHT] = {24'd0, cfg_mark_weight};
  assign register_value[ADDR_RETIRE] = {retire_valid, 24'd0, retire_gen, retire_id};

  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter_value
    assign register_value[FIRST_COUNTER + i] = stat_count[i];
  end

  assign register_value[ADDR_LINK_ENABLE] = {28'd0, cfg_link_enable};

  always_comb begin
    read_value = '0;
    for (int k = 0; k < REGISTERS; k++) begin
      read_value = read_value | (register_value[k] & {32{register_select[k]}});
    end
  end

  // A RETIRE write waits in the read step until the previous retire is taken, so no command is lost.
  // It gives up only when the ring node withdraws the request, which happens after a ring reset.
  assign retire_blocked = access_write && register_select[ADDR_RETIRE] && retire_valid;
  assign request_withdrawn = (request_sync == ring_ack);

  // ACCESS SEQUENCE
  // ring_addr, ring_write and ring_wdata are held by the ring node while ring_req differs from
  // ring_ack, so they are captured here without synchronizers.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_state <= ACCESS_IDLE;
      access_addr <= '0;
      access_write <= 1'b0;
      access_wdata <= '0;
      register_select <= '0;
      ring_ack <= 1'b0;
    end else begin
      case (access_state)
        ACCESS_IDLE: begin
          if (request_sync != ring_ack) begin
            access_addr <= ring_addr;
            access_write <= ring_write;
            access_wdata <= ring_wdata;
            access_state <= ACCESS_DECODE;
          end
        end
        ACCESS_DECODE: begin
          register_select <= address_match;
          access_state <= ACCESS_READ;
        end
        ACCESS_READ: begin
          if (!retire_blocked) begin
            access_state <= ACCESS_RESPOND;
          end else if (request_withdrawn) begin
            access_state <= ACCESS_IDLE;
          end
        end
        ACCESS_RESPOND: begin
          ring_ack <= !ring_ack;
          access_state <= ACCESS_IDLE;
        end
        default: begin
          access_state <= ACCESS_IDLE;
        end
      endcase
    end
  end

  // RESPONSE DATA
  // No reset, so that a core reset cannot change the data of an acknowledge already given. The
  // ring node takes these without a synchronizer and sees the core reset only cycles later.
  always_ff @(posedge clk) begin
    if (rst_n && (access_state == ACCESS_READ) && !retire_blocked) begin
      ring_rdata <= access_write ? access_wdata : read_value;
      ring_error <= (register_select == '0);
    end
  end

  // CONTROL REGISTERS
  assign write_enable = register_select & {REGISTERS{(access_state == ACCESS_READ) && access_write}};

  // An error reported in the same cycle as a write-one-to-clear stays set.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_sticky <= '0;
      status_set <= '0;
      cfg_mark_weight <= MARK_WEIGHT_RESET;
      cfg_link_enable <= LINK_ENABLE_RESET;
      retire_valid <= 1'b0;
      retire_id <= '0;
      retire_gen <= 1'b0;
    end else begin
      status_set <= {stat_write_error, stat_read_error};
      if (write_enable[ADDR_STATUS]) begin
        status_sticky <= (status_sticky & ~access_wdata[1:0]) | status_set;
      end else begin
        status_sticky <= status_sticky | status_set;
      end

      if (write_enable[ADDR_MARK_WEIGHT]) begin
        cfg_mark_weight <= access_wdata[7:0];
      end

      if (write_enable[ADDR_LINK_ENABLE]) begin
        cfg_link_enable <= access_wdata[3:0];
      end

      if (write_enable[ADDR_RETIRE] && !retire_valid) begin
        retire_valid <= 1'b1;
        retire_id <= access_wdata[5:0];
        retire_gen <= access_wdata[6];
      end else if (retire_ready) begin
        retire_valid <= 1'b0;
      end
    end
  end

  // STATISTICS PULSES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_pulse <= '0;
    end else begin
      count_pulse <= {stat_cpl, stat_drop, stat_accept, stat_chunk_resent, stat_chunk_sent};
    end
  end

  // STATISTICS COUNTERS
  // Each counter has its own gated clock. The gate stays open during reset so the synchronous
  // clear reaches the flops.
  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    logic        counter_clk;
    logic [31:0] count;

    clock_gate u_gate (
      .clk(clk),
      .enable(count_pulse[i] || !rst_n),
      .test_en(scan_en),
      .gclk(counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (!rst_n) begin
        count <= '0;
      end else begin
        count <= count + 32'd1;
      end
    end

    assign stat_count[i] = count;
  end

endmodule
