// ----------------------------------------------------------------------------
// gas_accumulate.sv : sum-bank read-modify-write pipeline with forwarding
// ----------------------------------------------------------------------------
module gas_accumulate (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        upd_valid,
  output logic        upd_ready,
  input  logic [8:0]  upd_index,
  input  logic [31:0] upd_value,
  output logic        upd_written,

  input  logic        aux_enable,
  input  logic        aux_sum0_ren,
  input  logic [6:0]  aux_sum0_raddr,
  input  logic        aux_sum0_wen,
  input  logic [6:0]  aux_sum0_waddr,
  input  logic [1:0]  aux_sum0_wmask,
  input  logic [63:0] aux_sum0_wdata,
  input  logic        aux_sum1_ren,
  input  logic [6:0]  aux_sum1_raddr,
  input  logic        aux_sum1_wen,
  input  logic [6:0]  aux_sum1_waddr,
  input  logic [1:0]  aux_sum1_wmask,
  input  logic [63:0] aux_sum1_wdata,
  output logic [63:0] sum0_rdata_q,
  output logic [63:0] sum1_rdata_q,

  output logic        sum0_ren,
  output logic [6:0]  sum0_raddr,
  input  logic [63:0] sum0_rdata,
  output logic        sum0_wen,
  output logic [6:0]  sum0_waddr,
  output logic [1:0]  sum0_wmask,
  output logic [63:0] sum0_wdata,
  output logic        sum1_ren,
  output logic [6:0]  sum1_raddr,
  input  logic [63:0] sum1_rdata,
  output logic        sum1_wen,
  output logic [6:0]  sum1_waddr,
  output logic [1:0]  sum1_wmask,
  output logic [63:0] sum1_wdata
);

  // Forward sources, in select-bit order
  localparam int SOURCES         = 8;
  localparam int SRC_BANK0_LOW   = 0;
  localparam int SRC_BANK0_HIGH  = 1;
  localparam int SRC_BANK1_LOW   = 2;
  localparam int SRC_BANK1_HIGH  = 3;
  localparam int SRC_SUM         = 4;
  localparam int SRC_HIST1_SUM   = 5;
  localparam int SRC_HIST2_SUM   = 6;
  localparam int SRC_HIST2_OTHER = 7;

  logic                ready_q;

  logic                a0_valid;
  logic                a0_read0;
  logic                a0_read1;
  logic [8:0]          a0_index;
  logic [31:0]         a0_value;

  logic                a1_valid;
  logic [8:0]          a1_index;
  logic [31:0]         a1_value;

  logic                a2_valid;
  logic [8:0]          a2_index;
  logic [31:0]         a2_value;
  logic [SOURCES-1:0]  a2_own_select [4];
  logic [SOURCES-1:0]  a2_other_select;
  logic                a2_other_d1;

  logic                a3_valid;
  logic [8:0]          a3_index;
  logic [31:0]         a3_other;
  logic                a3_other_d1;

  logic                a4_valid;
  logic                a4_write0;
  logic                a4_write1;
  logic [8:0]          a4_index;
  logic [31:0]         a4_other;
  logic [31:0]         sum_q;

  logic                hist1_valid;
  logic [8:0]          hist1_index;
  logic [31:0]         hist1_sum;
  logic [31:0]         hist1_other;

  logic [31:0]         hist2_sum;
  logic [31:0]         hist2_other;

  logic                upd_move;

  // Gated clocks
  logic                update_clk;
  logic                read0_clk;
  logic                read1_clk;
  logic                a1_clk;
  logic                a2_clk;
  logic                select_clk;
  logic                add_clk;
  logic                a3_clk;
  logic                a4_clk;
  logic                history1_clk;
  logic                history2_clk;

  // Bank reads of the last cycle
  logic                read0_q;
  logic                read1_q;

  // ---------------------------------------------------------------------------
  // Update port
  // ---------------------------------------------------------------------------
  // The crossbar never delivers one index in two consecutive cycles, so the
  // port takes an update every cycle and ready only drops in reset.
  always_ff @(posedge clk) begin
    ready_q <= 1'b1;
  end

  assign upd_ready = ready_q & rst_n;
  assign upd_move  = upd_valid & upd_ready;

  // ---------------------------------------------------------------------------
  // A0: update register, bank read
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a0_valid <= 1'b0;
      a0_read0 <= 1'b0;
      a0_read1 <= 1'b0;
    end else begin
      a0_valid <= upd_move;
      a0_read0 <= upd_move & ~upd_index[0];
      a0_read1 <= upd_move & upd_index[0];
    end
  end

  // Every data gate opens only for its stage's load or for reset. The index
  // registers behind it therefore load on every gated edge, and the value
  // registers keep their load enable so that they hold through reset.
  gas_clock_gate u_update_gate (
    .clk         (clk),
    .enable      (upd_move | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (update_clk)
  );

  always_ff @(posedge update_clk) begin
    if (!rst_n) begin
      a0_index <= '0;
    end else begin
      a0_index <= upd_index;
    end
  end

  always_ff @(posedge update_clk) begin
    if (upd_move) begin
      a0_value <= upd_value;
    end
  end

  assign sum0_ren   = aux_enable ? aux_sum0_ren   : a0_read0;
  assign sum0_raddr = aux_enable ? aux_sum0_raddr : a0_index[8:2];
  assign sum1_ren   = aux_enable ? aux_sum1_ren   : a0_read1;
  assign sum1_raddr = aux_enable ? aux_sum1_raddr : a0_index[8:2];

  // ---------------------------------------------------------------------------
  // A1: read data capture, hazard compare
  // ---------------------------------------------------------------------------
  // The read data goes straight into these registers, with no enable mux,
  // because the macro access leaves no time for logic before them. Their
  // clocks run only in the cycle after a read of their bank.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read0_q <= 1'b0;
      read1_q <= 1'b0;
    end else begin
      read0_q <= sum0_ren;
      read1_q <= sum1_ren;
    end
  end

  gas_clock_gate u_read0_gate (
    .clk         (clk),
    .enable      (read0_q | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (read0_clk)
  );

  gas_clock_gate u_read1_gate (
    .clk         (clk),
    .enable      (read1_q | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (read1_clk)
  );

  always_ff @(posedge read0_clk) begin
    sum0_rdata_q <= sum0_rdata;
  end

  always_ff @(posedge read1_clk) begin
    sum1_rdata_q <= sum1_rdata;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a1_valid <= 1'b0;
    end else begin
      a1_valid <= a0_valid;
    end
  end

  gas_clock_gate u_a1_gate (
    .clk         (clk),
    .enable      (a0_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (a1_clk)
  );

  always_ff @(posedge a1_clk) begin
    if (!rst_n) begin
      a1_index <= '0;
    end else begin
      a1_index <= a0_index;
    end
  end

  always_ff @(posedge a1_clk) begin
    if (a0_valid) begin
      a1_value <= a0_value;
    end
  end

  // Updates ahead, seen from A1: distance 1 in A2, 2 in A3, 3 in A4, 4 in
  // history 1. The other half of the row is the index with bit 1 inverted.
  logic [8:0] a1_partner;
  logic       same_d2;
  logic       same_d3;
  logic       same_d4;
  logic       other_d1;
  logic       other_d2;
  logic       other_d3;
  logic       other_d4;

  assign a1_partner = a1_index ^ 9'd2;

  assign same_d2  = a3_valid & (a3_index == a1_index);
  assign same_d3  = a4_valid & (a4_index == a1_index);
  assign same_d4  = hist1_valid & (hist1_index == a1_index);
  assign other_d1 = a2_valid & (a2_index == a1_partner);
  assign other_d2 = a3_valid & (a3_index == a1_partner);
  assign other_d3 = a4_valid & (a4_index == a1_partner);
  assign other_d4 = hist1_valid & (hist1_index == a1_partner);

  // Own half select, newest first. A row write at distance 4 lands on the
  // read edge and spoils the whole read word, so the own half then comes from
  // the carried other half of that update.
  logic [SOURCES-1:0] own_select;
  logic               own_forward;
  logic [2:0]         own_bank_source;

  assign own_forward     = same_d2 | same_d3 | same_d4 | other_d4;
  assign own_bank_source = {1'b0, a1_index[0], a1_index[1]};

  always_comb begin
    own_select                  = '0;
    own_select[own_bank_source] = ~own_forward;
    own_select[SRC_SUM]         = same_d2;
    own_select[SRC_HIST1_SUM]   = ~same_d2 & same_d3;
    own_select[SRC_HIST2_SUM]   = ~same_d2 & ~same_d3 & same_d4;
    own_select[SRC_HIST2_OTHER] = ~same_d2 & ~same_d3 & other_d4;
  end

  // Other half select, newest first. Distance 1 is applied in A3.
  logic [SOURCES-1:0] other_select;
  logic               other_forward;
  logic [2:0]         other_bank_source;

  assign other_forward     = other_d2 | other_d3 | other_d4 | same_d4;
  assign other_bank_source = {1'b0, a1_index[0], ~a1_index[1]};

  always_comb begin
    other_select                    = '0;
    other_select[other_bank_source] = ~other_forward;
    other_select[SRC_SUM]           = other_d2;
    other_select[SRC_HIST1_SUM]     = ~other_d2 & other_d3;
    other_select[SRC_HIST2_SUM]     = ~other_d2 & ~other_d3 & other_d4;
    other_select[SRC_HIST2_OTHER]   = ~other_d2 & ~other_d3 & same_d4;
  end

  // ---------------------------------------------------------------------------
  // A2: forward select, adder stage 1
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a2_valid <= 1'b0;
    end else begin
      a2_valid <= a1_valid;
    end
  end

  gas_clock_gate u_a2_gate (
    .clk         (clk),
    .enable      (a1_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (a2_clk)
  );

  always_ff @(posedge a2_clk) begin
    if (!rst_n) begin
      a2_index <= '0;
    end else begin
      a2_index <= a1_index;
    end
  end

  always_ff @(posedge a2_clk) begin
    if (a1_valid) begin
      a2_value <= a1_value;
    end
  end

  // The selects load only for an update leaving A1. Behind an update they
  // keep its selects, which reach only the adder's first stage, and that
  // stage feeds a sum only through an update of its own.
  gas_clock_gate u_select_gate (
    .clk         (clk),
    .enable      (a1_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (select_clk)
  );

  always_ff @(posedge select_clk) begin
    if (!rst_n) begin
      a2_other_select <= '0;
      a2_other_d1     <= 1'b0;
      for (int k = 0; k < 4; k++) begin
        a2_own_select[k] <= '0;
      end
    end else begin
      a2_other_select <= a1_valid ? other_select : '0;
      a2_other_d1     <= a1_valid & other_d1;
      for (int k = 0; k < 4; k++) begin
        a2_own_select[k] <= a1_valid ? own_select : '0;
      end
    end
  end

  logic [31:0] source [SOURCES];
  logic [31:0] own_operand;
  logic [31:0] other_carried;

  assign source[SRC_BANK0_LOW]   = sum0_rdata_q[31:0];
  assign source[SRC_BANK0_HIGH]  = sum0_rdata_q[63:32];
  assign source[SRC_BANK1_LOW]   = sum1_rdata_q[31:0];
  assign source[SRC_BANK1_HIGH]  = sum1_rdata_q[63:32];
  assign source[SRC_SUM]         = sum_q;
  assign source[SRC_HIST1_SUM]   = hist1_sum;
  assign source[SRC_HIST2_SUM]   = hist2_sum;
  assign source[SRC_HIST2_OTHER] = hist2_other;

  // One-hot AND-OR selects, so an unselected X source never leaks through.
  // The own select is held in four copies, one a byte, because its fanout
  // sits at the head of the adder's exponent compare.
  always_comb begin
    own_operand   = '0;
    other_carried = '0;
    for (int s = 0; s < SOURCES; s++) begin
      for (int k = 0; k < 4; k++) begin
        own_operand[8*k +: 8] = own_operand[8*k +: 8] | ({8{a2_own_select[k][s]}} & source[s][8*k +: 8]);
      end
      other_carried = other_carried | ({32{a2_other_select[s]}} & source[s]);
    end
  end

  // The adder's clock runs in an update's A2 and A3 cycles. The sum register
  // then holds through A4, where the bank write, the distance-2 forward and
  // the first history register read it, and keeps it after, where the bank
  // pins show it with the write enable low. An enable would instead put a
  // data mux at the end of both adder stages.
  gas_clock_gate u_add_gate (
    .clk         (clk),
    .enable      (a2_valid | a3_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (add_clk)
  );

  gas_fp_add u_add (
    .clk (add_clk),
    .en  (1'b1),
    .a   (own_operand),
    .b   (a2_value),
    .sum (sum_q)
  );

  // ---------------------------------------------------------------------------
  // A3: adder stage 2, other half from distance 1
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a3_valid    <= 1'b0;
      a3_other_d1 <= 1'b0;
    end else begin
      a3_valid    <= a2_valid;
      a3_other_d1 <= a2_other_d1;
    end
  end

  gas_clock_gate u_a3_gate (
    .clk         (clk),
    .enable      (a2_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (a3_clk)
  );

  always_ff @(posedge a3_clk) begin
    if (!rst_n) begin
      a3_index <= '0;
    end else begin
      a3_index <= a2_index;
    end
  end

  always_ff @(posedge a3_clk) begin
    if (a2_valid) begin
      a3_other <= other_carried;
    end
  end

  // ---------------------------------------------------------------------------
  // A4: bank write
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a4_valid  <= 1'b0;
      a4_write0 <= 1'b0;
      a4_write1 <= 1'b0;
    end else begin
      a4_valid  <= a3_valid;
      a4_write0 <= a3_valid & ~a3_index[0];
      a4_write1 <= a3_valid & a3_index[0];
    end
  end

  gas_clock_gate u_a4_gate (
    .clk         (clk),
    .enable      (a3_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (a4_clk)
  );

  always_ff @(posedge a4_clk) begin
    if (!rst_n) begin
      a4_index <= '0;
    end else begin
      a4_index <= a3_index;
    end
  end

  // Distance 1: the update now in A4 writes the other half
  always_ff @(posedge a4_clk) begin
    if (a3_valid) begin
      a4_other <= a3_other_d1 ? sum_q : a3_other;
    end
  end

  logic [63:0] write_word;
  logic [1:0]  write_mask;

  assign write_word = a4_index[1] ? {sum_q, a4_other} : {a4_other, sum_q};
  assign write_mask = {a4_index[1], ~a4_index[1]};

  assign sum0_wen   = aux_enable ? aux_sum0_wen   : a4_write0;
  assign sum0_waddr = aux_enable ? aux_sum0_waddr : a4_index[8:2];
  assign sum0_wmask = aux_enable ? aux_sum0_wmask : write_mask;
  assign sum0_wdata = aux_enable ? aux_sum0_wdata : write_word;
  assign sum1_wen   = aux_enable ? aux_sum1_wen   : a4_write1;
  assign sum1_waddr = aux_enable ? aux_sum1_waddr : a4_index[8:2];
  assign sum1_wmask = aux_enable ? aux_sum1_wmask : write_mask;
  assign sum1_wdata = aux_enable ? aux_sum1_wdata : write_word;

  assign upd_written = a4_valid;

  // ---------------------------------------------------------------------------
  // History of the two updates written last
  // ---------------------------------------------------------------------------
  // Only history 1 needs an index, because the compare runs in A1, one stage
  // before the data of history 2 is selected.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hist1_valid <= 1'b0;
    end else begin
      hist1_valid <= a4_valid;
    end
  end

  gas_clock_gate u_history1_gate (
    .clk         (clk),
    .enable      (a4_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (history1_clk)
  );

  gas_clock_gate u_history2_gate (
    .clk         (clk),
    .enable      (hist1_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (history2_clk)
  );

  always_ff @(posedge history1_clk) begin
    if (!rst_n) begin
      hist1_index <= '0;
    end else begin
      hist1_index <= a4_index;
    end
  end

  always_ff @(posedge history1_clk) begin
    if (a4_valid) begin
      hist1_sum   <= sum_q;
      hist1_other <= a4_other;
    end
  end

  always_ff @(posedge history2_clk) begin
    if (hist1_valid) begin
      hist2_sum   <= hist1_sum;
      hist2_other <= hist1_other;
    end
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------
  // The forwarding has no path for one index at distance 1
  no_repeat_index: assert property (@(posedge clk) disable iff (!rst_n)
    !(upd_move && a0_valid && upd_index == a0_index));

endmodule
