# Turn the first SRAM bank by 90 degrees
0,/\(RM_IHPSG13_1P_64x64_c2_bm_bist + [A-Z]* ( [0-9]* [0-9]* )\) N ;/s//\1 W ;/

# Move the first lane clock pin to the east edge
/^ *- lane0_clk /,/;/s/+ FIXED ( [0-9]* \([0-9]*\) ) [A-Z]* ;/+ FIXED ( 99999999 \1 ) N ;/
