include = "signoff/chubut_ddc.limits.toml"

# Release 1.2 ECO
# The ECO's design is the patched copy of the sources that make builds, and its layout is
# the released one with the constant registers removed.
design = "build/chubut_ddc_eco/design.json"

# Clocks timed together
# axi_clk is core_clk divided by two outside the block, with rising edges aligned.
related_clocks = [["core_clk", "axi_clk"]]

[files]
synth = "build/chubut_ddc_eco/synth/chubut_ddc.v"
def = "build/chubut_ddc_eco/final/chubut_ddc.def"
gds = "build/chubut_ddc_eco/final/chubut_ddc.gds"

# Released layout
# The ECO keeps the block's pins, their order, its outline and the place of every cell
# that it does not remove.
[frozen]
start = "build/chubut_ddc/final/chubut_ddc.def"
keep = ["pins", "pin_order", "outline", "placement"]
except = [
    "u_array.g_unit[1].u_unit.init_*",
    "u_array.g_unit[1].u_unit.centre_*",
    "u_array.g_unit[1].u_unit.u_init_gate_*",
    "u_array.pair_i[1]*",
    "u_array.pair_q[1]*",
    "u_array.g_unit[0].u_unit.init_1[0]$_DFF_PP0_",
    "u_array.g_unit[0].u_unit.init_1[10]$_DFF_PP0_",
    "u_array.g_unit[0].u_unit.init_1[11]$_DFF_PP0_",
    "u_array.g_unit[0].u_unit.init_1[12]$_DFF_PP0_",
    "u_array.g_unit[0].u_unit.init_1[13]$_DFF_PP0_",
    "u_array.g_unit[0].u_unit.init_1[15]$_DFF_PP0_",
    "u_array.g_unit[0].u_unit.init_1[17]$_DFF_PP0_",
    "u_array.g_unit[0].u_unit.init_1[18]$_DFF_PP0_",
    "u_array.g_unit[0].u_unit.init_1[19]$_DFF_PP0_",
    "u_array.g_unit[0].u_unit.init_1[1]$_DFF_PP0_",
    "u_array.g_unit[0].u_unit.init_1[20]$_DFF_PP0_",
    "u_array.g_unit[0].u_unit.init_1[21]$_DFF_PP0_",
    "u_array.g_unit[0].u_unit.init_1[22]$_DFF_PP0_",
    "u_array.g_unit[0].u_unit.init_1[23]$_DFF_PP0_",
    "u_array.g_unit[0].u_unit.init_1[24]$_DFF_PP0_",
    "u_array.g_unit[0].u_unit.init_1[25]$_DFF_PP0_",
    "u_array.g_unit[0].u_unit.init_1[26]$_DFF_PP0_",
    "u_array.g_unit[0].u_unit.init_1[27]$_DFF_PP0_",
    "u_array.g_unit[0].u_unit.init_1[28]$_DFF_PP0_",
    "u_array.g_unit[0].u_unit.init_1[29]$_DFF_PP0_",
    "u_array.g_unit[0].u_unit.init_1[2]$_DFF_PP0_",
    "u_array.g_unit[0].u_unit.init_1[30]$_DFF_PP0_",
    "u_array.g_unit[0].u_unit.init_1[31]$_DFF_PP0_",
    "u_array.g_unit[0].u_unit.init_1[32]$_DFF_PP0_",
    "u_array.g_unit[0].u_unit.init_1[33]$_DFF_PP0_",
    "u_array.g_unit[0].u_unit.init_1[34]$_DFF_PP0_",
    "u_array.g_unit[0].u_unit.init_1[35]$_DFF_PP0_",
    "u_array.g_unit[0].u_unit.init_1[36]$_DFF_PP0_",
    "u_array.g_unit[0].u_unit.init_1[37]$_DFF_PP0_",
    "u_array.g_unit[0].u_unit.init_1[38]$_DFF_PP0_",
    "u_array.g_unit[0].u_unit.init_1[39]$_DFF_PP0_",
    "u_array.g_unit[0].u_unit.init_1[3]$_DFF_PP0_",
    "u_array.g_unit[0].u_unit.init_1[40]$_DFF_PP0_",
    "u_array.g_unit[0].u_unit.init_1[41]$_DFF_PP0_",
    "u_array.g_unit[0].u_unit.init_1[42]$_DFF_PP0_",
    "u_array.g_unit[0].u_unit.init_1[43]$_DFF_PP0_",
    "u_array.g_unit[0].u_unit.init_1[44]$_DFF_PP0_",
    "u_array.g_unit[0].u_unit.init_1[45]$_DFF_PP0_",
    "u_array.g_unit[0].u_unit.init_1[46]$_DFF_PP0_",
    "u_array.g_unit[0].u_unit.init_1[47]$_DFF_PP0_",
    "u_array.g_unit[0].u_unit.init_1[4]$_DFF_PP0_",
    "u_array.g_unit[0].u_unit.init_1[5]$_DFF_PP0_",
    "u_array.g_unit[0].u_unit.init_1[6]$_DFF_PP0_",
    "u_array.g_unit[0].u_unit.init_1[7]$_DFF_PP0_",
    "u_array.g_unit[0].u_unit.init_1[8]$_DFF_PP0_",
    "u_array.g_unit[0].u_unit.init_1[9]$_DFF_PP0_",
    "u_array.g_unit[0].u_unit.init_2[0]$_DFF_PP0_",
    "u_array.g_unit[0].u_unit.init_2[10]$_DFF_PP0_",
    "u_array.g_unit[0].u_unit.init_2[11]$_DFF_PP0_",
    "u_array.g_unit[0].u_unit.init_2[12]$_DFF_PP0_",
    "u_array.g_unit[0].u_unit.init_2[13]$_DFF_PP0_",
    "u_array.g_unit[0].u_unit.init_2[15]$_DFF_PP0_",
    "u_array.g_unit[0].u_unit.init_2[17]$_DFF_PP0_",
    "u_array.g_unit[0].u_unit.init_2[18]$_DFF_PP0_",
    "u_array.g_unit[0].u_unit.init_2[19]$_DFF_PP0_",
    "u_array.g_unit[0].u_unit.init_2[1]$_DFF_PP0_",
    "u_array.g_unit[0].u_unit.init_2[20]$_DFF_PP0_",
    "u_array.g_unit[0].u_unit.init_2[21]$_DFF_PP0_",
    "u_array.g_unit[0].u_unit.init_2[22]$_DFF_PP0_",
    "u_array.g_unit[0].u_unit.init_2[23]$_DFF_PP0_",
    "u_array.g_unit[0].u_unit.init_2[24]$_DFF_PP0_",
    "u_array.g_unit[0].u_unit.init_2[25]$_DFF_PP0_",
    "u_array.g_unit[0].u_unit.init_2[26]$_DFF_PP0_",
    "u_array.g_unit[0].u_unit.init_2[27]$_DFF_PP0_",
    "u_array.g_unit[0].u_unit.init_2[28]$_DFF_PP0_",
    "u_array.g_unit[0].u_unit.init_2[29]$_DFF_PP0_",
    "u_array.g_unit[0].u_unit.init_2[2]$_DFF_PP0_",
    "u_array.g_unit[0].u_unit.init_2[30]$_DFF_PP0_",
    "u_array.g_unit[0].u_unit.init_2[31]$_DFF_PP0_",
    "u_array.g_unit[0].u_unit.init_2[32]$_DFF_PP0_",
    "u_array.g_unit[0].u_unit.init_2[33]$_DFF_PP0_",
    "u_array.g_unit[0].u_unit.init_2[34]$_DFF_PP0_",
    "u_array.g_unit[0].u_unit.init_2[35]$_DFF_PP0_",
    "u_array.g_unit[0].u_unit.init_2[36]$_DFF_PP0_",
    "u_array.g_unit[0].u_unit.init_2[37]$_DFF_PP0_",
    "u_array.g_unit[0].u_unit.init_2[38]$_DFF_PP0_",
    "u_array.g_unit[0].u_unit.init_2[39]$_DFF_PP0_",
    "u_array.g_unit[0].u_unit.init_2[3]$_DFF_PP0_",
    "u_array.g_unit[0].u_unit.init_2[40]$_DFF_PP0_",
    "u_array.g_unit[0].u_unit.init_2[41]$_DFF_PP0_",
    "u_array.g_unit[0].u_unit.init_2[42]$_DFF_PP0_",
    "u_array.g_unit[0].u_unit.init_2[43]$_DFF_PP0_",
    "u_array.g_unit[0].u_unit.init_2[44]$_DFF_PP0_",
    "u_array.g_unit[0].u_unit.init_2[45]$_DFF_PP0_",
    "u_array.g_unit[0].u_unit.init_2[46]$_DFF_PP0_",
    "u_array.g_unit[0].u_unit.init_2[47]$_DFF_PP0_",
    "u_array.g_unit[0].u_unit.init_2[4]$_DFF_PP0_",
    "u_array.g_unit[0].u_unit.init_2[5]$_DFF_PP0_",
    "u_array.g_unit[0].u_unit.init_2[6]$_DFF_PP0_",
    "u_array.g_unit[0].u_unit.init_2[7]$_DFF_PP0_",
    "u_array.g_unit[0].u_unit.init_2[8]$_DFF_PP0_",
    "u_array.g_unit[0].u_unit.init_2[9]$_DFF_PP0_",
    "u_array.g_unit[0].u_unit.init_3[0]$_DFF_PP0_",
    "u_array.g_unit[0].u_unit.init_3[10]$_DFF_PP0_",
    "u_array.g_unit[0].u_unit.init_3[11]$_DFF_PP0_",
    "u_array.g_unit[0].u_unit.init_3[12]$_DFF_PP0_",
    "u_array.g_unit[0].u_unit.init_3[13]$_DFF_PP0_",
    "u_array.g_unit[0].u_unit.init_3[15]$_DFF_PP0_",
    "u_array.g_unit[0].u_unit.init_3[17]$_DFF_PP0_",
    "u_array.g_unit[0].u_unit.init_3[18]$_DFF_PP0_",
    "u_array.g_unit[0].u_unit.init_3[19]$_DFF_PP0_",
    "u_array.g_unit[0].u_unit.init_3[1]$_DFF_PP0_",
    "u_array.g_unit[0].u_unit.init_3[20]$_DFF_PP0_",
    "u_array.g_unit[0].u_unit.init_3[21]$_DFF_PP0_",
    "u_array.g_unit[0].u_unit.init_3[22]$_DFF_PP0_",
    "u_array.g_unit[0].u_unit.init_3[23]$_DFF_PP0_",
    "u_array.g_unit[0].u_unit.init_3[24]$_DFF_PP0_",
    "u_array.g_unit[0].u_unit.init_3[25]$_DFF_PP0_",
    "u_array.g_unit[0].u_unit.init_3[26]$_DFF_PP0_",
    "u_array.g_unit[0].u_unit.init_3[27]$_DFF_PP0_",
    "u_array.g_unit[0].u_unit.init_3[28]$_DFF_PP0_",
    "u_array.g_unit[0].u_unit.init_3[29]$_DFF_PP0_",
    "u_array.g_unit[0].u_unit.init_3[2]$_DFF_PP0_",
    "u_array.g_unit[0].u_unit.init_3[30]$_DFF_PP0_",
    "u_array.g_unit[0].u_unit.init_3[31]$_DFF_PP0_",
    "u_array.g_unit[0].u_unit.init_3[32]$_DFF_PP0_",
    "u_array.g_unit[0].u_unit.init_3[33]$_DFF_PP0_",
    "u_array.g_unit[0].u_unit.init_3[34]$_DFF_PP0_",
    "u_array.g_unit[0].u_unit.init_3[35]$_DFF_PP0_",
    "u_array.g_unit[0].u_unit.init_3[36]$_DFF_PP0_",
    "u_array.g_unit[0].u_unit.init_3[37]$_DFF_PP0_",
    "u_array.g_unit[0].u_unit.init_3[38]$_DFF_PP0_",
    "u_array.g_unit[0].u_unit.init_3[39]$_DFF_PP0_",
    "u_array.g_unit[0].u_unit.init_3[3]$_DFF_PP0_",
    "u_array.g_unit[0].u_unit.init_3[40]$_DFF_PP0_",
    "u_array.g_unit[0].u_unit.init_3[41]$_DFF_PP0_",
    "u_array.g_unit[0].u_unit.init_3[42]$_DFF_PP0_",
    "u_array.g_unit[0].u_unit.init_3[43]$_DFF_PP0_",
    "u_array.g_unit[0].u_unit.init_3[44]$_DFF_PP0_",
    "u_array.g_unit[0].u_unit.init_3[45]$_DFF_PP0_",
    "u_array.g_unit[0].u_unit.init_3[46]$_DFF_PP0_",
    "u_array.g_unit[0].u_unit.init_3[47]$_DFF_PP0_",
    "u_array.g_unit[0].u_unit.init_3[4]$_DFF_PP0_",
    "u_array.g_unit[0].u_unit.init_3[5]$_DFF_PP0_",
    "u_array.g_unit[0].u_unit.init_3[6]$_DFF_PP0_",
    "u_array.g_unit[0].u_unit.init_3[7]$_DFF_PP0_",
    "u_array.g_unit[0].u_unit.init_3[8]$_DFF_PP0_",
    "u_array.g_unit[0].u_unit.init_3[9]$_DFF_PP0_",
    "u_array.g_unit[1].u_unit.coefficient_1[11]$_DFF_PP0_",
    "u_array.pair_i[0][0]$_DFF_PP0_",
    "u_array.pair_i[0][10]$_DFF_PP0_",
    "u_array.pair_i[0][11]$_DFF_PP0_",
    "u_array.pair_i[0][12]$_DFF_PP0_",
    "u_array.pair_i[0][13]$_DFF_PP0_",
    "u_array.pair_i[0][14]$_DFF_PP0_",
    "u_array.pair_i[0][1]$_DFF_PP0_",
    "u_array.pair_i[0][2]$_DFF_PP0_",
    "u_array.pair_i[0][3]$_DFF_PP0_",
    "u_array.pair_i[0][4]$_DFF_PP0_",
    "u_array.pair_i[0][5]$_DFF_PP0_",
    "u_array.pair_i[0][6]$_DFF_PP0_",
    "u_array.pair_i[0][7]$_DFF_PP0_",
    "u_array.pair_i[0][8]$_DFF_PP0_",
    "u_array.pair_i[0][9]$_DFF_PP0_",
    "u_array.pair_q[0][0]$_DFF_PP0_",
    "u_array.pair_q[0][10]$_DFF_PP0_",
    "u_array.pair_q[0][11]$_DFF_PP0_",
    "u_array.pair_q[0][12]$_DFF_PP0_",
    "u_array.pair_q[0][13]$_DFF_PP0_",
    "u_array.pair_q[0][14]$_DFF_PP0_",
    "u_array.pair_q[0][1]$_DFF_PP0_",
    "u_array.pair_q[0][2]$_DFF_PP0_",
    "u_array.pair_q[0][3]$_DFF_PP0_",
    "u_array.pair_q[0][4]$_DFF_PP0_",
    "u_array.pair_q[0][5]$_DFF_PP0_",
    "u_array.pair_q[0][6]$_DFF_PP0_",
    "u_array.pair_q[0][7]$_DFF_PP0_",
    "u_array.pair_q[0][8]$_DFF_PP0_",
    "u_array.pair_q[0][9]$_DFF_PP0_",
    "u_demod.product[2][0]$_DFF_PP0_",
    "u_framer.header[12]$_DFFE_PP0P_",
    "u_framer.header[14]$_DFFE_PP0P_",
    "u_framer.header[8]$_DFFE_PP0P_",
    "u_hbf.g_line[0].delay_q[10][0]$_DFF_PP0_",
    "u_hbf.g_line[0].delay_q[10][1]$_DFF_PP0_",
    "u_hbf.g_line[0].delay_q[10][2]$_DFF_PP0_",
    "u_hbf.g_line[0].delay_q[11][0]$_DFF_PP0_",
    "u_hbf.g_line[0].delay_q[11][1]$_DFF_PP0_",
    "u_hbf.g_line[0].delay_q[11][2]$_DFF_PP0_",
    "u_hbf.g_line[0].delay_q[1][0]$_DFF_PP0_",
    "u_hbf.g_line[0].delay_q[1][1]$_DFF_PP0_",
    "u_hbf.g_line[0].delay_q[1][2]$_DFF_PP0_",
    "u_hbf.g_line[0].delay_q[2][0]$_DFF_PP0_",
    "u_hbf.g_line[0].delay_q[2][1]$_DFF_PP0_",
    "u_hbf.g_line[0].delay_q[2][2]$_DFF_PP0_",
    "u_hbf.g_line[0].delay_q[3][0]$_DFF_PP0_",
    "u_hbf.g_line[0].delay_q[3][1]$_DFF_PP0_",
    "u_hbf.g_line[0].delay_q[3][2]$_DFF_PP0_",
    "u_hbf.g_line[0].delay_q[4][0]$_DFF_PP0_",
    "u_hbf.g_line[0].delay_q[4][1]$_DFF_PP0_",
    "u_hbf.g_line[0].delay_q[4][2]$_DFF_PP0_",
    "u_hbf.g_line[0].delay_q[5][0]$_DFF_PP0_",
    "u_hbf.g_line[0].delay_q[5][1]$_DFF_PP0_",
    "u_hbf.g_line[0].delay_q[5][2]$_DFF_PP0_",
    "u_hbf.g_line[0].delay_q[6][0]$_DFF_PP0_",
    "u_hbf.g_line[0].delay_q[6][1]$_DFF_PP0_",
    "u_hbf.g_line[0].delay_q[6][2]$_DFF_PP0_",
    "u_hbf.g_line[0].delay_q[7][0]$_DFF_PP0_",
    "u_hbf.g_line[0].delay_q[7][1]$_DFF_PP0_",
    "u_hbf.g_line[0].delay_q[7][2]$_DFF_PP0_",
    "u_hbf.g_line[0].delay_q[8][0]$_DFF_PP0_",
    "u_hbf.g_line[0].delay_q[8][1]$_DFF_PP0_",
    "u_hbf.g_line[0].delay_q[8][2]$_DFF_PP0_",
    "u_hbf.g_line[0].delay_q[9][0]$_DFF_PP0_",
    "u_hbf.g_line[0].delay_q[9][1]$_DFF_PP0_",
    "u_hbf.g_line[0].delay_q[9][2]$_DFF_PP0_",
    "u_hbf.g_line[1].delay_q[10][0]$_DFF_PP0_",
    "u_hbf.g_line[1].delay_q[10][1]$_DFF_PP0_",
    "u_hbf.g_line[1].delay_q[10][2]$_DFF_PP0_",
    "u_hbf.g_line[1].delay_q[11][0]$_DFF_PP0_",
    "u_hbf.g_line[1].delay_q[11][1]$_DFF_PP0_",
    "u_hbf.g_line[1].delay_q[11][2]$_DFF_PP0_",
    "u_hbf.g_line[1].delay_q[1][0]$_DFF_PP0_",
    "u_hbf.g_line[1].delay_q[1][1]$_DFF_PP0_",
    "u_hbf.g_line[1].delay_q[1][2]$_DFF_PP0_",
    "u_hbf.g_line[1].delay_q[2][0]$_DFF_PP0_",
    "u_hbf.g_line[1].delay_q[2][1]$_DFF_PP0_",
    "u_hbf.g_line[1].delay_q[2][2]$_DFF_PP0_",
    "u_hbf.g_line[1].delay_q[3][0]$_DFF_PP0_",
    "u_hbf.g_line[1].delay_q[3][1]$_DFF_PP0_",
    "u_hbf.g_line[1].delay_q[3][2]$_DFF_PP0_",
    "u_hbf.g_line[1].delay_q[4][0]$_DFF_PP0_",
    "u_hbf.g_line[1].delay_q[4][1]$_DFF_PP0_",
    "u_hbf.g_line[1].delay_q[4][2]$_DFF_PP0_",
    "u_hbf.g_line[1].delay_q[5][0]$_DFF_PP0_",
    "u_hbf.g_line[1].delay_q[5][1]$_DFF_PP0_",
    "u_hbf.g_line[1].delay_q[5][2]$_DFF_PP0_",
    "u_hbf.g_line[1].delay_q[6][0]$_DFF_PP0_",
    "u_hbf.g_line[1].delay_q[6][1]$_DFF_PP0_",
    "u_hbf.g_line[1].delay_q[6][2]$_DFF_PP0_",
    "u_hbf.g_line[1].delay_q[7][0]$_DFF_PP0_",
    "u_hbf.g_line[1].delay_q[7][1]$_DFF_PP0_",
    "u_hbf.g_line[1].delay_q[7][2]$_DFF_PP0_",
    "u_hbf.g_line[1].delay_q[8][0]$_DFF_PP0_",
    "u_hbf.g_line[1].delay_q[8][1]$_DFF_PP0_",
    "u_hbf.g_line[1].delay_q[8][2]$_DFF_PP0_",
    "u_hbf.g_line[1].delay_q[9][0]$_DFF_PP0_",
    "u_hbf.g_line[1].delay_q[9][1]$_DFF_PP0_",
    "u_hbf.g_line[1].delay_q[9][2]$_DFF_PP0_",
    "u_hbf.g_line[2].delay_q[10][0]$_DFF_PP0_",
    "u_hbf.g_line[2].delay_q[10][1]$_DFF_PP0_",
    "u_hbf.g_line[2].delay_q[10][2]$_DFF_PP0_",
    "u_hbf.g_line[2].delay_q[11][0]$_DFF_PP0_",
    "u_hbf.g_line[2].delay_q[11][1]$_DFF_PP0_",
    "u_hbf.g_line[2].delay_q[11][2]$_DFF_PP0_",
    "u_hbf.g_line[2].delay_q[1][0]$_DFF_PP0_",
    "u_hbf.g_line[2].delay_q[1][1]$_DFF_PP0_",
    "u_hbf.g_line[2].delay_q[1][2]$_DFF_PP0_",
    "u_hbf.g_line[2].delay_q[2][0]$_DFF_PP0_",
    "u_hbf.g_line[2].delay_q[2][1]$_DFF_PP0_",
    "u_hbf.g_line[2].delay_q[2][2]$_DFF_PP0_",
    "u_hbf.g_line[2].delay_q[3][0]$_DFF_PP0_",
    "u_hbf.g_line[2].delay_q[3][1]$_DFF_PP0_",
    "u_hbf.g_line[2].delay_q[3][2]$_DFF_PP0_",
    "u_hbf.g_line[2].delay_q[4][0]$_DFF_PP0_",
    "u_hbf.g_line[2].delay_q[4][1]$_DFF_PP0_",
    "u_hbf.g_line[2].delay_q[4][2]$_DFF_PP0_",
    "u_hbf.g_line[2].delay_q[5][0]$_DFF_PP0_",
    "u_hbf.g_line[2].delay_q[5][1]$_DFF_PP0_",
    "u_hbf.g_line[2].delay_q[5][2]$_DFF_PP0_",
    "u_hbf.g_line[2].delay_q[6][0]$_DFF_PP0_",
    "u_hbf.g_line[2].delay_q[6][1]$_DFF_PP0_",
    "u_hbf.g_line[2].delay_q[6][2]$_DFF_PP0_",
    "u_hbf.g_line[2].delay_q[7][0]$_DFF_PP0_",
    "u_hbf.g_line[2].delay_q[7][1]$_DFF_PP0_",
    "u_hbf.g_line[2].delay_q[7][2]$_DFF_PP0_",
    "u_hbf.g_line[2].delay_q[8][0]$_DFF_PP0_",
    "u_hbf.g_line[2].delay_q[8][1]$_DFF_PP0_",
    "u_hbf.g_line[2].delay_q[8][2]$_DFF_PP0_",
    "u_hbf.g_line[2].delay_q[9][0]$_DFF_PP0_",
    "u_hbf.g_line[2].delay_q[9][1]$_DFF_PP0_",
    "u_hbf.g_line[2].delay_q[9][2]$_DFF_PP0_",
    "u_hbf.g_line[3].delay_q[10][0]$_DFF_PP0_",
    "u_hbf.g_line[3].delay_q[10][1]$_DFF_PP0_",
    "u_hbf.g_line[3].delay_q[10][2]$_DFF_PP0_",
    "u_hbf.g_line[3].delay_q[11][0]$_DFF_PP0_",
    "u_hbf.g_line[3].delay_q[11][1]$_DFF_PP0_",
    "u_hbf.g_line[3].delay_q[11][2]$_DFF_PP0_",
    "u_hbf.g_line[3].delay_q[1][0]$_DFF_PP0_",
    "u_hbf.g_line[3].delay_q[1][1]$_DFF_PP0_",
    "u_hbf.g_line[3].delay_q[1][2]$_DFF_PP0_",
    "u_hbf.g_line[3].delay_q[2][0]$_DFF_PP0_",
    "u_hbf.g_line[3].delay_q[2][1]$_DFF_PP0_",
    "u_hbf.g_line[3].delay_q[2][2]$_DFF_PP0_",
    "u_hbf.g_line[3].delay_q[3][0]$_DFF_PP0_",
    "u_hbf.g_line[3].delay_q[3][1]$_DFF_PP0_",
    "u_hbf.g_line[3].delay_q[3][2]$_DFF_PP0_",
    "u_hbf.g_line[3].delay_q[4][0]$_DFF_PP0_",
    "u_hbf.g_line[3].delay_q[4][1]$_DFF_PP0_",
    "u_hbf.g_line[3].delay_q[4][2]$_DFF_PP0_",
    "u_hbf.g_line[3].delay_q[5][0]$_DFF_PP0_",
    "u_hbf.g_line[3].delay_q[5][1]$_DFF_PP0_",
    "u_hbf.g_line[3].delay_q[5][2]$_DFF_PP0_",
    "u_hbf.g_line[3].delay_q[6][0]$_DFF_PP0_",
    "u_hbf.g_line[3].delay_q[6][1]$_DFF_PP0_",
    "u_hbf.g_line[3].delay_q[6][2]$_DFF_PP0_",
    "u_hbf.g_line[3].delay_q[7][0]$_DFF_PP0_",
    "u_hbf.g_line[3].delay_q[7][1]$_DFF_PP0_",
    "u_hbf.g_line[3].delay_q[7][2]$_DFF_PP0_",
    "u_hbf.g_line[3].delay_q[8][0]$_DFF_PP0_",
    "u_hbf.g_line[3].delay_q[8][1]$_DFF_PP0_",
    "u_hbf.g_line[3].delay_q[8][2]$_DFF_PP0_",
    "u_hbf.g_line[3].delay_q[9][0]$_DFF_PP0_",
    "u_hbf.g_line[3].delay_q[9][1]$_DFF_PP0_",
    "u_hbf.g_line[3].delay_q[9][2]$_DFF_PP0_",
    "u_hbf.product[2][0]$_DFF_PP0_",
    "u_regs.s_axi_bresp[0]$_DFFE_PP0P_",
    "u_regs.s_axi_rresp[0]$_DFFE_PP0P_",
    "u_regs.s_axi_rresp[1]$_DFFE_PP0P_",
    "u_regs.staged_ctrl_upper[10]$_DFFE_PP0P_",
    "u_regs.staged_ctrl_upper[11]$_DFFE_PP0P_",
    "u_regs.staged_ctrl_upper[16]$_DFFE_PP0P_",
    "u_regs.staged_ctrl_upper[17]$_DFFE_PP0P_",
    "u_regs.staged_ctrl_upper[18]$_DFFE_PP0P_",
    "u_regs.staged_ctrl_upper[19]$_DFFE_PP0P_",
    "u_regs.staged_ctrl_upper[20]$_DFFE_PP0P_",
    "u_regs.staged_ctrl_upper[21]$_DFFE_PP0P_",
    "u_regs.staged_ctrl_upper[22]$_DFFE_PP0P_",
    "u_regs.staged_ctrl_upper[23]$_DFFE_PP0P_",
    "u_regs.staged_ctrl_upper[24]$_DFFE_PP0P_",
    "u_regs.staged_ctrl_upper[25]$_DFFE_PP0P_",
    "u_regs.staged_ctrl_upper[26]$_DFFE_PP0P_",
    "u_regs.staged_ctrl_upper[27]$_DFFE_PP0P_",
    "u_regs.staged_ctrl_upper[28]$_DFFE_PP0P_",
    "u_regs.staged_ctrl_upper[29]$_DFFE_PP0P_",
    "u_regs.staged_ctrl_upper[30]$_DFFE_PP0P_",
    "u_regs.staged_ctrl_upper[31]$_DFFE_PP0P_",
    "_044074_",
    "_044083_",
    "_044339_",
    "_044345_",
    "_044346_",
    "_044491_",
    "_044495_",
    "_044821_",
    "_044827_",
    "_044829_",
    "_045979_",
    "_045981_",
    "_045982_",
    "_045983_",
    "_045984_",
    "_045985_",
    "_045986_",
    "_045987_",
    "_045988_",
    "_045989_",
    "_045990_",
    "_045991_",
    "_045992_",
    "_045993_",
    "_045997_",
    "_046001_",
    "_046002_",
    "_046003_",
    "_046004_",
    "_046005_",
    "_046006_",
    "_046007_",
    "_046008_",
    "_046009_",
    "_046010_",
    "_046011_",
    "_046013_",
    "_046017_",
    "_046020_",
    "_046021_",
    "_046023_",
    "_046027_",
    "_046029_",
    "_046031_",
    "_046032_",
    "_046033_",
    "_046034_",
    "_046036_",
    "_046040_",
    "_046044_",
    "_046047_",
    "_046049_",
    "_046050_",
    "_046051_",
    "_046052_",
    "_046053_",
    "_046054_",
    "_046056_",
    "_046057_",
    "_046059_",
    "_046062_",
    "_046063_",
    "_046064_",
    "_046066_",
    "_046068_",
    "_046072_",
    "_046083_",
    "_046094_",
    "_046096_",
    "_046097_",
    "_046098_",
    "_046101_",
    "_046107_",
    "_046109_",
    "_046112_",
    "_046117_",
    "_046119_",
    "_046120_",
    "_046122_",
    "_046125_",
    "_046126_",
    "_046128_",
    "_046129_",
    "_046133_",
    "_046134_",
    "_046137_",
    "_046138_",
    "_046139_",
    "_046140_",
    "_046141_",
    "_046143_",
    "_046768_",
    "_046770_",
    "_046771_",
    "_046772_",
    "_046773_",
    "_046774_",
    "_046775_",
    "_046776_",
    "_046777_",
    "_046778_",
    "_046779_",
    "_046780_",
    "_046781_",
    "_046782_",
    "_046783_",
    "_046784_",
    "_046785_",
    "_046786_",
    "_046787_",
    "_046788_",
    "_046789_",
    "_046790_",
    "_046792_",
    "_046793_",
    "_046794_",
    "_046795_",
    "_046796_",
    "_046797_",
    "_046798_",
    "_046799_",
    "_046800_",
    "_046801_",
    "_046802_",
    "_046803_",
    "_046804_",
    "_046805_",
    "_046806_",
    "_046807_",
    "_046809_",
    "_046812_",
    "_046814_",
    "_046815_",
    "_046819_",
    "_046824_",
    "_046826_",
    "_046828_",
    "_046829_",
    "_046831_",
    "_046835_",
    "_046838_",
    "_046841_",
    "_046844_",
    "_046845_",
    "_046848_",
    "_046857_",
    "_046859_",
    "_046861_",
    "_046863_",
    "_046866_",
    "_046870_",
    "_046873_",
    "_046877_",
    "_046882_",
    "_046885_",
    "_046888_",
    "_046897_",
    "_046898_",
    "_046901_",
    "_046905_",
    "_046906_",
    "_046907_",
    "_046908_",
    "_046909_",
    "_046910_",
    "_046911_",
    "_046912_",
    "_046913_",
    "_046914_",
    "_047052_",
    "_047055_",
    "_047056_",
    "_047059_",
    "_047061_",
    "_047064_",
    "_047066_",
    "_047069_",
    "_047071_",
    "_047074_",
    "_047076_",
    "_047079_",
    "_047081_",
    "_047084_",
    "_047086_",
    "_047089_",
    "_047092_",
    "_047097_",
    "_047098_",
    "_047102_",
    "_047104_",
    "_047116_",
    "_047117_",
    "_047118_",
    "_047119_",
    "_047120_",
    "_047123_",
    "_047288_",
    "_047291_",
    "_047292_",
    "_047295_",
    "_047297_",
    "_047300_",
    "_047302_",
    "_047305_",
    "_047306_",
    "_047307_",
    "_047310_",
    "_047312_",
    "_047315_",
    "_047316_",
    "_047317_",
    "_047320_",
    "_047322_",
    "_047325_",
    "_047327_",
    "_047331_",
    "_047332_",
    "_047334_",
    "_047336_",
    "_047337_",
    "_047338_",
    "_047341_",
    "_047343_",
    "_047344_",
    "_047349_",
    "_047351_",
    "_047355_",
    "_047356_",
    "_047361_",
    "_047364_",
    "_048000_",
    "_048008_",
    "_048013_",
    "_048022_",
    "_048027_",
    "_048035_",
    "_048042_",
    "_048049_",
    "_048057_",
    "_048062_",
    "_048071_",
    "_048074_",
    "_048078_",
    "_048083_",
    "_048087_",
    "_048091_",
    "_048095_",
    "_048096_",
    "_048100_",
    "_048101_",
    "_048105_",
    "_048108_",
    "_048112_",
    "_048116_",
    "_048120_",
    "_048123_",
    "_048138_",
    "_048139_",
    "_048146_",
    "_048147_",
    "_048152_",
    "_048156_",
    "_048697_",
    "_048702_",
    "_048706_",
    "_048707_",
    "_048708_",
    "_048712_",
    "_048720_",
    "_048729_",
    "_048735_",
    "_048746_",
    "_048754_",
    "_048758_",
    "_048766_",
    "_048770_",
    "_048779_",
    "_048782_",
    "_048785_",
    "_048788_",
    "_048792_",
    "_048793_",
    "_048797_",
    "_048800_",
    "_048804_",
    "_048808_",
    "_048812_",
    "_048815_",
    "_048819_",
    "_048827_",
    "_048828_",
    "_048835_",
    "_048836_",
    "_048840_",
    "_048842_",
    "_052878_",
    "_053296_",
    "_053377_",
    "_053379_",
    "_053796_",
    "_053805_",
    "_053867_",
    "_055214_",
    "_055215_",
    "_055216_",
    "_055217_",
    "_055218_",
    "_055219_",
    "_055228_",
    "_055247_",
    "_055249_",
    "_055250_",
    "_055268_",
    "_055324_",
    "_055332_",
    "_055797_",
    "_055799_",
    "_055800_",
    "_056300_",
    "_056455_",
    "_056456_",
    "_056849_",
    "_058017_",
    "_059645_",
    "_060744_",
    "_060757_",
    "_060761_",
    "_060762_",
    "_060768_",
    "_060769_",
    "_060773_",
    "_060774_",
    "_060782_",
    "_060783_",
    "_060787_",
    "_060788_",
    "_060944_",
    "_060945_",
    "_060949_",
    "_060950_",
    "_060957_",
    "_060958_",
    "_060962_",
    "_060963_",
    "_060971_",
    "_060972_",
    "_060977_",
    "_060978_",
    "_061012_",
    "_061016_",
    "_061017_",
    "_061022_",
    "_061023_",
    "_061024_",
    "_061027_",
    "_061028_",
    "_061036_",
    "_061037_",
    "_061038_",
    "_061041_",
    "_061042_",
    "_061187_",
    "_061188_",
    "_061192_",
    "_061193_",
    "_061197_",
    "_061198_",
    "_063613_",
    "_063614_",
    "_063615_",
    "_063616_",
    "_063618_",
    "_063626_",
    "_063629_",
    "_063640_",
    "_063642_",
    "_063643_",
    "_063645_",
    "_065490_",
    "_068057_",
    "_071770_",
    "_073237_",
    "_073239_",
    "_073240_",
    "_078745_",
    "_078781_",
    "_078788_",
    "_082656_",
    "_086394_",
    "clkbuf_leaf_148__000532_",
    "clkbuf_leaf_313__000532_",
    "clkbuf_leaf_315__000532_",
    "clkbuf_leaf_317__000532_",
    "clkbuf_leaf_318__000532_",
    "core_reset_buffer_1210",
    "core_reset_buffer_1215",
    "core_reset_buffer_1216",
    "core_reset_buffer_1217",
    "core_reset_buffer_1223",
    "core_reset_buffer_1254",
    "core_reset_buffer_1267",
    "core_reset_buffer_1347",
    "core_reset_buffer_1350",
    "core_reset_buffer_1362",
    "core_reset_buffer_1478",
    "fanout16408",
    "hold28718",
    "hold28726",
    "hold28730",
    "hold28740",
    "hold28744",
    "hold28762",
    "hold28801",
    "hold28805",
    "hold28808",
    "hold28818",
    "hold28839",
    "hold28857",
    "hold28879",
    "hold28886",
    "hold28904",
    "hold28920",
    "hold30534",
    "hold30715",
    "hold30863",
    "hold30900",
    "hold30902",
    "hold30911",
    "hold30946",
    "hold30953",
    "hold30959",
    "hold30965",
    "hold30981",
    "hold30982",
    "hold30983",
    "hold30988",
    "hold31001",
    "hold31011",
    "hold31013",
    "hold31020",
    "hold31023",
    "hold31024",
    "hold31028",
    "hold31035",
    "hold31041",
    "hold31054",
    "hold31060",
    "hold31062",
    "hold31069",
    "hold31072",
    "hold31075",
    "hold31082",
    "hold31084",
    "hold31085",
    "hold31090",
    "hold31091",
    "hold31099",
    "hold31101",
    "hold31107",
    "hold31116",
    "hold31121",
    "hold31225",
    "hold31235",
    "hold31246",
    "hold31276",
    "hold31319",
    "hold31440",
    "hold31441",
    "hold31445",
    "hold31451",
    "hold31458",
    "hold31461",
    "hold31464",
    "hold31466",
    "hold31473",
    "hold31474",
    "hold31475",
    "hold31481",
    "hold31486",
    "hold31499",
    "hold31506",
    "hold31507",
    "hold31508",
    "hold31513",
    "hold31516",
    "hold31519",
    "hold31524",
    "hold31525",
    "hold31530",
    "hold31535",
    "hold31536",
    "hold31540",
    "hold31541",
    "hold31546",
    "hold31547",
    "hold31548",
    "hold31549",
    "hold31552",
    "hold31560",
    "hold31561",
    "hold31566",
    "hold31567",
    "hold31568",
    "hold31570",
    "hold31571",
    "hold31576",
    "hold31577",
    "hold31580",
    "hold31582",
    "hold31583",
    "hold31584",
    "hold31588",
    "hold31591",
    "hold31593",
    "hold31596",
    "hold31598",
    "hold31600",
    "hold31601",
    "hold31607",
    "hold31608",
    "hold31609",
    "hold31611",
    "hold31614",
    "hold31615",
    "hold31621",
    "hold31630",
    "hold31639",
    "hold31656",
    "hold31660",
    "hold31666",
    "hold31674",
    "hold31687",
    "hold31691",
    "hold31694",
    "hold31696",
    "hold31698",
    "hold31700",
    "hold31702",
    "hold31724",
    "hold31732",
    "hold31738",
    "hold31749",
    "hold31750",
    "hold31765",
    "hold31769",
    "hold31772",
    "hold31773",
    "hold31782",
    "hold31789",
    "hold31792",
    "hold31794",
    "hold31813",
    "hold31816",
    "hold31821",
    "hold31825",
    "hold31828",
    "hold31835",
    "hold31838",
    "hold31839",
    "hold31840",
    "hold31842",
    "hold31843",
    "hold31844",
    "hold31851",
    "hold31859",
    "hold31861",
    "hold31874",
    "hold31877",
    "hold31889",
    "hold31898",
    "hold31902",
    "hold31919",
    "hold31920",
    "hold31923",
    "hold31928",
    "hold31931",
    "hold31935",
    "hold31962",
    "hold31973",
    "hold31977",
    "hold31978",
    "hold31988",
    "hold32025",
    "hold32026",
    "hold32039",
    "hold32053",
    "hold32059",
    "hold32063",
    "hold32086",
    "hold32099",
    "hold32106",
    "hold32122",
    "hold32148",
    "hold32152",
    "hold32160",
    "hold32170",
    "hold32171",
    "hold32198",
    "hold32220",
    "hold32228",
    "hold32245",
    "hold32409",
    "load_slew15697",
    "load_slew15704",
    "load_slew15736",
    "load_slew15840",
    "load_slew15941",
    "load_slew15943",
    "max_cap15912",
    "max_cap15942",
    "output13962",
    "output13997",
    "output13998",
    "rebuffer11",
    "rebuffer16",
    "rebuffer16795",
    "rebuffer16796",
    "rebuffer16797",
    "rebuffer16799",
    "rebuffer16800",
    "rebuffer16803",
    "rebuffer16806",
    "rebuffer16807",
    "rebuffer16808",
    "rebuffer171",
    "rebuffer17525",
    "rebuffer17526",
    "rebuffer176",
    "rebuffer195",
    "rebuffer20012",
    "rebuffer21",
    "rebuffer213",
    "rebuffer23968",
    "rebuffer23969",
    "rebuffer23970",
    "rebuffer23971",
    "rebuffer23972",
    "rebuffer23973",
    "rebuffer23974",
    "rebuffer23975",
    "rebuffer23976",
    "rebuffer23977",
    "rebuffer23978",
    "rebuffer23979",
    "rebuffer23980",
    "rebuffer23981",
    "rebuffer23982",
    "rebuffer23983",
    "rebuffer23984",
    "rebuffer23985",
    "rebuffer23986",
    "rebuffer23987",
    "rebuffer24",
    "rebuffer24047",
    "rebuffer24065",
    "rebuffer24362",
    "rebuffer24363",
    "rebuffer24394",
    "rebuffer24395",
    "rebuffer25",
    "rebuffer25109",
    "rebuffer25163",
    "rebuffer26",
    "rebuffer27",
    "rebuffer29",
    "rebuffer33",
    "rebuffer342",
    "rebuffer36",
    "rebuffer38",
    "rebuffer389",
    "rebuffer39",
    "rebuffer40",
    "rebuffer41",
    "rebuffer44",
    "rebuffer45",
    "rebuffer52",
    "rebuffer54",
    "rebuffer7",
    "rebuffer8",
    "rebuffer9",
    "rebuffer9576",
    "remap18454",
    "remap18456",
    "remap19328",
    "remap19329",
    "remap19330",
    "remap19398",
    "remap19399",
    "remap19400",
    "remap21084",
    "remap21085",
    "remap21109",
    "remap21110",
    "remap21111",
    "u_array.g_unit[0].u_unit.u_init_gate_1.u_gate_clock_0_0_buffer",
    "u_array.g_unit[0].u_unit.u_init_gate_1.u_gate_clock_0_1_buffer",
    "u_array.g_unit[0].u_unit.u_init_gate_1.u_gate_clock_0_2_buffer",
    "u_array.g_unit[0].u_unit.u_init_gate_1.u_gate_clock_0_5_buffer",
    "u_array.g_unit[0].u_unit.u_init_gate_2.u_gate_clock_0_0_buffer",
    "u_array.g_unit[0].u_unit.u_init_gate_2.u_gate_clock_0_1_buffer",
    "u_array.g_unit[0].u_unit.u_init_gate_2.u_gate_clock_0_2_buffer",
    "u_array.g_unit[0].u_unit.u_init_gate_2.u_gate_clock_0_5_buffer",
    "u_array.g_unit[0].u_unit.u_init_gate_3.u_gate_clock_0_0_buffer",
    "u_array.g_unit[0].u_unit.u_init_gate_3.u_gate_clock_0_1_buffer",
    "u_array.g_unit[0].u_unit.u_init_gate_3.u_gate_clock_0_2_buffer",
    "u_array.g_unit[0].u_unit.u_init_gate_3.u_gate_clock_0_5_buffer",
    "u_regs.u_ctrl_gate.u_gate_clock_0_2_buffer",
    "u_regs.u_ctrl_gate.u_gate_clock_0_3_buffer"
]
reason = "the ECO removes the constant and unread registers, their clock gates and tree buffers, the cells that only they read and the cells that their constants make redundant, as build/chubut_ddc_eco/edit/removed_cells.txt lists"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains, lockup latches and the scan output gates are added by the layout flow after synthesis"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from a lane or AXI tree into the core tree"

