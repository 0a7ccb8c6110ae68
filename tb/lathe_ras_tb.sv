// ============================================================================
// lathe_ras_tb.sv    Self-checking top-level testbench of lathe_ras
// ============================================================================

`timescale 1ns/1ps

module lathe_ras_tb;

`include "ras_ref.svh"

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
// Timing constants
// ----------------------------------------------------------------------------

localparam int    WR_LAT          = 4;
localparam int    RESET_QUIET     = 128;
localparam int    READ_RETURN_MAX = 100;
localparam int    READ_LATENCY_LIMIT = 14;
localparam int    CFG_SYNC_EDGES  = 4;
localparam int    TURNAROUND      = 2;
localparam real   FIRST_EDGE_NS   = 5.0;

// register map
localparam logic [11:0] REG_ID             = 12'h000;
localparam logic [11:0] REG_CTRL           = 12'h004;
localparam logic [11:0] REG_SCRUB_INTERVAL = 12'h008;
localparam logic [11:0] REG_SCRUB_LIMIT    = 12'h00C;
localparam logic [11:0] REG_STATUS         = 12'h010;
localparam logic [11:0] REG_IRQ_STATUS     = 12'h014;
localparam logic [11:0] REG_IRQ_ENABLE     = 12'h018;
localparam logic [11:0] REG_MIGRATE        = 12'h01C;
localparam logic [11:0] REG_CORRECTED      = 12'h020;
localparam logic [11:0] REG_UNCORRECTABLE  = 12'h024;
localparam logic [11:0] REG_THRESHOLD      = 12'h040;
localparam logic [11:0] REG_ERASE          = 12'h060;
localparam logic [11:0] REG_BOUNDARY       = 12'h080;
localparam logic [11:0] REG_COUNT          = 12'h400;

// ----------------------------------------------------------------------------
// Run state and failure reporting
// ----------------------------------------------------------------------------

real    period_ns;
real    drive_ns;
string  test_name;
int     errors;
longint cyc;
bit     started;

function automatic void fail(string message);
  errors++;
  $display("BENCH FAIL at %0.3f ns, cycle %0d: %s", $realtime, cyc, message);
  $error("%s", message);
endfunction

function automatic longint edge_index();
  return longint'($floor(($realtime - FIRST_EDGE_NS) / period_ns + 0.001));
endfunction

function automatic real edge_time(longint index);
  return FIRST_EDGE_NS + index * period_ns;
endfunction

// ----------------------------------------------------------------------------
// Clocks
// ----------------------------------------------------------------------------

real rclk_phase_ns [2];
real rclk_shift_ns [2];
bit  rclk_stopped [2];
int  rclk_start_edges [2];

initial begin
  if (!$value$plusargs("period_ns=%f", period_ns))
    period_ns = 1.0;
  drive_ns = 0.1 * period_ns;
  rclk_phase_ns[0] = ($urandom % 1000) / 1000.0 * period_ns;
  rclk_phase_ns[1] = ($urandom % 1000) / 1000.0 * period_ns;
  rclk_shift_ns[0] = 0;
  rclk_shift_ns[1] = 0;
  rclk_start_edges[0] = 0;
  rclk_start_edges[1] = 0;

  // In reset_core the PHY holds rclk_b from power-up until its first read.
  rclk_stopped[0] = 0;
  rclk_stopped[1] = $test$plusargs("test=reset_core") || $test$plusargs("test=rclk_restart");
  clk_core = 0;
  rclk_a = 0;
  rclk_b = 0;
  fork
    begin
      #(FIRST_EDGE_NS - period_ns / 2);
      forever begin
        #(period_ns / 2) clk_core = 1;
        #(period_ns / 2) clk_core = 0;
      end
    end
    begin
      #(FIRST_EDGE_NS + rclk_phase_ns[0]);
      forever begin
        if (rclk_stopped[0])
          wait (!rclk_stopped[0]);
        rclk_a = 1;
        #(period_ns / 2);
        rclk_a = 0;
        #(period_ns / 2 + rclk_shift_ns[0]);
        rclk_shift_ns[0] = 0;
      end
    end
    begin
      #(FIRST_EDGE_NS + rclk_phase_ns[1]);
      forever begin
        if (rclk_stopped[1])
          wait (!rclk_stopped[1]);
        rclk_b = 1;
        #(period_ns / 2);
        rclk_b = 0;
        #(period_ns / 2 + rclk_shift_ns[1]);
        rclk_shift_ns[1] = 0;
      end
    end
  join_none
end

// ----------------------------------------------------------------------------
// Bench-side state shared by the models
// ----------------------------------------------------------------------------

// phase of clk_cfg as the bench expects it
int     cfg_parity;
longint cfg_phase_from;
longint reset_edge;
longint axi_reset_edge;

// faults of a whole device in a rank, on every read
bit     fault_on  [8];
int     fault_dev [8];

// host traffic generator
bit     gen_on;
int     gen_read_pct;
int     gen_rate_pct;
bit     gen_alternate;
bit [7:0] gen_ranks;
int     gen_line_lo;
int     gen_line_hi;
int     gen_near_pct;
int     gen_near_rank;
int     gen_bank;
int     gen_next_lane;
bit     gen_protect [logic [31:0]];

// scheduler policy
int     sch_ready_pct;
bit     sch_hold;
bit     sch_in_order;
int     sch_long_pct;
int     sch_extra_max;
int     sch_min_wait;
int     sch_queue_max;
int     sch_write_wait;
bit     sch_write_hold;
bit     sch_host_write_hold [2];
int     sch_write_spacing;
bit     sch_paired;
bit     pair_go;

// With sch_read_return set, each read's order entry goes out as soon as the
// read is eligible, and its first half leaves the PHY that many cycles after
// its handshake, in order. Such runs carry reads only, so the bus is not
// modelled for them.
int     sch_read_return;

// a scrub write-back held until a host write of the other lane can go with it
bit     pair_armed;
int     pair_pick [2];
int     pairs_released [2];

// measurement
longint window_start;
longint window_end;
longint window_lines;
int     launch_peak [2];
real    last_second_launch [2];
real    second_launch_at [longint];
bit     line_latency_armed;
int     line_latency_max;
int     latency_max;
bit     latency_armed;
bit     expect_scrub_only;
longint scrub_last_accept;
logic [31:0] scrub_last_addr;
bit     scrub_seen;
int     scrub_reads;
int     scrub_writebacks;
int     scrub_cancels;
int     race_scrub_spare;

// triggers for the racing tests
logic [31:0] trigger_read_addr;
bit          trigger_read_armed;
longint      trigger_read_edge;
int          trigger_read_delay;
bit          trigger_write_armed;
longint      trigger_write_edge;
logic [31:0] trigger_write_addr;

// ----------------------------------------------------------------------------
// Mesh model
// ----------------------------------------------------------------------------

typedef struct {
  bit          write;
  logic [31:0] addr;
  line_data_t  data;
} mesh_req_t;

typedef struct {
  logic [31:0] addr;
  line_data_t  data;
  bit          poison;
  bit          unknown;
  longint      seq;
  longint      issued;
} mesh_read_t;

mesh_req_t   mesh_queue [$];
mesh_read_t  mesh_reads [int];
longint      line_issue_seq [logic [31:0]];
longint      line_done_seq  [logic [31:0]];
longint      last_write_edge [logic [31:0]];
int          host_reads_to  [logic [31:0]];
int          owner_writes   [logic [31:0]];
bit          mesh_busy;
mesh_req_t   mesh_current;
int          mesh_current_tag;
int          next_tag;
longint      mesh_accepts;
longint      mesh_responses;
longint      last_response_edge;
int          ready_low_run;

