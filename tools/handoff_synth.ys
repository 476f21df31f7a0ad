# Generic synthesis of rbm

# Read the ECP5 primitives as empty boxes, so that one placed in the block is reported
# by name instead of stopping the elaboration. Nothing is mapped to them.
read_verilog -lib -I+/ecp5 +/ecp5/cells_sim.v +/ecp5/cells_bb.v
tee -q -o fpga_library.txt select -list =*

# elaborate with one module per wrapper instance
read_slang --keep-hierarchy --ignore-initial -f files.f --top rbm
hierarchy -check -top rbm
tee -q -o modules.txt select -list =A:src %m
proc
opt_clean

# record the wrappers' own memories, then make the wrappers boxes
memory -nomap
select cell_*
write_json -selected wrappers.json
blackbox
select -clear

# list latches and memories outside the wrappers
tee -q -o latches.txt select -list t:$dlatch t:$adlatch t:$dlatchsr t:$sr
tee -q -o memories.txt select -list t:$mem_v2

# map to generic gates
flatten
synth -top rbm -run coarse:fine
opt -fast -full
memory_map
opt -full
techmap
opt -fast
abc -g AND,NAND,OR,NOR,XOR,XNOR,MUX
opt_clean
hierarchy -purge_lib -top rbm
tee -q -o statistics.txt stat
write_json netlist.json
