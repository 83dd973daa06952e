// Zone sequencer: line start, commit and half swap, frame phase and zone index.
//
// line_start comes from its register on ref_clk at the north edge, and the
// core clock is four times ref_clk from the PLL, so the transfer is timed and
// a given reference edge is seen at one core edge on every die. Its rising
// edge is sampled at edge L and taken at edge L+1, where the halves swap if
// a commit for this line is held, and the new line's first row is captured
// by the slices at edge L+12. sample_start rises at edge L+7 for one cycle;
// the port registers behind it put it out to the ADC groups at edge L+8, so
// each group samples it at L+9 and drives row 0 after L+11. In between, table fetch loads zone 0 and the
// old line runs on in its zone until that zone or the lead ends. Within a line each zone runs for its length in
// frames (at least three), and the switch to the next zone starts the fetch
// of the one after it.
module zone_seq (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        host_down,
  input  logic        line_start,
  input  logic        commit_strobe,
  input  logic [7:0]  commit_tag_in,
  input  logic [15:0] next_length,
  output logic [1:0]  seq_phase,
  output logic        seq_frame_valid,
  output logic        seq_line_first,
  output logic        seq_zone_switch,
  output logic        fetch_start,
  output logic [4:0]  fetch_zone,
  output logic        fetch_half,
  output logic        next_half,
  output logic        tables_valid,
  output logic [15:0] line_count,
  output logic        commit_done,
  output logic        underrun,
  output logic        late_commit,
  output logic        sample_start
);

  logic        line_sample;
  logic        line_previous;
  logic        rise;
  logic        accept;
  logic [3:0]  lead_count;
  logic        lead_active;
  logic        begin_line;
  logic        run_pending;
  logic        run_now;
  logic        current_half;
  logic        commit_held;
  logic [7:0]  commit_tag;
  logic [7:0]  line_number;
  logic [7:0]  judged_number;
  logic [7:0]  commit_distance;
  logic        commit_match;
  logic        swap;
  logic        drop;
  logic        hold;
  logic [4:0]  zone;
  logic [15:0] frames_left;
  logic [15:0] zone_length;
  logic        line_end;
  logic        line_begins;
  logic        zone_advance;

  // line_start edge, taken only when no start is pending
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_sample <= 1'b1;
      line_previous <= 1'b1;
    end else begin
      line_sample <= line_start;
      line_previous <= line_sample;
    end
  end

  assign rise = line_sample && !line_previous;
  assign lead_active = lead_count != 4'd0;
  assign accept = rise && !lead_active;
  assign begin_line = lead_count == 4'd10;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lead_count <= 4'd0;
    end else if (accept) begin
      lead_count <= 4'd1;
    end else if (lead_count == 4'd11) begin
      lead_count <= 4'd0;
    end else if (lead_active) begin
      lead_count <= lead_count + 4'd1;
    end
  end

  // Start of the ADC groups, one cycle, whether or not the line runs: edge
  // L+1 sets lead_count to 1, so it reads 6 before edge L+7.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_start <= 1'b0;
    end else begin
      sample_start <= lead_count == 4'd6;
    end
  end

  // commit judgement
  assign line_number = line_count[7:0] + 8'd1;
  assign commit_match = commit_held && commit_tag == line_number;
  assign swap = accept && commit_match;
  assign run_now = swap || tables_valid;

  // A commit that arrives with a line start is judged after it.
  assign judged_number = line_number + {7'd0, accept};
  assign commit_distance = commit_tag_in - judged_number;
  assign drop = commit_strobe && commit_distance >= 8'd128;
  assign hold = commit_strobe && commit_distance < 8'd128;

  assign commit_done = swap || drop;
  assign underrun = accept && !commit_match;
  assign late_commit = drop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_held <= 1'b0;
    end else if (host_down) begin
      commit_held <= 1'b0;
    end else if (hold) begin
      commit_held <= 1'b1;
    end else if (swap) begin
      commit_held <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (hold) begin
      commit_tag <= commit_tag_in;
    end
  end

  // line state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_count <= 16'd0;
      current_half <= 1'b0;
      tables_valid <= 1'b0;
      run_pending <= 1'b0;
    end else if (accept) begin
      line_count <= line_count + 16'd1;
      run_pending <= run_now;
      if (swap) begin
        current_half <= ~current_half;
        tables_valid <= 1'b1;
      end
    end
  end

  assign next_half = ~current_half;

  // frames and zones
  assign zone_length = next_length < 16'd3 ? 16'd3 : next_length;
  assign line_end = zone == 5'd31 || next_length == 16'd0;
  assign line_begins = run_pending && next_length != 16'd0;

  // Between the line start and the new line's first row the old line makes
  // no zone change, because table fetch is loading the new line's zone 0. A
  // zone that runs out in that time ends the old line.
  assign zone_advance = seq_phase == 2'd3 && seq_frame_valid && frames_left == 16'd1 && !accept && !lead_active && !line_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seq_phase <= 2'd0;
      seq_frame_valid <= 1'b0;
      seq_line_first <= 1'b0;
      seq_zone_switch <= 1'b0;
      zone <= 5'd0;
      frames_left <= 16'd0;
    end else if (begin_line) begin
      seq_phase <= 2'd0;
      seq_frame_valid <= line_begins;
      seq_line_first <= 1'b1;
      seq_zone_switch <= line_begins;
      zone <= 5'd0;
      frames_left <= zone_length;
    end else begin
      seq_phase <= seq_phase + 2'd1;
      if (seq_phase == 2'd3) begin
        seq_line_first <= 1'b0;
        seq_zone_switch <= zone_advance;
        if (zone_advance) begin
          zone <= zone + 5'd1;
          frames_left <= zone_length;
        end else if (frames_left != 16'd1) begin
          frames_left <= frames_left - 16'd1;
        end else begin
          seq_frame_valid <= 1'b0;
        end
      end
    end
  end

  // fetch of the next zone
  always_comb begin
    fetch_start = 1'b0;
    fetch_zone = zone + 5'd2;
    fetch_half = current_half;
    if (accept) begin
      fetch_start = run_now;
      fetch_zone = 5'd0;
      fetch_half = current_half ^ swap;
    end else if (begin_line) begin
      fetch_start = line_begins;
      fetch_zone = 5'd1;
    end else if (zone_advance) begin
      fetch_start = zone != 5'd30;
    end
  end

endmodule
