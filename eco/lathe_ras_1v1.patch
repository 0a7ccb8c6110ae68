diff -ruN a/rtl/lathe_ras.v b/rtl/lathe_ras.v
--- a/rtl/lathe_ras.v
+++ b/rtl/lathe_ras.v
@@ -124,6 +124,16 @@
   wire         count_rsp_valid;
   wire [1:0]   count_rsp_id;
   wire [15:0]  count_rsp_value;
+  wire         clear_toggle;
+  wire [1:0]   error_log_clear;
+  wire [7:0]   device_valid_clear;
+  wire [7:0]   scattered_clear;
+  wire         error_log_valid;
+  wire         error_log_overflow;
+  wire         error_log_source;
+  wire [2:0]   error_log_rank;
+  wire [28:0]  error_log_addr;
+  wire [47:0]  device_log;
 
   ras_csr u_csr (
     .clk_cfg             (clk_cfg),
@@ -174,7 +184,17 @@
     .count_req_id        (count_req_id),
     .count_rsp_valid     (count_rsp_valid),
     .count_rsp_id        (count_rsp_id),
-    .count_rsp_value     (count_rsp_value)
+    .count_rsp_value     (count_rsp_value),
+    .clear_toggle        (clear_toggle),
+    .error_log_clear     (error_log_clear),
+    .device_valid_clear  (device_valid_clear),
+    .scattered_clear     (scattered_clear),
+    .error_log_valid     (error_log_valid),
+    .error_log_overflow  (error_log_overflow),
+    .error_log_source    (error_log_source),
+    .error_log_rank      (error_log_rank),
+    .error_log_addr      (error_log_addr),
+    .device_log          (device_log)
   );
 
   // --------------------------------------------------------------------------
@@ -257,6 +277,7 @@
   wire [255:0] a_dec_out_data;
   wire         a_dec_out_corrected;
   wire         a_dec_out_uncorrectable;
+  wire [9:0]   a_dec_out_devices;
   wire         a_rsp_valid;
   wire         a_rsp_second;
   wire         a_rsp_poison;
@@ -277,6 +298,7 @@
   wire         a_line_uncorrectable;
   wire [7:0]   a_line_index;
   wire         a_line_scrub;
+  wire [9:0]   a_line_devices;
   wire         a_release_valid;
   wire [6:0]   a_release_id;
   wire         a_wbuf_launch_valid;
@@ -316,6 +338,7 @@
   wire [255:0] b_dec_out_data;
   wire         b_dec_out_corrected;
   wire         b_dec_out_uncorrectable;
+  wire [9:0]   b_dec_out_devices;
   wire         b_rsp_valid;
   wire         b_rsp_second;
   wire         b_rsp_poison;
@@ -336,6 +359,7 @@
   wire         b_line_uncorrectable;
   wire [7:0]   b_line_index;
   wire         b_line_scrub;
+  wire [9:0]   b_line_devices;
   wire         b_release_valid;
   wire [6:0]   b_release_id;
   wire         b_wbuf_launch_valid;
@@ -518,6 +542,41 @@
   );
 
   // --------------------------------------------------------------------------
+  // Error logs
+  // --------------------------------------------------------------------------
+
+  ras_err_log u_err_log (
+    .clk                  (clk),
+    .rst_n                (core_rst_n),
+    .a_line_valid         (a_line_valid),
+    .a_line_corrected     (a_line_corrected),
+    .a_line_uncorrectable (a_line_uncorrectable),
+    .a_line_index         (a_line_index),
+    .a_line_scrub         (a_line_scrub),
+    .a_line_devices       (a_line_devices),
+    .a_window_landed      (a_window_landed),
+    .b_line_valid         (b_line_valid),
+    .b_line_corrected     (b_line_corrected),
+    .b_line_uncorrectable (b_line_uncorrectable),
+    .b_line_index         (b_line_index),
+    .b_line_scrub         (b_line_scrub),
+    .b_line_devices       (b_line_devices),
+    .b_window_landed      (b_window_landed),
+    .scrub_line           (scrub_addr[28:0]),
+    .spare_write_line     (spare_write_addr[28:0]),
+    .clear_toggle         (clear_toggle),
+    .error_log_clear      (error_log_clear),
+    .device_valid_clear   (device_valid_clear),
+    .scattered_clear      (scattered_clear),
+    .error_log_valid      (error_log_valid),
+    .error_log_overflow   (error_log_overflow),
+    .error_log_source     (error_log_source),
+    .error_log_rank       (error_log_rank),
+    .error_log_addr       (error_log_addr),
+    .device_log           (device_log)
+  );
+
+  // --------------------------------------------------------------------------
   // Counts, spare and copy engine
   // --------------------------------------------------------------------------
 
