# ----------------------------------------------------------------------------
# model.mk : build and check the Murphi protocol models
# ----------------------------------------------------------------------------
MODEL_DIR     := build/model
MODEL_TIMEOUT := 300
MODEL_CFLAGS  := -O2 -mcx16

# ----------------------------------------------------------------------------
# Configurations
# ----------------------------------------------------------------------------
# Each edit is a sed script applied to the model source. A run with an
# expected message must stop on exactly that error.
XBAR_THREE := s/^  NSRC *:.*/  NSRC          : 3;/;s/^  NDST *:.*/  NDST          : 1;/;s/^  NCHOICE *:.*/  NCHOICE       : 27;/;s/^  WAIT_CHECK *:.*/  WAIT_CHECK    : true;/;s/^  DRAIN_CHECK *:.*/  DRAIN_CHECK   : false;/;s/^  NSEQ *:.*/  NSEQ          : 1;/
XBAR_SKIPPED_FIRST := $(XBAR_THREE);s/^  SKIPPED_FIRST *:.*/  SKIPPED_FIRST : true;/
ACCUM_TWO_BANKS := s/^  NBANK *:.*/  NBANK      : 2;/;s/^  NROW *:.*/  NROW       : 1;/
ACCUM_NO_RULE := s/^  INDEX_RULE *:.*/  INDEX_RULE       : false;/
ACCUM_NO_RULE_DATA := $(ACCUM_NO_RULE);s/^  DISTANCE1_ASSERT *:.*/  DISTANCE1_ASSERT : false;/

# ----------------------------------------------------------------------------
# Mutants
# ----------------------------------------------------------------------------
# Each one breaks the modelled design so that one check must fire.
XBAR_M_RULE   := s/^  INDEX_RULE *:.*/  INDEX_RULE    : false;/
XBAR_M_SHIFT  := s/entry\[k\] := outq\[d\]\.fifo\[g\]\.entry\[k+1\];/entry[k] := outq[d].fifo[g].entry[k];/
XBAR_M_DROP   := s/      ni\[s\]\.count := ni\[s\]\.count + 1;/      ni[s].count := (ni[s].count = 0 ? 1 : ni[s].count);/
XBAR_M_READY  := s/(send\[s\] ? 1 : 0)) = 0;/(send[s] ? 1 : 0)) <= 1;/
XBAR_M_SHORT  := s/fifo\[t\]\.count < XBAR_DEPTH /fifo[t].count < XBAR_DEPTH - 1 /
XBAR_M_CREDIT := s/credit_ret\[t\]\[1\] := found \& g = t;/credit_ret[t][1] := found;/
XBAR_M_LEAK   := s/credit_ret\[t\]\[1\] := found \& g = t;/credit_ret[t][1] := found \& g = t \& t = 0;/
ACCUM_M_ROW   := s/      if same_row(h2\.idx, v) then/      if h2.idx = v then/
ACCUM_M_DIST4 := s/      if same_row(h2\.idx, v) then/      if h2.idx = sibling(v) then/
ACCUM_M_ORDER := s/      if same_row(\(h1\|a4\)\.idx, v) then/      if same_row(\1.idx, v) \& !(h2.valid \& same_row(h2.idx, v)) then/
ACCUM_M_OTHER := /row\[1 - half_of(h2\.idx)\] := h2\.other;/d
ACCUM_M_DIST1 := s/      if a4\.idx = sibling(a3\.idx) then/      if false then/
ACCUM_M_HALF  := s/^    mem\[a4\.idx\] := a4\.own;/    mem[sibling(a4.idx)] := a4.own;/
ACCUM_M_BANK  := $(ACCUM_TWO_BANKS);s/  return row_base(a) = row_base(b);/  return row_base(a) \/ (2 * NBANK) = row_base(b) \/ (2 * NBANK);/
ACCUM_M_DRAIN := s/^  empty(n0);/  n0 := a0;/;s/^    n1\.valid := true;/    n1.valid := c != NIDX;/

