`verilator_config

// Testbench code uses blocking updates, int arithmetic and shadowed names freely.
lint_off -rule BLKSEQ -file "*/tb/*"
lint_off -rule DECLFILENAME -file "*/tb/*"
lint_off -rule VARHIDDEN -file "*/tb/*"
lint_off -rule UNUSEDSIGNAL -file "*/tb/*"
lint_off -rule UNUSEDPARAM -file "*/tb/*"
lint_off -rule WIDTHEXPAND -file "*/tb/*"
lint_off -rule WIDTHTRUNC -file "*/tb/*"
lint_off -rule PROCASSINIT -file "*/tb/*"
lint_off -rule UNDRIVEN -file "*/tb/*"
lint_off -rule SELRANGE -file "*/tb/*"
lint_off -rule ZERODLY -file "*/tb/*"

// The engine bench samples rst_n in its synchronous monitors as well.
lint_off -rule SYNCASYNCNET -file "*/tb/engine/tb_engine.sv"

// The host bench times CS# edges as well.
lint_off -rule SYNCASYNCNET -file "*/tb/host/tb_host.sv"
