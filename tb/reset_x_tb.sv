// ============================================================================
// reset_x_tb.sv    Four-state power-up reset testbench of lathe_ras
// ============================================================================

`timescale 1ns/1ps

module reset_x_tb;

// ----------------------------------------------------------------------------
// Sequence
// ----------------------------------------------------------------------------

// clk_core rising edges are numbered from 0. phase_sync is sampled high at
// edge PHASE_SYNC_EDGE, so clk_cfg rises from three edges later on, and its
// logic is in reset two clk_cfg edges after that. clk_core logic is in reset
// from the first edge.
localparam real PERIOD_NS       = 1.0;
localparam real FIRST_EDGE_NS   = 1.0;
localparam int  PHASE_SYNC_EDGE = 3;
localparam int  CORE_QUIET_EDGE = 1;
localparam int  CFG_QUIET_EDGE  = PHASE_SYNC_EDGE + 3 + 4;
localparam int  RELEASE_EDGE    = 20;
localparam int  CHECK_EDGES     = 300;
localparam int  REPORT_LIMIT    = 3;

// rst_n leaves the clk_core logic at the second clk_core edge after release.
// The clk_cfg and AXI4-Lite synchronizers take two clk_cfg edges, which are
// at most four clk_core edges.
localparam int  SETTLE_EDGES    = 4;

localparam int  CHECK_FROM_EDGE = RELEASE_EDGE + SETTLE_EDGES;
localparam int  LAST_EDGE       = CHECK_FROM_EDGE + CHECK_EDGES;

// ----------------------------------------------------------------------------
// Ports of the design
// ----------------------------------------------------------------------------

logic         clk_core;
logic         rst_n;
logic         phase_sync;
logic         test_mode;
logic         scan_en;
logic [19:0]  scan_in;
wire  [19:0]  scan_out;

logic         mesh_cmd_valid;
wire          mesh_cmd_ready;
logic [47:0]  mesh_cmd;
logic [511:0] mesh_wdata;
wire          mesh_rsp_valid;
wire  [511:0] mesh_rsp_data;
wire  [11:0]  mesh_rsp_tag;
wire          mesh_rsp_poison;

wire          sch_cmd_valid;
logic         sch_cmd_ready;
wire          sch_cmd_write;
wire  [31:0]  sch_cmd_addr;
wire  [9:0]   sch_cmd_tag;
logic         sch_ord_a_valid;
logic         sch_ord_a_write;
logic [9:0]   sch_ord_a_tag;
logic         sch_ord_b_valid;
logic         sch_ord_b_write;
logic [9:0]   sch_ord_b_tag;

logic         rclk_a;
logic         rclk_b;
logic [319:0] phy_a_rd_data;
logic [319:0] phy_b_rd_data;
logic         phy_a_rd_valid;
logic         phy_b_rd_valid;
wire          wclk_a;
wire          wclk_b;
wire  [319:0] phy_a_wr_data;
wire  [319:0] phy_b_wr_data;
wire          phy_a_wr_valid;
wire          phy_b_wr_valid;

logic         axi_aresetn;
logic         axi_awvalid;
wire          axi_awready;
logic [11:0]  axi_awaddr;
logic         axi_wvalid;
wire          axi_wready;
logic [31:0]  axi_wdata;
logic [3:0]   axi_wstrb;
wire          axi_bvalid;
logic         axi_bready;
wire  [1:0]   axi_bresp;
logic         axi_arvalid;
wire          axi_arready;
logic [11:0]  axi_araddr;
wire          axi_rvalid;
logic         axi_rready;
wire  [31:0]  axi_rdata;
wire  [1:0]   axi_rresp;
wire          irq;

lathe_ras dut (
  .clk_core        (clk_core),
  .rst_n           (rst_n),
  .phase_sync      (phase_sync),
  .test_mode       (test_mode),
  .scan_en         (scan_en),
  .scan_in         (scan_in),
  .scan_out        (scan_out),
  .mesh_cmd_valid  (mesh_cmd_valid),
  .mesh_cmd_ready  (mesh_cmd_ready),
  .mesh_cmd        (mesh_cmd),
  .mesh_wdata      (mesh_wdata),
  .mesh_rsp_valid  (mesh_rsp_valid),
  .mesh_rsp_data   (mesh_rsp_data),
  .mesh_rsp_tag    (mesh_rsp_tag),
  .mesh_rsp_poison (mesh_rsp_poison),
  .sch_cmd_valid   (sch_cmd_valid),
  .sch_cmd_ready   (sch_cmd_ready),
  .sch_cmd_write   (sch_cmd_write),
  .sch_cmd_addr    (sch_cmd_addr),
  .sch_cmd_tag     (sch_cmd_tag),
  .sch_ord_a_valid (sch_ord_a_valid),
  .sch_ord_a_write (sch_ord_a_write),
  .sch_ord_a_tag   (sch_ord_a_tag),
  .sch_ord_b_valid (sch_ord_b_valid),
  .sch_ord_b_write (sch_ord_b_write),
  .sch_ord_b_tag   (sch_ord_b_tag),
  .rclk_a          (rclk_a),
  .rclk_b          (rclk_b),
  .phy_a_rd_data   (phy_a_rd_data),
  .phy_b_rd_data   (phy_b_rd_data),
  .phy_a_rd_valid  (phy_a_rd_valid),
  .phy_b_rd_valid  (phy_b_rd_valid),
  .wclk_a          (wclk_a),
  .wclk_b          (wclk_b),
  .phy_a_wr_data   (phy_a_wr_data),
  .phy_b_wr_data   (phy_b_wr_data),
  .phy_a_wr_valid  (phy_a_wr_valid),
  .phy_b_wr_valid  (phy_b_wr_valid),
  .axi_aresetn     (axi_aresetn),
  .axi_awvalid     (axi_awvalid),
  .axi_awready     (axi_awready),
  .axi_awaddr      (axi_awaddr),
  .axi_wvalid      (axi_wvalid),
  .axi_wready      (axi_wready),
  .axi_wdata       (axi_wdata),
  .axi_wstrb       (axi_wstrb),
  .axi_bvalid      (axi_bvalid),
  .axi_bready      (axi_bready),
  .axi_bresp       (axi_bresp),
  .axi_arvalid     (axi_arvalid),
  .axi_arready     (axi_arready),
  .axi_araddr      (axi_araddr),
  .axi_rvalid      (axi_rvalid),
  .axi_rready      (axi_rready),
  .axi_rdata       (axi_rdata),
  .axi_rresp       (axi_rresp),
  .irq             (irq)
);

// ----------------------------------------------------------------------------
// Control outputs
// ----------------------------------------------------------------------------

// the first HANDSHAKES entries are handshakes, held at 0 in reset, and
// those from AXI_FIRST on are on clk_cfg
localparam int CONTROLS   = 13;
localparam int HANDSHAKES = 10;
localparam int AXI_FIRST  = 5;

wire   control [CONTROLS];
string control_name [CONTROLS] = '{
  "mesh_cmd_ready", "mesh_rsp_valid", "sch_cmd_valid", "phy_a_wr_valid",
  "phy_b_wr_valid", "axi_awready", "axi_wready", "axi_bvalid",
  "axi_arready", "axi_rvalid", "irq", "wclk_a", "wclk_b"
};

assign control[0]  = mesh_cmd_ready;
assign control[1]  = mesh_rsp_valid;
assign control[2]  = sch_cmd_valid;
assign control[3]  = phy_a_wr_valid;
assign control[4]  = phy_b_wr_valid;
assign control[5]  = axi_awready;
assign control[6]  = axi_wready;
assign control[7]  = axi_bvalid;
assign control[8]  = axi_arready;
assign control[9]  = axi_rvalid;
assign control[10] = irq;
assign control[11] = wclk_a;
assign control[12] = wclk_b;

// ----------------------------------------------------------------------------
// Clocks
// ----------------------------------------------------------------------------

// rclk_a and rclk_b run at the clk_core period with phases of their own
int edge_count;

initial begin
  edge_count = -1;
  clk_core = 0;
  #(FIRST_EDGE_NS);
  forever begin
    edge_count++;
    clk_core = 1;
    #(PERIOD_NS / 2);
    clk_core = 0;
    #(PERIOD_NS / 2);
  end
end

initial begin
  rclk_a = 0;
  #(FIRST_EDGE_NS + 0.35 * PERIOD_NS);
  forever begin
    rclk_a = 1;
    #(PERIOD_NS / 2);
    rclk_a = 0;
    #(PERIOD_NS / 2);
  end
end

initial begin
  rclk_b = 0;
  #(FIRST_EDGE_NS + 0.71 * PERIOD_NS);
  forever begin
    rclk_b = 1;
    #(PERIOD_NS / 2);
    rclk_b = 0;
    #(PERIOD_NS / 2);
  end
end

// ----------------------------------------------------------------------------
// Stimulus
// ----------------------------------------------------------------------------

// drive time after edge N
function automatic real after_edge(int index, real fraction);
  return FIRST_EDGE_NS + (index + fraction) * PERIOD_NS;
endfunction

task automatic drive_data_known();
  mesh_cmd      = '0;
  mesh_wdata    = '0;
  sch_ord_a_tag = '0;
  sch_ord_b_tag = '0;
  phy_a_rd_data = '0;
  phy_b_rd_data = '0;
  axi_awaddr    = '0;
  axi_wdata     = '0;
  axi_wstrb     = '0;
  axi_araddr    = '0;
endtask

// Data buses stay X while both resets are asserted, because reset makes
// them irrelevant. Every valid, ready and mode input is known from time 0.
initial begin
  rst_n           = 0;
  axi_aresetn     = 0;
  phase_sync      = 0;
  test_mode       = 0;
  scan_en         = 0;
  scan_in         = '0;
  mesh_cmd_valid  = 0;
  sch_cmd_ready   = 1;
  sch_ord_a_valid = 0;
  sch_ord_a_write = 0;
  sch_ord_b_valid = 0;
  sch_ord_b_write = 0;
  phy_a_rd_valid  = 0;
  phy_b_rd_valid  = 0;
  axi_awvalid     = 0;
  axi_wvalid      = 0;
  axi_bready      = 1;
  axi_arvalid     = 0;
  axi_rready      = 1;

  mesh_cmd      = 'x;
  mesh_wdata    = 'x;
  sch_ord_a_tag = 'x;
  sch_ord_b_tag = 'x;
  phy_a_rd_data = 'x;
  phy_b_rd_data = 'x;
  axi_awaddr    = 'x;
  axi_wdata     = 'x;
  axi_wstrb     = 'x;
  axi_araddr    = 'x;

`ifdef RESET_X_SKIP_RESET
  rst_n       = 1;
  axi_aresetn = 1;
