`verilator_config
// the shared package declares constants that the core does not use
lint_off -rule UNUSEDPARAM -file "*/cac_pkg.sv"
// the log never holds ARB, so the core does not read the log space that the host unit offers
lint_off -rule UNUSEDSIGNAL -file "*/core.sv" -match "*'log_space'*"
// the unit modules carry no timescale, like the rest of the RTL, and only the primitives set one
lint_off -rule TIMESCALEMOD -file "*/core_statistics.sv"
lint_off -rule TIMESCALEMOD -file "*/core_scanner.sv"
lint_off -rule TIMESCALEMOD -file "*/core_admission.sv"
lint_off -rule TIMESCALEMOD -file "*/core_service.sv"
