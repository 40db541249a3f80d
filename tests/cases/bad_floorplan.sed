# Turn the first SRAM bank by 90 degrees
0,/\(RM_IHPSG13_1P_64x64_c2_bm_bist + [A-Z]* ( [0-9]* [0-9]* )\) N ;/s//\1 W ;/

# Move the first lane clock pin to the east edge
/^ *- lane0_clk /,/;/s/+ FIXED ( [0-9]* \([0-9]*\) ) [A-Z]* ;/+ FIXED ( 99999999 \1 ) N ;/

# Move the first address register of bank 0 out of its channel, west of the column
/^ *- u_array\.bank_addr\\\[0\\\]\\\[0\\\]\$_DFF_PP0_ /s/+ PLACED ( \([0-9]*\) \([0-9]*\) )/+ PLACED ( 400320 \2 )/
