# expect: data
# Read the lower half from DOB and the upper half from DOA, as nextpnr's PDPW16KD lowering orders them

s/TILE_WIDTH == 36 ? {port_b_out, port_a_out}/TILE_WIDTH == 36 ? {port_a_out, port_b_out}/
