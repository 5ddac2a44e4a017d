// Credits, lines in flight, line order and link reservation for one lane of the distributor.
module lane_tracker
  import we_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // MATCH AND HEADER ISSUE
  input  logic [15:0] issue_fold,         // folded line address of the packet issued now
  input  logic [5:0]  issue_index,
  input  logic        take_queued,        // the head takes a packet from the queue at this edge
  input  logic        take_bypass,        // the head takes a packet straight from the port
  input  logic        refresh,            // compare the slots with the head packet
  input  logic [15:0] compare_fold,       // head fold while refreshing, else the queued packet's
  input  logic        fold_repeat,        // the queued packet's fold equals the issued one's
  output logic [LANE_LINES-1:0] match_slots, // lines with the head packet's fold whose beat 0 is still in the lane
  output logic        header_ready,       // header credit and link idle from the next cycle
  output logic        header_spare,       // a second header slot is free from the next cycle
  input  logic        header_issue,

  // LINE ORDER BETWEEN LANES
  input  logic [LANES*LANE_LINES-1:0] match_lines, // match_slots of every lane
  input  logic [LANES*LANE_LINES-1:0] opened_lines, // opened_slots of every lane
  output logic [LANE_LINES-1:0] opened_slots,       // slot whose ciphertext beat 0 leaves now

  // DATA
  output logic        data_request,
  output logic [5:0]  data_index,
  input  logic        data_grant,

  // CREDIT PULSES FROM THE LANE
  input  logic        hdr_credit,
  input  logic        data_credit,

  // CIPHERTEXT LINK
  input  logic        line_opened,        // ciphertext beat 0 of the oldest unsent line left the lane
  input  logic        line_sent,          // ciphertext beat 1 of the oldest unsent line left the lane
  input  logic        ct_ready,           // u_mac's ready for this lane
  output logic        ct_allow,           // ready may pass to the lane

  output logic        drained,
  output logic [2:0]  line_count,         // headers in the lane
  output logic [7:0]  write_count
);

  // CHECK START
  // The checks start at the first reset, since from a random start the state before it means nothing.
  // Synthesis drops this register with the checks that read it.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  localparam int SLOTS = LANE_LINES;

  // Link cycles still reserved after the next one when a header (3 beats) or
  // a data burst (8 beats, starting 4 cycles after the grant) is started.
  localparam logic [3:0] HEADER_TAIL = 4'd2;
  localparam logic [3:0] DATA_TAIL   = 4'd10;
  localparam logic [3:0] DATA_LEAD   = 4'd3;

  logic [2:0]  issue_pointer;
  logic [2:0]  credit_pointer;
  logic [2:0]  data_pointer;
  logic [2:0]  sent_pointer;
  logic [SLOTS-1:0] slot_valid;
  logic [SLOTS-1:0] slot_valid_next;
  logic [2:0]       lines_next;
  logic [SLOTS-1:0] slot_opened;          // line's ciphertext beat 0 has left the lane
  logic [SLOTS-1:0] slot_opening;
  logic [2:0]  data_pending;
  logic [1:0]  data_credits;
  logic [3:0]  link_reserved;
  logic [SLOTS-1:0] slot_push;
  logic [SLOTS-1:0] slot_pop;
  logic [SLOTS-1:0] slot_equal;
  logic [SLOTS-1:0] next_match;
  logic [SLOTS-1:0] slot_match;           // slot holds a line with the head packet's fold
  logic             slot_free_next;

  logic [5:0]  slot_index [SLOTS];

  function automatic logic [2:0] ring_next(input logic [2:0] pointer);
    return (pointer == 3'(SLOTS - 1)) ? 3'd0 : pointer + 3'd1;
  endfunction

  // SLOTS
  // One slot per header in flight, in the lane's own header order. Equal
  // addresses always have equal folds, so a match on the fold never misses an
  // earlier line of the same address. A false match only costs a wait. A slot
  // stops matching once its ciphertext beat 0 has left the lane, although the
  // header stays until the MAC update is taken, because u_mac keeps the lines
  // of one address in the order in which their beat 0 arrives.
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic        slot_clk;
    logic [15:0] line_fold;
    logic [5:0]  line_index;

    clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (header_issue & (issue_pointer == 3'(slot))),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      line_fold  <= issue_fold;
      line_index <= issue_index;
    end

    assign slot_index[slot] = line_index;
    assign slot_push[slot]  = header_issue & (issue_pointer == 3'(slot));
    assign slot_pop[slot]   = hdr_credit & (credit_pointer == 3'(slot));
    assign slot_opening[slot] = line_opened & (sent_pointer == 3'(slot));
    assign slot_equal[slot] = slot_valid[slot] & !slot_pop[slot] & !slot_opened[slot] & !slot_opening[slot]
                            & (line_fold == compare_fold);
    assign next_match[slot] = slot_push[slot] ? fold_repeat : slot_equal[slot];
  end

  // MATCH
  // The compare is made when a packet is taken from the queue, so the head
  // cycle only sees registered match bits. A packet taken from the port is
  // compared in its first head cycle instead, to keep the port off this path.
  // That cycle shares the comparators, since the queue was empty a cycle
  // earlier and a packet taken at its end also comes from the port. A slot
  // that sends its beat 0 while the packet waits stops matching. Only the
  // head issues, so no slot is pushed while it waits.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_match <= '0;
    end else if (take_queued) begin
      slot_match <= next_match;
    end else if (take_bypass) begin
      slot_match <= '0;
    end else if (refresh) begin
      slot_match <= slot_equal;
    end else begin
      slot_match <= slot_match & ~slot_pop & ~slot_opening;
    end
  end

  assign match_slots  = slot_match & ~slot_opening;
  assign opened_slots = slot_opening;

  // LINE ORDER BETWEEN LANES
  // A line issued here records the slots of the other lanes that hold a line
  // of its fold whose ciphertext beat 0 has not left, and its own beat 0 is
  // held back until each of those has left. Lines of its own lane need no
  // record, since the lane sends in header order. A record only points at
  // lines issued earlier, so the waits never form a cycle. A lane frees a
  // header slot only after the line's ciphertext has left (the MAC update
  // never passes it), so every line whose beat 0 is still in a lane holds its
  // slot. The match then misses no earlier line, and a slot is never issued
  // again while a bit still points at it.
  localparam int LINES = LANES * SLOTS;

  logic [LINES-1:0] other_lanes;
  logic [LINES-1:0] depend      [SLOTS];  // slots of other lanes that the line waits for
  logic [LINES-1:0] depend_next [SLOTS];
  logic [SLOTS-1:0] held_next;
  logic [2:0]       sent_next;
  logic [2:0]       held_ahead;           // next three lines in send order wait, a cycle old

  assign other_lanes = ~(LINES'({SLOTS{1'b1}}) << (LANE * SLOTS));

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      depend_next[slot] = (slot_push[slot] ? match_lines : (depend[slot] & ~opened_lines)) & other_lanes;
      held_next[slot]   = |depend_next[slot];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        depend[slot] <= '0;
      end
    end else begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        depend[slot] <= depend_next[slot];
      end
    end
  end

  assign sent_next = line_sent ? ring_next(sent_pointer) : sent_pointer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_ahead <= '0;
    end else begin
      held_ahead <= {held_next[ring_next(ring_next(sent_next))], held_next[ring_next(sent_next)], held_next[sent_next]};
    end
  end

  // CIPHERTEXT LINK GATE
  // The lane sends a beat two cycles after a cycle with ct_ready high, beat 0
  // and beat 1 of each line in turn, and may leave a permit unused. Counted
  // from the next beat of the line at the sent pointer, the beat seen last
  // cycle and one beat for each permit of the last two cycles may leave before
  // the beat that a permit given now carries. Ready is passed only if none of
  // the beats it can carry is beat 0 of a line that waits. The gate is made
  // from registers, since ct_ready crosses the die to the lane.
  logic       line_open;                  // beat 0 of the line at the sent pointer was seen
  logic [2:1] permit_history;             // ready passed to the lane 1 and 2 cycles ago
  logic       beat_seen;
  logic       before_one;                 // one or more beats may leave first
  logic       before_two;
  logic       before_three;

  assign beat_seen    = line_opened | line_sent;
  assign before_one   = beat_seen | permit_history[1] | permit_history[2];
  assign before_two   = (beat_seen & permit_history[1]) | (beat_seen & permit_history[2])
                      | (permit_history[1] & permit_history[2]);
  assign before_three = beat_seen & permit_history[1] & permit_history[2];

  assign ct_allow = line_open ? !((before_one & held_ahead[1]) | (before_three & held_ahead[2]))
                              : !((!beat_seen & held_ahead[0]) | (before_two & held_ahead[1]));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_open      <= 1'b0;
      permit_history <= '0;
    end else begin
      line_open      <= (line_open | line_opened) & !line_sent;
      permit_history <= {permit_history[1], ct_ready & ct_allow};
    end
  end

  assign data_request = (data_pending != 3'd0) & (data_credits != 2'd0) & (link_reserved <= DATA_LEAD);
  assign data_index   = slot_index[data_pointer];
  assign drained      = slot_valid == '0;

  always_comb begin
    line_count = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      line_count = line_count + 3'(slot_valid[slot]);
    end
  end

  // RING POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_pointer  <= 3'd0;
      credit_pointer <= 3'd0;
      data_pointer   <= 3'd0;
      sent_pointer   <= 3'd0;
    end else begin
      if (header_issue) begin
        issue_pointer <= ring_next(issue_pointer);
      end
      if (hdr_credit) begin
        credit_pointer <= ring_next(credit_pointer);
      end
      if (data_grant) begin
        data_pointer <= ring_next(data_pointer);
      end
      if (line_sent) begin
        sent_pointer <= ring_next(sent_pointer);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid  <= '0;
      slot_opened <= '0;
    end else begin
      slot_valid  <= slot_valid_next;
      slot_opened <= (slot_opened | slot_opening) & ~slot_push;
    end
  end

  // DATA CREDITS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_pending <= 3'd0;
      data_credits <= 2'(LANE_DATA);
    end else begin
      if (header_issue && !data_grant) begin
        data_pending <= data_pending + 3'd1;
      end else if (data_grant && !header_issue) begin
        data_pending <= data_pending - 3'd1;
      end
      if (data_credit && !data_grant) begin
        data_credits <= data_credits + 2'd1;
      end else if (data_grant && !data_credit) begin
        data_credits <= data_credits - 2'd1;
      end
    end
  end

  // HEADER READY
  // Registered a cycle ahead because it feeds the lane choice. The slot at the
  // issue pointer is free unless it is valid and not credited back now.
  assign slot_free_next = !slot_valid[issue_pointer] | (hdr_credit & (credit_pointer == issue_pointer));

  assign slot_valid_next = (slot_valid | slot_push) & ~slot_pop;

  always_comb begin
    lines_next = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      lines_next = lines_next + 3'(slot_valid_next[slot]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_ready <= 1'b1;
      header_spare <= 1'b1;
    end else begin
      header_ready <= !header_issue & !data_grant & (link_reserved <= 4'd1) & slot_free_next;
      header_spare <= lines_next <= 3'(SLOTS - 2);
    end
  end

  // LINK RESERVATION
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_reserved <= 4'd0;
    end else if (data_grant) begin
      link_reserved <= DATA_TAIL;
    end else if (header_issue) begin
      link_reserved <= HEADER_TAIL;
    end else if (link_reserved != 4'd0) begin
      link_reserved <= link_reserved - 4'd1;
    end
  end

  // WRITE COUNT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_count <= 8'd0;
    end else begin
      if (header_issue) begin
        write_count <= write_count + 8'd1;
      end
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n && checks_armed) begin
      issue_needs_ready : assert (!header_issue || header_ready);
      grant_needs_request : assert (!data_grant || data_request);
      credit_needs_line : assert (!hdr_credit || slot_valid[credit_pointer]);
      opened_once : assert (!line_opened || !slot_opened[sent_pointer]);
      beat_zero_waits_for_order : assert (!line_opened || !held_ahead[0]);
      beats_alternate : assert (line_opened ? !line_open : (!line_sent || line_open));
      credit_after_beat_zero : assert (!hdr_credit || slot_opened[credit_pointer]);
      data_credit_bounded : assert (!data_credit || (data_credits != 2'(LANE_DATA)) || data_grant);
    end
  end

endmodule
