`timescale 1ns / 1ps

module reset_tb;

`ifdef CORE_PERIOD
  localparam realtime CLK_PERIOD = `CORE_PERIOD;
`else
  localparam realtime CLK_PERIOD = 8.928;
`endif
  localparam realtime CMD_CLK_PERIOD = 50.0;
  localparam realtime CMD_CLK_PHASE = 17.3;
  localparam int RESET_CYCLES = 16;
  localparam int RESYNC_CYCLES = 16;
  localparam int RESPONSE_TIMEOUT = 2000;

  // reset values of the interface specification, section Registers
  localparam int LANE_REGISTERS = 6;
  localparam string LANE_NAMES [LANE_REGISTERS] = '{"CONTROL", "HIT_THRESHOLD", "MIN_COUNT", "FACTORS", "STATUS", "ACCESS_DROPS"};
  localparam logic [15:0] LANE_RESET [LANE_REGISTERS] = '{16'h0000, 16'd200, 16'd16, 16'h060A, 16'h0002, 16'h0000};
  localparam logic [8:0] TRIGGER = 9'h100;
  localparam logic [8:0] COMMAND_ERRORS = 9'h101;
  localparam logic [8:0] EVENTS_DROPPED = 9'h102;
  localparam logic [8:0] LANE_COUNT = 9'h103;

  logic clk = 1'b0;
  logic cmd_clk = 1'b0;
  logic rst_n = 1'b0;
  logic cmd_rst_n = 1'b0;
  logic up_ready = 1'b0;
  logic [15:0] cmd_data = '0;
  logic cmd_valid = 1'b0;
  wire [31:0] up_data;
  wire up_valid;
  wire cmd_ready;
  wire [7:0] scan_out;

  always #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    $display("RESET core period %0.3f ns, command period %0.3f ns", CLK_PERIOD, CMD_CLK_PERIOD);
    #(CMD_CLK_PHASE);
    forever #(CMD_CLK_PERIOD / 2) cmd_clk = ~cmd_clk;
  end

  concentrator dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .cmd_clk    (cmd_clk),
    .cmd_rst_n  (cmd_rst_n),
    .lane_high  ('0),
    .lane_low   ('0),
    .lane_valid ('0),
    .lane_first ('0),
    .up_data    (up_data),
    .up_valid   (up_valid),
    .up_ready   (up_ready),
    .cmd_data   (cmd_data),
    .cmd_valid  (cmd_valid),
    .cmd_ready  (cmd_ready),
    .scan_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    ('0),
    .scan_out   (scan_out)
  );

  int errors;
  bit released;

  task automatic fail(input string text);
    errors++;
    if (errors <= 20) begin
      $display("RESET %0.1f ns: %s", $realtime, text);
    end
  endtask

  // Outputs are sampled on the falling edge of their clock, where the flops behind them are settled.
  always @(negedge clk) begin
    if (released) begin
      if ($isunknown(up_valid)) fail($sformatf("up_valid is %b", up_valid));
      if ($isunknown(scan_out)) fail($sformatf("scan_out is %b", scan_out));
      if (up_valid === 1'b1 && $isunknown(up_data)) fail($sformatf("up_data is %h while up_valid", up_data));
    end
  end

  always @(negedge cmd_clk) begin
    if (released && $isunknown(cmd_ready)) fail($sformatf("cmd_ready is %b", cmd_ready));
  end

  // command port
  task automatic send(input logic [15:0] word);
    @(posedge cmd_clk);
    #1;
    cmd_data = word;
    cmd_valid = 1'b1;
    do @(negedge cmd_clk); while (cmd_ready !== 1'b1);
    @(posedge cmd_clk);
    #1;
    cmd_valid = 1'b0;
    cmd_data = '0;
  endtask

  // uplink words, taken in the cycles where up_valid and up_ready are high
  logic [31:0] uplink [$];

  always @(negedge clk) begin
    if (released && up_ready && up_valid === 1'b1) begin
      uplink.push_back(up_data);
    end
  end

  task automatic read_register(input logic [2:0] lane, input logic [8:0] address, input string name,
                               output logic [15:0] value);
    logic [31:0] response [4];
    int waited;

    value = 'x;
    send({4'd3, lane, address});
    waited = 0;
    while (uplink.size() < 4 && waited < RESPONSE_TIMEOUT) begin
      @(posedge clk);
      waited++;
    end
    if (uplink.size() < 4) begin
      fail($sformatf("no read response to %s of lane %0d", name, lane));
      uplink.delete();
      return;
    end
    for (int word = 0; word < 4; word++) begin
      response[word] = uplink.pop_front();
    end
    if ($isunknown({response[0], response[1], response[2], response[3]})) begin
      fail($sformatf("read response to %s of lane %0d holds unknown bits: %h %h %h %h", name, lane,
                     response[0], response[1], response[2], response[3]));
    end else if (response[0][31:20] != {4'hB, 4'd3, lane, 1'b0} || response[0][8:0] != address) begin
      fail($sformatf("read of %s of lane %0d answered by header %h", name, lane, response[0]));
    end else begin
      value = response[1][15:0];
    end
  endtask

  task automatic check_register(input logic [2:0] lane, input logic [8:0] address, input logic [15:0] expected,
                                input string name);
    logic [15:0] value;

    read_register(lane, address, name, value);
    if (!$isunknown(value) && value != expected) begin
      fail($sformatf("%s of lane %0d reads %h after reset, not %h", name, lane, value, expected));
    end
  endtask

  initial begin
    logic [15:0] lanes;

    // both resets from power-up, at the minimum length
    #(RESET_CYCLES * CMD_CLK_PERIOD);
    if (up_valid !== 1'b0) fail($sformatf("up_valid is %b at the end of reset", up_valid));
    if (cmd_ready !== 1'b0) fail($sformatf("cmd_ready is %b at the end of reset", cmd_ready));
    if (scan_out !== 8'h00) fail($sformatf("scan_out is %b at the end of reset", scan_out));
    rst_n = 1'b1;
    cmd_rst_n = 1'b1;
    released = 1'b1;
    up_ready = 1'b1;

    // port open, then the idle time that a source owes after a reset
    repeat (20) begin
      @(negedge cmd_clk);
      if (cmd_ready === 1'b1) break;
    end
    if (cmd_ready !== 1'b1) begin
      fail("the command port did not open after reset");
    end else begin
      repeat (RESYNC_CYCLES + 1) @(posedge cmd_clk);

      // every register, with every lane disabled
      read_register(3'd0, LANE_COUNT, "LANE_COUNT", lanes);
      if ($isunknown(lanes) || lanes < 3 || lanes > 7) begin
        fail($sformatf("LANE_COUNT reads %h", lanes));
        lanes = 0;
      end
      check_register(3'd0, TRIGGER, 16'h0000, "TRIGGER");
      check_register(3'd0, COMMAND_ERRORS, 16'h0000, "COMMAND_ERRORS");
      check_register(3'd0, EVENTS_DROPPED, 16'h0000, "EVENTS_DROPPED");
      for (int lane = 0; lane < lanes; lane++) begin
        for (int address = 0; address < LANE_REGISTERS; address++) begin
          check_register(3'(lane), 9'(address), LANE_RESET[address], LANE_NAMES[address]);
        end
      end
    end

    repeat (20) @(posedge cmd_clk);
    if (errors == 0) begin
      $display("RESET PASS outputs known after reset, %0d registers read back at their reset values", 4 + lanes * LANE_REGISTERS);
    end else begin
      $error("RESET FAIL %0d faults", errors);
    end
    $finish;
  end

endmodule
