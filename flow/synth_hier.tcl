# Synthesis that keeps the hierarchy, for the per-unit utilization table
# Run from the repository root: yosys -c flow/synth_hier.tcl
# SYNTH_OUT names the output folder (build/hier).
set out build/hier
if {[info exists ::env(SYNTH_OUT)]} { set out $::env(SYNTH_OUT) }
file mkdir $out
puts "synth_hier: reading flow/sources.f"

# Elaborate with every module kept
set cells [exec yosys-config --datdir]/ecp5/cells_bb.v
yosys read_slang -f flow/sources.f -v $cells -v flow/ecp5_blackboxes.v --empty-blackboxes --keep-hierarchy --top bivalve_top

# Map each module on its own
# A memory whose read address register lies in the parent module maps to LUT RAM here, where the
# flat synthesis would merge the register and use a block RAM.
yosys synth_ecp5 -nowidelut -noflatten -top bivalve_top
yosys tee -q -o $out/stat.txt stat
puts "synth_hier: wrote $out/stat.txt"
