# expect: address
# Place the word address one pin low on both ports

s/localparam int ADDRESS_SHIFT = 14 - TILE_ADDRESS_WIDTH;/localparam int ADDRESS_SHIFT = 13 - TILE_ADDRESS_WIDTH;/
