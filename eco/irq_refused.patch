Release 1.3.1: IRQ_STATUS.refused and IRQ_ENABLE[1], set by a refused COMMAND write,
with the register model and the engine testbench checks. Applied by flow/eco_source.mk
to a copy of the release 1.3 sources.

diff --git a/model/gas_model.py b/model/gas_model.py
index 9ffe120..4db239f 100644
--- a/model/gas_model.py
+++ b/model/gas_model.py
@@ -294,6 +294,95 @@ class Engine:
         return self.ranks[tile][index]
 
 
+# ----------------------------------------------------------------------------
+# Interrupt registers
+# ----------------------------------------------------------------------------
+IRQ_DONE = 1 << 0
+IRQ_REFUSED = 1 << 1
+
+
+def command_accepted(op, mask, busy, core_reset):
+    """Whether a COMMAND write is accepted (interface specification, section 4.1)."""
+    return not busy and not core_reset and (op == OP_BIST or mask != 0)
+
+
+class Interrupts:
+    """IRQ_STATUS, IRQ_ENABLE and irq as the APB side holds them.
+
+    A core reset alone leaves them as they are, and an APB reset clears them.
+    Refused writes to other registers change nothing here.
+    """
+
+    def __init__(self):
+        self.apb_reset()
+
+    def apb_reset(self):
+        self.status = 0
+        self.enable = 0
+
+    def command(self, op, mask, busy, core_reset):
+        accepted = command_accepted(op, mask, busy, core_reset)
+        if not accepted:
+            self.status |= IRQ_REFUSED
+        return accepted
+
+    def completion(self):
+        self.status |= IRQ_DONE
+
+    def write_status(self, data):
+        self.status &= ~data
+
+    def write_enable(self, data):
+        self.enable = data & (IRQ_DONE | IRQ_REFUSED)
+
+    def irq(self):
+        return bool(self.status & self.enable)
+
+
+# Register sequences worked by hand from the interface specification, section
+# 4: each step gives the event and IRQ_STATUS and irq after it. A command is
+# (op, mask, busy, core_reset).
+INTERRUPT_HAND_CASES = [
+    ("enable", IRQ_DONE, 0, False),
+    ("command", (OP_INIT, 0x00, False, False), IRQ_REFUSED, False),
+    ("enable", IRQ_DONE | IRQ_REFUSED, IRQ_REFUSED, True),
+    ("status", 0, IRQ_REFUSED, True),
+    ("status", IRQ_DONE, IRQ_REFUSED, True),
+    ("status", IRQ_REFUSED, 0, False),
+    ("command", (OP_BIST, 0x00, False, False), 0, False),
+    ("completion", None, IRQ_DONE, True),
+    ("command", (OP_SCATTER, 0xFF, True, False), IRQ_DONE | IRQ_REFUSED, True),
+    ("enable", IRQ_REFUSED, IRQ_DONE | IRQ_REFUSED, True),
+    ("status", IRQ_REFUSED, IRQ_DONE, False),
+    ("command", (OP_BIST, 0xFF, True, False), IRQ_DONE | IRQ_REFUSED, True),
+    ("status", IRQ_DONE | IRQ_REFUSED, 0, False),
+    ("command", (OP_APPLY, 0x01, False, True), IRQ_REFUSED, True),
+    ("core_reset", None, IRQ_REFUSED, True),
+    ("apb_reset", None, 0, False),
+]
+
+
+def check_interrupts():
+    """Raise if the register model disagrees with any hand sequence."""
+    registers = Interrupts()
+    for step, (event, argument, status, irq) in enumerate(INTERRUPT_HAND_CASES):
+        if event == "enable":
+            registers.write_enable(argument)
+        elif event == "status":
+            registers.write_status(argument)
+        elif event == "command":
+            registers.command(*argument)
+        elif event == "completion":
+            registers.completion()
+        elif event == "apb_reset":
+            registers.apb_reset()
+        elif event != "core_reset":
+            raise ValueError("unknown event %s" % event)
+        if registers.status != status or registers.irq() != irq:
+            raise AssertionError("interrupt step %d (%s): IRQ_STATUS %d, irq %d, expected %d and %d" %
+                                 (step, event, registers.status, registers.irq(), status, irq))
+
+
 # ----------------------------------------------------------------------------
 # Arithmetic hand cases
 # ----------------------------------------------------------------------------
