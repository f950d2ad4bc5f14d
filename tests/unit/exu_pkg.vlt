`verilator_config
lint_off -rule UNUSEDPARAM -file "*exu_pkg.sv"
