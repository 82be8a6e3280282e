# Written by flow/eco_functional.tcl from the ECO's database; make eco1-frozen copies it.
[frozen]
start = "build/dpc_top/layout/dpc_top.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "g_tile\\[10\\].u_bank_a.dose_flags\\[0\\]$_DFF_P_",
  "g_tile\\[10\\].u_bank_a.dose_flags\\[10\\]$_DFF_P_",
  "g_tile\\[10\\].u_bank_a.dose_flags\\[11\\]$_DFF_P_",
  "g_tile\\[10\\].u_bank_a.dose_flags\\[1\\]$_DFF_P_",
  "g_tile\\[10\\].u_bank_a.dose_flags\\[2\\]$_DFF_P_",
  "g_tile\\[10\\].u_bank_a.dose_flags\\[3\\]$_DFF_P_",
  "g_tile\\[10\\].u_bank_a.dose_flags\\[4\\]$_DFF_P_",
  "g_tile\\[10\\].u_bank_a.dose_flags\\[5\\]$_DFF_P_",
  "g_tile\\[10\\].u_bank_a.dose_flags\\[6\\]$_DFF_P_",
  "g_tile\\[10\\].u_bank_a.dose_flags\\[7\\]$_DFF_P_",
  "g_tile\\[10\\].u_bank_a.dose_flags\\[8\\]$_DFF_P_",
  "g_tile\\[10\\].u_bank_a.dose_flags\\[9\\]$_DFF_P_",
  "g_tile\\[10\\].u_bank_b.dose_flags\\[0\\]$_DFF_P_",
  "g_tile\\[10\\].u_bank_b.dose_flags\\[10\\]$_DFF_P_",
  "g_tile\\[10\\].u_bank_b.dose_flags\\[11\\]$_DFF_P_",
  "g_tile\\[10\\].u_bank_b.dose_flags\\[1\\]$_DFF_P_",
  "g_tile\\[10\\].u_bank_b.dose_flags\\[2\\]$_DFF_P_",
  "g_tile\\[10\\].u_bank_b.dose_flags\\[3\\]$_DFF_P_",
  "g_tile\\[10\\].u_bank_b.dose_flags\\[4\\]$_DFF_P_",
  "g_tile\\[10\\].u_bank_b.dose_flags\\[5\\]$_DFF_P_",
  "g_tile\\[10\\].u_bank_b.dose_flags\\[6\\]$_DFF_P_",
  "g_tile\\[10\\].u_bank_b.dose_flags\\[7\\]$_DFF_P_",
  "g_tile\\[10\\].u_bank_b.dose_flags\\[8\\]$_DFF_P_",
  "g_tile\\[10\\].u_bank_b.dose_flags\\[9\\]$_DFF_P_",
  "g_tile\\[11\\].u_bank_a.dose_flags\\[0\\]$_DFF_P_",
  "g_tile\\[11\\].u_bank_a.dose_flags\\[10\\]$_DFF_P_",
  "g_tile\\[11\\].u_bank_a.dose_flags\\[11\\]$_DFF_P_",
  "g_tile\\[11\\].u_bank_a.dose_flags\\[1\\]$_DFF_P_",
  "g_tile\\[11\\].u_bank_a.dose_flags\\[2\\]$_DFF_P_",
  "g_tile\\[11\\].u_bank_a.dose_flags\\[3\\]$_DFF_P_",
  "g_tile\\[11\\].u_bank_a.dose_flags\\[4\\]$_DFF_P_",
  "g_tile\\[11\\].u_bank_a.dose_flags\\[5\\]$_DFF_P_",
  "g_tile\\[11\\].u_bank_a.dose_flags\\[6\\]$_DFF_P_",
  "g_tile\\[11\\].u_bank_a.dose_flags\\[7\\]$_DFF_P_",
  "g_tile\\[11\\].u_bank_a.dose_flags\\[8\\]$_DFF_P_",
  "g_tile\\[11\\].u_bank_a.dose_flags\\[9\\]$_DFF_P_",
  "g_tile\\[11\\].u_bank_b.dose_flags\\[0\\]$_DFF_P_",
  "g_tile\\[11\\].u_bank_b.dose_flags\\[10\\]$_DFF_P_",
  "g_tile\\[11\\].u_bank_b.dose_flags\\[11\\]$_DFF_P_",
  "g_tile\\[11\\].u_bank_b.dose_flags\\[1\\]$_DFF_P_",
  "g_tile\\[11\\].u_bank_b.dose_flags\\[2\\]$_DFF_P_",
  "g_tile\\[11\\].u_bank_b.dose_flags\\[3\\]$_DFF_P_",
  "g_tile\\[11\\].u_bank_b.dose_flags\\[4\\]$_DFF_P_",
  "g_tile\\[11\\].u_bank_b.dose_flags\\[5\\]$_DFF_P_",
  "g_tile\\[11\\].u_bank_b.dose_flags\\[6\\]$_DFF_P_",
  "g_tile\\[11\\].u_bank_b.dose_flags\\[7\\]$_DFF_P_",
  "g_tile\\[11\\].u_bank_b.dose_flags\\[8\\]$_DFF_P_",
  "g_tile\\[11\\].u_bank_b.dose_flags\\[9\\]$_DFF_P_",
  "u_apb.dose_max\\[0\\]$_DFFE_PP_",
  "u_apb.dose_max\\[1\\]$_DFFE_PP_",
  "u_apb.dose_max\\[2\\]$_DFFE_PP_",
  "u_apb.dose_max\\[3\\]$_DFFE_PP_",
  "u_apb.dose_max\\[4\\]$_DFFE_PP_",
  "u_apb.dose_max\\[5\\]$_DFFE_PP_",
  "u_apb.dose_max\\[6\\]$_DFFE_PP_",
  "u_apb.dose_max\\[7\\]$_DFFE_PP_",
  "u_seq.cfg_dose_max\\[0\\]$_DFFE_PP_",
  "u_seq.cfg_dose_max\\[1\\]$_DFFE_PP_",
  "u_seq.cfg_dose_max\\[2\\]$_DFFE_PP_",
  "u_seq.cfg_dose_max\\[3\\]$_DFFE_PP_",
  "u_seq.cfg_dose_max\\[4\\]$_DFFE_PP_",
  "u_seq.cfg_dose_max\\[5\\]$_DFFE_PP_",
  "u_seq.cfg_dose_max\\[6\\]$_DFFE_PP_",
  "u_seq.cfg_dose_max\\[7\\]$_DFFE_PP_",
  "u_spine_east.ceiling\\[0\\]\\[0\\]$_DFF_P_",
  "u_spine_east.ceiling\\[0\\]\\[1\\]$_DFF_P_",
  "u_spine_east.ceiling\\[0\\]\\[2\\]$_DFF_P_",
  "u_spine_east.ceiling\\[0\\]\\[3\\]$_DFF_P_",
  "u_spine_east.ceiling\\[0\\]\\[4\\]$_DFF_P_",
  "u_spine_east.ceiling\\[0\\]\\[5\\]$_DFF_P_",
  "u_spine_east.ceiling\\[0\\]\\[6\\]$_DFF_P_",
  "u_spine_east.ceiling\\[0\\]\\[7\\]$_DFF_P_",
  "u_spine_east.ceiling\\[1\\]\\[0\\]$_DFF_P_",
  "u_spine_east.ceiling\\[1\\]\\[1\\]$_DFF_P_",
  "u_spine_east.ceiling\\[1\\]\\[2\\]$_DFF_P_",
  "u_spine_east.ceiling\\[1\\]\\[3\\]$_DFF_P_",
  "u_spine_east.ceiling\\[1\\]\\[4\\]$_DFF_P_",
  "u_spine_east.ceiling\\[1\\]\\[5\\]$_DFF_P_",
  "u_spine_east.ceiling\\[1\\]\\[6\\]$_DFF_P_",
  "u_spine_east.ceiling\\[1\\]\\[7\\]$_DFF_P_",
  "u_spine_east.ceiling\\[2\\]\\[0\\]$_DFF_P_",
  "u_spine_east.ceiling\\[2\\]\\[1\\]$_DFF_P_",
  "u_spine_east.ceiling\\[2\\]\\[2\\]$_DFF_P_",
  "u_spine_east.ceiling\\[2\\]\\[3\\]$_DFF_P_",
  "u_spine_east.ceiling\\[2\\]\\[4\\]$_DFF_P_",
  "u_spine_east.ceiling\\[2\\]\\[5\\]$_DFF_P_",
  "u_spine_east.ceiling\\[2\\]\\[6\\]$_DFF_P_",
  "u_spine_east.ceiling\\[2\\]\\[7\\]$_DFF_P_",
  "u_spine_east.ceiling\\[3\\]\\[0\\]$_DFF_P_",
  "u_spine_east.ceiling\\[3\\]\\[1\\]$_DFF_P_",
  "u_spine_east.ceiling\\[3\\]\\[2\\]$_DFF_P_",
  "u_spine_east.ceiling\\[3\\]\\[3\\]$_DFF_P_",
  "u_spine_east.ceiling\\[3\\]\\[4\\]$_DFF_P_",
  "u_spine_east.ceiling\\[3\\]\\[5\\]$_DFF_P_",
  "u_spine_east.ceiling\\[3\\]\\[6\\]$_DFF_P_",
  "u_spine_east.ceiling\\[3\\]\\[7\\]$_DFF_P_",
  "u_spine_east.ceiling\\[4\\]\\[0\\]$_DFF_P_",
  "u_spine_east.ceiling\\[4\\]\\[1\\]$_DFF_P_",
  "u_spine_east.ceiling\\[4\\]\\[2\\]$_DFF_P_",
  "u_spine_east.ceiling\\[4\\]\\[3\\]$_DFF_P_",
  "u_spine_east.ceiling\\[4\\]\\[4\\]$_DFF_P_",
  "u_spine_east.ceiling\\[4\\]\\[5\\]$_DFF_P_",
  "u_spine_east.ceiling\\[4\\]\\[6\\]$_DFF_P_",
  "u_spine_east.ceiling\\[4\\]\\[7\\]$_DFF_P_",
  "u_spine_east.ceiling\\[5\\]\\[0\\]$_DFF_P_",
  "u_spine_east.ceiling\\[5\\]\\[1\\]$_DFF_P_",
  "u_spine_east.ceiling\\[5\\]\\[2\\]$_DFF_P_",
  "u_spine_east.ceiling\\[5\\]\\[3\\]$_DFF_P_",
  "u_spine_east.ceiling\\[5\\]\\[4\\]$_DFF_P_",
  "u_spine_east.ceiling\\[5\\]\\[5\\]$_DFF_P_",
  "u_spine_east.ceiling\\[5\\]\\[6\\]$_DFF_P_",
  "u_spine_east.ceiling\\[5\\]\\[7\\]$_DFF_P_",
  "u_spine_east.high_above\\[0\\]$_DFF_P_",
  "u_spine_east.high_above\\[10\\]$_DFF_P_",
  "u_spine_east.high_above\\[11\\]$_DFF_P_",
  "u_spine_east.high_above\\[12\\]$_DFF_P_",
  "u_spine_east.high_above\\[13\\]$_DFF_P_",
  "u_spine_east.high_above\\[14\\]$_DFF_P_",
  "u_spine_east.high_above\\[15\\]$_DFF_P_",
  "u_spine_east.high_above\\[16\\]$_DFF_P_",
  "u_spine_east.high_above\\[17\\]$_DFF_P_",
  "u_spine_east.high_above\\[18\\]$_DFF_P_",
  "u_spine_east.high_above\\[19\\]$_DFF_P_",
  "u_spine_east.high_above\\[1\\]$_DFF_P_",
  "u_spine_east.high_above\\[20\\]$_DFF_P_",
  "u_spine_east.high_above\\[21\\]$_DFF_P_",
  "u_spine_east.high_above\\[22\\]$_DFF_P_",
  "u_spine_east.high_above\\[23\\]$_DFF_P_",
  "u_spine_east.high_above\\[24\\]$_DFF_P_",
  "u_spine_east.high_above\\[25\\]$_DFF_P_",
  "u_spine_east.high_above\\[26\\]$_DFF_P_",
  "u_spine_east.high_above\\[27\\]$_DFF_P_",
  "u_spine_east.high_above\\[28\\]$_DFF_P_",
  "u_spine_east.high_above\\[29\\]$_DFF_P_",
  "u_spine_east.high_above\\[2\\]$_DFF_P_",
  "u_spine_east.high_above\\[30\\]$_DFF_P_",
  "u_spine_east.high_above\\[31\\]$_DFF_P_",
  "u_spine_east.high_above\\[32\\]$_DFF_P_",
  "u_spine_east.high_above\\[33\\]$_DFF_P_",
  "u_spine_east.high_above\\[34\\]$_DFF_P_",
  "u_spine_east.high_above\\[35\\]$_DFF_P_",
  "u_spine_east.high_above\\[36\\]$_DFF_P_",
  "u_spine_east.high_above\\[37\\]$_DFF_P_",
  "u_spine_east.high_above\\[38\\]$_DFF_P_",
  "u_spine_east.high_above\\[39\\]$_DFF_P_",
  "u_spine_east.high_above\\[3\\]$_DFF_P_",
  "u_spine_east.high_above\\[40\\]$_DFF_P_",
  "u_spine_east.high_above\\[41\\]$_DFF_P_",
  "u_spine_east.high_above\\[42\\]$_DFF_P_",
  "u_spine_east.high_above\\[43\\]$_DFF_P_",
  "u_spine_east.high_above\\[44\\]$_DFF_P_",
  "u_spine_east.high_above\\[45\\]$_DFF_P_",
  "u_spine_east.high_above\\[46\\]$_DFF_P_",
  "u_spine_east.high_above\\[47\\]$_DFF_P_",
  "u_spine_east.high_above\\[48\\]$_DFF_P_",
  "u_spine_east.high_above\\[49\\]$_DFF_P_",
  "u_spine_east.high_above\\[4\\]$_DFF_P_",
  "u_spine_east.high_above\\[50\\]$_DFF_P_",
  "u_spine_east.high_above\\[51\\]$_DFF_P_",
  "u_spine_east.high_above\\[52\\]$_DFF_P_",
  "u_spine_east.high_above\\[53\\]$_DFF_P_",
  "u_spine_east.high_above\\[54\\]$_DFF_P_",
  "u_spine_east.high_above\\[55\\]$_DFF_P_",
  "u_spine_east.high_above\\[56\\]$_DFF_P_",
  "u_spine_east.high_above\\[57\\]$_DFF_P_",
  "u_spine_east.high_above\\[58\\]$_DFF_P_",
  "u_spine_east.high_above\\[59\\]$_DFF_P_",
  "u_spine_east.high_above\\[5\\]$_DFF_P_",
  "u_spine_east.high_above\\[60\\]$_DFF_P_",
  "u_spine_east.high_above\\[61\\]$_DFF_P_",
  "u_spine_east.high_above\\[62\\]$_DFF_P_",
  "u_spine_east.high_above\\[63\\]$_DFF_P_",
  "u_spine_east.high_above\\[64\\]$_DFF_P_",
  "u_spine_east.high_above\\[65\\]$_DFF_P_",
  "u_spine_east.high_above\\[66\\]$_DFF_P_",
  "u_spine_east.high_above\\[67\\]$_DFF_P_",
  "u_spine_east.high_above\\[68\\]$_DFF_P_",
  "u_spine_east.high_above\\[69\\]$_DFF_P_",
  "u_spine_east.high_above\\[6\\]$_DFF_P_",
  "u_spine_east.high_above\\[70\\]$_DFF_P_",
  "u_spine_east.high_above\\[71\\]$_DFF_P_",
  "u_spine_east.high_above\\[72\\]$_DFF_P_",
  "u_spine_east.high_above\\[73\\]$_DFF_P_",
  "u_spine_east.high_above\\[74\\]$_DFF_P_",
  "u_spine_east.high_above\\[75\\]$_DFF_P_",
  "u_spine_east.high_above\\[76\\]$_DFF_P_",
  "u_spine_east.high_above\\[77\\]$_DFF_P_",
  "u_spine_east.high_above\\[78\\]$_DFF_P_",
  "u_spine_east.high_above\\[79\\]$_DFF_P_",
  "u_spine_east.high_above\\[7\\]$_DFF_P_",
  "u_spine_east.high_above\\[8\\]$_DFF_P_",
  "u_spine_east.high_above\\[9\\]$_DFF_P_",
  "u_spine_east.high_equal\\[0\\]$_DFF_P_",
  "u_spine_east.high_equal\\[10\\]$_DFF_P_",
  "u_spine_east.high_equal\\[11\\]$_DFF_P_",
  "u_spine_east.high_equal\\[12\\]$_DFF_P_",
  "u_spine_east.high_equal\\[13\\]$_DFF_P_",
  "u_spine_east.high_equal\\[14\\]$_DFF_P_",
  "u_spine_east.high_equal\\[15\\]$_DFF_P_",
  "u_spine_east.high_equal\\[16\\]$_DFF_P_",
  "u_spine_east.high_equal\\[17\\]$_DFF_P_",
  "u_spine_east.high_equal\\[18\\]$_DFF_P_",
  "u_spine_east.high_equal\\[19\\]$_DFF_P_",
  "u_spine_east.high_equal\\[1\\]$_DFF_P_",
  "u_spine_east.high_equal\\[20\\]$_DFF_P_",
  "u_spine_east.high_equal\\[21\\]$_DFF_P_",
  "u_spine_east.high_equal\\[22\\]$_DFF_P_",
  "u_spine_east.high_equal\\[23\\]$_DFF_P_",
  "u_spine_east.high_equal\\[24\\]$_DFF_P_",
  "u_spine_east.high_equal\\[25\\]$_DFF_P_",
  "u_spine_east.high_equal\\[26\\]$_DFF_P_",
  "u_spine_east.high_equal\\[27\\]$_DFF_P_",
  "u_spine_east.high_equal\\[28\\]$_DFF_P_",
  "u_spine_east.high_equal\\[29\\]$_DFF_P_",
  "u_spine_east.high_equal\\[2\\]$_DFF_P_",
  "u_spine_east.high_equal\\[30\\]$_DFF_P_",
  "u_spine_east.high_equal\\[31\\]$_DFF_P_",
  "u_spine_east.high_equal\\[32\\]$_DFF_P_",
  "u_spine_east.high_equal\\[33\\]$_DFF_P_",
  "u_spine_east.high_equal\\[34\\]$_DFF_P_",
  "u_spine_east.high_equal\\[35\\]$_DFF_P_",
  "u_spine_east.high_equal\\[36\\]$_DFF_P_",
  "u_spine_east.high_equal\\[37\\]$_DFF_P_",
  "u_spine_east.high_equal\\[38\\]$_DFF_P_",
  "u_spine_east.high_equal\\[39\\]$_DFF_P_",
  "u_spine_east.high_equal\\[3\\]$_DFF_P_",
  "u_spine_east.high_equal\\[40\\]$_DFF_P_",
  "u_spine_east.high_equal\\[41\\]$_DFF_P_",
  "u_spine_east.high_equal\\[42\\]$_DFF_P_",
  "u_spine_east.high_equal\\[43\\]$_DFF_P_",
  "u_spine_east.high_equal\\[44\\]$_DFF_P_",
  "u_spine_east.high_equal\\[45\\]$_DFF_P_",
  "u_spine_east.high_equal\\[46\\]$_DFF_P_",
  "u_spine_east.high_equal\\[47\\]$_DFF_P_",
  "u_spine_east.high_equal\\[48\\]$_DFF_P_",
  "u_spine_east.high_equal\\[49\\]$_DFF_P_",
  "u_spine_east.high_equal\\[4\\]$_DFF_P_",
  "u_spine_east.high_equal\\[50\\]$_DFF_P_",
  "u_spine_east.high_equal\\[51\\]$_DFF_P_",
  "u_spine_east.high_equal\\[52\\]$_DFF_P_",
  "u_spine_east.high_equal\\[53\\]$_DFF_P_",
  "u_spine_east.high_equal\\[54\\]$_DFF_P_",
  "u_spine_east.high_equal\\[55\\]$_DFF_P_",
  "u_spine_east.high_equal\\[56\\]$_DFF_P_",
  "u_spine_east.high_equal\\[57\\]$_DFF_P_",
  "u_spine_east.high_equal\\[58\\]$_DFF_P_",
  "u_spine_east.high_equal\\[59\\]$_DFF_P_",
  "u_spine_east.high_equal\\[5\\]$_DFF_P_",
  "u_spine_east.high_equal\\[60\\]$_DFF_P_",
  "u_spine_east.high_equal\\[61\\]$_DFF_P_",
  "u_spine_east.high_equal\\[62\\]$_DFF_P_",
  "u_spine_east.high_equal\\[63\\]$_DFF_P_",
  "u_spine_east.high_equal\\[64\\]$_DFF_P_",
  "u_spine_east.high_equal\\[65\\]$_DFF_P_",
  "u_spine_east.high_equal\\[66\\]$_DFF_P_",
  "u_spine_east.high_equal\\[67\\]$_DFF_P_",
  "u_spine_east.high_equal\\[68\\]$_DFF_P_",
  "u_spine_east.high_equal\\[69\\]$_DFF_P_",
  "u_spine_east.high_equal\\[6\\]$_DFF_P_",
  "u_spine_east.high_equal\\[70\\]$_DFF_P_",
  "u_spine_east.high_equal\\[71\\]$_DFF_P_",
  "u_spine_east.high_equal\\[72\\]$_DFF_P_",
  "u_spine_east.high_equal\\[73\\]$_DFF_P_",
  "u_spine_east.high_equal\\[74\\]$_DFF_P_",
  "u_spine_east.high_equal\\[75\\]$_DFF_P_",
  "u_spine_east.high_equal\\[76\\]$_DFF_P_",
  "u_spine_east.high_equal\\[77\\]$_DFF_P_",
  "u_spine_east.high_equal\\[78\\]$_DFF_P_",
  "u_spine_east.high_equal\\[79\\]$_DFF_P_",
  "u_spine_east.high_equal\\[7\\]$_DFF_P_",
  "u_spine_east.high_equal\\[8\\]$_DFF_P_",
  "u_spine_east.high_equal\\[9\\]$_DFF_P_",
  "u_spine_east.low_above\\[0\\]$_DFF_P_",
  "u_spine_east.low_above\\[10\\]$_DFF_P_",
  "u_spine_east.low_above\\[11\\]$_DFF_P_",
  "u_spine_east.low_above\\[12\\]$_DFF_P_",
  "u_spine_east.low_above\\[13\\]$_DFF_P_",
  "u_spine_east.low_above\\[14\\]$_DFF_P_",
  "u_spine_east.low_above\\[15\\]$_DFF_P_",
  "u_spine_east.low_above\\[16\\]$_DFF_P_",
  "u_spine_east.low_above\\[17\\]$_DFF_P_",
  "u_spine_east.low_above\\[18\\]$_DFF_P_",
  "u_spine_east.low_above\\[19\\]$_DFF_P_",
  "u_spine_east.low_above\\[1\\]$_DFF_P_",
  "u_spine_east.low_above\\[20\\]$_DFF_P_",
  "u_spine_east.low_above\\[21\\]$_DFF_P_",
  "u_spine_east.low_above\\[22\\]$_DFF_P_",
  "u_spine_east.low_above\\[23\\]$_DFF_P_",
  "u_spine_east.low_above\\[24\\]$_DFF_P_",
  "u_spine_east.low_above\\[25\\]$_DFF_P_",
  "u_spine_east.low_above\\[26\\]$_DFF_P_",
  "u_spine_east.low_above\\[27\\]$_DFF_P_",
  "u_spine_east.low_above\\[28\\]$_DFF_P_",
  "u_spine_east.low_above\\[29\\]$_DFF_P_",
  "u_spine_east.low_above\\[2\\]$_DFF_P_",
  "u_spine_east.low_above\\[30\\]$_DFF_P_",
  "u_spine_east.low_above\\[31\\]$_DFF_P_",
  "u_spine_east.low_above\\[32\\]$_DFF_P_",
  "u_spine_east.low_above\\[33\\]$_DFF_P_",
  "u_spine_east.low_above\\[34\\]$_DFF_P_",
  "u_spine_east.low_above\\[35\\]$_DFF_P_",
  "u_spine_east.low_above\\[36\\]$_DFF_P_",
  "u_spine_east.low_above\\[37\\]$_DFF_P_",
  "u_spine_east.low_above\\[38\\]$_DFF_P_",
  "u_spine_east.low_above\\[39\\]$_DFF_P_",
  "u_spine_east.low_above\\[3\\]$_DFF_P_",
  "u_spine_east.low_above\\[40\\]$_DFF_P_",
  "u_spine_east.low_above\\[41\\]$_DFF_P_",
  "u_spine_east.low_above\\[42\\]$_DFF_P_",
  "u_spine_east.low_above\\[43\\]$_DFF_P_",
  "u_spine_east.low_above\\[44\\]$_DFF_P_",
  "u_spine_east.low_above\\[45\\]$_DFF_P_",
  "u_spine_east.low_above\\[46\\]$_DFF_P_",
  "u_spine_east.low_above\\[47\\]$_DFF_P_",
  "u_spine_east.low_above\\[48\\]$_DFF_P_",
  "u_spine_east.low_above\\[49\\]$_DFF_P_",
  "u_spine_east.low_above\\[4\\]$_DFF_P_",
  "u_spine_east.low_above\\[50\\]$_DFF_P_",
  "u_spine_east.low_above\\[51\\]$_DFF_P_",
  "u_spine_east.low_above\\[52\\]$_DFF_P_",
  "u_spine_east.low_above\\[53\\]$_DFF_P_",
  "u_spine_east.low_above\\[54\\]$_DFF_P_",
  "u_spine_east.low_above\\[55\\]$_DFF_P_",
  "u_spine_east.low_above\\[56\\]$_DFF_P_",
  "u_spine_east.low_above\\[57\\]$_DFF_P_",
  "u_spine_east.low_above\\[58\\]$_DFF_P_",
  "u_spine_east.low_above\\[59\\]$_DFF_P_",
  "u_spine_east.low_above\\[5\\]$_DFF_P_",
  "u_spine_east.low_above\\[60\\]$_DFF_P_",
  "u_spine_east.low_above\\[61\\]$_DFF_P_",
  "u_spine_east.low_above\\[62\\]$_DFF_P_",
  "u_spine_east.low_above\\[63\\]$_DFF_P_",
  "u_spine_east.low_above\\[64\\]$_DFF_P_",
  "u_spine_east.low_above\\[65\\]$_DFF_P_",
  "u_spine_east.low_above\\[66\\]$_DFF_P_",
  "u_spine_east.low_above\\[67\\]$_DFF_P_",
  "u_spine_east.low_above\\[68\\]$_DFF_P_",
  "u_spine_east.low_above\\[69\\]$_DFF_P_",
  "u_spine_east.low_above\\[6\\]$_DFF_P_",
  "u_spine_east.low_above\\[70\\]$_DFF_P_",
  "u_spine_east.low_above\\[71\\]$_DFF_P_",
  "u_spine_east.low_above\\[72\\]$_DFF_P_",
  "u_spine_east.low_above\\[73\\]$_DFF_P_",
  "u_spine_east.low_above\\[74\\]$_DFF_P_",
  "u_spine_east.low_above\\[75\\]$_DFF_P_",
  "u_spine_east.low_above\\[76\\]$_DFF_P_",
  "u_spine_east.low_above\\[77\\]$_DFF_P_",
  "u_spine_east.low_above\\[78\\]$_DFF_P_",
  "u_spine_east.low_above\\[79\\]$_DFF_P_",
  "u_spine_east.low_above\\[7\\]$_DFF_P_",
  "u_spine_east.low_above\\[8\\]$_DFF_P_",
  "u_spine_east.low_above\\[9\\]$_DFF_P_",
  "_30124_",
  "_30129_",
  "_32616_",
  "_32622_",
  "_32623_",
  "_32624_",
  "_32625_",
  "_32627_",
  "_32628_",
  "_32629_",
  "_32630_",
  "_32634_",
  "_32635_",
  "_32636_",
  "_32637_",
  "_32638_",
  "_32639_",
  "_32646_",
  "_32649_",
  "_32650_",
  "_32651_",
  "_32652_",
  "_32653_",
  "_32654_",
  "_32655_",
  "_32660_",
  "_32661_",
  "_32665_",
  "_32666_",
  "_32740_",
  "_32746_",
  "_32749_",
  "_34774_",
  "_34782_",
  "_34784_",
  "_34790_",
  "_34795_",
  "_34802_",
  "_34803_",
  "_34910_",
  "_35038_",
  "_35040_",
  "_35046_",
  "_35051_",
  "_35054_",
  "_35056_",
  "_35059_",
  "_35135_",
  "_35159_",
  "_35160_",
  "_35161_",
  "_35167_",
  "_35168_",
  "_35169_",
  "_35175_",
  "_35176_",
  "_35177_",
  "_35183_",
  "_35184_",
  "_35185_",
  "_35287_",
  "_35288_",
  "_35295_",
  "_35296_",
  "_35297_",
  "_35303_",
  "_35304_",
  "_35305_",
  "_35311_",
  "_35312_",
  "_35313_",
  "_35314_",
  "_35315_",
  "_39963_",
  "_39964_",
  "_39969_",
  "_39970_",
  "_39971_",
  "_39972_",
  "_39973_",
  "_39975_",
  "_43141_",
  "_43903_",
  "_43904_",
  "hold15173",
  "hold15180",
  "hold15200",
  "hold15205",
  "hold15226",
  "hold15232",
  "hold15235",
  "hold15236",
  "hold15238",
  "hold15244",
  "hold15248",
  "hold15249",
  "hold15252",
  "hold15253",
  "hold15255",
  "hold15256",
  "hold15268",
  "hold15269",
  "hold15271",
  "hold15274",
  "hold15275",
  "hold15281",
  "hold15285",
  "hold15288",
  "hold15289",
  "hold15292",
  "hold15294",
  "hold15297",
  "hold15300",
  "hold15301",
  "hold15305",
  "hold15308",
  "hold15311",
  "hold15314",
  "hold15315",
  "hold15316",
  "hold15317",
  "hold15318",
  "hold15321",
  "hold15322",
  "hold15327",
  "hold15328",
  "hold15329",
  "hold15330",
  "hold15332",
  "hold15333",
  "hold15335",
  "hold15339",
  "hold15340",
  "hold15341",
  "hold15346",
  "hold15349",
  "hold15350",
  "hold15351",
  "hold15353",
  "hold15355",
  "hold15357",
  "hold15362",
  "hold15366",
  "hold15369",
  "hold15373",
  "hold15374",
  "hold15375",
  "hold15376",
  "hold15380",
  "hold15385",
  "hold15401",
  "hold15433",
  "hold16717",
  "hold16787",
  "hold16798",
  "hold16800",
  "hold16812",
  "hold20147",
  "hold20435",
  "hold20487",
  "hold20504",
  "hold20601",
  "hold20603",
  "hold20621",
  "hold20629",
  "hold20631",
  "hold20637",
  "hold20650",
  "hold20753",
  "hold20797",
  "hold20801",
  "hold20823",
  "hold20895",
  "hold20896",
  "hold20897",
  "hold20898",
  "hold20899",
  "hold20905",
  "hold20907",
  "hold20909",
  "hold20911",
  "hold20917",
  "hold20921",
  "hold20922",
  "hold20923",
  "hold20924",
  "hold20941",
  "hold21111",
  "hold21120",
  "hold21168",
  "hold21205",
  "hold21243",
  "hold21261",
  "hold21285",
  "hold21307",
  "hold21316",
  "hold21317",
  "hold21325",
  "hold21374",
  "hold21449",
  "hold21464",
  "hold21468",
  "hold21477",
  "hold21487",
  "hold21490",
  "hold21505",
  "hold21535",
  "hold21539",
  "hold21544",
  "hold21557",
  "hold21563",
  "hold21566",
  "hold21572",
  "hold21573",
  "hold21588",
  "hold21635",
  "hold21639",
  "hold21658",
  "hold21693",
  "hold21702",
  "hold21704",
  "hold21711",
  "hold21713",
  "hold21746",
  "hold21755",
  "hold21756",
  "hold21763",
  "hold21780",
  "hold21781",
  "hold21791",
  "hold21795",
  "hold21821",
  "hold21830",
  "hold21836",
  "hold21913",
  "hold22158",
  "hold22372",
  "hold22376",
  "hold22419",
  "hold22468",
  "hold22474",
  "hold22493",
  "hold22592",
  "hold22624",
  "hold22625",
  "hold22633",
  "hold22711",
  "hold22726",
  "hold22767",
  "hold22808",
  "hold22811",
  "hold22817",
  "hold22888",
  "hold22900",
  "hold22922",
  "hold22923",
  "hold22925",
  "hold22960",
  "hold22962",
  "hold22967",
  "hold23060",
  "hold23111",
  "hold23126",
  "hold23134",
  "hold23157",
  "hold23159",
  "hold23160",
  "hold23169",
  "hold23171",
  "hold23324",
  "hold23337",
  "hold23364",
  "hold23398",
  "hold23444",
  "hold23593",
  "hold23636",
  "hold23642",
  "hold23649",
  "hold23650",
  "hold23683",
  "hold23705",
  "hold23916",
  "load_slew17443",
  "load_slew18234",
  "load_slew19138",
  "load_slew19139",
  "load_slew19140",
  "rebuffer10443",
  "rebuffer10480",
  "rebuffer10483",
  "rebuffer13773",
  "rebuffer13774",
  "rebuffer5551",
  "rebuffer5688",
  "rebuffer5690",
  "rebuffer5692",
  "rebuffer5706",
  "rebuffer5707",
  "rebuffer5710",
  "rebuffer5736",
  "rebuffer5737",
  "rebuffer5744",
]
reason = "ECO 1 adds the dose ceiling's registers, which join the clock tree, and removes the gates that the changed registers no longer read."
