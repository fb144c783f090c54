module lane_fifo #(
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        logic_clk,
  input  logic        branch_enable,
  input  logic        scan_en,
  input  logic        rst,

  input  logic        record_write,
  input  logic [3:0]  record_tag,
  input  logic [63:0] record_data,
  input  logic        end_write,
  input  logic [3:0]  end_tag,
  input  logic [2:0]  end_flags,

  input  logic        reserve,
  output logic        reserve_ok,
  input  logic        release_entry,

  output logic        rec_valid,
  output logic [3:0]  rec_tag,
  output logic        rec_second,
  output logic [31:0] rec_word,
  input  logic        rec_pop,

  output logic        status_valid,
  output logic [3:0]  status_tag,
  output logic [31:0] status_word,
  input  logic        status_pop,

  output logic        cluster_dropped,
  output logic        empty
);

  // record rows, each behind its own clock gate on the root clock
  logic [3:0]  write_row;
  logic [3:0]  read_row;
  logic        read_second;
  logic [4:0]  row_count;
  logic        full;
  logic        row_store;
  logic [15:0] row_clk;
  logic [52:0] row_data [16];
  logic [3:0]  row_tag  [16];

  assign full      = row_count[4];
  assign row_store = record_write & !full;

  for (genvar row = 0; row < 16; row++) begin : gen_row
    clock_gate u_gate (
      .clk         (clk),
      .enable      (branch_enable & row_store & (write_row == 4'(row))),
      .test_enable (scan_en),
      .gated_clk   (row_clk[row])
    );

    logic [52:0] data;
    logic [3:0]  tag;

    // the lane field and the zero bits of word 1 are constants, so only the other 53 bits are stored
    always_ff @(posedge row_clk[row]) begin
      data <= {record_data[55:32], record_data[28:0]};
      tag  <= record_tag;
    end

    assign row_data[row] = data;
    assign row_tag[row]  = tag;
  end

  // head word, registered for the builder
  logic head_load;
  logic row_free;

  assign head_load = (!rec_valid | rec_pop) & (row_count != 5'd0);
  assign row_free  = head_load & read_second;

  always_ff @(posedge logic_clk) begin
    if (rst) begin
      write_row   <= 4'd0;
      read_row    <= 4'd0;
      read_second <= 1'b0;
      row_count   <= 5'd0;
      rec_valid   <= 1'b0;
    end else begin
      if (row_store) begin
        write_row <= write_row + 4'd1;
      end
      if (row_free) begin
        read_row <= read_row + 4'd1;
      end
      if (head_load) begin
        read_second <= !read_second;
      end
      row_count <= row_count + 5'(row_store) - 5'(row_free);
      if (head_load) begin
        rec_valid <= 1'b1;
      end else if (rec_pop) begin
        rec_valid <= 1'b0;
      end
    end
  end

  logic [28:0] head_bits;

  assign rec_word = {3'(LANE), head_bits};

  always_ff @(posedge logic_clk) begin
    if (head_load) begin
      head_bits  <= read_second ? {5'd0, row_data[read_row][52:29]} : row_data[read_row][28:0];
      rec_tag    <= row_tag[read_row];
      rec_second <= read_second;
    end
  end

  // per-event record counts, held at 255
  logic [7:0] sent_count;
  logic [7:0] dropped_count;
  logic [7:0] sent_next;
  logic [7:0] dropped_next;
  logic       sent_step;
  logic       dropped_step;

  assign sent_step    = row_store & (sent_count != 8'd255);
  assign dropped_step = record_write & full & (dropped_count != 8'd255);

  // every dropped cluster, also once the count is held at 255
  assign cluster_dropped = record_write & full;
  assign sent_next    = sent_count + {7'd0, sent_step};
  assign dropped_next = dropped_count + {7'd0, dropped_step};

  logic status_push;

  assign status_push = end_write;

  always_ff @(posedge logic_clk) begin
    if (rst || status_push) begin
      sent_count    <= 8'd0;
      dropped_count <= 8'd0;
    end else begin
      sent_count    <= sent_next;
      dropped_count <= dropped_next;
    end
  end

  // status queue, shifting towards entry 0, which is the head
  logic [3:0] entry_valid;
  logic [3:0] entry_kept;
  logic [3:0] entry_slot;
  logic [3:0] entry_tag     [4];
  logic       entry_dropped [4];
  logic [2:0] entry_flags   [4];
  logic [7:0] entry_drops   [4];
  logic [7:0] entry_sent    [4];

  assign entry_kept = status_pop ? {1'b0, entry_valid[3:1]} : entry_valid;
  assign entry_slot = {4{status_push}} & ~entry_kept & {entry_kept[2:0], 1'b1};

  always_ff @(posedge logic_clk) begin
    if (rst) begin
      entry_valid <= 4'd0;
    end else begin
      entry_valid <= entry_kept | entry_slot;
    end
  end

  always_ff @(posedge logic_clk) begin
    for (int i = 0; i < 4; i++) begin
      if (entry_slot[i]) begin
        entry_tag[i]     <= end_tag;
        entry_dropped[i] <= dropped_next != 8'd0;
        entry_flags[i]   <= end_flags;
        entry_drops[i]   <= dropped_next;
        entry_sent[i]    <= sent_next;
      end else if (status_pop && i < 3) begin
        entry_tag[i]     <= entry_tag[(i + 1) % 4];
        entry_dropped[i] <= entry_dropped[(i + 1) % 4];
        entry_flags[i]   <= entry_flags[(i + 1) % 4];
        entry_drops[i]   <= entry_drops[(i + 1) % 4];
        entry_sent[i]    <= entry_sent[(i + 1) % 4];
      end
    end
  end

  assign status_valid = entry_valid[0];
  assign status_tag   = entry_tag[0];
  assign status_word  = {3'(LANE), entry_dropped[0], entry_flags[0], 1'b0, entry_tag[0], 4'd0,
                         entry_drops[0], entry_sent[0]};

  // reservations and queued statuses together
  logic [2:0] used;

  assign reserve_ok = !used[2];

  always_ff @(posedge logic_clk) begin
    if (rst) begin
      used <= 3'd0;
    end else begin
      used <= used + 3'(reserve & reserve_ok) - 3'(status_pop & status_valid) - 3'(release_entry);
    end
  end

  release_taken: assert property (@(posedge logic_clk) disable iff (rst !== 1'b0)
                                  !(release_entry && used == 3'd0));

  assign empty = (used == 3'd0) & (row_count == 5'd0) & !rec_valid;

endmodule
