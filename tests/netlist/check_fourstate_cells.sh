#!/usr/bin/env bash
# Four-state cell models against the yosys cell models
# usage: tests/netlist/check_fourstate_cells.sh [BUILD_DIR]
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/netlist
out=${1:-$root/build/fourstate_cells}
cells=$(yosys-config --datdir)/ecp5
mkdir -p "$out"

# write a sample of every register option and of random LUT and carry contents
echo "cells: writing the sample design"
python3 - "$out/sample.v" <<'EOF'
import itertools, random, sys
random.seed(7)
lines = ["module sample (input [7:0] clocks, input [63:0] data, output [1023:0] q);"]
out = 0

def pick():
    return f"data[{random.randrange(64)}]"

# registers
for index, (ce, clk, lsr, mode, regset, lsrmode) in enumerate(itertools.product(
        ["1", "0", "CE", "INV"], ["CLK", "INV"], ["LSR", "INV"], ["ASYNC", "LSR_OVER_CE"],
        ["RESET", "SET"], ["LSR", "PRLD"])):
    lines.append(f'  TRELLIS_FF #(.CEMUX("{ce}"), .CLKMUX("{clk}"), .LSRMUX("{lsr}"), .SRMODE("{mode}"), '
                 f'.REGSET("{regset}"), .LSRMODE("{lsrmode}")) ff{index} (.CLK(clocks[{index % 8}]), '
                 f'.LSR({pick()}), .CE({pick()}), .DI({pick()}), .M({pick()}), .Q(q[{out}]));')
    out += 1

# LUTs, with the constant and single-input contents among them
contents = [0x0000, 0xFFFF, 0xAAAA, 0x5555, 0xFF00, 0xF0F0, 0xCCCC, 0x8000, 0x0001, 0x6996]
contents += [random.randrange(1 << 16) for _ in range(310)]
for index, init in enumerate(contents):
    lines.append(f"  LUT4 #(.INIT(16'h{init:04x})) lut{index} (.A({pick()}), .B({pick()}), .C({pick()}), "
                 f".D({pick()}), .Z(q[{out}]));")
    out += 1

# carry chains of four cells
for chain in range(40):
    carry = pick()
    for link in range(4):
        inject = random.choice(["YES", "NO"]), random.choice(["YES", "NO"])
        name = f"carry{chain}_{link}"
        lines.append(f"  wire {name};")
        lines.append(f"  CCU2C #(.INIT0(16'h{random.randrange(1 << 16):04x}), .INIT1(16'h{random.randrange(1 << 16):04x}), "
                     f'.INJECT1_0("{inject[0]}"), .INJECT1_1("{inject[1]}")) cell{chain}_{link} (.CIN({carry}), '
                     f".A0({pick()}), .B0({pick()}), .C0({pick()}), .D0({pick()}), .A1({pick()}), .B1({pick()}), "
                     f".C1({pick()}), .D1({pick()}), .S0(q[{out}]), .S1(q[{out + 1}]), .COUT({name}));")
        out += 2
        carry = name
    lines.append(f"  assign q[{out}] = {carry};")
    out += 1
assert out <= 1024
lines.append(f"  assign q[1023:{out}] = '0;")
lines.append("endmodule")
open(sys.argv[1], "w").write("\n".join(lines) + "\n")
EOF

# convert it as the four-state run converts the netlist
echo "cells: converting with yosys"
yosys -q -l "$out/yosys.log" -p "read_verilog -lib $cells/cells_bb.v; read_verilog $out/sample.v; \
  hierarchy -top sample; techmap -map $here/fourstate_cells.v; simplemap; opt_expr -mux_bool -keepdc; opt_clean; \
  chtype -map TRELLIS_FF fourstate_ff; rename sample sample_converted; write_verilog -noattr $out/converted.v" || {
  echo "cells: FAIL, yosys could not convert the sample"; exit 1; }

# drive both with random 0, 1 and X values and compare every output after every step
cat > "$out/tb.v" <<'EOF'
`timescale 1ps/1ps
module cells_tb;
  reg  [7:0]    clocks = 8'h00;
  reg  [63:0]   data = 64'h0;
  wire [1023:0] reference, converted;
  integer step, bit_index, first, mismatches = 0;

  sample           model (.clocks(clocks), .data(data), .q(reference));
  sample_converted dut   (.clocks(clocks), .data(data), .q(converted));

  function automatic logic random_value(input integer unknown_in);
    integer draw;
    draw = $urandom_range(unknown_in - 1);
    random_value = (draw == 0) ? 1'bx : draw[0];
  endfunction

  initial begin
    for (step = 0; step < 4000; step = step + 1) begin
      for (bit_index = 0; bit_index < 64; bit_index = bit_index + 1)
        data[bit_index] = random_value(step < 2000 ? 9 : 1000);
      #1;
      for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1)
        clocks[bit_index] = random_value(step < 2000 ? 17 : 1000);
      #1;
      if (converted !== reference) begin
        mismatches = mismatches + 1;
        for (bit_index = 1023; bit_index >= 0; bit_index = bit_index - 1)
          if (converted[bit_index] !== reference[bit_index]) first = bit_index;
        if (mismatches <= 10)
          $display("cells: step %0d differs, output %0d is %b in the model and %b converted", step, first,
                   reference[first], converted[first]);
      end
    end
    if (mismatches == 0) $display("cells: PASS, 4000 steps with no difference on 1024 outputs");
    else $display("cells: FAIL, %0d steps differ", mismatches);
    $finish;
  end
endmodule
EOF

echo "cells: simulating the yosys models and the converted cells side by side"
iverilog -g2012 -o "$out/cells.vvp" -s cells_tb -I "$cells" "$cells/common_sim.vh" "$cells/ccu2c_sim.vh" \
  "$here/fourstate_ff.v" "$out/sample.v" "$out/converted.v" "$out/tb.v" > "$out/build.log" 2>&1 || {
  grep -v -i warning "$out/build.log" | head -n 20; echo "cells: FAIL, the check did not build"; exit 1; }
vvp -n "$out/cells.vvp" | tee "$out/sim.log"
grep -q '^cells: PASS' "$out/sim.log"
