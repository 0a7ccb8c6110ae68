// ============================================================================
// lathe_ras_tests.svh    Test sequences of the lathe_ras testbench
// ============================================================================

// ----------------------------------------------------------------------------
// Shared sequences
// ----------------------------------------------------------------------------

task automatic wait_until_scrub_read(int count_before, int limit);
  int waited;
  waited = 0;
  while (scrub_reads == count_before && waited < limit) begin
    @(posedge clk_core);
    waited++;
  end
  if (scrub_reads == count_before)
    fail($sformatf("no scrub read within %0d cycles", limit));
endtask

// the patrol reads on with the host idle
task automatic expect_patrol(string after);
  int reads_before;
  expect_scrub_only = 1;
  scrub_seen = 0;
  set_scrub(8, 15);
  set_ctrl(1, 0, 0, 29);
  reads_before = scrub_reads;
  wait_cycles(600);
  if (scrub_reads - reads_before < 6)
    fail($sformatf("patrol stopped after %s: %0d scrub reads in 600 idle cycles at an interval of 8",
                   after, scrub_reads - reads_before));
  set_ctrl(0, 0, 0, 29);
  quiesce(80);
  expect_scrub_only = 0;
endtask

// host lines of a rank, all lines of the configured size
task automatic read_rank(int rank, int lines);
  for (int line = 0; line < lines; line++)
    host_read(make_addr(rank, line));
  wait_responses();
endtask

task automatic expect_irq(bit level, int limit, string what);
  int waited;
  waited = 0;
  while (irq !== level && waited < limit) begin
    @(posedge clk_core);
    waited++;
  end
  if (irq !== level)
    fail($sformatf("irq not %0d %s", level, what));
endtask

// lines whose status depends on the erasure of their rank
function automatic void refresh_rank(int rank);
  line_data_t data;
  int status;
  foreach (dram[where]) begin
    if (addr_rank(where) != rank)
      continue;
    status = decode_line(dram[where], cfg_erase_valid[rank], cfg_erase_dev[rank], data);
    ref_poison[where] = (status == STATUS_UNCORRECTABLE);
  end
endfunction

task automatic measure_window(int settle, int length, output longint lines, output longint cycles);
  wait_cycles(settle);
  window_lines = 0;
  window_start = edge_index() + 1;
  window_end = window_start + length;
  wait_cycles(length + 2);
  lines = window_lines;
  cycles = window_end - window_start;
  window_start = 1 << 40;
  window_end = 1 << 40;
endtask

function automatic void full_rate_reads(bit [7:0] ranks, int line_hi);
  gen_on = 1;
  gen_read_pct = 100;
  gen_rate_pct = 100;
  gen_alternate = 1;
  gen_ranks = ranks;
  gen_line_lo = 0;
  gen_line_hi = line_hi;
  sch_ready_pct = 100;
  sch_in_order = 1;
  sch_extra_max = 0;
  sch_min_wait = 1;
endfunction

// ----------------------------------------------------------------------------
// workload: streaming reads on both lanes, writes and scrub
// ----------------------------------------------------------------------------

