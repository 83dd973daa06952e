// AHB-Lite slave: control and status registers, and the windows onto the next half of the tables.
//
// Every response is loaded into flops at the edge that starts the data phase,
// because the bus leaves only half of the 25 ns cycle on each side. Table
// writes and COMMIT are posted into the command FIFO, and a table read waits
// for its data to come back through the response path. COMMIT_PENDING is set
// when a COMMIT is accepted and blocks table traffic until the core reports
// that the commit was used or dropped.
module ahb_slave #(
  parameter int BINS = 16
) (
  input  logic        clk,
  input  logic        rst_n,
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
  input  logic        core_down,
  input  logic [2:0]  fifo_free,
  output logic        fifo_push,
  output logic [1:0]  command_kind,
  output logic [2:0]  command_target,
  output logic [7:0]  command_index,
  output logic [3:0]  command_mask,
  output logic [31:0] command_data,
  input  logic        read_valid,
  input  logic [31:0] read_data,
  input  logic        commit_done,
  input  logic        underrun,
  input  logic        late_commit,
  input  logic        tables_valid,
  input  logic [15:0] line_count,
  input  logic [7:0]  clip,
  input  logic        pll_down,
  input  logic        pll_busy,
  input  logic        pll_lock,
  input  logic [5:0]  pll_value,
  output logic        pll_write,
  output logic [5:0]  pll_write_value
);

  // register offsets, haddr[4:2]
  localparam logic [2:0] REG_ID = 3'd0;
  localparam logic [2:0] REG_STATUS = 3'd1;
  localparam logic [2:0] REG_COMMIT = 3'd2;
  localparam logic [2:0] REG_LINE_COUNT = 3'd3;
  localparam logic [2:0] REG_PLL_CTRL = 3'd4;
  localparam logic [2:0] REG_SATURATION = 3'd5;

  // command kinds
  localparam logic [1:0] KIND_WRITE = 2'd0;
  localparam logic [1:0] KIND_READ = 2'd1;
  localparam logic [1:0] KIND_COMMIT = 2'd2;

  // data phase states
  localparam logic [2:0] S_IDLE = 3'd0;
  localparam logic [2:0] S_WRITE = 3'd1;
  localparam logic [2:0] S_PUSH = 3'd2;
  localparam logic [2:0] S_FULL = 3'd3;
  localparam logic [2:0] S_READ = 3'd4;
  localparam logic [2:0] S_WAIT = 3'd5;
  localparam logic [2:0] S_PLL = 3'd6;
  localparam logic [2:0] S_ERROR = 3'd7;

  localparam logic [31:0] ID_VALUE = {16'h4D42, 8'h03, 8'(BINS)};

  logic [2:0]  state;
  logic [2:0]  state_next;
  logic [2:0]  address_state;
  logic [2:0]  register_index;
  logic        take;
  logic        accept;
  logic        register_select;
  logic        zone_select;
  logic        slice_select;
  logic        word_size;
  logic        table_access;
  logic        commit_access;
  logic        pll_access;
  logic        status_access;
  logic        saturation_access;
  logic        blocked;
  logic        push_now;
  logic        room;
  logic        register_write;
  logic        status_clear;
  logic        commit_accept;
  logic        commit_pending;
  logic        commit_pending_next;
  logic [7:0]  commit_tag;
  logic [7:0]  commit_tag_next;
  logic        underrun_flag;
  logic        underrun_next;
  logic        late_flag;
  logic        late_next;
  logic        saturation_clear;
  logic [7:0]  clipped;
  logic [7:0]  clipped_next;
  logic        pll_busy_next;
  logic [5:0]  pll_value_next;
  logic [31:0] status_value;
  logic [31:0] register_value;
  logic [3:0]  byte_mask;
  logic        ready_next;
  logic        response_next;

  // address phase decode
  assign take = ahb_hsel && ahb_hready && ahb_htrans[1];
  assign accept = take && ahb_hreadyout;
  assign register_select = ahb_haddr[15:5] == 11'd0 && ahb_haddr[1:0] == 2'd0 && ahb_haddr[4:2] <= REG_SATURATION;
  assign zone_select = ahb_haddr[15:9] == 7'b0001_000;
  assign slice_select = ahb_haddr[15:12] == 4'b0010;
  assign word_size = ahb_hsize == 3'd2;
  assign table_access = (zone_select || slice_select) && ahb_hsize <= 3'd2;
  assign commit_access = register_select && word_size && ahb_hwrite && ahb_haddr[4:2] == REG_COMMIT;
  assign pll_access = register_select && word_size && ahb_hwrite && ahb_haddr[4:2] == REG_PLL_CTRL;
  assign status_access = register_select && word_size && ahb_hwrite && ahb_haddr[4:2] == REG_STATUS;
  assign saturation_access = register_select && word_size && ahb_hwrite && ahb_haddr[4:2] == REG_SATURATION;
  assign blocked = commit_pending || core_down;

  always_comb begin
    case (ahb_hsize[1:0])
      2'd0: byte_mask = 4'b0001 << ahb_haddr[1:0];
      2'd1: byte_mask = ahb_haddr[1] ? 4'b1100 : 4'b0011;
      default: byte_mask = 4'b1111;
    endcase
  end

  // Room must count the push that the finishing data phase makes at this edge.
  assign push_now = state == S_PUSH;
  assign room = push_now ? fifo_free >= 3'd2 : fifo_free != 3'd0;
  assign register_write = state == S_WRITE;
  assign pll_busy_next = pll_busy || (register_write && register_index == REG_PLL_CTRL);

  always_comb begin
    if (table_access || commit_access) begin
      if (blocked) begin
        address_state = S_ERROR;
      end else if (!ahb_hwrite) begin
        address_state = S_READ;
      end else if (room) begin
        address_state = S_PUSH;
      end else begin
        address_state = S_FULL;
      end
    end else if (!(register_select && word_size)) begin
      address_state = S_ERROR;
    end else if (pll_access) begin
      if (pll_down) begin
        address_state = S_ERROR;
      end else if (pll_busy_next) begin
        address_state = S_PLL;
      end else begin
        address_state = S_WRITE;
      end
    end else if (status_access || saturation_access) begin
      address_state = S_WRITE;
    end else begin
      address_state = S_IDLE;
    end
  end

  // data phase
  always_comb begin
    case (state)
      S_FULL: begin
        if (core_down) begin
          state_next = S_ERROR;
        end else if (fifo_free != 3'd0) begin
          state_next = S_PUSH;
        end else begin
          state_next = S_FULL;
        end
      end
      S_READ: begin
        if (core_down) begin
          state_next = S_ERROR;
        end else if (fifo_free != 3'd0) begin
          state_next = S_WAIT;
        end else begin
          state_next = S_READ;
        end
      end
      S_WAIT: begin
        if (core_down) begin
          state_next = S_ERROR;
        end else if (read_valid) begin
          state_next = S_IDLE;
        end else begin
          state_next = S_WAIT;
        end
      end
      S_PLL: begin
        if (pll_down) begin
          state_next = S_ERROR;
        end else if (!pll_busy) begin
          state_next = S_WRITE;
        end else begin
          state_next = S_PLL;
        end
      end
      S_ERROR: begin
        state_next = S_IDLE;
      end
      default: begin
        state_next = accept ? address_state : S_IDLE;
      end
    endcase
  end

  assign ready_next = state_next != S_FULL && state_next != S_READ && state_next != S_WAIT && state_next != S_PLL && state_next != S_ERROR;
  assign response_next = state_next == S_ERROR || state == S_ERROR;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= S_IDLE;
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
    end else begin
      state <= state_next;
      ahb_hreadyout <= ready_next;
      ahb_hresp <= response_next;
    end
  end

  // table command of the data phase
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      register_index <= REG_ID;
      command_kind <= KIND_WRITE;
      command_target <= 3'd0;
      command_index <= 8'd0;
      command_mask <= 4'd0;
    end else if (accept) begin
      register_index <= ahb_haddr[4:2];
      command_mask <= byte_mask;
      if (commit_access) begin
        command_kind <= KIND_COMMIT;
      end else if (ahb_hwrite) begin
        command_kind <= KIND_WRITE;
      end else begin
        command_kind <= KIND_READ;
      end
      if (zone_select) begin
        command_target <= 3'b100;
        command_index <= {1'b0, ahb_haddr[8:2]};
      end else begin
        command_target <= {1'b0, ahb_haddr[11:10]};
        command_index <= ahb_haddr[9:2];
      end
    end
  end

  assign fifo_push = push_now || (state == S_READ && fifo_free != 3'd0 && !core_down);
  assign command_data = ahb_hwdata;

  // commit state
  assign commit_accept = accept && commit_access && !blocked;

  always_comb begin
    if (commit_accept) begin
      commit_pending_next = 1'b1;
    end else if (commit_done || core_down) begin
      commit_pending_next = 1'b0;
    end else begin
      commit_pending_next = commit_pending;
    end
  end

  assign commit_tag_next = push_now && command_kind == KIND_COMMIT ? ahb_hwdata[7:0] : commit_tag;

  // sticky flags, set wins over write-one-to-clear
  assign status_clear = register_write && register_index == REG_STATUS;
  assign underrun_next = underrun || (underrun_flag && !(status_clear && ahb_hwdata[8]));
  assign late_next = late_commit || (late_flag && !(status_clear && ahb_hwdata[9]));
  assign saturation_clear = register_write && register_index == REG_SATURATION;
  assign clipped_next = clip | (clipped & ~({8{saturation_clear}} & ahb_hwdata[7:0]));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_pending <= 1'b0;
      commit_tag <= 8'd0;
      underrun_flag <= 1'b0;
      late_flag <= 1'b0;
      clipped <= 8'd0;
    end else begin
      commit_pending <= commit_pending_next;
      commit_tag <= commit_tag_next;
      underrun_flag <= underrun_next;
      late_flag <= late_next;
      clipped <= clipped_next;
    end
  end

  // PLL_CTRL write, fields {VCO_BAND, CP_TRIM, PLL_EN}
  assign pll_write = register_write && register_index == REG_PLL_CTRL;
  assign pll_write_value = {ahb_hwdata[9:8], ahb_hwdata[6:4], ahb_hwdata[0]};
  assign pll_value_next = pll_write ? pll_write_value : pll_value;

  // Register reads return the values after this edge, so a read right
  // behind a write sees the written data.
  assign status_value = {22'd0, late_next, underrun_next, 3'd0, pll_busy_next, pll_lock, !core_down, tables_valid, commit_pending_next};

  always_comb begin
    case (ahb_haddr[4:2])
      REG_ID: register_value = ID_VALUE;
      REG_STATUS: register_value = status_value;
      REG_COMMIT: register_value = {24'd0, commit_tag_next};
      REG_LINE_COUNT: register_value = {16'd0, line_count};
      REG_SATURATION: register_value = {24'd0, clipped_next};
      default: register_value = {22'd0, pll_value_next[5:4], 1'b0, pll_value_next[3:1], 3'd0, pll_value_next[0]};
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ahb_hrdata <= 32'd0;
    end else if (state == S_WAIT && read_valid && !core_down) begin
      ahb_hrdata <= read_data;
    end else if (accept && address_state == S_IDLE && !ahb_hwrite) begin
      ahb_hrdata <= register_value;
    end
  end

endmodule
