# expect: enable
# Invert the read clock enable, which Yosys builds as a LUT4 in front of CEB

s/\.CEB   (row_read),/.CEB   (!row_read),/