function automatic int alloc_tag();
  for (int tries = 0; tries < 4096; tries++) begin
    next_tag = (next_tag + 1) % 4096;
    if (!mesh_reads.exists(next_tag))
      return next_tag;
  end
  fail("no free mesh tag");
  return 0;
endfunction

function automatic void host_read(logic [31:0] addr);
  mesh_req_t request;
  request.write = 0;
  request.addr = addr;
  request.data = 0;
  mesh_queue.push_back(request);
endfunction

function automatic void host_write(logic [31:0] addr, line_data_t data);
  mesh_req_t request;
  request.write = 1;
  request.addr = addr;
  request.data = data;
  mesh_queue.push_back(request);
endfunction

function automatic logic [31:0] gen_addr();
  int rank;
  int line;
  int tries;
  if (gen_near_pct > 0 && ($urandom % 100) < gen_near_pct && ref_spare_state == 1
      && ref_spare_owner == gen_near_rank) begin
    rank = gen_near_rank;
    line = ref_spare_writes - 2 + ($urandom % 40);
    if (line < 0)
      line = 0;
    if (line >= ref_rank_lines())
      line = ref_rank_lines() - 1;
  end else begin
    tries = 0;
    do begin
      rank = $urandom % 8;
      tries++;
    end while (!gen_ranks[rank] && tries < 64);
    line = gen_line_lo + ($urandom % (gen_line_hi - gen_line_lo + 1));
  end
  if (gen_bank >= 0)
    line[5:1] = gen_bank[4:0];
  if (gen_alternate) begin
    line[0] = gen_next_lane[0];
    gen_next_lane = 1 - gen_next_lane;
  end
  if (gen_protect.exists(make_addr(rank, line)))
    line = line ^ 2;
  return make_addr(rank, line);
endfunction

function automatic bit mesh_next(output mesh_req_t request);
  if (mesh_queue.size() > 0) begin
    request = mesh_queue.pop_front();
    return 1;
  end
  if (gen_on && ($urandom % 100) < gen_rate_pct) begin
    request.write = ($urandom % 100) >= gen_read_pct;
    request.addr = gen_addr();
    if (request.write && gen_protect.exists(request.addr))
      request.write = 0;
    request.data = random_line();
    return 1;
  end
  return 0;
endfunction

function automatic void mesh_accept(longint now);
  mesh_read_t entry;
  logic [31:0] addr;
  addr = mesh_current.addr;
  mesh_accepts++;
  if (mesh_current.write) begin
    ref_host_write(addr, mesh_current.data);
    last_write_edge[addr] = now;
    if (ref_spare_state == 1 && addr_rank(addr) == ref_spare_owner)
      owner_writes[addr] = owner_writes.exists(addr) ? owner_writes[addr] + 1 : 1;
  end else begin
    entry.addr = addr;
    entry.data = ref_line(addr);
    entry.poison = ref_line_poison(addr);
    entry.unknown = ref_line_unknown(addr);
    if (!line_issue_seq.exists(addr)) begin
      line_issue_seq[addr] = 0;
      line_done_seq[addr] = 0;
    end
    entry.seq = line_issue_seq[addr];
    line_issue_seq[addr]++;
    entry.issued = now;
    if (mesh_reads.size() == 0)
      last_response_edge = now;
    mesh_reads[mesh_current_tag] = entry;
    if (host_reads_to.exists(addr))
      host_reads_to[addr]++;
    else
      host_reads_to[addr] = 1;
  end
endfunction

function automatic void mesh_response(longint now, line_data_t data, int tag, bit poison);
  mesh_read_t entry;
  mesh_responses++;
  last_response_edge = now;
  if (now >= window_start && now < window_end)
    window_lines++;
  if (!mesh_reads.exists(tag)) begin
    fail($sformatf("mesh response with tag %0d that has no read outstanding", tag));
    return;
  end
  entry = mesh_reads[tag];
  mesh_reads.delete(tag);
  hold_return(entry.addr);
  if (latency_armed) begin
    longint last_beat;
    last_beat = longint'($ceil((last_second_launch[addr_lane(entry.addr)] - FIRST_EDGE_NS) / period_ns - 0.001));
    if (now - last_beat > latency_max)
      latency_max = int'(now - last_beat);
    $display("latency: line %08h, rclk %0d ps after clk_core, %0d cycles", entry.addr,
             int'((last_second_launch[addr_lane(entry.addr)] - FIRST_EDGE_NS) * 1000) % int'(period_ns * 1000),
             now - last_beat);
  end
  if (line_latency_armed && second_launch_at.exists(longint'(entry.addr))) begin
    longint line_beat;
    line_beat = longint'($ceil((second_launch_at[longint'(entry.addr)] - FIRST_EDGE_NS) / period_ns - 0.001));
    if (now - line_beat > line_latency_max)
      line_latency_max = int'(now - line_beat);
    if (now - line_beat > READ_LATENCY_LIMIT)
      fail($sformatf("read of line %08h returned %0d cycles after its last beat, limit %0d",
                     entry.addr, now - line_beat, READ_LATENCY_LIMIT));
  end
  host_reads_to[entry.addr]--;
  if (entry.seq != line_done_seq[entry.addr])
    fail($sformatf("read of line %08h with tag %0d returned ahead of an older read of that line",
                   entry.addr, tag));
  line_done_seq[entry.addr] = entry.seq + 1;
  if (entry.unknown)
    return;
  if (poison != entry.poison)
    fail($sformatf("read of line %08h tag %0d: poison %0d, expected %0d", entry.addr, tag,
                   poison, entry.poison));
  else if (!poison && data !== entry.data)
    fail($sformatf("read of line %08h tag %0d: data differs from the model (first word %08h, expected %08h)",
                   entry.addr, tag, data[31:0], entry.data[31:0]));
endfunction

// ----------------------------------------------------------------------------
// Scheduler model
// ----------------------------------------------------------------------------

typedef struct {
  bit          write;
  logic [31:0] addr;
  logic [9:0]  tag;
  longint      accepted;
  longint      not_before;
  bit          scrub;
  bit          delayed_copy;
} sch_entry_t;

typedef struct {
  real         earliest;
  line_code_t  code;
  int          id;
  longint      accepted;
  logic [31:0] addr;
} launch_t;

typedef struct {
  logic [31:0] addr;
  logic [9:0]  tag;
  longint      first_edge;
} write_expect_t;

sch_entry_t    sch_queue_a [$];
sch_entry_t    sch_queue_b [$];
launch_t       launch_a [$];
launch_t       launch_b [$];
write_expect_t wexp_a [$];
write_expect_t wexp_b [$];
bit            id_busy [128];
int            writes_in_flight [logic [31:0]];
longint        last_read_accept [logic [31:0]];
longint        last_write_accept [logic [31:0]];
bit            scrub_pending [logic [31:0]];
bit            scrub_read_open [logic [31:0]];
bit            copy_read_open [int];
int            late_copy_data;
int            scrub_corrected;
int            scrub_uncorrectable;
longint        copy_reads_seen;
int            copy_read_line;
longint        copy_read_edge;
bit            copy_delay_armed;
int            copy_delay_cycles;
int            copy_delayed_line;
bit            spare_race_armed;
int            spare_write_line;
longint        spare_write_edge;
longint        bus_end [2];
longint        last_write_entry [2];
bit            bus_write [2];
bit            slot_queued [2][64];
longint        sch_reads;
longint        sch_writes;
longint        spare_writes_seen;
int            ids_in_use;
int            ids_peak;
int            slots_in_use [2];
int            slots_peak [2];

function automatic int queue_size(int lane);
  return lane == 0 ? sch_queue_a.size() : sch_queue_b.size();
endfunction

