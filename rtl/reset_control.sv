module reset_control (
  input  logic clk,
  input  logic cmd_clk,
  input  logic rst_n,
  input  logic cmd_rst_n,
  input  logic scan_mode,
  output logic rst,
  output logic cmd_path_rst,
  output logic close_port,
  output logic port_closed,
  output logic write_clear
);

  logic core_pin_n_core;
  logic cmd_pin_n_core;
  logic core_pin_n_command;
  logic cmd_pin_n_command;
  logic closed_seen;
  logic core_reset_seen;

  // pin synchronisers
  reset_sync u_core_pin_core (
    .clk          (clk),
    .reset_n      (rst_n),
    .scan_mode    (scan_mode),
    .reset_n_sync (core_pin_n_core)
  );

  reset_sync u_cmd_pin_core (
    .clk          (clk),
    .reset_n      (cmd_rst_n),
    .scan_mode    (scan_mode),
    .reset_n_sync (cmd_pin_n_core)
  );

  reset_sync u_core_pin_command (
    .clk          (cmd_clk),
    .reset_n      (rst_n),
    .scan_mode    (scan_mode),
    .reset_n_sync (core_pin_n_command)
  );

  reset_sync u_cmd_pin_command (
    .clk          (cmd_clk),
    .reset_n      (cmd_rst_n),
    .scan_mode    (scan_mode),
    .reset_n_sync (cmd_pin_n_command)
  );

  // The port stays closed until the core is seen to leave reset, so the write pointer is released
  // only after the reader runs again.
  assign close_port = !core_pin_n_command || !cmd_pin_n_command || (port_closed && core_reset_seen);

  always_ff @(posedge cmd_clk) begin
    port_closed <= close_port;
  end

  sync_2ff u_core_reset_seen (
    .clk (cmd_clk),
    .d   (cmd_path_rst),
    .q   (core_reset_seen)
  );

  assign write_clear = core_reset_seen;

  // A pin takes effect in the core only once the closed port has been seen, so no word is accepted
  // while the logic behind the port is in reset.
  sync_2ff u_closed_seen (
    .clk (clk),
    .d   (port_closed),
    .q   (closed_seen)
  );

  always_ff @(posedge clk) begin
    rst          <= !core_pin_n_core && closed_seen;
    cmd_path_rst <= (!core_pin_n_core || !cmd_pin_n_core) && closed_seen;
  end

endmodule
