`timescale 1ns / 1ps
// Scan shift check of the stitched gubbio_mbf netlist in Icarus
module scan_tb;

  localparam int CHAINS = 10;
  localparam realtime TEST_PERIOD = 40.0;
  localparam realtime HCLK_PERIOD = 25.0;
  localparam realtime REF_PERIOD = 50.0;
  // bits compared after the longest chain has filled
  localparam int CHECKED_BITS = 256;
  localparam int MAX_CYCLES = 8192;

  // ports
  logic [79:0] adc0_data;
  logic [79:0] adc1_data;
  logic [79:0] adc2_data;
  logic [79:0] adc3_data;
  logic        sample_clk0;
  logic        sample_clk1;
  logic        sample_clk2;
  logic        sample_clk3;
  logic        sample_start0;
  logic        sample_start1;
  logic        sample_start2;
  logic        sample_start3;
  logic [15:0] sum0_data;
  logic [15:0] sum1_data;
  logic [15:0] sum2_data;
  logic [15:0] sum3_data;
  logic [15:0] sum4_data;
  logic [15:0] sum5_data;
  logic [15:0] sum6_data;
  logic [15:0] sum7_data;
  logic        sum_valid;
  logic        serial_clk;
  logic        line_start;
  logic        ahb_hsel;
  logic [15:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic        ahb_hresp;
  logic        hclk;
  logic        hresetn;
  logic        core_rst_n;
  logic        ref_clk;
  logic        ref_rst_n;
  logic        test_clk;
  logic        test_mode;
  logic        scan_en;
  logic [9:0]  scan_in;
  logic [9:0]  scan_out;

  gubbio_mbf dut (.*);

  // expected lengths, from the run script
  int length [CHAINS];
  int longest;
  int cycles;

  initial begin
    int value;

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value) || value < 1) begin
        $display("scan_sim: FAIL no length for chain %0d", chain);
        $finish;
      end
      length[chain] = value;
      longest = value > longest ? value : longest;
    end
    cycles = longest + CHECKED_BITS;
    if (cycles > MAX_CYCLES) begin
      $display("scan_sim: FAIL %0d cycles are more than the bench holds", cycles);
      $finish;
    end
  end

  // The fabric and reference clocks keep running while the chains shift,
  // unrelated to the test clock.
  initial begin
    hclk = 1'b0;
    #4.1;
    forever #(HCLK_PERIOD / 2) hclk = ~hclk;
  end

  initial begin
    ref_clk = 1'b0;
    #7.3;
    forever #(REF_PERIOD / 2) ref_clk = ~ref_clk;
  end

  logic test_clock_on = 1'b0;

  initial begin
    test_clk = 1'b0;
    wait (test_clock_on);
    forever #(TEST_PERIOD / 2) test_clk = ~test_clk;
  end

  // PLL activity during the shift
  int  pll_edges = 0;
  int  lock_rises = 0;
  int  lock_falls = 0;
  logic shifting = 1'b0;

  always @(posedge dut.u_pll.clk_out) begin
    if (shifting) begin
      pll_edges++;
    end
  end

  always @(dut.u_pll.lock) begin
    if (shifting && dut.u_pll.lock === 1'b1) begin
      lock_rises++;
    end
    if (shifting && dut.u_pll.lock === 1'b0) begin
      lock_falls++;
    end
  end

  // The forwarded clocks must stay low in test mode, while the PLL locks and test_clk runs. They are
  // sampled at every test_clk edge and at every change of their own.
  wire [4:0] forwarded = {serial_clk, sample_clk3, sample_clk2, sample_clk1, sample_clk0};
  int       forward_samples = 0;
  int       forward_test_edges = 0;
  int       forward_high = 0;
  realtime  forward_first_high = 0.0;

  always @(test_clk) begin
    if (test_mode === 1'b1 && shifting) begin
      forward_test_edges++;
    end
  end

  always @(test_clk or forwarded) begin
    if (test_mode === 1'b1) begin
      forward_samples++;
      if (forwarded !== 5'b00000) begin
        if (forward_high == 0) begin
          forward_first_high = $realtime;
          $display("scan_sim: %0.3f ns  forwarded clocks (serial_clk, sample_clk3..0) are %b in test mode",
                   $realtime, forwarded);
        end
        forward_high++;
      end
    end
  end

  // Pattern: one xorshift stream per chain
  logic [MAX_CYCLES-1:0] pattern [CHAINS];
  logic [MAX_CYCLES-1:0] observed [CHAINS];

  initial begin
    logic [31:0] state;

    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h9E37_79B9 ^ (32'h0101_0101 * (chain + 1));
      for (int bit_index = 0; bit_index < MAX_CYCLES; bit_index++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[chain][bit_index] = state[31];
      end
    end
  end

  // Length at which the last CHECKED_BITS samples of a chain match the
  // pattern, or 0 if none does
  function automatic int measured_length(input int chain);
    int agrees;

    for (int delay = 1; delay <= cycles - CHECKED_BITS + 1; delay++) begin
      agrees = 1;
      for (int sample = cycles - CHECKED_BITS; sample < cycles && agrees; sample++) begin
        if (observed[chain][sample] !== pattern[chain][sample - delay + 1]) begin
          agrees = 0;
        end
      end
      if (agrees) begin
        return delay;
      end
    end
    return 0;
  endfunction

  initial begin
    int failed;
    int unknown;
    int wrong;
    int first_wrong;
    logic value;
    logic expected;

    // Shift mode is entered with every reset asserted. The PLL is forced on
    // at its pins, where test mode holds it off, so that it locks, loses
    // lock and locks again while the chains shift.
    test_mode = 1'b0;
    scan_en = 1'b0;
    hresetn = 1'b0;
    core_rst_n = 1'b0;
    ref_rst_n = 1'b0;
    scan_in = '0;
    adc0_data = '0;
    adc1_data = '0;
    adc2_data = '0;
    adc3_data = '0;
    line_start = 1'b0;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = '0;
    ahb_hwrite = 1'b0;
    ahb_hsize = '0;
    ahb_hwdata = '0;
    ahb_hready = 1'b1;
    force dut.u_pll.pll_en = 1'b1;
    #50;
    test_mode = 1'b1;
    scan_en = 1'b1;
    #50;
    hresetn = 1'b1;
    core_rst_n = 1'b1;
    ref_rst_n = 1'b1;
    #20;
    test_clock_on = 1'b1;
    shifting = 1'b1;

    // Each bit goes in at a falling edge of test_clk, and the outputs are
    // taken at the next falling edge, after the rising edge that shifted it.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][cycle];
      end
      @(posedge test_clk);
      @(negedge test_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][cycle] = scan_out[chain];
      end
      if (cycle == cycles / 3) begin
        force dut.u_pll.pll_en = 1'b0;
      end
      if (cycle == cycles / 3 + 20) begin
        force dut.u_pll.pll_en = 1'b1;
      end
    end
    shifting = 1'b0;

    // results
    failed = 0;
    $display("scan_sim: %0d shift cycles, PLL %0d output edges, lock rose %0d and fell %0d times",
             cycles, pll_edges, lock_rises, lock_falls);
    if (pll_edges == 0 || lock_rises < 2 || lock_falls < 1) begin
      $display("FAIL PLL: it did not run, lock and relock during the shift");
      failed++;
    end
    if (forward_high == 0 && forward_test_edges >= cycles) begin
      $display("PASS forwarded clocks: low in all %0d samples in test mode (%0d test_clk edges while shifting)",
               forward_samples, forward_test_edges);
    end else begin
      $display("FAIL forwarded clocks: %0d of %0d samples in test mode not low, the first at %0.3f ns; %0d test_clk edges while shifting",
               forward_high, forward_samples, forward_first_high, forward_test_edges);
      failed++;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      unknown = 0;
      wrong = 0;
      first_wrong = -1;
      for (int sample = length[chain] - 1; sample < cycles; sample++) begin
        value = observed[chain][sample];
        expected = pattern[chain][sample - length[chain] + 1];
        // Icarus 13 gives $isunknown of a bit of element 0 as 1, so the
        // bit is compared with 0 and 1 instead.
        if (value !== 1'b0 && value !== 1'b1) begin
          unknown++;
        end else if (value !== expected) begin
          wrong++;
        end
        if (value !== expected && first_wrong < 0) begin
          first_wrong = sample;
        end
      end
      if (unknown == 0 && wrong == 0) begin
        $display("PASS chain %0d: length %0d, %0d bits back", chain, length[chain],
                 cycles - length[chain] + 1);
      end else begin
        $display("FAIL chain %0d: length %0d expected, %0d unknown and %0d wrong bits from cycle %0d, pattern found at length %0d",
                 chain, length[chain], unknown, wrong, first_wrong, measured_length(chain));
        failed++;
      end
    end
    if (failed == 0) begin
      $display("scan sim: all passed");
    end else begin
      $display("scan sim: %0d failed", failed);
    end
    $finish;
  end

endmodule
