// ============================================================================
// lathe_ras.v    Patrol scrub and device sparing block, top level
// ============================================================================

module lathe_ras #(
  parameter COPY_WINDOW_DEPTH = 16
) (
  input          clk_core,
  input          rst_n,
  input          phase_sync,
  input          test_mode,
  input          scan_en,
  input  [19:0]  scan_in,
  output [19:0]  scan_out,

  input          mesh_cmd_valid,
  output         mesh_cmd_ready,
  input  [47:0]  mesh_cmd,
  input  [511:0] mesh_wdata,
  output         mesh_rsp_valid,
  output [511:0] mesh_rsp_data,
  output [11:0]  mesh_rsp_tag,
  output         mesh_rsp_poison,

  output         sch_cmd_valid,
  input          sch_cmd_ready,
  output         sch_cmd_write,
  output [31:0]  sch_cmd_addr,
  output [9:0]   sch_cmd_tag,
  input          sch_ord_a_valid,
  input          sch_ord_b_valid,
  input          sch_ord_a_write,
  input          sch_ord_b_write,
  input  [9:0]   sch_ord_a_tag,
  input  [9:0]   sch_ord_b_tag,

  input          rclk_a,
  input          rclk_b,
  input  [319:0] phy_a_rd_data,
  input  [319:0] phy_b_rd_data,
  input          phy_a_rd_valid,
  input          phy_b_rd_valid,
  output         wclk_a,
  output         wclk_b,
  output [319:0] phy_a_wr_data,
  output [319:0] phy_b_wr_data,
  output         phy_a_wr_valid,
  output         phy_b_wr_valid,

  input          axi_aresetn,
  input          axi_awvalid,
  output         axi_awready,
  input  [11:0]  axi_awaddr,
  input          axi_wvalid,
  output         axi_wready,
  input  [31:0]  axi_wdata,
  input  [3:0]   axi_wstrb,
  output         axi_bvalid,
  input          axi_bready,
  output [1:0]   axi_bresp,
  input          axi_arvalid,
  output         axi_arready,
  input  [11:0]  axi_araddr,
  output         axi_rvalid,
  input          axi_rready,
  output [31:0]  axi_rdata,
  output [1:0]   axi_rresp,
  output         irq
);

  // chains are stitched in layout
  assign scan_out = 20'd0;

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------

  wire clk_cfg;
  wire core_rst_n;
  wire cfg_rst_n;
  wire rst_async_n;

  ras_clk_rst u_clk_rst (
    .clk_core    (clk_core),
    .rst_n       (rst_n),
    .phase_sync  (phase_sync),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .clk_cfg     (clk_cfg),
    .core_rst_n  (core_rst_n),
    .cfg_rst_n   (cfg_rst_n),
    .rst_async_n (rst_async_n)
  );

  wire clk = clk_core;

  // --------------------------------------------------------------------------
  // Configuration and status
  // --------------------------------------------------------------------------

  wire         scrub_enable;
  wire [23:0]  scrub_interval;
  wire [28:0]  scrub_limit;
  wire         spare_enable;
  wire [2:0]   spare_rank;
  wire [4:0]   rank_lines_log2;
  wire [127:0] threshold;
  wire [7:0]   erase_valid;
  wire [31:0]  erase_dev;
  wire         migrate_kick_valid;
  wire [2:0]   migrate_kick_rank;
  wire [1:0]   spare_state;
  wire [2:0]   spare_owner;
  wire [7:0]   spare_pending;
  wire [239:0] boundary;
  wire [31:0]  uncorrectable_count;
  wire [31:0]  corrected_count;
  wire         event_migrate_done;
  wire         event_pending;
  wire         event_uncorrectable;
  wire         count_req_valid;
  wire [7:0]   count_req_index;
  wire [1:0]   count_req_id;
  wire         count_rsp_valid;
  wire [1:0]   count_rsp_id;
  wire [15:0]  count_rsp_value;

  ras_csr u_csr (
    .clk_cfg             (clk_cfg),
    .cfg_rst_n           (cfg_rst_n),
    .axi_aresetn         (axi_aresetn),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .axi_awvalid         (axi_awvalid),
    .axi_awready         (axi_awready),
    .axi_awaddr          (axi_awaddr),
    .axi_wvalid          (axi_wvalid),
    .axi_wready          (axi_wready),
    .axi_wdata           (axi_wdata),
    .axi_wstrb           (axi_wstrb),
    .axi_bvalid          (axi_bvalid),
    .axi_bready          (axi_bready),
    .axi_bresp           (axi_bresp),
    .axi_arvalid         (axi_arvalid),
    .axi_arready         (axi_arready),
    .axi_araddr          (axi_araddr),
    .axi_rvalid          (axi_rvalid),
    .axi_rready          (axi_rready),
    .axi_rdata           (axi_rdata),
    .axi_rresp           (axi_rresp),
    .irq                 (irq),
    .scrub_enable        (scrub_enable),
    .scrub_interval      (scrub_interval),
    .scrub_limit         (scrub_limit),
    .spare_enable        (spare_enable),
    .spare_rank          (spare_rank),
    .rank_lines_log2     (rank_lines_log2),
    .threshold           (threshold),
    .erase_valid         (erase_valid),
    .erase_dev           (erase_dev),
    .migrate_kick_valid  (migrate_kick_valid),
    .migrate_kick_rank   (migrate_kick_rank),
    .spare_state         (spare_state),
    .spare_owner         (spare_owner),
    .spare_pending       (spare_pending),
    .boundary            (boundary),
    .uncorrectable_count (uncorrectable_count),
    .corrected_count     (corrected_count),
    .event_migrate_done  (event_migrate_done),
    .event_pending       (event_pending),
    .event_uncorrectable (event_uncorrectable),
    .count_req_valid     (count_req_valid),
    .count_req_index     (count_req_index),
    .count_req_id        (count_req_id),
    .count_rsp_valid     (count_rsp_valid),
    .count_rsp_id        (count_rsp_id),
    .count_rsp_value     (count_rsp_value)
  );

  // --------------------------------------------------------------------------
  // Interconnect
  // --------------------------------------------------------------------------

  wire         quiet;
  wire         count_full;

  wire         remap_active;
  wire [2:0]   remap_rank;
  wire [2:0]   remap_spare;
  wire [29:0]  remap_boundary;

  wire         window_check;
  wire [28:0]  window_line;
  wire         window_hit;
  wire         merge_start;
  wire         window_insert_valid;
  wire [28:0]  window_insert_line;
  wire [5:0]   window_insert_index;
  wire         window_full;
  wire         window_head_valid;
  wire         window_head_landed;
  wire         window_remove;

  wire [31:0]  copy_read_addr;
  wire [31:0]  copy_write_addr;
  wire         copy_read_conflict;
  wire         copy_write_conflict;
  wire         copy_read_valid;
  wire [5:0]   copy_read_entry;
  wire         copy_read_grant;
  wire         spare_write_valid;
  wire [31:0]  spare_write_addr;
  wire [4:0]   spare_write_slot;
  wire         spare_write_grant;

  wire         h2_valid;
  wire         h2_write;
  wire [31:0]  h2_addr;
  wire [11:0]  h2_tag;
  wire [4:0]   h2_slot;
  wire         h2_grant;

  wire         scrub_read_valid;
  wire         scrub_writeback_valid;
  wire [31:0]  scrub_addr;
  wire         scrub_read_grant;
  wire         scrub_writeback_grant;
  wire         granted_write_valid;
  wire [31:0]  granted_write_addr;

  wire [511:0] fill_data;
  wire [4:0]   fill_slot;
  wire         wbuf_a_fill_valid;
  wire         wbuf_a_fill_done;
  wire         wbuf_b_fill_valid;
  wire         wbuf_b_fill_done;
  wire         cbuf_a_fill_valid;
  wire         cbuf_a_fill_done;
  wire         cbuf_b_fill_valid;
  wire         cbuf_b_fill_done;

  // per lane
  wire [6:0]   a_push_id;
  wire [2:0]   a_push_rank;
  wire [6:0]   a_head_id;
  wire [1:0]   a_head_kind;
  wire [11:0]  a_head_tag;
  wire [4:0]   a_head_bank;
  wire         a_run;
  wire         a_lane_valid;
  wire         a_lane_second;
  wire [319:0] a_lane_data;
  wire         a_dec_in_valid;
  wire         a_dec_in_erase_valid;
  wire [3:0]   a_dec_in_erase_dev;
  wire         a_dec_out_valid;
  wire [255:0] a_dec_out_data;
  wire         a_dec_out_corrected;
  wire         a_dec_out_uncorrectable;
  wire         a_rsp_valid;
  wire         a_rsp_second;
  wire         a_rsp_poison;
  wire [11:0]  a_rsp_tag;
  wire         a_wbuf_land_valid;
  wire         a_wbuf_land_stall;
  wire         a_cbuf_land_valid;
  wire         a_cbuf_land_stall;
  wire [4:0]   a_land_slot;
  wire         a_land_second;
  wire         a_land_poison;
  wire [5:0]   a_window_index;
  wire [5:0]   a_window_next_index;
  wire         a_window_merged;
  wire         a_window_landed;
  wire         a_line_valid;
  wire         a_line_corrected;
  wire         a_line_uncorrectable;
  wire [7:0]   a_line_index;
  wire         a_line_scrub;
  wire         a_release_valid;
  wire [6:0]   a_release_id;
  wire         a_wbuf_launch_valid;
  wire         a_cbuf_launch_valid;
  wire [4:0]   a_launch_slot;
  wire         a_wbuf_out_valid;
  wire         a_wbuf_out_second;
  wire [255:0] a_wbuf_out_data;
  wire         a_wbuf_out_poison;
  wire         a_cbuf_out_valid;
  wire         a_cbuf_out_second;
  wire [255:0] a_cbuf_out_data;
  wire         a_cbuf_out_poison;
  wire         a_enc_in_valid;
  wire [255:0] a_enc_in_data;
  wire         a_enc_in_poison;
  wire         a_enc_out_valid;
  wire [319:0] a_enc_out_data;
  wire         a_wbuf_free_valid;
  wire         a_cbuf_free_valid;
  wire [4:0]   a_free_slot;

  wire [6:0]   b_push_id;
  wire [2:0]   b_push_rank;
  wire [6:0]   b_head_id;
  wire [1:0]   b_head_kind;
  wire [11:0]  b_head_tag;
  wire [4:0]   b_head_bank;
  wire         b_run;
  wire         b_lane_valid;
  wire         b_lane_second;
  wire [319:0] b_lane_data;
  wire         b_dec_in_valid;
  wire         b_dec_in_erase_valid;
  wire [3:0]   b_dec_in_erase_dev;
  wire         b_dec_out_valid;
  wire [255:0] b_dec_out_data;
  wire         b_dec_out_corrected;
  wire         b_dec_out_uncorrectable;
  wire         b_rsp_valid;
  wire         b_rsp_second;
  wire         b_rsp_poison;
  wire [11:0]  b_rsp_tag;
  wire         b_wbuf_land_valid;
  wire         b_wbuf_land_stall;
  wire         b_cbuf_land_valid;
  wire         b_cbuf_land_stall;
  wire [4:0]   b_land_slot;
  wire         b_land_second;
  wire         b_land_poison;
  wire [5:0]   b_window_index;
  wire [5:0]   b_window_next_index;
  wire         b_window_merged;
  wire         b_window_landed;
  wire         b_line_valid;
  wire         b_line_corrected;
  wire         b_line_uncorrectable;
  wire [7:0]   b_line_index;
  wire         b_line_scrub;
  wire         b_release_valid;
  wire [6:0]   b_release_id;
  wire         b_wbuf_launch_valid;
  wire         b_cbuf_launch_valid;
  wire [4:0]   b_launch_slot;
  wire         b_wbuf_out_valid;
  wire         b_wbuf_out_second;
  wire [255:0] b_wbuf_out_data;
  wire         b_wbuf_out_poison;
  wire         b_cbuf_out_valid;
  wire         b_cbuf_out_second;
  wire [255:0] b_cbuf_out_data;
  wire         b_cbuf_out_poison;
  wire         b_enc_in_valid;
  wire [255:0] b_enc_in_data;
  wire         b_enc_in_poison;
  wire         b_enc_out_valid;
  wire [319:0] b_enc_out_data;
  wire         b_wbuf_free_valid;
  wire         b_cbuf_free_valid;
  wire [4:0]   b_free_slot;

  // --------------------------------------------------------------------------
  // Host command stages
  // --------------------------------------------------------------------------

  ras_host u_host (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .rst_gate_n          (core_rst_n),
    .quiet               (quiet),
    .mesh_cmd_valid      (mesh_cmd_valid),
    .mesh_cmd_ready      (mesh_cmd_ready),
    .mesh_cmd            (mesh_cmd),
    .mesh_wdata          (mesh_wdata),
    .remap_active        (remap_active),
    .remap_rank          (remap_rank),
    .remap_spare         (remap_spare),
    .remap_boundary      (remap_boundary),
    .window_check        (window_check),
    .window_line         (window_line),
    .window_hit          (window_hit),
    .merge_start         (merge_start),
    .copy_read_addr      (copy_read_addr),
    .copy_write_addr     (copy_write_addr),
    .copy_read_conflict  (copy_read_conflict),
    .copy_write_conflict (copy_write_conflict),
    .wbuf_a_free_valid   (a_wbuf_free_valid),
    .wbuf_a_free_slot    (a_free_slot),
    .wbuf_b_free_valid   (b_wbuf_free_valid),
    .wbuf_b_free_slot    (b_free_slot),
    .fill_data           (fill_data),
    .fill_slot           (fill_slot),
    .wbuf_a_fill_valid   (wbuf_a_fill_valid),
    .wbuf_a_fill_done    (wbuf_a_fill_done),
    .wbuf_b_fill_valid   (wbuf_b_fill_valid),
    .wbuf_b_fill_done    (wbuf_b_fill_done),
    .cbuf_a_fill_valid   (cbuf_a_fill_valid),
    .cbuf_a_fill_done    (cbuf_a_fill_done),
    .cbuf_b_fill_valid   (cbuf_b_fill_valid),
    .cbuf_b_fill_done    (cbuf_b_fill_done),
    .h2_valid            (h2_valid),
    .h2_write            (h2_write),
    .h2_addr             (h2_addr),
    .h2_tag              (h2_tag),
    .h2_slot             (h2_slot),
    .h2_grant            (h2_grant)
  );

  ras_copy_window #(
    .DEPTH (COPY_WINDOW_DEPTH)
  ) u_copy_window (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .insert_valid      (window_insert_valid),
    .insert_line       (window_insert_line),
    .insert_index      (window_insert_index),
    .full              (window_full),
    .head_valid        (window_head_valid),
    .head_landed       (window_head_landed),
    .remove            (window_remove),
    .compare_valid     (window_check),
    .compare_line      (window_line),
    .hit               (window_hit),
    .merge_start       (merge_start),
    .land_a_index      (a_window_index),
    .land_a_next_index (a_window_next_index),
    .land_a_advance    (a_run),
    .land_a_merged     (a_window_merged),
    .land_a_done       (a_window_landed),
    .land_b_index      (b_window_index),
    .land_b_next_index (b_window_next_index),
    .land_b_advance    (b_run),
    .land_b_merged     (b_window_merged),
    .land_b_done       (b_window_landed)
  );

  // --------------------------------------------------------------------------
  // Command arbitration and read contexts
  // --------------------------------------------------------------------------

  ras_sched u_sched (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .rst_gate_n            (core_rst_n),
    .quiet                 (quiet),
    .sch_cmd_valid         (sch_cmd_valid),
    .sch_cmd_ready         (sch_cmd_ready),
    .sch_cmd_write         (sch_cmd_write),
    .sch_cmd_addr          (sch_cmd_addr),
    .sch_cmd_tag           (sch_cmd_tag),
    .host_valid            (h2_valid),
    .host_write            (h2_write),
    .host_addr             (h2_addr),
    .host_tag              (h2_tag),
    .host_slot             (h2_slot),
    .host_grant            (h2_grant),
    .copy_read_valid       (copy_read_valid),
    .copy_read_addr        (copy_read_addr),
    .copy_read_entry       (copy_read_entry),
    .copy_read_grant       (copy_read_grant),
    .spare_write_valid     (spare_write_valid),
    .spare_write_addr      (spare_write_addr),
    .spare_write_slot      (spare_write_slot),
    .spare_write_grant     (spare_write_grant),
    .scrub_read_valid      (scrub_read_valid),
    .scrub_writeback_valid (scrub_writeback_valid),
    .scrub_addr            (scrub_addr),
    .scrub_read_grant      (scrub_read_grant),
    .scrub_writeback_grant (scrub_writeback_grant),
    .granted_write_valid   (granted_write_valid),
    .granted_write_addr    (granted_write_addr),
    .a_push_id             (a_push_id),
    .a_push_rank           (a_push_rank),
    .a_head_id             (a_head_id),
    .a_head_kind           (a_head_kind),
    .a_head_tag            (a_head_tag),
    .a_head_bank           (a_head_bank),
    .b_push_id             (b_push_id),
    .b_push_rank           (b_push_rank),
    .b_head_id             (b_head_id),
    .b_head_kind           (b_head_kind),
    .b_head_tag            (b_head_tag),
    .b_head_bank           (b_head_bank),
    .a_release_valid       (a_release_valid),
    .a_release_id          (a_release_id),
    .b_release_valid       (b_release_valid),
    .b_release_id          (b_release_id)
  );

  // --------------------------------------------------------------------------
  // Scrub
  // --------------------------------------------------------------------------

  wire scrub_line_valid         = a_line_scrub | b_line_scrub;
  wire scrub_line_corrected     = a_line_scrub ? a_line_corrected : b_line_corrected;
  wire scrub_line_uncorrectable = a_line_scrub ? a_line_uncorrectable : b_line_uncorrectable;
  wire scrub_slot_free          = (a_wbuf_free_valid & (a_free_slot == 5'd31))
                                | (b_wbuf_free_valid & (b_free_slot == 5'd31));

  ras_scrub u_scrub (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .quiet               (quiet),
    .scrub_enable        (scrub_enable),
    .scrub_interval      (scrub_interval),
    .scrub_limit         (scrub_limit),
    .read_valid          (scrub_read_valid),
    .writeback_valid     (scrub_writeback_valid),
    .scrub_addr          (scrub_addr),
    .read_grant          (scrub_read_grant),
    .writeback_grant     (scrub_writeback_grant),
    .granted_write_valid (granted_write_valid),
    .granted_write_addr  (granted_write_addr),
    .line_valid          (scrub_line_valid),
    .line_corrected      (scrub_line_corrected),
    .line_uncorrectable  (scrub_line_uncorrectable),
    .slot_free           (scrub_slot_free)
  );

  // --------------------------------------------------------------------------
  // Counts, spare and copy engine
  // --------------------------------------------------------------------------

  ras_spare u_spare (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
    .test_mode            (test_mode),
    .spare_enable         (spare_enable),
    .spare_rank           (spare_rank),
    .rank_lines_log2      (rank_lines_log2),
    .threshold            (threshold),
    .migrate_kick_valid   (migrate_kick_valid),
    .migrate_kick_rank    (migrate_kick_rank),
    .spare_state          (spare_state),
    .spare_owner          (spare_owner),
    .spare_pending        (spare_pending),
    .boundary             (boundary),
    .corrected_count      (corrected_count),
    .uncorrectable_count  (uncorrectable_count),
    .event_migrate_done   (event_migrate_done),
    .event_pending        (event_pending),
    .event_uncorrectable  (event_uncorrectable),
    .count_req_valid      (count_req_valid),
    .count_req_index      (count_req_index),
    .count_req_id         (count_req_id),
    .count_rsp_valid      (count_rsp_valid),
    .count_rsp_id         (count_rsp_id),
    .count_rsp_value      (count_rsp_value),
    .a_line_valid         (a_line_valid),
    .a_line_corrected     (a_line_corrected),
    .a_line_uncorrectable (a_line_uncorrectable),
    .a_line_index         (a_line_index),
    .b_line_valid         (b_line_valid),
    .b_line_corrected     (b_line_corrected),
    .b_line_uncorrectable (b_line_uncorrectable),
    .b_line_index         (b_line_index),
    .count_full           (count_full),
    .remap_active         (remap_active),
    .remap_rank           (remap_rank),
    .remap_spare          (remap_spare),
    .remap_boundary       (remap_boundary),
    .window_insert_valid  (window_insert_valid),
    .window_insert_line   (window_insert_line),
    .window_insert_index  (window_insert_index),
    .window_full          (window_full),
    .window_head_valid    (window_head_valid),
    .window_head_landed   (window_head_landed),
    .window_remove        (window_remove),
    .cbuf_a_free_valid    (a_cbuf_free_valid),
    .cbuf_a_free_slot     (a_free_slot),
    .cbuf_b_free_valid    (b_cbuf_free_valid),
    .cbuf_b_free_slot     (b_free_slot),
    .copy_read_addr       (copy_read_addr),
    .copy_write_addr      (copy_write_addr),
    .copy_read_conflict   (copy_read_conflict),
    .copy_write_conflict  (copy_write_conflict),
    .copy_read_valid      (copy_read_valid),
    .copy_read_entry      (copy_read_entry),
    .copy_read_grant      (copy_read_grant),
    .spare_write_valid    (spare_write_valid),
    .spare_write_addr     (spare_write_addr),
    .spare_write_slot     (spare_write_slot),
    .spare_write_grant    (spare_write_grant)
  );

  // --------------------------------------------------------------------------
  // Lane a
  // --------------------------------------------------------------------------

  ras_rd_lane u_rd_lane_a (
    .rclk         (rclk_a),
    .phy_rd_data  (phy_a_rd_data),
    .phy_rd_valid (phy_a_rd_valid),
    .rst_async_n  (rst_async_n),
    .clk          (clk),
    .rst_n        (core_rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .run          (a_run),
    .out_valid    (a_lane_valid),
    .out_second   (a_lane_second),
    .out_data     (a_lane_data)
  );

  ras_rs_dec u_rs_dec_a (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .run               (a_run),
    .in_valid          (a_dec_in_valid),
    .in_data           (a_lane_data),
    .in_erase_valid    (a_dec_in_erase_valid),
    .in_erase_dev      (a_dec_in_erase_dev),
    .out_valid         (a_dec_out_valid),
    .out_data          (a_dec_out_data),
    .out_corrected     (a_dec_out_corrected),
    .out_uncorrectable (a_dec_out_uncorrectable)
  );

  ras_lane_ctl u_lane_ctl_a (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .quiet                 (quiet),
    .ord_valid             (sch_ord_a_valid),
    .ord_write             (sch_ord_a_write),
    .ord_tag               (sch_ord_a_tag),
    .push_id               (a_push_id),
    .push_rank             (a_push_rank),
    .head_id               (a_head_id),
    .head_kind             (a_head_kind),
    .head_tag              (a_head_tag),
    .head_bank             (a_head_bank),
    .erase_valid           (erase_valid),
    .erase_dev             (erase_dev),
    .lane_valid            (a_lane_valid),
    .lane_second           (a_lane_second),
    .run                   (a_run),
    .dec_in_valid          (a_dec_in_valid),
    .dec_in_erase_valid    (a_dec_in_erase_valid),
    .dec_in_erase_dev      (a_dec_in_erase_dev),
    .dec_out_valid         (a_dec_out_valid),
    .dec_out_corrected     (a_dec_out_corrected),
    .dec_out_uncorrectable (a_dec_out_uncorrectable),
    .rsp_valid             (a_rsp_valid),
    .rsp_second            (a_rsp_second),
    .rsp_poison            (a_rsp_poison),
    .rsp_tag               (a_rsp_tag),
    .wbuf_land_valid       (a_wbuf_land_valid),
    .wbuf_land_stall       (a_wbuf_land_stall),
    .cbuf_land_valid       (a_cbuf_land_valid),
    .cbuf_land_stall       (a_cbuf_land_stall),
    .land_slot             (a_land_slot),
    .land_second           (a_land_second),
    .land_poison           (a_land_poison),
    .window_index          (a_window_index),
    .window_next_index     (a_window_next_index),
    .window_merged         (a_window_merged),
    .window_landed         (a_window_landed),
    .line_valid            (a_line_valid),
    .line_corrected        (a_line_corrected),
    .line_uncorrectable    (a_line_uncorrectable),
    .line_index            (a_line_index),
    .line_scrub            (a_line_scrub),
    .count_full            (count_full),
    .release_valid         (a_release_valid),
    .release_id            (a_release_id),
    .wbuf_launch_valid     (a_wbuf_launch_valid),
    .cbuf_launch_valid     (a_cbuf_launch_valid),
    .launch_slot           (a_launch_slot),
    .wbuf_out_valid        (a_wbuf_out_valid),
    .wbuf_out_data         (a_wbuf_out_data),
    .cbuf_out_valid        (a_cbuf_out_valid),
    .cbuf_out_data         (a_cbuf_out_data),
    .cbuf_out_poison       (a_cbuf_out_poison),
    .enc_in_valid          (a_enc_in_valid),
    .enc_in_data           (a_enc_in_data),
    .enc_in_poison         (a_enc_in_poison),
    .wbuf_free_valid       (a_wbuf_free_valid),
    .cbuf_free_valid       (a_cbuf_free_valid),
    .free_slot             (a_free_slot)
  );

  ras_line_buf #(
    .IS_COPY (0)
  ) u_wbuf_a (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .launch_valid      (a_wbuf_launch_valid),
    .launch_slot       (a_launch_slot),
    .launch_out_valid  (a_wbuf_out_valid),
    .launch_out_second (a_wbuf_out_second),
    .launch_out_data   (a_wbuf_out_data),
    .launch_out_poison (a_wbuf_out_poison),
    .land_valid        (a_wbuf_land_valid),
    .land_slot         (a_land_slot),
    .land_second       (a_land_second),
    .land_data         (a_dec_out_data),
    .land_poison       (1'b0),
    .land_stall        (a_wbuf_land_stall),
    .fill_valid        (wbuf_a_fill_valid),
    .fill_slot         (fill_slot),
    .fill_data         (fill_data),
    .fill_done         (wbuf_a_fill_done)
  );

  ras_line_buf #(
    .IS_COPY (1)
  ) u_cbuf_a (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .launch_valid      (a_cbuf_launch_valid),
    .launch_slot       (a_launch_slot),
    .launch_out_valid  (a_cbuf_out_valid),
    .launch_out_second (a_cbuf_out_second),
    .launch_out_data   (a_cbuf_out_data),
    .launch_out_poison (a_cbuf_out_poison),
    .land_valid        (a_cbuf_land_valid),
    .land_slot         (a_land_slot),
    .land_second       (a_land_second),
    .land_data         (a_dec_out_data),
    .land_poison       (a_land_poison),
    .land_stall        (a_cbuf_land_stall),
    .fill_valid        (cbuf_a_fill_valid),
    .fill_slot         (fill_slot),
    .fill_data         (fill_data),
    .fill_done         (cbuf_a_fill_done)
  );

  ras_rs_enc u_rs_enc_a (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .in_valid  (a_enc_in_valid),
    .in_data   (a_enc_in_data),
    .in_poison (a_enc_in_poison),
    .out_valid (a_enc_out_valid),
    .out_data  (a_enc_out_data)
  );

  ras_wr_lane u_wr_lane_a (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .in_valid     (a_enc_out_valid),
    .in_data      (a_enc_out_data),
    .phy_wr_data  (phy_a_wr_data),
    .phy_wr_valid (phy_a_wr_valid),
    .wclk         (wclk_a)
  );

  // --------------------------------------------------------------------------
  // Lane b
  // --------------------------------------------------------------------------

  ras_rd_lane u_rd_lane_b (
    .rclk         (rclk_b),
    .phy_rd_data  (phy_b_rd_data),
    .phy_rd_valid (phy_b_rd_valid),
    .rst_async_n  (rst_async_n),
    .clk          (clk),
    .rst_n        (core_rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .run          (b_run),
    .out_valid    (b_lane_valid),
    .out_second   (b_lane_second),
    .out_data     (b_lane_data)
  );

  ras_rs_dec u_rs_dec_b (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .run               (b_run),
    .in_valid          (b_dec_in_valid),
    .in_data           (b_lane_data),
    .in_erase_valid    (b_dec_in_erase_valid),
    .in_erase_dev      (b_dec_in_erase_dev),
    .out_valid         (b_dec_out_valid),
    .out_data          (b_dec_out_data),
    .out_corrected     (b_dec_out_corrected),
    .out_uncorrectable (b_dec_out_uncorrectable)
  );

  ras_lane_ctl u_lane_ctl_b (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .quiet                 (quiet),
    .ord_valid             (sch_ord_b_valid),
    .ord_write             (sch_ord_b_write),
    .ord_tag               (sch_ord_b_tag),
    .push_id               (b_push_id),
    .push_rank             (b_push_rank),
    .head_id               (b_head_id),
    .head_kind             (b_head_kind),
    .head_tag              (b_head_tag),
    .head_bank             (b_head_bank),
    .erase_valid           (erase_valid),
    .erase_dev             (erase_dev),
    .lane_valid            (b_lane_valid),
    .lane_second           (b_lane_second),
    .run                   (b_run),
    .dec_in_valid          (b_dec_in_valid),
    .dec_in_erase_valid    (b_dec_in_erase_valid),
    .dec_in_erase_dev      (b_dec_in_erase_dev),
    .dec_out_valid         (b_dec_out_valid),
    .dec_out_corrected     (b_dec_out_corrected),
    .dec_out_uncorrectable (b_dec_out_uncorrectable),
    .rsp_valid             (b_rsp_valid),
    .rsp_second            (b_rsp_second),
    .rsp_poison            (b_rsp_poison),
    .rsp_tag               (b_rsp_tag),
    .wbuf_land_valid       (b_wbuf_land_valid),
    .wbuf_land_stall       (b_wbuf_land_stall),
    .cbuf_land_valid       (b_cbuf_land_valid),
    .cbuf_land_stall       (b_cbuf_land_stall),
    .land_slot             (b_land_slot),
    .land_second           (b_land_second),
    .land_poison           (b_land_poison),
    .window_index          (b_window_index),
    .window_next_index     (b_window_next_index),
    .window_merged         (b_window_merged),
    .window_landed         (b_window_landed),
    .line_valid            (b_line_valid),
    .line_corrected        (b_line_corrected),
    .line_uncorrectable    (b_line_uncorrectable),
    .line_index            (b_line_index),
    .line_scrub            (b_line_scrub),
    .count_full            (count_full),
    .release_valid         (b_release_valid),
    .release_id            (b_release_id),
    .wbuf_launch_valid     (b_wbuf_launch_valid),
    .cbuf_launch_valid     (b_cbuf_launch_valid),
    .launch_slot           (b_launch_slot),
    .wbuf_out_valid        (b_wbuf_out_valid),
    .wbuf_out_data         (b_wbuf_out_data),
    .cbuf_out_valid        (b_cbuf_out_valid),
    .cbuf_out_data         (b_cbuf_out_data),
    .cbuf_out_poison       (b_cbuf_out_poison),
    .enc_in_valid          (b_enc_in_valid),
    .enc_in_data           (b_enc_in_data),
    .enc_in_poison         (b_enc_in_poison),
    .wbuf_free_valid       (b_wbuf_free_valid),
    .cbuf_free_valid       (b_cbuf_free_valid),
    .free_slot             (b_free_slot)
  );

  ras_line_buf #(
    .IS_COPY (0)
  ) u_wbuf_b (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .launch_valid      (b_wbuf_launch_valid),
    .launch_slot       (b_launch_slot),
    .launch_out_valid  (b_wbuf_out_valid),
    .launch_out_second (b_wbuf_out_second),
    .launch_out_data   (b_wbuf_out_data),
    .launch_out_poison (b_wbuf_out_poison),
    .land_valid        (b_wbuf_land_valid),
    .land_slot         (b_land_slot),
    .land_second       (b_land_second),
    .land_data         (b_dec_out_data),
    .land_poison       (1'b0),
    .land_stall        (b_wbuf_land_stall),
    .fill_valid        (wbuf_b_fill_valid),
    .fill_slot         (fill_slot),
    .fill_data         (fill_data),
    .fill_done         (wbuf_b_fill_done)
  );

  ras_line_buf #(
    .IS_COPY (1)
  ) u_cbuf_b (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .launch_valid      (b_cbuf_launch_valid),
    .launch_slot       (b_launch_slot),
    .launch_out_valid  (b_cbuf_out_valid),
    .launch_out_second (b_cbuf_out_second),
    .launch_out_data   (b_cbuf_out_data),
    .launch_out_poison (b_cbuf_out_poison),
    .land_valid        (b_cbuf_land_valid),
    .land_slot         (b_land_slot),
    .land_second       (b_land_second),
    .land_data         (b_dec_out_data),
    .land_poison       (b_land_poison),
    .land_stall        (b_cbuf_land_stall),
    .fill_valid        (cbuf_b_fill_valid),
    .fill_slot         (fill_slot),
    .fill_data         (fill_data),
    .fill_done         (cbuf_b_fill_done)
  );

  ras_rs_enc u_rs_enc_b (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .in_valid  (b_enc_in_valid),
    .in_data   (b_enc_in_data),
    .in_poison (b_enc_in_poison),
    .out_valid (b_enc_out_valid),
    .out_data  (b_enc_out_data)
  );

  ras_wr_lane u_wr_lane_b (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .in_valid     (b_enc_out_valid),
    .in_data      (b_enc_out_data),
    .phy_wr_data  (phy_b_wr_data),
    .phy_wr_valid (phy_b_wr_valid),
    .wclk         (wclk_b)
  );

  // --------------------------------------------------------------------------
  // Read return
  // --------------------------------------------------------------------------

  ras_rsp u_rsp (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .rst_gate_n      (core_rst_n),
    .a_valid         (a_rsp_valid),
    .a_second        (a_rsp_second),
    .a_data          (a_dec_out_data),
    .a_poison        (a_rsp_poison),
    .a_tag           (a_rsp_tag),
    .b_valid         (b_rsp_valid),
    .b_second        (b_rsp_second),
    .b_data          (b_dec_out_data),
    .b_poison        (b_rsp_poison),
    .b_tag           (b_rsp_tag),
    .mesh_rsp_valid  (mesh_rsp_valid),
    .mesh_rsp_data   (mesh_rsp_data),
    .mesh_rsp_tag    (mesh_rsp_tag),
    .mesh_rsp_poison (mesh_rsp_poison)
  );

endmodule
