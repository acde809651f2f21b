`verilator_config
// the shared package is linted once with the whole design
lint_off -rule UNUSEDPARAM -file "*gnss_pkg.sv"
// vendor primitives are read as empty blackboxes
lint_off -file "*/yosys/ecp5/cells_bb.v"
