module reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic scan_mode,
  output logic reset_n_sync
);

  logic stage1_reg;
  logic stage2_reg;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      stage1_reg <= 1'b0;
      stage2_reg <= 1'b0;
    end else begin
      stage1_reg <= 1'b1;
      stage2_reg <= stage1_reg;
    end
  end

  // the pin drives the resets directly while scan shifts
  assign reset_n_sync = scan_mode ? reset_n : stage2_reg;

endmodule
