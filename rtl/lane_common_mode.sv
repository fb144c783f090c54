module lane_common_mode (
  input  logic               clk,
  input  logic               rst,
  input  logic [6:0]         min_count,
  input  logic [3:0]         event_tag,
  input  logic               event_dropped,

  input  logic               s5_valid,
  input  logic [7:0]         s5_index,
  input  logic [14:0]        s5_high,
  input  logic [14:0]        s5_low,
  input  logic               s5_bad,
  input  logic               s5_hit,
  input  logic               s5_start,
  input  logic               s5_refused,
  input  logic               s5_overlong,
  input  logic               s5_close,

  output logic               delay_csb0,
  output logic [7:0]         delay_addr0,
  output logic [31:0]        delay_din0,
  output logic               delay_csb1,
  output logic [7:0]         delay_addr1,
  output logic               wordb_csb1,
  output logic [8:0]         wordb_addr1,

  output logic signed [15:0] cm_high,
  output logic signed [15:0] cm_low,
  output logic               m8_valid,
  output logic [7:0]         m8_index,
  output logic               m8_last,
  output logic               m8_end,
  output logic [3:0]         m8_tag,
  output logic [2:0]         m8_flags,

  output logic               busy
);

  // delay write, straight from the stage 5 registers
  logic [7:0] write_ptr;

  assign delay_csb0  = !s5_valid;
  assign delay_addr0 = write_ptr;
  assign delay_din0  = {s5_hit, s5_bad, s5_low, s5_high};

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= 8'd0;
    end else if (s5_valid) begin
      write_ptr <= write_ptr + 8'd1;
    end
  end

  // event state
  // The builder's tag and dropped flag are valid in stage 5 of the strip marked first, so they are
  // taken here rather than in the pedestal unit. An event that the builder dropped is refused.
  logic [3:0] event_tag_q;
  logic       event_refused;
  logic       event_overlong;
  logic       event_low;
  logic       s6_done;
  logic       chip_low;

  always_ff @(posedge clk) begin
    if (s5_start) begin
      event_tag_q    <= event_tag;
      event_refused  <= s5_refused | event_dropped;
      event_overlong <= s5_overlong;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      event_low <= 1'b0;
    end else if (s5_start) begin
      event_low <= 1'b0;
    end else if (s6_done && chip_low) begin
      event_low <= 1'b1;
    end
  end

  // stage 5: sums and count of good strips
  logic               good;
  logic               chip_first;
  logic               complete;
  logic signed [20:0] sum_high;
  logic signed [20:0] sum_low;
  logic [6:0]         good_count;
  logic [7:0]         chip_base;

  assign good       = !s5_bad & !s5_hit;
  assign chip_first = s5_index[5:0] == 6'd0;
  assign complete   = s5_valid & (s5_index[5:0] == 6'd63) & !event_refused;

  always_ff @(posedge clk) begin
    if (s5_valid) begin
      sum_high   <= (chip_first ? 21'sd0 : sum_high) + (good ? 21'($signed(s5_high)) : 21'sd0);
      sum_low    <= (chip_first ? 21'sd0 : sum_low) + (good ? 21'($signed(s5_low)) : 21'sd0);
      good_count <= (chip_first ? 7'd0 : good_count) + 7'(good);
    end
    if (s5_valid && chip_first) begin
      chip_base <= write_ptr;
    end
  end

  // stage 6: reciprocal
  logic [16:0] reciprocal;

  always_comb begin
    case (good_count[5:0])
      6'd0: reciprocal = 17'd1024;
      6'd1: reciprocal = 17'd65536;
      6'd2: reciprocal = 17'd32768;
      6'd3: reciprocal = 17'd21845;
      6'd4: reciprocal = 17'd16384;
      6'd5: reciprocal = 17'd13107;
      6'd6: reciprocal = 17'd10923;
      6'd7: reciprocal = 17'd9362;
      6'd8: reciprocal = 17'd8192;
      6'd9: reciprocal = 17'd7282;
      6'd10: reciprocal = 17'd6554;
      6'd11: reciprocal = 17'd5958;
      6'd12: reciprocal = 17'd5461;
      6'd13: reciprocal = 17'd5041;
      6'd14: reciprocal = 17'd4681;
      6'd15: reciprocal = 17'd4369;
      6'd16: reciprocal = 17'd4096;
      6'd17: reciprocal = 17'd3855;
      6'd18: reciprocal = 17'd3641;
      6'd19: reciprocal = 17'd3449;
      6'd20: reciprocal = 17'd3277;
      6'd21: reciprocal = 17'd3121;
      6'd22: reciprocal = 17'd2979;
      6'd23: reciprocal = 17'd2849;
      6'd24: reciprocal = 17'd2731;
      6'd25: reciprocal = 17'd2621;
      6'd26: reciprocal = 17'd2521;
      6'd27: reciprocal = 17'd2427;
      6'd28: reciprocal = 17'd2341;
      6'd29: reciprocal = 17'd2260;
      6'd30: reciprocal = 17'd2185;
      6'd31: reciprocal = 17'd2114;
      6'd32: reciprocal = 17'd2048;
      6'd33: reciprocal = 17'd1986;
      6'd34: reciprocal = 17'd1928;
      6'd35: reciprocal = 17'd1872;
      6'd36: reciprocal = 17'd1820;
      6'd37: reciprocal = 17'd1771;
      6'd38: reciprocal = 17'd1725;
      6'd39: reciprocal = 17'd1680;
      6'd40: reciprocal = 17'd1638;
      6'd41: reciprocal = 17'd1598;
      6'd42: reciprocal = 17'd1560;
      6'd43: reciprocal = 17'd1524;
      6'd44: reciprocal = 17'd1489;
      6'd45: reciprocal = 17'd1456;
      6'd46: reciprocal = 17'd1425;
      6'd47: reciprocal = 17'd1394;
      6'd48: reciprocal = 17'd1365;
      6'd49: reciprocal = 17'd1337;
      6'd50: reciprocal = 17'd1311;
      6'd51: reciprocal = 17'd1285;
      6'd52: reciprocal = 17'd1260;
      6'd53: reciprocal = 17'd1237;
      6'd54: reciprocal = 17'd1214;
      6'd55: reciprocal = 17'd1192;
      6'd56: reciprocal = 17'd1170;
      6'd57: reciprocal = 17'd1150;
      6'd58: reciprocal = 17'd1130;
      6'd59: reciprocal = 17'd1111;
      6'd60: reciprocal = 17'd1092;
      6'd61: reciprocal = 17'd1074;
      6'd62: reciprocal = 17'd1057;
      6'd63: reciprocal = 17'd1040;
    endcase
  end

  // A chip below the minimum count takes a zero reciprocal, so its common mode rounds to zero.
  assign chip_low = (good_count == 7'd0) | (good_count < min_count);

  logic               s7_done;
  logic [16:0]        mul_r;
  logic signed [20:0] mul_high;
  logic signed [20:0] mul_low;

  always_ff @(posedge clk) begin
    if (rst) begin
      s6_done <= 1'b0;
      s7_done <= 1'b0;
    end else begin
      s6_done <= complete;
      s7_done <= s6_done;
    end
  end

  always_ff @(posedge clk) begin
    mul_r    <= chip_low ? 17'd0 : reciprocal;
    mul_high <= sum_high;
    mul_low  <= sum_low;
  end

  // stage 7: partial products over the low nine and high eight bits of r
  logic               s8_done;
  logic signed [30:0] high_lower_product;
  logic [22:0]        high_upper_product;
  logic signed [30:0] low_lower_product;
  logic [22:0]        low_upper_product;

  always_ff @(posedge clk) begin
    if (rst) begin
      s8_done <= 1'b0;
    end else begin
      s8_done <= s7_done;
    end
  end

  // The upper products are only needed modulo 2^23, because they are shifted left by nine.
  always_ff @(posedge clk) begin
    high_lower_product <= mul_high * $signed({1'b0, mul_r[8:0]});
    low_lower_product  <= mul_low * $signed({1'b0, mul_r[8:0]});
    high_upper_product <= 23'(mul_high * $signed({1'b0, mul_r[16:9]}));
    low_upper_product  <= 23'(mul_low * $signed({1'b0, mul_r[16:9]}));
  end

  // stage 8: sum, round and shift
  // The result fits 16 bits, so the sum is taken modulo 2^32.
  logic [15:0] high_rounded;
  logic [15:0] low_rounded;

  assign high_rounded = 16'((32'(high_lower_product) + {high_upper_product, 9'd0} + 32'h0000_8000) >> 16);
  assign low_rounded  = 16'((32'(low_lower_product) + {low_upper_product, 9'd0} + 32'h0000_8000) >> 16);

  always_ff @(posedge clk) begin
    if (s8_done) begin
      cm_high <= high_rounded;
      cm_low  <= low_rounded;
    end
  end

  // merge counter, stage 6
  logic       ride;
  logic       merge_active;
  logic [5:0] merge_offset;
  logic [1:0] merge_chip;
  logic [7:0] merge_ptr;
  logic [3:0] merge_tag;
  logic       merge_overlong;
  logic       merge_low;
  logic       merge_end;
  logic       merge_truncated;
  logic       merge_final;

  assign ride        = s5_close & merge_active & !merge_end;
  assign merge_final = merge_offset == 6'd63;

  always_ff @(posedge clk) begin
    if (rst) begin
      merge_active <= 1'b0;
    end else if (complete) begin
      merge_active <= 1'b1;
    end else if (merge_final) begin
      merge_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (complete) begin
      merge_offset    <= 6'd0;
      merge_chip      <= s5_index[7:6];
      merge_ptr       <= chip_base;
      merge_tag       <= event_tag_q;
      merge_overlong  <= event_overlong;
      merge_low       <= event_low;
      merge_end       <= s5_index[7:6] == 2'd3;
      merge_truncated <= 1'b0;
    end else begin
      merge_offset <= merge_offset + 6'd1;
      merge_ptr    <= merge_ptr + 8'd1;
      if (s6_done && chip_low) begin
        merge_low <= 1'b1;
      end
      if (ride) begin
        merge_end       <= 1'b1;
        merge_truncated <= 1'b1;
      end
    end
  end

  // end tokens
  // An event closed while an earlier event's merge still runs waits here. Every such event holds
  // a status reservation, as does the merging one, so at most three can wait.
  logic       token_push;
  logic       token_pop;
  logic [2:0] token_valid;
  logic [2:0] token_kept;
  logic [2:0] token_slot;
  logic [3:0] token_tag      [3];
  logic       token_low      [3];
  logic       token_overlong [3];

  assign token_push = s5_close & !event_refused & !ride;
  assign token_pop  = !merge_active & token_valid[0];
  assign token_kept = token_pop ? {1'b0, token_valid[2:1]} : token_valid;
  assign token_slot = {3{token_push}} & ~token_kept & {token_kept[1:0], 1'b1};

  token_room: assert property (@(posedge clk) disable iff (rst !== 1'b0) !(token_push && token_kept[2]));

  always_ff @(posedge clk) begin
    if (rst) begin
      token_valid <= 3'b000;
    end else begin
      token_valid <= token_kept | token_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (token_slot[0]) begin
      token_tag[0]      <= event_tag_q;
      token_low[0]      <= event_low;
      token_overlong[0] <= event_overlong;
    end else if (token_pop) begin
      token_tag[0]      <= token_tag[1];
      token_low[0]      <= token_low[1];
      token_overlong[0] <= token_overlong[1];
    end

    if (token_slot[1]) begin
      token_tag[1]      <= event_tag_q;
      token_low[1]      <= event_low;
      token_overlong[1] <= event_overlong;
    end else if (token_pop) begin
      token_tag[1]      <= token_tag[2];
      token_low[1]      <= token_low[2];
      token_overlong[1] <= token_overlong[2];
    end

    if (token_slot[2]) begin
      token_tag[2]      <= event_tag_q;
      token_low[2]      <= event_low;
      token_overlong[2] <= event_overlong;
    end
  end

  // stage 7: port 1 addresses beside the macros, with the strip's sideband
  logic       m7_valid;
  logic [7:0] m7_index;
  logic       m7_last;
  logic       m7_end;
  logic [3:0] m7_tag;
  logic [2:0] m7_flags;

  always_ff @(posedge clk) begin
    if (rst) begin
      delay_csb1 <= 1'b1;
      wordb_csb1 <= 1'b1;
      m7_valid   <= 1'b0;
      m7_end     <= 1'b0;
    end else begin
      delay_csb1 <= !merge_active;
      wordb_csb1 <= !merge_active;
      m7_valid   <= merge_active;
      m7_end     <= token_pop;
    end
  end

  always_ff @(posedge clk) begin
    delay_addr1 <= merge_ptr;
    wordb_addr1 <= {merge_chip, merge_offset, 1'b1};
    m7_index    <= {merge_chip, merge_offset};
    m7_last     <= merge_final & (merge_end | ride);
    if (merge_active) begin
      m7_tag   <= merge_tag;
      m7_flags <= {merge_low, merge_overlong, merge_truncated | ride};
    end else begin
      m7_tag   <= token_tag[0];
      m7_flags <= {token_low[0], token_overlong[0], 1'b1};
    end
  end

  // stage 8: read data leaves both macros
  always_ff @(posedge clk) begin
    if (rst) begin
      m8_valid <= 1'b0;
      m8_end   <= 1'b0;
    end else begin
      m8_valid <= m7_valid;
      m8_end   <= m7_end;
    end
  end

  always_ff @(posedge clk) begin
    m8_index <= m7_index;
    m8_last  <= m7_last;
    m8_tag   <= m7_tag;
    m8_flags <= m7_flags;
  end

  // Refused events are stopped before the merge, so none reaches the later stages.

  assign busy = merge_active | token_valid[0] | m7_valid | m7_end | m8_valid | m8_end;

endmodule
