// Command FIFO from the fabric clock to the core clock, four entries deep.
//
// Gray pointers cross through three-flop synchronizers, and the entry words
// are read only where the synchronized write pointer says they are full. A
// reset seen from the other side clears this side's pointer and stops reads
// before the other side's cleared pointer can arrive. Every core reset lasts
// long enough for the fabric side to see it and clear its pointer before the
// core side runs again (clk_rst).
//
// The entry words have no reset and take the push, which hresetn can cut at
// an edge. A word so written is never read: hresetn clears both pointers,
// and a push writes a whole word before the write pointer marks it full.
module cmd_fifo #(
  parameter int WIDTH = 49
) (
  input  logic             host_clk,
  input  logic             host_rst_n,
  input  logic             core_down,
  input  logic             push,
  input  logic [WIDTH-1:0] push_entry,
  output logic [2:0]       free,
  input  logic             core_clk,
  input  logic             core_rst_n,
  input  logic             host_down,
  input  logic             pop,
  output logic             valid,
  output logic [WIDTH-1:0] entry
);

  logic [WIDTH-1:0] words [4];
  logic [2:0]       write_pointer;
  logic [2:0]       write_pointer_next;
  logic [2:0]       write_gray;
  logic [2:0]       read_gray_host;
  logic [2:0]       read_pointer_host;
  logic [2:0]       read_pointer;
  logic [2:0]       read_pointer_next;
  logic [2:0]       read_gray;
  logic [2:0]       write_gray_core;

  // write side
  assign write_pointer_next = write_pointer + 3'd1;

  always_ff @(posedge host_clk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      write_pointer <= 3'd0;
      write_gray <= 3'd0;
    end else if (core_down) begin
      write_pointer <= 3'd0;
      write_gray <= 3'd0;
    end else if (push) begin
      write_pointer <= write_pointer_next;
      write_gray <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  always_ff @(posedge host_clk) begin
    if (push) begin
      words[write_pointer[1:0]] <= push_entry;
    end
  end

  for (genvar bit_index = 0; bit_index < 3; bit_index++) begin : g_read_sync
    mbf_sync #(
      .STAGES(3)
    ) u_sync (
      .clk  (host_clk),
      .rst_n(host_rst_n),
      .d    (read_gray[bit_index]),
      .q    (read_gray_host[bit_index])
    );
  end

  assign read_pointer_host[2] = read_gray_host[2];
  assign read_pointer_host[1] = read_gray_host[2] ^ read_gray_host[1];
  assign read_pointer_host[0] = read_gray_host[2] ^ read_gray_host[1] ^ read_gray_host[0];
  assign free = 3'd4 - (write_pointer - read_pointer_host);

  // read side
  for (genvar bit_index = 0; bit_index < 3; bit_index++) begin : g_write_sync
    mbf_sync #(
      .STAGES(3)
    ) u_sync (
      .clk  (core_clk),
      .rst_n(core_rst_n),
      .d    (write_gray[bit_index]),
      .q    (write_gray_core[bit_index])
    );
  end

  assign read_pointer_next = read_pointer + 3'd1;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_pointer <= 3'd0;
      read_gray <= 3'd0;
    end else if (host_down) begin
      read_pointer <= 3'd0;
      read_gray <= 3'd0;
    end else if (pop) begin
      read_pointer <= read_pointer_next;
      read_gray <= read_pointer_next ^ (read_pointer_next >> 1);
    end
  end

  assign valid = write_gray_core != read_gray && !host_down;
  assign entry = words[read_pointer[1:0]];

endmodule
