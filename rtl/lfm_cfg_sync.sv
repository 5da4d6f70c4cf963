module lfm_cfg_sync #(
  parameter int SEGMENTS = 16
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   commit_req,
  output logic                   ack_done,
  output logic                   ack_cancel,
  input  logic                   idle,
  input  logic                   frame_start,
  input  logic                   started,
  input  logic                   stg_enable,
  input  logic [5:0]             stg_tile_w,
  input  logic [10:0]            stg_height,
  input  logic [15:0]            stg_ratio_s,
  input  logic [15:0]            stg_ratio_v,
  input  logic [11:0]            stg_sat_level,
  input  logic [2:0]             stg_motion_dx,
  input  logic [2:0]             stg_motion_dy,
  input  logic [10:0]            stg_led_min_flags,
  input  logic [7:0]             stg_flag_boost,
  input  logic [7:0]             stg_alpha_rise,
  input  logic [7:0]             stg_alpha_fall,
  input  logic [3:0]             stg_persist_frames,
  input  logic [SEGMENTS*24-1:0] stg_noise_x,
  input  logic [SEGMENTS*16-1:0] stg_noise_n,
  input  logic [SEGMENTS*16-1:0] stg_noise_g,
  output logic                   cfg_enable,
  output logic [5:0]             cfg_tile_w,
  output logic [10:0]            cfg_height,
  output logic [15:0]            cfg_ratio_s,
  output logic [15:0]            cfg_ratio_v,
  output logic [11:0]            cfg_sat_level,
  output logic [2:0]             cfg_motion_dx,
  output logic [2:0]             cfg_motion_dy,
  output logic [10:0]            cfg_led_min_flags,
  output logic [7:0]             cfg_flag_boost,
  output logic [7:0]             cfg_alpha_rise,
  output logic [7:0]             cfg_alpha_fall,
  output logic [3:0]             cfg_persist_frames,
  output logic [SEGMENTS*24-1:0] cfg_noise_x,
  output logic [SEGMENTS*16-1:0] cfg_noise_n,
  output logic [SEGMENTS*16-1:0] cfg_noise_g,
  input  logic                   evt_early_frame,
  input  logic                   evt_line_length,
  input  logic                   evt_outside,
  input  logic                   evt_overrun,
  output logic [3:0]             pix_status
);

  // The request synchronizer is kept out of the pixel reset. Its reset value would
  // read as a low request and arm the pixel side before it has seen a request that
  // was pending across the reset, which must be answered as cancelled.
  logic request_seen;

  lfm_sync u_request_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (commit_req),
    .q     (request_seen)
  );

  // handshake, ack_cancel is never high while armed
  // A copy loads each group of active registers in the clock in which a frame's first pair
  // reaches the stage that reads the group: the frame size and the normalization values as the
  // pair enters decode, the noise table one clock later and the blend values four. So a copy at a
  // frame start reaches the pairs of that frame and none ahead of it. Every group takes the
  // staging registers' values in the copy clock itself; the groups that load later take them from
  // registers written at the copy, since a fabric reset may return the staging registers to their
  // defaults in the clocks after it. The copy is answered after the last group.
  logic       armed;
  logic       copy;
  logic [4:1] copy_late;

  assign copy = armed & request_seen & ~ack_done & ~(|copy_late) & idle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed      <= 1'b0;
      ack_done   <= 1'b0;
      ack_cancel <= 1'b0;
      copy_late  <= '0;
    end else begin
      armed      <= armed | ~request_seen;
      ack_done   <= copy_late[4] | (ack_done & request_seen);
      ack_cancel <= request_seen & ~armed;
      copy_late  <= {copy_late[3:1], copy};
    end
  end

  // The gates also open in reset. A reset that is already low at time zero has no falling edge
  // in simulation, and the defaults must still load.
  logic copy_clk;
  logic noise_clk;
  logic blend_clk;
  logic frame_clk;

  lfm_clock_gate u_copy_gate (
    .clk     (clk),
    .enable  (copy | ~rst_n),
    .scan_en (scan_en),
    .gclk    (copy_clk)
  );

  lfm_clock_gate u_noise_gate (
    .clk     (clk),
    .enable  (copy_late[1] | ~rst_n),
    .scan_en (scan_en),
    .gclk    (noise_clk)
  );

  lfm_clock_gate u_blend_gate (
    .clk     (clk),
    .enable  (copy_late[4] | ~rst_n),
    .scan_en (scan_en),
    .gclk    (blend_clk)
  );

  // Frame size and normalization values: the values of the frame in progress, which its pairs
  // use up to the next frame start, pairs past the frame's end too. A copy before the first frame
  // start, or at a frame start, loads them at once. A copy between frames is held in the next
  // values and loaded at the next frame start.
  logic        apply_copy;
  logic        apply_next;
  logic [5:0]  next_tile_w;
  logic [10:0] next_height;
  logic [15:0] next_ratio_s;
  logic [15:0] next_ratio_v;
  logic [11:0] next_sat_level;

  assign apply_copy = copy & (frame_start | ~started);
  assign apply_next = frame_start & ~copy;

  lfm_clock_gate u_frame_gate (
    .clk     (clk),
    .enable  (apply_copy | apply_next | ~rst_n),
    .scan_en (scan_en),
    .gclk    (frame_clk)
  );

  always_ff @(posedge copy_clk or negedge rst_n) begin
    if (!rst_n) begin
      next_tile_w    <= 6'd60;
      next_height    <= 11'd1080;
      next_ratio_s   <= 16'h0100;
      next_ratio_v   <= 16'h1000;
      next_sat_level <= 12'd4032;
    end else begin
      next_tile_w    <= stg_tile_w;
      next_height    <= stg_height;
      next_ratio_s   <= stg_ratio_s;
      next_ratio_v   <= stg_ratio_v;
      next_sat_level <= stg_sat_level;
    end
  end

  always_ff @(posedge frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_tile_w    <= 6'd60;
      cfg_height    <= 11'd1080;
      cfg_ratio_s   <= 16'h0100;
      cfg_ratio_v   <= 16'h1000;
      cfg_sat_level <= 12'd4032;
    end else if (apply_copy) begin
      cfg_tile_w    <= stg_tile_w;
      cfg_height    <= stg_height;
      cfg_ratio_s   <= stg_ratio_s;
      cfg_ratio_v   <= stg_ratio_v;
      cfg_sat_level <= stg_sat_level;
    end else begin
      cfg_tile_w    <= next_tile_w;
      cfg_height    <= next_height;
      cfg_ratio_s   <= next_ratio_s;
      cfg_ratio_v   <= next_ratio_v;
      cfg_sat_level <= next_sat_level;
    end
  end

  // update values, read by the jobs, which end before a copy between frames
  always_ff @(posedge copy_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_motion_dx      <= 3'd0;
      cfg_motion_dy      <= 3'd0;
      cfg_led_min_flags  <= 11'd64;
      cfg_alpha_rise     <= 8'd64;
      cfg_alpha_fall     <= 8'd16;
      cfg_persist_frames <= 4'd4;
    end else begin
      cfg_motion_dx      <= stg_motion_dx;
      cfg_motion_dy      <= stg_motion_dy;
      cfg_led_min_flags  <= stg_led_min_flags;
      cfg_alpha_rise     <= stg_alpha_rise;
      cfg_alpha_fall     <= stg_alpha_fall;
      cfg_persist_frames <= stg_persist_frames;
    end
  end

  // noise table and blend values as the staging registers held them at the copy, for the groups
  // that load in later clocks
  logic [SEGMENTS*24-1:24] copied_noise_x;
  logic [SEGMENTS*16-1:0]  copied_noise_n;
  logic [SEGMENTS*16-1:0]  copied_noise_g;
  logic                    copied_enable;
  logic [7:0]              copied_flag_boost;

  always_ff @(posedge copy_clk) begin
    copied_noise_x    <= stg_noise_x[SEGMENTS*24-1:24];
    copied_noise_n    <= stg_noise_n;
    copied_noise_g    <= stg_noise_g;
    copied_enable     <= stg_enable;
    copied_flag_boost <= stg_flag_boost;
  end

  // noise table, read at the segment search
  logic [SEGMENTS*24-1:24] noise_x;

  always_ff @(posedge noise_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 1; k < SEGMENTS; k++) begin
        noise_x[24*k +: 24] <= 24'(k << 19);
      end
      for (int k = 0; k < SEGMENTS; k++) begin
        cfg_noise_n[16*k +: 16] <= 16'(256 * (k + 1));
      end
      cfg_noise_g <= '0;
    end else begin
      noise_x     <= copied_noise_x;
      cfg_noise_n <= copied_noise_n;
      cfg_noise_g <= copied_noise_g;
    end
  end

  assign cfg_noise_x = {noise_x, 24'd0};

  // blend values, read at the blend weight
  always_ff @(posedge blend_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_enable     <= 1'b1;
      cfg_flag_boost <= 8'd64;
    end else begin
      cfg_enable     <= copied_enable;
      cfg_flag_boost <= copied_flag_boost;
    end
  end

  // pixel status, an event wins over the clear by a copy
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pix_status <= '0;
    end else begin
      pix_status <= {evt_overrun, evt_outside, evt_line_length, evt_early_frame} | (pix_status & {4{~copy}});
    end
  end

endmodule
