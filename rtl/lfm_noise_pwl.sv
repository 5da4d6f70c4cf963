module lfm_noise_pwl #(
  parameter int SEGMENTS = 16,
  parameter int SIDE_W   = 1
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   in_valid,
  input  logic [23:0]            in_value,
  input  logic [SIDE_W-1:0]      in_side,
  input  logic [SEGMENTS*24-1:0] cfg_noise_x,
  input  logic [SEGMENTS*16-1:0] cfg_noise_n,
  input  logic [SEGMENTS*16-1:0] cfg_noise_g,
  output logic                   out_valid,
  output logic [23:0]            out_value,
  output logic [SIDE_W-1:0]      out_side,
  output logic [15:0]            out_noise
);

  // segment search, X[0] is zero and always reached
  // Every difference is formed at once, so the offset needs no subtraction after
  // the search. A difference without a borrow means that its breakpoint is reached.
  logic [24:0]         difference [SEGMENTS];
  logic [SEGMENTS-1:0] reached;

  always_comb begin
    difference[0] = {1'b0, in_value};
    reached[0]    = 1'b1;
    for (int j = 1; j < SEGMENTS; j++) begin
      difference[j] = {1'b0, in_value} - {1'b0, cfg_noise_x[24*j +: 24]};
      reached[j]    = !difference[j][24];
    end
  end

  // the highest reached segment wins, even in a table that does not increase
  logic [SEGMENTS-1:0] chosen;

  always_comb begin
    for (int j = 0; j < SEGMENTS - 1; j++) begin
      chosen[j] = reached[j] && !(|(reached >> (j + 1)));
    end
    chosen[SEGMENTS-1] = reached[SEGMENTS-1];
  end

  logic [15:0] seg_base;
  logic [15:0] seg_slope;
  logic [23:0] seg_offset;

  always_comb begin
    seg_offset = '0;
    seg_base   = '0;
    seg_slope  = '0;
    for (int j = 0; j < SEGMENTS; j++) begin
      seg_offset = seg_offset | ({24{chosen[j]}} & difference[j][23:0]);
      seg_base   = seg_base | ({16{chosen[j]}} & cfg_noise_n[16*j +: 16]);
      seg_slope  = seg_slope | ({16{chosen[j]}} & cfg_noise_g[16*j +: 16]);
    end
  end

  // segment registers
  logic              e4_valid;
  logic              e4_gclk;
  logic [23:0]       e4_value;
  logic [SIDE_W-1:0] e4_side;
  logic [23:0]       e4_offset;
  logic [15:0]       e4_base;
  logic [15:0]       e4_slope;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e4_valid <= 1'b0;
    end else begin
      e4_valid <= in_valid;
    end
  end

  lfm_clock_gate u_gate_e4 (
    .clk     (clk),
    .enable  (in_valid),
    .scan_en (scan_en),
    .gclk    (e4_gclk)
  );

  always_ff @(posedge e4_gclk) begin
    e4_value  <= in_value;
    e4_side   <= in_side;
    e4_offset <= seg_offset;
    e4_base   <= seg_base;
    e4_slope  <= seg_slope;
  end

  // base joins the product tree, so there is one carry chain
  logic [40:0] noise_sum;

  assign noise_sum = {17'b0, e4_offset} * {25'b0, e4_slope} + {9'b0, e4_base, 16'b0};

  logic [15:0] noise;

  assign noise = (|noise_sum[40:32]) ? 16'hFFFF : noise_sum[31:16];

  // noise registers
  logic e5_gclk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= e4_valid;
    end
  end

  lfm_clock_gate u_gate_e5 (
    .clk     (clk),
    .enable  (e4_valid),
    .scan_en (scan_en),
    .gclk    (e5_gclk)
  );

  always_ff @(posedge e5_gclk) begin
    out_value <= e4_value;
    out_side  <= e4_side;
    out_noise <= noise;
  end

endmodule
