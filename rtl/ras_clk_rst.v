// ----------------------------------------------------------------------------
// ras_clk_rst.v  Configuration clock divider and reset synchronizers
// ----------------------------------------------------------------------------

module ras_clk_rst (
  input  clk_core,
  input  rst_n,
  input  phase_sync,
  input  test_mode,
  input  scan_en,
  output clk_cfg,
  output core_rst_n,
  output cfg_rst_n,
  output rst_async_n
);

  // ==========================================================================
  // Divider and phase load
  // ==========================================================================

  // The divider and its phase synchronizer have no reset, so a phase_sync
  // pulse given during rst_n still sets the phase.
  //
  // Phase relation: let n be the first clk_core rising edge that samples
  // phase_sync high after a low. The synchronizer output rises at edge n+1,
  // div_q is loaded low at edge n+2 and clk_cfg rises at edges n+3, n+5,
  // n+7 and so on. A pulse that matches the running phase changes nothing.
  wire phase_sync_q;
  reg  phase_prev_q;
  reg  div_q;
  wire phase_load;

  ras_sync #(
    .RESET (0)
  ) u_phase_sync (
    .clk     (clk_core),
    .clear_n (1'b1),
    .d       (phase_sync),
    .q       (phase_sync_q)
  );

  assign phase_load = phase_sync_q & ~phase_prev_q;

  always @(posedge clk_core) begin
    phase_prev_q <= phase_sync_q;
  end

  // In zero-delay simulation clk_cfg flops see clk_core data from after the
  // shared edge, where the balanced clock tree gives them the data from
  // before it. Every clk_core to clk_cfg transfer is a pulse held for two
  // cycles, which clk_cfg takes exactly once either way, or a status word
  // sampled by a register read, which moves by at most one clk_core cycle.
  always @(posedge clk_core) begin
    if (phase_load)
      div_q <= 1'b0;
    else
      div_q <= ~div_q;
  end

  // Shift mode runs the clk_cfg flops on clk_core
  ras_clock_mux u_cfg_mux (
    .clk0    (div_q),
    .clk1    (clk_core),
    .sel     (test_mode),
    .clk_out (clk_cfg)
  );

  // ==========================================================================
  // Reset synchronizers
  // ==========================================================================

  // Both synchronizers are cleared and released by rst_n directly. clk_core
  // logic leaves reset at the second clk_core edge after rst_n rises and
  // clk_cfg logic at the second clk_cfg edge, which is always later.
  wire core_sync_q;
  wire cfg_sync_q;

  assign rst_async_n = rst_n | test_mode;

  ras_sync #(
    .RESET (1)
  ) u_core_rst_sync (
    .clk     (clk_core),
    .clear_n (rst_async_n),
    .d       (1'b1),
    .q       (core_sync_q)
  );

  ras_sync #(
    .RESET (1)
  ) u_cfg_rst_sync (
    .clk     (clk_cfg),
    .clear_n (rst_async_n),
    .d       (1'b1),
    .q       (cfg_sync_q)
  );

  assign core_rst_n = core_sync_q | test_mode;
  assign cfg_rst_n  = cfg_sync_q | test_mode;

endmodule
