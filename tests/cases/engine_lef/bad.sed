# three faults: a taller die, one pin moved by 64 nm, and one pin's direction turned
s/^  SIZE 695.682 BY 364.77 ;/  SIZE 695.682 BY 365.49 ;/
/^  PIN host_req_valid$/,/^  END host_req_valid$/s/RECT  0 160.704 0.07 160.736 ;/RECT  0 160.768 0.07 160.8 ;/
/^  PIN mem0_req_ready$/,/^  END mem0_req_ready$/s/DIRECTION INPUT ;/DIRECTION OUTPUT ;/
