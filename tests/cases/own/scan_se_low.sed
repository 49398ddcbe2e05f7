# Ties the first scan flop's SE low, so it captures D while its chain shifts (sed -z -f scan_se_low.sed NETLIST)
s/\(SDFH[^;]*\.SE(\)[^)]*)/\11'b0)/