`endif

  // phase_sync inside the reset
`ifndef RESET_X_SKIP_PHASE_SYNC
  #(after_edge(PHASE_SYNC_EDGE - 1, 0.1));
  phase_sync = 1;
  #(PERIOD_NS);
  phase_sync = 0;
`endif

  // both resets released together
  #(after_edge(RELEASE_EDGE - 1, 0.3) - $realtime);
  rst_n       = 1;
  axi_aresetn = 1;
  drive_data_known();
end

// ----------------------------------------------------------------------------
// Checks
// ----------------------------------------------------------------------------

// Outputs are sampled once a cycle, half a period after each clk_core edge.
int faults;
int reported [CONTROLS];
int unknown_cycles [CONTROLS];
int active_in_reset [CONTROLS];

function automatic void fault(int index, string message);
  faults++;
  if (reported[index] < REPORT_LIMIT)
    $display("RESET X FAULT at %0.3f ns, edge %0d: %s %s", $realtime, edge_count,
             control_name[index], message);
  reported[index]++;
endfunction

initial begin
  faults = 0;
  for (int i = 0; i < CONTROLS; i++) begin
    reported[i] = 0;
    unknown_cycles[i] = 0;
    active_in_reset[i] = 0;
  end
end

always @(negedge clk_core) begin
  if (edge_count >= CORE_QUIET_EDGE && edge_count < RELEASE_EDGE) begin
    for (int i = 0; i < HANDSHAKES; i++) begin
      if (i >= AXI_FIRST && edge_count < CFG_QUIET_EDGE)
        continue;
      if (control[i] !== 1'b0) begin
        active_in_reset[i]++;
        fault(i, $sformatf("is %b in reset, not 0", control[i]));
      end
    end
  end

  if (edge_count >= CHECK_FROM_EDGE && edge_count < LAST_EDGE) begin
    for (int i = 0; i < CONTROLS; i++) begin
      if ($isunknown(control[i])) begin
        unknown_cycles[i]++;
        fault(i, $sformatf("is %b after reset", control[i]));
      end
    end
  end
end

// ----------------------------------------------------------------------------
// Verdict
// ----------------------------------------------------------------------------

initial begin
  #(after_edge(LAST_EDGE, 0.9));
  $display("reset window: phase_sync at edge %0d, handshakes checked at 0 from edge %0d (clk_cfg from %0d) to %0d",
           PHASE_SYNC_EDGE, CORE_QUIET_EDGE, CFG_QUIET_EDGE, RELEASE_EDGE - 1);
  $display("release window: resets high from edge %0d, outputs checked known from edge %0d to %0d",
           RELEASE_EDGE, CHECK_FROM_EDGE, LAST_EDGE - 1);
  $display("%16s %16s %16s", "output", "active in reset", "unknown cycles");
  for (int i = 0; i < CONTROLS; i++) begin
    if (i < HANDSHAKES)
      $display("%16s %16d %16d", control_name[i], active_in_reset[i], unknown_cycles[i]);
    else
      $display("%16s %16s %16d", control_name[i], "-", unknown_cycles[i]);
  end

  if (faults != 0) begin
    $display("RESET X FAIL: %0d faults", faults);
    $error("reset X check failed with %0d faults", faults);
  end else begin
    $display("RESET X PASS");
  end
  $finish;
end

endmodule
