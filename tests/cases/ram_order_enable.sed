# expect: enable
# Tie the read clock enable high, so that the read data no longer holds

s/\.CEB   (row_read),/.CEB   (1'b1),/
