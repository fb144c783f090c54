module command_decoder #(
  parameter int LANES = 6
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                cmd_path_rst,
  input  logic                fifo_valid,
  input  logic [15:0]         fifo_data,
  output logic                fifo_pop,
  output logic [LANES-1:0]    cfg_request,
  output logic                cfg_write,
  output logic                cfg_sram,
  output logic [8:0]          cfg_addr,
  output logic [31:0]         cfg_wdata,
  input  logic [LANES-1:0]    cfg_done,
  input  logic [LANES-1:0]    cfg_error,
  input  logic [LANES*32-1:0] cfg_rdata,
  input  logic [LANES-1:0]    cluster_dropped,
  input  logic [LANES-1:0]    absent,
  output logic                trigger_load,
  output logic [15:0]         trigger_value,
  input  logic [15:0]         trigger_next,
  input  logic [15:0]         events_dropped,
  output logic                response_valid,
  output logic [31:0]         response_header,
  output logic [31:0]         response_data,
  input  logic                response_taken
);

  localparam logic [3:0] OP_TRIGGER_LOAD   = 4'd1;
  localparam logic [3:0] OP_REGISTER_WRITE = 4'd2;
  localparam logic [3:0] OP_REGISTER_READ  = 4'd3;
  localparam logic [3:0] OP_PEDESTAL_WRITE = 4'd4;
  localparam logic [3:0] OP_PEDESTAL_READ  = 4'd5;
  localparam logic [2:0] LANE_ALL          = 3'd7;

  typedef enum logic [2:0] {
    HEADER,
    DATA_LOW,
    DATA_HIGH,
    ACCESS,
    RESPOND
  } state_t;

  state_t           state;
  logic [3:0]       opcode;
  logic [2:0]       lane_code;
  logic [8:0]       addr;
  logic [LANES-1:0] pending;
  logic [15:0]      command_errors;
  logic             count_error;

  logic [3:0]       word_opcode;
  logic [2:0]       word_lane_code;
  logic [8:0]       word_addr;
  logic             word_global;
  logic             lane_valid;
  logic             lane_all;
  logic [LANES-1:0] lane_select;
  logic [LANES-1:0] write_select;
  logic [15:0]      global_value;
  logic [31:0]      lane_rdata;
  logic             lane_error;
  logic [15:0]      register_value;

  // header fields
  assign word_opcode    = fifo_data[15:12];
  assign word_lane_code = fifo_data[11:9];
  assign word_addr      = fifo_data[8:0];
  assign word_global    = fifo_data[8];

  // lane code of the packet being parsed
  assign lane_valid = 32'(lane_code) < LANES;
  assign lane_all   = lane_code == LANE_ALL;

  always_comb begin
    lane_select = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_select[lane] = 32'(lane_code) == lane;
    end
  end

  assign write_select = lane_all ? '1 : lane_select;

  // global registers
  always_comb begin
    case (word_addr)
      9'h100:  global_value = trigger_next;
      9'h101:  global_value = command_errors;
      9'h102:  global_value = events_dropped;
      9'h103:  global_value = 16'(LANES);
      default: global_value = '0;
    endcase
  end

  // lane read data and absent flag
  // The answers come from registers beside the macros, across the die, so they are registered here
  // first and used one cycle after cfg_done.
  logic [LANES-1:0] lane_done;

  // OVERFLOW (lane STATUS bit 3): one flag for each lane, set by each cluster that the lane's record FIFO
  // drops, cleared by a write to the lane's CONTROL or a core reset; a drop at the edge of a clearing write
  // leaves it set. It runs on the core clock, which is never gated, so it holds while a lane's clocks stop.
  // The access bus holds from the request to the end of the access (access_bus_held), so the clear is the
  // request of a CONTROL write registered once, low at stage 0 (overflow_keep), and the decode of a STATUS
  // read, registered each cycle, stands for the read from the cycle after the request on. The flag of the
  // lane read joins the answer one cycle after stage 2, with the rest of the lane's answer; the answer is
  // taken from lane_rdata once, in the cycle after the lane's cfg_done.
  logic [LANES-1:0] overflow;
  logic [LANES-1:0] overflow_keep;
  logic             status_read;
  logic             overflow_answer;

  always_ff @(posedge clk) begin
    overflow_keep   <= ~(cfg_request & {LANES{cfg_write & !cfg_sram & (cfg_addr == 9'h000)}});
    status_read     <= !cfg_sram & (cfg_addr == 9'h004);
    overflow_answer <= (|(overflow & lane_select)) & status_read;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      overflow <= '0;
    end else begin
      overflow <= cluster_dropped | (overflow & overflow_keep);
    end
  end

  overflow_kept: assert property (@(posedge clk) disable iff (rst !== 1'b0)
                                  !rst |=> (overflow & $past(cluster_dropped)) == $past(cluster_dropped));

  always_ff @(posedge clk) begin
    lane_rdata <= '0;
    lane_error <= 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_select[lane]) begin
        lane_rdata <= cfg_rdata[lane*32 +: 32];
        lane_error <= cfg_error[lane];
      end
    end
    if (overflow_answer) begin
      lane_rdata[3] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_done <= '0;
    end else begin
      lane_done <= cfg_done;
    end
  end

  always_comb begin
    register_value = lane_rdata[15:0];
    if (addr == 9'h004) begin
      register_value[2] = |(absent & lane_select);
    end
  end

  assign trigger_value = cfg_wdata[15:0];

  // A header waits while a trigger load or an error count of the packet before is still landing, so
  // that a read of TRIGGER or COMMAND_ERRORS right after it sees the new value.
  logic settling;

  assign settling = trigger_load | count_error;
  assign fifo_pop = fifo_valid && ((state == HEADER && !settling) || state == DATA_LOW || state == DATA_HIGH);

  // An access that the lanes have taken, and a response that waits for the event builder, run on
  // through a command reset alone, because the lanes and the event builder are not reset and the
  // access is executed there in any case.
  logic finishing;

  assign finishing = !rst && (state == ACCESS || state == RESPOND);

  // packet parser
  always_ff @(posedge clk) begin
    if (cmd_path_rst && !finishing) begin
      pending        <= '0;
      cfg_request    <= '0;
      trigger_load   <= 1'b0;
      count_error    <= 1'b0;
      state          <= HEADER;
      response_valid <= 1'b0;
    end else begin
      cfg_request  <= '0;
      trigger_load <= 1'b0;
      count_error  <= 1'b0;

      case (state)
        HEADER: begin
          if (fifo_valid && !settling) begin
            opcode    <= word_opcode;
            lane_code <= word_lane_code;
            addr      <= word_addr;

            case (word_opcode)
              OP_TRIGGER_LOAD, OP_REGISTER_WRITE, OP_PEDESTAL_WRITE: begin
                state <= DATA_LOW;
              end

              OP_REGISTER_READ: begin
                if (word_global) begin
                  response_header <= {4'hB, word_opcode, word_lane_code, 1'b0, 11'b0, word_addr};
                  response_data   <= {16'b0, global_value};
                  response_valid  <= 1'b1;
                  state           <= RESPOND;
                end else if (32'(word_lane_code) < LANES) begin
                  state <= ACCESS;
                end else begin
                  response_header <= {4'hB, word_opcode, word_lane_code, 1'b1, 11'b0, word_addr};
                  response_data   <= '0;
                  response_valid  <= 1'b1;
                  count_error     <= 1'b1;
                  state           <= RESPOND;
                end
              end

              OP_PEDESTAL_READ: begin
                if (32'(word_lane_code) < LANES) begin
                  state <= ACCESS;
                end else begin
                  response_header <= {4'hB, word_opcode, word_lane_code, 1'b1, 11'b0, word_addr};
                  response_data   <= '0;
                  response_valid  <= 1'b1;
                  count_error     <= 1'b1;
                  state           <= RESPOND;
                end
              end

              default: begin
                count_error <= 1'b1;
              end
            endcase

            // lane reads
            if ((word_opcode == OP_REGISTER_READ && !word_global) || word_opcode == OP_PEDESTAL_READ) begin
              for (int lane = 0; lane < LANES; lane++) begin
                if (32'(word_lane_code) == lane) begin
                  cfg_request[lane] <= 1'b1;
                  pending[lane]     <= 1'b1;
                end
              end
              cfg_write <= 1'b0;
              cfg_sram  <= word_opcode == OP_PEDESTAL_READ;
              cfg_addr  <= word_addr;
            end
          end
        end

        DATA_LOW: begin
          if (fifo_valid) begin
            cfg_wdata <= {16'b0, fifo_data};
            state     <= HEADER;

            if (opcode == OP_TRIGGER_LOAD || (opcode == OP_REGISTER_WRITE && addr == 9'h100)) begin
              trigger_load <= 1'b1;
            end else if (opcode == OP_REGISTER_WRITE && !addr[8]) begin
              if (lane_valid || lane_all) begin
                cfg_request <= write_select;
                pending     <= write_select;
                cfg_write   <= 1'b1;
                cfg_sram    <= 1'b0;
                cfg_addr    <= addr;
                state       <= ACCESS;
              end else begin
                count_error <= 1'b1;
              end
            end else if (opcode == OP_PEDESTAL_WRITE) begin
              state <= DATA_HIGH;
            end
          end
        end

        DATA_HIGH: begin
          if (fifo_valid) begin
            state <= HEADER;

            if (lane_valid || lane_all) begin
              cfg_request <= write_select;
              pending     <= write_select;
              cfg_write   <= 1'b1;
              cfg_sram    <= 1'b1;
              cfg_addr    <= addr;
              cfg_wdata   <= {fifo_data, cfg_wdata[15:0]};
              state       <= ACCESS;
            end else begin
              count_error <= 1'b1;
            end
          end
        end

        ACCESS: begin
          pending <= pending & ~lane_done;

          if ((pending & ~lane_done) == '0) begin
            if (cfg_write) begin
              state <= HEADER;
            end else begin
              response_valid <= 1'b1;
              state          <= RESPOND;

              if (cfg_sram) begin
                response_header <= {4'hB, opcode, lane_code, lane_error, 11'b0, addr};
                response_data   <= lane_error ? '0 : lane_rdata;
              end else begin
                response_header <= {4'hB, opcode, lane_code, 1'b0, 11'b0, addr};
                response_data   <= {16'b0, register_value};
              end
            end
          end
        end

        RESPOND: begin
          if (response_taken) begin
            response_valid <= 1'b0;
            state          <= HEADER;
          end
        end

        default: begin
          state <= HEADER;
        end
      endcase
    end
  end

  // The access bus and the lane code hold while the decoder waits for the lanes that it asked, so each
  // lane reads the value that it latched with the request, and the registered decode and the lane select
  // of the OVERFLOW answer above stand for the access.
  access_bus_held: assert property (@(posedge clk) disable iff (rst !== 1'b0)
                                    state == ACCESS |=> state != ACCESS
                                                        || $stable({cfg_write, cfg_sram, cfg_addr, lane_code}));

  // command error count
  always_ff @(posedge clk) begin
    if (rst) begin
      command_errors <= '0;
    end else if (count_error && command_errors != 16'hFFFF) begin
      command_errors <= command_errors + 16'd1;
    end
  end

endmodule