@@ -615,7 +674,8 @@
     .out_valid         (a_dec_out_valid),
     .out_data          (a_dec_out_data),
     .out_corrected     (a_dec_out_corrected),
-    .out_uncorrectable (a_dec_out_uncorrectable)
+    .out_uncorrectable (a_dec_out_uncorrectable),
+    .out_devices       (a_dec_out_devices)
   );
 
   ras_lane_ctl u_lane_ctl_a (
@@ -642,6 +702,7 @@
     .dec_out_valid         (a_dec_out_valid),
     .dec_out_corrected     (a_dec_out_corrected),
     .dec_out_uncorrectable (a_dec_out_uncorrectable),
+    .dec_out_devices       (a_dec_out_devices),
     .rsp_valid             (a_rsp_valid),
     .rsp_second            (a_rsp_second),
     .rsp_poison            (a_rsp_poison),
@@ -662,6 +723,7 @@
     .line_uncorrectable    (a_line_uncorrectable),
     .line_index            (a_line_index),
     .line_scrub            (a_line_scrub),
+    .line_devices          (a_line_devices),
     .count_full            (count_full),
     .release_valid         (a_release_valid),
     .release_id            (a_release_id),
@@ -781,7 +843,8 @@
     .out_valid         (b_dec_out_valid),
     .out_data          (b_dec_out_data),
     .out_corrected     (b_dec_out_corrected),
-    .out_uncorrectable (b_dec_out_uncorrectable)
+    .out_uncorrectable (b_dec_out_uncorrectable),
+    .out_devices       (b_dec_out_devices)
   );
 
   ras_lane_ctl u_lane_ctl_b (
@@ -808,6 +871,7 @@
     .dec_out_valid         (b_dec_out_valid),
     .dec_out_corrected     (b_dec_out_corrected),
     .dec_out_uncorrectable (b_dec_out_uncorrectable),
+    .dec_out_devices       (b_dec_out_devices),
     .rsp_valid             (b_rsp_valid),
     .rsp_second            (b_rsp_second),
     .rsp_poison            (b_rsp_poison),
@@ -828,6 +892,7 @@
     .line_uncorrectable    (b_line_uncorrectable),
     .line_index            (b_line_index),
     .line_scrub            (b_line_scrub),
+    .line_devices          (b_line_devices),
     .count_full            (count_full),
     .release_valid         (b_release_valid),
     .release_id            (b_release_id),
diff -ruN a/rtl/ras_csr.v b/rtl/ras_csr.v
--- a/rtl/ras_csr.v
+++ b/rtl/ras_csr.v
@@ -51,10 +51,21 @@
   output [1:0]   count_req_id,
   input          count_rsp_valid,
   input  [1:0]   count_rsp_id,
-  input  [15:0]  count_rsp_value
+  input  [15:0]  count_rsp_value,
+  output         clear_toggle,
+  output [1:0]   error_log_clear,
+  output [7:0]   device_valid_clear,
+  output [7:0]   scattered_clear,
+  input          error_log_valid,
+  input          error_log_overflow,
+  input          error_log_source,
+  input  [2:0]   error_log_rank,
+  input  [28:0]  error_log_addr,
+  input  [47:0]  device_log
 );
 
-  localparam [31:0] ID_VALUE = 32'h4C52_0001;
+  localparam [31:0] ID_VALUE   = 32'h4C52_0001;
+  localparam [31:0] ID_RELEASE = 32'h0000_0010;
 
   // ==========================================================================
   // AXI4-Lite reset
