// Gubbio-MBF receive micro-beamformer: four slices, table path, time-gain and PLL.
module gubbio_mbf (
  input  logic [79:0] adc0_data,
  input  logic [79:0] adc1_data,
  input  logic [79:0] adc2_data,
  input  logic [79:0] adc3_data,
  output logic        sample_clk0,
  output logic        sample_clk1,
  output logic        sample_clk2,
  output logic        sample_clk3,
  output logic        sample_start0,
  output logic        sample_start1,
  output logic        sample_start2,
  output logic        sample_start3,
  output logic [15:0] sum0_data,
  output logic [15:0] sum1_data,
  output logic [15:0] sum2_data,
  output logic [15:0] sum3_data,
  output logic [15:0] sum4_data,
  output logic [15:0] sum5_data,
  output logic [15:0] sum6_data,
  output logic [15:0] sum7_data,
  output logic        sum_valid,
  output logic        serial_clk,
  input  logic        line_start,
  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        core_rst_n,
  input  logic        ref_clk,
  input  logic        ref_rst_n,
  input  logic        test_clk,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [9:0]  scan_in,
  output logic [9:0]  scan_out
);

  // BINS of mbf_slice as instantiated, reported in ID
  localparam int SLICE_BINS = 14;
  localparam int COMMAND_WIDTH = 49;

  // clocks and resets
  logic core_clk;
  logic host_clk;
  logic ref_ctrl_clk;
  logic host_reset_n;
  logic core_reset_n;
  logic ref_reset_n;
  logic core_down_host;
  logic ref_down_host;
  logic host_down_core;
  logic host_down_ref;
  logic forward_enable;

  // PLL
  logic       pll_clk;
  logic       pll_lock;
  logic       pll_en;
  logic [2:0] cp_trim;
  logic [1:0] vco_band;
  logic       pll_write;
  logic [5:0] pll_write_value;
  logic       pll_busy;
  logic [5:0] pll_value;
  logic       pll_lock_status;

  // table commands
  logic                     fifo_push;
  logic [2:0]               fifo_free;
  logic [1:0]               push_kind;
  logic [2:0]               push_target;
  logic [7:0]               push_index;
  logic [3:0]               push_mask;
  logic [31:0]              push_data;
  logic [COMMAND_WIDTH-1:0] push_entry;
  logic [COMMAND_WIDTH-1:0] command_entry;
  logic                     command_valid;
  logic                     command_pop;
  logic [1:0]               command_kind;
  logic [2:0]               command_target;
  logic [7:0]               command_index;
  logic [3:0]               command_mask;
  logic [31:0]              command_data;

  // responses and status
  logic        read_done_core;
  logic [31:0] read_data_core;
  logic        read_valid;
  logic [31:0] read_data;
  logic        commit_done_core;
  logic        underrun_core;
  logic        late_commit_core;
  logic        tables_valid_core;
  logic [15:0] line_count_core;
  logic        commit_done;
  logic        underrun;
  logic        late_commit;
  logic        tables_valid;
  logic [15:0] line_count;
  logic [7:0]  clip;
  logic        commit_strobe;
  logic [7:0]  commit_tag;

  // table port 0
  logic [3:0]  slice_write;
  logic [3:0]  slice_read;
  logic [8:0]  table_addr;
  logic [31:0] table_wdata;
  logic [3:0]  table_wmask;
  logic        zone_load_enable;
  logic        zone_load_write;
  logic [31:0] zone_load_rdata;
  logic [31:0] slice_rdata [4];
  logic        next_half;

  // line start and ADC start
  logic        line_start_ref;
  logic        seq_sample_start;
  logic        sample_start_port;

  // sequencing and fetch
  logic [1:0]  seq_phase;
  logic        seq_frame_valid;
  logic        seq_line_first;
  logic        seq_zone_switch;
  logic        fetch_start;
  logic [4:0]  fetch_zone;
  logic        fetch_half;
  logic        fetch_en;
  logic [8:0]  fetch_addr;
  logic        zone_fetch_enable;
  logic [7:0]  zone_fetch_addr;
  logic [31:0] zone_fetch_rdata;
  logic [95:0] next_gains;
  logic [15:0] next_length;

  // sums
  logic [7:0][15:0] slice_sums;
  logic [3:0]       slice_valid;
  logic [3:0]       slice_zone_start;
  logic [7:0][15:0] transport_sums;
  logic             transport_valid;
  logic             transport_zone_start;
  logic [7:0][15:0] scaled;
  logic             scaled_valid;
  logic [7:0]       clip_core;
  logic [7:0][15:0] out_sums;

  // clocks, resets and PLL
  clk_rst u_clk_rst (
    .pll_clk       (pll_clk),
    .hclk          (hclk),
    .ref_clk       (ref_clk),
    .test_clk      (test_clk),
    .test_mode     (test_mode),
    .hresetn       (hresetn),
    .core_rst_n    (core_rst_n),
    .ref_rst_n     (ref_rst_n),
    .pll_lock      (pll_lock),
    .core_clk      (core_clk),
    .host_clk      (host_clk),
    .ref_ctrl_clk  (ref_ctrl_clk),
    .host_reset_n  (host_reset_n),
    .core_reset_n  (core_reset_n),
    .ref_reset_n   (ref_reset_n),
    .core_down_host(core_down_host),
    .ref_down_host (ref_down_host),
    .host_down_core(host_down_core),
    .host_down_ref (host_down_ref),
    .forward_enable(forward_enable)
  );

  // Forwarded clocks. The flow hangs each ADC group's gate on the clock
  // tree branch of its slice and the serializer's on the trunk, and sets
  // their arrival at the pins against the registers that they serve.
  mbf_clock_forward u_sample_clk_gate0 (
    .clk          (core_clk),
    .enable       (forward_enable),
    .forwarded_clk(sample_clk0)
  );

  mbf_clock_forward u_sample_clk_gate1 (
    .clk          (core_clk),
    .enable       (forward_enable),
    .forwarded_clk(sample_clk1)
  );

  mbf_clock_forward u_sample_clk_gate2 (
    .clk          (core_clk),
    .enable       (forward_enable),
    .forwarded_clk(sample_clk2)
  );

  mbf_clock_forward u_sample_clk_gate3 (
    .clk          (core_clk),
    .enable       (forward_enable),
    .forwarded_clk(sample_clk3)
  );

  mbf_clock_forward u_serial_clk_gate (
    .clk          (core_clk),
    .enable       (forward_enable),
    .forwarded_clk(serial_clk)
  );

  // line_start, launched by the host on ref_clk, is registered on ref_clk
  // at the north edge. A reference reset clears it, which can only end a
  // pulse, never start one.
  always_ff @(posedge ref_ctrl_clk or negedge ref_reset_n) begin
    if (!ref_reset_n) begin
      line_start_ref <= 1'b0;
    end else begin
      line_start_ref <= line_start;
    end
  end

  gubbio_pll u_pll (
    .ref_clk (ref_clk),
    .pll_en  (pll_en),
    .cp_trim (cp_trim),
    .vco_band(vco_band),
    .clk_out (pll_clk),
    .lock    (pll_lock)
  );

  pll_ctrl u_pll_ctrl (
    .host_clk   (host_clk),
    .host_rst_n (host_reset_n),
    .ref_down   (ref_down_host),
    .write      (pll_write),
    .write_value(pll_write_value),
    .busy       (pll_busy),
    .value      (pll_value),
    .lock_status(pll_lock_status),
    .ref_clk    (ref_ctrl_clk),
    .ref_rst_n  (ref_reset_n),
    .host_down  (host_down_ref),
    .test_mode  (test_mode),
    .pll_lock   (pll_lock),
    .pll_en     (pll_en),
    .cp_trim    (cp_trim),
    .vco_band   (vco_band)
  );

  // bus side
  ahb_slave #(
    .BINS(SLICE_BINS)
  ) u_ahb_slave (
    .clk            (host_clk),
    .rst_n          (host_reset_n),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hresp      (ahb_hresp),
    .core_down      (core_down_host),
    .fifo_free      (fifo_free),
    .fifo_push      (fifo_push),
    .command_kind   (push_kind),
    .command_target (push_target),
    .command_index  (push_index),
    .command_mask   (push_mask),
    .command_data   (push_data),
    .read_valid     (read_valid),
    .read_data      (read_data),
    .commit_done    (commit_done),
    .underrun       (underrun),
    .late_commit    (late_commit),
    .tables_valid   (tables_valid),
    .line_count     (line_count),
    .clip           (clip),
    .pll_down       (ref_down_host),
    .pll_busy       (pll_busy),
    .pll_lock       (pll_lock_status),
    .pll_value      (pll_value),
    .pll_write      (pll_write),
    .pll_write_value(pll_write_value)
  );

  assign push_entry = {push_kind, push_target, push_index, push_mask, push_data};

  cmd_fifo #(
    .WIDTH(COMMAND_WIDTH)
  ) u_cmd_fifo (
    .host_clk  (host_clk),
    .host_rst_n(host_reset_n),
    .core_down (core_down_host),
    .push      (fifo_push),
    .push_entry(push_entry),
    .free      (fifo_free),
    .core_clk  (core_clk),
    .core_rst_n(core_reset_n),
    .host_down (host_down_core),
    .pop       (command_pop),
    .valid     (command_valid),
    .entry     (command_entry)
  );

  assign {command_kind, command_target, command_index, command_mask, command_data} = command_entry;

  rsp_sync u_rsp_sync (
    .core_clk         (core_clk),
    .core_rst_n       (core_reset_n),
    .host_down        (host_down_core),
    .read_done_core   (read_done_core),
    .read_data_core   (read_data_core),
    .commit_done_core (commit_done_core),
    .underrun_core    (underrun_core),
    .late_commit_core (late_commit_core),
    .tables_valid_core(tables_valid_core),
    .line_count_core  (line_count_core),
    .clip_core        (clip_core),
    .host_clk         (host_clk),
    .host_rst_n       (host_reset_n),
    .core_down        (core_down_host),
    .read_valid       (read_valid),
    .read_data        (read_data),
    .commit_done      (commit_done),
    .underrun         (underrun),
    .late_commit      (late_commit),
    .tables_valid     (tables_valid),
    .line_count       (line_count),
    .clip             (clip)
  );

  // core side of the tables
  table_loader u_table_loader (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .command_valid (command_valid),
    .command_kind  (command_kind),
    .command_target(command_target),
    .command_index (command_index),
    .command_mask  (command_mask),
    .command_data  (command_data),
    .command_pop   (command_pop),
    .next_half     (next_half),
    .slice_write   (slice_write),
    .slice_read    (slice_read),
    .table_addr    (table_addr),
    .table_wdata   (table_wdata),
    .table_wmask   (table_wmask),
    .zone_enable   (zone_load_enable),
    .zone_write    (zone_load_write),
    .slice0_rdata  (slice_rdata[0]),
    .slice1_rdata  (slice_rdata[1]),
    .slice2_rdata  (slice_rdata[2]),
    .slice3_rdata  (slice_rdata[3]),
    .zone_rdata    (zone_load_rdata),
    .read_done     (read_done_core),
    .read_data     (read_data_core),
    .commit_strobe (commit_strobe),
    .commit_tag    (commit_tag)
  );

  zone_seq u_zone_seq (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .host_down      (host_down_core),
    .line_start     (line_start_ref),
    .commit_strobe  (commit_strobe),
    .commit_tag_in  (commit_tag),
    .next_length    (next_length),
    .seq_phase      (seq_phase),
    .seq_frame_valid(seq_frame_valid),
    .seq_line_first (seq_line_first),
    .seq_zone_switch(seq_zone_switch),
    .fetch_start    (fetch_start),
    .fetch_zone     (fetch_zone),
    .fetch_half     (fetch_half),
    .next_half      (next_half),
    .tables_valid   (tables_valid_core),
    .line_count     (line_count_core),
    .commit_done    (commit_done_core),
    .underrun       (underrun_core),
    .late_commit    (late_commit_core),
    .sample_start   (seq_sample_start)
  );

  // The port register of sample_start0 to sample_start3, timed against each
  // group's sample_clk. Synthesis would merge four equal registers into one,
  // so there is one, and the flow buffers its four nets to the south pins.
  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      sample_start_port <= 1'b0;
    end else begin
      sample_start_port <= seq_sample_start;
    end
  end

  assign sample_start0 = sample_start_port;
  assign sample_start1 = sample_start_port;
  assign sample_start2 = sample_start_port;
  assign sample_start3 = sample_start_port;

  table_fetch u_table_fetch (
    .clk        (core_clk),
    .rst_n      (core_reset_n),
    .start      (fetch_start),
    .start_zone (fetch_zone),
    .start_half (fetch_half),
    .fetch_en   (fetch_en),
    .fetch_addr (fetch_addr),
    .zone_enable(zone_fetch_enable),
    .zone_addr  (zone_fetch_addr),
    .zone_rdata (zone_fetch_rdata),
    .next_gains (next_gains),
    .next_length(next_length)
  );

  mbf_sram256x32 u_zone_ram (
    .clk             (core_clk),
    .port0_enable    (zone_load_enable),
    .port0_write     (zone_load_write),
    .port0_mask      (table_wmask),
    .port0_addr      ({table_addr[8], table_addr[6:0]}),
    .port0_write_data(table_wdata),
    .port0_read_data (zone_load_rdata),
    .port1_enable    (zone_fetch_enable),
    .port1_addr      (zone_fetch_addr),
    .port1_read_data (zone_fetch_rdata)
  );

  // slices
  mbf_slice u_slice0 (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .adc_data       (adc0_data),
    .seq_phase      (seq_phase),
    .seq_frame_valid(seq_frame_valid),
    .seq_line_first (seq_line_first),
    .seq_zone_switch(seq_zone_switch),
    .fetch_en       (fetch_en),
    .fetch_addr     (fetch_addr),
    .tbl_we         (slice_write[0]),
    .tbl_re         (slice_read[0]),
    .tbl_addr       (table_addr),
    .tbl_wdata      (table_wdata),
    .tbl_wmask      (table_wmask),
    .tbl_rdata      (slice_rdata[0]),
    .sum_a          (slice_sums[0]),
    .sum_b          (slice_sums[1]),
    .sum_valid      (slice_valid[0]),
    .sum_zone_start (slice_zone_start[0]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[3:2]),
    .scan_out       (scan_out[3:2])
  );

  mbf_slice u_slice1 (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .adc_data       (adc1_data),
    .seq_phase      (seq_phase),
    .seq_frame_valid(seq_frame_valid),
    .seq_line_first (seq_line_first),
    .seq_zone_switch(seq_zone_switch),
    .fetch_en       (fetch_en),
    .fetch_addr     (fetch_addr),
    .tbl_we         (slice_write[1]),
    .tbl_re         (slice_read[1]),
    .tbl_addr       (table_addr),
    .tbl_wdata      (table_wdata),
    .tbl_wmask      (table_wmask),
    .tbl_rdata      (slice_rdata[1]),
    .sum_a          (slice_sums[2]),
    .sum_b          (slice_sums[3]),
    .sum_valid      (slice_valid[1]),
    .sum_zone_start (slice_zone_start[1]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[5:4]),
    .scan_out       (scan_out[5:4])
  );

  mbf_slice u_slice2 (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .adc_data       (adc2_data),
    .seq_phase      (seq_phase),
    .seq_frame_valid(seq_frame_valid),
    .seq_line_first (seq_line_first),
    .seq_zone_switch(seq_zone_switch),
    .fetch_en       (fetch_en),
    .fetch_addr     (fetch_addr),
    .tbl_we         (slice_write[2]),
    .tbl_re         (slice_read[2]),
    .tbl_addr       (table_addr),
    .tbl_wdata      (table_wdata),
    .tbl_wmask      (table_wmask),
    .tbl_rdata      (slice_rdata[2]),
    .sum_a          (slice_sums[4]),
    .sum_b          (slice_sums[5]),
    .sum_valid      (slice_valid[2]),
    .sum_zone_start (slice_zone_start[2]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[7:6]),
    .scan_out       (scan_out[7:6])
  );

  mbf_slice u_slice3 (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .adc_data       (adc3_data),
    .seq_phase      (seq_phase),
    .seq_frame_valid(seq_frame_valid),
    .seq_line_first (seq_line_first),
    .seq_zone_switch(seq_zone_switch),
    .fetch_en       (fetch_en),
    .fetch_addr     (fetch_addr),
    .tbl_we         (slice_write[3]),
    .tbl_re         (slice_read[3]),
    .tbl_addr       (table_addr),
    .tbl_wdata      (table_wdata),
    .tbl_wmask      (table_wmask),
    .tbl_rdata      (slice_rdata[3]),
    .sum_a          (slice_sums[6]),
    .sum_b          (slice_sums[7]),
    .sum_valid      (slice_valid[3]),
    .sum_zone_start (slice_zone_start[3]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[9:8]),
    .scan_out       (scan_out[9:8])
  );

  // sums and time-gain
  out_stage u_out_stage (
    .clk                 (core_clk),
    .rst_n               (core_reset_n),
    .slice_sums          (slice_sums),
    .slice_valid         (slice_valid[0]),
    .slice_zone_start    (slice_zone_start[0]),
    .transport_sums      (transport_sums),
    .transport_valid     (transport_valid),
    .transport_zone_start(transport_zone_start),
    .scaled              (scaled),
    .scaled_valid        (scaled_valid),
    .out_sums            (out_sums),
    .out_valid           (sum_valid)
  );

  tgc u_tgc (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .zone_switch (seq_zone_switch && seq_phase == 2'd0),
    .next_gains  (next_gains),
    .zone_start  (transport_zone_start),
    .sums        (transport_sums),
    .sums_valid  (transport_valid),
    .scaled      (scaled),
    .scaled_valid(scaled_valid),
    .clipped     (clip_core)
  );

  assign sum0_data = out_sums[0];
  assign sum1_data = out_sums[1];
  assign sum2_data = out_sums[2];
  assign sum3_data = out_sums[3];
  assign sum4_data = out_sums[4];
  assign sum5_data = out_sums[5];
  assign sum6_data = out_sums[6];
  assign sum7_data = out_sums[7];

  // The top's two chains are inserted by the flow, which drives these bits.
  assign scan_out[1:0] = 2'b00;

endmodule
