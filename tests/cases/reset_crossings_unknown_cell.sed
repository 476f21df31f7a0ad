# Turn the first LUT of the design into a cell type that the check does not model
0,/"type": "LUT4"/s//"type": "MULT18X18D"/