function automatic sch_entry_t queue_at(int lane, int index);
  return lane == 0 ? sch_queue_a[index] : sch_queue_b[index];
endfunction

function automatic void queue_remove(int lane, int index);
  if (lane == 0)
    sch_queue_a.delete(index);
  else
    sch_queue_b.delete(index);
endfunction

function automatic bit is_scrub_write(logic [9:0] tag);
  return tag[5] == 0 && tag[4:0] == 5'd31;
endfunction

function automatic bit host_read_waiting(logic [31:0] addr);
  return host_reads_to.exists(addr) && host_reads_to[addr] > 0;
endfunction

// a read of the migrating rank that no host read explains
function automatic bit looks_like_copy(logic [31:0] addr);
  return ref_spare_state == 1 && addr_rank(addr) == ref_spare_owner && !host_read_waiting(addr);
endfunction

// a read that neither a host read nor the copy engine explains
function automatic bit looks_like_scrub(logic [31:0] addr);
  logic [31:0] owner_line;
  if ((host_read_waiting(addr) && ref_physical(addr) == addr) || looks_like_copy(addr))
    return 0;
  if (ref_spare_state != 0 && addr_rank(addr) == cfg_spare_rank) begin
    owner_line = make_addr(ref_spare_owner, int'(addr[28:0]));
    if (host_read_waiting(owner_line))
      return 0;
  end
  return 1;
endfunction

function automatic void sch_accept(longint now, bit write, logic [31:0] addr, logic [9:0] tag);
  sch_entry_t entry;
  int lane;
  lane = addr_lane(addr);
  entry.write = write;
  entry.addr = addr;
  entry.tag = tag;
  entry.accepted = now;
  entry.scrub = !write && looks_like_scrub(addr);
  entry.delayed_copy = 0;
  if (entry.scrub)
    scrub_read_open[addr] = 1;
  entry.not_before = now + sch_min_wait + (sch_extra_max > 0 ? $urandom % (sch_extra_max + 1) : 0);
  if (write)
    entry.not_before += sch_write_wait;
  if (!write && looks_like_copy(addr)) begin
    copy_reads_seen++;
    copy_read_open[int'(addr[28:0])] = 1;
    copy_read_line = int'(addr[28:0]);
    copy_read_edge = now;
    if (copy_delay_armed) begin
      copy_delay_armed = 0;
      copy_delayed_line = int'(addr[28:0]);
      entry.not_before = now + copy_delay_cycles;
      entry.delayed_copy = 1;
    end
  end
  if (entry.scrub && spare_race_armed && ref_spare_state == 1 && addr_rank(addr) == cfg_spare_rank)
    entry.not_before = now + 60;
  if (!write && sch_long_pct > 0 && ($urandom % 100) < sch_long_pct)
    entry.not_before = now + 30 + $urandom % 40;
  if (!write && trigger_read_armed && addr == trigger_read_addr) begin
    trigger_read_armed = 0;
    trigger_read_edge = now;
    if (trigger_read_delay > 0)
      entry.not_before = now + trigger_read_delay;
  end
  if (write) begin
    sch_writes++;
    if (tag[9:6] != 0)
      fail($sformatf("write tag %03h has nonzero upper bits", tag));
    if (slot_queued[lane][tag[5:0]])
      fail($sformatf("write tag %03h on lane %0d reused before its order entry", tag, lane));
    slot_queued[lane][tag[5:0]] = 1;
    slots_in_use[lane]++;
    if (slots_in_use[lane] > slots_peak[lane])
      slots_peak[lane] = slots_in_use[lane];
    if (tag[5]) begin
      spare_writes_seen++;
      if (ref_spare_state != 1)
        fail($sformatf("spare write to %08h while no migration runs (spare state %0d)", addr, ref_spare_state));
      else if (addr_rank(addr) != cfg_spare_rank)
        fail($sformatf("spare write to %08h outside the spare rank %0d", addr, cfg_spare_rank));
      else if (int'(addr[28:0]) != ref_spare_writes)
        fail($sformatf("spare write to line %0d out of address order, expected line %0d",
                       addr[28:0], ref_spare_writes));
      if (scrub_read_open.exists(addr))
        race_scrub_spare++;
      if (copy_read_open.exists(int'(addr[28:0])))
        fail($sformatf("spare write of line %0d granted before its copy read's data was delivered",
                       addr[28:0]));
      spare_write_line = int'(addr[28:0]);
      spare_write_edge = now;
      ref_spare_write();
    end
    if (is_scrub_write(tag)) begin
      scrub_writebacks++;
      if (!last_read_accept.exists(addr))
        fail($sformatf("scrub write-back to %08h, a line never read", addr));
      else if (last_write_accept.exists(addr) && last_write_accept[addr] > last_read_accept[addr])
        fail($sformatf("scrub write-back to %08h after a write to that line granted since the scrub read", addr));
      if (scrub_pending.exists(addr))
        scrub_pending.delete(addr);
    end else begin
      last_write_accept[addr] = now;
      if (scrub_pending.exists(addr)) begin
        scrub_cancels++;
        scrub_pending.delete(addr);
      end
    end
    if (!tag[5] && !is_scrub_write(tag))
      for (int side = 0; side < 2; side++) begin
        logic [31:0] host_line;
        host_line = side == 0 ? addr : make_addr(ref_spare_owner, int'(addr[28:0]));
        if ((side == 0 || addr_rank(addr) == cfg_spare_rank) && owner_writes.exists(host_line)
            && owner_writes[host_line] > 0) begin
          owner_writes[host_line]--;
          break;
        end
      end
    scrub_read_open.delete(addr);
    if (trigger_write_armed && addr == trigger_write_addr) begin
      trigger_write_armed = 0;
      trigger_write_edge = now;
    end
  end else begin
    sch_reads++;
    if (tag > 127)
      fail($sformatf("read ID %0d out of the pool of 128", tag));
    else if (id_busy[tag])
      fail($sformatf("read ID %0d reused before its line was delivered", tag));
    else begin
      id_busy[tag] = 1;
      ids_in_use++;
      if (ids_in_use > ids_peak)
        ids_peak = ids_in_use;
    end
    last_read_accept[addr] = now;
    if (entry.scrub && expect_scrub_only) begin
      if (scrub_seen) begin
        if (addr != ref_scrub_next(scrub_last_addr))
          fail($sformatf("scrub read of %08h, expected %08h after %08h", addr,
                         ref_scrub_next(scrub_last_addr), scrub_last_addr));
        if (sch_ready_pct == 100 && !sch_hold && now - scrub_last_accept < cfg_scrub_interval - 1)
          fail($sformatf("scrub reads %0d cycles apart, interval %0d", now - scrub_last_accept,
                         cfg_scrub_interval));
      end
      scrub_seen = 1;
      scrub_last_addr = addr;
      scrub_last_accept = now;
      scrub_reads++;
    end
  end
  if (lane == 0)
    sch_queue_a.push_back(entry);
  else
    sch_queue_b.push_back(entry);
endfunction

function automatic bit bus_fits(int lane, bit write, longint now);
  if (write)
    return now + WR_LAT >= bus_end[lane] + (bus_write[lane] ? 0 : TURNAROUND + 1)
           && now >= last_write_entry[lane] + sch_write_spacing;
  if (sch_read_return > 0)
    return 1;
  return now + 1 >= bus_end[lane] + (bus_write[lane] ? TURNAROUND : 0);
endfunction

function automatic bit eligible(int lane, int index, longint now);
  sch_entry_t entry;
  entry = queue_at(lane, index);
  if (now < entry.not_before)
    return 0;
  if (entry.write && (pair_armed || sch_write_hold))
    return 0;
  if (entry.write && !entry.tag[5] && !is_scrub_write(entry.tag) && sch_host_write_hold[lane])
    return 0;
  for (int j = 0; j < index; j++)
    if (queue_at(lane, j).addr == entry.addr)
      return 0;
  if (!entry.write && writes_in_flight.exists(entry.addr) && writes_in_flight[entry.addr] > 0)
    return 0;
  return 1;
endfunction

// choose the next command of a lane, or -1
function automatic int sch_choose(int lane, longint now);
  int count;
  int pick;
  int candidates [$];
  count = queue_size(lane);
  for (int i = 0; i < count; i++) begin
    if (now - queue_at(lane, i).accepted >= 55) begin
      if (eligible(lane, i, now) && bus_fits(lane, queue_at(lane, i).write, now))
        return i;
      if (eligible(lane, i, now))
        return -1;
    end
  end
  for (int i = 0; i < count; i++)
    if (eligible(lane, i, now) && bus_fits(lane, queue_at(lane, i).write, now))
      candidates.push_back(i);
  if (candidates.size() == 0)
    return -1;
  if (sch_in_order || ($urandom % 100) < 60)
    return candidates[0];
  pick = $urandom % candidates.size();
  return candidates[pick];
endfunction

// read data as the DRAM returns it, errors included
function automatic line_code_t dram_read(logic [31:0] addr);
  line_code_t code;
  int rank;
  rank = addr_rank(addr);
  code = dram_line(addr);
  if (fault_on[rank])
    code = device_error(code, fault_dev[rank]);
  return code;
endfunction

// Writes are held while a pair is armed. The order entries of a scrub
// write-back and of a host write on the other lane then go out in the same
// cycle, so both lanes free a write-buffer slot together.
function automatic void pair_release(longint now);
  int found [2][2];
  sch_entry_t entry;
  for (int lane = 0; lane < 2; lane++) begin
    found[lane][0] = -1;
    found[lane][1] = -1;
  end
  pair_armed = 0;
  for (int lane = 0; lane < 2; lane++)
    for (int i = 0; i < queue_size(lane); i++) begin
      entry = queue_at(lane, i);
      if (!entry.write || entry.tag[5] || !eligible(lane, i, now) || !bus_fits(lane, 1'b1, now))
        continue;
      if (found[lane][is_scrub_write(entry.tag)] < 0)
        found[lane][is_scrub_write(entry.tag)] = i;
    end
  for (int lane = 0; lane < 2; lane++)
    if (found[lane][1] >= 0 && found[1 - lane][0] >= 0) begin
      pair_pick[lane] = found[lane][1];
      pair_pick[1 - lane] = found[1 - lane][0];
      pairs_released[lane]++;
      return;
    end
  pair_armed = 1;
endfunction

logic       next_ord_valid [2];
logic       next_ord_write [2];
logic [9:0] next_ord_tag   [2];

function automatic void sch_issue(int lane, longint now);
  int index;
  sch_entry_t entry;
  launch_t launch;
  write_expect_t expect_entry;
  line_data_t decoded;
  int status;
  int extra;
  next_ord_valid[lane] = 0;
  next_ord_write[lane] = 0;
  next_ord_tag[lane] = $urandom;
  if (!pair_go)
    return;
  index = pair_pick[lane] >= 0 ? pair_pick[lane] : sch_choose(lane, now);
  pair_pick[lane] = -1;
  if (index < 0)
    return;
  entry = queue_at(lane, index);
  queue_remove(lane, index);
  if (entry.delayed_copy && ref_spare_writes > int'(entry.addr[28:0]))
    late_copy_data++;
  next_ord_valid[lane] = 1;
  next_ord_write[lane] = entry.write;
  next_ord_tag[lane] = entry.tag;
  if (entry.write) begin
    slot_queued[lane][entry.tag[5:0]] = 0;
    slots_in_use[lane]--;
    expect_entry.addr = entry.addr;
    expect_entry.tag = entry.tag;
    expect_entry.first_edge = now + WR_LAT;
    if (lane == 0)
      wexp_a.push_back(expect_entry);
    else
      wexp_b.push_back(expect_entry);
    if (writes_in_flight.exists(entry.addr))
      writes_in_flight[entry.addr]++;
    else
      writes_in_flight[entry.addr] = 1;
    bus_end[lane] = now + WR_LAT + 2;
    bus_write[lane] = 1;
    last_write_entry[lane] = now;
  end else begin
    extra = sch_in_order ? 0 : ($urandom % 4 == 0 ? $urandom % 3 : 0);
    launch.code = dram_read(entry.addr);
    launch.id = entry.tag;
    launch.accepted = entry.accepted;
    launch.addr = entry.addr;
    launch.earliest = edge_time(now + 1 + extra) - 0.0005;
    if (sch_read_return > 0 && entry.accepted + sch_read_return > now + 1)
      launch.earliest = edge_time(entry.accepted + sch_read_return) - 0.0005;
    status = decode_line(launch.code, cfg_erase_valid[addr_rank(entry.addr)],
                         cfg_erase_dev[addr_rank(entry.addr)], decoded);
    ref_count_line(entry.addr, status);
    if (entry.scrub && status == STATUS_CORRECTED) begin
      scrub_corrected++;
      scrub_pending[entry.addr] = 1;
    end
    if (entry.scrub && status == STATUS_UNCORRECTABLE)
      scrub_uncorrectable++;
    if (lane == 0)
      launch_a.push_back(launch);
    else
      launch_b.push_back(launch);
    if ((lane == 0 ? launch_a.size() : launch_b.size()) > launch_peak[lane])
      launch_peak[lane] = lane == 0 ? launch_a.size() : launch_b.size();
    bus_end[lane] = now + 3 + extra;
    bus_write[lane] = 0;
  end
endfunction

// ----------------------------------------------------------------------------
// PHY read lanes
// ----------------------------------------------------------------------------

bit         lane_second [2];
launch_t    lane_line [2];
logic [319:0] beat_data [2];
logic       beat_valid [2];

function automatic void lane_beat(int lane);
  launch_t launch;
  bit have;
  have = 0;

  // valid stays low at the first two edges after rclk starts
  if (rclk_start_edges[lane] > 0) begin
    rclk_start_edges[lane]--;
    beat_valid[lane] = 0;
    return;
  end
  if (lane_second[lane]) begin
    beat_data[lane] = lane_line[lane].code[639:320];
    beat_valid[lane] = 1;
    lane_second[lane] = 0;
    last_second_launch[lane] = $realtime;
    second_launch_at[longint'(lane_line[lane].addr)] = $realtime;
    id_busy[lane_line[lane].id] = 0;
    ids_in_use--;
    if (ref_spare_state == 1 && addr_rank(lane_line[lane].addr) == ref_spare_owner)
      copy_read_open.delete(int'(lane_line[lane].addr[28:0]));
    if (edge_index() - lane_line[lane].accepted > READ_RETURN_MAX && started)
      fail($sformatf("bench scheduler returned read ID %0d after %0d cycles", lane_line[lane].id,
                     edge_index() - lane_line[lane].accepted));
    return;
  end
  if (lane == 0 && launch_a.size() > 0 && launch_a[0].earliest <= $realtime) begin
    launch = launch_a.pop_front();
    have = 1;
  end
  if (lane == 1 && launch_b.size() > 0 && launch_b[0].earliest <= $realtime) begin
    launch = launch_b.pop_front();
    have = 1;
  end
  if (have) begin
    lane_line[lane] = launch;
    lane_second[lane] = 1;
    beat_data[lane] = launch.code[319:0];
    beat_valid[lane] = 1;
  end else begin
    beat_valid[lane] = 0;
    if ($urandom % 8 == 0)
      for (int i = 0; i < 10; i++)
        beat_data[lane][32*i +: 32] = $urandom;
  end
endfunction

always @(posedge rclk_a) begin
  real delay;
  lane_beat(0);
  delay = (150 + $urandom % 301) / 1000.0;
  #(delay);
  phy_a_rd_data = beat_data[0];
  phy_a_rd_valid = beat_valid[0];
end

always @(posedge rclk_b) begin
  real delay;
  lane_beat(1);
  delay = (150 + $urandom % 301) / 1000.0;
  #(delay);
  phy_b_rd_data = beat_data[1];
  phy_b_rd_valid = beat_valid[1];
end

// ----------------------------------------------------------------------------
// PHY write lanes
// ----------------------------------------------------------------------------

logic [319:0] first_half [2];
logic [319:0] held_half [2];
longint       write_quiet_until;
int           wclk_edges [2];

function automatic void lane_capture(int lane, logic valid, logic [319:0] data);
  write_expect_t head;
  bit have;
  longint now;
  line_code_t code;
  int form;
  int status;
  line_data_t decoded;
  line_data_t stored;
  now = edge_index();
  wclk_edges[lane]++;
  if (valid && now > write_quiet_until)
    held_half[lane] = data;
  have = 0;
  if (lane == 0 && wexp_a.size() > 0) begin
    head = wexp_a[0];
    have = 1;
  end
  if (lane == 1 && wexp_b.size() > 0) begin
    head = wexp_b[0];
    have = 1;
  end
  if (have && now > head.first_edge + 1) begin
    fail($sformatf("lane %0d: write %03h to %08h not seen at its launch time", lane, head.tag, head.addr));
    if (lane == 0)
      void'(wexp_a.pop_front());
    else
      void'(wexp_b.pop_front());
    return;
  end
  if (have && now == head.first_edge) begin
    if (!valid)
      fail($sformatf("lane %0d: first half of write %03h to %08h missing WR_LAT after its order entry",
                     lane, head.tag, head.addr));
    first_half[lane] = data;
    return;
  end
  if (have && now == head.first_edge + 1) begin
    if (lane == 0)
      void'(wexp_a.pop_front());
    else
      void'(wexp_b.pop_front());
    writes_in_flight[head.addr]--;
    if (!valid) begin
      fail($sformatf("lane %0d: second half of write %03h to %08h missing", lane, head.tag, head.addr));
      return;
    end
    code = {data, first_half[lane]};
    form = line_form(code);
    if (form == FORM_BAD) begin
      fail($sformatf("lane %0d: write to %08h is neither clean nor poisoned", lane, head.addr));
      return;
    end
    if (is_scrub_write(head.tag)) begin
      status = decode_line(dram_line(head.addr), cfg_erase_valid[addr_rank(head.addr)],
                           cfg_erase_dev[addr_rank(head.addr)], stored);
      void'(decode_line(code, 0, 0, decoded));
      if (status == STATUS_UNCORRECTABLE)
        fail($sformatf("uncorrectable line %08h written back by the scrubber", head.addr));
      else if (form != FORM_CLEAN || decoded !== stored)
        fail($sformatf("scrub write-back to %08h does not carry the corrected line", head.addr));
    end
    dram[head.addr] = code;
    return;
  end
  if (valid && now > write_quiet_until)
    fail($sformatf("lane %0d: write data valid with no write ordered (next write %03h to %08h expected from edge %0d)",
                   lane, have ? head.tag : 10'h0, have ? head.addr : 32'h0, have ? head.first_edge : 0));
  if (!valid && started && now > write_quiet_until && data !== held_half[lane])
    fail($sformatf("lane %0d: write data changed while no write is launched", lane));
endfunction

always @(posedge wclk_a) lane_capture(0, phy_a_wr_valid, phy_a_wr_data);
always @(posedge wclk_b) lane_capture(1, phy_b_wr_valid, phy_b_wr_data);

// ----------------------------------------------------------------------------
// Main clock process: sample, check, drive
// ----------------------------------------------------------------------------

logic         sample_rsp_valid;
logic         sample_cmd_ready;
logic         sample_sch_valid;
logic [4:0]   axi_outputs;
logic [4:0]   axi_outputs_last;
logic [31:0]  axi_data_last;
logic [31:0]  axi_data_now;
logic         irq_last;
int           axi_reads_open;
int           axi_writes_open;
mesh_req_t    next_request;
bit           next_busy;
bit           next_sch_ready;

function automatic bit is_cfg_edge(longint index);
  return (index % 2) == cfg_parity;
endfunction

always @(posedge clk_core) begin
  longint now;
  now = edge_index();
  cyc = now;

  // wclk must run through every cycle
  if (started) begin
    for (int lane = 0; lane < 2; lane++)
      if (wclk_edges[lane] != 1)
        fail($sformatf("wclk of lane %0d rose %0d times in one clk_core cycle", lane, wclk_edges[lane]));
  end
  wclk_edges[0] = 0;
  wclk_edges[1] = 0;

  // handshake outputs held off in reset
  if (started && !rst_n) begin
    if (mesh_cmd_ready || mesh_rsp_valid || sch_cmd_valid)
      fail("mesh or scheduler handshake output active during rst_n");
  end
  if (started && (!rst_n || !axi_aresetn)) begin
    if (axi_awready || axi_wready || axi_bvalid || axi_arready || axi_rvalid)
      fail("AXI4-Lite handshake output active during reset");
  end

  // commands stay blocked after release
  if (started && rst_n && now - reset_edge <= RESET_QUIET && mesh_cmd_ready)
    fail($sformatf("mesh_cmd_ready high %0d cycles after rst_n release", now - reset_edge));
  if (started && rst_n && now - reset_edge <= RESET_QUIET && sch_cmd_valid)
    fail($sformatf("sch_cmd_valid high %0d cycles after rst_n release", now - reset_edge));

  // AXI4-Lite outputs change only after clk_cfg edges
  axi_outputs = {axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid};
  axi_data_now = axi_rdata;
  if (started && is_cfg_edge(now) && now > cfg_phase_from + 2 && now - reset_edge > 4
      && now - axi_reset_edge > 4 && rst_n && axi_aresetn) begin
    if (axi_outputs !== axi_outputs_last || irq !== irq_last
        || (axi_rvalid && axi_data_now !== axi_data_last))
      fail("AXI4-Lite outputs changed between clk_cfg edges: clk_cfg is off the phase set by phase_sync");
  end
  if (started && is_cfg_edge(now) && rst_n && axi_aresetn && now > cfg_phase_from + 2) begin
    if (axi_rvalid && axi_reads_open == 0)
      fail("axi_rvalid with no read outstanding");
    if (axi_bvalid && axi_writes_open == 0)
      fail("axi_bvalid with no write outstanding");
  end
  axi_outputs_last = axi_outputs;
  axi_data_last = axi_data_now;
  irq_last = irq;

  // mesh side
  if (started && rst_n && mesh_rsp_valid)
    mesh_response(now, mesh_rsp_data, int'(mesh_rsp_tag), mesh_rsp_poison);
  if (mesh_rsp_valid === 1'bx)
    fail("mesh_rsp_valid unknown");
  next_busy = mesh_busy;
  if (started && rst_n && mesh_busy && mesh_cmd_valid && mesh_cmd_ready) begin
    mesh_accept(now);
    next_busy = 0;
  end
  if (mesh_cmd_ready)
    ready_low_run = 0;
  else
    ready_low_run++;
  if (!next_busy && started && mesh_next(next_request)) begin
    mesh_current = next_request;
    mesh_current_tag = next_request.write ? ($urandom % 4096) : alloc_tag();
    next_busy = 1;
  end
  mesh_busy = next_busy;

  // scheduler side
  if (started && rst_n && sch_cmd_valid && sch_cmd_ready)
    sch_accept(now, sch_cmd_write, sch_cmd_addr, sch_cmd_tag);
  if (sch_cmd_valid === 1'bx && started && rst_n)
    fail("sch_cmd_valid unknown");
  if (pair_armed)
    pair_release(now);
  pair_go = !sch_paired || (sch_choose(0, now) >= 0 && sch_choose(1, now) >= 0);
  sch_issue(0, now);
  sch_issue(1, now);
  next_sch_ready = !sch_hold && (($urandom % 100) < sch_ready_pct)
                   && sch_queue_a.size() < sch_queue_max && sch_queue_b.size() < sch_queue_max;

  // hung-run watchdog
  if (started && mesh_reads.size() > 0 && now - last_response_edge > 4000) begin
    fail($sformatf("no mesh response for 4000 cycles with %0d reads outstanding", mesh_reads.size()));
    last_response_edge = now;
  end

  #(drive_ns);
  mesh_cmd_valid = next_busy;
  if (next_busy) begin
    mesh_cmd = {mesh_current.write, 3'b000, mesh_current_tag[11:0], mesh_current.addr};
    mesh_wdata = mesh_current.write ? mesh_current.data : random_line();
  end
  sch_cmd_ready = next_sch_ready;
  sch_ord_a_valid = next_ord_valid[0];
  sch_ord_a_write = next_ord_write[0];
  sch_ord_a_tag = next_ord_tag[0];
  sch_ord_b_valid = next_ord_valid[1];
  sch_ord_b_write = next_ord_write[1];
  sch_ord_b_tag = next_ord_tag[1];
  if (started && wclk_a !== 1'b0)
    fail("wclk_a is not clk_core inverted");
  if (started && wclk_b !== 1'b0)
    fail("wclk_b is not clk_core inverted");
end

always @(negedge clk_core) begin
  #(drive_ns);
  if (started && (wclk_a !== 1'b1 || wclk_b !== 1'b1))
    fail("wclk is not clk_core inverted");
end

// ----------------------------------------------------------------------------
// AXI4-Lite master on the bench's clk_cfg phase
// ----------------------------------------------------------------------------

task automatic cfg_edge();
  do
    @(posedge clk_core);
  while (!is_cfg_edge(edge_index()));
endtask

task automatic axi_do_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strobe);
  bit address_done;
  bit data_done;
  int waited;
  cfg_edge();
  #(drive_ns);
  axi_awvalid = 1;
  axi_awaddr = addr;
  axi_wvalid = 1;
  axi_wdata = data;
  axi_wstrb = strobe;
  axi_bready = ($urandom % 4) != 0;
  address_done = 0;
  data_done = 0;
  waited = 0;
  while (!(address_done && data_done)) begin
    cfg_edge();
    if (axi_awvalid && axi_awready)
      address_done = 1;
    if (axi_wvalid && axi_wready)
      data_done = 1;
    if (address_done && data_done)
      axi_writes_open++;
    if (axi_bvalid && axi_bready && address_done && data_done)
      break;
    #(drive_ns);
    if (address_done)
      axi_awvalid = 0;
    if (data_done)
      axi_wvalid = 0;
    if (++waited > 200) begin
      fail($sformatf("AXI4-Lite write to %03h not accepted", addr));
      axi_awvalid = 0;
      axi_wvalid = 0;
      return;
    end
  end
  waited = 0;
  while (!(axi_bvalid && axi_bready)) begin
    #(drive_ns);
    axi_awvalid = 0;
    axi_wvalid = 0;
    axi_bready = ($urandom % 4) != 0;
    cfg_edge();
    if (++waited > 200) begin
      fail($sformatf("AXI4-Lite write to %03h got no response", addr));
      #(drive_ns);
      axi_bready = 0;
      return;
    end
  end
  if (axi_bresp != 2'b00)
    fail($sformatf("AXI4-Lite write to %03h answered %0d", addr, axi_bresp));
  #(drive_ns);
  axi_writes_open--;
  axi_awvalid = 0;
  axi_wvalid = 0;
  axi_bready = 0;
endtask

// address phase only, for a read that a reset will cut off
task automatic axi_do_request(logic [11:0] addr);
  int waited;
  cfg_edge();
  #(drive_ns);
  axi_arvalid = 1;
  axi_araddr = addr;
  axi_rready = 0;
  waited = 0;
  forever begin
    cfg_edge();
    if (axi_arvalid && axi_arready)
      break;
    if (++waited > 200) begin
      fail($sformatf("AXI4-Lite read of %03h not accepted", addr));
      break;
    end
  end
  axi_reads_open++;
  #(drive_ns);
  axi_arvalid = 0;
endtask

task automatic axi_do_read(logic [11:0] addr, output logic [31:0] data);
  int waited;
  bit handshake;
  data = 0;
  cfg_edge();
  #(drive_ns);
  axi_arvalid = 1;
  axi_araddr = addr;
  axi_rready = ($urandom % 4) != 0;
  waited = 0;
  handshake = 0;
  forever begin
    cfg_edge();
    if (!handshake && axi_arvalid && axi_arready) begin
      handshake = 1;
      axi_reads_open++;
    end
    if (handshake && axi_rvalid && axi_rready)
      break;
    if (++waited > 300) begin
      fail($sformatf("AXI4-Lite read of %03h got no data", addr));
      #(drive_ns);
      axi_arvalid = 0;
      axi_rready = 0;
      return;
    end
    #(drive_ns);
    if (handshake) begin
      axi_arvalid = 0;
      axi_araddr = $urandom;
    end
    axi_rready = ($urandom % 4) != 0;
  end
  data = axi_rdata;
  if (axi_rresp != 2'b00)
    fail($sformatf("AXI4-Lite read of %03h answered %0d", addr, axi_rresp));
  #(drive_ns);
  axi_reads_open--;
  axi_arvalid = 0;
  axi_rready = 0;
endtask

// One process runs every transfer, so the protocol code is compiled once.
typedef struct {
  int          kind;
  logic [11:0] addr;
  logic [31:0] data;
  logic [3:0]  strobe;
} axi_job_t;

axi_job_t    axi_jobs [$];
logic [31:0] axi_result;
longint      axi_jobs_issued;
longint      axi_jobs_done;

initial begin
  axi_job_t job;
  logic [31:0] value;
  axi_jobs_issued = 0;
  axi_jobs_done = 0;
  forever begin
    wait (axi_jobs.size() > 0);
    job = axi_jobs.pop_front();
    value = 0;
    case (job.kind)
      0: axi_do_read(job.addr, value);
      1: axi_do_write(job.addr, job.data, job.strobe);
      default: axi_do_request(job.addr);
    endcase
    axi_result = value;
    axi_jobs_done++;
  end
end

task automatic axi_run(int kind, logic [11:0] addr, logic [31:0] data, logic [3:0] strobe,
                      output logic [31:0] result);
  axi_job_t job;
  longint ticket;
  job.kind = kind;
  job.addr = addr;
  job.data = data;
  job.strobe = strobe;
  axi_jobs.push_back(job);
  axi_jobs_issued++;
  ticket = axi_jobs_issued;
  wait (axi_jobs_done >= ticket);
  result = axi_result;
endtask

task automatic axi_read(logic [11:0] addr, output logic [31:0] data);
  axi_run(0, addr, 0, 4'hF, data);
endtask

task automatic axi_write(logic [11:0] addr, logic [31:0] data);
  logic [31:0] unused;
  axi_run(1, addr, data, 4'hF, unused);
endtask

task automatic axi_write_strobe(logic [11:0] addr, logic [31:0] data, logic [3:0] strobe);
  logic [31:0] unused;
  axi_run(1, addr, data, strobe, unused);
endtask

task automatic axi_read_request(logic [11:0] addr);
  logic [31:0] unused;
  axi_run(2, addr, 0, 4'hF, unused);
endtask

task automatic axi_expect(logic [11:0] addr, logic [31:0] expected, string what);
  logic [31:0] value;
  axi_read(addr, value);
  if (value !== expected)
    fail($sformatf("%s: register %03h reads %08h, expected %08h", what, addr, value, expected));
endtask

// ----------------------------------------------------------------------------
// Configuration through the registers, mirrored in the model
// ----------------------------------------------------------------------------

task automatic set_ctrl(bit scrub, bit spare, int spare_rank, int rank_lines_log2);
  cfg_scrub_enable = scrub;
  cfg_spare_enable = spare;
  cfg_spare_rank = spare_rank;
  cfg_rank_lines_log2 = rank_lines_log2;
  axi_write(REG_CTRL, {19'd0, rank_lines_log2[4:0], 3'd0, spare_rank[2:0], spare, scrub});
endtask

task automatic set_scrub(int interval, int limit);
  cfg_scrub_interval = interval;
  cfg_scrub_limit = limit;
  axi_write(REG_SCRUB_INTERVAL, interval);
  axi_write(REG_SCRUB_LIMIT, limit);
endtask

task automatic set_threshold(int rank, int value);
  cfg_threshold[rank] = value;
  axi_write(REG_THRESHOLD + 4 * rank, value);
endtask

task automatic set_erase(int rank, bit valid, int dev);
  cfg_erase_valid[rank] = valid;
  cfg_erase_dev[rank] = dev;
  axi_write(REG_ERASE + 4 * rank, {27'd0, valid, dev[3:0]});
endtask

task automatic kick_migration(int rank);
  ref_start_migration(rank);
  axi_write(REG_MIGRATE, {28'd0, 1'b1, rank[2:0]});
endtask

// ----------------------------------------------------------------------------
// Test helpers
// ----------------------------------------------------------------------------

task automatic wait_cycles(int count);
  repeat (count) @(posedge clk_core);
endtask

function automatic void default_policy();
  gen_on = 0;
  gen_read_pct = 70;
  gen_rate_pct = 60;
  gen_alternate = 0;
  gen_ranks = 8'h0F;
  gen_line_lo = 0;
  gen_line_hi = 1023;
  gen_near_pct = 0;
  gen_near_rank = 0;
  gen_bank = -1;
  sch_ready_pct = 85;
  sch_hold = 0;
  sch_in_order = 0;
  sch_long_pct = 0;
  sch_extra_max = 6;
  sch_min_wait = 2;
  sch_queue_max = 16;
  sch_write_wait = 0;
  sch_write_hold = 0;
  sch_host_write_hold[0] = 0;
  sch_host_write_hold[1] = 0;
  sch_write_spacing = 0;
  sch_paired = 0;
  sch_read_return = 0;
  pair_armed = 0;
  expect_scrub_only = 0;
endfunction

// the phase_sync pulse is driven for one cycle after edge P
task automatic pulse_phase_sync();
  longint pulse_edge;
  @(posedge clk_core);
  pulse_edge = edge_index();
  #(drive_ns);
  phase_sync = 1;
  @(posedge clk_core);
  #(drive_ns);
  phase_sync = 0;
  cfg_parity = int'((pulse_edge + CFG_SYNC_EDGES) % 2);
  cfg_phase_from = pulse_edge + CFG_SYNC_EDGES;
endtask

function automatic void model_reset();
  cfg_reset();
  ref_counts_reset();
  for (int i = 0; i < 128; i++)
    id_busy[i] = 0;
  ids_in_use = 0;
  slots_in_use[0] = 0;
  slots_in_use[1] = 0;
  for (int i = 0; i < 64; i++) begin
    slot_queued[0][i] = 0;
    slot_queued[1][i] = 0;
  end
  scrub_pending.delete();
  scrub_seen = 0;
  axi_reads_open = 0;
  axi_writes_open = 0;
endfunction

// what rst_n loses: queued commands, buffered writes, outstanding reads
function automatic void reset_asserted();
  longint now;
  now = edge_index();
  sch_queue_a.delete();
  sch_queue_b.delete();
  wexp_a.delete();
  wexp_b.delete();
  writes_in_flight.delete();
  copy_read_open.delete();
  write_quiet_until = now + 3;
  held_half[0] = 0;
  held_half[1] = 0;
  foreach (last_write_edge[addr])
    if (now - last_write_edge[addr] < 2000)
      ref_unknown[addr] = 1;
  foreach (mesh_reads[tag]) begin
    host_reads_to[mesh_reads[tag].addr]--;
    line_done_seq[mesh_reads[tag].addr] = line_issue_seq[mesh_reads[tag].addr];
  end
  mesh_reads.delete();
  mesh_queue.delete();
  mesh_busy = 0;
  gen_on = 0;
endfunction

task automatic core_reset(int length, bit sync_pulse);
  rst_n = 0;
  reset_asserted();
  wait_cycles(length / 2);
  if (sync_pulse)
    pulse_phase_sync();
  wait_cycles(length - length / 2);
  #(0.3 * period_ns);
  model_reset();
  rst_n = 1;
  reset_edge = edge_index() + 1;
endtask

task automatic wait_ready_after_reset();
  int waited;
  waited = 0;
  while (!mesh_cmd_ready && waited < 2000) begin
    @(posedge clk_core);
    waited++;
  end
  if (!mesh_cmd_ready)
    fail("mesh_cmd_ready never rose after reset");
endtask

task automatic quiesce(int settle);
  int waited;
  gen_on = 0;
  waited = 0;
  while ((mesh_queue.size() > 0 || mesh_busy || mesh_reads.size() > 0 || sch_queue_a.size() > 0
          || sch_queue_b.size() > 0 || launch_a.size() > 0 || launch_b.size() > 0
          || wexp_a.size() > 0 || wexp_b.size() > 0 || ref_spare_state == 1) && waited < 60000) begin
    @(posedge clk_core);
    waited++;
  end
  if (waited >= 60000)
    fail($sformatf("traffic did not drain: %0d mesh reads, %0d/%0d queued, spare state %0d",
                   mesh_reads.size(), sch_queue_a.size(), sch_queue_b.size(), ref_spare_state));
  wait_cycles(settle);
  // a late command from the block restarts the wait
  if (sch_queue_a.size() > 0 || sch_queue_b.size() > 0 || wexp_a.size() > 0 || wexp_b.size() > 0)
    quiesce(settle);
endtask

// error on devices of the line where the host line lives now
function automatic void inject(logic [31:0] addr, int dev_first, int dev_second, bit poison_sign);
  logic [31:0] where;
  line_code_t code;
  line_data_t data;
  int status;
  where = ref_physical(addr);
  code = dram_line(where);
  if (poison_sign)
    code = encode_line(ref_line(addr), 1'b1);
  if (dev_first >= 0)
    code = device_error(code, dev_first);
  if (dev_second >= 0)
    code = device_error(code, dev_second);
  dram[where] = code;
  status = ref_stored_status(addr, data);
  ref_poison[addr] = (status == STATUS_UNCORRECTABLE);
  if (status != STATUS_UNCORRECTABLE && data !== ref_line(addr))
    fail($sformatf("bench set-up: error pattern on %08h is miscorrected", addr));
endfunction

task automatic check_counts(int first_rank, int last_rank);
  logic [31:0] value;
  for (int rank = first_rank; rank <= last_rank; rank++)
    for (int bank = 0; bank < 32; bank++) begin
      axi_read(REG_COUNT + 4 * (rank * 32 + bank), value);
      if (value !== ref_count[rank * 32 + bank])
        fail($sformatf("COUNT rank %0d bank %0d reads %0d, model %0d", rank, bank, value,
                       ref_count[rank * 32 + bank]));
    end
  axi_expect(REG_CORRECTED, ref_corrected[31:0], "CORRECTED_COUNT");
  axi_expect(REG_UNCORRECTABLE, ref_uncorrectable[31:0], "UNCORRECTABLE_COUNT");
endtask

// every host line the run touched, read from the DRAM contents
task automatic audit();
  line_data_t data;
  int status;
  int checked;
  checked = 0;
  foreach (ref_data[addr]) begin
    if (ref_line_unknown(addr))
      continue;
    status = ref_stored_status(addr, data);
    checked++;
    if ((status == STATUS_UNCORRECTABLE) != ref_line_poison(addr))
      fail($sformatf("memory audit: line %08h status %0d, poison expected %0d", addr, status,
                     ref_line_poison(addr)));
    else if (status != STATUS_UNCORRECTABLE && data !== ref_data[addr])
      fail($sformatf("memory audit: line %08h (at %08h) holds other data", addr, ref_physical(addr)));
  end
  $display("audit: %0d written lines match the model", checked);
endtask

task automatic wait_responses();
  int waited;
  waited = 0;
  while ((mesh_queue.size() > 0 || mesh_busy || mesh_reads.size() > 0) && waited < 20000) begin
    @(posedge clk_core);
    waited++;
  end
endtask

// ----------------------------------------------------------------------------
// Tests
// ----------------------------------------------------------------------------

`include "lathe_ras_tests.svh"

// ----------------------------------------------------------------------------
// Run control
// ----------------------------------------------------------------------------

initial begin
  longint limit_ns;
  int merged;
  errors = 0;
  started = 0;
  cyc = 0;
  gf_init();
  cfg_reset();
  ref_counts_reset();
  default_policy();
  for (int r = 0; r < 8; r++) begin
    fault_on[r] = 0;
    fault_dev[r] = 0;
  end
  cfg_parity = 0;
  cfg_phase_from = 1 << 30;
  reset_edge = 0;
  axi_reset_edge = 0;
  window_start = 1 << 40;
  window_end = 1 << 40;
  window_lines = 0;
  latency_max = 0;
  latency_armed = 0;
  line_latency_max = 0;
  line_latency_armed = 0;
  trigger_read_armed = 0;
  trigger_write_armed = 0;
  trigger_read_delay = 0;
  next_tag = 0;
  mesh_busy = 0;
  write_quiet_until = 0;
  held_half[0] = 0;
  held_half[1] = 0;
  bus_end[0] = 0;
  bus_end[1] = 0;
  last_write_entry[0] = 0;
  last_write_entry[1] = 0;
  bus_write[0] = 0;
  bus_write[1] = 0;
  lane_second[0] = 0;
  lane_second[1] = 0;
  beat_valid[0] = 0;
  beat_valid[1] = 0;
  next_ord_valid[0] = 0;
  next_ord_valid[1] = 0;
  next_ord_write[0] = 0;
  next_ord_write[1] = 0;
  next_ord_tag[0] = 0;
  next_ord_tag[1] = 0;
  scrub_reads = 0;
  late_copy_data = 0;
  scrub_corrected = 0;
  scrub_uncorrectable = 0;
  copy_reads_seen = 0;
  copy_delay_armed = 0;
  copy_delay_cycles = 60;
  spare_race_armed = 0;
  axi_reads_open = 0;
  axi_writes_open = 0;
  scrub_writebacks = 0;
  scrub_cancels = 0;
  ids_in_use = 0;
  ids_peak = 0;
  slots_in_use[0] = 0;
  slots_in_use[1] = 0;
  slots_peak[0] = 0;
  slots_peak[1] = 0;
  race_scrub_spare = 0;
  pair_armed = 0;
  pair_pick[0] = -1;
  pair_pick[1] = -1;
  pairs_released[0] = 0;
  pairs_released[1] = 0;
  launch_peak[0] = 0;
  launch_peak[1] = 0;

  // rst_n falls after time 0, so that a simulation that starts from random
  // values also clears the reset synchronizer of a stopped rclk
  rst_n = 1;
  axi_aresetn = 0;
  phase_sync = 0;
  test_mode = 0;
  scan_en = 0;
  scan_in = 0;
  mesh_cmd_valid = 0;
  mesh_cmd = 0;
  mesh_wdata = 0;
  sch_cmd_ready = 0;
  sch_ord_a_valid = 0;
  sch_ord_a_write = 0;
  sch_ord_a_tag = 0;
  sch_ord_b_valid = 0;
  sch_ord_b_write = 0;
  sch_ord_b_tag = 0;
  phy_a_rd_data = 0;
  phy_b_rd_data = 0;
  phy_a_rd_valid = 0;
  phy_b_rd_valid = 0;
  axi_awvalid = 0;
  axi_awaddr = 0;
  axi_wvalid = 0;
  axi_wdata = 0;
  axi_wstrb = 0;
  axi_bready = 0;
  axi_arvalid = 0;
  axi_araddr = 0;
  axi_rready = 0;
  #1 rst_n = 0;

  if (!$value$plusargs("test=%s", test_name))
    test_name = "workload";
  limit_ns = 400000;

  fork
    begin
      #(limit_ns * 1.0);
      fail($sformatf("watchdog: run %s still going after %0d ns", test_name, limit_ns));
      $display("BENCH FAIL");
      $finish;
    end
  join_none

  // power-up: phase_sync inside the reset, both resets released
  wait_cycles(4);
  started = 1;
  pulse_phase_sync();
  wait_cycles(6);
  #(0.37 * period_ns);
  rst_n = 1;
  reset_edge = edge_index() + 1;
  wait_cycles(3);
  #(0.21 * period_ns);
  axi_aresetn = 1;
  axi_reset_edge = edge_index() + 1;
  wait_ready_after_reset();

  case (test_name)
    "workload":      test_workload();
    "latency":       begin test_latency(); test_order_backlog(); end
    "ecc":           test_ecc();
    "scrub":         test_scrub();
    "migrate":       test_migrate();
    "migrate_race":  test_migrate_race();
    "count_storm":   test_count_storm();
    "count_drain":   test_count_drain();
    "reset_core":    begin test_rclk_restart(); test_reset_core(); end
    "reset_axi":     test_reset_axi();
    "csr":           test_csr();
    "phase_sync":    test_phase_sync();
    "rclk_restart":  test_rclk_restart();
    "order_backlog": test_order_backlog();
    default:         fail($sformatf("unknown test %s", test_name));
  endcase

  quiesce(50);
  if (mesh_reads.size() != 0)
    fail($sformatf("%0d host reads never returned", mesh_reads.size()));
  foreach (scrub_pending[addr])
    fail($sformatf("corrected scrub line %08h neither written back nor cancelled by a write", addr));
  $display("run %s: %0d mesh commands, %0d responses, %0d scheduler reads, %0d writes, %0d spare writes",
           test_name, mesh_accepts, mesh_responses, sch_reads, sch_writes, spare_writes_seen);
  $display("scrub: %0d reads, %0d write-backs, %0d cancelled by writes, %0d raced with spare writes",
           scrub_reads, scrub_writebacks, scrub_cancels, race_scrub_spare);
  merged = 0;
  foreach (owner_writes[addr])
    merged += owner_writes[addr];
  $display("migration: %0d host writes merged, %0d copy reads returned after their spare write",
           merged, late_copy_data);
  if (errors == 0)
    $display("BENCH PASS");
  else
    $display("BENCH FAIL");
  $finish;
end

endmodule
