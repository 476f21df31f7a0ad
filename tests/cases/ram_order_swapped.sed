# expect: data
# Carry the lower half of each 36-bit word on port B and the upper half on port A, both ways

s/assign data_in  = 36'(write_padded\[column\*TILE_WIDTH +: TILE_WIDTH\]);/assign data_in = TILE_WIDTH == 36 ? {write_padded[column*TILE_WIDTH +: 18], write_padded[column*TILE_WIDTH + 18 +: 18]} : 36'(write_padded[column*TILE_WIDTH +: TILE_WIDTH]);/
s/TILE_WIDTH == 36 ? {port_b_out, port_a_out}/TILE_WIDTH == 36 ? {port_a_out, port_b_out}/
