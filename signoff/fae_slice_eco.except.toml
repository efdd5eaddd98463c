# Written by flow/common/eco_except.py from the start and final DEF of the slice's ECO.
# The start cells that the ECO removes, which are the gates of the changed registers'
# old cones, and the registers that it adds to the clock tree.
[frozen]
except = [
  "_11224_",
  "_11398_",
  "_11403_",
  "_11404_",
  "_11418_",
  "_11423_",
  "_11424_",
  "_11429_",
  "_11434_",
  "_11439_",
  "_11444_",
  "_11449_",
  "_11454_",
  "_11583_",
  "_11584_",
  "_11585_",
  "_11586_",
  "_11587_",
  "_11589_",
  "_11590_",
  "_11591_",
  "_11592_",
  "_11593_",
  "_11594_",
  "_11595_",
  "_11724_",
  "_11725_",
  "_11726_",
  "_11727_",
  "_11728_",
  "_11729_",
  "_11730_",
  "_11731_",
  "_11732_",
  "_11733_",
  "_11734_",
  "_11735_",
  "_11736_",
  "_11737_",
  "_11738_",
  "_11739_",
  "_11740_",
  "_11869_",
  "_11870_",
  "_11871_",
  "_11872_",
  "_11873_",
  "_11874_",
  "_11875_",
  "_11876_",
  "_11877_",
  "_11878_",
  "_11879_",
  "_11880_",
  "_12054_",
  "_12055_",
  "_12056_",
  "_12057_",
  "_12058_",
  "_12059_",
  "_12060_",
  "_12062_",
  "_12063_",
  "_12065_",
  "_12066_",
  "_12068_",
  "_12069_",
  "_12071_",
  "_12072_",
  "_12074_",
  "_12075_",
  "_12077_",
  "_12078_",
  "_12079_",
  "_12080_",
  "_12081_",
  "_12082_",
  "_12159_",
  "_12306_",
  "_12308_",
  "_12310_",
  "_12312_",
  "_12314_",
  "_12316_",
  "_12318_",
  "_12320_",
  "_13104_",
  "_13106_",
  "_13112_",
  "_13142_",
  "_15975_",
  "_15976_",
  "_15977_",
  "_15978_",
  "_15981_",
  "_15984_",
  "_15987_",
  "_15990_",
  "_15993_",
  "_15994_",
  "_15996_",
  "_15999_",
  "_16002_",
  "_16005_",
  "_16006_",
  "_16007_",
  "_16008_",
  "_16009_",
  "_16010_",
  "_16011_",
  "_16012_",
  "_16013_",
  "_16014_",
  "_16015_",
  "_16017_",
  "_16018_",
  "_16019_",
  "_16020_",
  "_16021_",
  "_16022_",
  "_16023_",
  "_16024_",
  "_16025_",
  "_16026_",
  "_16027_",
  "_16028_",
  "_16029_",
  "_16031_",
  "_16032_",
  "_16033_",
  "_16034_",
  "_16035_",
  "_16036_",
  "_16037_",
  "_16038_",
  "_16039_",
  "_16040_",
  "_16041_",
  "_16042_",
  "_16043_",
  "_16044_",
  "_16045_",
  "_16046_",
  "_16047_",
  "_16048_",
  "_16049_",
  "_16050_",
  "_16051_",
  "_16052_",
  "_16054_",
  "_16055_",
  "_16056_",
  "_16057_",
  "_16058_",
  "_17123_",
  "_17124_",
  "_17126_",
  "_17127_",
  "_17128_",
  "_17129_",
  "_17131_",
  "_17132_",
  "_17269_",
  "_17270_",
  "_17271_",
  "_17272_",
  "_17273_",
  "_17274_",
  "_17275_",
  "_17276_",
  "_17277_",
  "_17278_",
  "_17279_",
  "_17280_",
  "_17281_",
  "_17282_",
  "_17283_",
  "_17284_",
  "_17285_",
  "_17286_",
  "_17287_",
  "_17288_",
  "_17289_",
  "_17290_",
  "_17291_",
  "_17292_",
  "_17293_",
  "_17294_",
  "_17295_",
  "_18071_",
  "_18072_",
  "_18073_",
  "_18074_",
  "_18075_",
  "_18076_",
  "_18220_",
  "_18222_",
  "_18223_",
  "_18225_",
  "_18237_",
  "_18245_",
  "_18247_",
  "_18304_",
  "_18305_",
  "_18306_",
  "_18307_",
  "_18308_",
  "_18309_",
  "_18310_",
  "_18311_",
  "_18312_",
  "hold2144",
  "hold2145",
  "hold2174",
  "hold2176",
  "hold2346",
  "hold2355",
  "hold2658",
  "hold3086",
  "hold3167",
  "hold3168",
  "rebuffer1535",
  "rebuffer1725",
  "rebuffer1886",
  "rebuffer234",
  "rebuffer235",
  "rebuffer269",
  "rebuffer276",
  "rebuffer573",
  "rebuffer713",
  "rebuffer796",
  "rebuffer797",
  "rebuffer798",
  "rebuffer799",
  "rebuffer800",
  "rebuffer801",
  "rebuffer802",
  "rebuffer803",
  "rebuffer805",
  "remap1780",
  "remap1784",
  "u_read.op_visit$_SDFF_PP0_",
  "u_read.request_visit$_SDFF_PP0_",
  "u_scanner.capture_walk$_SDFF_PP0_",
  "u_scanner.clear_walk$_SDFF_PP0_",
  "u_scanner.first_walk$_SDFF_PP0_",
  "u_scanner.walk_busy$_SDFF_PP0_",
  "u_scanner.walk_index[0]$_SDFF_PP0_",
  "u_scanner.walk_index[1]$_SDFF_PP0_",
  "u_scanner.walk_index[2]$_SDFF_PP0_",
  "u_scanner.walk_index[3]$_SDFF_PP0_",
  "u_scanner.walk_index[4]$_SDFF_PP0_",
  "u_scanner.walk_index[5]$_SDFF_PP0_",
  "u_scanner.walk_index[6]$_SDFF_PP0_",
  "u_scanner.walk_index[7]$_SDFF_PP0_",
  "u_scanner.walk_wait[0]$_SDFFE_PP0P_",
  "u_scanner.walk_wait[10]$_SDFFE_PP0P_",
  "u_scanner.walk_wait[11]$_SDFFE_PP0P_",
  "u_scanner.walk_wait[12]$_SDFF_PP0_",
  "u_scanner.walk_wait[1]$_SDFFE_PP0P_",
  "u_scanner.walk_wait[2]$_SDFFE_PP0P_",
  "u_scanner.walk_wait[3]$_SDFFE_PP0P_",
  "u_scanner.walk_wait[4]$_SDFFE_PP0P_",
  "u_scanner.walk_wait[5]$_SDFFE_PP0P_",
  "u_scanner.walk_wait[6]$_SDFFE_PP0P_",
  "u_scanner.walk_wait[7]$_SDFFE_PP0P_",
  "u_scanner.walk_wait[8]$_SDFFE_PP0P_",
  "u_scanner.walk_wait[9]$_SDFFE_PP0P_",
  "u_write.write_visit$_SDFF_PP0_",
]
