module lfm_state_banks (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [3:0]   ir_en,
  input  logic [35:0]  ir_addr,
  input  logic         ir_bank,
  output logic [255:0] ir_data,
  input  logic         er_req,
  input  logic         er_bank,
  input  logic [1:0]   er_sram,
  input  logic [8:0]   er_addr,
  output logic         er_grant,
  output logic         er_data_valid,
  output logic [31:0]  er_data,
  input  logic         ew_en,
  input  logic         ew_bank,
  input  logic [1:0]   ew_sram,
  input  logic [8:0]   ew_addr,
  input  logic [31:0]  ew_data,
  input  logic         d2_frame_start,
  input  logic         write_bank,
  input  logic         set_valid,
  input  logic         set_bank,
  input  logic [5:0]   set_tile_w,
  input  logic [5:0]   set_tile_h,
  output logic         old_valid,
  output logic [5:0]   old_tile_w,
  output logic [5:0]   old_tile_h
);

  // port 0 arbitration: interpolation read, update read, update write
  logic [7:0]   sram_en;
  logic [7:0]   sram_we;
  logic [71:0]  sram_addr;
  logic [255:0] sram_rdata;

  // an update read is refused while the interpolation reads the same index in
  // either bank. both read only the old bank, so nothing is lost, and one bank
  // select per index then serves both readers
  assign er_grant = er_req & ~ir_en[er_sram];

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    for (genvar sram = 0; sram < 4; sram++) begin : g_sram
      logic interp_hit;
      logic update_hit;
      logic write_hit;

      assign interp_hit = ir_en[sram] & ir_bank == bank;
      assign update_hit = er_grant & er_bank == bank & er_sram == sram;
      assign write_hit  = ew_en & ew_bank == bank & ew_sram == sram;

      assign sram_en[4*bank+sram] = interp_hit | update_hit | write_hit;
      assign sram_we[4*bank+sram] = ~interp_hit & ~update_hit;
      assign sram_addr[9*(4*bank+sram) +: 9] = interp_hit ? ir_addr[9*sram +: 9]
                                             : update_hit ? er_addr
                                             : ew_addr;
    end
  end

  // bank A
  lfm_sram_512x32 u_bank_a0 (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .en      (sram_en[0]),
    .we      (sram_we[0]),
    .addr    (sram_addr[8:0]),
    .wdata   (ew_data),
    .rdata   (sram_rdata[31:0])
  );

  lfm_sram_512x32 u_bank_a1 (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .en      (sram_en[1]),
    .we      (sram_we[1]),
    .addr    (sram_addr[17:9]),
    .wdata   (ew_data),
    .rdata   (sram_rdata[63:32])
  );

  lfm_sram_512x32 u_bank_a2 (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .en      (sram_en[2]),
    .we      (sram_we[2]),
    .addr    (sram_addr[26:18]),
    .wdata   (ew_data),
    .rdata   (sram_rdata[95:64])
  );

  lfm_sram_512x32 u_bank_a3 (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .en      (sram_en[3]),
    .we      (sram_we[3]),
    .addr    (sram_addr[35:27]),
    .wdata   (ew_data),
    .rdata   (sram_rdata[127:96])
  );

  // bank B
  lfm_sram_512x32 u_bank_b0 (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .en      (sram_en[4]),
    .we      (sram_we[4]),
    .addr    (sram_addr[44:36]),
    .wdata   (ew_data),
    .rdata   (sram_rdata[159:128])
  );

  lfm_sram_512x32 u_bank_b1 (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .en      (sram_en[5]),
    .we      (sram_we[5]),
    .addr    (sram_addr[53:45]),
    .wdata   (ew_data),
    .rdata   (sram_rdata[191:160])
  );

  lfm_sram_512x32 u_bank_b2 (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .en      (sram_en[6]),
    .we      (sram_we[6]),
    .addr    (sram_addr[62:54]),
    .wdata   (ew_data),
    .rdata   (sram_rdata[223:192])
  );

  lfm_sram_512x32 u_bank_b3 (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .en      (sram_en[7]),
    .we      (sram_we[7]),
    .addr    (sram_addr[71:63]),
    .wdata   (ew_data),
    .rdata   (sram_rdata[255:224])
  );

  // bank of the last read of each index, aligned with the capture registers
  logic [3:0]   read_bank;
  logic [3:0]   capture_bank;
  logic [127:0] capture_data;
  logic [1:0]   update_valid;
  logic [1:0]   update_sram;
  logic [1:0]   update_sram_late;

  for (genvar sram = 0; sram < 4; sram++) begin : g_read_bank
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_bank[sram] <= 1'b0;
      end else if (ir_en[sram]) begin
        read_bank[sram] <= ir_bank;
      end else if (er_grant && er_sram == sram) begin
        read_bank[sram] <= er_bank;
      end
    end

    assign capture_data[32*sram +: 32] = capture_bank[sram] ? sram_rdata[32*(4+sram) +: 32]
                                                            : sram_rdata[32*sram +: 32];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_bank     <= '0;
      update_valid     <= '0;
      update_sram      <= '0;
      update_sram_late <= '0;
    end else begin
      capture_bank     <= read_bank;
      update_valid     <= {update_valid[0], er_grant};
      update_sram      <= er_sram;
      update_sram_late <= update_sram;
    end
  end

  // read data
  assign ir_data       = sram_rdata;
  assign er_data       = capture_data[32*update_sram_late +: 32];
  assign er_data_valid = update_valid[1];

  // bank validity and extent
  logic [1:0]  valid;
  logic [11:0] extent_a;
  logic [11:0] extent_b;
  logic [11:0] old_extent;
  logic        extent_a_gclk;
  logic        extent_b_gclk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      if (d2_frame_start && !write_bank) begin
        valid[0] <= 1'b0;
      end else if (set_valid && !set_bank) begin
        valid[0] <= 1'b1;
      end

      if (d2_frame_start && write_bank) begin
        valid[1] <= 1'b0;
      end else if (set_valid && set_bank) begin
        valid[1] <= 1'b1;
      end
    end
  end

  lfm_clock_gate u_extent_gate_a (
    .clk     (clk),
    .enable  (set_valid & ~set_bank),
    .scan_en (scan_en),
    .gclk    (extent_a_gclk)
  );

  lfm_clock_gate u_extent_gate_b (
    .clk     (clk),
    .enable  (set_valid & set_bank),
    .scan_en (scan_en),
    .gclk    (extent_b_gclk)
  );

  always_ff @(posedge extent_a_gclk) begin
    extent_a <= {set_tile_h, set_tile_w};
  end

  always_ff @(posedge extent_b_gclk) begin
    extent_b <= {set_tile_h, set_tile_w};
  end

  // old bank
  assign old_valid  = write_bank ? valid[0] : valid[1];
  assign old_extent = write_bank ? extent_a : extent_b;
  assign old_tile_w = old_extent[5:0];
  assign old_tile_h = old_extent[11:6];

endmodule
