#!/usr/bin/env bash
# deliberate test bug: one XNOR2 of lane 0's FP32 adder in the partition's final
# netlist made an XOR2. The partition testbench on the netlist
# (scripts/part_gate_bench.sh) must fail. Sign-off's faults check runs this in a
# copy of the project and its build.
set -euo pipefail
netlist=build/wge_part/6_final.v
[ -f $netlist ] || { echo "gate_adder_xor: no $netlist" >&2; exit 1; }
# The first XNOR2 whose A pin is a net of lane 0's adder
line=$(grep -n -m 1 -E '^ XNOR2x[0-9p]+_ASAP7_75t_[A-Z]+ _[0-9]+_ \(\.A\(\\u_accumulate\.lane\[0\]\.u_add\.' $netlist | cut -d: -f1 || true)
[ -n "$line" ] || { echo "gate_adder_xor: no XNOR2 of lane 0's adder in $netlist" >&2; exit 1; }
sed -i "${line}s/^ XNOR2/ XOR2/" $netlist
echo "gate_adder_xor: line $line of $netlist: $(sed -n ${line}p $netlist)"
