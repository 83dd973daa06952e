// PLL control registers on the reference clock, written from the fabric side by a handshake.
//
// A PLL_CTRL write flips a request toggle and holds the new value until the
// reference side has taken it and its acknowledge has come back. The fabric
// side reads back the reference side's registers through synchronizers, or
// the requested value while the handshake runs. The control registers reset
// on a reference clock edge, never asynchronously, because the PLL samples
// them with 2 ns setup and 0.5 ns hold.
module pll_ctrl (
  input  logic       host_clk,
  input  logic       host_rst_n,
  input  logic       ref_down,
  input  logic       write,
  input  logic [5:0] write_value,
  output logic       busy,
  output logic [5:0] value,
  output logic       lock_status,
  input  logic       ref_clk,
  input  logic       ref_rst_n,
  input  logic       host_down,
  input  logic       test_mode,
  input  logic       pll_lock,
  output logic       pll_en,
  output logic [2:0] cp_trim,
  output logic [1:0] vco_band
);

  // {VCO_BAND, CP_TRIM, PLL_EN} of PLL_CTRL = 0x141
  localparam logic [5:0] RESET_VALUE = 6'b01_100_1;

  logic       write_taken;
  logic [5:0] write_data;
  logic       request_toggle;
  logic [5:0] request_value;
  logic       ack_host;
  logic [5:0] value_host;
  logic       request_ref;
  logic       taken_toggle;
  logic       ack_toggle;
  logic       take;
  logic [5:0] control;
  logic       running;

  // Fabric side. hclk runs through hresetn, and the controls are kept over
  // a fabric reset, so the handshake is too: only a reference reset clears
  // it. Cleared by hresetn, a write in flight handed the reference side the
  // reset value, and a stale acknowledge showed PLL_BUSY after the release
  // (bench run reset_fabric).
  //
  // The write strobe is decoded from the AHB slave's state, which hresetn
  // clears asynchronously, so at an edge where hresetn falls the strobe may
  // fall while it is sampled. The toggle and the value therefore take the
  // write from one flop without reset (write_taken), which settles to one
  // value for all of them, and the value from a copy of the bus data taken
  // at every edge (write_data), which hresetn does not touch: a write that
  // hresetn meets at the end of its data phase either completes whole or is
  // not made.
  always_ff @(posedge host_clk) begin
    write_taken <= write;
    write_data <= write_value;
  end

  always_ff @(posedge host_clk) begin
    if (ref_down) begin
      request_toggle <= 1'b0;
      request_value <= RESET_VALUE;
    end else if (write_taken) begin
      request_toggle <= ~request_toggle;
      request_value <= write_data;
    end
  end

  mbf_sync #(
    .STAGES(3)
  ) u_ack_sync (
    .clk  (host_clk),
    .rst_n(1'b1),
    .d    (ack_toggle),
    .q    (ack_host)
  );

  // A write in its capture cycle is already busy.
  assign busy = (request_toggle != ack_host || write_taken) && !ref_down;

  // The readback chains have no reset: hclk runs through hresetn, and the
  // controls are kept over a fabric reset, so a read just after it must see them.
  for (genvar index = 0; index < 6; index++) begin : g_value_sync
    mbf_sync #(
      .STAGES(3)
    ) u_sync (
      .clk  (host_clk),
      .rst_n(1'b1),
      .d    (control[index]),
      .q    (value_host[index])
    );
  end

  always_comb begin
    if (ref_down) begin
      value = RESET_VALUE;
    end else if (write_taken) begin
      value = write_data;
    end else if (busy) begin
      value = request_value;
    end else begin
      value = value_host;
    end
  end

  mbf_sync #(
    .STAGES(2)
  ) u_lock_sync (
    .clk  (host_clk),
    .rst_n(host_rst_n),
    .d    (pll_lock),
    .q    (lock_status)
  );

  // reference side
  mbf_sync #(
    .STAGES(3)
  ) u_request_sync (
    .clk  (ref_clk),
    .rst_n(ref_rst_n),
    .d    (request_toggle),
    .q    (request_ref)
  );

  assign take = request_ref != taken_toggle && !host_down;

  // The acknowledge leaves one cycle after the controls change, so the
  // readback chains settle before the fabric side stops showing request_value.
  // A request is taken only once the fabric reset's assertion has passed.
  always_ff @(posedge ref_clk or negedge ref_rst_n) begin
    if (!ref_rst_n) begin
      taken_toggle <= 1'b0;
      ack_toggle <= 1'b0;
    end else if (!host_down) begin
      taken_toggle <= request_ref;
      ack_toggle <= taken_toggle;
    end
  end

  // The PLL is held off through a reference reset, so it loses lock and the
  // core is reset with it, and relocks from the reset values afterwards.
  always_ff @(posedge ref_clk) begin
    running <= ref_rst_n;
    if (!ref_rst_n) begin
      control <= RESET_VALUE;
    end else if (take) begin
      control <= request_value;
    end
  end

  // controls held at zero at the PLL pins in test mode
  assign pll_en = control[0] & running & ~test_mode;
  assign cp_trim = control[3:1] & {3{~test_mode}};
  assign vco_band = control[5:4] & {2{~test_mode}};

endmodule
