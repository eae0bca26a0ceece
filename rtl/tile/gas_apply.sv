// ----------------------------------------------------------------------------
// gas_apply.sv : rank update, residual and result stream
// ----------------------------------------------------------------------------
module gas_apply
  import gas_pkg::*;
(
  input  logic                  clk,
  input  logic                  gated_clk,
  input  logic                  rst_n,

  input  logic                  start_init,
  input  logic                  start_apply,
  output logic                  finish,

  input  logic [31:0]           cfg_init_rank,
  input  logic [31:0]           cfg_teleport,
  input  logic [31:0]           cfg_damping,
  output logic [31:0]           residual,

  output logic                  result_valid,
  input  logic                  result_ready,
  output logic [63:0]           result_data,

  output logic                  sum_ren,
  output logic [6:0]            sum_raddr,
  output logic                  sum_wen,
  output logic [6:0]            sum_waddr,
  input  logic [63:0]           sum0_rdata_q,
  input  logic [63:0]           sum1_rdata_q,

  output logic                  rank_ce,
  output logic                  rank_we,
  output logic [7:0]            rank_addr,
  output logic [63:0]           rank_wdata,
  input  logic [63:0]           rank_rdata
);

  // ---------------------------------------------------------------------------
  // Vertex stages
  // ---------------------------------------------------------------------------
  // A vertex is issued in stage 0, where its sum row is read, and moves one
  // stage on every advance:
  //   3    sum taken from the row buffer into the multiplier operand
  //   6    rank word read (even vertex)
  //   7    product
  //   8    old rank taken from the word buffer
  //   9    new rank; result word formed
  //   10   result word; rank write and result push (odd vertex)
  //   11   change, residual operand
  // The rank read and the rank write are four stages apart, so they fall on
  // vertices of the same parity and never meet in one cycle.
  localparam int LAST_STAGE  = 11;
  localparam int SUM_STAGE   = 3;
  localparam int READ_STAGE  = 6;
  localparam int OLD_STAGE   = 8;
  localparam int NEW_STAGE   = 9;
  localparam int WRITE_STAGE = 10;

  typedef enum logic [2:0] {
    REDUCE_IDLE,
    REDUCE_STREAM,
    REDUCE_PAIRS_LOW,
    REDUCE_PAIRS_HIGH,
    REDUCE_PAIRS_WAIT,
    REDUCE_TOTAL,
    REDUCE_TOTAL_WAIT,
    REDUCE_DONE
  } reduce_state_t;

  // Start and configuration
  logic                  load_cycle;
  logic                  init_mode;
  logic [31:0]           teleport;
  logic [31:0]           damping;

  // Init
  logic                  init_run;
  logic [7:0]            init_word;
  logic                  init_last;

  // Issue and stages
  logic                  advance;
  logic                  issue_valid;
  logic [INDEX_BITS-1:0] issue_index;
  logic                  issue;
  logic [LAST_STAGE:1]   stage_valid;
  logic [INDEX_BITS-1:0] stage_index [1:LAST_STAGE];

  // Sum and rank operands
  logic                  sum_read;
  logic                  sum_read_late;
  logic                  sum_read_row;
  logic                  sum_read_row_late;
  logic [127:0]          sum_row [2];
  logic [INDEX_BITS-1:0] sum_index;
  logic [31:0]           sum_operand;
  logic                  rank_read;
  logic [63:0]           rank_word;
  logic [INDEX_BITS-1:0] old_index;
  logic [31:0]           old_negated;
  logic [31:0]           old_rank;
  logic [31:0]           product;
  logic [31:0]           new_rank;
  logic [31:0]           low_rank;
  logic [63:0]           result_word;
  logic [31:0]           difference;

  // Rank bank
  logic                  apply_read;
  logic                  apply_write;
  logic [7:0]            read_word;
  logic [7:0]            write_word;

  // Residual
  reduce_state_t         reduce_state;
  logic                  stages_empty;
  logic                  residual_idle;
  logic                  stream_op;
  logic                  reduce_op;
  logic [1:0]            reduce_a;
  logic [1:0]            reduce_b;
  logic [2:0]            residual_valid;
  logic [1:0]            residual_tag [3];
  logic [31:0]           residual_a;
  logic [31:0]           residual_b;
  logic [31:0]           residual_sum;
  logic [31:0]           partial [4];

  // Result skid buffer
  logic                  push;
  logic                  out_valid;
  logic                  out_skid_valid;
  logic                  out_move;
  logic [63:0]           out_word;
  logic [63:0]           skid_word;

  // ---------------------------------------------------------------------------
  // Init sequence
  // ---------------------------------------------------------------------------
  // Init writes one rank word and one row of each sum bank per cycle, starting
  // the cycle after the write data register is loaded.
  assign init_last = init_run & (init_word == 8'hFF);

  // ---------------------------------------------------------------------------
  // Issue
  // ---------------------------------------------------------------------------
  // Every stage moves while the result skid entry is free.
  assign advance = ~out_skid_valid;
  assign issue   = advance & issue_valid;

  // Sum row read at the first vertex of a row, cleared at the second
  assign sum_ren   = issue & (issue_index[1:0] == 2'd0);
  assign sum_raddr = issue_index[INDEX_BITS-1:2];
  assign sum_wen   = (issue & (issue_index[1:0] == 2'd1)) | (init_run & ~init_word[7]);
  assign sum_waddr = init_run ? init_word[6:0] : issue_index[INDEX_BITS-1:2];

  // ---------------------------------------------------------------------------
  // Rank bank
  // ---------------------------------------------------------------------------
  assign read_word   = stage_index[READ_STAGE][INDEX_BITS-1:1];
  assign write_word  = stage_index[WRITE_STAGE][INDEX_BITS-1:1];
  assign apply_read  = advance & stage_valid[READ_STAGE] & ~stage_index[READ_STAGE][0];
  assign apply_write = advance & stage_valid[WRITE_STAGE] & stage_index[WRITE_STAGE][0];

  assign rank_ce    = apply_read | apply_write | init_run;
  assign rank_we    = apply_write | init_run;
  assign rank_wdata = result_word;

  always_comb begin
    if (init_run)
      rank_addr = init_word;
    else if (apply_write)
      rank_addr = write_word;
    else
      rank_addr = read_word;
  end

  // ---------------------------------------------------------------------------
  // Arithmetic
  // ---------------------------------------------------------------------------
  // Read data is taken only in the cycle it arrives. A vertex can stall after
  // the next sum row has been read, so rows alternate between two buffers.
  // One rank word buffer is enough: a rank read falls on an even vertex, when
  // the write stage holds no push, so the cycle after a read always advances
  // and the odd vertex takes its old rank before the next word arrives.
  assign sum_index = stage_index[SUM_STAGE];
  assign old_index = stage_index[OLD_STAGE];
  assign old_rank  = old_index[0] ? rank_word[63:32] : rank_word[31:0];

  gas_fp_mul u_damp (
    .clk     (gated_clk),
    .en      (advance),
    .a       (damping),
    .b       (sum_operand),
    .product (product)
  );

  gas_fp_add u_teleport (
    .clk (gated_clk),
    .en  (advance),
    .a   (teleport),
    .b   (product),
    .sum (new_rank)
  );

  gas_fp_add u_change (
    .clk (gated_clk),
    .en  (advance),
    .a   (new_rank),
    .b   (old_negated),
    .sum (difference)
  );

  // ---------------------------------------------------------------------------
  // Residual
  // ---------------------------------------------------------------------------
  // Changes go into four partial sums by index modulo 4. A partial is written
  // back three stages after its operands are taken and is next read four
  // vertices later, so the adder loop never waits.
  assign stages_empty  = ~issue_valid & ~(|stage_valid);
  assign residual_idle = ~(|residual_valid);
  assign stream_op     = advance & stage_valid[LAST_STAGE];

  always_comb begin
    reduce_op = 1'b0;
    reduce_a  = 2'd0;
    reduce_b  = 2'd1;
    case (reduce_state)
      REDUCE_PAIRS_LOW: begin
        reduce_op = advance;
      end
      REDUCE_PAIRS_HIGH: begin
        reduce_op = advance;
        reduce_a  = 2'd2;
        reduce_b  = 2'd3;
      end
      REDUCE_TOTAL: begin
        reduce_op = advance;
        reduce_b  = 2'd2;
      end
      default: begin
        reduce_op = 1'b0;
      end
    endcase
  end

  gas_fp_add u_residual (
    .clk (gated_clk),
    .en  (advance),
    .a   (residual_a),
    .b   (residual_b),
    .sum (residual_sum)
  );

  assign residual = partial[0];

  // ---------------------------------------------------------------------------
  // Result skid buffer
  // ---------------------------------------------------------------------------
  assign push     = apply_write;
  assign out_move = out_valid & result_ready;

  // ---------------------------------------------------------------------------
  // Control registers
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_cycle        <= 1'b0;
      init_mode         <= 1'b0;
      init_run          <= 1'b0;
      init_word         <= '0;
      issue_valid       <= 1'b0;
      issue_index       <= '0;
      stage_valid       <= '0;
      sum_read          <= 1'b0;
      sum_read_late     <= 1'b0;
      sum_read_row      <= 1'b0;
      sum_read_row_late <= 1'b0;
      rank_read         <= 1'b0;
      reduce_state      <= REDUCE_IDLE;
      residual_valid    <= '0;
      out_valid         <= 1'b0;
      out_skid_valid    <= 1'b0;
    end else begin
      load_cycle <= start_init | start_apply;

      if (start_init)
        init_mode <= 1'b1;
      else if (start_apply)
        init_mode <= 1'b0;

      // Init counter
      if (load_cycle && init_mode) begin
        init_run  <= 1'b1;
        init_word <= '0;
      end else if (init_run) begin
        init_word <= init_word + 8'd1;
        if (init_last)
          init_run <= 1'b0;
      end

      // Vertex issue
      if (load_cycle && !init_mode) begin
        issue_valid <= 1'b1;
        issue_index <= '0;
      end else if (issue) begin
        issue_index <= issue_index + 1'b1;
        if (&issue_index)
          issue_valid <= 1'b0;
      end

      if (advance)
        stage_valid <= {stage_valid[LAST_STAGE-1:1], issue_valid};

      // Bank reads in flight
      sum_read          <= sum_ren;
      sum_read_late     <= sum_read;
      sum_read_row      <= issue_index[2];
      sum_read_row_late <= sum_read_row;
      rank_read         <= apply_read;

      // Residual pipeline
      if (advance)
        residual_valid <= {residual_valid[1:0], stream_op | reduce_op};

      // Final reduction: (p0 + p1) + (p2 + p3)
      case (reduce_state)
        REDUCE_IDLE: begin
          if (load_cycle && !init_mode)
            reduce_state <= REDUCE_STREAM;
        end
        REDUCE_STREAM: begin
          if (stages_empty && residual_idle)
            reduce_state <= REDUCE_PAIRS_LOW;
        end
        REDUCE_PAIRS_LOW: begin
          if (advance)
            reduce_state <= REDUCE_PAIRS_HIGH;
        end
        REDUCE_PAIRS_HIGH: begin
          if (advance)
            reduce_state <= REDUCE_PAIRS_WAIT;
        end
        REDUCE_PAIRS_WAIT: begin
          if (residual_idle)
            reduce_state <= REDUCE_TOTAL;
        end
        REDUCE_TOTAL: begin
          if (advance)
            reduce_state <= REDUCE_TOTAL_WAIT;
        end
        REDUCE_TOTAL_WAIT: begin
          if (residual_idle)
            reduce_state <= REDUCE_DONE;
        end
        default: begin
          if (finish)
            reduce_state <= REDUCE_IDLE;
        end
      endcase

      // Result skid buffer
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
    end
  end

  // ---------------------------------------------------------------------------
  // Datapath registers
  // ---------------------------------------------------------------------------
  always_ff @(posedge gated_clk) begin
    // Configuration, static during a command
    if (load_cycle) begin
      teleport <= cfg_teleport;
      damping  <= cfg_damping;
    end

    if (advance) begin
      stage_index[1] <= issue_index;
      for (int stage = 2; stage <= LAST_STAGE; stage++)
        stage_index[stage] <= stage_index[stage-1];
    end

    // Sum row of both banks, then the vertex's own sum (bank i[0], half i[1])
    if (sum_read_late)
      sum_row[sum_read_row_late] <= {sum1_rdata_q, sum0_rdata_q};

    if (advance && stage_valid[SUM_STAGE])
      sum_operand <= sum_row[sum_index[2]][{sum_index[0], sum_index[1], 5'd0} +: 32];

    // Rank word from the macro, then the old rank with its sign flipped
    if (rank_read)
      rank_word <= rank_rdata;

    if (advance && stage_valid[OLD_STAGE])
      old_negated <= {~old_rank[31], old_rank[30:0]};

    // Result word: the even vertex is held until its odd partner arrives
    if (load_cycle && init_mode) begin
      result_word <= {cfg_init_rank, cfg_init_rank};
    end else if (advance && stage_valid[NEW_STAGE]) begin
      if (stage_index[NEW_STAGE][0])
        result_word <= {new_rank, low_rank};
      else
        low_rank <= new_rank;
    end

    // Residual operands
    if (stream_op) begin
      residual_a <= partial[stage_index[LAST_STAGE][1:0]];
      residual_b <= {1'b0, difference[30:0]};
    end else if (reduce_op) begin
      residual_a <= partial[reduce_a];
      residual_b <= partial[reduce_b];
    end

    if (advance) begin
      residual_tag[0] <= stream_op ? stage_index[LAST_STAGE][1:0] : reduce_a;
      residual_tag[1] <= residual_tag[0];
      residual_tag[2] <= residual_tag[1];
    end

    // Partial sums, +0 at the start of each apply
    if (load_cycle && !init_mode) begin
      for (int part = 0; part < 4; part++)
        partial[part] <= '0;
    end else if (advance && residual_valid[2]) begin
      partial[residual_tag[2]] <= residual_sum;
    end

    // Result skid buffer
    if (out_skid_valid) begin
      if (out_move)
        out_word <= skid_word;
    end else if (push) begin
      if (out_valid && !out_move)
        skid_word <= result_word;
      else
        out_word <= result_word;
    end
  end

  // ---------------------------------------------------------------------------
  // Outputs
  // ---------------------------------------------------------------------------
  assign finish = init_last |
                  ((reduce_state == REDUCE_DONE) & ~out_valid & ~out_skid_valid);

  assign result_valid = out_valid;
  assign result_data  = out_word;

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------
  // The single rank word buffer relies on this
  rank_read_advances: assert property (@(posedge clk) disable iff (!rst_n)
    !rank_read || advance);

  rank_port_single: assert property (@(posedge clk) disable iff (!rst_n)
    !(apply_read && apply_write));

endmodule
