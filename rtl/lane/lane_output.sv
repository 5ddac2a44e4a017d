// Ciphertext buffer, ciphertext beats and MAC updates towards the MAC partition.
module lane_output #(
  parameter int MAC_ENTRIES = 2
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  ct_ready,
  input  logic                  mac_ready,
  output logic                  ct_ready_registered,
  input  logic                  front_write,
  input  logic [4:0]            front_write_tag,
  input  logic [127:0]          front_result,
  input  logic                  back_write,
  input  logic [4:0]            back_write_tag,
  input  logic [127:0]          back_result,
  output logic [1:0][511:0]     ciphertext,
  input  logic                  ct_issue,
  input  logic [2:0]            ct_issue_line,
  input  logic                  ct_issue_beat,
  input  logic                  ct_issue_keyed,
  input  logic [1:0][511:0]     plaintext,
  input  logic [5:0][55:0]      line_address,
  input  logic [5:0][3:0]       line_domain,
  input  logic [5:0][57:0]      line_mac_address,
  input  logic [5:0]            line_ct_sent,
  output logic                  mac_issue,
  output logic [2:0]            mac_issue_line,
  output logic                  ct_valid,
  output logic [255:0]          ct_data,
  output logic                  ct_last,
  output logic [55:0]           ct_addr,
  output logic [3:0]            ct_domain,
  output logic                  mac_valid,
  output logic [57:0]           mac_line_addr,
  output logic [2:0]            mac_slot,
  output logic [55:0]           mac_value,
  output logic [3:0]            mac_domain
);

  // READY REGISTERS
  logic mac_ready_registered;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ct_ready_registered <= 1'b0;
      mac_ready_registered <= 1'b0;
    end else begin
      ct_ready_registered <= ct_ready;
      mac_ready_registered <= mac_ready;
    end
  end

  // CIPHERTEXT BUFFER
  // Entry is bit 0 of the line.
  logic [1:0][3:0] block_write;

  for (genvar e = 0; e < 2; e++) begin : g_entry
    for (genvar b = 0; b < 4; b++) begin : g_block
      logic block_clk;

      if (b < 2) begin : g_front
        assign block_write[e][b] = front_write && !front_write_tag[4] && front_write_tag[0] == 1'(e) && front_write_tag[3] == 1'(b);

        always_ff @(posedge block_clk) begin
          ciphertext[e][128*b+:128] <= front_result;
        end
      end else begin : g_back
        assign block_write[e][b] = back_write && !back_write_tag[4] && back_write_tag[0] == 1'(e) && back_write_tag[3] == 1'(b - 2);

        always_ff @(posedge block_clk) begin
          ciphertext[e][128*b+:128] <= back_result;
        end
      end

      clock_gate u_gate (
        .clk         (clk),
        .enable      (block_write[e][b]),
        .test_enable (scan_en),
        .gated_clk   (block_clk)
      );
    end
  end

  // CIPHERTEXT BEATS
  // A block written in this cycle goes straight into the output register, so it can leave in the next cycle.
  logic [255:0] beat_stored;
  logic [127:0] beat_result;
  logic [1:0]   beat_bypass;
  logic [255:0] beat;

  always_comb begin
    case ({ct_issue_keyed, ct_issue_line[0], ct_issue_beat})
      3'b000: beat_stored = plaintext[0][255:0];
      3'b001: beat_stored = plaintext[0][511:256];
      3'b010: beat_stored = plaintext[1][255:0];
      3'b011: beat_stored = plaintext[1][511:256];
      3'b100: beat_stored = ciphertext[0][255:0];
      3'b101: beat_stored = ciphertext[0][511:256];
      3'b110: beat_stored = ciphertext[1][255:0];
      default: beat_stored = ciphertext[1][511:256];
    endcase
  end

  assign beat_result = ct_issue_beat ? back_result : front_result;
  assign beat_bypass[0] = ct_issue_keyed && block_write[ct_issue_line[0]][{ct_issue_beat, 1'b0}];
  assign beat_bypass[1] = ct_issue_keyed && block_write[ct_issue_line[0]][{ct_issue_beat, 1'b1}];
  assign beat[127:0] = beat_bypass[0] ? beat_result : beat_stored[127:0];
  assign beat[255:128] = beat_bypass[1] ? beat_result : beat_stored[255:128];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ct_valid <= 1'b0;
    end else begin
      ct_valid <= ct_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (ct_issue) begin
      ct_data <= beat;
      ct_last <= ct_issue_beat;
      ct_addr <= line_address[ct_issue_line];
      ct_domain <= line_domain[ct_issue_line];
    end
  end

  // MAC QUEUE
  localparam int COUNT_BITS = $clog2(MAC_ENTRIES + 1);

  logic                          mac_write;
  logic [2:0]                    mac_write_line;
  logic [55:0]                   mac_write_value;
  logic [COUNT_BITS-1:0]         queue_count;
  logic [COUNT_BITS-1:0]         push_position;
  logic [MAC_ENTRIES-1:0][2:0]   queue_line;
  logic [MAC_ENTRIES-1:0][55:0]  queue_value;
  logic                          queue_empty;
  logic                          queue_pop;
  logic                          queue_push;

  assign mac_write = back_write && back_write_tag[4];
  assign mac_write_line = back_write_tag[2:0];
  assign mac_write_value = back_result[55:0];
  assign queue_empty = queue_count == '0;

  // A result that finds the queue empty goes straight to the output register. An update never passes the
  // ciphertext of its line, which may be held back by ct_ready.
  assign mac_issue_line = queue_empty ? mac_write_line : queue_line[0];
  assign mac_issue = mac_ready_registered && (!queue_empty || mac_write) && line_ct_sent[mac_issue_line];
  assign queue_pop = mac_issue && !queue_empty;
  assign queue_push = mac_write && !(mac_issue && queue_empty);
  assign push_position = queue_count - COUNT_BITS'(queue_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= '0;
      mac_valid <= 1'b0;
    end else begin
      queue_count <= queue_count + COUNT_BITS'(queue_push) - COUNT_BITS'(queue_pop);
      mac_valid <= mac_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      for (int q = 0; q + 1 < MAC_ENTRIES; q++) begin
        queue_line[q] <= queue_line[q + 1];
        queue_value[q] <= queue_value[q + 1];
      end
    end
    if (queue_push) begin
      queue_line[push_position] <= mac_write_line;
      queue_value[push_position] <= mac_write_value;
    end
  end

  // MAC OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (mac_issue) begin
      mac_value <= queue_empty ? mac_write_value : queue_value[0];
      mac_line_addr <= line_mac_address[mac_issue_line];
      mac_slot <= line_address[mac_issue_line][2:0];
      mac_domain <= line_domain[mac_issue_line];
    end
  end

endmodule