@@ -271,6 +282,37 @@
   assign migrate_kick_rank  = kick_rank_q;
 
   // ==========================================================================
+  // Error log clears
+  // ==========================================================================
+
+  // The toggle flips as a log write commits. The error log clears once it
+  // sees the new state, taking the bits from the held write registers, which
+  // stay until the write's response has been taken.
+  wire error_log_word  = (write_word == 10'h00A);
+  wire device_log_word = (write_word[9:3] == 7'h05);
+  wire clear_low_byte  = write_strobe[0];
+
+  reg clear_toggle_q;
+
+  always @(posedge clk_cfg) begin
+    if (!cfg_rst_n)
+      clear_toggle_q <= 1'b0;
+    else if (write_commit && (error_log_word || device_log_word))
+      clear_toggle_q <= ~clear_toggle_q;
+  end
+
+  assign clear_toggle       = clear_toggle_q;
+  assign error_log_clear[0] = error_log_word && clear_low_byte && write_data[0];
+  assign error_log_clear[1] = error_log_word && clear_low_byte && write_data[1];
+
+  generate
+    for (r = 0; r < 8; r = r + 1) begin : g_device_clear
+      assign device_valid_clear[r] = device_log_word && (write_rank == r) && clear_low_byte && write_data[4];
+      assign scattered_clear[r]    = device_log_word && (write_rank == r) && clear_low_byte && write_data[5];
+    end
+  endgenerate
+
+  // ==========================================================================
   // Interrupt
   // ==========================================================================
 
@@ -376,6 +418,34 @@
     end
   end
 
+  // Error log read data
+  //
+  // The logs are read through a bank of their own, ORed with read_data,
+  // which reads 0 at their addresses. The bank also gives the release bit
+  // of ID. Only bits [28:0] and [31] are ever set, so the bank holds those
+  // 30, with bit 31 in its top bit.
+  reg  [31:0] log_value;
+  reg  [29:0] log_read_data;
+
+  always @(*) begin
+    log_value = 32'd0;
+    case (read_word[9:3])
+      7'h00: begin
+        if (read_word[2:0] == 3'd0)
+          log_value = ID_RELEASE;
+      end
+      7'h01: begin
+        case (read_word[2:0])
+          3'd2: log_value = {25'd0, error_log_rank, 1'b0, error_log_source, error_log_overflow, error_log_valid};
+          3'd3: log_value = {error_log_valid, 2'd0, error_log_addr};
+          default: log_value = 32'd0;
+        endcase
+      end
+      7'h05: log_value = {26'd0, device_log[6*read_rank +: 6]};
+      default: log_value = 32'd0;
+    endcase
+  end
+
   always @(posedge clk_cfg) begin
     if (ar_take)
       read_address <= axi_araddr[11:2];
@@ -383,11 +453,15 @@
       read_data <= register_value;
     else if (count_return)
       read_data <= {16'd0, count_rsp_value};
+    if (register_read)
+      log_read_data <= {log_value[31], log_value[28:0]};
+    else if (count_return)
+      log_read_data <= 30'd0;
   end
 
   assign axi_arready = !read_held && !data_valid && axi_live;
   assign axi_rvalid  = data_valid && axi_live;
-  assign axi_rdata   = read_data;
+  assign axi_rdata   = read_data | {log_read_data[29], 2'd0, log_read_data[28:0]};
   assign axi_rresp   = 2'b00;
 
   // ==========================================================================
diff -ruN a/rtl/ras_err_log.v b/rtl/ras_err_log.v
--- a/rtl/ras_err_log.v
+++ b/rtl/ras_err_log.v
@@ -0,0 +1,221 @@
+// ============================================================================
+// ras_err_log.v    Uncorrectable line log and per-rank device log
+// ============================================================================
+
+module ras_err_log (
+  input         clk,
+  input         rst_n,
+
+  input         a_line_valid,
+  input         a_line_corrected,
+  input         a_line_uncorrectable,
+  input  [7:0]  a_line_index,
+  input         a_line_scrub,
+  input  [9:0]  a_line_devices,
+  input         a_window_landed,
+  input         b_line_valid,
+  input         b_line_corrected,
+  input         b_line_uncorrectable,
+  input  [7:0]  b_line_index,
+  input         b_line_scrub,
+  input  [9:0]  b_line_devices,
+  input         b_window_landed,
+
+  input  [28:0] scrub_line,
+  input  [28:0] spare_write_line,
+
+  input         clear_toggle,
+  input  [1:0]  error_log_clear,
+  input  [7:0]  device_valid_clear,
+  input  [7:0]  scattered_clear,
+
+  output        error_log_valid,
+  output        error_log_overflow,
+  output        error_log_source,
+  output [2:0]  error_log_rank,
+  output [28:0] error_log_addr,
+  output [47:0] device_log
+);
+
+  // --------------------------------------------------------------------------
+  // Clear toggle
+  // --------------------------------------------------------------------------
+
+  // The register block toggles clear_toggle once for each log write and
+  // holds the bits to clear until the write's response is taken. A clear
+  // acts at the first clk_core edge that sees a new toggle state, so it acts
+  // once whatever the clk_cfg phase.
+  reg clear_seen_q;
+
+  always @(posedge clk) begin
+    if (!rst_n)
+      clear_seen_q <= 1'b0;
+    else
+      clear_seen_q <= clear_toggle;
+  end
+
+  wire clear_now = clear_toggle ^ clear_seen_q;
+
+  // --------------------------------------------------------------------------
+  // Error log
+  // --------------------------------------------------------------------------
+
+  wire a_copy_error = a_line_uncorrectable & a_window_landed;
+  wire b_copy_error = b_line_uncorrectable & b_window_landed;
+  wire a_error      = a_copy_error | (a_line_uncorrectable & a_line_scrub);
+  wire b_error      = b_copy_error | (b_line_uncorrectable & b_line_scrub);
+  wire any_error    = a_error | b_error;
+
+  // Copy line address
+  //
+  // The window holds consecutive lines from the next spare write's line W,
+  // so a copy line L at the decoder output lies less than 64 lines above W.
+  // L's low six bits are its bank and lane, and its upper bits are those of
+  // W, plus one where the low bits have wrapped below W's. Both lanes' lines
+  // are formed from registers, so only the lane select waits on line_valid.
+  wire [22:0] copy_high = spare_write_line[28:6];
+  wire [22:0] copy_high_inc;
+
+  // Each bit of W + 64 from its own AND of the bits below, so no carry
+  // ripples through the 23 bits.
+  genvar bit_index;
+
+  generate
+    for (bit_index = 0; bit_index < 23; bit_index = bit_index + 1) begin : g_increment
+      if (bit_index == 0) begin : g_first
+        assign copy_high_inc[bit_index] = ~copy_high[bit_index];
+      end else begin : g_next
+        assign copy_high_inc[bit_index] = copy_high[bit_index] ^ (&copy_high[bit_index-1:0]);
+      end
+    end
+  endgenerate
+
+  wire [5:0]  a_copy_low  = {a_line_index[4:0], 1'b0};
+  wire [5:0]  b_copy_low  = {b_line_index[4:0], 1'b1};
+  wire [28:0] a_copy_line = {(a_copy_low < spare_write_line[5:0]) ? copy_high_inc : copy_high, a_copy_low};
+  wire [28:0] b_copy_line = {(b_copy_low < spare_write_line[5:0]) ? copy_high_inc : copy_high, b_copy_low};
+
+  // The lane whose line is logged, lane a first, gives the fields
+  wire        log_lane_b   = ~a_error;
+  wire        b_copy_taken = b_copy_error & ~a_error;
+  wire        scrub_taken  = a_error ? ~a_copy_error : ~b_copy_error;
+  wire        log_source   = a_copy_error | b_copy_taken;
+  wire [2:0]  log_rank     = log_lane_b ? b_line_index[7:5] : a_line_index[7:5];
+  wire [28:0] log_addr     = ({29{a_copy_error}} & a_copy_line) | ({29{b_copy_taken}} & b_copy_line) | ({29{scrub_taken}} & scrub_line);
+
+  reg         error_valid_q;
+  reg         error_overflow_q;
+  reg         error_source_q;
+  reg  [2:0]  error_rank_q;
+  reg  [28:0] error_addr_q;
+
+  wire error_valid_kept    = error_valid_q & ~(clear_now & error_log_clear[0]);
+  wire error_overflow_kept = error_overflow_q & ~(clear_now & error_log_clear[1]);
+  wire error_take          = any_error & ~error_valid_kept;
+  wire error_overflow_set  = (any_error & error_valid_kept) | (a_error & b_error);
+
+  always @(posedge clk) begin
+    if (!rst_n) begin
+      error_valid_q    <= 1'b0;
+      error_overflow_q <= 1'b0;
+      error_source_q   <= 1'b0;
+      error_rank_q     <= 3'd0;
+      error_addr_q     <= 29'd0;
+    end else begin
+      error_valid_q    <= error_valid_kept | any_error;
+      error_overflow_q <= error_overflow_kept | error_overflow_set;
+      if (error_take) begin
+        error_source_q <= log_source;
+        error_rank_q   <= log_rank;
+        error_addr_q   <= log_addr;
+      end
+    end
+  end
+
+  assign error_log_valid    = error_valid_q;
+  assign error_log_overflow = error_overflow_q;
+  assign error_log_source   = error_source_q;
+  assign error_log_rank     = error_rank_q;
+  assign error_log_addr     = error_addr_q;
+
+  // --------------------------------------------------------------------------
+  // Device of each corrected line
+  // --------------------------------------------------------------------------
+
+  function more_than_one;
+    input [9:0] flags;
+    integer position;
+    reg     seen;
+    begin
+      seen          = 1'b0;
+      more_than_one = 1'b0;
+      for (position = 0; position < 10; position = position + 1) begin
+        more_than_one = more_than_one | (seen & flags[position]);
+        seen          = seen | flags[position];
+      end
+    end
+  endfunction
+
+  // Valid for a single flag only
+  function [3:0] device_number;
+    input [9:0] flags;
+    integer position;
+    begin
+      device_number = 4'd0;
+      for (position = 0; position < 10; position = position + 1)
+        if (flags[position])
+          device_number = device_number | position[3:0];
+    end
+  endfunction
+
+  // Everything but line_valid comes from registers at the decoder output.
+  // line_valid waits on the lane's stall, so it enters each update last.
+  wire       a_single    = a_line_corrected & (|a_line_devices) & ~more_than_one(a_line_devices);
+  wire       b_single    = b_line_corrected & (|b_line_devices) & ~more_than_one(b_line_devices);
+  wire       a_spread    = a_line_corrected & more_than_one(a_line_devices);
+  wire       b_spread    = b_line_corrected & more_than_one(b_line_devices);
+  wire [3:0] a_device    = device_number(a_line_devices);
+  wire [3:0] b_device    = device_number(b_line_devices);
+  wire       same_device = (a_device == b_device);
+
+  // --------------------------------------------------------------------------
+  // Device log per rank
+  // --------------------------------------------------------------------------
+
+  // Lane a's line is applied first and lane b's on its result
+  genvar r;
+
+  generate
+    for (r = 0; r < 8; r = r + 1) begin : g_rank
+      reg [3:0] device_q;
+      reg       device_valid_q;
+      reg       scattered_q;
+
+      wire valid_kept     = device_valid_q & ~(clear_now & device_valid_clear[r]);
+      wire scattered_kept = scattered_q & ~(clear_now & scattered_clear[r]);
+      wire a_here         = (a_line_index[7:5] == r);
+      wire b_here         = (b_line_index[7:5] == r);
+      wire a_take         = a_line_valid & a_here & a_single;
+      wire b_take         = b_line_valid & b_here & b_single;
+      wire a_scatter      = a_here & (a_spread | (a_single & valid_kept & (device_q != a_device)));
+      wire b_scatter      = b_here & (b_spread | (b_single & valid_kept & (device_q != b_device)));
+      wire b_scatter_on_a = b_here & (b_spread | (b_single & ~same_device));
+
+      always @(posedge clk) begin
+        if (!rst_n) begin
+          device_q       <= 4'd0;
+          device_valid_q <= 1'b0;
+          scattered_q    <= 1'b0;
+        end else begin
+          device_valid_q <= valid_kept | a_take | b_take;
+          scattered_q    <= scattered_kept | (a_line_valid & a_scatter) | (b_line_valid & (a_take ? b_scatter_on_a : b_scatter));
+          if (a_take | b_take)
+            device_q <= b_take ? b_device : a_device;
+        end
+      end
+
+      assign device_log[6*r +: 6] = {scattered_q, device_valid_q, device_q};
+    end
+  endgenerate
+
+endmodule
diff -ruN a/rtl/ras_lane_ctl.v b/rtl/ras_lane_ctl.v
--- a/rtl/ras_lane_ctl.v
+++ b/rtl/ras_lane_ctl.v
@@ -31,6 +31,7 @@
   input          dec_out_valid,
   input          dec_out_corrected,
   input          dec_out_uncorrectable,
+  input  [9:0]   dec_out_devices,
 
   output         rsp_valid,
   output         rsp_second,
@@ -55,6 +56,7 @@
   output         line_uncorrectable,
   output [7:0]   line_index,
   output         line_scrub,
+  output [9:0]   line_devices,
   input          count_full,
 
   output         release_valid,
@@ -268,13 +270,15 @@
   // Line status
   // --------------------------------------------------------------------------
 
-  reg first_corrected_q;
-  reg first_uncorrectable_q;
+  reg       first_corrected_q;
+  reg       first_uncorrectable_q;
+  reg [9:0] first_devices_q;
 
   always @(posedge clk) begin
     if (run & out_valid & ~out_second) begin
       first_corrected_q     <= dec_out_corrected;
       first_uncorrectable_q <= dec_out_uncorrectable;
+      first_devices_q       <= dec_out_devices;
     end
   end
 
@@ -285,6 +289,7 @@
   assign line_uncorrectable = any_uncorrectable;
   assign line_corrected     = any_corrected & ~any_uncorrectable;
   assign line_index         = {side_rank_q[2], side_bank_q[2]};
+  assign line_devices       = first_devices_q | dec_out_devices;
 
   // A pending count is nearly full: hold a corrected line at the decoder
   // output rather than lose its increment. Landing it again while held
diff -ruN a/rtl/ras_rs_dec.v b/rtl/ras_rs_dec.v
--- a/rtl/ras_rs_dec.v
+++ b/rtl/ras_rs_dec.v
@@ -14,7 +14,8 @@
   output         out_valid,
   output [255:0] out_data,
   output         out_corrected,
-  output         out_uncorrectable
+  output         out_uncorrectable,
+  output [9:0]   out_devices
 );
 
   // ==========================================================================
@@ -177,6 +178,9 @@
   wire half_uncorrectable = |codeword_uncorrectable;
   wire half_corrected     = (|codeword_corrected) && !half_uncorrectable;
 
+  // Positions corrected in any codeword of the half
+  wire [9:0] half_devices = stage2_hit[9:0] | stage2_hit[19:10] | stage2_hit[29:20] | stage2_hit[39:30];
+
   wire stage3_load = run && stage2_valid;
   wire stage3_gclk;
 
@@ -191,9 +195,11 @@
   reg          stage3_corrected;
   reg          stage3_uncorrectable;
   reg  [255:0] stage3_data;
+  reg  [9:0]   stage3_devices;
 
   always @(posedge stage3_gclk) begin
-    stage3_data <= corrected_data;
+    stage3_data    <= corrected_data;
+    stage3_devices <= half_devices;
   end
 
   // ==========================================================================
@@ -220,5 +226,6 @@
   assign out_data          = stage3_data;
   assign out_corrected     = stage3_corrected;
   assign out_uncorrectable = stage3_uncorrectable;
+  assign out_devices       = stage3_devices;
 
 endmodule
