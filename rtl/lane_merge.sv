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
  output logic               s13_valid,
  output logic [7:0]         s13_index,
  output logic signed [21:0] s13_value,
  output logic               s13_seed,
  output logic               s13_neighbour,
  output logic               s13_low_gain,
  output logic               s13_last,
  output logic               s13_end,
  output logic [3:0]         s13_tag,
  output logic [2:0]         s13_flags,
  output logic               busy
);

  typedef struct packed {
    logic [7:0] index;
    logic       last;
    logic [3:0] tag;
    logic [2:0] flags;
  } sideband_t;

  logic [5:0] valid;
  logic [5:0] token;
  sideband_t [5:0] sideband;

  // strip and end flags down the pipeline
  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
      token <= '0;
    end else begin
      valid <= {valid[4:0], m8_valid};
      token <= {token[4:0], m8_end};
    end
  end

  always_ff @(posedge clk) begin
    sideband[0] <= '{index: m8_index, last: m8_last, tag: m8_tag, flags: m8_flags};
    sideband[1] <= sideband[0];
    sideband[2] <= sideband[1];
    sideband[3] <= sideband[2];
    sideband[4] <= sideband[3];
    sideband[5] <= sideband[4];
  end

  assign busy = |{valid, token};

  end_token_alone: assert property (@(posedge clk) disable iff (rst !== 1'b0) !(m8_valid && m8_end));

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

  // saturation compare, and transport to the merge channel
  // The common mode comes from the arrival logic on the far side of the macros, so it and the
  // captured strip take one register stage each before the subtraction.
  logic signed [15:0] near_cm_high;
  logic signed [15:0] near_cm_low;
  logic signed [14:0] near_high;
  logic signed [14:0] near_low;
  logic               near_saturated;
  logic               near_bad;
  logic [10:0]        near_ratio;
  logic [6:0]         near_noise;

  always_ff @(posedge clk) begin
    near_cm_high   <= cm_high;
    near_cm_low    <= cm_low;
    near_high      <= delay_high;
    near_low       <= delay_low;
    near_saturated <= !delay_high[14] && delay_high[13:0] >= saturation;
    near_bad       <= delay_bad;
    near_ratio     <= ratio;
    near_noise     <= noise;
  end

  // common-mode subtraction
  logic signed [16:0] s10_high;
  logic signed [16:0] s10_low;
  logic               s10_saturated;
  logic               s10_bad;
  logic [10:0]        s10_ratio;
  logic [6:0]         s10_noise;

  always_ff @(posedge clk) begin
    s10_high      <= 17'(near_high) - 17'(near_cm_high);
    s10_low       <= 17'(near_low) - 17'(near_cm_low);
    s10_saturated <= near_saturated;
    s10_bad       <= near_bad;
    s10_ratio     <= near_ratio;
    s10_noise     <= near_noise;
  end

  // ratio multiply
  // The ratio is split at its binary point. Only the fraction product needs the floor, because
  // the product with the whole part is already an integer.
  logic signed [22:0] fraction_product;
  logic signed [21:0] s11_whole;
  logic signed [16:0] s11_fraction;
  logic signed [16:0] s11_high;
  logic               s11_saturated;
  logic               s11_bad;
  logic [6:0]         s11_noise;

  assign fraction_product = s10_low * signed'({1'b0, s10_ratio[5:0]});

  always_ff @(posedge clk) begin
    s11_whole     <= s10_low * signed'({1'b0, s10_ratio[10:6]});
    s11_fraction  <= fraction_product[22:6];
    s11_high      <= s10_high;
    s11_saturated <= s10_saturated;
    s11_bad       <= s10_bad;
    s11_noise     <= s10_noise;
  end

  // final add and threshold products
  logic [11:0]        seed_product;
  logic [11:0]        neighbour_product;
  logic signed [21:0] s12_scaled;
  logic signed [16:0] s12_high;
  logic               s12_saturated;
  logic               s12_bad;
  logic [11:0]        s12_seed_level;
  logic [11:0]        s12_neighbour_level;

  assign seed_product      = s11_noise * seed_factor;
  assign neighbour_product = s11_noise * neighbour_factor;

  always_ff @(posedge clk) begin
    s12_scaled          <= s11_whole + 22'(s11_fraction);
    s12_high            <= s11_high;
    s12_saturated       <= s11_saturated;
    s12_bad             <= s11_bad;
    s12_seed_level      <= seed_product;
    s12_neighbour_level <= neighbour_product;
  end

  // both candidates compared, then selected
  logic high_seed;
  logic high_neighbour;
  logic low_seed;
  logic low_neighbour;

  assign high_seed      = signed'({s12_high, 1'b0}) > 18'(signed'({1'b0, s12_seed_level}));
  assign high_neighbour = signed'({s12_high, 1'b0}) > 18'(signed'({1'b0, s12_neighbour_level}));
  assign low_seed       = signed'({s12_scaled, 1'b0}) > 23'(signed'({1'b0, s12_seed_level}));
  assign low_neighbour  = signed'({s12_scaled, 1'b0}) > 23'(signed'({1'b0, s12_neighbour_level}));

  always_ff @(posedge clk) begin
    if (s12_bad) begin
      s13_value     <= '0;
      s13_seed      <= 1'b0;
      s13_neighbour <= 1'b0;
      s13_low_gain  <= 1'b0;
    end else if (s12_saturated) begin
      s13_value     <= s12_scaled;
      s13_seed      <= low_seed;
      s13_neighbour <= low_neighbour;
      s13_low_gain  <= 1'b1;
    end else begin
      s13_value     <= 22'(s12_high);
      s13_seed      <= high_seed;
      s13_neighbour <= high_neighbour;
      s13_low_gain  <= 1'b0;
    end
  end

  assign s13_valid   = valid[5];
  assign s13_end     = token[5];
  assign s13_index   = sideband[5].index;
  assign s13_last    = sideband[5].last;
  assign s13_tag     = sideband[5].tag;
  assign s13_flags   = sideband[5].flags;

endmodule