# ----------------------------------------------------------------------------
# One run: name, source, edit, threads, expected message
# ----------------------------------------------------------------------------
# A run without an expected message must end with no error. Expected errors
# run on one thread where that is fast enough, so that the search and its trace
# are repeatable.
define model_run
	@sed -e '$(3)' formal/$(2).m > $(MODEL_DIR)/$(1).m
	@if [ -n '$(3)' ] && cmp -s formal/$(2).m $(MODEL_DIR)/$(1).m; then \
	  echo "model $(1): FAIL, edit did not apply"; exit 1; fi
	@rumur --threads $(4) --deadlock-detection off --output $(MODEL_DIR)/$(1).c $(MODEL_DIR)/$(1).m
	@gcc $(MODEL_CFLAGS) -o $(MODEL_DIR)/$(1) $(MODEL_DIR)/$(1).c -lpthread 2> $(MODEL_DIR)/$(1).gcc.log
	@start=$$(date +%s); status=0; \
	timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/$(1) > $(MODEL_DIR)/$(1).log 2>&1 || status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	states=$$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' $(MODEL_DIR)/$(1).log); \
	if [ -z '$(5)' ]; then \
	  if [ $$status -eq 0 ] && grep -q 'No error found' $(MODEL_DIR)/$(1).log; then \
	    echo "model $(1): pass, $$states states, $$seconds s"; \
	  else \
	    echo "model $(1): FAIL (status $$status), see $(MODEL_DIR)/$(1).log"; exit 1; fi; \
	else \
	  if [ $$status -eq 1 ] && grep -qF '$(5)' $(MODEL_DIR)/$(1).log; then \
	    echo "model $(1): expected counterexample, $(5), $$states states, $$seconds s"; \
	  else \
	    echo "model $(1): FAIL, expected '$(5)' (status $$status), see $(MODEL_DIR)/$(1).log"; exit 1; fi; \
	fi
endef

# ----------------------------------------------------------------------------
# Target
# ----------------------------------------------------------------------------
# Every run sits in one recipe, so make -j never runs two verifiers at once
# and no more than 4 threads are used.
.PHONY: model
model:
	@command -v rumur > /dev/null || { echo "model: FAIL, rumur not found (apt package rumur)"; exit 1; }
	@command -v gcc > /dev/null || { echo "model: FAIL, gcc not found"; exit 1; }
	@mkdir -p $(MODEL_DIR)
	$(call model_run,xbar_link,xbar_link,,4,)
	$(call model_run,xbar_skipped_first,xbar_link,$(XBAR_SKIPPED_FIRST),4,)
	$(call model_run,xbar_three_sources,xbar_link,$(XBAR_THREE),4,FIFO head waited past the limit)
	$(call model_run,accum_pipe,accum_pipe,,4,)
	$(call model_run,accum_no_rule,accum_pipe,$(ACCUM_NO_RULE),1,same index at distance 1)
	$(call model_run,accum_no_rule_data,accum_pipe,$(ACCUM_NO_RULE_DATA),1,update lost or counted twice)
	$(call model_run,xbar_m_rule,xbar_link,$(XBAR_M_RULE),1,same index delivered in consecutive cycles)
	$(call model_run,xbar_m_shift,xbar_link,$(XBAR_M_SHIFT),1,update delivered out of order)
	$(call model_run,xbar_m_drop,xbar_link,$(XBAR_M_DROP),1,sent equals delivered plus in flight)
	$(call model_run,xbar_m_ready,xbar_link,$(XBAR_M_READY),1,update arrived at a full skid buffer)
	$(call model_run,xbar_m_short,xbar_link,$(XBAR_M_SHORT),1,update arrived at a full FIFO)
	$(call model_run,xbar_m_credit,xbar_link,$(XBAR_M_CREDIT),1,credit returned to a full counter)
	$(call model_run,xbar_m_leak,xbar_link,$(XBAR_M_LEAK),4,queues did not drain after the sources stopped)
	$(call model_run,accum_m_row,accum_pipe,$(ACCUM_M_ROW),1,poison value kept as other half)
	$(call model_run,accum_m_dist4,accum_pipe,$(ACCUM_M_DIST4),1,poison value selected as operand)
	$(call model_run,accum_m_order,accum_pipe,$(ACCUM_M_ORDER),1,update lost or counted twice)
	$(call model_run,accum_m_other,accum_pipe,$(ACCUM_M_OTHER),1,poison value kept as other half)
	$(call model_run,accum_m_dist1,accum_pipe,$(ACCUM_M_DIST1),1,update lost or counted twice)
	$(call model_run,accum_m_half,accum_pipe,$(ACCUM_M_HALF),1,bank sum equals updates accepted less those in flight)
	$(call model_run,accum_m_bank,accum_pipe,$(ACCUM_M_BANK),1,update lost or counted twice)
	$(call model_run,accum_m_drain,accum_pipe,$(ACCUM_M_DRAIN),1,pipeline did not drain)

# ----------------------------------------------------------------------------
# Equivalence proofs of surviving mutants
# ----------------------------------------------------------------------------
# Each job holds its proof and tasks that must find a counterexample, on a
# spoiled copy of the RTL or with a rule of the proof taken away. None of the
# proofs covers a 64-bit sum, but the new ones write their traces with z3 all
# the same. A task that is undecided at its job's timeout fails.
EQUAL_DIR     := build/equal
EQUAL_MUTANTS := $(EQUAL_DIR)/mutants

