`verilator_config

// A single unit uses only part of the shared package, so its other constants are unused there.
lint_off -rule UNUSEDPARAM -file "*rtl/mct_pkg.sv"
