// ====================================================================
// sim.f
// Testbench source files, package first
// ====================================================================
tb/iseo_tcn_tb_pkg.sv
tb/iseo_tcn_tb.sv
