// ----------------------------------------------------------------------------
// gas_toggle_cdc.sv : toggle handshake with held data between clocks
// ----------------------------------------------------------------------------
module gas_toggle_cdc #(
  parameter int WIDTH = 1
) (
  input  logic             scan_en,

  // Sending domain
  input  logic             send_clk,
  input  logic             send_rst_n,
  input  logic             send_peer_reset,
  input  logic             send_peer_holding,
  input  logic             send_event,
  input  logic [WIDTH-1:0] send_data,

  // Receiving domain
  input  logic             receive_clk,
  input  logic             receive_rst_n,
  input  logic             receive_peer_reset,
  output logic             receive_event,
  output logic [WIDTH-1:0] receive_data
);

  logic             toggle_q;
  logic [WIDTH-1:0] data_q;
  logic             send_clear;
  logic             data_clk;
  logic             toggle_sync;
  logic             last_q;
  logic             receive_blocked;

  // ---------------------------------------------------------------------------
  // Sending end
  // ---------------------------------------------------------------------------
  // The toggle and its data are held through the sender's own reset and are
  // cleared only once the receiver is known to be blocked: by its own reset
  // (send_peer_reset), or by its copy of this domain's reset, returned here as
  // send_peer_holding. Clearing earlier would be read as one more event.
  assign send_clear = send_peer_reset | (~send_rst_n & send_peer_holding);

  always_ff @(posedge send_clk) begin
    if (send_clear)
      toggle_q <= 1'b0;
    else if (send_rst_n && send_event)
      toggle_q <= ~toggle_q;
  end

  // The held data changes only where the toggle does
  gas_clock_gate u_data_gate (
    .clk         (send_clk),
    .enable      (send_clear || send_event || !send_rst_n),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (send_clear)
      data_q <= '0;
    else if (send_rst_n && send_event)
      data_q <= send_data;
  end

  // ---------------------------------------------------------------------------
  // Receiving end
  // ---------------------------------------------------------------------------
  gas_sync u_toggle_sync (
    .clk (receive_clk),
    .d   (toggle_q),
    .q   (toggle_sync)
  );

  assign receive_blocked = ~receive_rst_n | receive_peer_reset;

  always_ff @(posedge receive_clk) begin
    if (receive_blocked)
      last_q <= 1'b0;
    else
      last_q <= toggle_sync;
  end

  // Held data, read only in the cycle of the event
  assign receive_event = ~receive_blocked & (toggle_sync ^ last_q);
  assign receive_data  = data_q;

endmodule
