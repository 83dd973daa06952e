// Self-checking top-level testbench of gubbio_mbf
module gubbio_mbf_tb;
  import mbf_model_pkg::*;

  // Release 1.2 registers. The model package keeps release 1.1's ID for that release's bench.
  localparam logic [31:0] ID_VALUE = {16'h4D42, 8'h03, 8'(BINS)};
  localparam logic [15:0] REG_SATURATION = 16'h0014;

  localparam realtime HCLK_HALF = 12.525;
  localparam realtime HCLK_START = 7.3;
  localparam realtime REF_HALF = 25.0;
  localparam realtime CORE_HALF = 6.25;
  localparam realtime CORE_PERIOD = 2.0 * CORE_HALF;
  localparam realtime LINE_START_DELAY = 1.0;
  localparam realtime TEST_HALF = 20.0;
  localparam int AHB_TIMEOUT = 400;
  localparam int ERROR_LIMIT = 25;
  localparam realtime WATCHDOG_NS = 2_000_000.0;

  // Edges after the one at which zone_seq samples a line start (L): taken at L+1, out on sample_start at L+8
  localparam int SAMPLE_START_EDGE = 8;

  // Design ports
  wire  [79:0] adc0_data;
  wire  [79:0] adc1_data;
  wire  [79:0] adc2_data;
  wire  [79:0] adc3_data;
  wire         sample_clk0;
  wire         sample_clk1;
  wire         sample_clk2;
  wire         sample_clk3;
  wire         sample_start0;
  wire         sample_start1;
  wire         sample_start2;
  wire         sample_start3;
  wire  [15:0] sum0_data;
  wire  [15:0] sum1_data;
  wire  [15:0] sum2_data;
  wire  [15:0] sum3_data;
  wire  [15:0] sum4_data;
  wire  [15:0] sum5_data;
  wire  [15:0] sum6_data;
  wire  [15:0] sum7_data;
  wire         sum_valid;
  wire         serial_clk;
  logic        line_start;
  logic        ahb_hsel;
  logic [15:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [31:0] ahb_hwdata;
  wire         ahb_hready;
  wire         ahb_hreadyout;
  wire  [31:0] ahb_hrdata;
  wire         ahb_hresp;
  logic        hclk;
  logic        hresetn;
  logic        core_rst_n;
  logic        ref_clk;
  logic        ref_rst_n;
  logic        test_clk;
  logic        test_mode;
  logic        scan_en;
  logic [9:0]  scan_in;
  wire  [9:0]  scan_out;

  // The bench's view of the PLL's lock, from the pins: pll_lock, valid while
  // pll_known is set. A second copy of the PLL's model runs on the bench's
  // copy of the design's enable: the reference reset's synchronizer releases
  // two ref_clk edges after ref_rst_n and the control register's running
  // flop one edge later, the reset sets the enable bit of PLL_CTRL again,
  // and test_mode holds the enable off, so after these the copy locks and
  // drops its lock exactly as the design's PLL does. A PLL_CTRL write that
  // changes the enable bit takes effect after the control handshake, a few
  // ref_clk periods later: the copy takes it at once, and the view is
  // unknown until PLL_SETTLE_REFS periods after the copy has settled.
  localparam int PLL_SETTLE_REFS = 8;
  logic [1:0]  bench_ref_sync = 2'b00;
  logic        bench_running = 1'b0;
  logic        pll_control_en = 1'b1;
  wire         bench_pll_en = pll_control_en & bench_running & ~test_mode;
  wire         pll_lock;
  logic        pll_known = 1'b1;
  bit          pll_write_pending = 1'b0;
  int          pll_generation = 0;

  always @(posedge ref_clk or negedge ref_rst_n)
    if (!ref_rst_n)
      bench_ref_sync <= 2'b00;
    else
      bench_ref_sync <= {bench_ref_sync[0], 1'b1};

  always @(posedge ref_clk) begin
    bench_running <= bench_ref_sync[1] | test_mode;
    if (!(bench_ref_sync[1] | test_mode))
      pll_control_en <= 1'b1;
  end

  gubbio_pll u_bench_pll (
    .ref_clk (ref_clk),
    .pll_en  (bench_pll_en),
    .cp_trim (3'd0),
    .vco_band(2'd0),
    .clk_out (),
    .lock    (pll_lock)
  );

  task automatic pll_settle(int generation, bit target);
    wait (pll_lock === target);
    repeat (PLL_SETTLE_REFS)
      @(posedge ref_clk);
    if (generation == pll_generation)
      pll_known = 1'b1;
  endtask

  // PLL_CTRL writes that the slave takes, seen on the bus
  always @(posedge hclk) begin
    if (pll_write_pending && ahb_hreadyout === 1'b1) begin
      pll_write_pending = 1'b0;
      if (ahb_hresp === 1'b0 && hresetn === 1'b1 && ahb_hwdata[0] !== pll_control_en) begin
        pll_control_en <= ahb_hwdata[0];
        pll_generation++;
        pll_known = 1'b0;
        fork
          pll_settle(pll_generation, ahb_hwdata[0] & ref_rst_n & ~test_mode);
        join_none
      end
    end
    if (hresetn === 1'b1 && ahb_hsel === 1'b1 && ahb_htrans[1] === 1'b1 && ahb_hwrite === 1'b1 &&
        ahb_hready === 1'b1 && ahb_haddr == REG_PLL_CTRL)
      pll_write_pending = 1'b1;
  end

  gubbio_mbf dut (
    .adc0_data     (adc0_data),
    .adc1_data     (adc1_data),
    .adc2_data     (adc2_data),
    .adc3_data     (adc3_data),
    .sample_clk0   (sample_clk0),
    .sample_clk1   (sample_clk1),
    .sample_clk2   (sample_clk2),
    .sample_clk3   (sample_clk3),
    .sample_start0 (sample_start0),
    .sample_start1 (sample_start1),
    .sample_start2 (sample_start2),
    .sample_start3 (sample_start3),
    .sum0_data     (sum0_data),
    .sum1_data     (sum1_data),
    .sum2_data     (sum2_data),
    .sum3_data     (sum3_data),
    .sum4_data     (sum4_data),
    .sum5_data     (sum5_data),
    .sum6_data     (sum6_data),
    .sum7_data     (sum7_data),
    .sum_valid     (sum_valid),
    .serial_clk    (serial_clk),
    .line_start    (line_start),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .core_rst_n    (core_rst_n),
    .ref_clk       (ref_clk),
    .ref_rst_n     (ref_rst_n),
    .test_clk      (test_clk),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Run control and verdict
  string test_name;
  int seed;
  bit trace;
  int errors;
  int checks;
  int outputs_compared;
  int saturated_compared;

  function automatic void fail(string message);
    errors++;
    $display("MISMATCH at %0.3f ns: %s", $realtime, message);
    if (errors >= ERROR_LIMIT) begin
      $display("BENCH FAIL: %0d errors in test %s, stopping", errors, test_name);
      $finish;
    end
  endfunction

  function automatic void check(bit condition, string message);
    checks++;
    if (!condition)
      fail(message);
  endfunction

  // Stimulus generator, kept in a class so that it is compiled once
  class bench_random;
    logic [31:0] state;

    function new(logic [31:0] seed_value);
      state = seed_value;
    endfunction

    function logic [31:0] next();
      state = hash32(state + 32'h6D2B_79F5);
      return state;
    endfunction

    function int range(int low, int high);
      logic [31:0] value;
      value = next();
      return low + int'(value % 32'(high - low + 1));
    endfunction

    function logic [7:0] code();
      logic [31:0] r;
      int bin;
      r = next();
      bin = r[11:8] < 4'd13 ? int'(r[15:12]) % BINS : BINS + int'(r[19:16]) % (32 - BINS);
      return {r[1:0] != 2'b00, r[6:5], 5'(bin)};
    endfunction

    function logic [11:0] gain();
      logic [31:0] r;
      r = next();
      case (r[1:0])
        2'd0: return 12'(r[31:20]);
        2'd1: return 12'(256 + int'(r[19:12]) - 128);
        2'd2: return 12'(r[19:11]);
        default: return 12'(r[31:24]);
      endcase
    endfunction
  endclass

  bench_random random;

  function automatic logic [31:0] random32();
    return random.next();
  endfunction

  function automatic int random_range(int low, int high);
    return random.range(low, high);
  endfunction

  // Clocks
  logic core_clk;

  initial begin
    hclk = 1'b0;
    #(HCLK_START);
    forever #(HCLK_HALF) hclk = ~hclk;
  end

  initial begin
    ref_clk = 1'b0;
    forever #(REF_HALF) ref_clk = ~ref_clk;
  end

  // Our copy of the PLL output: four rising edges per ref_clk period, the first on the ref_clk edge. Core edge c
  // is at REF_HALF + (c - 1) * CORE_PERIOD, so the edges on a ref_clk edge have c % 4 == 1.
  //
  // Ahead of the first edge the line_start register on ref_clk is mirrored, with the two ref_clk edges that its
  // reset synchronizer holds it after ref_rst_n. zone_seq samples the register's old value at the core edge on
  // the ref_clk edge, so the core edge one period later is the first to see a new value.
  logic line_start_registered;
  logic line_start_registered_before;
  bit core_edge_on_ref;
  int ref_reset_edges;

  initial begin
    core_clk = 1'b0;
    line_start_registered = 1'b0;
    line_start_registered_before = 1'b0;
    core_edge_on_ref = 1'b0;
    ref_reset_edges = 0;
    forever begin
      @(posedge ref_clk);
      line_start_registered_before = line_start_registered;
      if (ref_rst_n !== 1'b1) begin
        ref_reset_edges = 0;
        line_start_registered = 1'b0;
      end else if (ref_reset_edges < 2) begin
        ref_reset_edges++;
        line_start_registered = 1'b0;
      end else begin
        line_start_registered = line_start;
      end
      for (int k = 0; k < 4; k++) begin
        core_edge_on_ref = k == 0;
        core_clk = 1'b1;
        #(CORE_HALF);
        core_clk = 1'b0;
        if (k < 3)
          #(CORE_HALF);
      end
    end
  end

  always @(negedge ref_rst_n)
    line_start_registered = 1'b0;

  function automatic realtime edge_time(int edge_index);
    return REF_HALF + CORE_PERIOD * (edge_index - 1);
  endfunction

  function automatic int edge_at(realtime t);
    return int'($floor((t - REF_HALF) / CORE_PERIOD + 0.0001)) + 1;
  endfunction

  // Core edges at which zone_seq can see a new line_start, one core period after a ref_clk edge
  function automatic int next_start_edge(int earliest);
    int edge_index;
    edge_index = earliest;
    while (edge_index % 4 != 2)
      edge_index++;
    return edge_index;
  endfunction

  function automatic bit same_time(realtime a, realtime b);
    return a - b < 0.001 && b - a < 0.001;
  endfunction

  // test_clk runs only while a test asks for it
  bit test_clock_on;

  initial begin
    test_clock_on = 1'b0;
    forever begin
      wait (test_clock_on);
      #(TEST_HALF);
      test_clk = test_clock_on ? ~test_clk : 1'b0;
    end
  end

  realtime hclk_rise;
  realtime core_rise;
  int cycle;
  int hclk_edges;

  initial begin
    hclk_rise = -100.0;
    core_rise = -100.0;
    cycle = 0;
    hclk_edges = 0;
  end

  always @(posedge hclk) begin
    hclk_rise = $realtime;
    hclk_edges++;
  end

  // ADC groups, each on its own forwarded clock and start
  logic [31:0] adc_seed;
  logic [2:0] adc_pattern;
  logic [9:0] adc_fixed;
  int adc_phase [PARTITIONS];
  int adc_starts [PARTITIONS];

  mbf_adc_model #(.GROUP(0)) adc0 (
    .sample_clk   (sample_clk0),
    .sample_start (sample_start0),
    .seed         (adc_seed),
    .next_pattern (adc_pattern),
    .fixed_sample (adc_fixed),
    .adc_data     (adc0_data),
    .row_phase    (adc_phase[0]),
    .starts       (adc_starts[0])
  );

  mbf_adc_model #(.GROUP(1)) adc1 (
    .sample_clk   (sample_clk1),
    .sample_start (sample_start1),
    .seed         (adc_seed),
    .next_pattern (adc_pattern),
    .fixed_sample (adc_fixed),
    .adc_data     (adc1_data),
    .row_phase    (adc_phase[1]),
    .starts       (adc_starts[1])
  );

  mbf_adc_model #(.GROUP(2)) adc2 (
    .sample_clk   (sample_clk2),
    .sample_start (sample_start2),
    .seed         (adc_seed),
    .next_pattern (adc_pattern),
    .fixed_sample (adc_fixed),
    .adc_data     (adc2_data),
    .row_phase    (adc_phase[2]),
    .starts       (adc_starts[2])
  );

  mbf_adc_model #(.GROUP(3)) adc3 (
    .sample_clk   (sample_clk3),
    .sample_start (sample_start3),
    .seed         (adc_seed),
    .next_pattern (adc_pattern),
    .fixed_sample (adc_fixed),
    .adc_data     (adc3_data),
    .row_phase    (adc_phase[3]),
    .starts       (adc_starts[3])
  );

  // ---------------------------------------------------------------------------------------------
  // Core side: line starts, frames and expected sums

  typedef enum int {CORE_OFF, CORE_RUNNING, CORE_UNKNOWN} core_state_t;

  class line_track;
    mbf_line model;
    int start;
    int number;
    int sample [PARTITIONS][ELEMENTS];
    function new(int line_start_edge, int line_number, mbf_line line_model);
      start = line_start_edge;
      number = line_number;
      model = line_model;
      for (int k = 0; k < PARTITIONS; k++)
        for (int e = 0; e < ELEMENTS; e++)
          sample[k][e] = 0;
    endfunction
  endclass

  typedef struct {
    logic [OUTPUTS-1:0][15:0] out;
    int line;
    int frame;
    int zone;
    int row_edge;
    int other_zone;
    logic [OUTPUTS-1:0][15:0] other_out;
    logic [OUTPUTS-1:0] clip;
  } expected_t;

  mbf_commit_model commit_model;
  mbf_memory memory;
  core_state_t core_state;
  line_track tracks [$];
  expected_t expected [int];
  int dont_care_until;
  int last_start_edge;
  int last_commit_cycle;
  int lines_accepted;
  int lines_ignored;
  line_outcome_t last_outcome;
  event line_accepted;
  logic line_start_seen;
  bit commit_racing;

  // Figures
  int valid_count;
  realtime first_valid_time;
  realtime last_valid_time;
  int latency_probe_row;
  int latency_seen;

  initial begin
    commit_model = new();
    memory = new();
    core_state = CORE_OFF;
    dont_care_until = 0;
    last_start_edge = -1000;
    last_commit_cycle = -1000;
    lines_accepted = 0;
    lines_ignored = 0;
    last_outcome = LINE_NONE;
    line_start_seen = 1'b0;
    commit_racing = 1'b0;
    valid_count = 0;
    first_valid_time = 0.0;
    last_valid_time = 0.0;
    latency_probe_row = -1;
    latency_seen = -1;
  end

  function automatic void drop_lines();
    int late [$];
    tracks.delete();
    foreach (expected[c])
      if (c >= cycle)
        late.push_back(c);
    foreach (late[i])
      expected.delete(late[i]);
    dont_care_until = cycle + 1;
    latency_probe_row = -1;
  endfunction

  function automatic void accept_line_start(int start_cycle);
    line_outcome_t outcome;
    mbf_line line_model;
    mbf_line_tables tables;
    line_track track;
    if (start_cycle - last_commit_cycle < 48 && !commit_racing)
      fail($sformatf("bench timing: COMMIT accepted only %0d cycles before the line start", start_cycle - last_commit_cycle));
    outcome = commit_model.line_start();
    last_outcome = outcome;
    line_model = null;
    if (outcome != LINE_NONE) begin
      tables = new(memory, commit_model.current_half);
      if (!tables.complete)
        fail($sformatf("bench: line %0d uses table words that were never written", commit_model.line_count));
      line_model = new(commit_model.line_count, start_cycle, tables);
    end
    track = new(start_cycle, commit_model.line_count, line_model);
    tracks.push_back(track);
    while (tracks.size() > 3)
      void'(tracks.pop_front());
    last_start_edge = start_cycle;
    lines_accepted++;
    if (trace)
      $display("trace: line %0d starts at edge %0d, outcome %s, %0d frames", commit_model.line_count, start_cycle,
               outcome.name(), line_model == null ? 0 : line_model.tables.frames);
    if (line_model != null && latency_probe_row == -2)
      latency_probe_row = start_cycle + LINE_LEAD;
    ->line_accepted;
  endfunction

  // Row capture at every core edge, as the design sees it
  always @(posedge core_clk) begin
    logic [79:0] bus [PARTITIONS];
    line_track owner;
    line_track successor;
    int offset;
    int frame;
    int phase;
    int zone;
    int row_edge;
    int frozen;
    int sums [OUTPUTS];
    int outs [OUTPUTS];
    expected_t entry;
    logic line_start_core;
    longint rounded;

    cycle = cycle + 1;
    core_rise = $realtime;

    // Line start mirror, as zone_seq samples the register on ref_clk
    line_start_core = core_edge_on_ref ? line_start_registered_before : line_start_registered;
    if (line_start_core && !line_start_seen) begin
      if (core_state == CORE_RUNNING && cycle - last_start_edge >= LINE_LEAD)
        accept_line_start(cycle);
      else
        lines_ignored++;
    end
    line_start_seen = line_start_core;

    // Rows of the line that owns this edge
    bus[0] = adc0_data;
    bus[1] = adc1_data;
    bus[2] = adc2_data;
    bus[3] = adc3_data;
    owner = null;
    successor = null;
    for (int i = tracks.size() - 1; i >= 0; i--)
      if (tracks[i].start + LINE_LEAD <= cycle) begin
        owner = tracks[i];
        if (i + 1 < tracks.size())
          successor = tracks[i + 1];
        break;
      end
    if (owner != null && owner.model != null) begin
      offset = cycle - owner.start - LINE_LEAD;
      frame = offset / 4;
      phase = offset % 4;
      for (int k = 0; k < PARTITIONS; k++)
        if (adc_phase[k] != phase)
          fail($sformatf("ADC group %0d presents row %0d where line %0d expects row %0d (edge %0d, line start at edge %0d)",
                         k, adc_phase[k], owner.number, phase, cycle, owner.start));
      for (int k = 0; k < PARTITIONS; k++)
        for (int lane = 0; lane < 8; lane++)
          owner.sample[k][lane_element(phase, lane)] = sample_of_lane(bus[k], lane);
      if (phase == 3) begin
        row_edge = cycle - 3;
        zone = owner.model.tables.zone_at(frame);
        // After the next line's start the old line makes no zone change later than edge L+1: a frame of
        // another zone than the one that runs at L+1 is not produced, and an ended line stays ended
        entry.other_zone = -1;
        if (zone >= 0 && successor != null && row_edge > successor.start + 1) begin
          frozen = (successor.start + 1 - owner.start - LINE_LEAD) / 4;
          if (owner.model.tables.zone_at(frozen) != zone)
            zone = -1;
        end
        if (zone >= 0 && owner.model.frame_zone.size() != frame)
          fail($sformatf("bench: line %0d frame %0d out of order", owner.number, frame));
        if (zone >= 0) begin
          owner.model.frame(zone, owner.sample, sums, outs);
          for (int j = 0; j < OUTPUTS; j++) begin
            entry.out[j] = 16'(outs[j]);
            rounded = (longint'(sums[j]) * longint'(owner.model.tables.gain[zone][j]) + 128) >>> 8;
            entry.clip[j] = rounded > 32767 || rounded < -32768;
          end
          entry.line = owner.number;
          entry.frame = frame;
          entry.zone = zone;
          entry.row_edge = row_edge;
          expected[row_edge + OUTPUT_DELAY] = entry;
          if (trace)
            $display("trace: line %0d frame %0d zone %0d row 0 at %0d, due in cycle %0d", entry.line, frame, zone,
                     row_edge, row_edge + OUTPUT_DELAY);
        end
      end
    end
  end

  // ---------------------------------------------------------------------------------------------
  // SATURATION as the host must see it
  //
  // Each clipped frame is kept with the number of hclk edges up to its core edge t. Its event reaches
  // CLIPPED at the fourth or fifth hclk edge after t, and a read returns the value after the edge that
  // ends its address phase. A clear takes effect at the edge that ends the write's data phase, and an
  // event at that same edge survives it. A clip marked maybe may also be lost, after a core reset close
  // behind it or for a frame that the bench does not follow. A fabric reset removes every clip before it.

  typedef struct {
    realtime time_ns;
    int hclk_edge;
    logic [OUTPUTS-1:0] mask;
    bit maybe;
    int gone;
  } clip_event_t;

  typedef struct {
    int hclk_edge;
    logic [OUTPUTS-1:0] mask;
  } clip_clear_t;

  clip_event_t clip_events [$];
  clip_clear_t clip_clears [$];
  int clip_last_set [OUTPUTS];
  realtime fabric_quiet_until;
  realtime fabric_maybe_until;

  initial begin
    for (int j = 0; j < OUTPUTS; j++)
      clip_last_set[j] = -1;
    fabric_quiet_until = -1.0;
    fabric_maybe_until = -1.0;
  end

  // Rising hclk edges at or before t, as counted by hclk_edges
  function automatic int hclk_edges_by(realtime t);
    realtime first;
    first = HCLK_START + HCLK_HALF;
    if (t < first)
      return 0;
    return int'($floor((t - first) / (2.0 * HCLK_HALF) + 0.00001)) + 1;
  endfunction

  function automatic realtime hclk_edge_time(int edge_index);
    return HCLK_START + HCLK_HALF + 2.0 * HCLK_HALF * (edge_index - 1);
  endfunction

  function automatic logic [OUTPUTS-1:0] saturated_outputs(logic [OUTPUTS-1:0][15:0] sums);
    logic [OUTPUTS-1:0] mask;
    for (int j = 0; j < OUTPUTS; j++)
      mask[j] = sums[j] == 16'h7FFF || sums[j] == 16'h8000;
    return mask;
  endfunction

  function automatic void clip_record(realtime t, logic [OUTPUTS-1:0] mask, bit maybe);
    clip_event_t event_entry;
    if (mask == '0 || hresetn !== 1'b1 || t < fabric_quiet_until + 0.001)
      return;
    event_entry.time_ns = t;
    event_entry.hclk_edge = hclk_edges_by(t);
    event_entry.mask = mask;
    event_entry.maybe = maybe || t < fabric_maybe_until + 0.001;
    event_entry.gone = 32'h7FFF_FFFF;
    clip_events.push_back(event_entry);
  endfunction

  // A core reset (or loss of lock) may lose the clips of the last five hclk cycles before it
  function automatic void clip_core_reset(realtime t);
    foreach (clip_events[i])
      if (clip_events[i].time_ns > t - 5.0 * 2.0 * HCLK_HALF - 0.001)
        clip_events[i].maybe = 1'b1;
  endfunction

  always @(negedge core_rst_n)
    clip_core_reset($realtime);

  always @(negedge ref_rst_n)
    clip_core_reset($realtime);

  always @(negedge pll_lock)
    clip_core_reset($realtime);

  // hresetn clears the flags and loses every clip in flight. After it rises, the frames of the first two core
  // edges set nothing and the third may.
  always @(negedge hresetn) begin
    clip_clear_t clear;
    clear.hclk_edge = hclk_edges_by($realtime) + 1;
    clear.mask = '1;
    clip_clears.push_back(clear);
    foreach (clip_events[i])
      if (clip_events[i].gone > clear.hclk_edge)
        clip_events[i].gone = clear.hclk_edge;
  end

  always @(posedge hresetn) begin
    fabric_quiet_until = edge_time(edge_at($realtime) + 2);
    fabric_maybe_until = edge_time(edge_at($realtime) + 3);
  end

  int clip_reads;

  initial clip_reads = 0;

  // One read of SATURATION whose address phase ended at hclk edge read_edge
  function automatic void clip_check(int read_edge, logic [31:0] data, string where);
    int last_clear;
    int arrival;
    bit must;
    bit may;
    clip_reads++;
    check(data[31:8] == '0, $sformatf("%s: SATURATION reads 0x%08h, bits 31:8 not 0", where, data));
    for (int j = 0; j < OUTPUTS; j++) begin
      last_clear = 0;
      foreach (clip_clears[i])
        if (clip_clears[i].mask[j] && clip_clears[i].hclk_edge <= read_edge && clip_clears[i].hclk_edge > last_clear)
          last_clear = clip_clears[i].hclk_edge;
      must = clip_last_set[j] >= last_clear;
      may = must;
      foreach (clip_events[i])
        if (clip_events[i].mask[j] && read_edge < clip_events[i].gone) begin
          arrival = clip_events[i].hclk_edge + 4;
          if ((arrival >= last_clear && arrival <= read_edge) || (arrival + 1 >= last_clear && arrival + 1 <= read_edge))
            may = 1'b1;
          if (!clip_events[i].maybe && arrival >= last_clear && arrival + 1 <= read_edge)
            must = 1'b1;
        end
      if (data[j] && !may)
        fail($sformatf("%s: SATURATION 0x%08h at hclk edge %0d, bit %0d set with no clip since its last clear (edge %0d)",
                       where, data, read_edge, j, last_clear));
      if (!data[j] && must)
        fail($sformatf("%s: SATURATION 0x%08h at hclk edge %0d, bit %0d lost a clip (last clear at edge %0d)", where,
                       data, read_edge, j, last_clear));
      if (data[j])
        clip_last_set[j] = read_edge;
    end
  endfunction

  // Sums seen by the cable serializer, checked in the middle of each cycle
  logic [OUTPUTS-1:0][15:0] sums_now;
  logic [OUTPUTS-1:0][15:0] sums_held;
  bit hold_armed;

  assign sums_now = {sum7_data, sum6_data, sum5_data, sum4_data, sum3_data, sum2_data, sum1_data, sum0_data};

  initial hold_armed = 1'b0;

  always @(negedge core_clk) begin
    expected_t entry;
    bit have;
    string text;
    have = expected.exists(cycle);
    if (have) begin
      entry = expected[cycle];
      expected.delete(cycle);
    end

    if (core_state == CORE_UNKNOWN || cycle <= dont_care_until) begin
      hold_armed = 1'b0;
    end else if (core_state == CORE_OFF) begin
      if (sum_valid !== 1'b0)
        fail("sum_valid is not 0 while the core is in reset");
      hold_armed = 1'b0;
    end else begin
      if (have && sum_valid !== 1'b1)
        fail($sformatf("no sum_valid for line %0d frame %0d (zone %0d, row 0 at edge %0d), expected in cycle %0d",
                       entry.line, entry.frame, entry.zone, entry.row_edge, cycle));
      else if (!have && sum_valid !== 1'b0)
        fail($sformatf("sum_valid in cycle %0d with no frame due (last line start at edge %0d, line %0d)", cycle,
                       last_start_edge, commit_model.line_count));
      else if (have) begin
        outputs_compared++;
        for (int j = 0; j < OUTPUTS; j++)
          if (entry.out[j] == 16'h7FFF || entry.out[j] == 16'h8000)
            saturated_compared++;
        if (sums_now !== entry.out) begin
          text = "";
          for (int j = 0; j < OUTPUTS; j++)
            text = {text, $sformatf(" %0d/%0d", $signed(entry.out[j]), $signed(sums_now[j]))};
          if (entry.other_zone >= 0 && sums_now === entry.other_out)
            text = {text, $sformatf(" (these are the sums of zone %0d, the zone change that the line start holds off)",
                                    entry.other_zone)};
          fail($sformatf("sums of line %0d frame %0d zone %0d (expected/seen):%s", entry.line, entry.frame,
                         entry.zone, text));
        end
      end
      if (sum_valid !== 1'b1 && hold_armed && sums_now !== sums_held)
        fail("sums changed without sum_valid");
      if (!hold_armed)
        sums_held = sums_now;
      hold_armed = 1'b1;
    end
    if (sum_valid === 1'b1) begin
      sums_held = sums_now;
      if (valid_count == 0)
        first_valid_time = $realtime;
      last_valid_time = $realtime;
      valid_count++;
      if (latency_probe_row >= 0 && cycle > latency_probe_row) begin
        latency_seen = cycle - (latency_probe_row - 1);
        latency_probe_row = -1;
      end
    end

    // Clipped frames: from the model while the bench follows the line, else any saturated output
    if (sum_valid === 1'b1) begin
      if (have && core_state == CORE_RUNNING && cycle > dont_care_until)
        clip_record(core_rise, entry.clip, 1'b0);
      else
        clip_record(core_rise, saturated_outputs(sums_now), 1'b1);
    end
  end

  // Our core clock must line up with the design's
  always @(sum_valid)
    if ($realtime > 0.0 && core_state == CORE_RUNNING && $realtime - core_rise > 0.001)
      fail($sformatf("sum_valid moved %0.3f ns after our core clock edge; the bench clock is out of phase",
                     $realtime - core_rise));

  // ADC start at the ports, at the edge that the ref_clk edge of each line start predicts; the slices take row 0
  // four edges later, which the ADC rows check. Our core clock falls at time zero, before any reset has acted.
  int line_starts_checked;
  int sample_starts_checked;

  initial begin
    line_starts_checked = 0;
    sample_starts_checked = 0;
  end

  wire [3:0] sample_starts = {sample_start3, sample_start2, sample_start1, sample_start0};

  always @(negedge core_clk) begin
    bit taken;
    bit start_due;
    if (core_state == CORE_RUNNING && cycle > dont_care_until) begin
      taken = last_start_edge == cycle;
      start_due = last_start_edge + SAMPLE_START_EDGE == cycle;
      if (sample_starts !== {4{start_due}})
        fail($sformatf("sample_start3..0 are %b after edge %0d, expected %b (line start at edge %0d, start due at edge %0d)",
                       sample_starts, cycle, {4{start_due}}, last_start_edge, last_start_edge + SAMPLE_START_EDGE));
      if (taken)
        line_starts_checked++;
      if (start_due)
        sample_starts_checked++;
    end else if ((core_rst_n === 1'b0 || (pll_known && !pll_lock)) && $realtime > 0.0) begin
      if (sample_starts !== 4'b0000)
        fail($sformatf("sample_start3..0 are %b while the core is in reset", sample_starts));
    end
  end

  // Forwarded clocks. Each must rise only on a core clock edge and stay high for a whole core high phase. From the
  // second core edge after the PLL's lock rises (the lock synchronizer's two flops) every core edge must come
  // out on all five, whatever core_rst_n and hresetn do, and after the lock falls or in test mode none may. The
  // lock falls on a ref_clk edge, where the PLL still gives a whole high phase, and that edge comes out.
  wire [4:0] forwarded = {serial_clk, sample_clk3, sample_clk2, sample_clk1, sample_clk0};
  realtime forwarded_rise [5];
  realtime lock_rise;
  realtime lock_fall;
  int lock_falls;
  int forward_running_edges;
  int forward_core_reset_edges;
  int forward_fabric_reset_edges;
  int forward_stopped_edges;
  int forward_restarts;
  bit forward_seen_stopped = 1'b0;
  int forward_test_mode_samples;
  bit forward_expected;

  initial begin
    for (int k = 0; k < 5; k++)
      forwarded_rise[k] = -1000.0;
    lock_rise = 1.0e9;
    lock_fall = -1000.0;
    lock_falls = 0;
    forward_running_edges = 0;
    forward_core_reset_edges = 0;
    forward_fabric_reset_edges = 0;
    forward_stopped_edges = 0;
    forward_restarts = 0;
    forward_test_mode_samples = 0;
    forward_expected = 1'b0;
  end

  function automatic string forwarded_name(int k);
    return k < 4 ? $sformatf("sample_clk%0d", k) : "serial_clk";
  endfunction

  always @(posedge pll_lock)
    lock_rise = $realtime;

  always @(negedge pll_lock)
    if ($realtime > 0.0) begin
      lock_fall = $realtime;
      lock_falls++;
    end

  for (genvar k = 0; k < 5; k++) begin : forward_edge
    always @(posedge forwarded[k]) begin
      if (test_mode !== 1'b0)
        fail($sformatf("%s rises in test mode", forwarded_name(k)));
      else if (!same_time(edge_time(edge_at($realtime)), $realtime))
        fail($sformatf("%s rises %0.3f ns after core edge %0d", forwarded_name(k),
                       $realtime - edge_time(edge_at($realtime)), edge_at($realtime)));
      forwarded_rise[k] = $realtime;
    end

    always @(negedge forwarded[k])
      if (forwarded_rise[k] >= 0.0 && !same_time($realtime - forwarded_rise[k], CORE_HALF))
        fail($sformatf("%s was high for %0.3f ns from %0.3f ns, not a whole core high phase", forwarded_name(k),
                       $realtime - forwarded_rise[k], forwarded_rise[k]));
  end

  // Levels in the middle of the high and of the low phase of our core clock.
  // While the bench's view of the lock is settled the five must all run or
  // all stay low as it says; while it may be changing they must still agree
  // with each other, and only the edge checks above apply. The counts are of
  // what the pins showed: edges through each reset, stopped edges outside
  // test mode, and restarts after such a stop.
  always @(posedge core_clk) begin
    bit locked;
    bit running;
    string verb;
    #(CORE_HALF / 2.0);
    if (!pll_known && test_mode === 1'b0) begin
      if (forwarded !== 5'b00000 && forwarded !== 5'b11111)
        fail($sformatf("forwarded clocks (serial_clk, sample_clk3..0) disagree, %b, in the high phase of core edge %0d",
                       forwarded, cycle));
    end else begin
      locked = pll_lock === 1'b1 || (lock_falls > 0 && same_time(lock_fall, core_rise));
      forward_expected = locked && test_mode === 1'b0 && core_rise >= lock_rise + 2.0 * CORE_PERIOD - 0.001;
      if (forwarded !== {5{forward_expected}})
        fail($sformatf("forwarded clocks (serial_clk, sample_clk3..0) are %b in the high phase of core edge %0d, expected %b (lock %b since %0.3f ns, test_mode %b)",
                       forwarded, cycle, {5{forward_expected}}, pll_lock, locked ? lock_rise : 0.0, test_mode));
      verb = forward_expected ? "does not rise" : "rises";
      for (int k = 0; k < 5; k++)
        if (forward_expected != same_time(forwarded_rise[k], core_rise))
          fail($sformatf("%s %s at core edge %0d", forwarded_name(k), verb, cycle));
    end
    running = forwarded === 5'b11111 && same_time(forwarded_rise[0], core_rise);
    if (running) begin
      forward_running_edges++;
      if (core_rst_n === 1'b0)
        forward_core_reset_edges++;
      if (hresetn === 1'b0)
        forward_fabric_reset_edges++;
      if (forward_seen_stopped)
        forward_restarts++;
      forward_seen_stopped = 1'b0;
    end else if (forwarded === 5'b00000 && test_mode === 1'b0 && $realtime > 1000.0) begin
      forward_stopped_edges++;
      forward_seen_stopped = 1'b1;
    end
  end

  always @(negedge core_clk) begin
    #(CORE_HALF / 2.0);
    if (forwarded !== 5'b00000)
      fail($sformatf("forwarded clocks (serial_clk, sample_clk3..0) are %b in the low phase after core edge %0d",
                     forwarded, cycle));
  end

  // In test mode the core clock is test_clk, and the forwarded clocks must stay low
  always @(test_clk) begin
    #(TEST_HALF / 2.0);
    if (test_mode === 1'b1 && test_clock_on) begin
      forward_test_mode_samples++;
      if (forwarded !== 5'b00000)
        fail($sformatf("forwarded clocks (serial_clk, sample_clk3..0) are %b in test mode", forwarded));
    end
  end

  // Core-side stimulus
  task automatic core_wait(int count);
    repeat (count) @(negedge core_clk);
  endtask

  // Returns at the negedge that follows edge target
  task automatic core_wait_until(int target);
    if (cycle > target)
      fail($sformatf("bench: cycle %0d already past %0d", cycle, target));
    while (cycle < target)
      @(negedge core_clk);
  endtask

  // The host drives line_start just after a ref_clk edge and holds it for whole ref_clk periods. The design
  // registers it at the next ref_clk edge, and zone_seq samples it one core period later, five core edges after
  // the edge on which line_start rose. Both tasks return after that edge.

  // line_start high from the next ref_clk edge for width ref_clk periods; start_cycle is the edge that samples it
  task automatic pulse_line_start(int width, output int start_cycle, input int pattern = 0);
    @(posedge ref_clk);
    #(LINE_START_DELAY);
    adc_pattern = 3'(pattern);
    line_start = 1'b1;
    start_cycle = cycle + 5;
    if (cycle % 4 != 1)
      fail($sformatf("bench: ref_clk edge at core edge %0d", cycle));
    repeat (width) @(posedge ref_clk);
    #(LINE_START_DELAY);
    line_start = 1'b0;
    if (cycle < start_cycle)
      core_wait_until(start_cycle);
  endtask

  // line_start high for width ref_clk periods, sampled by zone_seq at edge target
  task automatic line_start_at(int target, int width, input int pattern = 0);
    if (target % 4 != 2)
      fail($sformatf("bench: edge %0d is not one core period after a ref_clk edge", target));
    core_wait_until(target - 6);
    @(posedge ref_clk);
    #(LINE_START_DELAY);
    if (cycle != target - 5)
      fail($sformatf("bench: line_start for edge %0d rises after edge %0d", target, cycle));
    adc_pattern = 3'(pattern);
    line_start = 1'b1;
    repeat (width) @(posedge ref_clk);
    #(LINE_START_DELAY);
    line_start = 1'b0;
    if (cycle < target)
      core_wait_until(target);
  endtask

  // ---------------------------------------------------------------------------------------------
  // AHB-Lite master with one other slave on the bus

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] BUSY = 2'b01;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [1:0] SEQ = 2'b11;

  typedef struct {
    bit          select;
    logic [1:0]  trans;
    bit          write;
    logic [15:0] address;
    logic [2:0]  size;
    logic [31:0] wdata;
    int          other_waits;
    bit          done;
    bit          error;
    bit          aborted;
    logic [31:0] rdata;
    int          waits;
    realtime     accepted;
    int          done_edge;
  } ahb_transfer_t;

  ahb_transfer_t ahb_list [$];
  bit ahb_in_use;
  bit ahb_no_align;
  bit ahb_error;
  logic [31:0] ahb_data;
  int ahb_waits;
  bit dut_data_phase;
  bit other_phase;
  bit other_ready;

  assign ahb_hready = other_phase ? other_ready : ahb_hreadyout;

  initial begin
    ahb_in_use = 1'b0;
    ahb_no_align = 1'b0;
    dut_data_phase = 1'b0;
    other_phase = 1'b0;
    other_ready = 1'b1;
  end

  function automatic void ahb_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = IDLE;
    ahb_hwrite = 1'b0;
    ahb_haddr = 16'h0;
    ahb_hsize = 3'd2;
  endfunction

  function automatic ahb_transfer_t ahb_transfer(bit select, logic [1:0] trans, bit write, logic [15:0] address,
                                                 logic [2:0] size = 3'd2, logic [31:0] wdata = 32'h0,
                                                 int other_waits = 0);
    ahb_transfer_t t;
    t.select = select;
    t.trans = trans;
    t.write = write;
    t.address = address;
    t.size = size;
    t.wdata = wdata;
    t.other_waits = other_waits;
    t.done = 1'b0;
    t.error = 1'b0;
    t.aborted = 1'b0;
    t.rdata = 32'h0;
    t.waits = 0;
    t.accepted = 0.0;
    t.done_edge = 0;
    return t;
  endfunction

  function automatic void ahb_add(bit select, logic [1:0] trans, bit write, logic [15:0] address,
                                  logic [2:0] size = 3'd2, logic [31:0] wdata = 32'h0, int other_waits = 0);
    ahb_list.push_back(ahb_transfer(select, trans, write, address, size, wdata, other_waits));
  endfunction

  task automatic hclk_align();
    if ($realtime - hclk_rise < 0.99 || $realtime - hclk_rise > 1.01) begin
      @(posedge hclk);
      #1;
    end
  endtask

  // Runs ahb_list back to back in the engine below, and returns 1 ns after a rising hclk edge. With ahb_no_align
  // set, the first address phase is driven at once, whatever the hclk phase, and sampled at the next edge.
  int ahb_requests;
  int ahb_completions;

  initial begin
    ahb_requests = 0;
    ahb_completions = 0;
  end

  task automatic ahb_run();
    ahb_requests++;
    wait (ahb_completions == ahb_requests);
  endtask

  // One engine, so that the transfer loop is compiled once
  initial begin
    #(1.0);
    forever begin
      wait (ahb_requests != ahb_completions);
      ahb_execute();
      ahb_completions++;
    end
  end

  // Every step is 1 ns after a rising hclk edge
  task automatic ahb_execute();
    int next;
    int data;
    int other_left;
    bit ready;
    bit response;
    logic [31:0] read_data;
    if (ahb_in_use)
      fail("bench: two AHB sequences at once");
    ahb_in_use = 1'b1;
    if (ahb_no_align)
      ahb_no_align = 1'b0;
    else
      hclk_align();
    next = 0;
    data = -1;
    other_left = 0;
    forever begin
      if (!hresetn) begin
        for (int i = 0; i < ahb_list.size(); i++)
          if (!ahb_list[i].done)
            ahb_list[i].aborted = 1'b1;
        break;
      end

      // Address and data phase of this cycle
      if (next < ahb_list.size()) begin
        ahb_hsel = ahb_list[next].select;
        ahb_htrans = ahb_list[next].trans;
        ahb_hwrite = ahb_list[next].write;
        ahb_haddr = ahb_list[next].address;
        ahb_hsize = ahb_list[next].size;
      end else
        ahb_idle();
      if (data >= 0)
        ahb_hwdata = ahb_list[data].wdata;
      dut_data_phase = data >= 0 && ahb_list[data].select;
      other_phase = data >= 0 && !ahb_list[data].select;
      other_ready = !other_phase || other_left == 0;
      ready = other_phase ? other_ready : ahb_hreadyout;
      response = ahb_hresp;
      read_data = ahb_hrdata;

      @(posedge hclk);
      #1;
      if (!hresetn) begin
        for (int i = 0; i < ahb_list.size(); i++)
          if (!ahb_list[i].done)
            ahb_list[i].aborted = 1'b1;
        break;
      end

      // Outcome of the cycle that ended
      if (data >= 0) begin
        if (ready) begin
          ahb_list[data].done = 1'b1;
          ahb_list[data].done_edge = hclk_edges;
          if (ahb_list[data].select) begin
            ahb_list[data].error = response;
            ahb_list[data].rdata = read_data;
          end
          data = -1;
        end else begin
          ahb_list[data].waits++;
          if (other_phase)
            other_left--;
          if (ahb_list[data].waits > AHB_TIMEOUT) begin
            fail($sformatf("AHB transfer to 0x%04h held for %0d cycles", ahb_list[data].address, AHB_TIMEOUT));
            for (int i = data; i < ahb_list.size(); i++)
              ahb_list[i].aborted = 1'b1;
            break;
          end
        end
      end
      if (ready && next < ahb_list.size()) begin
        ahb_list[next].accepted = $realtime;
        if (ahb_list[next].select || ahb_list[next].trans[1]) begin
          data = next;
          other_left = ahb_list[next].other_waits;
        end else begin
          ahb_list[next].done = 1'b1;
          ahb_list[next].done_edge = hclk_edges;
        end
        next++;
      end
      if (next >= ahb_list.size() && data < 0)
        break;
    end
    ahb_idle();
    dut_data_phase = 1'b0;
    other_phase = 1'b0;
    other_ready = 1'b1;
    ahb_in_use = 1'b0;
  endtask

  // Protocol of the slave outputs in every cycle
  bit ahb_previous_ready;
  bit ahb_previous_response;

  initial begin
    ahb_previous_ready = 1'b1;
    ahb_previous_response = 1'b0;
  end

  always @(posedge hclk) begin
    #2;
    if (hresetn !== 1'b1) begin
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
        fail("AHB outputs are not OKAY and ready during hresetn");
    end else begin
      if (!dut_data_phase && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
        fail("AHB outputs are not OKAY and ready outside a data phase");
      if (ahb_previous_response && !ahb_previous_ready && !(ahb_hresp === 1'b1 && ahb_hreadyout === 1'b1))
        fail("ERROR response is not two cycles long");
      if (ahb_hresp === 1'b1 && ahb_hreadyout === 1'b1 && !(ahb_previous_response && !ahb_previous_ready))
        fail("ERROR response without its first cycle");
    end
    ahb_previous_ready = ahb_hreadyout;
    ahb_previous_response = ahb_hresp;
  end

  // Host requests are carried out by one engine process, so that each is compiled once and not at every call
  typedef enum int {
    HOST_SINGLE, HOST_REG_READ, HOST_REG_WRITE, HOST_EXPECT_REG, HOST_EXPECT_STATUS, HOST_WAIT_STATUS,
    HOST_TABLE_WRITE, HOST_TABLE_READ, HOST_RUN_TABLES, HOST_WAIT_READY
  } host_request_t;

  host_request_t host_request;
  bit host_write;
  logic [15:0] host_address;
  logic [31:0] host_wdata;
  logic [31:0] host_mask;
  logic [2:0] host_size;
  int host_limit;
  string host_where;
  bit host_error;
  logic [31:0] host_rdata;
  int host_waits;
  int host_requests;
  int host_completions;

  initial begin
    host_requests = 0;
    host_completions = 0;
  end

  task automatic host_call(host_request_t request);
    host_request = request;
    host_requests++;
    wait (host_completions == host_requests);
  endtask

  // Engine side
  task automatic do_single(bit write, logic [15:0] address, logic [31:0] wdata, logic [2:0] size);
    ahb_list.delete();
    ahb_add(1'b1, NONSEQ, write, address, size, wdata);
    ahb_run();
    host_error = ahb_list[0].error || ahb_list[0].aborted;
    host_rdata = ahb_list[0].rdata;
    host_waits = ahb_list[0].waits;
  endtask

  task automatic do_reg_read(logic [15:0] address);
    do_single(1'b0, address, 32'h0, 3'd2);
    check(!host_error && host_waits == 0,
          $sformatf("register read of 0x%04h: error %0d, %0d wait states", address, host_error, host_waits));
  endtask

  task automatic do_wait_status(int bit_index, bit value, int limit, string where);
    int polls;
    polls = 0;
    forever begin
      do_reg_read(REG_STATUS);
      if (host_rdata[bit_index] == value)
        break;
      polls++;
      if (polls > limit) begin
        fail($sformatf("%s: STATUS bit %0d stays %0d (STATUS 0x%08h)", where, bit_index, !value, host_rdata));
        break;
      end
    end
  endtask

  // Table writes and reads through the windows, with the model kept in step
  function automatic void table_written(logic [15:0] address, logic [31:0] data, logic [2:0] size);
    int memory_index;
    memory_index = window_memory(address);
    memory.write(memory_index, mbf_memory::physical(memory_index, commit_model.next_half(), window_index(address)),
                 data, byte_mask(address, size));
  endfunction

  function automatic void check_table_data(logic [15:0] address, logic [31:0] data, string where);
    int memory_index;
    int physical;
    memory_index = window_memory(address);
    physical = mbf_memory::physical(memory_index, commit_model.next_half(), window_index(address));
    check(memory.agrees(memory_index, physical, data),
          $sformatf("%s: table read of 0x%04h gives 0x%08h, expected 0x%08h (known bytes %b)", where, address, data,
                    memory.word[memory_index][physical], memory.known[memory_index][physical]));
  endfunction

  // A host polls COMMIT_PENDING after a swap, because the clear reaches STATUS a few cycles late
  task automatic do_run_tables(bit expect_okay, string where);
    ahb_transfer_t list [$];
    list = ahb_list;
    if (!commit_model.commit_pending && core_state == CORE_RUNNING)
      do_wait_status(COMMIT_PENDING, 1'b0, 20, where);
    ahb_list = list;
    ahb_run();
    foreach (ahb_list[i]) begin
      if (!ahb_list[i].select || !ahb_list[i].trans[1] || window_memory(ahb_list[i].address) < 0)
        continue;
      if (expect_okay)
        check(ahb_list[i].done && !ahb_list[i].error,
              $sformatf("%s: table access %0d to 0x%04h failed", where, i, ahb_list[i].address));
      if (ahb_list[i].done && !ahb_list[i].error) begin
        if (ahb_list[i].write)
          table_written(ahb_list[i].address, ahb_list[i].wdata, ahb_list[i].size);
        else
          check_table_data(ahb_list[i].address, ahb_list[i].rdata, where);
      end
    end
  endtask

  initial begin
    logic [31:0] want;
    int polls;
    #(1.0);
    forever begin
      wait (host_requests != host_completions);
      case (host_request)
        HOST_SINGLE: do_single(host_write, host_address, host_wdata, host_size);
        HOST_REG_READ: do_reg_read(host_address);
        HOST_REG_WRITE: begin
          do_single(1'b1, host_address, host_wdata, 3'd2);
          check(!host_error && host_waits == 0, $sformatf("register write of 0x%04h: error %0d, %0d wait states",
                                                          host_address, host_error, host_waits));
        end
        HOST_EXPECT_REG: begin
          do_reg_read(host_address);
          check((host_rdata & host_mask) === (host_wdata & host_mask),
                $sformatf("register 0x%04h reads 0x%08h, expected 0x%08h (mask 0x%08h)", host_address, host_rdata,
                          host_wdata, host_mask));
        end
        HOST_EXPECT_STATUS: begin
          do_reg_read(REG_STATUS);
          want = commit_model.status();
          want[CORE_READY] = 1'b1;
          want[PLL_LOCK] = 1'b1;
          check((host_rdata & 32'h0000_030F) === want && (host_rdata & ~STATUS_FIELDS) == 0,
                $sformatf("%s: STATUS 0x%08h, expected 0x%08h", host_where, host_rdata, want));
        end
        HOST_WAIT_STATUS: do_wait_status(int'(host_address), host_write, host_limit, host_where);
        HOST_TABLE_WRITE: begin
          do_single(1'b1, host_address, host_wdata, host_size);
          check(!host_error, $sformatf("table write of 0x%04h got ERROR", host_address));
          if (!host_error)
            table_written(host_address, host_wdata, host_size);
        end
        HOST_TABLE_READ: begin
          do_single(1'b0, host_address, 32'h0, host_size);
          check(!host_error, $sformatf("%s: table read of 0x%04h got ERROR", host_where, host_address));
          if (!host_error)
            check_table_data(host_address, host_rdata, host_where);
        end
        HOST_RUN_TABLES: do_run_tables(host_write, host_where);
        HOST_WAIT_READY: begin
          polls = 0;
          forever begin
            do_reg_read(REG_STATUS);
            if (host_rdata[CORE_READY] && host_rdata[PLL_LOCK])
              break;
            polls++;
            if (polls > 300) begin
              fail($sformatf("%s: core not ready, STATUS 0x%08h", host_where, host_rdata));
              break;
            end
          end
        end
        default: fail("bench: unknown host request");
      endcase
      host_completions++;
    end
  end

  // Caller side
  task automatic ahb_single(bit write, logic [15:0] address, logic [31:0] wdata, logic [2:0] size,
                            output bit error, output logic [31:0] rdata, output int waits);
    host_write = write;
    host_address = address;
    host_wdata = wdata;
    host_size = size;
    host_call(HOST_SINGLE);
    error = host_error;
    rdata = host_rdata;
    waits = host_waits;
  endtask

  task automatic reg_read(logic [15:0] address, output logic [31:0] data);
    host_address = address;
    host_call(HOST_REG_READ);
    data = host_rdata;
  endtask

  task automatic reg_write(logic [15:0] address, logic [31:0] data);
    host_address = address;
    host_wdata = data;
    host_call(HOST_REG_WRITE);
  endtask

  task automatic expect_reg(logic [15:0] address, logic [31:0] value, logic [31:0] mask = 32'hFFFF_FFFF);
    host_address = address;
    host_wdata = value;
    host_mask = mask;
    host_call(HOST_EXPECT_REG);
  endtask

  // STATUS against the model, for the bits the model knows
  task automatic expect_status(string where);
    host_where = where;
    host_call(HOST_EXPECT_STATUS);
  endtask

  task automatic wait_status(int bit_index, bit value, int limit, string where);
    host_address = 16'(bit_index);
    host_write = value;
    host_limit = limit;
    host_where = where;
    host_call(HOST_WAIT_STATUS);
  endtask

  task automatic table_write(logic [15:0] address, logic [31:0] data, logic [2:0] size = 3'd2);
    host_address = address;
    host_wdata = data;
    host_size = size;
    host_call(HOST_TABLE_WRITE);
  endtask

  task automatic table_read_check(logic [15:0] address, logic [2:0] size = 3'd2, string where = "table");
    host_address = address;
    host_size = size;
    host_where = where;
    host_call(HOST_TABLE_READ);
  endtask

  // Runs ahb_list and applies table writes that completed with OKAY
  task automatic ahb_run_tables(bit expect_okay, string where);
    host_write = expect_okay;
    host_where = where;
    host_call(HOST_RUN_TABLES);
  endtask

  task automatic wait_ready(string where);
    host_where = where;
    host_call(HOST_WAIT_READY);
  endtask

  // COMMIT goes into the command FIFO behind the table writes, so it may wait while the FIFO is full
  task automatic commit_line(logic [7:0] tag);
    bit error;
    int waits;
    logic [31:0] unused;
    if (!commit_model.commit_pending && core_state == CORE_RUNNING)
      wait_status(COMMIT_PENDING, 1'b0, 20, "before COMMIT");
    ahb_single(1'b1, REG_COMMIT, {24'h0, tag}, 3'd2, error, unused, waits);
    check(!error, $sformatf("COMMIT of tag %0d got ERROR", tag));
    if (!error) begin
      commit_model.commit(tag);
      last_commit_cycle = cycle;
    end
  endtask

  // ---------------------------------------------------------------------------------------------
  // Table sets

  class table_plan;
    logic [7:0] code [PARTITIONS][ZONES][ELEMENTS];
    logic [11:0] gain [ZONES][OUTPUTS];
    logic [15:0] length [ZONES];
    int zones;

    function new();
      zones = 0;
      for (int z = 0; z < ZONES; z++) begin
        length[z] = '0;
        for (int j = 0; j < OUTPUTS; j++)
          gain[z][j] = '0;
        for (int k = 0; k < PARTITIONS; k++)
          for (int e = 0; e < ELEMENTS; e++)
            code[k][z][e] = '0;
      end
    endfunction

    function void fill_random(bench_random source, int lengths [$]);
      zones = lengths.size();
      for (int z = 0; z < zones; z++) begin
        length[z] = 16'(lengths[z]);
        for (int j = 0; j < OUTPUTS; j++)
          gain[z][j] = source.gain();
        for (int k = 0; k < PARTITIONS; k++)
          for (int e = 0; e < ELEMENTS; e++)
            code[k][z][e] = source.code();
      end
    endfunction

    // Every element in one bin a zone, the bin moving by step from zone to zone
    function void fill_full_scale(int zone_count, int step, bit upward);
      int bin;
      logic [11:0] gains [8];
      gains = '{12'd256, 12'd4095, 12'd0, 12'd1, 12'd255, 12'd257, 12'd2048, 12'd128};
      zones = zone_count;
      for (int z = 0; z < zones; z++) begin
        length[z] = 16'd3;
        for (int j = 0; j < OUTPUTS; j++)
          gain[z][j] = gains[(j + z) % 8];
        for (int k = 0; k < PARTITIONS; k++)
          for (int e = 0; e < ELEMENTS; e++) begin
            bin = e < 16 && !upward ? BINS - 1 - step * z : step * z;
            code[k][z][e] = {1'b1, 2'(k), 5'(bin)};
          end
      end
    endfunction

    function int frames();
      int total;
      total = 0;
      for (int z = 0; z < zones; z++)
        total += length[z] < MIN_ZONE_FRAMES ? MIN_ZONE_FRAMES : int'(length[z]);
      return total;
    endfunction

    function logic [31:0] word(int memory_index, int zone, int w);
      logic [95:0] gains;
      if (memory_index == ZONE_MEMORY) begin
        for (int j = 0; j < OUTPUTS; j++)
          gains[12 * j +: 12] = gain[zone][j];
        if (w == 3)
          return {16'h0, length[zone]};
        return gains[32 * w +: 32];
      end
      return {code[memory_index][zone][4 * w + 3], code[memory_index][zone][4 * w + 2],
              code[memory_index][zone][4 * w + 1], code[memory_index][zone][4 * w]};
    endfunction
  endclass

  function automatic table_plan random_plan(int lengths [$]);
    table_plan plan;
    plan = new();
    plan.fill_random(random, lengths);
    return plan;
  endfunction

  function automatic void queue_plan(table_plan plan);
    for (int z = 0; z < plan.zones; z++) begin
      for (int k = 0; k < PARTITIONS; k++)
        for (int w = 0; w < 8; w++)
          ahb_add(1'b1, NONSEQ, 1'b1, window_address(k, 8 * z + w), 3'd2, plan.word(k, z, w));
      for (int w = 0; w < 4; w++)
        ahb_add(1'b1, NONSEQ, 1'b1, window_address(ZONE_MEMORY, 4 * z + w), 3'd2, plan.word(ZONE_MEMORY, z, w));
    end
    if (plan.zones < ZONES)
      ahb_add(1'b1, NONSEQ, 1'b1, window_address(ZONE_MEMORY, 4 * plan.zones + 3), 3'd2, 32'h0);
  endfunction

  task automatic load_plan(table_plan plan, string where);
    ahb_list.delete();
    queue_plan(plan);
    ahb_run_tables(1'b1, where);
  endtask

  // ---------------------------------------------------------------------------------------------
  // Resets and bring-up

  task automatic power_up();
    logic [31:0] data;
    hresetn = 1'b0;
    core_rst_n = 1'b0;
    ref_rst_n = 1'b0;
    line_start = 1'b0;
    test_clk = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    ahb_hwdata = '0;
    ahb_idle();

    // Leave test mode with the resets asserted, so that every internal reset falls after time zero.
    // A reset that is low from the start clears nothing in simulation until its clock runs, and the
    // core clock waits for lock. No clock edge comes in the first 5 ns.
    test_mode = 1'b1;
    #(5.0);
    test_mode = 1'b0;
    #(195.0);
    ref_rst_n = 1'b1;
    #(30.0);
    core_rst_n = 1'b1;
    @(posedge hclk);
    #1;
    hresetn = 1'b1;

    // Registers straight out of reset
    expect_reg(REG_ID, ID_VALUE);
    expect_reg(REG_COMMIT, 32'h0);
    expect_reg(REG_PLL_CTRL, PLL_CTRL_RESET);
    expect_reg(REG_SATURATION, 32'h0);
    reg_read(REG_STATUS, data);
    check((data & 32'h0000_0303) == 0, $sformatf("STATUS after reset is 0x%08h", data));
    wait_ready("power-up");
    core_state = CORE_RUNNING;
    expect_reg(REG_LINE_COUNT, 32'h0);
    expect_status("after power-up");
  endtask

  // hresetn for a number of hclk periods, released just after a rising edge
  task automatic fabric_reset_pulse(int periods);
    hresetn = 1'b0;
    commit_model.fabric_reset();
    repeat (periods) @(posedge hclk);
    #1;
    hresetn = 1'b1;
  endtask

  function automatic void core_reset_begin();
    core_state = CORE_OFF;
    drop_lines();
    commit_model.core_reset();
  endfunction

  // Reads LINE_COUNT and STATUS and compares them with the model
  task automatic expect_line_count(string where);
    logic [31:0] data;
    reg_read(REG_LINE_COUNT, data);
    check(data == 32'(commit_model.line_count),
          $sformatf("%s: LINE_COUNT %0d, expected %0d", where, data, commit_model.line_count));
  endtask

  // Back-to-back lines of the current tables until stop is set
  bit background_stop;
  bit background_running;

  task automatic background_lines(int first_gap);
    int next_edge;
    background_running = 1'b1;
    next_edge = next_start_edge(cycle + 6 + first_gap);
    while (!background_stop) begin
      line_start_at(next_edge, 1);
      if (tracks.size() == 0 || tracks[$].model == null)
        break;
      next_edge = tracks[$].start + 4 * tracks[$].model.tables.frames;
    end
    background_running = 1'b0;
  endtask

  // ---------------------------------------------------------------------------------------------
  // Tests

  function automatic int zone_lengths_total(int lengths [$]);
    int total;
    total = 0;
    foreach (lengths[i])
      total += lengths[i] < MIN_ZONE_FRAMES ? MIN_ZONE_FRAMES : lengths[i];
    return total;
  endfunction

  // Random zone lengths
  function automatic void random_lengths(int zones, int low, int high, ref int lengths [$]);
    lengths.delete();
    for (int z = 0; z < zones; z++)
      lengths.push_back(random_range(low, high));
  endfunction

  // Sustained back-to-back lines with a commit for every line
  task automatic test_workload();
    int lengths [$];
    table_plan plan_a;
    table_plan plan_b;
    int line_edge;
    int next_edge;
    int frames;
    int lines;
    int window_start;
    int edits;
    int memory_index;
    int zone;
    int word_index;
    longint ksps;

    random_lengths(6, 4, 9, lengths);
    plan_a = random_plan(lengths);
    random_lengths(8, 3, 10, lengths);
    plan_b = random_plan(lengths);

    // First line alone, for the latency
    load_plan(plan_a, "workload load A");
    commit_line(8'd1);
    core_wait(80);
    latency_probe_row = -2;
    pulse_line_start(3, line_edge);
    load_plan(plan_b, "workload load B");
    core_wait(4 * plan_a.frames() + 40);
    check(latency_seen > 0, "no output of the first line");
    $display("FIGURE latency_cycles %0d", latency_seen);
    commit_line(8'd2);
    core_wait(80);

    // Back-to-back lines; between starts the host edits the next half and commits
    lines = 36;
    valid_count = 0;
    pulse_line_start(2, line_edge);
    for (int n = 2; n <= lines; n++) begin
      wait (lines_accepted > 0 && tracks.size() > 0 && tracks[$].number == n);
      frames = tracks[$].model.tables.frames;
      next_edge = tracks[$].start + 4 * frames;
      if (n < lines) begin
        ahb_list.delete();
        edits = random_range(2, 10);
        for (int i = 0; i < edits; i++) begin
          memory_index = random_range(0, MEMORIES - 1);
          zone = random_range(0, 5);
          word_index = memory_index == ZONE_MEMORY ? 4 * zone + random_range(0, 2) : 8 * zone + random_range(0, 7);
          ahb_add(1'b1, NONSEQ, 1'b1, window_address(memory_index, word_index), 3'd2, random32());
        end
        ahb_add(1'b1, NONSEQ, 1'b0, window_address(random_range(0, 3), random_range(0, 47)), 3'd2);
        ahb_run_tables(1'b1, "workload edits");
        commit_line(8'(n + 1));
        expect_status($sformatf("workload line %0d", n));
        fork
          line_start_at(next_edge, random_range(1, 2));
        join_none
      end
    end
    core_wait(4 * frames + 60);
    check(valid_count > 1000, $sformatf("only %0d frames in the workload", valid_count));
    ksps = longint'(valid_count - 1) * 1_000_000 / longint'(last_valid_time - first_valid_time);
    $display("FIGURE element_ksps %0d", ksps);
    check(ksps == 20000, $sformatf("element rate %0d ksps, expected 20000", ksps));
    expect_line_count("workload end");
    expect_status("workload end");
  endtask

  // Load, readback, commit, swap, pending errors, late commit, underrun, tag wrap, core reset
  task automatic test_tables();
    int lengths [$];
    table_plan plan;
    table_plan other;
    int start_cycle;
    logic [31:0] data;
    int index;
    logic [15:0] address;
    logic [2:0] size;
    logic [7:0] tag;

    // No tables yet: the line is counted and underruns
    check(commit_model.tables_valid == 0, "bench: tables valid after reset");
    pulse_line_start(1, start_cycle);
    core_wait(200);
    expect_line_count("line before any commit");
    expect_status("line before any commit");
    reg_write(REG_STATUS, 32'h0000_0300);
    commit_model.underrun = 1'b0;
    commit_model.late_commit = 1'b0;
    expect_status("flags cleared");

    // A full table set of 32 zones, lengths 1 and 2 among them
    for (int z = 0; z < ZONES; z++)
      lengths.push_back(z % 7 == 3 ? 1 : z % 7 == 5 ? 2 : 3);
    plan = random_plan(lengths);
    load_plan(plan, "full load");

    // Readback of every word with random sizes
    ahb_list.delete();
    for (int m = 0; m < MEMORIES; m++)
      for (int i = 0; i < half_words(m); i++) begin
        size = 3'(random_range(0, 2));
        address = window_address(m, i) + (size == 0 ? 16'(random_range(0, 3)) : size == 1 ? 16'(2 * random_range(0, 1)) : 16'h0);
        ahb_add(1'b1, NONSEQ, 1'b0, address, size);
      end
    ahb_run_tables(1'b1, "full readback");

    // Byte and halfword writes, then reads in the next transfer
    ahb_list.delete();
    for (int i = 0; i < 48; i++) begin
      index = random_range(0, 255);
      size = 3'(random_range(0, 1));
      address = window_address(random_range(0, 3), index) + (size == 0 ? 16'(random_range(0, 3)) : 16'(2 * random_range(0, 1)));
      ahb_add(1'b1, NONSEQ, 1'b1, address, size, random32());
      ahb_add(1'b1, NONSEQ, 1'b0, address & 16'hFFFC, 3'(random_range(0, 2)));
    end
    ahb_run_tables(1'b1, "sub-word writes");
    load_plan(plan, "reload");

    // COMMIT and, in the very next transfers, table accesses and another COMMIT
    tag = 8'(commit_model.line_count + 1);
    ahb_list.delete();
    ahb_add(1'b1, NONSEQ, 1'b1, REG_COMMIT, 3'd2, {24'hABCDEF, tag});
    ahb_add(1'b1, NONSEQ, 1'b1, window_address(0, 5), 3'd2, 32'h1234_5678);
    ahb_add(1'b1, NONSEQ, 1'b0, window_address(ZONE_MEMORY, 3), 3'd2);
    ahb_add(1'b1, NONSEQ, 1'b1, REG_COMMIT, 3'd2, 32'h0000_0077);
    ahb_add(1'b1, NONSEQ, 1'b1, window_address(3, 7) + 16'd1, 3'd0, 32'h0000_5500);
    ahb_add(1'b1, NONSEQ, 1'b0, REG_STATUS, 3'd2);
    ahb_add(1'b1, NONSEQ, 1'b0, REG_COMMIT, 3'd2);
    ahb_run();
    commit_model.commit(tag);
    last_commit_cycle = cycle;
    check(!ahb_list[0].error, "COMMIT not taken with OKAY");
    check(ahb_list[1].error, "table write right after COMMIT did not get ERROR");
    check(ahb_list[2].error, "table read right after COMMIT did not get ERROR");
    check(ahb_list[3].error, "second COMMIT while pending did not get ERROR");
    check(ahb_list[4].error, "byte write to a table while COMMIT is pending did not get ERROR");
    check(!ahb_list[5].error && ahb_list[5].rdata[COMMIT_PENDING],
          $sformatf("STATUS after COMMIT is 0x%08h, COMMIT_PENDING not set", ahb_list[5].rdata));
    check(!ahb_list[6].error && ahb_list[6].rdata == {24'h0, tag},
          $sformatf("COMMIT reads 0x%08h, expected the tag 0x%02h", ahb_list[6].rdata, tag));
    core_wait(100);
    expect_status("commit held");
    ahb_single(1'b0, window_address(2, 17), 32'h0, 3'd2, ahb_error, ahb_data, ahb_waits);
    check(ahb_error, "table read while COMMIT is pending did not get ERROR");
    ahb_single(1'b1, window_address(ZONE_MEMORY, 1), 32'h0, 3'd2, ahb_error, ahb_data, ahb_waits);
    check(ahb_error, "table write while COMMIT is pending did not get ERROR");

    // The line swaps to the loaded set
    pulse_line_start(1, start_cycle);
    check(last_outcome == LINE_NEW, "bench: the committed line did not swap");
    core_wait(4 * plan.frames() + 40);
    expect_status("after the swap");

    // No commit: underrun, the same tables again
    pulse_line_start(4, start_cycle);
    check(last_outcome == LINE_CURRENT, "bench: expected an underrun line");
    core_wait(4 * plan.frames() + 40);
    expect_status("after an underrun");
    reg_write(REG_STATUS, 32'h0000_0100);
    commit_model.underrun = 1'b0;
    expect_status("UNDERRUN cleared");

    // A commit two lines ahead: one underrun line, then the swap
    lengths.delete();
    random_lengths(4, 3, 6, lengths);
    other = random_plan(lengths);
    load_plan(other, "second set");
    commit_line(8'(commit_model.line_count + 2));
    core_wait(60);
    pulse_line_start(2, start_cycle);
    check(last_outcome == LINE_CURRENT, "bench: expected an underrun line before the committed one");
    core_wait(4 * plan.frames() + 20);
    expect_status("one line before the commit");
    pulse_line_start(2, start_cycle);
    check(last_outcome == LINE_NEW, "bench: expected the swap");
    core_wait(4 * other.frames() + 20);
    expect_status("two lines after the commit");

    // Late commit and recovery from LINE_COUNT
    lengths.delete();
    random_lengths(3, 3, 5, lengths);
    plan = random_plan(lengths);
    load_plan(plan, "third set");
    pulse_line_start(2, start_cycle);
    core_wait(20);
    commit_line(8'(commit_model.line_count));
    wait_status(COMMIT_PENDING, 1'b0, 40, "late commit");
    core_wait(4 * other.frames() + 20);
    expect_status("late commit");
    reg_read(REG_LINE_COUNT, ahb_data);
    commit_line(8'(ahb_data + 1));
    core_wait(60);
    pulse_line_start(2, start_cycle);
    check(last_outcome == LINE_NEW, "bench: recovery commit did not swap");
    core_wait(4 * plan.frames() + 20);
    expect_status("recovered");
    reg_write(REG_STATUS, 32'h0000_0300);
    commit_model.underrun = 1'b0;
    commit_model.late_commit = 1'b0;

    // Tag distance 128 is late, 127 is held until a fabric reset drops it
    commit_line(8'(commit_model.line_count + 1 + 128));
    wait_status(COMMIT_PENDING, 1'b0, 40, "commit 128 lines ahead");
    expect_status("commit 128 lines ahead");
    commit_line(8'(commit_model.line_count + 1 + 127));
    core_wait(60);
    expect_status("commit 127 lines ahead");
    fabric_reset_pulse(4);
    wait_ready("after fabric reset");
    expect_status("fabric reset drops the held commit");
    expect_reg(REG_COMMIT, 32'h0);
    pulse_line_start(2, start_cycle);
    check(last_outcome == LINE_CURRENT, "bench: expected an underrun after the dropped commit");
    core_wait(4 * plan.frames() + 20);
    expect_status("line after the dropped commit");

    // Tag wrap: short lines up to the 8-bit boundary, with a commit across it
    lengths.delete();
    lengths.push_back(3);
    other = random_plan(lengths);
    load_plan(other, "short set");
    while (commit_model.line_count < 250) begin
      pulse_line_start(1, start_cycle);
      core_wait(random_range(12, 16));
    end
    core_wait(40);
    commit_line(8'(commit_model.line_count + 8));
    core_wait(60);
    while (commit_model.line_count < 266) begin
      pulse_line_start(1, start_cycle);
      if (commit_model.line_count == 258)
        check(last_outcome == LINE_NEW, "bench: the commit across the tag wrap did not swap");
      core_wait(random_range(12, 16));
    end
    core_wait(80);
    expect_line_count("after the tag wrap");
    expect_status("after the tag wrap");

    // Long posted burst: every write completes
    ahb_list.delete();
    for (int i = 0; i < 160; i++)
      ahb_add(1'b1, NONSEQ, 1'b1, window_address(i % 5, random_range(0, 255)), 3'd2, random32());
    ahb_run_tables(1'b1, "long burst");
    index = 0;
    foreach (ahb_list[i])
      index = ahb_list[i].waits > index ? ahb_list[i].waits : index;
    $display("longest wait of a posted write: %0d cycles", index);

    // After a core reset the tables are invalid until the next commit
    core_rst_n = 1'b0;
    core_reset_begin();
    #(100.0);
    core_rst_n = 1'b1;
    wait_ready("after core reset");
    core_state = CORE_RUNNING;
    expect_line_count("after core reset");
    expect_status("after core reset");
    pulse_line_start(2, start_cycle);
    check(last_outcome == LINE_NONE, "bench: expected no line without tables");
    core_wait(200);
    expect_line_count("line without tables");
    expect_status("line without tables");
    load_plan(plan, "reload after core reset");
    commit_line(8'(commit_model.line_count + 1));
    core_wait(60);
    pulse_line_start(2, start_cycle);
    check(last_outcome == LINE_NEW, "bench: expected the swap after core reset");
    core_wait(4 * plan.frames() + 40);
    expect_status("after core reset and commit");
    commit_race();
  endtask

  // COMMIT for the next line raced against that line's start, which comes one core cycle later in each round.
  // Every round must end as a swap or as a late commit, never with the commit still pending.
  task automatic commit_race();
    int lengths [$];
    table_plan plan;
    int start_cycle;
    int accepted_cycle;
    bit error;
    int waits;
    logic [31:0] unused;
    logic [31:0] data;
    logic [7:0] tag;
    bit swapped;
    bit late;
    int swaps;
    int lates;
    int planned_edge;
    realtime accept_time;

    // Both halves get the same set, so the sums are the same whichever way a round goes
    lengths = '{3, 3};
    plan = random_plan(lengths);
    load_plan(plan, "race set");
    commit_line(8'(commit_model.line_count + 1));
    core_wait(60);
    pulse_line_start(2, start_cycle);
    check(last_outcome == LINE_NEW, "bench: the race set did not swap");
    load_plan(plan, "race set, other half");
    core_wait(4 * plan.frames() + 40);
    reg_write(REG_STATUS, 32'h0000_0300);
    commit_model.underrun = 1'b0;
    commit_model.late_commit = 1'b0;
    expect_status("before the commit race");

    swaps = 0;
    lates = 0;
    for (int gap = 1; gap <= 20; gap++) begin
      tag = 8'(commit_model.line_count + 1);

      // The COMMIT is taken at the same phase of hclk against the core clock in every round, so it always
      // takes the same number of core cycles to reach the sequencer. Line starts come only every fourth core
      // edge, so the hclk edge is chosen ahead for the core edge that it falls in, and the line start may have
      // to rise before the COMMIT is taken.
      @(posedge hclk);
      #1;
      planned_edge = -1;
      for (int k = 4; k < 2000 && planned_edge < 0; k++) begin
        accept_time = hclk_rise + 2.0 * HCLK_HALF * k;
        if (accept_time - edge_time(edge_at(accept_time)) >= 3.0 &&
            accept_time - edge_time(edge_at(accept_time)) <= 9.0 && (edge_at(accept_time) + gap) % 4 == 2 &&
            edge_time(edge_at(accept_time) + gap - 5) > $realtime + 2.0)
          planned_edge = edge_at(accept_time);
      end
      if (planned_edge < 0) begin
        fail($sformatf("bench: commit race %0d found no hclk edge", gap));
        break;
      end
      ahb_list.delete();
      commit_racing = 1'b1;
      fork
        begin
          #(accept_time - 2.0 * HCLK_HALF + 1.0 - $realtime);
          ahb_single(1'b1, REG_COMMIT, {24'h0, tag}, 3'd2, error, unused, waits);
        end
        begin
          while (ahb_list.size() == 0 || ahb_list[0].accepted == 0.0)
            #(0.25);
          accepted_cycle = cycle;
        end
        line_start_at(planned_edge + gap, 1);
      join
      check(accepted_cycle == planned_edge, $sformatf("bench: commit race %0d COMMIT taken after edge %0d, planned %0d",
                                                      gap, accepted_cycle, planned_edge));
      commit_racing = 1'b0;
      check(!error, $sformatf("commit race %0d: COMMIT got ERROR", gap));
      check(last_start_edge == accepted_cycle + gap, $sformatf("bench: commit race %0d line start not taken", gap));
      last_commit_cycle = cycle;
      core_wait(4 * plan.frames() + 40);

      // The model took the line without the commit; settle it by what the design did
      reg_read(REG_STATUS, data);
      swapped = !data[COMMIT_PENDING] && data[TABLES_VALID] && !data[UNDERRUN] && !data[LATE_COMMIT];
      late = !data[COMMIT_PENDING] && data[TABLES_VALID] && data[UNDERRUN] && data[LATE_COMMIT];
      check(swapped || late, $sformatf("commit race %0d: STATUS 0x%08h, neither a swap nor a late commit of tag %0d",
                                       gap, data, tag));
      if (!(swapped || late))
        break;
      commit_model.last_tag = tag;
      if (swapped) begin
        commit_model.current_half ^= 1;
        commit_model.underrun = 1'b0;
        swaps++;
      end else begin
        commit_model.late_commit = 1'b1;
        lates++;
      end
      expect_status($sformatf("commit race %0d", gap));
      reg_write(REG_STATUS, 32'h0000_0300);
      commit_model.underrun = 1'b0;
      commit_model.late_commit = 1'b0;
    end
    $display("commit race: %0d swaps, %0d late commits", swaps, lates);
    check(swaps > 0 && lates > 0, $sformatf("commit race: %0d swaps and %0d late commits, the edge was not crossed",
                                            swaps, lates));
    expect_line_count("after the commit race");
  endtask


  // Three-frame zones, full-scale sums and line starts right after zone switches
  function automatic table_plan full_scale_plan(int zones, int step, bit upward);
    table_plan plan;
    plan = new();
    plan.fill_full_scale(zones, step, upward);
    return plan;
  endfunction

  task automatic test_zones();
    int lengths [$];
    table_plan plan;
    table_plan sweep_a;
    table_plan sweep_b;
    int start_cycle;
    int next_start;
    int line_begin;

    // Every zone of a line, lengths 1 and 2 taken as 3
    for (int z = 0; z < ZONES; z++)
      lengths.push_back(z % 5 == 2 ? 2 : z % 5 == 4 ? 1 : 3);
    plan = random_plan(lengths);
    load_plan(plan, "32 zones");
    commit_line(8'(commit_model.line_count + 1));
    core_wait(60);
    pulse_line_start(2, start_cycle);
    core_wait(4 * plan.frames() + 60);
    pulse_line_start(1, start_cycle, 4);
    core_wait(4 * plan.frames() + 60);

    // Full scale: each element counted six times in one output
    plan = full_scale_plan(6, 3, 1'b0);
    load_plan(plan, "full-scale set");
    commit_line(8'(commit_model.line_count + 1));
    core_wait(60);
    for (int pattern = 1; pattern <= 3; pattern++) begin
      pulse_line_start(2, start_cycle, pattern);
      core_wait(4 * plan.frames() + 80);
    end
    check(saturated_compared >= 6 * 3 * 2, $sformatf("full-scale lines gave only %0d saturated sums", saturated_compared));
    plan = full_scale_plan(5, 4, 1'b1);
    load_plan(plan, "full-scale set upward");
    commit_line(8'(commit_model.line_count + 1));
    core_wait(60);
    for (int pattern = 1; pattern <= 3; pattern++) begin
      pulse_line_start(2, start_cycle, pattern);
      core_wait(4 * plan.frames() + 80);
    end

    // Line starts at each frame of zone 5 and at the switch to zone 6, tables swapped on every line. A line start
    // can only come at row 0 of a frame.
    lengths.delete();
    for (int z = 0; z < 8; z++)
      lengths.push_back(3);
    sweep_a = random_plan(lengths);
    sweep_b = random_plan(lengths);
    load_plan(sweep_a, "sweep set A");
    commit_line(8'(commit_model.line_count + 1));
    core_wait(60);
    pulse_line_start(1, start_cycle);
    load_plan(sweep_b, "sweep set B");
    core_wait(4 * sweep_a.frames() + 20);
    commit_line(8'(commit_model.line_count + 1));
    core_wait(60);
    pulse_line_start(1, line_begin);
    for (int i = 0; i < 16; i++) begin
      commit_line(8'(commit_model.line_count + 1));
      next_start = line_begin + LINE_LEAD + 4 * 15 + 4 * (i % 4);
      line_start_at(next_start, 1 + i % 3, i % 5 == 4 ? 4 : 0);
      check(last_start_edge == next_start && last_outcome == LINE_NEW,
            $sformatf("bench: sweep line %0d at offset %0d not started as planned", i, 4 * (i % 4)));
      line_begin = next_start;
    end
    core_wait(4 * sweep_a.frames() + 60);
    expect_line_count("zones end");
    expect_status("zones end");
  endtask

  // line_start in several frames of a running line, held high, and edges while a start is pending. Offsets
  // and widths are in ref_clk periods.
  task automatic line_start_wave(int base, int offsets [$], int widths [$]);
    for (int i = 0; i < offsets.size(); i++)
      line_start_at(base + 4 * offsets[i], widths[i]);
  endtask

  task automatic test_line_start();
    int lengths [$];
    table_plan plan;
    table_plan other;
    int start_cycle;
    int line_begin;
    int next_start;
    int widths [7];
    int offsets [$];
    int pulse_widths [$];
    int count;

    widths = '{1, 2, 3, 4, 5, 6, 7};
    random_lengths(6, 4, 5, lengths);
    plan = random_plan(lengths);
    lengths.delete();
    random_lengths(7, 3, 5, lengths);
    other = random_plan(lengths);
    load_plan(plan, "line_start set A");
    commit_line(8'(commit_model.line_count + 1));
    core_wait(60);
    pulse_line_start(1, start_cycle);
    load_plan(other, "line_start set B");
    core_wait(4 * plan.frames() + 20);
    commit_line(8'(commit_model.line_count + 1));
    core_wait(60);

    // Several frames of the running line, and pulses of several widths. The frame phase at a line start is
    // always 0, as ref_clk is a quarter of the core clock.
    pulse_line_start(1, line_begin);
    for (int i = 0; i < 16; i++) begin
      count = commit_model.line_count;
      next_start = line_begin + LINE_LEAD + 4 * (13 + i % 3 + i % 4);
      if (i % 2 == 0 && cycle + 64 < next_start)
        commit_line(8'(commit_model.line_count + 1));
      line_start_at(next_start, widths[i % 7]);
      check(commit_model.line_count == count + 1 && last_start_edge == next_start,
            $sformatf("bench: line start %0d not accepted as planned", i));
      line_begin = next_start;
      if (i % 4 == 3) begin
        core_wait(16);
        expect_line_count($sformatf("frame sweep %0d", i));
      end
    end
    core_wait(4 * other.frames() + 60);

    // Held high for many cycles: one line
    count = commit_model.line_count;
    pulse_line_start(18, start_cycle);
    core_wait(10);
    expect_line_count("line_start held high");
    check(commit_model.line_count == count + 1, "bench: a long pulse counted more than once");
    core_wait(4 * plan.frames());

    // Edges while a start is pending are ignored (8 cycles on), the one 12 cycles on is taken. Rising edges are at
    // least two ref_clk periods apart, so the edges come 8, 12 and 16 cycles after a taken one.
    offsets = '{0, 3, 5, 7, 9, 11, 14, 16};
    pulse_widths = '{2, 1, 1, 1, 1, 2, 1, 1};
    count = commit_model.line_count;
    line_start_wave(next_start_edge(cycle + 6), offsets, pulse_widths);
    check(commit_model.line_count == count + 5, "bench: pending rule gave an unexpected line count");
    core_wait(16);
    expect_line_count("edges while pending");
    core_wait(4 * plan.frames() + 60);
    expect_status("line_start end");
  endtask

  // Register and window decode, responses, sizes, wait states and the PLL_CTRL handshake
  task automatic test_ahb();
    logic [15:0] unmapped [12];
    logic [15:0] registers [6];
    logic [31:0] data;
    int lengths [$];
    table_plan plan;
    int start_cycle;

    unmapped = '{16'h0020, 16'h0018, 16'h0040, 16'h0100, 16'h0FFC, 16'h1200, 16'h1800, 16'h1FFC,
                 16'h3000, 16'h4000, 16'h8000, 16'hFFFC};
    registers = '{REG_ID, REG_STATUS, REG_COMMIT, REG_LINE_COUNT, REG_PLL_CTRL, REG_SATURATION};

    // Known contents at the start of both windows
    table_write(16'h1000, 32'h1111_2222);
    table_write(16'h2000, 32'h3333_4444);
    table_write(16'h2FFC, 32'h5555_6666);

    // Unlisted addresses, read and write
    ahb_list.delete();
    foreach (unmapped[i]) begin
      ahb_add(1'b1, NONSEQ, 1'b1, unmapped[i], 3'd2, random32());
      ahb_add(1'b1, NONSEQ, 1'b0, unmapped[i], 3'd2);
    end
    ahb_run();
    foreach (ahb_list[i])
      check(ahb_list[i].error, $sformatf("access %0d to unlisted 0x%04h did not get ERROR", i, ahb_list[i].address));
    table_read_check(16'h1000, 3'd2, "after unlisted writes");
    table_read_check(16'h2000, 3'd2, "after unlisted writes");
    table_read_check(16'h2FFC, 3'd2, "after unlisted writes");

    // Registers take word transfers only
    ahb_list.delete();
    foreach (registers[i]) begin
      ahb_add(1'b1, NONSEQ, 1'b0, registers[i], 3'd0);
      ahb_add(1'b1, NONSEQ, 1'b0, registers[i] + 16'd2, 3'd1);
      ahb_add(1'b1, NONSEQ, 1'b1, registers[i], 3'd1, 32'hFFFF_FFFF);
      ahb_add(1'b1, NONSEQ, 1'b1, registers[i] + 16'd1, 3'd0, 32'hFFFF_FFFF);
    end
    ahb_run();
    foreach (ahb_list[i])
      check(ahb_list[i].error, $sformatf("size %0d access to register 0x%04h did not get ERROR", ahb_list[i].size,
                                          ahb_list[i].address));
    expect_reg(REG_COMMIT, 32'h0);
    expect_reg(REG_PLL_CTRL, PLL_CTRL_RESET);
    expect_status("after sub-word register accesses");

    // Read-only registers ignore writes
    reg_write(REG_ID, 32'h0);
    reg_write(REG_LINE_COUNT, 32'hFFFF_FFFF);
    reg_write(REG_STATUS, 32'h0000_00FF);
    expect_reg(REG_ID, ID_VALUE);
    expect_line_count("after LINE_COUNT write");
    expect_status("after STATUS write");

    // IDLE and BUSY, SEQ, and another slave that waits
    ahb_list.delete();
    ahb_add(1'b1, IDLE, 1'b0, REG_ID);
    ahb_add(1'b1, NONSEQ, 1'b0, REG_ID);
    ahb_add(1'b1, BUSY, 1'b0, REG_STATUS);
    ahb_add(1'b1, IDLE, 1'b1, window_address(0, 3), 3'd2, 32'hDEAD_BEEF);
    ahb_add(1'b0, NONSEQ, 1'b1, 16'h2004, 3'd2, 32'hBAD0_0001, 3);
    ahb_add(1'b1, NONSEQ, 1'b1, window_address(1, 0), 3'd2, 32'h0101_0101);
    ahb_add(1'b1, SEQ, 1'b1, window_address(1, 1), 3'd2, 32'h0202_0202);
    ahb_add(1'b1, SEQ, 1'b1, window_address(1, 2), 3'd2, 32'h0303_0303);
    ahb_add(1'b0, NONSEQ, 1'b0, window_address(1, 0), 3'd2, 32'h0, 4);
    ahb_add(1'b1, NONSEQ, 1'b0, window_address(1, 1), 3'd2);
    ahb_add(1'b1, BUSY, 1'b0, window_address(1, 2), 3'd2);
    ahb_add(1'b1, SEQ, 1'b0, window_address(1, 2), 3'd2);
    ahb_add(1'b0, IDLE, 1'b1, REG_COMMIT, 3'd2, 32'h0000_0055);
    ahb_add(1'b0, NONSEQ, 1'b1, REG_COMMIT, 3'd2, 32'h0000_0055, 2);
    ahb_add(1'b1, NONSEQ, 1'b0, REG_COMMIT);
    ahb_add(1'b1, NONSEQ, 1'b0, window_address(0, 3), 3'd2);
    ahb_run_tables(1'b0, "IDLE, BUSY and other slave");
    foreach (ahb_list[i])
      if (ahb_list[i].select)
        check(!ahb_list[i].error && (ahb_list[i].trans[1] || ahb_list[i].waits == 0),
              $sformatf("transfer %0d (htrans %0d to 0x%04h): error %0d, %0d wait states", i, ahb_list[i].trans,
                        ahb_list[i].address, ahb_list[i].error, ahb_list[i].waits));
    check(ahb_list[1].rdata == ID_VALUE, $sformatf("ID reads 0x%08h", ahb_list[1].rdata));
    check(ahb_list[14].rdata == 32'h0, $sformatf("COMMIT reads 0x%08h after writes to another slave", ahb_list[14].rdata));
    expect_status("after other slave");

    // Table reads and writes of every size while lines are beamformed
    random_lengths(5, 3, 8, lengths);
    plan = random_plan(lengths);
    load_plan(plan, "ahb set");
    commit_line(8'(commit_model.line_count + 1));
    core_wait(60);
    background_stop = 1'b0;
    start_cycle = lines_accepted;
    fork
      background_lines(4);
    join_none
    wait (lines_accepted > start_cycle);
    core_wait(20);
    repeat (6) begin
      ahb_list.delete();
      for (int i = 0; i < 24; i++)
        ahb_add(1'b1, NONSEQ, random_range(0, 1) == 1, window_address(random_range(0, 4), random_range(0, 40)) +
                16'(random_range(0, 3)), 3'd0, random32());
      for (int i = 0; i < ahb_list.size(); i++) begin
        ahb_list[i].size = 3'(random_range(0, 2));
        ahb_list[i].address = ahb_list[i].size == 3'd2 ? ahb_list[i].address & 16'hFFFC :
                              ahb_list[i].size == 3'd1 ? ahb_list[i].address & 16'hFFFE : ahb_list[i].address;
      end
      ahb_run_tables(1'b1, "mixed sizes during lines");
      expect_status("during lines");
    end
    background_stop = 1'b1;
    wait (!background_running);
    core_wait(4 * plan.frames() + 40);

    // PLL_CTRL: the write completes at once, PLL_BUSY during the handshake, a second write waits
    ahb_list.delete();
    ahb_add(1'b1, NONSEQ, 1'b1, REG_PLL_CTRL, 3'd2, 32'hFFFF_FE51);
    ahb_add(1'b1, IDLE, 1'b0, REG_ID);
    ahb_add(1'b1, NONSEQ, 1'b0, REG_STATUS);
    ahb_run();
    check(!ahb_list[0].error && ahb_list[0].waits == 0, "PLL_CTRL write not taken at once");
    check(ahb_list[2].rdata[PLL_BUSY] === 1'b1, $sformatf("STATUS 0x%08h during the PLL handshake", ahb_list[2].rdata));
    wait_status(PLL_BUSY, 1'b0, 40, "PLL handshake");
    expect_reg(REG_PLL_CTRL, 32'h0000_0251);
    ahb_list.delete();
    ahb_add(1'b1, NONSEQ, 1'b1, REG_PLL_CTRL, 3'd2, 32'h0000_0361);
    ahb_add(1'b1, NONSEQ, 1'b1, REG_PLL_CTRL, 3'd2, 32'h0000_0171);
    ahb_add(1'b1, NONSEQ, 1'b0, REG_ID);
    ahb_run();
    check(!ahb_list[0].error && ahb_list[0].waits == 0, "first PLL_CTRL write not taken at once");
    check(!ahb_list[1].error && ahb_list[1].waits > 0,
          $sformatf("second PLL_CTRL write: error %0d, %0d wait states", ahb_list[1].error, ahb_list[1].waits));
    check(ahb_list[2].rdata == ID_VALUE && ahb_list[2].waits == 0, "register read after a waited PLL_CTRL write");
    wait_status(PLL_BUSY, 1'b0, 40, "second PLL handshake");
    expect_reg(REG_PLL_CTRL, 32'h0000_0171);
    reg_write(REG_PLL_CTRL, PLL_CTRL_RESET);
    wait_status(PLL_BUSY, 1'b0, 40, "PLL handshake back");
    expect_reg(REG_PLL_CTRL, PLL_CTRL_RESET);
    expect_status("PLL trims changed");

    // A line still runs after the trims moved
    pulse_line_start(2, start_cycle);
    core_wait(4 * plan.frames() + 40);

    // Sticky flags clear one at a time
    commit_line(8'(commit_model.line_count));
    wait_status(COMMIT_PENDING, 1'b0, 40, "late commit in ahb test");
    expect_status("both flags set");
    reg_write(REG_STATUS, 32'h0000_0200);
    commit_model.late_commit = 1'b0;
    expect_status("LATE_COMMIT cleared");
    reg_write(REG_STATUS, 32'h0000_0100);
    commit_model.underrun = 1'b0;
    expect_status("UNDERRUN cleared");
  endtask


  // ---------------------------------------------------------------------------------------------
  // Resets in mid-traffic

  // Words that the traffic around a reset writes, in one half
  int burst_memory [5];
  int burst_index [5];
  int burst_half;
  logic [31:0] burst_word [5];
  logic [3:0] burst_known [5];
  ahb_transfer_t burst_issued [$];
  realtime reset_released;
  realtime reset_asserted;

  function automatic void burst_words(int zone_base);
    for (int i = 0; i < 4; i++) begin
      burst_memory[i] = i;
      burst_index[i] = 8 * zone_base + random_range(0, 15);
    end
    burst_memory[4] = ZONE_MEMORY;
    burst_index[4] = 4 * zone_base + random_range(0, 2);
  endfunction

  // Contents of the burst words before a burst, for burst_resolve
  function automatic void burst_snapshot();
    burst_half = commit_model.next_half();
    for (int i = 0; i < 5; i++) begin
      burst_word[i] = memory.word[burst_memory[i]][mbf_memory::physical(burst_memory[i], burst_half, burst_index[i])];
      burst_known[i] = memory.known[burst_memory[i]][mbf_memory::physical(burst_memory[i], burst_half, burst_index[i])];
    end
  endfunction

  // Mostly writes of the burst words, with reads and an optional COMMIT among them
  function automatic void burst_queue(int count, int commit_at);
    int w;
    logic [2:0] size;
    ahb_list.delete();
    burst_snapshot();
    for (int i = 0; i < count; i++) begin
      w = random_range(0, 3) == 0 ? random_range(0, 4) : i % 3;
      size = random_range(0, 5) == 0 ? 3'd0 : 3'd2;
      if (i == commit_at)
        ahb_add(1'b1, NONSEQ, 1'b1, REG_COMMIT, 3'd2, 32'(commit_model.line_count + 1));
      else if (i % 4 == 3)
        ahb_add(1'b1, NONSEQ, 1'b0, window_address(burst_memory[w], burst_index[w]), 3'd2);
      else
        ahb_add(1'b1, NONSEQ, 1'b1, window_address(burst_memory[w], burst_index[w]) + (size == 0 ? 16'(random_range(0, 3)) : 16'h0),
                size, random32());
    end
  endfunction

  // The words must show a prefix of the writes taken before the reset, plus every write taken after it
  task automatic burst_resolve(realtime settled, string where);
    logic [31:0] seen [5];
    logic [31:0] word [5];
    logic [3:0] known [5];
    int writes [$];
    int must_from;
    int landed;
    bit found;
    bit error;
    int waits;
    int w;
    logic [3:0] mask;
    int physical;
    string text;

    if (commit_model.next_half() != burst_half)
      fail($sformatf("bench: %s reads half %0d, the burst wrote half %0d", where, commit_model.next_half(), burst_half));
    foreach (burst_issued[i])
      if (burst_issued[i].select && burst_issued[i].write && window_memory(burst_issued[i].address) >= 0 &&
          burst_issued[i].accepted > 0.0 && !(burst_issued[i].done && burst_issued[i].error))
        writes.push_back(i);
    must_from = writes.size();
    for (int i = writes.size() - 1; i >= 0; i--)
      if (burst_issued[writes[i]].accepted > settled)
        must_from = i;

    // Writes taken well before the reset have reached the SRAM, so a reset can't take them back
    landed = 0;
    foreach (writes[i])
      if (burst_issued[writes[i]].accepted < reset_asserted - 200.0)
        landed = i + 1;
    for (int i = 0; i < 5; i++) begin
      ahb_single(1'b0, window_address(burst_memory[i], burst_index[i]), 32'h0, 3'd2, error, seen[i], waits);
      check(!error, $sformatf("%s: readback of word %0d got ERROR", where, i));
    end

    found = 1'b0;
    for (int first = landed; first <= writes.size() && !found; first++)
      for (int resume = first; resume <= must_from && !found; resume++) begin
        for (int i = 0; i < 5; i++) begin
          word[i] = burst_word[i];
          known[i] = burst_known[i];
        end
        for (int i = 0; i < writes.size(); i++)
          if (i < first || i >= resume)
            for (int b = 0; b < 5; b++)
              if (window_address(burst_memory[b], burst_index[b]) == (burst_issued[writes[i]].address & 16'hFFFC)) begin
                mask = byte_mask(burst_issued[writes[i]].address, burst_issued[writes[i]].size);
                for (int lane = 0; lane < 4; lane++)
                  if (mask[lane]) begin
                    word[b][8 * lane +: 8] = burst_issued[writes[i]].wdata[8 * lane +: 8];
                    known[b][lane] = 1'b1;
                  end
              end
        found = 1'b1;
        for (int i = 0; i < 5; i++)
          for (int lane = 0; lane < 4; lane++)
            if (known[i][lane] && seen[i][8 * lane +: 8] !== word[i][8 * lane +: 8])
              found = 1'b0;
      end
    if (!found) begin
      text = "";
      for (int i = 0; i < 5; i++)
        text = {text, $sformatf(" 0x%04h=%08h(was %08h)", window_address(burst_memory[i], burst_index[i]), seen[i],
                                burst_word[i])};
      fail($sformatf("%s: table words match no prefix of the %0d writes before the reset (%0d had landed):%s",
                     where, writes.size(), landed, text));
      foreach (writes[i])
        $display("  write %0d: 0x%04h size %0d data %08h accepted %0.3f done %0d error %0d", i,
                 burst_issued[writes[i]].address, burst_issued[writes[i]].size, burst_issued[writes[i]].wdata,
                 burst_issued[writes[i]].accepted, burst_issued[writes[i]].done, burst_issued[writes[i]].error);
    end
    for (int i = 0; i < 5; i++) begin
      physical = mbf_memory::physical(burst_memory[i], burst_half, burst_index[i]);
      memory.write(burst_memory[i], physical, seen[i], 4'hF);
    end
  endtask

  function automatic void dump_burst(string where);
    $display("  %s: transfers around the reset released at %0.3f ns", where, reset_released);
    foreach (burst_issued[i])
      $display("  %2d: %s 0x%04h size %0d data %08h accepted %0.3f done %0d error %0d aborted %0d waits %0d", i,
               burst_issued[i].write ? "write" : "read ", burst_issued[i].address, burst_issued[i].size,
               burst_issued[i].write ? burst_issued[i].wdata : burst_issued[i].rdata, burst_issued[i].accepted,
               burst_issued[i].done, burst_issued[i].error, burst_issued[i].aborted, burst_issued[i].waits);
  endfunction

  // Waits for the first transfer of the running burst to be taken, then for offset
  task automatic wait_burst_start(realtime offset);
    realtime delay;
    while (ahb_list.size() == 0 || ahb_list[0].accepted == 0.0)
      #(0.25);
    delay = ahb_list[0].accepted + offset - $realtime;
    if (delay > 0.0)
      #(delay);
    reset_asserted = $realtime;
  endtask

  // After a core-side reset: STATUS and a table write in turn until CORE_READY, then the write must be taken
  task automatic probe_core_ready(string where);
    int probe_memory;
    int probe_index;
    bit ready_seen;
    int rounds;
    probe_memory = ZONE_MEMORY;
    probe_index = 4 * 20;
    ready_seen = 1'b0;
    rounds = 0;
    while (!ready_seen && rounds < 300) begin
      ahb_list.delete();
      ahb_add(1'b1, NONSEQ, 1'b0, REG_STATUS);
      ahb_add(1'b1, NONSEQ, 1'b1, window_address(probe_memory, probe_index), 3'd2, random32());
      ahb_run();
      check(!ahb_list[0].error, $sformatf("%s: STATUS read got ERROR", where));
      if (!ahb_list[1].error)
        table_written(ahb_list[1].address, ahb_list[1].wdata, 3'd2);
      if (ahb_list[0].rdata[CORE_READY]) begin
        ready_seen = 1'b1;
        check(!ahb_list[1].error, $sformatf("%s: table write right after CORE_READY got ERROR", where));
      end
      rounds++;
    end
    check(ready_seen, $sformatf("%s: CORE_READY never rose", where));
    table_read_check(window_address(probe_memory, probe_index), 3'd2, where);
  endtask

  // Two committed lines, the second long, so that the next half is 1 while it runs
  table_plan short_plan;
  table_plan long_plan;

  task automatic two_lines();
    int start_cycle;
    commit_line(8'(commit_model.line_count + 1));
    core_wait(60);
    pulse_line_start(2, start_cycle);
    commit_line(8'(commit_model.line_count + 1));
    core_wait(60);
    pulse_line_start(2, start_cycle);
    check(commit_model.next_half() == 1, "bench: next half is not 1 in the long line");
  endtask

  task automatic reset_setup();
    int lengths [$];
    int start_cycle;
    lengths = '{3, 3};
    short_plan = random_plan(lengths);
    lengths = '{40, 40};
    long_plan = random_plan(lengths);
    load_plan(short_plan, "short set");
    commit_line(8'(commit_model.line_count + 1));
    core_wait(60);
    pulse_line_start(2, start_cycle);
    load_plan(long_plan, "long set");
    core_wait(40);
    burst_words(0);
  endtask

  task automatic test_reset_core();
    int errors_before;
    realtime offset;
    realtime release_time;
    realtime register_time;
    int start_cycle;
    logic [31:0] data;
    reset_setup();
    for (int i = 0; i < 24; i++) begin
      offset = 3.125 * i;
      if (i > 0) begin
        two_lines();
      end else begin
        commit_line(8'(commit_model.line_count + 1));
        core_wait(60);
        pulse_line_start(2, start_cycle);
      end
      core_wait(30);
      errors_before = errors;
      burst_queue(18, i % 3 == 2 ? 1 : -1);
      fork
        ahb_run();
        begin
          wait_burst_start(250.0 + offset);
          core_rst_n = 1'b0;
          core_reset_begin();
          release_time = $realtime + 100.0 + 1.7 * (i % 5);

          // A line start registered at the last ref_clk edge before the release or one or two after it
          register_time = REF_HALF + 2.0 * REF_HALF * $floor((release_time - REF_HALF) / (2.0 * REF_HALF)) +
                          2.0 * REF_HALF * (i % 4);
          fork
            begin
              #(release_time - $realtime);
              core_rst_n = 1'b1;
              reset_released = $realtime;
            end
            if (i % 4 != 3) begin
              #(register_time - 2.0 * REF_HALF + LINE_START_DELAY - $realtime);
              line_start = 1'b1;
              #(2.0 * REF_HALF);
              line_start = 1'b0;
            end
          join
        end
      join
      burst_issued = ahb_list;
      probe_core_ready($sformatf("core reset %0d", i));
      reg_read(REG_LINE_COUNT, data);
      check(data <= 1, $sformatf("core reset %0d: LINE_COUNT %0d after a line start at release", i, data));
      if (data == 1)
        void'(commit_model.line_start());
      core_state = CORE_RUNNING;
      expect_status($sformatf("core reset %0d", i));
      burst_resolve(reset_released + 300.0, $sformatf("core reset %0d", i));

      // A COMMIT caught in the reset must not come back: lines up to its tag run nothing
      if (i % 3 == 2) begin
        repeat (3) begin
          pulse_line_start(1, start_cycle);
          check(last_outcome == LINE_NONE, "bench: a line ran before any commit");
          core_wait(16);
        end
        core_wait(4 * long_plan.frames());
        expect_line_count($sformatf("core reset %0d, lines without tables", i));
        expect_status($sformatf("core reset %0d, lines without tables", i));
      end
      if (errors > errors_before)
        dump_burst($sformatf("core reset %0d", i));
    end
    // Accesses while the core is held in reset
    two_lines();
    core_wait(30);
    core_rst_n = 1'b0;
    core_reset_begin();
    #(80.0);
    ahb_list.delete();
    ahb_add(1'b1, NONSEQ, 1'b1, REG_COMMIT, 3'd2, 32'h0000_0001);
    ahb_add(1'b1, NONSEQ, 1'b1, window_address(1, 3), 3'd2, 32'h0);
    ahb_add(1'b1, NONSEQ, 1'b0, window_address(1, 3), 3'd2);
    ahb_add(1'b1, NONSEQ, 1'b0, REG_STATUS, 3'd2);
    ahb_add(1'b1, NONSEQ, 1'b0, REG_ID, 3'd2);
    ahb_run();
    check(ahb_list[0].error, "COMMIT during core reset did not get ERROR");
    check(ahb_list[1].error, "table write during core reset did not get ERROR");
    check(ahb_list[2].error, "table read during core reset did not get ERROR");
    check(!ahb_list[3].error && ahb_list[3].rdata[COMMIT_PENDING] == 0 && ahb_list[3].rdata[CORE_READY] == 0,
          $sformatf("STATUS during core reset: 0x%08h, error %0d", ahb_list[3].rdata, ahb_list[3].error));
    check(!ahb_list[4].error && ahb_list[4].rdata == ID_VALUE, "ID read during core reset");
    #(40.0);
    core_rst_n = 1'b1;
    wait_ready("after the core reset with accesses");
    core_state = CORE_RUNNING;
    expect_status("after the core reset with accesses");

    two_lines();
    core_wait(4 * long_plan.frames() + 60);
    expect_status("reset_core end");
    minimum_reset_sweep(RESET_CORE);
    closing_line("after the minimum core resets");
  endtask

  task automatic test_reset_fabric();
    int errors_before;
    realtime offset;
    logic [31:0] data;
    bit error;
    int waits;
    int count;
    reset_setup();
    reg_write(REG_PLL_CTRL, 32'h0000_0151);
    wait_status(PLL_BUSY, 1'b0, 40, "PLL_CTRL before the fabric resets");
    commit_line(8'(commit_model.line_count + 1));
    core_wait(60);
    background_stop = 1'b0;
    count = lines_accepted;
    fork
      background_lines(2);
    join_none
    for (int i = 0; i < 32; i++) begin
      offset = 3.125 * i;
      wait (lines_accepted > count);
      count = lines_accepted;
      core_wait(30);
      errors_before = errors;
      burst_queue(18, i % 4 == 1 ? 1 : -1);
      fork
        ahb_run();
        begin
          wait_burst_start(250.0 + offset);
          hresetn = 1'b0;
          commit_model.fabric_reset();
          #(100.0);
          @(posedge hclk);
          #1;
          hresetn = 1'b1;
          reset_released = $realtime;
        end
      join
      burst_issued = ahb_list;

      // First cycle after the release
      ahb_single(1'b0, REG_ID, 32'h0, 3'd2, error, data, waits);
      check(!error && waits == 0 && data == ID_VALUE,
            $sformatf("fabric reset %0d: ID read in the first cycle gives 0x%08h, error %0d", i, data, error));
      expect_reg(REG_COMMIT, 32'h0);
      reg_read(REG_STATUS, data);
      check(data[COMMIT_PENDING] == 0 && data[UNDERRUN] == 0 && data[LATE_COMMIT] == 0,
            $sformatf("fabric reset %0d: STATUS 0x%08h just after the release", i, data));
      expect_reg(REG_PLL_CTRL, 32'h0000_0151);
      probe_core_ready($sformatf("fabric reset %0d", i));
      expect_status($sformatf("fabric reset %0d", i));
      burst_resolve(reset_released + 300.0, $sformatf("fabric reset %0d", i));
      if (errors > errors_before)
        dump_burst($sformatf("fabric reset %0d", i));
    end
    background_stop = 1'b1;
    wait (!background_running);
    minimum_reset_sweep(RESET_FABRIC);
    core_wait(4 * short_plan.frames() + 60);
    expect_line_count("reset_fabric end");
    expect_status("reset_fabric end");
  endtask

  // PLL_CTRL write in the first hclk cycle after a reset of the reference side
  task automatic pll_write_after_ref_reset(string where);
    bit error;
    int waits;
    logic [31:0] data;
    ahb_single(1'b1, REG_PLL_CTRL, 32'h0000_0161, 3'd2, error, data, waits);
    wait_status(PLL_BUSY, 1'b0, 40, where);
    expect_reg(REG_PLL_CTRL, error ? PLL_CTRL_RESET : 32'h0000_0161);
    reg_write(REG_PLL_CTRL, PLL_CTRL_RESET);
    wait_status(PLL_BUSY, 1'b0, 40, where);
  endtask

  task automatic test_reset_ref();
    int errors_before;
    realtime offset;
    int start_cycle;
    bit error;
    int waits;
    logic [31:0] data;
    reset_setup();

    // PLL_CTRL is reset, and written only outside the reset
    reg_write(REG_PLL_CTRL, 32'h0000_0151);
    wait_status(PLL_BUSY, 1'b0, 40, "PLL_CTRL before reset");
    commit_line(8'(commit_model.line_count + 1));
    core_wait(60);
    pulse_line_start(2, start_cycle);
    core_wait(20);
    ref_rst_n = 1'b0;
    core_state = CORE_UNKNOWN;
    drop_lines();
    #(200.0);
    ahb_single(1'b1, REG_PLL_CTRL, 32'h0000_0171, 3'd2, error, data, waits);
    check(error, "PLL_CTRL write during ref_rst_n did not get ERROR");
    #(200.0);
    @(posedge ref_clk);
    #(3.0);
    ref_rst_n = 1'b1;
    hclk_align();
    pll_write_after_ref_reset("PLL_CTRL after reset");
    wait_ready("after the long reference reset");
    commit_model.core_reset();
    core_state = CORE_RUNNING;
    expect_line_count("after the long reference reset");
    expect_status("after the long reference reset");

    // Loss of lock by PLL_EN
    commit_line(8'(commit_model.line_count + 1));
    core_wait(60);
    pulse_line_start(2, start_cycle);
    core_wait(30);
    reg_write(REG_PLL_CTRL, 32'h0000_0140);
    core_state = CORE_UNKNOWN;
    drop_lines();
    wait_status(PLL_LOCK, 1'b0, 40, "PLL disabled");
    reg_read(REG_STATUS, data);
    check(data[CORE_READY] == 0, $sformatf("STATUS 0x%08h with the PLL off", data));
    core_state = CORE_OFF;
    commit_model.core_reset();
    ahb_single(1'b1, window_address(0, 0), 32'h0, 3'd2, error, data, waits);
    check(error, "table write with the core in reset did not get ERROR");
    reg_write(REG_PLL_CTRL, PLL_CTRL_RESET);
    wait_ready("PLL enabled again");
    core_state = CORE_RUNNING;
    expect_status("PLL enabled again");

    // Minimum resets in mid-traffic
    for (int i = 0; i < 8; i++) begin
      offset = 6.25 * i;
      two_lines();
      core_wait(30);
      errors_before = errors;
      burst_queue(16, -1);
      fork
        ahb_run();
        begin
          wait_burst_start(250.0 + offset);
          ref_rst_n = 1'b0;
          core_state = CORE_UNKNOWN;
          drop_lines();
          #(150.0);
          ref_rst_n = 1'b1;
          reset_released = $realtime;
        end
      join
      burst_issued = ahb_list;
      if (i % 2 == 0)
        pll_write_after_ref_reset($sformatf("reference reset %0d", i));
      wait_ready($sformatf("reference reset %0d", i));
      commit_model.core_reset();
      core_state = CORE_RUNNING;
      expect_line_count($sformatf("reference reset %0d", i));
      expect_status($sformatf("reference reset %0d", i));
      expect_reg(REG_PLL_CTRL, PLL_CTRL_RESET);
      burst_resolve(reset_released + 4000.0, $sformatf("reference reset %0d", i));
      if (errors > errors_before)
        dump_burst($sformatf("reference reset %0d", i));
    end
    two_lines();
    core_wait(4 * long_plan.frames() + 60);
    expect_status("reset_ref end");
    minimum_reset_sweep(RESET_REF);
    closing_line("after the minimum reference resets");
  endtask

  // Register read on test_clk, for test mode
  task automatic test_clock_read(logic [15:0] address, output logic [31:0] data, output bit okay);
    @(negedge test_clk);
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = NONSEQ;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    @(negedge test_clk);
    ahb_idle();
    okay = ahb_hreadyout === 1'b1 && ahb_hresp === 1'b0;
    data = ahb_hrdata;
    @(negedge test_clk);
  endtask

  // test_mode is set and cleared only with all three resets asserted. In test mode the PLL is held off,
  // so STATUS.PLL_LOCK, read on test_clk, stays 0 well past the lock time.
  task automatic test_mode_lock();
    logic [31:0] data;
    bit okay;
    hresetn = 1'b0;
    core_rst_n = 1'b0;
    ref_rst_n = 1'b0;
    commit_model.fabric_reset();
    core_reset_begin();
    #(200.0);
    core_state = CORE_UNKNOWN;
    test_mode = 1'b1;
    test_clock_on = 1'b1;
    test_clock_read(REG_ID, data, okay);
    check(okay && data == ID_VALUE, $sformatf("test mode: ID read on test_clk gives 0x%08h, okay %0d", data, okay));
    for (int i = 0; i < 10; i++) begin
      #(500.0);
      test_clock_read(REG_STATUS, data, okay);
      check(okay && data[PLL_LOCK] == 1'b0,
            $sformatf("test mode: STATUS 0x%08h after %0d ns, PLL_LOCK set with the PLL held off", data,
                      500 * (i + 1)));
    end
    test_clock_on = 1'b0;
    #(2.0 * TEST_HALF);
    test_mode = 1'b0;
    core_state = CORE_OFF;
    #(200.0);
    ref_rst_n = 1'b1;
    #(30.0);
    core_rst_n = 1'b1;
    @(posedge hclk);
    #1;
    hresetn = 1'b1;
    expect_reg(REG_PLL_CTRL, PLL_CTRL_RESET);
    wait_ready("after test mode");
    core_state = CORE_RUNNING;
    expect_line_count("after test mode");
    expect_status("after test mode");
  endtask

  task automatic test_reset_all();
    realtime offset;
    int start_cycle;
    bit error;
    int waits;
    logic [31:0] data;
    int lengths [$];
    table_plan plan;
    test_mode_lock();
    lengths = '{3, 4};
    for (int i = 0; i < 12; i++) begin
      offset = 6.25 * i;

      // Random start state
      plan = random_plan(lengths);
      load_plan(plan, $sformatf("reset_all set %0d", i));
      commit_line(8'(commit_model.line_count + 1));
      core_wait(60);
      if (random_range(0, 1) == 1) begin
        pulse_line_start(random_range(1, 4), start_cycle);
        core_wait(random_range(0, 30));
      end
      if (random_range(0, 2) == 0) begin
        reg_write(REG_PLL_CTRL, 32'(random_range(0, 7) << 4 | random_range(0, 3) << 8 | 1));
      end
      burst_words(10 + i);
      burst_queue(16, random_range(0, 1) == 1 ? random_range(0, 15) : -1);
      fork
        ahb_run();
        begin
          wait_burst_start(250.0 + offset);
          hresetn = 1'b0;
          core_rst_n = 1'b0;
          ref_rst_n = 1'b0;
          commit_model.fabric_reset();
          core_reset_begin();
          #(100.0);
          core_rst_n = 1'b1;
          @(posedge hclk);
          #1;
          hresetn = 1'b1;

          // Registers in the first cycle after the fabric reset
          ahb_single(1'b0, REG_ID, 32'h0, 3'd2, error, data, waits);
          check(!error && waits == 0 && data == ID_VALUE,
                $sformatf("reset_all %0d: ID read in the first cycle gives 0x%08h, error %0d", i, data, error));
        end
        begin
          wait_burst_start(250.0 + offset);
          #(150.0);
          ref_rst_n = 1'b1;
        end
      join
      for (int w = 0; w < 5; w++)
        memory.forget(burst_memory[w], mbf_memory::physical(burst_memory[w], burst_half, burst_index[w]));
      reg_read(REG_STATUS, data);
      check((data & 32'h0000_0303) == 0, $sformatf("reset_all %0d: STATUS 0x%08h after the resets", i, data));
      expect_reg(REG_COMMIT, 32'h0);
      probe_core_ready($sformatf("reset_all %0d", i));
      expect_reg(REG_PLL_CTRL, PLL_CTRL_RESET);
      expect_line_count($sformatf("reset_all %0d", i));
      expect_status($sformatf("reset_all %0d", i));
      core_state = CORE_RUNNING;

      // Beamforming again after a fresh load
      pulse_line_start(2, start_cycle);
      check(last_outcome == LINE_NONE, "bench: a line ran without tables");
      load_plan(plan, $sformatf("reset_all reload %0d", i));
      commit_line(8'(commit_model.line_count + 1));
      core_wait(60);
      pulse_line_start(2, start_cycle);
      check(last_outcome == LINE_NEW, "bench: the line after reset_all did not swap");
      core_wait(4 * plan.frames() + 40);
      expect_status($sformatf("reset_all %0d end", i));
    end
    minimum_reset_sweep(RESET_ALL);
    closing_line("after the minimum resets together");
  endtask

  // ---------------------------------------------------------------------------------------------
  // Resets against transfers in wait states

  // A transfer that ends four or more hclk edges after a reset was asserted, with the reset still held, was
  // finished with the path already seen down: two edges go to the synchronizer and two to the ERROR response.
  function automatic bit must_be_error(ahb_transfer_t transfer, int reset_edge, int release_edge);
    return transfer.done && transfer.done_edge >= reset_edge + 4 && transfer.done_edge <= release_edge;
  endfunction

  // Back-to-back word writes of the burst words, so that the FIFO fills, with reads of a word that they never touch
  function automatic void waiting_burst_queue(int anchor_memory, int anchor_index);
    int w;
    ahb_list.delete();
    burst_snapshot();
    for (int i = 0; i < 14; i++)
      if (i == 6 || i == 13) begin
        ahb_add(1'b1, NONSEQ, 1'b0, window_address(anchor_memory, anchor_index), 3'd2);
      end else begin
        w = random_range(0, 4);
        ahb_add(1'b1, NONSEQ, 1'b1, window_address(burst_memory[w], burst_index[w]), 3'd2, random32());
      end
  endfunction

  // One committed line after the reset rounds, so that the run ends on compared frames
  task automatic closing_line(string where);
    int lengths [$];
    table_plan plan;
    int start_cycle;
    random_lengths(3, 3, 5, lengths);
    plan = random_plan(lengths);
    load_plan(plan, where);
    commit_line(8'(commit_model.line_count + 1));
    core_wait(60);
    pulse_line_start(2, start_cycle);
    check(last_outcome == LINE_NEW, $sformatf("bench: %s did not swap", where));
    core_wait(4 * plan.frames() + 40);
    expect_line_count(where);
    expect_status(where);
  endtask

  // Core resets swept across bursts that wait on a full FIFO and on read data
  task automatic test_reset_waits();
    int anchor_memory;
    int anchor_index;
    int reset_edge;
    int release_edge;
    int errors_before;
    int waited_writes;
    int waited_reads;
    logic [15:0] address;
    bit table_access;

    // The reads target a word of zone 5, and the bursts write zone 0. No commit is made until the end, so
    // the next half is 1 before and after every core reset.
    anchor_memory = 2;
    anchor_index = 8 * 5 + 3;
    table_write(window_address(anchor_memory, anchor_index), random32());
    table_read_check(window_address(anchor_memory, anchor_index), 3'd2, "anchor word");
    burst_words(0);
    waited_writes = 0;
    waited_reads = 0;

    for (int round = 0; round < 32; round++) begin
      errors_before = errors;
      waiting_burst_queue(anchor_memory, anchor_index);
      fork
        ahb_run();
        begin
          wait_burst_start(12.525 * round);
          reset_edge = hclk_edges;
          core_rst_n = 1'b0;
          core_reset_begin();
          #(200.0);
          release_edge = hclk_edges;
          core_rst_n = 1'b1;
          reset_released = $realtime;
        end
      join
      burst_issued = ahb_list;

      foreach (ahb_list[i]) begin
        address = ahb_list[i].address;
        table_access = window_memory(address) >= 0;
        check(ahb_list[i].done, $sformatf("core reset round %0d: transfer %0d to 0x%04h never completed", round, i,
                                          address));
        if (table_access && must_be_error(ahb_list[i], reset_edge, release_edge))
          check(ahb_list[i].error, $sformatf("core reset round %0d: table %s of 0x%04h ended %0d hclk edges into the reset with OKAY",
                                             round, ahb_list[i].write ? "write" : "read", address,
                                             ahb_list[i].done_edge - reset_edge));
        if (table_access && !ahb_list[i].write && ahb_list[i].done && !ahb_list[i].error)
          check_table_data(address, ahb_list[i].rdata, $sformatf("core reset round %0d", round));
        if (ahb_list[i].error && ahb_list[i].waits >= 2) begin
          if (ahb_list[i].write)
            waited_writes++;
          else
            waited_reads++;
        end
      end

      probe_core_ready($sformatf("core reset round %0d", round));
      core_state = CORE_RUNNING;
      expect_line_count($sformatf("core reset round %0d", round));
      expect_status($sformatf("core reset round %0d", round));
      burst_resolve(reset_released + 300.0, $sformatf("core reset round %0d", round));
      table_read_check(window_address(anchor_memory, anchor_index), 3'd2, $sformatf("core reset round %0d", round));
      if (errors > errors_before)
        dump_burst($sformatf("core reset round %0d", round));
    end
    $display("core resets on waiting transfers: %0d writes and %0d reads ended in ERROR after wait states",
             waited_writes, waited_reads);
    check(waited_writes > 0, "no table write held on a full FIFO met a core reset");
    check(waited_reads > 0, "no table read in wait states met a core reset");
    closing_line("after the core reset rounds");
  endtask

  // Reference resets swept across a PLL_CTRL write that waits for the handshake of the one before it
  task automatic test_reset_pll_wait();
    int reset_edge;
    int release_edge;
    int held;
    logic [31:0] first_value;
    logic [31:0] second_value;

    held = 0;
    for (int round = 0; round < 12; round++) begin
      first_value = 32'(random_range(0, 7) << 4 | random_range(0, 3) << 8 | 1);
      second_value = 32'(random_range(0, 7) << 4 | random_range(0, 3) << 8 | 1);
      ahb_list.delete();
      ahb_add(1'b1, NONSEQ, 1'b1, REG_PLL_CTRL, 3'd2, first_value);
      ahb_add(1'b1, NONSEQ, 1'b1, REG_PLL_CTRL, 3'd2, second_value);
      ahb_add(1'b1, NONSEQ, 1'b0, REG_ID);
      fork
        ahb_run();
        begin
          wait_burst_start(25.05 * (round + 1));
          reset_edge = hclk_edges;
          ref_rst_n = 1'b0;
          core_state = CORE_UNKNOWN;
          drop_lines();
          #(200.0);
          release_edge = hclk_edges;
          ref_rst_n = 1'b1;
          reset_released = $realtime;
        end
      join

      check(ahb_list[0].done && !ahb_list[0].error && ahb_list[0].waits == 0,
            $sformatf("reference reset round %0d: first PLL_CTRL write not taken at once", round));
      check(ahb_list[1].done && ahb_list[1].waits > 0,
            $sformatf("reference reset round %0d: second PLL_CTRL write did not wait for the handshake", round));
      if (must_be_error(ahb_list[1], reset_edge, release_edge))
        check(ahb_list[1].error, $sformatf("reference reset round %0d: held PLL_CTRL write ended %0d hclk edges into the reset with OKAY",
                                           round, ahb_list[1].done_edge - reset_edge));
      if (ahb_list[1].error && ahb_list[1].waits >= 2)
        held++;
      check(ahb_list[2].done && !ahb_list[2].error && ahb_list[2].rdata == ID_VALUE,
            $sformatf("reference reset round %0d: ID read after the PLL_CTRL writes gives 0x%08h, error %0d", round,
                      ahb_list[2].rdata, ahb_list[2].error));

      // The controls are back at their reset values whichever write got through
      wait_status(PLL_BUSY, 1'b0, 40, $sformatf("reference reset round %0d", round));
      expect_reg(REG_PLL_CTRL, PLL_CTRL_RESET);
      wait_ready($sformatf("reference reset round %0d", round));
      commit_model.core_reset();
      core_state = CORE_RUNNING;
      expect_line_count($sformatf("reference reset round %0d", round));
      expect_status($sformatf("reference reset round %0d", round));
    end
    $display("reference resets on a held PLL_CTRL write: %0d of 12 ended in ERROR after wait states", held);
    check(held > 0, "no PLL_CTRL write held by the handshake met a reference reset");
    closing_line("after the reference reset rounds");
  endtask

  // ---------------------------------------------------------------------------------------------
  // Resets of exactly their minimum length across single transfers between clocks

  localparam realtime HCLK_PERIOD = 2.0 * HCLK_HALF;
  localparam realtime FABRIC_MINIMUM = 100.0;
  localparam realtime CORE_MINIMUM = 100.0;
  localparam realtime REF_MINIMUM = 150.0;

  // Assertion steps and how many of them cover each transfer, from the cycle before its address phase to the
  // return of its handshake or pointer. hresetn steps by half an hclk period, so that it is released 1 ns after
  // an hclk edge or in the middle of the cycle, and the asynchronous resets step by 12 ns.
  localparam realtime FABRIC_STEP = HCLK_HALF;
  localparam realtime ASYNC_STEP = 12.0;
  localparam int WRITE_STEPS = 18;
  localparam int READ_STEPS = 24;
  localparam int PLL_STEPS = 35;

  typedef enum int {RESET_FABRIC, RESET_CORE, RESET_REF, RESET_ALL} reset_kind_t;
  typedef enum int {CROSS_WRITE, CROSS_READ, CROSS_PLL} crossing_t;
  typedef enum int {ACCESS_ID, ACCESS_STATUS, ACCESS_WRITE, ACCESS_READ, ACCESS_PLL} access_t;

  logic [31:0] pll_expected;
  int minimum_rounds;
  int minimum_queued;

  initial begin
    pll_expected = PLL_CTRL_RESET;
    minimum_rounds = 0;
    minimum_queued = 0;
  end

  function automatic realtime hclk_edge_after(realtime t);
    realtime first;
    first = HCLK_START + HCLK_HALF;
    return first + HCLK_PERIOD * ($floor((t - first) / HCLK_PERIOD + 0.0001) + 1.0);
  endfunction

  function automatic logic [31:0] random_pll_value();
    return 32'(random_range(0, 3) << 8 | random_range(0, 7) << 4 | 1);
  endfunction

  function automatic string reset_name(reset_kind_t kind);
    case (kind)
      RESET_FABRIC: return "hresetn";
      RESET_CORE: return "core_rst_n";
      RESET_REF: return "ref_rst_n";
      default: return "all resets";
    endcase
  endfunction

  function automatic void minimum_assert(reset_kind_t kind);
    case (kind)
      RESET_FABRIC: begin
        hresetn = 1'b0;
        commit_model.fabric_reset();
      end
      RESET_CORE: begin
        core_rst_n = 1'b0;
        core_reset_begin();
      end
      RESET_REF: begin
        ref_rst_n = 1'b0;
        core_state = CORE_UNKNOWN;
        drop_lines();
      end
      default: begin
        hresetn = 1'b0;
        core_rst_n = 1'b0;
        ref_rst_n = 1'b0;
        commit_model.fabric_reset();
        core_reset_begin();
      end
    endcase
  endfunction

  function automatic ahb_transfer_t minimum_access(access_t access, logic [15:0] word, logic [31:0] data);
    case (access)
      ACCESS_ID: return ahb_transfer(1'b1, NONSEQ, 1'b0, REG_ID);
      ACCESS_STATUS: return ahb_transfer(1'b1, NONSEQ, 1'b0, REG_STATUS);
      ACCESS_WRITE: return ahb_transfer(1'b1, NONSEQ, 1'b1, word, 3'd2, data);
      ACCESS_READ: return ahb_transfer(1'b1, NONSEQ, 1'b0, word, 3'd2);
      default: return ahb_transfer(1'b1, NONSEQ, 1'b1, REG_PLL_CTRL, 3'd2, data);
    endcase
  endfunction

  // The response of an access in the first hclk cycle after a reset ends. Table accesses wait for the core side,
  // PLL_CTRL writes for the reference side, and STATUS shows the fields that the reset sets at once. TABLES_VALID,
  // PLL_LOCK and LINE_COUNT come through synchronizers that hresetn clears, so they lag a fabric reset.
  function automatic void minimum_check_access(reset_kind_t kind, access_t access, ahb_transfer_t transfer,
                                               bit pll_handshake, string where);
    bit table_down;
    bit pll_down;
    logic [31:0] mask;
    logic [31:0] want;
    table_down = kind != RESET_FABRIC;
    pll_down = kind == RESET_REF || kind == RESET_ALL;
    if (!transfer.done || transfer.aborted) begin
      fail($sformatf("%s: %s access after the reset never completed", where, access.name()));
      return;
    end
    case (access)
      ACCESS_ID:
        check(!transfer.error && transfer.waits == 0 && transfer.rdata == ID_VALUE,
              $sformatf("%s: ID read gives 0x%08h, error %0d, %0d wait states", where, transfer.rdata, transfer.error,
                        transfer.waits));
      ACCESS_STATUS: begin
        mask = 32'h0000_0301 | (1 << CORE_READY);
        want = commit_model.status() & 32'h0000_0300;
        want[CORE_READY] = !table_down;
        if (kind != RESET_FABRIC) begin
          mask[TABLES_VALID] = 1'b1;
          mask[PLL_LOCK] = 1'b1;
          want[PLL_LOCK] = !pll_down;
        end
        if (!pll_handshake || pll_down) begin
          mask[PLL_BUSY] = 1'b1;
          want[PLL_BUSY] = 1'b0;
        end
        check(!transfer.error && transfer.waits == 0 && (transfer.rdata & mask) == want,
              $sformatf("%s: STATUS 0x%08h, expected 0x%08h in the bits 0x%08h, error %0d", where, transfer.rdata, want,
                        mask, transfer.error));
      end
      ACCESS_WRITE:
        check(transfer.error == table_down && (table_down || transfer.waits == 0),
              $sformatf("%s: table write got %s after %0d wait states", where, transfer.error ? "ERROR" : "OKAY",
                        transfer.waits));
      ACCESS_READ:
        check(transfer.error == table_down,
              $sformatf("%s: table read got %s", where, transfer.error ? "ERROR" : "OKAY"));
      // A PLL_CTRL write in flight at a fabric reset completes, and a second one waits for it.
      default:
        check(transfer.error == pll_down && (pll_down || kind != RESET_FABRIC || pll_handshake || transfer.waits == 0),
              $sformatf("%s: PLL_CTRL write got %s after %0d wait states", where, transfer.error ? "ERROR" : "OKAY",
                        transfer.waits));
    endcase
  endfunction

  // Drives the first address phase at once. While the swept transfer still holds the bus in wait states, no
  // other transfer can be taken, so the accesses then follow it from the next hclk edge.
  task automatic minimum_launch(ahb_transfer_t accesses [$], ref bit swept_saved, output bit queued);
    queued = ahb_requests != ahb_completions;
    wait (ahb_requests == ahb_completions && swept_saved);
    ahb_list = accesses;
    ahb_no_align = !queued;
    ahb_run();
  endtask

  // Writes a known word, then sends one transfer across its crossing and asserts the reset at the given step from
  // its address phase. An access is driven in the first hclk cycle after each reset ends.
  task automatic minimum_reset_round(reset_kind_t kind, crossing_t crossing, int step, access_t access,
                                     access_t ref_access, int round);
    string where;
    int start_cycle;
    int memory_index;
    int probe_memory;
    logic [15:0] sweep_word;
    logic [15:0] probe_word;
    logic [31:0] sweep_old;
    logic [31:0] sweep_new;
    logic [31:0] probe_old;
    logic [31:0] probe_new;
    logic [31:0] pll_before;
    logic [31:0] pll_value;
    logic [31:0] data;
    realtime accept_time;
    realtime assert_time;
    realtime release_time;
    realtime ref_release_time;
    ahb_transfer_t swept;
    ahb_transfer_t accesses [$];
    ahb_transfer_t results [$];
    int ref_index;
    bit queued;
    bit swept_saved;
    bit pll_handshake;
    bit error;
    int waits;
    int errors_before;

    where = $sformatf("%s round %0d (%s, step %0d)", reset_name(kind), round, crossing.name(), step);
    errors_before = errors;

    // Random start: a line or its lead in flight, the PLL trims, the hclk phase
    if (random_range(0, 1) == 1) begin
      pulse_line_start(random_range(1, 2), start_cycle);
      core_wait(random_range(20, 60));
    end
    if (crossing != CROSS_PLL && random_range(0, 2) == 0) begin
      pll_expected = random_pll_value();
      reg_write(REG_PLL_CTRL, pll_expected);
      wait_status(PLL_BUSY, 1'b0, 40, where);
    end

    // Known contents of the two words, in the next half
    memory_index = random_range(0, MEMORIES - 1);
    sweep_word = window_address(memory_index, memory_index == ZONE_MEMORY ? 4 * 24 + random_range(0, 15) :
                                8 * 24 + random_range(0, 31));
    probe_memory = (memory_index + 1) % MEMORIES;
    probe_word = window_address(probe_memory, probe_memory == ZONE_MEMORY ? 4 * 28 + random_range(0, 15) :
                                8 * 28 + random_range(0, 15));
    sweep_old = random32();
    sweep_new = ~sweep_old;
    probe_old = random32();
    probe_new = random32();
    table_write(sweep_word, sweep_old);
    table_write(probe_word, probe_old);
    table_read_check(sweep_word, 3'd2, where);
    table_read_check(probe_word, 3'd2, where);
    pll_before = pll_expected;
    pll_value = random_pll_value();
    if (pll_value == pll_before)
      pll_value = pll_value ^ 32'h0000_0010;
    repeat (random_range(1, 6))
      @(posedge hclk);
    #1;

    // The transfer and the reset
    ahb_list.delete();
    case (crossing)
      CROSS_WRITE: ahb_add(1'b1, NONSEQ, 1'b1, sweep_word, 3'd2, sweep_new);
      CROSS_READ: ahb_add(1'b1, NONSEQ, 1'b0, sweep_word, 3'd2);
      default: ahb_add(1'b1, NONSEQ, 1'b1, REG_PLL_CTRL, 3'd2, pll_value);
    endcase
    accept_time = $realtime + HCLK_PERIOD;
    if (kind == RESET_FABRIC || kind == RESET_ALL)
      assert_time = accept_time + FABRIC_STEP * step + 4.0 * HCLK_PERIOD - FABRIC_MINIMUM;
    else
      assert_time = accept_time + ASYNC_STEP * step + 0.35 * (round % 7);
    release_time = assert_time + (kind == RESET_REF ? REF_MINIMUM : kind == RESET_CORE ? CORE_MINIMUM : FABRIC_MINIMUM);
    ref_release_time = assert_time + REF_MINIMUM;
    if (kind != RESET_FABRIC && kind != RESET_ALL && hclk_edge_after(release_time) - release_time < 0.3) begin
      assert_time += 0.5;
      release_time += 0.5;
    end
    pll_handshake = crossing == CROSS_PLL;

    accesses.delete();
    swept_saved = 1'b0;
    fork
      begin
        ahb_run();
        swept = ahb_list[0];
        swept_saved = 1'b1;
      end
      begin
        #(assert_time - $realtime);
        reset_asserted = $realtime;
        minimum_assert(kind);
        #(release_time - $realtime);
        case (kind)
          RESET_FABRIC: hresetn = 1'b1;
          RESET_CORE: core_rst_n = 1'b1;
          RESET_REF: ref_rst_n = 1'b1;
          default: begin
            hresetn = 1'b1;
            core_rst_n = 1'b1;
          end
        endcase
        reset_released = $realtime;

        // The accesses: after a fabric reset back-to-back register reads follow, which must not show a handshake
        // that the reset ended. With every reset, the second access falls in the first cycle after ref_rst_n ends.
        accesses.push_back(minimum_access(access, probe_word, access == ACCESS_PLL ? pll_value ^ 32'h0000_0100 :
                                          probe_new));
        if (kind == RESET_FABRIC && access != ACCESS_PLL)
          for (int i = 0; i < 4; i++) begin
            accesses.push_back(ahb_transfer(1'b1, NONSEQ, 1'b0, REG_STATUS));
            accesses.push_back(ahb_transfer(1'b1, NONSEQ, 1'b0, REG_PLL_CTRL));
          end
        if (kind == RESET_ALL) begin
          if (access inside {ACCESS_ID, ACCESS_STATUS})
            accesses.push_back(ahb_transfer(1'b1, IDLE, 1'b0, REG_ID));
          accesses.push_back(minimum_access(ref_access, probe_word, ref_access == ACCESS_PLL ? pll_value : probe_new));
        end
        fork
          minimum_launch(accesses, swept_saved, queued);
          if (kind == RESET_ALL) begin
            #(ref_release_time - $realtime);
            ref_rst_n = 1'b1;
          end
        join
        results = ahb_list;
      end
    join
    minimum_rounds++;

    // The accesses after the reset. One that had to wait for the swept transfer may find the crossing up again.
    if (queued) begin
      minimum_queued++;
      check(kind inside {RESET_CORE, RESET_REF}, $sformatf("bench: %s found the bus busy at the release", where));
      check(results[0].done && !results[0].aborted && (results[0].error ? access inside {ACCESS_WRITE, ACCESS_READ, ACCESS_PLL} :
            access != ACCESS_ID || results[0].rdata == ID_VALUE),
            $sformatf("%s: %s access behind the swept transfer: error %0d, data 0x%08h", where, access.name(),
                      results[0].error, results[0].rdata));
    end else begin
      check(same_time(results[0].accepted - 1.0, hclk_edge_after(release_time)),
            $sformatf("bench: %s first access taken at %0.3f ns, release at %0.3f ns", where, results[0].accepted,
                      release_time));
      minimum_check_access(kind, access, results[0], pll_handshake, where);
    end
    if (kind == RESET_FABRIC && access != ACCESS_PLL)
      for (int i = 1; i < results.size(); i++) begin
        if (results[i].address == REG_STATUS)
          check(!results[i].error && (pll_handshake || !results[i].rdata[PLL_BUSY]) && !results[i].rdata[COMMIT_PENDING],
                $sformatf("%s: STATUS 0x%08h in cycle %0d after the release", where, results[i].rdata, i));
        else
          check(!results[i].error && (results[i].rdata == pll_before || (pll_handshake && results[i].rdata == pll_value)),
                $sformatf("%s: PLL_CTRL reads 0x%08h in cycle %0d after the release, expected 0x%08h%s", where,
                          results[i].rdata, i, pll_before, pll_handshake ? $sformatf(" or 0x%08h", pll_value) : ""));
      end
    if (kind == RESET_ALL) begin
      ref_index = results.size() - 1;
      check(same_time(results[ref_index].accepted - 1.0, hclk_edge_after(ref_release_time)),
            $sformatf("bench: %s access after ref_rst_n taken at %0.3f ns, release at %0.3f ns", where,
                      results[ref_index].accepted, ref_release_time));
      minimum_check_access(kind, ref_access, results[ref_index], pll_handshake, {where, ", after ref_rst_n"});
    end
    if (access == ACCESS_WRITE && !results[0].error)
      table_written(probe_word, probe_new, 3'd2);
    if (access == ACCESS_READ && !results[0].error)
      check_table_data(probe_word, results[0].rdata, where);

    // Back in step with the model
    if (kind != RESET_FABRIC) begin
      wait_ready(where);
      commit_model.core_reset();
      core_state = CORE_RUNNING;
    end
    wait_status(PLL_BUSY, 1'b0, 40, where);
    expect_status(where);
    expect_line_count(where);

    // PLL controls: a reference reset restores them, a fabric reset keeps them or takes the write in flight, and
    // a write after the reset that got OKAY is taken
    if (kind == RESET_REF || kind == RESET_ALL) begin
      pll_expected = PLL_CTRL_RESET;
    end else if (pll_handshake) begin
      reg_read(REG_PLL_CTRL, data);
      if (kind == RESET_CORE || data == pll_value)
        pll_expected = pll_value;
    end
    if (access == ACCESS_PLL && !results[0].error)
      pll_expected = pll_value ^ 32'h0000_0100;
    if (kind == RESET_ALL && ref_access == ACCESS_PLL && !results[ref_index].error)
      pll_expected = pll_value;
    expect_reg(REG_PLL_CTRL, pll_expected);

    // The swept word holds its old value, or the new one unless the write got ERROR
    if (crossing == CROSS_WRITE) begin
      ahb_single(1'b0, sweep_word, 32'h0, 3'd2, error, data, waits);
      check(!error, $sformatf("%s: readback of the swept word got ERROR", where));
      check(data == sweep_old || (data == sweep_new && !(swept.done && swept.error)),
            $sformatf("%s: swept word reads 0x%08h, old 0x%08h, written 0x%08h (write done %0d, error %0d, aborted %0d)",
                      where, data, sweep_old, sweep_new, swept.done, swept.error, swept.aborted));
      if (!error)
        table_written(sweep_word, data, 3'd2);
    end
    if (crossing == CROSS_READ && swept.done && !swept.error && !swept.aborted)
      check_table_data(sweep_word, swept.rdata, where);
    table_read_check(probe_word, 3'd2, where);

    if (errors > errors_before) begin
      $display("  %s: asserted at %0.3f ns, released at %0.3f ns%s", where, assert_time, release_time,
               queued ? ", accesses queued behind the swept transfer" : "");
      $display("  swept: %s 0x%04h data %08h accepted %0.3f done %0d error %0d aborted %0d waits %0d",
               swept.write ? "write" : "read ", swept.address, swept.write ? swept.wdata : swept.rdata, swept.accepted,
               swept.done, swept.error, swept.aborted, swept.waits);
      foreach (results[i])
        $display("  after: %s 0x%04h data %08h accepted %0.3f done %0d error %0d aborted %0d waits %0d",
                 results[i].write ? "write" : "read ", results[i].address,
                 results[i].write ? results[i].wdata : results[i].rdata, results[i].accepted, results[i].done,
                 results[i].error, results[i].aborted, results[i].waits);
    end
  endtask

  task automatic minimum_reset_sweep(reset_kind_t kind);
    int steps [3];
    int round;
    int rounds_before;
    int queued_before;
    crossing_t crossing;

    steps = '{WRITE_STEPS, READ_STEPS, PLL_STEPS};
    if (kind == RESET_FABRIC || kind == RESET_ALL)
      foreach (steps[c])
        steps[c] = int'($ceil(steps[c] * ASYNC_STEP / FABRIC_STEP));
    // The table windows must stay on one half through the rounds, which hold no commit, and a core reset sets
    // the current half to 0
    if (kind != RESET_FABRIC && commit_model.current_half != 0) begin
      core_rst_n = 1'b0;
      core_reset_begin();
      #(CORE_MINIMUM);
      core_rst_n = 1'b1;
      wait_ready("before the minimum resets");
      core_state = CORE_RUNNING;
    end
    wait_status(PLL_BUSY, 1'b0, 40, "before the minimum resets");
    reg_read(REG_PLL_CTRL, pll_expected);
    rounds_before = minimum_rounds;
    queued_before = minimum_queued;
    round = 0;
    for (int c = 0; c < 3; c++) begin
      crossing = crossing_t'(c);
      for (int step = -1; step < steps[c] - 1; step++) begin
        minimum_reset_round(kind, crossing, step, access_t'(round % 5), access_t'((round / 5 + round) % 5), round);
        round++;
      end
    end
    $display("%s of minimum length: %0d rounds, %0d with the first access queued behind the swept transfer",
             reset_name(kind), minimum_rounds - rounds_before, minimum_queued - queued_before);
  endtask

  // A zone of 8192 frames, whose count starts with only bit 13 set and borrows through it at the first frame
  task automatic test_long_zone();
    int lengths [$];
    table_plan plan;
    int start_cycle;
    lengths = '{3, 8192, 4};
    plan = random_plan(lengths);
    load_plan(plan, "long zone set");
    commit_line(8'(commit_model.line_count + 1));
    core_wait(60);
    valid_count = 0;
    pulse_line_start(2, start_cycle);
    core_wait(4 * plan.frames() + 60);
    check(valid_count == plan.frames(), $sformatf("long zone: %0d frames presented, expected %0d", valid_count,
                                                  plan.frames()));
    expect_line_count("long zone");
    expect_status("long zone");
  endtask

  // Forwarded clocks through long core and fabric resets, loss of lock by PLL_EN and by ref_rst_n at each
  // eighth of the ref_clk period, and test mode, with a checked line after each
  task automatic test_forwarded_clocks();
    int lengths [$];
    table_plan plan;
    int start_cycle;
    int edges_before;
    int restarts_before;
    int stopped_before;
    int starts_before [PARTITIONS];

    lengths = '{3, 4};
    plan = random_plan(lengths);
    load_plan(plan, "forwarded clocks set");
    commit_line(8'(commit_model.line_count + 1));
    core_wait(60);
    pulse_line_start(2, start_cycle);
    core_wait(4 * plan.frames() + 40);

    // Core reset for some 60 core cycles, with a line start in it that must not reach the ADC groups
    edges_before = forward_core_reset_edges;
    starts_before = adc_starts;
    core_rst_n = 1'b0;
    core_reset_begin();
    pulse_line_start(1, start_cycle);
    core_wait(50);
    core_rst_n = 1'b1;
    wait_ready("after the long core reset");
    core_state = CORE_RUNNING;
    expect_status("after the long core reset");
    check(forward_core_reset_edges - edges_before >= 50,
          $sformatf("only %0d forwarded core edges checked in the core reset", forward_core_reset_edges - edges_before));
    for (int k = 0; k < PARTITIONS; k++)
      check(adc_starts[k] == starts_before[k], $sformatf("ADC group %0d started during the core reset", k));
    closing_line("after the long core reset");

    // Fabric reset for 30 hclk periods while a line runs
    edges_before = forward_fabric_reset_edges;
    load_plan(plan, "forwarded clocks set again");
    commit_line(8'(commit_model.line_count + 1));
    core_wait(60);
    pulse_line_start(1, start_cycle);
    fabric_reset_pulse(30);
    wait_ready("after the long fabric reset");
    core_wait(4 * plan.frames() + 40);
    expect_status("after the long fabric reset");
    check(forward_fabric_reset_edges - edges_before >= 50,
          $sformatf("only %0d forwarded core edges checked in the fabric reset", forward_fabric_reset_edges - edges_before));

    // PLL_EN off and on
    restarts_before = forward_restarts;
    stopped_before = forward_stopped_edges;
    reg_write(REG_PLL_CTRL, 32'h0000_0140);
    core_state = CORE_UNKNOWN;
    drop_lines();
    wait_status(PLL_LOCK, 1'b0, 40, "PLL disabled");
    core_state = CORE_OFF;
    commit_model.core_reset();
    core_wait(40);
    reg_write(REG_PLL_CTRL, PLL_CTRL_RESET);
    wait_ready("PLL enabled again");
    core_state = CORE_RUNNING;
    expect_status("PLL enabled again");
    check(forward_restarts == restarts_before + 1 && forward_stopped_edges - stopped_before >= 40,
          $sformatf("PLL_EN: %0d restarts and %0d stopped core edges", forward_restarts - restarts_before,
                    forward_stopped_edges - stopped_before));
    closing_line("after PLL_EN");

    // ref_rst_n asserted at each eighth of the ref_clk period
    for (int i = 0; i < 8; i++) begin
      restarts_before = forward_restarts;
      stopped_before = forward_stopped_edges;
      @(posedge ref_clk);
      #(0.5 + CORE_HALF * i);
      ref_rst_n = 1'b0;
      core_state = CORE_UNKNOWN;
      drop_lines();
      #(150.0);
      ref_rst_n = 1'b1;
      hclk_align();
      wait_ready($sformatf("reference reset at eighth %0d", i));
      commit_model.core_reset();
      core_state = CORE_RUNNING;
      expect_status($sformatf("reference reset at eighth %0d", i));
      check(forward_restarts == restarts_before + 1 && forward_stopped_edges > stopped_before,
            $sformatf("reference reset at eighth %0d: %0d restarts and %0d stopped core edges", i,
                      forward_restarts - restarts_before, forward_stopped_edges - stopped_before));
      closing_line($sformatf("after the reference reset at eighth %0d", i));
    end

    // Test mode, entered and left with every reset asserted
    edges_before = forward_test_mode_samples;
    test_mode_lock();
    check(forward_test_mode_samples - edges_before >= 200,
          $sformatf("only %0d test-mode samples of the forwarded clocks", forward_test_mode_samples - edges_before));
    closing_line("after test mode");
  endtask

  // ---------------------------------------------------------------------------------------------
  // Short losses of lock

  // The PLL model's test hook drops its lock, with its output running or stopped.
  localparam realtime LOCK_SETTLE = PLL_SETTLE_REFS * 2.0 * REF_HALF;

  bit lock_watch = 1'b0;
  int lock_valids;

  always @(negedge core_clk)
    if (lock_watch && sum_valid === 1'b1)
      lock_valids++;

  task automatic lock_drop(realtime length, bit stopped);
    gubbio_pll_test::lock_drop = 1'b1;
    gubbio_pll_test::clock_stop = stopped;
    #(length);
    gubbio_pll_test::lock_drop = 1'b0;
    gubbio_pll_test::clock_stop = 1'b0;
  endtask

  // Load, commit and run one line of the plan after a core reset. The reset returns LINE_COUNT to 0, so that
  // the COMMIT left in the command FIFO always names line 1, the first line after a loss of lock.
  task automatic lock_tables(table_plan plan, string where);
    int start_cycle;
    int valid_before;
    core_rst_n = 1'b0;
    core_reset_begin();
    #(CORE_MINIMUM + 20.0);
    core_rst_n = 1'b1;
    wait_ready(where);
    core_state = CORE_RUNNING;
    reg_write(REG_STATUS, 32'h0000_0100);
    commit_model.underrun = 1'b0;
    load_plan(plan, where);
    commit_line(8'(commit_model.line_count + 1));
    core_wait(60);
    valid_before = valid_count;
    pulse_line_start(2, start_cycle);
    check(last_outcome == LINE_NEW, $sformatf("bench: %s did not swap", where));
    core_wait(4 * plan.frames() + 40);
    check(valid_count - valid_before == plan.frames(),
          $sformatf("%s: line ran %0d frames, expected %0d", where, valid_count - valid_before, plan.frames()));
    expect_status(where);
  endtask

  // One loss of lock from committed tables, with nothing written until the checks are done
  task automatic lock_pulse_case(realtime length, realtime phase, bit stopped, table_plan plan);
    string where;
    logic [31:0] data;
    bit not_ready_seen;
    int polls;
    int start_cycle;
    where = $sformatf("lock low %0.0f ns from %0.1f ns after an hclk edge, clock %s", length, phase,
                      stopped ? "stopped" : "running");

    // Pulse
    lock_valids = 0;
    @(posedge hclk);
    #(phase);
    lock_watch = 1'b1;
    core_reset_begin();
    pll_known = 1'b0;
    lock_drop(length, stopped);
    fork
      begin
        #(LOCK_SETTLE);
        pll_known = 1'b1;
      end
    join_none

    // STATUS from the pulse on, until CORE_READY has read 0 and then 1 again. The fabric side sees the core
    // reset two or three hclk edges late, so the first reads may still show the core ready.
    not_ready_seen = 1'b0;
    polls = 0;
    do begin
      reg_read(REG_STATUS, data);
      if (!data[CORE_READY])
        not_ready_seen = 1'b1;
      polls++;
    end while (!(not_ready_seen && data[CORE_READY] && data[PLL_LOCK]) && polls < 40);
    check(not_ready_seen, $sformatf("%s: CORE_READY read 1 in all %0d polls after the pulse", where, polls));
    if (!(data[CORE_READY] && data[PLL_LOCK]))
      wait_ready(where);
    core_state = CORE_RUNNING;

    // A line start a few microseconds later finds no tables
    core_wait(160);
    pulse_line_start(2, start_cycle);
    check(last_outcome == LINE_NONE, $sformatf("bench: %s, the line start was not taken without tables", where));
    core_wait(160);
    lock_watch = 1'b0;
    check(lock_valids == 0, $sformatf("%s: %0d cycles of sum_valid with no tables committed since", where,
                                      lock_valids));
    reg_read(REG_STATUS, data);
    check(!data[TABLES_VALID] && data[UNDERRUN] && !data[COMMIT_PENDING] && !data[LATE_COMMIT],
          $sformatf("%s: STATUS 0x%08h, expected TABLES_VALID 0 and UNDERRUN 1", where, data));
    expect_line_count(where);

    lock_tables(plan, {where, ", tables again"});
  endtask

  task automatic test_lock_pulse();
    realtime lengths [$];
    realtime phases [$];
    int zones [$];
    table_plan plan;
    int errors_before;
    int failed;
    lengths = '{1.0, 3.0, 5.0, 8.0, 12.0, 20.0, 30.0, 60.0, 200.0};
    phases = '{0.5, 4.0, 8.0, 12.0, 17.0, 23.0};
    zones = '{3};
    plan = random_plan(zones);
    lock_tables(plan, "tables before the losses of lock");
    failed = 0;
    for (int stopped = 0; stopped < 2; stopped++)
      foreach (lengths[l])
        foreach (phases[p]) begin
          errors_before = errors;
          lock_pulse_case(lengths[l], phases[p], stopped[0], plan);
          if (errors > errors_before)
            failed++;
        end
    $display("losses of lock: %0d cases, %0d failed", 2 * lengths.size() * phases.size(), failed);
  endtask

  // The loss-of-lock test also runs in a process of its own
  bit lock_pulse_go;
  bit lock_pulse_done;

  initial begin
    lock_pulse_go = 1'b0;
    lock_pulse_done = 1'b0;
    wait (lock_pulse_go);
    test_lock_pulse();
    lock_pulse_done = 1'b1;
  end

  // ---------------------------------------------------------------------------------------------
  // Output saturation flags (release 1.2)

  localparam int ADC_FIXED = 5;
  localparam int CLIP_SAMPLE = 248;

  // Clears and reads of SATURATION in the last ahb_list, in bus order
  function automatic void clip_transfers(string where);
    clip_clear_t clear;
    foreach (ahb_list[i])
      if (ahb_list[i].select && ahb_list[i].trans[1] && ahb_list[i].address == REG_SATURATION &&
          ahb_list[i].size == 3'd2 && ahb_list[i].done && !ahb_list[i].error && !ahb_list[i].aborted) begin
        if (!ahb_list[i].write)
          clip_check(ahb_list[i].done_edge - 1 - ahb_list[i].waits, ahb_list[i].rdata, $sformatf("%s, transfer %0d", where, i));
        else if (ahb_list[i].wdata[OUTPUTS-1:0] != '0) begin
          clear.hclk_edge = ahb_list[i].done_edge;
          clear.mask = ahb_list[i].wdata[OUTPUTS-1:0];
          clip_clears.push_back(clear);
        end
      end
  endfunction

  // Back-to-back word transfers to SATURATION, a write of the mask for each entry that is not negative and a
  // read for each negative one. The first address phase goes out at once.
  task automatic do_saturation_burst(int operations [$], string where);
    ahb_list.delete();
    foreach (operations[i])
      if (operations[i] < 0)
        ahb_add(1'b1, NONSEQ, 1'b0, REG_SATURATION);
      else
        ahb_add(1'b1, NONSEQ, 1'b1, REG_SATURATION, 3'd2, 32'(operations[i]));
    ahb_no_align = 1'b1;
    ahb_run();
    foreach (ahb_list[i])
      check(ahb_list[i].done && !ahb_list[i].error && ahb_list[i].waits == 0,
            $sformatf("%s: SATURATION %s %0d: done %0d, error %0d, %0d wait states", where,
                      ahb_list[i].write ? "write" : "read", i, ahb_list[i].done, ahb_list[i].error, ahb_list[i].waits));
    clip_transfers(where);
  endtask

  // The bursts and lines below are carried out by one engine process, so that each is compiled once
  typedef enum int {SATURATION_BURST, SATURATION_LINE} saturation_request_t;

  saturation_request_t saturation_request;
  int saturation_operations [$];
  string saturation_where;
  table_plan saturation_plan;
  int saturation_value;
  int saturation_start;
  int saturation_requests;
  int saturation_completions;

  initial begin
    saturation_requests = 0;
    saturation_completions = 0;
    #(1.0);
    forever begin
      wait (saturation_requests != saturation_completions);
      case (saturation_request)
        SATURATION_BURST: do_saturation_burst(saturation_operations, saturation_where);
        default: do_clip_line(saturation_plan, saturation_value, saturation_where, saturation_start);
      endcase
      saturation_completions++;
    end
  end

  task automatic saturation_burst(int operations [$], string where);
    saturation_operations = operations;
    saturation_where = where;
    saturation_request = SATURATION_BURST;
    saturation_requests++;
    wait (saturation_completions == saturation_requests);
  endtask

  task automatic clip_line(table_plan plan, int value, string where, output int start_cycle);
    saturation_plan = plan;
    saturation_value = value;
    saturation_where = where;
    saturation_request = SATURATION_LINE;
    saturation_requests++;
    wait (saturation_completions == saturation_requests);
    start_cycle = saturation_start;
  endtask

  task automatic saturation_expect(logic [31:0] value, string where);
    saturation_burst('{-1}, where);
    check(ahb_list[0].rdata === value, $sformatf("%s: SATURATION 0x%08h, expected 0x%08h", where, ahb_list[0].rdata, value));
  endtask

  // Waits until 1 ns after hclk edge edge_index
  task automatic hclk_wait_edge(int edge_index, string where);
    if (hclk_edge_time(edge_index) + 1.0 < $realtime)
      fail($sformatf("bench: %s: hclk edge %0d already passed", where, edge_index));
    else
      #(hclk_edge_time(edge_index) + 1.0 - $realtime);
  endtask

  function automatic table_plan clip_plan(int lengths [$]);
    table_plan plan;
    plan = new();
    plan.zones = lengths.size();
    foreach (lengths[z])
      plan.length[z] = 16'(lengths[z]);
    return plan;
  endfunction

  // Output j sums the first count elements of its subaperture in one bin and scales them by gain
  function automatic void clip_output(table_plan plan, int zone, int j, int count, int bin, int gain);
    for (int e = 0; e < 16; e++)
      plan.code[j / 2][zone][16 * (j % 2) + e] = e < count ? {3'b100, 5'(bin)} : 8'h00;
    plan.gain[zone][j] = 12'(gain);
  endfunction

  // Every output in every zone the same way
  function automatic table_plan clip_plan_all(int lengths [$], int count, int bin, int gain);
    table_plan plan;
    plan = clip_plan(lengths);
    for (int z = 0; z < plan.zones; z++)
      for (int j = 0; j < OUTPUTS; j++)
        clip_output(plan, z, j, count, bin, gain);
    return plan;
  endfunction

  // Loads and commits a plan and starts one line of it, every sample at value
  task automatic do_clip_line(table_plan plan, int value, string where, output int start_cycle);
    load_plan(plan, where);
    commit_line(8'(commit_model.line_count + 1));
    core_wait(60);
    adc_fixed = 10'(value);
    pulse_line_start(2, start_cycle, ADC_FIXED);
    check(last_outcome == LINE_NEW, $sformatf("bench: %s did not swap", where));
  endtask

  // Core edge at which frame f of the line started at edge start_cycle leaves the time-gain
  function automatic int frame_out_edge(int start_cycle, int frame);
    return start_cycle + LINE_LEAD + 4 * frame + OUTPUT_DELAY;
  endfunction

  // Register access: word only, bits 31:8 read 0, write 1 to clear on bits 7:0 only
  task automatic saturation_access(logic [7:0] flags);
    logic [15:0] address;
    saturation_expect({24'h0, flags}, "before the sub-word accesses");
    ahb_list.delete();
    for (int i = 0; i < 4; i++)
      ahb_add(1'b1, NONSEQ, 1'b0, REG_SATURATION + 16'(i), 3'd0);
    ahb_add(1'b1, NONSEQ, 1'b0, REG_SATURATION, 3'd1);
    ahb_add(1'b1, NONSEQ, 1'b0, REG_SATURATION + 16'd2, 3'd1);
    for (int i = 0; i < 4; i++)
      ahb_add(1'b1, NONSEQ, 1'b1, REG_SATURATION + 16'(i), 3'd0, 32'hFFFF_FFFF);
    ahb_add(1'b1, NONSEQ, 1'b1, REG_SATURATION, 3'd1, 32'hFFFF_FFFF);
    ahb_add(1'b1, NONSEQ, 1'b1, REG_SATURATION + 16'd2, 3'd1, 32'hFFFF_FFFF);
    ahb_add(1'b1, NONSEQ, 1'b0, REG_SATURATION, 3'd3);
    ahb_add(1'b1, NONSEQ, 1'b1, REG_SATURATION, 3'd3, 32'hFFFF_FFFF);
    ahb_run();
    foreach (ahb_list[i])
      check(ahb_list[i].done && ahb_list[i].error,
            $sformatf("size %0d %s of SATURATION at 0x%04h did not get ERROR", ahb_list[i].size,
                      ahb_list[i].write ? "write" : "read", ahb_list[i].address));
    saturation_expect({24'h0, flags}, "after sub-word accesses");
    saturation_burst('{32'hFFFF_FF00, -1}, "write of bits 31:8");
    check(ahb_list[1].rdata === {24'h0, flags},
          $sformatf("SATURATION 0x%08h after a write of 1s to bits 31:8, expected 0x%08h", ahb_list[1].rdata, flags));
    for (int j = 0; j < OUTPUTS; j++) begin
      saturation_burst('{1 << j, -1}, $sformatf("clear of bit %0d", j));
      check(ahb_list[1].rdata === {24'h0, flags & (8'hFF << (j + 1))},
            $sformatf("SATURATION 0x%08h after clearing bits %0d to 0, expected 0x%08h", ahb_list[1].rdata, j,
                      flags & (8'hFF << (j + 1))));
    end
  endtask

  // Each output alone clipped high, then low
  task automatic saturation_each_output();
    table_plan plan;
    int start_cycle;
    int value;
    string where;
    for (int sign = 0; sign < 2; sign++)
      for (int j = 0; j < OUTPUTS; j++) begin
        where = $sformatf("output %0d clipped %s", j, sign == 0 ? "high" : "low");
        plan = clip_plan_all('{3}, 16, 0, 256);
        clip_output(plan, 0, j, 16, 0, 4095);
        value = sign == 0 ? CLIP_SAMPLE : -CLIP_SAMPLE;
        clip_line(plan, value, where, start_cycle);
        core_wait(4 * plan.frames() + 40);
        saturation_burst('{-1, 1 << j, -1}, where);
        check(ahb_list[0].rdata === 32'(1 << j), $sformatf("%s: SATURATION 0x%08h, expected 0x%08h", where,
                                                        ahb_list[0].rdata, 1 << j));
        check(ahb_list[2].rdata === 32'h0, $sformatf("%s: SATURATION 0x%08h after the clear", where, ahb_list[2].rdata));
      end
  endtask

  // Products that round to exactly 32767 or -32768 set nothing, and one step beyond sets the bit. With every
  // sample at 248: 16 x 248 x 2114 rounds to 32767 and 15 x 248 x 2255 to 32768; with -248, 15 elements at
  // gain 2255 round to -32768 and 13 at gain 2602 to -32769.
  task automatic saturation_bounds();
    table_plan plan;
    int start_cycle;
    int value;
    int counts [2];
    int gains [2];
    int limits [2];
    int count;
    int gain;
    logic [7:0] beyond;
    longint rounded;
    string where;
    int saturated_before;

    for (int round = 0; round < 4; round++) begin
      value = round < 2 ? CLIP_SAMPLE : -CLIP_SAMPLE;
      if (round < 2) begin
        counts = '{16, 15};
        gains = '{2114, 2255};
        limits = '{32767, 32768};
      end else begin
        counts = '{15, 13};
        gains = '{2255, 2602};
        limits = '{-32768, -32769};
      end
      beyond = round % 2 == 0 ? 8'hAA : 8'h55;
      where = $sformatf("limits, sample %0d, beyond on 0x%02h", value, beyond);
      plan = clip_plan('{3});
      for (int j = 0; j < OUTPUTS; j++) begin
        count = counts[beyond[j]];
        gain = gains[beyond[j]];
        rounded = (longint'(count * value) * longint'(gain) + 128) >>> 8;
        check(rounded == longint'(limits[beyond[j]]), $sformatf("bench: %s: output %0d rounds to %0d", where, j, rounded));
        clip_output(plan, 0, j, count, 0, gain);
      end
      clip_line(plan, value, where, start_cycle);
      core_wait(4 * plan.frames() + 40);
      if (round == 3)
        saturation_access(beyond);
      else begin
        saturation_burst('{-1, 8'hFF, -1}, where);
        check(ahb_list[0].rdata === {24'h0, beyond}, $sformatf("%s: SATURATION 0x%08h", where, ahb_list[0].rdata));
        check(ahb_list[2].rdata === 32'h0, $sformatf("%s: SATURATION 0x%08h after the clear", where, ahb_list[2].rdata));
      end
    end

    // Sums saturated inside the partitions at unit gain reach the outputs as 32767 and -32768 and set nothing
    plan = full_scale_plan(6, 3, 1'b0);
    for (int z = 0; z < plan.zones; z++)
      for (int j = 0; j < OUTPUTS; j++)
        plan.gain[z][j] = 12'd256;
    load_plan(plan, "full scale at unit gain");
    commit_line(8'(commit_model.line_count + 1));
    core_wait(60);
    saturated_before = saturated_compared;
    for (int pattern = 1; pattern <= 3; pattern++) begin
      pulse_line_start(2, start_cycle, pattern);
      core_wait(4 * plan.frames() + 40);
    end
    check(saturated_compared - saturated_before >= 24,
          $sformatf("full scale at unit gain: only %0d outputs at 32767 or -32768", saturated_compared - saturated_before));
    saturation_expect(32'h0, "full scale at unit gain");
    reg_write(REG_STATUS, 32'h0000_0300);
    commit_model.underrun = 1'b0;
    commit_model.late_commit = 1'b0;
  endtask

  // A single clip (frame 2 of a three-frame line, its elements in bin 2), read at every hclk edge around it:
  // a read that ends its address phase on the third edge after t sees nothing, one on the fifth sees the bit
  task automatic saturation_latency();
    table_plan plan;
    int start_cycle;
    int clip_edge;
    int operations [$];
    int offset;
    int third;
    int fifth;
    int fourth_set;
    string where;
    third = 0;
    fifth = 0;
    fourth_set = 0;
    for (int round = 0; round < 16; round++) begin
      where = $sformatf("latency round %0d", round);
      plan = clip_plan_all('{3}, 16, 0, 256);
      clip_output(plan, 0, round % 8, 16, 2, 4095);
      saturation_burst('{8'hFF, -1}, where);
      check(ahb_list[1].rdata === 32'h0, $sformatf("%s: SATURATION 0x%08h after the clear", where, ahb_list[1].rdata));
      clip_line(plan, round % 2 == 0 ? CLIP_SAMPLE : -CLIP_SAMPLE, where, start_cycle);
      clip_edge = hclk_edges_by(edge_time(frame_out_edge(start_cycle, 2)));
      operations.delete();
      for (int i = 0; i < 9; i++)
        operations.push_back(-1);
      hclk_wait_edge(clip_edge - 2, where);
      saturation_burst(operations, where);
      foreach (ahb_list[i]) begin
        offset = ahb_list[i].done_edge - 1 - clip_edge;
        if (offset <= 3)
          check(ahb_list[i].rdata === 32'h0, $sformatf("%s: read %0d hclk edges after the clip gives 0x%08h", where,
                                                       offset, ahb_list[i].rdata));
        if (offset >= 5)
          check(ahb_list[i].rdata === 32'(1 << (round % 8)),
                $sformatf("%s: read %0d hclk edges after the clip gives 0x%08h", where, offset, ahb_list[i].rdata));
        third += offset == 3;
        fifth += offset == 5;
        fourth_set += offset == 4 && ahb_list[i].rdata != 0;
      end
      core_wait(4 * plan.frames() + 20);
    end
    $display("SATURATION latency: %0d reads on the third hclk edge after a clip, %0d on the fifth, %0d of 16 set on the fourth",
             third, fifth, fourth_set);
    check(third == 16 && fifth == 16, $sformatf("latency: %0d reads on the third edge and %0d on the fifth, expected 16 each",
                                                third, fifth));
  endtask

  // A clear whose data phase ends on the third, fourth or fifth hclk edge after the last of three clips. On the
  // fourth or fifth the event can arrive in the clear's own cycle, and the bit must then stay set. A read in
  // the cycle after the clear that shows the bit proves that case, since every earlier clip arrived before it.
  task automatic saturation_clear_race();
    table_plan plan;
    int start_cycle;
    int clip_edge;
    int clear_edge;
    int same_cycle;
    int j;
    string where;
    same_cycle = 0;
    saturation_burst('{8'hFF}, "before the clear race");
    for (int round = 0; round < 24; round++) begin
      j = (round * 3) % 8;
      where = $sformatf("clear race round %0d", round);
      plan = clip_plan_all('{3}, 16, 0, 256);
      clip_output(plan, 0, j, 16, 0, 4095);
      clip_line(plan, round % 2 == 0 ? -CLIP_SAMPLE : CLIP_SAMPLE, where, start_cycle);
      clip_edge = hclk_edges_by(edge_time(frame_out_edge(start_cycle, 2)));
      clear_edge = clip_edge + 3 + round % 3;
      hclk_wait_edge(clear_edge - 2, where);
      saturation_burst('{1 << j, -1, -1, -1, -1}, where);
      check(ahb_list[0].done_edge == clear_edge, $sformatf("bench: %s: clear at edge %0d, planned %0d", where,
                                                         ahb_list[0].done_edge, clear_edge));
      if (round % 3 == 1)
        check(ahb_list[2].rdata === 32'(1 << j),
              $sformatf("%s: clear on the fourth edge after the clip, SATURATION 0x%08h on the fifth", where,
                        ahb_list[2].rdata));
      if (round % 3 != 0)
        same_cycle += ahb_list[1].rdata === 32'(1 << j);
      if (round % 3 == 0)
        check(ahb_list[4].rdata === 32'(1 << j),
              $sformatf("%s: clear on the third edge after the clip, SATURATION 0x%08h later", where, ahb_list[4].rdata));
      core_wait(4 * plan.frames() + 20);
      saturation_burst('{8'hFF, -1}, where);
    end
    $display("SATURATION clear race: the clip and the clear in the same hclk cycle in %0d of 16 rounds", same_cycle);
    check(same_cycle > 0, "no clear met a clip in its own hclk cycle");
  endtask

  // Clips in every frame on one output, then on all eight, while the host clears and reads. After every
  // clear the next clip sets the bit again within the latency.
  task automatic saturation_every_frame();
    table_plan plan;
    int start_cycle;
    int last_edge;
    int rounds;
    int mask;
    int operations [$];
    string where;
    for (int pass = 0; pass < 2; pass++) begin
      plan = clip_plan_all('{120, 120}, 16, 0, pass == 0 ? 256 : 4095);
      if (pass == 0)
        clip_output(plan, 0, 5, 16, 0, 4095);
      if (pass == 0)
        clip_output(plan, 1, 5, 16, 0, 4095);
      where = pass == 0 ? "every frame on output 5" : "every frame on all outputs";
      saturation_burst('{8'hFF}, where);
      clip_line(plan, pass == 0 ? -CLIP_SAMPLE : CLIP_SAMPLE, where, start_cycle);
      last_edge = frame_out_edge(start_cycle, plan.frames() - 1);
      core_wait_until(frame_out_edge(start_cycle, 0) + random_range(0, 3));
      rounds = 0;
      while (cycle < last_edge - 24) begin
        mask = pass == 0 ? 32'h20 : random_range(1, 255);
        operations = '{mask, -1, -1, -1, -1, -1, -1};
        saturation_burst(operations, where);
        check(ahb_list[6].rdata === (pass == 0 ? 32'h20 : 32'hFF),
              $sformatf("%s: SATURATION 0x%08h six cycles after clearing 0x%02h", where, ahb_list[6].rdata, mask));
        rounds++;
        if (random_range(0, 1) == 1)
          core_wait(random_range(1, 6));
      end
      core_wait(4 * plan.frames() + 40);
      saturation_expect(pass == 0 ? 32'h20 : 32'hFF, {where, ", end"});
      $display("SATURATION %s: %0d clears, each set again", where, rounds);
      check(rounds >= 30, $sformatf("%s: only %0d clears in the line", where, rounds));
    end
    saturation_burst('{8'hFF, -1}, "after every-frame clips");
  endtask

  // hresetn in mid-line with every flag set and clips in flight. The line has clips on every output in zone 0
  // and one more on output j in frame 5, which leaves the time-gain on core edge k after the release.
  task automatic saturation_fabric_reset();
    table_plan plan;
    int start_cycle;
    int j;
    int k;
    int late_edge;
    int seen [6];
    realtime release_time;
    realtime assert_time;
    realtime low;
    realtime high;
    bit found;
    string where;
    seen = '{0, 0, 0, 0, 0, 0};
    for (int round = 0; round < 40; round++) begin
      if (seen[1] > 0 && seen[2] > 0 && seen[3] > 0 && seen[4] > 0 && seen[5] > 0 && round >= 10)
        break;
      j = round % 8;
      where = $sformatf("fabric reset round %0d", round);
      plan = clip_plan_all('{3, 3}, 16, 0, 4095);
      for (int output_index = 0; output_index < OUTPUTS; output_index++)
        clip_output(plan, 1, output_index, 16, 2, output_index == j ? 4095 : 0);
      clip_line(plan, round % 2 == 0 ? CLIP_SAMPLE : -CLIP_SAMPLE, where, start_cycle);
      core_wait(4 * plan.frames() + 40);
      saturation_expect(32'hFF, {where, ", first line"});

      // The same tables again, with hresetn released 1 to 12 ns after an hclk edge, where the AHB inputs may change
      pulse_line_start(2, start_cycle, ADC_FIXED);
      check(last_outcome == LINE_CURRENT, $sformatf("bench: %s: the second line did not run", where));
      late_edge = frame_out_edge(start_cycle, 5);
      found = 1'b0;
      for (int n = 0; n < 5 && !found; n++) begin
        k = 1 + (round + n) % 5;
        low = edge_time(late_edge - k) + 1.0;
        high = edge_time(late_edge - k + 1) - 1.0;
        for (release_time = low; release_time <= high && !found; release_time += 0.25)
          if (release_time - hclk_edge_time(hclk_edges_by(release_time)) >= 1.0 &&
              release_time - hclk_edge_time(hclk_edges_by(release_time)) <= 12.0)
            found = 1'b1;
      end
      if (!found) begin
        core_wait(4 * plan.frames() + 40);
        continue;
      end
      release_time -= 0.25;
      assert_time = release_time - 150.3;
      #(assert_time - $realtime);
      hresetn = 1'b0;
      commit_model.fabric_reset();
      #(release_time - $realtime);
      hresetn = 1'b1;
      saturation_expect(32'h0, $sformatf("%s, first cycle after hresetn", where));
      core_wait_until(late_edge + 20);
      saturation_burst('{-1}, where);
      if (k <= 2)
        check(ahb_list[0].rdata === 32'h0, $sformatf("%s: clip on core edge %0d after the release flagged, SATURATION 0x%08h",
                                                     where, k, ahb_list[0].rdata));
      else if (k >= 4)
        check(ahb_list[0].rdata === 32'(1 << j),
              $sformatf("%s: clip on core edge %0d after the release, SATURATION 0x%08h", where, k, ahb_list[0].rdata));
      else
        check(ahb_list[0].rdata === 32'h0 || ahb_list[0].rdata === 32'(1 << j),
              $sformatf("%s: clip on core edge 3 after the release, SATURATION 0x%08h", where, ahb_list[0].rdata));
      if (k == 3)
        $display("%s: the clip on core edge 3 after the release is %s", where, ahb_list[0].rdata != 0 ? "flagged" : "not flagged");
      seen[k]++;
      wait_ready(where);
      saturation_burst('{8'hFF}, where);
    end
    $display("SATURATION after hresetn: clips on core edges 1 to 5 after the release met %0d, %0d, %0d, %0d and %0d times",
             seen[1], seen[2], seen[3], seen[4], seen[5]);
    check(seen[1] > 0 && seen[2] > 0 && seen[4] > 0 && seen[5] > 0,
          "hresetn releases did not reach core edges 1, 2, 4 and 5 before a clip");
  endtask

  // Core reset (core_rst_n, or ref_rst_n through the PLL) in mid-line. Before it, outputs 0 to 3 are flagged,
  // outputs 4 and 5 clipped once since the last core reset and were cleared, so their toggles are high, and
  // outputs 6 and 7 clip in every frame. The flags are kept and can be cleared during the reset, the reset
  // sets none, and clips after it are flagged again.
  task automatic saturation_core_side_reset(bit reference, int round);
    table_plan plan;
    int start_cycle;
    int first_edge;
    string where;
    where = $sformatf("%s round %0d", reference ? "ref_rst_n" : "core_rst_n", round);

    // Toggles from 0
    core_rst_n = 1'b0;
    core_reset_begin();
    #(120.0);
    core_rst_n = 1'b1;
    wait_ready(where);
    core_state = CORE_RUNNING;
    saturation_burst('{8'hFF, -1}, where);
    check(ahb_list[1].rdata === 32'h0, $sformatf("%s: SATURATION 0x%08h at the start", where, ahb_list[1].rdata));

    plan = clip_plan('{3});
    for (int j = 0; j < OUTPUTS; j++)
      clip_output(plan, 0, j, 16, j < 4 ? 0 : 2, j < 6 ? 4095 : 0);
    clip_line(plan, CLIP_SAMPLE, {where, ", flags"}, start_cycle);
    core_wait(4 * plan.frames() + 40);
    saturation_burst('{-1, 8'h30, -1}, where);
    check(ahb_list[0].rdata === 32'h3F && ahb_list[2].rdata === 32'h0F,
          $sformatf("%s: SATURATION 0x%08h, then 0x%08h after clearing bits 5 and 4", where, ahb_list[0].rdata,
                    ahb_list[2].rdata));

    plan = clip_plan('{40, 40});
    for (int z = 0; z < 2; z++)
      for (int j = 0; j < OUTPUTS; j++)
        clip_output(plan, z, j, 16, 0, j >= 6 ? 4095 : 0);
    clip_line(plan, -CLIP_SAMPLE, {where, ", in flight"}, start_cycle);
    first_edge = frame_out_edge(start_cycle, 0);
    core_wait_until(first_edge + 20 + 4 * round + random_range(0, 3));
    if (round % 2 == 1)
      saturation_burst('{8'hC0, -1}, where);
    #(random_range(0, 50) * 0.25);

    if (reference) begin
      ref_rst_n = 1'b0;
      core_state = CORE_UNKNOWN;
      drop_lines();
      #(160.0);
    end else begin
      core_rst_n = 1'b0;
      core_reset_begin();
      #(60.0);
    end
    saturation_burst('{-1, 8'h01, -1}, {where, ", during the reset"});
    check(ahb_list[0].rdata[5:0] === 6'h0F && ahb_list[2].rdata[5:0] === 6'h0E,
          $sformatf("%s: during the reset SATURATION 0x%08h, then 0x%08h after clearing bit 0", where,
                    ahb_list[0].rdata, ahb_list[2].rdata));
    @(posedge hclk);
    #1;
    if (reference)
      ref_rst_n = 1'b1;
    else
      core_rst_n = 1'b1;
    saturation_burst('{-1}, {where, ", first cycle after the release"});
    check(ahb_list[0].rdata[5:0] === 6'h0E,
          $sformatf("%s: SATURATION 0x%08h in the first cycle after the release", where, ahb_list[0].rdata));
    wait_ready(where);
    if (reference)
      commit_model.core_reset();
    core_state = CORE_RUNNING;
    core_wait(20);
    saturation_burst('{-1}, {where, ", after the release"});
    check(ahb_list[0].rdata[5:0] === 6'h0E,
          $sformatf("%s: SATURATION 0x%08h after the reset", where, ahb_list[0].rdata));

    // Clips after the reset are flagged on every output
    saturation_burst('{8'hFF, -1}, where);
    check(ahb_list[1].rdata === 32'h0, $sformatf("%s: SATURATION 0x%08h after the clear", where, ahb_list[1].rdata));
    plan = clip_plan_all('{3}, 16, 2, 4095);
    clip_line(plan, round % 2 == 0 ? CLIP_SAMPLE : -CLIP_SAMPLE, {where, ", after"}, start_cycle);
    core_wait(4 * plan.frames() + 40);
    saturation_burst('{-1, 8'hFF}, {where, ", after"});
    check(ahb_list[0].rdata === 32'hFF, $sformatf("%s: SATURATION 0x%08h for clips after the reset", where,
                                                 ahb_list[0].rdata));
  endtask

  task automatic test_saturation();
    saturation_burst('{8'hFF, -1}, "after the long zone");
    saturation_each_output();
    saturation_bounds();
    saturation_latency();
    saturation_clear_race();
    saturation_every_frame();
    saturation_fabric_reset();
    for (int round = 0; round < 6; round++)
      saturation_core_side_reset(round >= 4, round % 4);
    $display("SATURATION: %0d reads checked against %0d clipped frames and %0d clears", clip_reads, clip_events.size(),
             clip_clears.size());
    closing_line("after the saturation tests");
  endtask

  // The saturation test runs in a process of its own, which keeps the main process small to compile
  bit saturation_go;
  bit saturation_done;

  initial begin
    saturation_go = 1'b0;
    saturation_done = 1'b0;
    wait (saturation_go);
    test_saturation();
    saturation_done = 1'b1;
  end

  // Counts that show that the forwarded-clock and line start checks met what each test is for
  function automatic void check_coverage();
    check(forward_running_edges > 0 && line_starts_checked > 0 && sample_starts_checked > 0,
          $sformatf("checked only %0d forwarded core edges, %0d line starts and %0d ADC starts", forward_running_edges,
                    line_starts_checked, sample_starts_checked));
    if (test_name inside {"reset_core", "reset_waits", "reset_all", "reset_pll_wait", "forwarded_clocks", "lock_pulse"})
      check(forward_core_reset_edges > 0, "no forwarded clock edge was checked with core_rst_n asserted");
    if (test_name inside {"reset_fabric", "reset_all", "reset_pll_wait", "forwarded_clocks"})
      check(forward_fabric_reset_edges > 0, "no forwarded clock edge was checked with hresetn asserted");
    if (test_name inside {"reset_ref", "reset_all", "reset_pll_wait", "forwarded_clocks"})
      check(forward_stopped_edges > 0 && forward_restarts > 0,
            $sformatf("forwarded clocks: %0d stopped core edges and %0d restarts after a loss of lock",
                      forward_stopped_edges, forward_restarts));
    if (test_name inside {"reset_all", "reset_pll_wait", "forwarded_clocks"})
      check(forward_test_mode_samples > 0, "forwarded clocks were not sampled in test mode");
  endfunction

  // ---------------------------------------------------------------------------------------------
  // Main

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    trace = $test$plusargs("trace");
    errors = 0;
    checks = 0;
    outputs_compared = 0;
    saturated_compared = 0;
    random = new(hash32(32'(seed) ^ 32'h5EED_0000));
    adc_seed = hash32(32'(seed) + 32'd17);
    adc_pattern = 3'd0;
    adc_fixed = '0;
    background_stop = 1'b0;
    background_running = 1'b0;
    $display("test %s, seed %0d", test_name, seed);

    power_up();
    case (test_name)
      "workload": test_workload();
      "tables": test_tables();
      "zones": test_zones();
      "ahb": test_ahb();
      "line_start": test_line_start();
      "reset_core": test_reset_core();
      "reset_fabric": test_reset_fabric();
      "reset_ref": test_reset_ref();
      "reset_all": test_reset_all();
      "reset_waits": test_reset_waits();
      // The sign-off configuration takes at most twelve runs, so this run
      // also carries the forwarded clocks' test.
      "reset_pll_wait": begin
        test_reset_pll_wait();
        test_forwarded_clocks();
      end
      "long_zone": test_long_zone();
      // Twelve runs at most, so the saturation run also carries the long zone
      "saturation": begin
        test_long_zone();
        saturation_go = 1'b1;
        wait (saturation_done);
      end
      "forwarded_clocks": test_forwarded_clocks();
      // Twelve runs at most, so the loss-of-lock run also carries the core resets on waiting transfers, which
      // must start from power-up
      "lock_pulse": begin
        test_reset_waits();
        lock_pulse_go = 1'b1;
        wait (lock_pulse_done);
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    core_wait(40);
    check_coverage();
    $display("forwarded clocks: %0d core edges running (%0d in core reset, %0d in fabric reset), %0d stopped after a loss of lock, %0d restarts, %0d test-mode samples",
             forward_running_edges, forward_core_reset_edges, forward_fabric_reset_edges, forward_stopped_edges,
             forward_restarts, forward_test_mode_samples);
    $display("line starts taken at their predicted edge: %0d, ADC starts at theirs: %0d", line_starts_checked,
             sample_starts_checked);

    $display("%0d checks, %0d frames compared (%0d saturated sums), %0d lines accepted, %0d edges ignored, %0d errors, %0.1f us",
             checks, outputs_compared, saturated_compared, lines_accepted, lines_ignored, errors, $realtime / 1000.0);
    if (errors == 0 && outputs_compared > 0)
      $display("BENCH PASS");
    else if (errors == 0)
      $display("BENCH FAIL: no output was compared");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #(WATCHDOG_NS);
    $display("BENCH FAIL: watchdog at %0.1f us in test %s", $realtime / 1000.0, test_name);
    $finish;
  end

endmodule
