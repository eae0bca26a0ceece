// ----------------------------------------------------------------------------
// gas_scatter.sv : edge intake, rank scaling and crossbar output
// ----------------------------------------------------------------------------
module gas_scatter
  import gas_pkg::*;
(
  input  logic                  clk,
  input  logic                  gated_clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  start,
  output logic                  finish,

  input  logic                  edge_valid,
  output logic                  edge_ready,
  input  logic [63:0]           edge_data,

  output logic                  rank_ce,
  output logic [7:0]            rank_addr,
  input  logic [63:0]           rank_rdata,

  output logic                  xbar_out_valid,
  input  logic                  xbar_out_ready,
  output logic [TILE_BITS-1:0]  xbar_out_dest,
  output logic [INDEX_BITS-1:0] xbar_out_index,
  output logic [31:0]           xbar_out_value
);

  // Operand stage S3 and the three multiplier stages
  localparam int LATE_STAGES = 4;

  typedef struct packed {
    logic                   end_mark;
    logic                   head;
    logic [INDEX_BITS-1:0]  source;
    logic [VERTEX_BITS-1:0] destination;
    logic [31:0]            inverse_degree;
  } edge_word_t;

  typedef struct packed {
    logic [TILE_BITS-1:0]  dest;
    logic [INDEX_BITS-1:0] index;
    logic [31:0]           value;
  } update_t;

  // Intake
  edge_word_t             port_word;
  edge_word_t             skid_word;
  edge_word_t             s0_word;
  logic                   taking;
  logic                   taking_next;
  logic                   ready_q;
  logic                   edge_move;
  logic                   skid_valid;
  logic                   skid_valid_next;
  logic                   skid_load;
  logic                   s0_valid;
  logic                   s0_free;
  logic                   s0_load;

  // Rank read and operands
  logic                   advance;
  logic                   s1_valid;
  logic                   s2_valid;
  edge_word_t             s1_word;
  edge_word_t             s2_word;
  logic                   s1_slot;
  logic                   s2_slot;
  logic                   read_slot;
  logic                   rank_read;
  logic                   rank_read_slot;
  logic [63:0]            rank_word [2];
  logic [63:0]            head_word;
  logic [31:0]            operand_rank;
  logic [31:0]            operand_degree;

  // Multiplier stages
  logic [LATE_STAGES-1:0] late_valid;
  logic [LATE_STAGES-1:0] late_head;
  logic [LATE_STAGES-1:0] late_end;
  logic [VERTEX_BITS-1:0] late_destination [LATE_STAGES];
  logic                   multiply_enable;
  logic                   multiply_clk;
  logic [31:0]            product;
  logic [31:0]            run_product;
  logic                   first_cycle;

  // Output skid buffer
  logic [VERTEX_BITS-1:0] last_destination;
  update_t                new_update;
  update_t                out_update;
  update_t                skid_update;
  logic                   push;
  logic                   out_valid;
  logic                   out_skid_valid;
  logic                   out_move;
  logic                   end_passed;

  // ---------------------------------------------------------------------------
  // Intake skid buffer
  // ---------------------------------------------------------------------------
  assign port_word.end_mark       = edge_data[EDGE_END_BIT];
  assign port_word.head           = edge_data[EDGE_HEAD_BIT] & ~edge_data[EDGE_END_BIT];
  assign port_word.source         = edge_data[EDGE_SRC_LSB+TILE_BITS +: INDEX_BITS];
  assign port_word.destination    = edge_data[EDGE_DST_LSB +: VERTEX_BITS];
  assign port_word.inverse_degree = edge_data[31:0];

  assign edge_ready = ready_q;
  assign edge_move  = edge_valid & ready_q;

  assign s0_free   = ~s0_valid | advance;
  assign s0_load   = s0_free & (skid_valid | edge_move);
  assign skid_load = edge_move & ~s0_free;

  always_comb begin
    skid_valid_next = skid_valid;
    if (skid_valid && s0_free)
      skid_valid_next = 1'b0;
    else if (skid_load)
      skid_valid_next = 1'b1;
  end

  // Taking runs from the command until the end word has moved.
  assign taking_next = start | (taking & ~(edge_move & port_word.end_mark));

  // ---------------------------------------------------------------------------
  // Rank read
  // ---------------------------------------------------------------------------
  // The pipeline moves as a whole while the output skid entry is free, so the
  // stall is a register and has a full cycle to fan out.
  assign advance = ~out_skid_valid;

  // The macro output is taken only in the cycle after the read, into one of
  // two slots that alternate between heads. A head may stall in S1 or S2 after
  // its capture, and the next head's capture then goes to the other slot.
  assign rank_ce   = advance & s0_valid & s0_word.head;
  assign rank_addr = s0_word.source[INDEX_BITS-1:1];
  assign head_word = rank_word[s2_slot];

  // ---------------------------------------------------------------------------
  // Multiplier
  // ---------------------------------------------------------------------------
  // The multiplier is clocked only while a head is entering or inside it, so
  // runs of non-head edges leave it still.
  assign multiply_enable = advance & (|(late_valid[LATE_STAGES-2:0] & late_head[LATE_STAGES-2:0]));

  gas_clock_gate u_multiply_gate (
    .clk         (gated_clk),
    .enable      (multiply_enable | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (multiply_clk)
  );

  gas_fp_mul u_multiply (
    .clk     (multiply_clk),
    .en      (1'b1),
    .a       (operand_rank),
    .b       (operand_degree),
    .product (product)
  );

  // ---------------------------------------------------------------------------
  // Update formation
  // ---------------------------------------------------------------------------
  assign last_destination = late_destination[LATE_STAGES-1];

  assign new_update.dest  = last_destination[2:0] ^ last_destination[5:3] ^
                            last_destination[8:6] ^ last_destination[11:9];
  assign new_update.index = last_destination[VERTEX_BITS-1:TILE_BITS];
  assign new_update.value = late_head[LATE_STAGES-1] ? product : run_product;

  assign push     = advance & late_valid[LATE_STAGES-1] & ~late_end[LATE_STAGES-1];
  assign out_move = out_valid & xbar_out_ready;

  // ---------------------------------------------------------------------------
  // Control registers
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taking         <= 1'b0;
      ready_q        <= 1'b0;
      skid_valid     <= 1'b0;
      s0_valid       <= 1'b0;
      s1_valid       <= 1'b0;
      s2_valid       <= 1'b0;
      late_valid     <= '0;
      out_valid      <= 1'b0;
      out_skid_valid <= 1'b0;
      end_passed     <= 1'b0;
      first_cycle    <= 1'b0;
      read_slot      <= 1'b0;
      rank_read      <= 1'b0;
      rank_read_slot <= 1'b0;
    end else begin
      taking      <= taking_next;
      ready_q     <= taking_next & ~skid_valid_next;
      skid_valid  <= skid_valid_next;
      first_cycle <= start;

      if (s0_free)
        s0_valid <= skid_valid | edge_move;

      rank_read      <= rank_ce;
      rank_read_slot <= read_slot;
      if (rank_ce)
        read_slot <= ~read_slot;

      if (advance) begin
        s1_valid   <= s0_valid;
        s2_valid   <= s1_valid;
        late_valid <= {late_valid[LATE_STAGES-2:0], s2_valid};
      end

      if (out_skid_valid) begin
        if (out_move)
          out_skid_valid <= 1'b0;
      end else if (push) begin
        if (out_valid && !out_move)
          out_skid_valid <= 1'b1;
        else
          out_valid <= 1'b1;
      end else if (out_move) begin
        out_valid <= 1'b0;
      end

      if (finish)
        end_passed <= 1'b0;
      else if (advance && late_valid[LATE_STAGES-1] && late_end[LATE_STAGES-1])
        end_passed <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Datapath registers
  // ---------------------------------------------------------------------------
  always_ff @(posedge gated_clk) begin
    if (skid_load)
      skid_word <= port_word;

    if (s0_load)
      s0_word <= skid_valid ? skid_word : port_word;

    if (advance) begin
      s1_word <= s0_word;
      s1_slot <= read_slot;
      s2_word <= s1_word;
      s2_slot <= s1_slot;
    end

    // Rank data capture
    if (rank_read)
      rank_word[rank_read_slot] <= rank_rdata;

    // Operands
    if (advance && s2_valid && s2_word.head) begin
      operand_rank   <= s2_word.source[0] ? head_word[63:32] : head_word[31:0];
      operand_degree <= s2_word.inverse_degree;
    end

    // Late stages
    if (advance) begin
      late_head           <= {late_head[LATE_STAGES-2:0], s2_word.head};
      late_end            <= {late_end[LATE_STAGES-2:0], s2_word.end_mark};
      late_destination[0] <= s2_word.destination;
      for (int stage = 1; stage < LATE_STAGES; stage++)
        late_destination[stage] <= late_destination[stage-1];
    end

    // Run product, +0 at the start of each scatter. The gated clock first
    // runs at the edge after the command, so the clear waits one cycle.
    if (first_cycle)
      run_product <= '0;
    else if (advance && late_valid[LATE_STAGES-1] && late_head[LATE_STAGES-1])
      run_product <= product;

    // Output skid buffer
    if (out_skid_valid) begin
      if (out_move)
        out_update <= skid_update;
    end else if (push) begin
      if (out_valid && !out_move)
        skid_update <= new_update;
      else
        out_update <= new_update;
    end
  end

  // ---------------------------------------------------------------------------
  // Outputs
  // ---------------------------------------------------------------------------
  assign finish = end_passed & ~out_valid & ~out_skid_valid;

  assign xbar_out_valid = out_valid;
  assign xbar_out_dest  = out_update.dest;
  assign xbar_out_index = out_update.index;
  assign xbar_out_value = out_update.value;

endmodule
