# Turn the first SRAM bank by 90 degrees
0,/\(RM_IHPSG13_1P_64x64_c2_bm_bist + [A-Z]* ( [0-9]* [0-9]* )\) N ;/s//\1 W ;/

# Move the first lane clock pin to the east edge
/^ *- lane0_clk /,/;/s/+ FIXED ( [0-9]* \([0-9]*\) ) [A-Z]* ;/+ FIXED ( 99999999 \1 ) N ;/

# Move the first address register of bank 0 out of its channel, west of the column
/^ *- u_array\.bank_addr\\\[0\\\]\\\[0\\\]\$_DFF_PP0_ /s/+ PLACED ( \([0-9]*\) \([0-9]*\) )/+ PLACED ( 400320 \2 )/

# Move the last SRAM bank 5 nm north, off its row line
/^ *- u_array\.u_bank7\.u_macro /s/+ FIXED ( \([0-9]*\) \([0-9]*\)0 )/+ FIXED ( \1 \25 )/

# Lower the top of the second channel fence 5 nm, off its row line
/^ *- channel1 (/s/) ( \([0-9]*\) \([0-9]*\)0 )/) ( \1 \25 )/

# Raise the bottom of the second lane fence 5 nm, off its band's edge
/^ *- lane1 (/s/^\( *- lane1 ( [0-9]* [0-9]*\)0 )/\15 )/

# Take the canceller's boxes beside the framer away
/^ *- canceller (/s/^\( *- canceller ( [0-9]* [0-9]* ) ( [0-9]* [0-9]* )\).*;/\1 ;/

# Stretch the framer fence west to the core's west edge
/^ *- framer (/s/^\( *- framer ( \)[0-9]*/\111520/

# Move the first AND-OR gate standing in channel 2 west of the column
0,/^\( *- \S* sg13g2_a22oi_1 + PLACED ( \)\(6[5-9][0-9]\{4\}\|[7-9][0-9]\{5\}\|1[0-3][0-9]\{5\}\|14[01][0-9]\{4\}\)\( \(4[89][0-9]\{4\}\|5[0-6][0-9]\{4\}\) )\)/s//\1400320\3/

# Move the register file's first read data register into the north margin
/^ *- u_regs\.s_axi_rdata\\\[0\\\]\$_DFFE_PP0P_ /s/+ PLACED ( [0-9]* [0-9]* )/+ PLACED ( 1000320 1194480 )/
