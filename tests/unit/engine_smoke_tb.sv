// ----------------------------------------------------------------------------
// engine_smoke_tb.sv : engine bring-up bench, init, scatter, apply, BIST
// ----------------------------------------------------------------------------
module engine_smoke_tb;
  import gas_pkg::*;

  // ---------------------------------------------------------------------------
  // Register offsets and values
  // ---------------------------------------------------------------------------
  localparam logic [11:0] ADDR_ID          = 12'h000;
  localparam logic [11:0] ADDR_COMMAND     = 12'h004;
  localparam logic [11:0] ADDR_STATUS      = 12'h008;
  localparam logic [11:0] ADDR_IRQ_STATUS  = 12'h00C;
  localparam logic [11:0] ADDR_IRQ_ENABLE  = 12'h010;
  localparam logic [11:0] ADDR_INIT_RANK   = 12'h014;
  localparam logic [11:0] ADDR_TELEPORT    = 12'h018;
  localparam logic [11:0] ADDR_DAMPING     = 12'h01C;
  localparam logic [11:0] ADDR_RESIDUAL    = 12'h020;
  localparam logic [11:0] ADDR_BIST_RESULT = 12'h024;
  localparam logic [11:0] ADDR_UPDATES     = 12'h028;
  localparam logic [11:0] ADDR_UNMAPPED    = 12'h100;

  // Ranks and terms are multiples of 1/16, so every sum below is exact.
  localparam real INIT_RANK = 1.0;
  localparam real TELEPORT  = 0.125;
  localparam real DAMPING   = 0.5;

  localparam int  TIMEOUT_CYCLES = 20000;

  // ---------------------------------------------------------------------------
  // Clocks and ports
  // ---------------------------------------------------------------------------
  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n = 1'b1;
  logic         presetn = 1'b1;

  logic [7:0]   edge_valid = '0;
  logic [7:0]   edge_ready;
  logic [511:0] edge_data = '0;
  logic [7:0]   result_valid;
  logic [7:0]   result_ready = '0;
  logic [511:0] result_data;
  logic [11:0]  paddr = '0;
  logic         psel = 1'b0;
  logic         penable = 1'b0;
  logic         pwrite = 1'b0;
  logic [31:0]  pwdata = '0;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;
  logic         irq;
  logic         scan_en = 1'b0;
  logic [39:0]  scan_in = '0;
  logic [39:0]  scan_out;

  always #0.588 clk = ~clk;
  always #5.0 pclk = ~pclk;

  gas_engine u_dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .pclk         (pclk),
    .presetn      (presetn),
    .edge_valid   (edge_valid),
    .edge_ready   (edge_ready),
    .edge_data    (edge_data),
    .result_valid (result_valid),
    .result_ready (result_ready),
    .result_data  (result_data),
    .paddr        (paddr),
    .psel         (psel),
    .penable      (penable),
    .pwrite       (pwrite),
    .pwdata       (pwdata),
    .prdata       (prdata),
    .pready       (pready),
    .pslverr      (pslverr),
    .irq          (irq),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  int errors = 0;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("ERROR %0t: %s", $time, message);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Vertex ownership and reference values
  // ---------------------------------------------------------------------------
  function automatic int owner(input int vertex);
    return (vertex & 7) ^ ((vertex >> 3) & 7) ^ ((vertex >> 6) & 7) ^ ((vertex >> 9) & 7);
  endfunction

  function automatic int vertex_of(input int tile, input int index);
    int low;
    low = tile ^ (index & 7) ^ ((index >> 3) & 7) ^ ((index >> 6) & 7);
    return (index << 3) | low;
  endfunction

  // Binary32 encoding of a value that binary32 holds exactly
  function automatic logic [31:0] fp_bits(input real value);
    logic [63:0] double;
    logic [31:0] single;
    double = $realtobits(value);
    if (double[62:0] == 63'd0)
      return {double[63], 31'd0};
    single = {double[63], 8'(int'(double[62:52]) - 1023 + 127), double[51:29]};
    if (double[28:0] != 29'd0 || int'(double[62:52]) - 1023 < -126 || int'(double[62:52]) - 1023 > 127)
      $fatal(1, "value %f is not exact in binary32", value);
    return single;
  endfunction

  real sums [4096];
  int  edge_count;

  // ---------------------------------------------------------------------------
  // Edge stream driver
  // ---------------------------------------------------------------------------
  logic [63:0] lane_words [8][$];

  always @(posedge clk) begin
    for (int t = 0; t < 8; t++) begin
      if (edge_valid[t] && edge_ready[t])
        void'(lane_words[t].pop_front());
    end
  end

  always @(negedge clk) begin
    for (int t = 0; t < 8; t++) begin
      edge_valid[t] <= (lane_words[t].size() != 0);
      edge_data[64*t +: 64] <= (lane_words[t].size() != 0) ? lane_words[t][0] : 64'd0;
    end
  end

  task automatic add_source(input int tile, input int source, input real inverse_degree,
                            input int destinations [$]);
    check(owner(source) == tile, $sformatf("source %0d is not owned by tile %0d", source, tile));
    foreach (destinations[k]) begin
      logic [63:0] word;
      word        = '0;
      word[62]    = (k == 0);
      word[55:44] = 12'(source);
      word[43:32] = 12'(destinations[k]);
      word[31:0]  = fp_bits(inverse_degree);
      lane_words[tile].push_back(word);
      sums[destinations[k]] += INIT_RANK * inverse_degree;
      edge_count++;
    end
  endtask

  task automatic add_end(input int tile);
    lane_words[tile].push_back(64'h8000_0000_0000_0000);
  endtask

  // ---------------------------------------------------------------------------
  // Result stream monitor
  // ---------------------------------------------------------------------------
  logic [63:0] result_words [8][$];
  int          stray_results = 0;
  bit          results_expected = 1'b0;
  bit          hold_results = 1'b0;

  always @(posedge clk) begin
    result_ready <= hold_results ? 8'd0 : 8'($urandom) | 8'h11;
    for (int t = 0; t < 8; t++) begin
      if (result_valid[t] && result_ready[t]) begin
        if (results_expected)
          result_words[t].push_back(result_data[64*t +: 64]);
        else
          stray_results++;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // APB access
  // ---------------------------------------------------------------------------
  // Signals are driven at the falling edge and sampled late in the cycle, so
  // the bench never races the rising edge that the engine samples.
  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] data,
                            output logic [31:0] read_data, output bit error);
    bit ready;
    @(negedge pclk);
    psel    = 1'b1;
    penable = 1'b0;
    pwrite  = write;
    paddr   = addr;
    pwdata  = data;
    @(negedge pclk);
    penable = 1'b1;
    do begin
      #2.5;
      ready     = pready;
      error     = pslverr;
      read_data = prdata;
      @(negedge pclk);
    end while (!ready);
    psel    = 1'b0;
    penable = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] data, input bit refused);
    logic [31:0] ignored;
    bit          error;
    apb_access(1'b1, addr, data, ignored, error);
    check(error == refused, $sformatf("write 0x%03h = 0x%08h: pslverr %0d, expected %0d",
                                      addr, data, error, refused));
  endtask

  task automatic apb_read(input logic [11:0] addr, output logic [31:0] data);
    bit error;
    apb_access(1'b0, addr, 32'd0, data, error);
    check(!error || addr == ADDR_UNMAPPED, $sformatf("read 0x%03h: pslverr", addr));
  endtask

  task automatic expect_read(input logic [11:0] addr, input logic [31:0] value, input string name);
    logic [31:0] data;
    apb_read(addr, data);
    check(data == value, $sformatf("%s reads 0x%08h, expected 0x%08h", name, data, value));
  endtask

  // Waits for the done interrupt, checks STATUS and clears the interrupt.
  task automatic wait_done(input string name, input logic [1:0] op);
    int cycles;
    cycles = 0;
    while (!irq && cycles < TIMEOUT_CYCLES) begin
      @(posedge clk);
      cycles++;
    end
    check(irq, $sformatf("%s: no done interrupt", name));
    expect_read(ADDR_STATUS, {28'd0, op, 2'b00}, {name, " STATUS"});
    apb_write(ADDR_IRQ_STATUS, 32'd1, 1'b0);
    expect_read(ADDR_IRQ_STATUS, 32'd0, {name, " IRQ_STATUS after clear"});
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  initial begin
    logic [31:0] data;
    real         residual;
    bit          refused;
    int          destinations [$];

    $timeformat(-9, 1, " ns", 12);

    // Both resets held past their minimum lengths. They fall just after time
    // zero, so that the synchronizers see an edge from a random start.
    #0.01;
    rst_n   = 1'b0;
    presetn = 1'b0;
    #100;
    rst_n   = 1'b1;
    presetn = 1'b1;
    repeat (4) @(posedge pclk);

    check(edge_ready == 8'd0 && result_valid == 8'd0, "stream handshakes live after reset");
    expect_read(ADDR_ID, 32'h47A5_0001, "ID");
    expect_read(ADDR_STATUS, 32'd0, "STATUS after reset");

    // Refusals
    apb_write(ADDR_ID, 32'd1, 1'b1);
    apb_write(ADDR_COMMAND, 32'h0000_0000, 1'b1);
    apb_write(ADDR_UNMAPPED, 32'd1, 1'b1);
    apb_access(1'b0, ADDR_UNMAPPED, 32'd0, data, refused);
    check(refused && data == 32'd0, "unmapped read not refused");

    // Configuration and init
    apb_write(ADDR_IRQ_ENABLE, 32'd1, 1'b0);
    apb_write(ADDR_INIT_RANK, fp_bits(INIT_RANK), 1'b0);
    apb_write(ADDR_TELEPORT, fp_bits(TELEPORT), 1'b0);
    apb_write(ADDR_DAMPING, fp_bits(DAMPING), 1'b0);
    apb_write(ADDR_COMMAND, 32'h0000_FF00, 1'b0);
    apb_write(ADDR_COMMAND, 32'h0000_FF01, 1'b1);
    apb_write(ADDR_TELEPORT, 32'd0, 1'b1);
    wait_done("init", OP_INIT);

    // Edge streams: three tiles with edges, every other tile only an end word
    destinations = '{1, 8, 9, 16, 100};
    add_source(0, 0, 0.5, destinations);
    destinations = '{1, 2, 3};
    add_source(0, 9, 0.25, destinations);
    destinations = '{1, 4095};
    add_source(3, 3, 1.0, destinations);
    destinations = '{1, 5, 1000};
    add_source(6, 6, 0.125, destinations);
    for (int t = 0; t < 8; t++)
      add_end(t);
    repeat (50) @(posedge clk);
    check(edge_ready == 8'd0, "edge_ready before scatter");

    apb_write(ADDR_COMMAND, 32'h0000_FF01, 1'b0);
    wait_done("scatter", OP_SCATTER);
    expect_read(ADDR_UPDATES, 32'(edge_count), "UPDATES");
    for (int t = 0; t < 8; t++)
      check(lane_words[t].size() == 0, $sformatf("lane %0d not drained", t));

    // Apply on every tile
    results_expected = 1'b1;
    apb_write(ADDR_COMMAND, 32'h0000_FF02, 1'b0);
    wait_done("apply", OP_APPLY);
    results_expected = 1'b0;

    residual = 0.0;
    for (int t = 0; t < 8; t++) begin
      check(result_words[t].size() == 256,
            $sformatf("tile %0d sent %0d result words", t, result_words[t].size()));
      for (int k = 0; k < 256 && k < result_words[t].size(); k++) begin
        for (int half = 0; half < 2; half++) begin
          int  vertex;
          real expected;
          vertex   = vertex_of(t, 2 * k + half);
          expected = TELEPORT + DAMPING * sums[vertex];
          residual += (expected > INIT_RANK) ? expected - INIT_RANK : INIT_RANK - expected;
          check(result_words[t][k][32*half +: 32] == fp_bits(expected),
                $sformatf("tile %0d vertex %0d rank 0x%08h, expected 0x%08h", t, vertex,
                          result_words[t][k][32*half +: 32], fp_bits(expected)));
        end
      end
    end
    expect_read(ADDR_RESIDUAL, fp_bits(residual), "RESIDUAL");
    $display("scatter of %0d edges and apply checked, residual %f", edge_count, residual);
    check(stray_results == 0, "result words outside apply");

    // BIST, clean and with one stuck read bit in the rank bank of tile 3
    apb_write(ADDR_COMMAND, 32'h0000_0003, 1'b0);
    apb_write(ADDR_COMMAND, 32'h0000_FF00, 1'b1);
    wait_done("bist", OP_BIST);
    expect_read(ADDR_BIST_RESULT, 32'h8000_0000, "BIST_RESULT clean");

    force u_dut.u_mem3.u_rank.rdata[5] = 1'b1;
    apb_write(ADDR_COMMAND, 32'h0000_0003, 1'b0);
    wait_done("bist", OP_BIST);
    release u_dut.u_mem3.u_rank.rdata[5];
    expect_read(ADDR_BIST_RESULT, 32'h8000_0000 | (32'd1 << 11), "BIST_RESULT with fault");

    // BIST leaves the banks undefined
    apb_write(ADDR_COMMAND, 32'h0000_FF00, 1'b0);
    wait_done("init", OP_INIT);

    // Core reset alone in mid-scatter: the command is abandoned and refused meanwhile
    destinations = {};
    for (int k = 0; k < 300; k++)
      destinations.push_back(k * 7);
    add_source(0, 0, 0.5, destinations);
    apb_write(ADDR_COMMAND, 32'h0000_0101, 1'b0);
    wait (edge_ready[0]);
    repeat (20) @(posedge clk);
    rst_n = 1'b0;
    #0.1;
    check(edge_ready == 8'd0, "edge_ready live in core reset");
    repeat (3) @(posedge pclk);
    expect_read(ADDR_STATUS, 32'h0000_0006, "STATUS in core reset");
    apb_write(ADDR_COMMAND, 32'h0000_FF00, 1'b1);
    #80;
    rst_n = 1'b1;
    lane_words[0].delete();
    repeat (5) @(posedge pclk);
    expect_read(ADDR_STATUS, 32'h0000_0004, "STATUS after core reset");
    expect_read(ADDR_IRQ_STATUS, 32'd0, "IRQ_STATUS after core reset");
    check(edge_ready == 8'd0, "edge_ready after core reset");
    apb_write(ADDR_COMMAND, 32'h0000_FF00, 1'b0);
    wait_done("init", OP_INIT);

    // Core reset alone in mid-apply, with result words held at the port
    hold_results = 1'b1;
    apb_write(ADDR_COMMAND, 32'h0000_0102, 1'b0);
    wait (result_valid[0]);
    repeat (20) @(posedge clk);
    rst_n = 1'b0;
    #0.1;
    check(result_valid == 8'd0, "result_valid live in core reset");
    #80;
    rst_n = 1'b1;
    hold_results = 1'b0;
    repeat (5) @(posedge pclk);
    expect_read(ADDR_STATUS, 32'h0000_0008, "STATUS after core reset in apply");
    expect_read(ADDR_IRQ_STATUS, 32'd0, "IRQ_STATUS after core reset in apply");
    apb_write(ADDR_COMMAND, 32'h0000_FF00, 1'b0);
    wait_done("init", OP_INIT);

    // APB reset alone in mid-BIST: busy is held until the core is idle
    apb_write(ADDR_COMMAND, 32'h0000_0003, 1'b0);
    repeat (200) @(posedge clk);
    presetn = 1'b0;
    #0.1;
    check(pready == 1'b0, "pready live in APB reset");
    #40;
    presetn = 1'b1;
    expect_read(ADDR_STATUS, 32'h0000_0001, "STATUS after APB reset in BIST");
    apb_write(ADDR_COMMAND, 32'h0000_FF00, 1'b1);
    apb_write(ADDR_IRQ_ENABLE, 32'd1, 1'b0);
    wait_done("bist after APB reset", OP_INIT);
    expect_read(ADDR_BIST_RESULT, 32'h8000_0000, "BIST_RESULT after APB reset");

    // APB reset alone with the core idle: a command in the first cycle is taken
    presetn = 1'b0;
    #40;
    presetn = 1'b1;
    apb_write(ADDR_COMMAND, 32'h0000_FF00, 1'b0);
    apb_write(ADDR_IRQ_ENABLE, 32'd1, 1'b0);
    wait_done("init", OP_INIT);

    if (errors == 0)
      $display("engine_smoke_tb: PASS");
    else
      $display("engine_smoke_tb: FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    #2000000;
    $display("ERROR: time-out");
    $display("engine_smoke_tb: FAIL (time-out)");
    $finish;
  end

endmodule
