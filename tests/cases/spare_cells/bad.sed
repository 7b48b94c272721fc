# three faults: input B of spare_i00_nand2_1 on a logic net, the output of spare_i00_inv_0 on
# net n4, and the xor2 spare moved to the left end of the rows
s/ ( spare_i00_nand2_1 B )//
s/^\(    - n1 .*\) + USE SIGNAL ;/\1 ( spare_i00_nand2_1 B ) + USE SIGNAL ;/
s/^\(    - n4 .*\) + USE SIGNAL ;/\1 ( spare_i00_inv_0 Y ) + USE SIGNAL ;/
s/^\(    - spare_i00_xor2_0 .*\) PLACED ( 23112 1620 ) N ;/\1 PLACED ( 1188 1080 ) N ;/
