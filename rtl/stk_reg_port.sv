// ----------------------------------------------------------------------
// stk_reg_port.sv   Four-phase register handshake into core_clk
// ----------------------------------------------------------------------

module stk_reg_port (
  input  logic        clk,
  input  logic        rst_n,

  // Register pins
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [7:0]  reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // Register block access
  output logic        access_valid,
  output logic        access_write,
  output logic [15:0] access_address,
  output logic [7:0]  access_wdata,
  input  logic        access_done,
  input  logic [31:0] access_rdata
);

  // ACK is the only state with bit 2 set, so that bit drives reg_ack.
  typedef enum logic [2:0] {
    IDLE  = 3'b000,
    ISSUE = 3'b001,
    WAIT  = 3'b010,
    HOLD  = 3'b011,
    ACK   = 3'b100
  } state_t;

  state_t     state;
  logic [1:0] count;
  logic       request;
  logic       sample;
  logic       core_rst_n;

  // Own copy of the core reset, one cycle late like the register block's
  always_ff @(posedge clk) begin
    core_rst_n <= rst_n;
  end

  // Request synchronizer
  stk_sync u_req_sync (
    .clk   (clk),
    .clear (1'b0),
    .d     (reg_req),
    .q     (request)
  );

  assign sample = request && (state == IDLE) && (count == 2'd1);

  // Handshake
  // Nothing here sees the core reset except as a hold. An access that has
  // not been acknowledged when the reset comes is issued again once the
  // reset ends, so it takes effect exactly once in the new core state.
  always_ff @(posedge clk) begin
    if (!request) begin
      state     <= IDLE;
      count     <= 2'd0;
      reg_rdata <= '0;
    end else begin
      case (state)
        IDLE: begin
          count <= count + 2'd1;
          if (sample) begin
            state <= ISSUE;
            count <= 2'd0;
          end
        end

        ISSUE: begin
          if (core_rst_n) begin
            if (count == 2'd1) begin
              state <= WAIT;
              count <= 2'd0;
            end else begin
              count <= 2'd1;
            end
          end
        end

        WAIT: begin
          if (!core_rst_n) begin
            state <= ISSUE;
            count <= 2'd0;
          end else if (access_done) begin
            state     <= HOLD;
            reg_rdata <= access_rdata;
          end
        end

        HOLD: begin
          count <= count + 2'd1;
          if (!core_rst_n) begin
            state <= ISSUE;
            count <= 2'd0;
          end else if (count == 2'd3) begin
            state <= ACK;
          end
        end

        default: begin
        end
      endcase
    end
  end

  assign reg_ack = state[2];

  // Request capture
  always_ff @(posedge clk) begin
    if (sample) begin
      access_write   <= reg_write;
      access_address <= reg_addr;
      access_wdata   <= reg_wdata;
    end
  end

  // The access is issued one cycle after the sample, which gives the
  // register block a cycle to decode the address. It is registered from
  // the next state: ISSUE with count 1 and the reset copy high.
  always_ff @(posedge clk) begin
    access_valid <= request && (state == ISSUE) && rst_n
                    && (core_rst_n ? (count == 2'd0) : (count == 2'd1));
  end

endmodule