# Each edit is a sed script for one RTL file and must change it.
EQUAL_M8          := s/(sum0_ren || sum0_wen || sum1_ren/(1\x27b1 || sum0_wen || sum1_ren/
EQUAL_READ_LOST   := s/(sum0_ren || sum0_wen || sum1_ren/(sum0_wen || sum1_ren/
EQUAL_M17         := s/band_bist_mode_q\[b\]  <= 1.b0;/if (b == 0) band_bist_mode_q[b]  <= 1\x27b0;/
EQUAL_MODE_STUCK  := s/band_bist_mode_q\[b\]  <= bist_mode;/band_bist_mode_q[b]  <= 1\x27b1;/
EQUAL_READ_RESET  := s/      a0_read0 <= 1.b0;/      a0_read0 <= 1\x27b1;/
EQUAL_OTHER_FLIP  := s/: {a4_other, sum_q};/: {a4_other ^ 32\x27h0001_0000, sum_q};/
EQUAL_OTHER_STUCK := s/: {a4_other, sum_q};/: {a4_other \& ~32\x27h0008_0000, sum_q};/
EQUAL_OWN_FLIP    := s/: {a4_other, sum_q};/: {a4_other, sum_q ^ 32\x27h0001_0000};/
EQUAL_STAGE_ON    := s/in_valid | skid_nonempty | (|credit_return) | (|returned)/in_valid | skid_nonempty | 1\x27b1 | (|returned)/
EQUAL_RETURN_LOST := s/in_valid | skid_nonempty | (|credit_return) | (|returned)/in_valid | skid_nonempty | (|returned)/
EQUAL_LOAD_FREE   := s/  assign s0_load   = s0_free & (skid_valid | edge_move);/  assign s0_load   = s0_free;/
EQUAL_RANK_FREE   := $(EQUAL_LOAD_FREE);s/  assign rank_ce   = advance & s0_valid & s0_word.head;/  assign rank_ce   = advance \& s0_word.head;/
EQUAL_NO_VALID    := s/  assign edge_move  = edge_valid & ready_q;/  assign edge_move  = ready_q;/
EQUAL_VALID_HELD  := s/        band_bist_valid_q\[b\] <= 1.b0;/        if (b == 1) band_bist_valid_q[b] <= 1\x27b0;/
EQUAL_ADDR_HELD   := s/        band_bist_addr_q\[b\] <= 8.d0;/        if (b == 0) band_bist_addr_q[b] <= 8\x27d0;/
EQUAL_VALID_STUCK := s/        band_bist_valid_q\[b\] <= bist_valid;/        band_bist_valid_q[b] <= 1\x27b1;/
EQUAL_EDGE_OPEN   := s/      .enable      (edge_open_q\[t\] || edge_port_out_valid\[t\]/      .enable      (edge_open_q[t] || (t == 7) || edge_port_out_valid[t]/
EQUAL_EDGE_RESET  := s/|| !edge_port_ready\[t\] || !core_rst_n),/|| !edge_port_ready[t] || (!core_rst_n \&\& t != 0)),/
EQUAL_EDGE_READY  := s/|| !edge_port_ready\[t\] || !core_rst_n),/|| !core_rst_n),/
EQUAL_PORT2_COPY  := s/  gas_stream_reg u_edge_port2 (/  gas_stream_reg_control u_edge_port2 (/
EQUAL_PORT_GATE   := s/^module gas_stream_reg \#(/module gas_stream_reg_control \#(/;s/    .enable      (in_valid | main_valid | skid_valid | ~ready_q | ~rst_n),/    .enable      (in_valid | main_valid | skid_valid | ~ready_q),/

# One copy: name, source, edit
define equal_mutant
	@sed -e '$(3)' $(2) > $(EQUAL_MUTANTS)/$(1)
	@if cmp -s $(2) $(EQUAL_MUTANTS)/$(1); then \
	  echo "equal $(1): FAIL, edit did not apply"; exit 1; fi
endef

# One job: name, parallel tasks. A job given one task at a time runs its
# tasks in sequence, since sby otherwise starts every task at once.
define equal_run
	@start=$$(date +%s); status=0; \
	( cd formal/equal && sby -f -j $(2) $(if $(filter 1,$(2)),--sequential) --prefix ../../$(EQUAL_DIR)/$(1) $(1).sby ) \
	  > $(EQUAL_DIR)/$(1).log 2>&1 || status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	grep -E '\] DONE' $(EQUAL_DIR)/$(1).log | sed 's/^SBY [0-9:]* \[[./]*//'; \
	if [ $$status -eq 0 ]; then echo "equal $(1): pass, $$seconds s"; \
	else echo "equal $(1): FAIL (status $$status), see $(EQUAL_DIR)/$(1).log"; exit 1; fi
endef

# One job, one sby run for each task, with two engines racing: name, tasks.
# Each of band_reset's engines alone has left one task or another undecided
# after 1,800 s that the other settles in about 130 s.
define equal_tasks
	@start=$$(date +%s); status=0; rm -f $(EQUAL_DIR)/$(1).log; \
	for task in $(2); do \
	  ( cd formal/equal && sby -f -j 2 --prefix ../../$(EQUAL_DIR)/$(1) $(1).sby $$task ) \
	    >> $(EQUAL_DIR)/$(1).log 2>&1 || status=$$?; \
	done; \
	seconds=$$(( $$(date +%s) - start )); \
	grep -E '\] DONE' $(EQUAL_DIR)/$(1).log | sed 's/^SBY [0-9:]* \[[./]*//'; \
	if [ $$status -eq 0 ]; then echo "equal $(1): pass, $$seconds s"; \
	else echo "equal $(1): FAIL (status $$status), see $(EQUAL_DIR)/$(1).log"; exit 1; fi
endef

.PHONY: equal
equal:
	@command -v sby > /dev/null || { echo "equal: FAIL, sby not found"; exit 1; }
	@rm -rf $(EQUAL_DIR) && mkdir -p $(EQUAL_MUTANTS)
	$(call equal_mutant,memories_m8.sv,rtl/top/gas_tile_memories.sv,$(EQUAL_M8))
	$(call equal_mutant,memories_read_lost.sv,rtl/top/gas_tile_memories.sv,$(EQUAL_READ_LOST))
	$(call equal_mutant,engine_m17.sv,rtl/top/gas_engine.sv,$(EQUAL_M17))
	$(call equal_mutant,engine_mode_stuck.sv,rtl/top/gas_engine.sv,$(EQUAL_MODE_STUCK))
	$(call equal_mutant,accumulate_read_reset.sv,rtl/tile/gas_accumulate.sv,$(EQUAL_READ_RESET))
	$(call equal_mutant,accumulate_other_inverted.sv,rtl/tile/gas_accumulate.sv,$(EQUAL_OTHER_FLIP))
	$(call equal_mutant,accumulate_other_stuck.sv,rtl/tile/gas_accumulate.sv,$(EQUAL_OTHER_STUCK))
	$(call equal_mutant,accumulate_own_inverted.sv,rtl/tile/gas_accumulate.sv,$(EQUAL_OWN_FLIP))
	$(call equal_mutant,xbar_input_always_on.sv,rtl/xbar/gas_xbar_input.sv,$(EQUAL_STAGE_ON))
	$(call equal_mutant,xbar_input_return_dropped.sv,rtl/xbar/gas_xbar_input.sv,$(EQUAL_RETURN_LOST))
	$(call equal_mutant,scatter_load_free.sv,rtl/tile/gas_scatter.sv,$(EQUAL_LOAD_FREE))
	$(call equal_mutant,scatter_rank_unqualified.sv,rtl/tile/gas_scatter.sv,$(EQUAL_RANK_FREE))
	$(call equal_mutant,scatter_valid_ignored.sv,rtl/tile/gas_scatter.sv,$(EQUAL_NO_VALID))
	$(call equal_mutant,engine_valid_held.sv,rtl/top/gas_engine.sv,$(EQUAL_VALID_HELD))
	$(call equal_mutant,engine_addr_held.sv,rtl/top/gas_engine.sv,$(EQUAL_ADDR_HELD))
	$(call equal_mutant,engine_valid_stuck.sv,rtl/top/gas_engine.sv,$(EQUAL_VALID_STUCK))
	$(call equal_mutant,engine_edge_open.sv,rtl/top/gas_engine.sv,$(EQUAL_EDGE_OPEN))
	$(call equal_mutant,engine_edge_reset.sv,rtl/top/gas_engine.sv,$(EQUAL_EDGE_RESET))
	$(call equal_mutant,engine_edge_ready.sv,rtl/top/gas_engine.sv,$(EQUAL_EDGE_READY))
	$(call equal_mutant,engine_port_control.sv,rtl/top/gas_engine.sv,$(EQUAL_PORT2_COPY))
	$(call equal_mutant,stream_reg_control.sv,rtl/top/gas_stream_reg.sv,$(EQUAL_PORT_GATE))
	$(call equal_run,update_ready,1)
	$(call equal_run,sram_gate,1)
	$(call equal_run,tile_reset,1)
	$(call equal_run,bist_mode,3)
	$(call equal_run,write_word,1)
	$(call equal_run,xbar_stage,1)
	$(call equal_run,scatter_load,1)
	$(call equal_run,tile_edge_data,1)
	$(call equal_tasks,band_reset,valid_held addr_held valid_stuck)
	$(call equal_run,edge_port,1)
