// ----------------------------------------------------------------------------
// gas_engine.sv : engine top with tiles, crossbar, memories and control
// ----------------------------------------------------------------------------
module gas_engine
  import gas_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  // Edge streams
  input  logic [7:0]   edge_valid,
  output logic [7:0]   edge_ready,
  input  logic [511:0] edge_data,

  // Result streams
  output logic [7:0]   result_valid,
  input  logic [7:0]   result_ready,
  output logic [511:0] result_data,

  // APB3
  input  logic [11:0]  paddr,
  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [31:0]  pwdata,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr,
  output logic         irq,

  // Test
  input  logic         scan_en,
  input  logic [39:0]  scan_in,
  output logic [39:0]  scan_out
);

  // Band 0 is the south band (tiles 0 to 3) and band 1 the north band.
  localparam int BANDS = 2;

  // Resets and domain state
  logic                          core_rst_n;
  logic                          apb_rst_n;
  logic                          apb_rst_n_at_core;
  logic                          core_rst_n_at_apb;
  logic                          apb_rst_n_returned;
  logic                          core_rst_n_returned;
  logic                          core_busy;
  logic                          core_busy_at_apb;
  logic [NUM_TILES-1:0]          tile_release_q;
  logic [NUM_TILES-1:0]          tile_rst_n;

  // Commands and completions
  logic                          apb_command_event;
  logic [1:0]                    apb_command_op;
  logic [7:0]                    apb_command_mask;
  logic [31:0]                   apb_init_rank;
  logic [31:0]                   apb_teleport;
  logic [31:0]                   apb_damping;
  logic                          core_command_event;
  logic [1:0]                    core_command_op;
  logic [7:0]                    core_command_mask;
  logic                          completion_event;
  logic [1:0]                    completion_op;
  logic [31:0]                   completion_value;
  logic                          apb_completion_event;
  logic [1:0]                    apb_completion_op;
  logic [31:0]                   apb_completion_value;

  // Phase control
  logic [NUM_TILES-1:0]          phase_start;
  logic [1:0]                    phase_op;
  logic [NUM_TILES-1:0]          phase_mask;
  logic [31:0]                   phase_init_rank;
  logic [31:0]                   phase_teleport;
  logic [31:0]                   phase_damping;
  logic                          phase_cfg_load;
  logic                          phase_apply_busy;
  logic                          residual_start;
  logic                          residual_done;
  logic [31:0]                   residual_value;
  logic                          bist_start;
  logic                          bist_done;
  logic [23:0]                   bist_fail;

  // Band registers
  logic [NUM_TILES-1:0]          band_start_q;
  logic [1:0]                    band_op_q         [BANDS];
  logic [31:0]                   band_init_rank_q  [BANDS];
  logic [31:0]                   band_teleport_q   [BANDS];
  logic [31:0]                   band_damping_q    [BANDS];
  logic [NUM_TILES-1:0]          band_done_q;
  logic [NUM_TILES-1:0]          band_written_q;
  logic [NUM_TILES-1:0]          band_moved_q;
  logic [NUM_TILES-1:0][31:0]    band_residual_q;
  logic                          band_config_clk;
  logic                          band_residual_clk;
  logic                          band_bist_clk;
  logic                          result_busy_q;

  // BIST broadcast and flags
  logic                          bist_mode;
  logic                          bist_clear;
  logic                          bist_valid;
  logic                          bist_write;
  logic [7:0]                    bist_addr;
  logic                          bist_data;
  logic                          band_bist_mode_q  [BANDS];
  logic                          band_bist_clear_q [BANDS];
  logic                          band_bist_valid_q [BANDS];
  logic                          band_bist_write_q [BANDS];
  logic [7:0]                    band_bist_addr_q  [BANDS];
  logic                          band_bist_data_q  [BANDS];
  logic [23:0]                   collar_fail;
  logic [23:0]                   band_fail_q;

  // Tile ports
  logic [NUM_TILES-1:0]          tile_done;
  logic [31:0]                   tile_residual     [NUM_TILES];
  logic [NUM_TILES-1:0]          tile_written;
  logic [NUM_TILES-1:0]          tile_edge_valid;
  logic [NUM_TILES-1:0]          tile_edge_ready;
  logic [63:0]                   tile_edge_data    [NUM_TILES];
  logic [NUM_TILES-1:0]          tile_result_valid;
  logic [NUM_TILES-1:0]          tile_result_ready;
  logic [63:0]                   tile_result_data  [NUM_TILES];

  // Stream lanes
  logic [NUM_TILES-1:0]          edge_open_q;
  logic [NUM_TILES-1:0]          edge_port_valid;
  logic [NUM_TILES-1:0]          edge_port_ready;
  logic [NUM_TILES-1:0]          edge_end_taken;
  logic [NUM_TILES-1:0]          edge_scatter_start;
  logic [NUM_TILES-1:0]          edge_port_out_valid;
  logic [NUM_TILES-1:0]          edge_port_clk;
  logic [7:4]                    edge_link_valid;
  logic [7:4]                    edge_link_ready;
  logic [63:0]                   edge_link_data    [4:7];
  logic [NUM_TILES-1:0]          result_port_valid;
  logic [7:4]                    result_link_valid;
  logic [7:4]                    result_link_ready;
  logic [63:0]                   result_link_data  [4:7];

  // Crossbar
  logic [NUM_TILES-1:0]          xbar_in_valid;
  logic [NUM_TILES-1:0]          xbar_in_ready;
  logic [NUM_TILES*3-1:0]        xbar_in_dest;
  logic [NUM_TILES*9-1:0]        xbar_in_index;
  logic [NUM_TILES*32-1:0]       xbar_in_value;
  logic [NUM_TILES-1:0]          xbar_out_valid;
  logic [NUM_TILES-1:0]          xbar_out_ready;
  logic [NUM_TILES*9-1:0]        xbar_out_index;
  logic [NUM_TILES*32-1:0]       xbar_out_value;

  // Memory ports
  logic [NUM_TILES-1:0]          sum0_ren;
  logic [6:0]                    sum0_raddr        [NUM_TILES];
  logic [63:0]                   sum0_rdata        [NUM_TILES];
  logic [NUM_TILES-1:0]          sum0_wen;
  logic [6:0]                    sum0_waddr        [NUM_TILES];
  logic [1:0]                    sum0_wmask        [NUM_TILES];
  logic [63:0]                   sum0_wdata        [NUM_TILES];
  logic [NUM_TILES-1:0]          sum1_ren;
  logic [6:0]                    sum1_raddr        [NUM_TILES];
  logic [63:0]                   sum1_rdata        [NUM_TILES];
  logic [NUM_TILES-1:0]          sum1_wen;
  logic [6:0]                    sum1_waddr        [NUM_TILES];
  logic [1:0]                    sum1_wmask        [NUM_TILES];
  logic [63:0]                   sum1_wdata        [NUM_TILES];
  logic [NUM_TILES-1:0]          rank_ce;
  logic [NUM_TILES-1:0]          rank_we;
  logic [7:0]                    rank_addr         [NUM_TILES];
  logic [63:0]                   rank_wdata        [NUM_TILES];
  logic [63:0]                   rank_rdata        [NUM_TILES];

  // ===========================================================================
  // Resets
  // ===========================================================================
  gas_reset_sync u_core_reset_sync (
    .clk    (clk),
    .arst_n (rst_n),
    .rst_n  (core_rst_n)
  );

  gas_reset_sync u_apb_reset_sync (
    .clk    (pclk),
    .arst_n (presetn),
    .rst_n  (apb_rst_n)
  );

  // Each domain sees the other's reset through two stages, and returns what it
  // sees, so that a sending toggle is cleared only behind a blocked receiver.
  gas_sync u_apb_reset_to_core (
    .clk (clk),
    .d   (apb_rst_n),
    .q   (apb_rst_n_at_core)
  );

  gas_sync u_core_reset_to_apb (
    .clk (pclk),
    .d   (core_rst_n),
    .q   (core_rst_n_at_apb)
  );

  gas_sync u_apb_reset_return (
    .clk (pclk),
    .d   (apb_rst_n_at_core),
    .q   (apb_rst_n_returned)
  );

  gas_sync u_core_reset_return (
    .clk (clk),
    .d   (core_rst_n_at_apb),
    .q   (core_rst_n_returned)
  );

  gas_sync u_core_busy_to_apb (
    .clk (pclk),
    .d   (core_busy),
    .q   (core_busy_at_apb)
  );

  // Each tile's reset is released from a register in its band, one cycle
  // after the top, so that its long wire starts at a band flip-flop. The AND
  // with the synchronizer output keeps the assertion immediate, as the tile's
  // handshakes need, and keeps the tile reset known before the first edge.
  always_ff @(posedge clk) begin
    if (!core_rst_n)
      tile_release_q <= '0;
    else
      tile_release_q <= '1;
  end

  assign tile_rst_n = tile_release_q & {NUM_TILES{core_rst_n}};

  // ===========================================================================
  // APB registers and clock-domain transfers
  // ===========================================================================
  gas_apb_regs u_apb_regs (
    .pclk             (pclk),
    .rst_n            (apb_rst_n),
    .paddr            (paddr),
    .psel             (psel),
    .penable          (penable),
    .pwrite           (pwrite),
    .pwdata           (pwdata),
    .prdata           (prdata),
    .pready           (pready),
    .pslverr          (pslverr),
    .irq              (irq),
    .command_event    (apb_command_event),
    .command_op       (apb_command_op),
    .command_mask     (apb_command_mask),
    .init_rank        (apb_init_rank),
    .teleport         (apb_teleport),
    .damping          (apb_damping),
    .completion_event (apb_completion_event),
    .completion_op    (apb_completion_op),
    .completion_value (apb_completion_value),
    .core_reset       (~core_rst_n_at_apb),
    .core_busy        (core_busy_at_apb)
  );

  gas_toggle_cdc #(
    .WIDTH (10)
  ) u_command_cdc (
    .scan_en            (scan_en),
    .send_clk           (pclk),
    .send_rst_n         (apb_rst_n),
    .send_peer_reset    (~core_rst_n_at_apb),
    .send_peer_holding  (~apb_rst_n_returned),
    .send_event         (apb_command_event),
    .send_data          ({apb_command_mask, apb_command_op}),
    .receive_clk        (clk),
    .receive_rst_n      (core_rst_n),
    .receive_peer_reset (~apb_rst_n_at_core),
    .receive_event      (core_command_event),
    .receive_data       ({core_command_mask, core_command_op})
  );

  gas_toggle_cdc #(
    .WIDTH (34)
  ) u_status_cdc (
    .scan_en            (scan_en),
    .send_clk           (clk),
    .send_rst_n         (core_rst_n),
    .send_peer_reset    (~apb_rst_n_at_core),
    .send_peer_holding  (~core_rst_n_returned),
    .send_event         (completion_event),
    .send_data          ({completion_op, completion_value}),
    .receive_clk        (pclk),
    .receive_rst_n      (apb_rst_n),
    .receive_peer_reset (~core_rst_n_at_apb),
    .receive_event      (apb_completion_event),
    .receive_data       ({apb_completion_op, apb_completion_value})
  );

  // ===========================================================================
  // Phase control, residual and BIST
  // ===========================================================================
  // INIT_RANK, TELEPORT and DAMPING cross as static data: the APB side refuses
  // writes to them while busy, and the core copies them at the command event.
  gas_phase_ctrl u_phase_ctrl (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .command_event     (core_command_event),
    .command_op        (core_command_op),
    .command_mask      (core_command_mask),
    .command_init_rank (apb_init_rank),
    .command_teleport  (apb_teleport),
    .command_damping   (apb_damping),
    .tile_start        (phase_start),
    .tile_op           (phase_op),
    .tile_mask         (phase_mask),
    .cfg_init_rank     (phase_init_rank),
    .cfg_teleport      (phase_teleport),
    .cfg_damping       (phase_damping),
    .cfg_load          (phase_cfg_load),
    .apply_busy        (phase_apply_busy),
    .tile_done         (band_done_q),
    .update_moved      (band_moved_q),
    .update_written    (band_written_q),
    .result_busy       (result_busy_q),
    .residual_start    (residual_start),
    .residual_done     (residual_done),
    .residual_value    (residual_value),
    .bist_start        (bist_start),
    .bist_done         (bist_done),
    .bist_fail         (bist_fail),
    .completion_event  (completion_event),
    .completion_op     (completion_op),
    .completion_value  (completion_value),
    .core_busy         (core_busy)
  );

  gas_residual_sum u_residual_sum (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .scan_en  (scan_en),
    .start    (residual_start),
    .mask     (phase_mask),
    .residual (band_residual_q),
    .done     (residual_done),
    .sum      (residual_value)
  );

  gas_bist_ctrl u_bist_ctrl (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .start       (bist_start),
    .done        (bist_done),
    .fail        (bist_fail),
    .bist_mode   (bist_mode),
    .bist_clear  (bist_clear),
    .bist_valid  (bist_valid),
    .bist_write  (bist_write),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .collar_fail (band_fail_q)
  );

  // ===========================================================================
  // Band registers
  // ===========================================================================
  // Toward the tiles
  always_ff @(posedge clk) begin
    if (!core_rst_n)
      band_start_q <= '0;
    else
      band_start_q <= phase_start;
  end

  // The settings load in the cycle after a command is accepted, the only
  // time that they change. The residuals are read only at the end of an
  // apply. The BIST address, data and flags matter only while the BIST runs.
  gas_clock_gate u_band_config_gate (
    .clk         (clk),
    .enable      (phase_cfg_load || !core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (band_config_clk)
  );

  always_ff @(posedge band_config_clk) begin
    if (!core_rst_n) begin
      for (int b = 0; b < BANDS; b++) begin
        band_op_q[b]        <= 2'd0;
        band_init_rank_q[b] <= 32'd0;
        band_teleport_q[b]  <= 32'd0;
        band_damping_q[b]   <= 32'd0;
      end
    end else begin
      for (int b = 0; b < BANDS; b++) begin
        band_op_q[b]        <= phase_op;
        band_init_rank_q[b] <= phase_init_rank;
        band_teleport_q[b]  <= phase_teleport;
        band_damping_q[b]   <= phase_damping;
      end
    end
  end

  gas_clock_gate u_band_residual_gate (
    .clk         (clk),
    .enable      (phase_apply_busy || !core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (band_residual_clk)
  );

  always_ff @(posedge band_residual_clk) begin
    if (!core_rst_n)
      band_residual_q <= '0;
    else
      for (int t = 0; t < NUM_TILES; t++)
        band_residual_q[t] <= tile_residual[t];
  end

  gas_clock_gate u_band_bist_gate (
    .clk         (clk),
    .enable      (bist_mode || band_bist_mode_q[0] || band_bist_mode_q[1] || !core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (band_bist_clk)
  );

  always_ff @(posedge band_bist_clk) begin
    if (!core_rst_n) begin
      for (int b = 0; b < BANDS; b++) begin
        band_bist_addr_q[b] <= 8'd0;
        band_bist_data_q[b] <= 1'b0;
      end
      band_fail_q <= 24'd0;
    end else begin
      for (int b = 0; b < BANDS; b++) begin
        band_bist_addr_q[b] <= bist_addr;
        band_bist_data_q[b] <= bist_data;
      end
      band_fail_q <= collar_fail;
    end
  end

  // From the tiles and the crossbar input stages
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      band_done_q    <= '0;
      band_written_q <= '0;
      band_moved_q   <= '0;
      result_busy_q  <= 1'b0;
    end else begin
      band_done_q    <= tile_done;
      band_written_q <= tile_written;
      band_moved_q   <= xbar_in_valid & xbar_in_ready;
      result_busy_q  <= (|result_port_valid) | (|result_link_valid);
    end
  end

  // BIST strobes
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      for (int b = 0; b < BANDS; b++) begin
        band_bist_mode_q[b]  <= 1'b0;
        band_bist_clear_q[b] <= 1'b0;
        band_bist_valid_q[b] <= 1'b0;
        band_bist_write_q[b] <= 1'b0;
      end
    end else begin
      for (int b = 0; b < BANDS; b++) begin
        band_bist_mode_q[b]  <= bist_mode;
        band_bist_clear_q[b] <= bist_clear;
        band_bist_valid_q[b] <= bist_valid;
        band_bist_write_q[b] <= bist_write;
      end
    end
  end

  // ===========================================================================
  // Stream ports
  // ===========================================================================
  // A lane opens when its scatter command reaches the band and closes behind
  // the end word, so no word is taken outside a scatter of an enabled tile.
  always_comb begin
    for (int t = 0; t < NUM_TILES; t++) begin
      edge_port_valid[t]    = edge_valid[t] & edge_open_q[t];
      edge_end_taken[t]     = edge_port_valid[t] & edge_port_ready[t] & edge_data[64*t+63];
      edge_scatter_start[t] = band_start_q[t] & (band_op_q[t / 4] == OP_SCATTER);
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n)
      edge_open_q <= '0;
    else
      edge_open_q <= (edge_open_q & ~edge_end_taken) | edge_scatter_start;
  end

  // Handshake outputs are cut by the synchronizer output, which falls with
  // the reset input, before any flip-flop has been cleared.
  assign edge_ready   = edge_port_ready & edge_open_q & {NUM_TILES{core_rst_n}};
  assign result_valid = result_port_valid & {NUM_TILES{core_rst_n}};

  // Each edge port stage takes its clock from a gate of its own, open while
  // its lane is open or the stage holds a word, and which the layout hangs
  // on an early tap of the tree, ahead of the ports' reference.
  assign edge_port_out_valid = {edge_link_valid, tile_edge_valid[3:0]};

  for (genvar t = 0; t < NUM_TILES; t++) begin : g_edge_clock
    gas_clock_gate u_gate (
      .clk         (clk),
      .enable      (edge_open_q[t] || edge_port_out_valid[t] || !edge_port_ready[t] || !core_rst_n),
      .test_enable (scan_en),
      .gated_clk   (edge_port_clk[t])
    );
  end

  // Edge port registers, south band
  gas_stream_reg u_edge_port0 (
    .clk       (edge_port_clk[0]),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .in_valid  (edge_port_valid[0]),
    .in_ready  (edge_port_ready[0]),
    .in_data   (edge_data[63:0]),
    .out_valid (tile_edge_valid[0]),
    .out_ready (tile_edge_ready[0]),
    .out_data  (tile_edge_data[0])
  );

  gas_stream_reg u_edge_port1 (
    .clk       (edge_port_clk[1]),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .in_valid  (edge_port_valid[1]),
    .in_ready  (edge_port_ready[1]),
    .in_data   (edge_data[127:64]),
    .out_valid (tile_edge_valid[1]),
    .out_ready (tile_edge_ready[1]),
    .out_data  (tile_edge_data[1])
  );

  gas_stream_reg u_edge_port2 (
    .clk       (edge_port_clk[2]),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .in_valid  (edge_port_valid[2]),
    .in_ready  (edge_port_ready[2]),
    .in_data   (edge_data[191:128]),
    .out_valid (tile_edge_valid[2]),
    .out_ready (tile_edge_ready[2]),
    .out_data  (tile_edge_data[2])
  );

  gas_stream_reg u_edge_port3 (
    .clk       (edge_port_clk[3]),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .in_valid  (edge_port_valid[3]),
    .in_ready  (edge_port_ready[3]),
    .in_data   (edge_data[255:192]),
    .out_valid (tile_edge_valid[3]),
    .out_ready (tile_edge_ready[3]),
    .out_data  (tile_edge_data[3])
  );

  gas_stream_reg u_edge_port4 (
    .clk       (edge_port_clk[4]),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .in_valid  (edge_port_valid[4]),
    .in_ready  (edge_port_ready[4]),
    .in_data   (edge_data[319:256]),
    .out_valid (edge_link_valid[4]),
    .out_ready (edge_link_ready[4]),
    .out_data  (edge_link_data[4])
  );

  gas_stream_reg u_edge_port5 (
    .clk       (edge_port_clk[5]),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .in_valid  (edge_port_valid[5]),
    .in_ready  (edge_port_ready[5]),
    .in_data   (edge_data[383:320]),
    .out_valid (edge_link_valid[5]),
    .out_ready (edge_link_ready[5]),
    .out_data  (edge_link_data[5])
  );

  gas_stream_reg u_edge_port6 (
    .clk       (edge_port_clk[6]),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .in_valid  (edge_port_valid[6]),
    .in_ready  (edge_port_ready[6]),
    .in_data   (edge_data[447:384]),
    .out_valid (edge_link_valid[6]),
    .out_ready (edge_link_ready[6]),
    .out_data  (edge_link_data[6])
  );

  gas_stream_reg u_edge_port7 (
    .clk       (edge_port_clk[7]),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .in_valid  (edge_port_valid[7]),
    .in_ready  (edge_port_ready[7]),
    .in_data   (edge_data[511:448]),
    .out_valid (edge_link_valid[7]),
    .out_ready (edge_link_ready[7]),
    .out_data  (edge_link_data[7])
  );

  // Edge link registers, north band
  gas_stream_reg u_edge_north4 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .in_valid  (edge_link_valid[4]),
    .in_ready  (edge_link_ready[4]),
    .in_data   (edge_link_data[4]),
    .out_valid (tile_edge_valid[4]),
    .out_ready (tile_edge_ready[4]),
    .out_data  (tile_edge_data[4])
  );

  gas_stream_reg u_edge_north5 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .in_valid  (edge_link_valid[5]),
    .in_ready  (edge_link_ready[5]),
    .in_data   (edge_link_data[5]),
    .out_valid (tile_edge_valid[5]),
    .out_ready (tile_edge_ready[5]),
    .out_data  (tile_edge_data[5])
  );

  gas_stream_reg u_edge_north6 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .in_valid  (edge_link_valid[6]),
    .in_ready  (edge_link_ready[6]),
    .in_data   (edge_link_data[6]),
    .out_valid (tile_edge_valid[6]),
    .out_ready (tile_edge_ready[6]),
    .out_data  (tile_edge_data[6])
  );

  gas_stream_reg u_edge_north7 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .in_valid  (edge_link_valid[7]),
    .in_ready  (edge_link_ready[7]),
    .in_data   (edge_link_data[7]),
    .out_valid (tile_edge_valid[7]),
    .out_ready (tile_edge_ready[7]),
    .out_data  (tile_edge_data[7])
  );

  // Result link registers, north band
  gas_stream_reg u_result_north4 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .in_valid  (tile_result_valid[4]),
    .in_ready  (tile_result_ready[4]),
    .in_data   (tile_result_data[4]),
    .out_valid (result_link_valid[4]),
    .out_ready (result_link_ready[4]),
    .out_data  (result_link_data[4])
  );

  gas_stream_reg u_result_north5 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .in_valid  (tile_result_valid[5]),
    .in_ready  (tile_result_ready[5]),
    .in_data   (tile_result_data[5]),
    .out_valid (result_link_valid[5]),
    .out_ready (result_link_ready[5]),
    .out_data  (result_link_data[5])
  );

  gas_stream_reg u_result_north6 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .in_valid  (tile_result_valid[6]),
    .in_ready  (tile_result_ready[6]),
    .in_data   (tile_result_data[6]),
    .out_valid (result_link_valid[6]),
    .out_ready (result_link_ready[6]),
    .out_data  (result_link_data[6])
  );

  gas_stream_reg u_result_north7 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .in_valid  (tile_result_valid[7]),
    .in_ready  (tile_result_ready[7]),
    .in_data   (tile_result_data[7]),
    .out_valid (result_link_valid[7]),
    .out_ready (result_link_ready[7]),
    .out_data  (result_link_data[7])
  );

  // Result port registers, south band
  gas_stream_reg u_result_port0 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .in_valid  (tile_result_valid[0]),
    .in_ready  (tile_result_ready[0]),
    .in_data   (tile_result_data[0]),
    .out_valid (result_port_valid[0]),
    .out_ready (result_ready[0]),
    .out_data  (result_data[63:0])
  );

  gas_stream_reg u_result_port1 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .in_valid  (tile_result_valid[1]),
    .in_ready  (tile_result_ready[1]),
    .in_data   (tile_result_data[1]),
    .out_valid (result_port_valid[1]),
    .out_ready (result_ready[1]),
    .out_data  (result_data[127:64])
  );

  gas_stream_reg u_result_port2 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .in_valid  (tile_result_valid[2]),
    .in_ready  (tile_result_ready[2]),
    .in_data   (tile_result_data[2]),
    .out_valid (result_port_valid[2]),
    .out_ready (result_ready[2]),
    .out_data  (result_data[191:128])
  );

  gas_stream_reg u_result_port3 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .in_valid  (tile_result_valid[3]),
    .in_ready  (tile_result_ready[3]),
    .in_data   (tile_result_data[3]),
    .out_valid (result_port_valid[3]),
    .out_ready (result_ready[3]),
    .out_data  (result_data[255:192])
  );

  gas_stream_reg u_result_port4 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .in_valid  (result_link_valid[4]),
    .in_ready  (result_link_ready[4]),
    .in_data   (result_link_data[4]),
    .out_valid (result_port_valid[4]),
    .out_ready (result_ready[4]),
    .out_data  (result_data[319:256])
  );

  gas_stream_reg u_result_port5 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .in_valid  (result_link_valid[5]),
    .in_ready  (result_link_ready[5]),
    .in_data   (result_link_data[5]),
    .out_valid (result_port_valid[5]),
    .out_ready (result_ready[5]),
    .out_data  (result_data[383:320])
  );

  gas_stream_reg u_result_port6 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .in_valid  (result_link_valid[6]),
    .in_ready  (result_link_ready[6]),
    .in_data   (result_link_data[6]),
    .out_valid (result_port_valid[6]),
    .out_ready (result_ready[6]),
    .out_data  (result_data[447:384])
  );

  gas_stream_reg u_result_port7 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .in_valid  (result_link_valid[7]),
    .in_ready  (result_link_ready[7]),
    .in_data   (result_link_data[7]),
    .out_valid (result_port_valid[7]),
    .out_ready (result_ready[7]),
    .out_data  (result_data[511:448])
  );

  // ===========================================================================
  // Crossbar
  // ===========================================================================
  gas_xbar u_xbar (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .in_valid  (xbar_in_valid),
    .in_ready  (xbar_in_ready),
    .in_dest   (xbar_in_dest),
    .in_index  (xbar_in_index),
    .in_value  (xbar_in_value),
    .out_valid (xbar_out_valid),
    .out_ready (xbar_out_ready),
    .out_index (xbar_out_index),
    .out_value (xbar_out_value)
  );

  // ===========================================================================
  // Tiles
  // ===========================================================================
  gas_tile u_tile0 (
    .clk            (clk),
    .rst_n          (tile_rst_n[0]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3:0]),
    .scan_out       (scan_out[3:0]),
    .cmd_valid      (band_start_q[0]),
    .cmd_op         (band_op_q[0]),
    .cfg_init_rank  (band_init_rank_q[0]),
    .cfg_teleport   (band_teleport_q[0]),
    .cfg_damping    (band_damping_q[0]),
    .done           (tile_done[0]),
    .residual       (tile_residual[0]),
    .edge_valid     (tile_edge_valid[0]),
    .edge_ready     (tile_edge_ready[0]),
    .edge_data      (tile_edge_data[0]),
    .result_valid   (tile_result_valid[0]),
    .result_ready   (tile_result_ready[0]),
    .result_data    (tile_result_data[0]),
    .xbar_out_valid (xbar_in_valid[0]),
    .xbar_out_ready (xbar_in_ready[0]),
    .xbar_out_dest  (xbar_in_dest[2:0]),
    .xbar_out_index (xbar_in_index[8:0]),
    .xbar_out_value (xbar_in_value[31:0]),
    .upd_valid      (xbar_out_valid[0]),
    .upd_ready      (xbar_out_ready[0]),
    .upd_index      (xbar_out_index[8:0]),
    .upd_value      (xbar_out_value[31:0]),
    .upd_written    (tile_written[0]),
    .sum0_ren       (sum0_ren[0]),
    .sum0_raddr     (sum0_raddr[0]),
    .sum0_rdata     (sum0_rdata[0]),
    .sum0_wen       (sum0_wen[0]),
    .sum0_waddr     (sum0_waddr[0]),
    .sum0_wmask     (sum0_wmask[0]),
    .sum0_wdata     (sum0_wdata[0]),
    .sum1_ren       (sum1_ren[0]),
    .sum1_raddr     (sum1_raddr[0]),
    .sum1_rdata     (sum1_rdata[0]),
    .sum1_wen       (sum1_wen[0]),
    .sum1_waddr     (sum1_waddr[0]),
    .sum1_wmask     (sum1_wmask[0]),
    .sum1_wdata     (sum1_wdata[0]),
    .rank_ce        (rank_ce[0]),
    .rank_we        (rank_we[0]),
    .rank_addr      (rank_addr[0]),
    .rank_wdata     (rank_wdata[0]),
    .rank_rdata     (rank_rdata[0])
  );

  gas_tile u_tile1 (
    .clk            (clk),
    .rst_n          (tile_rst_n[1]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:4]),
    .scan_out       (scan_out[7:4]),
    .cmd_valid      (band_start_q[1]),
    .cmd_op         (band_op_q[0]),
    .cfg_init_rank  (band_init_rank_q[0]),
    .cfg_teleport   (band_teleport_q[0]),
    .cfg_damping    (band_damping_q[0]),
    .done           (tile_done[1]),
    .residual       (tile_residual[1]),
    .edge_valid     (tile_edge_valid[1]),
    .edge_ready     (tile_edge_ready[1]),
    .edge_data      (tile_edge_data[1]),
    .result_valid   (tile_result_valid[1]),
    .result_ready   (tile_result_ready[1]),
    .result_data    (tile_result_data[1]),
    .xbar_out_valid (xbar_in_valid[1]),
    .xbar_out_ready (xbar_in_ready[1]),
    .xbar_out_dest  (xbar_in_dest[5:3]),
    .xbar_out_index (xbar_in_index[17:9]),
    .xbar_out_value (xbar_in_value[63:32]),
    .upd_valid      (xbar_out_valid[1]),
    .upd_ready      (xbar_out_ready[1]),
    .upd_index      (xbar_out_index[17:9]),
    .upd_value      (xbar_out_value[63:32]),
    .upd_written    (tile_written[1]),
    .sum0_ren       (sum0_ren[1]),
    .sum0_raddr     (sum0_raddr[1]),
    .sum0_rdata     (sum0_rdata[1]),
    .sum0_wen       (sum0_wen[1]),
    .sum0_waddr     (sum0_waddr[1]),
    .sum0_wmask     (sum0_wmask[1]),
    .sum0_wdata     (sum0_wdata[1]),
    .sum1_ren       (sum1_ren[1]),
    .sum1_raddr     (sum1_raddr[1]),
    .sum1_rdata     (sum1_rdata[1]),
    .sum1_wen       (sum1_wen[1]),
    .sum1_waddr     (sum1_waddr[1]),
    .sum1_wmask     (sum1_wmask[1]),
    .sum1_wdata     (sum1_wdata[1]),
    .rank_ce        (rank_ce[1]),
    .rank_we        (rank_we[1]),
    .rank_addr      (rank_addr[1]),
    .rank_wdata     (rank_wdata[1]),
    .rank_rdata     (rank_rdata[1])
  );

  gas_tile u_tile2 (
    .clk            (clk),
    .rst_n          (tile_rst_n[2]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[11:8]),
    .scan_out       (scan_out[11:8]),
    .cmd_valid      (band_start_q[2]),
    .cmd_op         (band_op_q[0]),
    .cfg_init_rank  (band_init_rank_q[0]),
    .cfg_teleport   (band_teleport_q[0]),
    .cfg_damping    (band_damping_q[0]),
    .done           (tile_done[2]),
    .residual       (tile_residual[2]),
    .edge_valid     (tile_edge_valid[2]),
    .edge_ready     (tile_edge_ready[2]),
    .edge_data      (tile_edge_data[2]),
    .result_valid   (tile_result_valid[2]),
    .result_ready   (tile_result_ready[2]),
    .result_data    (tile_result_data[2]),
    .xbar_out_valid (xbar_in_valid[2]),
    .xbar_out_ready (xbar_in_ready[2]),
    .xbar_out_dest  (xbar_in_dest[8:6]),
    .xbar_out_index (xbar_in_index[26:18]),
    .xbar_out_value (xbar_in_value[95:64]),
    .upd_valid      (xbar_out_valid[2]),
    .upd_ready      (xbar_out_ready[2]),
    .upd_index      (xbar_out_index[26:18]),
    .upd_value      (xbar_out_value[95:64]),
    .upd_written    (tile_written[2]),
    .sum0_ren       (sum0_ren[2]),
    .sum0_raddr     (sum0_raddr[2]),
    .sum0_rdata     (sum0_rdata[2]),
    .sum0_wen       (sum0_wen[2]),
    .sum0_waddr     (sum0_waddr[2]),
    .sum0_wmask     (sum0_wmask[2]),
    .sum0_wdata     (sum0_wdata[2]),
    .sum1_ren       (sum1_ren[2]),
    .sum1_raddr     (sum1_raddr[2]),
    .sum1_rdata     (sum1_rdata[2]),
    .sum1_wen       (sum1_wen[2]),
    .sum1_waddr     (sum1_waddr[2]),
    .sum1_wmask     (sum1_wmask[2]),
    .sum1_wdata     (sum1_wdata[2]),
    .rank_ce        (rank_ce[2]),
    .rank_we        (rank_we[2]),
    .rank_addr      (rank_addr[2]),
    .rank_wdata     (rank_wdata[2]),
    .rank_rdata     (rank_rdata[2])
  );

  gas_tile u_tile3 (
    .clk            (clk),
    .rst_n          (tile_rst_n[3]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:12]),
    .scan_out       (scan_out[15:12]),
    .cmd_valid      (band_start_q[3]),
    .cmd_op         (band_op_q[0]),
    .cfg_init_rank  (band_init_rank_q[0]),
    .cfg_teleport   (band_teleport_q[0]),
    .cfg_damping    (band_damping_q[0]),
    .done           (tile_done[3]),
    .residual       (tile_residual[3]),
    .edge_valid     (tile_edge_valid[3]),
    .edge_ready     (tile_edge_ready[3]),
    .edge_data      (tile_edge_data[3]),
    .result_valid   (tile_result_valid[3]),
    .result_ready   (tile_result_ready[3]),
    .result_data    (tile_result_data[3]),
    .xbar_out_valid (xbar_in_valid[3]),
    .xbar_out_ready (xbar_in_ready[3]),
    .xbar_out_dest  (xbar_in_dest[11:9]),
    .xbar_out_index (xbar_in_index[35:27]),
    .xbar_out_value (xbar_in_value[127:96]),
    .upd_valid      (xbar_out_valid[3]),
    .upd_ready      (xbar_out_ready[3]),
    .upd_index      (xbar_out_index[35:27]),
    .upd_value      (xbar_out_value[127:96]),
    .upd_written    (tile_written[3]),
    .sum0_ren       (sum0_ren[3]),
    .sum0_raddr     (sum0_raddr[3]),
    .sum0_rdata     (sum0_rdata[3]),
    .sum0_wen       (sum0_wen[3]),
    .sum0_waddr     (sum0_waddr[3]),
    .sum0_wmask     (sum0_wmask[3]),
    .sum0_wdata     (sum0_wdata[3]),
    .sum1_ren       (sum1_ren[3]),
    .sum1_raddr     (sum1_raddr[3]),
    .sum1_rdata     (sum1_rdata[3]),
    .sum1_wen       (sum1_wen[3]),
    .sum1_waddr     (sum1_waddr[3]),
    .sum1_wmask     (sum1_wmask[3]),
    .sum1_wdata     (sum1_wdata[3]),
    .rank_ce        (rank_ce[3]),
    .rank_we        (rank_we[3]),
    .rank_addr      (rank_addr[3]),
    .rank_wdata     (rank_wdata[3]),
    .rank_rdata     (rank_rdata[3])
  );

  gas_tile u_tile4 (
    .clk            (clk),
    .rst_n          (tile_rst_n[4]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[19:16]),
    .scan_out       (scan_out[19:16]),
    .cmd_valid      (band_start_q[4]),
    .cmd_op         (band_op_q[1]),
    .cfg_init_rank  (band_init_rank_q[1]),
    .cfg_teleport   (band_teleport_q[1]),
    .cfg_damping    (band_damping_q[1]),
    .done           (tile_done[4]),
    .residual       (tile_residual[4]),
    .edge_valid     (tile_edge_valid[4]),
    .edge_ready     (tile_edge_ready[4]),
    .edge_data      (tile_edge_data[4]),
    .result_valid   (tile_result_valid[4]),
    .result_ready   (tile_result_ready[4]),
    .result_data    (tile_result_data[4]),
    .xbar_out_valid (xbar_in_valid[4]),
    .xbar_out_ready (xbar_in_ready[4]),
    .xbar_out_dest  (xbar_in_dest[14:12]),
    .xbar_out_index (xbar_in_index[44:36]),
    .xbar_out_value (xbar_in_value[159:128]),
    .upd_valid      (xbar_out_valid[4]),
    .upd_ready      (xbar_out_ready[4]),
    .upd_index      (xbar_out_index[44:36]),
    .upd_value      (xbar_out_value[159:128]),
    .upd_written    (tile_written[4]),
    .sum0_ren       (sum0_ren[4]),
    .sum0_raddr     (sum0_raddr[4]),
    .sum0_rdata     (sum0_rdata[4]),
    .sum0_wen       (sum0_wen[4]),
    .sum0_waddr     (sum0_waddr[4]),
    .sum0_wmask     (sum0_wmask[4]),
    .sum0_wdata     (sum0_wdata[4]),
    .sum1_ren       (sum1_ren[4]),
    .sum1_raddr     (sum1_raddr[4]),
    .sum1_rdata     (sum1_rdata[4]),
    .sum1_wen       (sum1_wen[4]),
    .sum1_waddr     (sum1_waddr[4]),
    .sum1_wmask     (sum1_wmask[4]),
    .sum1_wdata     (sum1_wdata[4]),
    .rank_ce        (rank_ce[4]),
    .rank_we        (rank_we[4]),
    .rank_addr      (rank_addr[4]),
    .rank_wdata     (rank_wdata[4]),
    .rank_rdata     (rank_rdata[4])
  );

  gas_tile u_tile5 (
    .clk            (clk),
    .rst_n          (tile_rst_n[5]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[23:20]),
    .scan_out       (scan_out[23:20]),
    .cmd_valid      (band_start_q[5]),
    .cmd_op         (band_op_q[1]),
    .cfg_init_rank  (band_init_rank_q[1]),
    .cfg_teleport   (band_teleport_q[1]),
    .cfg_damping    (band_damping_q[1]),
    .done           (tile_done[5]),
    .residual       (tile_residual[5]),
    .edge_valid     (tile_edge_valid[5]),
    .edge_ready     (tile_edge_ready[5]),
    .edge_data      (tile_edge_data[5]),
    .result_valid   (tile_result_valid[5]),
    .result_ready   (tile_result_ready[5]),
    .result_data    (tile_result_data[5]),
    .xbar_out_valid (xbar_in_valid[5]),
    .xbar_out_ready (xbar_in_ready[5]),
    .xbar_out_dest  (xbar_in_dest[17:15]),
    .xbar_out_index (xbar_in_index[53:45]),
    .xbar_out_value (xbar_in_value[191:160]),
    .upd_valid      (xbar_out_valid[5]),
    .upd_ready      (xbar_out_ready[5]),
    .upd_index      (xbar_out_index[53:45]),
    .upd_value      (xbar_out_value[191:160]),
    .upd_written    (tile_written[5]),
    .sum0_ren       (sum0_ren[5]),
    .sum0_raddr     (sum0_raddr[5]),
    .sum0_rdata     (sum0_rdata[5]),
    .sum0_wen       (sum0_wen[5]),
    .sum0_waddr     (sum0_waddr[5]),
    .sum0_wmask     (sum0_wmask[5]),
    .sum0_wdata     (sum0_wdata[5]),
    .sum1_ren       (sum1_ren[5]),
    .sum1_raddr     (sum1_raddr[5]),
    .sum1_rdata     (sum1_rdata[5]),
    .sum1_wen       (sum1_wen[5]),
    .sum1_waddr     (sum1_waddr[5]),
    .sum1_wmask     (sum1_wmask[5]),
    .sum1_wdata     (sum1_wdata[5]),
    .rank_ce        (rank_ce[5]),
    .rank_we        (rank_we[5]),
    .rank_addr      (rank_addr[5]),
    .rank_wdata     (rank_wdata[5]),
    .rank_rdata     (rank_rdata[5])
  );

  gas_tile u_tile6 (
    .clk            (clk),
    .rst_n          (tile_rst_n[6]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[27:24]),
    .scan_out       (scan_out[27:24]),
    .cmd_valid      (band_start_q[6]),
    .cmd_op         (band_op_q[1]),
    .cfg_init_rank  (band_init_rank_q[1]),
    .cfg_teleport   (band_teleport_q[1]),
    .cfg_damping    (band_damping_q[1]),
    .done           (tile_done[6]),
    .residual       (tile_residual[6]),
    .edge_valid     (tile_edge_valid[6]),
    .edge_ready     (tile_edge_ready[6]),
    .edge_data      (tile_edge_data[6]),
    .result_valid   (tile_result_valid[6]),
    .result_ready   (tile_result_ready[6]),
    .result_data    (tile_result_data[6]),
    .xbar_out_valid (xbar_in_valid[6]),
    .xbar_out_ready (xbar_in_ready[6]),
    .xbar_out_dest  (xbar_in_dest[20:18]),
    .xbar_out_index (xbar_in_index[62:54]),
    .xbar_out_value (xbar_in_value[223:192]),
    .upd_valid      (xbar_out_valid[6]),
    .upd_ready      (xbar_out_ready[6]),
    .upd_index      (xbar_out_index[62:54]),
    .upd_value      (xbar_out_value[223:192]),
    .upd_written    (tile_written[6]),
    .sum0_ren       (sum0_ren[6]),
    .sum0_raddr     (sum0_raddr[6]),
    .sum0_rdata     (sum0_rdata[6]),
    .sum0_wen       (sum0_wen[6]),
    .sum0_waddr     (sum0_waddr[6]),
    .sum0_wmask     (sum0_wmask[6]),
    .sum0_wdata     (sum0_wdata[6]),
    .sum1_ren       (sum1_ren[6]),
    .sum1_raddr     (sum1_raddr[6]),
    .sum1_rdata     (sum1_rdata[6]),
    .sum1_wen       (sum1_wen[6]),
    .sum1_waddr     (sum1_waddr[6]),
    .sum1_wmask     (sum1_wmask[6]),
    .sum1_wdata     (sum1_wdata[6]),
    .rank_ce        (rank_ce[6]),
    .rank_we        (rank_we[6]),
    .rank_addr      (rank_addr[6]),
    .rank_wdata     (rank_wdata[6]),
    .rank_rdata     (rank_rdata[6])
  );

  gas_tile u_tile7 (
    .clk            (clk),
    .rst_n          (tile_rst_n[7]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[31:28]),
    .scan_out       (scan_out[31:28]),
    .cmd_valid      (band_start_q[7]),
    .cmd_op         (band_op_q[1]),
    .cfg_init_rank  (band_init_rank_q[1]),
    .cfg_teleport   (band_teleport_q[1]),
    .cfg_damping    (band_damping_q[1]),
    .done           (tile_done[7]),
    .residual       (tile_residual[7]),
    .edge_valid     (tile_edge_valid[7]),
    .edge_ready     (tile_edge_ready[7]),
    .edge_data      (tile_edge_data[7]),
    .result_valid   (tile_result_valid[7]),
    .result_ready   (tile_result_ready[7]),
    .result_data    (tile_result_data[7]),
    .xbar_out_valid (xbar_in_valid[7]),
    .xbar_out_ready (xbar_in_ready[7]),
    .xbar_out_dest  (xbar_in_dest[23:21]),
    .xbar_out_index (xbar_in_index[71:63]),
    .xbar_out_value (xbar_in_value[255:224]),
    .upd_valid      (xbar_out_valid[7]),
    .upd_ready      (xbar_out_ready[7]),
    .upd_index      (xbar_out_index[71:63]),
    .upd_value      (xbar_out_value[255:224]),
    .upd_written    (tile_written[7]),
    .sum0_ren       (sum0_ren[7]),
    .sum0_raddr     (sum0_raddr[7]),
    .sum0_rdata     (sum0_rdata[7]),
    .sum0_wen       (sum0_wen[7]),
    .sum0_waddr     (sum0_waddr[7]),
    .sum0_wmask     (sum0_wmask[7]),
    .sum0_wdata     (sum0_wdata[7]),
    .sum1_ren       (sum1_ren[7]),
    .sum1_raddr     (sum1_raddr[7]),
    .sum1_rdata     (sum1_rdata[7]),
    .sum1_wen       (sum1_wen[7]),
    .sum1_waddr     (sum1_waddr[7]),
    .sum1_wmask     (sum1_wmask[7]),
    .sum1_wdata     (sum1_wdata[7]),
    .rank_ce        (rank_ce[7]),
    .rank_we        (rank_we[7]),
    .rank_addr      (rank_addr[7]),
    .rank_wdata     (rank_wdata[7]),
    .rank_rdata     (rank_rdata[7])
  );

  assign scan_out[39:32] = 8'd0;

  // ===========================================================================
  // Memories
  // ===========================================================================
  gas_tile_memories u_mem0 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .sum0_ren   (sum0_ren[0]),
    .sum0_raddr (sum0_raddr[0]),
    .sum0_rdata (sum0_rdata[0]),
    .sum0_wen   (sum0_wen[0]),
    .sum0_waddr (sum0_waddr[0]),
    .sum0_wmask (sum0_wmask[0]),
    .sum0_wdata (sum0_wdata[0]),
    .sum1_ren   (sum1_ren[0]),
    .sum1_raddr (sum1_raddr[0]),
    .sum1_rdata (sum1_rdata[0]),
    .sum1_wen   (sum1_wen[0]),
    .sum1_waddr (sum1_waddr[0]),
    .sum1_wmask (sum1_wmask[0]),
    .sum1_wdata (sum1_wdata[0]),
    .rank_ce    (rank_ce[0]),
    .rank_we    (rank_we[0]),
    .rank_addr  (rank_addr[0]),
    .rank_wdata (rank_wdata[0]),
    .rank_rdata (rank_rdata[0]),
    .bist_mode  (band_bist_mode_q[0]),
    .bist_clear (band_bist_clear_q[0]),
    .bist_valid (band_bist_valid_q[0]),
    .bist_write (band_bist_write_q[0]),
    .bist_addr  (band_bist_addr_q[0]),
    .bist_data  (band_bist_data_q[0]),
    .bist_fail  (collar_fail[2:0])
  );

  gas_tile_memories u_mem1 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .sum0_ren   (sum0_ren[1]),
    .sum0_raddr (sum0_raddr[1]),
    .sum0_rdata (sum0_rdata[1]),
    .sum0_wen   (sum0_wen[1]),
    .sum0_waddr (sum0_waddr[1]),
    .sum0_wmask (sum0_wmask[1]),
    .sum0_wdata (sum0_wdata[1]),
    .sum1_ren   (sum1_ren[1]),
    .sum1_raddr (sum1_raddr[1]),
    .sum1_rdata (sum1_rdata[1]),
    .sum1_wen   (sum1_wen[1]),
    .sum1_waddr (sum1_waddr[1]),
    .sum1_wmask (sum1_wmask[1]),
    .sum1_wdata (sum1_wdata[1]),
    .rank_ce    (rank_ce[1]),
    .rank_we    (rank_we[1]),
    .rank_addr  (rank_addr[1]),
    .rank_wdata (rank_wdata[1]),
    .rank_rdata (rank_rdata[1]),
    .bist_mode  (band_bist_mode_q[0]),
    .bist_clear (band_bist_clear_q[0]),
    .bist_valid (band_bist_valid_q[0]),
    .bist_write (band_bist_write_q[0]),
    .bist_addr  (band_bist_addr_q[0]),
    .bist_data  (band_bist_data_q[0]),
    .bist_fail  (collar_fail[5:3])
  );

  gas_tile_memories u_mem2 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .sum0_ren   (sum0_ren[2]),
    .sum0_raddr (sum0_raddr[2]),
    .sum0_rdata (sum0_rdata[2]),
    .sum0_wen   (sum0_wen[2]),
    .sum0_waddr (sum0_waddr[2]),
    .sum0_wmask (sum0_wmask[2]),
    .sum0_wdata (sum0_wdata[2]),
    .sum1_ren   (sum1_ren[2]),
    .sum1_raddr (sum1_raddr[2]),
    .sum1_rdata (sum1_rdata[2]),
    .sum1_wen   (sum1_wen[2]),
    .sum1_waddr (sum1_waddr[2]),
    .sum1_wmask (sum1_wmask[2]),
    .sum1_wdata (sum1_wdata[2]),
    .rank_ce    (rank_ce[2]),
    .rank_we    (rank_we[2]),
    .rank_addr  (rank_addr[2]),
    .rank_wdata (rank_wdata[2]),
    .rank_rdata (rank_rdata[2]),
    .bist_mode  (band_bist_mode_q[0]),
    .bist_clear (band_bist_clear_q[0]),
    .bist_valid (band_bist_valid_q[0]),
    .bist_write (band_bist_write_q[0]),
    .bist_addr  (band_bist_addr_q[0]),
    .bist_data  (band_bist_data_q[0]),
    .bist_fail  (collar_fail[8:6])
  );

  gas_tile_memories u_mem3 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .sum0_ren   (sum0_ren[3]),
    .sum0_raddr (sum0_raddr[3]),
    .sum0_rdata (sum0_rdata[3]),
    .sum0_wen   (sum0_wen[3]),
    .sum0_waddr (sum0_waddr[3]),
    .sum0_wmask (sum0_wmask[3]),
    .sum0_wdata (sum0_wdata[3]),
    .sum1_ren   (sum1_ren[3]),
    .sum1_raddr (sum1_raddr[3]),
    .sum1_rdata (sum1_rdata[3]),
    .sum1_wen   (sum1_wen[3]),
    .sum1_waddr (sum1_waddr[3]),
    .sum1_wmask (sum1_wmask[3]),
    .sum1_wdata (sum1_wdata[3]),
    .rank_ce    (rank_ce[3]),
    .rank_we    (rank_we[3]),
    .rank_addr  (rank_addr[3]),
    .rank_wdata (rank_wdata[3]),
    .rank_rdata (rank_rdata[3]),
    .bist_mode  (band_bist_mode_q[0]),
    .bist_clear (band_bist_clear_q[0]),
    .bist_valid (band_bist_valid_q[0]),
    .bist_write (band_bist_write_q[0]),
    .bist_addr  (band_bist_addr_q[0]),
    .bist_data  (band_bist_data_q[0]),
    .bist_fail  (collar_fail[11:9])
  );

  gas_tile_memories u_mem4 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .sum0_ren   (sum0_ren[4]),
    .sum0_raddr (sum0_raddr[4]),
    .sum0_rdata (sum0_rdata[4]),
    .sum0_wen   (sum0_wen[4]),
    .sum0_waddr (sum0_waddr[4]),
    .sum0_wmask (sum0_wmask[4]),
    .sum0_wdata (sum0_wdata[4]),
    .sum1_ren   (sum1_ren[4]),
    .sum1_raddr (sum1_raddr[4]),
    .sum1_rdata (sum1_rdata[4]),
    .sum1_wen   (sum1_wen[4]),
    .sum1_waddr (sum1_waddr[4]),
    .sum1_wmask (sum1_wmask[4]),
    .sum1_wdata (sum1_wdata[4]),
    .rank_ce    (rank_ce[4]),
    .rank_we    (rank_we[4]),
    .rank_addr  (rank_addr[4]),
    .rank_wdata (rank_wdata[4]),
    .rank_rdata (rank_rdata[4]),
    .bist_mode  (band_bist_mode_q[1]),
    .bist_clear (band_bist_clear_q[1]),
    .bist_valid (band_bist_valid_q[1]),
    .bist_write (band_bist_write_q[1]),
    .bist_addr  (band_bist_addr_q[1]),
    .bist_data  (band_bist_data_q[1]),
    .bist_fail  (collar_fail[14:12])
  );

  gas_tile_memories u_mem5 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .sum0_ren   (sum0_ren[5]),
    .sum0_raddr (sum0_raddr[5]),
    .sum0_rdata (sum0_rdata[5]),
    .sum0_wen   (sum0_wen[5]),
    .sum0_waddr (sum0_waddr[5]),
    .sum0_wmask (sum0_wmask[5]),
    .sum0_wdata (sum0_wdata[5]),
    .sum1_ren   (sum1_ren[5]),
    .sum1_raddr (sum1_raddr[5]),
    .sum1_rdata (sum1_rdata[5]),
    .sum1_wen   (sum1_wen[5]),
    .sum1_waddr (sum1_waddr[5]),
    .sum1_wmask (sum1_wmask[5]),
    .sum1_wdata (sum1_wdata[5]),
    .rank_ce    (rank_ce[5]),
    .rank_we    (rank_we[5]),
    .rank_addr  (rank_addr[5]),
    .rank_wdata (rank_wdata[5]),
    .rank_rdata (rank_rdata[5]),
    .bist_mode  (band_bist_mode_q[1]),
    .bist_clear (band_bist_clear_q[1]),
    .bist_valid (band_bist_valid_q[1]),
    .bist_write (band_bist_write_q[1]),
    .bist_addr  (band_bist_addr_q[1]),
    .bist_data  (band_bist_data_q[1]),
    .bist_fail  (collar_fail[17:15])
  );

  gas_tile_memories u_mem6 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .sum0_ren   (sum0_ren[6]),
    .sum0_raddr (sum0_raddr[6]),
    .sum0_rdata (sum0_rdata[6]),
    .sum0_wen   (sum0_wen[6]),
    .sum0_waddr (sum0_waddr[6]),
    .sum0_wmask (sum0_wmask[6]),
    .sum0_wdata (sum0_wdata[6]),
    .sum1_ren   (sum1_ren[6]),
    .sum1_raddr (sum1_raddr[6]),
    .sum1_rdata (sum1_rdata[6]),
    .sum1_wen   (sum1_wen[6]),
    .sum1_waddr (sum1_waddr[6]),
    .sum1_wmask (sum1_wmask[6]),
    .sum1_wdata (sum1_wdata[6]),
    .rank_ce    (rank_ce[6]),
    .rank_we    (rank_we[6]),
    .rank_addr  (rank_addr[6]),
    .rank_wdata (rank_wdata[6]),
    .rank_rdata (rank_rdata[6]),
    .bist_mode  (band_bist_mode_q[1]),
    .bist_clear (band_bist_clear_q[1]),
    .bist_valid (band_bist_valid_q[1]),
    .bist_write (band_bist_write_q[1]),
    .bist_addr  (band_bist_addr_q[1]),
    .bist_data  (band_bist_data_q[1]),
    .bist_fail  (collar_fail[20:18])
  );

  gas_tile_memories u_mem7 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .sum0_ren   (sum0_ren[7]),
    .sum0_raddr (sum0_raddr[7]),
    .sum0_rdata (sum0_rdata[7]),
    .sum0_wen   (sum0_wen[7]),
    .sum0_waddr (sum0_waddr[7]),
    .sum0_wmask (sum0_wmask[7]),
    .sum0_wdata (sum0_wdata[7]),
    .sum1_ren   (sum1_ren[7]),
    .sum1_raddr (sum1_raddr[7]),
    .sum1_rdata (sum1_rdata[7]),
    .sum1_wen   (sum1_wen[7]),
    .sum1_waddr (sum1_waddr[7]),
    .sum1_wmask (sum1_wmask[7]),
    .sum1_wdata (sum1_wdata[7]),
    .rank_ce    (rank_ce[7]),
    .rank_we    (rank_we[7]),
    .rank_addr  (rank_addr[7]),
    .rank_wdata (rank_wdata[7]),
    .rank_rdata (rank_rdata[7]),
    .bist_mode  (band_bist_mode_q[1]),
    .bist_clear (band_bist_clear_q[1]),
    .bist_valid (band_bist_valid_q[1]),
    .bist_write (band_bist_write_q[1]),
    .bist_addr  (band_bist_addr_q[1]),
    .bist_data  (band_bist_data_q[1]),
    .bist_fail  (collar_fail[23:21])
  );

endmodule
