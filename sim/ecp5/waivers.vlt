`verilator_config
// The primitive models keep every parameter and port of the real cells and use
// initial values and blocking timing code, which the rules for synthesizable RTL forbid.
lint_off -rule BLKSEQ -file "*sim/ecp5/*.v"
lint_off -rule PROCASSINIT -file "*sim/ecp5/*.v"
lint_off -rule UNUSEDPARAM -file "*sim/ecp5/*.v"
lint_off -rule UNUSEDSIGNAL -file "*sim/ecp5/*.v"
// The reset synchronizer starts asserted at configuration through its initial value.
lint_off -rule PROCASSINIT -file "*rtl/common/reset_sync.sv"
// The package also holds the frame constants that the testbenches use.
lint_off -rule UNUSEDPARAM -file "*rtl/common/bv_pkg.sv"
lint_off -rule WIDTHEXPAND -file "*sim/ecp5/DP16KD.v"
lint_off -rule WIDTHTRUNC -file "*sim/ecp5/DP16KD.v"
