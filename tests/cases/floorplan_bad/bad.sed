# a data pin moved to the top edge
/^    - hreq_data\[0\] + NET/,/;/ s/FIXED ( [0-9]* [0-9]* ) N/FIXED ( 78300 156582 ) S/
# the left SRAM of the first pair unmirrored, its pins facing the slice edge
s/^\(    - u_filter_sram0\.u_macro fakeram_256x128 + FIXED ( [0-9]* [0-9]* )\) FN ;/\1 N ;/
# one flop taken off its chain
0,/( [^ ]* SI ) / s/( [^ ]* SI ) //
