# expect: mode
# Read through port B's output register in every shape

s/\.REGMODE_B    (OUTPUT_REGISTER ? "OUTREG" : "NOREG"),/.REGMODE_B    ("OUTREG"),/
