`timescale 1ns / 1ps
// Four-state reset check of gubbio_mbf in Icarus
module reset_tb;

  localparam realtime HCLK_PERIOD = 25.0;
  localparam realtime REF_PERIOD = 50.0;
  localparam realtime TEST_PERIOD = 40.0;
  localparam realtime WAIT_LIMIT = 20_000.0;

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
  wire         ahb_hready;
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

  // With a single slave the bus returns the slave's own ready, once the
  // bench stops driving the unknown start-up value.
  logic hready_drive;
  logic hready_linked;

  assign ahb_hready = hready_linked ? ahb_hreadyout : hready_drive;

  gubbio_mbf dut (.*);

  // Clocks start low, so that no rising edge comes before the resets. An
  // edge while the resets are unknown would let an unreset flop take a known
  // value through the simulator's X-optimism (an if on an unknown condition
  // takes its else branch) and hide a missing reset.
  logic clocks_on = 1'b0;

  initial begin
    hclk = 1'bx;
    wait (clocks_on);
    hclk = 1'b0;
    forever begin
      #(HCLK_PERIOD / 2) hclk = 1'b1;
      #(HCLK_PERIOD / 2) hclk = 1'b0;
    end
  end

  // reference and test clocks offset from hclk because they are unrelated
  initial begin
    ref_clk = 1'bx;
    wait (clocks_on);
    ref_clk = 1'b0;
    #7.3;
    forever begin
      #(REF_PERIOD / 2) ref_clk = 1'b1;
      #(REF_PERIOD / 2) ref_clk = 1'b0;
    end
  end

  initial begin
    test_clk = 1'bx;
    wait (clocks_on);
    test_clk = 1'b0;
    #3.1;
    forever begin
      #(TEST_PERIOD / 2) test_clk = 1'b1;
      #(TEST_PERIOD / 2) test_clk = 1'b0;
    end
  end

  // signals under check
  localparam int MACROS = 5;
  localparam int PINS = 6;
  localparam int FIRST_MACRO = 13;
  localparam int FIRST_PLL = FIRST_MACRO + MACROS * PINS;
  localparam int FIRST_FORWARD = FIRST_PLL + 3;
  localparam int SIGNALS = FIRST_FORWARD + 9;

  string   signal_name [SIGNALS];
  string   signal_group [SIGNALS];
  int      samples [SIGNALS];
  int      unknowns [SIGNALS];
  realtime first_unknown [SIGNALS];
  int      reported = 0;

  task automatic sample(input int index, input logic [31:0] value);
    samples[index]++;
    if ($isunknown(value)) begin
      if (unknowns[index] == 0) begin
        first_unknown[index] = $realtime;
      end
      unknowns[index]++;
      if (reported < 20) begin
        $display("reset_sim: %0.3f ns  %s is unknown (%b)", $realtime, signal_name[index], value);
        reported++;
      end
    end
  endtask

  // macro pins, slices 0 to 3 then the zone SRAM
  wire [MACROS-1:0] macro_csb0 = {dut.u_zone_ram.u_macro.csb0, dut.u_slice3.u_table.u_macro.csb0,
                                  dut.u_slice2.u_table.u_macro.csb0, dut.u_slice1.u_table.u_macro.csb0,
                                  dut.u_slice0.u_table.u_macro.csb0};
  wire [MACROS-1:0] macro_web0 = {dut.u_zone_ram.u_macro.web0, dut.u_slice3.u_table.u_macro.web0,
                                  dut.u_slice2.u_table.u_macro.web0, dut.u_slice1.u_table.u_macro.web0,
                                  dut.u_slice0.u_table.u_macro.web0};
  wire [MACROS-1:0] macro_csb1 = {dut.u_zone_ram.u_macro.csb1, dut.u_slice3.u_table.u_macro.csb1,
                                  dut.u_slice2.u_table.u_macro.csb1, dut.u_slice1.u_table.u_macro.csb1,
                                  dut.u_slice0.u_table.u_macro.csb1};
  wire [4*MACROS-1:0] macro_wmask0 = {dut.u_zone_ram.u_macro.wmask0, dut.u_slice3.u_table.u_macro.wmask0,
                                      dut.u_slice2.u_table.u_macro.wmask0, dut.u_slice1.u_table.u_macro.wmask0,
                                      dut.u_slice0.u_table.u_macro.wmask0};
  wire [9*MACROS-1:0] macro_addr0 = {1'b0, dut.u_zone_ram.u_macro.addr0, dut.u_slice3.u_table.u_macro.addr0,
                                     dut.u_slice2.u_table.u_macro.addr0, dut.u_slice1.u_table.u_macro.addr0,
                                     dut.u_slice0.u_table.u_macro.addr0};
  wire [9*MACROS-1:0] macro_addr1 = {1'b0, dut.u_zone_ram.u_macro.addr1, dut.u_slice3.u_table.u_macro.addr1,
                                     dut.u_slice2.u_table.u_macro.addr1, dut.u_slice1.u_table.u_macro.addr1,
                                     dut.u_slice0.u_table.u_macro.addr1};

  initial begin
    string macro_name [MACROS];

    signal_name[0] = "ahb_hreadyout";
    signal_name[1] = "ahb_hresp";
    signal_name[2] = "sum_valid";
    signal_name[3] = "scan_out";
    signal_name[4] = "ahb_hrdata";
    for (int index = 0; index < 8; index++) begin
      signal_name[5 + index] = $sformatf("sum%0d_data", index);
    end
    for (int index = 0; index < 3; index++) begin
      signal_group[index] = "control";
    end
    signal_group[3] = "scan";
    for (int index = 4; index < FIRST_MACRO; index++) begin
      signal_group[index] = "data";
    end

    macro_name[0] = "u_slice0.u_table.u_macro";
    macro_name[1] = "u_slice1.u_table.u_macro";
    macro_name[2] = "u_slice2.u_table.u_macro";
    macro_name[3] = "u_slice3.u_table.u_macro";
    macro_name[4] = "u_zone_ram.u_macro";
    for (int macro = 0; macro < MACROS; macro++) begin
      signal_name[FIRST_MACRO + PINS * macro + 0] = {macro_name[macro], ".csb0"};
      signal_name[FIRST_MACRO + PINS * macro + 1] = {macro_name[macro], ".web0"};
      signal_name[FIRST_MACRO + PINS * macro + 2] = {macro_name[macro], ".addr0 (selected)"};
      signal_name[FIRST_MACRO + PINS * macro + 3] = {macro_name[macro], ".wmask0 (writing)"};
      signal_name[FIRST_MACRO + PINS * macro + 4] = {macro_name[macro], ".csb1"};
      signal_name[FIRST_MACRO + PINS * macro + 5] = {macro_name[macro], ".addr1 (selected)"};
      for (int pin = 0; pin < PINS; pin++) begin
        signal_group[FIRST_MACRO + PINS * macro + pin] = "sram";
      end
    end

    signal_name[FIRST_PLL + 0] = "u_pll.pll_en";
    signal_name[FIRST_PLL + 1] = "u_pll.cp_trim";
    signal_name[FIRST_PLL + 2] = "u_pll.vco_band";
    for (int index = FIRST_PLL; index < FIRST_FORWARD; index++) begin
      signal_group[index] = "pll";
    end

    for (int index = 0; index < 4; index++) begin
      signal_name[FIRST_FORWARD + index] = $sformatf("sample_clk%0d", index);
      signal_name[FIRST_FORWARD + 5 + index] = $sformatf("sample_start%0d", index);
      signal_group[FIRST_FORWARD + index] = "forward";
      signal_group[FIRST_FORWARD + 5 + index] = "control";
    end
    signal_name[FIRST_FORWARD + 4] = "serial_clk";
    signal_group[FIRST_FORWARD + 4] = "forward";

    for (int index = 0; index < SIGNALS; index++) begin
      samples[index] = 0;
      unknowns[index] = 0;
    end
  end

  // sampling
  logic checks_on = 1'b0;
  logic pll_checks_on = 1'b0;

  task automatic sample_outputs();
    sample(0, ahb_hreadyout);
    sample(1, ahb_hresp);
    sample(2, sum_valid);
    sample(3, scan_out);
    sample(4, ahb_hrdata);
    sample(5, sum0_data);
    sample(6, sum1_data);
    sample(7, sum2_data);
    sample(8, sum3_data);
    sample(9, sum4_data);
    sample(10, sum5_data);
    sample(11, sum6_data);
    sample(12, sum7_data);
    sample(FIRST_FORWARD + 0, sample_clk0);
    sample(FIRST_FORWARD + 1, sample_clk1);
    sample(FIRST_FORWARD + 2, sample_clk2);
    sample(FIRST_FORWARD + 3, sample_clk3);
    sample(FIRST_FORWARD + 4, serial_clk);
    sample(FIRST_FORWARD + 5, sample_start0);
    sample(FIRST_FORWARD + 6, sample_start1);
    sample(FIRST_FORWARD + 7, sample_start2);
    sample(FIRST_FORWARD + 8, sample_start3);
  endtask

  // Address and mask are checked only while the pins select an access.
  task automatic sample_macros();
    for (int macro = 0; macro < MACROS; macro++) begin
      sample(FIRST_MACRO + PINS * macro + 0, macro_csb0[macro]);
      sample(FIRST_MACRO + PINS * macro + 1, macro_web0[macro]);
      if (macro_csb0[macro] === 1'b0) begin
        sample(FIRST_MACRO + PINS * macro + 2, macro_addr0[9 * macro +: 9]);
      end
      if (macro_csb0[macro] === 1'b0 && macro_web0[macro] === 1'b0) begin
        sample(FIRST_MACRO + PINS * macro + 3, macro_wmask0[4 * macro +: 4]);
      end
      sample(FIRST_MACRO + PINS * macro + 4, macro_csb1[macro]);
      if (macro_csb1[macro] === 1'b0) begin
        sample(FIRST_MACRO + PINS * macro + 5, macro_addr1[9 * macro +: 9]);
      end
    end
  endtask

  task automatic sample_pll();
    sample(FIRST_PLL + 0, dut.pll_en);
    sample(FIRST_PLL + 1, dut.cp_trim);
    sample(FIRST_PLL + 2, dut.vco_band);
  endtask

  // The hclk samples also cover the core side while the core clock is stopped.
  always @(negedge hclk) begin
    if (checks_on) begin
      sample_outputs();
      sample_macros();
    end
    if (pll_checks_on) begin
      sample_pll();
    end
  end

  always @(negedge dut.core_clk) begin
    if (checks_on) begin
      sample_outputs();
    end
  end

  // the values that the macros and the PLL register at their clock edges
  always @(posedge dut.core_clk) begin
    if (checks_on) begin
      sample_macros();
    end
  end

  always @(posedge ref_clk) begin
    if (pll_checks_on) begin
      sample_pll();
    end
  end

  // bus master
  int bench_errors = 0;

  task automatic bench_error(input string message);
    $display("reset_sim: bench error at %0.3f ns: %s", $realtime, message);
    bench_errors++;
  endtask

  // The forwarded clocks must be low while the PLL's lock is low. The lock falls on a reference edge, where
  // the PLL still gives a whole core high phase, so a high phase that began no later than the fall may end.
  wire [4:0] forwarded = {serial_clk, sample_clk3, sample_clk2, sample_clk1, sample_clk0};
  localparam realtime CORE_HALF = REF_PERIOD / 8.0;
  realtime    forward_rise = -1.0;
  realtime    lock_fall = -1.0;
  logic [4:0] forwarded_before = 5'b00000;
  logic       lock_before = 1'b0;
  int         forward_low_samples = 0;
  int         forward_errors = 0;

  function automatic bit forward_allowed();
    return dut.pll_lock === 1'b1 || forwarded === 5'b00000 ||
           (lock_fall >= 0.0 && forward_rise <= lock_fall && $realtime - lock_fall <= CORE_HALF + 0.001);
  endfunction

  // Both edges are taken in one process, because they can come in the same time step.
  always @(forwarded or dut.pll_lock) begin
    if ((forwarded & ~forwarded_before) !== 5'b00000) begin
      forward_rise = $realtime;
    end
    if (lock_before === 1'b1 && dut.pll_lock !== 1'b1) begin
      lock_fall = $realtime;
    end
    forwarded_before = forwarded;
    lock_before = dut.pll_lock;
    if (checks_on && !forward_allowed()) begin
      if (forward_errors < 10) begin
        bench_error($sformatf("forwarded clocks (serial_clk, sample_clk3..0) are %b with the PLL lock at %b",
                              forwarded, dut.pll_lock));
      end
      forward_errors++;
    end
  end

  always @(negedge hclk) begin
    if (checks_on && dut.pll_lock !== 1'b1) begin
      forward_low_samples++;
      if (!forward_allowed()) begin
        if (forward_errors < 10) begin
          bench_error($sformatf("forwarded clocks (serial_clk, sample_clk3..0) are %b with the PLL lock at %b",
                                forwarded, dut.pll_lock));
        end
        forward_errors++;
      end
    end
  end

  // Address, control and write data are left unknown whenever the bus does
  // not qualify them, as a master may, so that the slave is seen to ignore them.
  task automatic ahb_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_haddr = 'x;
    ahb_hwrite = 1'bx;
    ahb_hsize = 'x;
  endtask

  task automatic ahb_transfer(input logic write, input logic [15:0] address, input logic [31:0] write_data,
                              output logic [31:0] read_data, output logic response);
    realtime deadline;

    @(posedge hclk);
    #1;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = 3'd2;

    deadline = $realtime + WAIT_LIMIT;
    do @(posedge hclk); while (ahb_hready !== 1'b1 && $realtime < deadline);
    #1;
    ahb_idle();
    ahb_hwdata = write ? write_data : 'x;

    do @(posedge hclk); while (ahb_hreadyout !== 1'b1 && $realtime < deadline);
    read_data = ahb_hrdata;
    response = ahb_hresp;
    if ($realtime >= deadline) begin
      bench_error($sformatf("AHB transfer to 0x%04h did not complete", address));
    end
    #1;
    ahb_hwdata = 'x;
  endtask

  task automatic ahb_read(input logic [15:0] address, output logic [31:0] data);
    logic response;

    ahb_transfer(1'b0, address, 'x, data, response);
    $display("reset_sim: %0.3f ns  read 0x%04h = 0x%08h%s", $realtime, address, data, response ? " ERROR" : "");
  endtask

  task automatic ahb_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    logic        response;

    ahb_transfer(1'b1, address, data, unused, response);
    $display("reset_sim: %0.3f ns  write 0x%04h = 0x%08h%s", $realtime, address, data, response ? " ERROR" : "");
  endtask

  task automatic expect_read(input logic [15:0] address, input logic [31:0] expected);
    logic [31:0] data;

    ahb_read(address, data);
    if (data !== expected) begin
      bench_error($sformatf("read 0x%04h gave 0x%08h, expected 0x%08h", address, data, expected));
    end
  endtask

  // waits
  task automatic wait_core_ready(input string step);
    realtime     deadline;
    logic [31:0] status;

    deadline = $realtime + WAIT_LIMIT;
    if (dut.pll_lock !== 1'b1) begin
      while (dut.pll_lock !== 1'b1 && $realtime < deadline) #1;
      $display("reset_sim: %0.3f ns  PLL locked", $realtime);
    end
    if (dut.pll_lock !== 1'b1) begin
      bench_error({step, ": the PLL did not lock"});
    end

    while (dut.core_reset_n !== 1'b1 && $realtime < deadline) #1;
    if (dut.core_reset_n === 1'b1) begin
      $display("reset_sim: %0.3f ns  core reset released", $realtime);
    end else begin
      bench_error({step, ": the core did not leave reset"});
    end

    status = '0;
    while (status[2] !== 1'b1 && $realtime < deadline) begin
      ahb_read(16'h0004, status);
    end
    if (status[2] !== 1'b1) begin
      bench_error({step, ": STATUS.CORE_READY did not rise"});
    end
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(posedge dut.core_clk);
  endtask

  // line start for two reference periods, driven on ref_clk as the host does
  task automatic pulse_line_start();
    @(posedge ref_clk);
    #1;
    line_start = 1'b1;
    repeat (2) @(posedge ref_clk);
    #1;
    line_start = 1'b0;
  endtask

  // byte i of word w enables element 4w + i in bin (4w + i) mod 16
  function automatic logic [31:0] element_codes(input int word);
    for (int lane = 0; lane < 4; lane++) begin
      element_codes[8 * lane +: 8] = 8'h80 | 8'((4 * word + lane) % 16);
    end
  endfunction

  // Samples are unknown except while the line with tables runs, so that the
  // idle core is seen to ignore them.
  logic samples_known = 1'b0;

  always @(posedge dut.core_clk) begin
    #1;
    if (samples_known) begin
      adc0_data = {$random, $random, $random};
      adc1_data = {$random, $random, $random};
      adc2_data = {$random, $random, $random};
      adc3_data = {$random, $random, $random};
    end else begin
      adc0_data = 'x;
      adc1_data = 'x;
      adc2_data = 'x;
      adc3_data = 'x;
    end
  end

  int frames = 0;

  always @(posedge dut.core_clk) begin
    if (sum_valid === 1'b1) begin
      frames++;
    end
  end

  // report
  task automatic finish();
    string groups [6];
    string first;
    int    group_unknowns;
    int    failed;
    int    empty;

    groups[0] = "control";
    groups[1] = "data";
    groups[2] = "sram";
    groups[3] = "pll";
    groups[4] = "scan";
    groups[5] = "forward";
    failed = 0;
    empty = 0;

    $display("");
    $display("  %-44s %-8s %8s %8s  %s", "signal", "group", "samples", "unknown", "first unknown (ns)");
    for (int index = 0; index < SIGNALS; index++) begin
      first = "-";
      if (unknowns[index] != 0) begin
        first = $sformatf("%0.3f", first_unknown[index]);
      end
      $display("  %-44s %-8s %8d %8d  %s", signal_name[index], signal_group[index], samples[index],
               unknowns[index], first);
      if (unknowns[index] != 0) begin
        failed++;
      end
      if (samples[index] == 0) begin
        $display("reset_sim: %s was never sampled", signal_name[index]);
        empty++;
      end
    end
    $display("");
    $display("reset_sim: %0d sum_valid cycles", frames);
    if (forward_errors == 0 && forward_low_samples > 0) begin
      $display("reset_sim: forwarded clocks low while the lock is low (%0d hclk samples)", forward_low_samples);
    end else begin
      $display("reset_sim: forwarded clocks FAIL while the lock is low (%0d hclk samples, %0d errors)",
               forward_low_samples, forward_errors);
    end
    if (forward_low_samples == 0) begin
      bench_error("the forwarded clocks were never sampled with the lock low");
    end

    for (int group = 0; group < 6; group++) begin
      group_unknowns = 0;
      for (int index = 0; index < SIGNALS; index++) begin
        if (signal_group[index] == groups[group]) begin
          group_unknowns += unknowns[index];
        end
      end
      $display("reset_sim: %-8s %s (%0d unknown samples)", groups[group], group_unknowns == 0 ? "PASS" : "FAIL",
               group_unknowns);
    end

    if (failed == 0 && empty == 0 && bench_errors == 0) begin
      $display("reset_sim: PASS");
    end else begin
      $display("reset_sim: FAIL (%0d signals unknown, %0d never sampled, %0d bench errors)", failed, empty, bench_errors);
    end
    $finish;
  endtask

  initial begin
    #(20 * WAIT_LIMIT);
    bench_error("watchdog");
    finish();
  end

  // stimulus
  initial begin
    logic [31:0] data;
    realtime     asserted;
    realtime     deadline;

    hready_linked = 1'b0;
    hready_drive = 1'bx;

    // every input unknown, then the clocks
    #100;
    clocks_on = 1'b1;

    // Power-on reset, all three at their minimum lengths and ahead of the
    // first rising clock edge. hresetn is released at the first hclk edge
    // after its 100 ns.
    #1;
    asserted = $realtime;
    hresetn = 1'b0;
    core_rst_n = 1'b0;
    ref_rst_n = 1'b0;
    #1;
    test_mode = 1'b0;
    scan_en = 1'b0;
    line_start = 1'b0;
    ahb_idle();
    hready_linked = 1'b1;
    #1;
    checks_on = 1'b1;
    $display("reset_sim: %0.3f ns  resets asserted, checks start", $realtime);
    sample_outputs();
    sample_macros();

    fork
      begin
        #(100.0 - ($realtime - asserted));
        @(posedge hclk);
        #1;
        hresetn = 1'b1;
        $display("reset_sim: %0.3f ns  hresetn released", $realtime);
      end
      begin
        #(100.0 - ($realtime - asserted));
        core_rst_n = 1'b1;
        $display("reset_sim: %0.3f ns  core_rst_n released", $realtime);
      end
      begin
        @(posedge ref_clk);
        #1;
        pll_checks_on = 1'b1;
      end
      begin
        #(150.0 - ($realtime - asserted));
        ref_rst_n = 1'b1;
        $display("reset_sim: %0.3f ns  ref_rst_n released", $realtime);
      end
    join
    wait_core_ready("power-on reset");

    // registers, and a line start without tables
    if (bench_errors == 0) begin
      #1000;
      expect_read(16'h0000, 32'h4D42_030E);
      expect_read(16'h0010, 32'h0000_0141);
      pulse_line_start();
      core_cycles(60);
      expect_read(16'h000C, 32'd1);
      ahb_read(16'h0004, data);
    end

    // Tables for line 2: zone 0 runs 200 frames at unity gain, and zone 1 has
    // length 0 so that the line ends after zone 0.
    if (bench_errors == 0) begin
      ahb_write(16'h1000, 32'h0010_0100);
      ahb_write(16'h1004, 32'h0100_1001);
      ahb_write(16'h1008, 32'h1001_0010);
      ahb_write(16'h100C, 32'd200);
      ahb_write(16'h101C, 32'd0);
      for (int slice = 0; slice < 4; slice++) begin
        for (int word = 0; word < 8; word++) begin
          ahb_write(16'h2000 + 16'h400 * slice + 4 * word, element_codes(word));
        end
      end
      expect_read(16'h100C, 32'd200);
      expect_read(16'h2C1C, element_codes(7));
      ahb_write(16'h0008, 32'd2);
    end

    // The COMMIT must reach the core through the command FIFO before the line starts.
    #500;

    // line 2 with known samples, cut by a core reset while sums are coming out
    if (bench_errors == 0) begin
      samples_known = 1'b1;
      pulse_line_start();
      deadline = $realtime + WAIT_LIMIT;
      while (sum_valid !== 1'b1 && $realtime < deadline) @(posedge dut.core_clk);
      if (sum_valid !== 1'b1) begin
        bench_error("no sum_valid in the line with tables");
      end
      $display("reset_sim: %0.3f ns  first sum_valid", $realtime);
      core_cycles(100);
      ahb_read(16'h0004, data);
      if (data[1] !== 1'b1) begin
        bench_error("TABLES_VALID is not set during the line");
      end

      @(posedge hclk);
      #3;
      core_rst_n = 1'b0;
      $display("reset_sim: %0.3f ns  core_rst_n asserted", $realtime);
      #100;
      core_rst_n = 1'b1;
      samples_known = 1'b0;
      wait_core_ready("core reset");
      ahb_read(16'h0004, data);
    end

    // fabric reset alone
    if (bench_errors == 0) begin
      @(posedge hclk);
      #1;
      hresetn = 1'b0;
      $display("reset_sim: %0.3f ns  hresetn asserted", $realtime);
      repeat (4) @(posedge hclk);
      #1;
      hresetn = 1'b1;
      ahb_read(16'h0004, data);
      expect_read(16'h0010, 32'h0000_0141);
    end

    // reference reset alone: the PLL relocks and the core is reset meanwhile
    if (bench_errors == 0) begin
      @(posedge ref_clk);
      #11;
      ref_rst_n = 1'b0;
      $display("reset_sim: %0.3f ns  ref_rst_n asserted", $realtime);
      #150;
      ref_rst_n = 1'b1;
      deadline = $realtime + WAIT_LIMIT;
      while (dut.pll_lock === 1'b1 && $realtime < deadline) #10;
      $display("reset_sim: %0.3f ns  PLL lock lost", $realtime);
      wait_core_ready("reference reset");
      expect_read(16'h0010, 32'h0000_0141);
    end

    #500;
    finish();
  end

endmodule
