// Packet metadata of the staging queue, kept in acceptance order.
module packet_queue (
  input  logic        clk,
  input  logic        rst_n,

  // ALLOCATION AT ACCEPTANCE
  input  logic        accept,
  input  logic [3:0]  packet_opcode,
  input  logic        packet_ok,
  input  logic [3:0]  packet_domain,
  input  logic [55:0] packet_addr,
  output logic [5:0]  alloc_index,
  output logic        space_next,         // room for a packet in the next cycle

  // NEXT PACKET FOR THE HEAD
  input  logic        take,
  output logic        next_available,
  output logic [3:0]  next_opcode,
  output logic        next_ok,
  output logic [3:0]  next_domain,
  output logic [55:0] next_addr,
  output logic [5:0]  next_index,
  output logic        next_queued,        // the next packet comes from the queue, not the port
  output logic [55:0] queued_addr,

  // RELEASE
  input  logic        release_head,
  input  logic [5:0]  release_head_index,
  input  logic        release_data,
  input  logic [5:0]  release_data_index
);

  // The SRAMs stage 64 packets. Metadata is only kept for the packets that
  // have not reached the head, at most 32, because a processed line needs
  // nothing but its staging index. Packet n uses entry n mod 32.
  localparam int STAGED       = 64;
  localparam int WAITING      = 32;
  localparam int WAITING_BITS = $clog2(WAITING);

  logic [5:0]  alloc_pointer;
  logic [5:0]  next_pointer;
  logic [5:0]  tail_pointer;
  logic [6:0]  occupied;                  // staged and not yet passed by the tail
  logic [6:0]  waiting;                   // accepted and not yet taken by the head
  logic [63:0] released;
  logic        tail_advance;
  logic        next_pending;
  logic [6:0]  occupied_kept;
  logic [6:0]  occupied_added;
  logic        staged_room;
  logic        waiting_room;
  logic [WAITING-1:0] next_select;        // one-hot copy of the next pointer
  logic [64:0] entry_word [WAITING];      // opcode, ok, domain, line address
  logic [64:0] stored_word;
  logic [64:0] next_word;

  // ENTRY STORAGE
  // Each entry is written at acceptance, straight from the port. The entries hold their
  // value through a load enable rather than a clock gate: the enable comes from in_valid
  // within the cycle, and a gate for each entry stands early in the clock tree, where it
  // loses the 300 to 400 ps that its spread registers' subtree takes.
  for (genvar entry = 0; entry < WAITING; entry++) begin : g_entry
    logic        write;
    logic [64:0] stored;

    assign write = accept & (alloc_pointer[WAITING_BITS-1:0] == WAITING_BITS'(entry));

    always_ff @(posedge clk) begin
      if (write) begin
        stored <= {packet_opcode, packet_ok, packet_domain, packet_addr};
      end
    end

    assign entry_word[entry] = stored;
  end

  assign alloc_index = alloc_pointer;

  // NEXT PACKET
  // With nothing waiting, a packet accepted in this cycle goes to the head directly.
  always_comb begin
    stored_word = '0;
    for (int entry = 0; entry < WAITING; entry++) begin
      stored_word = stored_word | ({65{next_select[entry]}} & entry_word[entry]);
    end
  end

  assign next_pending   = waiting != 7'd0;
  assign next_queued    = next_pending;
  assign queued_addr    = stored_word[55:0];
  assign next_available = next_pending | accept;
  assign next_index     = next_pointer;
  assign next_word      = next_pending ? stored_word : {packet_opcode, packet_ok, packet_domain, packet_addr};
  assign next_opcode    = next_word[64:61];
  assign next_ok        = next_word[60];
  assign next_domain    = next_word[59:56];
  assign next_addr      = next_word[55:0];

  // POINTERS
  assign tail_advance = released[tail_pointer];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_pointer <= 6'd0;
      next_pointer  <= 6'd0;
      next_select   <= WAITING'(1);
      tail_pointer  <= 6'd0;
      waiting       <= 7'd0;
    end else begin
      if (accept) begin
        alloc_pointer <= alloc_pointer + 6'd1;
      end
      if (tail_advance) begin
        tail_pointer <= tail_pointer + 6'd1;
      end
      if (accept && !take) begin
        waiting <= waiting + 7'd1;
      end else if (take && !accept) begin
        waiting <= waiting - 7'd1;
      end
      if (take) begin
        next_pointer <= next_pointer + 6'd1;
        next_select  <= {next_select[WAITING-2:0], next_select[WAITING-1]};
      end
    end
  end

  // RELEASE BITS
  // Lines leave in lane order, not in acceptance order, so an entry is marked
  // when released and the tail passes marked entries one per cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      released <= '0;
    end else begin
      for (int entry = 0; entry < STAGED; entry++) begin
        if (release_head && (release_head_index == 6'(entry))) begin
          released[entry] <= 1'b1;
        end else if (release_data && (release_data_index == 6'(entry))) begin
          released[entry] <= 1'b1;
        end else if (tail_advance && (tail_pointer == 6'(entry))) begin
          released[entry] <= 1'b0;
        end
      end
    end
  end

  // ROOM
  // The accept term arrives late from the port, so both outcomes are prepared.
  // A take in this cycle is left out, which only delays in_ready by a cycle
  // when 32 packets are waiting.
  assign occupied_kept  = occupied - 7'(tail_advance);
  assign occupied_added = occupied_kept + 7'd1;
  assign staged_room    = accept ? (occupied_added != 7'(STAGED)) : (occupied_kept != 7'(STAGED));
  assign waiting_room   = accept ? (waiting < 7'(WAITING - 1)) : (waiting < 7'(WAITING));
  assign space_next     = staged_room & waiting_room;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupied <= 7'd0;
    end else if (accept) begin
      occupied <= occupied_added;
    end else begin
      occupied <= occupied_kept;
    end
  end

endmodule
