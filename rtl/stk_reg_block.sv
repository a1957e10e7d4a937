// ----------------------------------------------------------------------
// stk_reg_block.sv   Configuration, status and counter registers
// ----------------------------------------------------------------------

module stk_reg_block
  import stk_pkg::*;
#(
  parameter int NUM_STREAMS = 64
) (
  input  logic        clk,
  input  logic        rst_n,

  // Access from the register port
  input  logic        access_valid,
  input  logic        access_write,
  input  logic [15:0] access_address,
  input  logic [7:0]  access_wdata,
  output logic        access_done,
  output logic [31:0] access_rdata,

  // Configuration
  output logic [7:0]  marker_interval,
  output logic [6:0]  link_credit,
  output logic [7:0]  loss_timeout,

  // Status
  input  logic [1:0]  aligned,
  input  logic [1:0]  in_service,
  input  logic        restarting,
  input  logic        open,
  input  logic        accept,
  input  logic [7:0]  epoch,

  // Drop and error counts
  input  logic [1:0]  crc_error,
  input  logic [31:0] late_drops,
  input  logic [31:0] overrun_drops,
  input  logic [31:0] discards,

  // Stream counter read
  output logic        counter_read,
  output logic        counter_kind,
  output logic [5:0]  counter_stream,
  input  logic        counter_done,
  input  logic [63:0] counter_value
);

  logic [7:0]  marker_interval_q;
  logic [6:0]  link_credit_q;
  logic [7:0]  loss_timeout_q;
  logic [31:0] crc_errors0;
  logic [31:0] crc_errors1;
  logic [31:0] hold;
  logic [31:0] id_value;
  logic [31:0] status_value;
  logic [31:0] read_value;

  logic hit_id;
  logic hit_marker_interval;
  logic hit_link_credit;
  logic hit_loss_timeout;
  logic hit_status;
  logic hit_crc_errors0;
  logic hit_crc_errors1;
  logic hit_late_drops;
  logic hit_overrun_drops;
  logic hit_discards;
  logic hit_counter;
  logic hit_counter_low;
  logic hit_counter_high;
  logic write_access;
  logic read_access;
  logic core_rst_n;
  logic [1:0]  crc_error_q;
  logic [15:0] status_q;

  // Own copy of the core reset, one cycle late like the register port's
  always_ff @(posedge clk) begin
    core_rst_n <= rst_n;
  end

  // Address decode
  // The hits are registered. The port holds the address from the sample
  // and issues the access one cycle later, so they are ready by then.
  always_ff @(posedge clk) begin
    hit_id              <= (access_address == REG_ID);
    hit_marker_interval <= (access_address == REG_MARKER_INTERVAL);
    hit_link_credit     <= (access_address == REG_LINK_CREDIT);
    hit_loss_timeout    <= (access_address == REG_LOSS_TIMEOUT);
    hit_status          <= (access_address == REG_STATUS);
    hit_crc_errors0     <= (access_address == REG_CRC_ERRORS0);
    hit_crc_errors1     <= (access_address == REG_CRC_ERRORS1);
    hit_late_drops      <= (access_address == REG_LATE_DROPS);
    hit_overrun_drops   <= (access_address == REG_OVERRUN_DROPS);
    hit_discards        <= (access_address == REG_DISCARDS);
  end

  // Stream counters at BASE + 8s, low word then high word
  always_ff @(posedge clk) begin
    hit_counter <= ((access_address[15:12] == REG_DELIVERED_BASE[15:12])
                    || (access_address[15:12] == REG_SKIPPED_BASE[15:12]))
                   && (access_address[11:9] == 3'd0)
                   && (access_address[1:0] == 2'd0)
                   && ({1'b0, access_address[8:3]} < 7'(NUM_STREAMS));
  end

  assign hit_counter_low  = hit_counter && !access_address[2];
  assign hit_counter_high = hit_counter && access_address[2];

  assign write_access = access_valid && access_write;
  assign read_access  = access_valid && !access_write;

  // Configuration registers
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      marker_interval_q <= MARKER_INTERVAL_RESET;
      link_credit_q     <= LINK_CREDIT_RESET;
      loss_timeout_q    <= LOSS_TIMEOUT_RESET;
    end else if (write_access) begin
      if (hit_marker_interval) begin
        marker_interval_q <= access_wdata[7:0];
      end
      if (hit_link_credit) begin
        link_credit_q <= access_wdata[6:0];
      end
      if (hit_loss_timeout) begin
        loss_timeout_q <= access_wdata[7:0];
      end
    end
  end

  // The users raise values below the minimum, so these read back as written.
  assign marker_interval = marker_interval_q;
  assign link_credit     = link_credit_q;
  assign loss_timeout    = loss_timeout_q;

  // CRC error counters
  // The error pulses come from the links and are registered before the
  // count, which is then one cycle late.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      crc_error_q <= '0;
      crc_errors0 <= '0;
      crc_errors1 <= '0;
    end else begin
      crc_error_q <= crc_error;
      crc_errors0 <= crc_errors0 + {31'd0, crc_error_q[0]};
      crc_errors1 <= crc_errors1 + {31'd0, crc_error_q[1]};
    end
  end

  // Status snapshot
  // Status is registered once per cycle, so a read returns the state of
  // the cycle before. Its sources lie across the block.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      status_q <= '0;
    end else begin
      status_q <= {epoch, 1'b0, accept, open, restarting, in_service, aligned};
    end
  end

  // Read values
  assign id_value     = {ID_VALUE_HIGH, ID_VERSION, 8'(NUM_STREAMS)};
  assign status_value = {16'd0, status_q};

  // The hits are exclusive, so the read mux is a flat AND-OR.
  assign read_value = ({32{hit_id}}              & id_value)
                    | ({32{hit_marker_interval}} & {24'd0, marker_interval_q})
                    | ({32{hit_link_credit}}     & {25'd0, link_credit_q})
                    | ({32{hit_loss_timeout}}    & {24'd0, loss_timeout_q})
                    | ({32{hit_status}}          & status_value)
                    | ({32{hit_crc_errors0}}     & crc_errors0)
                    | ({32{hit_crc_errors1}}     & crc_errors1)
                    | ({32{hit_late_drops}}      & late_drops)
                    | ({32{hit_overrun_drops}}   & overrun_drops)
                    | ({32{hit_discards}}        & discards)
                    | ({32{hit_counter_high}}    & hold);

  // Stream counter request
  assign counter_kind   = (access_address[15:12] == REG_SKIPPED_BASE[15:12]);
  assign counter_stream = access_address[8:3];

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      counter_read <= 1'b0;
    end else begin
      counter_read <= read_access && hit_counter_low;
    end
  end

  // Response
  // A low counter word answers when the counter arrives, and its high
  // half goes to the hold register in the same cycle.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      access_done  <= 1'b0;
      access_rdata <= '0;
      hold         <= '0;
    end else begin
      access_done <= counter_done || (access_valid && !(read_access && hit_counter_low));
      if (counter_done) begin
        access_rdata <= counter_value[31:0];
        hold         <= counter_value[63:32];
      end else if (read_access) begin
        access_rdata <= read_value;
      end else begin
        access_rdata <= '0;
      end
    end
  end

endmodule