diff --git a/model/gen_cases.py b/model/gen_cases.py
index 5d58bf5..e91cddc 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -364,6 +364,7 @@ RUNS = [workload, exact_one_tile, representable, backpressure, uneven, reset_cor
 
 def main():
     gm.check_fp32()
+    gm.check_interrupts()
     for number, run in enumerate(RUNS):
         case = Case(run.__name__, SEED + number)
         run(case)
diff --git a/rtl/top/gas_apb_regs.sv b/rtl/top/gas_apb_regs.sv
index 40ef986..8b873c9 100644
--- a/rtl/top/gas_apb_regs.sv
+++ b/rtl/top/gas_apb_regs.sv
@@ -75,6 +75,10 @@ module gas_apb_regs
   logic        done_next;
   logic        irq_enable_q;
   logic        irq_enable_next;
+  logic        command_refused_q;
+  logic        command_refused_next;
+  logic        refused_enable_q;
+  logic        refused_enable_next;
   logic        irq_q;
   logic [31:0] init_rank_q;
   logic [31:0] teleport_q;
@@ -179,17 +183,31 @@ module gas_apb_regs
     irq_enable_next = irq_enable_q;
     if (write_accept && word == WORD_IRQ_ENABLE)
       irq_enable_next = pwdata[0];
+
+    command_refused_next = command_refused_q;
+    if (write_accept && word == WORD_IRQ_STATUS && pwdata[1])
+      command_refused_next = 1'b0;
+    if (write_access && refused_q && word == WORD_COMMAND)
+      command_refused_next = 1'b1;
+
+    refused_enable_next = refused_enable_q;
+    if (write_accept && word == WORD_IRQ_ENABLE)
+      refused_enable_next = pwdata[1];
   end
 
   always_ff @(posedge pclk) begin
     if (!rst_n) begin
-      done_q       <= 1'b0;
-      irq_enable_q <= 1'b0;
-      irq_q        <= 1'b0;
+      done_q            <= 1'b0;
+      irq_enable_q      <= 1'b0;
+      command_refused_q <= 1'b0;
+      refused_enable_q  <= 1'b0;
+      irq_q             <= 1'b0;
     end else begin
-      done_q       <= done_next;
-      irq_enable_q <= irq_enable_next;
-      irq_q        <= done_next & irq_enable_next;
+      done_q            <= done_next;
+      irq_enable_q      <= irq_enable_next;
+      command_refused_q <= command_refused_next;
+      refused_enable_q  <= refused_enable_next;
+      irq_q             <= (done_next & irq_enable_next) | (command_refused_next & refused_enable_next);
     end
   end
 
@@ -242,8 +260,8 @@ module gas_apb_regs
     case (word)
       WORD_ID:          read_value = BLOCK_ID;
       WORD_STATUS:      read_value = {28'd0, last_op_q, core_reset, busy};
-      WORD_IRQ_STATUS:  read_value = {31'd0, done_q};
-      WORD_IRQ_ENABLE:  read_value = {31'd0, irq_enable_q};
+      WORD_IRQ_STATUS:  read_value = {30'd0, command_refused_q, done_q};
+      WORD_IRQ_ENABLE:  read_value = {30'd0, refused_enable_q, irq_enable_q};
       WORD_INIT_RANK:   read_value = init_rank_q;
       WORD_TELEPORT:    read_value = teleport_q;
       WORD_DAMPING:     read_value = damping_q;
diff --git a/tb/gas_engine_tb.sv b/tb/gas_engine_tb.sv
index 8e48c01..fcda5b7 100644
--- a/tb/gas_engine_tb.sv
+++ b/tb/gas_engine_tb.sv
@@ -964,6 +964,8 @@ module gas_engine_tb;
     check_reg(REG_ID, ID_VALUE, 32'hFFFF_FFFF, {what, ": ID"});
     check_reg(REG_IRQ_STATUS, 32'd0, 32'd1, {what, ": IRQ_STATUS reset"});
     check_reg(REG_IRQ_ENABLE, 32'd0, 32'd1, {what, ": IRQ_ENABLE reset"});
+    check_reg(REG_IRQ_STATUS, 32'd0, IRQ_REFUSED, {what, ": IRQ_STATUS.refused reset"});
+    check_reg(REG_IRQ_ENABLE, 32'd0, IRQ_REFUSED, {what, ": IRQ_ENABLE[1] reset"});
     check_reg(REG_INIT_RANK, 32'd0, 32'hFFFF_FFFF, {what, ": INIT_RANK reset"});
     check_reg(REG_TELEPORT, 32'd0, 32'hFFFF_FFFF, {what, ": TELEPORT reset"});
     check_reg(REG_DAMPING, 32'd0, 32'hFFFF_FFFF, {what, ": DAMPING reset"});
@@ -993,6 +995,72 @@ module gas_engine_tb;
     write_ok(REG_IRQ_ENABLE, 32'd1);
   endtask
 
+  // ---------------------------------------------------------------------------
+  // Refused commands and their interrupt
+  // ---------------------------------------------------------------------------
+  task automatic check_irq(input logic expected, input string what);
+    wait_pclk(2);
+    if (irq !== expected)
+      error($sformatf("%s: irq is %b, expected %b", what, irq, expected));
+  endtask
+
+  // irq comes from a register loaded with the new register values at the
+  // edge that ends the access phase, so it must show them through the next
+  // pclk cycle. It is sampled at the falling edge in that cycle, away from
+  // the rising edges at which the bench and the design both act.
+  logic  irq_next_armed    = 1'b0;
+  logic  irq_next_expected = 1'b0;
+  string irq_next_what     = "";
+
+  always @(negedge pclk) begin
+    if (irq_next_armed) begin
+      irq_next_armed = 1'b0;
+      if (irq !== irq_next_expected)
+        error($sformatf("%s: irq is %b in the first pclk cycle after the access, expected %b",
+                        irq_next_what, irq, irq_next_expected));
+    end
+  end
+
+  // Called in the time step at which the access ended, before any wait.
+  task automatic check_irq_next(input logic expected, input string what);
+    if ($realtime != apb_last_done)
+      error($sformatf("%s: irq check armed %0.3f ns after the access ended", what, $realtime - apb_last_done));
+    irq_next_expected = expected;
+    irq_next_what = what;
+    irq_next_armed = 1'b1;
+  endtask
+
+  // Enables both interrupt sources and refuses a command, so that irq is 1
+  // from IRQ_STATUS.refused alone before a reset.
+  task automatic raise_refused_irq(input string what);
+    write_ok(REG_IRQ_ENABLE, IRQ_DONE | IRQ_REFUSED);
+    write_refused(REG_COMMAND, {16'd0, 8'h00, 6'd0, OP_SCATTER}, "with a zero tile mask");
+    check_irq_next(1'b1, {what, ": refused COMMAND with IRQ_ENABLE 3"});
+    check_reg(REG_IRQ_STATUS, IRQ_REFUSED, IRQ_DONE | IRQ_REFUSED, {what, ": IRQ_STATUS"});
+    check_irq(1'b1, {what, ": refused and enabled"});
+  endtask
+
+  // One refused COMMAND write, alone, must set IRQ_STATUS.refused.
+  task automatic refusal_sets_flag(input logic [1:0] op, input logic [7:0] mask, input string why);
+    write_ok(REG_IRQ_STATUS, IRQ_REFUSED);
+    check_reg(REG_IRQ_STATUS, 32'd0, IRQ_REFUSED, $sformatf("IRQ_STATUS.refused cleared before op %0d %s", op, why));
+    write_refused(REG_COMMAND, {16'd0, mask, 6'd0, op}, why);
+    check_reg(REG_IRQ_STATUS, IRQ_REFUSED, IRQ_REFUSED, $sformatf("IRQ_STATUS.refused after op %0d refused %s", op, why));
+  endtask
+
+  // Refused writes to other registers and a read of COMMAND leave it alone.
+  task automatic other_refusals_keep_flag(input string why);
+    logic [31:0] data;
+    write_ok(REG_IRQ_STATUS, IRQ_REFUSED);
+    write_refused(REG_INIT_RANK, 32'h1111_1111, why);
+    write_refused(REG_TELEPORT, 32'h2222_2222, why);
+    write_refused(REG_DAMPING, 32'h3333_3333, why);
+    write_refused(REG_STATUS, 32'hFFFF_FFFF, "to STATUS");
+    write_refused(12'h030, 32'hFFFF_FFFF, "to an unmapped address");
+    read_reg(REG_COMMAND, data);
+    check_reg(REG_IRQ_STATUS, 32'd0, IRQ_REFUSED, {"IRQ_STATUS.refused after refused writes to other registers ", why});
+  endtask
+
   // ---------------------------------------------------------------------------
   // Runs
   // ---------------------------------------------------------------------------
@@ -1085,6 +1153,7 @@ module gas_engine_tb;
     write_ok(REG_TELEPORT, 32'h3FC0_0000);
     write_ok(REG_DAMPING, 32'h3F00_0000);
     run_init(1);
+    check_reg(REG_IRQ_STATUS, 32'd0, IRQ_REFUSED, "IRQ_STATUS.refused before the core resets");
 
     // rst_n in mid-scatter; the next stream is offered from the first cycle after it rises
     offer_lanes(2, 8'hFF, 0);
@@ -1108,6 +1177,8 @@ module gas_engine_tb;
     check_after_core_reset("reset in scatter");
     check_reg(REG_TELEPORT, 32'h3FC0_0000, 32'hFFFF_FFFF, "TELEPORT kept over the core reset");
     check_reg(REG_DAMPING, 32'h3F00_0000, 32'hFFFF_FFFF, "DAMPING kept over the core reset");
+    check_reg(REG_IRQ_STATUS, IRQ_REFUSED, IRQ_REFUSED, "IRQ_STATUS.refused after a COMMAND refused in core reset");
+    write_ok(REG_IRQ_STATUS, IRQ_REFUSED);
     start_scatter(4);
     finish_scatter(4, "scatter after the core reset");
 
@@ -1201,6 +1272,28 @@ module gas_engine_tb;
     run_init(6);
     run_scatter(7, 0, "scatter after the resets");
     run_apply(8, 100, "apply after the resets");
+
+    // rst_n alone keeps IRQ_STATUS.refused, IRQ_ENABLE and irq
+    raise_refused_irq("before a core reset");
+    begin
+      realtime fall = $realtime;
+      logic    fell = 1'b0;
+      schedule_core_reset(fall, -1);
+      #0.002;
+      while ($realtime < fall + core_reset_ns + 4.0 * PCLK_PERIOD) begin
+        @(posedge pclk);
+        fell = fell | (irq !== 1'b1);
+      end
+      if (fell)
+        error("irq fell in a core reset alone");
+      wait_core_ready(fall + core_reset_ns);
+    end
+    check_reg(REG_IRQ_STATUS, IRQ_REFUSED, IRQ_DONE | IRQ_REFUSED, "IRQ_STATUS kept over a core reset");
+    check_reg(REG_IRQ_ENABLE, IRQ_DONE | IRQ_REFUSED, IRQ_DONE | IRQ_REFUSED, "IRQ_ENABLE kept over a core reset");
+    write_ok(REG_IRQ_STATUS, IRQ_REFUSED);
+    check_irq_next(1'b0, "IRQ_STATUS.refused cleared after a core reset");
+    check_irq(1'b0, "IRQ_STATUS.refused cleared after a core reset");
+    write_ok(REG_IRQ_ENABLE, IRQ_DONE);
   endtask
 
   task automatic test_reset_apb();
@@ -1213,6 +1306,7 @@ module gas_engine_tb;
 
     power_on();
     run_init(1);
+    raise_refused_irq("before the APB reset in scatter");
 
     // presetn in mid-scatter and in mid-apply; the core carries on
     offer_lanes(2, 8'hFF, 0);
@@ -1220,6 +1314,8 @@ module gas_engine_tb;
     while (lane_edges_moved[0] < 300)
       @(posedge clk);
     apb_reset_in_command("APB reset in scatter");
+    check_reg(REG_IRQ_STATUS, IRQ_REFUSED, IRQ_REFUSED, "IRQ_STATUS.refused after a COMMAND refused while busy after the APB reset");
+    write_ok(REG_IRQ_STATUS, IRQ_REFUSED);
     finish_scatter(2, "scatter across an APB reset");
     start_apply(3, 100);
     while (result_count[0] < 16)
@@ -1353,6 +1449,7 @@ module gas_engine_tb;
   task automatic test_reset_both();
     power_on();
     run_init(0);
+    raise_refused_irq("before both resets in scatter");
     offer_lanes(1, 8'hFF, 30);
     start_scatter(1);
     both_resets(1'b0);
@@ -1361,6 +1458,7 @@ module gas_engine_tb;
     run_apply(4, 100, "apply after both resets");
     run_init(5);
     run_scatter(6, 30, "scatter before both resets in apply");
+    raise_refused_irq("before both resets in apply");
     start_apply(7, 50);
     both_resets(1'b1);
     run_init(8);
@@ -1435,10 +1533,20 @@ module gas_engine_tb;
     wait_pclk(20);
     check_reg(REG_STATUS, 32'd0, 32'h0000_000F, "STATUS after zero-mask commands");
     check_reg(REG_IRQ_STATUS, 32'd0, 32'd1, "no done after zero-mask commands");
+    for (int op = 0; op < 3; op++)
+      refusal_sets_flag(2'(op), 8'h00, "with a zero tile mask");
+    check_irq(1'b0, "IRQ_STATUS.refused set with IRQ_ENABLE[1] 0");
+    write_ok(REG_IRQ_STATUS, IRQ_REFUSED);
+    check_reg(REG_IRQ_STATUS, 32'd0, IRQ_DONE | IRQ_REFUSED, "IRQ_STATUS after writing 1 to refused");
 
     // BIST, whose mask is ignored
     issue_ok(OP_BIST, 8'h00);
+    check_reg(REG_IRQ_STATUS, 32'd0, IRQ_REFUSED, "IRQ_STATUS.refused after an accepted BIST");
     refuse_while_busy(OP_BIST, "BIST");
+    for (int op = 0; op < 4; op++)
+      refusal_sets_flag(2'(op), 8'hFF, "during BIST");
+    other_refusals_keep_flag("during BIST");
+    check_reg(REG_STATUS, {28'd0, OP_BIST, 2'b01}, 32'h0000_000F, "STATUS after the refusals in BIST");
     wait_irq(30000.0, "BIST");
     retire("BIST");
     check_reg(REG_BIST_RESULT, 32'h8000_0000, 32'h80FF_FFFF, "BIST_RESULT");
@@ -1455,7 +1563,14 @@ module gas_engine_tb;
     // scatter of tiles 1, 3, 4 and 6; the other lanes offer an end word that must wait
     offer_lanes(1, ~mask, 0);
     start_scatter(1);
+    check_reg(REG_IRQ_STATUS, IRQ_REFUSED, IRQ_REFUSED, "IRQ_STATUS.refused kept from the refusals in init");
+    write_ok(REG_IRQ_STATUS, IRQ_REFUSED);
+    check_reg(REG_IRQ_STATUS, 32'd0, IRQ_REFUSED, "IRQ_STATUS.refused cleared in scatter");
     refuse_while_busy(OP_SCATTER, "scatter");
+    for (int op = 0; op < 4; op++)
+      refusal_sets_flag(2'(op), 8'hFF, "during scatter");
+    other_refusals_keep_flag("during scatter");
+    check_reg(REG_STATUS, {28'd0, OP_SCATTER, 2'b01}, 32'h0000_000F, "STATUS after the refusals in scatter");
     offer_lanes(1, mask, 0);
     finish_scatter(1, "scatter of four tiles");
     for (int t = 0; t < 8; t++)
@@ -1481,15 +1596,82 @@ module gas_engine_tb;
     write_ok(REG_IRQ_STATUS, 32'd0);
     check_reg(REG_IRQ_STATUS, 32'd1, 32'd1, "IRQ_STATUS after writing 0");
     write_ok(REG_IRQ_ENABLE, 32'd1);
+    check_irq_next(1'b1, "done with IRQ_ENABLE set to 1");
     wait_pclk(2);
     if (irq !== 1'b1)
       error("irq is 0 with done and IRQ_ENABLE both 1");
     write_ok(REG_IRQ_STATUS, 32'd1);
+    check_irq_next(1'b0, "done cleared with IRQ_ENABLE 1");
     wait_pclk(2);
     if (irq !== 1'b0)
       error("irq is 1 after IRQ_STATUS was cleared");
     check_reg(REG_IRQ_STATUS, 32'd0, 32'd1, "IRQ_STATUS after writing 1");
     check_reg(REG_IRQ_ENABLE, 32'd1, 32'd1, "IRQ_ENABLE kept");
+
+    // IRQ_STATUS.refused, set in apply, and IRQ_ENABLE[1]
+    check_reg(REG_IRQ_STATUS, IRQ_REFUSED, IRQ_DONE | IRQ_REFUSED, "IRQ_STATUS.refused kept over the clears of done");
+    write_ok(REG_IRQ_STATUS, 32'd0);
+    check_reg(REG_IRQ_STATUS, IRQ_REFUSED, IRQ_DONE | IRQ_REFUSED, "IRQ_STATUS.refused after writing 0");
+    check_irq(1'b0, "refused with IRQ_ENABLE 1");
+    write_ok(REG_IRQ_ENABLE, IRQ_REFUSED);
+    check_irq_next(1'b1, "refused with IRQ_ENABLE set to 2");
+    check_reg(REG_IRQ_ENABLE, IRQ_REFUSED, IRQ_DONE | IRQ_REFUSED, "IRQ_ENABLE with bit 1 alone");
+    check_irq(1'b1, "refused with IRQ_ENABLE 2");
+    write_ok(REG_IRQ_STATUS, IRQ_DONE);
+    check_irq_next(1'b1, "refused after writing 1 to done");
+    check_irq(1'b1, "refused after writing 1 to done");
+    write_ok(REG_IRQ_STATUS, IRQ_REFUSED);
+    check_irq_next(1'b0, "refused cleared with IRQ_ENABLE 2");
+    check_reg(REG_IRQ_STATUS, 32'd0, IRQ_DONE | IRQ_REFUSED, "IRQ_STATUS after writing 1 to refused");
+    check_irq(1'b0, "refused cleared with IRQ_ENABLE 2");
+
+    // both sources
+    write_ok(REG_IRQ_ENABLE, IRQ_DONE | IRQ_REFUSED);
+    check_irq_next(1'b0, "IRQ_ENABLE set to 3 with IRQ_STATUS 0");
+    check_reg(REG_IRQ_ENABLE, IRQ_DONE | IRQ_REFUSED, IRQ_DONE | IRQ_REFUSED, "IRQ_ENABLE with both bits");
+    issue_ok(OP_INIT, 8'hFF);
+    do
+      read_reg(REG_STATUS, data);
+    while (data[0]);
+    check_reg(REG_IRQ_STATUS, IRQ_DONE, IRQ_DONE | IRQ_REFUSED, "done alone after an accepted init");
+    check_irq(1'b1, "done with IRQ_ENABLE 3");
+    write_ok(REG_IRQ_ENABLE, IRQ_REFUSED);
+    check_irq_next(1'b0, "done with IRQ_ENABLE set to 2");
+    check_irq(1'b0, "done with IRQ_ENABLE 2");
+    write_refused(REG_COMMAND, {16'd0, 8'h00, 6'd0, OP_APPLY}, "with a zero tile mask");
+    check_irq_next(1'b1, "refused COMMAND with IRQ_ENABLE 2");
+    check_reg(REG_IRQ_STATUS, IRQ_DONE | IRQ_REFUSED, IRQ_DONE | IRQ_REFUSED, "done and refused");
+    check_irq(1'b1, "done and refused with IRQ_ENABLE 2");
+
+    // reads ignore pwdata
+    apb(1'b0, REG_IRQ_STATUS, 32'hFFFF_FFFF, data, refused);
+    apb(1'b0, REG_IRQ_ENABLE, 32'hFFFF_FFFD, data, refused);
+    check_reg(REG_IRQ_STATUS, IRQ_DONE | IRQ_REFUSED, IRQ_DONE | IRQ_REFUSED, "IRQ_STATUS after a read with pwdata all ones");
+    check_reg(REG_IRQ_ENABLE, IRQ_REFUSED, IRQ_DONE | IRQ_REFUSED, "IRQ_ENABLE after a read with pwdata[1] 0");
+
+    write_ok(REG_IRQ_ENABLE, IRQ_DONE);
+    check_irq_next(1'b1, "done and refused with IRQ_ENABLE set to 1");
+    check_irq(1'b1, "done and refused with IRQ_ENABLE 1");
+    write_ok(REG_IRQ_STATUS, IRQ_DONE);
+    check_irq_next(1'b0, "refused with IRQ_ENABLE 1 after done was cleared");
+    check_irq(1'b0, "refused with IRQ_ENABLE 1 after done was cleared");
+    write_ok(REG_IRQ_ENABLE, IRQ_DONE | IRQ_REFUSED);
+    check_irq_next(1'b1, "refused with IRQ_ENABLE set to 3");
+    check_irq(1'b1, "refused with IRQ_ENABLE 3");
+
+    // IRQ_ENABLE[1] cleared and set again with refused alone
+    write_ok(REG_IRQ_ENABLE, IRQ_DONE);
+    check_irq_next(1'b0, "refused with IRQ_ENABLE set from 3 to 1");
+    check_irq(1'b0, "refused with IRQ_ENABLE 1");
+    write_ok(REG_IRQ_ENABLE, IRQ_DONE | IRQ_REFUSED);
+    check_irq_next(1'b1, "refused with IRQ_ENABLE set from 1 to 3");
+    check_irq(1'b1, "refused with IRQ_ENABLE 3 again");
+
+    write_ok(REG_IRQ_STATUS, IRQ_DONE | IRQ_REFUSED);
+    check_irq_next(1'b0, "both cleared with IRQ_ENABLE 3");
+    check_irq(1'b0, "both cleared with IRQ_ENABLE 3");
+    check_reg(REG_IRQ_STATUS, 32'd0, IRQ_DONE | IRQ_REFUSED, "IRQ_STATUS after writing 3");
+    write_ok(REG_IRQ_ENABLE, IRQ_DONE);
   endtask
 
   task automatic test_bist();
diff --git a/tb/gas_tb_pkg.sv b/tb/gas_tb_pkg.sv
index 0eb639d..d76a8fe 100644
--- a/tb/gas_tb_pkg.sv
+++ b/tb/gas_tb_pkg.sv
@@ -20,6 +20,9 @@ package gas_tb_pkg;
 
   localparam logic [31:0] ID_VALUE = 32'h47A5_0001;
 
+  localparam logic [31:0] IRQ_DONE    = 32'h0000_0001;
+  localparam logic [31:0] IRQ_REFUSED = 32'h0000_0002;
+
   localparam logic [1:0] OP_INIT    = 2'd0;
   localparam logic [1:0] OP_SCATTER = 2'd1;
   localparam logic [1:0] OP_APPLY   = 2'd2;