# Power goal of release 1.1
# Clock gating brings the workload's power at the typical corner to at most 110 mW,
# from 152.8 mW in release 1.0.
[[goal]]
figure = "power_mw"
max = 110.0

# Goals of the ECO
# The ECO removes at least the 667 constant and unread registers, and the workload's power
# falls below release 1.1's 101.6 mW.
[[goal]]
figure = "cells_removed"
min = 667

[[goal]]
figure = "power_mw"
max = 101.6

[power]
workload = "test=workload"
mode = "func"
# Feed points
# The chip's TopMetal2 supply straps are taken to cross the block at y = 230, 680 and
# 1130 um, so each rail is fed where those cross the block's 21 TopMetal1 straps.
sources.VDD = [["TopMetal1", 2086.52, 230.0], ["TopMetal1", 2086.52, 680.0], ["TopMetal1", 2086.52, 1130.0], ["TopMetal1", 1986.52, 230.0], ["TopMetal1", 1986.52, 680.0], ["TopMetal1", 1986.52, 1130.0], ["TopMetal1", 1886.52, 230.0], ["TopMetal1", 1886.52, 680.0], ["TopMetal1", 1886.52, 1130.0], ["TopMetal1", 1786.52, 230.0], ["TopMetal1", 1786.52, 680.0], ["TopMetal1", 1786.52, 1130.0], ["TopMetal1", 1686.52, 230.0], ["TopMetal1", 1686.52, 680.0], ["TopMetal1", 1686.52, 1130.0], ["TopMetal1", 1586.52, 230.0], ["TopMetal1", 1586.52, 680.0], ["TopMetal1", 1586.52, 1130.0], ["TopMetal1", 1486.52, 230.0], ["TopMetal1", 1486.52, 680.0], ["TopMetal1", 1486.52, 1130.0], ["TopMetal1", 1386.52, 230.0], ["TopMetal1", 1386.52, 680.0], ["TopMetal1", 1386.52, 1130.0], ["TopMetal1", 1286.52, 230.0], ["TopMetal1", 1286.52, 680.0], ["TopMetal1", 1286.52, 1130.0], ["TopMetal1", 1186.52, 230.0], ["TopMetal1", 1186.52, 680.0], ["TopMetal1", 1186.52, 1130.0], ["TopMetal1", 1086.52, 230.0], ["TopMetal1", 1086.52, 680.0], ["TopMetal1", 1086.52, 1130.0], ["TopMetal1", 986.52, 230.0], ["TopMetal1", 986.52, 680.0], ["TopMetal1", 986.52, 1130.0], ["TopMetal1", 886.52, 230.0], ["TopMetal1", 886.52, 680.0], ["TopMetal1", 886.52, 1130.0], ["TopMetal1", 786.52, 230.0], ["TopMetal1", 786.52, 680.0], ["TopMetal1", 786.52, 1130.0], ["TopMetal1", 686.52, 230.0], ["TopMetal1", 686.52, 680.0], ["TopMetal1", 686.52, 1130.0], ["TopMetal1", 586.52, 230.0], ["TopMetal1", 586.52, 680.0], ["TopMetal1", 586.52, 1130.0], ["TopMetal1", 486.52, 230.0], ["TopMetal1", 486.52, 680.0], ["TopMetal1", 486.52, 1130.0], ["TopMetal1", 386.52, 230.0], ["TopMetal1", 386.52, 680.0], ["TopMetal1", 386.52, 1130.0], ["TopMetal1", 286.52, 230.0], ["TopMetal1", 286.52, 680.0], ["TopMetal1", 286.52, 1130.0], ["TopMetal1", 186.52, 230.0], ["TopMetal1", 186.52, 680.0], ["TopMetal1", 186.52, 1130.0], ["TopMetal1", 86.52, 230.0], ["TopMetal1", 86.52, 680.0], ["TopMetal1", 86.52, 1130.0]]
sources.VSS = [["TopMetal1", 2136.52, 230.0], ["TopMetal1", 2136.52, 680.0], ["TopMetal1", 2136.52, 1130.0], ["TopMetal1", 2036.52, 230.0], ["TopMetal1", 2036.52, 680.0], ["TopMetal1", 2036.52, 1130.0], ["TopMetal1", 1936.52, 230.0], ["TopMetal1", 1936.52, 680.0], ["TopMetal1", 1936.52, 1130.0], ["TopMetal1", 1836.52, 230.0], ["TopMetal1", 1836.52, 680.0], ["TopMetal1", 1836.52, 1130.0], ["TopMetal1", 1736.52, 230.0], ["TopMetal1", 1736.52, 680.0], ["TopMetal1", 1736.52, 1130.0], ["TopMetal1", 1636.52, 230.0], ["TopMetal1", 1636.52, 680.0], ["TopMetal1", 1636.52, 1130.0], ["TopMetal1", 1536.52, 230.0], ["TopMetal1", 1536.52, 680.0], ["TopMetal1", 1536.52, 1130.0], ["TopMetal1", 1436.52, 230.0], ["TopMetal1", 1436.52, 680.0], ["TopMetal1", 1436.52, 1130.0], ["TopMetal1", 1336.52, 230.0], ["TopMetal1", 1336.52, 680.0], ["TopMetal1", 1336.52, 1130.0], ["TopMetal1", 1236.52, 230.0], ["TopMetal1", 1236.52, 680.0], ["TopMetal1", 1236.52, 1130.0], ["TopMetal1", 1136.52, 230.0], ["TopMetal1", 1136.52, 680.0], ["TopMetal1", 1136.52, 1130.0], ["TopMetal1", 1036.52, 230.0], ["TopMetal1", 1036.52, 680.0], ["TopMetal1", 1036.52, 1130.0], ["TopMetal1", 936.52, 230.0], ["TopMetal1", 936.52, 680.0], ["TopMetal1", 936.52, 1130.0], ["TopMetal1", 836.52, 230.0], ["TopMetal1", 836.52, 680.0], ["TopMetal1", 836.52, 1130.0], ["TopMetal1", 736.52, 230.0], ["TopMetal1", 736.52, 680.0], ["TopMetal1", 736.52, 1130.0], ["TopMetal1", 636.52, 230.0], ["TopMetal1", 636.52, 680.0], ["TopMetal1", 636.52, 1130.0], ["TopMetal1", 536.52, 230.0], ["TopMetal1", 536.52, 680.0], ["TopMetal1", 536.52, 1130.0], ["TopMetal1", 436.52, 230.0], ["TopMetal1", 436.52, 680.0], ["TopMetal1", 436.52, 1130.0], ["TopMetal1", 336.52, 230.0], ["TopMetal1", 336.52, 680.0], ["TopMetal1", 336.52, 1130.0], ["TopMetal1", 236.52, 230.0], ["TopMetal1", 236.52, 680.0], ["TopMetal1", 236.52, 1130.0], ["TopMetal1", 136.52, 230.0], ["TopMetal1", 136.52, 680.0], ["TopMetal1", 136.52, 1130.0]]

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]", "s_axi_rresp[1]"]
reason = "AXI4-Lite responses that never vary: the write response is OKAY or SLVERR, whose low bit is 0, and every read answers OKAY"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "registers are 32-bit and word aligned, so the two byte-address bits of AXI4-Lite are ignored"

