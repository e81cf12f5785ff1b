module tsi (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       mclk,
  input  logic       mrst_n,
  input  logic       ig0_valid,
  input  logic [7:0] ig0_data,
  input  logic [9:0] ig0_ts,
  input  logic [4:0] ig0_mfp,
  input  logic       ig1_valid,
  input  logic [7:0] ig1_data,
  input  logic [9:0] ig1_ts,
  input  logic [4:0] ig1_mfp,
  input  logic       ig2_valid,
  input  logic [7:0] ig2_data,
  input  logic [9:0] ig2_ts,
  input  logic [4:0] ig2_mfp,
  input  logic       ig3_valid,
  input  logic [7:0] ig3_data,
  input  logic [9:0] ig3_ts,
  input  logic [4:0] ig3_mfp,
  input  logic       eg0_strobe,
  input  logic [9:0] eg0_ts,
  input  logic [4:0] eg0_mfp,
  output logic [7:0] eg0_data,
  output logic       eg0_valid,
  input  logic       eg1_strobe,
  input  logic [9:0] eg1_ts,
  input  logic [4:0] eg1_mfp,
  output logic [7:0] eg1_data,
  output logic       eg1_valid,
  input  logic       eg2_strobe,
  input  logic [9:0] eg2_ts,
  input  logic [4:0] eg2_mfp,
  output logic [7:0] eg2_data,
  output logic       eg2_valid,
  input  logic       eg3_strobe,
  input  logic [9:0] eg3_ts,
  input  logic [4:0] eg3_mfp,
  output logic [7:0] eg3_data,
  output logic       eg3_valid,
  input  logic       fr_frame,
  input  logic       fr_mframe,
  input  logic [7:0] cfg_in_data,
  input  logic       cfg_in_valid,
  output logic       cfg_in_ready,
  output logic [7:0] cfg_out_data,
  output logic       cfg_out_valid,
  input  logic       cfg_out_ready,
  input  logic       scan_en,
  input  logic       scan_mode,
  input  logic [7:0] scan_in,
  output logic [7:0] scan_out
);

  // resets
  logic rst_core_n;
  logic rst_mgmt_n;

  // frame
  logic frame_start;
  logic boundary;
  logic page;
  logic init_busy;
  logic [8:0] init_addr;
  logic idle_out;

  // tributary table and profiles
  logic [3:0] lane_e1;
  logic [3:0] copy_wr;
  logic [5:0] copy_trib;
  logic [1:0] copy_type;
  logic [1:0] dest_type;
  logic [15:0] src_entry;
  logic [3:0] src_type;
  logic [4:0] lookup_profile;
  logic [1:0] lookup_type;
  logic [191:0] lookup_tables;
  logic [3:0] lookup_cond;

  // register bus
  logic reg_wr;
  logic reg_rd;
  logic [15:0] reg_addr;
  logic [15:0] reg_wdata;
  logic trib_hit;
  logic prof_hit;
  logic [15:0] trib_rdata;
  logic prof_rd_req;
  logic prof_rd_ack;
  logic [15:0] prof_rdata;
  logic lookup_free;

  // connection changes
  logic cm_wr_req;
  logic [11:0] cm_wr_chan;
  logic [15:0] cm_wr_entry;
  logic cm_wr_ack;
  logic cm_rd_req;
  logic [11:0] cm_rd_chan;
  logic cm_rd_ack;
  logic [15:0] cm_rd_entry;
  logic [6:0] pending_count;
  logic epoch;
  logic [1:0] byp_hit;
  logic [1:0] byp_armed;
  logic [31:0] byp_entry;
  logic apply_valid;
  logic apply_half;
  logic readback_valid;
  logic [1:0] readback_lane;
  logic [8:0] readback_addr;
  logic readback_taken;
  logic [1:0] forward_hit;
  logic [15:0] forward_entry;

  // signaling reads
  logic sig_rd_req;
  logic [11:0] sig_rd_chan;
  logic [3:0] sig_rd_ack;
  logic [31:0] sig_rd_data;
  logic [3:0] s2_req;
  logic [8:0] s2_addr;
  logic [3:0] hold_valid;
  logic [8:0] hold_addr;
  logic hold_half;
  logic [3:0] hold_value;

  // egress issue
  logic iss_valid;
  logic [1:0] iss_lane;
  logic [9:0] iss_ts;
  logic [4:0] iss_mfp;
  logic iss_page;
  logic iss_idle;
  logic iss_epoch;
  logic iss_ts16;
  logic [5:0] iss_trib;
  logic [31:0] eg_data;
  logic [3:0] eg_valid;

  // ingress data writes and signaling updates
  logic [3:0] d_p0_en;
  logic [15:0] d_p0_mask;
  logic [35:0] d_p0_addr;
  logic [127:0] d_p0_wdata;
  logic [3:0] upd_valid;
  logic [35:0] upd_addr;
  logic [3:0] upd_half;
  logic [7:0] upd_kind;
  logic [35:0] upd_value;

  // memory ports
  logic [3:0] d_p1_en;
  logic [35:0] d_p1_addr;
  logic [127:0] d_p1_rdata;
  logic [3:0] c_p0_en;
  logic c_p0_we;
  logic [1:0] c_p0_mask;
  logic [8:0] c_p0_addr;
  logic [15:0] c_p0_wdata;
  logic [3:0] c_p1_en;
  logic [35:0] c_p1_addr;
  logic [127:0] c_p1_rdata;
  logic [3:0] s_p0_en;
  logic [3:0] s_p0_we;
  logic [15:0] s_p0_mask;
  logic [35:0] s_p0_addr;
  logic [127:0] s_p0_wdata;
  logic [127:0] s_p0_rdata;
  logic [3:0] s_p1_en;
  logic [35:0] s_p1_addr;
  logic [127:0] s_p1_rdata;

  // configuration
  logic core_open;
  logic m_cmd_valid;
  logic [2:0] m_cmd_op;
  logic [15:0] m_cmd_addr;
  logic [15:0] m_cmd_data;
  logic m_rsp_valid;
  logic m_rsp_range;
  logic [15:0] m_rsp_data;
  logic tx_idle;
  logic tx_load;
  logic [7:0] tx_code;
  logic [7:0] tx_status;
  logic [15:0] tx_data;
  logic c_cmd_valid;
  logic [2:0] c_cmd_op;
  logic [15:0] c_cmd_addr;
  logic [15:0] c_cmd_data;
  logic c_rsp_valid;
  logic c_rsp_range;
  logic [15:0] c_rsp_data;

  // chains are stitched after placement
  assign scan_out = 8'h00;

  // reset synchronizers

  tsi_reset_sync u_rst_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (rst_core_n)
  );

  tsi_reset_sync u_mrst_sync (
    .clk       (mclk),
    .rst_n_in  (mrst_n),
    .scan_mode (scan_mode),
    .rst_n_out (rst_mgmt_n)
  );

  // frame markers and initialization sweep

  tsi_frame u_frame (
    .clk         (clk),
    .rst_n       (rst_core_n),
    .fr_frame    (fr_frame),
    .fr_mframe   (fr_mframe),
    .frame_start (frame_start),
    .boundary    (boundary),
    .page        (page),
    .init_busy   (init_busy),
    .init_addr   (init_addr),
    .idle_out    (idle_out)
  );

  // ingress lanes

  tsi_ingress_lane #(
    .LANE (0)
  ) u_ig0 (
    .clk         (clk),
    .rst_n       (rst_core_n),
    .ig_valid    (ig0_valid),
    .ig_data     (ig0_data),
    .ig_ts       (ig0_ts),
    .ig_mfp      (ig0_mfp),
    .page        (page),
    .frame_start (frame_start),
    .lane_e1     (lane_e1),
    .copy_wr     (copy_wr[0]),
    .copy_trib   (copy_trib),
    .copy_type   (copy_type),
    .d_en        (d_p0_en[0]),
    .d_mask      (d_p0_mask[3:0]),
    .d_addr      (d_p0_addr[8:0]),
    .d_wdata     (d_p0_wdata[31:0]),
    .upd_valid   (upd_valid[0]),
    .upd_addr    (upd_addr[8:0]),
    .upd_half    (upd_half[0]),
    .upd_kind    (upd_kind[1:0]),
    .upd_value   (upd_value[8:0])
  );

  tsi_ingress_lane #(
    .LANE (1)
  ) u_ig1 (
    .clk         (clk),
    .rst_n       (rst_core_n),
    .ig_valid    (ig1_valid),
    .ig_data     (ig1_data),
    .ig_ts       (ig1_ts),
    .ig_mfp      (ig1_mfp),
    .page        (page),
    .frame_start (frame_start),
    .lane_e1     (lane_e1),
    .copy_wr     (copy_wr[1]),
    .copy_trib   (copy_trib),
    .copy_type   (copy_type),
    .d_en        (d_p0_en[1]),
    .d_mask      (d_p0_mask[7:4]),
    .d_addr      (d_p0_addr[17:9]),
    .d_wdata     (d_p0_wdata[63:32]),
    .upd_valid   (upd_valid[1]),
    .upd_addr    (upd_addr[17:9]),
    .upd_half    (upd_half[1]),
    .upd_kind    (upd_kind[3:2]),
    .upd_value   (upd_value[17:9])
  );

  tsi_ingress_lane #(
    .LANE (2)
  ) u_ig2 (
    .clk         (clk),
    .rst_n       (rst_core_n),
    .ig_valid    (ig2_valid),
    .ig_data     (ig2_data),
    .ig_ts       (ig2_ts),
    .ig_mfp      (ig2_mfp),
    .page        (page),
    .frame_start (frame_start),
    .lane_e1     (lane_e1),
    .copy_wr     (copy_wr[2]),
    .copy_trib   (copy_trib),
    .copy_type   (copy_type),
    .d_en        (d_p0_en[2]),
    .d_mask      (d_p0_mask[11:8]),
    .d_addr      (d_p0_addr[26:18]),
    .d_wdata     (d_p0_wdata[95:64]),
    .upd_valid   (upd_valid[2]),
    .upd_addr    (upd_addr[26:18]),
    .upd_half    (upd_half[2]),
    .upd_kind    (upd_kind[5:4]),
    .upd_value   (upd_value[26:18])
  );

  tsi_ingress_lane #(
    .LANE (3)
  ) u_ig3 (
    .clk         (clk),
    .rst_n       (rst_core_n),
    .ig_valid    (ig3_valid),
    .ig_data     (ig3_data),
    .ig_ts       (ig3_ts),
    .ig_mfp      (ig3_mfp),
    .page        (page),
    .frame_start (frame_start),
    .lane_e1     (lane_e1),
    .copy_wr     (copy_wr[3]),
    .copy_trib   (copy_trib),
    .copy_type   (copy_type),
    .d_en        (d_p0_en[3]),
    .d_mask      (d_p0_mask[15:12]),
    .d_addr      (d_p0_addr[35:27]),
    .d_wdata     (d_p0_wdata[127:96]),
    .upd_valid   (upd_valid[3]),
    .upd_addr    (upd_addr[35:27]),
    .upd_half    (upd_half[3]),
    .upd_kind    (upd_kind[7:6]),
    .upd_value   (upd_value[35:27])
  );

  // signaling update engines, one per lane

  tsi_sig_update #(
    .INDEX (0)
  ) u_sig0 (
    .clk         (clk),
    .rst_n       (rst_core_n),
    .init_busy   (init_busy),
    .init_addr   (init_addr),
    .upd_valid   (upd_valid[0]),
    .upd_addr    (upd_addr[8:0]),
    .upd_half    (upd_half[0]),
    .upd_kind    (upd_kind[1:0]),
    .upd_value   (upd_value[8:0]),
    .hold_valid  (hold_valid[0]),
    .hold_addr   (hold_addr),
    .hold_half   (hold_half),
    .hold_value  (hold_value),
    .s2_req      (s2_req[0]),
    .s2_addr     (s2_addr),
    .sig_rd_req  (sig_rd_req),
    .sig_rd_chan (sig_rd_chan),
    .sig_rd_ack  (sig_rd_ack[0]),
    .sig_rd_data (sig_rd_data[7:0]),
    .s_en        (s_p0_en[0]),
    .s_we        (s_p0_we[0]),
    .s_mask      (s_p0_mask[3:0]),
    .s_addr      (s_p0_addr[8:0]),
    .s_wdata     (s_p0_wdata[31:0]),
    .s_rdata     (s_p0_rdata[31:0])
  );

  tsi_sig_update #(
    .INDEX (1)
  ) u_sig1 (
    .clk         (clk),
    .rst_n       (rst_core_n),
    .init_busy   (init_busy),
    .init_addr   (init_addr),
    .upd_valid   (upd_valid[1]),
    .upd_addr    (upd_addr[17:9]),
    .upd_half    (upd_half[1]),
    .upd_kind    (upd_kind[3:2]),
    .upd_value   (upd_value[17:9]),
    .hold_valid  (hold_valid[1]),
    .hold_addr   (hold_addr),
    .hold_half   (hold_half),
    .hold_value  (hold_value),
    .s2_req      (s2_req[1]),
    .s2_addr     (s2_addr),
    .sig_rd_req  (sig_rd_req),
    .sig_rd_chan (sig_rd_chan),
    .sig_rd_ack  (sig_rd_ack[1]),
    .sig_rd_data (sig_rd_data[15:8]),
    .s_en        (s_p0_en[1]),
    .s_we        (s_p0_we[1]),
    .s_mask      (s_p0_mask[7:4]),
    .s_addr      (s_p0_addr[17:9]),
    .s_wdata     (s_p0_wdata[63:32]),
    .s_rdata     (s_p0_rdata[63:32])
  );

  tsi_sig_update #(
    .INDEX (2)
  ) u_sig2 (
    .clk         (clk),
    .rst_n       (rst_core_n),
    .init_busy   (init_busy),
    .init_addr   (init_addr),
    .upd_valid   (upd_valid[2]),
    .upd_addr    (upd_addr[26:18]),
    .upd_half    (upd_half[2]),
    .upd_kind    (upd_kind[5:4]),
    .upd_value   (upd_value[26:18]),
    .hold_valid  (hold_valid[2]),
    .hold_addr   (hold_addr),
    .hold_half   (hold_half),
    .hold_value  (hold_value),
    .s2_req      (s2_req[2]),
    .s2_addr     (s2_addr),
    .sig_rd_req  (sig_rd_req),
    .sig_rd_chan (sig_rd_chan),
    .sig_rd_ack  (sig_rd_ack[2]),
    .sig_rd_data (sig_rd_data[23:16]),
    .s_en        (s_p0_en[2]),
    .s_we        (s_p0_we[2]),
    .s_mask      (s_p0_mask[11:8]),
    .s_addr      (s_p0_addr[26:18]),
    .s_wdata     (s_p0_wdata[95:64]),
    .s_rdata     (s_p0_rdata[95:64])
  );

  tsi_sig_update #(
    .INDEX (3)
  ) u_sig3 (
    .clk         (clk),
    .rst_n       (rst_core_n),
    .init_busy   (init_busy),
    .init_addr   (init_addr),
    .upd_valid   (upd_valid[3]),
    .upd_addr    (upd_addr[35:27]),
    .upd_half    (upd_half[3]),
    .upd_kind    (upd_kind[7:6]),
    .upd_value   (upd_value[35:27]),
    .hold_valid  (hold_valid[3]),
    .hold_addr   (hold_addr),
    .hold_half   (hold_half),
    .hold_value  (hold_value),
    .s2_req      (s2_req[3]),
    .s2_addr     (s2_addr),
    .sig_rd_req  (sig_rd_req),
    .sig_rd_chan (sig_rd_chan),
    .sig_rd_ack  (sig_rd_ack[3]),
    .sig_rd_data (sig_rd_data[31:24]),
    .s_en        (s_p0_en[3]),
    .s_we        (s_p0_we[3]),
    .s_mask      (s_p0_mask[15:12]),
    .s_addr      (s_p0_addr[35:27]),
    .s_wdata     (s_p0_wdata[127:96]),
    .s_rdata     (s_p0_rdata[127:96])
  );

  // tributary table and translation profiles

  tsi_trib_table u_trib_table (
    .clk            (clk),
    .rst_n          (rst_core_n),
    .scan_en        (scan_en),
    .reg_wr         (reg_wr),
    .reg_rd         (reg_rd),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .trib_hit       (trib_hit),
    .trib_rdata     (trib_rdata),
    .lane_e1        (lane_e1),
    .copy_wr        (copy_wr),
    .copy_trib      (copy_trib),
    .copy_type      (copy_type),
    .dest_lane      (iss_lane),
    .dest_trib      (iss_trib),
    .dest_type      (dest_type),
    .lookup_type    (lookup_type),
    .lookup_profile (lookup_profile),
    .src_entry      (src_entry),
    .src_type       (src_type)
  );

  tsi_profiles #(
    .PROFILES (tsi_pkg::PROFILES)
  ) u_profiles (
    .clk            (clk),
    .rst_n          (rst_core_n),
    .scan_en        (scan_en),
    .reg_wr         (reg_wr),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .prof_hit       (prof_hit),
    .prof_rd_req    (prof_rd_req),
    .prof_rd_ack    (prof_rd_ack),
    .prof_rdata     (prof_rdata),
    .lookup_free    (lookup_free),
    .lookup_profile (lookup_profile),
    .lookup_type    (lookup_type),
    .lookup_tables  (lookup_tables),
    .lookup_cond    (lookup_cond)
  );

  // pending connection changes

  tsi_cm_stage u_cm_stage (
    .clk            (clk),
    .rst_n          (rst_core_n),
    .scan_en        (scan_en),
    .boundary       (boundary),
    .init_busy      (init_busy),
    .init_addr      (init_addr),
    .cm_wr_req      (cm_wr_req),
    .cm_wr_chan     (cm_wr_chan),
    .cm_wr_entry    (cm_wr_entry),
    .cm_wr_ack      (cm_wr_ack),
    .cm_rd_req      (cm_rd_req),
    .cm_rd_chan     (cm_rd_chan),
    .cm_rd_ack      (cm_rd_ack),
    .cm_rd_entry    (cm_rd_entry),
    .pending_count  (pending_count),
    .epoch          (epoch),
    .cmp_valid      (iss_valid),
    .cmp_lane       (iss_lane),
    .cmp_ts         (iss_ts),
    .cmp_mfp        (iss_mfp),
    .cmp_ts16       (iss_ts16),
    .cmp_epoch      (iss_epoch),
    .byp_hit        (byp_hit),
    .byp_armed      (byp_armed),
    .byp_entry      (byp_entry),
    .apply_valid    (apply_valid),
    .apply_half     (apply_half),
    .c_p0_en        (c_p0_en),
    .c_p0_we        (c_p0_we),
    .c_p0_mask      (c_p0_mask),
    .c_p0_addr      (c_p0_addr),
    .c_p0_wdata     (c_p0_wdata),
    .c_p1_en        (c_p1_en),
    .c_p1_addr      (c_p1_addr),
    .c_p1_rdata     (c_p1_rdata),
    .readback_valid (readback_valid),
    .readback_lane  (readback_lane),
    .readback_addr  (readback_addr),
    .readback_taken (readback_taken),
    .forward_hit    (forward_hit),
    .forward_entry  (forward_entry)
  );

  // egress

  tsi_egress_arb u_arb (
    .clk            (clk),
    .rst_n          (rst_core_n),
    .eg_strobe      ({eg3_strobe, eg2_strobe, eg1_strobe, eg0_strobe}),
    .eg_ts          ({eg3_ts, eg2_ts, eg1_ts, eg0_ts}),
    .eg_mfp         ({eg3_mfp, eg2_mfp, eg1_mfp, eg0_mfp}),
    .page           (page),
    .idle_out       (idle_out),
    .boundary       (boundary),
    .epoch          (epoch),
    .lane_e1        (lane_e1),
    .copy_wr        (copy_wr),
    .copy_trib      (copy_trib),
    .copy_type      (copy_type),
    .readback_valid (readback_valid),
    .readback_lane  (readback_lane),
    .readback_addr  (readback_addr),
    .readback_taken (readback_taken),
    .c_p1_en        (c_p1_en),
    .c_p1_addr      (c_p1_addr),
    .iss_valid      (iss_valid),
    .iss_lane       (iss_lane),
    .iss_ts         (iss_ts),
    .iss_mfp        (iss_mfp),
    .iss_page       (iss_page),
    .iss_idle       (iss_idle),
    .iss_epoch      (iss_epoch),
    .iss_ts16       (iss_ts16),
    .iss_trib       (iss_trib)
  );

  tsi_egress_pipe u_pipe (
    .clk           (clk),
    .rst_n         (rst_core_n),
    .iss_valid     (iss_valid),
    .iss_lane      (iss_lane),
    .iss_ts        (iss_ts),
    .iss_mfp       (iss_mfp),
    .iss_page      (iss_page),
    .iss_idle      (iss_idle),
    .iss_ts16      (iss_ts16),
    .lane_e1       (lane_e1),
    .dest_type     (dest_type),
    .src_entry     (src_entry),
    .src_trib_type (src_type),
    .byp_hit       (byp_hit),
    .byp_armed     (byp_armed),
    .byp_entry     (byp_entry),
    .forward_hit   (forward_hit),
    .forward_entry (forward_entry),
    .apply_valid   (apply_valid),
    .apply_half    (apply_half),
    .c_p1_rdata    (c_p1_rdata),
    .d_p1_en       (d_p1_en),
    .d_p1_addr     (d_p1_addr),
    .d_p1_rdata    (d_p1_rdata),
    .s_p1_en       (s_p1_en),
    .s_p1_addr     (s_p1_addr),
    .s_p1_rdata    (s_p1_rdata),
    .s2_req        (s2_req),
    .s2_addr       (s2_addr),
    .s_p0_rdata    (s_p0_rdata),
    .hold_valid    (hold_valid),
    .hold_addr     (hold_addr),
    .hold_half     (hold_half),
    .hold_value    (hold_value),
    .lookup_free   (lookup_free),
    .lookup_tables (lookup_tables),
    .lookup_cond   (lookup_cond),
    .eg_data       (eg_data),
    .eg_valid      (eg_valid)
  );

  assign eg0_data = eg_data[7:0];
  assign eg1_data = eg_data[15:8];
  assign eg2_data = eg_data[23:16];
  assign eg3_data = eg_data[31:24];
  assign eg0_valid = eg_valid[0];
  assign eg1_valid = eg_valid[1];
  assign eg2_valid = eg_valid[2];
  assign eg3_valid = eg_valid[3];

  // data buffer, one macro per ingress lane

  tsi_sram #(
    .FORWARD (0)
  ) u_d0 (
    .clk      (clk),
    .p0_en    (d_p0_en[0]),
    .p0_we    (1'b1),
    .p0_mask  (d_p0_mask[3:0]),
    .p0_addr  (d_p0_addr[8:0]),
    .p0_wdata (d_p0_wdata[31:0]),
    .p0_rdata (),
    .p1_en    (d_p1_en[0]),
    .p1_addr  (d_p1_addr[8:0]),
    .p1_rdata (d_p1_rdata[31:0])
  );

  tsi_sram #(
    .FORWARD (0)
  ) u_d1 (
    .clk      (clk),
    .p0_en    (d_p0_en[1]),
    .p0_we    (1'b1),
    .p0_mask  (d_p0_mask[7:4]),
    .p0_addr  (d_p0_addr[17:9]),
    .p0_wdata (d_p0_wdata[63:32]),
    .p0_rdata (),
    .p1_en    (d_p1_en[1]),
    .p1_addr  (d_p1_addr[17:9]),
    .p1_rdata (d_p1_rdata[63:32])
  );

  tsi_sram #(
    .FORWARD (0)
  ) u_d2 (
    .clk      (clk),
    .p0_en    (d_p0_en[2]),
    .p0_we    (1'b1),
    .p0_mask  (d_p0_mask[11:8]),
    .p0_addr  (d_p0_addr[26:18]),
    .p0_wdata (d_p0_wdata[95:64]),
    .p0_rdata (),
    .p1_en    (d_p1_en[2]),
    .p1_addr  (d_p1_addr[26:18]),
    .p1_rdata (d_p1_rdata[95:64])
  );

  tsi_sram #(
    .FORWARD (0)
  ) u_d3 (
    .clk      (clk),
    .p0_en    (d_p0_en[3]),
    .p0_we    (1'b1),
    .p0_mask  (d_p0_mask[15:12]),
    .p0_addr  (d_p0_addr[35:27]),
    .p0_wdata (d_p0_wdata[127:96]),
    .p0_rdata (),
    .p1_en    (d_p1_en[3]),
    .p1_addr  (d_p1_addr[35:27]),
    .p1_rdata (d_p1_rdata[127:96])
  );

  // connection memory, one macro per egress lane

  tsi_sram #(
    .FORWARD    (0),
    .WRITE_COPY (1)
  ) u_c0 (
    .clk      (clk),
    .p0_en    (c_p0_en[0]),
    .p0_we    (c_p0_we),
    .p0_mask  ({c_p0_mask[1], c_p0_mask[1], c_p0_mask[0], c_p0_mask[0]}),
    .p0_addr  (c_p0_addr),
    .p0_wdata ({c_p0_wdata, c_p0_wdata}),
    .p0_rdata (),
    .p1_en    (c_p1_en[0]),
    .p1_addr  (c_p1_addr[8:0]),
    .p1_rdata (c_p1_rdata[31:0])
  );

  tsi_sram #(
    .FORWARD    (0),
    .WRITE_COPY (1)
  ) u_c1 (
    .clk      (clk),
    .p0_en    (c_p0_en[1]),
    .p0_we    (c_p0_we),
    .p0_mask  ({c_p0_mask[1], c_p0_mask[1], c_p0_mask[0], c_p0_mask[0]}),
    .p0_addr  (c_p0_addr),
    .p0_wdata ({c_p0_wdata, c_p0_wdata}),
    .p0_rdata (),
    .p1_en    (c_p1_en[1]),
    .p1_addr  (c_p1_addr[17:9]),
    .p1_rdata (c_p1_rdata[63:32])
  );

  tsi_sram #(
    .FORWARD    (0),
    .WRITE_COPY (1)
  ) u_c2 (
    .clk      (clk),
    .p0_en    (c_p0_en[2]),
    .p0_we    (c_p0_we),
    .p0_mask  ({c_p0_mask[1], c_p0_mask[1], c_p0_mask[0], c_p0_mask[0]}),
    .p0_addr  (c_p0_addr),
    .p0_wdata ({c_p0_wdata, c_p0_wdata}),
    .p0_rdata (),
    .p1_en    (c_p1_en[2]),
    .p1_addr  (c_p1_addr[26:18]),
    .p1_rdata (c_p1_rdata[95:64])
  );

  tsi_sram #(
    .FORWARD    (0),
    .WRITE_COPY (1)
  ) u_c3 (
    .clk      (clk),
    .p0_en    (c_p0_en[3]),
    .p0_we    (c_p0_we),
    .p0_mask  ({c_p0_mask[1], c_p0_mask[1], c_p0_mask[0], c_p0_mask[0]}),
    .p0_addr  (c_p0_addr),
    .p0_wdata ({c_p0_wdata, c_p0_wdata}),
    .p0_rdata (),
    .p1_en    (c_p1_en[3]),
    .p1_addr  (c_p1_addr[35:27]),
    .p1_rdata (c_p1_rdata[127:96])
  );

  // signaling words, one macro per lane

  tsi_sram #(
    .FORWARD (1)
  ) u_s0 (
    .clk      (clk),
    .p0_en    (s_p0_en[0]),
    .p0_we    (s_p0_we[0]),
    .p0_mask  (s_p0_mask[3:0]),
    .p0_addr  (s_p0_addr[8:0]),
    .p0_wdata (s_p0_wdata[31:0]),
    .p0_rdata (s_p0_rdata[31:0]),
    .p1_en    (s_p1_en[0]),
    .p1_addr  (s_p1_addr[8:0]),
    .p1_rdata (s_p1_rdata[31:0])
  );

  tsi_sram #(
    .FORWARD (1)
  ) u_s1 (
    .clk      (clk),
    .p0_en    (s_p0_en[1]),
    .p0_we    (s_p0_we[1]),
    .p0_mask  (s_p0_mask[7:4]),
    .p0_addr  (s_p0_addr[17:9]),
    .p0_wdata (s_p0_wdata[63:32]),
    .p0_rdata (s_p0_rdata[63:32]),
    .p1_en    (s_p1_en[1]),
    .p1_addr  (s_p1_addr[17:9]),
    .p1_rdata (s_p1_rdata[63:32])
  );

  tsi_sram #(
    .FORWARD (1)
  ) u_s2 (
    .clk      (clk),
    .p0_en    (s_p0_en[2]),
    .p0_we    (s_p0_we[2]),
    .p0_mask  (s_p0_mask[11:8]),
    .p0_addr  (s_p0_addr[26:18]),
    .p0_wdata (s_p0_wdata[95:64]),
    .p0_rdata (s_p0_rdata[95:64]),
    .p1_en    (s_p1_en[2]),
    .p1_addr  (s_p1_addr[26:18]),
    .p1_rdata (s_p1_rdata[95:64])
  );

  tsi_sram #(
    .FORWARD (1)
  ) u_s3 (
    .clk      (clk),
    .p0_en    (s_p0_en[3]),
    .p0_we    (s_p0_we[3]),
    .p0_mask  (s_p0_mask[15:12]),
    .p0_addr  (s_p0_addr[35:27]),
    .p0_wdata (s_p0_wdata[127:96]),
    .p0_rdata (s_p0_rdata[127:96]),
    .p1_en    (s_p1_en[3]),
    .p1_addr  (s_p1_addr[35:27]),
    .p1_rdata (s_p1_rdata[127:96])
  );

  // configuration, management side

  tsi_cfg_rx u_cfg_rx (
    .mclk      (mclk),
    .rst_n     (rst_mgmt_n),
    .in_data   (cfg_in_data),
    .in_valid  (cfg_in_valid),
    .in_ready  (cfg_in_ready),
    .core_open (core_open),
    .cmd_valid (m_cmd_valid),
    .cmd_op    (m_cmd_op),
    .cmd_addr  (m_cmd_addr),
    .cmd_data  (m_cmd_data),
    .rsp_valid (m_rsp_valid),
    .rsp_range (m_rsp_range),
    .rsp_data  (m_rsp_data),
    .tx_idle   (tx_idle),
    .tx_load   (tx_load),
    .tx_code   (tx_code),
    .tx_status (tx_status),
    .tx_data   (tx_data)
  );

  tsi_cfg_tx u_cfg_tx (
    .mclk      (mclk),
    .rst_n     (rst_mgmt_n),
    .core_open (core_open),
    .load      (tx_load),
    .code      (tx_code),
    .status    (tx_status),
    .data      (tx_data),
    .idle      (tx_idle),
    .out_data  (cfg_out_data),
    .out_valid (cfg_out_valid),
    .out_ready (cfg_out_ready)
  );

  // configuration crossing

  tsi_cfg_cdc u_cfg_cdc (
    .mclk        (mclk),
    .mrst_n      (rst_mgmt_n),
    .m_cmd_valid (m_cmd_valid),
    .m_cmd_op    (m_cmd_op),
    .m_cmd_addr  (m_cmd_addr),
    .m_cmd_data  (m_cmd_data),
    .m_rsp_valid (m_rsp_valid),
    .m_rsp_range (m_rsp_range),
    .m_rsp_data  (m_rsp_data),
    .m_core_open (core_open),
    .clk         (clk),
    .rst_n       (rst_core_n),
    .init_busy   (init_busy),
    .c_cmd_valid (c_cmd_valid),
    .c_cmd_op    (c_cmd_op),
    .c_cmd_addr  (c_cmd_addr),
    .c_cmd_data  (c_cmd_data),
    .c_rsp_valid (c_rsp_valid),
    .c_rsp_range (c_rsp_range),
    .c_rsp_data  (c_rsp_data)
  );

  // configuration, core side

  tsi_cfg_core u_cfg_core (
    .clk           (clk),
    .rst_n         (rst_core_n),
    .cmd_valid     (c_cmd_valid),
    .cmd_op        (c_cmd_op),
    .cmd_addr      (c_cmd_addr),
    .cmd_data      (c_cmd_data),
    .rsp_valid     (c_rsp_valid),
    .rsp_range     (c_rsp_range),
    .rsp_data      (c_rsp_data),
    .reg_wr        (reg_wr),
    .reg_rd        (reg_rd),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .trib_hit      (trib_hit),
    .prof_hit      (prof_hit),
    .trib_rdata    (trib_rdata),
    .prof_rd_req   (prof_rd_req),
    .prof_rd_ack   (prof_rd_ack),
    .prof_rdata    (prof_rdata),
    .cm_wr_req     (cm_wr_req),
    .cm_wr_chan    (cm_wr_chan),
    .cm_wr_entry   (cm_wr_entry),
    .cm_wr_ack     (cm_wr_ack),
    .cm_rd_req     (cm_rd_req),
    .cm_rd_chan    (cm_rd_chan),
    .cm_rd_ack     (cm_rd_ack),
    .cm_rd_entry   (cm_rd_entry),
    .pending_count (pending_count),
    .sig_rd_req    (sig_rd_req),
    .sig_rd_chan   (sig_rd_chan),
    .sig_rd_ack    (sig_rd_ack),
    .sig_rd_data   (sig_rd_data),
    .init_busy     (init_busy),
    .idle_out      (idle_out)
  );

endmodule
