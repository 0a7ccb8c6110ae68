// ============================================================================
// scan_flush_tb.sv    Scan shift flush of every chain of a netlist
// ============================================================================

`timescale 1ns/1ps

module scan_flush_tb;

import scan_flush_chains::*;

// ----------------------------------------------------------------------------
// Shift timing
// ----------------------------------------------------------------------------

// clk_core, rclk_a and rclk_b at 100 MHz with phases of their own. The
// tester drives scan_in 1 ns after its chain's clock edge and strobes
// scan_out 1 ns before the next one, inside its 2 ns port budget.
localparam int  CLOCKS         = 3;
localparam real PERIOD_NS      = 10.0;
localparam real FIRST_EDGE_NS  = 10.0;
localparam real INPUT_DELAY_NS = 1.0;
localparam real STROBE_NS      = 1.0;
localparam real PHASE_NS [CLOCKS] = '{0.0, 3.5, 7.1};

// Bits of each chain's sequence that must come out whole
localparam int  PATTERN_BITS   = 64;

// ----------------------------------------------------------------------------
// Ports of the design
// ----------------------------------------------------------------------------

logic [CLOCKS-1:0] clock;
logic         rst_n;
logic         phase_sync;
logic         test_mode;
logic         scan_en;
logic [CHAINS-1:0] scan_in;
wire  [CHAINS-1:0] scan_out;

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
  .clk_core        (clock[0]),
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
  .rclk_a          (clock[1]),
  .rclk_b          (clock[2]),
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
// Sequences
// ----------------------------------------------------------------------------

// Each chain gets a sequence of its own, so that two exchanged scan outputs
// cannot pass.
int   cycles;
bit   driven [CHAINS][];
logic seen   [CHAINS][];

function automatic bit [31:0] next_state(bit [31:0] state);
  state ^= state << 13;
  state ^= state >> 17;
  state ^= state << 5;
  return state;
endfunction

task automatic make_sequences();
  int longest;
  longest = 0;
  for (int chain = 0; chain < CHAINS; chain++)
    if (LENGTH[chain] > longest)
      longest = LENGTH[chain];
  cycles = longest + PATTERN_BITS;
  for (int chain = 0; chain < CHAINS; chain++) begin
    bit [31:0] state;
    state = 32'h2545_f491 ^ (32'h9e37_79b9 * (chain + 1));
    driven[chain] = new[cycles];
    seen[chain]   = new[cycles];
    for (int cycle = 0; cycle < cycles; cycle++) begin
      state = next_state(state);
      driven[chain][cycle] = state[31];
    end
  end
endtask

// ----------------------------------------------------------------------------
// Shift
// ----------------------------------------------------------------------------

// seen[c][n] is strobed before edge n of the chain's clock, so a chain of
// L flops gives seen[c][n] = driven[c][n - L], complemented when it inverts.
task automatic shift(int index);
  clock[index] = 0;
  #(FIRST_EDGE_NS + PHASE_NS[index] - STROBE_NS);
  for (int cycle = 0; cycle < cycles; cycle++) begin
    for (int chain = 0; chain < CHAINS; chain++)
      if (CLOCK[chain] == index)
        seen[chain][cycle] = scan_out[chain];
    #(STROBE_NS);
    clock[index] = 1;
    #(INPUT_DELAY_NS);
    for (int chain = 0; chain < CHAINS; chain++)
      if (CLOCK[chain] == index && cycle + 1 < cycles)
        scan_in[chain] = driven[chain][cycle + 1];
    #(PERIOD_NS / 2 - INPUT_DELAY_NS);
    clock[index] = 0;
    #(PERIOD_NS / 2 - STROBE_NS);
  end
endtask

// Shift mode: test_mode and scan_en high, every reset held inactive and the
// functional inputs at 0
initial begin
  rst_n           = 1;
  axi_aresetn     = 1;
  phase_sync      = 0;
  test_mode       = 1;
  scan_en         = 1;
  mesh_cmd_valid  = 0;
  mesh_cmd        = '0;
  mesh_wdata      = '0;
  sch_cmd_ready   = 0;
  sch_ord_a_valid = 0;
  sch_ord_a_write = 0;
  sch_ord_a_tag   = '0;
  sch_ord_b_valid = 0;
  sch_ord_b_write = 0;
  sch_ord_b_tag   = '0;
  phy_a_rd_data   = '0;
  phy_b_rd_data   = '0;
  phy_a_rd_valid  = 0;
  phy_b_rd_valid  = 0;
  axi_awvalid     = 0;
  axi_awaddr      = '0;
  axi_wvalid      = 0;
  axi_wdata       = '0;
  axi_wstrb       = '0;
  axi_bready      = 0;
  axi_arvalid     = 0;
  axi_araddr      = '0;
  axi_rready      = 0;

  make_sequences();
  for (int chain = 0; chain < CHAINS; chain++)
    scan_in[chain] = driven[chain][0];

  fork
    shift(0);
    shift(1);
    shift(2);
  join

  report();
  $finish;
end

// ----------------------------------------------------------------------------
// Verdict
// ----------------------------------------------------------------------------

// Cycles from the chain's length on that differ from the sequence
function automatic int misses(int chain, int length, bit complement);
  int count;
  count = 0;
  for (int cycle = length; cycle < cycles; cycle++)
    if (seen[chain][cycle] !== (driven[chain][cycle - length] ^ complement))
      count++;
  return count;
endfunction

// The first shift count and polarity at which the chain's first
// PATTERN_BITS bits come out whole, or -1
function automatic int seen_at(int chain, output bit complement);
  for (int delay = 0; delay + PATTERN_BITS <= cycles; delay++)
    for (int polarity = 0; polarity < 2; polarity++) begin
      bit whole;
      whole = 1;
      for (int bit_index = 0; bit_index < PATTERN_BITS && whole; bit_index++)
        if (seen[chain][delay + bit_index] !== (driven[chain][bit_index] ^ polarity[0]))
          whole = 0;
      if (whole) begin
        complement = polarity[0];
        return delay;
      end
    end
  complement = 0;
  return -1;
endfunction

function automatic string polarity_name(bit complement);
  return complement ? "complement" : "same";
endfunction

function automatic string padded(string text, int width);
  while (text.len() < width)
    text = {text, " "};
  return text;
endfunction

task automatic report();
  int failed;
  failed = 0;
  $display("shift: %0d cycles of %0.1f ns, clock phases %0.1f, %0.1f and %0.1f ns, %0d bits checked whole",
           cycles, PERIOD_NS, PHASE_NS[0], PHASE_NS[1], PHASE_NS[2], PATTERN_BITS);
  for (int chain = 0; chain < CHAINS; chain++) begin
    int    wrong;
    int    delay;
    bit    seen_complement;
    string seen_text;
    string verdict;
    wrong = misses(chain, LENGTH[chain], COMPLEMENT[chain]);
    delay = seen_at(chain, seen_complement);
    if (delay < 0)
      seen_text = "not seen";
    else
      seen_text = $sformatf("seen at %0d %s", delay, polarity_name(seen_complement));
    verdict = (wrong == 0 && FAULT[chain] == "") ? "PASS" : "FAIL";
    if (verdict == "FAIL")
      failed++;
    $display("SCAN CHAIN %2d  %s  length %4d  %s  %s  %4d of %4d wrong  %s%s",
             chain, padded(DOMAIN[chain], 8), LENGTH[chain],
             padded(polarity_name(COMPLEMENT[chain]), 10), padded(seen_text, 26),
             wrong, cycles - LENGTH[chain], verdict,
             FAULT[chain] == "" ? "" : {"  trace: ", FAULT[chain]});
  end
  if (failed == 0) begin
    $display("SCAN FLUSH PASS: %0d of %0d chains", CHAINS, CHAINS);
  end else begin
    $display("SCAN FLUSH FAIL: %0d of %0d chains", failed, CHAINS);
    $error("scan flush failed on %0d chains", failed);
  end
endtask

endmodule
