module concentrator #(
  parameter int LANES = 6
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                cmd_clk,
  input  logic                cmd_rst_n,
  input  logic [LANES*14-1:0] lane_high,
  input  logic [LANES*14-1:0] lane_low,
  input  logic [LANES-1:0]    lane_valid,
  input  logic [LANES-1:0]    lane_first,
  output logic [31:0]         up_data,
  output logic                up_valid,
  input  logic                up_ready,
  input  logic [15:0]         cmd_data,
  input  logic                cmd_valid,
  output logic                cmd_ready,
  input  logic                scan_mode,
  input  logic                scan_en,
  input  logic [7:0]          scan_in,
  output logic [7:0]          scan_out
);

  logic rst;
  logic cmd_path_rst;
  logic close_port;
  logic port_closed;
  logic write_clear;

  // resets
  reset_control u_reset_control (
    .clk          (clk),
    .cmd_clk      (cmd_clk),
    .rst_n        (rst_n),
    .cmd_rst_n    (cmd_rst_n),
    .scan_mode    (scan_mode),
    .rst          (rst),
    .cmd_path_rst (cmd_path_rst),
    .close_port   (close_port),
    .port_closed  (port_closed),
    .write_clear  (write_clear)
  );

  // command path
  logic        fifo_valid;
  logic [15:0] fifo_data;
  logic        fifo_pop;

  command_fifo u_command_fifo (
    .cmd_clk     (cmd_clk),
    .close_port  (close_port),
    .port_closed (port_closed),
    .write_clear (write_clear),
    .cmd_data    (cmd_data),
    .cmd_valid   (cmd_valid),
    .cmd_ready   (cmd_ready),
    .clk         (clk),
    .rst         (cmd_path_rst),
    .read_valid  (fifo_valid),
    .read_data   (fifo_data),
    .read_pop    (fifo_pop)
  );

  logic [LANES-1:0]    cfg_request;
  logic                cfg_write;
  logic                cfg_sram;
  logic [8:0]          cfg_addr;
  logic [31:0]         cfg_wdata;
  logic [LANES-1:0]    cfg_done;
  logic [LANES-1:0]    cfg_error;
  logic [LANES*32-1:0] cfg_rdata;
  logic [LANES-1:0]    cluster_dropped;
  logic [LANES-1:0]    absent;
  logic                trigger_load;
  logic [15:0]         trigger_value;
  logic [15:0]         trigger_next;
  logic [15:0]         events_dropped;
  logic                response_valid;
  logic [31:0]         response_header;
  logic [31:0]         response_data;
  logic                response_taken;

  command_decoder #(.LANES(LANES)) u_command_decoder (
    .clk             (clk),
    .rst             (rst),
    .cmd_path_rst    (cmd_path_rst),
    .fifo_valid      (fifo_valid),
    .fifo_data       (fifo_data),
    .fifo_pop        (fifo_pop),
    .cfg_request     (cfg_request),
    .cfg_write       (cfg_write),
    .cfg_sram        (cfg_sram),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_done        (cfg_done),
    .cfg_error       (cfg_error),
    .cfg_rdata       (cfg_rdata),
    .cluster_dropped (cluster_dropped),
    .absent          (absent),
    .trigger_load    (trigger_load),
    .trigger_value   (trigger_value),
    .trigger_next    (trigger_next),
    .events_dropped  (events_dropped),
    .response_valid  (response_valid),
    .response_header (response_header),
    .response_data   (response_data),
    .response_taken  (response_taken)
  );

  // lanes
  logic [LANES-1:0]    first_taken;
  logic [3:0]          event_tag;
  logic                event_dropped;
  logic [LANES-1:0]    enable_bits;
  logic [LANES-1:0]    rec_valid;
  logic [LANES*4-1:0]  rec_tag;
  logic [LANES-1:0]    rec_second;
  logic [LANES*32-1:0] rec_word;
  logic [LANES-1:0]    rec_pop;
  logic [LANES-1:0]    status_valid;
  logic [LANES*4-1:0]  status_tag;
  logic [LANES*32-1:0] status_word;
  logic [LANES-1:0]    status_pop;

  for (genvar n = 0; n < LANES; n++) begin : gen_lane
    lane #(.LANE(n)) u_lane (
      .clk           (clk),
      .rst           (rst),
      .scan_mode     (scan_mode),
      .scan_en       (scan_en),
      .pin_high      (lane_high[n*14 +: 14]),
      .pin_low       (lane_low[n*14 +: 14]),
      .pin_valid     (lane_valid[n]),
      .pin_first     (lane_first[n]),
      .first_taken   (first_taken[n]),
      .event_tag     (event_tag),
      .event_dropped (event_dropped),
      .cfg_request   (cfg_request[n]),
      .cfg_write     (cfg_write),
      .cfg_sram      (cfg_sram),
      .cfg_addr      (cfg_addr),
      .cfg_wdata     (cfg_wdata),
      .cfg_done      (cfg_done[n]),
      .cfg_error     (cfg_error[n]),
      .cfg_rdata     (cfg_rdata[n*32 +: 32]),
      .cluster_dropped (cluster_dropped[n]),
      .enable_bit    (enable_bits[n]),
      .rec_valid     (rec_valid[n]),
      .rec_tag       (rec_tag[n*4 +: 4]),
      .rec_second    (rec_second[n]),
      .rec_word      (rec_word[n*32 +: 32]),
      .rec_pop       (rec_pop[n]),
      .status_valid  (status_valid[n]),
      .status_tag    (status_tag[n*4 +: 4]),
      .status_word   (status_word[n*32 +: 32]),
      .status_pop    (status_pop[n])
    );
  end

  // event builder and uplink
  event_builder #(.LANES(LANES)) u_event_builder (
    .clk             (clk),
    .rst             (rst),
    .first_taken     (first_taken),
    .event_tag       (event_tag),
    .event_dropped   (event_dropped),
    .enable_bits     (enable_bits),
    .rec_valid       (rec_valid),
    .rec_second      (rec_second),
    .rec_tag         (rec_tag),
    .rec_word        (rec_word),
    .rec_pop         (rec_pop),
    .status_valid    (status_valid),
    .status_tag      (status_tag),
    .status_word     (status_word),
    .status_pop      (status_pop),
    .absent          (absent),
    .trigger_load    (trigger_load),
    .trigger_value   (trigger_value),
    .trigger_next    (trigger_next),
    .events_dropped  (events_dropped),
    .response_valid  (response_valid),
    .response_header (response_header),
    .response_data   (response_data),
    .response_taken  (response_taken),
    .up_data         (up_data),
    .up_valid        (up_valid),
    .up_ready        (up_ready)
  );

  // Scan outputs are gated by scan_mode. B is tied low here and the scan stitcher moves it to the
  // last flop of each chain, so these cells must survive synthesis as they are.
  sky130_fd_sc_hd__and2_1 u_scan_out_0 (.A(scan_mode), .B(1'b0), .X(scan_out[0]));
  sky130_fd_sc_hd__and2_1 u_scan_out_1 (.A(scan_mode), .B(1'b0), .X(scan_out[1]));
  sky130_fd_sc_hd__and2_1 u_scan_out_2 (.A(scan_mode), .B(1'b0), .X(scan_out[2]));
  sky130_fd_sc_hd__and2_1 u_scan_out_3 (.A(scan_mode), .B(1'b0), .X(scan_out[3]));
  sky130_fd_sc_hd__and2_1 u_scan_out_4 (.A(scan_mode), .B(1'b0), .X(scan_out[4]));
  sky130_fd_sc_hd__and2_1 u_scan_out_5 (.A(scan_mode), .B(1'b0), .X(scan_out[5]));
  sky130_fd_sc_hd__and2_1 u_scan_out_6 (.A(scan_mode), .B(1'b0), .X(scan_out[6]));
  sky130_fd_sc_hd__and2_1 u_scan_out_7 (.A(scan_mode), .B(1'b0), .X(scan_out[7]));

endmodule
