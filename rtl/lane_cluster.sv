module lane_cluster #(
  parameter int LANE = 0
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               s13_valid,
  input  logic [7:0]         s13_index,
  input  logic signed [21:0] s13_value,
  input  logic               s13_seed,
  input  logic               s13_neighbour,
  input  logic               s13_low_gain,
  input  logic               s13_last,
  input  logic               s13_end,
  input  logic [3:0]         s13_tag,
  input  logic [2:0]         s13_flags,
  output logic               record_write,
  output logic [3:0]         record_tag,
  output logic [63:0]        record_data,
  output logic               end_write,
  output logic [3:0]         end_tag,
  output logic [2:0]         end_flags,
  output logic               busy
);

  // open cluster
  logic        open;
  logic [7:0]  first;
  logic [5:0]  width;
  logic [26:0] sum;
  logic [31:0] moment;
  logic        seeded;
  logic        low_gain;
  logic [3:0]  tag;

  // end waiting for its cluster to close
  logic        pending;
  logic [3:0]  pending_tag;
  logic [2:0]  pending_flags;

  logic member;
  logic adjacent;
  logic extend;
  logic start;
  logic close;

  // An end closes the open cluster one cycle after its strip, so that a member splitting a full
  // cluster on the event's last strip still gives one closed cluster a cycle.
  assign member   = s13_valid && (s13_seed || s13_neighbour);
  assign adjacent = open && !pending && {1'b0, s13_index} == {1'b0, first} + 9'(width);
  assign extend   = member && adjacent && width != 6'd63;
  assign start    = member && !extend;
  assign close    = open && (pending || (s13_valid && !extend));

  member_positive: assert property (@(posedge clk) disable iff (rst !== 1'b0) !member || s13_value > 0);

  // cluster decision
  always_ff @(posedge clk) begin
    if (rst) begin
      open    <= 1'b0;
      pending <= 1'b0;
    end else begin
      open    <= start || (open && !close);
      pending <= (s13_valid && s13_last) || s13_end;
    end
  end

  // The moment is kept about the last strip, so extending adds the sum before the new value.
  always_ff @(posedge clk) begin
    if (start) begin
      first    <= s13_index;
      width    <= 6'd1;
      sum      <= 27'(s13_value);
      moment   <= '0;
      seeded   <= s13_seed;
      low_gain <= s13_low_gain;
      tag      <= s13_tag;
    end else if (extend) begin
      width    <= width + 6'd1;
      sum      <= sum + 27'(s13_value);
      moment   <= moment + 32'(sum);
      seeded   <= seeded || s13_seed;
      low_gain <= low_gain || s13_low_gain;
    end
  end

  always_ff @(posedge clk) begin
    pending_tag     <= s13_tag;
    pending_flags   <= s13_flags;
  end

  // centre of gravity divider
  typedef struct packed {
    logic [7:0] first;
    logic [5:0] width;
    logic       low_gain;
    logic [3:0] tag;
    logic [2:0] flags;
  } closed_t;

  closed_t     closed;
  closed_t     divided;
  logic [1:0]  divided_flags;
  logic [26:0] divided_sum;
  logic [9:0]  divided_quotient;
  logic [26:0] divided_remainder;
  logic        divider_busy;

  assign closed = '{
    first:    first,
    width:    width,
    low_gain: low_gain,
    tag:      pending ? pending_tag : tag,
    flags:    pending_flags
  };

  cog_divider #(
    .FLAGS   (2),
    .PAYLOAD ($bits(closed_t))
  ) u_divider (
    .clk           (clk),
    .rst           (rst),
    .in_flags      ({pending, close && seeded}),
    .in_payload    (closed),
    .in_moment     (moment),
    .in_sum        (sum),
    .out_flags     (divided_flags),
    .out_payload   (divided),
    .out_sum       (divided_sum),
    .out_quotient  (divided_quotient),
    .out_remainder (divided_remainder),
    .busy          (divider_busy)
  );

  // record assembly
  // cog = 16 * last strip - ceil(16 * moment / sum)
  logic [7:0]  last;
  logic        inexact;
  logic [7:0]  record_first;
  logic [5:0]  record_width;
  logic [11:0] record_cog;
  logic        record_held;
  logic [23:0] record_sum;
  logic        record_low_gain;

  assign last    = divided.first + 8'(divided.width) - 8'd1;
  assign inexact = |divided_remainder;

  always_ff @(posedge clk) begin
    if (rst) begin
      record_write <= 1'b0;
      end_write    <= 1'b0;
    end else begin
      record_write <= divided_flags[0];
      end_write    <= divided_flags[1];
    end
  end

  always_ff @(posedge clk) begin
    record_first    <= divided.first;
    record_width    <= divided.width;
    record_cog      <= {last, 4'b0000} - 12'(divided_quotient) - 12'(inexact);
    record_held     <= |divided_sum[26:24];
    record_sum      <= |divided_sum[26:24] ? 24'hFFFFFF : divided_sum[23:0];
    record_low_gain <= divided.low_gain;
    record_tag      <= divided.tag;
    end_flags       <= divided.flags;
  end

  assign end_tag = record_tag;

  assign record_data = {
    3'(LANE), 5'b00000, record_sum,
    3'(LANE), record_first, record_width, record_cog, record_held, record_width == 6'd63, record_low_gain
  };

  assign busy = open || pending || divider_busy || record_write || end_write;

endmodule
