// Clock selection, reset synchronizers for the core, fabric and reference
// domains, and the enable of the forwarded clocks.
//
// Each domain's reset asserts at once and is released in its own domain. The
// assertion of a foreign reset reaches the other domains through two-flop
// synchronizers, one stage fewer than the pointers and toggles of the crossing
// units, so a running side always stops before a cleared value from the other
// side can reach it.
//
// Every core reset lasts longer than the fabric side needs to see it and
// clear its side of the crossing units, whatever asserts it: the
// synchronizer releases on the twelfth core edge after the request ends, so
// even a loss of lock of a few nanoseconds holds the core side in reset for
// more than eleven core periods (137.5 ns). The fabric side has cleared its
// FIFO pointer within 100 ns and masks the cleared toggles until 125 ns.
module clk_rst (
  input  logic pll_clk,
  input  logic hclk,
  input  logic ref_clk,
  input  logic test_clk,
  input  logic test_mode,
  input  logic hresetn,
  input  logic core_rst_n,
  input  logic ref_rst_n,
  input  logic pll_lock,
  output logic core_clk,
  output logic host_clk,
  output logic ref_ctrl_clk,
  output logic host_reset_n,
  output logic core_reset_n,
  output logic ref_reset_n,
  output logic core_down_host,
  output logic ref_down_host,
  output logic host_down_core,
  output logic host_down_ref,
  output logic forward_enable
);

  logic core_up_host;
  logic ref_up_host;
  logic host_up_core;
  logic host_up_ref;
  logic lock_core;

  // Twelve edges: more than eleven core periods from the end of the
  // request to the release, however short the request.
  localparam int CORE_RESET_STAGES = 12;

  // clock selection
  mbf_clock_mux u_core_clk_mux (
    .clk0  (pll_clk),
    .clk1  (test_clk),
    .select(test_mode),
    .clk   (core_clk)
  );

  mbf_clock_mux u_hclk_mux (
    .clk0  (hclk),
    .clk1  (test_clk),
    .select(test_mode),
    .clk   (host_clk)
  );

  mbf_clock_mux u_ref_clk_mux (
    .clk0  (ref_clk),
    .clk1  (test_clk),
    .select(test_mode),
    .clk   (ref_ctrl_clk)
  );

  // The bus master releases hresetn on an hclk edge, so the fabric side
  // takes it without a synchronizer.
  assign host_reset_n = hresetn | test_mode;

  // own resets; the core's request is the pin or a loss of lock
  mbf_reset_sync #(
    .STAGES(CORE_RESET_STAGES)
  ) u_core_reset (
    .clk       (core_clk),
    .rst_n     (core_rst_n & pll_lock),
    .test_mode (test_mode),
    .rst_sync_n(core_reset_n)
  );

  mbf_reset_sync u_ref_reset (
    .clk       (ref_ctrl_clk),
    .rst_n     (ref_rst_n),
    .test_mode (test_mode),
    .rst_sync_n(ref_reset_n)
  );

  // Enable of the forwarded clocks: the lock synchronized into the core
  // domain. A loss of lock clears it at once and it returns two core edges
  // after lock, so the gates stop the forwarded clocks low while the PLL is
  // in reset or out of lock. core_rst_n and hresetn do not reach it, so the
  // forwarded clocks run through those resets. It is off in test mode, where
  // neither the clock muxes' switch nor scan data may leave the chip.
  mbf_reset_sync u_forward_lock (
    .clk       (core_clk),
    .rst_n     (pll_lock),
    .test_mode (test_mode),
    .rst_sync_n(lock_core)
  );

  assign forward_enable = lock_core & ~test_mode;

  // fabric reset seen by the core and reference sides
  mbf_sync #(
    .STAGES(2)
  ) u_host_down_core (
    .clk  (core_clk),
    .rst_n(core_reset_n),
    .d    (host_reset_n),
    .q    (host_up_core)
  );

  mbf_sync #(
    .STAGES(2)
  ) u_host_down_ref (
    .clk  (ref_ctrl_clk),
    .rst_n(ref_reset_n),
    .d    (host_reset_n),
    .q    (host_up_ref)
  );

  // Core and reference resets seen by the fabric side. These two chains have
  // no reset because hclk runs through hresetn, so they hold the true state
  // when hresetn ends and a transfer in the next cycle can be taken.
  mbf_sync #(
    .STAGES(2)
  ) u_core_down_host (
    .clk  (host_clk),
    .rst_n(1'b1),
    .d    (core_reset_n),
    .q    (core_up_host)
  );

  mbf_sync #(
    .STAGES(2)
  ) u_ref_down_host (
    .clk  (host_clk),
    .rst_n(1'b1),
    .d    (ref_reset_n),
    .q    (ref_up_host)
  );

  assign core_down_host = ~core_up_host;
  assign ref_down_host = ~ref_up_host;
  assign host_down_core = ~host_up_core;
  assign host_down_ref = ~host_up_ref;

endmodule
