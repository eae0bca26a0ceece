// ----------------------------------------------------------------------------
// gas_apb_regs.sv : APB3 register file, command refusal and interrupt
// ----------------------------------------------------------------------------
module gas_apb_regs
  import gas_pkg::*;
(
  input  logic        pclk,
  input  logic        rst_n,

  // APB3
  input  logic [11:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic        irq,

  // Commands toward the core
  output logic        command_event,
  output logic [1:0]  command_op,
  output logic [7:0]  command_mask,
  output logic [31:0] init_rank,
  output logic [31:0] teleport,
  output logic [31:0] damping,

  // Completions from the core
  input  logic        completion_event,
  input  logic [1:0]  completion_op,
  input  logic [31:0] completion_value,

  // Core state, synchronized
  input  logic        core_reset,
  input  logic        core_busy
);

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------
  localparam logic [9:0]  WORD_ID          = 10'h000;
  localparam logic [9:0]  WORD_COMMAND     = 10'h001;
  localparam logic [9:0]  WORD_STATUS      = 10'h002;
  localparam logic [9:0]  WORD_IRQ_STATUS  = 10'h003;
  localparam logic [9:0]  WORD_IRQ_ENABLE  = 10'h004;
  localparam logic [9:0]  WORD_INIT_RANK   = 10'h005;
  localparam logic [9:0]  WORD_TELEPORT    = 10'h006;
  localparam logic [9:0]  WORD_DAMPING     = 10'h007;
  localparam logic [9:0]  WORD_RESIDUAL    = 10'h008;
  localparam logic [9:0]  WORD_BIST_RESULT = 10'h009;
  localparam logic [9:0]  WORD_UPDATES     = 10'h00A;

  localparam logic [31:0] BLOCK_ID         = 32'h47A5_0001;

  logic [9:0]  word;
  logic        access;
  logic        write_access;
  logic        mapped;
  logic        write_refused;
  logic        write_accept;
  logic        command_allowed;
  logic        busy;
  logic        decoded_q;
  logic        refused_q;
  logic        error_q;
  logic [31:0] read_value;
  logic [31:0] prdata_q;

  logic        busy_q;
  logic        reset_hold_q;
  logic        core_busy_q;
  logic [1:0]  last_op_q;
  logic        done_q;
  logic        done_next;
  logic        irq_enable_q;
  logic        irq_enable_next;
  logic        command_refused_q;
  logic        command_refused_next;
  logic        refused_enable_q;
  logic        refused_enable_next;
  logic        irq_q;
  logic [31:0] init_rank_q;
  logic [31:0] teleport_q;
  logic [31:0] damping_q;
  logic [31:0] residual_q;
  logic [31:0] bist_result_q;
  logic [31:0] updates_q;

  // ---------------------------------------------------------------------------
  // Access decode
  // ---------------------------------------------------------------------------
  assign word         = paddr[11:2];
  assign access       = psel & penable & rst_n & decoded_q;
  assign write_access = access & pwrite;
  assign mapped       = (word <= WORD_UPDATES);

  // After an APB reset the core may still run a command that this side has
  // forgotten, so the synchronized core busy level holds busy until the core
  // has been seen idle twice. The second sample covers a completion toggle
  // that resolves one cycle after the level.
  assign busy = (busy_q | (reset_hold_q & (core_busy | core_busy_q))) & ~core_reset;

  assign command_allowed = ~busy & ~core_reset &
                           ((pwdata[1:0] == OP_BIST) | (pwdata[15:8] != 8'd0));

  always_comb begin
    case (word)
      WORD_COMMAND:    write_refused = ~command_allowed;
      WORD_IRQ_STATUS: write_refused = 1'b0;
      WORD_IRQ_ENABLE: write_refused = 1'b0;
      WORD_INIT_RANK:  write_refused = busy;
      WORD_TELEPORT:   write_refused = busy;
      WORD_DAMPING:    write_refused = busy;
      default:         write_refused = 1'b1;
    endcase
  end

  assign write_accept = write_access & ~refused_q;

  // Registered response
  // The access is decoded in the setup phase and its response comes from
  // registers, so no path runs from an APB input straight to an output. A
  // transfer that finds no decode from the cycle before (after a reset) is
  // held one cycle with pready low.
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      decoded_q <= 1'b0;
      refused_q <= 1'b0;
      error_q   <= 1'b0;
      prdata_q  <= 32'd0;
    end else begin
      decoded_q <= psel;
      refused_q <= write_refused;
      error_q   <= psel & (pwrite ? write_refused : ~mapped);
      prdata_q  <= (psel & ~pwrite) ? read_value : 32'd0;
    end
  end

  assign pready  = rst_n & decoded_q;
  assign pslverr = error_q;
  assign prdata  = prdata_q;

  // ---------------------------------------------------------------------------
  // Command and busy
  // ---------------------------------------------------------------------------
  assign command_event = write_accept & (word == WORD_COMMAND);
  assign command_op    = pwdata[1:0];
  assign command_mask  = pwdata[15:8];

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      busy_q       <= 1'b0;
      reset_hold_q <= 1'b1;
      core_busy_q  <= 1'b0;
      last_op_q    <= 2'd0;
    end else begin
      if (command_event)
        busy_q <= 1'b1;
      else if (completion_event || core_reset)
        busy_q <= 1'b0;

      if (!core_busy && !core_busy_q)
        reset_hold_q <= 1'b0;

      core_busy_q <= core_busy;

      if (command_event)
        last_op_q <= command_op;
    end
  end

  // ---------------------------------------------------------------------------
  // Interrupt
  // ---------------------------------------------------------------------------
  always_comb begin
    done_next = done_q;
    if (write_accept && word == WORD_IRQ_STATUS && pwdata[0])
      done_next = 1'b0;
    if (completion_event)
      done_next = 1'b1;

    irq_enable_next = irq_enable_q;
    if (write_accept && word == WORD_IRQ_ENABLE)
      irq_enable_next = pwdata[0];

    command_refused_next = command_refused_q;
    if (write_accept && word == WORD_IRQ_STATUS && pwdata[1])
      command_refused_next = 1'b0;
    if (write_access && refused_q && word == WORD_COMMAND)
      command_refused_next = 1'b1;

    refused_enable_next = refused_enable_q;
    if (write_accept && word == WORD_IRQ_ENABLE)
      refused_enable_next = pwdata[1];
  end

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      done_q            <= 1'b0;
      irq_enable_q      <= 1'b0;
      command_refused_q <= 1'b0;
      refused_enable_q  <= 1'b0;
      irq_q             <= 1'b0;
    end else begin
      done_q            <= done_next;
      irq_enable_q      <= irq_enable_next;
      command_refused_q <= command_refused_next;
      refused_enable_q  <= refused_enable_next;
      irq_q             <= (done_next & irq_enable_next) | (command_refused_next & refused_enable_next);
    end
  end

  assign irq = irq_q;

  // ---------------------------------------------------------------------------
  // Configuration
  // ---------------------------------------------------------------------------
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      init_rank_q <= 32'd0;
      teleport_q  <= 32'd0;
      damping_q   <= 32'd0;
    end else if (write_accept) begin
      if (word == WORD_INIT_RANK)
        init_rank_q <= pwdata;
      if (word == WORD_TELEPORT)
        teleport_q <= pwdata;
      if (word == WORD_DAMPING)
        damping_q <= pwdata;
    end
  end

  assign init_rank = init_rank_q;
  assign teleport  = teleport_q;
  assign damping   = damping_q;

  // ---------------------------------------------------------------------------
  // Results
  // ---------------------------------------------------------------------------
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      residual_q    <= 32'd0;
      bist_result_q <= 32'd0;
      updates_q     <= 32'd0;
    end else if (completion_event) begin
      if (completion_op == OP_SCATTER)
        updates_q <= completion_value;
      if (completion_op == OP_APPLY)
        residual_q <= completion_value;
      if (completion_op == OP_BIST)
        bist_result_q <= completion_value;
    end
  end

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------
  always_comb begin
    case (word)
      WORD_ID:          read_value = BLOCK_ID;
      WORD_STATUS:      read_value = {28'd0, last_op_q, core_reset, busy};
      WORD_IRQ_STATUS:  read_value = {30'd0, command_refused_q, done_q};
      WORD_IRQ_ENABLE:  read_value = {30'd0, refused_enable_q, irq_enable_q};
      WORD_INIT_RANK:   read_value = init_rank_q;
      WORD_TELEPORT:    read_value = teleport_q;
      WORD_DAMPING:     read_value = damping_q;
      WORD_RESIDUAL:    read_value = residual_q;
      WORD_BIST_RESULT: read_value = bist_result_q;
      WORD_UPDATES:     read_value = updates_q;
      default:          read_value = 32'd0;
    endcase
  end

endmodule
