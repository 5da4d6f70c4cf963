module lfm_blend (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               in_valid,
  input  logic               in_inside,
  input  logic [35:0]        in_raw,
  input  logic               in_flag,
  input  logic [23:0]        in_base,
  input  logic [1:0]         in_sel_base,
  input  logic [1:0]         in_sel_bright,
  input  logic signed [24:0] in_diff_bright,
  input  logic signed [24:0] in_diff_s,
  input  logic signed [24:0] in_diff_v,
  input  logic               in_sat_s,
  input  logic               in_sat_v,
  input  logic [7:0]         in_conf,
  input  logic [1:0]         in_exposure,
  input  logic               cfg_enable,
  input  logic [7:0]         cfg_flag_boost,
  output logic               out_valid,
  output logic [61:0]        out_data
);

  // weight, 0 to 256
  logic [8:0] boosted;
  logic [8:0] weight;

  assign boosted = {1'b0, in_conf} + (in_flag ? {1'b0, cfg_flag_boost} : 9'd0);

  always_comb begin
    if (!in_inside || !cfg_enable) begin
      weight = 9'd0;
    end else if (boosted[8]) begin
      weight = 9'd256;
    end else begin
      weight = boosted;
    end
  end

  // substitute from the tile's chosen exposure
  logic signed [24:0] difference;
  logic [1:0]         sel_sub;

  always_comb begin
    if (in_exposure == 2'd1 && !in_sat_s) begin
      difference = in_diff_s;
      sel_sub    = 2'd1;
    end else if (in_exposure == 2'd2 && !in_sat_v) begin
      difference = in_diff_v;
      sel_sub    = 2'd2;
    end else begin
      difference = in_diff_bright;
      sel_sub    = in_sel_bright;
    end
  end

  // blend operands
  logic               e7_valid;
  logic               e7_gclk;
  logic [35:0]        e7_raw;
  logic [23:0]        e7_base;
  logic signed [24:0] e7_difference;
  logic [8:0]         e7_weight;
  logic [1:0]         e7_select;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e7_valid <= 1'b0;
    end else begin
      e7_valid <= in_valid;
    end
  end

  lfm_clock_gate u_gate_e7 (
    .clk     (clk),
    .enable  (in_valid),
    .scan_en (scan_en),
    .gclk    (e7_gclk)
  );

  always_ff @(posedge e7_gclk) begin
    e7_raw        <= in_raw;
    e7_base       <= in_base;
    e7_difference <= difference;
    e7_weight     <= weight;
    e7_select     <= (weight >= 9'd128) ? sel_sub : in_sel_base;
  end

  // the sum wraps at 24 bits, so product bits above 31 are not needed
  logic signed [33:0] product;
  logic [23:0]        scaled;

  assign product = e7_difference * $signed({1'b0, e7_weight});
  assign scaled  = product[31:8];

  // blend sum
  logic        e8_valid;
  logic        e8_gclk;
  logic [61:0] e8_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e8_valid <= 1'b0;
    end else begin
      e8_valid <= e7_valid;
    end
  end

  lfm_clock_gate u_gate_e8 (
    .clk     (clk),
    .enable  (e7_valid),
    .scan_en (scan_en),
    .gclk    (e8_gclk)
  );

  always_ff @(posedge e8_gclk) begin
    e8_data <= {e7_select, e7_base + scaled, e7_raw};
  end

  // output register
  logic e9_gclk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= e8_valid;
    end
  end

  lfm_clock_gate u_gate_e9 (
    .clk     (clk),
    .enable  (e8_valid),
    .scan_en (scan_en),
    .gclk    (e9_gclk)
  );

  always_ff @(posedge e9_gclk) begin
    out_data <= e8_data;
  end

endmodule
