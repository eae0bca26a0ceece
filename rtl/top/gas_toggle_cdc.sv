// ----------------------------------------------------------------------------
// gas_toggle_cdc.sv : toggle handshake with held data between clocks
// ----------------------------------------------------------------------------
module gas_toggle_cdc #(
  parameter int WIDTH = 1
) (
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
    if (send_clear) begin
      toggle_q <= 1'b0;
      data_q   <= '0;
    end else if (send_rst_n && send_event) begin
      toggle_q <= ~toggle_q;
      data_q   <= send_data;
    end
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
