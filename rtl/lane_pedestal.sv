module lane_pedestal (
  input  logic        clk,
  input  logic        macro_clk,
  input  logic        rst,
  input  logic        enable_bit,
  input  logic [13:0] hit_threshold,

  input  logic [13:0] pin_high,
  input  logic [13:0] pin_low,
  input  logic        pin_valid,
  input  logic        pin_first,

  output logic        first_taken,
  output logic        reserve,
  input  logic        reserve_ok,

  input  logic        cfg_grant,
  input  logic        cfg_write,
  input  logic [8:0]  cfg_addr,
  output logic        sram_csb0,
  output logic        sram_web0,
  output logic [8:0]  sram_addr0,
  input  logic [31:0] sram_dout0,
  output logic [31:0] word_a,

  output logic        s5_valid,
  output logic [7:0]  s5_index,
  output logic [14:0] s5_high,
  output logic [14:0] s5_low,
  output logic        s5_bad,
  output logic        s5_hit,
  output logic        s5_start,
  output logic        s5_refused,
  output logic        s5_overlong,
  output logic        s5_close,

  output logic        active,
  output logic        busy
);

  // stage 1: input flops
  logic        s1_valid;
  logic        s1_first;
  logic        s1_enable;
  logic [13:0] s1_high;
  logic [13:0] s1_low;
  logic        start;

  // The valid flop is masked while the lane is off, so that the last value it holds before the
  // logic branch stops is never a strip that a later enable would take. The enable bit is sampled
  // with the strip, so that the start and the stop of a strip read the same value. A strip in
  // stage 1 that starts an event opens the mask for the strip behind it as the lane state does,
  // so the strips of an event are taken by the enable value of its strip marked first alone.
  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid  <= 1'b0;
      s1_enable <= 1'b0;
    end else begin
      s1_valid  <= pin_valid & (enable_bit | active | start);
      s1_enable <= enable_bit;
    end
  end

  always_ff @(posedge clk) begin
    s1_first <= pin_first;
    s1_high  <= pin_high;
    s1_low   <= pin_low;
  end

  // strip taking
  logic       open;
  logic       overlong_pending;
  logic [9:0] idle_count;
  logic       idle_timeout;
  logic       stop;
  logic       extend;
  logic       overrun;
  logic       take;
  logic       close;
  logic [7:0] strip_index;
  logic [7:0] next_index;

  assign idle_timeout = !s1_valid & (idle_count == 10'd1023);
  assign start        = s1_valid & s1_first & s1_enable;
  assign stop         = active & !s1_enable & ((s1_valid & s1_first) | idle_timeout);
  assign extend       = s1_valid & !s1_first & active & open;
  assign overrun      = s1_valid & !s1_first & active & !open;
  assign take         = start | extend;
  assign close        = open & (start | stop);

  assign strip_index = sram_addr0[8:1];
  assign next_index  = start ? 8'd0 : strip_index + 8'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      active           <= 1'b0;
      open             <= 1'b0;
      overlong_pending <= 1'b0;
      idle_count       <= 10'd0;
    end else begin
      if (start) begin
        active <= 1'b1;
      end else if (stop) begin
        active <= 1'b0;
      end

      if (start) begin
        open <= 1'b1;
      end else if (stop || (extend && next_index == 8'd255)) begin
        open <= 1'b0;
      end

      if (start || stop) begin
        overlong_pending <= 1'b0;
      end else if (overrun) begin
        overlong_pending <= 1'b1;
      end

      if (s1_valid) begin
        idle_count <= 10'd0;
      end else if (!idle_timeout) begin
        idle_count <= idle_count + 10'd1;
      end
    end
  end

  // stage 2: word A address beside the macro, shared with configuration
  // The address register doubles as the strip index. Configuration only loads it while the lane
  // is off, and the next strip taken after that is marked first.
  always_ff @(posedge macro_clk) begin
    if (rst) begin
      sram_csb0 <= 1'b1;
      sram_web0 <= 1'b1;
    end else begin
      sram_csb0 <= !(take | cfg_grant);
      sram_web0 <= !(cfg_grant & cfg_write);
    end
  end

  always_ff @(posedge macro_clk) begin
    if (cfg_grant) begin
      sram_addr0 <= cfg_addr;
    end else if (take) begin
      sram_addr0 <= {next_index, 1'b0};
    end
  end

  logic        s2_valid;
  logic        s2_start;
  logic        s2_close;
  logic        s2_overlong;
  logic [13:0] s2_high;
  logic [13:0] s2_low;

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
      s2_start <= 1'b0;
      s2_close <= 1'b0;
    end else begin
      s2_valid <= take;
      s2_start <= start;
      s2_close <= close;
    end
  end

  always_ff @(posedge clk) begin
    s2_overlong <= overlong_pending;
    s2_high     <= s1_high;
    s2_low      <= s1_low;
  end

  // stage 3: word A read
  logic        s3_valid;
  logic        s3_start;
  logic        s3_close;
  logic        s3_overlong;
  logic [7:0]  s3_index;
  logic [13:0] s3_high;
  logic [13:0] s3_low;

  always_ff @(posedge clk) begin
    if (rst) begin
      s3_valid <= 1'b0;
      s3_start <= 1'b0;
      s3_close <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
      s3_start <= s2_start;
      s3_close <= s2_close;
    end
  end

  always_ff @(posedge clk) begin
    s3_overlong <= s2_overlong;
    s3_index    <= strip_index;
    s3_high     <= s2_high;
    s3_low      <= s2_low;
  end

  assign first_taken = s3_start;
  assign reserve     = s3_start;

  // read capture at the macro pins
  always_ff @(posedge macro_clk) begin
    word_a <= sram_dout0;
  end

  // stage 4: pedestal subtraction and hit test
  logic        s4_valid;
  logic        s4_start;
  logic        s4_close;
  logic        s4_overlong;
  logic        s4_refused;
  logic [7:0]  s4_index;
  logic [13:0] s4_high;
  logic [13:0] s4_low;

  always_ff @(posedge clk) begin
    if (rst) begin
      s4_valid <= 1'b0;
      s4_start <= 1'b0;
      s4_close <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
      s4_start <= s3_start;
      s4_close <= s3_close;
    end
  end

  always_ff @(posedge clk) begin
    s4_overlong <= s3_overlong;
    s4_refused  <= !reserve_ok;
    s4_index    <= s3_index;
    s4_high     <= s3_high;
    s4_low      <= s3_low;
  end

  logic signed [14:0] high_corrected;
  logic signed [14:0] low_corrected;

  assign high_corrected = $signed({1'b0, s4_high}) - $signed({1'b0, word_a[13:0]});
  assign low_corrected  = $signed({1'b0, s4_low}) - $signed({1'b0, word_a[27:14]});

  // hit test as one three-operand sum, H - PH - T - 1 >= 0, so that the compare does not wait for
  // the subtraction's carry
  logic [16:0] hit_margin;

  assign hit_margin = {3'b000, s4_high} - {3'b000, word_a[13:0]} - {3'b000, hit_threshold} - 17'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      s5_valid <= 1'b0;
      s5_start <= 1'b0;
      s5_close <= 1'b0;
    end else begin
      s5_valid <= s4_valid;
      s5_start <= s4_start;
      s5_close <= s4_close;
    end
  end

  always_ff @(posedge clk) begin
    s5_overlong <= s4_overlong;
    s5_refused  <= s4_refused;
    s5_index    <= s4_index;
    s5_high     <= high_corrected;
    s5_low      <= low_corrected;
    s5_bad      <= word_a[28];
    s5_hit      <= !hit_margin[16];
  end

  assign busy = s1_valid | s2_valid | s2_close | s3_valid | s3_close | s4_valid | s4_close |
                s5_valid | s5_close;

endmodule
