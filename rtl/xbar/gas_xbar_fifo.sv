// ----------------------------------------------------------------------------
// gas_xbar_fifo.sv : crossbar FIFO with clock-gated entries
// ----------------------------------------------------------------------------
module gas_xbar_fifo
  import gas_pkg::*;
#(
  parameter int DEPTH = XBAR_DEPTH,
  parameter int WIDTH = INDEX_BITS + 32
) (
  input  logic             clk,
  input  logic             control_clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             write,
  input  logic [WIDTH-1:0] write_data,
  input  logic             pop,
  output logic             nonempty,
  output logic [WIDTH-1:0] head
);

  localparam int PTR_BITS = $clog2(DEPTH);

  logic [PTR_BITS-1:0] write_ptr;
  logic [PTR_BITS-1:0] read_ptr;
  logic [PTR_BITS-1:0] write_ptr_inc;
  logic [PTR_BITS-1:0] read_ptr_inc;
  logic [WIDTH-1:0]    entry_data [DEPTH];

  // ---------------------------------------------------------------------------
  // Pointers and occupancy
  // ---------------------------------------------------------------------------
  assign write_ptr_inc = (write_ptr == PTR_BITS'(DEPTH - 1)) ? '0 : write_ptr + 1'b1;
  assign read_ptr_inc  = (read_ptr == PTR_BITS'(DEPTH - 1)) ? '0 : read_ptr + 1'b1;

  // The flag runs on clk, and the pointers and the entry gates on
  // control_clk. The owner may gate either as long as it runs in every cycle
  // that writes or pops.
  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr  <= '0;
    end else begin
      if (write)
        write_ptr <= write_ptr_inc;
      if (pop)
        read_ptr <= read_ptr_inc;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      nonempty <= 1'b0;
    else if (write)
      nonempty <= 1'b1;
    else if (pop)
      nonempty <= (read_ptr_inc != write_ptr);
  end

  // ---------------------------------------------------------------------------
  // Entries
  // ---------------------------------------------------------------------------
  // Each entry has its own gate and no write multiplexer. The reset opens every
  // gate so that no entry clock is left stopped through reset.
  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic entry_clk;
    logic [WIDTH-1:0] data;

    gas_clock_gate u_gate (
      .clk         (control_clk),
      .enable      ((write && (write_ptr == PTR_BITS'(k))) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk)
      data <= write_data;

    assign entry_data[k] = data;
  end

  // ---------------------------------------------------------------------------
  // Head select
  // ---------------------------------------------------------------------------
  always_comb begin
    head = '0;
    for (int k = 0; k < DEPTH; k++)
      head = head | (entry_data[k] & {WIDTH{read_ptr == PTR_BITS'(k)}});
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  // The sender's credits bound the occupancy, so a write never meets a full
  // FIFO, not even in a cycle that pops.
  full_write_check : assert property (@(posedge clk) disable iff (!rst_n)
    !(write && nonempty && (write_ptr == read_ptr)));

  empty_pop_check : assert property (@(posedge clk) disable iff (!rst_n)
    !(pop && !nonempty));

endmodule
