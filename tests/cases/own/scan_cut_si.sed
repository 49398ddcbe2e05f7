# Cuts the first scan flop's SI, which opens its chain (sed -z -f scan_cut_si.sed NETLIST)
s/\(SDFH[^;]*\.SI(\)[^)]*)/\11'b0)/
