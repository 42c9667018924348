# chains 2 and 6 start from each other's scan input
s/(scan_in\[2\])/(scan_in_swapped)/g
s/(scan_in\[6\])/(scan_in[2])/g
s/(scan_in_swapped)/(scan_in[6])/g

# chain 5 open at its scan input
s/(scan_in\[5\])/()/g
