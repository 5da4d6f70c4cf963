module lfm_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        pix_in_valid,
  input  logic        pix_in_sof,
  input  logic        pix_in_sol,
  input  logic [71:0] pix_in_data,
  input  logic [5:0]  cfg_tile_w,
  input  logic [10:0] cfg_height,
  input  logic        final_done,
  input  logic        engine_idle,
  output logic        d2_valid,
  output logic        d2_sof,
  output logic        d2_sol,
  output logic [71:0] d2_data,
  output logic        d2_inside,
  output logic [10:0] d2_x,
  output logic [10:0] d2_y,
  output logic        d2_frame_start,
  output logic        d2_seg_end,
  output logic        d2_line_end,
  output logic        d2_row_first,
  output logic        d2_row_last,
  output logic [5:0]  d2_row_lines,
  output logic        d2_last_row,
  output logic        d2_damaged,
  output logic        write_bank,
  output logic        idle,
  output logic        frame_start,
  output logic        started,
  output logic        evt_early_frame,
  output logic        evt_line_length,
  output logic        evt_outside,
  output logic        evt_overrun
);

  // port capture
  logic        e1_valid;
  logic        e1_gclk;
  logic        e1_sof;
  logic        e1_sol;
  logic [71:0] e1_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e1_valid <= 1'b0;
    end else begin
      e1_valid <= pix_in_valid;
    end
  end

  lfm_clock_gate u_gate_e1 (
    .clk     (clk),
    .enable  (pix_in_valid),
    .scan_en (scan_en),
    .gclk    (e1_gclk)
  );

  always_ff @(posedge e1_gclk) begin
    e1_sof  <= pix_in_sof;
    e1_sol  <= pix_in_sol;
    e1_data <= pix_in_data;
  end

  // position of the captured pair
  logic        line_start;
  logic [9:0]  pair_x;
  logic [9:0]  next_pair_x;
  logic [10:0] next_y;
  logic        next_started;

  assign frame_start = e1_valid && e1_sof;
  assign line_start  = e1_valid && e1_sol && !e1_sof;

  // both counters stop at their last value
  always_comb begin
    if (e1_sof || e1_sol) begin
      next_pair_x = '0;
    end else begin
      next_pair_x = pair_x + {9'b0, !(&pair_x)};
    end

    if (e1_sof) begin
      next_y = '0;
    end else begin
      next_y = d2_y + {10'b0, e1_sol && !(&d2_y)};
    end
  end

  assign next_started = started || e1_sof;

  // frame decode, by the size of the pair's own frame (cfg_tile_w and cfg_height change only at
  // a frame start)
  logic [10:0] last_line;
  logic        next_inside;
  logic        next_seg_end;
  logic        next_line_end;
  logic        next_complete;

  assign last_line     = cfg_height - 11'd1;
  assign next_inside   = next_started && next_pair_x[9:4] < cfg_tile_w && next_y < cfg_height;
  assign next_seg_end  = next_inside && next_pair_x[3:0] == 4'hF;
  assign next_line_end = next_seg_end && next_pair_x[9:4] == cfg_tile_w - 6'd1;
  assign next_complete = next_line_end && next_y == last_line;

  // frame and line state
  logic frame_open;
  logic line_open;
  logic damaged;
  logic jobs_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_x       <= '0;
      d2_y         <= '0;
      started      <= 1'b0;
      write_bank   <= 1'b1;
      frame_open   <= 1'b0;
      line_open    <= 1'b0;
      damaged      <= 1'b0;
      jobs_pending <= 1'b0;
    end else begin
      if (e1_valid) begin
        pair_x  <= next_pair_x;
        d2_y    <= next_y;
        started <= next_started;
      end

      if (frame_start) begin
        write_bank <= !write_bank;
      end

      if (frame_start) begin
        frame_open <= 1'b1;
      end else if (e1_valid && next_complete) begin
        frame_open <= 1'b0;
      end

      if (e1_valid && (e1_sof || e1_sol)) begin
        line_open <= next_inside;
      end else if (e1_valid && next_line_end) begin
        line_open <= 1'b0;
      end

      if (frame_start) begin
        damaged <= 1'b0;
      end else if (line_start && line_open) begin
        damaged <= 1'b1;
      end

      if (e1_valid && next_complete) begin
        jobs_pending <= 1'b1;
      end else if (frame_start || final_done) begin
        jobs_pending <= 1'b0;
      end
    end
  end

  assign d2_x       = {pair_x, 1'b0};
  assign d2_damaged = damaged;

  // decoded pair and events, low without a pair
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      d2_valid        <= 1'b0;
      d2_inside       <= 1'b0;
      d2_seg_end      <= 1'b0;
      d2_line_end     <= 1'b0;
      evt_outside     <= 1'b0;
      evt_line_length <= 1'b0;
      evt_early_frame <= 1'b0;
      evt_overrun     <= 1'b0;
    end else begin
      d2_valid        <= e1_valid;
      d2_inside       <= e1_valid && next_inside;
      d2_seg_end      <= e1_valid && next_seg_end;
      d2_line_end     <= e1_valid && next_line_end;
      evt_outside     <= e1_valid && !next_inside;
      evt_line_length <= line_start && line_open;
      evt_early_frame <= frame_start && frame_open;
      evt_overrun     <= frame_start && jobs_pending && !final_done;
    end
  end

  logic e2_gclk;

  lfm_clock_gate u_gate_e2 (
    .clk     (clk),
    .enable  (e1_valid),
    .scan_en (scan_en),
    .gclk    (e2_gclk)
  );

  always_ff @(posedge e2_gclk) begin
    d2_sof  <= e1_sof;
    d2_sol  <= e1_sol;
    d2_data <= e1_data;
  end

  assign d2_frame_start = d2_valid && d2_sof;

  // tile row of the pair
  assign d2_row_first = d2_y[4:0] == 5'd0;
  assign d2_last_row  = d2_y[10:5] == last_line[10:5];
  assign d2_row_last  = d2_y[4:0] == 5'd31 || d2_y == last_line;
  assign d2_row_lines = d2_last_row ? {1'b0, last_line[4:0]} + 6'd1 : 6'd32;

  // A frame start ends the frame before it and drops its jobs, so a pending commit
  // is copied then even when that frame never completed. The first pair's decode
  // does not depend on the frame size, which applies from its next stage on.
  assign idle = frame_start || !frame_open && !jobs_pending && engine_idle;

endmodule
