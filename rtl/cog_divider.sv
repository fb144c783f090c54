module cog_divider #(
  parameter int FLAGS   = 2,
  parameter int PAYLOAD = 1
) (
  input  logic               clk,
  input  logic               rst,
  input  logic [FLAGS-1:0]   in_flags,
  input  logic [PAYLOAD-1:0] in_payload,
  input  logic [31:0]        in_moment,
  input  logic [26:0]        in_sum,
  output logic [FLAGS-1:0]   out_flags,
  output logic [PAYLOAD-1:0] out_payload,
  output logic [26:0]        out_sum,
  output logic [9:0]         out_quotient,
  output logic [26:0]        out_remainder,
  output logic               busy
);

  // Long division of 16 * moment by sum, two quotient bits a stage. The moment stays below
  // 62 * sum, so the quotient fits ten bits and the top 26 moment bits start below the divisor.
  function automatic logic [28:0] divide_two(
    input logic [26:0] remainder,
    input logic [1:0]  dividend,
    input logic [26:0] divisor
  );
    logic [26:0] partial;
    logic [27:0] difference;
    logic [1:0]  quotient;
    partial = remainder;
    for (int step = 1; step >= 0; step--) begin
      // The shifted remainder stays below twice the divisor, so a set top bit alone means it is larger.
      difference     = {1'b0, partial[25:0], dividend[step]} - {1'b0, divisor};
      quotient[step] = partial[26] || !difference[27];
      partial        = quotient[step] ? difference[26:0] : {partial[25:0], dividend[step]};
    end
    return {quotient, partial};
  endfunction

  logic [4:0][FLAGS-1:0]   flags;
  logic [4:0][PAYLOAD-1:0] payload;
  logic [4:0][26:0]        divisor;
  logic [4:0][26:0]        partial;
  logic [3:0]         tail1;
  logic [1:0]         tail2;
  logic [1:0]         quotient1;
  logic [3:0]         quotient2;
  logic [5:0]         quotient3;
  logic [7:0]         quotient4;
  logic [9:0]         quotient5;

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int stage = 0; stage < 5; stage++) begin
        flags[stage] <= '0;
      end
    end else begin
      flags[0] <= in_flags;
      for (int stage = 1; stage < 5; stage++) begin
        flags[stage] <= flags[stage-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    payload[0] <= in_payload;
    divisor[0] <= in_sum;
    for (int stage = 1; stage < 5; stage++) begin
      payload[stage] <= payload[stage-1];
      divisor[stage] <= divisor[stage-1];
    end
  end

  // quotient bits 9 down to 0
  always_ff @(posedge clk) begin
    {quotient1, partial[0]}      <= divide_two({1'b0, in_moment[31:6]}, in_moment[5:4], in_sum);
    tail1                        <= in_moment[3:0];
    {quotient2[1:0], partial[1]} <= divide_two(partial[0], tail1[3:2], divisor[0]);
    quotient2[3:2]               <= quotient1;
    tail2                        <= tail1[1:0];
    {quotient3[1:0], partial[2]} <= divide_two(partial[1], tail2, divisor[1]);
    quotient3[5:2]               <= quotient2;
    {quotient4[1:0], partial[3]} <= divide_two(partial[2], 2'b00, divisor[2]);
    quotient4[7:2]               <= quotient3;
    {quotient5[1:0], partial[4]} <= divide_two(partial[3], 2'b00, divisor[3]);
    quotient5[9:2]               <= quotient4;
  end

  assign out_flags     = flags[4];
  assign out_payload   = payload[4];
  assign out_sum       = divisor[4];
  assign out_quotient  = quotient5;
  assign out_remainder = partial[4];

  always_comb begin
    busy = 1'b0;
    for (int stage = 0; stage < 5; stage++) begin
      busy = busy | (|flags[stage]);
    end
  end

endmodule
