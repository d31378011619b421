`verilator_config
// vendor black boxes
lint_off -file "*/ecp5/cells_bb.v"
lint_off -file "*/flow/ecp5_cells.v"
