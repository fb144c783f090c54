`timescale 1ns/1ps

module concentrator_tb;

  localparam int LANES = 6;
  localparam int MAX_LINES = 32768;
  localparam int MAX_EVENTS = 48;
  localparam int MAX_CLUSTERS = 128;
  localparam int MAX_WORDS = 4096;
  localparam int MAX_ACTIONS = 128;
  localparam int MAX_SETUP = 256;
  localparam int MAX_ERRORS = 20;
  localparam int WATCHDOG_CYCLES = 400000;
  localparam real CMD_PERIOD = 50.0;
  localparam real RESET_LENGTH = 800.0;
  localparam real DRIVE_DELAY = 1.0;

  localparam logic [8:0] REG_CONTROL = 9'h000;
  localparam logic [8:0] REG_HIT_THRESHOLD = 9'h001;
  localparam logic [8:0] REG_MIN_COUNT = 9'h002;
  localparam logic [8:0] REG_FACTORS = 9'h003;
  localparam logic [8:0] REG_STATUS = 9'h004;
  localparam logic [8:0] REG_ACCESS_DROPS = 9'h005;
  localparam logic [8:0] REG_TRIGGER = 9'h100;
  localparam logic [8:0] REG_COMMAND_ERRORS = 9'h101;
  localparam logic [8:0] REG_EVENTS_DROPPED = 9'h102;
  localparam logic [8:0] REG_LANE_COUNT = 9'h103;

  localparam logic [3:0] OP_TRIGGER_LOAD = 4'd1;
  localparam logic [3:0] OP_REG_WRITE = 4'd2;
  localparam logic [3:0] OP_REG_READ = 4'd3;
  localparam logic [3:0] OP_PED_WRITE = 4'd4;
  localparam logic [3:0] OP_PED_READ = 4'd5;

  localparam int MODE_LOOSE = 0;
  localparam int MODE_STRICT = 1;
  localparam int MODE_OVERLOAD = 2;

  string test_name = "basic";
  string case_root = "tests/cases/";
  int seed = 1;
  real period_ns = 8.928;
  int errors = 0;
  bit finishing = 0;

  // ports
  logic clk = 1'b0;
  logic cmd_clk = 1'b0;
  logic rst_n = 1'b1;
  logic cmd_rst_n = 1'b1;
  logic [LANES*14-1:0] lane_high = '0;
  logic [LANES*14-1:0] lane_low = '0;
  logic [LANES-1:0] lane_valid = '0;
  logic [LANES-1:0] lane_first = '0;
  logic [31:0] up_data;
  logic up_valid;
  logic up_ready = 1'b1;
  logic [15:0] cmd_data = '0;
  logic cmd_valid = 1'b0;
  logic cmd_ready;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  concentrator dut (
    .clk(clk),
    .rst_n(rst_n),
    .cmd_clk(cmd_clk),
    .cmd_rst_n(cmd_rst_n),
    .lane_high(lane_high),
    .lane_low(lane_low),
    .lane_valid(lane_valid),
    .lane_first(lane_first),
    .up_data(up_data),
    .up_valid(up_valid),
    .up_ready(up_ready),
    .cmd_data(cmd_data),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // reporting

  task automatic finish_bench();
    finishing = 1;
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
    $finish;
  endtask

  task automatic fail(input string message);
    if (finishing)
      return;
    errors++;
    $display("%0t ERROR %s", $realtime, message);
    if (errors >= MAX_ERRORS && !finishing)
      finish_bench();
  endtask

  task automatic note(input string message);
    if (!finishing)
      $display("%0t INFO %s", $realtime, message);
  endtask

  // random numbers

  int unsigned rng_state = 32'h2545_f491;

  function automatic int unsigned random32();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  function automatic int unsigned random_below(input int unsigned limit);
    return random32() % limit;
  endfunction

  // clocks

  longint edge_count = 0;

  always @(posedge clk) edge_count <= edge_count + 1;

  // reset pins

  realtime rst_fall_time = 0.0;
  realtime rst_rise_time = -1.0e9;
  realtime pins_high_time = -1.0e9;
  int cmd_edges_in_reset = 0;
  bit port_open_seen = 0;
  bit init_done = 0;

  task automatic set_resets(input logic core_level, input logic cmd_level);
    bit was_high;
    was_high = rst_n && cmd_rst_n;
    if (rst_n && !core_level)
      rst_fall_time = $realtime;
    if (!rst_n && core_level)
      rst_rise_time = $realtime;
    rst_n = core_level;
    cmd_rst_n = cmd_level;
    if (was_high && !(core_level && cmd_level)) begin
      cmd_edges_in_reset = 0;
      port_open_seen = 0;
    end
    if (!was_high && core_level && cmd_level)
      pins_high_time = $realtime;
  endtask

  task automatic pulse_resets(input bit core, input bit cmd, input real length);
    set_resets(core ? 1'b0 : rst_n, cmd ? 1'b0 : cmd_rst_n);
    #(length);
    set_resets(1'b1, 1'b1);
  endtask

  // The design's assertions are off until both resets have reached its registers, because a run may
  // start from a random state in which they would fire before any reset.
  initial begin : assertion_enable
    $assertoff(0, dut);
    wait (rst_n === 1'b0 && cmd_rst_n === 1'b0);
    wait (rst_n === 1'b1 && cmd_rst_n === 1'b1);
    $asserton(0, dut);
  end

  // command port checks

  longint cmd_accepts = 0;
  longint cmd_waits = 0;

  always @(posedge cmd_clk) begin : command_port_checks
    bit handshake;
    handshake = (cmd_valid === 1'b1) && (cmd_ready === 1'b1);
    if (handshake)
      cmd_accepts++;
    if (rst_n && cmd_rst_n && port_open_seen && cmd_valid === 1'b1 && cmd_ready === 1'b0)
      cmd_waits++;
    if (init_done && $isunknown(cmd_ready))
      fail("cmd_ready is unknown");
    if (!rst_n || !cmd_rst_n) begin
      // the first edge after a falling pin still sees the old cmd_ready; the word is not written
      if (cmd_edges_in_reset > 0 && cmd_ready !== 1'b0)
        fail("cmd_ready high while a reset pin is low");
      cmd_edges_in_reset++;
    end else if ($realtime < pins_high_time + 2.0 * period_ns + CMD_PERIOD) begin
      if (cmd_ready !== 1'b0)
        fail("command port open before the core side can have left reset");
    end else if (!port_open_seen) begin
      if (cmd_ready === 1'b1)
        port_open_seen = 1;
      else if ($realtime > pins_high_time + 5.0 * CMD_PERIOD + 3.0 * period_ns + 0.001)
        fail($sformatf("command port still closed %0.1f ns after the reset pins rose",
                       $realtime - pins_high_time));
    end
  end

  // uplink checks at the pins

  bit hold_pending = 0;
  logic [31:0] held_data;
  longint word_seen_edge = -1;

  function automatic bit core_reset_window();
    if (!rst_n)
      return $realtime > rst_fall_time + CMD_PERIOD + 5.5 * period_ns;
    return $realtime <= rst_rise_time + 2.0 * period_ns;
  endfunction

  // The uplink is judged only once the first core reset has acted, because a netlist starts from an
  // arbitrary state.
  bit core_was_reset = 0;

  always @(posedge clk) begin : uplink_pin_checks
    if (core_reset_window())
      core_was_reset = 1;
    if (core_reset_window() && up_valid !== 1'b0)
      fail("up_valid high while the core is in reset");
    if (init_done && rst_n) begin
      if ($isunknown(up_valid))
        fail("up_valid is unknown");
      else if (up_valid && $isunknown(up_data))
        fail("up_data is unknown while up_valid is high");
      if (scan_mode === 1'b0 && scan_out !== 8'h00)
        fail($sformatf("scan_out is %h while scan_mode is 0", scan_out));
    end
    if (hold_pending && core_was_reset && rst_n && $realtime > rst_rise_time + 4.0 * period_ns) begin
      if (up_valid !== 1'b1)
        fail("up_valid fell before the word was accepted");
      else if (up_data !== held_data)
        fail($sformatf("up_data changed from %h to %h while stalled", held_data, up_data));
    end
    hold_pending = (up_valid === 1'b1) && (up_ready !== 1'b1);
    held_data = up_data;
    if (up_valid === 1'b1 && word_seen_edge < 0)
      word_seen_edge = edge_count;
    if (core_was_reset && up_valid === 1'b1 && up_ready === 1'b1) begin
      accept_word(up_data, word_seen_edge);
      word_seen_edge = -1;
    end
    if (up_valid !== 1'b1)
      word_seen_edge = -1;
  end

  // crc

  function automatic logic [15:0] crc_word(input logic [15:0] crc, input logic [31:0] word);
    logic feedback;
    for (int bit_index = 31; bit_index >= 0; bit_index--) begin
      feedback = crc[15] ^ word[bit_index];
      crc = {crc[14:0], 1'b0};
      if (feedback)
        crc = crc ^ 16'h1021;
    end
    return crc;
  endfunction

  // expected events

  int exp_count = 0;
  int exp_next = 0;
  logic [15:0] exp_trigger [MAX_EVENTS];
  logic [6:0] exp_mask [MAX_EVENTS];
  logic [31:0] exp_status [MAX_EVENTS][LANES];
  int exp_clusters [MAX_EVENTS][LANES];
  logic [31:0] exp_word0 [MAX_EVENTS][LANES][MAX_CLUSTERS];
  logic [31:0] exp_word1 [MAX_EVENTS][LANES][MAX_CLUSTERS];
  string exp_order [MAX_EVENTS];
  logic [15:0] rx_trigger [MAX_EVENTS];
  longint status_seen [MAX_EVENTS];
  bit trigger_swept = 0;

  // read responses that must follow a given event, from expected.txt
  int response_count = 0;
  int response_after [MAX_ACTIONS];
  logic [3:0] response_opcode [MAX_ACTIONS];
  logic [2:0] response_lane [MAX_ACTIONS];
  logic [8:0] response_addr [MAX_ACTIONS];
  bit response_error_bit [MAX_ACTIONS];
  logic [31:0] response_word [MAX_ACTIONS];

  // received records

  int check_mode = MODE_LOOSE;
  logic [31:0] rec [MAX_WORDS];
  longint rec_edge [MAX_WORDS];
  longint rec_seen [MAX_WORDS];
  int rec_len = 0;
  logic [3:0] rec_type;
  int events_received = 0;
  int responses_received = 0;
  longint trailer_edge [MAX_EVENTS];
  longint header_edge [MAX_EVENTS];
  longint last_word_edge = 0;

  int rx_clusters [LANES];
  logic [31:0] rx_word0 [LANES][MAX_CLUSTERS * 2];
  logic [31:0] rx_word1 [LANES][MAX_CLUSTERS * 2];
  logic [31:0] rx_status [LANES];
  string rx_order;
  int orders_checked = 0;

  int overload_skipped = 0;
  int overload_lane_missing = 0;
  int overload_clusters_dropped = 0;
  int overload_clusters_sent = 0;

  // latency records, indexed by received event
  longint first_record_seen [MAX_EVENTS];
  logic [31:0] first_record_word [MAX_EVENTS];
  bit first_record_valid [MAX_EVENTS];

  typedef struct {
    int id;
    logic [3:0] opcode;
    logic [2:0] lane;
    logic [8:0] addr;
    bit check;
    bit error;
    logic [31:0] data;
    logic [31:0] mask;
  } response_t;

  response_t response_queue[$];
  int next_response_id = 0;
  logic [31:0] response_data [int];
  int response_events_before [int];
  longint response_header_edge [int];
  bit response_error [int];

  task automatic accept_word(input logic [31:0] word, input longint seen);
    last_word_edge = edge_count;
    if (rec_len == 0) begin
      if (word[31:28] != 4'hA && word[31:28] != 4'hB) begin
        fail($sformatf("uplink word %h outside a record", word));
        return;
      end
      rec_type = word[31:28];
    end
    if (rec_len >= MAX_WORDS) begin
      fail("uplink record longer than the bench can hold");
      rec_len = 0;
      return;
    end
    rec[rec_len] = word;
    rec_edge[rec_len] = edge_count;
    rec_seen[rec_len] = seen;
    rec_len++;
    if (rec_type == 4'hB) begin
      if (rec_len == 4)
        finish_record();
    end else if (rec_len >= 3 && rec[rec_len - 2][31:28] == 4'hE) begin
      finish_record();
    end
  endtask

  task automatic finish_record();
    logic [15:0] crc;
    int length;
    length = rec_len;
    rec_len = 0;
    crc = 16'hFFFF;
    for (int i = 0; i < length - 1; i++)
      crc = crc_word(crc, rec[i]);
    if (rec[length - 2][31:16] != 16'hE000)
      fail($sformatf("count word %h has a bad top half", rec[length - 2]));
    if (rec[length - 2][15:0] != length[15:0])
      fail($sformatf("record %h: count word says %0d, record has %0d words",
                     rec[0], rec[length - 2][15:0], length));
    if (rec[length - 1][31:16] != 16'hF000)
      fail($sformatf("crc word %h has a bad top half", rec[length - 1]));
    if (rec[length - 1][15:0] != crc)
      fail($sformatf("record %h: crc %h, computed %h", rec[0], rec[length - 1][15:0], crc));
    if (rec_type == 4'hB)
      check_response();
    else
      check_event(length);
  endtask

  task automatic check_response();
    response_t expected;
    logic [31:0] header;
    logic [31:0] data;
    header = rec[0];
    data = rec[1];
    responses_received++;
    if (rec[2] != 32'hE000_0004)
      fail($sformatf("response count word %h", rec[2]));
    if (header[20] && data != 32'h0)
      fail($sformatf("refused request answered with data %h (header %h)", data, header));
    if (response_queue.size() == 0) begin
      fail($sformatf("read response %h %h without a request", header, data));
      return;
    end
    expected = response_queue.pop_front();
    response_events_before[expected.id] = events_received;
    response_header_edge[expected.id] = rec_edge[0];
    response_data[expected.id] = data;
    response_error[expected.id] = header[20];
    if (header[27:24] != expected.opcode || header[23:21] != expected.lane || header[8:0] != expected.addr) begin
      fail($sformatf("response header %h, expected opcode %0d lane %0d address %h",
                     header, expected.opcode, expected.lane, expected.addr));
      return;
    end
    if (!header[20] && expected.opcode == OP_REG_READ && data[31:16] != 16'h0)
      fail($sformatf("register read lane %0d address %h returned %h", expected.lane, expected.addr, data));
    if (expected.check) begin
      if (header[20] != expected.error)
        fail($sformatf("read opcode %0d lane %0d address %h: error bit %0d, expected %0d",
                       expected.opcode, expected.lane, expected.addr, header[20], expected.error));
      else if ((data & expected.mask) != (expected.data & expected.mask))
        fail($sformatf("read opcode %0d lane %0d address %h: data %h, expected %h (mask %h)",
                       expected.opcode, expected.lane, expected.addr, data, expected.data, expected.mask));
    end
  endtask

  task automatic check_event(input int length);
    logic [31:0] header;
    logic [6:0] mask;
    logic [15:0] trigger;
    int status_words;
    int cluster_words;
    int index;
    int lane;
    logic [31:0] word0;
    logic [31:0] word1;
    logic [31:0] status;
    int event_index;

    header = rec[0];
    mask = header[27:21];
    trigger = header[15:0];
    event_index = events_received;
    events_received++;
    if (event_index < MAX_EVENTS) begin
      header_edge[event_index] = rec_edge[0];
      trailer_edge[event_index] = rec_edge[length - 2];
      first_record_valid[event_index] = 0;
      rx_trigger[event_index] = trigger;
    end
    if (header[20:16] != 5'h0)
      fail($sformatf("event header %h has bits 20:16 set", header));
    if (mask[6])
      fail($sformatf("event header %h names lane 6", header));
    status_words = $countones(mask[LANES-1:0]);
    cluster_words = length - 3 - status_words;
    if (cluster_words < 0 || cluster_words % 2 != 0) begin
      fail($sformatf("event %h: %0d words do not fit mask %h", header, length, mask));
      return;
    end

    for (int l = 0; l < LANES; l++)
      rx_clusters[l] = 0;
    rx_order = "";
    for (int i = 0; i < cluster_words / 2; i++) begin
      word0 = rec[1 + 2 * i];
      word1 = rec[2 + 2 * i];
      lane = word0[31:29];
      if (i == 0 && event_index < MAX_EVENTS) begin
        first_record_seen[event_index] = rec_seen[1];
        first_record_word[event_index] = word0;
        first_record_valid[event_index] = 1;
      end
      if (word1[31:29] != word0[31:29] || word1[28:24] != 5'h0) begin
        fail($sformatf("trigger %h: cluster words %h %h disagree", trigger, word0, word1));
        continue;
      end
      if (lane >= LANES || !mask[lane]) begin
        fail($sformatf("trigger %h: cluster %h of lane %0d outside mask %h", trigger, word0, lane, mask));
        continue;
      end
      if (word0[20:15] == 0 || word0[20:15] > 63 || int'(word0[28:21]) + int'(word0[20:15]) > 256)
        fail($sformatf("trigger %h: cluster %h has a bad width", trigger, word0));
      if (word0[1] && word0[20:15] != 63)
        fail($sformatf("trigger %h: split cluster %h is not 63 strips wide", trigger, word0));
      if (rx_clusters[lane] > 0 && word0[28:21] <= rx_word0[lane][rx_clusters[lane] - 1][28:21])
        fail($sformatf("trigger %h: lane %0d records out of strip order (%h after %h)",
                       trigger, lane, word0, rx_word0[lane][rx_clusters[lane] - 1]));
      rx_order = {rx_order, (rx_order.len() == 0) ? "" : " ", $sformatf("%0d", lane)};
      if (rx_clusters[lane] < MAX_CLUSTERS * 2) begin
        rx_word0[lane][rx_clusters[lane]] = word0;
        rx_word1[lane][rx_clusters[lane]] = word1;
      end
      rx_clusters[lane]++;
    end

    index = 1 + cluster_words;
    if (event_index < MAX_EVENTS)
      status_seen[event_index] = rec_seen[index];
    for (int l = 0; l < LANES; l++) begin
      if (!mask[l])
        continue;
      status = rec[index];
      index++;
      rx_status[l] = status;
      if (status[31:29] != l[2:0] || status[19:16] != 4'h0) begin
        fail($sformatf("trigger %h: status word %h in the place of lane %0d", trigger, status, l));
        continue;
      end
      if (status[24] && (status[28:25] != 4'h0 || status[15:0] != 16'h0))
        fail($sformatf("trigger %h: missing status %h carries other fields", trigger, status));
      // a lane closed as missing may already have sent records, which stay in the event
      if (!status[24] && status[7:0] != ((rx_clusters[l] > 255) ? 8'd255 : 8'(rx_clusters[l])))
        fail($sformatf("trigger %h lane %0d: status %h counts %0d sent, %0d received",
                       trigger, l, status, status[7:0], rx_clusters[l]));
      if (status[28] != (status[15:8] != 8'h0))
        fail($sformatf("trigger %h lane %0d: status %h dropped flag disagrees with its count", trigger, l, status));
    end

    case (check_mode)
      MODE_STRICT: compare_strict(trigger, mask);
      MODE_OVERLOAD: compare_overload(trigger, mask);
      default: ;
    endcase
  endtask

  task automatic compare_strict(input logic [15:0] trigger, input logic [6:0] mask);
    int e;
    int mismatches;
    e = exp_next;
    if (e >= exp_count) begin
      fail($sformatf("event trigger %h mask %h beyond the %0d expected", trigger, mask, exp_count));
      return;
    end
    exp_next++;
    if (exp_order[e].len() != 0) begin
      orders_checked++;
      if (rx_order != exp_order[e])
        fail($sformatf("event %0d trigger %h: records came from lanes %s, expected %s", e, trigger, rx_order,
                       exp_order[e]));
    end
    // a swept run judges its trigger numbers once all events are in
    if ((trigger != exp_trigger[e] && !trigger_swept) || mask != exp_mask[e]) begin
      fail($sformatf("event %0d: trigger %h mask %h, expected trigger %h mask %h",
                     e, trigger, mask, exp_trigger[e], exp_mask[e]));
      return;
    end
    for (int l = 0; l < LANES; l++) begin
      if (!mask[l])
        continue;
      mismatches = 0;
      if (rx_clusters[l] != exp_clusters[e][l]) begin
        fail($sformatf("event %0d trigger %h lane %0d: %0d clusters, expected %0d",
                       e, trigger, l, rx_clusters[l], exp_clusters[e][l]));
        for (int i = 0; i < rx_clusters[l] || i < exp_clusters[e][l]; i++)
          $display("    %0d: got %h %h  expected %h %h", i,
                   (i < rx_clusters[l]) ? rx_word0[l][i] : 32'h0, (i < rx_clusters[l]) ? rx_word1[l][i] : 32'h0,
                   (i < exp_clusters[e][l]) ? exp_word0[e][l][i] : 32'h0,
                   (i < exp_clusters[e][l]) ? exp_word1[e][l][i] : 32'h0);
        mismatches++;
      end
      for (int i = 0; i < rx_clusters[l] && i < exp_clusters[e][l] && mismatches == 0; i++)
        if (rx_word0[l][i] != exp_word0[e][l][i] || rx_word1[l][i] != exp_word1[e][l][i]) begin
          fail($sformatf("event %0d trigger %h lane %0d cluster %0d: %h %h, expected %h %h",
                         e, trigger, l, i, rx_word0[l][i], rx_word1[l][i],
                         exp_word0[e][l][i], exp_word1[e][l][i]));
          mismatches++;
        end
      if (rx_status[l] != exp_status[e][l])
        fail($sformatf("event %0d trigger %h lane %0d: status %h, expected %h",
                       e, trigger, l, rx_status[l], exp_status[e][l]));
    end
  endtask

  task automatic compare_overload(input logic [15:0] trigger, input logic [6:0] mask);
    int e;
    int position;
    logic [31:0] status;
    logic [31:0] expected_status;
    e = -1;
    for (int j = exp_next; j < exp_count; j++)
      if (exp_trigger[j] == trigger) begin
        e = j;
        break;
      end
    if (e < 0) begin
      fail($sformatf("event trigger %h is not among the expected events left", trigger));
      return;
    end
    overload_skipped += e - exp_next;
    exp_next = e + 1;
    if (mask != exp_mask[e]) begin
      fail($sformatf("event trigger %h: mask %h, expected %h", trigger, mask, exp_mask[e]));
      return;
    end
    for (int l = 0; l < LANES; l++) begin
      if (!mask[l])
        continue;
      status = rx_status[l];
      expected_status = exp_status[e][l];
      // a dropped event takes a trigger number but no tag
      expected_status[23:20] = expected_status[23:20] - 4'(overload_skipped);
      if (status[23:20] != expected_status[23:20])
        fail($sformatf("event trigger %h lane %0d: tag of status %h differs from %h",
                       trigger, l, status, expected_status));
      if (status[24] && !expected_status[24]) begin
        overload_lane_missing++;
        continue;
      end
      if (status[27:24] != expected_status[27:24])
        fail($sformatf("event trigger %h lane %0d: flags of status %h differ from %h",
                       trigger, l, status, expected_status));
      if (int'(status[7:0]) + int'(status[15:8]) != exp_clusters[e][l])
        fail($sformatf("event trigger %h lane %0d: %0d sent + %0d dropped, expected %0d clusters",
                       trigger, l, status[7:0], status[15:8], exp_clusters[e][l]));
      overload_clusters_dropped += status[15:8];
      overload_clusters_sent += status[7:0];
      position = 0;
      for (int i = 0; i < rx_clusters[l]; i++) begin
        while (position < exp_clusters[e][l] &&
               (exp_word0[e][l][position] != rx_word0[l][i] || exp_word1[e][l][position] != rx_word1[l][i]))
          position++;
        if (position >= exp_clusters[e][l]) begin
          fail($sformatf("event trigger %h lane %0d: record %h %h is not one of this event's clusters in order",
                         trigger, l, rx_word0[l][i], rx_word1[l][i]));
          break;
        end
        position++;
      end
    end
  endtask

  // command source

  // a word, or an idle stretch given as minus its length
  int cmd_items[$];
  longint cmd_words_queued = 0;
  longint cmd_words_sent = 0;
  bit cmd_offering = 0;

  initial begin : command_source
    int item;
    int idle_left;
    idle_left = 0;
    forever begin
      @(posedge cmd_clk);
      if (cmd_offering && cmd_ready === 1'b1) begin
        cmd_offering = 0;
        cmd_words_sent++;
      end
      #(DRIVE_DELAY);
      if (cmd_offering)
        continue;
      if (idle_left > 0) begin
        idle_left--;
        cmd_valid = 1'b0;
      end else if (cmd_items.size() > 0) begin
        item = cmd_items.pop_front();
        if (item < 0) begin
          idle_left = -item - 1;
          cmd_valid = 1'b0;
        end else begin
          cmd_data = item[15:0];
          cmd_valid = 1'b1;
          cmd_offering = 1;
        end
      end else begin
        cmd_valid = 1'b0;
      end
    end
  end

  function automatic longint queue_word(input logic [15:0] word);
    cmd_items.push_back(int'(word));
    cmd_words_queued++;
    return cmd_words_queued;
  endfunction

  function automatic void queue_idle(input int cycles);
    if (cycles > 0)
      cmd_items.push_back(-cycles);
  endfunction

  task automatic wait_words_sent(input longint target);
    wait (cmd_words_sent >= target);
  endtask

  function automatic bit cmd_busy();
    return cmd_items.size() != 0 || cmd_offering;
  endfunction

  task automatic cmd_idle(input int cycles);
    queue_idle(cycles);
    while (cmd_items.size() != 0)
      @(posedge cmd_clk);
  endtask

  task automatic send_packet(input int words, input logic [15:0] word0, input logic [15:0] word1,
                             input logic [15:0] word2);
    longint target;
    target = queue_word(word0);
    if (words > 1)
      target = queue_word(word1);
    if (words > 2)
      target = queue_word(word2);
    wait_words_sent(target);
  endtask

  function automatic logic [15:0] command_header(input logic [3:0] opcode, input logic [2:0] lane,
                                                 input logic [8:0] addr);
    return {opcode, lane, addr};
  endfunction

  task automatic write_reg(input logic [2:0] lane, input logic [8:0] addr, input logic [15:0] value);
    send_packet(2, command_header(OP_REG_WRITE, lane, addr), value, 16'h0);
  endtask

  task automatic write_ped(input logic [2:0] lane, input logic [8:0] addr, input logic [31:0] value);
    send_packet(3, command_header(OP_PED_WRITE, lane, addr), value[15:0], value[31:16]);
  endtask

  task automatic load_trigger(input logic [15:0] header, input logic [15:0] value);
    send_packet(2, header, value, 16'h0);
  endtask

  task automatic request_read(input logic [3:0] opcode, input logic [2:0] lane, input logic [8:0] addr,
                              input bit check, input bit error, input logic [31:0] data,
                              input logic [31:0] mask, output int id);
    response_t request;
    longint target;
    id = next_response_id++;
    request.id = id;
    request.opcode = opcode;
    request.lane = lane;
    request.addr = addr;
    request.check = check;
    request.error = error;
    request.data = data;
    request.mask = mask;
    response_queue.push_back(request);
    target = queue_word(command_header(opcode, lane, addr));
    wait_words_sent(target);
  endtask

  task automatic expect_reg(input logic [2:0] lane, input logic [8:0] addr, input logic [15:0] value);
    int id;
    request_read(OP_REG_READ, lane, addr, 1, 0, {16'h0, value}, 32'hFFFF_FFFF, id);
  endtask

  task automatic expect_reg_masked(input logic [2:0] lane, input logic [8:0] addr, input logic [15:0] value,
                                   input logic [15:0] mask);
    int id;
    request_read(OP_REG_READ, lane, addr, 1, 0, {16'h0, value}, {16'hFFFF, mask}, id);
  endtask

  task automatic expect_ped(input logic [2:0] lane, input logic [8:0] addr, input logic [31:0] value);
    int id;
    request_read(OP_PED_READ, lane, addr, 1, 0, value, 32'hFFFF_FFFF, id);
  endtask

  task automatic expect_refused(input logic [3:0] opcode, input logic [2:0] lane, input logic [8:0] addr);
    int id;
    request_read(opcode, lane, addr, 1, 1, 32'h0, 32'hFFFF_FFFF, id);
  endtask

  task automatic wait_response(input int id, output logic [31:0] data, output bit error);
    int waited;
    waited = 0;
    while (!response_data.exists(id) && waited < 20000) begin
      @(posedge clk);
      waited++;
    end
    if (!response_data.exists(id)) begin
      fail($sformatf("no response to read request %0d", id));
      data = 32'hX;
      error = 1;
    end else begin
      data = response_data[id];
      error = response_error[id];
    end
  endtask

  task automatic read_now(input logic [3:0] opcode, input logic [2:0] lane, input logic [8:0] addr,
                          output logic [31:0] data, output bit error);
    int id;
    request_read(opcode, lane, addr, 0, 0, 32'h0, 32'h0, id);
    wait_response(id, data, error);
  endtask

  task automatic read_reg_now(input logic [2:0] lane, input logic [8:0] addr, output logic [15:0] value);
    logic [31:0] data;
    bit error;
    read_now(OP_REG_READ, lane, addr, data, error);
    if (error)
      fail($sformatf("register read lane %0d address %h refused", lane, addr));
    value = data[15:0];
  endtask

  task automatic drain_responses(input int limit);
    int waited;
    waited = 0;
    while ((response_queue.size() != 0 || cmd_busy()) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    repeat (50) @(posedge clk);
    if (response_queue.size() != 0)
      fail($sformatf("%0d read requests still without a response", response_queue.size()));
  endtask

  // a read round trip proves that every earlier command has been decoded
  task automatic sync_commands();
    int id;
    logic [31:0] data;
    bit error;
    request_read(OP_REG_READ, 3'd0, REG_LANE_COUNT, 1, 0, LANES, 32'hFFFF_FFFF, id);
    wait_response(id, data, error);
  endtask

  task automatic wait_port_open();
    int waited;
    waited = 0;
    while (!(rst_n && cmd_rst_n && port_open_seen) && waited < 2000) begin
      @(posedge cmd_clk);
      waited++;
    end
    if (!port_open_seen)
      fail("command port never opened after reset");
  endtask

  task automatic resume_after_reset();
    wait_port_open();
    cmd_idle(18);
  endtask

  task automatic power_up();
    // the pins start high so that the reset has a falling edge to act on
    #0.5;
    set_resets(1'b0, 1'b0);
    #(2.0 * RESET_LENGTH);
    set_resets(1'b1, 1'b1);
    repeat (6) @(posedge clk);
    init_done = 1;
    resume_after_reset();
  endtask

  // case files

  string case_name = "";
  logic [31:0] strips [MAX_LINES * LANES];
  int strip_lines = 0;
  logic [31:0] ped_case [LANES * 512];
  int setup_count = 0;
  logic [2:0] setup_lane [MAX_SETUP];
  logic [8:0] setup_addr [MAX_SETUP];
  logic [15:0] setup_value [MAX_SETUP];
  int action_count = 0;
  bit action_read [MAX_ACTIONS];
  int stall_actions = 0;
  int stall_line [MAX_ACTIONS];
  bit stall_level [MAX_ACTIONS];
  int action_cycle [MAX_ACTIONS];
  logic [2:0] action_lane [MAX_ACTIONS];
  logic [8:0] action_addr [MAX_ACTIONS];
  logic [15:0] action_value [MAX_ACTIONS];
  int event_lines = 0;
  int event_line [MAX_EVENTS];
  int load_count = 0;
  int load_line [MAX_ACTIONS];
  logic [15:0] load_value [MAX_ACTIONS];

  function automatic bit file_exists(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      return 0;
    $fclose(fd);
    return 1;
  endfunction

  // one line of expected events: event, cluster, status or end
  task automatic add_expected(input string key, input string line, inout bit in_event, output bit ok);
    int lane;
    logic [31:0] value0;
    logic [31:0] value1;
    logic [31:0] error_bit;
    logic [31:0] data_word;
    if (key == "event") begin
      if (exp_count >= MAX_EVENTS) begin
        fail("expected.txt holds more events than the bench can hold");
        ok = 0;
        return;
      end
      void'($sscanf(line, "event %h %h", value0, value1));
      exp_trigger[exp_count] = value0[15:0];
      exp_mask[exp_count] = value1[6:0];
      for (int l = 0; l < LANES; l++) begin
        exp_clusters[exp_count][l] = 0;
        exp_status[exp_count][l] = 32'hX;
      end
      exp_order[exp_count] = "";
      exp_count++;
      in_event = 1;
    end else if (key == "cluster" && in_event) begin
      void'($sscanf(line, "cluster %d %h %h", lane, value0, value1));
      if (lane < 0 || lane >= LANES || exp_clusters[exp_count - 1][lane] >= MAX_CLUSTERS)
        fail({"expected.txt line out of range: ", line});
      else begin
        exp_word0[exp_count - 1][lane][exp_clusters[exp_count - 1][lane]] = value0;
        exp_word1[exp_count - 1][lane][exp_clusters[exp_count - 1][lane]] = value1;
        exp_clusters[exp_count - 1][lane]++;
      end
    end else if (key == "status" && in_event) begin
      void'($sscanf(line, "status %d %h", lane, value0));
      if (lane >= 0 && lane < LANES)
        exp_status[exp_count - 1][lane] = value0;
    end else if (key == "order" && in_event) begin
      exp_order[exp_count - 1] = line.substr(6, line.len() - 1);
      while (exp_order[exp_count - 1].len() > 0 &&
             exp_order[exp_count - 1].getc(exp_order[exp_count - 1].len() - 1) inside {8'h0A, 8'h0D, 8'h20})
        exp_order[exp_count - 1] = exp_order[exp_count - 1].substr(0, exp_order[exp_count - 1].len() - 2);
    end else if (key == "response" && !in_event && response_count < MAX_ACTIONS) begin
      void'($sscanf(line, "response %h %h %h %h %h", value0, lane, value1, error_bit, data_word));
      response_after[response_count] = exp_count - 1;
      response_opcode[response_count] = value0[3:0];
      response_lane[response_count] = lane[2:0];
      response_addr[response_count] = value1[8:0];
      response_error_bit[response_count] = error_bit[0];
      response_word[response_count] = data_word;
      response_count++;
    end else if (key == "end") begin
      in_event = 0;
    end else begin
      fail({"expected line not understood: ", line});
    end
    ok = 1;
  endtask

  task automatic load_case(input string name);
    string path;
    string line;
    string key;
    int fd;
    int count;
    int lane;
    int cycle;
    logic [31:0] value0;
    logic [31:0] value1;
    logic [31:0] value2;
    bit in_event;
    bit parsed;
    int last_first;

    case_name = name;
    path = {case_root, name, "/"};
    if (!file_exists({path, "strips.hex"}) || !file_exists({path, "pedestal.hex"}) ||
        !file_exists({path, "setup.txt"}) || !file_exists({path, "expected.txt"})) begin
      fail({"case files missing under ", path});
      finish_bench();
    end

    for (int i = 0; i < MAX_LINES * LANES; i++)
      strips[i] = 32'hFFFF_FFFF;
    $readmemh({path, "strips.hex"}, strips);
    strip_lines = 0;
    while (strip_lines < MAX_LINES && strips[strip_lines * LANES] !== 32'hFFFF_FFFF)
      strip_lines++;
    for (int i = 0; i < LANES * 512; i++)
      ped_case[i] = 32'hX;
    $readmemh({path, "pedestal.hex"}, ped_case);
    for (int i = 0; i < LANES * 512; i++)
      if ($isunknown(ped_case[i])) begin
        fail($sformatf("%spedestal.hex has no word %0d", path, i));
        break;
      end

    setup_count = 0;
    fd = $fopen({path, "setup.txt"}, "r");
    while (!$feof(fd) && setup_count < MAX_SETUP) begin
      line = "";
      void'($fgets(line, fd));
      if (line.len() == 0 || line.substr(0, 0) == "#")
        continue;
      count = $sscanf(line, "%h %h %h", value0, value1, value2);
      if (count != 3)
        continue;
      setup_lane[setup_count] = value0[2:0];
      setup_addr[setup_count] = value1[8:0];
      setup_value[setup_count] = value2[15:0];
      setup_count++;
    end
    $fclose(fd);

    action_count = 0;
    stall_actions = 0;
    load_count = 0;
    response_count = 0;
    fd = $fopen({path, "actions.txt"}, "r");
    if (fd != 0) begin
      while (!$feof(fd) && action_count < MAX_ACTIONS) begin
        line = "";
        void'($fgets(line, fd));
        if (line.len() == 0 || line.substr(0, 0) == "#")
          continue;
        key = "";
        count = $sscanf(line, "%d %s", cycle, key);
        if (count == 2 && (key == "stall" || key == "release")) begin
          if (stall_actions < MAX_ACTIONS) begin
            stall_line[stall_actions] = cycle;
            stall_level[stall_actions] = key == "release";
            stall_actions++;
          end
          continue;
        end
        if (key == "load") begin
          if ($sscanf(line, "%d load %h", cycle, value0) != 2 || load_count >= MAX_ACTIONS)
            fail({"actions.txt line not understood: ", line});
          else begin
            load_line[load_count] = cycle;
            load_value[load_count] = value0[15:0];
            load_count++;
          end
          continue;
        end
        if (key == "write")
          count = $sscanf(line, "%d write %h %h %h", cycle, value0, value1, value2);
        else if (key == "read")
          count = $sscanf(line, "%d read %h %h", cycle, value0, value1) + 1;
        if (count != 4) begin
          fail({"actions.txt line not understood: ", line});
          continue;
        end
        action_cycle[action_count] = cycle;
        action_read[action_count] = key == "read";
        action_lane[action_count] = value0[2:0];
        action_addr[action_count] = value1[8:0];
        action_value[action_count] = value2[15:0];
        action_count++;
      end
      $fclose(fd);
    end

    exp_count = 0;
    in_event = 0;
    fd = $fopen({path, "expected.txt"}, "r");
    while (!$feof(fd)) begin
      line = "";
      void'($fgets(line, fd));
      if (line.len() == 0 || line.substr(0, 0) == "#")
        continue;
      key = "";
      void'($sscanf(line, "%s", key));
      add_expected(key, line, in_event, parsed);
      if (!parsed)
        break;
    end
    $fclose(fd);
    for (int e = 0; e < exp_count; e++)
      for (int l = 0; l < LANES; l++)
        if (exp_mask[e][l] && $isunknown(exp_status[e][l]))
          fail($sformatf("expected.txt event %0d has no status for lane %0d", e, l));

    // event starts in the stimulus: a first with no other first in the 128 lines before
    event_lines = 0;
    last_first = -1000;
    for (int k = 0; k < strip_lines; k++) begin
      bit any_first;
      any_first = 0;
      for (int l = 0; l < LANES; l++)
        if (strips[k * LANES + l][29] && strips[k * LANES + l][28])
          any_first = 1;
      if (any_first) begin
        if (k - last_first > 128 && event_lines < MAX_EVENTS) begin
          event_line[event_lines] = k;
          event_lines++;
        end
        last_first = k;
      end
    end
    note($sformatf("case %s: %0d strip lines, %0d setup writes, %0d actions, %0d events expected",
                   name, strip_lines, setup_count, action_count, exp_count));
  endtask

  task automatic load_pedestals();
    for (int l = 0; l < LANES; l++)
      for (int a = 0; a < 512; a++)
        write_ped(l[2:0], a[8:0], ped_case[l * 512 + a]);
  endtask

  task automatic send_setup();
    for (int i = 0; i < setup_count; i++)
      write_reg(setup_lane[i], setup_addr[i], setup_value[i]);
  endtask

  task automatic configure_case();
    load_pedestals();
    send_setup();
    sync_commands();
  endtask

  // strip stimulus

  int stim_line = -1;
  bit stim_abort = 0;
  bit stim_running = 0;
  int gap_count = 0;
  int gap_line [8];
  int gap_length [8];
  int mute_from [LANES];
  int mute_to [LANES];
  longint line_edge [MAX_LINES];
  int lane_event [LANES];
  int lane_index [LANES];
  longint chip_end [LANES][MAX_EVENTS][4];

  task automatic drive_idle();
    lane_valid = '0;
    lane_first = '0;
  endtask

  // every input changes one DRIVE_DELAY after the edge, clear of clocks that pass through cells in the design
  task automatic next_drive_point();
    @(posedge clk);
    #(DRIVE_DELAY);
  endtask

  task automatic clear_stimulus_options();
    gap_count = 0;
    for (int l = 0; l < LANES; l++) begin
      mute_from[l] = 0;
      mute_to[l] = 0;
    end
  endtask

  task automatic track_strip(input int lane, input bit valid, input bit first);
    if (!valid)
      return;
    if (first) begin
      lane_event[lane]++;
      lane_index[lane] = 0;
    end else begin
      lane_index[lane]++;
    end
    if (lane_event[lane] >= 0 && lane_event[lane] < MAX_EVENTS && lane_index[lane] < 256 &&
        lane_index[lane] % 64 == 63)
      chip_end[lane][lane_event[lane]][lane_index[lane] / 64] = edge_count;
  endtask

  task automatic drive_line(input int line);
    logic [LANES-1:0] valid;
    logic [LANES-1:0] first;
    logic [LANES*14-1:0] high;
    logic [LANES*14-1:0] low;
    logic [31:0] field;
    for (int l = 0; l < LANES; l++) begin
      field = strips[line * LANES + l];
      valid[l] = field[29] && !(line >= mute_from[l] && line < mute_to[l]);
      first[l] = field[28] && valid[l];
      high[l * 14 +: 14] = field[13:0];
      low[l * 14 +: 14] = field[27:14];
      track_strip(l, valid[l], first[l]);
    end
    lane_valid = valid;
    lane_first = first;
    lane_high = high;
    lane_low = low;
    line_edge[line] = edge_count;
  endtask

  task automatic begin_stimulus();
    stim_running = 1;
    stim_line = -1;
    for (int l = 0; l < LANES; l++) begin
      lane_event[l] = -1;
      lane_index[l] = 0;
      for (int e = 0; e < MAX_EVENTS; e++)
        for (int c = 0; c < 4; c++)
          chip_end[l][e][c] = -1;
    end
  endtask

  task automatic play_line(input int line);
    next_drive_point();
    stim_line = line;
    drive_line(line);
  endtask

  task automatic end_stimulus();
    next_drive_point();
    drive_idle();
    stim_line = MAX_LINES;
    stim_running = 0;
  endtask

  task automatic play(input int from, input int to);
    begin_stimulus();
    for (int line = from; line < to && !stim_abort; line++) begin
      for (int g = 0; g < gap_count; g++)
        if (gap_line[g] == line)
          repeat (gap_length[g]) begin
            next_drive_point();
            drive_idle();
          end
      play_line(line);
    end
    end_stimulus();
  endtask

  function automatic int firsts_in_line(input int line);
    int count;
    count = 0;
    for (int l = 0; l < LANES; l++)
      if (strips[line * LANES + l][29] && strips[line * LANES + l][28])
        count++;
    return count;
  endfunction

  function automatic bit line_idle(input int line);
    for (int l = 0; l < LANES; l++)
      if (strips[line * LANES + l][29])
        return 0;
    return 1;
  endfunction

  int action_id [MAX_ACTIONS];
  longint action_accept_edge [MAX_ACTIONS];
  int broadcast_meetings = 0;

  // a broadcast meets running lanes when some enabled lane is inside an event and some other lane is idle
  task automatic note_broadcast_meeting(input int action);
    int running;
    int idle;
    running = 0;
    idle = 0;
    for (int l = 0; l < LANES; l++) begin
      if (lane_valid[l] && lane_event[l] >= 0 && lane_index[l] >= 1 && lane_index[l] <= 200)
        running++;
      else if (!lane_valid[l])
        idle++;
    end
    note($sformatf("broadcast write %0d accepted with %0d lanes inside an event and %0d idle", action, running,
                   idle));
    if (running > 0 && idle > 0)
      broadcast_meetings++;
  endtask

  task automatic run_actions();
    int reads;
    reads = 0;
    for (int i = 0; i < action_count; i++) begin
      while (stim_line < action_cycle[i])
        @(posedge clk);
      if (action_read[i]) begin
        if (reads >= response_count) begin
          fail("actions.txt has a read without a response in expected.txt");
          continue;
        end
        request_read(OP_REG_READ, action_lane[i], action_addr[i], 1, response_error_bit[reads],
                     response_word[reads], 32'hFFFF_FFFF, action_id[i]);
        reads++;
      end else begin
        write_reg(action_lane[i], action_addr[i], action_value[i]);
        if (action_lane[i] == 3'd7)
          note_broadcast_meeting(i);
      end
      action_accept_edge[i] = edge_count;
    end
  endtask

  task automatic drive_stall_actions();
    for (int i = 0; i < stall_actions; i++) begin
      while (stim_line < stall_line[i])
        next_drive_point();
      up_ready = stall_level[i];
    end
  endtask

  task automatic start_actions();
    fork
      run_actions();
    join_none
  endtask

  task automatic reset_scoreboard();
    trigger_swept = 0;
    exp_next = 0;
    events_received = 0;
    rec_len = 0;
  endtask

  task automatic wait_events(input int limit);
    int waited;
    waited = 0;
    while ((stim_running || exp_next < exp_count) && waited < limit) begin
      @(posedge clk);
      if (!stim_running)
        waited++;
    end
    if (exp_next < exp_count)
      fail($sformatf("case %s: %0d of %0d expected events arrived", case_name, exp_next, exp_count));
  endtask

  task automatic wait_quiet(input int quiet_cycles, input int limit);
    int waited;
    waited = 0;
    while ((stim_running || edge_count - last_word_edge < quiet_cycles || rec_len != 0) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
  endtask

  task automatic check_clean_counters();
    drain_responses(5000);
    expect_reg(3'd0, REG_EVENTS_DROPPED, 16'h0);
    expect_reg(3'd0, REG_COMMAND_ERRORS, 16'h0);
    for (int l = 0; l < LANES; l++)
      expect_reg(l[2:0], REG_ACCESS_DROPS, 16'h0);
    drain_responses(5000);
  endtask

  task automatic check_reset_values();
    expect_reg(3'd0, REG_TRIGGER, 16'h0);
    expect_reg(3'd0, REG_COMMAND_ERRORS, 16'h0);
    expect_reg(3'd0, REG_EVENTS_DROPPED, 16'h0);
    expect_reg(3'd0, REG_LANE_COUNT, LANES);
    for (int l = 0; l < LANES; l++) begin
      expect_reg(l[2:0], REG_CONTROL, 16'h0);
      expect_reg(l[2:0], REG_HIT_THRESHOLD, 16'd200);
      expect_reg(l[2:0], REG_MIN_COUNT, 16'd16);
      expect_reg(l[2:0], REG_FACTORS, 16'h060A);
      expect_reg(l[2:0], REG_STATUS, 16'h0002);
      expect_reg(l[2:0], REG_ACCESS_DROPS, 16'h0);
    end
    drain_responses(5000);
  endtask

  task automatic run_case_strict(input string name);
    load_case(name);
    check_mode = MODE_STRICT;
    reset_scoreboard();
    configure_case();
    start_actions();
    play(0, strip_lines);
    wait_events(12000);
    check_clean_counters();
  endtask

  // workload: rated occupancy and the throughput figure

  task automatic test_workload();
    string spacing;
    real mean;
    longint interval;
    longint worst;
    run_case_strict("workload");
    if (events_received < 4 || events_received > MAX_EVENTS) begin
      fail("too few events for the throughput figure");
      return;
    end
    worst = 0;
    spacing = "";
    for (int e = 2; e < events_received; e++) begin
      interval = trailer_edge[e] - trailer_edge[e - 1];
      spacing = {spacing, $sformatf(" %0d", interval)};
      if (interval > worst)
        worst = interval;
    end
    mean = real'(trailer_edge[events_received - 1] - trailer_edge[1]) / real'(events_received - 2);
    note($sformatf("trailer spacing over events 1 to %0d:%s", events_received - 1, spacing));
    note($sformatf("trailer spacing mean %0.3f, worst %0d cycles", mean, worst));
    $display("FIGURE event_cycles %0.2f", mean);
    if (mean > 257.0)
      fail($sformatf("mean trailer spacing %0.3f cycles is above 257", mean));
    expect_case_reads();
  endtask

  task automatic test_basic();
    run_case_strict("basic");
  endtask

  task automatic test_firsts();
    run_case_strict("firsts");
  endtask

  // corner: arithmetic corners, latency bound and trigger load

  task automatic test_corner();
    logic [15:0] loaded;
    bit trigger_action;
    int checked;
    int skipped;
    int lane;
    int chip;
    int last_strip;
    longint deadline;
    longint latency;

    load_case("corner");
    check_mode = MODE_STRICT;
    reset_scoreboard();
    configure_case();

    trigger_action = 0;
    for (int i = 0; i < action_count; i++)
      if (action_addr[i] == REG_TRIGGER)
        trigger_action = 1;
    if (!trigger_action && exp_count > 0) begin
      // the load wraps the 16-bit trigger number within the case
      loaded = 16'hFFFE;
      for (int e = exp_count - 1; e >= 0; e--)
        exp_trigger[e] = loaded + (exp_trigger[e] - exp_trigger[0]);
      load_trigger(command_header(OP_TRIGGER_LOAD, 3'd7, 9'h1FF), loaded);
      expect_reg(3'd0, REG_TRIGGER, loaded);
      drain_responses(5000);
    end else begin
      fail("corner case writes TRIGGER itself, so the trigger load is not tested");
    end

    start_actions();
    play(0, strip_lines);
    wait_events(12000);
    check_clean_counters();

    // the bound is taken from the chip's last strip, extended by one cycle for each strip that the
    // merge must pass before the cluster can close
    checked = 0;
    skipped = 0;
    for (int e = 0; e < events_received && e < MAX_EVENTS; e++) begin
      if (!first_record_valid[e]) begin
        skipped++;
        continue;
      end
      lane = first_record_word[e][31:29];
      chip = first_record_word[e][28:21] / 64;
      last_strip = int'(first_record_word[e][28:21]) + int'(first_record_word[e][20:15]) - 1;
      if (last_strip / 64 != chip || (last_strip % 64 == 63 && chip != 3) || lane >= LANES) begin
        skipped++;
        continue;
      end
      if (chip_end[lane][e][chip] < 0 || header_edge[e] > chip_end[lane][e][chip]) begin
        skipped++;
        continue;
      end
      latency = first_record_seen[e] - chip_end[lane][e][chip];
      deadline = 40 + (last_strip % 64);
      note($sformatf("event %0d: first record %h on up_data %0d cycles after the last strip of chip %0d (bound %0d)",
                     e, first_record_word[e], latency, chip, deadline));
      if (latency > deadline)
        fail($sformatf("event %0d: record %h came %0d cycles after its chip's last strip, bound %0d",
                       e, first_record_word[e], latency, deadline));
      checked++;
    end
    note($sformatf("latency checked on %0d events, %0d not applicable", checked, skipped));
    if (checked == 0)
      fail("no event gave a record to check the latency bound on");
  endtask

  // overload: drops and long uplink stalls

  int stall_from [4];
  int stall_to [4];
  int stall_count = 0;
  bit ready_random = 0;
  bit ready_running = 0;

  longint stall_end_edge = 0;

  task automatic drive_ready();
    longint start;
    longint now;
    bit stalled;
    start = edge_count;
    stall_end_edge = start;
    for (int s = 0; s < stall_count; s++)
      if (start + stall_to[s] > stall_end_edge)
        stall_end_edge = start + stall_to[s];
    ready_running = 1;
    while (ready_running) begin
      next_drive_point();
      now = edge_count - start;
      stalled = 0;
      for (int s = 0; s < stall_count; s++)
        if (now >= stall_from[s] && now < stall_to[s])
          stalled = 1;
      if (!stalled && ready_random)
        stalled = random_below(4) == 0;
      up_ready = !stalled;
    end
    up_ready = 1'b1;
  endtask

  task automatic test_overload();
    logic [15:0] dropped;
    logic [15:0] trigger_step;
    int missing;
    int expected_total;
    int passes;
    int events_per_pass;
    int pass_cycles;
    load_case("overload");
    check_mode = MODE_OVERLOAD;
    reset_scoreboard();
    overload_skipped = 0;
    configure_case();

    // the case is played several times over, so the stalls can fill the queue of four events
    passes = MAX_EVENTS / exp_count;
    if (passes > 4)
      passes = 4;
    events_per_pass = exp_count;
    trigger_step = exp_trigger[events_per_pass - 1] - exp_trigger[0] + 16'd1;
    for (int p = 1; p < passes; p++)
      for (int e = 0; e < events_per_pass; e++) begin
        int copy;
        copy = p * events_per_pass + e;
        exp_trigger[copy] = exp_trigger[e] + 16'(p) * trigger_step;
        exp_mask[copy] = exp_mask[e];
        for (int l = 0; l < LANES; l++) begin
          exp_status[copy][l] = exp_status[e][l];
          exp_status[copy][l][23:20] = exp_status[e][l][23:20] + 4'(p * events_per_pass);
          exp_clusters[copy][l] = exp_clusters[e][l];
          for (int i = 0; i < exp_clusters[e][l]; i++) begin
            exp_word0[copy][l][i] = exp_word0[e][l][i];
            exp_word1[copy][l][i] = exp_word1[e][l][i];
          end
        end
      end
    exp_count = passes * events_per_pass;
    pass_cycles = strip_lines + 100;

    // the first hold starts where the case states it, since the model places lane 2's drops from it
    stall_count = 2;
    if (stall_actions != 2 || stall_level[0] || event_lines < 2 || stall_line[0] <= event_line[1]) begin
      fail("overload case does not state one hold inside its second event");
      return;
    end
    stall_from[0] = stall_line[0];
    stall_to[0] = stall_from[0] + 2000;
    stall_from[1] = passes * pass_cycles * 4 / 5;
    stall_to[1] = stall_from[1] + 2500;
    ready_random = 1;
    note($sformatf("overload: %0d passes of %0d events, uplink stalls of 2000 and 2500 cycles", passes,
                   events_per_pass));
    fork
      drive_ready();
    join_none
    for (int p = 0; p < passes; p++) begin
      play(0, strip_lines);
      repeat (pass_cycles - strip_lines - 1)
        next_drive_point();
    end
    while (edge_count < stall_end_edge)
      @(posedge clk);
    wait_quiet(3000, 40000);
    ready_running = 0;
    repeat (4) @(posedge clk);
    ready_random = 0;

    missing = overload_skipped + (exp_count - exp_next);
    read_reg_now(3'd0, REG_EVENTS_DROPPED, dropped);
    expected_total = 0;
    for (int e = 0; e < exp_count; e++)
      for (int l = 0; l < LANES; l++)
        if (exp_mask[e][l])
          expected_total += exp_clusters[e][l];
    note($sformatf("overload: %0d of %0d events sent, %0d dropped whole, EVENTS_DROPPED %0d",
                   events_received, exp_count, missing, dropped));
    note($sformatf("overload: %0d clusters sent, %0d dropped in lanes, %0d lane statuses missing, %0d expected in all",
                   overload_clusters_sent, overload_clusters_dropped, overload_lane_missing, expected_total));
    if (dropped != missing[15:0])
      fail($sformatf("EVENTS_DROPPED is %0d, %0d trigger numbers are missing", dropped, missing));
    if (missing == 0)
      fail("the uplink stalls dropped no event, so the event drop was not exercised");
    if (overload_clusters_dropped == 0)
      fail("no cluster was dropped, so the record FIFO overflow was not exercised");
    if (rec_len != 0)
      fail("an event record was left unfinished");
    expect_case_reads();
  endtask

  // config: memories and registers over the command port

  function automatic logic [31:0] ped_pattern(input int lane, input int addr);
    logic [31:0] value;
    value = 32'h9E37_79B9 * (lane * 512 + addr + 1);
    return {lane[2:0], addr[8:0], value[19:0] ^ value[31:12]};
  endfunction

  logic [31:0] ped_shadow [LANES * 512];
  localparam logic [8:0] SCAN_ADDR [4] = '{9'd2, 9'd3, 9'd300, 9'd509};

  task automatic play_lane_events(input int lane, input int events, input int gap);
    logic [LANES-1:0] valid;
    logic [LANES-1:0] first;
    stim_running = 1;
    for (int e = 0; e < events && !stim_abort; e++) begin
      for (int s = 0; s < 256 && !stim_abort; s++) begin
        next_drive_point();
        valid = '0;
        first = '0;
        valid[lane] = 1'b1;
        first[lane] = (s == 0);
        lane_valid = valid;
        lane_first = first;
        lane_high[lane * 14 +: 14] = 14'(2000 + random_below(64) + ((s % 37 == 5) ? 3000 : 0));
        lane_low[lane * 14 +: 14] = 14'(1500 + random_below(16) + ((s % 37 == 5) ? 150 : 0));
      end
      repeat (gap) begin
        next_drive_point();
        drive_idle();
      end
    end
    next_drive_point();
    drive_idle();
    stim_running = 0;
  endtask

  task automatic wait_drained(input int lane, input int limit, input bit overflow = 0);
    logic [15:0] status;
    int waited;
    waited = 0;
    status = 16'h0;
    while (waited < limit) begin
      read_reg_now(lane[2:0], REG_STATUS, status);
      if (status[15:4] != 12'h0 || status[3] != overflow)
        fail($sformatf("lane %0d STATUS %h while waiting for the drain, OVERFLOW expected %0d", lane, status,
                       overflow));
      if (status[1] && !status[0])
        break;
      repeat (100) @(posedge clk);
      waited += 100;
    end
    if (!(status[1] && !status[0]))
      fail($sformatf("lane %0d not drained after %0d cycles (STATUS %h)", lane, limit, status));
  endtask

  task automatic test_config();
    logic [15:0] errors_before;
    logic [15:0] errors_after;
    logic [15:0] value;
    int refused_reads;
    int addr;
    logic [31:0] broadcast;
    logic [15:0] hit;
    logic [15:0] hit_shadow [LANES];
    logic [15:0] factors_shadow [LANES];
    int drops [LANES];
    longint waits;

    check_mode = MODE_LOOSE;

    // reset values and unlisted addresses
    check_reset_values();
    expect_reg(3'd0, 9'h006, 16'h0);
    expect_reg(3'd5, 9'h0FF, 16'h0);
    expect_reg(3'd2, 9'h104, 16'h0);
    expect_reg(3'd0, 9'h1FF, 16'h0);

    // every pedestal word of every lane
    for (int l = 0; l < LANES; l++)
      for (int a = 0; a < 512; a++) begin
        ped_shadow[l * 512 + a] = ped_pattern(l, a);
        write_ped(l[2:0], a[8:0], ped_shadow[l * 512 + a]);
      end
    for (int l = 0; l < LANES; l++)
      for (int a = 0; a < 512; a++)
        expect_ped(l[2:0], a[8:0], ped_shadow[l * 512 + a]);
    drain_responses(20000);
    note("pedestal memories written and read back");

    // broadcast pedestal writes
    for (int i = 0; i < 12; i++) begin
      addr = (i < 4) ? ((i == 0) ? 0 : (i == 1) ? 1 : (i == 2) ? 510 : 511) : int'(random_below(512));
      broadcast = random32();
      write_ped(3'd7, addr[8:0], broadcast);
      for (int l = 0; l < LANES; l++) begin
        ped_shadow[l * 512 + addr] = broadcast;
        expect_ped(l[2:0], addr[8:0], broadcast);
      end
    end
    drain_responses(5000);

    // a pedestal write while scan_mode is high must not reach any SRAM
    next_drive_point();
    scan_mode = 1'b1;
    for (int i = 0; i < 4; i++)
      write_ped(3'd7, SCAN_ADDR[i], ~ped_shadow[SCAN_ADDR[i]]);
    sync_commands();
    next_drive_point();
    scan_mode = 1'b0;
    for (int i = 0; i < 4; i++)
      for (int l = 0; l < LANES; l++)
        expect_ped(l[2:0], SCAN_ADDR[i], ped_shadow[l * 512 + SCAN_ADDR[i]]);
    drain_responses(5000);
    note("pedestal words kept over broadcast writes with scan_mode high");

    // Command FIFO filled behind a held uplink, once at each parity of its read pointer. Every word of
    // a round differs from the others, so that a word written over an unread one shows.
    for (int round = 0; round < 2; round++) begin
      waits = cmd_waits;
      next_drive_point();
      up_ready = 1'b0;
      fork
        begin
          repeat (400) @(posedge clk);
          next_drive_point();
          up_ready = 1'b1;
        end
      join_none
      expect_reg(3'd0, REG_LANE_COUNT, LANES);
      expect_reg(3'd0, REG_EVENTS_DROPPED, 16'h0);
      expect_reg(3'd1, REG_ACCESS_DROPS, 16'h0);
      expect_reg(3'd2, REG_CONTROL, 16'h0);
      for (int l = 0; l < LANES; l++)
        write_reg(l[2:0], REG_HIT_THRESHOLD, 16'h0A00 + 16'(16 * round + l));
      for (int l = 0; l < LANES; l++)
        expect_reg(l[2:0], REG_HIT_THRESHOLD, 16'h0A00 + 16'(16 * round + l));
      expect_reg(3'd0, REG_COMMAND_ERRORS, 16'h0);
      drain_responses(5000);
      if (cmd_waits == waits)
        fail("the command FIFO never filled while the uplink was held");
    end
    note("command FIFO filled twice behind a held uplink");

    // lane registers: distinct values, field masks, read-only and unlisted addresses
    for (int l = 0; l < LANES; l++) begin
      write_reg(l[2:0], REG_HIT_THRESHOLD, 16'h2A5A ^ 16'(l * 16'h0111));
      write_reg(l[2:0], REG_MIN_COUNT, 16'(5 + 17 * l));
      write_reg(l[2:0], REG_FACTORS, 16'h1503 + 16'(l * 16'h0101));
      write_reg(l[2:0], REG_STATUS, 16'hFFFF);
      write_reg(l[2:0], REG_ACCESS_DROPS, 16'h1234);
      write_reg(l[2:0], 9'h006, 16'hFFFF);
    end
    for (int l = 0; l < LANES; l++) begin
      expect_reg(l[2:0], REG_HIT_THRESHOLD, (16'h2A5A ^ 16'(l * 16'h0111)) & 16'h3FFF);
      expect_reg(l[2:0], REG_MIN_COUNT, 16'(5 + 17 * l) & 16'h007F);
      expect_reg(l[2:0], REG_FACTORS, (16'h1503 + 16'(l * 16'h0101)) & 16'h1F1F);
      expect_reg(l[2:0], REG_STATUS, 16'h0002);
      expect_reg(l[2:0], REG_ACCESS_DROPS, 16'h0);
      expect_reg(l[2:0], 9'h006, 16'h0);
      expect_reg(l[2:0], REG_CONTROL, 16'h0);
    end
    write_reg(3'd4, REG_HIT_THRESHOLD, 16'hFFFF);
    write_reg(3'd4, REG_MIN_COUNT, 16'hFFFF);
    write_reg(3'd4, REG_FACTORS, 16'hFFFF);
    write_reg(3'd4, REG_CONTROL, 16'hFFFE);
    expect_reg(3'd4, REG_HIT_THRESHOLD, 16'h3FFF);
    expect_reg(3'd4, REG_MIN_COUNT, 16'h007F);
    expect_reg(3'd4, REG_FACTORS, 16'h1F1F);
    expect_reg(3'd4, REG_CONTROL, 16'h0000);
    write_reg(3'd7, REG_MIN_COUNT, 16'h0033);
    for (int l = 0; l < LANES; l++)
      expect_reg(l[2:0], REG_MIN_COUNT, 16'h0033);

    // global registers
    write_reg(3'd0, REG_TRIGGER, 16'hBEEF);
    expect_reg(3'd0, REG_TRIGGER, 16'hBEEF);
    load_trigger(command_header(OP_TRIGGER_LOAD, 3'd7, 9'h1FF), 16'h1357);
    expect_reg(3'd3, REG_TRIGGER, 16'h1357);
    write_reg(3'd6, REG_TRIGGER, 16'h2468);
    expect_reg(3'd6, REG_TRIGGER, 16'h2468);
    write_reg(3'd0, REG_LANE_COUNT, 16'h0001);
    write_reg(3'd0, REG_EVENTS_DROPPED, 16'h0005);
    write_reg(3'd0, REG_COMMAND_ERRORS, 16'h0007);
    expect_reg(3'd0, REG_LANE_COUNT, LANES);
    expect_reg(3'd0, REG_EVENTS_DROPPED, 16'h0);
    expect_reg(3'd0, REG_COMMAND_ERRORS, 16'h0);
    drain_responses(5000);

    // headers with unused opcodes, each followed by a read to prove the framing
    for (int op = 0; op < 16; op++) begin
      if (op >= 1 && op <= 5)
        continue;
      send_packet(1, command_header(op[3:0], 3'd1, 9'h002), 16'h0, 16'h0);
      expect_reg(3'd1, REG_MIN_COUNT, 16'h0033);
    end
    expect_reg(3'd0, REG_COMMAND_ERRORS, 16'd11);

    // lane code 6 is refused for lane requests
    write_reg(3'd6, REG_HIT_THRESHOLD, 16'h0777);
    write_ped(3'd6, 9'd5, 32'h0BAD_0BAD);
    expect_reg(3'd0, REG_COMMAND_ERRORS, 16'd13);
    for (int l = 0; l < LANES; l++)
      expect_ped(l[2:0], 9'd5, ped_shadow[l * 512 + 5]);
    drain_responses(5000);
    for (int l = 0; l < LANES; l++) begin
      read_reg_now(l[2:0], REG_HIT_THRESHOLD, value);
      if (value == 16'h0777)
        fail($sformatf("register write with lane code 6 reached lane %0d", l));
    end

    // refused reads answer with the error bit
    read_reg_now(3'd0, REG_COMMAND_ERRORS, errors_before);
    expect_refused(OP_REG_READ, 3'd6, REG_HIT_THRESHOLD);
    expect_refused(OP_REG_READ, 3'd7, REG_HIT_THRESHOLD);
    expect_refused(OP_PED_READ, 3'd6, 9'd7);
    expect_refused(OP_PED_READ, 3'd7, 9'd7);
    refused_reads = 4;
    read_reg_now(3'd0, REG_COMMAND_ERRORS, errors_after);
    note($sformatf("refused reads moved COMMAND_ERRORS from %0d to %0d", errors_before, errors_after));
    if (errors_after != errors_before && errors_after != errors_before + refused_reads)
      fail($sformatf("COMMAND_ERRORS went from %0d to %0d over %0d refused reads",
                     errors_before, errors_after, refused_reads));

    // every lane in turn runs and refuses configuration, while a broadcast reaches the others
    for (int l = 0; l < LANES; l++) begin
      hit_shadow[l] = (l == 4) ? 16'h3FFF : (16'h2A5A ^ 16'(l * 16'h0111)) & 16'h3FFF;
      factors_shadow[l] = (l == 4) ? 16'h1F1F : (16'h1503 + 16'(l * 16'h0101)) & 16'h1F1F;
      drops[l] = 0;
    end
    read_reg_now(3'd0, REG_COMMAND_ERRORS, errors_before);
    for (int busy = 0; busy < LANES; busy++) begin
      write_reg(busy[2:0], REG_CONTROL, 16'h0001);
      expect_reg(busy[2:0], REG_CONTROL, 16'h0001);
      drain_responses(5000);
      fork
        play_lane_events(busy, 2, 0);
      join_none
      repeat (60) @(posedge clk);

      expect_reg_masked(busy[2:0], REG_STATUS, 16'h0001, 16'h000B);
      write_ped(busy[2:0], 9'd40, 32'h1111_2222 + busy);
      expect_refused(OP_PED_READ, busy[2:0], 9'd40);
      write_reg(busy[2:0], REG_HIT_THRESHOLD, 16'h0123);
      write_reg(busy[2:0], REG_MIN_COUNT, 16'h0001);
      write_reg(busy[2:0], REG_FACTORS, 16'h0101);
      expect_reg(busy[2:0], REG_HIT_THRESHOLD, hit_shadow[busy]);
      expect_reg(busy[2:0], REG_MIN_COUNT, 16'h0033);
      expect_reg(busy[2:0], REG_FACTORS, factors_shadow[busy]);
      expect_reg(busy[2:0], REG_ACCESS_DROPS, 16'd5);

      broadcast = random32();
      hit = 16'h0240 + 16'(busy);
      write_ped(3'd7, 9'd41, broadcast);
      write_reg(3'd7, REG_HIT_THRESHOLD, hit);
      for (int l = 0; l < LANES; l++) begin
        if (l == busy) begin
          expect_refused(OP_PED_READ, busy[2:0], 9'd41);
          expect_reg(busy[2:0], REG_HIT_THRESHOLD, hit_shadow[busy]);
        end else begin
          ped_shadow[l * 512 + 41] = broadcast;
          hit_shadow[l] = hit;
          expect_ped(l[2:0], 9'd41, broadcast);
          expect_reg(l[2:0], REG_HIT_THRESHOLD, hit);
          expect_reg(l[2:0], REG_ACCESS_DROPS, 16'(drops[l]));
        end
      end
      drops[busy] = 8;
      expect_reg(busy[2:0], REG_ACCESS_DROPS, 16'(drops[busy]));
      drain_responses(5000);

      // once disabled and drained the lane takes configuration again
      write_reg(busy[2:0], REG_CONTROL, 16'h0000);
      wait (!stim_running);
      wait_drained(busy, 4000);
      expect_ped(busy[2:0], 9'd40, ped_shadow[busy * 512 + 40]);
      expect_ped(busy[2:0], 9'd41, ped_shadow[busy * 512 + 41]);
      ped_shadow[busy * 512 + 40] = 32'h1111_2222 + busy;
      hit_shadow[busy] = 16'h0123;
      write_ped(busy[2:0], 9'd40, ped_shadow[busy * 512 + 40]);
      write_reg(busy[2:0], REG_HIT_THRESHOLD, hit_shadow[busy]);
      expect_ped(busy[2:0], 9'd40, ped_shadow[busy * 512 + 40]);
      expect_reg(busy[2:0], REG_HIT_THRESHOLD, hit_shadow[busy]);
      expect_reg(busy[2:0], REG_ACCESS_DROPS, 16'(drops[busy]));
      drain_responses(10000);
    end
    read_reg_now(3'd0, REG_COMMAND_ERRORS, errors_after);
    note($sformatf("refusals to the running lanes moved COMMAND_ERRORS from %0d to %0d",
                   errors_before, errors_after));
    expect_reg(3'd0, REG_EVENTS_DROPPED, 16'h0);
    expect_reg(3'd0, REG_LANE_COUNT, LANES);
    drain_responses(10000);
    note($sformatf("%0d events of the running lanes seen", events_received));
    if (events_received != 2 * LANES)
      fail($sformatf("the running lanes gave %0d events, expected %0d", events_received, 2 * LANES));
  endtask

  // lanes: disable, silent lane and re-enable during back-to-back events

  task automatic test_lanes();
    logic [15:0] status;
    logic [31:0] original;
    longint interval;
    longint timeout_span;
    int off_lane;
    int silent_lane;
    int silent_gap;

    load_case("workload");
    if (event_lines < 14 || exp_count < 14) begin
      fail("the workload case is too short for the lane run");
      return;
    end
    check_mode = MODE_STRICT;
    reset_scoreboard();
    off_lane = 1;
    silent_lane = 4;
    silent_gap = 1400;

    // lane 1 leaves after event 1 and joins again at event 10
    for (int e = 2; e <= 9; e++) begin
      exp_mask[e][off_lane] = 1'b0;
      exp_clusters[e][off_lane] = 0;
    end
    // lane 4 is silent from event 4 to event 7
    for (int e = 4; e <= 7; e++) begin
      exp_clusters[e][silent_lane] = 0;
      exp_status[e][silent_lane] = {3'(silent_lane), 4'b0000, 1'b1, exp_status[e][silent_lane][23:20], 20'h0};
    end
    clear_stimulus_options();
    mute_from[silent_lane] = event_line[4];
    mute_to[silent_lane] = event_line[8];
    // The gap opens a few lines into event 5, after the last strips of event 4 on every lane,
    // since the case skews the lanes' strips marked first by up to 3 cycles.
    gap_count = 1;
    gap_line[0] = event_line[5] + 8;
    gap_length[0] = silent_gap;

    configure_case();
    stim_line = -1;
    fork
      play(0, strip_lines);
    join_none

    wait (stim_line >= event_line[1] + 40);
    write_reg(off_lane[2:0], REG_CONTROL, 16'h0000);
    wait (stim_line >= event_line[2] + 120);
    wait_drained(off_lane, 1500);
    original = ped_case[off_lane * 512 + 77];
    write_ped(off_lane[2:0], 9'd77, ~original);
    expect_ped(off_lane[2:0], 9'd77, ~original);
    write_ped(off_lane[2:0], 9'd77, original);
    expect_ped(off_lane[2:0], 9'd77, original);
    expect_reg(off_lane[2:0], REG_ACCESS_DROPS, 16'h0);

    wait (stim_line >= event_line[6] + 40);
    expect_reg_masked(silent_lane[2:0], REG_STATUS, 16'h0004, 16'h000C);

    wait (stim_line >= event_line[9] + 40);
    write_reg(off_lane[2:0], REG_CONTROL, 16'h0001);
    wait (stim_line >= event_line[10] + 100);
    expect_reg_masked(silent_lane[2:0], REG_STATUS, 16'h0000, 16'h000C);

    wait_events(12000);
    check_clean_counters();
    if (events_received < 16)
      return;

    timeout_span = trailer_edge[4] - line_edge[event_line[5] - 1];
    note($sformatf("event 4 closed %0d cycles after its last strip", timeout_span));
    if (timeout_span < 1024 || timeout_span > 1024 + 300)
      fail($sformatf("silent lane closed %0d cycles after the last strip, expected 1024 and a little more",
                     timeout_span));
    interval = (trailer_edge[exp_count - 1] - trailer_edge[6]) / (exp_count - 7);
    note($sformatf("mean trailer spacing over events 6 to %0d: %0d cycles", exp_count - 1, interval));
    if (interval > 257)
      fail($sformatf("mean trailer spacing %0d cycles with a lane absent, limit 257", interval));
  endtask

  // resets

  task automatic check_kept_pedestals();
    for (int l = 0; l < LANES; l++)
      for (int i = 0; i < 4; i++) begin
        int a;
        a = (i * 131 + l * 37) % 512;
        expect_ped(l[2:0], a[8:0], ped_case[l * 512 + a]);
      end
  endtask

  task automatic test_reset_core();
    longint accepts;
    int record_words;
    logic [31:0] data;
    bit error;

    load_case("basic");
    check_mode = MODE_STRICT;
    reset_scoreboard();
    configure_case();
    fork
      play(0, strip_lines);
    join_none

    // wait for an event on the way, then cut a TRIGGER write after its header
    wait (events_received >= 1);
    while (rec_len < 2 && stim_running)
      @(posedge clk);
    accepts = cmd_accepts;
    fork
      write_reg(3'd0, REG_TRIGGER, 16'h7777);
    join_none
    wait (cmd_accepts > accepts);
    #1.0;
    record_words = rec_len;
    stim_abort = 1;
    set_resets(1'b0, cmd_rst_n);
    note($sformatf("rst_n falls with %0d words of a record sent and %0d events received",
                   record_words, events_received));
    fork
      begin
        #(RESET_LENGTH);
        set_resets(1'b1, cmd_rst_n);
      end
    join_none

    // offered before the port opens, so it meets the port in its first open cycle
    begin
      longint target;
      target = queue_word(command_header(OP_PED_READ, 3'd0, 9'd3));
      target = queue_word(command_header(OP_REG_READ, 3'd0, REG_LANE_COUNT));
      queue_idle(15);
      target = queue_word(command_header(OP_REG_READ, 3'd0, REG_TRIGGER));
      queue_idle(16);
      wait_words_sent(target);
      cmd_idle(0);
    end
    wait (!stim_running);
    stim_abort = 0;
    rec_len = 0;
    note($sformatf("%0d events matched before the reset", exp_next));

    // the three words above must have been discarded, so the next response is this one
    read_now(OP_REG_READ, 3'd2, REG_STATUS, data, error);
    if (error || data != 32'h0002)
      fail($sformatf("lane 2 STATUS after reset is %h", data));
    check_reset_values();
    check_kept_pedestals();
    drain_responses(5000);

    reset_scoreboard();
    send_setup();
    sync_commands();
    play(0, strip_lines);
    wait_events(12000);
    check_clean_counters();
  endtask

  task automatic cut_packet_with_cmd_reset(input int words, input logic [15:0] word0, input logic [15:0] word1,
                                           input logic [15:0] word2, input int offset);
    longint sent;
    realtime previous;
    realtime fall;
    sent = cmd_words_queued;
    fork
      send_packet(words, word0, word1, word2);
    join_none
    wait_words_sent(sent + words - 1);
    previous = $realtime;
    fall = previous + CMD_PERIOD + offset * period_ns + 1.0;
    if (fall > $realtime)
      #(fall - $realtime);
    set_resets(rst_n, 1'b0);
    note($sformatf("cmd_rst_n falls %0.1f ns from the edge meant for the last word of packet %h",
                   $realtime - (previous + CMD_PERIOD), word0));

    // waits through the reset and meets the port in its first open cycle, so it must be discarded
    #(CMD_PERIOD * 2.0);
    void'(queue_word(command_header(OP_REG_READ, 3'd0, REG_LANE_COUNT)));
    #(RESET_LENGTH - CMD_PERIOD * 2.0);
    set_resets(rst_n, 1'b1);
    wait_words_sent(sent + words + 1);
    resume_after_reset();
  endtask

  task automatic test_reset_cmd();
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] data;
    bit error;
    int addr;
    int written;

    load_case("basic");
    check_mode = MODE_STRICT;
    reset_scoreboard();
    load_pedestals();
    write_reg(3'd3, REG_HIT_THRESHOLD, 16'h0155);
    write_reg(3'd0, REG_TRIGGER, 16'h4321);

    // the last word of a pedestal write, cut at each core cycle around its transfer
    written = 0;
    for (int offset = -2; offset <= 7; offset++) begin
      addr = 100 + 2 * (offset + 2);
      old_value = ped_case[addr];
      new_value = ~old_value;
      cut_packet_with_cmd_reset(3, command_header(OP_PED_WRITE, 3'd0, addr[8:0]), new_value[15:0],
                                new_value[31:16], offset);
      read_now(OP_PED_READ, 3'd0, addr[8:0], data, error);
      if (error)
        fail($sformatf("pedestal read after command reset at offset %0d refused", offset));
      // A last word accepted at or before the edge that closes the port may or may not be
      // executed (interface specification, Resets), so either value stands.
      else if (data != old_value && data != new_value)
        fail($sformatf("offset %0d: pedestal word is %h, neither %h nor %h", offset, data, old_value, new_value));
      if (data == new_value)
        written++;
      write_ped(3'd0, addr[8:0], old_value);
      expect_ped(3'd0, addr[8:0], old_value);
    end
    note($sformatf("%0d of 10 cut pedestal writes completed", written));
    expect_reg(3'd3, REG_HIT_THRESHOLD, 16'h0155);
    expect_reg(3'd0, REG_TRIGGER, 16'h4321);
    expect_reg(3'd0, REG_COMMAND_ERRORS, 16'h0);
    drain_responses(5000);
    write_reg(3'd3, REG_HIT_THRESHOLD, 16'd200);
    write_reg(3'd0, REG_TRIGGER, 16'h0000);

    // command resets while the lanes and the uplink run
    send_setup();
    sync_commands();
    clear_stimulus_options();
    for (int e = 1; e < event_lines && gap_count < 3; e++) begin
      gap_line[gap_count] = event_line[e];
      gap_length[gap_count] = 300;
      gap_count++;
    end
    fork
      play(0, strip_lines);
    join_none
    repeat (100) @(posedge clk);
    for (int offset = -1; offset <= 4; offset++) begin
      cut_packet_with_cmd_reset(2, command_header(OP_REG_WRITE, 3'd0, REG_CONTROL), 16'h0001, 16'h0, offset);
      expect_reg(3'd0, REG_CONTROL, 16'h0001);
    end
    if (!stim_running)
      note("the strips ended before the last command reset");
    wait_events(12000);
    check_clean_counters();
  endtask

  // random traffic for the combined reset

  bit traffic_stop = 0;
  bit ped_dirty [LANES * 512];

  task automatic random_strips(input int cycles);
    int index [LANES];
    int idle [LANES];
    logic [LANES-1:0] valid;
    logic [LANES-1:0] first;
    logic [31:0] word_a;
    int hit;
    stim_running = 1;
    for (int l = 0; l < LANES; l++) begin
      index[l] = -1;
      idle[l] = random_below(20);
    end
    for (int c = 0; c < cycles && !stim_abort; c++) begin
      next_drive_point();
      for (int l = 0; l < LANES; l++) begin
        valid[l] = 0;
        first[l] = 0;
        if (idle[l] > 0) begin
          idle[l]--;
        end else if (random_below(60) == 0) begin
          idle[l] = random_below(8);
        end else begin
          valid[l] = 1;
          if (index[l] < 0 || index[l] >= 255 || random_below(500) == 0) begin
            first[l] = (random_below(40) != 0);
            index[l] = 0;
          end else begin
            index[l]++;
          end
          word_a = ped_case[l * 512 + 2 * index[l]];
          hit = (random_below(12) == 0) ? int'(random_below(9000)) : 0;
          lane_high[l * 14 +: 14] = 14'(word_a[13:0] + random_below(24) + hit);
          lane_low[l * 14 +: 14] = 14'(word_a[27:14] + random_below(8) + hit / 20);
        end
      end
      lane_valid = valid;
      lane_first = first;
    end
    next_drive_point();
    drive_idle();
    stim_running = 0;
  endtask

  task automatic random_commands();
    int choice;
    int lane;
    int addr;
    int id;
    logic [31:0] value;
    while (!traffic_stop) begin
      choice = random_below(10);
      lane = random_below(LANES);
      value = random32();
      case (choice)
        0, 1: write_reg(lane[2:0], REG_CONTROL, {15'h0, value[0] | value[1]});
        2: write_reg(lane[2:0], 9'(1 + random_below(3)), value[15:0]);
        3: begin
          addr = random_below(512);
          if (value[20]) begin
            for (int l = 0; l < LANES; l++)
              ped_dirty[l * 512 + addr] = 1;
            write_ped(3'd7, addr[8:0], value);
          end else begin
            ped_dirty[lane * 512 + addr] = 1;
            write_ped(lane[2:0], addr[8:0], value);
          end
        end
        4: request_read(OP_REG_READ, lane[2:0], 9'(random_below(6)), 0, 0, 0, 0, id);
        5: request_read(OP_PED_READ, lane[2:0], 9'(random_below(512)), 0, 0, 0, 0, id);
        6: request_read(OP_REG_READ, 3'd0, REG_LANE_COUNT, 1, 0, LANES, 32'hFFFF_FFFF, id);
        7: send_packet(1, command_header(4'(6 + random_below(10)), 3'd0, 9'h0), 16'h0, 16'h0);
        8: load_trigger(command_header(OP_TRIGGER_LOAD, 3'd0, 9'h0), value[15:0]);
        default: cmd_idle(1 + random_below(30));
      endcase
    end
  endtask

  task automatic test_reset_both();
    int length;
    realtime skew;

    load_case("basic");
    check_mode = MODE_LOOSE;
    reset_scoreboard();
    load_pedestals();
    for (int i = 0; i < LANES * 512; i++)
      ped_dirty[i] = 0;
    for (int l = 0; l < LANES; l++)
      write_reg(l[2:0], REG_CONTROL, 16'h0001);

    traffic_stop = 0;
    ready_random = 1;
    stall_count = 0;
    fork
      random_strips(100000);
      random_commands();
      drive_ready();
    join_none
    length = 2500 + random_below(2000);
    repeat (length) @(posedge clk);
    skew = real'(random_below(1000)) * period_ns / 1000.0;
    #(skew);
    note($sformatf("both resets fall after %0d cycles of random traffic, %0d events and %0d responses seen",
                   length, events_received, responses_received));
    traffic_stop = 1;
    stim_abort = 1;
    ready_running = 0;
    pulse_resets(1, 1, RESET_LENGTH);
    response_queue.delete();
    rec_len = 0;
    wait (!stim_running);
    stim_abort = 0;
    ready_random = 0;
    while (cmd_busy())
      @(posedge cmd_clk);
    resume_after_reset();

    check_reset_values();
    for (int i = 0; i < LANES * 512; i++)
      if (ped_dirty[i])
        write_ped(3'(i / 512), 9'(i % 512), ped_case[i]);
    check_kept_pedestals();
    drain_responses(5000);

    check_mode = MODE_STRICT;
    reset_scoreboard();
    send_setup();
    sync_commands();
    play(0, strip_lines);
    wait_events(12000);
    check_clean_counters();
  endtask

  // uplink: a read response and an event waiting together, then records of every lane waiting together

  task automatic test_uplink();
    int read_action;
    int id;
    int held_event;
    longint release_edge;
    longint last_strip;
    longint previous_trailer;
    int lane_left [LANES];
    int contested;
    int index;

    load_case("uplink");
    check_mode = MODE_STRICT;
    reset_scoreboard();
    if (stall_actions != 2 || response_count != 1 || exp_count != 2) begin
      fail("uplink case does not hold one stall, one read and two events");
      return;
    end
    configure_case();
    orders_checked = 0;
    fork
      run_actions();
      drive_stall_actions();
    join_none
    play(0, strip_lines);
    wait_events(12000);
    drain_responses(5000);

    read_action = -1;
    for (int i = 0; i < action_count; i++)
      if (action_read[i])
        read_action = i;
    if (read_action < 0 || !response_events_before.exists(action_id[read_action])) begin
      fail("the read of the uplink case was not answered");
      return;
    end
    id = action_id[read_action];
    held_event = response_after[0];
    if (response_events_before[id] != held_event + 1)
      fail($sformatf("read response came after %0d events, expected after %0d", response_events_before[id],
                     held_event + 1));

    // both must have waited: the read well before the trailer of the event before, and the next event
    // started at the pins well before it too
    previous_trailer = trailer_edge[held_event] + 1;
    note($sformatf("response header %0d cycles after the trailer, read accepted %0d cycles before it, next event's first strip %0d cycles before it",
                   response_header_edge[id] - previous_trailer, previous_trailer - action_accept_edge[read_action],
                   previous_trailer - line_edge[event_line[held_event + 1]]));
    if (previous_trailer - action_accept_edge[read_action] < 100 ||
        previous_trailer - line_edge[event_line[held_event + 1]] < 100)
      fail("the read response and the next event were not both waiting when the event before ended");

    // every lane's records of the held event were waiting together: its last strips were at the pins
    // longer before the release than the interface's latency bound of 40 + 63 cycles
    release_edge = -1;
    for (int i = 0; i < stall_actions; i++)
      if (stall_level[i])
        release_edge = line_edge[stall_line[i]];
    last_strip = 0;
    for (int l = 0; l < LANES; l++)
      for (int c = 0; c < 4; c++)
        if (chip_end[l][held_event + 1][c] > last_strip)
          last_strip = chip_end[l][held_event + 1][c];
    note($sformatf("uplink released %0d cycles after the last strip of event %0d", release_edge - last_strip,
                   held_event + 1));
    if (release_edge - last_strip < 150)
      fail("the uplink was released before every lane's records could be waiting");
    contested = 0;
    for (int l = 0; l < LANES; l++)
      lane_left[l] = exp_clusters[held_event + 1][l];
    index = 0;
    for (int k = 0; k < exp_order[held_event + 1].len(); k += 2) begin
      int waiting_lanes;
      int lane;
      waiting_lanes = 0;
      for (int l = 0; l < LANES; l++)
        if (lane_left[l] > 0)
          waiting_lanes++;
      if (waiting_lanes >= 2)
        contested++;
      lane = exp_order[held_event + 1].getc(k) - 8'h30;
      if (lane >= 0 && lane < LANES)
        lane_left[lane]--;
    end
    note($sformatf("%0d records picked among two or more waiting lanes, %0d orders checked", contested,
                   orders_checked));
    if (contested == 0 || orders_checked == 0)
      fail("no record of the held event was picked among waiting lanes");
    check_clean_counters();
  endtask

  // broadcast: idle registers written to every lane while some lanes run events

  task automatic test_broadcast();
    int broadcasts;

    load_case("broadcast");
    check_mode = MODE_STRICT;
    reset_scoreboard();
    configure_case();
    broadcast_meetings = 0;
    broadcasts = 0;
    for (int i = 0; i < action_count; i++)
      if (!action_read[i] && action_lane[i] == 3'd7)
        broadcasts++;
    start_actions();
    play(0, strip_lines);
    wait_events(12000);
    drain_responses(5000);
    note($sformatf("%0d of %0d broadcast writes met running lanes", broadcast_meetings, broadcasts));
    if (broadcasts == 0 || broadcast_meetings != broadcasts)
      fail("a broadcast write did not meet running and idle lanes together");

    expect_case_reads();
  endtask

  // register values after the case, from reads.txt
  task automatic expect_case_reads();
    string path;
    string line;
    int fd;
    int reads;
    logic [31:0] lane;
    logic [31:0] addr;
    logic [31:0] error_bit;
    logic [31:0] value;

    path = {case_root, case_name, "/reads.txt"};
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail({"case file missing: ", path});
      return;
    end
    reads = 0;
    while (!$feof(fd)) begin
      line = "";
      void'($fgets(line, fd));
      if (line.len() == 0 || line.substr(0, 0) == "#")
        continue;
      if ($sscanf(line, "%h %h %h %h", lane, addr, error_bit, value) != 4) begin
        fail({"reads.txt line not understood: ", line});
        continue;
      end
      expect_reg(lane[2:0], addr[8:0], value[15:0]);
      reads++;
    end
    $fclose(fd);
    drain_responses(5000);
    if (reads == 0)
      fail("no register read in reads.txt");
  endtask

  // trigger_meet: a trigger load swept over the cycles around an event start

  // First step's cycles from the core edge after the load's data word is taken to event A's strip
  // marked first. Every later step adds one.
  localparam int SWEEP_FIRST = -6;
  localparam int SWEEP_LEAD = 40;

  // clk edges from the load's data word to its effect, counting the first edge after the cmd_clk edge
  // as 1, and from a strip marked first at the pins to its event's start
  localparam int LOAD_EDGES_MIN = 4;
  localparam int LOAD_EDGES_MAX = 5;
  localparam int START_EDGES = 4;

  int sweep_offset [MAX_EVENTS];
  longint sweep_load_edge [MAX_EVENTS];
  longint sweep_first_edge [MAX_EVENTS];

  // The data word is offered for a cmd_clk edge that lies between 30% and 70% of a core cycle, so that
  // its crossing takes the same number of core cycles in every step. It is held back one cmd_clk cycle,
  // so that event A can start before the word is taken.
  task automatic plan_load(input logic [15:0] value, output longint load_edge, output realtime taken_at,
                           output longint word);
    real phase;
    word = queue_word(command_header(OP_TRIGGER_LOAD, 3'd5, 9'h0A5));
    wait_words_sent(word);
    do begin
      @(posedge cmd_clk);
      taken_at = $realtime + 2.0 * CMD_PERIOD;
      phase = (taken_at - period_ns / 2.0) / period_ns;
      phase = phase - $floor(phase);
    end while (phase < 0.3 || phase > 0.7);
    queue_idle(1);
    word = queue_word(value);
    load_edge = longint'($floor((taken_at - period_ns / 2.0) / period_ns)) + 2;
  endtask

  task automatic check_load_taken(input int step, input longint word, input realtime taken_at);
    wait_words_sent(word);
    if ($realtime < taken_at - 0.5 || $realtime > taken_at + 0.5)
      fail($sformatf("step %0d: trigger load taken at %0t, planned for %0t", step, $realtime, taken_at));
  endtask

  function automatic bit model_steps_alike(input int first, input int second);
    for (int i = 0; i < 3; i++)
      if (exp_trigger[3 * first + i] != exp_trigger[3 * second + i])
        return 0;
    return 1;
  endfunction

  function automatic bit step_matches(input int step, input int model_step);
    for (int i = 0; i < 3; i++)
      if (rx_trigger[3 * step + i] != exp_trigger[3 * model_step + i])
        return 0;
    return 1;
  endfunction

  // The model's steps are matched to the received ones through the one step whose headers show the
  // load meeting the start. That step fixes the edge of the load's effect, which must lie in the range
  // of the interface, so a crossing that is a cycle longer or shorter is told apart from a load that
  // wins the meeting.
  task automatic check_trigger_sweep(input int steps);
    int model_meet;
    int model_meetings;
    int meet;
    int meetings;
    int shift;
    int step;
    longint effect;
    model_meet = -1;
    model_meetings = 0;
    for (int s = 0; s < steps; s++)
      if (!model_steps_alike(s, 0) && !model_steps_alike(s, steps - 1)) begin
        model_meet = s;
        model_meetings++;
      end
    if (model_meetings != 1 || model_steps_alike(0, steps - 1)) begin
      fail("trigger_meet case has no single step in which the load meets the start");
      return;
    end
    meet = -1;
    meetings = 0;
    for (int s = 0; s < steps; s++)
      if (step_matches(s, model_meet)) begin
        meet = s;
        meetings++;
      end
    if (meetings != 1) begin
      fail($sformatf("%0d steps show the triggers %h %h %h of a load meeting the start, expected one", meetings,
                     exp_trigger[3 * model_meet], exp_trigger[3 * model_meet + 1], exp_trigger[3 * model_meet + 2]));
      return;
    end
    if (meet == 0 || meet == steps - 1)
      fail($sformatf("the load met the start in step %0d, at an end of the sweep", meet));
    effect = sweep_first_edge[meet] + START_EDGES - sweep_load_edge[meet] + 1;
    if (effect < LOAD_EDGES_MIN || effect > LOAD_EDGES_MAX)
      fail($sformatf("step %0d shows the load meeting the start of event A, which puts its effect at clk edge %0d after the data word, outside %0d to %0d",
                     meet, effect, LOAD_EDGES_MIN, LOAD_EDGES_MAX));
    shift = model_meet - meet;
    for (int s = 0; s < steps; s++) begin
      step = s + shift;
      step = (step < 0) ? 0 : (step >= steps) ? steps - 1 : step;
      note($sformatf("step %0d: first of event A %0d cycles after the load word, triggers %h %h %h", s,
                     sweep_offset[s], rx_trigger[3 * s], rx_trigger[3 * s + 1], rx_trigger[3 * s + 2]));
      if (!step_matches(s, step))
        fail($sformatf("step %0d: triggers %h %h %h, the model gives %h %h %h", s, rx_trigger[3 * s],
                       rx_trigger[3 * s + 1], rx_trigger[3 * s + 2], exp_trigger[3 * step],
                       exp_trigger[3 * step + 1], exp_trigger[3 * step + 2]));
    end
    note($sformatf("the load met the start of event A in step %0d, %0d cycles after the load word, so it took effect at clk edge %0d after the data word",
                   meet, sweep_offset[meet], effect));
  endtask

  task automatic test_trigger_meet();
    int step_line [MAX_EVENTS];
    int steps;
    int line;
    longint target;
    longint load_edge;
    longint word;
    realtime taken_at;

    load_case("trigger_meet");
    check_mode = MODE_STRICT;
    reset_scoreboard();
    trigger_swept = 1;

    // a step starts where every lane has a strip marked first in two consecutive lines
    steps = 0;
    for (int k = 0; k + 1 < strip_lines && steps < MAX_EVENTS; k++)
      if (firsts_in_line(k) == LANES && firsts_in_line(k + 1) == LANES) begin
        step_line[steps] = k;
        steps++;
      end
    if (steps < 3 || steps != load_count || exp_count != 3 * steps) begin
      fail($sformatf("trigger_meet case has %0d steps, %0d loads and %0d events", steps, load_count, exp_count));
      return;
    end
    for (int s = 0; s < steps; s++)
      for (int k = step_line[s] - SWEEP_LEAD; k < step_line[s]; k++)
        if (k < 0 || !line_idle(k)) begin
          fail($sformatf("trigger_meet step %0d has strips in the %0d lines before it", s, SWEEP_LEAD));
          return;
        end

    configure_case();
    start_actions();
    begin_stimulus();
    line = 0;
    for (int s = 0; s < steps; s++) begin
      for (; line < step_line[s] - SWEEP_LEAD; line++)
        play_line(line);

      // the idle lines before event A give way to the wait for the load
      plan_load(load_value[s], load_edge, taken_at, word);
      fork
        check_load_taken(s, word, taken_at);
      join_none
      sweep_offset[s] = SWEEP_FIRST + s;
      sweep_load_edge[s] = load_edge;
      target = load_edge + sweep_offset[s];
      next_drive_point();
      drive_idle();
      if (edge_count >= target) begin
        fail($sformatf("step %0d: event A cannot start %0d cycles after the load word", s, sweep_offset[s]));
        break;
      end
      while (edge_count < target - 1) begin
        next_drive_point();
        drive_idle();
      end
      line = step_line[s];
      play_line(line);
      sweep_first_edge[s] = line_edge[line] + 1;
      line++;
    end
    for (; line < strip_lines; line++)
      play_line(line);
    end_stimulus();
    wait_events(12000);
    if (events_received == 3 * steps)
      check_trigger_sweep(steps);
    check_clean_counters();
  endtask

  // status_meet: a status push and a status pop on one lane in the same cycle

  // Cycles from the drive point of event k + 1's last strip to the status word of event k on up_data,
  // which the sweep must cover. They span the push window of the latency figures with a few to spare.
  localparam int POP_FIRST = 74;
  localparam int POP_LAST = 108;

  task automatic test_status_meet();
    int lane;
    int steps;
    int target;
    int offset;
    int waited;
    int last_line;
    longint last_edge;
    longint release_edge;
    longint lag;
    bit covered [POP_FIRST:POP_LAST];
    string missing;

    load_case("status_meet");
    check_mode = MODE_STRICT;
    reset_scoreboard();
    lane = -1;
    for (int l = 0; l < LANES; l++)
      if (exp_count > 0 && exp_mask[0] == 7'(1 << l))
        lane = l;
    steps = exp_count - 1;
    if (lane < 0 || steps < 2 || event_lines != exp_count || stall_actions != 2 * steps || stall_level[0]) begin
      fail("status_meet case is not one lane's events with a hold and a release for each");
      return;
    end
    for (int e = 0; e < exp_count; e++) begin
      last_line = event_line[e] + 255;
      if (last_line + 1 >= strip_lines || !strips[last_line * LANES + lane][29] || !line_idle(last_line + 1))
        fail($sformatf("status_meet event %0d does not end 256 lines after its first", e));
    end
    for (int s = 0; s < steps; s++)
      if (stall_line[2 * s + 1] <= event_line[s + 1] + 255 ||
          (s + 2 < exp_count && stall_line[2 * s + 1] >= event_line[s + 2]))
        fail($sformatf("status_meet release %0d does not lie between event %0d and the next", s, s + 1));
    configure_case();

    for (int o = POP_FIRST; o <= POP_LAST; o++)
      covered[o] = 0;
    up_ready = 1'b1;
    stim_line = -1;
    fork
      play(0, strip_lines);
    join_none
    while (stim_line < stall_line[0])
      next_drive_point();
    up_ready = 1'b0;

    // Each release aims at the lowest offset not yet covered, with the lag from release to status word
    // taken from the step before.
    lag = 12;
    for (int s = 0; s < steps; s++) begin
      last_line = event_line[s + 1] + 255;
      while (stim_line < last_line)
        next_drive_point();
      last_edge = line_edge[last_line];
      target = POP_LAST;
      for (int o = POP_LAST; o >= POP_FIRST; o--)
        if (!covered[o])
          target = o;
      release_edge = last_edge + target - lag;
      while (edge_count < release_edge)
        next_drive_point();
      up_ready = 1'b1;
      waited = 0;
      while (events_received <= s && waited < 5000) begin
        next_drive_point();
        waited++;
      end
      if (s + 1 < steps)
        up_ready = 1'b0;
      if (events_received <= s) begin
        fail($sformatf("step %0d: event %0d not sent after the release", s, s));
        break;
      end
      offset = int'(status_seen[s] - last_edge);
      lag = status_seen[s] - release_edge;
      if (offset >= POP_FIRST && offset <= POP_LAST)
        covered[offset] = 1;
      note($sformatf("step %0d: status of event %0d on up_data %0d cycles after the last strip of event %0d, %0d after the release",
                     s, s, offset, s + 1, lag));
      if (s + 2 < exp_count && stim_line >= event_line[s + 2])
        fail($sformatf("step %0d: the uplink was held again only after event %0d started", s, s + 2));
    end
    wait_events(12000);

    missing = "";
    for (int o = POP_FIRST; o <= POP_LAST; o++)
      if (!covered[o])
        missing = {missing, $sformatf(" %0d", o)};
    if (missing.len() != 0)
      fail({"status word never seen at offsets", missing});
    check_clean_counters();
  endtask

  // overflow: the OVERFLOW bit of STATUS against the model, then over each reset

  localparam logic [2:0] FLAG_LANE = 3'd2;
  localparam logic [2:0] FLAG_OTHER_LANE = 3'd4;

  task automatic play_lines(input int from, input int to);
    stim_running = 1;
    for (int line = from; line < to && line < strip_lines; line++)
      play_line(line);
    next_drive_point();
    drive_idle();
    stim_running = 0;
  endtask

  task automatic test_overflow();
    int crowded;
    logic [31:0] data;
    bit error;

    load_case("overflow");
    check_mode = MODE_OVERLOAD;
    reset_scoreboard();
    overload_skipped = 0;
    overload_lane_missing = 0;
    overload_clusters_dropped = 0;
    overload_clusters_sent = 0;
    if (stall_actions == 0 || response_count == 0 || event_lines != exp_count || exp_count < 3) begin
      fail("overflow case has no holds, reads or events to check");
      return;
    end
    configure_case();
    fork
      run_actions();
      drive_stall_actions();
    join_none
    play(0, strip_lines);
    wait_events(12000);
    drain_responses(5000);
    note($sformatf("overflow: %0d clusters sent, %0d dropped, %0d STATUS reads against the model",
                   overload_clusters_sent, overload_clusters_dropped, response_count));
    if (overload_skipped != 0 || overload_lane_missing != 0)
      fail($sformatf("overflow: %0d events and %0d lane statuses missing", overload_skipped, overload_lane_missing));
    if (overload_clusters_dropped == 0)
      fail("no cluster was dropped, so OVERFLOW was never set");
    expect_case_reads();
    check_clean_counters_but(FLAG_LANE);

    // the flag is set in lane 2 now, as the model's last read says
    crowded = -1;
    for (int e = 0; e < exp_count; e++)
      if (exp_clusters[e][FLAG_LANE] > 30 && exp_clusters[e][FLAG_OTHER_LANE] > 30)
        crowded = e;
    if (crowded < 0) begin
      fail("overflow case has no event crowded on both lanes");
      return;
    end
    check_mode = MODE_LOOSE;

    // cmd_rst_n alone keeps it
    wait_quiet(50, 20000);
    pulse_resets(0, 1, RESET_LENGTH);
    resume_after_reset();
    expect_reg(FLAG_LANE, REG_STATUS, 16'h0009);
    expect_reg(FLAG_OTHER_LANE, REG_STATUS, 16'h0002);
    drain_responses(5000);

    // rst_n alone clears it
    wait_quiet(50, 20000);
    pulse_resets(1, 0, RESET_LENGTH);
    rec_len = 0;
    resume_after_reset();
    expect_reg(FLAG_LANE, REG_STATUS, 16'h0002);
    expect_reg(FLAG_OTHER_LANE, REG_STATUS, 16'h0002);
    drain_responses(5000);

    // rst_n while both lanes drop behind a held uplink, after the 21st cluster of each has dropped by
    // the latency figures (strip 122, no later than strip 225 is at the pins)
    write_reg(FLAG_LANE, REG_CONTROL, 16'h0001);
    write_reg(FLAG_OTHER_LANE, REG_CONTROL, 16'h0001);
    sync_commands();
    next_drive_point();
    up_ready = 1'b0;
    play_lines(event_line[crowded], event_line[crowded] + 240);
    set_resets(1'b0, cmd_rst_n);
    #(RESET_LENGTH);
    set_resets(1'b1, cmd_rst_n);
    up_ready = 1'b1;
    resume_after_reset();
    rec_len = 0;
    expect_reg(FLAG_LANE, REG_STATUS, 16'h0002);
    expect_reg(FLAG_OTHER_LANE, REG_STATUS, 16'h0002);
    drain_responses(5000);

    // and the flag is set again by the next drops
    write_reg(FLAG_LANE, REG_CONTROL, 16'h0001);
    sync_commands();
    next_drive_point();
    up_ready = 1'b0;
    play_lines(event_line[crowded], event_line[crowded] + 256);
    repeat (200) next_drive_point();
    fork
      begin
        repeat (100) next_drive_point();
        up_ready = 1'b1;
      end
    join_none
    read_now(OP_REG_READ, FLAG_LANE, REG_STATUS, data, error);
    if (error || data !== 32'h0009)
      fail($sformatf("lane %0d STATUS %h after drops that followed a core reset, expected 0009", FLAG_LANE, data));
    wait_quiet(50, 20000);
    expect_reg(3'd0, REG_COMMAND_ERRORS, 16'h0);
    drain_responses(5000);
  endtask

  task automatic check_clean_counters_but(input logic [2:0] refused_lane);
    expect_reg(3'd0, REG_EVENTS_DROPPED, 16'h0);
    expect_reg(3'd0, REG_COMMAND_ERRORS, 16'h0);
    for (int l = 0; l < LANES; l++)
      if (l != refused_lane)
        expect_reg(l[2:0], REG_ACCESS_DROPS, 16'h0);
    drain_responses(5000);
  endtask

  // overflow_meet: a clearing write and a drop at one edge

  // Offsets from the clk edge at which strip 255 of the sweep event is at the pins to edge 1 of the
  // command word. A STATUS read samples the flag one edge after a clearing write would clear it, and a
  // drop wins over a clear at one edge, so the write that meets the drop lies one offset after the first
  // read that sees it.
  localparam int FLAG_SWEEP_FIRST = 60;
  localparam int FLAG_SWEEP_LAST = 100;
  localparam int FLAG_CLEAR_LEAD = 225;
  localparam int FLAG_RELEASE = 130;

  // The interface's latency figures put the drop of a cluster that ends on strip 58 of chip 3 at 72 to
  // 98 edges after strip 255 is at the pins.
  localparam int FLAG_DROP_FIRST = 72;
  localparam int FLAG_DROP_LAST = 98;

  int flag_event_line = -1;
  int flag_event_clusters = 0;
  bit flag_clear_done;
  bit flag_command_done;
  int flag_command_id;

  function automatic realtime clk_edge_time(input longint number);
    return period_ns / 2.0 + real'(number - 1) * period_ns;
  endfunction

  // first cmd_clk edge after core edge `after` that lies between 30% and 70% of a core cycle, as in
  // trigger_meet, and the number of the first core edge after it
  task automatic plan_command(input longint after, output realtime taken_at, output longint edge_one,
                              output bit found);
    real phase;
    longint k;
    k = longint'($ceil((clk_edge_time(after) - cmd_phase) / CMD_PERIOD));
    found = 0;
    for (int tries = 0; tries < 100 && !found; tries++) begin
      taken_at = cmd_phase + (real'(k) + 0.5) * CMD_PERIOD;
      phase = (taken_at - period_ns / 2.0) / period_ns;
      phase = phase - $floor(phase);
      found = phase >= 0.3 && phase <= 0.7;
      k++;
    end
    edge_one = longint'($floor((taken_at - period_ns / 2.0) / period_ns)) + 2;
  endtask

  // The words are queued between two pops of the command source, so the last one is taken at taken_at.
  task automatic offer_command(input bit write, input realtime taken_at, output int id);
    response_t request;
    longint word;
    #(taken_at - (write ? 2.5 : 1.5) * CMD_PERIOD - $realtime);
    if (cmd_busy())
      fail("command source busy when a swept command is due");
    id = -1;
    if (write) begin
      word = queue_word(command_header(OP_REG_WRITE, FLAG_LANE, REG_CONTROL));
      word = queue_word(16'h0001);
    end else begin
      id = next_response_id++;
      request.id = id;
      request.opcode = OP_REG_READ;
      request.lane = FLAG_LANE;
      request.addr = REG_STATUS;
      request.check = 0;
      response_queue.push_back(request);
      word = queue_word(command_header(OP_REG_READ, FLAG_LANE, REG_STATUS));
    end
    wait_words_sent(word);
    if ($realtime < taken_at - 0.5 || $realtime > taken_at + 0.5)
      fail($sformatf("swept command taken at %0t, planned for %0t", $realtime, taken_at));
  endtask

  // One step: the sweep event behind a held uplink, a clearing write before strip 250's drop, then a
  // read or a clearing write whose edge 1 lies `offset` edges after strip 255 is at the pins. Returns
  // OVERFLOW as that read saw it, or as a read after the write sees it.
  task automatic flag_step(input bit write, input int offset, output bit flag);
    realtime taken_at;
    longint edge_one;
    longint last_edge;
    longint clear_edge;
    int id;
    int events_before;
    logic [31:0] data;
    logic [15:0] status;
    bit error;
    bit found;

    wait_quiet(50, 20000);
    next_drive_point();
    up_ready = 1'b0;
    events_before = events_received;
    plan_command(edge_count + 300 + offset, taken_at, edge_one, found);
    if (!found) begin
      fail("no cmd_clk edge lies between 30% and 70% of a core cycle, so the sweep cannot run");
      finish_bench();
    end
    last_edge = edge_one - offset;
    clear_edge = last_edge - 255 + FLAG_CLEAR_LEAD;
    flag_clear_done = 0;
    flag_command_done = 0;
    fork
      begin
        while (edge_count < clear_edge)
          @(posedge clk);
        write_reg(FLAG_LANE, REG_CONTROL, 16'h0001);
        flag_clear_done = 1;
      end
      begin
        offer_command(write, taken_at, flag_command_id);
        flag_command_done = 1;
      end
    join_none
    while (edge_count < last_edge - 257)
      next_drive_point();
    stim_running = 1;
    for (int k = 0; k < 256; k++)
      play_line(flag_event_line + k);
    if (line_edge[flag_event_line + 255] + 1 != last_edge)
      fail($sformatf("sweep event's last strip at edge %0d, planned for %0d", line_edge[flag_event_line + 255] + 1,
                     last_edge));
    next_drive_point();
    drive_idle();
    stim_running = 0;
    while (edge_count < last_edge + FLAG_RELEASE)
      next_drive_point();
    up_ready = 1'b1;
    wait (flag_clear_done && flag_command_done);
    id = flag_command_id;

    if (write) begin
      wait_quiet(50, 20000);
      read_reg_now(FLAG_LANE, REG_STATUS, status);
    end else begin
      wait_response(id, data, error);
      status = data[15:0];
    end
    wait_quiet(50, 20000);
    if (status[15:4] != 12'h0 || status[2:0] != 3'b001)
      fail($sformatf("offset %0d: lane %0d STATUS %h, expected active and not drained", offset, FLAG_LANE, status));
    flag = status[3];
    if (events_received != events_before + 1)
      fail($sformatf("offset %0d: %0d event records, expected one", offset, events_received - events_before));
    else if (int'(rx_status[FLAG_LANE][7:0]) + int'(rx_status[FLAG_LANE][15:8]) != flag_event_clusters ||
             rx_status[FLAG_LANE][15:8] == 8'h0)
      fail($sformatf("offset %0d: status %h of the sweep event, expected %0d clusters with some dropped", offset,
                     rx_status[FLAG_LANE], flag_event_clusters));
    if (write)
      note($sformatf("offset %0d: clearing write, OVERFLOW %0d after it, status word %h", offset, flag,
                     rx_status[FLAG_LANE]));
    else
      note($sformatf("offset %0d: read, OVERFLOW %0d, status word %h", offset, flag, rx_status[FLAG_LANE]));
  endtask

  task automatic test_overflow_meet();
    bit flag;
    bit seen_clear;
    int first_read;
    int meeting;
    string pattern;

    load_case("overflow");
    check_mode = MODE_LOOSE;
    reset_scoreboard();
    if (event_lines != exp_count || exp_count < 1 || exp_mask[exp_count - 1] != 7'(1 << FLAG_LANE)) begin
      fail("overflow case does not end with lane 2's sweep event");
      return;
    end
    flag_event_line = event_line[exp_count - 1];
    flag_event_clusters = exp_clusters[exp_count - 1][FLAG_LANE];
    configure_case();
    write_reg(FLAG_OTHER_LANE, REG_CONTROL, 16'h0000);
    sync_commands();

    // reads first, until two in a row see the drop
    first_read = -1;
    seen_clear = 0;
    pattern = "";
    for (int offset = FLAG_SWEEP_FIRST; offset <= FLAG_SWEEP_LAST; offset++) begin
      flag_step(0, offset, flag);
      pattern = {pattern, flag ? "1" : "0"};
      if (!flag && first_read >= 0)
        fail($sformatf("offset %0d: read sees OVERFLOW cleared after a read at %0d saw it set", offset, first_read));
      if (!flag)
        seen_clear = 1;
      if (flag && first_read < 0)
        first_read = offset;
      if (flag && first_read >= 0 && offset > first_read)
        break;
    end
    note($sformatf("reads from offset %0d: %s", FLAG_SWEEP_FIRST, pattern));
    if (first_read < 0 || !seen_clear) begin
      fail($sformatf("reads at offsets %0d to %0d never saw the drop after a clear (%s)", FLAG_SWEEP_FIRST,
                     FLAG_SWEEP_LAST, pattern));
      return;
    end

    // The first read to see the drop samples after edge first_read + X + 2, with X of 3 or 4 from the
    // crossing, so the drop lies at first_read + 5 or + 6 from strip 255.
    if (first_read + 6 < FLAG_DROP_FIRST || first_read + 5 > FLAG_DROP_LAST)
      fail($sformatf("the first read to see the drop is at offset %0d, which puts the drop outside %0d to %0d",
                     first_read, FLAG_DROP_FIRST, FLAG_DROP_LAST));

    // clearing writes around the meeting at first_read + 1, which must leave the flag set
    meeting = first_read + 1;
    pattern = "";
    for (int offset = meeting - 2; offset <= meeting + 2; offset++) begin
      flag_step(1, offset, flag);
      pattern = {pattern, flag ? "1" : "0"};
      if (flag != (offset <= meeting))
        fail($sformatf("clearing write at offset %0d leaves OVERFLOW %0d, expected %0d (drop meets the write at %0d)",
                       offset, flag, offset <= meeting, meeting));
    end
    note($sformatf("clearing writes from offset %0d: %s, the write at %0d meets the drop", meeting - 2, pattern,
                   meeting));
    check_clean_counters();
  endtask

  // saturation: every counter of the registers driven to its limit and one step past

  // Strips marked first on one lane in consecutive cycles, with the uplink held low, then the rest of
  // the last event so that it closes.
  task automatic first_burst(input int lane, input int count);
    wait_quiet(50, 20000);
    next_drive_point();
    up_ready = 1'b0;
    for (int i = 0; i < count + 255; i++) begin
      next_drive_point();
      lane_valid = '0;
      lane_first = '0;
      lane_valid[lane] = 1'b1;
      lane_first[lane] = i < count;
      lane_high[lane * 14 +: 14] = 14'd1000;
      lane_low[lane * 14 +: 14] = 14'd1000;
    end
    next_drive_point();
    drive_idle();
    repeat (300) next_drive_point();
    up_ready = 1'b1;
  endtask

  task automatic queue_words(input int count, input logic [15:0] header, input bit with_data);
    longint target;
    for (int i = 0; i < count; i++) begin
      target = queue_word(header);
      if (with_data)
        target = queue_word(16'(i));
    end
    wait_words_sent(target);
  endtask

  task automatic test_saturation();
    string path;
    string line;
    string key;
    int fd;
    int count;
    int lane;
    logic [31:0] value0;
    logic [31:0] value1;
    logic [31:0] value2;
    bit in_event;
    bit parsed;
    int reads;

    path = {case_root, "saturation/steps.txt"};
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail({"case file missing: ", path});
      return;
    end
    watchdog_limit = edge_count + 1600000;
    case_name = "saturation";
    check_mode = MODE_STRICT;
    reset_scoreboard();
    exp_count = 0;
    in_event = 0;
    reads = 0;
    while (!$feof(fd)) begin
      line = "";
      void'($fgets(line, fd));
      if (line.len() == 0 || line.substr(0, 0) == "#")
        continue;
      key = "";
      void'($sscanf(line, "%s", key));
      if (key == "event" || key == "cluster" || key == "status" || key == "end") begin
        add_expected(key, line, in_event, parsed);
      end else if (key == "enable" && $sscanf(line, "enable %h", value0) == 1) begin
        for (int l = 0; l < LANES; l++)
          write_reg(l[2:0], REG_CONTROL, {15'h0, value0[l]});
        sync_commands();
      end else if (key == "refused" && $sscanf(line, "refused %d", count) == 1) begin
        queue_words(count, command_header(OP_REG_WRITE, 3'd7, REG_HIT_THRESHOLD), 1);
      end else if (key == "headers" && $sscanf(line, "headers %d %h", count, value0) == 2) begin
        queue_words(count, value0[15:0], 0);
      end else if (key == "firsts" && $sscanf(line, "firsts %d %d", lane, count) == 2) begin
        first_burst(lane, count);
      end else if (key == "read" && $sscanf(line, "read %d %h %h", lane, value1, value2) == 3) begin
        wait_events(20000);
        expect_reg(lane[2:0], value1[8:0], value2[15:0]);
        drain_responses(5000);
        reads++;
      end else begin
        fail({"steps.txt line not understood: ", line});
      end
    end
    $fclose(fd);
    wait_events(20000);
    note($sformatf("saturation: %0d register reads and %0d events checked", reads, exp_next));
    if (reads == 0 || exp_next != exp_count)
      fail("saturation steps incomplete");
  endtask

  // flat strips

  // Every pedestal word is alike and every strip sits at its pedestal. A hit strip then gives a cluster
  // of one strip whose record is known exactly.

  localparam logic [13:0] FLAT_PEDESTAL = 14'd1000;
  localparam int FLAT_HIT = 2000;
  localparam logic [31:0] FLAT_WORD_A = {4'h0, FLAT_PEDESTAL, FLAT_PEDESTAL};
  // noise 8, saturation point 16000, gain ratio 1.0
  localparam logic [31:0] FLAT_WORD_B = {7'd8, 14'd16000, 11'd64};

  logic [255:0] flat_hits [LANES];
  int flat_length [LANES];
  int flat_gap_at [LANES];
  int flat_gap [LANES];
  longint flat_first_edge [LANES];
  longint flat_last_edge [LANES];

  task automatic load_flat_pedestals();
    for (int a = 0; a < 512; a++)
      write_ped(3'd7, a[8:0], a[0] ? FLAT_WORD_B : FLAT_WORD_A);
    sync_commands();
  endtask

  function automatic void choose_hits(input int lane, input int count);
    int slot;
    flat_hits[lane] = '0;
    slot = 256 / count;
    for (int i = 0; i < count; i++)
      flat_hits[lane][i * slot + 4 + int'(random_below(slot - 8))] = 1'b1;
  endfunction

  function automatic void flat_plan(input logic [LANES-1:0] lanes);
    for (int l = 0; l < LANES; l++) begin
      flat_length[l] = lanes[l] ? 256 : 0;
      flat_gap_at[l] = 256;
      flat_gap[l] = 0;
      flat_first_edge[l] = -1;
      flat_last_edge[l] = -1;
    end
  endfunction

  // Plays the planned event with its strips marked first at the lane pins at clk edge first_edge. It
  // returns at the drive point of the last strip, which lets the next event follow at once.
  task automatic play_flat(input longint first_edge);
    int index [LANES];
    int idle_left [LANES];
    bit more;
    logic [LANES-1:0] valid;
    logic [LANES-1:0] first;
    if (edge_count > first_edge - 2) begin
      fail($sformatf("strips marked first planned for edge %0d, too late at edge %0d", first_edge, edge_count));
      first_edge = edge_count + 2;
    end
    stim_running = 1;
    while (edge_count < first_edge - 2) begin
      next_drive_point();
      drive_idle();
    end
    for (int l = 0; l < LANES; l++) begin
      index[l] = 0;
      idle_left[l] = flat_gap[l];
    end
    more = 1;
    while (more) begin
      next_drive_point();
      valid = '0;
      first = '0;
      for (int l = 0; l < LANES; l++) begin
        if (index[l] >= flat_length[l])
          continue;
        if (index[l] == flat_gap_at[l] && idle_left[l] > 0) begin
          idle_left[l]--;
          continue;
        end
        valid[l] = 1'b1;
        first[l] = index[l] == 0;
        lane_high[l * 14 +: 14] = FLAT_PEDESTAL + (flat_hits[l][index[l]] ? 14'(FLAT_HIT) : 14'd0);
        lane_low[l * 14 +: 14] = FLAT_PEDESTAL;
        if (index[l] == 0)
          flat_first_edge[l] = edge_count + 1;
        flat_last_edge[l] = edge_count + 1;
        index[l]++;
      end
      lane_valid = valid;
      lane_first = first;
      more = 0;
      for (int l = 0; l < LANES; l++)
        if (index[l] < flat_length[l])
          more = 1;
    end
    for (int l = 0; l < LANES; l++)
      if (flat_length[l] > 0 && flat_first_edge[l] != first_edge)
        fail($sformatf("lane %0d strip marked first at edge %0d, planned for %0d", l, flat_first_edge[l], first_edge));
  endtask

  task automatic end_flat();
    next_drive_point();
    drive_idle();
    stim_running = 0;
  endtask

  // The status words of the next record show which lanes are in its mask. No status word has bits 19:16
  // set, and the bench may run in two states, so the mark is all ones rather than X.
  localparam logic [31:0] NO_STATUS = 32'hFFFF_FFFF;

  function automatic void clear_record();
    for (int l = 0; l < LANES; l++)
      rx_status[l] = NO_STATUS;
  endfunction

  function automatic bit in_record(input int lane);
    return rx_status[lane] !== NO_STATUS;
  endfunction

  task automatic wait_record(input int count, input int limit, input string label, output bit seen);
    int waited;
    waited = 0;
    while (events_received < count && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    seen = events_received >= count;
    if (!seen)
      fail($sformatf("%s: no event record within %0d cycles", label, limit));
  endtask

  // The last event record against the flat strips: the mask, a missing status for the lanes of missing,
  // and every other lane of the mask with the clusters of its hits and its own status.
  task automatic check_flat_record(input string label, input logic [LANES-1:0] mask,
                                   input logic [LANES-1:0] missing);
    logic [3:0] tag;
    bit tag_known;
    int hits;
    int strip;
    logic [31:0] word0;
    logic [31:0] word1;
    tag_known = 0;
    for (int l = 0; l < LANES; l++) begin
      if (in_record(l) != mask[l]) begin
        fail($sformatf("%s: lane %0d %s the mask, expected %s", label, l, in_record(l) ? "in" : "outside",
                       mask[l] ? "in" : "outside"));
        continue;
      end
      if (!mask[l])
        continue;
      if (tag_known && rx_status[l][23:20] != tag)
        fail($sformatf("%s: lane %0d status %h carries another tag than %h", label, l, rx_status[l], tag));
      tag = rx_status[l][23:20];
      tag_known = 1;
      if (rx_status[l][24] != missing[l]) begin
        fail($sformatf("%s: lane %0d status %h, expected %s", label, l, rx_status[l],
                       missing[l] ? "missing" : "its own"));
        continue;
      end
      if (missing[l])
        continue;
      hits = $countones(flat_hits[l]);
      if (rx_status[l][28:25] != 4'h0 || rx_status[l][15:0] != 16'(hits))
        fail($sformatf("%s: lane %0d status %h, expected no flags and %0d clusters sent", label, l, rx_status[l],
                       hits));
      if (rx_clusters[l] != hits) begin
        fail($sformatf("%s: lane %0d sent %0d clusters, expected %0d", label, l, rx_clusters[l], hits));
        continue;
      end
      strip = 0;
      for (int i = 0; i < hits; i++) begin
        while (!flat_hits[l][strip])
          strip++;
        word0 = {l[2:0], strip[7:0], 6'd1, 12'(16 * strip), 3'b000};
        word1 = {l[2:0], 5'd0, 24'(FLAT_HIT)};
        if (rx_word0[l][i] != word0 || rx_word1[l][i] != word1)
          fail($sformatf("%s: lane %0d cluster %0d is %h %h, expected %h %h", label, l, i, rx_word0[l][i],
                         rx_word1[l][i], word0, word1));
        strip++;
      end
    end
  endtask

  task automatic flat_setup();
    check_mode = MODE_LOOSE;
    reset_scoreboard();
    load_flat_pedestals();
    write_reg(3'd7, REG_CONTROL, 16'h0001);
    sync_commands();
  endtask

  // one event of flat strips on the lanes of `lanes`, with its record checked
  task automatic flat_event(input string label, input logic [LANES-1:0] lanes, input logic [LANES-1:0] mask);
    int events_before;
    bit seen;
    clear_record();
    events_before = events_received;
    flat_plan(lanes);
    play_flat(edge_count + 20);
    end_flat();
    wait_record(events_before + 1, 3000, label, seen);
    if (seen)
      check_flat_record(label, mask, '0);
  endtask

  // enable_meet: a CONTROL write and a strip marked first swept over the edges around the write's effect

  // Edges counted as in Trigger load timing of the interface. The decoder takes the data word at edge 3
  // or 4 and the write takes effect at its edge 2, so a strip marked first sees the new value from edge 6
  // or 7.
  localparam int ENABLE_EDGE_FIRST = 3;
  localparam int ENABLE_EDGE_LAST = 8;
  localparam int ENABLE_SEEN_MIN = 6;
  localparam int ENABLE_SEEN_MAX = 7;

  bit planned_write_done;

  // The words are queued between two pops of the command source, so the data word is taken at taken_at.
  task automatic offer_write(input logic [2:0] lane, input logic [8:0] addr, input logic [15:0] value,
                             input realtime taken_at);
    longint word;
    #(taken_at - 2.5 * CMD_PERIOD - $realtime);
    if (cmd_busy())
      fail("command source busy when a planned write is due");
    word = queue_word(command_header(OP_REG_WRITE, lane, addr));
    word = queue_word(value);
    wait_words_sent(word);
    if ($realtime < taken_at - 0.5 || $realtime > taken_at + 0.5)
      fail($sformatf("planned write taken at %0t, planned for %0t", $realtime, taken_at));
    planned_write_done = 1;
  endtask

  // Every lane has a strip marked first at edge `offset` after the data word of a CONTROL write of `value`
  // to `lane`, and took tells whether that lane took it.
  task automatic enable_step(input int lane, input bit value, input int offset, output bit took);
    realtime taken_at;
    longint edge_one;
    bit found;
    bit seen;
    int events_before;
    string label;
    logic [LANES-1:0] mask;
    logic [LANES-1:0] missing;

    label = $sformatf("ENABLE %0d to lane %0d, strip marked first at edge %0d", value, lane, offset);
    plan_command(edge_count + 150, taken_at, edge_one, found);
    if (!found) begin
      fail("no cmd_clk edge lies between 30% and 70% of a core cycle, so the sweep cannot run");
      finish_bench();
    end
    planned_write_done = 0;
    fork
      offer_write(lane[2:0], REG_CONTROL, {15'h0, value}, taken_at);
    join_none
    clear_record();
    events_before = events_received;
    flat_plan('1);
    play_flat(edge_one + offset - 1);
    end_flat();
    wait (planned_write_done);
    took = 0;
    wait_record(events_before + 1, 3000, label, seen);
    if (!seen)
      return;
    mask = '1;
    mask[lane] = in_record(lane);
    missing = '0;
    if (in_record(lane) && rx_status[lane][24]) begin
      fail($sformatf("%s: lane %0d is in the mask with a missing status %h", label, lane, rx_status[lane]));
      missing[lane] = 1'b1;
    end
    took = in_record(lane) && !missing[lane];
    check_flat_record(label, mask, missing);
  endtask

  task automatic test_enable_meet();
    int lane;
    bit took;
    int seen_set;
    int seen_clear;
    string pattern_set;
    string pattern_clear;
    logic [LANES-1:0] others;

    flat_setup();
    lane = random_below(LANES);
    others = '1;
    others[lane] = 1'b0;
    for (int l = 0; l < LANES; l++)
      choose_hits(l, 3 + random_below(4));
    seen_set = -1;
    seen_clear = -1;
    pattern_set = "";
    pattern_clear = "";
    for (int offset = ENABLE_EDGE_FIRST; offset <= ENABLE_EDGE_LAST; offset++) begin
      // lane active in an event, then cleared
      flat_event($sformatf("event before the clearing write at edge %0d", offset), '1, '1);
      enable_step(lane, 1'b0, offset, took);
      pattern_clear = {pattern_clear, took ? "1" : "0"};
      if (took && seen_clear >= 0)
        fail($sformatf("lane %0d took the strip marked first at edge %0d after a clearing write, but not at edge %0d",
                       lane, offset, seen_clear));
      if (!took && seen_clear < 0)
        seen_clear = offset;

      // the lane stops at a strip marked first that it does not take
      flat_event($sformatf("event after the clearing write at edge %0d", offset), '1, others);
      wait_drained(lane, 2000);

      enable_step(lane, 1'b1, offset, took);
      pattern_set = {pattern_set, took ? "1" : "0"};
      if (!took && seen_set >= 0)
        fail($sformatf("lane %0d left the strip marked first at edge %0d after a setting write, but took it at edge %0d",
                       lane, offset, seen_set));
      if (took && seen_set < 0)
        seen_set = offset;
    end
    note($sformatf("lane %0d took its strip marked first at edges %0d to %0d: %s after clearing writes, %s after setting writes",
                   lane, ENABLE_EDGE_FIRST, ENABLE_EDGE_LAST, pattern_clear, pattern_set));
    if (seen_set < 0 || seen_clear < 0)
      fail("the sweep did not reach the edge at which the writes are seen");
    else if (seen_set != seen_clear)
      fail($sformatf("a setting ENABLE write is seen from edge %0d and a clearing one from edge %0d", seen_set,
                     seen_clear));
    else if (seen_set < ENABLE_SEEN_MIN || seen_set > ENABLE_SEEN_MAX)
      fail($sformatf("ENABLE writes are seen from edge %0d, outside %0d to %0d", seen_set, ENABLE_SEEN_MIN,
                     ENABLE_SEEN_MAX));
    else
      note($sformatf("ENABLE writes are seen from edge %0d in both directions", seen_set));
    check_clean_counters();
  endtask

  // stale_drain: a lane stops inside an event, is closed as missing and is disabled with no event after it

  localparam int DRAIN_WAIT = 5000;

  task automatic test_stale_drain();
    int stop;
    int events_before;
    bit seen;
    logic [15:0] status;
    logic [31:0] original;

    flat_setup();
    stop = 70 + random_below(131);
    for (int l = 0; l < LANES; l++)
      choose_hits(l, 3 + random_below(4));
    note($sformatf("lane 0 stops after %0d strips of the second event", stop));

    clear_record();
    events_before = events_received;
    fork
      begin
        longint next_first;
        flat_plan('1);
        play_flat(edge_count + 20);
        next_first = flat_last_edge[1] + 1;
        flat_plan('1);
        flat_length[0] = stop;
        play_flat(next_first);
        end_flat();
      end
    join_none
    wait_record(events_before + 1, 3000, "first event", seen);
    if (seen)
      check_flat_record("first event", '1, '0);
    clear_record();
    wait_record(events_before + 2, 4000, "event in which lane 0 stops", seen);
    if (seen)
      check_flat_record("event in which lane 0 stops", '1, 6'b000001);

    write_reg(3'd7, REG_CONTROL, 16'h0000);
    sync_commands();
    repeat (DRAIN_WAIT) @(posedge clk);
    for (int l = 0; l < LANES; l++) begin
      read_reg_now(l[2:0], REG_STATUS, status);
      if (status[15:4] != 12'h0 || status[3] || status[1:0] != 2'b10)
        fail($sformatf("lane %0d STATUS %h after %0d cycles with every lane disabled and no event built, expected inactive and drained",
                       l, status, DRAIN_WAIT));
    end

    // configuration of the stopped lane
    original = FLAT_WORD_A;
    write_reg(3'd0, REG_HIT_THRESHOLD, 16'd300);
    write_ped(3'd0, 9'd200, ~original);
    expect_reg(3'd0, REG_HIT_THRESHOLD, 16'd300);
    expect_ped(3'd0, 9'd200, ~original);
    expect_reg(3'd0, REG_ACCESS_DROPS, 16'h0);
    write_ped(3'd0, 9'd200, original);
    expect_ped(3'd0, 9'd200, original);
    drain_responses(5000);

    write_reg(3'd7, REG_CONTROL, 16'h0001);
    sync_commands();
    flat_event("event after the lanes were enabled again", '1, '1);
    check_clean_counters();
  endtask

  // absent_rejoin: an older event's timeout falls after a silent lane has joined the next event

  localparam int REJOIN_START = 1200;
  localparam int REJOIN_ROUNDS = 3;

  task automatic test_absent_rejoin();
    int late;
    int events_before;
    bit seen;
    string label;

    flat_setup();
    for (int round = 0; round < REJOIN_ROUNDS; round++) begin
      late = 70 + random_below(131);
      for (int l = 1; l < LANES; l++)
        choose_hits(l, 3 + random_below(4));
      flat_hits[0] = '0;
      flat_hits[0][200 + random_below(48)] = 1'b1;

      // Event W on every lane clears any absent mark. Lane 0 is silent in event X and takes the strip
      // marked first of event Y, whose last chip it sends late.
      clear_record();
      events_before = events_received;
      fork
        begin
          longint x_first;
          flat_plan('1);
          play_flat(edge_count + 20);
          x_first = flat_last_edge[1] + 1;
          flat_plan(6'b111110);
          play_flat(x_first);
          flat_plan('1);
          flat_gap_at[0] = 64 + random_below(128);
          flat_gap[0] = late;
          play_flat(x_first + REJOIN_START);
          end_flat();
        end
      join_none
      label = $sformatf("round %0d event W", round);
      wait_record(events_before + 1, 3000, label, seen);
      if (seen)
        check_flat_record(label, '1, '0);
      clear_record();
      label = $sformatf("round %0d event X", round);
      wait_record(events_before + 2, 4000, label, seen);
      if (seen)
        check_flat_record(label, '1, 6'b000001);
      clear_record();
      label = $sformatf("round %0d event Y", round);
      wait_record(events_before + 3, 4000, label, seen);
      wait (!stim_running);
      if (!seen)
        continue;
      note($sformatf("round %0d: lane 0 took the strip marked first of event Y %0d cycles before event X was sent, and its strip 255 came %0d cycles after the other lanes' strip 255",
                     round, trailer_edge[events_before + 1] - flat_first_edge[0], flat_last_edge[0] - flat_last_edge[1]));
      if (in_record(0) && rx_status[0][24])
        fail($sformatf("round %0d: lane 0 missing from event Y, whose strip marked first it took %0d cycles before event X was sent",
                       round, trailer_edge[events_before + 1] - flat_first_edge[0]));
      check_flat_record(label, '1, '0);
    end
    check_clean_counters();
  endtask

  // reset_access: cmd_rst_n alone while pedestal reads of enabled lanes are being executed

  localparam int ACCESS_ROUNDS = 24;
  // the reads are sent once the rest of the record needs no more than this many cycles
  localparam int ACCESS_READ_LEAD = 480;

  task automatic drive_sparse_ready(input int period, input int events_before);
    int count;
    count = 0;
    while (events_received == events_before) begin
      next_drive_point();
      up_ready = count % period == 0;
      count++;
    end
    up_ready = 1'b1;
  endtask

  task automatic test_reset_access();
    int period;
    int clusters;
    int length;
    int events_before;
    int reads;
    int answered;
    int cut_rounds;
    int ids [9];
    int read_lane [9];
    int refused [LANES];
    logic [15:0] drops [LANES];
    logic [15:0] value;
    realtime last_taken;
    realtime fall;
    bit seen;

    flat_setup();
    for (int l = 0; l < LANES; l++)
      read_reg_now(l[2:0], REG_ACCESS_DROPS, drops[l]);
    cut_rounds = 0;
    for (int round = 0; round < ACCESS_ROUNDS; round++) begin
      period = 3 + random_below(10);
      clusters = 0;
      for (int l = 0; l < LANES; l++) begin
        choose_hits(l, 4 + random_below(9));
        clusters += $countones(flat_hits[l]);
      end
      length = 1 + 2 * clusters + LANES + 2;

      clear_record();
      events_before = events_received;
      fork
        drive_sparse_ready(period, events_before);
        begin
          flat_plan('1);
          play_flat(edge_count + 20);
          end_flat();
        end
      join_none
      while (events_received == events_before && !(rec_len > 0 && (length - rec_len) * period <= ACCESS_READ_LEAD))
        @(posedge clk);
      if (events_received != events_before)
        fail($sformatf("round %0d: the record ended before the reads were sent", round));

      // a lane register read that waits behind the record, then pedestal reads that every lane refuses
      reads = 1 + random_below(8);
      read_lane[0] = random_below(LANES);
      request_read(OP_REG_READ, read_lane[0][2:0], REG_MIN_COUNT, 1, 0, 32'd16, 32'hFFFF_FFFF, ids[0]);
      for (int i = 1; i <= reads; i++) begin
        read_lane[i] = random_below(LANES);
        request_read(OP_PED_READ, read_lane[i][2:0], 9'(random_below(512)), 1, 1, 32'h0, 32'hFFFF_FFFF, ids[i]);
      end
      last_taken = $realtime;

      wait_record(events_before + 1, 5000, $sformatf("round %0d", round), seen);
      if (seen)
        check_flat_record($sformatf("round %0d", round), '1, '0);
      // The decoder executes one read about every 8 cycles once the record has gone, so the fall is
      // spread over the reads still to come.
      fall = $realtime + real'(random_below(8000 * (reads - 1) + 1)) * period_ns / 1000.0;
      #(fall - $realtime);
      if (cmd_busy())
        fail($sformatf("round %0d: command words still queued at the command reset", round));
      set_resets(rst_n, 1'b0);
      #(RESET_LENGTH);
      set_resets(rst_n, 1'b1);
      resume_after_reset();
      wait_quiet(100, 5000);

      // the reads without a response were discarded, and only they
      answered = 0;
      for (int l = 0; l < LANES; l++)
        refused[l] = 0;
      for (int i = 0; i <= reads; i++)
        if (response_data.exists(ids[i])) begin
          answered++;
          if (i > 0 && response_error[ids[i]])
            refused[read_lane[i]]++;
        end
      response_queue.delete();
      for (int l = 0; l < LANES; l++) begin
        read_reg_now(l[2:0], REG_ACCESS_DROPS, value);
        if (value != drops[l] + 16'(refused[l]))
          fail($sformatf("round %0d: lane %0d ACCESS_DROPS rose by %0d over a command reset, with %0d error responses",
                         round, l, value - drops[l], refused[l]));
        drops[l] = value;
      end
      if (answered > 0 && answered <= reads)
        cut_rounds++;
      note($sformatf("round %0d: up_ready one cycle in %0d, %0d record words, %0d reads, %0d answered, cmd_rst_n %0.1f ns after the last was taken",
                     round, period, length, reads + 1, answered, fall - last_taken));
    end
    note($sformatf("%0d of %0d command resets fell between the reads", cut_rounds, ACCESS_ROUNDS));
    if (cut_rounds == 0)
      fail("no command reset fell between the reads, so no read was cut");
    expect_reg(3'd0, REG_EVENTS_DROPPED, 16'h0);
    expect_reg(3'd0, REG_COMMAND_ERRORS, 16'h0);
    drain_responses(5000);
  endtask

  // enable_clear: a clearing CONTROL write to an enabled lane that has not started meets its strip marked first

  // Edges counted as in enable_meet. The decoder takes the data word at edge 3 or 4, so edges 1 to 4 of
  // the write lie within 4 to 8, and a strip marked first is left from edge 6 or 7.
  localparam int CLEAR_EDGE_FIRST = 4;
  localparam int CLEAR_EDGE_LAST = 8;

  logic [15:0] clear_trigger;

  task automatic check_clear_trigger(input string label);
    if (rx_trigger[events_received - 1] != clear_trigger)
      fail($sformatf("%s: trigger %h, expected %h", label, rx_trigger[events_received - 1], clear_trigger));
    clear_trigger = rx_trigger[events_received - 1] + 16'd1;
  endtask

  // Lane `lane` alone is enabled, inactive and drained when a write of 0 to its CONTROL is offered, with
  // a strip marked first on every lane at edge `offset` after the data word. Lane `helper` then runs an
  // event alone, which lane `lane` must leave.
  task automatic clear_step(input int lane, input int helper, input int offset, output bit took);
    realtime taken_at;
    longint edge_one;
    bit found;
    bit seen;
    int events_before;
    int hits;
    string label;
    logic [15:0] status;
    logic [LANES-1:0] mask;

    label = $sformatf("ENABLE 0 to idle lane %0d, strip marked first at edge %0d after the data word", lane, offset);
    write_reg(lane[2:0], REG_CONTROL, 16'h0001);
    read_reg_now(lane[2:0], REG_STATUS, status);
    if (status != 16'h0002)
      fail($sformatf("%s: lane %0d STATUS %h before the write, expected inactive and drained", label, lane, status));
    for (int l = 0; l < LANES; l++)
      choose_hits(l, 3 + random_below(6));
    hits = $countones(flat_hits[lane]);

    plan_command(edge_count + 150, taken_at, edge_one, found);
    if (!found) begin
      fail("no cmd_clk edge lies between 30% and 70% of a core cycle, so the sweep cannot run");
      finish_bench();
    end
    planned_write_done = 0;
    fork
      offer_write(lane[2:0], REG_CONTROL, 16'h0000, taken_at);
    join_none
    clear_record();
    events_before = events_received;
    flat_plan('1);
    play_flat(edge_one + offset - 1);
    end_flat();
    wait (planned_write_done);

    // a lane that took the strip marked first is still active, as no strip marked first has followed
    read_reg_now(lane[2:0], REG_STATUS, status);
    took = status[0];
    if (took) begin
      wait_record(events_before + 1, 3000, label, seen);
      if (!seen)
        return;
      if (!in_record(lane) || rx_status[lane][25:24] != 2'b00 || rx_clusters[lane] != hits)
        fail($sformatf("%s: lane %0d took its strip marked first, but its event was not sent whole (status %h, %0d of %0d clusters)",
                       label, lane, rx_status[lane], rx_clusters[lane], hits));
      mask = '0;
      mask[lane] = 1'b1;
      check_flat_record(label, mask, '0);
      check_clear_trigger(label);
    end else if (status != 16'h0002) begin
      fail($sformatf("%s: lane %0d STATUS %h after its strips, expected inactive and drained", label, lane, status));
    end

    write_reg(helper[2:0], REG_CONTROL, 16'h0001);
    sync_commands();
    mask = '0;
    mask[helper] = 1'b1;
    clear_record();
    events_before = events_received;
    flat_plan('1);
    play_flat(edge_count + 20);
    end_flat();
    label = $sformatf("event of lane %0d after the write to lane %0d at edge %0d", helper, lane, offset);
    wait_record(events_before + 1, 3000, label, seen);
    if (seen) begin
      check_flat_record(label, mask, '0);
      check_clear_trigger(label);
    end
    write_reg(helper[2:0], REG_CONTROL, 16'h0000);
  endtask

  task automatic test_enable_clear();
    bit took;
    int left;
    string pattern;

    check_mode = MODE_LOOSE;
    load_flat_pedestals();
    write_reg(3'd7, REG_CONTROL, 16'h0000);
    for (int lane = 0; lane < LANES; lane++) begin
      reset_scoreboard();
      read_reg_now(3'd0, REG_TRIGGER, clear_trigger);
      left = -1;
      pattern = "";
      for (int offset = CLEAR_EDGE_FIRST; offset <= CLEAR_EDGE_LAST; offset++) begin
        clear_step(lane, (lane + LANES - 1) % LANES, offset, took);
        pattern = {pattern, took ? "1" : "0"};
        if (took && left >= 0)
          fail($sformatf("lane %0d took its strip marked first at edge %0d after a clearing write, but not at edge %0d",
                         lane, offset, left));
        if (!took && left < 0)
          left = offset;
      end
      note($sformatf("lane %0d took its strip marked first at edges %0d to %0d after the data word of a clearing write: %s", lane,
                     CLEAR_EDGE_FIRST, CLEAR_EDGE_LAST, pattern));
      if (left < ENABLE_SEEN_MIN || left > ENABLE_SEEN_MAX)
        fail($sformatf("lane %0d left its strip marked first from edge %0d after the data word of a clearing write, outside %0d to %0d",
                       lane, left, ENABLE_SEEN_MIN, ENABLE_SEEN_MAX));
    end

    // the last helper lane stops only after 1,024 cycles without a strip
    for (int l = 0; l < LANES; l++)
      wait_drained(l, 2000);
    check_clean_counters();
  endtask

  // watchdog

  longint watchdog_limit = WATCHDOG_CYCLES;

  initial begin : watchdog
    wait (period_ns > 0.0);
    #1;
    while (edge_count < watchdog_limit)
      @(posedge clk);
    fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_limit));
    finish_bench();
  end

  // main

  real cmd_phase;

  initial begin : main
    $timeformat(-9, 1, " ns", 12);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_root));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    rng_state = rng_state ^ (32'(seed) * 32'h0001_0193);
    if (rng_state == 0)
      rng_state = 32'h1;
    cmd_phase = 3.0 + real'(random_below(2000)) / 100.0;
    for (int l = 0; l < LANES; l++) begin
      mute_from[l] = 0;
      mute_to[l] = 0;
    end
    note($sformatf("test %s seed %0d core period %0.3f ns", test_name, seed, period_ns));
    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #(cmd_phase);
        forever #(CMD_PERIOD / 2.0) cmd_clk = ~cmd_clk;
      end
    join_none

    power_up();
    run_tests(test_name);
    drain_responses(5000);
    if (rec_len != 0)
      fail($sformatf("%0d words of an unfinished record at the end", rec_len));
    note($sformatf("%0d events and %0d read responses checked in %0d cycles",
                   events_received, responses_received, edge_count));
    finish_bench();
  end

  task automatic run_test(input string name);
    case (name)
      "workload": test_workload();
      "config": test_config();
      "reset_core": test_reset_core();
      "reset_cmd": test_reset_cmd();
      "reset_both": test_reset_both();
      "firsts": test_firsts();
      "overload": test_overload();
      "corner": test_corner();
      "lanes": test_lanes();
      "basic": test_basic();
      "saturation": test_saturation();
      "uplink": test_uplink();
      "broadcast": test_broadcast();
      "trigger_meet": test_trigger_meet();
      "status_meet": test_status_meet();
      "overflow": test_overflow();
      "overflow_meet": test_overflow_meet();
      "enable_meet": test_enable_meet();
      "stale_drain": test_stale_drain();
      "absent_rejoin": test_absent_rejoin();
      "reset_access": test_reset_access();
      "enable_clear": test_enable_clear();
      default: fail({"unknown test ", name});
    endcase
  endtask

  // A list of tests separated by commas runs in one simulation, with both resets pulsed between them.
  task automatic run_tests(input string list);
    string name;
    int start;
    int count;
    start = 0;
    count = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i < list.len() && list.getc(i) != ",")
        continue;
      name = list.substr(start, i - 1);
      start = i + 1;
      if (name.len() == 0) begin
        fail({"empty name in test list ", list});
        continue;
      end
      if (count++ > 0) begin
        drain_responses(5000);
        wait_quiet(50, 20000);
        pulse_resets(1, 1, RESET_LENGTH);
        response_queue.delete();
        rec_len = 0;
        resume_after_reset();
        up_ready = 1'b1;
      end
      note({"start of test ", name});
      watchdog_limit = edge_count + WATCHDOG_CYCLES;
      run_test(name);
    end
  endtask

endmodule
