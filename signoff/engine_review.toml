# ----------------------------------------------------------------------------
# engine_review.toml : mutant draw over the register block and top
# ----------------------------------------------------------------------------
# The engine's configuration with every submodule of the top but the APB
# register block held free of mutants, so that the draw falls on the
# register block and the top's own logic. Run for the mutants check alone,
# as a review: the release draw over all modules stays that of engine.toml.
include = "signoff/engine.toml"

[[mutants.keep]]
module = "gas_tile"
reason = "review of the APB register block and the top's own logic"

[[mutants.keep]]
module = "gas_xbar"
reason = "review of the APB register block and the top's own logic"

[[mutants.keep]]
module = "gas_tile_memories"
reason = "review of the APB register block and the top's own logic"

[[mutants.keep]]
module = "gas_stream_reg"
reason = "review of the APB register block and the top's own logic"

[[mutants.keep]]
module = "gas_phase_ctrl"
reason = "review of the APB register block and the top's own logic"

[[mutants.keep]]
module = "gas_residual_sum"
reason = "review of the APB register block and the top's own logic"

[[mutants.keep]]
module = "gas_bist_ctrl"
reason = "review of the APB register block and the top's own logic"

[[mutants.keep]]
module = "gas_toggle_cdc"
reason = "review of the APB register block and the top's own logic"

[[mutants.keep]]
module = "gas_clock_gate"
reason = "review of the APB register block and the top's own logic"

[[mutants.keep]]
module = "gas_sync"
reason = "review of the APB register block and the top's own logic"

[[mutants.keep]]
module = "gas_reset_sync"
reason = "review of the APB register block and the top's own logic"
