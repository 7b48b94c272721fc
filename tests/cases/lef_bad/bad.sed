# three faults: a new size, one pin moved by 48 nm, and one pin's direction turned
s/^  SIZE 160.92 BY 160.416 ;/  SIZE 161.028 BY 160.416 ;/
/^  PIN rst_n$/,/^  END rst_n$/s/RECT  80.016 0 80.04 0.084 ;/RECT  80.064 0 80.088 0.084 ;/
/^  PIN scan_en$/,/^  END scan_en$/s/DIRECTION INPUT ;/DIRECTION OUTPUT ;/
