// ----------------------------------------------------------------------------
// gas_xbar_queue.sv : destination output queues and round-robin picker
// ----------------------------------------------------------------------------
module gas_xbar_queue
  import gas_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   scan_en,

  input  logic [NUM_TILES-1:0]                   write_valid,
  input  logic [NUM_TILES-1:0][INDEX_BITS+31:0]  write_update,
  output logic [NUM_TILES-1:0]                   credit_return,

  output logic                                   out_valid,
  input  logic                                   out_ready,
  output logic [INDEX_BITS-1:0]                  out_index,
  output logic [31:0]                            out_value
);

  localparam int UPDATE_BITS = INDEX_BITS + 32;

  logic [NUM_TILES-1:0]                  fifo_nonempty;
  logic [NUM_TILES-1:0][UPDATE_BITS-1:0] fifo_head;
  logic [NUM_TILES-1:0]                  repeat_index;
  logic [NUM_TILES-1:0]                  eligible;
  logic [NUM_TILES-1:0]                  favoured;
  logic [NUM_TILES-1:0]                  candidate;
  logic                                  any_favoured;
  logic [NUM_TILES-1:0]                  barred;
  logic [NUM_TILES-1:0]                  barred_above;
  logic [NUM_TILES-1:0]                  reserve_above;
  logic [NUM_TILES-1:0]                  reserve_any;
  logic [NUM_TILES-1:0]                  reserve_next;
  logic [NUM_TILES-1:0]                  reserve_mask_next;
  logic                                  reserve_valid_q;
  logic [NUM_TILES-1:0]                  reserve_q;
  logic [NUM_TILES-1:0]                  reserve_mask;
  logic [NUM_TILES-1:0]                  eligible_above;
  logic [NUM_TILES-1:0]                  grant_above;
  logic [NUM_TILES-1:0]                  grant_any;
  logic [NUM_TILES-1:0]                  grant;
  logic [NUM_TILES-1:0]                  pop;
  logic [NUM_TILES-1:0]                  priority_mask;
  logic [NUM_TILES-1:0]                  priority_mask_next;
  logic                                  pick;
  logic                                  load;
  logic [UPDATE_BITS-1:0]                picked;
  logic                                  valid_q;
  logic [UPDATE_BITS-1:0]                update_q;
  logic                                  queue_active;
  logic                                  queue_clk;
  logic                                  output_clk;

  // ---------------------------------------------------------------------------
  // Queue clock
  // ---------------------------------------------------------------------------
  // Every picker and output-register change needs a write or a nonempty
  // FIFO, and the credit returns and the output valid clear one cycle after
  // their last pop or load. The queue clock, and the output gate below it,
  // stop otherwise. Every term comes from a flip-flop.
  assign queue_active = (|write_valid) | (|fifo_nonempty) | (|credit_return) | valid_q;

  gas_clock_gate u_queue_gate (
    .clk         (clk),
    .enable      (queue_active || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (queue_clk)
  );

  // ---------------------------------------------------------------------------
  // Source FIFOs
  // ---------------------------------------------------------------------------
  // A FIFO's pointers, flag and entry gates change only on its own write or
  // pop, and a pop needs a nonempty FIFO, so each FIFO takes a gate of its
  // own below the queue gate. With two sources scattering, the other six
  // FIFOs of every queue stay stopped while the queue runs. Hung on the free
  // clock instead, the 64 gates added about 50 buffers to the free tree and
  // 0.3 mW to an idle engine.
  for (genvar s = 0; s < NUM_TILES; s++) begin : g_fifo
    logic fifo_clk;

    gas_clock_gate u_fifo_gate (
      .clk         (queue_clk),
      .enable      (write_valid[s] || fifo_nonempty[s] || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (fifo_clk)
    );

    gas_xbar_fifo u_fifo (
      .clk         (fifo_clk),
      .control_clk (fifo_clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .write       (write_valid[s]),
      .write_data  (write_update[s]),
      .pop         (pop[s]),
      .nonempty    (fifo_nonempty[s]),
      .head        (fifo_head[s])
    );
  end

  // ---------------------------------------------------------------------------
  // Picker
  // ---------------------------------------------------------------------------
  // A pick loads the output register only as its update moves to the tile, so
  // that update is the one delivered in the cycle before the pick's own. A head
  // of the same index is passed over. With the register empty the tile took
  // nothing last and every head may go.
  always_comb begin
    for (int s = 0; s < NUM_TILES; s++)
      repeat_index[s] = valid_q && (fifo_head[s][UPDATE_BITS-1:32] == update_q[UPDATE_BITS-1:32]);
  end

  assign eligible = fifo_nonempty & ~repeat_index;

  // A FIFO passed over for the repeated index is reserved, one at a time,
  // and goes first as soon as it is eligible, which is the next cycle: the
  // update delivered instead has another index. Round robin alone can pass a
  // FIFO over for ever once three sources feed one tile. The reservation
  // takes the passed-over FIFOs in turn by a round robin of its own.
  assign favoured       = eligible & reserve_q & {NUM_TILES{reserve_valid_q}};
  assign any_favoured   = |favoured;
  assign candidate      = any_favoured ? favoured : eligible;
  assign eligible_above = candidate & priority_mask;
  assign pick           = |eligible;

  assign barred       = fifo_nonempty & repeat_index;
  assign barred_above = barred & reserve_mask;

  always_comb begin
    for (int s = 0; s < NUM_TILES; s++) begin
      reserve_above[s] = barred_above[s];
      reserve_any[s]   = barred[s];
      for (int lower = 0; lower < s; lower++) begin
        reserve_above[s] = reserve_above[s] & ~barred_above[lower];
        reserve_any[s]   = reserve_any[s] & ~barred[lower];
      end
    end
  end

  assign reserve_next = (|barred_above) ? reserve_above : reserve_any;

  always_comb begin
    for (int s = 0; s < NUM_TILES; s++) begin
      reserve_mask_next[s] = 1'b0;
      for (int lower = 0; lower < s; lower++)
        reserve_mask_next[s] = reserve_mask_next[s] | reserve_next[lower];
    end
  end

  // lowest set bit, once above the last grant and once over all
  always_comb begin
    for (int s = 0; s < NUM_TILES; s++) begin
      grant_above[s] = eligible_above[s];
      grant_any[s]   = candidate[s];
      for (int lower = 0; lower < s; lower++) begin
        grant_above[s] = grant_above[s] & ~eligible_above[lower];
        grant_any[s]   = grant_any[s] & ~candidate[lower];
      end
    end
  end

  assign grant = (|eligible_above) ? grant_above : grant_any;

  // sources above the granted one
  always_comb begin
    for (int s = 0; s < NUM_TILES; s++) begin
      priority_mask_next[s] = 1'b0;
      for (int lower = 0; lower < s; lower++)
        priority_mask_next[s] = priority_mask_next[s] | grant[lower];
    end
  end

  always_comb begin
    picked = '0;
    for (int s = 0; s < NUM_TILES; s++)
      picked = picked | (fifo_head[s] & {UPDATE_BITS{grant[s]}});
  end

  // ---------------------------------------------------------------------------
  // Pop and credit return
  // ---------------------------------------------------------------------------
  // The output register takes a new update when it is empty or its update
  // moves to the tile in this cycle.
  assign load = ~valid_q | out_ready;
  assign pop  = grant & {NUM_TILES{load}};

  always_ff @(posedge queue_clk) begin
    if (!rst_n) begin
      priority_mask   <= '1;
      reserve_valid_q <= 1'b0;
      reserve_q       <= '0;
      reserve_mask    <= '1;
    end else begin
      if (load && pick && !any_favoured)
        priority_mask <= priority_mask_next;
      if (load && pick && any_favoured)
        reserve_valid_q <= 1'b0;
      if (load && pick && !reserve_valid_q && (|barred)) begin
        reserve_valid_q <= 1'b1;
        reserve_q       <= reserve_next;
        reserve_mask    <= reserve_mask_next;
      end
    end
  end

  always_ff @(posedge queue_clk) begin
    if (!rst_n)
      credit_return <= '0;
    else
      credit_return <= pop;
  end

  // ---------------------------------------------------------------------------
  // Output register
  // ---------------------------------------------------------------------------
  always_ff @(posedge queue_clk) begin
    if (!rst_n)
      valid_q <= 1'b0;
    else if (load)
      valid_q <= pick;
  end

  gas_clock_gate u_output_gate (
    .clk         (queue_clk),
    .enable      ((load && pick) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk)
    update_q <= picked;

  assign out_valid = valid_q & rst_n;
  assign out_index = update_q[UPDATE_BITS-1:32];
  assign out_value = update_q[31:0];

endmodule