# Lane to core crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_lane*.wr_gray_reg"]
reason = "Gray write pointer of each lane's write side, one bit changes per lane edge, taken through two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_lane*.entry_reg"]
to = ["u_ebuf*.sample_data", "u_ebuf*.sample_frame"]
reason = "an entry is read only once the synchronized Gray pointer shows it, at least two core cycles after it was written, and it is not written again before it is read"

[[crossing]]
scheme = "reset"
from = ["u_lane*_reset_sync.u_stage*"]
reason = "each lane's synchronized reset is taken into the core through a two-flop synchronizer so that deskew accepts a sync only when every lane is out of reset"

# Reset input
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_lane*_reset_sync.u_stage*"]
modes = ["func"]
reason = "rst_n asserts each lane's reset asynchronously and is released through the lane's two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.u_stage1"]
modes = ["func"]
reason = "rst_n enters the core through a two-flop synchronizer that asserts and releases the core reset on core_clk edges"

# Deck rules
# Over 10,000 cells the kit's extra rules are left out, as at a release; they take most
# of an hour on one core at this size.
[decks]
extra_rules = false

# Lane write sides
[[timing.offset]]
name = ["u_lane*"]
reason = "each lane's write side is clocked by its own short tree, kept short for the 1.0 ns minimum input delay at the lane pins; in shift mode scan_clk reaches those registers through the lane trees, about 1.2 ns ahead of the core tree"
