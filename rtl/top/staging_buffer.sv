// Staging SRAMs of the line data and the pipeline of their read jobs.
module staging_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // WRITE FROM THE INGRESS SLICE
  input  logic         slice_valid,
  input  logic [5:0]   slice_index,
  input  logic [511:0] slice_data,

  // READ JOBS
  input  logic         job_start,
  input  logic         job_line,          // line data for a lane, else a read for the head
  input  logic [1:0]   job_lane,
  input  logic [5:0]   job_index,
  input  logic         job_read_low,
  input  logic         job_read_high,
  output logic         job_busy,          // a job started in the last three cycles
  output logic         read_ahead,        // a staging read two cycles after the next

  // WORDS FOR THE HEAD
  output logic         low_word_valid,
  output logic [255:0] low_word,
  output logic         high_word_valid,
  output logic [255:0] high_word,

  // DATA BEATS
  output logic         low_beat_valid,
  output logic [1:0]   low_beat_lane,
  output logic [63:0]  low_beat_data,
  output logic         high_beat_valid,
  output logic [1:0]   high_beat_lane,
  output logic [63:0]  high_beat_data,

  // LINE RELEASE
  output logic         release_valid,
  output logic [5:0]   release_index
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

  // A job reads staging SRAM 0 in stage 2 and staging SRAM 1 in stage 6. Data
  // beats 0 to 3 leave in stages 3 to 6 and beats 4 to 7 in stages 7 to 10.
  localparam int STAGES = 10;

  logic [STAGES:1] stage_valid;
  logic [STAGES:1] stage_line;
  logic [1:0]      stage_lane  [1:STAGES];
  logic [5:0]      stage_index [1:6];
  logic [3:1]      stage_read_low;
  logic [7:1]      stage_read_high;

  logic         low_ce;
  logic         high_ce;
  logic [5:0]   low_addr;
  logic [5:0]   high_addr;
  logic [255:0] low_rdata;
  logic [255:0] high_rdata;
  logic         low_hold_clk;
  logic         high_hold_clk;
  logic [191:0] low_hold;
  logic [191:0] high_hold;

  // JOB PIPELINE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-1:1], job_start};
    end
  end

  always_ff @(posedge clk) begin
    stage_line      <= {stage_line[STAGES-1:1], job_line};
    stage_read_low  <= {stage_read_low[2:1], job_read_low};
    stage_read_high <= {stage_read_high[6:1], job_read_high};
    stage_lane[1]   <= job_lane;
    stage_index[1]  <= job_index;
    for (int stage = 2; stage <= STAGES; stage++) begin
      stage_lane[stage] <= stage_lane[stage-1];
    end
    for (int stage = 2; stage <= 6; stage++) begin
      stage_index[stage] <= stage_index[stage-1];
    end
  end

  assign job_busy   = |stage_valid[3:1];
  assign read_ahead = (job_start & job_read_low) | (stage_valid[4] & stage_read_high[4]);

  // SRAMS
  // The ingress lowers in_ready ahead of every read, so a read never meets a write.
  assign low_ce    = slice_valid | (stage_valid[2] & stage_read_low[2]);
  assign high_ce   = slice_valid | (stage_valid[6] & stage_read_high[6]);
  assign low_addr  = slice_valid ? slice_index : stage_index[2];
  assign high_addr = slice_valid ? slice_index : stage_index[6];

  sram_64x256 u_staging_low (
    .clk   (clk),
    .ce    (low_ce),
    .we    (slice_valid),
    .addr  (low_addr),
    .wdata (slice_data[255:0]),
    .rdata (low_rdata)
  );

  sram_64x256 u_staging_high (
    .clk   (clk),
    .ce    (high_ce),
    .we    (slice_valid),
    .addr  (high_addr),
    .wdata (slice_data[511:256]),
    .rdata (high_rdata)
  );

  // WORDS FOR THE HEAD
  assign low_word_valid  = stage_valid[3] & !stage_line[3] & stage_read_low[3];
  assign low_word        = low_rdata;
  assign high_word_valid = stage_valid[7] & !stage_line[7] & stage_read_high[7];
  assign high_word       = high_rdata;

  // HOLD REGISTERS
  clock_gate u_low_hold_gate (
    .clk         (clk),
    .enable      (stage_valid[3] & stage_line[3]),
    .test_enable (scan_en),
    .gated_clk   (low_hold_clk)
  );

  always_ff @(posedge low_hold_clk) begin
    low_hold <= low_rdata[255:64];
  end

  clock_gate u_high_hold_gate (
    .clk         (clk),
    .enable      (stage_valid[7] & stage_line[7]),
    .test_enable (scan_en),
    .gated_clk   (high_hold_clk)
  );

  always_ff @(posedge high_hold_clk) begin
    high_hold <= high_rdata[255:64];
  end

  // DATA BEATS
  // Jobs start at least four cycles apart, so each half serves one line at a time.
  always_comb begin
    low_beat_valid = 1'b0;
    low_beat_lane  = stage_lane[3];
    low_beat_data  = low_rdata[63:0];
    for (int beat = 0; beat < 4; beat++) begin
      if (stage_valid[3+beat] && stage_line[3+beat]) begin
        low_beat_valid = 1'b1;
        low_beat_lane  = stage_lane[3+beat];
      end
    end
    if (stage_valid[4]) begin
      low_beat_data = low_hold[63:0];
    end else if (stage_valid[5]) begin
      low_beat_data = low_hold[127:64];
    end else if (stage_valid[6]) begin
      low_beat_data = low_hold[191:128];
    end
  end

  always_comb begin
    high_beat_valid = 1'b0;
    high_beat_lane  = stage_lane[7];
    high_beat_data  = high_rdata[63:0];
    for (int beat = 0; beat < 4; beat++) begin
      if (stage_valid[7+beat] && stage_line[7+beat]) begin
        high_beat_valid = 1'b1;
        high_beat_lane  = stage_lane[7+beat];
      end
    end
    if (stage_valid[8]) begin
      high_beat_data = high_hold[63:0];
    end else if (stage_valid[9]) begin
      high_beat_data = high_hold[127:64];
    end else if (stage_valid[10]) begin
      high_beat_data = high_hold[191:128];
    end
  end

  // LINE RELEASE
  // The entry is free once its upper half has been read.
  assign release_valid = stage_valid[6] & stage_line[6];
  assign release_index = stage_index[6];

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n && checks_armed) begin
      job_spacing : assert (!job_start || !job_busy);
      low_read_alone : assert (!(slice_valid && stage_valid[2] && stage_read_low[2]));
      high_read_alone : assert (!(slice_valid && stage_valid[6] && stage_read_high[6]));
    end
  end

endmodule
