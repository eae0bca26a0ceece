// ----------------------------------------------------------------------------
// gas_bist_ctrl.sv : March C- sequencer broadcast to every macro collar
// ----------------------------------------------------------------------------
module gas_bist_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        start,
  output logic        done,
  output logic [23:0] fail,

  // Broadcast operation, one per cycle
  output logic        bist_mode,
  output logic        bist_clear,
  output logic        bist_valid,
  output logic        bist_write,
  output logic [7:0]  bist_addr,
  output logic        bist_data,

  // Sticky collar flags, gathered through the band registers
  input  logic [23:0] collar_fail
);

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_CLEAR,
    STATE_MARCH,
    STATE_DRAIN
  } state_t;

  // Operations pass the band register, the memory input register, the macro,
  // the collar and the band register back before the flags are final.
  localparam logic [3:0] DRAIN_CYCLES = 4'd8;
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  state_t      state_q;
  logic [2:0]  element_q;
  logic [7:0]  count_q;
  logic        second_q;
  logic [3:0]  drain_q;
  logic        done_q;
  logic [23:0] fail_q;

  logic        paired;
  logic        descending;
  logic        op_write;
  logic        op_data;
  logic        last_op;

  logic        mode_q;
  logic        clear_q;
  logic        valid_q;
  logic        write_q;
  logic [7:0]  addr_q;
  logic        data_q;
  logic        march_clk;

  // ---------------------------------------------------------------------------
  // March C- elements
  // ---------------------------------------------------------------------------
  // The elements, by number:
  //   0  up    w0
  //   1  up    r0 w1
  //   2  up    r1 w0
  //   3  down  r0 w1
  //   4  down  r1 w0
  //   5  up    r0
  // A paired element reads an address and writes it in the next cycle.
  always_comb begin
    paired     = (element_q != 3'd0) && (element_q != LAST_ELEMENT);
    descending = (element_q == 3'd3) || (element_q == 3'd4);
    case (element_q)
      3'd0:    op_write = 1'b1;
      3'd5:    op_write = 1'b0;
      default: op_write = second_q;
    endcase
    case (element_q)
      3'd1:    op_data = second_q;
      3'd2:    op_data = ~second_q;
      3'd3:    op_data = second_q;
      3'd4:    op_data = ~second_q;
      default: op_data = 1'b0;
    endcase
    last_op = (element_q == LAST_ELEMENT) && (count_q == 8'hFF);
  end

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  // Outside a run only the state, the done pulse and the broadcast strobes
  // move, so the counters, the address and the flags take a gated clock.
  gas_clock_gate u_march_gate (
    .clk         (clk),
    .enable      ((state_q != STATE_IDLE) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (march_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= STATE_IDLE;
      done_q  <= 1'b0;
    end else begin
      done_q <= 1'b0;

      case (state_q)
        STATE_IDLE: begin
          if (start)
            state_q <= STATE_CLEAR;
        end

        STATE_CLEAR: state_q <= STATE_MARCH;

        STATE_MARCH: begin
          if (last_op)
            state_q <= STATE_DRAIN;
        end

        STATE_DRAIN: begin
          if (drain_q == 4'd0) begin
            done_q  <= 1'b1;
            state_q <= STATE_IDLE;
          end
        end

        default: state_q <= STATE_IDLE;
      endcase
    end
  end

  always_ff @(posedge march_clk) begin
    if (!rst_n) begin
      element_q <= 3'd0;
      count_q   <= 8'd0;
      second_q  <= 1'b0;
      drain_q   <= 4'd0;
      fail_q    <= 24'd0;
    end else if (state_q == STATE_CLEAR) begin
      element_q <= 3'd0;
      count_q   <= 8'd0;
      second_q  <= 1'b0;
    end else if (state_q == STATE_MARCH) begin
      if (paired && !second_q) begin
        second_q <= 1'b1;
      end else begin
        second_q <= 1'b0;
        count_q  <= count_q + 8'd1;
        if (count_q == 8'hFF)
          element_q <= element_q + 3'd1;
      end
      if (last_op)
        drain_q <= DRAIN_CYCLES;
    end else if (state_q == STATE_DRAIN) begin
      if (drain_q != 4'd0)
        drain_q <= drain_q - 4'd1;
      else
        fail_q <= collar_fail;
    end
  end

  // ---------------------------------------------------------------------------
  // Broadcast register
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode_q  <= 1'b0;
      clear_q <= 1'b0;
      valid_q <= 1'b0;
      write_q <= 1'b0;
    end else begin
      mode_q  <= (state_q != STATE_IDLE) && !(state_q == STATE_DRAIN && drain_q == 4'd0);
      clear_q <= (state_q == STATE_CLEAR);
      valid_q <= (state_q == STATE_MARCH);
      write_q <= (state_q == STATE_MARCH) && op_write;
    end
  end

  always_ff @(posedge march_clk) begin
    if (!rst_n) begin
      addr_q <= 8'd0;
      data_q <= 1'b0;
    end else begin
      addr_q <= descending ? ~count_q : count_q;
      data_q <= op_data;
    end
  end

  assign bist_mode  = mode_q;
  assign bist_clear = clear_q;
  assign bist_valid = valid_q;
  assign bist_write = write_q;
  assign bist_addr  = addr_q;
  assign bist_data  = data_q;

  assign done = done_q;
  assign fail = fail_q;

endmodule
