module lfm_interp (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         d2_valid,
  input  logic         d2_inside,
  input  logic [10:0]  d2_x,
  input  logic [10:0]  d2_y,
  input  logic         write_bank,
  input  logic [5:0]   cfg_tile_w,
  input  logic [10:0]  cfg_height,
  input  logic         old_valid,
  input  logic [5:0]   old_tile_w,
  input  logic [5:0]   old_tile_h,
  output logic [3:0]   rd_en,
  output logic [35:0]  rd_addr,
  output logic         rd_bank,
  input  logic [255:0] rd_data,
  output logic [7:0]   conf0,
  output logic [7:0]   conf1,
  output logic [1:0]   exposure
);

  // horizontal cell
  logic [5:0] tile_x;
  logic       first_column;
  logic       last_column;
  logic       clamp_x;
  logic [3:0] fx_half;
  logic       own_right;
  logic       cell_change;

  assign tile_x       = d2_x[10:5];
  assign first_column = tile_x == 6'd0;
  assign last_column  = tile_x == cfg_tile_w - 6'd1;
  assign clamp_x      = d2_x[4] ? last_column : first_column;
  assign fx_half      = clamp_x ? 4'd0 : {~d2_x[4], d2_x[3:1]};
  assign own_right    = ~d2_x[4] & ~first_column;
  assign cell_change  = d2_x[4:0] == 5'd16 & ~first_column;

  // vertical cell
  logic [5:0] tile_y;
  logic [5:0] last_tile_y;
  logic       first_row;
  logic       clamp_y;
  logic [4:0] fy;
  logic [5:0] row;
  logic [6:0] row_below;

  assign tile_y      = d2_y[10:5];
  assign last_tile_y = 6'((cfg_height - 11'd1) >> 5);
  assign first_row   = tile_y == 6'd0;
  assign clamp_y     = d2_y[4] ? tile_y == last_tile_y : first_row;
  assign fy          = clamp_y ? 5'd0 : {~d2_y[4], d2_y[3:0]};
  assign row         = tile_y - {5'd0, ~d2_y[4] & ~first_row};
  assign row_below   = {1'b0, row} + 7'd1;

  // each tile column is read once a line, ahead of its use, and kept as its
  // vertical interpolation, so only the pair at x = 0 (fx = 0) uses read data in
  // its own cycle. column 0 is read at x = 0, column 1 at x = 2 and column j + 2
  // at x = 32 * j + 18
  logic       fetch_left;
  logic       fetch_right;
  logic       fetch_next;
  logic [5:0] column;
  logic       fetch;

  assign column      = tile_x + {4'd0, d2_x[4], ~d2_x[4] & d2_x[1]};
  assign fetch_left  = d2_x[4:0] == 5'd0 & first_column;
  assign fetch_right = d2_x[4:0] == 5'd2 & first_column;
  assign fetch_next  = d2_x[4:0] == 5'd18 & column < cfg_tile_w;
  assign fetch       = d2_valid & d2_inside & (fetch_left | fetch_right | fetch_next);

  // tiles with history
  logic       column_history;
  logic       near_history;
  logic       far_history;
  logic [1:0] row_history;
  logic [3:0] read_mask;

  assign column_history = old_valid & column < old_tile_w;
  assign near_history   = row < old_tile_h;
  assign far_history    = ~clamp_y & row_below < {1'b0, old_tile_h};
  assign row_history[0] = row[0] ? far_history : near_history;
  assign row_history[1] = row[0] ? near_history : far_history;

  assign read_mask = {4{fetch & column_history}}
                   & {row_history[1] & column[0], row_history[1] & ~column[0],
                      row_history[0] & column[0], row_history[0] & ~column[0]};

  // addresses, one per row parity
  logic [4:0] half_column;
  logic [4:0] half_row [2];
  logic [8:0] row_address [2];

  assign half_column = column[5:1];
  assign half_row[0] = row_below[5:1];
  assign half_row[1] = row[5:1];

  for (genvar parity = 0; parity < 2; parity++) begin : g_address
    assign row_address[parity] = 9'(half_row[parity] * 9'd30) + {4'd0, half_column};
  end

  // stage 3
  logic       valid3;
  logic       gclk3;
  logic       inside3;
  logic       line_start3;
  logic       load_right3;
  logic       load_next3;
  logic       cell_change3;
  logic       own_row_odd3;
  logic       own_right3;
  logic [3:0] fx_half3;
  logic       clamp_x3;
  logic [4:0] fy3;
  logic       row_parity3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid3 <= 1'b0;
      rd_en  <= '0;
    end else begin
      valid3 <= d2_valid;
      rd_en  <= read_mask;
    end
  end

  lfm_clock_gate u_gate3 (
    .clk     (clk),
    .enable  (d2_valid),
    .scan_en (scan_en),
    .gclk    (gclk3)
  );

  always_ff @(posedge gclk3) begin
    rd_addr      <= {row_address[1], row_address[1], row_address[0], row_address[0]};
    rd_bank      <= ~write_bank;
    inside3      <= d2_inside;
    line_start3  <= fetch_left;
    load_right3  <= fetch_left | fetch_right;
    load_next3   <= fetch_right | fetch_next;
    cell_change3 <= cell_change;
    own_row_odd3 <= d2_y[5];
    own_right3   <= own_right;
    fx_half3     <= fx_half;
    clamp_x3     <= clamp_x;
    fy3          <= fy;
    row_parity3  <= row[0];
  end

  // stage 4
  logic       valid4;
  logic       gclk4;
  logic       inside4;
  logic       line_start4;
  logic       load_right4;
  logic       load_next4;
  logic       cell_change4;
  logic       own_row_odd4;
  logic       own_right4;
  logic [3:0] fx_half4;
  logic       clamp_x4;
  logic [4:0] fy4;
  logic       row_parity4;
  logic [3:0] read_mask4;
  logic       read_bank4;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid4 <= 1'b0;
    end else begin
      valid4 <= valid3;
    end
  end

  lfm_clock_gate u_gate4 (
    .clk     (clk),
    .enable  (valid3),
    .scan_en (scan_en),
    .gclk    (gclk4)
  );

  always_ff @(posedge gclk4) begin
    inside4      <= inside3;
    line_start4  <= line_start3;
    load_right4  <= load_right3;
    load_next4   <= load_next3;
    cell_change4 <= cell_change3;
    own_row_odd4 <= own_row_odd3;
    own_right4   <= own_right3;
    fx_half4     <= fx_half3;
    clamp_x4     <= clamp_x3;
    fy4          <= fy3;
    row_parity4  <= row_parity3;
    read_mask4   <= rd_en;
    read_bank4   <= rd_bank;
  end

  // stage 5
  logic       valid5;
  logic       gclk5;
  logic       inside5;
  logic       line_start5;
  logic       load_right5;
  logic       load_next5;
  logic       own_row_odd5;
  logic       own_right5;
  logic [3:0] fx_half5;
  logic       clamp_x5;
  logic [5:0] weight5 [2];
  logic [7:0] read_select5;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid5 <= 1'b0;
    end else begin
      valid5 <= valid4;
    end
  end

  lfm_clock_gate u_gate5 (
    .clk     (clk),
    .enable  (valid4),
    .scan_en (scan_en),
    .gclk    (gclk5)
  );

  always_ff @(posedge gclk5) begin
    inside5      <= inside4;
    line_start5  <= line_start4;
    load_right5  <= load_right4;
    load_next5   <= load_next4;
    own_row_odd5 <= own_row_odd4;
    own_right5   <= own_right4;
    fx_half5     <= fx_half4;
    clamp_x5     <= clamp_x4;
    weight5[0]   <= row_parity4 ? {1'b0, fy4} : 6'd32 - {1'b0, fy4};
    weight5[1]   <= row_parity4 ? 6'd32 - {1'b0, fy4} : {1'b0, fy4};
    read_select5 <= {read_mask4 & {4{read_bank4}}, read_mask4 & {4{~read_bank4}}};
  end

  // fetched column, reduced to its vertical interpolation
  // The selects carry the bank of the read, and the row weights are formed a stage
  // early, so the read data passes through one AND-OR ahead of the products.
  logic [7:0]  fetched_conf [2];
  logic [3:0]  fetched_exposure;
  logic [12:0] fetched_value;

  for (genvar parity = 0; parity < 2; parity++) begin : g_fetched
    always_comb begin
      fetched_conf[parity]            = '0;
      fetched_exposure[2*parity +: 2] = '0;
      for (int bank = 0; bank < 2; bank++) begin
        for (int word = 0; word < 2; word++) begin
          fetched_conf[parity] = fetched_conf[parity]
                               | (rd_data[32*(4*bank+2*parity+word) +: 8] & {8{read_select5[4*bank+2*parity+word]}});
          fetched_exposure[2*parity +: 2] = fetched_exposure[2*parity +: 2]
                                          | (rd_data[32*(4*bank+2*parity+word)+28 +: 2] & {2{read_select5[4*bank+2*parity+word]}});
        end
      end
    end
  end

  assign fetched_value = 13'({5'd0, fetched_conf[0]} * {7'd0, weight5[0]} + {5'd0, fetched_conf[1]} * {7'd0, weight5[1]});

  // columns around the pair
  logic        shift;
  logic        left_gclk;
  logic        right_gclk;
  logic        next_gclk;
  logic [12:0] left_value;
  logic [12:0] right_value;
  logic [12:0] next_value;
  logic [3:0]  left_exposure;
  logic [3:0]  right_exposure;
  logic [3:0]  next_exposure;

  // a cell change moves the columns as its pair enters stage 5, while the pair
  // ahead still uses the old cell. the right register also takes column 0 at
  // x = 0 (fx = 0) so that it never holds an unwritten value, and the next
  // register takes column 1, which stays there for the last cell (tx1 = tx0)
  assign shift = valid4 & cell_change4;

  lfm_clock_gate u_left_gate (
    .clk     (clk),
    .enable  (shift | valid5 & line_start5),
    .scan_en (scan_en),
    .gclk    (left_gclk)
  );

  lfm_clock_gate u_right_gate (
    .clk     (clk),
    .enable  (shift | valid5 & load_right5),
    .scan_en (scan_en),
    .gclk    (right_gclk)
  );

  lfm_clock_gate u_next_gate (
    .clk     (clk),
    .enable  (valid5 & load_next5),
    .scan_en (scan_en),
    .gclk    (next_gclk)
  );

  always_ff @(posedge left_gclk) begin
    left_value    <= shift ? right_value : fetched_value;
    left_exposure <= shift ? right_exposure : fetched_exposure;
  end

  always_ff @(posedge right_gclk) begin
    right_value    <= shift ? next_value : fetched_value;
    right_exposure <= shift ? next_exposure : fetched_exposure;
  end

  always_ff @(posedge next_gclk) begin
    next_value    <= fetched_value;
    next_exposure <= fetched_exposure;
  end

  // horizontal interpolation
  logic signed [13:0] difference;
  logic        [4:0]  fx0;
  logic signed [18:0] sum0;
  logic signed [18:0] sum1;

  assign difference = $signed({1'b0, right_value}) - $signed({1'b0, left_value});
  assign fx0        = {fx_half5, 1'b0};
  assign sum0       = $signed({1'b0, left_value, 5'd0}) + difference * $signed({1'b0, fx0});
  assign sum1       = sum0 + (clamp_x5 ? 19'sd0 : 19'(difference));

  // outputs
  logic       gclk6;
  logic [1:0] own_exposure;

  assign own_exposure = own_right5 ? right_exposure[2*own_row_odd5 +: 2] : left_exposure[2*own_row_odd5 +: 2];

  lfm_clock_gate u_gate6 (
    .clk     (clk),
    .enable  (valid5),
    .scan_en (scan_en),
    .gclk    (gclk6)
  );

  always_ff @(posedge gclk6) begin
    if (!inside5) begin
      conf0    <= '0;
      conf1    <= '0;
      exposure <= '0;
    end else if (line_start5) begin
      conf0    <= fetched_value[12:5];
      conf1    <= fetched_value[12:5];
      exposure <= fetched_exposure[2*own_row_odd5 +: 2];
    end else begin
      conf0    <= sum0[17:10];
      conf1    <= sum1[17:10];
      exposure <= own_exposure;
    end
  end

endmodule
