module lane_merge (
  input  logic               clk,
  input  logic               rst,
  input  logic               m8_valid,
  input  logic [7:0]         m8_index,
  input  logic               m8_last,
  input  logic               m8_end,
  input  logic [3:0]         m8_tag,
  input  logic [2:0]         m8_flags,
  input  logic [31:0]        delay_data,
  input  logic [31:0]        wordb_data,
  input  logic signed [15:0] cm_high,
  input  logic signed [15:0] cm_low,
  input  logic [4:0]         seed_factor,
  input  logic [4:0]         neighbour_factor,
  output logic               s12_valid,
  output logic [7:0]         s12_index,
  output logic signed [21:0] s12_value,
  output logic               s12_seed,
  output logic               s12_neighbour,
  output logic               s12_low_gain,
  output logic               s12_last,
  output logic               s12_end,
  output logic [3:0]         s12_tag,
  output logic [2:0]         s12_flags,
  output logic               busy
);

  typedef struct packed {
    logic [7:0] index;
    logic       last;
    logic [3:0] tag;
    logic [2:0] flags;
  } sideband_t;

  logic [4:0] valid;
  logic [4:0] token;
  sideband_t [4:0] sideband;

  // strip and end flags down the pipeline
  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
      token <= '0;
    end else begin
      valid <= {valid[3:0], m8_valid};
      token <= {token[3:0], m8_end};
    end
  end

  always_ff @(posedge clk) begin
    sideband[0] <= '{index: m8_index, last: m8_last, tag: m8_tag, flags: m8_flags};
    sideband[1] <= sideband[0];
    sideband[2] <= sideband[1];
    sideband[3] <= sideband[2];
    sideband[4] <= sideband[3];
  end

  assign busy = |{valid, token};

  end_token_alone: assert property (@(posedge clk) disable iff (rst) !(m8_valid && m8_end));

  // read capture
  logic signed [14:0] delay_high;
  logic signed [14:0] delay_low;
  logic               delay_bad;
  logic [10:0]        ratio;
  logic [13:0]        saturation;
  logic [6:0]         noise;

  always_ff @(posedge clk) begin
    delay_high <= delay_data[14:0];
    delay_low  <= delay_data[29:15];
    delay_bad  <= delay_data[30];
    ratio      <= wordb_data[10:0];
    saturation <= wordb_data[24:11];
    noise      <= wordb_data[31:25];
  end

  // common-mode subtraction and saturation compare
  logic signed [16:0] s9_high;
  logic signed [16:0] s9_low;
  logic               s9_saturated;
  logic               s9_bad;
  logic [10:0]        s9_ratio;
  logic [6:0]         s9_noise;

  always_ff @(posedge clk) begin
    s9_high      <= 17'(delay_high) - 17'(cm_high);
    s9_low       <= 17'(delay_low) - 17'(cm_low);
    s9_saturated <= !delay_high[14] && delay_high[13:0] >= saturation;
    s9_bad       <= delay_bad;
    s9_ratio     <= ratio;
    s9_noise     <= noise;
  end

  // ratio multiply
  // The ratio is split at its binary point. Only the fraction product needs the floor, because
  // the product with the whole part is already an integer.
  logic signed [22:0] fraction_product;
  logic signed [21:0] s10_whole;
  logic signed [16:0] s10_fraction;
  logic signed [16:0] s10_high;
  logic               s10_saturated;
  logic               s10_bad;
  logic [6:0]         s10_noise;

  assign fraction_product = s9_low * signed'({1'b0, s9_ratio[5:0]});

  always_ff @(posedge clk) begin
    s10_whole     <= s9_low * signed'({1'b0, s9_ratio[10:6]});
    s10_fraction  <= fraction_product[22:6];
    s10_high      <= s9_high;
    s10_saturated <= s9_saturated;
    s10_bad       <= s9_bad;
    s10_noise     <= s9_noise;
  end

  // final add and threshold products
  logic [11:0]        seed_product;
  logic [11:0]        neighbour_product;
  logic signed [21:0] s11_scaled;
  logic signed [16:0] s11_high;
  logic               s11_saturated;
  logic               s11_bad;
  logic [11:0]        s11_seed_level;
  logic [11:0]        s11_neighbour_level;

  assign seed_product      = s10_noise * seed_factor;
  assign neighbour_product = s10_noise * neighbour_factor;

  always_ff @(posedge clk) begin
    s11_scaled          <= s10_whole + 22'(s10_fraction);
    s11_high            <= s10_high;
    s11_saturated       <= s10_saturated;
    s11_bad             <= s10_bad;
    s11_seed_level      <= seed_product;
    s11_neighbour_level <= neighbour_product;
  end

  // both candidates compared, then selected
  logic high_seed;
  logic high_neighbour;
  logic low_seed;
  logic low_neighbour;

  assign high_seed      = signed'({s11_high, 1'b0}) > 18'(signed'({1'b0, s11_seed_level}));
  assign high_neighbour = signed'({s11_high, 1'b0}) > 18'(signed'({1'b0, s11_neighbour_level}));
  assign low_seed       = signed'({s11_scaled, 1'b0}) > 23'(signed'({1'b0, s11_seed_level}));
  assign low_neighbour  = signed'({s11_scaled, 1'b0}) > 23'(signed'({1'b0, s11_neighbour_level}));

  always_ff @(posedge clk) begin
    if (s11_bad) begin
      s12_value     <= '0;
      s12_seed      <= 1'b0;
      s12_neighbour <= 1'b0;
      s12_low_gain  <= 1'b0;
    end else if (s11_saturated) begin
      s12_value     <= s11_scaled;
      s12_seed      <= low_seed;
      s12_neighbour <= low_neighbour;
      s12_low_gain  <= 1'b1;
    end else begin
      s12_value     <= 22'(s11_high);
      s12_seed      <= high_seed;
      s12_neighbour <= high_neighbour;
      s12_low_gain  <= 1'b0;
    end
  end

  assign s12_valid   = valid[4];
  assign s12_end     = token[4];
  assign s12_index   = sideband[4].index;
  assign s12_last    = sideband[4].last;
  assign s12_tag     = sideband[4].tag;
  assign s12_flags   = sideband[4].flags;

endmodule
