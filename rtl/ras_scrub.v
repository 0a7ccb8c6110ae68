// ============================================================================
// ras_scrub.v    Patrol scrub reads and corrected write-back
// ============================================================================

module ras_scrub (
  input         clk,
  input         rst_n,
  input         quiet,

  input         scrub_enable,
  input  [23:0] scrub_interval,
  input  [28:0] scrub_limit,

  output        read_valid,
  output        writeback_valid,
  output [31:0] scrub_addr,
  input         read_grant,
  input         writeback_grant,

  input         granted_write_valid,
  input  [31:0] granted_write_addr,

  input         line_valid,
  input         line_corrected,
  input         line_uncorrectable,

  input         slot_free
);

  localparam IDLE      = 3'd0;
  localparam READ      = 3'd1;
  localparam IN_FLIGHT = 3'd2;
  localparam WRITEBACK = 3'd3;
  localparam LAUNCH    = 3'd4;

  reg [2:0]  state_q;
  reg [23:0] timer_q;
  reg [2:0]  rank_q;
  reg [28:0] line_q;
  reg [31:0] addr_q;
  reg        cancel_q;

  // --------------------------------------------------------------------------
  // Cancel by a later write to the same line
  // --------------------------------------------------------------------------

  wire watching   = (state_q == IN_FLIGHT) | (state_q == WRITEBACK);
  wire cancel_now = watching & granted_write_valid & (granted_write_addr == addr_q);
  wire cancelled  = cancel_q | cancel_now;

  assign read_valid      = (state_q == READ);
  assign writeback_valid = (state_q == WRITEBACK) & ~cancelled;
  assign scrub_addr      = addr_q;

  wire interval_done = (timer_q >= scrub_interval);

  always @(posedge clk) begin
    if (!rst_n) begin
      state_q  <= IDLE;
      timer_q  <= 24'd0;
      rank_q   <= 3'd0;
      line_q   <= 29'd0;
      addr_q   <= 32'd0;
      cancel_q <= 1'b0;
    end else begin
      if (~interval_done)
        timer_q <= timer_q + 24'd1;
      if (cancel_now)
        cancel_q <= 1'b1;

      case (state_q)
        IDLE: begin
          if (scrub_enable & ~quiet & interval_done) begin
            state_q <= READ;
            addr_q  <= {rank_q, line_q};
          end
        end

        READ: begin
          if (read_grant) begin
            state_q  <= IN_FLIGHT;
            timer_q  <= 24'd0;
            cancel_q <= 1'b0;
            if (line_q >= scrub_limit) begin
              line_q <= 29'd0;
              rank_q <= rank_q + 3'd1;
            end else begin
              line_q <= line_q + 29'd1;
            end
          end
        end

        IN_FLIGHT: begin
          if (line_valid) begin
            if (line_corrected & ~line_uncorrectable & ~cancelled)
              state_q <= WRITEBACK;
            else
              state_q <= IDLE;
          end
        end

        WRITEBACK: begin
          if (writeback_grant)
            state_q <= LAUNCH;
          else if (cancelled)
            state_q <= IDLE;
        end

        LAUNCH: begin
          if (slot_free)
            state_q <= IDLE;
        end

        default: state_q <= IDLE;
      endcase
    end
  end

endmodule