task automatic test_workload();
  longint lines;
  longint cycles;
  set_scrub(200, 255);
  set_ctrl(1, 0, 0, 29);
  for (int i = 0; i < 48; i++)
    inject(make_addr(i % 4, 20 * i + $urandom % 16), $urandom % 10, -1, 0);

  // mixed traffic
  gen_on = 1;
  gen_read_pct = 70;
  gen_rate_pct = 80;
  gen_ranks = 8'h0F;
  gen_line_lo = 0;
  gen_line_hi = 1023;
  sch_ready_pct = 90;
  wait_cycles(2500);

  // steady read stream
  full_rate_reads(8'h0F, 1023);
  measure_window(300, 2000, lines, cycles);
  $display("FIGURE read_lines %0d", lines);
  $display("FIGURE read_cycles %0d", cycles);

  // back to a mix
  default_policy();
  gen_on = 1;
  gen_ranks = 8'h0F;
  gen_rate_pct = 70;
  wait_cycles(1000);
  quiesce(100);

  // every write slot and most read IDs of both lanes taken, because the
  // scheduler keeps each command for a long time
  default_policy();
  gen_on = 1;
  gen_read_pct = 0;
  gen_rate_pct = 100;
  gen_alternate = 1;
  gen_line_hi = 4095;
  sch_ready_pct = 100;
  sch_extra_max = 0;
  sch_write_wait = 320;
  sch_queue_max = 64;
  wait_cycles(500);
  quiesce(20);
  gen_on = 1;
  gen_read_pct = 100;
  gen_rate_pct = 90;
  sch_in_order = 1;
  sch_min_wait = 75;
  wait_cycles(400);
  default_policy();
  quiesce(100);
  $display("pressure: at most %0d read IDs, %0d and %0d write slots held by the scheduler", ids_peak,
           slots_peak[0], slots_peak[1]);
  fill_between_launches(1);
  fill_between_launches(0);
  every_write_slot(0);
  every_write_slot(1);
  audit();
  axi_expect(REG_CORRECTED, ref_corrected[31:0], "CORRECTED_COUNT");
  axi_expect(REG_UNCORRECTABLE, ref_uncorrectable[31:0], "UNCORRECTABLE_COUNT");
endtask

// A host write fills its slot in the first two cycles that launches leave
// its buffer port free, also when only one cycle in three is free. Write
// entries held in the scheduler are let go one every three cycles as the
// write arrives, and it must reach the scheduler long before they end.
task automatic fill_between_launches(int lane);
  int waited;
  logic [31:0] target;
  default_policy();
  sch_ready_pct = 100;
  sch_extra_max = 0;
  sch_queue_max = 64;
  sch_write_hold = 1;
  for (int i = 0; i < 28; i++)
    host_write(make_addr(6, 2 * (700 + 40 * lane + i) + lane), random_line());
  waited = 0;
  while (slots_in_use[lane] < 28 && waited < 2000) begin
    @(posedge clk_core);
    waited++;
  end
  if (slots_in_use[lane] < 28)
    fail($sformatf("only %0d of 28 writes of lane %0d reached the scheduler", slots_in_use[lane], lane));
  target = make_addr(6, 2 * (800 + lane) + lane);
  trigger_write_addr = target;
  trigger_write_armed = 1;
  sch_write_spacing = 3;
  host_write(target, random_line());
  sch_write_hold = 0;
  waited = 0;
  while (trigger_write_armed && waited < 200) begin
    @(posedge clk_core);
    waited++;
  end
  if (waited > 40)
    fail($sformatf("host write to %08h took %0d cycles to reach the scheduler while launches left its buffer port free one cycle in three",
                   target, waited));
  else
    $display("fill between launches on lane %0d: write at the scheduler after %0d cycles", lane, waited);
  trigger_write_armed = 0;
  quiesce(40);
  default_policy();
endtask

// Slots 0 to 30 of a lane all take host writes while the scheduler holds
// every write entry.
task automatic every_write_slot(int lane);
  int waited;
  default_policy();
  sch_ready_pct = 100;
  sch_extra_max = 0;
  sch_queue_max = 64;
  sch_write_hold = 1;
  for (int i = 0; i < 31; i++)
    host_write(make_addr(6, 2 * (900 + 40 * lane + i) + lane), random_line());
  waited = 0;
  while (slots_in_use[lane] < 31 && waited < 1000) begin
    @(posedge clk_core);
    waited++;
  end
  if (slots_in_use[lane] < 31)
    fail($sformatf("only %0d of 31 writes of lane %0d reached the scheduler while it held every write",
                   slots_in_use[lane], lane));
  sch_write_hold = 0;
  quiesce(40);
  default_policy();
endtask

// ----------------------------------------------------------------------------
// latency: single reads over a sweep of rclk phases
// ----------------------------------------------------------------------------

task automatic test_latency();
  logic [31:0] addr;
  for (int step = 0; step < 20; step++) begin
    for (int lane = 0; lane < 2; lane++) begin
      for (int repeat_read = 0; repeat_read < 2; repeat_read++) begin
        addr = make_addr(step % 8, 64 * step + 4 * repeat_read + lane);
        if (repeat_read == 1)
          inject(addr, (step + lane) % 10, -1, 0);
        latency_armed = 1;
        host_read(addr);
        wait_responses();
        latency_armed = 0;
        wait_cycles(20);
      end
    end
    rclk_shift_ns[0] = 0.05 * period_ns;
    rclk_shift_ns[1] = 0.05 * period_ns;
    wait_cycles(4);
  end
  $display("FIGURE read_latency_cycles %0d", latency_max);
endtask

// ----------------------------------------------------------------------------
// ecc: every single-device error and every erasure-plus-one pattern
// ----------------------------------------------------------------------------

task automatic test_ecc();
  logic [31:0] addr;
  logic [31:0] value;
  sch_ready_pct = 90;

  // one device in error, no erasure, both lanes
  for (int dev = 0; dev < 10; dev++)
    for (int lane = 0; lane < 2; lane++) begin
      addr = make_addr(1, 64 * dev + 2 * (dev % 8) + lane);
      inject(addr, dev, -1, 0);
      host_read(addr);
    end
  wait_responses();

  // failed device marked, then it alone, it plus one more, and one more alone
  for (int failed = 0; failed < 10; failed++) begin
    quiesce(10);
    set_erase(2, 1, failed);
    refresh_rank(2);
    for (int other = 0; other < 10; other++) begin
      addr = make_addr(2, 256 * failed + 2 * other + (other + failed) % 2);
      if (other == failed)
        inject(addr, failed, -1, 0);
      else
        inject(addr, failed, other, 0);
      host_read(addr);
      if (other != failed) begin
        addr = make_addr(2, 256 * failed + 64 + 2 * other + other % 2);
        inject(addr, other, -1, 0);
        host_read(addr);
      end
    end
    wait_responses();

    // a host write clears the line
    addr = make_addr(2, 256 * failed + 2 * ((failed + 1) % 10) + (failed + 1 + failed) % 2);
    host_write(addr, random_line());
    host_read(addr);
    wait_responses();
  end
  quiesce(10);
  set_erase(2, 0, 0);
  refresh_rank(2);

  // poison signature and the line written over it
  for (int i = 0; i < 4; i++) begin
    addr = make_addr(3, 100 + i);
    inject(addr, -1, -1, 1);
    host_read(addr);
  end
  wait_responses();
  host_write(make_addr(3, 100), random_line());
  host_read(make_addr(3, 100));
  wait_responses();

  // counts and the uncorrectable event
  quiesce(40);
  check_counts(1, 3);
  axi_read(REG_IRQ_STATUS, value);
  if (value[2] !== 1'b1)
    fail("IRQ_STATUS.uncorrectable not set after uncorrectable reads");
  if (irq !== 1'b0)
    fail("irq raised with IRQ_ENABLE clear");
  axi_write(REG_IRQ_ENABLE, 32'h4);
  expect_irq(1, 20, "with uncorrectable status enabled");
  axi_write(REG_IRQ_STATUS, 32'h4);
  expect_irq(0, 20, "after IRQ_STATUS.uncorrectable was cleared");
  axi_expect(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after clearing");
  audit();
endtask

// ----------------------------------------------------------------------------
// scrub: interval, walk, write-back, cancel by host writes
// ----------------------------------------------------------------------------

task automatic test_scrub();
  logic [31:0] addr;
  logic [31:0] target;
  line_data_t data;
  int first_count;
  int corrected_lines [$];
  int status;
  int writebacks_before;
  int corrected_before;

  // errors on the patrol's lines: correctable, and uncorrectable in ranks 5 and 6
  set_erase(5, 1, 3);
  for (int rank = 0; rank < 8; rank++)
    for (int line = 0; line < 16; line++) begin
      addr = make_addr(rank, line);
      if (rank == 5 && line % 4 == 1)
        inject(addr, 3, 8, 0);
      else if (rank == 6 && line % 5 == 2)
        inject(addr, -1, -1, 1);
      else if (rank == 5 && line % 4 == 2)
        inject(addr, 3, -1, 0);
      else if (rank != 5 && ($urandom % 3) == 0)
        inject(addr, $urandom % 10, -1, 0);
    end

  // one patrol pass over 8 ranks of 16 lines, scheduler always ready
  sch_ready_pct = 100;
  sch_extra_max = 3;
  expect_scrub_only = 1;
  set_scrub(40, 15);
  set_ctrl(1, 0, 0, 29);
  first_count = scrub_reads;
  while (scrub_reads < first_count + 130) begin
    wait_until_scrub_read(scrub_reads, 400);
    if (errors > 0)
      break;
  end
  set_ctrl(0, 0, 0, 29);
  quiesce(60);
  if (scrub_writebacks != scrub_corrected)
    fail($sformatf("%0d corrected scrub lines but %0d write-backs", scrub_corrected, scrub_writebacks));
  if (scrub_uncorrectable == 0)
    fail("the patrol met no uncorrectable line");
  for (int rank = 0; rank < 8; rank++)
    for (int line = 0; line < 16; line++) begin
      addr = make_addr(rank, line);
      status = decode_line(dram_line(addr), cfg_erase_valid[rank], cfg_erase_dev[rank], data);
      if (status == STATUS_CORRECTED)
        fail($sformatf("line %08h still holds a corrected error after the patrol", addr));
    end
  axi_expect(REG_CORRECTED, ref_corrected[31:0], "CORRECTED_COUNT after the patrol");
  axi_expect(REG_UNCORRECTABLE, ref_uncorrectable[31:0], "UNCORRECTABLE_COUNT after the patrol");

  // host writes racing the write-back of each scrubbed line
  set_scrub(16, 15);
  set_ctrl(1, 0, 0, 29);
  sch_ready_pct = 100;
  for (int offset = 0; offset < 28; offset++) begin
    wait_until_scrub_read(scrub_reads, 400);
    target = ref_scrub_next(scrub_last_addr);
    if (ref_line_poison(target))
      continue;
    inject(target, $urandom % 10, -1, 0);
    trigger_read_addr = target;
    trigger_read_delay = (offset % 3 == 0) ? 0 : $urandom % 12;
    trigger_read_armed = 1;
    while (trigger_read_armed && errors == 0)
      @(posedge clk_core);
    wait_cycles(offset);
    host_write(target, random_line());
  end
  set_ctrl(0, 0, 0, 29);
  quiesce(60);
  $display("scrub race: %0d write-backs cancelled", scrub_cancels);
  if (scrub_cancels == 0)
    fail("no scrub write-back was cancelled by a host write");
  scrub_slot_pairs();
  scrub_held_writeback();

  // read and write turnaround on lanes busy with write-backs
  expect_scrub_only = 0;
  for (int rank = 0; rank < 4; rank++)
    for (int line = 0; line < 16; line++)
      if (!ref_line_poison(make_addr(rank, line)))
        inject(make_addr(rank, line), $urandom % 10, -1, 0);
  set_scrub(4, 15);
  set_ctrl(1, 0, 0, 29);
  gen_on = 1;
  gen_read_pct = 60;
  gen_rate_pct = 70;
  gen_ranks = 8'h0F;
  gen_line_lo = 0;
  gen_line_hi = 47;
  sch_ready_pct = 90;
  sch_extra_max = 6;
  wait_cycles(3000);
  gen_on = 0;
  set_ctrl(0, 0, 0, 29);
  quiesce(80);
  expect_patrol("mixed host traffic");

  // write-backs waiting next to host reads of other lines, which have no
  // writes to cancel them, so every corrected line must be written back
  for (int rank = 0; rank < 8; rank++)
    for (int line = 0; line < 16; line++)
      if (rank != 5 && !ref_line_poison(make_addr(rank, line)))
        inject(make_addr(rank, line), $urandom % 10, -1, 0);
  writebacks_before = scrub_writebacks;
  corrected_before = scrub_corrected;
  expect_scrub_only = 1;
  scrub_seen = 0;
  set_scrub(8, 15);
  set_ctrl(1, 0, 0, 29);
  gen_on = 1;
  gen_read_pct = 100;
  gen_rate_pct = 35;
  gen_line_lo = 64;
  gen_line_hi = 1023;
  sch_ready_pct = 100;
  sch_extra_max = 3;
  wait_cycles(1200);
  gen_on = 0;
  wait_responses();
  if (scrub_writebacks - writebacks_before < 4)
    fail($sformatf("%0d scrub write-backs in 1200 cycles of host reads at 35%%",
                   scrub_writebacks - writebacks_before));
  set_ctrl(0, 0, 0, 29);
  quiesce(80);
  expect_patrol("host reads");
  if (scrub_writebacks - writebacks_before != scrub_corrected - corrected_before)
    fail($sformatf("%0d corrected scrub lines but %0d write-backs next to host reads",
                   scrub_corrected - corrected_before, scrub_writebacks - writebacks_before));
  $display("scrub under host reads: %0d write-backs", scrub_writebacks - writebacks_before);
  check_counts(0, 7);
  audit();
endtask

// Each scrub write-back's order entry goes out in the same cycle as a host
// write's on the other lane, so both lanes free a write-buffer slot at once
// and the scrubber must still see slot 31 freed.
task automatic scrub_slot_pairs();
  int waited;
  int reads_before;
  int released [2];
  for (int rank = 0; rank < 8; rank++)
    for (int line = 0; line < 16; line++)
      if (rank != 5 && !ref_line_poison(make_addr(rank, line)))
        inject(make_addr(rank, line), $urandom % 10, -1, 0);
  expect_scrub_only = 1;
  scrub_seen = 0;
  sch_ready_pct = 100;
  sch_extra_max = 0;
  set_scrub(8, 15);
  set_ctrl(1, 0, 0, 29);
  for (int round = 0; round < 8 && errors == 0; round++) begin
    released = pairs_released;
    pair_armed = 1;
    host_write(make_addr(4, 600 + 4 * round), random_line());
    host_write(make_addr(4, 601 + 4 * round), random_line());
    waited = 0;
    while (pair_armed && waited < 3000) begin
      @(posedge clk_core);
      waited++;
    end
    if (pair_armed) begin
      fail("no scrub write-back met a host write of the other lane");
      pair_armed = 0;
      break;
    end
    reads_before = scrub_reads;
    waited = 0;
    while (scrub_reads == reads_before && waited < 400) begin
      @(posedge clk_core);
      waited++;
    end
    if (scrub_reads == reads_before)
      fail($sformatf("patrol stopped after lane %s freed slot 31 as lane %s freed a host slot",
                     pairs_released[1] != released[1] ? "b" : "a",
                     pairs_released[1] != released[1] ? "a" : "b"));
  end
  set_ctrl(0, 0, 0, 29);
  quiesce(80);
  expect_scrub_only = 0;
  $display("scrub slot pairs: %0d with slot 31 on lane a, %0d on lane b", pairs_released[0],
           pairs_released[1]);
  if (errors == 0 && (pairs_released[0] < 2 || pairs_released[1] < 2))
    fail("both lanes did not each free slot 31 beside a host slot of the other lane");
endtask

// With a limit of 0 the patrol reads line 0 of every rank, so every scrub
// line is on lane a and lands in its slot 31. While a write-back waits for
// its order entry, the next scrub line would land over its data, so the
// patrol must not read on until the write-back has gone.
task automatic scrub_held_writeback();
  int waited;
  int reads_before;
  int writebacks_before;
  int corrected_before;
  for (int rank = 0; rank < 8; rank++)
    if (rank != 5 && !ref_line_poison(make_addr(rank, 0)))
      inject(make_addr(rank, 0), $urandom % 10, -1, 0);
  expect_scrub_only = 1;
  scrub_seen = 0;
  sch_ready_pct = 100;
  sch_extra_max = 0;
  sch_write_hold = 1;
  writebacks_before = scrub_writebacks;
  corrected_before = scrub_corrected;
  set_scrub(8, 0);
  set_ctrl(1, 0, 0, 29);
  waited = 0;
  while (scrub_writebacks == writebacks_before && waited < 2000) begin
    @(posedge clk_core);
    waited++;
  end
  if (scrub_writebacks == writebacks_before)
    fail("no scrub write-back of a line 0 reached the scheduler");
  reads_before = scrub_reads;
  wait_cycles(200);
  if (scrub_reads != reads_before)
    fail($sformatf("patrol read %0d more lines while its write-back waited for its order entry",
                   scrub_reads - reads_before));
  sch_write_hold = 0;
  wait_cycles(200);
  set_ctrl(0, 0, 0, 29);
  quiesce(80);
  expect_scrub_only = 0;
  if (scrub_writebacks - writebacks_before != scrub_corrected - corrected_before)
    fail($sformatf("%0d corrected scrub lines but %0d write-backs on lane a alone",
                   scrub_corrected - corrected_before, scrub_writebacks - writebacks_before));
endtask

// ----------------------------------------------------------------------------
// migrate_race: merges, waiting reads and poisoned copy lines against the copy engine
// ----------------------------------------------------------------------------

task automatic test_migrate_race();
  logic [31:0] value;
  int step;
  int line;
  int offset;
  longint seen;
  int lines;
  int merged;
  int placed [4];

  lines = 1024;
  set_ctrl(0, 1, 7, 10);
  set_erase(2, 1, 4);
  fault_dev[2] = 4;
  fault_on[2] = 1;
  set_threshold(2, 40);

  // lines the copy engine finds uncorrectable
  inject(make_addr(2, 37), 7, -1, 0);
  inject(make_addr(2, 90), 1, -1, 0);
  inject(make_addr(2, 91), 9, -1, 0);
  gen_protect[make_addr(2, 37)] = 1;
  gen_protect[make_addr(2, 90)] = 1;
  gen_protect[make_addr(2, 91)] = 1;

  // host traffic near the copy front
  gen_on = 1;
  gen_read_pct = 60;
  gen_rate_pct = 60;
  gen_ranks = 8'h07;
  gen_line_lo = 0;
  gen_line_hi = lines - 1;
  gen_near_pct = 50;
  gen_near_rank = 2;
  sch_ready_pct = 85;
  sch_long_pct = 5;
  while (ref_spare_state == 0 && errors == 0)
    @(posedge clk_core);

  // two reads ahead of the copy front, then no host traffic until the copy
  // engine has passed their lines
  gen_on = 0;
  wait_responses();
  wait_cycles(10);
  host_read(make_addr(2, 300));
  host_read(make_addr(2, 301));
  wait_responses();
  seen = 0;
  while (copy_read_line < 310 && seen < 2000 && errors == 0) begin
    @(posedge clk_core);
    seen++;
  end
  if (copy_read_line < 310)
    fail($sformatf("copy engine stopped at line %0d with no host traffic", copy_read_line));
  gen_on = 1;

  // racing commands placed against copy reads and spare writes
  step = 0;
  while (ref_spare_state == 1 && errors == 0 && step < 400 && copy_read_line < 200) begin
    offset = step % 7;
    case (step % 5)
      0, 1: begin
        seen = copy_reads_seen;
        while (copy_reads_seen == seen && ref_spare_state == 1)
          @(posedge clk_core);
        line = copy_read_line + 1;
        wait_cycles(offset);
        if (line < lines && !gen_protect.exists(make_addr(2, line))) begin
          if (step % 5 == 0)
            host_write(make_addr(2, line), random_line());
          else
            host_read(make_addr(2, line));
        end
      end
      2: begin
        seen = spare_write_edge;
        while (spare_write_edge == seen && ref_spare_state == 1)
          @(posedge clk_core);
        line = spare_write_line + 1;
        wait_cycles(offset);
        if (line < lines && !gen_protect.exists(make_addr(2, line)))
          host_write(make_addr(2, line), random_line());
      end
      3: begin
        copy_delay_armed = 1;
        seen = copy_reads_seen;
        while (copy_delay_armed && ref_spare_state == 1)
          @(posedge clk_core);
        copy_delay_armed = 0;
        if (!gen_protect.exists(make_addr(2, copy_delayed_line)))
          host_write(make_addr(2, copy_delayed_line), random_line());
      end
      4: begin
        sch_hold = 1;
        wait_cycles(1 + offset);
        sch_hold = 0;
      end
    endcase
    // a merge over one of the poisoned lines
    if (copy_read_line >= 84 && gen_protect.exists(make_addr(2, 91))) begin
      gen_protect.delete(make_addr(2, 91));
      host_write(make_addr(2, 91), random_line());
    end
    step++;
  end

  // Commands placed one at a time at a swept distance and delay from a
  // copy read, so that each meets the next lines' window entry, copy read
  // grant and landing in every order: a write whose first H1 cycle comes
  // just before its line enters the window, a read to a window line whose
  // copy read is not yet granted, a merge followed by a read, and a merge
  // ahead of copy data that lands late.
  gen_on = 0;
  sch_ready_pct = 100;
  sch_long_pct = 0;
  sch_extra_max = 0;
  sch_min_wait = 1;
  for (int kind = 0; kind < 4; kind++)
    placed[kind] = 0;
  for (int round = 0; round < 100 && ref_spare_state == 1 && errors == 0; round++) begin
    int kind;
    int distance;
    logic [31:0] target;
    kind = round % 4;
    distance = 1 + (round / 4) % 4;
    offset = (round / 16) % 6;
    if (kind == 3) begin
      copy_delay_cycles = 2 + 3 * ((round / 4) % 8);
      copy_delay_armed = 1;
      while (copy_delay_armed && ref_spare_state == 1)
        @(posedge clk_core);
      copy_delay_armed = 0;
      line = copy_delayed_line;
    end else begin
      seen = copy_reads_seen;
      while (copy_reads_seen == seen && ref_spare_state == 1)
        @(posedge clk_core);
      line = copy_read_line + distance;
      wait_cycles(offset);
    end
    if (line >= lines - 1)
      break;
    target = make_addr(2, line);
    if (kind == 1) begin
      host_read(target);
    end else begin
      host_write(target, random_line());
      if (kind == 2)
        host_read(target);
    end
    placed[kind]++;
    while ((mesh_queue.size() > 0 || mesh_busy) && errors == 0)
      @(posedge clk_core);
  end
  for (int distance = 4; distance < 16 && ref_spare_state == 1 && errors == 0; distance += 2)
    merge_after_fill(distance);
  copy_delay_cycles = 60;
  gen_on = 0;
  quiesce(60);
  if (ref_spare_state != 2)
    fail("migration of rank 2 did not finish");
  merged = 0;
  foreach (owner_writes[addr])
    merged += owner_writes[addr];
  $display("placed against the copy front: %0d writes, %0d reads, %0d merges then reads, %0d merges ahead of late copy data",
           placed[0], placed[1], placed[2], placed[3]);
  for (int kind = 0; kind < 4; kind++)
    if (placed[kind] < 10)
      fail($sformatf("only %0d commands of kind %0d placed against the copy front", placed[kind], kind));
  if (merged == 0)
    fail("no host write was merged into the copy buffer");

  // the finished rank reads from the spare, poisoned lines stay poisoned
  axi_expect(REG_STATUS, 32'h0000_0022, "STATUS after the migration");
  axi_expect(REG_BOUNDARY + 4 * 2, lines, "BOUNDARY[2] after the migration");
  axi_read(REG_IRQ_STATUS, value);
  if (value[0] !== 1'b1)
    fail("IRQ_STATUS.migrate_done not set");
  if (!ref_line_poison(make_addr(2, 37)) || !ref_line_poison(make_addr(2, 90)))
    fail("bench set-up: poisoned copy lines were overwritten");
  read_rank(2, lines);
  for (int l = 0; l < lines; l++)
    dram[make_addr(2, l)] = encode_line(random_line(), 1'b1);
  fault_on[2] = 0;
  read_rank(2, lines);

  // host traffic on the remapped rank
  gen_on = 1;
  gen_near_pct = 0;
  sch_long_pct = 0;
  wait_cycles(1500);
  quiesce(60);
  audit();
  $display("migrate: %0d copy reads seen, %0d spare writes", copy_reads_seen, spare_writes_seen);
endtask

// A lane b write whose fill waits behind a burst of launches while the copy
// front reaches its line gives its slot back and merges instead. Lane a
// slots 0 to 19 are held meanwhile by writes whose order entries the
// scheduler keeps back, so a free of the wrong lane's slot lets a later
// lane a write reuse a slot before its order entry.
task automatic merge_after_fill(int distance);
  int waited;
  int line;
  int queue_max;
  queue_max = sch_queue_max;
  sch_queue_max = 64;
  sch_in_order = 1;
  sch_host_write_hold[0] = 1;
  sch_host_write_hold[1] = 1;
  for (int i = 0; i < 20; i++)
    host_write(make_addr(3, 2 * (300 + 20 * distance + i)), random_line());
  for (int i = 0; i < 16; i++)
    host_write(make_addr(3, 2 * (700 + 20 * distance + i) + 1), random_line());
  waited = 0;
  while ((slots_in_use[0] < 20 || slots_in_use[1] < 16) && waited < 1000) begin
    @(posedge clk_core);
    waited++;
  end
  if (slots_in_use[0] < 20 || slots_in_use[1] < 16)
    fail($sformatf("bench set-up: %0d and %0d host writes held, 20 and 16 expected", slots_in_use[0],
                   slots_in_use[1]));
  line = (copy_read_line + distance) | 1;
  host_write(make_addr(2, line), random_line());
  sch_host_write_hold[1] = 0;
  wait_cycles(60);
  for (int i = 0; i < 2; i++)
    host_write(make_addr(3, 2 * (500 + 20 * distance + i)), random_line());
  wait_cycles(20);
  sch_host_write_hold[0] = 0;
  sch_in_order = 0;
  sch_queue_max = queue_max;
  wait_cycles(60);
endtask

// ----------------------------------------------------------------------------
// migrate: kick and crossings, last line of a small rank, scrub against spare writes
// ----------------------------------------------------------------------------

task automatic test_migrate();
  logic [31:0] value;
  int lines;
  lines = 32;

  // spare rank 0 holds correctable errors that the patrol will write back
  for (int line = 0; line < lines; line++)
    inject(make_addr(0, line), $urandom % 10, -1, 0);
  fault_dev[3] = 1;
  fault_on[3] = 1;
  fault_dev[5] = 6;
  fault_on[5] = 1;
  set_threshold(3, 2);
  set_threshold(5, 20);
  axi_write(REG_IRQ_ENABLE, 32'h3);
  set_scrub(2, lines - 1);
  spare_race_armed = 1;
  set_ctrl(1, 1, 0, 5);
  kick_migration(2);

  // rank 3 crosses while rank 2 is copied
  while (copy_reads_seen == 0 && errors == 0)
    @(posedge clk_core);
  gen_on = 1;
  gen_read_pct = 80;
  gen_rate_pct = 80;
  gen_ranks = 8'h08;
  gen_line_lo = 0;
  gen_line_hi = lines - 1;
  gen_near_pct = 30;
  gen_near_rank = 2;
  sch_ready_pct = 90;
  while (ref_spare_state == 1 && errors == 0)
    @(posedge clk_core);
  wait_cycles(100);
  quiesce(60);
  spare_race_armed = 0;
  if (ref_spare_state != 2)
    fail("migration of rank 2 did not finish");
  if (!ref_spare_pending[3])
    fail("bench set-up: rank 3 did not cross its threshold during the migration");
  axi_expect(REG_STATUS, 32'h0000_0822, "STATUS after the first migration");
  axi_expect(REG_BOUNDARY + 4 * 2, lines, "BOUNDARY[2] after the last line");
  axi_read(REG_IRQ_STATUS, value);
  if (value[1:0] !== 2'b11)
    fail($sformatf("IRQ_STATUS %08h, migrate_done and pending_set expected", value));
  expect_irq(1, 10, "with migrate_done and pending_set");
  axi_write(REG_IRQ_STATUS, 32'h3);
  expect_irq(0, 20, "after clearing IRQ_STATUS");

  // rank 5 crosses after it: pending again, no copy over the spare
  gen_ranks = 8'h20;
  gen_near_pct = 0;
  gen_on = 1;
  wait_cycles(600);
  quiesce(60);
  axi_expect(REG_STATUS, 32'h0000_2822, "STATUS after the second crossing");
  axi_read(REG_IRQ_STATUS, value);
  if (value[1] !== 1'b1)
    fail("IRQ_STATUS.pending_set not set by the crossing after the migration");
  expect_irq(1, 10, "after the crossing after the migration");

  // rank 2 stays on the spare through its last line
  for (int l = 0; l < lines; l++)
    dram[make_addr(2, l)] = encode_line(random_line(), 1'b1);
  read_rank(2, lines);
  gen_ranks = 8'h04;
  gen_read_pct = 50;
  gen_on = 1;
  wait_cycles(800);
  quiesce(60);
  read_rank(2, lines);
  set_ctrl(0, 1, 0, 5);
  quiesce(60);
  audit();
  $display("spare: %0d scrub write-backs raced a spare write of their line", race_scrub_spare);
endtask

// ----------------------------------------------------------------------------
// count_storm: a correctable error in every line at full rate
// ----------------------------------------------------------------------------

task automatic test_count_storm();
  longint lines;
  longint cycles;
  logic [31:0] value;
  fault_dev[3] = 2;
  fault_on[3] = 1;
  fault_dev[4] = 7;
  fault_on[4] = 1;
  full_rate_reads(8'h18, 4095);
  fork
    measure_window(300, 2000, lines, cycles);
    begin
      for (int i = 0; i < 12; i++) begin
        axi_read(REG_COUNT + 4 * (96 + 5 * i), value);
        if (value > ref_count[96 + 5 * i])
          fail($sformatf("COUNT %0d reads %0d, more than the %0d corrected so far", 96 + 5 * i, value,
                         ref_count[96 + 5 * i]));
        wait_cycles(60);
      end
    end
  join
  if (lines < cycles)
    fail($sformatf("throughput not held under the count storm: %0d lines in %0d cycles", lines, cycles));
  $display("storm: %0d lines in %0d cycles", lines, cycles);

  // both lanes on one rank and bank, so that every increment falls on one
  // pending count
  full_rate_reads(8'h08, 4095);
  gen_bank = 9;
  wait_cycles(400);
  gen_on = 0;
  quiesce(40);
  check_counts(3, 3);

  // the increments of two ranks piled on one pending count, at several
  // phases against the drain slots
  fault_dev[5] = 4;
  fault_on[5] = 1;
  for (int gap = 0; gap < 4; gap++)
    pending_pile(gap);
  quiesce(40);
  check_counts(4, 5);

  // writes into the storm
  default_policy();
  gen_on = 1;
  gen_ranks = 8'h18;
  gen_line_hi = 4095;
  gen_rate_pct = 90;
  wait_cycles(800);
  quiesce(80);
  check_counts(3, 4);
  for (int bank = 0; bank < 32; bank += 7)
    axi_expect(REG_COUNT + 4 * bank, 0, "COUNT of rank 0");
  audit();
  count_reads_other_phase();
endtask

// After a phase_sync pulse to the other phase, a count request first shows
// in the other cycle of a slot pair. Count reads start at every slot of the
// count port while the entries of rank 3 drain in every free slot, and each
// read of rank 4 must return its own stored count.
task automatic count_reads_other_phase();
  logic [31:0] value;
  int entry;
  if (((edge_index() + 1 + CFG_SYNC_EDGES) % 2) == cfg_parity)
    @(posedge clk_core);
  pulse_phase_sync();
  wait_cycles(CFG_SYNC_EDGES + 2);
  full_rate_reads(8'h08, 4095);
  wait_cycles(100);
  for (int step = 0; step < 16; step++) begin
    entry = 128 + 2 * (step % 8);
    while (!is_cfg_edge(edge_index()) || ((edge_index() - reset_edge) % 16) / 2 != step % 8)
      @(posedge clk_core);
    axi_read(REG_COUNT + 4 * entry, value);
    if (value !== ref_count[entry])
      fail($sformatf("COUNT %0d reads %0d at the other clk_cfg phase while rank 3 drains, model %0d",
                     entry, value, ref_count[entry]));
  end
  gen_on = 0;
  quiesce(40);
  check_counts(3, 4);
endtask

// Corrected reads at full rate over the 64 banks of ranks 4 and 5, in the
// order that piles up one pending count the most against a drain every
// four cycles. Each read goes to the bank in play with the fewest reads,
// and after every fourth read the bank with the most leaves play, as such
// a drain would take it. At that rate the last bank in play would pass 15
// increments unless the lanes held, and a lost increment shows in the count
// check.
task automatic pending_pile(int gap);
  int reads [64];
  bit in_play [64];
  int left;
  int pick;
  int serial;
  gen_on = 0;
  sch_ready_pct = 100;
  sch_in_order = 1;
  sch_extra_max = 0;
  sch_min_wait = 1;
  for (int bank = 0; bank < 64; bank++) begin
    reads[bank] = 0;
    in_play[bank] = 1;
  end
  left = 64;
  serial = 0;
  wait_cycles(gap);
  while (left > 1) begin
    pick = -1;
    for (int bank = 0; bank < 64; bank++)
      if (in_play[bank] && (pick < 0 || reads[bank] < reads[pick]))
        pick = bank;
    reads[pick]++;
    host_read(make_addr(4 + pick / 32, 64 * (serial / 2) + 2 * (pick % 32) + serial % 2));
    serial++;
    if (serial % 4 == 0) begin
      pick = -1;
      for (int bank = 0; bank < 64; bank++)
        if (in_play[bank] && (pick < 0 || reads[bank] > reads[pick]))
          pick = bank;
      in_play[pick] = 0;
      left--;
    end
  end
  for (int bank = 0; bank < 64; bank++)
    if (in_play[bank])
      pick = bank;
  for (int i = 0; i < 12; i++) begin
    host_read(make_addr(4 + pick / 32, 64 * (serial / 2) + 2 * (pick % 32) + serial % 2));
    serial++;
  end
  wait_responses();
endtask

// ----------------------------------------------------------------------------
// count_drain: one rank with a failed device under a full read stream
// ----------------------------------------------------------------------------

task automatic test_count_drain();
  longint lines;
  longint cycles;
  longint total_lines;
  longint total_cycles;
  int serial;
  fault_dev[2] = 6;
  fault_on[2] = 1;
  set_erase(2, 1, 6);
  refresh_rank(2);

  // random lines of the rank
  full_rate_reads(8'h04, 4095);
  measure_window(300, 2000, lines, cycles);
  gen_on = 0;
  $display("random order: %0d lines in %0d cycles", lines, cycles);
  if (lines < cycles)
    fail($sformatf("throughput not held with a failed device in one rank: %0d lines in %0d cycles", lines,
                   cycles));
  quiesce(40);
  check_counts(2, 2);

  // the rank's banks in the orders that pile up one pending count the most
  // against a drain every two and every four cycles
  sch_ready_pct = 100;
  sch_in_order = 1;
  sch_extra_max = 0;
  sch_min_wait = 1;
  total_lines = 0;
  total_cycles = 0;
  for (int drop_every = 2; drop_every <= 4; drop_every += 2) begin
    serial = 0;
    while (serial < 2600)
      pile_order(64, 32, drop_every, 8, serial);
    measure_window(300, 2000, lines, cycles);
    $display("piled up against a drain every %0d cycles: %0d lines in %0d cycles", drop_every, lines, cycles);
    if (lines < cycles)
      fail($sformatf("throughput not held under piled-up counts of one rank: %0d lines in %0d cycles", lines,
                     cycles));
    total_lines += lines;
    total_cycles += cycles;
    wait_responses();
    quiesce(40);
    check_counts(2, 2);
  end
  $display("FIGURE read_lines %0d", total_lines);
  $display("FIGURE read_cycles %0d", total_cycles);
  set_erase(2, 0, 0);
  refresh_rank(2);
  fault_on[2] = 0;

  // lines with the high address bits set
  for (int bit_index = 20; bit_index < 29; bit_index++)
    for (int lane = 0; lane < 2; lane++)
      host_read(make_addr(bit_index % 8, (1 << bit_index) + 2 * bit_index + lane));
  wait_responses();

  count_hold();
  rank_totals();
  hold_rank7();
endtask

// The count_hold pairs have both lanes count in the same cycle, for one
// rank or for two. Each rank's total is then seen through its threshold.
// A threshold equal to the total must not be crossed, and one below it
// must. The spare is disabled and moved to the clean rank 7, so a crossing
// only sets the rank's pending bit.
task automatic rank_totals();
  bit [7:0] counted;
  quiesce(20);
  set_ctrl(0, 0, 7, 29);
  counted = 0;
  for (int rank = 0; rank < 7; rank++)
    if (ref_rank_total[rank] > 1) begin
      counted[rank] = 1;
      set_threshold(rank, ref_rank_total[rank]);
    end
  wait_cycles(20);
  axi_expect(REG_STATUS, 32'h0, "STATUS with each rank's threshold equal to its total");
  for (int rank = 0; rank < 7; rank++)
    if (counted[rank]) begin
      set_threshold(rank, ref_rank_total[rank] - 1);
      ref_check_crossing(rank);
    end
  wait_cycles(20);
  if (ref_spare_pending != counted)
    fail("bench set-up: the model's pending ranks differ from the ranks counted");
  axi_expect(REG_STATUS, {16'd0, counted, 8'd0}, "STATUS with each rank's threshold one below its total");
endtask

// Each read goes to the entry in play with the fewest reads, and after
// every drop_every reads the entry with the most leaves play, as a drain
// would take it. The last entry in play then takes tail more reads.
task automatic pile_order(int first, int entries, int drop_every, int tail, inout int serial);
  int reads [256];
  bit in_play [256];
  int left;
  int pick;
  int taken;
  for (int entry = first; entry < first + entries; entry++) begin
    reads[entry] = 0;
    in_play[entry] = 1;
  end
  left = entries;
  taken = 0;
  while (left > 1) begin
    pick = -1;
    for (int entry = first; entry < first + entries; entry++)
      if (in_play[entry] && (pick < 0 || reads[entry] < reads[pick]))
        pick = entry;
    reads[pick]++;
    pile_read(pick, serial);
    taken++;
    if (taken % drop_every == 0) begin
      pick = -1;
      for (int entry = first; entry < first + entries; entry++)
        if (in_play[entry] && (pick < 0 || reads[entry] > reads[pick]))
          pick = entry;
      in_play[pick] = 0;
      left--;
    end
  end
  for (int entry = first; entry < first + entries; entry++)
    if (in_play[entry])
      pick = entry;
  for (int i = 0; i < tail; i++)
    pile_read(pick, serial);
endtask

// a new line of the entry's rank and bank, on alternate lanes
function automatic void pile_read(int entry, inout int serial);
  host_read(make_addr(entry / 32, 64 * (serial / 2) + 2 * (entry % 32) + serial % 2));
  serial++;
endfunction

// ----------------------------------------------------------------------------
// count_hold: pending counts driven to the nearly-full hold
// ----------------------------------------------------------------------------

localparam int HOLD_PAIRS_MAX = 4000;
localparam int POUR_PAIRS     = 6;
localparam int COUNT_TO_MESH  = 2;
localparam int COUNT_LEAD     = 7;

// The bench keeps its own copy of the pending counts and of the fullest-entry
// search, cycle by cycle, to plan the reads and the cycle in which each read
// counts. Copy 0 is the plan, copy 1 tries a pour ahead of it.
int dm_count            [2][256];
int dm_first_value      [2][32];
int dm_first_index      [2][32];
int dm_second_value     [2][4];
int dm_second_index     [2][4];
int dm_candidate_value  [2];
int dm_candidate_index  [2];
int dm_runner_value     [2];
int dm_runner_index     [2];
int dm_last_drain       [2];
bit dm_last_drain_valid [2];
bit dm_full             [2];
bit dm_request          [2];

function automatic void dm_clear(int m);
  for (int entry = 0; entry < 256; entry++)
    dm_count[m][entry] = 0;
  for (int group = 0; group < 32; group++) begin
    dm_first_value[m][group] = 0;
    dm_first_index[m][group] = 0;
  end
  for (int group = 0; group < 4; group++) begin
    dm_second_value[m][group] = 0;
    dm_second_index[m][group] = 0;
  end
  dm_candidate_value[m] = 0;
  dm_candidate_index[m] = 0;
  dm_runner_value[m] = 0;
  dm_runner_index[m] = 0;
  dm_last_drain[m] = 0;
  dm_last_drain_valid[m] = 0;
  dm_full[m] = 0;
  dm_request[m] = 0;
endfunction

function automatic void dm_copy(int to, int from);
  dm_count[to] = dm_count[from];
  dm_first_value[to] = dm_first_value[from];
  dm_first_index[to] = dm_first_index[from];
  dm_second_value[to] = dm_second_value[from];
  dm_second_index[to] = dm_second_index[from];
  dm_candidate_value[to] = dm_candidate_value[from];
  dm_candidate_index[to] = dm_candidate_index[from];
  dm_runner_value[to] = dm_runner_value[from];
  dm_runner_index[to] = dm_runner_index[from];
  dm_last_drain[to] = dm_last_drain[from];
  dm_last_drain_valid[to] = dm_last_drain_valid[from];
  dm_full[to] = dm_full[from];
  dm_request[to] = dm_request[from];
endfunction

// One cycle of copy m, with the increments of both lanes (-1 for none).
// Equal counts go to the lower entry, as in the design. Returns the entry
// drained, or -1.
function automatic int dm_step(int m, longint cycle, int add_a, int add_b);
  int relative;
  bit read_slot;
  bit drain;
  bit any_full;
  int group_drained;
  int value;
  int best_value;
  int best_index;
  int runner_value;
  int runner_index;
  int drained;
  int first_value [32];
  int first_index [32];
  int second_value [4];
  int second_index [4];

  relative = int'(cycle - reset_edge);
  read_slot = relative % 16 == 0 && dm_request[m];
  drain = relative % 2 == 0 && !read_slot && dm_candidate_value[m] != 0;
  group_drained = dm_candidate_index[m] / 8;

  any_full = 0;
  for (int entry = 0; entry < 256; entry++)
    if (dm_count[m][entry] >= 11)
      any_full = 1;

  // first stage
  for (int group = 0; group < 32; group++) begin
    first_value[group] = -1;
    for (int node = 0; node < 8; node++)
      if (dm_count[m][8 * group + node] > first_value[group]) begin
        first_value[group] = dm_count[m][8 * group + node];
        first_index[group] = node;
      end
  end

  // second stage, passing over the drained group
  for (int group = 0; group < 4; group++) begin
    second_value[group] = -1;
    for (int node = 0; node < 8; node++) begin
      value = (drain && group_drained == 8 * group + node) ? 0 : dm_first_value[m][8 * group + node];
      if (value > second_value[group]) begin
        second_value[group] = value;
        second_index[group] = 64 * group + 8 * node + dm_first_index[m][8 * group + node];
      end
    end
  end

  // rest of the drained group
  runner_value = -1;
  runner_index = 0;
  for (int node = 0; node < 8; node++) begin
    value = (node == dm_candidate_index[m] % 8) ? 0 : dm_count[m][8 * group_drained + node];
    if (value > runner_value) begin
      runner_value = value;
      runner_index = node;
    end
  end

  // last stage
  best_value = -1;
  best_index = 0;
  for (int group = 0; group < 4; group++)
    if (dm_second_value[m][group] > best_value) begin
      best_value = dm_second_value[m][group];
      best_index = dm_second_index[m][group];
    end
  if (dm_last_drain_valid[m] && dm_runner_value[m] > best_value) begin
    best_value = dm_runner_value[m];
    best_index = 8 * (dm_last_drain[m] / 8) + dm_runner_index[m];
  end

  // registers
  drained = -1;
  if (drain) begin
    drained = dm_candidate_index[m];
    dm_count[m][drained] = 0;
    dm_runner_value[m] = runner_value;
    dm_runner_index[m] = runner_index;
    dm_last_drain[m] = drained;
  end
  if (add_a >= 0)
    dm_count[m][add_a]++;
  if (add_b >= 0)
    dm_count[m][add_b]++;
  dm_last_drain_valid[m] = drain;
  dm_first_value[m] = first_value;
  dm_first_index[m] = first_index;
  dm_second_value[m] = second_value;
  dm_second_index[m] = second_index;
  dm_candidate_value[m] = best_value;
  dm_candidate_index[m] = best_index;
  if (read_slot)
    dm_request[m] = 0;
  dm_full[m] = any_full;
  return drained;
endfunction

// first count-port slot at or after cycle
function automatic longint count_slot(longint cycle);
  return cycle + (16 - int'(cycle - reset_edge) % 16) % 16;
endfunction

// Each read of a pair goes to the entry in play with the fewest counts in
// copy m, ties to the higher entry, and the target only while it is more
// than one below that entry.
function automatic void spread(int m, bit in_play [256], int target, output int pick [2]);
  int lowest;
  int level;
  pick[0] = -1;
  pick[1] = -1;
  for (int lane = 0; lane < 2; lane++) begin
    lowest = -1;
    for (int entry = 0; entry < 256; entry++)
      if (in_play[entry] && entry != target
          && (lowest < 0 || dm_count[m][entry] + (pick[0] == entry) <= level)) begin
        lowest = entry;
        level = dm_count[m][entry] + (pick[0] == entry);
      end
    pick[lane] = lowest;
    if (lowest < 0 || dm_count[m][target] + (pick[0] == target) + 1 < level)
      pick[lane] = target;
  end
endfunction

// In copy 1 from cycle on: lead pairs spread, then pairs onto the target,
// and a count read waiting for the slot at cycle slot. The pour passes when
// the target alone holds 11 or more and the count read takes the slot in
// which it would be drained.
function automatic bit pour_ahead(longint cycle, int lead, bit in_play [256], int target, longint slot);
  longint due;
  int     pairs;
  int     drained;
  int     add [2];
  int     others;
  bit     alone_full;
  bit     slot_taken;
  due = cycle;
  pairs = 0;
  alone_full = 0;
  slot_taken = 0;
  for (longint at = cycle; at < cycle + 2 * (lead + POUR_PAIRS) + 24; at++) begin
    add[0] = -1;
    add[1] = -1;
    if (at == due && pairs < lead + POUR_PAIRS) begin
      if (dm_full[1]) begin
        due++;
      end else begin
        if (pairs < lead)
          spread(1, in_play, target, add);
        else
          add = '{target, target};
        pairs++;
        due += 2;
      end
    end
    if (at == slot - 2)
      dm_request[1] = 1;
    others = 0;
    for (int entry = 0; entry < 256; entry++)
      if (entry != target && dm_count[1][entry] >= 11)
        others++;
    if (others == 0 && dm_count[1][target] >= 11)
      alone_full = 1;
    if (at == slot && dm_candidate_index[1] == target && dm_candidate_value[1] != 0)
      slot_taken = 1;
    drained = dm_step(1, at, add[0], add[1]);
    if (drained >= 0)
      in_play[drained] = 0;
    if (drained == target)
      return alone_full && slot_taken;
  end
  return 0;
endfunction

// the plan: entries of each pair of reads (-1 for a clean line), the cycle
// in which each pair counts, the cycle of the count read's slot, and the
// cycle from which every count is drained
int     plan_a [$];
int     plan_b [$];
longint plan_due [$];
longint plan_count_read;
longint plan_clear;
int     plan_held;

// Pairs of reads, one per lane, count together every second cycle from
// first_due, and a pair that meets the flag waits a cycle. The reads are
// spread so that the last entries in play collect the most, and an entry
// leaves play when it is drained. The filler rank stays clean and out of
// play, and its line fills the pair that starts each round. Late in each
// round pours onto the target are tried ahead, after up to three more
// spread pairs and with the count read in one of the next two count-port
// slots, and the first that passes is made. The plan ends once the pour
// has counted.
task automatic plan_hold(longint first_due, int target);
  bit     in_play [256];
  int     left;
  int     pick [2];
  int     drained;
  int     pours;
  int     lead;
  longint due;
  longint cycle;
  longint slot;
  bit     poured;
  bit     round_start;
  plan_a.delete();
  plan_b.delete();
  plan_due.delete();
  dm_clear(0);
  for (int entry = 0; entry < 256; entry++)
    in_play[entry] = entry / 32 != hold_filler;
  left = 224;
  due = first_due;
  cycle = first_due - 8;
  pours = 0;
  lead = 0;
  poured = 0;
  round_start = 0;
  plan_held = 0;
  plan_count_read = -1;

  while (plan_due.size() < HOLD_PAIRS_MAX && (!poured || pours < POUR_PAIRS || dm_full[0]
                                              || cycle < due + 8)) begin
    pick[0] = -1;
    pick[1] = -1;
    if (cycle == due && !(poured && pours >= POUR_PAIRS)) begin
      if (dm_full[0]) begin
        due++;
        plan_held++;
      end else begin
        // pours tried ahead
        if (!poured && left <= 12 && dm_count[0][target] >= 4)
          for (int option = 0; option < 8 && !poured; option++) begin
            slot = count_slot(cycle + 2 * (option / 2) + 16 * (option % 2));
            dm_copy(1, 0);
            if (pour_ahead(cycle, option / 2, in_play, target, slot)) begin
              poured = 1;
              lead = option / 2;
              plan_count_read = slot;
            end
          end

        if (!poured && round_start) begin
          round_start = 0;
        end else if (poured && lead > 0) begin
          spread(0, in_play, target, pick);
          lead--;
        end else if (poured) begin
          pick = '{target, target};
          pours++;
        end else begin
          spread(0, in_play, target, pick);
        end
        plan_a.push_back(pick[0]);
        plan_b.push_back(pick[1]);
        plan_due.push_back(cycle);
        due += 2;
      end
    end
    if (plan_count_read >= 0 && cycle == plan_count_read - 2)
      dm_request[0] = 1;
    drained = dm_step(0, cycle, pick[0], pick[1]);
    if (drained >= 0 && in_play[drained]) begin
      in_play[drained] = 0;
      left--;
      if (drained == target || left <= 1) begin
        for (int entry = 0; entry < 256; entry++)
          in_play[entry] = entry / 32 != hold_filler;
        left = 224;
        round_start = 1;
      end
    end
    cycle++;
  end
  if (!poured)
    fail($sformatf("bench set-up: no pour onto entry %0d in %0d pairs", target, HOLD_PAIRS_MAX));

  // drains after the last pair, until every count is empty
  forever begin
    left = 0;
    for (int entry = 0; entry < 256; entry++)
      if (dm_count[0][entry] != 0)
        left++;
    if (left == 0 && dm_candidate_value[0] == 0)
      break;
    void'(dm_step(0, cycle, -1, -1));
    cycle++;
  end
  plan_clear = cycle;
endtask

// responses of the planned pairs
int     hold_filler = 7;
bit     hold_steer;
int     hold_pair_of [logic [31:0]];
longint hold_seen [int];

function automatic void hold_return(logic [31:0] addr);
  int pair;
  if (!hold_steer || !hold_pair_of.exists(addr))
    return;
  pair = hold_pair_of[addr];
  if (!hold_seen.exists(pair) || edge_index() < hold_seen[pair])
    hold_seen[pair] = edge_index();
endfunction

// a pair of reads, one per lane; entry -1 reads a clean line of the filler
// rank
task automatic push_pair(int entry_a, int entry_b, int pair, inout int serial);
  int entry;
  for (int lane = 0; lane < 2; lane++) begin
    entry = lane == 0 ? entry_a : entry_b;
    if (entry < 0)
      entry = 32 * hold_filler + 31;
    hold_pair_of[make_addr(entry / 32, 64 * (serial / 2) + 2 * (entry % 32) + lane)] = pair;
    pile_read(entry, serial);
  end
endtask

// One case of the plan, with lines of every rank but the filler corrected.
// The count hold must act as the plan has it, so every pair must count in
// exactly the planned cycle: a missing hold lets a pair count early, and a
// drain of the full entry later than the specification allows makes it
// count late.
task automatic hold_case(int target, longint lead, inout int serial);
  longint start;
  longint early;
  longint late;
  logic [31:0] value;

  // pairs count in odd cycles, away from the drain slots
  start = edge_index() + 40;
  if ((start + lead - reset_edge) % 2 == 0)
    start++;
  plan_hold(start + lead, target);
  for (int rank = 0; rank < 8; rank++) begin
    fault_dev[rank] = (rank * 3) % 10;
    fault_on[rank] = rank != hold_filler;
  end
  hold_pair_of.delete();
  hold_seen.delete();
  hold_steer = 1;
  while (edge_index() < start - 1)
    @(posedge clk_core);
  @(posedge clk_core);
  #(drive_ns);
  for (int pair = 0; pair < plan_a.size(); pair++)
    push_pair(plan_a[pair], plan_b[pair], pair, serial);

  // the count read waits for the slot of the pour
  while (edge_index() < plan_count_read - 4 - COUNT_LEAD || !is_cfg_edge(edge_index()))
    @(posedge clk_core);
  axi_read(REG_COUNT + 4 * target, value);
  if (value > ref_count[target])
    fail($sformatf("COUNT %0d reads %0d, more than the %0d corrected so far", target, value,
                   ref_count[target]));
  wait_responses();
  hold_steer = 0;

  // every pair in its planned cycle
  early = 0;
  late = 0;
  for (int pair = 0; pair < plan_due.size(); pair++) begin
    if (!hold_seen.exists(pair))
      continue;
    if (plan_due[pair] - (hold_seen[pair] - COUNT_TO_MESH) > early)
      early = plan_due[pair] - (hold_seen[pair] - COUNT_TO_MESH);
    if (hold_seen[pair] - COUNT_TO_MESH - plan_due[pair] > late)
      late = hold_seen[pair] - COUNT_TO_MESH - plan_due[pair];
  end
  if (early > 0)
    fail($sformatf("count hold: lines counted up to %0d cycles early, so the lanes were not held while entry %0d held 11 or more",
                   early, target));
  if (late > 0)
    fail($sformatf("count hold: lines counted up to %0d cycles late, so entry %0d was drained after its slot",
                   late, target));
  $display("count hold, entry %0d: %0d pairs, lanes held %0d cycles", target, plan_a.size(), plan_held);
  quiesce(20);
  while (edge_index() < plan_clear + 8)
    @(posedge clk_core);
  for (int rank = 0; rank < 8; rank++)
    fault_on[rank] = 0;
endtask

// Both lanes idle: move rclk_b onto the phase of rclk_a. Reads issued to
// both lanes in one cycle then reach the counts in one cycle as well. A
// pair of clean lines then gives the cycles from a push to the counts, or
// -1 when it does not return.
task automatic hold_start(inout int serial, output longint lead);
  longint push;
  gen_on = 0;
  sch_ready_pct = 100;
  sch_in_order = 1;
  sch_extra_max = 0;
  sch_min_wait = 1;
  sch_paired = 1;
  rclk_shift_ns[1] = rclk_phase_ns[0] - rclk_phase_ns[1];
  if (rclk_shift_ns[1] < 0)
    rclk_shift_ns[1] += period_ns;
  rclk_phase_ns[1] = rclk_phase_ns[0];
  wait_cycles(4);

  // calibration pair
  for (int rank = 0; rank < 8; rank++)
    fault_on[rank] = 0;
  hold_pair_of.delete();
  hold_seen.delete();
  hold_steer = 1;
  @(posedge clk_core);
  #(drive_ns);
  push = edge_index();
  push_pair(-1, -1, 0, serial);
  wait_responses();
  hold_steer = 0;
  lead = -1;
  if (!hold_seen.exists(0))
    fail("bench set-up: calibration pair not returned");
  else
    lead = hold_seen[0] - COUNT_TO_MESH - push;
endtask

// One entry of every group of eight in ranks 0 to 6, each at another
// place in its group (entry 66 for group 8), alone at 11 or more while a
// count read takes its drain slot. The reads of each pair go to both lanes
// in one cycle.
task automatic count_hold();
  int serial;
  longint lead;
  serial = 0;
  hold_start(serial, lead);
  if (lead >= 0)
    for (int group = 0; group < 28; group++)
      hold_case(8 * group + (group + 2) % 8, lead, serial);
  sch_paired = 0;
  check_counts(0, 7);
endtask

// The same hold for one entry of every group of rank 7 (entry 243 for
// group 30), with rank 0 as the clean filler.
task automatic hold_rank7();
  int serial;
  longint lead;
  hold_filler = 0;
  serial = 0;
  hold_start(serial, lead);
  if (lead >= 0)
    for (int group = 28; group < 32; group++)
      hold_case(8 * group + (group + 5) % 8, lead, serial);
  hold_filler = 7;
  sch_paired = 0;
  check_counts(0, 7);
endtask

// ----------------------------------------------------------------------------
// reset_core: rst_n in mid-traffic at several phases, phase_sync in reset
// ----------------------------------------------------------------------------

task automatic test_reset_core();
  logic [31:0] value;
  logic [31:0] first_line;
  int length;
  for (int round = 0; round < 4; round++) begin
    default_policy();
    gen_on = 1;
    gen_ranks = 8'h0F;
    gen_line_lo = 0;
    gen_line_hi = 255;
    gen_rate_pct = 85;
    wait_cycles(300 + $urandom % 200);

    // the phase at which rst_n falls
    case (round)
      0: begin
        while (!lane_second[0])
          #(0.05 * period_ns);
        #(0.3 * period_ns);
      end
      1: #((50 + $urandom % 900) / 1000.0 * period_ns);
      2: begin
        while (!(mesh_busy && mesh_current.write))
          @(posedge clk_core);
        @(posedge clk_core);
        #(0.6 * period_ns);
      end
      3: begin
        while (!lane_second[1])
          #(0.05 * period_ns);
        #(0.7 * period_ns);
      end
    endcase
    length = 3 + $urandom % 20;
    first_line = make_addr(7, 4000 + round);
    rst_n = 0;
    reset_asserted();
    wait_cycles(length / 2);
    if (round == 1 || round == 3) begin
      // phase_sync with the other parity, inside the reset
      if (((edge_index() + 1 + CFG_SYNC_EDGES) % 2) == cfg_parity)
        @(posedge clk_core);
      pulse_phase_sync();
    end
    wait_cycles(length - length / 2);
    host_read(first_line);
    @(posedge clk_core);
    #(0.3 * period_ns);
    model_reset();
    rst_n = 1;
    reset_edge = edge_index() + 1;
    axi_read(REG_ID, value);
    if (value !== 32'h4C52_0001)
      fail($sformatf("ID reads %08h in the first access after rst_n", value));
    wait_ready_after_reset();
    wait_responses();
    if (mesh_reads.size() != 0)
      fail("the first read after rst_n did not return");
    axi_expect(REG_CTRL, 32'h0000_1D00, "CTRL after rst_n");
  end
  reset_in_migration();
  default_policy();
  gen_on = 1;
  gen_ranks = 8'h0F;
  gen_line_hi = 255;
  wait_cycles(600);
  quiesce(60);
  axi_expect(REG_CORRECTED, ref_corrected[31:0], "CORRECTED_COUNT after the resets");
  audit();
endtask

// rst_n while rank 1 is copied to the spare under host traffic, with a
// rank size above 29 that is taken as 29. The spare, the boundary and the
// registers return to their reset values, and host reads of rank 1 return
// its own lines again.
task automatic reset_in_migration();
  logic [31:0] value;
  int written_before;
  int waited;
  set_ctrl(0, 1, 7, 31);
  kick_migration(1);
  default_policy();
  gen_on = 1;
  gen_ranks = 8'h0F;
  gen_line_hi = 255;
  gen_near_pct = 30;
  gen_near_rank = 1;
  waited = 0;
  while (ref_spare_writes < 100 && waited < 1500) begin
    @(posedge clk_core);
    waited++;
  end
  if (ref_spare_writes < 100)
    fail($sformatf("%0d spare writes in %0d cycles of the migration of rank 1", ref_spare_writes, waited));
  axi_expect(REG_STATUS, 32'h0000_0011, "STATUS while rank 1 is copied");

  // the boundary counts grants, which lead the scheduler's handshakes by
  // the output and skid registers at most
  written_before = ref_spare_writes;
  axi_read(REG_BOUNDARY + 4, value);
  if (value < written_before || value > ref_spare_writes + 2)
    fail($sformatf("BOUNDARY[1] reads %0d with %0d to %0d spare writes taken by the scheduler", value,
                   written_before, ref_spare_writes));

  // the reset, with host reads of copied lines queued behind it
  #(0.45 * period_ns);
  rst_n = 0;
  reset_asserted();
  wait_cycles(6);
  for (int line = 0; line < 4; line++)
    host_read(make_addr(1, line));
  @(posedge clk_core);
  #(0.3 * period_ns);
  model_reset();
  rst_n = 1;
  reset_edge = edge_index() + 1;
  axi_expect(REG_STATUS, 32'h0, "STATUS in the first access after rst_n in a migration");
  wait_ready_after_reset();
  wait_responses();
  axi_expect(REG_BOUNDARY + 4, 32'h0, "BOUNDARY[1] after rst_n in a migration");
  axi_expect(REG_CTRL, 32'h0000_1D00, "CTRL after rst_n in a migration");
endtask

// ----------------------------------------------------------------------------
// csr: registers, access types and the interrupt
// ----------------------------------------------------------------------------

task automatic test_csr();
  logic [31:0] value;
  logic [31:0] addr;

  // reset values
  axi_expect(REG_ID, 32'h4C52_0001, "ID");
  axi_expect(REG_CTRL, 32'h0000_1D00, "CTRL reset value");
  axi_expect(REG_SCRUB_INTERVAL, 32'h0000_1000, "SCRUB_INTERVAL reset value");
  axi_expect(REG_SCRUB_LIMIT, 32'h1FFF_FFFF, "SCRUB_LIMIT reset value");
  axi_expect(REG_STATUS, 32'h0, "STATUS reset value");
  axi_expect(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS reset value");
  axi_expect(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE reset value");
  axi_expect(REG_CORRECTED, 32'h0, "CORRECTED_COUNT reset value");
  axi_expect(REG_UNCORRECTABLE, 32'h0, "UNCORRECTABLE_COUNT reset value");
  for (int r = 0; r < 8; r++) begin
    axi_expect(REG_THRESHOLD + 4 * r, 32'h0000_FFFF, "THRESHOLD reset value");
    axi_expect(REG_ERASE + 4 * r, 32'h0, "ERASE reset value");
    axi_expect(REG_BOUNDARY + 4 * r, 32'h0, "BOUNDARY reset value");
  end
  axi_expect(REG_COUNT, 32'h0, "COUNT[0] reset value");
  axi_expect(REG_COUNT + 4 * 255, 32'h0, "COUNT[255] reset value");
  axi_expect(12'h0F0, 32'h0, "unmapped register");
  axi_expect(12'h3FC, 32'h0, "unmapped register");

  // writable fields
  axi_write(REG_SCRUB_INTERVAL, 32'hFFFF_FFFF);
  axi_expect(REG_SCRUB_INTERVAL, 32'h00FF_FFFF, "SCRUB_INTERVAL field");
  axi_write(REG_SCRUB_INTERVAL, 32'h0000_1000);
  axi_write(REG_SCRUB_LIMIT, 32'hFFFF_FFFF);
  axi_expect(REG_SCRUB_LIMIT, 32'h1FFF_FFFF, "SCRUB_LIMIT field");
  axi_write(REG_SCRUB_LIMIT, 32'h0000_1234);
  axi_expect(REG_SCRUB_LIMIT, 32'h0000_1234, "SCRUB_LIMIT value");
  axi_write(REG_SCRUB_LIMIT, 32'h1FFF_FFFF);
  axi_write(REG_CTRL, 32'hFFFF_E0E0);
  axi_expect(REG_CTRL, 32'h0000_0000, "CTRL reserved bits");
  axi_write(REG_CTRL, 32'h0000_0A1C);
  axi_expect(REG_CTRL, 32'h0000_0A1C, "CTRL fields");
  axi_write(REG_CTRL, 32'h0000_1D00);
  for (int r = 0; r < 8; r++) begin
    axi_write(REG_THRESHOLD + 4 * r, 32'hABCD_0000 | (r * 257));
    axi_write(REG_ERASE + 4 * r, 32'hFFFF_FFE0 | (9 - r) | (r % 2) << 4);
  end
  for (int r = 0; r < 8; r++) begin
    axi_expect(REG_THRESHOLD + 4 * r, r * 257, "THRESHOLD field");
    axi_expect(REG_ERASE + 4 * r, (9 - r) | (r % 2) << 4, "ERASE field");
    axi_write(REG_THRESHOLD + 4 * r, 32'h0000_FFFF);
    axi_write(REG_ERASE + 4 * r, 32'h0);
  end
  axi_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
  axi_expect(REG_IRQ_ENABLE, 32'h7, "IRQ_ENABLE field");
  axi_write(REG_IRQ_ENABLE, 32'h0);
  axi_write(REG_CTRL, 32'h0000_1F1F);
  axi_expect(REG_CTRL, 32'h0000_1F1F, "CTRL with every field set");
  axi_write(REG_CTRL, 32'h0000_1D00);

  // MIGRATE and the unmapped words read 0
  axi_expect(REG_MIGRATE, 32'h0, "MIGRATE");
  for (int word = 10; word < 16; word++)
    axi_expect(4 * word, 32'h0, "unmapped register");
  axi_expect(12'h0A0, 32'h0, "unmapped register");
  axi_expect(12'h800, 32'h0, "unmapped register");
  axi_expect(12'hFFC, 32'h0, "unmapped register");

  // address bits [1:0] are ignored
  axi_expect(REG_ID | 12'h3, 32'h4C52_0001, "ID at a byte offset");
  axi_write(REG_SCRUB_INTERVAL | 12'h2, 32'h0000_0123);
  axi_expect(REG_SCRUB_INTERVAL | 12'h1, 32'h0000_0123, "SCRUB_INTERVAL written at a byte offset");
  axi_write(REG_SCRUB_INTERVAL, 32'h0000_1000);

  // byte strobes on the other writable registers
  axi_write_strobe(REG_CTRL, 32'h0000_0A1C, 4'b0001);
  axi_expect(REG_CTRL, 32'h0000_1D1C, "CTRL after a write of byte 0");
  axi_write_strobe(REG_CTRL, 32'h0000_0A00, 4'b0010);
  axi_expect(REG_CTRL, 32'h0000_0A1C, "CTRL after a write of byte 1");
  axi_write(REG_CTRL, 32'h0000_1D00);
  axi_write_strobe(REG_THRESHOLD + 4 * 3, 32'h0000_1200, 4'b0010);
  axi_write_strobe(REG_THRESHOLD + 4 * 3, 32'h5555_0034, 4'b1101);
  axi_expect(REG_THRESHOLD + 4 * 3, 32'h0000_1234, "THRESHOLD after byte writes");
  axi_write(REG_THRESHOLD + 4 * 3, 32'h0000_FFFF);
  axi_write_strobe(REG_ERASE + 4 * 5, 32'h0000_0017, 4'b1110);
  axi_expect(REG_ERASE + 4 * 5, 32'h0, "ERASE after a write without byte 0");
  axi_write_strobe(REG_ERASE + 4 * 5, 32'h0000_0017, 4'b0001);
  axi_expect(REG_ERASE + 4 * 5, 32'h0000_0017, "ERASE after a write of byte 0");
  axi_write(REG_ERASE + 4 * 5, 32'h0);
  axi_write_strobe(REG_IRQ_ENABLE, 32'h0000_0007, 4'b1110);
  axi_expect(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after a write without byte 0");

  // read-only and unmapped writes are ignored
  axi_write(REG_ID, 32'h0);
  axi_write(REG_STATUS, 32'hFFFF_FFFF);
  axi_write(REG_BOUNDARY + 8, 32'h1234);
  axi_write(REG_CORRECTED, 32'h55);
  axi_write(REG_COUNT + 40, 32'h77);
  axi_write(12'h0F0, 32'h99);
  axi_expect(REG_ID, 32'h4C52_0001, "ID after a write");
  axi_expect(REG_STATUS, 32'h0, "STATUS after a write");
  axi_expect(REG_BOUNDARY + 8, 32'h0, "BOUNDARY after a write");
  axi_expect(REG_CORRECTED, 32'h0, "CORRECTED_COUNT after a write");
  axi_expect(REG_COUNT + 40, 32'h0, "COUNT after a write");
  axi_expect(12'h0F0, 32'h0, "unmapped register after a write");

  // uncorrectable line raises irq when enabled
  addr = make_addr(1, 200);
  inject(addr, -1, -1, 1);
  host_read(addr);
  wait_responses();
  wait_cycles(20);
  axi_expect(REG_UNCORRECTABLE, ref_uncorrectable[31:0], "UNCORRECTABLE_COUNT after an uncorrectable read");
  axi_expect(REG_IRQ_STATUS, 32'h4, "IRQ_STATUS after an uncorrectable read");
  if (irq !== 1'b0)
    fail("irq raised while IRQ_ENABLE is clear");
  axi_write(REG_IRQ_ENABLE, 32'h4);
  expect_irq(1, 20, "after enabling the uncorrectable event");
  axi_write(REG_IRQ_STATUS, 32'h3);
  axi_expect(REG_IRQ_STATUS, 32'h4, "IRQ_STATUS after clearing other bits");
  axi_write_strobe(REG_IRQ_STATUS, 32'h4, 4'b1110);
  axi_expect(REG_IRQ_STATUS, 32'h4, "IRQ_STATUS after a clear without byte 0");
  axi_write(REG_IRQ_STATUS, 32'h4);
  expect_irq(0, 20, "after clearing the uncorrectable event");
  axi_write(REG_IRQ_ENABLE, 32'h0);

  // byte strobes
  axi_write_strobe(REG_SCRUB_LIMIT, 32'h0A0B_0C0D, 4'b0101);
  axi_expect(REG_SCRUB_LIMIT, 32'h1F0B_FF0D, "SCRUB_LIMIT after a strobed write");
  axi_write(REG_SCRUB_LIMIT, 32'h1FFF_FFFF);

  // a MIGRATE write kicks only with byte 0 strobed and kick set, and a
  // kick with the spare disabled leaves the rank pending
  axi_write_strobe(REG_MIGRATE, 32'h0000_000A, 4'b1110);
  axi_write(REG_MIGRATE, 32'h0000_0002);
  wait_cycles(10);
  axi_expect(REG_STATUS, 32'h0, "STATUS after MIGRATE writes without a kick");
  axi_expect(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after MIGRATE writes without a kick");
  kick_migration(2);
  wait_cycles(10);
  axi_expect(REG_STATUS, 32'h0000_0400, "STATUS after a kick with the spare disabled");
  axi_expect(REG_IRQ_STATUS, 32'h2, "IRQ_STATUS after a kick with the spare disabled");
  axi_write(REG_IRQ_STATUS, 32'h2);
  axi_expect(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after clearing pending_set");
  quiesce(20);
  audit();
endtask

// ----------------------------------------------------------------------------
// phase_sync: clk_cfg phase during and after rst_n
// ----------------------------------------------------------------------------

task automatic test_phase_sync();
  logic [31:0] value;
  gen_on = 1;
  gen_ranks = 8'h03;
  gen_rate_pct = 40;

  // pulses after reset: the other phase, then one matching the running phase
  for (int i = 0; i < 4; i++) begin
    if (((edge_index() + 1 + CFG_SYNC_EDGES) % 2) == cfg_parity ^ (i % 2))
      @(posedge clk_core);
    pulse_phase_sync();
    wait_cycles(CFG_SYNC_EDGES + 2);
    axi_expect(REG_ID, 32'h4C52_0001, "ID after phase_sync");
    axi_write(REG_SCRUB_LIMIT, 32'h0000_0100 + i);
    axi_expect(REG_SCRUB_LIMIT, 32'h0000_0100 + i, "SCRUB_LIMIT after phase_sync");
  end

  read_across_phase_change();
  read_across_phase_change();

  // a pulse inside rst_n, of either phase
  for (int i = 0; i < 2; i++) begin
    wait_cycles(100);
    gen_on = 0;
    #(0.37 * period_ns);
    rst_n = 0;
    reset_asserted();
    wait_cycles(5);
    if (((edge_index() + 1 + CFG_SYNC_EDGES) % 2) == cfg_parity ^ i)
      @(posedge clk_core);
    pulse_phase_sync();
    wait_cycles(4);
    #(0.45 * period_ns);
    model_reset();
    rst_n = 1;
    reset_edge = edge_index() + 1;
    axi_expect(REG_ID, 32'h4C52_0001, "ID in the first access after rst_n");
    axi_expect(REG_SCRUB_LIMIT, 32'h1FFF_FFFF, "SCRUB_LIMIT after rst_n");
    wait_ready_after_reset();
    gen_on = 1;
    wait_cycles(200);
  end
  gen_on = 0;
  quiesce(20);
  axi_write(REG_IRQ_ENABLE, 32'h7);
  axi_expect(REG_IRQ_ENABLE, 32'h7, "IRQ_ENABLE after the pulses");
endtask

// A read response waits with rready low, and phase_sync then moves the
// clk_cfg phase. The stretched period holds no clk_cfg edge, so rready
// raised just after its first edge is taken at the new phase's first edge,
// three clk_core cycles later, and not at the old phase's next edge.
task automatic read_across_phase_change();
  int waited;
  longint first_edge;
  cfg_edge();
  #(drive_ns);
  axi_arvalid = 1;
  axi_araddr = REG_ID;
  axi_rready = 0;
  waited = 0;
  do begin
    cfg_edge();
    waited++;
  end while (!axi_arready && waited < 20);
  axi_reads_open++;
  #(drive_ns);
  axi_arvalid = 0;
  waited = 0;
  while (!axi_rvalid && waited < 20) begin
    cfg_edge();
    waited++;
  end
  if (!axi_rvalid)
    fail("no read response to hold over the phase change");

  // the pulse's first sampling edge is the old phase's next edge
  pulse_phase_sync();
  first_edge = edge_index();
  axi_rready = 1;
  for (int step = 1; step <= 3; step++) begin
    @(posedge clk_core);
    if (!axi_rvalid) begin
      fail($sformatf("axi_rvalid fell %0d clk_core cycles after the phase_sync pulse was sampled, a clk_cfg edge inside the stretched period",
                     step - 1));
      break;
    end
  end
  if (axi_rvalid && axi_rdata !== 32'h4C52_0001)
    fail($sformatf("ID reads %08h across the phase change", axi_rdata));
  @(posedge clk_core);
  if (axi_rvalid)
    fail($sformatf("axi_rvalid still high after the new phase's first clk_cfg edge, %0d cycles after the pulse",
                   edge_index() - first_edge));
  #(drive_ns);
  axi_rready = 0;
  axi_reads_open--;
  wait_cycles(CFG_SYNC_EDGES + 2);
  axi_expect(REG_ID, 32'h4C52_0001, "ID after a read held over the phase change");
endtask

// ----------------------------------------------------------------------------
// reset_axi: axi_aresetn alone in mid-traffic with a count read outstanding
// ----------------------------------------------------------------------------

task automatic test_reset_axi();
  logic [31:0] addr;
  // counts in two banks, then axi_aresetn with a count read outstanding
  for (int i = 0; i < 3; i++) begin
    addr = make_addr(1, 2 * 6 + 64 * i);
    inject(addr, i + 2, -1, 0);
    host_read(addr);
  end
  wait_responses();
  quiesce(40);
  axi_expect(REG_COUNT + 4 * (32 + 6), 32'h3, "COUNT of rank 1 bank 6");
  set_threshold(6, 32'h0000_0123);
  gen_on = 1;
  gen_ranks = 8'h0D;
  gen_line_hi = 511;
  gen_rate_pct = 50;
  for (int round = 0; round < 3; round++) begin
    axi_read_request(REG_COUNT + 4 * (32 + 6));
    if (round > 0)
      cfg_edge();
    #(drive_ns);
    axi_aresetn = 0;
    axi_reads_open = 0;
    axi_writes_open = 0;
    axi_rready = 0;
    repeat (3)
      cfg_edge();
    #(0.4 * period_ns);
    axi_aresetn = 1;
    axi_reset_edge = edge_index() + 1;
    axi_expect(REG_COUNT + 4 * (32 + 7), 32'h0, "first read after axi_aresetn");
    axi_expect(REG_COUNT + 4 * (32 + 6), 32'h3, "count read after axi_aresetn");
    axi_expect(REG_THRESHOLD + 4 * 6, 32'h0000_0123, "THRESHOLD kept through axi_aresetn");
  end
  gen_on = 0;
  quiesce(40);
  audit();
endtask

// ----------------------------------------------------------------------------
// rclk_restart: a lane's rclk stopped through rst_n, then started under reads
// ----------------------------------------------------------------------------

// Reads only. Each order entry goes in the cycle after its handshake, and
// the first half leaves the PHY 6 cycles after it.
function automatic void restart_policy();
  default_policy();
  sch_ready_pct = 100;
  sch_in_order = 1;
  sch_extra_max = 0;
  sch_min_wait = 0;
  sch_read_return = 6;
endfunction

// host reads, one per cycle, to lane a (1), lane b (2) or both in turn (3)
function automatic void lane_reads(bit [1:0] lanes, int count);
  int lane;
  for (int i = 0; i < count; i++) begin
    lane = lanes == 2'b11 ? i % 2 : (lanes == 2'b01 ? 0 : 1);
    host_read(make_addr($urandom % 8, 2 * ($urandom % 4096) + lane));
  end
endfunction

// stop a lane's rclk once its last line has left the PHY
task automatic rclk_stop(int lane);
  while ((lane == 0 ? launch_a.size() : launch_b.size()) > 0 || lane_second[lane])
    @(posedge clk_core);
  wait_cycles(2);
  rclk_stopped[lane] = 1;
  wait_cycles(2);
endtask

// rclk starts at the lane's own phase, with valid low at its first two edges
task automatic rclk_start(int lane);
  @(posedge clk_core);
  #(rclk_phase_ns[lane]);
  rclk_start_edges[lane] = 2;
  rclk_stopped[lane] = 0;
endtask

task automatic start_lanes(bit [1:0] lanes);
  for (int lane = 0; lane < 2; lane++)
    if (lanes[lane])
      rclk_start(lane);
endtask

// Reads handshaken before rclk starts leave the PHY from its third edge,
// within the longest read return.
task automatic reads_then_start(bit [1:0] lanes);
  longint target;
  int waited;
  target = sch_reads + 8;
  lane_reads(lanes, 8);
  waited = 0;
  while (sch_reads < target && waited < 200) begin
    @(posedge clk_core);
    waited++;
  end
  if (sch_reads < target)
    fail($sformatf("bench set-up: %0d of 8 reads taken by the scheduler", 8 - (target - sch_reads)));
  wait_cycles(4);
  start_lanes(lanes);
endtask

// The lanes stop between bursts and stay stopped through rst_n and the
// quiet window. They start start_edge cycles after the release, or 50
// cycles after mesh_cmd_ready rises when start_edge is 0.
task automatic restart_case(string name, bit [1:0] lanes, bit with_reset, int start_edge, bit reads_first);
  longint responses;
  responses = mesh_responses;
  restart_policy();
  lane_reads(2'b11, 16);
  wait_responses();
  for (int lane = 0; lane < 2; lane++)
    if (lanes[lane])
      rclk_stop(lane);
  wait_cycles(20);

  if (with_reset) begin
    #(0.45 * period_ns);
    core_reset(8, 0);
    restart_policy();
    if (start_edge > 0) begin
      while (edge_index() < reset_edge + start_edge)
        @(posedge clk_core);
      start_lanes(lanes);
    end
    wait_ready_after_reset();
  end else
    wait_cycles(300);

  if (start_edge > 0)
    lane_reads(lanes, 8);
  else if (reads_first)
    reads_then_start(lanes);
  else begin
    wait_cycles(50);
    start_lanes(lanes);
    lane_reads(lanes, 8);
  end
  wait_responses();
  lane_reads(2'b11, 64);
  wait_responses();
  $display("rclk restart, %s: %0d lines returned", name, mesh_responses - responses);
endtask

// After a start through rst_n, with reads already due, the first half
// leaves at rclk edge 2, the earliest that the interface allows, and 48
// lines follow without a gap. Each must keep the latency limit, so the
// lane must not start reading late.
task automatic restart_stream(int lane);
  bit [1:0] lanes;
  longint target;
  lanes = lane == 0 ? 2'b01 : 2'b10;
  restart_policy();
  lane_reads(2'b11, 16);
  wait_responses();
  rclk_stop(lane);
  wait_cycles(20);
  #(0.45 * period_ns);
  core_reset(8, 0);
  restart_policy();
  wait_ready_after_reset();
  wait_cycles(50);
  line_latency_max = 0;
  line_latency_armed = 1;
  target = sch_reads + 8;
  lane_reads(lanes, 8);
  while (sch_reads < target)
    @(posedge clk_core);
  wait_cycles(4);
  @(posedge clk_core);
  #(rclk_phase_ns[lane]);
  rclk_start_edges[lane] = 1;
  rclk_stopped[lane] = 0;
  lane_reads(lanes, 40);
  wait_responses();
  line_latency_armed = 0;
  $display("rclk restart, lane %0d streaming from its second edge: %0d cycles at most", lane, line_latency_max);
endtask

task automatic test_rclk_restart();
  longint responses;

  // lane b without an rclk edge since power-up
  if (!rclk_stopped[1] || rclk_b !== 1'b0)
    fail("bench set-up: rclk_b is not held from power-up");
  restart_policy();
  wait_cycles(50);
  rclk_start(1);
  lane_reads(2'b10, 8);
  wait_responses();
  lane_reads(2'b11, 64);
  wait_responses();
  $display("rclk restart, lane b from power-up: %0d lines returned", mesh_responses);

  restart_case("lane a through rst_n", 2'b01, 1, 0, 0);
  restart_case("lane b through rst_n, reads waiting", 2'b10, 1, 0, 1);
  restart_case("lane a through rst_n, reads waiting", 2'b01, 1, 0, 1);
  restart_case("lane b through rst_n, started in the quiet window", 2'b10, 1, 90, 0);
  restart_case("lane a through rst_n, started in the quiet window", 2'b01, 1, 92, 0);
  restart_case("both lanes through rst_n, reads waiting", 2'b11, 1, 0, 1);
  restart_case("lane a between bursts", 2'b01, 0, 0, 1);
  restart_case("lane b between bursts", 2'b10, 0, 0, 1);
  restart_stream(0);
  restart_stream(1);

  // mixed traffic on both lanes afterwards
  default_policy();
  gen_on = 1;
  gen_ranks = 8'hFF;
  gen_line_hi = 511;
  wait_cycles(500);
  quiesce(60);
  audit();
endtask

// ----------------------------------------------------------------------------
// order_backlog: order entries sent at once, read data near the longest return
// ----------------------------------------------------------------------------

// Each read's order entry goes in the cycle after its handshake and its last
// beat last_beat cycles after it, in handshake order, so a lane that takes a
// read every two cycles holds about last_beat / 2 read entries.
task automatic backlog_stream(bit [1:0] lanes, int spacing, int count, int last_beat);
  int lane;
  longint responses;
  restart_policy();
  sch_read_return = last_beat - 1;
  launch_peak[0] = 0;
  launch_peak[1] = 0;
  responses = mesh_responses;
  for (int i = 0; i < count; i++) begin
    lane = lanes == 2'b11 ? i % 2 : (lanes == 2'b01 ? 0 : 1);
    host_read(make_addr($urandom % 8, 2 * ($urandom % 4096) + lane));
    wait_cycles(spacing);
  end
  wait_responses();
  for (lane = 0; lane < 2; lane++)
    if (lanes[lane]) begin
      $display("order backlog: lanes %b, a command every %0d cycles, last beat at %0d cycles, %0d read entries waiting on lane %0d at most",
               lanes, spacing, last_beat, launch_peak[lane], lane);
      if (launch_peak[lane] < last_beat / 2 - 6)
        fail($sformatf("bench set-up: only %0d read entries waited on lane %0d", launch_peak[lane], lane));
    end
  if (mesh_responses - responses != count)
    fail($sformatf("order backlog: %0d of %0d reads returned", mesh_responses - responses, count));
  sch_read_return = 0;
endtask

task automatic test_order_backlog();
  backlog_stream(2'b11, 1, 240, 90);
  backlog_stream(2'b11, 1, 240, READ_RETURN_MAX);
  backlog_stream(2'b01, 2, 160, READ_RETURN_MAX);
  backlog_stream(2'b10, 2, 160, READ_RETURN_MAX);
endtask
