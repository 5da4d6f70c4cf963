module lfm #(
  parameter int NOISE_SEGMENTS = 8
) (
  input  logic         pix_clk,
  input  logic         pix_rst_n,
  input  logic         pix_in_valid,
  input  logic         pix_in_sof,
  input  logic         pix_in_sol,
  input  logic [71:0]  pix_in_data,
  output logic         pix_out_valid,
  output logic         pix_out_sof,
  output logic         pix_out_sol,
  output logic [123:0] pix_out_data,

  input  logic         hclk,
  input  logic         hresetn,
  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [2:0]   hburst,
  input  logic [3:0]   hprot,
  input  logic         hmastlock,
  input  logic         hready,
  input  logic [31:0]  hwdata,
  output logic [31:0]  hrdata,
  output logic         hreadyout,
  output logic         hresp,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam int NS = NOISE_SEGMENTS;

  // scan chains are stitched after synthesis
  assign scan_out = '0;

  // pixel reset
  logic pix_rst_sync_n;

  lfm_reset_sync u_pix_reset (
    .clk       (pix_clk),
    .rst_n_in  (pix_rst_n),
    .test_mode (test_mode),
    .rst_n_out (pix_rst_sync_n)
  );

  // staging registers, fabric clock
  logic             stg_enable;
  logic [5:0]       stg_tile_w;
  logic [10:0]      stg_height;
  logic [15:0]      stg_ratio_s;
  logic [15:0]      stg_ratio_v;
  logic [11:0]      stg_sat_level;
  logic [2:0]       stg_motion_dx;
  logic [2:0]       stg_motion_dy;
  logic [10:0]      stg_led_min_flags;
  logic [7:0]       stg_flag_boost;
  logic [7:0]       stg_alpha_rise;
  logic [7:0]       stg_alpha_fall;
  logic [3:0]       stg_persist_frames;
  logic [NS*24-1:0] stg_noise_x;
  logic [NS*16-1:0] stg_noise_n;
  logic [NS*16-1:0] stg_noise_g;

  // active registers, pixel clock
  logic             cfg_enable;
  logic [5:0]       cfg_tile_w;
  logic [10:0]      cfg_height;
  logic [15:0]      cfg_ratio_s;
  logic [15:0]      cfg_ratio_v;
  logic [11:0]      cfg_sat_level;
  logic [2:0]       cfg_motion_dx;
  logic [2:0]       cfg_motion_dy;
  logic [10:0]      cfg_led_min_flags;
  logic [7:0]       cfg_flag_boost;
  logic [7:0]       cfg_alpha_rise;
  logic [7:0]       cfg_alpha_fall;
  logic [3:0]       cfg_persist_frames;
  logic [NS*24-1:0] cfg_noise_x;
  logic [NS*16-1:0] cfg_noise_n;
  logic [NS*16-1:0] cfg_noise_g;

  // commit handshake and status
  logic       commit_req;
  logic       ack_done;
  logic       ack_cancel;
  logic [3:0] pix_status;

  lfm_regs #(
    .SEGMENTS (NS)
  ) u_regs (
    .hclk               (hclk),
    .hresetn            (hresetn),
    .scan_en            (scan_en),
    .hsel               (hsel),
    .haddr              (haddr),
    .htrans             (htrans),
    .hwrite             (hwrite),
    .hsize              (hsize),
    .hburst             (hburst),
    .hprot              (hprot),
    .hmastlock          (hmastlock),
    .hready             (hready),
    .hwdata             (hwdata),
    .hrdata             (hrdata),
    .hreadyout          (hreadyout),
    .hresp              (hresp),
    .stg_enable         (stg_enable),
    .stg_tile_w         (stg_tile_w),
    .stg_height         (stg_height),
    .stg_ratio_s        (stg_ratio_s),
    .stg_ratio_v        (stg_ratio_v),
    .stg_sat_level      (stg_sat_level),
    .stg_motion_dx      (stg_motion_dx),
    .stg_motion_dy      (stg_motion_dy),
    .stg_led_min_flags  (stg_led_min_flags),
    .stg_flag_boost     (stg_flag_boost),
    .stg_alpha_rise     (stg_alpha_rise),
    .stg_alpha_fall     (stg_alpha_fall),
    .stg_persist_frames (stg_persist_frames),
    .stg_noise_x        (stg_noise_x),
    .stg_noise_n        (stg_noise_n),
    .stg_noise_g        (stg_noise_g),
    .commit_req         (commit_req),
    .ack_done           (ack_done),
    .ack_cancel         (ack_cancel),
    .pix_status         (pix_status)
  );

  // frame decode outputs
  logic        d2_valid;
  logic        d2_sof;
  logic        d2_sol;
  logic [71:0] d2_data;
  logic        d2_inside;
  logic [10:0] d2_x;
  logic [10:0] d2_y;
  logic        d2_frame_start;
  logic        d2_seg_end;
  logic        d2_line_end;
  logic        d2_row_first;
  logic        d2_row_last;
  logic [5:0]  d2_row_lines;
  logic        d2_last_row;
  logic        d2_damaged;
  logic        write_bank;
  logic        pix_idle;
  logic        pix_frame_start;
  logic        pix_started;
  logic        evt_early_frame;
  logic        evt_line_length;
  logic        evt_outside;
  logic        evt_overrun;
  logic        final_done;
  logic        engine_idle;

  lfm_cfg_sync #(
    .SEGMENTS (NS)
  ) u_cfg_sync (
    .clk                (pix_clk),
    .rst_n              (pix_rst_sync_n),
    .scan_en            (scan_en),
    .commit_req         (commit_req),
    .ack_done           (ack_done),
    .ack_cancel         (ack_cancel),
    .idle               (pix_idle),
    .frame_start        (pix_frame_start),
    .started            (pix_started),
    .stg_enable         (stg_enable),
    .stg_tile_w         (stg_tile_w),
    .stg_height         (stg_height),
    .stg_ratio_s        (stg_ratio_s),
    .stg_ratio_v        (stg_ratio_v),
    .stg_sat_level      (stg_sat_level),
    .stg_motion_dx      (stg_motion_dx),
    .stg_motion_dy      (stg_motion_dy),
    .stg_led_min_flags  (stg_led_min_flags),
    .stg_flag_boost     (stg_flag_boost),
    .stg_alpha_rise     (stg_alpha_rise),
    .stg_alpha_fall     (stg_alpha_fall),
    .stg_persist_frames (stg_persist_frames),
    .stg_noise_x        (stg_noise_x),
    .stg_noise_n        (stg_noise_n),
    .stg_noise_g        (stg_noise_g),
    .cfg_enable         (cfg_enable),
    .cfg_tile_w         (cfg_tile_w),
    .cfg_height         (cfg_height),
    .cfg_ratio_s        (cfg_ratio_s),
    .cfg_ratio_v        (cfg_ratio_v),
    .cfg_sat_level      (cfg_sat_level),
    .cfg_motion_dx      (cfg_motion_dx),
    .cfg_motion_dy      (cfg_motion_dy),
    .cfg_led_min_flags  (cfg_led_min_flags),
    .cfg_flag_boost     (cfg_flag_boost),
    .cfg_alpha_rise     (cfg_alpha_rise),
    .cfg_alpha_fall     (cfg_alpha_fall),
    .cfg_persist_frames (cfg_persist_frames),
    .cfg_noise_x        (cfg_noise_x),
    .cfg_noise_n        (cfg_noise_n),
    .cfg_noise_g        (cfg_noise_g),
    .evt_early_frame    (evt_early_frame),
    .evt_line_length    (evt_line_length),
    .evt_outside        (evt_outside),
    .evt_overrun        (evt_overrun),
    .pix_status         (pix_status)
  );

  // port capture and frame decode
  lfm_input u_input (
    .clk             (pix_clk),
    .rst_n           (pix_rst_sync_n),
    .scan_en         (scan_en),
    .pix_in_valid    (pix_in_valid),
    .pix_in_sof      (pix_in_sof),
    .pix_in_sol      (pix_in_sol),
    .pix_in_data     (pix_in_data),
    .cfg_tile_w      (cfg_tile_w),
    .cfg_height      (cfg_height),
    .final_done      (final_done),
    .engine_idle     (engine_idle),
    .d2_valid        (d2_valid),
    .d2_sof          (d2_sof),
    .d2_sol          (d2_sol),
    .d2_data         (d2_data),
    .d2_inside       (d2_inside),
    .d2_x            (d2_x),
    .d2_y            (d2_y),
    .d2_frame_start  (d2_frame_start),
    .d2_seg_end      (d2_seg_end),
    .d2_line_end     (d2_line_end),
    .d2_row_first    (d2_row_first),
    .d2_row_last     (d2_row_last),
    .d2_row_lines    (d2_row_lines),
    .d2_last_row     (d2_last_row),
    .d2_damaged      (d2_damaged),
    .write_bank      (write_bank),
    .idle            (pix_idle),
    .frame_start     (pix_frame_start),
    .started         (pix_started),
    .evt_early_frame (evt_early_frame),
    .evt_line_length (evt_line_length),
    .evt_outside     (evt_outside),
    .evt_overrun     (evt_overrun)
  );

  // per-lane pipeline, edges 3 to 9
  logic [1:0]  e3_valid;
  logic [1:0]  e3_inside;
  logic [35:0] e3_raw [2];
  logic [23:0] e3_ns [2];
  logic [23:0] e3_nv [2];
  logic [2:0]  e3_sat [2];

  logic [1:0]  e5_valid;
  logic [36:0] e5_side_s [2];
  logic [2:0]  e5_side_v [2];
  logic [23:0] e5_ns [2];
  logic [23:0] e5_nv [2];
  logic [15:0] e5_noise_s [2];
  logic [15:0] e5_noise_v [2];

  logic [1:0]         e6_valid;
  logic [1:0]         e6_inside;
  logic [35:0]        e6_raw [2];
  logic [1:0]         e6_flag;
  logic [1:0]         e6_bright_v;
  logic [23:0]        e6_base [2];
  logic [1:0]         e6_sel_base [2];
  logic [1:0]         e6_sel_bright [2];
  logic signed [24:0] e6_diff_bright [2];
  logic signed [24:0] e6_diff_s [2];
  logic signed [24:0] e6_diff_v [2];
  logic [1:0]         e6_sat_s;
  logic [1:0]         e6_sat_v;

  logic [7:0]  e6_conf [2];
  logic [1:0]  e6_exposure;

  logic [1:0]  e9_valid;
  logic [61:0] e9_data [2];

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    lfm_normalize u_normalize (
      .clk           (pix_clk),
      .rst_n         (pix_rst_sync_n),
      .scan_en       (scan_en),
      .in_valid      (d2_valid),
      .in_raw        (d2_data[36*lane +: 36]),
      .in_inside     (d2_inside),
      .cfg_ratio_s   (cfg_ratio_s),
      .cfg_ratio_v   (cfg_ratio_v),
      .cfg_sat_level (cfg_sat_level),
      .out_valid     (e3_valid[lane]),
      .out_raw       (e3_raw[lane]),
      .out_inside    (e3_inside[lane]),
      .out_ns        (e3_ns[lane]),
      .out_nv        (e3_nv[lane]),
      .out_sat       (e3_sat[lane])
    );

    lfm_noise_pwl #(
      .SEGMENTS (NS),
      .SIDE_W   (37)
    ) u_noise_s (
      .clk         (pix_clk),
      .rst_n       (pix_rst_sync_n),
      .scan_en     (scan_en),
      .in_valid    (e3_valid[lane]),
      .in_value    (e3_ns[lane]),
      .in_side     ({e3_inside[lane], e3_raw[lane]}),
      .cfg_noise_x (cfg_noise_x),
      .cfg_noise_n (cfg_noise_n),
      .cfg_noise_g (cfg_noise_g),
      .out_valid   (e5_valid[lane]),
      .out_value   (e5_ns[lane]),
      .out_side    (e5_side_s[lane]),
      .out_noise   (e5_noise_s[lane])
    );

    lfm_noise_pwl #(
      .SEGMENTS (NS),
      .SIDE_W   (3)
    ) u_noise_v (
      .clk         (pix_clk),
      .rst_n       (pix_rst_sync_n),
      .scan_en     (scan_en),
      .in_valid    (e3_valid[lane]),
      .in_value    (e3_nv[lane]),
      .in_side     (e3_sat[lane]),
      .cfg_noise_x (cfg_noise_x),
      .cfg_noise_n (cfg_noise_n),
      .cfg_noise_g (cfg_noise_g),
      .out_valid   (),
      .out_value   (e5_nv[lane]),
      .out_side    (e5_side_v[lane]),
      .out_noise   (e5_noise_v[lane])
    );

    lfm_flag u_flag (
      .clk             (pix_clk),
      .rst_n           (pix_rst_sync_n),
      .scan_en         (scan_en),
      .in_valid        (e5_valid[lane]),
      .in_inside       (e5_side_s[lane][36]),
      .in_raw          (e5_side_s[lane][35:0]),
      .in_sat          (e5_side_v[lane]),
      .in_ns           (e5_ns[lane]),
      .in_nv           (e5_nv[lane]),
      .in_noise_s      (e5_noise_s[lane]),
      .in_noise_v      (e5_noise_v[lane]),
      .out_valid       (e6_valid[lane]),
      .out_inside      (e6_inside[lane]),
      .out_raw         (e6_raw[lane]),
      .out_flag        (e6_flag[lane]),
      .out_bright_v    (e6_bright_v[lane]),
      .out_base        (e6_base[lane]),
      .out_sel_base    (e6_sel_base[lane]),
      .out_sel_bright  (e6_sel_bright[lane]),
      .out_diff_bright (e6_diff_bright[lane]),
      .out_diff_s      (e6_diff_s[lane]),
      .out_diff_v      (e6_diff_v[lane]),
      .out_sat_s       (e6_sat_s[lane]),
      .out_sat_v       (e6_sat_v[lane])
    );

    lfm_blend u_blend (
      .clk            (pix_clk),
      .rst_n          (pix_rst_sync_n),
      .scan_en        (scan_en),
      .in_valid       (e6_valid[lane]),
      .in_inside      (e6_inside[lane]),
      .in_raw         (e6_raw[lane]),
      .in_flag        (e6_flag[lane]),
      .in_base        (e6_base[lane]),
      .in_sel_base    (e6_sel_base[lane]),
      .in_sel_bright  (e6_sel_bright[lane]),
      .in_diff_bright (e6_diff_bright[lane]),
      .in_diff_s      (e6_diff_s[lane]),
      .in_diff_v      (e6_diff_v[lane]),
      .in_sat_s       (e6_sat_s[lane]),
      .in_sat_v       (e6_sat_v[lane]),
      .in_conf        (e6_conf[lane]),
      .in_exposure    (e6_exposure),
      .cfg_enable     (cfg_enable),
      .cfg_flag_boost (cfg_flag_boost),
      .out_valid      (e9_valid[lane]),
      .out_data       (e9_data[lane])
    );
  end

  // frame flags follow the pair from edge 2 to edge 9
  // They are qualified by the valid bit, since the decoded flags hold no value before the first
  // pair, and the output flags must be known after reset.
  logic [1:0] frame_flags [3:9];

  always_ff @(posedge pix_clk or negedge pix_rst_sync_n) begin
    if (!pix_rst_sync_n) begin
      for (int stage = 3; stage <= 9; stage++) begin
        frame_flags[stage] <= '0;
      end
    end else begin
      frame_flags[3] <= {d2_sof, d2_sol} & {2{d2_valid}};
      for (int stage = 4; stage <= 9; stage++) begin
        frame_flags[stage] <= frame_flags[stage-1];
      end
    end
  end

  assign pix_out_valid = e9_valid[0];
  assign pix_out_sof   = frame_flags[9][1];
  assign pix_out_sol   = frame_flags[9][0];
  assign pix_out_data  = {e9_data[1], e9_data[0]};

  // frame state: interpolation, statistics, update and banks
  logic [3:0]   ir_en;
  logic [35:0]  ir_addr;
  logic         ir_bank;
  logic [255:0] ir_data;
  logic         er_req;
  logic         er_bank;
  logic [1:0]   er_sram;
  logic [8:0]   er_addr;
  logic         er_grant;
  logic         er_data_valid;
  logic [31:0]  er_data;
  logic         ew_en;
  logic         ew_bank;
  logic [1:0]   ew_sram;
  logic [8:0]   ew_addr;
  logic [31:0]  ew_data;
  logic         set_valid;
  logic         set_bank;
  logic [5:0]   set_tile_w;
  logic [5:0]   set_tile_h;
  logic         old_valid;
  logic [5:0]   old_tile_w;
  logic [5:0]   old_tile_h;

  lfm_interp u_interp (
    .clk        (pix_clk),
    .rst_n      (pix_rst_sync_n),
    .scan_en    (scan_en),
    .d2_valid   (d2_valid),
    .d2_inside  (d2_inside),
    .d2_x       (d2_x),
    .d2_y       (d2_y),
    .write_bank (write_bank),
    .cfg_tile_w (cfg_tile_w),
    .cfg_height (cfg_height),
    .old_valid  (old_valid),
    .old_tile_w (old_tile_w),
    .old_tile_h (old_tile_h),
    .rd_en      (ir_en),
    .rd_addr    (ir_addr),
    .rd_bank    (ir_bank),
    .rd_data    (ir_data),
    .conf0      (e6_conf[0]),
    .conf1      (e6_conf[1]),
    .exposure   (e6_exposure)
  );

  logic        job_valid;
  logic [5:0]  job_tile_y;
  logic [5:0]  job_lines;
  logic        job_last_row;
  logic        job_damaged;
  logic        job_bank;
  logic        pr_req;
  logic [5:0]  pr_tile_x;
  logic        pr_half;
  logic        pr_grant;
  logic        pr_data_valid;
  logic [31:0] pr_data_f;
  logic [31:0] pr_data_b;

  lfm_tile_stats u_tile_stats (
    .clk           (pix_clk),
    .rst_n         (pix_rst_sync_n),
    .scan_en       (scan_en),
    .d2_valid      (d2_valid),
    .d2_inside     (d2_inside),
    .d2_seg_end    (d2_seg_end),
    .d2_line_end   (d2_line_end),
    .d2_row_first  (d2_row_first),
    .d2_row_last   (d2_row_last),
    .d2_last_row   (d2_last_row),
    .d2_damaged    (d2_damaged),
    .d2_tile_x     (d2_x[10:5]),
    .d2_tile_y     (d2_y[10:5]),
    .d2_row_lines  (d2_row_lines),
    .write_bank    (write_bank),
    .e6_valid      (e6_valid[0]),
    .e6_flag       (e6_flag),
    .e6_bright_v   (e6_bright_v),
    .e6_base_hi    ({e6_base[1][23:8], e6_base[0][23:8]}),
    .job_valid     (job_valid),
    .job_tile_y    (job_tile_y),
    .job_lines     (job_lines),
    .job_last_row  (job_last_row),
    .job_damaged   (job_damaged),
    .job_bank      (job_bank),
    .pr_req        (pr_req),
    .pr_tile_x     (pr_tile_x),
    .pr_half       (pr_half),
    .pr_grant      (pr_grant),
    .pr_data_valid (pr_data_valid),
    .pr_data_f     (pr_data_f),
    .pr_data_b     (pr_data_b)
  );

  lfm_temporal u_temporal (
    .clk                (pix_clk),
    .rst_n              (pix_rst_sync_n),
    .scan_en            (scan_en),
    .frame_start        (d2_frame_start),
    .write_bank         (write_bank),
    .job_valid          (job_valid),
    .job_tile_y         (job_tile_y),
    .job_lines          (job_lines),
    .job_last_row       (job_last_row),
    .job_damaged        (job_damaged),
    .job_bank           (job_bank),
    .cfg_tile_w         (cfg_tile_w),
    .cfg_height         (cfg_height),
    .cfg_motion_dx      (cfg_motion_dx),
    .cfg_motion_dy      (cfg_motion_dy),
    .cfg_led_min_flags  (cfg_led_min_flags),
    .cfg_alpha_rise     (cfg_alpha_rise),
    .cfg_alpha_fall     (cfg_alpha_fall),
    .cfg_persist_frames (cfg_persist_frames),
    .old_valid          (old_valid),
    .old_tile_w         (old_tile_w),
    .old_tile_h         (old_tile_h),
    .pr_req             (pr_req),
    .pr_tile_x          (pr_tile_x),
    .pr_half            (pr_half),
    .pr_grant           (pr_grant),
    .pr_data_valid      (pr_data_valid),
    .pr_data_f          (pr_data_f),
    .pr_data_b          (pr_data_b),
    .er_req             (er_req),
    .er_bank            (er_bank),
    .er_sram            (er_sram),
    .er_addr            (er_addr),
    .er_grant           (er_grant),
    .er_data_valid      (er_data_valid),
    .er_data            (er_data),
    .ew_en              (ew_en),
    .ew_bank            (ew_bank),
    .ew_sram            (ew_sram),
    .ew_addr            (ew_addr),
    .ew_data            (ew_data),
    .set_valid          (set_valid),
    .set_bank           (set_bank),
    .set_tile_w         (set_tile_w),
    .set_tile_h         (set_tile_h),
    .final_done         (final_done),
    .idle               (engine_idle)
  );

  lfm_state_banks u_state_banks (
    .clk            (pix_clk),
    .rst_n          (pix_rst_sync_n),
    .scan_en        (scan_en),
    .ir_en          (ir_en),
    .ir_addr        (ir_addr),
    .ir_bank        (ir_bank),
    .ir_data        (ir_data),
    .er_req         (er_req),
    .er_bank        (er_bank),
    .er_sram        (er_sram),
    .er_addr        (er_addr),
    .er_grant       (er_grant),
    .er_data_valid  (er_data_valid),
    .er_data        (er_data),
    .ew_en          (ew_en),
    .ew_bank        (ew_bank),
    .ew_sram        (ew_sram),
    .ew_addr        (ew_addr),
    .ew_data        (ew_data),
    .d2_frame_start (d2_frame_start),
    .write_bank     (write_bank),
    .set_valid      (set_valid),
    .set_bank       (set_bank),
    .set_tile_w     (set_tile_w),
    .set_tile_h     (set_tile_h),
    .old_valid      (old_valid),
    .old_tile_w     (old_tile_w),
    .old_tile_h     (old_tile_h)
  );

endmodule
