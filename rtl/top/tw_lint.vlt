// ============================================================================
// tw_lint.vlt : lint waivers of the whole design
// ============================================================================
`verilator_config

// The package keeps the contract sizes that only the model and testbenches
// read, so some are unused in the RTL.
lint_off -rule UNUSEDPARAM -file "*rtl/common/tw_pkg.sv"

// The gray-code function's result variable and loop index shadow names of
// the enclosing scope. Each refers to its own scope only.
lint_off -rule VARHIDDEN -file "*rtl/common/tw_async_fifo.sv"

// Every domain reset is asserted asynchronously and released on its own
// clock, so a unit may use it with either style of flop.
lint_off -rule SYNCASYNCNET -file "*rtl/top/tw_top.sv" -match "*control_reset*"
lint_off -rule SYNCASYNCNET -file "*rtl/phasegen/tw_phasegen_chain.sv" -match "*context_unit__reset*"
