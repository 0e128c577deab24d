`verilator_config
// SRAM behavioural models of the PDK are not lint clean
lint_off -file "*RM_IHPSG13_*"
