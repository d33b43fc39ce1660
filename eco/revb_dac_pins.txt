# Revision B DAC pin order on the north edge, west to east
dac_valid
dac_iq[0]
dac_iq[1]
dac_iq[2]
dac_iq[3]
dac_iq[4]
dac_iq[5]
dac_iq[6]
dac_iq[7]
dac_iq[8]
dac_iq[9]
dac_iq[10]
dac_iq[11]
dac_iq[12]
dac_iq[13]
dac_iq[14]
dac_iq[15]
dac_iq[16]
dac_iq[17]
dac_iq[18]
dac_iq[19]
dac_iq[20]
dac_iq[21]
dac_iq[22]
dac_iq[23]
dac_iq[24]
dac_iq[25]
dac_iq[26]
dac_iq[27]
dac_iq[28]
dac_iq[29]
dac_iq[30]
dac_iq[31]
