// ============================================================================
// aic_lane_queue.sv : conflict queue of one bank
// ============================================================================
module aic_lane_queue
  import aic_pkg::*;
#(
  parameter int QUEUE_DEPTH = 8
) (
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          scan_en,

  // Words from the coalescers
  input  logic [7:0][79:0]              entry,
  input  logic [7:0]                    send,
  input  logic [7:0]                    send_valid,
  input  logic [7:0]                    send_here,
  input  logic [7:0]                    send_leaves,
  input  logic [7:0]                    load_valid,
  input  logic [7:0]                    load_here,
  output logic [7:0]                    accepted,
  output logic [7:0]                    written,
  output logic [7:0]                    leaving,
  output logic                          stall,

  // Bank pipeline
  input  logic                          issue,
  input  logic                          fetch,
  input  logic [QUEUE_DEPTH-1:0]        fetch_select,
  input  logic                          fetch_next,
  input  logic [QUEUE_DEPTH-1:0]        fetch_next_select,
  output logic                          waiting,
  output logic                          empty,
  output logic [QUEUE_DEPTH-1:0]        head_select,
  output logic [7:0]                    head_address,
  output logic [7:0]                    combine_mask,
  output logic [63:0]                   combine_data
);

  // A stream owns slots stream, stream + 8, ... and uses them in turn, so
  // its words leave its slots in the order they came. A queue shallower
  // than eight shares slot i mod QUEUE_DEPTH between streams, and a word
  // then claims its slot when it takes its place in the order.
  localparam bit SHARED = (QUEUE_DEPTH < MAX_QM);

  localparam int POINTER_BITS = $clog2(QUEUE_DEPTH);

  logic [QUEUE_DEPTH-1:0]           slot_busy;
  logic [QUEUE_DEPTH-1:0]           slot_loaded;
  logic [QUEUE_DEPTH-1:0]           slot_room;
  logic [QUEUE_DEPTH-1:0]           slot_room_next;
  logic [QUEUE_DEPTH-1:0][7:0]      slot_address;
  logic [QUEUE_DEPTH-1:0][7:0]      slot_address_next;
  logic [QUEUE_DEPTH-1:0]           slot_claim;
  logic [QUEUE_DEPTH-1:0]           slot_write;
  logic [QUEUE_DEPTH-1:0][79:0]     slot_next;
  logic [7:0][QUEUE_DEPTH-1:0]      write_select;
  logic [7:0][QUEUE_DEPTH-1:0]      read_select;
  logic [7:0]                       write_turn;
  logic [7:0]                       read_turn;
  logic [7:0]                       stream_room;
  logic [7:0]                       stream_room_next;
  logic [7:0]                       write_turn_next;
  logic [7:0]                       front_loaded;
  logic [7:0][7:0]                  stay_front;
  logic [7:0][7:0]                  after_front;
  logic [7:0]                       claimed;
  logic                             head_ready;
  logic                             order_full;

  logic [QUEUE_DEPTH-1:0][7:0]      arrival;
  logic [POINTER_BITS-1:0]          arrival_head;
  logic [POINTER_BITS-1:0]          arrival_tail;
  logic [POINTER_BITS:0]            arrival_count;
  logic [7:0]                       head_arrival;
  logic [7:0]                       head_stream;
  logic [7:0]                       arrival_next;
  logic [7:0]                       popped;
  logic [7:0]                       stay_arrival;
  logic [7:0]                       stay_stream;
  logic [7:0]                       stay_address;
  logic [7:0]                       after_arrival;
  logic [7:0]                       after_stream;
  logic [7:0]                       after_address;
  logic                             stay_pop;
  logic                             after_pop;
  logic                             push;
  logic                             pop;
  logic                             head_single;
  logic                             queued;
  logic [71:0]                      fetch_entry;
  logic [QUEUE_DEPTH-1:0][71:0]     fetch_part;
  logic                             fetch_clock;

  // Slot tables: a stream's first and second slot, and every slot it may use
  function automatic logic [8*QUEUE_DEPTH-1:0] slot_table(input int turn);
    logic [8*QUEUE_DEPTH-1:0] table_value;

    table_value = '0;
    for (int stream = 0; stream < MAX_QM; stream++) begin
      if (SHARED) begin
        table_value[stream * QUEUE_DEPTH + stream % QUEUE_DEPTH] = 1'b1;
      end else if (stream + MAX_QM * turn < QUEUE_DEPTH) begin
        table_value[stream * QUEUE_DEPTH + stream + MAX_QM * turn] = 1'b1;
      end
    end
    return table_value;
  endfunction

  localparam logic [8*QUEUE_DEPTH-1:0] FIRST_SLOT  = slot_table(0);
  localparam logic [8*QUEUE_DEPTH-1:0] SECOND_SLOT = slot_table(1);
  localparam logic [8*QUEUE_DEPTH-1:0] OWNED_SLOTS = FIRST_SLOT | SECOND_SLOT;

  function automatic logic [7:0] second_slot_streams();
    logic [7:0] streams;

    for (int stream = 0; stream < MAX_QM; stream++) begin
      streams[stream] = !SHARED && (stream + MAX_QM < QUEUE_DEPTH);
    end
    return streams;
  endfunction

  localparam logic [7:0] TWO_SLOTS = second_slot_streams();

  function automatic logic [POINTER_BITS-1:0] advance(input logic [POINTER_BITS-1:0] pointer);
    return (int'(pointer) == QUEUE_DEPTH - 1) ? '0 : pointer + 1'b1;
  endfunction

  function automatic logic [7:0] lowest(input logic [7:0] streams);
    logic [7:0] first;
    logic       seen;

    first = '0;
    seen  = 1'b0;
    for (int stream = 0; stream < MAX_QM; stream++) begin
      first[stream] = streams[stream] && !seen;
      seen          = seen || streams[stream];
    end
    return first;
  endfunction

  // --------------------------------------------------------------------------
  // Slot turns
  // --------------------------------------------------------------------------
  for (genvar stream = 0; stream < MAX_QM; stream++) begin : g_turn
    localparam logic [QUEUE_DEPTH-1:0] FIRST  = FIRST_SLOT[stream*QUEUE_DEPTH +: QUEUE_DEPTH];
    localparam logic [QUEUE_DEPTH-1:0] SECOND = SECOND_SLOT[stream*QUEUE_DEPTH +: QUEUE_DEPTH];

    assign write_select[stream] = write_turn[stream] ? SECOND : FIRST;
    assign read_select[stream]  = read_turn[stream] ? SECOND : FIRST;
  end

  // A stream with one slot keeps its turns at zero.
  assign write_turn_next = (write_turn ^ written) & TWO_SLOTS;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_turn <= '0;
      read_turn  <= '0;
    end else begin
      write_turn <= write_turn_next;
      read_turn  <= (read_turn ^ (head_stream & {8{issue}})) & TWO_SLOTS;
    end
  end

  // --------------------------------------------------------------------------
  // Acceptance
  // --------------------------------------------------------------------------
  // A slot is free again in the cycle that fetches its entry for combine.
  assign slot_room = ~slot_busy | (fetch_select & {QUEUE_DEPTH{fetch}});

  always_comb begin
    for (int stream = 0; stream < MAX_QM; stream++) begin
      stream_room[stream] = |(write_select[stream] & slot_room);
    end
  end

  // Words in send registers have their place in the order before they have
  // a slot, so the order queue can fill before the slots do. The bank then
  // takes no word until a mask leaves.
  assign order_full = (int'(arrival_count) == QUEUE_DEPTH);

  // A sent word takes its place in the order at once and moves into its
  // stream's send register, which must be empty or loading its word into a
  // slot. A bank never takes a later stream's word while an earlier one
  // waits.
  if (SHARED) begin : g_shared_accept
    always_comb begin
      logic [QUEUE_DEPTH-1:0] taken;
      logic                   stopped;

      taken   = '0;
      stopped = 1'b0;
      for (int stream = 0; stream < MAX_QM; stream++) begin
        accepted[stream] = send[stream] && !stopped && !order_full && stream_room[stream]
                           && (!send_valid[stream] || send_leaves[stream])
                           && !(|(write_select[stream] & taken));
        if (send[stream] && !accepted[stream]) begin
          stopped = 1'b1;
        end
        if (accepted[stream]) begin
          taken = taken | write_select[stream];
        end
      end
    end

    assign stall = |(send & ~accepted);
  end else begin : g_own_accept
    logic [7:0] refused;

    // Each stream's accept looks at every earlier refusal at once, to keep
    // the lane's hold clear of a chain through the eight streams.
    assign refused = send & send_valid & ~send_leaves;

    for (genvar stream = 0; stream < MAX_QM; stream++) begin : g_stream
      localparam logic [7:0] UP_TO = 8'((2 << stream) - 1);

      assign accepted[stream] = send[stream] && !order_full && !(|(refused & UP_TO));
    end

    assign stall = (order_full && (|send)) || (|refused);
  end

  // A slot takes the word in its stream's send register, in the cycle after
  // the word was sent if the slot is free, or else in the cycle that frees
  // it. A shared slot was claimed when the word was sent.
  if (SHARED) begin : g_shared_slots
    assign claimed = accepted;
    assign written = send_valid & send_here;
  end else begin : g_own_slots
    assign claimed = send_valid & send_here & stream_room;
    assign written = claimed;
  end


  // Whether each send register loads into a slot of this bank in the next
  // cycle is worked out here from the next state of the slots and turns.
  // The lane registers it as send_leaves, so the accept and the lane's hold
  // start from a register instead of the slot state of every bank.
  always_comb begin
    for (int index = 0; index < QUEUE_DEPTH; index++) begin
      slot_room_next[index] = (!slot_claim[index] && (!slot_busy[index] || (fetch && fetch_select[index])))
                              || (fetch_next && fetch_next_select[index]);
    end
    for (int stream = 0; stream < MAX_QM; stream++) begin
      stream_room_next[stream] = write_turn_next[stream]
                               ? |(SECOND_SLOT[stream*QUEUE_DEPTH +: QUEUE_DEPTH] & slot_room_next)
                               : |(FIRST_SLOT[stream*QUEUE_DEPTH +: QUEUE_DEPTH] & slot_room_next);
    end
  end

  if (SHARED) begin : g_shared_leaving
    assign leaving = load_valid & load_here;
  end else begin : g_own_leaving
    assign leaving = load_valid & load_here & stream_room_next;
  end

  // --------------------------------------------------------------------------
  // Slots
  // --------------------------------------------------------------------------
  // A slot with one owner loads that stream's word without a multiplexer.
  for (genvar index = 0; index < QUEUE_DEPTH; index++) begin : g_slot
    logic [79:0] stored;
    logic        slot_clock;
    logic [7:0]  claimer;
    logic [7:0]  writer;

    for (genvar stream = 0; stream < MAX_QM; stream++) begin : g_writer
      assign claimer[stream] = OWNED_SLOTS[stream*QUEUE_DEPTH + index]
                               && claimed[stream] && write_select[stream][index];
      assign writer[stream]  = OWNED_SLOTS[stream*QUEUE_DEPTH + index]
                               && written[stream] && write_select[stream][index];
    end

    assign slot_claim[index] = |claimer;
    assign slot_write[index] = |writer;

    always_comb begin
      slot_next[index] = '0;
      for (int stream = 0; stream < MAX_QM; stream++) begin
        if (OWNED_SLOTS[stream*QUEUE_DEPTH + index] && (!SHARED || writer[stream])) begin
          slot_next[index] = entry[stream];
        end
      end
    end

    aic_clock_gate u_gate (
      .clk         (clk),
      .enable      (reset || slot_write[index]),
      .test_enable (scan_en),
      .gated_clk   (slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      stored <= slot_next[index];
    end

    assign slot_address[index]      = stored[79:72];
    assign slot_address_next[index] = slot_write[index] ? slot_next[index][79:72] : stored[79:72];
    assign fetch_part[index]   = fetch_select[index] ? stored[71:0] : '0;

    always_ff @(posedge clk) begin
      if (reset) begin
        slot_busy[index] <= 1'b0;
      end else if (slot_claim[index]) begin
        slot_busy[index] <= 1'b1;
      end else if (fetch && fetch_select[index]) begin
        slot_busy[index] <= 1'b0;
      end
    end

    // Loaded and not yet issued
    always_ff @(posedge clk) begin
      if (reset) begin
        slot_loaded[index] <= 1'b0;
      end else if (slot_write[index]) begin
        slot_loaded[index] <= 1'b1;
      end else if (issue && head_select[index]) begin
        slot_loaded[index] <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Arrival order
  // --------------------------------------------------------------------------
  // Each cycle that takes words queues their stream mask. The oldest mask
  // sits in its own register with its lowest stream beside it, and issue
  // takes that stream.
  //
  // Every mask goes through the queue, even into an empty head. This costs
  // no cycle, because a word sent in cycle t is loaded into its slot in
  // cycle t + 1 at the earliest, and keeps the accept off the head's update.
  assign push = |accepted;

  always_ff @(posedge clk) begin
    if (push) begin
      arrival[arrival_tail] <= accepted;
    end
  end

  // --------------------------------------------------------------------------
  // Head
  // --------------------------------------------------------------------------
  // The next head, its lowest stream and that stream's word address are
  // prepared for both outcomes of issue, and issue only chooses between
  // them. The address is registered, so the forward compare and the issue
  // decision start from registers.
  assign queued       = (arrival_count != '0);
  assign arrival_next = arrival[arrival_head];
  assign popped       = queued ? arrival_next : '0;
  assign head_single  = (head_arrival == head_stream);

  assign stay_pop      = !(|head_arrival) && queued;
  assign stay_arrival  = (|head_arrival) ? head_arrival : popped;
  assign after_pop     = head_single && queued;
  assign after_arrival = head_single ? popped : (head_arrival & ~head_stream);
  assign stay_stream   = lowest(stay_arrival);
  assign after_stream  = lowest(after_arrival);
  assign pop           = issue ? after_pop : stay_pop;

  // Word address at the front of each stream after this cycle, with the
  // head's read turn kept or passed on
  always_comb begin
    for (int stream = 0; stream < MAX_QM; stream++) begin
      logic stay_turn;
      logic after_turn;

      stay_turn   = read_turn[stream];
      after_turn  = (read_turn[stream] ^ head_stream[stream]) && TWO_SLOTS[stream];
      stay_front[stream]  = '0;
      after_front[stream] = '0;
      for (int index = 0; index < QUEUE_DEPTH; index++) begin
        if (stay_turn ? SECOND_SLOT[stream*QUEUE_DEPTH + index] : FIRST_SLOT[stream*QUEUE_DEPTH + index]) begin
          stay_front[stream] = stay_front[stream] | slot_address_next[index];
        end
        if (after_turn ? SECOND_SLOT[stream*QUEUE_DEPTH + index] : FIRST_SLOT[stream*QUEUE_DEPTH + index]) begin
          after_front[stream] = after_front[stream] | slot_address_next[index];
        end
      end
    end
  end

  always_comb begin
    stay_address  = '0;
    after_address = '0;
    for (int stream = 0; stream < MAX_QM; stream++) begin
      if (stay_stream[stream]) begin
        stay_address = stay_address | stay_front[stream];
      end
      if (after_stream[stream]) begin
        after_address = after_address | after_front[stream];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      head_arrival <= '0;
      head_stream  <= '0;
    end else if (issue) begin
      head_arrival <= after_arrival;
      head_stream  <= after_stream;
    end else begin
      head_arrival <= stay_arrival;
      head_stream  <= stay_stream;
    end
  end

  always_ff @(posedge clk) begin
    head_address <= issue ? after_address : stay_address;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      arrival_head  <= '0;
      arrival_tail  <= '0;
      arrival_count <= '0;
    end else begin
      if (pop) begin
        arrival_head <= advance(arrival_head);
      end
      if (push) begin
        arrival_tail <= advance(arrival_tail);
      end
      if (push && !pop) begin
        arrival_count <= arrival_count + 1'b1;
      end else if (pop && !push) begin
        arrival_count <= arrival_count - 1'b1;
      end
    end
  end

  // The head's word may still be in its send register, or its slot may
  // still hold the stream's previous word, so the head waits until the
  // slot is loaded.
  always_comb begin
    for (int stream = 0; stream < MAX_QM; stream++) begin
      front_loaded[stream] = |(read_select[stream] & slot_loaded);
    end
  end

  always_comb begin
    head_select = '0;
    head_ready  = 1'b0;
    for (int stream = 0; stream < MAX_QM; stream++) begin
      if (head_stream[stream]) begin
        head_select = head_select | read_select[stream];
        head_ready  = head_ready | front_loaded[stream];
      end
    end
  end

  assign waiting = head_ready;

  // --------------------------------------------------------------------------
  // Read ports
  // --------------------------------------------------------------------------
  // The entry to combine is fetched one cycle ahead, while its word is in
  // the macro, so the combine loop starts from a register.
  always_comb begin
    fetch_entry = '0;
    for (int index = 0; index < QUEUE_DEPTH; index++) begin
      fetch_entry = fetch_entry | fetch_part[index];
    end
  end

  aic_clock_gate u_fetch_gate (
    .clk         (clk),
    .enable      (reset || fetch),
    .test_enable (scan_en),
    .gated_clk   (fetch_clock)
  );

  always_ff @(posedge fetch_clock) begin
    combine_mask <= fetch_entry[71:64];
    combine_data <= fetch_entry[63:0];
  end

  assign empty = !(|slot_busy);

  // --------------------------------------------------------------------------
  // Forecast checks
  // --------------------------------------------------------------------------
`ifndef SYNTHESIS
  // The checks start with the first reset, as the lane's port rules do.
  logic checks_on = 1'b0;

  always @(posedge clk) begin
    if (reset) begin
      checks_on <= 1'b1;
    end
  end

  function automatic logic [7:0] selected_address(input logic [QUEUE_DEPTH-1:0]      select,
                                                  input logic [QUEUE_DEPTH-1:0][7:0] address);
    logic [7:0] value;

    value = '0;
    for (int index = 0; index < QUEUE_DEPTH; index++) begin
      if (select[index]) begin
        value = value | address[index];
      end
    end
    return value;
  endfunction

  forecast_send_leaves : assert property (@(posedge clk) disable iff (!checks_on || reset)
    (send_leaves & send_here) == written);

  forecast_head_address : assert property (@(posedge clk) disable iff (!checks_on || reset)
    !(|head_stream) || head_address == selected_address(head_select, slot_address));
`endif

endmodule
