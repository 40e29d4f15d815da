# Whole-design synthesis
# Run from the repository root: yosys -c flow/synth.tcl
# SYNTH_OUT names the output folder (build/synth), SOURCES the file list (flow/sources.f).
set out build/synth
if {[info exists ::env(SYNTH_OUT)]} { set out $::env(SYNTH_OUT) }
set sources flow/sources.f
if {[info exists ::env(SOURCES)]} { set sources $::env(SOURCES) }
file mkdir $out
puts "synth: reading $sources"

# Elaborate with the ECP5 primitives as black boxes
set cells [exec yosys-config --datdir]/ecp5/cells_bb.v
yosys read_slang -f $sources -v $cells -v flow/ecp5_blackboxes.v --empty-blackboxes --top bivalve_top

# Map to the ECP5 without wide LUT muxes
yosys synth_ecp5 -nowidelut -top bivalve_top

# Report and write the netlist
yosys tee -q -o $out/utilization.txt stat
yosys write_json $out/bivalve_top.json
puts "synth: wrote $out/bivalve_top.json"
