// Completion queue merging the distributor and the ordering tracker onto the cpl_ port.
module completion_arbiter
  import we_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // DISTRIBUTOR
  input  logic        dist_valid,
  output logic        dist_ready,
  input  logic [3:0]  dist_opcode,
  input  logic [3:0]  dist_domain,
  input  logic [1:0]  dist_status,
  input  logic [15:0] dist_tag,

  // ORDERING TRACKER, FLUSH ONLY
  input  logic        mac_valid,
  output logic        mac_ready,
  input  logic [3:0]  mac_domain,
  input  logic [1:0]  mac_status,
  input  logic [15:0] mac_tag,

  // COMPLETION PORT
  output logic        cpl_valid,
  input  logic        cpl_ready,
  output logic [3:0]  cpl_opcode,
  output logic [3:0]  cpl_domain,
  output logic [1:0]  cpl_status,
  output logic [15:0] cpl_tag
);

  // Both readies are flops. They are raised in alternate cycles, so each
  // promises room for one completion whatever the port does in the meantime.
  localparam int ENTRIES = 2;

  logic [25:0] entry [ENTRIES];
  logic        write_pointer;
  logic        read_pointer;
  logic [1:0]  count;
  logic [1:0]  count_next;
  logic        turn;                      // 1 gives the next ready to the distributor
  logic        room_next;
  logic        dist_push;
  logic        mac_push;
  logic        push;
  logic        pop;
  logic        queue_valid;
  logic [25:0] push_entry;

  assign dist_push  = dist_valid & dist_ready;
  assign mac_push   = mac_valid & mac_ready;
  assign push       = dist_push | mac_push;
  assign pop        = cpl_valid & cpl_ready;
  assign push_entry = dist_push ? {dist_opcode, dist_domain, dist_status, dist_tag} : {OP_FLUSH, mac_domain, mac_status, mac_tag};

  // STORAGE
  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_pointer] <= push_entry;
    end
  end

  // POINTERS AND READIES
  assign count_next = count + 2'(push) - 2'(pop);
  assign room_next  = count_next != 2'(ENTRIES);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
      count         <= 2'd0;
      queue_valid   <= 1'b0;
      turn          <= 1'b1;
      dist_ready    <= 1'b0;
      mac_ready     <= 1'b0;
    end else begin
      write_pointer <= write_pointer ^ push;
      read_pointer  <= read_pointer ^ pop;
      count         <= count_next;
      queue_valid   <= count_next != 2'd0;
      turn          <= !turn;
      dist_ready    <= room_next & turn;
      mac_ready     <= room_next & !turn;
    end
  end

  // PORT
  assign cpl_valid  = queue_valid & rst_n;
  assign cpl_opcode = entry[read_pointer][25:22];
  assign cpl_domain = entry[read_pointer][21:18];
  assign cpl_status = entry[read_pointer][17:16];
  assign cpl_tag    = entry[read_pointer][15:0];

endmodule
