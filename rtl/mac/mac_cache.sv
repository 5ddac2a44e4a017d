// Four-way MAC line cache with one interlocked set pipeline for every writer.
module mac_cache
  import we_pkg::*;
#(
  parameter int ENTRIES      = 32,          // ways with pending updates
  parameter int ALTERNATES   = 8,           // low entries that may hold a line outside its home set
  parameter int TICKET_BITS  = 6,
  parameter int TICKET_DEPTH = 8,           // hint results per lane
  parameter int WRITEBACKS   = 32           // ID 1 writes in flight
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // MAC UPDATE LINKS
  input  logic [LANES-1:0]     mac_valid,
  output logic [LANES-1:0]     mac_ready,
  input  logic [LANES*58-1:0]  mac_line_addr,
  input  logic [LANES*3-1:0]   mac_slot,
  input  logic [LANES*56-1:0]  mac_value,
  input  logic [LANES*4-1:0]   mac_domain,

  // HINT LINK
  input  logic                 hint_valid,
  output logic                 hint_ready,
  input  logic [57:0]          hint_line_addr,
  input  logic [3:0]           hint_domain,
  input  logic [1:0]           hint_lane,

  // ORDERING TRACKER
  output logic                 merge_valid,
  output logic [1:0]           merge_lane,
  output logic [DOMAINS-1:0]   error_domains,
  input  logic                 walk_start,
  input  logic [3:0]           walk_domain,
  output logic                 walk_done,
  output logic                 writeback_commit,

  // AXI MASTER
  output logic                 writeback_valid,
  output logic                 writeback_head,
  output logic [1023:0]        writeback_data,
  output logic [57:0]          writeback_address,
  input  logic                 writeback_grant,
  input  logic                 writeback_done_valid,
  input  logic                 writeback_done_error,
  output logic                 fill_valid,
  output logic [57:0]          fill_address,
  input  logic                 fill_grant,
  input  logic                 fill_data_valid,
  input  logic [511:0]         fill_data,
  input  logic                 fill_error,
  output logic                 fill_data_taken,

  // SRAMS
  output logic                 tag_ce,
  output logic                 tag_we,
  output logic [5:0]           tag_addr,
  output logic [255:0]         tag_wdata,
  input  logic [255:0]         tag_rdata,
  output logic [3:0]           data_ce,
  output logic [3:0]           data_we,
  output logic [31:0]          data_addr,
  output logic [511:0]         data_wdata,
  input  logic [511:0]         data_rdata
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

  localparam int ENTRY_BITS = $clog2(ENTRIES);
  localparam int RESOURCES  = 6;            // tag SRAM, data SRAM of way 0 to 3, writeback read
  localparam int READ_PORT  = 5;
  localparam int HORIZON    = 8;            // reservation cycles ahead
  localparam int SOURCES    = LANES + 3;    // lanes, hint, fill, walk
  localparam int SOURCE_HINT = LANES;
  localparam int SOURCE_FILL = LANES + 1;
  localparam int SOURCE_WALK = LANES + 2;

  localparam logic [1:0] KIND_UPDATE = 2'd0;
  localparam logic [1:0] KIND_HINT   = 2'd1;
  localparam logic [1:0] KIND_FILL   = 2'd2;
  localparam logic [1:0] KIND_WALK   = 2'd3;

  // Tag word entry of way w: bits 64w+51:64w tag, +55:+52 domain, +56 shared,
  // +57 alternate.
  // Bits 61:59 of way 0 hold the pseudo-LRU tree.
  localparam int DOMAIN_BIT    = 52;
  localparam int SHARED_BIT    = 56;
  localparam int ALTERNATE_BIT = 57;       // line held in its alternate set
  localparam int LRU_BIT       = 59;

  genvar l;

  // First set bit of a vector of 64 with a three-bit value per bit, as a
  // tree of depth six.
  function automatic logic [9:0] first_of_64(input logic [63:0] found, input logic [191:0] values);
    logic [63:0] any_node;
    logic [8:0]  node [64];
    for (int i = 0; i < 64; i++) begin
      any_node[i] = found[i];
      node[i] = {6'(i), values[3*i +: 3]};
    end
    for (int width = 64; width > 1; width = width / 2) begin
      for (int i = 0; i < width / 2; i++) begin
        node[i] = any_node[2*i] ? node[2*i] : node[2*i+1];
        any_node[i] = any_node[2*i] | any_node[2*i+1];
      end
    end
    return {any_node[0], node[0]};
  endfunction

  // The alternate set of a line differs from its home set in bit 0 and in a
  // fold of the tag, so that lines 64 apart, or the same offset in regions of
  // other domains, spread over different sets. Applied to the alternate set
  // it gives the home set back.
  function automatic logic [5:0] other_set(input logic [51:0] tag, input logic [5:0] set);
    logic [4:0] fold;
    fold = '0;
    for (int i = 0; i < 52; i++) begin
      fold[i % 5] = fold[i % 5] ^ tag[i];
    end
    return set ^ {fold, 1'b1};
  endfunction

  // ============================================================ INPUT QUEUES
  // An update carries no MAC line: its hint has already placed the line in a
  // way, and the update finds that way through its ticket.

  localparam int UPDATE_BITS = 63;          // domain, value, slot

  logic [LANES-1:0]             update_head_valid;
  logic [LANES*UPDATE_BITS-1:0] update_head;
  logic [LANES-1:0]             update_issue;
  logic [LANES-1:0]             update_pop;                  // the cycle after the issue

  for (l = 0; l < LANES; l++) begin : g_update_queue
    input_queue #(
      .WIDTH (UPDATE_BITS),
      .DEPTH (4)
    ) u_update_queue (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .link_valid (mac_valid[l]),
      .link_data  ({mac_domain[4*l +: 4], mac_value[56*l +: 56], mac_slot[3*l +: 3]}),
      .link_ready (mac_ready[l]),
      .head_valid (update_head_valid[l]),
      .head_data  (update_head[UPDATE_BITS*l +: UPDATE_BITS]),
      .next_valid (),
      .next_data  (),
      .pop        (update_pop[l]),
      .hold       (1'b0)
    );
  end

  logic        hint_head_valid;
  logic [63:0] hint_head;
  logic        hint_next_valid;
  logic [63:0] hint_next;
  logic        hint_pop;

  input_queue #(
    .WIDTH (64),
    .DEPTH (6)
  ) u_hint_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .link_valid (hint_valid),
    .link_data  ({hint_lane, hint_domain, hint_line_addr}),
    .link_ready (hint_ready),
    .head_valid (hint_head_valid),
    .head_data  (hint_head),
    .next_valid (hint_next_valid),
    .next_data  (hint_next),
    .pop        (hint_pop),
    .hold       (1'b0)
  );

  logic [57:0] hint_line;
  logic [3:0]  hint_head_domain;
  logic [1:0]  hint_head_lane;

  assign hint_line = hint_head[57:0];
  assign hint_head_domain = hint_head[61:58];
  assign hint_head_lane = hint_head[63:62];

  // ============================================================ WAY STATE FLOPS

  logic [255:0] way_valid_q;
  logic [255:0] way_dirty_q;

  // ============================================================ TICKET TABLE
  // A way with pending updates holds an entry with its issued and served
  // ticket counts and its fill state. A valid way without an entry is filled
  // and has equal counts, so only pinned ways need storage.

  logic [ENTRIES-1:0]     entry_valid_q;
  logic [ENTRIES-1:0]     entry_filled_q;
  logic [ENTRIES-1:0]     entry_failed_q;
  logic [ENTRIES-1:0]     entry_alternate_q;      // line in its alternate set
  logic [ENTRIES-1:0]     entry_reclaim_q;        // alternate line with nothing pending
  logic [5:0]             entry_set    [ENTRIES];
  logic [1:0]             entry_way    [ENTRIES];
  logic [TICKET_BITS-1:0] entry_issued [ENTRIES];
  logic [TICKET_BITS-1:0] entry_served [ENTRIES];
  logic                   entry_free_any;
  logic [ENTRY_BITS-1:0]  entry_free_index;

  logic [9:0]             entry_first_free;
  logic [ENTRIES-1:0]     entry_parked;
  logic [ENTRIES-1:0]     entry_free;
  logic [ENTRIES-1:0]     entry_free_reversed;
  logic                   alternate_free_any;
  logic [ENTRY_BITS-1:0]  alternate_free_index;

  assign entry_free = ~entry_valid_q & ~entry_parked;

  // Lines in their home set take the highest free entry, so that the low
  // entries, the only ones that can hold a line in its alternate set, stay
  // free for it.
  for (genvar e = 0; e < ENTRIES; e++) begin : g_free_reversed
    assign entry_free_reversed[e] = entry_free[ENTRIES - 1 - e];
  end

  assign entry_first_free = first_of_64({{(64 - ENTRIES){1'b0}}, entry_free_reversed}, '0);
  assign entry_free_any = entry_first_free[9];
  assign entry_free_index = ENTRY_BITS'(ENTRIES - 1) - entry_first_free[3 +: ENTRY_BITS];

  always_comb begin
    alternate_free_any = 1'b0;
    alternate_free_index = '0;
    for (int e = ALTERNATES - 1; e >= 0; e--) begin
      if (entry_free[e]) begin
        alternate_free_any = 1'b1;
        alternate_free_index = ENTRY_BITS'(e);
      end
    end
  end

  // ============================================================ TICKET FIFOS

  localparam int TICKET_ENTRY_BITS = ENTRY_BITS + TICKET_BITS;

  logic [LANES-1:0]                 ticket_push;
  logic [TICKET_ENTRY_BITS-1:0]     ticket_push_data;
  logic [LANES-1:0]                 ticket_head_valid;
  logic [TICKET_ENTRY_BITS-1:0]     ticket_head [LANES];
  logic [$clog2(TICKET_DEPTH):0]    ticket_count [LANES];

  for (l = 0; l < LANES; l++) begin : g_ticket_fifo
    small_fifo #(
      .WIDTH (TICKET_ENTRY_BITS),
      .DEPTH (TICKET_DEPTH)
    ) u_ticket_fifo (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .push       (ticket_push[l]),
      .push_data  (ticket_push_data),
      .pop        (update_pop[l]),
      .head_valid (ticket_head_valid[l]),
      .head_data  (ticket_head[l]),
      .count      (ticket_count[l])
    );
  end

  // ============================================================ FILL TABLE
  // A miss keeps its fill in the ticket entry that it takes, so a fill has a
  // place whenever its entry has. Fills issue out of allocation order, and
  // the read responses, which return in issue order, are matched through a
  // queue of issued entries.

  logic [51:0]           fill_tag [ENTRIES];
  logic [ENTRIES-1:0]    fill_wanted_q;               // allocated, not yet issued
  logic [ENTRIES-1:0]    fill_wait_q;                 // behind a writeback of its line
  logic [ENTRIES-1:0]    fill_ready;
  logic [ENTRIES-1:0]    fill_older [ENTRIES];        // bit j of row i: entry j allocated first
  logic [ENTRIES-1:0]    fill_allocate;
  logic [ENTRY_BITS-1:0] fill_request_entry_q;
  logic [ENTRY_BITS-1:0] fill_order_head;
  logic [5:0]            fill_head_set;
  logic [1:0]            fill_head_way;
  logic [ENTRY_BITS-1:0] fill_head_entry;

  logic                  fill_view_valid_q;

  // A fill response always belongs to the head of the issue order. The head
  // entry is registered so that the arbiter starts from flops. It is stale
  // for the cycle after the head moves.
  logic                  fill_locked_q;
  logic [SOURCES-1:0]    fill_same_q;

  always_ff @(posedge clk) begin
    fill_locked_q <= locked_next(entry_set[fill_order_head]);
    fill_same_q <= same_sets(entry_set[fill_order_head]);
    fill_head_set <= entry_set[fill_order_head];
    fill_head_way <= entry_way[fill_order_head];
    fill_head_entry <= fill_order_head;
  end

  // ============================================================ WRITEBACKS IN FLIGHT
  // A 14-bit fold of the line of every ID 1 write not yet answered. A fill
  // waits from its allocation until the youngest of them that matches is
  // answered, which is conservative for lines of equal fold.
  // The fold takes in the high line bits, since the MAC regions of two
  // domains often differ only there, and with the low bits alone a fill of
  // one domain waited for a writeback at the same offset in another.

  localparam int WRITEBACK_BITS = $clog2(WRITEBACKS);
  localparam int MATCH_BITS = 14;

  function automatic logic [MATCH_BITS-1:0] line_fold(input logic [57:0] line);
    return line[13:0] ^ line[27:14] ^ line[41:28] ^ line[55:42] ^ {12'd0, line[57:56]};
  endfunction

  logic [MATCH_BITS-1:0]   pending_line   [WRITEBACKS];
  logic [3:0]              pending_domain [WRITEBACKS];
  logic [WRITEBACKS-1:0]   pending_shared_q;
  logic [WRITEBACKS-1:0]   pending_valid_q;
  logic [WRITEBACK_BITS:0] pending_tail_q;
  logic [WRITEBACK_BITS:0] pending_head_q;
  logic                    pending_space;

  // Each writeback buffer may hold an operation that has not yet pushed, and
  // a hint may issue before the push of the hint ahead of it is counted, so
  // three entries stay free for them.
  logic                    pending_space_q;

  assign pending_space = pending_space_q;

  // ============================================================ WRITEBACK BUFFERS

  logic [1:0] buffer_free;
  logic [1:0] buffer_read_now;
  logic [1:0] buffer_read_way  [2];
  logic [5:0] buffer_read_set  [2];
  logic [1:0] buffer_read_step [2];
  logic       buffer_any_free;
  logic       buffer_pick;                  // free buffer for the next owner

  assign buffer_any_free = |buffer_free;
  assign buffer_pick = ~buffer_free[0];

  // ============================================================ PIPELINE REGISTERS
  // Stage 0 reads the SRAMs, stage 1 registers their outputs, stage 2
  // compares and merges, stage 3 writes the tag word, the merged data word
  // and the flops. A set takes its next operation two cycles after the last,
  // which then reads the tag word before the write stage of the last. Stage 1
  // therefore registers what the write stage writes in its set, in place of
  // the SRAM word and the flops.

  typedef struct packed {
    logic [1:0]             kind;
    logic [5:0]             set;
    logic [1:0]             way;
    logic [55:0]            payload;        // hint tag, or update value
    logic [3:0]             domain;
    logic [1:0]             lane;
    logic [1:0]             quarter;
    logic                   slot_high;
    logic [ENTRY_BITS-1:0]  entry;
    logic                   drop;           // update for a failed fill
    logic                   may_evict;      // hint in a set with a dirty way
    logic                   error;          // fill response error
    logic                   buffer;         // writeback buffer owned
    logic                   alternate;      // hint pass in the line's alternate set
    logic                   reclaim;        // walk pass that drops an alternate line
  } operation_t;

  operation_t stage1_q;
  operation_t stage2_q;
  operation_t issue_op;
  logic       stage1_valid_q;
  logic       stage2_valid_q;
  logic       issue_valid;
  logic       stage1_clock;
  logic       stage2_clock;
  logic       stage1_merges;                // update in stage 1 that will merge
  logic [7:0] stage1_index;

  // STAGE 3 REGISTERS
  logic                   stage3_valid_q;
  logic [1:0]             stage3_kind_q;
  logic [5:0]             stage3_set_q;
  logic [1:0]             stage3_way_q;
  logic [51:0]            stage3_tag_q;
  logic [1:0]             stage3_lane_q;
  logic [1:0]             stage3_quarter_q;
  logic [ENTRY_BITS-1:0]  stage3_entry_q;
  logic                   stage3_drop_q;
  logic                   stage3_error_q;
  logic                   stage3_waits_q;
  logic                   stage3_hit_q;
  logic                   stage3_pinned_q;
  logic                   stage3_evict_q;
  logic                   stage3_qualifies_q;
  logic                   stage3_tag_write_q;
  logic                   stage3_buffer_q;
  logic [255:0]           tag_write_q;
  logic [127:0]           merged_q;
  logic [57:0]            stage3_old_line_q;
  logic                   stage3_decide_q;        // walk or evicting hint that owns a buffer
  logic                   stage3_drop_last_q;
  logic [3:0]             stage3_old_domain_q;
  logic                   stage3_old_shared_q;
  logic [ENTRY_BITS-1:0]  stage3_free_q;          // free entry, for a hint that takes one
  logic [ENTRY_BITS-1:0]  stage3_alternate_free_q;
  logic                   stage3_alternate_q;
  logic [5:0]             stage3_home_q;          // home set of the hint's line
  logic                   stage3_reclaim_q;
  logic                   stage3_idle_q;          // reclaimed entry still has nothing pending
  logic                   stage3_last_q;          // update of the last ticket issued so far
  logic                   stage3_entry_moved_q;   // update of an alternate line
  logic                   stage3_alternate_free_any_q;
  logic                   stage3_wait_q;          // writeback of the missed line in flight
  logic [WRITEBACK_BITS-1:0] stage3_wait_slot_q;  // its youngest slot

  // STAGE 3 OUTCOMES
  logic                   commit_hint;
  logic                   commit_hint_allocate;
  logic                   commit_hint_new_entry;
  logic                   commit_update;
  logic                   commit_update_last;
  logic                   commit_free;            // entry released by its last update or a reclaim
  logic                   commit_idle;            // last update of an alternate line
  logic                   issued_write;           // a ticket issued by a hint pass or a shortcut
  logic [ENTRY_BITS-1:0]  issued_entry;
  logic [ENTRY_BITS-1:0]  new_entry;
  logic                   commit_fill;
  logic                   commit_walk;
  logic                   commit_reclaim;
  logic                   commit_evict;
  logic [7:0]             stage3_index;
  logic [TICKET_BITS-1:0] stage3_issued;
  logic [TICKET_BITS-1:0] stage3_served;
  logic                   shortcut_here;

  // ============================================================ RESERVATIONS AND LOCKS
  // Each operation reserves its SRAM cycles at issue, so no stage ever
  // stalls: bit j of a resource is its use j cycles from now.

  logic [HORIZON-1:0] reserved_q [RESOURCES];
  logic [HORIZON-1:0] release_mask [RESOURCES];

  // Every operation holds its set in stages 0 and 1, and the next operation
  // of the set takes the write stage's results at stage 1. A walk pass holds
  // its set to the end of its line read in stage 4, so that a FLUSH stays
  // atomic for the set.
  logic [5:0] lock_set_q [1:3];             // walk in stage k
  logic [3:1] lock_valid_q;

  // The lock is checked in two parts. A source registers whether a walk now
  // in stages 1 to 3 will still hold its set in the next cycle. The
  // operation issued in the previous cycle is covered by the source's
  // registered set matches below.
  function automatic logic locked_next(input logic [5:0] set);
    logic locked;
    locked = 1'b0;
    for (int k = 1; k <= 3; k++) begin
      if (lock_valid_q[k] && lock_set_q[k] == set) begin
        locked = 1'b1;
      end
    end
    return locked;
  endfunction

  // Sets of the sources' heads: lanes, hint, fill and walk. Each source also
  // registers which of these sets equal its own next one, so the live check
  // against the operation issued in the previous cycle is a gate deep.
  logic [5:0]         source_set [SOURCES];
  logic [SOURCES-1:0] issued_from_q;

  function automatic logic [SOURCES-1:0] same_sets(input logic [5:0] set);
    logic [SOURCES-1:0] same;
    for (int j = 0; j < SOURCES; j++) begin
      same[j] = source_set[j] == set;
    end
    return same;
  endfunction

  function automatic logic set_locked(input logic locked_later, input logic [SOURCES-1:0] same_set);
    return locked_later | (|(issued_from_q & same_set));
  endfunction

  // Sets that a walk will still hold next cycle
  logic [63:0] sets_locked_next;

  always_comb begin
    sets_locked_next = '0;
    for (int k = 1; k <= 3; k++) begin
      if (lock_valid_q[k]) begin
        sets_locked_next[lock_set_q[k]] = 1'b1;
      end
    end
  end

  function automatic logic [HORIZON-1:0] cycles(input int first, input int last);
    logic [HORIZON-1:0] mask;
    mask = '0;
    for (int j = first; j <= last; j++) begin
      mask[j] = 1'b1;
    end
    return mask;
  endfunction

  function automatic logic fits(input logic [HORIZON-1:0] pattern [RESOURCES],
                                input logic [HORIZON-1:0] reserved [RESOURCES]);
    logic clash;
    clash = 1'b0;
    for (int r = 0; r < RESOURCES; r++) begin
      clash = clash | (|(pattern[r] & reserved[r]));
    end
    return ~clash;
  endfunction

  // ============================================================ CANDIDATES

  // FILL
  logic                   fill_busy_q;
  logic                   fill_done;              // last quarter written or error committed
  logic                   fill_candidate;
  logic [HORIZON-1:0]     fill_pattern [RESOURCES];

  always_comb begin
    for (int r = 0; r < RESOURCES; r++) begin
      fill_pattern[r] = '0;
    end
    fill_pattern[1 + fill_head_way] = cycles(1, 4);
  end

  assign fill_candidate = fill_data_valid & ~fill_busy_q & fill_view_valid_q
                          & ~set_locked(fill_locked_q, fill_same_q) & fits(fill_pattern, reserved_q);

  // WALK
  logic                   walk_active_q;
  logic [3:0]             walk_domain_q;
  logic [8:0]             walk_pointer_q;
  logic [7:0]             walk_next_q;
  logic                   walk_next_valid_q;
  logic                   walk_fresh_q;
  logic                   walk_locked_q;
  logic                   walk_ready;
  logic                   walk_candidate;
  logic [HORIZON-1:0]     walk_pattern [RESOURCES];

  // RECLAIM
  // An alternate line whose last update has merged is written back and
  // dropped by a walk pass of its own, while no FLUSH walks. Its entry
  // stays valid until then, so a hint still finds the line.
  logic                   reclaim_view_q;
  logic [ENTRY_BITS-1:0]  reclaim_entry_q;
  logic                   reclaim_candidate;

  always_comb begin
    for (int r = 0; r < RESOURCES; r++) begin
      walk_pattern[r] = '0;
    end
    walk_pattern[0] = cycles(0, 0) | cycles(3, 3);
    walk_pattern[1 + walk_next_q[1:0]] = cycles(1, 4);
    walk_pattern[READ_PORT] = cycles(1, 4);
  end

  assign walk_ready = walk_fresh_q & walk_next_valid_q & buffer_any_free & pending_space
                      & ~walk_locked_q & ~(|issued_from_q) & fits(walk_pattern, reserved_q);
  assign walk_candidate = (walk_active_q | walk_start) & ~reclaim_view_q & walk_ready;
  assign reclaim_candidate = reclaim_view_q & ~walk_active_q & ~walk_start & walk_ready;

  // UPDATES
  logic [LANES-1:0]       update_candidate;
  logic [ENTRY_BITS-1:0]  update_entry [LANES];
  logic [5:0]             update_set   [LANES];
  logic [1:0]             update_way   [LANES];
  logic [HORIZON-1:0]     update_pattern [LANES][RESOURCES];

  logic [1:0]             update_quarter [LANES];
  logic [LANES-1:0]       update_drop;

  for (l = 0; l < LANES; l++) begin : g_update_candidate
    logic [ENTRY_BITS-1:0]  head_entry;
    logic [TICKET_BITS-1:0] ticket;
    logic [TICKET_BITS-1:0] served;
    logic                   turn_next;
    logic                   line_ready_next;
    logic                   view_valid_q;
    logic                   turn_q;
    logic                   line_ready_q;
    logic [ENTRY_BITS-1:0]  entry_q;
    logic [5:0]             set_q;
    logic [1:0]             way_q;
    logic [1:0]             quarter_q;
    logic                   drop_q;
    logic                   locked_q;
    logic [SOURCES-1:0]     same_q;

    // HEAD VIEW
    // The lane's head is looked up one cycle ahead and registered, so the
    // arbiter starts from flops. Its state is computed as it will stand after
    // this cycle's commit. The view is stale for the two cycles after an issue.
    assign head_entry = ticket_head[l][TICKET_BITS +: ENTRY_BITS];
    assign ticket = ticket_head[l][TICKET_BITS-1:0];
    assign served = entry_served[head_entry];
    assign turn_next = (served == ticket)
                       | (commit_update & (stage3_entry_q == head_entry) & ((served + 1'b1) == ticket));
    assign line_ready_next = entry_filled_q[head_entry] | entry_failed_q[head_entry]
                             | (commit_fill & (stage3_entry_q == head_entry));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        view_valid_q <= 1'b0;
      end else begin
        view_valid_q <= update_head_valid[l] & ticket_head_valid[l] & ~update_issue[l] & ~update_pop[l];
      end
    end

    always_ff @(posedge clk) begin
      turn_q <= turn_next;
      line_ready_q <= line_ready_next;
      entry_q <= head_entry;
      set_q <= entry_set[head_entry];
      locked_q <= locked_next(entry_set[head_entry]);
      same_q <= same_sets(entry_set[head_entry]);
      way_q <= entry_way[head_entry];
      quarter_q <= update_head[UPDATE_BITS*l + 1 +: 2];
      drop_q <= entry_failed_q[head_entry] | (commit_fill & stage3_error_q & (stage3_entry_q == head_entry));
    end

    assign update_entry[l] = entry_q;
    assign update_set[l] = set_q;
    assign update_way[l] = way_q;
    assign update_quarter[l] = quarter_q;
    assign update_drop[l] = drop_q;

    always_comb begin
      for (int r = 0; r < RESOURCES; r++) begin
        update_pattern[l][r] = '0;
      end
      update_pattern[l][0] = cycles(0, 0) | cycles(3, 3);
      update_pattern[l][1 + update_way[l]] = cycles(0, 0) | cycles(3, 3);
    end

    // An update waits in its queue until its hint has run, every earlier
    // ticket of its way has merged and the fill has answered.
    assign update_candidate[l] = view_valid_q & turn_q & line_ready_q
                                 & ~set_locked(locked_q, same_q) & fits(update_pattern[l], reserved_q);
  end

  // HINT SHORTCUT
  // A hint for the line of the last hint takes its ticket straight from the
  // entry while that entry still pins the way. The way can then be neither
  // evicted nor retagged, so no pass is needed and sequential writes cost
  // one hint pass per MAC line. A line held in its alternate set takes its
  // ticket the same way, found among the low entries, and never has a pass
  // in its home set, which would place it twice.
  logic                   last_valid_q;
  logic [57:0]            last_line_q;
  logic [ENTRY_BITS-1:0]  last_entry_q;
  logic                   shortcut_match;
  logic                   shortcut_usable;
  logic [ENTRY_BITS-1:0]  shortcut_entry;
  logic                   shortcut;
  logic                   moved_found;
  logic [ENTRY_BITS-1:0]  moved_entry;
  logic                   hint_busy_q;
  logic                   hint_wait_q;
  logic                   ticket_space;

  // PARKED HINT
  // A hint from the queue that can allocate in neither of its sets steps
  // aside into one parking register, so that the hints behind it go on. It
  // keeps its place in its lane's ticket FIFO through an entry reserved as it
  // parks. Hints that could take a way of its home set stay behind it in the
  // queue.
  logic                   park_valid_q;
  logic                   park_wait_q;            // no merge in its set since the last try
  logic [63:0]            park_hint_q;
  logic [ENTRY_BITS-1:0]  park_entry_q;
  logic                   hint_from_park_q;       // the hint in flight is the parked one
  logic                   parking;
  logic                   park_done;
  logic                   park_valid_next;
  logic [5:0]             park_set_next;
  logic                   park_view;

  // ALTERNATE PASS
  // A queued hint that misses in its home set with every way pinned has a
  // second pass in its alternate set while a low entry is free. Only a hint
  // that fails there too parks, and a parked hint tries its home set alone.
  logic                   hint_alternate_q;       // the head's next pass is in its alternate set
  logic                   home_retry_q;           // merge, drop or reclaim in the head's home set since its pass
  logic                   moves_next;

  // HINT VIEW
  // The head hint's set state and its match with the last hint are looked
  // up one cycle ahead, from the hint behind the head in a cycle that pops
  // the head, so that a hint can issue in the cycle after its predecessor
  // commits. A committing hint is compared as the last hint already. The
  // view is stale while a hint pass may still write the last hint's line.
  logic [63:0]            view_hint;
  logic [57:0]            view_line;
  logic [5:0]             head_other_set;
  logic [5:0]             next_other_set;
  logic [5:0]             park_other_set;
  logic [5:0]             view_other_set;
  logic                   view_alternate;
  logic [5:0]             view_set;
  logic [3:0]             view_merging;
  logic                   queue_view_valid;
  logic                   hint_view_valid_q;
  logic                   view_park_q;
  logic                   hint_last_match_q;
  logic [ALTERNATES-1:0]  hint_moved_q;           // low entries holding the line in its alternate set
  logic                   hint_alternate_view_q;
  logic [5:0]             hint_set_q;
  logic [1:0]             hint_lane_q;
  logic [3:0]             hint_dirty_q;
  logic                   hint_locked_q;
  logic [SOURCES-1:0]     hint_same_q;

  // The parked hint is viewed once a merge in its set may have freed a way.
  // A queued hint that could take a way of the parked hint's set is not
  // viewed.
  assign park_view = park_valid_q & ~park_wait_q & ~(hint_busy_q & hint_from_park_q);
  assign queue_view_valid = (hint_pop ? hint_next_valid : (hint_head_valid & ~hint_busy_q))
                            & ~(park_valid_next & ((view_line[5:0] == park_set_next) | (view_other_set == park_set_next)));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hint_view_valid_q <= 1'b0;
      view_park_q <= 1'b0;
    end else begin
      hint_view_valid_q <= park_view | queue_view_valid;
      view_park_q <= park_view;
    end
  end

  // The alternate sets are folded before the late select by the pop
  assign head_other_set = other_set(hint_head[57:6], hint_head[5:0]);
  assign next_other_set = other_set(hint_next[57:6], hint_next[5:0]);
  assign park_other_set = other_set(park_hint_q[57:6], park_hint_q[5:0]);

  assign view_hint = park_view ? park_hint_q : (hint_pop ? hint_next : hint_head);
  assign view_line = view_hint[57:0];
  assign view_other_set = park_view ? park_other_set : (hint_pop ? next_other_set : head_other_set);
  assign view_alternate = ~park_view & ~hint_pop & hint_alternate_q;
  assign view_set = park_view ? park_hint_q[5:0] : (hint_pop ? hint_next[5:0] : (hint_alternate_q ? head_other_set : hint_head[5:0]));

  // An update in stage 1 sets its dirty bit at the end of this cycle
  always_comb begin
    view_merging = '0;
    if (stage1_merges && stage1_q.set == view_set) begin
      view_merging[stage1_q.way] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    hint_last_match_q <= view_line == (commit_hint ? {stage3_tag_q, stage3_home_q} : last_line_q);
    hint_alternate_view_q <= view_alternate;
    hint_set_q <= view_set;
    hint_locked_q <= locked_next(view_set);
    hint_same_q <= same_sets(view_set);
    hint_lane_q <= view_hint[63:62];
    hint_dirty_q <= way_dirty_q[4*view_set +: 4] | view_merging;
  end

  for (genvar e = 0; e < ALTERNATES; e++) begin : g_moved
    always_ff @(posedge clk) begin
      hint_moved_q[e] <= entry_valid_q[e] & entry_alternate_q[e] & (fill_tag[e] == view_line[57:6])
                         & (entry_set[e] == view_other_set);
    end
  end

  always_comb begin
    moved_entry = '0;
    for (int e = ALTERNATES - 1; e >= 0; e--) begin
      if (hint_moved_q[e]) begin
        moved_entry = ENTRY_BITS'(e);
      end
    end
  end

  assign moved_found = |hint_moved_q;

  // The ticket of a found alternate line is selected by the one-hot match
  logic [TICKET_BITS-1:0] moved_issued;

  always_comb begin
    moved_issued = '0;
    for (int e = 0; e < ALTERNATES; e++) begin
      moved_issued = moved_issued | (entry_issued[e] & {TICKET_BITS{hint_moved_q[e]}});
    end
  end

  // A found alternate line whose entry has since failed, been freed or gone
  // to a reclaim pass holds the hint until a fresh view, and gives it no pass.
  logic                  last_found;
  logic [ALTERNATES-1:0] moved_usable;

  for (genvar e = 0; e < ALTERNATES; e++) begin : g_moved_usable
    assign moved_usable[e] = entry_valid_q[e] & ~entry_failed_q[e]
                             & ~(stage1_valid_q & stage1_q.reclaim & (stage1_q.entry == ENTRY_BITS'(e)))
                             & ~(stage2_valid_q & stage2_q.reclaim & (stage2_q.entry == ENTRY_BITS'(e)))
                             & ~(stage3_valid_q & stage3_reclaim_q & (stage3_entry_q == ENTRY_BITS'(e)));
  end

  assign ticket_space = int'(ticket_count[hint_lane_q]) < TICKET_DEPTH;
  assign last_found = last_valid_q & hint_last_match_q & ~entry_failed_q[last_entry_q];
  assign shortcut_entry = (last_valid_q & hint_last_match_q) ? last_entry_q : moved_entry;
  assign shortcut_match = hint_view_valid_q & ~view_park_q & ~hint_busy_q & ~hint_wait_q & (last_found | moved_found);
  assign shortcut_usable = last_found | (|(hint_moved_q & moved_usable));
  assign shortcut = shortcut_match & shortcut_usable & ticket_space;

  // HINT
  logic [5:0]             hint_wait_set_q;
  logic                   hint_may_evict;
  logic                   hint_candidate;
  logic [HORIZON-1:0]     hint_pattern [RESOURCES];

  assign hint_may_evict = |hint_dirty_q;

  always_comb begin
    for (int r = 0; r < RESOURCES; r++) begin
      hint_pattern[r] = '0;
    end
    hint_pattern[0] = cycles(0, 0) | cycles(3, 3);
    for (int w = 0; w < 4; w++) begin
      if (hint_dirty_q[w]) begin
        hint_pattern[1 + w] = cycles(3, 6);
      end
    end
    if (hint_may_evict) begin
      hint_pattern[READ_PORT] = cycles(3, 6);
    end
  end

  // The parked hint holds its entry and its ticket FIFO place already
  assign hint_candidate = hint_view_valid_q & ~hint_busy_q & (view_park_q | ~hint_wait_q) & ~shortcut_match
                          & (view_park_q | ((hint_alternate_view_q ? alternate_free_any : entry_free_any) & ticket_space))
                          & (~hint_may_evict | (buffer_any_free & pending_space))
                          & ~set_locked(hint_locked_q, hint_same_q) & fits(hint_pattern, reserved_q);

  // ============================================================ ARBITER
  // Fill, then walk, then the hint and the lanes' updates.

  logic [1:0]       update_last_q;
  logic [LANES-1:0] update_grant;
  logic             issue_fill;
  logic             issue_walk;
  logic             issue_update;
  logic             issue_hint;
  logic [1:0]       issue_lane;

  always_comb begin
    update_grant = '0;
    for (int k = LANES; k >= 1; k--) begin
      if (update_candidate[(int'(update_last_q) + k) % LANES]) begin
        update_grant = '0;
        update_grant[(int'(update_last_q) + k) % LANES] = 1'b1;
      end
    end
  end

  always_comb begin
    issue_lane = '0;
    for (int k = 0; k < LANES; k++) begin
      if (update_grant[k]) begin
        issue_lane = 2'(k);
      end
    end
  end

  assign issue_fill = fill_candidate;
  assign issue_walk = ~issue_fill & (walk_candidate | reclaim_candidate);
  // The hint and the updates take turns: the hint goes first after an
  // update has issued, the updates after a hint.
  logic hint_first_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hint_first_q <= 1'b0;
    end else if (issue_hint) begin
      hint_first_q <= 1'b0;
    end else if (issue_update) begin
      hint_first_q <= 1'b1;
    end
  end

  assign issue_hint = ~issue_fill & ~issue_walk & hint_candidate & (hint_first_q | ~(|update_candidate));
  assign issue_update = ~issue_fill & ~issue_walk & ~issue_hint & (|update_candidate);

  assign update_issue = update_grant & {LANES{issue_update}};

  // The issued update leaves its queues a cycle later, so that the queues'
  // pointers and heads start from a flop rather than from the arbiter. The
  // lane's view stays invalid until the next head is out.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_pop <= '0;
    end else begin
      update_pop <= update_issue;
    end
  end

  for (l = 0; l < LANES; l++) begin : g_source_set
    assign source_set[l] = update_set[l];
  end
  assign source_set[SOURCE_HINT] = hint_set_q;
  assign source_set[SOURCE_FILL] = fill_head_set;
  assign source_set[SOURCE_WALK] = walk_next_q[7:2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issued_from_q <= '0;
    end else begin
      issued_from_q <= {issue_walk, issue_fill, issue_hint, update_issue};
    end
  end
  assign issue_valid = issue_fill | issue_walk | issue_update | issue_hint;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_last_q <= '0;
    end else if (issue_update) begin
      update_last_q <= issue_lane;
    end
  end

  // Operation entering stage 0
  logic [UPDATE_BITS-1:0] granted_update;
  logic [57:0]            issue_hint_line;
  logic [3:0]             issue_hint_domain;

  assign issue_hint_line = view_park_q ? park_hint_q[57:0] : hint_line;
  assign issue_hint_domain = view_park_q ? park_hint_q[61:58] : hint_head_domain;

  assign granted_update = update_head[UPDATE_BITS*issue_lane +: UPDATE_BITS];

  always_comb begin
    issue_op = '0;
    if (issue_fill) begin
      issue_op.kind = KIND_FILL;
      issue_op.set = fill_head_set;
      issue_op.way = fill_head_way;
      issue_op.entry = fill_head_entry;
      issue_op.error = fill_error;
    end else if (issue_walk) begin
      issue_op.kind = KIND_WALK;
      issue_op.set = walk_next_q[7:2];
      issue_op.way = walk_next_q[1:0];
      issue_op.domain = walk_active_q ? walk_domain_q : walk_domain;
      issue_op.buffer = buffer_pick;
      issue_op.entry = reclaim_entry_q;
      issue_op.reclaim = reclaim_view_q;
    end else if (issue_update) begin
      issue_op.kind = KIND_UPDATE;
      issue_op.set = update_set[issue_lane];
      issue_op.way = update_way[issue_lane];
      issue_op.quarter = update_quarter[issue_lane];
      issue_op.slot_high = granted_update[0];
      issue_op.payload = granted_update[58:3];
      issue_op.domain = granted_update[62:59];
      issue_op.lane = issue_lane;
      issue_op.entry = update_entry[issue_lane];
      issue_op.drop = update_drop[issue_lane];
    end else begin
      issue_op.kind = KIND_HINT;
      issue_op.set = hint_set_q;
      issue_op.payload = 56'(issue_hint_line[57:6]);
      issue_op.domain = issue_hint_domain;
      issue_op.lane = hint_lane_q;
      issue_op.may_evict = hint_may_evict;
      issue_op.buffer = buffer_pick;
      issue_op.alternate = hint_alternate_view_q;
    end
  end

  logic [HORIZON-1:0] issue_pattern [RESOURCES];

  always_comb begin
    for (int r = 0; r < RESOURCES; r++) begin
      issue_pattern[r] = '0;
      if (issue_fill) begin
        issue_pattern[r] = fill_pattern[r];
      end else if (issue_walk) begin
        issue_pattern[r] = walk_pattern[r];
      end else if (issue_update) begin
        issue_pattern[r] = update_pattern[issue_lane][r];
      end else if (issue_hint) begin
        issue_pattern[r] = hint_pattern[r];
      end
    end
  end

  // ============================================================ STAGE 2 DECISIONS

  logic [255:0] tag_q;
  logic [127:0] data_q;
  logic [51:0]  entry_tag    [4];
  logic [3:0]   entry_domain [4];
  logic [3:0]   entry_shared;
  logic [3:0]   entry_moved;                // line held in its alternate set
  logic [2:0]   lru;
  logic [3:0]   valid4;
  logic [3:0]   dirty4;
  logic [3:0]   pinned4;
  logic [3:0]   failed4;
  logic [ENTRY_BITS-1:0] pinned_entry [4];
  logic [51:0]  stage2_tag;

  for (genvar w = 0; w < 4; w++) begin : g_entry_fields
    assign entry_tag[w] = tag_q[64*w +: 52];
    assign entry_domain[w] = tag_q[64*w + DOMAIN_BIT +: 4];
    assign entry_shared[w] = tag_q[64*w + SHARED_BIT];
    assign entry_moved[w] = tag_q[64*w + ALTERNATE_BIT];
  end

  assign lru = tag_q[LRU_BIT +: 3];
  assign stage2_tag = stage2_q.payload[51:0];

  // The set's way state is read at stage 1 and registered, with the results
  // of an operation of the same set in the write stage. Nothing else changes
  // it before the write stage, except the dirty bit of an update's own way,
  // which stage 2 does not read for updates.
  logic [3:0]            stage1_pinned;
  logic [3:0]            stage1_failed;
  logic [ENTRY_BITS-1:0] stage1_pinned_entry [4];

  // At most one valid entry holds a way, so the scan is an OR tree
  always_comb begin
    stage1_pinned = '0;
    stage1_failed = '0;
    for (int w = 0; w < 4; w++) begin
      stage1_pinned_entry[w] = '0;
    end
    for (int e = 0; e < ENTRIES; e++) begin
      for (int w = 0; w < 4; w++) begin
        if (entry_valid_q[e] && entry_set[e] == stage1_q.set && entry_way[e] == 2'(w)) begin
          stage1_pinned[w] = 1'b1;
          stage1_failed[w] = stage1_failed[w] | entry_failed_q[e];
          stage1_pinned_entry[w] = stage1_pinned_entry[w] | ENTRY_BITS'(e);
        end
      end
    end
  end

  // WRITE STAGE FORWARDING
  logic                  forward;
  logic                  forward_free;
  logic [3:0]            forward_valid;
  logic [3:0]            forward_dirty;
  logic [3:0]            forward_pinned;
  logic [3:0]            forward_failed;
  logic [ENTRY_BITS-1:0] forward_entry [4];

  assign forward = stage3_valid_q & (stage3_set_q == stage1_q.set);

  // A shortcut in this cycle is left out, since no hint takes one while a
  // hint pass is in flight, and only hints read the pinned state
  assign forward_free = (commit_update & stage3_last_q & ~(stage3_entry_moved_q & ~stage3_drop_q)) | commit_reclaim;

  always_comb begin
    forward_valid = way_valid_q[4*stage1_q.set +: 4];
    forward_dirty = way_dirty_q[4*stage1_q.set +: 4];
    forward_pinned = stage1_pinned;
    forward_failed = stage1_failed;
    forward_entry = stage1_pinned_entry;
    for (int w = 0; w < 4; w++) begin
      if (forward && stage3_way_q == 2'(w)) begin
        if (commit_hint_allocate) begin
          forward_valid[w] = 1'b1;
          forward_dirty[w] = 1'b0;
        end
        if (commit_walk || commit_reclaim) begin
          forward_dirty[w] = 1'b0;
        end
        if (commit_reclaim || (commit_update && stage3_drop_last_q)) begin
          forward_valid[w] = 1'b0;
        end
        if (commit_hint_new_entry) begin
          forward_pinned[w] = 1'b1;
          forward_failed[w] = 1'b0;
          forward_entry[w] = new_entry;
        end
        if (forward_free) begin
          forward_pinned[w] = 1'b0;
        end
        if (commit_fill) begin
          forward_failed[w] = stage3_error_q;
        end
      end
    end
  end

  always_ff @(posedge stage2_clock) begin
    valid4 <= forward_valid;
    dirty4 <= forward_dirty;
    pinned4 <= forward_pinned;
    failed4 <= forward_failed;
    pinned_entry <= forward_entry;
  end

  // Hint: hit, victim or wait
  logic [3:0] match4;
  logic       hint_hit;
  logic [1:0] hit_way;
  logic [3:0] victim_choices;
  logic       victim_found;
  logic [1:0] victim_way;
  logic [1:0] lru_way;
  logic       hint_waits;
  logic [1:0] chosen_way;

  for (genvar w = 0; w < 4; w++) begin : g_match
    assign match4[w] = valid4[w] & (entry_tag[w] == stage2_tag) & (entry_moved[w] == stage2_q.alternate);
  end

  assign hint_hit = |match4;

  always_comb begin
    hit_way = '0;
    for (int w = 3; w >= 0; w--) begin
      if (match4[w]) begin
        hit_way = 2'(w);
      end
    end
  end

  // Pseudo-LRU tree: bit 0 picks the pair, bits 1 and 2 the way in each pair.
  // A valid way without pending updates is filled, so it may be the victim.
  assign lru_way = lru[0] ? {1'b1, lru[2]} : {1'b0, lru[1]};
  assign victim_choices = (|(~valid4)) ? ~valid4 : (valid4 & ~pinned4);
  assign victim_found = |victim_choices;

  always_comb begin
    victim_way = '0;
    for (int w = 3; w >= 0; w--) begin
      if (victim_choices[w]) begin
        victim_way = 2'(w);
      end
    end
    if (valid4 == 4'hf && victim_choices[lru_way]) begin
      victim_way = lru_way;
    end
  end

  assign hint_waits = hint_hit ? failed4[hit_way] : ~victim_found;
  assign chosen_way = hint_hit ? hit_way : victim_way;

  // Hint: writebacks in flight of the missed line
  // The youngest writeback of equal fold is found for the fill. Slots below
  // the tail's slot are the younger ones, and a slot that the head answers
  // in this cycle is left out. A writeback of the line pushed after this
  // cannot precede the fill, because the line stays pinned and clean until
  // its fill is written.
  logic [MATCH_BITS-1:0]     stage2_fold_q;
  logic [WRITEBACKS-1:0]     stage2_matches;
  logic [63:0]               stage2_match_order;  // youngest first
  logic [9:0]                stage2_youngest;
  logic                      stage2_wait;
  logic [WRITEBACK_BITS-1:0] stage2_wait_slot;

  for (genvar k = 0; k < WRITEBACKS; k++) begin : g_writeback_match
    assign stage2_matches[k] = pending_valid_q[k] & (pending_line[k] == stage2_fold_q)
                               & ~(writeback_done_valid & (pending_head_q[WRITEBACK_BITS-1:0] == WRITEBACK_BITS'(k)));
    assign stage2_match_order[WRITEBACKS - 1 - k] = stage2_matches[k] & (WRITEBACK_BITS'(k) < pending_tail_q[WRITEBACK_BITS-1:0]);
    assign stage2_match_order[2*WRITEBACKS - 1 - k] = stage2_matches[k] & (WRITEBACK_BITS'(k) >= pending_tail_q[WRITEBACK_BITS-1:0]);
  end

  assign stage2_youngest = first_of_64(stage2_match_order, '0);
  assign stage2_wait = stage2_youngest[9];
  assign stage2_wait_slot = WRITEBACK_BITS'(WRITEBACKS - 1) - stage2_youngest[3 +: WRITEBACK_BITS];

  // Walk: the line qualifies when dirty and of the FLUSH's domain or shared.
  // A reclaim drops its line unless a hint has taken a ticket of it since
  // the last update, and writes it back if dirty.
  logic reclaim_idle;
  logic walk_qualifies;

  assign reclaim_idle = entry_issued[stage2_q.entry] == entry_served[stage2_q.entry];
  assign walk_qualifies = valid4[stage2_q.way] & dirty4[stage2_q.way]
                          & (stage2_q.reclaim ? reclaim_idle
                                              : ((entry_domain[stage2_q.way] == stage2_q.domain) | entry_shared[stage2_q.way]));

  // Update: the shared bit is set by another domain
  logic update_sets_shared;

  assign update_sets_shared = ~stage2_q.drop & ~entry_shared[stage2_q.way]
                              & (entry_domain[stage2_q.way] != stage2_q.domain);

  // New tag word
  logic [255:0] tag_next;
  logic         tag_write_next;
  logic [2:0]   lru_next;

  always_comb begin
    lru_next = lru;
    if (chosen_way[1]) begin
      lru_next[0] = 1'b0;
      lru_next[2] = ~chosen_way[0];
    end else begin
      lru_next[0] = 1'b1;
      lru_next[1] = ~chosen_way[0];
    end
  end

  always_comb begin
    tag_next = tag_q;
    tag_write_next = 1'b0;
    case (stage2_q.kind)
      KIND_HINT: begin
        if (!hint_waits) begin
          tag_write_next = 1'b1;
          tag_next[LRU_BIT +: 3] = lru_next;
          // The victim's fields are written at constant offsets. Yosys turns a
          // part-select write at a variable offset into a select at a negative
          // offset, which Verilator simulates wrongly in the mutants check.
          for (int w = 0; w < 4; w++) begin
            if (!hint_hit && victim_way == 2'(w)) begin
              tag_next[64*w +: 52] = stage2_tag;
              tag_next[64*w + DOMAIN_BIT +: 4] = stage2_q.domain;
              tag_next[64*w + SHARED_BIT] = 1'b0;
              tag_next[64*w + ALTERNATE_BIT] = stage2_q.alternate;
            end
          end
        end
      end
      KIND_UPDATE: begin
        if (update_sets_shared) begin
          tag_write_next = 1'b1;
          tag_next[64*stage2_q.way + SHARED_BIT] = 1'b1;
        end
      end
      KIND_WALK: begin
        if (walk_qualifies && entry_shared[stage2_q.way]) begin
          tag_write_next = 1'b1;
          tag_next[64*stage2_q.way + SHARED_BIT] = 1'b0;
        end
      end
      default: begin
      end
    endcase
  end

  // ============================================================ STAGE 3 REGISTERS

  logic [1:0] stage2_target_way;
  logic [1:0] stage2_old_way;               // line that a writeback would take

  assign stage2_target_way = (stage2_q.kind == KIND_HINT) ? chosen_way : stage2_q.way;

  // Only a miss evicts, so the old line is the victim's and needs no tag compare
  assign stage2_old_way = (stage2_q.kind == KIND_HINT) ? victim_way : stage2_q.way;

  // A written-back line held in its alternate set goes to its home address
  logic [5:0] stage2_old_set;
  logic [5:0] stage2_home;

  assign stage2_old_set = entry_moved[stage2_old_way] ? other_set(entry_tag[stage2_old_way], stage2_q.set) : stage2_q.set;
  assign stage2_home = stage2_q.alternate ? other_set(stage2_tag, stage2_q.set) : stage2_q.set;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage3_valid_q <= 1'b0;
    end else begin
      stage3_valid_q <= stage2_valid_q;
    end
  end

  logic stage3_clock;

  clock_gate u_stage3_gate (
    .clk         (clk),
    .enable      (stage2_valid_q),
    .test_enable (scan_en),
    .gated_clk   (stage3_clock)
  );

  always_ff @(posedge stage3_clock) begin
    stage3_kind_q <= stage2_q.kind;
    stage3_set_q <= stage2_q.set;
    stage3_way_q <= stage2_target_way;
    stage3_tag_q <= stage2_tag;
    stage3_lane_q <= stage2_q.lane;
    stage3_quarter_q <= stage2_q.quarter;
    stage3_entry_q <= (stage2_q.kind == KIND_HINT) ? pinned_entry[chosen_way] : stage2_q.entry;
    stage3_drop_q <= stage2_q.drop;
    stage3_error_q <= stage2_q.error;
    stage3_waits_q <= hint_waits;
    stage3_hit_q <= hint_hit;
    stage3_pinned_q <= pinned4[chosen_way];
    stage3_evict_q <= ~hint_hit & valid4[victim_way] & dirty4[victim_way];
    stage3_qualifies_q <= walk_qualifies;
    stage3_tag_write_q <= tag_write_next;
    stage3_buffer_q <= stage2_q.buffer;
    tag_write_q <= tag_next;
    merged_q <= stage2_q.slot_high ? {8'h00, stage2_q.payload, data_q[63:0]} : {data_q[127:64], 8'h00, stage2_q.payload};
    stage3_old_line_q <= {entry_tag[stage2_old_way], stage2_old_set};
    stage3_decide_q <= (stage2_q.kind == KIND_WALK) | ((stage2_q.kind == KIND_HINT) & stage2_q.may_evict);
    // A dropped update's entry has a failed fill, so no hint takes a ticket of
    // it and its last update is known here already
    stage3_drop_last_q <= stage2_q.drop & ((entry_served[stage2_q.entry] + 1'b1) == entry_issued[stage2_q.entry]);
    stage3_old_domain_q <= entry_domain[stage2_old_way];
    stage3_old_shared_q <= entry_shared[stage2_old_way];
    stage3_free_q <= entry_free_index;
    stage3_alternate_free_q <= alternate_free_index;
    stage3_alternate_q <= stage2_q.alternate;
    stage3_home_q <= stage2_home;
    stage3_reclaim_q <= stage2_q.reclaim;
    stage3_idle_q <= reclaim_idle;
    // A ticket issued in this cycle is counted as well
    stage3_last_q <= ((entry_served[stage2_q.entry] + 1'b1) == entry_issued[stage2_q.entry])
                     & ~(issued_write & (issued_entry == stage2_q.entry));
    stage3_entry_moved_q <= entry_alternate_q[stage2_q.entry];
    stage3_alternate_free_any_q <= alternate_free_any;
    stage3_wait_q <= stage2_wait;
    stage3_wait_slot_q <= stage2_wait_slot;
  end

  assign stage3_index = {stage3_set_q, stage3_way_q};
  assign stage3_issued = entry_issued[stage3_entry_q];
  assign stage3_served = entry_served[stage3_entry_q];
  assign shortcut_here = shortcut & (shortcut_entry == stage3_entry_q);

  // The last update of an entry frees it unless a shortcut takes a ticket in
  // the same cycle. An alternate line keeps its entry until its reclaim pass.
  assign commit_hint = stage3_valid_q & (stage3_kind_q == KIND_HINT) & ~stage3_waits_q;
  assign commit_hint_allocate = commit_hint & ~stage3_hit_q;
  assign commit_hint_new_entry = commit_hint & ~stage3_pinned_q;
  assign commit_evict = commit_hint_allocate & stage3_evict_q;
  assign commit_update = stage3_valid_q & (stage3_kind_q == KIND_UPDATE);
  assign commit_update_last = commit_update & stage3_last_q & ~shortcut_here;
  assign commit_fill = stage3_valid_q & (stage3_kind_q == KIND_FILL);
  assign commit_walk = stage3_valid_q & (stage3_kind_q == KIND_WALK) & stage3_qualifies_q;
  assign commit_reclaim = stage3_valid_q & (stage3_kind_q == KIND_WALK) & stage3_reclaim_q & stage3_idle_q;
  assign commit_idle = commit_update_last & stage3_entry_moved_q & ~stage3_drop_q;
  assign commit_free = (commit_update_last & ~commit_idle) | commit_reclaim;

  // ============================================================ STAGES 0 TO 2

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid_q <= 1'b0;
      stage2_valid_q <= 1'b0;
    end else begin
      stage1_valid_q <= issue_valid;
      stage2_valid_q <= stage1_valid_q;
    end
  end

  clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (issue_valid),
    .test_enable (scan_en),
    .gated_clk   (stage1_clock)
  );

  clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (stage1_valid_q),
    .test_enable (scan_en),
    .gated_clk   (stage2_clock)
  );

  always_ff @(posedge stage1_clock) begin
    stage1_q <= issue_op;
  end

  // SRAM outputs are registered before the compare
  always_ff @(posedge stage2_clock) begin
    stage2_q <= stage1_q;
    stage2_fold_q <= line_fold({stage1_q.payload[51:0],
                                stage1_q.alternate ? other_set(stage1_q.payload[51:0], stage1_q.set) : stage1_q.set});
    tag_q <= (forward && stage3_tag_write_q) ? tag_write_q : tag_rdata;
    data_q <= data_rdata[128*stage1_q.way +: 128];
  end

  // ============================================================ RESERVATION AND LOCK UPDATE

  // A hint that evicts nothing gives back the data SRAM cycles it held. The
  // release must not clear what the operation issued in the same cycle takes.
  always_comb begin
    for (int r = 0; r < RESOURCES; r++) begin
      release_mask[r] = '0;
    end
    if (stage2_valid_q && stage2_q.kind == KIND_HINT) begin
      for (int w = 0; w < 4; w++) begin
        if (dirty4[w] && (hint_hit || hint_waits || victim_way != 2'(w))) begin
          release_mask[1 + w] = cycles(1, 4);
        end
      end
      if (hint_hit || hint_waits || !dirty4[victim_way]) begin
        release_mask[READ_PORT] = cycles(1, 4);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int r = 0; r < RESOURCES; r++) begin
        reserved_q[r] <= '0;
      end
    end else begin
      for (int r = 0; r < RESOURCES; r++) begin
        reserved_q[r] <= ((reserved_q[r] & ~release_mask[r]) | issue_pattern[r]) >> 1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lock_valid_q <= '0;
    end else begin
      lock_valid_q <= {lock_valid_q[2:1], issue_walk};
    end
  end

  always_ff @(posedge clk) begin
    lock_set_q[1] <= issue_op.set;
    for (int k = 2; k <= 3; k++) begin
      lock_set_q[k] <= lock_set_q[k-1];
    end
  end

  // ============================================================ SOURCE STATE

  logic hint_passed;                        // a hint pass in the write stage
  logic set_retry;                          // a way of stage 3's set may have been released

  assign hint_passed = stage3_valid_q & (stage3_kind_q == KIND_HINT);
  assign set_retry = commit_update | commit_reclaim;
  assign moves_next = hint_passed & stage3_waits_q & ~stage3_hit_q & ~stage3_alternate_q & ~hint_from_park_q
                      & stage3_alternate_free_any_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hint_alternate_q <= 1'b0;
    end else if (moves_next) begin
      hint_alternate_q <= 1'b1;
    end else if ((hint_passed && !hint_from_park_q) || hint_pop) begin
      hint_alternate_q <= 1'b0;
    end
  end

  // Merges, drops and reclaims in the home set are recorded between the home
  // pass's write stage and the alternate pass's, which may wait long for a
  // writeback buffer or the read port. A failed alternate pass then retries
  // at once, since the merge that would wake it may already have passed.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      home_retry_q <= 1'b0;
    end else begin
      home_retry_q <= hint_alternate_q & (home_retry_q | (set_retry & (stage3_set_q == hint_head[5:0])));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_busy_q <= 1'b0;
      fill_view_valid_q <= 1'b0;
      hint_busy_q <= 1'b0;
      hint_wait_q <= 1'b0;
      hint_wait_set_q <= '0;
    end else begin
      fill_view_valid_q <= ~commit_fill;
      if (issue_fill) begin
        fill_busy_q <= 1'b1;
      end else if (fill_done) begin
        fill_busy_q <= 1'b0;
      end
      if (issue_hint) begin
        hint_busy_q <= 1'b1;
      end else if (stage3_valid_q && stage3_kind_q == KIND_HINT) begin
        hint_busy_q <= 1'b0;
      end
      // A waiting hint retries after the next merge, drop or reclaim in its
      // home set
      if (hint_passed && stage3_waits_q && !hint_from_park_q && !parking && !moves_next) begin
        hint_wait_q <= ~home_retry_q;
        hint_wait_set_q <= stage3_home_q;
      end else if (set_retry && stage3_set_q == hint_wait_set_q) begin
        hint_wait_q <= 1'b0;
      end
    end
  end

  // HINT PARKING
  assign parking = hint_passed & stage3_waits_q & ~hint_from_park_q & ~park_valid_q & ~moves_next;
  assign park_done = commit_hint & hint_from_park_q;
  assign park_valid_next = parking | (park_valid_q & ~park_done);
  assign park_set_next = parking ? stage3_home_q : park_hint_q[5:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      park_valid_q <= 1'b0;
      park_wait_q <= 1'b0;
      hint_from_park_q <= 1'b0;
    end else begin
      if (parking) begin
        park_valid_q <= 1'b1;
      end else if (park_done) begin
        park_valid_q <= 1'b0;
      end
      if (parking || (hint_passed && stage3_waits_q && hint_from_park_q)) begin
        park_wait_q <= ~(parking & home_retry_q);
      end else if (set_retry && stage3_set_q == park_hint_q[5:0]) begin
        park_wait_q <= 1'b0;
      end
      if (issue_hint) begin
        hint_from_park_q <= view_park_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (parking) begin
      park_hint_q <= hint_head;
      park_entry_q <= stage3_free_q;
    end
  end

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry_parked
    assign entry_parked[e] = park_valid_q & (park_entry_q == ENTRY_BITS'(e));
  end

  assign hint_pop = (commit_hint & ~hint_from_park_q) | shortcut | parking;

  // ============================================================ TICKET TABLE UPDATE

  logic [ENTRY_BITS-1:0]  hint_entry;
  logic [TICKET_BITS-1:0] issued_value;
  logic [TICKET_BITS-1:0] shortcut_ticket;

  // A parked hint that allocates takes the entry that it reserved, and a
  // line placed in its alternate set takes a low one
  assign new_entry = hint_from_park_q ? park_entry_q : (stage3_alternate_q ? stage3_alternate_free_q : stage3_free_q);
  assign hint_entry = stage3_pinned_q ? stage3_entry_q : new_entry;
  assign shortcut_ticket = (last_valid_q & hint_last_match_q) ? entry_issued[last_entry_q] : moved_issued;
  assign issued_write = commit_hint | shortcut;
  assign issued_entry = shortcut ? shortcut_entry : hint_entry;

  always_comb begin
    issued_value = TICKET_BITS'(1);
    if (shortcut) begin
      issued_value = shortcut_ticket + 1'b1;
    end else if (stage3_pinned_q) begin
      issued_value = stage3_issued + 1'b1;
    end
  end

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic                   new_here;
    logic                   issued_here;
    logic                   served_here;
    logic                   fill_here;
    logic                   free_here;
    logic                   park_here;
    logic                   place_clock;
    logic                   issued_clock;
    logic                   served_clock;
    logic [5:0]             set_q;
    logic [1:0]             way_q;
    logic [TICKET_BITS-1:0] issued_q;
    logic [TICKET_BITS-1:0] served_q;

    assign new_here = commit_hint_new_entry & (new_entry == ENTRY_BITS'(e));
    assign park_here = parking & (stage3_free_q == ENTRY_BITS'(e));
    assign issued_here = issued_write & (issued_entry == ENTRY_BITS'(e));
    assign served_here = new_here | (commit_update & (stage3_entry_q == ENTRY_BITS'(e)));
    assign fill_here = commit_fill & (stage3_entry_q == ENTRY_BITS'(e));
    assign free_here = commit_free & (stage3_entry_q == ENTRY_BITS'(e));

    clock_gate u_place_gate (
      .clk         (clk),
      .enable      (new_here),
      .test_enable (scan_en),
      .gated_clk   (place_clock)
    );

    clock_gate u_issued_gate (
      .clk         (clk),
      .enable      (issued_here),
      .test_enable (scan_en),
      .gated_clk   (issued_clock)
    );

    clock_gate u_served_gate (
      .clk         (clk),
      .enable      (served_here),
      .test_enable (scan_en),
      .gated_clk   (served_clock)
    );

    always_ff @(posedge place_clock) begin
      set_q <= stage3_set_q;
      way_q <= stage3_way_q;
    end

    always_ff @(posedge issued_clock) begin
      issued_q <= issued_value;
    end

    always_ff @(posedge served_clock) begin
      served_q <= commit_update ? stage3_served + 1'b1 : '0;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_valid_q[e] <= 1'b0;
      end else if (new_here) begin
        entry_valid_q[e] <= 1'b1;
      end else if (free_here) begin
        entry_valid_q[e] <= 1'b0;
      end
    end

    // A hit on a way without an entry finds the line filled. A reserved entry
    // holds its lane's updates until its hint has run.
    always_ff @(posedge clk) begin
      if (new_here) begin
        entry_filled_q[e] <= stage3_hit_q;
        entry_failed_q[e] <= 1'b0;
      end else if (park_here) begin
        entry_filled_q[e] <= 1'b0;
        entry_failed_q[e] <= 1'b0;
      end else if (fill_here) begin
        entry_filled_q[e] <= ~stage3_error_q;
        entry_failed_q[e] <= stage3_error_q;
      end
    end

    // An alternate line asks for its reclaim pass when its last update
    // merges, and a ticket taken before the pass issues withdraws the request
    if (e < ALTERNATES) begin : g_alternate
      logic alternate_q;
      logic reclaim_q;

      always_ff @(posedge place_clock) begin
        alternate_q <= stage3_alternate_q;
      end

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          reclaim_q <= 1'b0;
        end else if (commit_idle && stage3_entry_q == ENTRY_BITS'(e)) begin
          reclaim_q <= 1'b1;
        end else if ((shortcut && shortcut_entry == ENTRY_BITS'(e)) || (issue_walk && reclaim_view_q && reclaim_entry_q == ENTRY_BITS'(e))) begin
          reclaim_q <= 1'b0;
        end
      end

      assign entry_alternate_q[e] = alternate_q;
      assign entry_reclaim_q[e] = reclaim_q;
    end else begin : g_home
      assign entry_alternate_q[e] = 1'b0;
      assign entry_reclaim_q[e] = 1'b0;
    end

    assign entry_set[e] = set_q;
    assign entry_way[e] = way_q;
    assign entry_issued[e] = issued_q;
    assign entry_served[e] = served_q;
  end

  always_comb begin
    ticket_push = '0;
    if (shortcut) begin
      ticket_push[hint_head_lane] = 1'b1;
    end else begin
      ticket_push[stage3_lane_q] = (commit_hint & ~hint_from_park_q) | parking;
    end
  end

  always_comb begin
    ticket_push_data = {hint_entry, stage3_pinned_q ? stage3_issued : TICKET_BITS'(0)};
    if (shortcut) begin
      ticket_push_data = {shortcut_entry, shortcut_ticket};
    end else if (parking) begin
      ticket_push_data = {stage3_free_q, TICKET_BITS'(0)};
    end
  end

  // Last hint line, for the shortcut
  logic last_clock;

  clock_gate u_last_gate (
    .clk         (clk),
    .enable      (commit_hint),
    .test_enable (scan_en),
    .gated_clk   (last_clock)
  );

  always_ff @(posedge last_clock) begin
    last_line_q <= {stage3_tag_q, stage3_home_q};
    last_entry_q <= hint_entry;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_valid_q <= 1'b0;
    end else if (commit_hint) begin
      last_valid_q <= 1'b1;
    end else if (commit_update_last && stage3_entry_q == last_entry_q) begin
      last_valid_q <= 1'b0;
    end
  end

  // ============================================================ WAY STATE UPDATE

  assign stage1_merges = stage1_valid_q & (stage1_q.kind == KIND_UPDATE) & ~stage1_q.drop;
  assign stage1_index = {stage1_q.set, stage1_q.way};

  for (genvar i = 0; i < 256; i++) begin : g_way_state
    logic at_stage3;

    assign at_stage3 = stage3_index == 8'(i);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        way_valid_q[i] <= 1'b0;
      end else if (at_stage3 && commit_hint_allocate) begin
        way_valid_q[i] <= 1'b1;
      end else if (at_stage3 && (commit_reclaim || (commit_update && stage3_drop_last_q))) begin
        way_valid_q[i] <= 1'b0;
      end
    end

    // Dirty from stage 1, as soon as the merge is certain
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        way_dirty_q[i] <= 1'b0;
      end else if (stage1_merges && stage1_index == 8'(i)) begin
        way_dirty_q[i] <= 1'b1;
      end else if (at_stage3 && (commit_hint_allocate || commit_walk || commit_reclaim)) begin
        way_dirty_q[i] <= 1'b0;
      end
    end
  end

  // ============================================================ MERGE EVENTS

  assign merge_valid = stage1_valid_q & (stage1_q.kind == KIND_UPDATE);
  assign merge_lane = stage1_q.lane;

  logic [DOMAINS-1:0] drop_error;
  logic [DOMAINS-1:0] writeback_error;

  always_comb begin
    drop_error = '0;
    if (merge_valid && stage1_q.drop && stage1_q.domain < 4'(DOMAINS)) begin
      drop_error[stage1_q.domain] = 1'b1;
    end
  end

  assign error_domains = drop_error | writeback_error;

  // ============================================================ FILL TABLE UPDATE

  logic allocate_wait;

  // The youngest matching writeback may be answered in the allocation cycle itself
  assign allocate_wait = stage3_wait_q
                         & ~(writeback_done_valid & (pending_head_q[WRITEBACK_BITS-1:0] == stage3_wait_slot_q));

  for (genvar f = 0; f < ENTRIES; f++) begin : g_fill
    logic                      allocate_here;
    logic                      fill_clock;
    logic [51:0]               line_tag_q;
    logic [WRITEBACK_BITS-1:0] wait_slot_q;

    assign allocate_here = commit_hint_allocate & (new_entry == ENTRY_BITS'(f));
    assign fill_allocate[f] = allocate_here;

    clock_gate u_fill_gate (
      .clk         (clk),
      .enable      (allocate_here),
      .test_enable (scan_en),
      .gated_clk   (fill_clock)
    );

    always_ff @(posedge fill_clock) begin
      line_tag_q <= stage3_tag_q;
      wait_slot_q <= stage3_wait_slot_q;
    end

    // The wait ends at the first answer of its slot, which is the youngest
    // match, so a later pass of the ring's head cannot block the fill again.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        fill_wanted_q[f] <= 1'b0;
        fill_wait_q[f] <= 1'b0;
      end else begin
        if (allocate_here) begin
          fill_wanted_q[f] <= 1'b1;
        end else if (fill_grant && fill_request_entry_q == ENTRY_BITS'(f)) begin
          fill_wanted_q[f] <= 1'b0;
        end
        if (allocate_here) begin
          fill_wait_q[f] <= allocate_wait;
        end else if (writeback_done_valid && pending_head_q[WRITEBACK_BITS-1:0] == wait_slot_q) begin
          fill_wait_q[f] <= 1'b0;
        end
      end
    end

    assign fill_tag[f] = line_tag_q;
    assign fill_ready[f] = fill_wanted_q[f] & ~fill_wait_q[f];
  end

  // ALLOCATION ORDER
  // One flop per pair of entries, written at every allocation of either. It
  // is read only while both entries hold a fill, so it needs no reset.
  for (genvar i = 0; i < ENTRIES; i++) begin : g_age_row
    assign fill_older[i][i] = 1'b0;

    for (genvar j = i + 1; j < ENTRIES; j++) begin : g_age
      logic first_q;                        // entry i allocated before entry j

      always_ff @(posedge clk) begin
        if (fill_allocate[j]) begin
          first_q <= 1'b1;
        end else if (fill_allocate[i]) begin
          first_q <= 1'b0;
        end
      end

      assign fill_older[j][i] = first_q;
      assign fill_older[i][j] = ~first_q;
    end
  end

  // FILL ISSUE
  // The oldest fill that is neither issued nor waiting is picked as a one-hot
  // select and registered. Its line is then registered as the request. Both
  // registers are stale for the cycle after a grant, which allows one fill
  // every three cycles.
  logic [ENTRIES-1:0]    fill_pick;
  logic [ENTRIES-1:0]    pick_select_q;
  logic                  pick_valid_q;
  logic [51:0]           pick_tag;
  logic [5:0]            pick_set;
  logic                  pick_alternate;
  logic [ENTRY_BITS-1:0] pick_entry;
  logic                  fill_valid_q;

  for (genvar f = 0; f < ENTRIES; f++) begin : g_fill_pick
    assign fill_pick[f] = fill_ready[f] & ~(|(fill_ready & fill_older[f]));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid_q <= 1'b0;
    end else begin
      pick_valid_q <= (|fill_ready) & ~fill_grant;
    end
  end

  always_ff @(posedge clk) begin
    pick_select_q <= fill_pick;
  end

  always_comb begin
    pick_tag = '0;
    pick_set = '0;
    pick_alternate = 1'b0;
    pick_entry = '0;
    for (int f = 0; f < ENTRIES; f++) begin
      pick_tag = pick_tag | (fill_tag[f] & {52{pick_select_q[f]}});
      pick_set = pick_set | (entry_set[f] & {6{pick_select_q[f]}});
      pick_alternate = pick_alternate | (entry_alternate_q[f] & pick_select_q[f]);
      pick_entry = pick_entry | (ENTRY_BITS'(f) & {ENTRY_BITS{pick_select_q[f]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_valid_q <= 1'b0;
    end else begin
      fill_valid_q <= pick_valid_q & ~fill_grant;
    end
  end

  // The request keeps the entry's set, and the home set is folded after the register
  logic [51:0] request_tag_q;
  logic [5:0]  request_set_q;
  logic        request_alternate_q;

  always_ff @(posedge clk) begin
    request_tag_q <= pick_tag;
    request_set_q <= pick_set;
    request_alternate_q <= pick_alternate;
    fill_request_entry_q <= pick_entry;
  end

  assign fill_address = {request_tag_q, request_alternate_q ? other_set(request_tag_q, request_set_q) : request_set_q};

  assign fill_valid = fill_valid_q;

  // ISSUE ORDER
  small_fifo #(
    .WIDTH (ENTRY_BITS),
    .DEPTH (ENTRIES)
  ) u_fill_order (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (fill_grant),
    .push_data  (fill_request_entry_q),
    .pop        (commit_fill),
    .head_valid (),
    .head_data  (fill_order_head),
    .count      ()
  );

  // ============================================================ WRITEBACKS IN FLIGHT UPDATE

  logic writeback_push;

  assign writeback_push = commit_evict | commit_walk;
  assign writeback_commit = writeback_push;

  for (genvar k = 0; k < WRITEBACKS; k++) begin : g_pending
    logic                  pending_clock;
    logic [MATCH_BITS-1:0] line_q;
    logic [3:0]            domain_q;

    clock_gate u_pending_gate (
      .clk         (clk),
      .enable      (writeback_push & (pending_tail_q[WRITEBACK_BITS-1:0] == WRITEBACK_BITS'(k))),
      .test_enable (scan_en),
      .gated_clk   (pending_clock)
    );

    always_ff @(posedge pending_clock) begin
      line_q <= line_fold(stage3_old_line_q);
      domain_q <= stage3_old_domain_q;
    end

    assign pending_line[k] = line_q;
    assign pending_domain[k] = domain_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_tail_q <= '0;
      pending_head_q <= '0;
      pending_valid_q <= '0;
      pending_shared_q <= '0;
    end else begin
      if (writeback_push) begin
        pending_tail_q <= pending_tail_q + 1'b1;
        pending_valid_q[pending_tail_q[WRITEBACK_BITS-1:0]] <= 1'b1;
        pending_shared_q[pending_tail_q[WRITEBACK_BITS-1:0]] <= stage3_old_shared_q;
      end
      if (writeback_done_valid) begin
        pending_head_q <= pending_head_q + 1'b1;
        pending_valid_q[pending_head_q[WRITEBACK_BITS-1:0]] <= 1'b0;
      end
    end
  end

  // Registered like the fill queue's space flag, one entry early
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_space_q <= 1'b1;
    end else begin
      pending_space_q <= (pending_tail_q - pending_head_q) <= (WRITEBACK_BITS + 1)'(WRITEBACKS - 4);
    end
  end

  // A failed writeback of a shared line counts against every domain
  logic [3:0] done_domain;

  assign done_domain = pending_domain[pending_head_q[WRITEBACK_BITS-1:0]];

  always_comb begin
    writeback_error = '0;
    if (writeback_done_valid && writeback_done_error) begin
      if (pending_shared_q[pending_head_q[WRITEBACK_BITS-1:0]]) begin
        writeback_error = '1;
      end else if (done_domain < 4'(DOMAINS)) begin
        writeback_error[done_domain] = 1'b1;
      end
    end
  end

  // ============================================================ DATA SEQUENCERS
  // A four-quarter read into a writeback buffer starts at stage 1 for the
  // walk and at stage 3 for an eviction. A fill takes its whole line into a
  // register at issue and writes its four quarters in the four cycles after,
  // each from the register's low quarter, so that the SRAM write data and
  // address come from flops. The response register is free again at issue,
  // so the next fill's data can arrive while the quarters are written.

  logic         write_active_q;
  logic [1:0]   write_way_q;
  logic [5:0]   write_set_q;
  logic [1:0]   write_step_q;
  logic         fill_writes_start;
  logic         quarter_load;
  logic         quarter_clock;
  logic [511:0] fill_line_q;

  assign fill_writes_start = issue_fill & ~fill_error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_active_q <= 1'b0;
      write_step_q <= '0;
    end else begin
      if (fill_writes_start) begin
        write_active_q <= 1'b1;
        write_step_q <= 2'd0;
      end else if (write_active_q) begin
        write_active_q <= write_step_q != 2'd3;
        write_step_q <= write_step_q + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fill_writes_start) begin
      write_way_q <= fill_head_way;
      write_set_q <= fill_head_set;
    end
  end

  assign quarter_load = fill_writes_start | (write_active_q & (write_step_q != 2'd3));

  clock_gate u_quarter_gate (
    .clk         (clk),
    .enable      (quarter_load),
    .test_enable (scan_en),
    .gated_clk   (quarter_clock)
  );

  always_ff @(posedge quarter_clock) begin
    fill_line_q <= fill_writes_start ? fill_data : {128'd0, fill_line_q[511:128]};
  end

  logic       fill_write_now;
  logic [1:0] fill_write_way;
  logic [5:0] fill_write_set;
  logic [1:0] fill_write_step;

  assign fill_write_now = write_active_q;
  assign fill_write_way = write_way_q;
  assign fill_write_set = write_set_q;
  assign fill_write_step = write_step_q;

  assign fill_done = (write_active_q & (write_step_q == 2'd3)) | (commit_fill & stage3_error_q);
  assign fill_data_taken = fill_writes_start | (commit_fill & stage3_error_q);

  // ============================================================ SRAM PORTS

  logic update_read_now;
  logic update_write_now;

  assign update_read_now = issue_update;
  assign update_write_now = commit_update & ~stage3_drop_q;

  assign tag_ce = (issue_valid & (issue_op.kind != KIND_FILL)) | (stage3_valid_q & stage3_tag_write_q);
  assign tag_we = stage3_valid_q & stage3_tag_write_q;
  assign tag_addr = tag_we ? stage3_set_q : issue_op.set;
  assign tag_wdata = tag_write_q;

  logic [3:0] data_write_merge;             // merged slot written this cycle

  for (genvar w = 0; w < 4; w++) begin : g_data_port
    logic read_update;
    logic read_line;
    logic write_merge;
    logic write_fill;

    assign read_update = update_read_now & (issue_op.way == 2'(w));
    assign read_line = (buffer_read_now[0] & (buffer_read_way[0] == 2'(w)))
                       | (buffer_read_now[1] & (buffer_read_way[1] == 2'(w)));
    assign write_merge = update_write_now & (stage3_way_q == 2'(w));
    assign write_fill = fill_write_now & (fill_write_way == 2'(w));
    assign data_write_merge[w] = write_merge;

    assign data_ce[w] = read_update | read_line | data_write_merge[w] | write_fill;
    assign data_we[w] = data_write_merge[w] | write_fill;

    always_comb begin
      data_addr[8*w +: 8] = buffer_read_now[1] ? {buffer_read_set[1], buffer_read_step[1]}
                                               : {buffer_read_set[0], buffer_read_step[0]};
      if (read_update) begin
        data_addr[8*w +: 8] = {issue_op.set, issue_op.quarter};
      end else if (write_merge) begin
        data_addr[8*w +: 8] = {stage3_set_q, stage3_quarter_q};
      end else if (write_fill) begin
        data_addr[8*w +: 8] = {fill_write_set, fill_write_step};
      end
    end

    assign data_wdata[128*w +: 128] = write_fill ? fill_line_q[127:0] : merged_q;

    // PROTOCOL CHECKS
    property p_one_access;
      @(posedge clk) disable iff (!rst_n || !checks_armed) $onehot0({read_update, read_line, write_merge, write_fill});
    endproperty
    assert property (p_one_access);
  end

  // ============================================================ WRITEBACK BUFFER UPDATE
  // The read port reservation lets one buffer read at a time, so both
  // buffers capture through one way multiplexer.

  logic         walk_stage2;
  logic         hint_stage2;
  logic         walk_read_start;
  logic         evict_read_start;
  logic [1:0]   buffer_ready;
  logic [511:0] buffer_data    [2];
  logic [57:0]  buffer_address [2];
  logic [1:0]   buffer_grant;
  logic [1:0]   read_way_q;
  logic [127:0] read_quarter;

  assign walk_stage2 = stage2_valid_q & (stage2_q.kind == KIND_WALK);
  assign hint_stage2 = stage2_valid_q & (stage2_q.kind == KIND_HINT) & stage2_q.may_evict;
  assign walk_read_start = stage1_valid_q & (stage1_q.kind == KIND_WALK);
  assign evict_read_start = commit_evict;

  always_ff @(posedge clk) begin
    read_way_q <= buffer_read_now[1] ? buffer_read_way[1] : buffer_read_way[0];
  end

  assign read_quarter = data_rdata[128*read_way_q +: 128];

  for (genvar k = 0; k < 2; k++) begin : g_buffer
    writeback_buffer u_writeback_buffer (
      .clk            (clk),
      .rst_n          (rst_n),
      .scan_en        (scan_en),
      .reserve        ((issue_walk | (issue_hint & hint_may_evict)) & (buffer_pick == k[0])),
      .decide         ((walk_stage2 | hint_stage2) & (stage2_q.buffer == k[0])),
      .release_now    (hint_stage2 & (hint_hit | hint_waits | ~dirty4[victim_way])),
      .skip           (walk_stage2 & ~walk_qualifies),
      .line_load      (stage3_valid_q & stage3_decide_q & (stage3_buffer_q == k[0])),
      .load_line      (stage3_old_line_q),
      .read_start     ((walk_read_start & (stage1_q.buffer == k[0])) | (evict_read_start & (stage3_buffer_q == k[0]))),
      .read_start_way ((walk_read_start && stage1_q.buffer == k[0]) ? stage1_q.way : stage3_way_q),
      .read_start_set ((walk_read_start && stage1_q.buffer == k[0]) ? stage1_q.set : stage3_set_q),
      .read_now       (buffer_read_now[k]),
      .read_way       (buffer_read_way[k]),
      .read_set       (buffer_read_set[k]),
      .read_step      (buffer_read_step[k]),
      .read_data      (read_quarter),
      .free           (buffer_free[k]),
      .ready          (buffer_ready[k]),
      .line_data      (buffer_data[k]),
      .line_address   (buffer_address[k]),
      .grant          (buffer_grant[k])
    );
  end

  // Writebacks leave in commit order, the order of their ID 1 responses
  logic [1:0] order_q;
  logic [1:0] order_count_q;
  logic       order_head;

  assign order_head = order_q[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_count_q <= '0;
    end else begin
      order_count_q <= order_count_q + writeback_push - writeback_grant;
    end
  end

  always_ff @(posedge clk) begin
    if (writeback_grant) begin
      order_q[0] <= (order_count_q == 2'd2) ? order_q[1] : stage3_buffer_q;
    end else if (writeback_push && order_count_q == 2'd0) begin
      order_q[0] <= stage3_buffer_q;
    end
    if (writeback_push) begin
      order_q[1] <= stage3_buffer_q;
    end
  end

  // Both buffers go to the AXI master, which selects by the head it registers
  // at issue, so the head flop does not steer the 512-bit data multiplexer.
  assign writeback_valid = (order_count_q != 2'd0) & buffer_ready[order_head];
  assign writeback_head = order_head;
  assign writeback_data = {buffer_data[1], buffer_data[0]};
  assign writeback_address = buffer_address[order_head];
  assign buffer_grant = {writeback_grant & order_head, writeback_grant & ~order_head};

  // ============================================================ WALK CONTROL
  // The next dirty line at or after the pointer. Each set offers its first
  // dirty way at or after the pointer, and a tree picks the first set.

  logic [5:0]   walk_set;
  logic [1:0]   walk_way;
  logic [63:0]  walk_found;
  logic [191:0] walk_first_way;
  logic [9:0]   walk_search;
  logic [7:0]   walk_first;
  logic         walk_any;
  logic [2:0]   walk_in_flight_q;
  logic         walk_pass_done;

  assign walk_set = walk_pointer_q[7:2];
  assign walk_way = walk_pointer_q[1:0];

  for (genvar s = 0; s < 64; s++) begin : g_walk_set
    logic [3:0] ways;

    always_comb begin
      ways = '0;
      if (6'(s) > walk_set) begin
        ways = way_dirty_q[4*s +: 4];
      end else if (6'(s) == walk_set) begin
        ways = way_dirty_q[4*s +: 4] & (4'hf << walk_way);
      end
    end

    assign walk_found[s] = |ways;
    assign walk_first_way[3*s +: 3] = {sets_locked_next[s], ways[0] ? 2'd0 : ways[1] ? 2'd1 : ways[2] ? 2'd2 : 2'd3};
  end

  assign walk_search = first_of_64(walk_found, walk_first_way);
  assign walk_first = {walk_search[8:3], walk_search[1:0]};
  assign walk_any = ~walk_pointer_q[8] & walk_search[9];

  assign walk_pass_done = stage3_valid_q & (stage3_kind_q == KIND_WALK) & ~stage3_reclaim_q;

  // RECLAIM VIEW
  // While no FLUSH walks, the walk's view holds the lowest entry that asks
  // for a reclaim pass.
  logic                  reclaim_any;
  logic [ENTRY_BITS-1:0] reclaim_index;
  logic                  reclaim_view;
  logic                  walk_issue;                // a FLUSH walk pass issues

  always_comb begin
    reclaim_any = 1'b0;
    reclaim_index = '0;
    for (int e = ALTERNATES - 1; e >= 0; e--) begin
      if (entry_reclaim_q[e]) begin
        reclaim_any = 1'b1;
        reclaim_index = ENTRY_BITS'(e);
      end
    end
  end

  assign reclaim_view = reclaim_any & ~walk_active_q;
  assign walk_issue = issue_walk & ~reclaim_view_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reclaim_view_q <= 1'b0;
    end else begin
      reclaim_view_q <= reclaim_view;
    end
  end

  always_ff @(posedge clk) begin
    reclaim_entry_q <= reclaim_index;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_active_q <= 1'b0;
      walk_domain_q <= '0;
      walk_pointer_q <= '0;
      walk_next_q <= '0;
      walk_locked_q <= 1'b0;
      walk_next_valid_q <= 1'b0;
      walk_fresh_q <= 1'b0;
      walk_in_flight_q <= '0;
    end else begin
      walk_next_q <= reclaim_view ? {entry_set[reclaim_index], entry_way[reclaim_index]} : walk_first;
      walk_locked_q <= reclaim_view ? sets_locked_next[entry_set[reclaim_index]] : walk_search[2];
      walk_next_valid_q <= reclaim_view | walk_any;
      walk_fresh_q <= ~issue_walk;
      walk_in_flight_q <= walk_in_flight_q + walk_issue - walk_pass_done;
      if (walk_start) begin
        walk_active_q <= 1'b1;
        walk_domain_q <= walk_domain;
      end else if (walk_done) begin
        walk_active_q <= 1'b0;
      end
      if (walk_issue) begin
        walk_pointer_q <= {1'b0, walk_next_q} + 1'b1;
      end else if (walk_done) begin
        walk_pointer_q <= '0;
      end
    end
  end

  assign walk_done = walk_active_q & walk_fresh_q & ~walk_next_valid_q & (walk_in_flight_q == '0);

  // ============================================================ PROTOCOL CHECKS

  property p_update_hits_its_line;
    @(posedge clk) disable iff (!rst_n || !checks_armed)
      (stage2_valid_q && stage2_q.kind == KIND_UPDATE) |-> valid4[stage2_q.way] && pinned4[stage2_q.way];
  endproperty
  assert property (p_update_hits_its_line);

  property p_fill_for_waiting_way;
    @(posedge clk) disable iff (!rst_n || !checks_armed)
      (stage2_valid_q && stage2_q.kind == KIND_FILL) |-> valid4[stage2_q.way] && pinned4[stage2_q.way]
                                                         && !entry_filled_q[stage2_q.entry] && !entry_failed_q[stage2_q.entry];
  endproperty
  assert property (p_fill_for_waiting_way);

  property p_shortcut_line_allocated;
    @(posedge clk) disable iff (!rst_n || !checks_armed)
      shortcut |-> entry_valid_q[shortcut_entry] && way_valid_q[{entry_set[shortcut_entry], entry_way[shortcut_entry]}]
                   && entry_set[shortcut_entry] == (entry_alternate_q[shortcut_entry] ? other_set(hint_line[57:6], hint_line[5:0]) : hint_line[5:0]);
  endproperty
  assert property (p_shortcut_line_allocated);

  // Two updates of one way are a ticket apart, so an update never reads a
  // quarter that the write stage is still to write
  for (genvar w = 0; w < 4; w++) begin : g_one_holder
    logic [ENTRIES-1:0] holders;

    for (genvar e = 0; e < ENTRIES; e++) begin : g_holder
      assign holders[e] = entry_valid_q[e] & (entry_set[e] == stage1_q.set) & (entry_way[e] == 2'(w));
    end

    property p_one_entry_per_way;
      @(posedge clk) disable iff (!rst_n || !checks_armed) stage1_valid_q |-> $onehot0(holders);
    endproperty
    assert property (p_one_entry_per_way);
  end

  property p_no_stale_quarter;
    @(posedge clk) disable iff (!rst_n || !checks_armed)
      (stage1_merges && commit_update && forward) |-> stage3_way_q != stage1_q.way;
  endproperty
  assert property (p_no_stale_quarter);

  property p_parked_hint_allocates;
    @(posedge clk) disable iff (!rst_n || !checks_armed) park_done |-> !stage3_pinned_q;
  endproperty
  assert property (p_parked_hint_allocates);

  property p_writeback_room;
    @(posedge clk) disable iff (!rst_n || !checks_armed)
      writeback_push |-> (pending_tail_q - pending_head_q) != (WRITEBACK_BITS + 1)'(WRITEBACKS);
  endproperty
  assert property (p_writeback_room);

  // Full lines of the writebacks in flight, read by the check alone, so
  // synthesis drops them
  logic [57:0]           pending_full_q [WRITEBACKS];
  logic [WRITEBACKS-1:0] pending_full_match;

  always_ff @(posedge clk) begin
    if (writeback_push) begin
      pending_full_q[pending_tail_q[WRITEBACK_BITS-1:0]] <= stage3_old_line_q;
    end
  end

  for (genvar k = 0; k < WRITEBACKS; k++) begin : g_full_match
    assign pending_full_match[k] = pending_valid_q[k] & (pending_full_q[k] == fill_address);
  end

  property p_fill_after_line_writebacks;
    @(posedge clk) disable iff (!rst_n || !checks_armed) (fill_valid && fill_grant) |-> pending_full_match == '0;
  endproperty
  assert property (p_fill_after_line_writebacks);

  property p_fill_issued_once_ready;
    @(posedge clk) disable iff (!rst_n || !checks_armed)
      fill_grant |-> fill_wanted_q[fill_request_entry_q] && !fill_wait_q[fill_request_entry_q];
  endproperty
  assert property (p_fill_issued_once_ready);

  property p_one_buffer_read;
    @(posedge clk) disable iff (!rst_n || !checks_armed) !(buffer_read_now[0] && buffer_read_now[1]);
  endproperty
  assert property (p_one_buffer_read);

  property p_one_tag_access;
    @(posedge clk) disable iff (!rst_n || !checks_armed) !(issue_valid && issue_op.kind != KIND_FILL && stage3_valid_q && stage3_tag_write_q);
  endproperty
  assert property (p_one_tag_access);

endmodule
