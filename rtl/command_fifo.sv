module command_fifo (
  input  logic        cmd_clk,
  input  logic        close_port,
  input  logic        port_closed,
  input  logic        write_clear,
  input  logic [15:0] cmd_data,
  input  logic        cmd_valid,
  output logic        cmd_ready,
  input  logic        clk,
  input  logic        rst,
  output logic        read_valid,
  output logic [15:0] read_data,
  input  logic        read_pop
);

  logic [15:0] words [8];
  logic [3:0]  write_ptr;
  logic [3:0]  write_gray;
  logic [3:0]  write_ptr_next;
  logic [3:0]  read_ptr;
  logic [3:0]  read_gray;
  logic [3:0]  read_ptr_next;
  logic [3:0]  read_gray_command;
  logic [3:0]  read_ptr_command;
  logic [3:0]  write_gray_core;
  logic [4:0]  idle_count;
  logic        resynced;
  logic        write_enable;
  logic        full_next;

  // resynchronisation after the port opens
  assign resynced = idle_count[4];

  always_ff @(posedge cmd_clk) begin
    if (port_closed) begin
      idle_count <= '0;
    end else if (!resynced) begin
      if (cmd_valid) begin
        idle_count <= '0;
      end else begin
        idle_count <= idle_count + 5'd1;
      end
    end
  end

  // write side
  assign write_enable   = cmd_valid && cmd_ready && resynced;
  assign write_ptr_next = write_ptr + {3'b0, write_enable};

  always_ff @(posedge cmd_clk) begin
    if (write_enable) begin
      words[write_ptr[2:0]] <= cmd_data;
    end
  end

  always_ff @(posedge cmd_clk) begin
    if (write_clear) begin
      write_ptr  <= '0;
      write_gray <= '0;
    end else begin
      write_ptr  <= write_ptr_next;
      write_gray <= write_ptr_next ^ (write_ptr_next >> 1);
    end
  end

  sync_2ff #(.WIDTH(4)) u_read_gray_sync (
    .clk (cmd_clk),
    .d   (read_gray),
    .q   (read_gray_command)
  );

  always_comb begin
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      read_ptr_command[bit_index] = ^(read_gray_command >> bit_index);
    end
  end

  // The synchronised read pointer can only lag, so the full test made here is pessimistic by at most
  // one cycle, which keeps cmd_ready a plain flop.
  assign full_next = (write_ptr_next[3] != read_ptr_command[3]) && (write_ptr_next[2:0] == read_ptr_command[2:0]);

  always_ff @(posedge cmd_clk) begin
    cmd_ready <= !close_port && !full_next;
  end

  // read side
  sync_2ff #(.WIDTH(4)) u_write_gray_sync (
    .clk (clk),
    .d   (write_gray),
    .q   (write_gray_core)
  );

  assign read_valid    = read_gray != write_gray_core;
  assign read_data     = words[read_ptr[2:0]];
  assign read_ptr_next = read_ptr + 4'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_ptr  <= '0;
      read_gray <= '0;
    end else if (read_pop) begin
      read_ptr  <= read_ptr_next;
      read_gray <= read_ptr_next ^ (read_ptr_next >> 1);
    end
  end

  // checks
  assert property (@(posedge cmd_clk) !(port_closed && cmd_valid && cmd_ready));
  assert property (@(posedge cmd_clk) !(write_enable && write_ptr[3] != read_ptr_command[3] && write_ptr[2:0] == read_ptr_command[2:0]));

endmodule
