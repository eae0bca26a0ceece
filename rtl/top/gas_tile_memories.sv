// ----------------------------------------------------------------------------
// gas_tile_memories.sv : one tile's sum and rank banks with BIST collars
// ----------------------------------------------------------------------------
module gas_tile_memories (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Sum bank 0
  input  logic        sum0_ren,
  input  logic [6:0]  sum0_raddr,
  output logic [63:0] sum0_rdata,
  input  logic        sum0_wen,
  input  logic [6:0]  sum0_waddr,
  input  logic [1:0]  sum0_wmask,
  input  logic [63:0] sum0_wdata,

  // Sum bank 1
  input  logic        sum1_ren,
  input  logic [6:0]  sum1_raddr,
  output logic [63:0] sum1_rdata,
  input  logic        sum1_wen,
  input  logic [6:0]  sum1_waddr,
  input  logic [1:0]  sum1_wmask,
  input  logic [63:0] sum1_wdata,

  // Rank bank
  input  logic        rank_ce,
  input  logic        rank_we,
  input  logic [7:0]  rank_addr,
  input  logic [63:0] rank_wdata,
  output logic [63:0] rank_rdata,

  // BIST broadcast, from the band register
  input  logic        bist_mode,
  input  logic        bist_clear,
  input  logic        bist_valid,
  input  logic        bist_write,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data,

  // Sticky flags: bit 0 sum bank 0, bit 1 sum bank 1, bit 2 rank bank
  output logic [2:0]  bist_fail
);

  logic        mode_q;
  logic        clear_q;
  logic        sum_ren_q;
  logic        sum_wen_q;
  logic [6:0]  sum_addr_q;
  logic        rank_ce_q;
  logic        rank_we_q;
  logic [7:0]  rank_addr_q;
  logic        data_q;
  logic        sum_compare_q;
  logic        rank_compare_q;
  logic        expected_q;
  logic [63:0] background;
  logic        control_clk;
  logic        bist_clk;
  logic        sram_clk;

  // ---------------------------------------------------------------------------
  // BIST input register
  // ---------------------------------------------------------------------------
  // The sum banks have 128 rows, so they take only the lower half of the
  // rank bank's address sweep. Enables are decoded here so that every macro
  // input in BIST mode comes from a flip-flop. Each of these registers and
  // the compare strobes below takes 0 when its inputs are 0, so their clock
  // stops while every input and every one of them is 0.
  gas_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (bist_mode || bist_clear || bist_valid || mode_q || clear_q || sum_ren_q || sum_wen_q ||
                  rank_ce_q || rank_we_q || sum_compare_q || rank_compare_q || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      mode_q    <= 1'b0;
      clear_q   <= 1'b0;
      sum_ren_q <= 1'b0;
      sum_wen_q <= 1'b0;
      rank_ce_q <= 1'b0;
      rank_we_q <= 1'b0;
    end else begin
      mode_q    <= bist_mode;
      clear_q   <= bist_clear;
      sum_ren_q <= bist_valid & ~bist_write & ~bist_addr[7];
      sum_wen_q <= bist_valid & bist_write & ~bist_addr[7];
      rank_ce_q <= bist_valid;
      rank_we_q <= bist_valid & bist_write;
    end
  end

  // Compare strobes, aligned with the read data of the cycle after the read
  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      sum_compare_q  <= 1'b0;
      rank_compare_q <= 1'b0;
    end else begin
      sum_compare_q  <= sum_ren_q;
      rank_compare_q <= rank_ce_q & ~rank_we_q;
    end
  end

  // Address and data reach the macros and collars only in BIST mode, and
  // the collar flags change only then, so they take a clock that runs only
  // while the mode is set here or at the band register.
  gas_clock_gate u_bist_gate (
    .clk         (clk),
    .enable      (bist_mode || mode_q || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (bist_clk)
  );

  always_ff @(posedge bist_clk) begin
    if (!rst_n) begin
      sum_addr_q  <= 7'd0;
      rank_addr_q <= 8'd0;
      data_q      <= 1'b0;
      expected_q  <= 1'b0;
    end else begin
      sum_addr_q  <= bist_addr[6:0];
      rank_addr_q <= bist_addr;
      data_q      <= bist_data;
      expected_q  <= data_q;
    end
  end

  assign background = {64{data_q}};

  // ---------------------------------------------------------------------------
  // Macro clocks
  // ---------------------------------------------------------------------------
  // The three macros' own gates take their clock from one gate of the group,
  // open while the tile enables a bank or BIST runs, and which the layout
  // hangs on an early tap of the tree. The long clock wire from that tap to
  // the macros then runs only in those cycles.
  gas_clock_gate u_sram_gate (
    .clk         (clk),
    .enable      (sum0_ren || sum0_wen || sum1_ren || sum1_wen || rank_ce || mode_q || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (sram_clk)
  );

  // ---------------------------------------------------------------------------
  // Sum banks
  // ---------------------------------------------------------------------------
  gas_sum_bank u_sum0 (
    .clk        (sram_clk),
    .scan_en    (scan_en),
    .ren        (sum0_ren),
    .raddr      (sum0_raddr),
    .rdata      (sum0_rdata),
    .wen        (sum0_wen),
    .waddr      (sum0_waddr),
    .wmask      (sum0_wmask),
    .wdata      (sum0_wdata),
    .bist_mode  (mode_q),
    .bist_ren   (sum_ren_q),
    .bist_raddr (sum_addr_q),
    .bist_wen   (sum_wen_q),
    .bist_waddr (sum_addr_q),
    .bist_wdata (background)
  );

  gas_sum_bank u_sum1 (
    .clk        (sram_clk),
    .scan_en    (scan_en),
    .ren        (sum1_ren),
    .raddr      (sum1_raddr),
    .rdata      (sum1_rdata),
    .wen        (sum1_wen),
    .waddr      (sum1_waddr),
    .wmask      (sum1_wmask),
    .wdata      (sum1_wdata),
    .bist_mode  (mode_q),
    .bist_ren   (sum_ren_q),
    .bist_raddr (sum_addr_q),
    .bist_wen   (sum_wen_q),
    .bist_waddr (sum_addr_q),
    .bist_wdata (background)
  );

  // ---------------------------------------------------------------------------
  // Rank bank
  // ---------------------------------------------------------------------------
  gas_rank_bank u_rank (
    .clk        (sram_clk),
    .scan_en    (scan_en),
    .ce         (rank_ce),
    .we         (rank_we),
    .addr       (rank_addr),
    .wdata      (rank_wdata),
    .rdata      (rank_rdata),
    .bist_mode  (mode_q),
    .bist_ce    (rank_ce_q),
    .bist_we    (rank_we_q),
    .bist_addr  (rank_addr_q),
    .bist_wdata (background)
  );

  // ---------------------------------------------------------------------------
  // Collars
  // ---------------------------------------------------------------------------
  gas_bist_collar u_sum0_collar (
    .clk       (bist_clk),
    .rst_n     (rst_n),
    .clear     (clear_q),
    .compare   (sum_compare_q),
    .expected  (expected_q),
    .read_data (sum0_rdata),
    .fail      (bist_fail[0])
  );

  gas_bist_collar u_sum1_collar (
    .clk       (bist_clk),
    .rst_n     (rst_n),
    .clear     (clear_q),
    .compare   (sum_compare_q),
    .expected  (expected_q),
    .read_data (sum1_rdata),
    .fail      (bist_fail[1])
  );

  gas_bist_collar u_rank_collar (
    .clk       (bist_clk),
    .rst_n     (rst_n),
    .clear     (clear_q),
    .compare   (rank_compare_q),
    .expected  (expected_q),
    .read_data (rank_rdata),
    .fail      (bist_fail[2])
  );

endmodule
