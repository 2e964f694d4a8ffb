// ============================================================================
// lint.vlt : lint waivers for the top's unit builds
// ============================================================================
`verilator_config

// Common package: each module uses only some of its sizes
lint_off -rule UNUSEDPARAM -file "*rtl/tpe_pkg.sv"

// Slice stand-in reads only the fields it echoes
lint_off -rule UNUSEDSIGNAL -file "*tests/unit/top/tpe_slice.sv"
