module lane #(
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_mode,
  input  logic        scan_en,

  input  logic [13:0] pin_high,
  input  logic [13:0] pin_low,
  input  logic        pin_valid,
  input  logic        pin_first,
  output logic        first_taken,
  input  logic [3:0]  event_tag,
  input  logic        event_dropped,

  input  logic        cfg_request,
  input  logic        cfg_write,
  input  logic        cfg_sram,
  input  logic [8:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_done,
  output logic        cfg_error,
  output logic [31:0] cfg_rdata,
  output logic        cluster_dropped,
  output logic        enable_bit,

  output logic        rec_valid,
  output logic [3:0]  rec_tag,
  output logic        rec_second,
  output logic [31:0] rec_word,
  input  logic        rec_pop,

  output logic        status_valid,
  output logic [3:0]  status_tag,
  output logic [31:0] status_word,
  input  logic        status_pop
);

  // clock branches
  logic macro_clk;
  logic logic_clk;
  logic cfg_busy;
  logic active;
  logic drained;
  logic logic_enable;

  assign logic_enable = enable_bit | active | !drained | rst;

  clock_gate u_gate_macro (
    .clk         (clk),
    .enable      (logic_enable | cfg_busy),
    .test_enable (scan_en),
    .gated_clk   (macro_clk)
  );

  clock_gate u_gate_logic (
    .clk         (clk),
    .enable      (logic_enable),
    .test_enable (scan_en),
    .gated_clk   (logic_clk)
  );

  // configuration access
  logic [3:0]  cfg_stage;
  logic        cfg_write_q;
  logic        cfg_sram_q;
  logic [8:0]  cfg_addr_q;
  logic [31:0] cfg_wdata_q;
  logic        idle;
  logic        idle_register;
  logic        refuse;
  logic        grant;
  logic        register_write;
  logic        rdata_from_sram;
  logic [15:0] register_rdata;
  logic [15:0] register_value;

  logic [13:0] hit_threshold;
  logic [6:0]  min_count;
  logic [4:0]  seed_factor;
  logic [4:0]  neighbour_factor;
  logic [15:0] access_drops;

  assign cfg_busy = cfg_request | (|cfg_stage);
  assign cfg_done = cfg_stage[3];

  always_ff @(posedge macro_clk) begin
    if (rst) begin
      cfg_stage <= 4'd0;
    end else begin
      cfg_stage <= {cfg_stage[2:0], cfg_request};
    end
  end

  always_ff @(posedge macro_clk) begin
    if (cfg_request) begin
      cfg_write_q <= cfg_write;
      cfg_sram_q  <= cfg_sram;
      cfg_addr_q  <= cfg_addr;
      cfg_wdata_q <= cfg_wdata;
    end
  end

  // decided one cycle after the request
  assign idle           = !enable_bit & drained;
  assign idle_register  = (cfg_addr_q == 9'h001) | (cfg_addr_q == 9'h002) | (cfg_addr_q == 9'h003);
  assign refuse         = cfg_stage[0] & !idle & (cfg_sram_q | (cfg_write_q & idle_register));
  assign grant          = cfg_stage[0] & cfg_sram_q & idle;
  assign register_write = cfg_stage[0] & !cfg_sram_q & cfg_write_q;

  always_ff @(posedge macro_clk) begin
    if (rst) begin
      enable_bit       <= 1'b0;
      hit_threshold    <= 14'd200;
      min_count        <= 7'd16;
      seed_factor      <= 5'h0A;
      neighbour_factor <= 5'h06;
      access_drops     <= 16'd0;
    end else begin
      if (register_write && cfg_addr_q == 9'h000) begin
        enable_bit <= cfg_wdata_q[0];
      end
      if (register_write && idle && cfg_addr_q == 9'h001) begin
        hit_threshold <= cfg_wdata_q[13:0];
      end
      if (register_write && idle && cfg_addr_q == 9'h002) begin
        min_count <= cfg_wdata_q[6:0];
      end
      if (register_write && idle && cfg_addr_q == 9'h003) begin
        seed_factor      <= cfg_wdata_q[4:0];
        neighbour_factor <= cfg_wdata_q[12:8];
      end
      if (refuse && access_drops != 16'hFFFF) begin
        access_drops <= access_drops + 16'd1;
      end
    end
  end

  // OVERFLOW (STATUS bit 3) is kept in the command decoder, on the core clock, beside the access bus that
  // sets and clears it: the lane sends each cluster that its record FIFO drops (cluster_dropped). A STATUS
  // read answers with bit 3 at 0 on the register path, and the decoder joins the flag, as it joins bit 2.

  always_ff @(posedge macro_clk) begin
    if (cfg_stage[0]) begin
      cfg_error <= refuse;
    end
  end

  always_comb begin
    case (cfg_addr_q)
      9'h000:  register_value = {15'd0, enable_bit};
      9'h001:  register_value = {2'd0, hit_threshold};
      9'h002:  register_value = {9'd0, min_count};
      9'h003:  register_value = {3'd0, neighbour_factor, 3'd0, seed_factor};
      9'h004:  register_value = {14'd0, drained, active};
      9'h005:  register_value = access_drops;
      default: register_value = 16'd0;
    endcase
  end

  // A refused SRAM read answers with zero from the register path.
  always_ff @(posedge macro_clk) begin
    if (cfg_stage[2]) begin
      rdata_from_sram <= cfg_sram_q & !cfg_error;
      register_rdata  <= cfg_sram_q ? 16'd0 : register_value;
    end
  end

  logic [31:0] word_a;

  assign cfg_rdata = rdata_from_sram ? word_a : {16'd0, register_rdata};

  // pedestal SRAM
  logic        pedestal_csb0;
  logic        pedestal_web0;
  logic [8:0]  pedestal_addr0;
  logic [31:0] pedestal_dout0;
  logic        wordb_csb1;
  logic [8:0]  wordb_addr1;
  logic [31:0] wordb_data;

  sram_512x32 u_pedestal_sram (
    .clk0      (macro_clk),
    .csb0      (pedestal_csb0),
    .web0      (pedestal_web0),
    .wmask0    (4'hF),
    .addr0     (pedestal_addr0),
    .din0      (cfg_wdata_q),
    .dout0     (pedestal_dout0),
    .clk1      (macro_clk),
    .csb1      (wordb_csb1),
    .addr1     (wordb_addr1),
    .dout1     (wordb_data),
    .scan_mode (scan_mode)
  );

  // delay SRAM
  logic        delay_csb0;
  logic [7:0]  delay_addr0;
  logic [31:0] delay_din0;
  logic        delay_csb1;
  logic [7:0]  delay_addr1;
  logic [31:0] delay_data;

  sram_256x32 u_delay_sram (
    .clk0      (macro_clk),
    .csb0      (delay_csb0),
    .web0      (1'b0),
    .wmask0    (4'hF),
    .addr0     (delay_addr0),
    .din0      (delay_din0),
    .dout0     (),
    .clk1      (macro_clk),
    .csb1      (delay_csb1),
    .addr1     (delay_addr1),
    .dout1     (delay_data),
    .scan_mode (scan_mode)
  );

  // arrival
  logic        reserve;
  logic        reserve_ok;
  logic        release_entry;
  logic        s5_valid;
  logic [7:0]  s5_index;
  logic [14:0] s5_high;
  logic [14:0] s5_low;
  logic        s5_bad;
  logic        s5_hit;
  logic        s5_start;
  logic        s5_refused;
  logic        s5_overlong;
  logic        s5_close;
  logic        pedestal_busy;

  lane_pedestal u_pedestal (
    .clk           (logic_clk),
    .macro_clk     (macro_clk),
    .rst           (rst),
    .enable_bit    (enable_bit),
    .hit_threshold (hit_threshold),
    .pin_high      (pin_high),
    .pin_low       (pin_low),
    .pin_valid     (pin_valid),
    .pin_first     (pin_first),
    .first_taken   (first_taken),
    .reserve       (reserve),
    .reserve_ok    (reserve_ok),
    .cfg_grant     (grant),
    .cfg_write     (cfg_write_q),
    .cfg_addr      (cfg_addr_q),
    .sram_csb0     (pedestal_csb0),
    .sram_web0     (pedestal_web0),
    .sram_addr0    (pedestal_addr0),
    .sram_dout0    (pedestal_dout0),
    .word_a        (word_a),
    .s5_valid      (s5_valid),
    .s5_index      (s5_index),
    .s5_high       (s5_high),
    .s5_low        (s5_low),
    .s5_bad        (s5_bad),
    .s5_hit        (s5_hit),
    .s5_start      (s5_start),
    .s5_refused    (s5_refused),
    .s5_overlong   (s5_overlong),
    .s5_close      (s5_close),
    .active        (active),
    .busy          (pedestal_busy)
  );

  logic signed [15:0] cm_high;
  logic signed [15:0] cm_low;
  logic               m8_valid;
  logic [7:0]         m8_index;
  logic               m8_last;
  logic               m8_end;
  logic [3:0]         m8_tag;
  logic [2:0]         m8_flags;
  logic               common_mode_busy;

  lane_common_mode u_common_mode (
    .clk           (logic_clk),
    .rst           (rst),
    .min_count     (min_count),
    .event_tag     (event_tag),
    .event_dropped (event_dropped),
    .s5_valid      (s5_valid),
    .s5_index      (s5_index),
    .s5_high       (s5_high),
    .s5_low        (s5_low),
    .s5_bad        (s5_bad),
    .s5_hit        (s5_hit),
    .s5_start      (s5_start),
    .s5_refused    (s5_refused),
    .s5_overlong   (s5_overlong),
    .s5_close      (s5_close),
    .delay_csb0    (delay_csb0),
    .delay_addr0   (delay_addr0),
    .delay_din0    (delay_din0),
    .delay_csb1    (delay_csb1),
    .delay_addr1   (delay_addr1),
    .wordb_csb1    (wordb_csb1),
    .wordb_addr1   (wordb_addr1),
    .cm_high       (cm_high),
    .cm_low        (cm_low),
    .m8_valid      (m8_valid),
    .m8_index      (m8_index),
    .m8_last       (m8_last),
    .m8_end        (m8_end),
    .m8_tag        (m8_tag),
    .m8_flags      (m8_flags),
    .busy          (common_mode_busy)
  );

  // merge and clusters
  logic               s13_valid;
  logic [7:0]         s13_index;
  logic signed [21:0] s13_value;
  logic               s13_seed;
  logic               s13_neighbour;
  logic               s13_low_gain;
  logic               s13_last;
  logic               s13_end;
  logic [3:0]         s13_tag;
  logic [2:0]         s13_flags;
  logic               merge_busy;

  lane_merge u_merge (
    .clk              (logic_clk),
    .rst              (rst),
    .m8_valid         (m8_valid),
    .m8_index         (m8_index),
    .m8_last          (m8_last),
    .m8_end           (m8_end),
    .m8_tag           (m8_tag),
    .m8_flags         (m8_flags),
    .delay_data       (delay_data),
    .wordb_data       (wordb_data),
    .cm_high          (cm_high),
    .cm_low           (cm_low),
    .seed_factor      (seed_factor),
    .neighbour_factor (neighbour_factor),
    .s13_valid        (s13_valid),
    .s13_index        (s13_index),
    .s13_value        (s13_value),
    .s13_seed         (s13_seed),
    .s13_neighbour    (s13_neighbour),
    .s13_low_gain     (s13_low_gain),
    .s13_last         (s13_last),
    .s13_end          (s13_end),
    .s13_tag          (s13_tag),
    .s13_flags        (s13_flags),
    .busy             (merge_busy)
  );

  logic        record_write;
  logic [3:0]  record_tag;
  logic [63:0] record_data;
  logic        end_write;
  logic [3:0]  end_tag;
  logic [2:0]  end_flags;
  logic        cluster_busy;

  lane_cluster #(
    .LANE (LANE)
  ) u_cluster (
    .clk           (logic_clk),
    .rst           (rst),
    .s13_valid     (s13_valid),
    .s13_index     (s13_index),
    .s13_value     (s13_value),
    .s13_seed      (s13_seed),
    .s13_neighbour (s13_neighbour),
    .s13_low_gain  (s13_low_gain),
    .s13_last      (s13_last),
    .s13_end       (s13_end),
    .s13_tag       (s13_tag),
    .s13_flags     (s13_flags),
    .record_write  (record_write),
    .record_tag    (record_tag),
    .record_data   (record_data),
    .end_write     (end_write),
    .end_tag       (end_tag),
    .end_flags     (end_flags),
    .busy          (cluster_busy)
  );

  // record FIFO and status queue
  logic fifo_empty;

  // An event that the builder dropped gives back the status entry that it reserved at stage 3.
  assign release_entry = s5_start & event_dropped & !s5_refused;

  lane_fifo #(
    .LANE (LANE)
  ) u_fifo (
    .clk           (clk),
    .logic_clk     (logic_clk),
    .branch_enable (logic_enable),
    .scan_en       (scan_en),
    .rst           (rst),
    .record_write  (record_write),
    .record_tag    (record_tag),
    .record_data   (record_data),
    .end_write     (end_write),
    .end_tag       (end_tag),
    .end_flags     (end_flags),
    .reserve       (reserve),
    .reserve_ok    (reserve_ok),
    .release_entry (release_entry),
    .rec_valid     (rec_valid),
    .rec_tag       (rec_tag),
    .rec_second    (rec_second),
    .rec_word      (rec_word),
    .rec_pop       (rec_pop),
    .status_valid  (status_valid),
    .status_tag    (status_tag),
    .status_word   (status_word),
    .status_pop    (status_pop),
    .cluster_dropped (cluster_dropped),
    .empty         (fifo_empty)
  );

  assign drained = !active & !pedestal_busy & !common_mode_busy & !merge_busy & !cluster_busy &
                   fifo_empty;

endmodule
