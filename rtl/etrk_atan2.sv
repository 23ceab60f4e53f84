module etrk_atan2 (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start,
  input  logic [23:0] in_i,
  input  logic [23:0] in_q,

  output logic        done,
  output logic [15:0] angle
);

  localparam int QUADRATIC_SHIFT = 6;
  localparam int LINEAR_SHIFT = 8;
  localparam int FRACTION_BITS = 3;
  localparam logic [13:0] OCTANT = 14'd8192;

  logic [9:0] valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[8:0], start};
    end
  end

  assign done = valid[9];

  // magnitudes, taken in the start cycle
  // the stages behind this one load every cycle, because their inputs only change after a start
  logic [23:0] magnitude_i;
  logic [23:0] magnitude_q;
  logic        negative_i;
  logic        negative_q;

  always_ff @(posedge clk) begin
    if (start) begin
      magnitude_i <= in_i[23] ? -in_i : in_i;
      magnitude_q <= in_q[23] ? -in_q : in_q;
      negative_i <= in_i[23];
      negative_q <= in_q[23];
    end
  end

  // first octant
  logic        swap;
  logic [23:0] larger;
  logic [23:0] smaller;
  logic        negate_2;
  logic [1:0]  quadrant_2;

  assign swap = magnitude_q > magnitude_i;

  always_ff @(posedge clk) begin
    larger <= swap ? magnitude_q : magnitude_i;
    smaller <= swap ? magnitude_i : magnitude_q;
    negate_2 <= swap ^ negative_i ^ negative_q;
    quadrant_2 <= {swap ? negative_q : negative_i, swap};
  end

  // normalization, u into [2048, 4095]
  logic [23:0] scaled_u_16;
  logic [23:0] scaled_v_16;
  logic [23:0] scaled_u_8;
  logic [23:0] scaled_v_8;
  logic [23:0] scaled_u_4;
  logic [23:0] scaled_v_4;
  logic [23:0] scaled_u_2;
  logic [23:0] scaled_v_2;
  logic [11:0] scaled_u;
  logic [11:0] scaled_v;

  assign scaled_u_16 = (larger[23:8] == '0) ? larger << 16 : larger;
  assign scaled_v_16 = (larger[23:8] == '0) ? smaller << 16 : smaller;
  assign scaled_u_8 = (scaled_u_16[23:16] == '0) ? scaled_u_16 << 8 : scaled_u_16;
  assign scaled_v_8 = (scaled_u_16[23:16] == '0) ? scaled_v_16 << 8 : scaled_v_16;
  assign scaled_u_4 = (scaled_u_8[23:20] == '0) ? scaled_u_8 << 4 : scaled_u_8;
  assign scaled_v_4 = (scaled_u_8[23:20] == '0) ? scaled_v_8 << 4 : scaled_v_8;
  assign scaled_u_2 = (scaled_u_4[23:22] == '0) ? scaled_u_4 << 2 : scaled_u_4;
  assign scaled_v_2 = (scaled_u_4[23:22] == '0) ? scaled_v_4 << 2 : scaled_v_4;
  assign scaled_u = scaled_u_2[23] ? scaled_u_2[23:12] : scaled_u_2[22:11];
  assign scaled_v = scaled_u_2[23] ? scaled_v_2[23:12] : scaled_v_2[22:11];

  logic [11:0] normal_u_3;
  logic [11:0] normal_v_3;
  logic        negate_3;
  logic [1:0]  quadrant_3;

  always_ff @(posedge clk) begin
    normal_u_3 <= scaled_u;
    normal_v_3 <= scaled_v;
    negate_3 <= negate_2;
    quadrant_3 <= quadrant_2;
  end

  // patch selection
  logic [6:0]  select_code;
  logic [6:0]  code_4;
  logic [11:0] normal_u_4;
  logic [11:0] normal_v_4;
  logic        zero_4;
  logic        negate_4;
  logic [1:0]  quadrant_4;

  always_ff @(posedge clk) begin
    code_4 <= select_code;
    normal_u_4 <= normal_u_3;
    normal_v_4 <= normal_v_3;
    zero_4 <= ~normal_u_3[11];
    negate_4 <= negate_3;
    quadrant_4 <= quadrant_3;
  end

  // patch table, read in three stages
  logic        [11:0] centre_u;
  logic        [11:0] centre_v;
  logic signed [7:0]  c20;
  logic signed [9:0]  c11;
  logic signed [7:0]  c02;
  logic signed [13:0] c10;
  logic signed [14:0] c01;
  logic signed [17:0] c00;
  logic        [6:0]  code_6;
  logic        [6:0]  code_8;

  etrk_atan2_table u_table (
    .select_u      (normal_u_3),
    .select_v      (normal_v_3),
    .select_code   (select_code),
    .patch_code    (code_4),
    .centre_u      (centre_u),
    .centre_v      (centre_v),
    .c20           (c20),
    .c11           (c11),
    .c02           (c02),
    .slope_code    (code_6),
    .c10           (c10),
    .c01           (c01),
    .constant_code (code_8),
    .c00           (c00)
  );

  // offsets from the patch centre
  logic signed [8:0]  du_5;
  logic signed [8:0]  dv_5;
  logic signed [7:0]  c20_5;
  logic signed [9:0]  c11_5;
  logic signed [7:0]  c02_5;
  logic        [6:0]  code_5;
  logic               zero_5;
  logic               negate_5;
  logic [1:0]         quadrant_5;

  always_ff @(posedge clk) begin
    du_5 <= 9'(normal_u_4 - centre_u);
    dv_5 <= 9'(normal_v_4 - centre_v);
    c20_5 <= c20;
    c11_5 <= c11;
    c02_5 <= c02;
    code_5 <= code_4;
    zero_5 <= zero_4;
    negate_5 <= negate_4;
    quadrant_5 <= quadrant_4;
  end

  // quadratic terms
  logic signed [17:0] quadratic_u;
  logic signed [15:0] quadratic_v;
  logic signed [8:0]  du_6;
  logic signed [8:0]  dv_6;
  logic               zero_6;
  logic               negate_6;
  logic [1:0]         quadrant_6;

  always_ff @(posedge clk) begin
    quadratic_u <= c20_5 * du_5 + c11_5 * dv_5;
    quadratic_v <= c02_5 * dv_5;
    du_6 <= du_5;
    dv_6 <= dv_5;
    code_6 <= code_5;
    zero_6 <= zero_5;
    negate_6 <= negate_5;
    quadrant_6 <= quadrant_5;
  end

  // slopes
  logic signed [13:0] slope_u;
  logic signed [14:0] slope_v;
  logic signed [8:0]  du_7;
  logic signed [8:0]  dv_7;
  logic        [6:0]  code_7;
  logic               zero_7;
  logic               negate_7;
  logic [1:0]         quadrant_7;

  always_ff @(posedge clk) begin
    slope_u <= 14'(c10 + (quadratic_u >>> QUADRATIC_SHIFT));
    slope_v <= 15'(c01 + (quadratic_v >>> QUADRATIC_SHIFT));
    du_7 <= du_6;
    dv_7 <= dv_6;
    code_7 <= code_6;
    zero_7 <= zero_6;
    negate_7 <= negate_6;
    quadrant_7 <= quadrant_6;
  end

  // linear terms
  logic signed [22:0] linear;
  logic               zero_8;
  logic               negate_8;
  logic [1:0]         quadrant_8;

  always_ff @(posedge clk) begin
    linear <= du_7 * slope_u + dv_7 * slope_v;
    code_8 <= code_7;
    zero_8 <= zero_7;
    negate_8 <= negate_7;
    quadrant_8 <= quadrant_7;
  end

  // octant angle, clamped to [0, 8192]
  logic signed [17:0] total;
  logic        [13:0] octant_angle;
  logic               zero_9;
  logic               negate_9;
  logic [1:0]         quadrant_9;

  assign total = 18'(c00 + (linear >>> LINEAR_SHIFT));

  always_ff @(posedge clk) begin
    if (total < 0) begin
      octant_angle <= '0;
    end else if (total[16:FRACTION_BITS] > OCTANT) begin
      octant_angle <= OCTANT;
    end else begin
      octant_angle <= total[16:FRACTION_BITS];
    end
    zero_9 <= zero_8;
    negate_9 <= negate_8;
    quadrant_9 <= quadrant_8;
  end

  // octant restore
  logic [15:0] mirrored;

  assign mirrored = {2'b00, octant_angle} ^ {16{negate_9}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      angle <= '0;
    end else if (valid[8]) begin
      if (zero_9) begin
        angle <= '0;
      end else begin
        angle <= {quadrant_9, 14'd0} + mirrored + 16'(negate_9);
      end
    end
  end

endmodule
