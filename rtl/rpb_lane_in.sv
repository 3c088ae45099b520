// ============================================================================
// rpb_lane_in.sv         Inbound lane decode, queues and credits
// ============================================================================

module rpb_lane_in #(
  parameter int LANE = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         beat_valid,
  // Bits 71:69 carry the reserved control bits, which are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [95:0]  beat,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         configured,
  input  logic [2:0]   unit_limit,
  input  logic [2:0]   request_limit,
  output logic         head_valid,
  output logic [1:0]   head_kind,
  output logic [255:0] head_word,
  output logic [3:0]   head_row,
  output logic [10:0]  head_column,
  input  logic         head_pop,
  output logic         request_valid,
  output logic [23:0]  request,
  input  logic         request_take,
  input  logic         request_issued,
  output logic         consumer_valid,
  output logic [20:0]  consumer_position,
  output logic         unit_credit,
  output logic         request_credit
);

  localparam logic [1:0] KIND_UNIT          = 2'd0;
  localparam logic [1:0] KIND_PRODUCER      = 2'd1;
  localparam logic [1:0] KIND_CONSUMER      = 2'd2;
  localparam logic [1:0] KIND_CONFIGURATION = 2'd3;

  typedef struct packed {
    logic [1:0]   kind;
    logic [3:0]   row;
    logic [10:0]  column;
    logic [255:0] word;
  } unit_entry_t;

  // ==========================================================================
  // Beat decode
  // ==========================================================================

  logic [63:0] beat_data;
  logic        beat_present;
  logic [1:0]  beat_kind;
  logic        beat_last;
  logic        request_present;
  logic [23:0] beat_request;

  assign beat_data       = beat[63:0];
  assign beat_present    = beat_valid && beat[64];
  assign beat_kind       = beat[66:65];
  assign beat_last       = beat[67];
  assign request_present = beat_valid && beat[68];
  assign beat_request    = beat[95:72];

  // ==========================================================================
  // Packet assembly
  // ==========================================================================

  logic       packet_open;
  logic [1:0] packet_kind;
  logic [1:0] packet_beats;
  logic       packet_bad;
  logic [1:0] kind;
  logic [1:0] beat_index;
  logic       expected_last;
  logic       malformed;
  logic       packet_end;

  // A packet has the kind of its first beat
  assign kind          = packet_open ? packet_kind : beat_kind;
  assign beat_index    = packet_open ? packet_beats : 2'd0;
  assign expected_last = (kind == KIND_UNIT) ? (beat_index == 2'd3) : (beat_index == 2'd0);
  assign malformed     = (packet_open && (packet_bad || beat_kind != packet_kind)) || (beat_last != expected_last);
  assign packet_end    = beat_present && beat_last;

  // A beat count of 3 is held, since a longer packet is already marked bad

  // Packet state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet_open  <= 1'b0;
      packet_kind  <= KIND_UNIT;
      packet_beats <= 2'd0;
      packet_bad   <= 1'b0;
    end else if (beat_present) begin
      packet_open  <= !beat_last;
      packet_kind  <= kind;
      packet_beats <= (beat_index == 2'd3) ? 2'd3 : beat_index + 2'd1;
      packet_bad   <= malformed;
    end
  end

  // Unit beats 0 to 2
  logic [191:0] assembly;

  for (genvar s = 0; s < 3; s++) begin : g_assembly
    logic        slice_write;
    logic        slice_clk;
    logic [63:0] slice;

    assign slice_write = beat_present && kind == KIND_UNIT && beat_index == 2'(s);

    rpb_clock_gate slice_gate (
      .clk         (clk),
      .enable      (slice_write),
      .test_enable (scan_en),
      .gated_clk   (slice_clk)
    );

    always_ff @(posedge slice_clk) begin
      slice <= beat_data;
    end

    assign assembly[64*s +: 64] = slice;
  end

  // ==========================================================================
  // Packet check
  // ==========================================================================

  logic [2:0] unit_held;
  logic       takes_credit;
  logic       credit_violation;
  logic       row_matches;
  logic       kind_allowed;
  logic       packet_accepted;
  logic       unit_consumed;
  logic       unit_push;
  logic       consumer_arrival;

  // Credit and row
  assign takes_credit     = kind != KIND_CONSUMER;
  assign credit_violation = takes_credit && unit_held == 3'd0;
  assign row_matches      = beat_data[1:0] == 2'(LANE);

  // Kind rules
  always_comb begin
    kind_allowed = 1'b0;
    case (kind)
      KIND_UNIT:          kind_allowed = configured;
      KIND_PRODUCER:      kind_allowed = configured && row_matches;
      KIND_CONSUMER:      kind_allowed = row_matches;
      KIND_CONFIGURATION: kind_allowed = (LANE == 0) && !configured;
    endcase
  end

  // A discarded packet other than a credit violation still uses its credit,
  // so the grant rule hands that credit out again.
  assign packet_accepted  = packet_end && !malformed && !credit_violation && kind_allowed;
  assign unit_consumed    = packet_end && takes_credit && !credit_violation;
  assign unit_push        = packet_accepted && takes_credit;
  assign consumer_arrival = packet_accepted && kind == KIND_CONSUMER;

  // ==========================================================================
  // Unit queue
  // ==========================================================================

  logic [239:0] unit_data;
  logic [15:0]  unit_parity;
  unit_entry_t  new_entry;
  logic [2:0]   unit_used;
  logic         unit_pop;

  // Unit word and parity
  assign unit_data = {beat_data[47:0], assembly};

  rpb_parity unit_parity_tree (
    .data   (unit_data),
    .parity (unit_parity)
  );

  // Entry contents
  always_comb begin
    new_entry.kind = kind;
    if (kind == KIND_UNIT) begin
      new_entry.row    = beat_data[51:48];
      new_entry.column = beat_data[62:52];
      new_entry.word   = {unit_parity, unit_data};
    end else begin
      new_entry.row    = '0;
      new_entry.column = '0;
      new_entry.word   = {192'd0, beat_data};
    end
  end

  // The head entry has its own register, so that the producer bus starts at
  // a flop. The other three entries wait behind it in a circular buffer.
  unit_entry_t head_entry;
  logic        head_full;
  logic        head_load;
  logic        head_from_behind;
  unit_entry_t head_source;
  logic        head_clk;
  unit_entry_t behind_entries [3];
  logic [1:0]  behind_head;
  logic [1:0]  behind_tail;
  logic [1:0]  behind_used;
  logic        behind_push;
  logic        behind_pop;

  // Head and entries behind it
  assign unit_pop         = head_pop && head_full;
  assign unit_used        = 3'(behind_used) + 3'(head_full);
  assign head_from_behind = behind_used != 2'd0;
  assign head_load        = unit_pop ? (head_from_behind || unit_push) : (!head_full && unit_push);
  assign head_source      = head_from_behind ? behind_entries[behind_head] : new_entry;
  assign behind_pop       = head_load && head_from_behind;
  assign behind_push      = unit_push && !(head_load && !head_from_behind);

  for (genvar k = 0; k < 3; k++) begin : g_behind_entry
    logic        entry_write;
    logic        entry_clk;
    unit_entry_t entry;

    assign entry_write = behind_push && behind_tail == 2'(k);

    rpb_clock_gate entry_gate (
      .clk         (clk),
      .enable      (entry_write),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= new_entry;
    end

    assign behind_entries[k] = entry;
  end

  // Head register
  rpb_clock_gate head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_entry <= head_source;
  end

  // Queue pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_full   <= 1'b0;
      behind_head <= 2'd0;
      behind_tail <= 2'd0;
      behind_used <= 2'd0;
    end else begin
      if (head_load) begin
        head_full <= 1'b1;
      end else if (unit_pop) begin
        head_full <= 1'b0;
      end
      if (behind_push) begin
        behind_tail <= (behind_tail == 2'd2) ? 2'd0 : behind_tail + 2'd1;
      end
      if (behind_pop) begin
        behind_head <= (behind_head == 2'd2) ? 2'd0 : behind_head + 2'd1;
      end
      behind_used <= behind_used + 2'(behind_push) - 2'(behind_pop);
    end
  end

  // Queue head outputs
  assign head_valid  = head_full;
  assign head_kind   = head_entry.kind;
  assign head_word   = head_entry.word;
  assign head_row    = head_entry.row;
  assign head_column = head_entry.column;

  // ==========================================================================
  // Request queue
  // ==========================================================================

  logic [2:0]  request_held;
  logic        request_arrival;
  logic [23:0] request_entries [4];
  logic [1:0]  request_head;
  logic [1:0]  request_tail;
  logic [2:0]  request_used;
  logic        request_queue_empty;
  logic        request_push;
  logic        request_pop;

  // Arrival with a credit
  assign request_arrival     = request_present && request_held != 3'd0;
  assign request_queue_empty = request_used == 3'd0;

  // An empty queue passes the arriving request straight to the reader, which
  // checks it in the same cycle, so keep this path to a few gates.
  assign request_valid = !request_queue_empty || request_arrival;
  assign request       = request_queue_empty ? beat_request : request_entries[request_head];

  // Push unless taken on the bypass
  assign request_push = request_arrival && !(request_queue_empty && request_take);
  assign request_pop  = request_take && !request_queue_empty;

  // Request entries
  for (genvar k = 0; k < 4; k++) begin : g_request_entry
    logic        entry_write;
    logic        entry_clk;
    logic [23:0] entry;

    assign entry_write = request_push && request_tail == 2'(k);

    rpb_clock_gate entry_gate (
      .clk         (clk),
      .enable      (entry_write),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= beat_request;
    end

    assign request_entries[k] = entry;
  end

  // Request pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_head <= 2'd0;
      request_tail <= 2'd0;
      request_used <= 3'd0;
    end else begin
      if (request_push) begin
        request_tail <= request_tail + 2'd1;
      end
      if (request_pop) begin
        request_head <= request_head + 2'd1;
      end
      request_used <= request_used + 3'(request_push) - 3'(request_pop);
    end
  end

  // ==========================================================================
  // Consumer markers
  // ==========================================================================

  // Requests queued, or taken by the reader and not yet issued. The four
  // queue entries and the reader's one request make five at most.
  logic [2:0] outstanding;
  logic [2:0] outstanding_next;
  logic [2:0] issue_count;
  logic [2:0] issue_count_next;

  // Outstanding and issued requests
  assign outstanding_next = outstanding + 3'(request_arrival) - 3'(request_issued);
  assign issue_count_next = issue_count + 3'(request_issued);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= 3'd0;
      issue_count <= 3'd0;
    end else begin
      outstanding <= outstanding_next;
      issue_count <= issue_count_next;
    end
  end

  // A marker is due when the issue count reaches its due count, the issue
  // count plus the requests outstanding at its arrival. A request in the
  // marker's own cycle counts as earlier, and an issue in that cycle counts
  // in both terms, so the due count does not wait for the reader. Requests
  // issue in order, and at most five are outstanding, so due counts modulo 8
  // are never confused. Markers wait in arrival order. An arriving marker
  // replaces the newest waiting one only if both have the same due count,
  // that is, if no request arrived between them. Waiting markers then have
  // distinct due counts, so five entries hold the worst case.
  localparam int MARKERS = 5;

  typedef struct packed {
    logic [2:0]  due;
    logic [20:0] position;
  } marker_entry_t;

  marker_entry_t marker_arriving;
  marker_entry_t marker_entries [MARKERS];
  marker_entry_t marker_oldest;
  marker_entry_t marker_last;
  logic [2:0]    marker_head;
  logic [2:0]    marker_tail;
  logic [2:0]    marker_newest;
  logic [2:0]    marker_used;
  logic          marker_replace;
  logic          marker_push;
  logic          marker_due;
  logic          position_arriving;

  // Arriving, oldest and newest markers
  always_comb begin
    marker_arriving.due      = issue_count + outstanding + 3'(request_arrival);
    marker_arriving.position = beat_data[20:0];
  end

  assign marker_newest = (marker_tail == 3'd0) ? 3'(MARKERS - 1) : marker_tail - 3'd1;
  assign marker_oldest = marker_entries[marker_head];
  assign marker_last   = marker_entries[marker_newest];

  // Only the reader's issue signal decides whether a marker falls due, so
  // that it reaches no clock gate and no position flop. A marker with no
  // request ahead is pushed and falls due in the same cycle.
  assign marker_replace = consumer_arrival && marker_used != 3'd0 && marker_last.due == marker_arriving.due;
  assign marker_push    = consumer_arrival && !marker_replace;
  assign marker_due     = (marker_used != 3'd0) ? marker_oldest.due == issue_count_next :
                                                  marker_push && marker_arriving.due == issue_count_next;

  // Marker entries
  for (genvar k = 0; k < MARKERS; k++) begin : g_marker_entry
    logic          entry_write;
    logic          entry_clk;
    marker_entry_t entry;

    assign entry_write = (marker_push && marker_tail == 3'(k)) || (marker_replace && marker_newest == 3'(k));

    rpb_clock_gate entry_gate (
      .clk         (clk),
      .enable      (entry_write),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= marker_arriving;
    end

    assign marker_entries[k] = entry;
  end

  // Marker pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      marker_head <= 3'd0;
      marker_tail <= 3'd0;
      marker_used <= 3'd0;
    end else begin
      if (marker_push) begin
        marker_tail <= (marker_tail == 3'(MARKERS - 1)) ? 3'd0 : marker_tail + 3'd1;
      end
      if (marker_due) begin
        marker_head <= (marker_head == 3'(MARKERS - 1)) ? 3'd0 : marker_head + 3'd1;
      end
      marker_used <= marker_used + 3'(marker_push) - 3'(marker_due);
    end
  end

  // Marker in effect
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      consumer_valid <= 1'b0;
    end else begin
      consumer_valid <= marker_due;
    end
  end

  // The position register takes in every cycle the marker that would fall
  // due. With markers waiting, an arriving marker falls due only in place
  // of the oldest, whose due count it then has.
  assign position_arriving = consumer_arrival && (marker_used == 3'd0 || marker_oldest.due == marker_arriving.due);

  always_ff @(posedge clk) begin
    consumer_position <= position_arriving ? marker_arriving.position : marker_oldest.position;
  end

  // ==========================================================================
  // Credits
  // ==========================================================================

  logic       lane_up;
  logic [2:0] unit_limit_active;
  logic [2:0] request_limit_active;
  logic       unit_grant;
  logic       request_grant;

  // Limits, with one unit credit for lane 0's configuration packet
  assign unit_limit_active    = configured ? unit_limit : ((LANE == 0) ? 3'd1 : 3'd0);
  assign request_limit_active = configured ? request_limit : 3'd0;

  // Held plus used never exceeds the limit, so the three-bit sums cannot wrap
  assign unit_grant    = lane_up && (unit_held + unit_used < unit_limit_active);
  assign request_grant = lane_up && (request_held + request_used < request_limit_active);

  // Lane up, held credits and grant pulses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_up        <= 1'b0;
      unit_held      <= 3'd0;
      request_held   <= 3'd0;
      unit_credit    <= 1'b0;
      request_credit <= 1'b0;
    end else begin
      if (consumer_arrival) begin
        lane_up <= 1'b1;
      end
      unit_held      <= unit_held + 3'(unit_grant) - 3'(unit_consumed);
      request_held   <= request_held + 3'(request_grant) - 3'(request_arrival);
      unit_credit    <= unit_grant;
      request_credit <= request_grant;
    end
  end

endmodule
