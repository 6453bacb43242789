# Chains 3 and 4 take each other's scan input
s/(scan_in\[3\])/(scan_in_swap)/
s/(scan_in\[4\])/(scan_in[3])/
s/(scan_in_swap)/(scan_in[4])/
