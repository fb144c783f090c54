module event_builder #(
  parameter int LANES = 6
) (
  input  logic                clk,
  input  logic                rst,
  input  logic [LANES-1:0]    first_taken,
  output logic [3:0]          event_tag,
  output logic                event_dropped,
  input  logic [LANES-1:0]    enable_bits,
  input  logic [LANES-1:0]    rec_valid,
  input  logic [LANES-1:0]    rec_second,
  input  logic [LANES*4-1:0]  rec_tag,
  input  logic [LANES*32-1:0] rec_word,
  output logic [LANES-1:0]    rec_pop,
  input  logic [LANES-1:0]    status_valid,
  input  logic [LANES*4-1:0]  status_tag,
  input  logic [LANES*32-1:0] status_word,
  output logic [LANES-1:0]    status_pop,
  output logic [LANES-1:0]    absent,
  input  logic                trigger_load,
  input  logic [15:0]         trigger_value,
  output logic [15:0]         trigger_next,
  output logic [15:0]         events_dropped,
  input  logic                response_valid,
  input  logic [31:0]         response_header,
  input  logic [31:0]         response_data,
  output logic                response_taken,
  output logic [31:0]         up_data,
  output logic                up_valid,
  input  logic                up_ready
);

  typedef enum logic [2:0] {
    IDLE,
    RESPONSE_DATA,
    BODY,
    RECORD_SECOND,
    STATUS,
    COUNT,
    CRC
  } state_t;

  // event numbering
  logic [LANES-1:0] first_seen;
  logic [LANES-1:0] enable_delay [4];
  logic [LANES-1:0] joined;
  logic [7:0]       window;
  logic             new_event;

  // The mask takes the enable bits that the lanes sampled with their strips marked first, four edges
  // before the event starts.
  always_ff @(posedge clk) begin
    enable_delay[0] <= enable_bits;
    enable_delay[1] <= enable_delay[0];
    enable_delay[2] <= enable_delay[1];
    enable_delay[3] <= enable_delay[2];
  end

  // A lane that joined already starts the next event, and so does any first once the window has closed.
  assign new_event = |first_seen && (window == '0 || |(first_seen & joined));

  always_ff @(posedge clk) begin
    if (rst) begin
      first_seen <= '0;
      joined     <= '0;
      window     <= '0;
    end else begin
      first_seen <= first_taken;

      if (new_event) begin
        joined <= first_seen;
        window <= 8'd128;
      end else begin
        joined <= joined | first_seen;
        if (window != '0) begin
          window <= window - 8'd1;
        end
      end
    end
  end

  // An event that starts in the cycle of a load takes the old number.
  always_ff @(posedge clk) begin
    if (rst) begin
      trigger_next <= '0;
    end else if (trigger_load) begin
      trigger_next <= trigger_value;
    end else if (new_event) begin
      trigger_next <= trigger_next + 16'd1;
    end
  end

  // queue of started events
  logic [15:0]      queue_trigger [4];
  logic [3:0]       queue_tag [4];
  logic [LANES-1:0] queue_mask [4];
  logic [1:0]       queue_write;
  logic [1:0]       queue_read;
  logic [2:0]       queue_count;
  logic             queue_push;
  logic             queue_pop;

  assign queue_push = new_event && queue_count != 3'd4;

  // The tag resets to 15 so that the first queued event after a reset takes tag 0.
  // A dropped event keeps the tag of the event before it, so the lanes that take it must drop it too.
  always_ff @(posedge clk) begin
    if (rst) begin
      event_tag     <= 4'hF;
      event_dropped <= 1'b0;
    end else if (new_event) begin
      event_dropped <= !queue_push;
      if (queue_push) begin
        event_tag <= event_tag + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue_trigger[queue_write] <= trigger_next;
      queue_tag[queue_write]     <= event_tag + 4'd1;
      queue_mask[queue_write]    <= enable_delay[3];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_write    <= '0;
      queue_read     <= '0;
      queue_count    <= '0;
      events_dropped <= '0;
    end else begin
      if (queue_push) begin
        queue_write <= queue_write + 2'd1;
      end
      if (queue_pop) begin
        queue_read <= queue_read + 2'd1;
      end
      queue_count <= queue_count + {2'b0, queue_push} - {2'b0, queue_pop};

      if (new_event && !queue_push && events_dropped != 16'hFFFF) begin
        events_dropped <= events_dropped + 16'd1;
      end
    end
  end

  // held response
  logic        response_held;
  logic [31:0] held_header;
  logic [31:0] held_data;
  logic        response_sent;

  assign response_taken = !response_held;

  always_ff @(posedge clk) begin
    if (rst) begin
      response_held <= 1'b0;
    end else if (response_valid && !response_held) begin
      response_held <= 1'b1;
    end else if (response_sent) begin
      response_held <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (response_valid && !response_held) begin
      held_header <= response_header;
      held_data   <= response_data;
    end
  end

  // output pipeline
  logic        assembly_valid;
  logic [31:0] assembly_word;
  logic        assembly_crc;
  logic        assembly_ready;
  logic        assembly_move;
  logic [31:0] assembly_out;
  logic [15:0] crc;
  logic [15:0] crc_next;
  logic        skid_valid;
  logic [31:0] skid_data;
  logic        push;
  logic [31:0] push_word;
  logic        push_crc;

  assign assembly_ready = !assembly_valid || !skid_valid;
  assign assembly_move  = assembly_valid && !skid_valid;
  assign assembly_out   = assembly_crc ? {4'hF, 12'b0, crc} : assembly_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      assembly_valid <= 1'b0;
    end else if (push) begin
      assembly_valid <= 1'b1;
    end else if (assembly_move) begin
      assembly_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      assembly_word <= push_word;
      assembly_crc  <= push_crc;
    end
  end

  crc16 u_crc16 (
    .crc_in  (crc),
    .data    (assembly_word),
    .crc_out (crc_next)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      crc <= 16'hFFFF;
    end else if (assembly_move) begin
      crc <= assembly_crc ? 16'hFFFF : crc_next;
    end
  end

  // up_ready only steers the enables of the uplink and skid registers, which keeps it off long paths.
  always_ff @(posedge clk) begin
    if (rst) begin
      up_valid   <= 1'b0;
      skid_valid <= 1'b0;
    end else if (!up_valid || up_ready) begin
      up_valid   <= skid_valid || assembly_move;
      skid_valid <= 1'b0;
    end else if (assembly_move) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!up_valid || up_ready) begin
      up_data <= skid_valid ? skid_data : assembly_out;
    end else if (assembly_move) begin
      skid_data <= assembly_out;
    end
  end

  // lane state for the event being sent
  state_t           state;
  logic [3:0]       current_tag;
  logic [LANES-1:0] current_mask;
  logic [LANES-1:0] closed;
  logic [LANES-1:0] missing;
  logic [LANES-1:0] status_pending;
  logic [LANES-1:0] selected;
  logic [LANES-1:0] last_served;
  logic [9:0]       timer;
  logic [10:0]      word_count;
  logic             sending_response;

  logic [LANES-1:0] rec_this;
  logic [LANES-1:0] rec_behind;
  logic [LANES-1:0] rec_ahead;
  logic [LANES-1:0] status_this;
  logic [LANES-1:0] status_behind;
  logic [LANES-1:0] status_ahead;
  logic [LANES-1:0] status_settled;
  logic [LANES-1:0] lane_open;
  logic [LANES-1:0] eligible;
  logic [LANES-1:0] discard_rec;
  logic [LANES-1:0] discard_status;
  logic [LANES-1:0] close_status;
  logic [LANES-1:0] close_missing;
  logic [LANES-1:0] waiting;
  logic             in_body;
  logic             timer_run;
  logic             timeout;
  logic [LANES-1:0] timed_out;

  // Tag differences of 1 to 7 are ahead and 8 to 15 behind, so a stale entry is never kept for a later event.
  // Outside an event the tag is that of the next event, so entries behind it are discarded in every state.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [3:0] rec_diff;
      logic [3:0] status_diff;
      rec_diff            = rec_tag[lane*4 +: 4] - current_tag;
      status_diff         = status_tag[lane*4 +: 4] - current_tag;
      rec_this[lane]      = rec_valid[lane] && rec_diff == 4'd0;
      rec_behind[lane]    = rec_valid[lane] && rec_diff[3];
      rec_ahead[lane]     = rec_valid[lane] && rec_diff != 4'd0 && !rec_diff[3];
      status_this[lane]   = status_valid[lane] && status_diff == 4'd0;
      status_behind[lane] = status_valid[lane] && status_diff[3];
      status_ahead[lane]  = status_valid[lane] && status_diff != 4'd0 && !status_diff[3];
    end
  end

  // A status is trusted only once it has stood at the head for a cycle, because a record written
  // together with its event's end can reach the record head one cycle after the status.
  always_ff @(posedge clk) begin
    if (rst) begin
      status_settled <= '0;
    end else begin
      status_settled <= status_valid & ~status_pop;
    end
  end

  assign in_body   = state == BODY || state == RECORD_SECOND;
  assign lane_open = in_body ? ~closed : '0;

  // An absent lane is still served if its entries come, but once every other lane has closed the
  // event it is closed as missing at once instead of after the timeout. Closing it at the start of
  // the event instead would race the few cycles by which lanes' strips marked first differ.
  logic [LANES-1:0] close_absent;

  assign close_absent = (lane_open & ~absent) == '0 ? lane_open & absent & waiting : '0;

  // A lane outside the mask can still have joined the event when its enable bit changed between the
  // lanes' strips marked first, so its entries of this event and earlier ones are discarded as well.
  logic [LANES-1:0] outside;

  assign outside = in_body ? ~current_mask : '0;

  assign eligible       = lane_open & rec_this;
  assign discard_rec    = rec_behind | (outside & rec_this);
  assign discard_status = status_behind | (outside & status_this);
  assign close_status   = lane_open & ~rec_this & ~rec_behind & status_this & status_settled;
  assign close_missing  = close_absent
                        | (lane_open & ~rec_this & ~rec_behind & (status_ahead | (rec_ahead & ~status_valid)));
  assign waiting        = lane_open & ~rec_valid & ~status_valid;

  // silent lane timeout
  assign timer_run = in_body && lane_open != '0 && (lane_open & ~waiting) == '0;
  assign timeout   = timer_run && timer == 10'd1023;
  assign timed_out = timeout ? waiting : '0;

  always_ff @(posedge clk) begin
    if (rst || !timer_run) begin
      timer <= '0;
    end else begin
      timer <= timer + 10'd1;
    end
  end

  // A lane whose last strip marked first joined a later event than the one that timed out is not
  // absent. A first of a dropped event counts with the tag that the next event will take.
  logic [3:0]       joined_tag [LANES];
  logic [LANES-1:0] joined_live;
  logic [LANES-1:0] joined_later;
  logic [3:0]       first_tag;

  assign first_tag = (new_event || event_dropped) ? event_tag + 4'd1 : event_tag;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (first_seen[lane]) begin
        joined_tag[lane] <= first_tag;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      joined_live <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (first_seen[lane]) begin
          joined_live[lane] <= 1'b1;
        end else if (queue_pop && joined_tag[lane] == current_tag) begin
          joined_live[lane] <= 1'b0;
        end
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      joined_later[lane] = joined_live[lane] && joined_tag[lane] != current_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      absent <= '0;
    end else begin
      absent <= (absent | (timed_out & ~joined_later)) & ~first_seen;
    end
  end

  // round robin over waiting records
  logic [LANES-1:0] after_last;
  logic [LANES-1:0] eligible_after;
  logic [LANES-1:0] pick;
  logic             pick_found;
  logic [31:0]      picked_word;
  logic [31:0]      selected_word;

  always_comb begin
    logic served_below;
    served_below = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      after_last[lane] = served_below;
      served_below     = served_below | last_served[lane];
    end
  end

  assign eligible_after = eligible & after_last;
  assign pick_found     = eligible != '0;

  always_comb begin
    pick = '0;
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (eligible_after != '0 ? eligible_after[lane] : eligible[lane]) begin
        pick = '0;
        pick[lane] = 1'b1;
      end
    end
  end

  always_comb begin
    picked_word   = '0;
    selected_word = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      picked_word   = picked_word | (pick[lane] ? rec_word[lane*32 +: 32] : 32'b0);
      selected_word = selected_word | (selected[lane] ? rec_word[lane*32 +: 32] : 32'b0);
    end
  end

  // status words in lane order
  logic [LANES-1:0] status_bit;
  logic [2:0]       status_lane;
  logic             status_missing;
  logic [31:0]      status_lane_word;

  assign status_bit = status_pending & (~status_pending + LANES'(1));

  always_comb begin
    status_lane      = '0;
    status_missing   = 1'b0;
    status_lane_word = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (status_bit[lane]) begin
        status_lane      = 3'(lane);
        status_missing   = missing[lane];
        status_lane_word = status_word[lane*32 +: 32];
      end
    end
  end

  // record assembly
  logic [31:0] event_header;
  logic [31:0] missing_word;

  assign event_header = {4'hA, 7'(queue_mask[queue_read]), 5'b0, queue_trigger[queue_read]};
  assign missing_word = {status_lane, 4'b0, 1'b1, current_tag, 20'b0};

  always_comb begin
    push          = 1'b0;
    push_word     = '0;
    push_crc      = 1'b0;
    rec_pop       = discard_rec;
    status_pop    = discard_status;
    queue_pop     = 1'b0;
    response_sent = 1'b0;

    case (state)
      IDLE: begin
        if (assembly_ready && response_held) begin
          push      = 1'b1;
          push_word = held_header;
        end else if (assembly_ready && queue_count != '0) begin
          push      = 1'b1;
          push_word = event_header;
        end
      end

      RESPONSE_DATA: begin
        if (assembly_ready) begin
          push          = 1'b1;
          push_word     = held_data;
          response_sent = 1'b1;
        end
      end

      BODY: begin
        if (assembly_ready && pick_found) begin
          push          = 1'b1;
          push_word     = picked_word;
          rec_pop       = rec_pop | pick;
        end
      end

      RECORD_SECOND: begin
        if (assembly_ready) begin
          push      = 1'b1;
          push_word = selected_word;
          rec_pop   = rec_pop | selected;
        end
      end

      STATUS: begin
        if (assembly_ready && status_pending != '0) begin
          push      = 1'b1;
          push_word = status_missing ? missing_word : status_lane_word;
          if (!status_missing) begin
            status_pop = status_pop | status_bit;
          end
        end
      end

      COUNT: begin
        if (assembly_ready) begin
          push      = 1'b1;
          push_word = {4'hE, 12'b0, 5'b0, word_count + 11'd2};
        end
      end

      CRC: begin
        if (assembly_ready) begin
          push      = 1'b1;
          push_crc  = 1'b1;
          queue_pop = !sending_response;
        end
      end

      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state            <= IDLE;
      last_served      <= LANES'(1) << (LANES - 1);
      sending_response <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (assembly_ready && response_held) begin
            sending_response <= 1'b1;
            state            <= RESPONSE_DATA;
          end else if (assembly_ready && queue_count != '0) begin
            sending_response <= 1'b0;
            state            <= BODY;
          end
        end

        RESPONSE_DATA: begin
          if (assembly_ready) begin
            state <= COUNT;
          end
        end

        BODY: begin
          if (assembly_ready && pick_found) begin
            state <= RECORD_SECOND;
          end else if (&closed) begin
            state <= current_mask == '0 ? COUNT : STATUS;
          end
        end

        RECORD_SECOND: begin
          if (assembly_ready) begin
            last_served <= selected;
            state       <= BODY;
          end
        end

        STATUS: begin
          if (assembly_ready && (status_pending & ~status_bit) == '0) begin
            state <= COUNT;
          end
        end

        COUNT: begin
          if (assembly_ready) begin
            state <= CRC;
          end
        end

        CRC: begin
          if (assembly_ready) begin
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      current_tag  <= queue_count != '0 ? queue_tag[queue_read] : event_tag + 4'd1;
      current_mask <= queue_mask[queue_read];
      closed       <= ~queue_mask[queue_read];
      missing      <= '0;
    end else begin
      closed  <= closed | close_status | close_missing | timed_out;
      missing <= missing | close_missing | timed_out;
    end
  end

  always_ff @(posedge clk) begin
    if (state == BODY) begin
      selected       <= pick;
      status_pending <= current_mask;
    end else if (state == STATUS && assembly_ready) begin
      status_pending <= status_pending & ~status_bit;
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      word_count <= 11'd1;
    end else if (push) begin
      word_count <= word_count + 11'd1;
    end
  end

endmodule
